// -----------------------------------------------------------------------------
// reset_sync.sv    Core reset synchronizer for one region
// -----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic reset_in_n;
    logic synced_n;

    // Test mode holds the reset inactive so that scan patterns alone set
    // every register, including the synchronizer stages.
    assign reset_in_n = rst_n | test_mode;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk   (clk),
        .rst_n (reset_in_n),
        .d     (1'b1),
        .q     (synced_n)
    );

    assign rst_sync_n = synced_n | test_mode;

endmodule
