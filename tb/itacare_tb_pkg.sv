// -----------------------------------------------------------------------------
// itacare_tb_pkg.sv    Testbench constants and line arithmetic
// -----------------------------------------------------------------------------

package itacare_tb_pkg;

    // -------------------------------------------------------------------------
    // Frame and line constants
    // -------------------------------------------------------------------------

    localparam int FRAME_NIBBLES     = 2852;
    localparam int FBF_TAPS          = 80;
    localparam int CRC_ALL_ONES      = 6'h13;
    localparam int PAYLOAD_NIBBLES   = 2848;
    localparam int SYNC_HIGH         = 4'hB;
    localparam int SYNC_LOW          = 4'h1;
    localparam int MAX_SYMBOLS       = 32768;
    localparam int MAX_PAYLOAD       = 32768;
    localparam int END_OF_FILE       = 32'hDEAD_BEEF;

    // On-time samples after enable that precede the first transmitted
    // symbol, namely the zero entered at enable and three symbols of filter
    // delay
    localparam int LEAD_IN_SYMBOLS   = 4;

    localparam int SOURCE_DATA       = 0;
    localparam int SOURCE_ACTIVATION = 1;
    localparam int SOURCE_ERRORS     = 2;
    localparam int SOURCE_SILENT     = 3;
    localparam int SOURCE_PATTERN    = 4;
    localparam int SOURCE_HUNT       = 5;

    localparam int PART_N0           = 0;
    localparam int PART_N1           = 1;
    localparam int PART_C0           = 2;
    localparam int PART_C1           = 3;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [11:0] TOP_ID           = 12'h000;
    localparam logic [11:0] TOP_CONTROL      = 12'h001;
    localparam logic [11:0] TOP_MBIST        = 12'h002;
    localparam logic [11:0] TOP_LOOP_GAIN    = 12'h003;
    localparam logic [11:0] TOP_LOOP_PHASE   = 12'h004;
    localparam logic [11:0] TOP_LOOP_FREQ    = 12'h005;
    localparam logic [11:0] TOP_JB_START     = 12'h006;
    localparam logic [11:0] TOP_FRAME_STATUS = 12'h008;
    localparam logic [11:0] TOP_JB_STATUS    = 12'h00C;

    localparam logic [9:0]  TRX_ID             = 10'h000;
    localparam logic [9:0]  TRX_CONTROL        = 10'h001;
    localparam logic [9:0]  TRX_STATUS         = 10'h002;
    localparam logic [9:0]  TRX_MU             = 10'h003;
    localparam logic [9:0]  TRX_SYMBOL_CYCLES  = 10'h004;
    localparam logic [9:0]  TRX_OVERRUN        = 10'h005;
    localparam logic [9:0]  TRX_LOCK_THRESHOLD = 10'h006;
    localparam logic [9:0]  TRX_ERROR_LEVEL    = 10'h007;
    localparam logic [9:0]  TRX_COEF_SELECT    = 10'h008;
    localparam logic [9:0]  TRX_COEF_LOW       = 10'h009;
    localparam logic [9:0]  TRX_COEF_HIGH      = 10'h00A;
    localparam logic [9:0]  TRX_SYMBOL_COUNT   = 10'h00B;
    localparam logic [9:0]  TRX_LAST_ERROR     = 10'h00C;

    localparam int MEMORY_ECHO     = 0;
    localparam int MEMORY_FEEDBACK = 1;
    localparam int MEMORY_FFE      = 2;

    localparam logic [15:0] CONTROL_ENABLE     = 16'h0001;
    localparam logic [15:0] CONTROL_DATA_MODE  = 16'h0002;
    localparam logic [15:0] CONTROL_ADAPT_FFE  = 16'h0004;
    localparam logic [15:0] CONTROL_ADAPT_ECHO = 16'h0008;
    localparam logic [15:0] CONTROL_ADAPT_FBF  = 16'h0010;
    localparam logic [15:0] CONTROL_TED        = 16'h0020;

    localparam logic [15:0] STATUS_CLEAR_BUSY  = 16'h0001;
    localparam logic [15:0] STATUS_BIST_BUSY   = 16'h0002;
    localparam logic [15:0] STATUS_LOCK        = 16'h0008;
    localparam logic [15:0] STATUS_REFUSED     = 16'h0010;
    localparam logic [15:0] STATUS_UNDERRUN    = 16'h0020;

    localparam logic [31:0] TOP_ID_VALUE = 32'h4954_4131;
    localparam logic [15:0] TRX_ID_VALUE = 16'h7258;

    // -------------------------------------------------------------------------
    // Arithmetic
    // -------------------------------------------------------------------------

    function automatic int saturate(input int value, input int bits);
        int high;
        int low;
        high = (1 <<< (bits - 1)) - 1;
        low  = -(1 <<< (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic int wrap14(input int value);
        logic [13:0] low_bits;
        low_bits = value[13:0];
        return int'(signed'(low_bits));
    endfunction

    function automatic int sign_extend16(input logic [31:0] word);
        logic [15:0] low_half;
        low_half = word[15:0];
        return int'(signed'(low_half));
    endfunction

    // PAM32 level nearest to a Q8.8 value
    function automatic int slice_level(input int value);
        int level;
        level = 2 * (value >>> 9) + 1;
        if (level > 31)
            level = 31;
        if (level < -31)
            level = -31;
        return level;
    endfunction

    function automatic logic [5:0] crc6_bit(input logic [5:0] crc, input logic data);
        logic feedback;
        feedback = data ^ crc[5];
        return {crc[4:0], 1'b0} ^ (feedback ? 6'b000011 : 6'b000000);
    endfunction

    function automatic logic [5:0] crc6_nibble(input logic [5:0] crc, input logic [3:0] nibble);
        logic [5:0] result;
        result = crc;
        for (int i = 3; i >= 0; i--)
            result = crc6_bit(result, nibble[i]);
        return result;
    endfunction

    function automatic int count_ones4(input logic [3:0] value);
        return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
    endfunction

    function automatic string part_name(input int part);
        case (part)
            PART_N0: return "n0";
            PART_N1: return "n1";
            PART_C0: return "c0";
            default: return "c1";
        endcase
    endfunction

endpackage
