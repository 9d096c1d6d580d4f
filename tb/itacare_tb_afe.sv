// -----------------------------------------------------------------------------
// itacare_tb_afe.sv    AFE model with line source and echo
// -----------------------------------------------------------------------------

module itacare_tb_afe
    import itacare_tb_pkg::*;
(
    input  logic               clk,
    input  logic               symbol_tick,
    input  logic               active,
    output logic [13:0]        rx_data,
    output logic               rx_valid,
    output logic               tx_req,
    input  logic [11:0]        tx_data,
    output logic               on_time,
    output logic signed [11:0] on_time_sample,
    output int                 on_time_symbol
);

    // -------------------------------------------------------------------------
    // Line sources
    // -------------------------------------------------------------------------

    logic [31:0] data_words       [MAX_SYMBOLS];
    logic [31:0] activation_words [MAX_SYMBOLS];
    logic [31:0] error_words      [MAX_SYMBOLS];
    logic [31:0] hunt_words       [MAX_SYMBOLS];
    logic [31:0] echo_words       [32];

    int data_length;
    int activation_length;
    int error_length;
    int hunt_length;
    int echo_taps [24];
    int pattern [$];
    int echo_off;

    int  source;
    int  symbol_index;
    int  exhausted;
    int  hold_ticks;
    int  hold_forever;
    int  strobe_limit;

    // Transmit requests, cycles after the one that carries afe_rx_valid
    localparam int REQUEST_OFFSET [4] = '{20, 44, 68, 92};

    longint cycle;
    longint request_times [$];
    logic   active_last;
    int     tx_count;
    int     strobe_count;
    int     tx_history [32];
    int     tx_pointer;
    int     last_echo;

    function automatic int count_words(ref logic [31:0] words [MAX_SYMBOLS]);
        int length;
        length = 0;
        while (length < MAX_SYMBOLS && words[length] != END_OF_FILE)
            length++;
        return length;
    endfunction

    task automatic load(input string name);
        for (int i = 0; i < MAX_SYMBOLS; i++) begin
            data_words[i]       = END_OF_FILE;
            activation_words[i] = END_OF_FILE;
            error_words[i]      = END_OF_FILE;
            hunt_words[i]       = END_OF_FILE;
        end
        for (int i = 0; i < 32; i++)
            echo_words[i] = END_OF_FILE;

        $readmemh($sformatf("tests/cases/line_%s_data.hex", name), data_words);
        $readmemh($sformatf("tests/cases/line_%s_activation.hex", name), activation_words);
        if (name == "n0")
            $readmemh("tests/cases/line_n0_errors.hex", error_words);
        if (name == "n0" || name == "c1")
            $readmemh($sformatf("tests/cases/line_%s_hunt.hex", name), hunt_words);
        $readmemh("tests/cases/echo_taps.hex", echo_words);

        data_length       = count_words(data_words);
        activation_length = count_words(activation_words);
        error_length      = count_words(error_words);
        hunt_length       = count_words(hunt_words);
        for (int i = 0; i < 24; i++)
            echo_taps[i] = (echo_words[i] == END_OF_FILE) ? 0 : sign_extend16(echo_words[i]);
    endtask

    task automatic select_source(input int new_source, input int start_index);
        source       = new_source;
        symbol_index = start_index;
        exhausted    = 0;
    endtask

    function automatic int source_length();
        case (source)
            SOURCE_DATA:       return data_length;
            SOURCE_ACTIVATION: return activation_length;
            SOURCE_ERRORS:     return error_length;
            SOURCE_PATTERN:    return pattern.size();
            SOURCE_HUNT:       return hunt_length;
            default:           return MAX_SYMBOLS;
        endcase
    endfunction

    function automatic int far_end_value(input int index);
        case (source)
            SOURCE_DATA:       return sign_extend16(data_words[index]);
            SOURCE_ACTIVATION: return sign_extend16(activation_words[index]);
            SOURCE_ERRORS:     return sign_extend16(error_words[index]);
            SOURCE_PATTERN:    return pattern[index];
            SOURCE_HUNT:       return sign_extend16(hunt_words[index]);
            default:           return 0;
        endcase
    endfunction

    // echo[n] from the samples taken before this strobe
    function automatic int echo_value();
        longint sum;
        sum = 0;
        for (int i = 0; i < 24; i++)
            sum += longint'(echo_taps[i]) * longint'(tx_history[(tx_pointer - i) & 31]);
        return int'(sum >>> 10);
    endfunction

    function automatic void schedule(input longint at);
        int position;
        longint when;
        when = at;
        foreach (request_times[i])
            if (request_times[i] == when)
                when++;
        position = 0;
        while (position < request_times.size() && request_times[position] < when)
            position++;
        request_times.insert(position, when);
    endfunction

    initial begin
        source            = SOURCE_DATA;
        symbol_index      = 0;
        exhausted         = 0;
        hold_ticks        = 0;
        hold_forever      = 0;
        strobe_limit      = 0;
        echo_off          = 0;
        cycle             = 0;
        active_last       = 1'b0;
        tx_count          = 0;
        strobe_count      = 0;
        tx_pointer        = 0;
        last_echo         = 0;
        data_length       = 0;
        activation_length = 0;
        error_length      = 0;
        hunt_length       = 0;
        for (int i = 0; i < 32; i++)
            tx_history[i] = 0;
        for (int i = 0; i < 24; i++)
            echo_taps[i] = 0;
        rx_data        = '0;
        rx_valid       = 1'b0;
        tx_req         = 1'b0;
        on_time        = 1'b0;
        on_time_sample = '0;
        on_time_symbol = 0;
    end

    // -------------------------------------------------------------------------
    // Strobes, transmit requests and echo
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        int x;
        int sample;
        logic strobe;

        cycle++;

        // Sample taken in the cycle that is ending
        on_time <= 1'b0;
        if (tx_req) begin
            tx_pointer = (tx_pointer + 1) & 31;
            tx_history[tx_pointer] = int'(signed'(tx_data));
            if ((tx_count & 3) == 3) begin
                on_time        <= 1'b1;
                on_time_sample <= signed'(tx_data);
                on_time_symbol <= tx_count / 4;
            end
            tx_count++;
        end

        if (active && !active_last) begin
            tx_count = 0;
            request_times.delete();
        end
        if (!active)
            request_times.delete();
        active_last = active;

        strobe = 1'b0;
        if (symbol_tick && active) begin
            if (hold_forever != 0 || (strobe_limit > 0 && strobe_count >= strobe_limit)) begin
                strobe = 1'b0;
            end else if (hold_ticks > 0) begin
                hold_ticks--;
            end else begin
                strobe = 1'b1;
            end
        end

        if (strobe) begin
            if (symbol_index >= source_length()) begin
                exhausted = 1;
                x = 0;
            end else begin
                x = far_end_value(symbol_index);
            end
            symbol_index++;
            last_echo = (echo_off != 0) ? 0 : echo_value();
            sample    = saturate(x + last_echo, 14);
            rx_data  <= sample[13:0];
            rx_valid <= 1'b1;
            strobe_count++;

            for (int i = 0; i < 4; i++)
                schedule(cycle + REQUEST_OFFSET[i]);
        end else begin
            rx_valid <= 1'b0;
        end

        if (request_times.size() > 0 && request_times[0] == cycle) begin
            void'(request_times.pop_front());
            tx_req <= 1'b1;
        end else begin
            tx_req <= 1'b0;
        end
    end

endmodule
