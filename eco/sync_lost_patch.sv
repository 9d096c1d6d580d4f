// -----------------------------------------------------------------------------
// sync_lost_patch.sv    Release 1.1 logic added to the routed top by the ECO
// -----------------------------------------------------------------------------
//
// The change of eco/rtl.patch, written against the released netlist: each
// input is the output of a named register, a partition pin, a decode that
// the released logic already makes, or a net that the ECO cuts (its old
// function, suffix _old); each output takes over the loads of such a net or
// drives a new flag register. Synthesized with the spare cells' kinds only,
// then mapped onto spares by the ECO stage; the equivalence proof holds the
// result against the patched RTL synthesized.

// Southwest: register file decode of 0x008 to 0x00B, directions 2 and 3
module eco_southwest (
    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [3:0]  bus_addr,
    input  logic        level_zero,
    input  logic        offset_11_4_zero,
    input  logic        bus_wdata_1,
    input  logic        sw_done_n,
    input  logic        ne_wait,
    input  logic        ne_ack_seen,

    input  logic        ne_req_d_old,
    input  logic        ne_wait_d_old,
    input  logic        part_gate_old,
    input  logic        respond_old,
    input  logic        rdata_1_d_old,

    input  logic [3:2]  in_sync,
    input  logic [3:2]  in_sync_d,
    input  logic [3:2]  enabled,
    input  logic [3:2]  flag,

    output logic        ne_req_d,
    output logic        ne_wait_d,
    output logic        part_gate,
    output logic        respond,
    output logic        rdata_1_d,
    output logic [3:2]  flag_d
);

    logic       frame_status;
    logic       northeast_write;
    logic       status_read;
    logic       status_write;
    logic       done;
    logic [3:2] loss;
    logic [3:2] clear;

    // offsets 0x008 to 0x00B of level 0
    assign frame_status    = bus_req && level_zero && offset_11_4_zero && bus_addr[3] && !bus_addr[2];
    assign northeast_write = frame_status && bus_we && !bus_addr[1];
    assign status_read     = frame_status && !bus_we && bus_addr[1];
    assign status_write    = frame_status && bus_we && bus_addr[1];

    assign ne_req_d  = ne_req_d_old || northeast_write;
    assign ne_wait_d = ne_wait_d_old || northeast_write;
    assign part_gate = part_gate_old || northeast_write;

    // a northeast write is acknowledged when the northeast stage answers
    assign done    = !sw_done_n || (ne_wait && ne_ack_seen);
    assign respond = northeast_write ? done : respond_old;

    assign rdata_1_d = rdata_1_d_old || (status_read && (bus_addr[0] ? flag[3] : flag[2]));

    // a loss is in_sync falling while enabled
    assign loss     = in_sync & enabled & ~in_sync_d;
    assign clear[2] = status_write && !bus_addr[0] && bus_wdata_1;
    assign clear[3] = status_write && bus_addr[0] && bus_wdata_1;
    assign flag_d   = loss | (flag & ~clear);

endmodule

// Northeast: bus stage decode of 0x008 and 0x009, directions 0 and 1
module eco_northeast (
    input  logic       status_read,
    input  logic       reg_we,
    input  logic [3:0] reg_addr,
    input  logic       reg_wdata_1,
    input  logic       n0_ack_n,
    input  logic       c0_ack,

    input  logic       rdata_1_d_old,

    input  logic [1:0] in_sync,
    input  logic [1:0] in_sync_d,
    input  logic [1:0] enabled,
    input  logic [1:0] flag,

    output logic       rdata_1_d,
    output logic [1:0] flag_d
);

    logic       frame_status;
    logic [1:0] loss;
    logic [1:0] clear;

    assign frame_status = reg_addr[3] && !reg_addr[2] && !reg_addr[1];

    assign rdata_1_d = rdata_1_d_old ||
                       (n0_ack_n && !c0_ack && frame_status && (reg_addr[0] ? flag[1] : flag[0]));

    assign loss     = in_sync & enabled & ~in_sync_d;
    assign clear[0] = status_read && reg_we && frame_status && !reg_addr[0] && reg_wdata_1;
    assign clear[1] = status_read && reg_we && frame_status && reg_addr[0] && reg_wdata_1;
    assign flag_d   = loss | (flag & ~clear);

endmodule
