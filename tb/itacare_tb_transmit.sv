// -----------------------------------------------------------------------------
// itacare_tb_transmit.sv    Bit-exact check of the transmit samples
// -----------------------------------------------------------------------------

module itacare_tb_transmit
    import itacare_tb_pkg::*;
(
    input  logic        clk,
    input  logic        tx_req,
    input  logic [11:0] tx_data
);

    // Shaping taps g[4i + p], one row a phase
    localparam int TAPS [4][8] = '{
        '{-1, 19, -79, 281, 913, -143, 41, -6},
        '{-4, 40, -150, 627, 627, -150, 40, -4},
        '{-6, 41, -143, 913, 281, -79, 19, -1},
        '{0, 0, 0, 1024, 0, 0, 0, 0}
    };

    string       name;
    int          armed;
    int          precode;
    int          precoder [FBF_TAPS];
    logic [31:0] precoder_words [256];

    int          samples [$];
    int          entries [$];
    int          checked;
    int          errors;

    initial begin
        name    = "";
        armed   = 0;
        precode = 0;
        checked = 0;
        errors  = 0;
        for (int i = 0; i < FBF_TAPS; i++)
            precoder[i] = 0;
    end

    // Called while the partition is still disabled and its AFE idle. Every
    // entry of the filter before the first sample after enable is zero.
    task automatic arm(input string label, input int with_precoder);
        name    = label;
        precode = with_precoder;
        for (int i = 0; i < 256; i++)
            precoder_words[i] = END_OF_FILE;
        $readmemh($sformatf("tests/cases/precoder_%s.hex", label), precoder_words);
        for (int i = 0; i < FBF_TAPS; i++)
            precoder[i] = (precoder_words[i] == END_OF_FILE) ? 0 : int'(signed'(precoder_words[i][31:16]));
        samples.delete();
        entries.delete();
        armed = 1;
    endtask

    task automatic disarm();
        armed = 0;
    endtask

    function automatic void report(input string message);
        errors++;
        if (errors <= 4)
            $display("[%0t] ERROR: transmit %s: %s", $time, name, message);
    endfunction

    function automatic int entry(input int index);
        if (index <= 0 || index >= entries.size())
            return 0;
        return entries[index];
    endfunction

    // Entry 0 is the zero entered at enable, entry j the symbol value
    // v[j] that the feedback filter formed in symbol j - 1
    function automatic void rebuild_entry(input int index, input int on_time);
        longint sum;
        int     feedback;
        int     found;
        int     value;

        sum = 0;
        if (precode != 0)
            for (int i = 1; i <= FBF_TAPS; i++)
                sum += longint'(precoder[i - 1]) * longint'(entry(index - i));
        feedback = int'(sum >>> 8);

        found = 0;
        value = 0;
        for (int level = -31; level <= 31 && found == 0; level += 2) begin
            int candidate;
            candidate = (precode != 0) ? wrap14(256 * level - feedback) : 256 * level;
            if ((candidate >>> 3) == on_time) begin
                found = 1;
                value = candidate;
            end
        end
        if (found == 0)
            report($sformatf("on-time sample %0d of symbol %0d fits no level after the precoder (feedback %0d)",
                             on_time, index, feedback));
        entries.push_back(value);
    endfunction

    function automatic void check_block(input int block);
        for (int phase = 0; phase < 3; phase++) begin
            longint sum;
            int     expected;
            int     taken;
            sum = 0;
            for (int i = 0; i < 8; i++)
                sum += longint'(TAPS[phase][i]) * longint'(entry(block - i));
            expected = saturate(int'(sum >>> 13), 12);
            taken    = samples[4 * block + phase];
            if (taken != expected)
                report($sformatf("sample %0d (symbol %0d, phase %0d) is %0d, expected %0d", 4 * block + phase,
                                 block, phase, taken, expected));
            checked++;
        end
    endfunction

    always @(posedge clk) begin
        if (armed != 0 && tx_req) begin
            int index;
            int block;
            samples.push_back(int'(signed'(tx_data)));
            index = samples.size() - 1;
            if (index % 4 == 3) begin
                block = index / 4 - 3;
                if (block <= 0) begin
                    if (samples[index] != 0)
                        report($sformatf("on-time sample %0d is %0d before the first symbol", index, samples[index]));
                    if (block == 0)
                        entries.push_back(0);
                end else begin
                    rebuild_entry(block, samples[index]);
                end
                if (block >= 0)
                    check_block(block);
            end
        end
    end

endmodule
