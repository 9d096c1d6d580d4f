// -----------------------------------------------------------------------------
// frame_regen.sv    Frame check and regeneration for one direction
// -----------------------------------------------------------------------------

module frame_regen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        enable,

    input  logic [3:0]  rx_bits,
    input  logic        rx_bits_valid,
    output logic        wr_req,
    output logic [15:0] wr_data,

    input  logic        tx_bits_req,
    output logic [3:0]  tx_bits,
    output logic        rd_req,
    input  logic        rd_valid,
    input  logic [15:0] rd_data,

    output logic        in_sync,
    output logic [7:0]  sync_losses,
    output logic [15:0] crc_errors,

    input  logic        sync_lost_clear,
    output logic        sync_lost_flag
);

    localparam int          CANDIDATES     = 16;
    localparam logic [11:0] FRAME_LAST     = 12'd2851;
    localparam logic [11:0] CRC_HIGH       = 12'd2850;
    localparam logic [11:0] DATA_LAST      = 12'd2849;
    localparam logic [11:0] DATA_FIRST     = 12'd2;
    localparam logic [3:0]  SYNC_HIGH      = 4'hB;
    localparam logic [3:0]  SYNC_LOW       = 4'h1;
    localparam logic [1:0]  CRC_RUN_LAST   = 2'd3;

    // A candidate's CRC runs on over the received CRC bits and the high sync
    // nibble. It then holds crc_nibble(0, 0xB) exactly when the frame's CRC
    // was good.
    localparam logic [5:0]  CRC_GOOD_CHECK = 6'h1D;

    // CRC-6, x^6 + x + 1, first bit of the nibble first
    function automatic logic [5:0] crc_bit(input logic [5:0] crc, input logic bit_in);
        logic feedback;
        feedback = crc[5] ^ bit_in;
        return {crc[4:0], 1'b0} ^ {4'd0, feedback, feedback};
    endfunction

    function automatic logic [5:0] crc_nibble(input logic [5:0] crc, input logic [3:0] nibble);
        logic [5:0] value;
        value = crc;
        for (int i = 3; i >= 0; i--) begin
            value = crc_bit(value, nibble[i]);
        end
        return value;
    endfunction

    function automatic logic [11:0] next_position(input logic [11:0] position);
        return (position == FRAME_LAST) ? 12'd0 : position + 12'd1;
    endfunction

    logic                              rx_valid;
    logic [3:0]                        rx_nibble;
    logic [3:0]                        last_nibble;
    logic                              rx_event;
    logic                              sync_match;

    logic [11:0]                       hunt_phase;
    logic [CANDIDATES-1:0]             candidate_valid;
    logic [CANDIDATES-1:0][11:0]       candidate_phase;
    logic [CANDIDATES-1:0][5:0]        candidate_crc;
    logic [CANDIDATES-1:0]             candidate_hit;
    logic [CANDIDATES-1:0]             candidate_good;
    logic [CANDIDATES-1:0]             candidate_open;
    logic                              candidate_judged;
    logic                              sync_found;

    logic [11:0]                       rx_position;
    logic                              sync_missed;
    logic                              sync_word_lost;
    logic                              crc_lost;
    logic                              sync_lost;
    logic [1:0]                        crc_run;
    logic [5:0]                        rx_crc;
    logic [1:0]                        crc_received;
    logic                              crc_error;
    logic                              overhead_received;
    logic                              overhead_pass;
    logic                              tx_overhead_pass;
    logic                              section_error;
    logic [11:0]                       pack;
    logic                              payload;

    logic                              tx_request;
    logic                              tx_present;
    logic [11:0]                       tx_position;
    logic [15:0]                       tx_word;
    logic [5:0]                        tx_crc;
    logic [5:0]                        tx_crc_final;
    logic                              tx_section_error;
    logic [3:0]                        tx_nibble;
    logic                              tx_payload;
    logic                              tx_fetch;

    logic                              enabled;
    logic                              hunt_pending;
    logic                              rx_update;
    logic                              tx_update;
    logic                              gclk_rx_nibble;
    logic                              gclk_receive;
    logic                              gclk_transmit;
    logic                              gclk_candidates;
    logic                              gclk_pack;
    logic                              gclk_tx_word;

    // -------------------------------------------------------------------------
    // Enable
    // -------------------------------------------------------------------------

    // The enable is registered here because it comes across the die from the
    // register file.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= enable;
        end
    end

    // -------------------------------------------------------------------------
    // Receive input register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= rx_bits_valid;
        end
    end

    clock_gate u_cg_rx_nibble (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (rx_bits_valid),
        .test_enable (scan_en),
        .gclk        (gclk_rx_nibble)
    );

    always_ff @(posedge gclk_rx_nibble or negedge rst_n) begin
        if (!rst_n) begin
            rx_nibble <= '0;
        end else begin
            rx_nibble <= rx_bits;
        end
    end

    assign rx_event   = rx_valid && enabled;
    assign sync_match = (last_nibble == SYNC_HIGH) && (rx_nibble == SYNC_LOW);

    // -------------------------------------------------------------------------
    // Receive clock gate
    // -------------------------------------------------------------------------

    // The hunt and frame registers change only at a nibble, while the
    // regenerator is off, or in the cycle that clears the hunt after sync is
    // found. In sync the hunt state is already zero, so the gate stays shut
    // between nibbles.
    assign hunt_pending = (|candidate_valid) || (|hunt_phase);
    assign rx_update    = rx_event || !enabled || (in_sync && hunt_pending);

    clock_gate u_cg_receive (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (rx_update),
        .test_enable (scan_en),
        .gclk        (gclk_receive)
    );

    always_ff @(posedge gclk_receive or negedge rst_n) begin
        if (!rst_n) begin
            last_nibble <= '0;
        end else if (rx_event) begin
            last_nibble <= rx_nibble;
        end
    end

    // -------------------------------------------------------------------------
    // Hunt
    // -------------------------------------------------------------------------

    // candidates at the current frame phase
    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            candidate_hit[k]  = candidate_valid[k] && (candidate_phase[k] == hunt_phase);
            candidate_good[k] = candidate_crc[k] == CRC_GOOD_CHECK;
        end
    end

    assign candidate_judged = |candidate_hit;
    assign sync_found       = rx_event && !in_sync && sync_match && (|(candidate_hit & candidate_good));

    // A judged candidate is freed whatever its result, and its nibble opens
    // no new one. A sync word that the payload repeats every frame then holds
    // an entry for one frame only, and the hunt moves on to later ones.
    always_comb begin
        candidate_open = '0;
        if (rx_event && !in_sync && sync_match && !candidate_judged) begin
            for (int k = CANDIDATES - 1; k >= 0; k--) begin
                if (!candidate_valid[k]) begin
                    candidate_open    = '0;
                    candidate_open[k] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge gclk_receive or negedge rst_n) begin
        if (!rst_n) begin
            hunt_phase      <= '0;
            candidate_valid <= '0;
        end else if (!enabled || in_sync) begin
            hunt_phase      <= '0;
            candidate_valid <= '0;
        end else if (rx_event) begin
            hunt_phase      <= next_position(hunt_phase);
            candidate_valid <= sync_found ? '0 : (candidate_valid & ~candidate_hit) | candidate_open;
        end
    end

    clock_gate u_cg_candidates (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (|candidate_open),
        .test_enable (scan_en),
        .gclk        (gclk_candidates)
    );

    always_ff @(posedge gclk_candidates or negedge rst_n) begin
        if (!rst_n) begin
            candidate_phase <= '0;
        end else begin
            for (int k = 0; k < CANDIDATES; k++) begin
                if (candidate_open[k]) begin
                    candidate_phase[k] <= hunt_phase;
                end
            end
        end
    end

    // candidate CRCs
    always_ff @(posedge gclk_receive or negedge rst_n) begin
        if (!rst_n) begin
            candidate_crc <= '0;
        end else if (rx_event && !in_sync) begin
            for (int k = 0; k < CANDIDATES; k++) begin
                candidate_crc[k] <= candidate_open[k] ? 6'd0 : crc_nibble(candidate_crc[k], rx_nibble);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Receive frame in sync
    // -------------------------------------------------------------------------

    // sync check, payload and CRC, with sync left at the fourth bad CRC in a row
    assign sync_word_lost = rx_event && in_sync && (rx_position == 12'd1) && !sync_match && sync_missed;
    assign payload        = rx_event && in_sync && (rx_position >= DATA_FIRST) && (rx_position <= DATA_LAST);
    assign crc_error      = rx_event && in_sync && (rx_position == FRAME_LAST) && ({crc_received, rx_nibble} != rx_crc);
    assign crc_lost       = crc_error && (crc_run == CRC_RUN_LAST);
    assign sync_lost      = sync_word_lost || crc_lost;

    always_ff @(posedge gclk_receive or negedge rst_n) begin
        if (!rst_n) begin
            in_sync           <= 1'b0;
            rx_position       <= '0;
            sync_missed       <= 1'b0;
            crc_run           <= '0;
            sync_losses       <= '0;
            crc_errors        <= '0;
            rx_crc            <= '0;
            crc_received      <= '0;
            overhead_received <= 1'b0;
            overhead_pass     <= 1'b0;
        end else if (!enabled) begin
            in_sync     <= 1'b0;
            rx_position <= '0;
            sync_missed <= 1'b0;
            crc_run     <= '0;
        end else if (sync_found) begin
            in_sync     <= 1'b1;
            rx_position <= DATA_FIRST;
            sync_missed <= 1'b0;
            crc_run     <= '0;
        end else if (rx_event && in_sync) begin
            rx_position <= next_position(rx_position);

            if (rx_position == 12'd1) begin
                sync_missed <= !sync_match;
            end

            if (sync_lost) begin
                in_sync <= 1'b0;
                if (sync_losses != 8'hFF) begin
                    sync_losses <= sync_losses + 8'd1;
                end
            end

            if (rx_position == DATA_FIRST) begin
                rx_crc <= crc_nibble(6'd0, rx_nibble);
            end else if (payload) begin
                rx_crc <= crc_nibble(rx_crc, rx_nibble);
            end else if (rx_position == CRC_HIGH) begin
                rx_crc            <= crc_bit(crc_bit(rx_crc, rx_nibble[3]), rx_nibble[2]);
                crc_received      <= rx_nibble[1:0];
                overhead_received <= rx_nibble[2];
            end

            if (rx_position == FRAME_LAST) begin
                overhead_pass <= overhead_received;
                crc_run       <= crc_error ? crc_run + 2'd1 : 2'd0;
            end

            if (crc_error && crc_errors != 16'hFFFF) begin
                crc_errors <= crc_errors + 16'd1;
            end
        end
    end

    // Sticky sync-loss flag (release 1.1): set by every loss of sync, the
    // event that the loss counter counts, also once that counter has
    // saturated; cleared by the host, and a loss in the clearing cycle wins.
    // Only the core reset clears it; the enable falling does not. It stays on
    // the free clock so that no gate enable can miss a loss or a clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_lost_flag <= 1'b0;
        end else if (sync_lost) begin
            sync_lost_flag <= 1'b1;
        end else if (sync_lost_clear) begin
            sync_lost_flag <= 1'b0;
        end
    end

    // payload words, first nibble in the high bits
    clock_gate u_cg_pack (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (payload),
        .test_enable (scan_en),
        .gclk        (gclk_pack)
    );

    always_ff @(posedge gclk_pack or negedge rst_n) begin
        if (!rst_n) begin
            pack    <= '0;
            wr_data <= '0;
        end else begin
            pack <= {pack[7:0], rx_nibble};
            if (rx_position[1:0] == 2'b01) begin
                wr_data <= {pack, rx_nibble};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_req <= 1'b0;
        end else begin
            wr_req <= payload && (rx_position[1:0] == 2'b01);
        end
    end

    // -------------------------------------------------------------------------
    // Transmit frame
    // -------------------------------------------------------------------------

    // The request is registered and the nibble is built in the cycle after,
    // so tx_bits changes from the third cycle after the request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_request <= 1'b0;
            tx_present <= 1'b0;
        end else begin
            tx_request <= tx_bits_req;
            tx_present <= tx_request;
        end
    end

    // nibble of the own frame
    assign tx_payload   = (tx_position >= DATA_FIRST) && (tx_position <= DATA_LAST);
    assign tx_crc_final = crc_bit(crc_bit(tx_crc, tx_section_error), tx_overhead_pass);

    always_comb begin
        if (!enabled) begin
            tx_nibble = 4'hF;
        end else if (tx_position == 12'd0) begin
            tx_nibble = SYNC_HIGH;
        end else if (tx_position == 12'd1) begin
            tx_nibble = SYNC_LOW;
        end else if (tx_payload) begin
            case (tx_position[1:0])
                2'b10:   tx_nibble = tx_word[15:12];
                2'b11:   tx_nibble = tx_word[11:8];
                2'b00:   tx_nibble = tx_word[7:4];
                default: tx_nibble = tx_word[3:0];
            endcase
        end else if (tx_position == CRC_HIGH) begin
            tx_nibble = {tx_section_error, tx_overhead_pass, tx_crc_final[5:4]};
        end else begin
            tx_nibble = tx_crc[3:0];
        end
    end

    // The next payload word is fetched after the last nibble of a word, one
    // symbol ahead of its use.
    assign tx_fetch = tx_present && enabled && ((tx_position == 12'd1) || (tx_payload && tx_position[1:0] == 2'b01 && tx_position != DATA_LAST));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
        end else begin
            rd_req <= tx_fetch;
        end
    end

    // The transmit registers change only on a nibble request, a CRC error
    // or while the regenerator is off.
    assign tx_update = tx_present || !enabled || crc_error;

    clock_gate u_cg_transmit (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (tx_update),
        .test_enable (scan_en),
        .gclk        (gclk_transmit)
    );

    always_ff @(posedge gclk_transmit or negedge rst_n) begin
        if (!rst_n) begin
            tx_bits          <= 4'hF;
            tx_position      <= '0;
            tx_crc           <= '0;
            tx_section_error <= 1'b0;
            tx_overhead_pass <= 1'b0;
            section_error    <= 1'b0;
        end else begin
            if (tx_present && enabled && tx_position == 12'd0) begin
                tx_section_error <= section_error;
                tx_overhead_pass <= overhead_pass;
                section_error    <= crc_error;
            end else if (crc_error) begin
                section_error <= 1'b1;
            end

            if (tx_present) begin
                tx_bits <= tx_nibble;
                if (!enabled) begin
                    tx_position <= '0;
                end else begin
                    tx_position <= next_position(tx_position);
                end

                if (tx_position == DATA_FIRST) begin
                    tx_crc <= crc_nibble(6'd0, tx_nibble);
                end else if (tx_payload) begin
                    tx_crc <= crc_nibble(tx_crc, tx_nibble);
                end else if (tx_position == CRC_HIGH) begin
                    tx_crc <= tx_crc_final;
                end
            end else if (!enabled) begin
                tx_position <= '0;
            end
        end
    end

    clock_gate u_cg_tx_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (tx_fetch || rd_valid),
        .test_enable (scan_en),
        .gclk        (gclk_tx_word)
    );

    // A fetch that the buffer refuses leaves the word at all ones.
    always_ff @(posedge gclk_tx_word or negedge rst_n) begin
        if (!rst_n) begin
            tx_word <= '0;
        end else if (rd_valid) begin
            tx_word <= rd_data;
        end else begin
            tx_word <= '1;
        end
    end

endmodule
