// -----------------------------------------------------------------------------
// reg_bus_stage.sv    Register bus stage for the northeast partitions
// -----------------------------------------------------------------------------

module reg_bus_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bus_req,
    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [9:0]  bus_addr,
    input  logic [15:0] bus_wdata,
    output logic        bus_ack,
    output logic [15:0] bus_rdata,

    output logic        n0_req,
    output logic        c0_req,
    output logic        reg_we,
    output logic [9:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic        n0_ack,
    input  logic [15:0] n0_rdata,
    input  logic        c0_ack,
    input  logic [15:0] c0_rdata
);

    logic gclk_request;
    logic gclk_response;
    logic response;

    // -------------------------------------------------------------------------
    // Request stage
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            n0_req <= 1'b0;
            c0_req <= 1'b0;
        end else begin
            n0_req <= bus_req && !bus_sel;
            c0_req <= bus_req && bus_sel;
        end
    end

    clock_gate u_cg_request (
        .clk         (clk),
        .enable      (bus_req),
        .test_enable (scan_en),
        .gclk        (gclk_request)
    );

    always_ff @(posedge gclk_request or negedge rst_n) begin
        if (!rst_n) begin
            reg_we    <= 1'b0;
            reg_addr  <= '0;
            reg_wdata <= '0;
        end else begin
            reg_we    <= bus_we;
            reg_addr  <= bus_addr;
            reg_wdata <= bus_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Response stage
    // -------------------------------------------------------------------------

    assign response = n0_ack || c0_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
        end else begin
            bus_ack <= response;
        end
    end

    clock_gate u_cg_response (
        .clk         (clk),
        .enable      (response),
        .test_enable (scan_en),
        .gclk        (gclk_response)
    );

    always_ff @(posedge gclk_response or negedge rst_n) begin
        if (!rst_n) begin
            bus_rdata <= '0;
        end else begin
            bus_rdata <= c0_ack ? c0_rdata : n0_rdata;
        end
    end

endmodule
