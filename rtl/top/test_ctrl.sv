// -----------------------------------------------------------------------------
// test_ctrl.sv    Test clock selection and reset synchronizers
// -----------------------------------------------------------------------------

module test_ctrl (
    input  logic clk_core,
    input  logic clk_host,
    input  logic clk_scan,
    input  logic rst_core_n,
    input  logic rst_host_n,
    input  logic test_mode,

    output logic clk_core_int,
    output logic clk_host_int,
    output logic rst_core_sync_n,
    output logic rst_host_sync_n
);

    // -------------------------------------------------------------------------
    // Clock muxes ahead of the tree roots
    // -------------------------------------------------------------------------

    clock_mux u_mux_core (
        .clk_func    (clk_core),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_core_int)
    );

    clock_mux u_mux_host (
        .clk_func    (clk_host),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_host_int)
    );

    // -------------------------------------------------------------------------
    // Reset synchronizers
    // -------------------------------------------------------------------------

    // The core reset has one synchronizer a region, and this one serves the
    // southwest. Test mode holds both resets inactive so that scan patterns
    // alone set every register, including the synchronizer stages.
    logic host_reset_in_n;
    logic host_reset_sync_n;

    reset_sync u_rst_sw (
        .clk        (clk_core_int),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_sync_n)
    );

    assign host_reset_in_n = rst_host_n | test_mode;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_sync_host (
        .clk   (clk_host_int),
        .rst_n (host_reset_in_n),
        .d     (1'b1),
        .q     (host_reset_sync_n)
    );

    assign rst_host_sync_n = host_reset_sync_n | test_mode;

endmodule
