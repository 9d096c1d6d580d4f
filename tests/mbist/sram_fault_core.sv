// -----------------------------------------------------------------------------
// sram_fault_core.sv    Two-port SRAM array with one planted fault
// -----------------------------------------------------------------------------

module sram_fault_core #(
    parameter int WIDTH = 32
) (
    input  logic             clk,

    input  logic             a_men,
    input  logic             a_wen,
    input  logic             a_ren,
    input  logic [7:0]       a_addr,
    input  logic [WIDTH-1:0] a_din,
    input  logic [WIDTH-1:0] a_bm,
    output logic [WIDTH-1:0] a_dout,

    input  logic             b_men,
    input  logic             b_wen,
    input  logic             b_ren,
    input  logic [7:0]       b_addr,
    input  logic [WIDTH-1:0] b_din,
    input  logic [WIDTH-1:0] b_bm,
    output logic [WIDTH-1:0] b_dout
);

    // -------------------------------------------------------------------------
    // Fault selection
    // -------------------------------------------------------------------------

    // Only the instance whose hierarchical name contains +fault_memory takes
    // the fault. Kinds: stuck0, stuck1, inversion, idempotent, alias. Port
    // "cell" places the fault in the array, "a" or "b" in that port alone.
    localparam int PORT_CELL = 0;
    localparam int PORT_A    = 1;
    localparam int PORT_B    = 2;

    string kind;
    int    fault_port;
    int    word;
    int    bit_index;
    int    other_word;
    int    other_bit;
    int    rise;
    int    value;

    logic [WIDTH-1:0] cells [256];

    function automatic bit contains(string text, string part);
        for (int start = 0; start + part.len() <= text.len(); start++) begin
            if (text.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        string target;
        string port_name;

        kind       = "none";
        fault_port = PORT_CELL;
        word       = 0;
        bit_index  = 0;
        other_word = 0;
        other_bit  = 0;
        rise       = 1;
        value      = 0;

        for (int k = 0; k < 256; k++) begin
            cells[k] = WIDTH'({$urandom, $urandom});
        end

        if ($value$plusargs("fault_memory=%s", target) && contains($sformatf("%m"), target)) begin
            void'($value$plusargs("fault_kind=%s", kind));
            port_name = "cell";
            void'($value$plusargs("fault_port=%s", port_name));
            fault_port = (port_name == "a") ? PORT_A : (port_name == "b") ? PORT_B : PORT_CELL;
            void'($value$plusargs("fault_word=%d", word));
            void'($value$plusargs("fault_bit=%d", bit_index));
            void'($value$plusargs("fault_other_word=%d", other_word));
            void'($value$plusargs("fault_other_bit=%d", other_bit));
            void'($value$plusargs("fault_rise=%d", rise));
            void'($value$plusargs("fault_value=%d", value));
            if (bit_index >= WIDTH || other_bit >= WIDTH || word > 255 || other_word > 255) begin
                $fatal(1, "%m: fault outside a %0d-bit word", WIDTH);
            end
            if (kind == "stuck0" && fault_port == PORT_CELL) begin
                cells[word][bit_index] = 1'b0;
            end
            if (kind == "stuck1" && fault_port == PORT_CELL) begin
                cells[word][bit_index] = 1'b1;
            end
            $display("FAULT %m kind=%s port=%s word=%0d bit=%0d other_word=%0d other_bit=%0d rise=%0d value=%0d",
                     kind, port_name, word, bit_index, other_word, other_bit, rise, value);
        end
    end

    function automatic bit port_hit(int port);
        return (fault_port == PORT_CELL) || (fault_port == port);
    endfunction

    // -------------------------------------------------------------------------
    // Array access
    // -------------------------------------------------------------------------

    // An address-decoder fault sends one address of one port to another word,
    // so that word answers to two addresses and its own has no cell.
    function automatic int decode(int port, logic [7:0] address);
        if (kind == "alias" && fault_port == port && int'(address) == word) begin
            return other_word;
        end
        return int'(address);
    endfunction

    // Coupling acts after the write that makes the aggressor bit change, and
    // a stuck cell holds its value whatever is written.
    task automatic write_word(int port, logic [7:0] address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
        int               target;
        logic [WIDTH-1:0] previous;
        logic             changed;

        target         = decode(port, address);
        previous       = cells[target];
        cells[target]  = (previous & ~mask) | (data & mask);
        changed        = (target == other_word) && (previous[other_bit] != cells[target][other_bit]);

        if (changed && port_hit(port)) begin
            if (kind == "inversion") begin
                cells[word][bit_index] = !cells[word][bit_index];
            end else if (kind == "idempotent" && cells[target][other_bit] == rise[0]) begin
                cells[word][bit_index] = value[0];
            end
        end

        if (kind == "stuck0" && fault_port == PORT_CELL) begin
            cells[word][bit_index] = 1'b0;
        end
        if (kind == "stuck1" && fault_port == PORT_CELL) begin
            cells[word][bit_index] = 1'b1;
        end
    endtask

    // A port's stuck read line holds one bit of every word read through it
    function automatic logic [WIDTH-1:0] read_word(int port, logic [7:0] address);
        logic [WIDTH-1:0] data;

        data = cells[decode(port, address)];
        if (kind == "stuck0" && fault_port == port) begin
            data[bit_index] = 1'b0;
        end
        if (kind == "stuck1" && fault_port == port) begin
            data[bit_index] = 1'b1;
        end
        return data;
    endfunction

    // One process serves both ports, in the order A then B, because every
    // wrapper clocks them from one net.
    always_ff @(posedge clk) begin
        if (a_men && a_wen) begin
            write_word(PORT_A, a_addr, a_din, a_bm);
            if (a_ren) begin
                a_dout <= read_word(PORT_A, a_addr);
            end
        end else if (a_men && a_ren) begin
            a_dout <= read_word(PORT_A, a_addr);
        end

        if (b_men && b_wen) begin
            write_word(PORT_B, b_addr, b_din, b_bm);
            if (b_ren) begin
                b_dout <= read_word(PORT_B, b_addr);
            end
        end else if (b_men && b_ren) begin
            b_dout <= read_word(PORT_B, b_addr);
        end
    end

endmodule
