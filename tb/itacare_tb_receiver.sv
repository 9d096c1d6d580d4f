// -----------------------------------------------------------------------------
// itacare_tb_receiver.sv    Far-end receiver and payload checker
// -----------------------------------------------------------------------------

module itacare_tb_receiver
    import itacare_tb_pkg::*;
(
    input  logic               clk,
    input  logic               on_time,
    input  logic signed [11:0] on_time_sample,
    input  int                 on_time_symbol
);

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    string       name;
    int          downstream;
    int          precode;
    int          check_payload;
    int          taps;
    int          precoder [128];
    logic [31:0] precoder_words [256];
    logic [31:0] payload_words  [MAX_PAYLOAD];
    int          payload_length;

    // -------------------------------------------------------------------------
    // Line state
    // -------------------------------------------------------------------------

    int          history [128];
    int          history_pointer;
    logic [22:0] descrambler;
    int          symbols;
    int          line_started;
    int          lead_in_errors;

    // Trellis code check
    logic        code_y0 [4];
    logic        code_b0 [4];
    int          code_known;
    int          code_fill;
    logic [3:0]  code_state;
    int          code_violations;

    // -------------------------------------------------------------------------
    // Frame state
    // -------------------------------------------------------------------------

    logic [3:0]  nibbles [4096];
    realtime     nibble_times [4096];
    int          nibble_count;
    int          sync_words_seen;
    int          ones_seen;
    int          in_sync;
    int          first_frame_nibble;
    int          position;
    int          missed_syncs;
    logic [5:0]  crc;
    logic [5:0]  crc_received;
    logic [1:0]  overhead;
    int          frames;
    int          crc_good;
    int          crc_errors;
    int          sync_losses;
    int          flagged_frames;
    int          pass_through_frames;
    realtime     frame_start;
    int          frame_flags [$];
    realtime     frame_flag_starts [$];

    // Frame hunt, one candidate for each sync word seen
    localparam int HUNT_CANDIDATES = 16;

    int          hunt_count;
    int          hunt_start    [HUNT_CANDIDATES];
    logic [5:0]  hunt_crc      [HUNT_CANDIDATES];
    logic [5:0]  hunt_received [HUNT_CANDIDATES];
    int          hunt_failures;

    // -------------------------------------------------------------------------
    // Payload alignment and comparison
    // -------------------------------------------------------------------------

    localparam int ALIGN_NIBBLES = 32;

    int          aligned;
    int          reference_index;
    logic [3:0]  candidate [ALIGN_NIBBLES];
    int          candidate_count;
    int          candidate_position;
    int          alignment_failures;
    int          compared_nibbles;
    int          good_bits;
    int          bad_nibbles;
    int          filler_nibbles;
    int          payload_nibbles;
    int          filler_after_align;
    int          reference_exhausted;
    int          first_mismatch_reported;

    // Rate window over whole frames after alignment
    int          window_open;
    realtime     window_start;
    realtime     window_end;
    int          window_bits;
    int          window_bits_closed;
    int          window_frames;

    task automatic configure(input string label, input int is_downstream, input string payload_file);
        name       = label;
        downstream = is_downstream;
        for (int i = 0; i < MAX_PAYLOAD; i++)
            payload_words[i] = END_OF_FILE;
        $readmemh(payload_file, payload_words);
        payload_length = 0;
        while (payload_length < MAX_PAYLOAD && payload_words[payload_length] != END_OF_FILE)
            payload_length++;
    endtask

    task automatic load_precoder(input string transmitter);
        for (int i = 0; i < 256; i++)
            precoder_words[i] = END_OF_FILE;
        $readmemh($sformatf("tests/cases/precoder_%s.hex", transmitter), precoder_words);
        taps = 0;
        while (taps < 128 && precoder_words[taps] != END_OF_FILE) begin
            precoder[taps] = int'(signed'(precoder_words[taps][31:16]));
            taps++;
        end
    endtask

    task automatic restart();
        for (int i = 0; i < 128; i++)
            history[i] = 0;
        history_pointer  = 0;
        descrambler      = '0;
        symbols          = 0;
        line_started     = 0;
        code_known       = 0;
        code_fill        = 0;
        code_state       = '0;
        nibble_count     = 0;
        sync_words_seen  = 0;
        ones_seen        = 0;
        in_sync          = 0;
        first_frame_nibble = -1;
        position         = 0;
        missed_syncs     = 0;
        hunt_count       = 0;
        candidate_count  = 0;
        candidate_position = 0;
        window_open      = 0;
    endtask

    task automatic clear_counts();
        code_violations         = 0;
        lead_in_errors          = 0;
        hunt_failures           = 0;
        frames                  = 0;
        crc_good                = 0;
        crc_errors              = 0;
        sync_losses             = 0;
        flagged_frames          = 0;
        pass_through_frames     = 0;
        aligned                 = 0;
        reference_index         = 0;
        alignment_failures      = 0;
        compared_nibbles        = 0;
        good_bits               = 0;
        bad_nibbles             = 0;
        filler_nibbles          = 0;
        payload_nibbles         = 0;
        filler_after_align      = 0;
        reference_exhausted     = 0;
        first_mismatch_reported = 0;
        window_open             = 0;
        window_bits             = 0;
        window_bits_closed      = 0;
        window_frames           = 0;
        window_start            = 0;
        window_end              = 0;
        frame_flags.delete();
        frame_flag_starts.delete();
    endtask

    // Realign after a deliberate gap in the payload stream
    task automatic realign();
        aligned         = 0;
        candidate_count = 0;
        window_open     = 0;
    endtask

    initial begin
        name          = "";
        downstream    = 1;
        precode       = 1;
        check_payload = 1;
        taps          = 0;
        payload_length = 0;
        for (int i = 0; i < 128; i++)
            precoder[i] = 0;
        restart();
        clear_counts();
        frame_start      = 0;
        crc              = '0;
        crc_received     = '0;
        overhead         = '0;
    end

    // -------------------------------------------------------------------------
    // Symbol to nibble
    // -------------------------------------------------------------------------

    function automatic int precoder_sum();
        longint sum;
        sum = 0;
        for (int j = 0; j < taps; j++)
            sum += longint'(precoder[j]) * longint'(history[(history_pointer - j) & 127]);
        return int'(sum >>> 8);
    endfunction

    function automatic logic descramble_bit(input logic value);
        logic result;
        if (downstream != 0)
            result = value ^ descrambler[17] ^ descrambler[22];
        else
            result = value ^ descrambler[4] ^ descrambler[22];
        descrambler = {descrambler[21:0], value};
        return result;
    endfunction

    // The state at the oldest of four symbols follows from their y0 and b0
    function automatic void check_code(input logic y0, input logic b0);
        logic s1_next;
        logic s1_after;
        logic s2_next;
        if (code_known != 0) begin
            if (y0 != code_state[0]) begin
                code_violations++;
                code_known = 0;
                code_fill  = 0;
            end else begin
                code_state = {code_state[0], code_state[3], code_state[2] ^ b0, code_state[1] ^ code_state[0]};
                return;
            end
        end
        code_y0[code_fill] = y0;
        code_b0[code_fill] = b0;
        code_fill++;
        if (code_fill == 4) begin
            s1_next  = code_y0[2] ^ code_y0[1];
            s1_after = code_y0[3] ^ code_y0[2];
            s2_next  = s1_after ^ code_b0[1];
            code_state[0] = code_y0[0];
            code_state[1] = code_y0[1] ^ code_y0[0];
            code_state[2] = s1_next ^ code_b0[0];
            code_state[3] = s2_next;
            for (int i = 0; i < 4; i++)
                code_state = {code_state[0], code_state[3], code_state[2] ^ code_b0[i], code_state[1] ^ code_state[0]};
            code_known = 1;
            code_fill  = 0;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Frame handling
    // -------------------------------------------------------------------------

    function automatic void compare_payload(input logic [3:0] nibble);
        int found;
        int skipped;
        int whole;
        payload_nibbles++;
        if (nibble == 4'hF)
            filler_nibbles++;
        if (check_payload == 0)
            return;

        if (aligned == 0) begin
            if (candidate_count == 0 && nibble == 4'hF)
                return;
            if (candidate_count == 0)
                candidate_position = position;
            candidate[candidate_count] = nibble;
            candidate_count++;
            if (candidate_count < ALIGN_NIBBLES)
                return;
            found = -1;
            for (int start = 0; start + ALIGN_NIBBLES <= payload_length && found < 0; start++) begin
                int match;
                match = 1;
                for (int i = 0; i < ALIGN_NIBBLES && match != 0; i++)
                    if (payload_words[start + i][3:0] != candidate[i])
                        match = 0;
                if (match != 0)
                    found = start;
            end
            if (found < 0) begin
                alignment_failures++;
                candidate_count = 0;
                return;
            end
            aligned         = 1;
            reference_index = found + ALIGN_NIBBLES;
            good_bits      += 4 * ALIGN_NIBBLES;
            compared_nibbles += ALIGN_NIBBLES;
            $display("[%0t] receiver %s: payload aligned at reference nibble %0d", $time, name, found);

            // Leading all-ones nibbles of this frame are payload too when the
            // model has them there, and the frame then counts as whole
            skipped = candidate_position - 2;
            whole   = (found >= skipped) ? 1 : 0;
            for (int i = 1; i <= skipped && whole != 0; i++)
                if (payload_words[found - i][3:0] != 4'hF)
                    whole = 0;
            if (whole != 0 && window_open == 0) begin
                window_open  = 1;
                window_start = frame_start;
                window_end   = frame_start;
                window_bits  = 4 * (skipped + ALIGN_NIBBLES);
            end
            return;
        end

        if (reference_index >= payload_length) begin
            reference_exhausted = 1;
            return;
        end
        compared_nibbles++;
        if (nibble == 4'hF)
            filler_after_align++;
        if (nibble == payload_words[reference_index][3:0]) begin
            good_bits += 4;
            if (window_open != 0)
                window_bits += 4;
        end else begin
            bad_nibbles++;
            good_bits += 4 - count_ones4(nibble ^ payload_words[reference_index][3:0]);
            if (window_open != 0)
                window_bits += 4 - count_ones4(nibble ^ payload_words[reference_index][3:0]);
            if (first_mismatch_reported < 4) begin
                $display("[%0t] receiver %s: payload nibble %0d is %h, expected %h", $time, name,
                         reference_index, nibble, payload_words[reference_index][3:0]);
                first_mismatch_reported++;
            end
        end
        reference_index++;
    endfunction

    function automatic void start_frame(input realtime start);
        frame_start = start;
        if (window_open != 0) begin
            window_end         = start;
            window_bits_closed = window_bits;
            window_frames++;
        end else if (aligned != 0 && check_payload != 0) begin
            window_open  = 1;
            window_start = start;
            window_end   = start;
            window_bits  = 0;
        end
        crc = '0;
    endfunction

    // One nibble of a frame in sync
    function automatic void track_frame(input int index);
        logic [3:0] nibble;
        nibble = nibbles[index & 4095];

        position++;
        if (position == FRAME_NIBBLES) begin
            position = 0;
            start_frame(nibble_times[index & 4095]);
        end

        if (position == 1) begin
            if (nibbles[(index - 1) & 4095] == SYNC_HIGH && nibble == SYNC_LOW) begin
                missed_syncs = 0;
            end else begin
                missed_syncs++;
                if (missed_syncs >= 2) begin
                    in_sync = 0;
                    sync_losses++;
                    window_open = 0;
                    $display("[%0t] receiver %s: frame sync lost", $time, name);
                end
            end
        end else if (position >= 2 && position < 2 + PAYLOAD_NIBBLES) begin
            crc = crc6_nibble(crc, nibble);
            compare_payload(nibble);
        end else if (position == 2 + PAYLOAD_NIBBLES) begin
            overhead = nibble[3:2];
            crc = crc6_bit(crc, nibble[3]);
            crc = crc6_bit(crc, nibble[2]);
            crc_received[5:4] = nibble[1:0];
        end else if (position == 3 + PAYLOAD_NIBBLES) begin
            crc_received[3:0] = nibble;
            frames++;
            frame_flags.push_back(int'(overhead[1]));
            frame_flag_starts.push_back(frame_start);
            if (overhead[1])
                flagged_frames++;
            if (overhead[0])
                pass_through_frames++;
            if (crc_received == crc) begin
                crc_good++;
            end else begin
                crc_errors++;
                $display("[%0t] receiver %s: regenerated frame has CRC %h, computed %h", $time, name,
                         crc_received, crc);
            end
        end
    endfunction

    // The frame of a confirmed sync word is checked again from its start, so
    // that its payload and CRC count like those of every later frame
    function automatic void lock(input int start, input int index);
        in_sync      = 1;
        missed_syncs = 0;
        hunt_count   = 0;
        position     = FRAME_NIBBLES - 1;
        if (first_frame_nibble < 0)
            first_frame_nibble = start;
        for (int k = start; k <= index; k++)
            track_frame(k);
    endfunction

    // Every sync word opens a candidate, which sets the frame in sync when
    // the CRC at its end matches. One confirmed frame is enough, so the first
    // frame after enable is checked. After a restart in which the far end's
    // scrambler kept its state, the hunt recovers one frame later.
    function automatic void hunt(input int index);
        logic [3:0] nibble;
        int         offset;
        int         kept;
        nibble = nibbles[index & 4095];

        kept = 0;
        for (int i = 0; i < hunt_count; i++) begin
            offset = index - hunt_start[i];
            if (offset < 2 + PAYLOAD_NIBBLES) begin
                hunt_crc[i] = crc6_nibble(hunt_crc[i], nibble);
            end else if (offset == 2 + PAYLOAD_NIBBLES) begin
                hunt_crc[i] = crc6_bit(hunt_crc[i], nibble[3]);
                hunt_crc[i] = crc6_bit(hunt_crc[i], nibble[2]);
                hunt_received[i][5:4] = nibble[1:0];
            end else begin
                hunt_received[i][3:0] = nibble;
                if (hunt_received[i] == hunt_crc[i]) begin
                    lock(hunt_start[i], index);
                    return;
                end
                hunt_failures++;
                continue;
            end
            hunt_start[kept]    = hunt_start[i];
            hunt_crc[kept]      = hunt_crc[i];
            hunt_received[kept] = hunt_received[i];
            kept++;
        end
        hunt_count = kept;

        if (index >= 1 && nibbles[(index - 1) & 4095] == SYNC_HIGH && nibble == SYNC_LOW
            && hunt_count < HUNT_CANDIDATES) begin
            hunt_start[hunt_count]    = index - 1;
            hunt_crc[hunt_count]      = '0;
            hunt_received[hunt_count] = '0;
            hunt_count++;
        end
    endfunction

    function automatic void frame_nibble(input logic [3:0] nibble, input realtime sample_time);
        nibbles[nibble_count & 4095]      = nibble;
        nibble_times[nibble_count & 4095] = sample_time;
        nibble_count++;
        if (nibble == 4'hF)
            ones_seen++;
        if (nibble_count > 1 && nibble == SYNC_LOW && nibbles[(nibble_count - 2) & 4095] == SYNC_HIGH)
            sync_words_seen++;

        if (in_sync != 0)
            track_frame(nibble_count - 1);
        else
            hunt(nibble_count - 1);
    endfunction

    // -------------------------------------------------------------------------
    // On-time samples
    // -------------------------------------------------------------------------

    // The descrambler starts from zero on the first symbol that the far end
    // scrambled, as the far end's scrambler does. The samples before it carry
    // the zero entered at enable and the zeros in the shaping filter, which
    // would otherwise fill the descrambler and lose the first sync word.
    always @(posedge clk) begin
        if (on_time) begin
            int estimate;
            int value;
            int level;
            logic [4:0] index;
            logic [3:0] scrambled;
            logic [3:0] nibble;

            if (on_time_symbol == 0)
                line_started = 1;

            if (line_started != 0 && on_time_symbol < LEAD_IN_SYMBOLS) begin
                if (on_time_sample != 0) begin
                    lead_in_errors++;
                    if (lead_in_errors <= 4)
                        $display("[%0t] receiver %s: on-time sample %0d after enable is %0d, not zero", $time,
                                 name, on_time_symbol, on_time_sample);
                end
                history_pointer = (history_pointer + 1) & 127;
                history[history_pointer] = 0;
            end else if (line_started != 0) begin
                // v >>> 3 hides three bits, so take the middle of the interval
                estimate = 8 * int'(on_time_sample) + 4;
                if (precode != 0)
                    value = wrap14(estimate + precoder_sum());
                else
                    value = estimate;
                history_pointer = (history_pointer + 1) & 127;
                history[history_pointer] = estimate;

                level     = slice_level(value);
                index     = 5'((level + 31) / 2);
                scrambled = {index[4:2], index[1]};
                check_code(index[0], index[1]);

                for (int i = 3; i >= 0; i--)
                    nibble[i] = descramble_bit(scrambled[i]);

                symbols++;
                frame_nibble(nibble, $realtime);
            end
        end
    end

endmodule
