// -----------------------------------------------------------------------------
// tx_symbol_queue.sv    Four-entry queue of transmitted symbol values
// -----------------------------------------------------------------------------

module tx_symbol_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        flush,
    input  logic        push,
    input  logic [15:0] push_data,
    input  logic        pop,

    output logic        ready,
    output logic [15:0] head
);

    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fill;
    logic        write;
    logic        read;
    logic [15:0] entry [4];

    // A value that finds the queue full is dropped
    assign write = push & ~flush & (fill != 3'd4);
    assign read  = pop & ~flush & ready;
    assign ready = (fill != 3'd0);
    assign head  = entry[read_pointer];

    // -------------------------------------------------------------------------
    // Pointers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fill          <= 3'd0;
        end else if (flush) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fill          <= 3'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (write && !read) begin
                fill <= fill + 3'd1;
            end else if (read && !write) begin
                fill <= fill - 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic gclk;

        clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (write && (write_pointer == 2'(k))),
            .test_enable (scan_en),
            .gclk        (gclk)
        );

        logic [15:0] value;

        always_ff @(posedge gclk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 16'd0;
            end else begin
                value <= push_data;
            end
        end

        assign entry[k] = value;
    end

endmodule
