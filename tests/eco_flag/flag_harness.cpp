// -----------------------------------------------------------------------------
// flag_harness.cpp    Frame regenerator run on per-cycle inputs
// -----------------------------------------------------------------------------

#include <cstdio>
#include <memory>

#include "Vframe_regen.h"
#include "verilated.h"

static void edge(Vframe_regen *dut) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
}

int main(int argc, char **argv) {
    if (argc < 3) {
        fprintf(stderr, "usage: flag_harness STIMULUS RESULTS\n");
        return 2;
    }
    FILE *input = fopen(argv[1], "rb");
    FILE *output = fopen(argv[2], "wb");
    if (!input || !output) {
        fprintf(stderr, "flag_harness: cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    std::unique_ptr<VerilatedContext> context(new VerilatedContext);
    context->commandArgs(argc, argv);
    std::unique_ptr<Vframe_regen> dut(new Vframe_regen(context.get()));

    // Transmit side idle
    dut->clk = 0;
    dut->rst_n = 0;
    dut->scan_en = 0;
    dut->enable = 0;
    dut->rx_bits = 0;
    dut->rx_bits_valid = 0;
    dut->tx_bits_req = 0;
    dut->rd_valid = 0;
    dut->rd_data = 0;
    dut->sync_lost_clear = 0;
    dut->eval();

    // One input byte per edge: nibble [3:0], valid [4], enable [5],
    // clear [6], rst_n [7]. Four output bytes after it: in_sync [0] and
    // flag [1], then the loss counter and the CRC error counter.
    long rows = 0;
    int row;
    while ((row = fgetc(input)) != EOF) {
        dut->rx_bits         = row & 0xF;
        dut->rx_bits_valid   = (row >> 4) & 1;
        dut->enable          = (row >> 5) & 1;
        dut->sync_lost_clear = (row >> 6) & 1;
        dut->rst_n           = (row >> 7) & 1;
        edge(dut.get());
        unsigned char result[4];
        result[0] = dut->in_sync | (dut->sync_lost_flag << 1);
        result[1] = dut->sync_losses;
        result[2] = dut->crc_errors & 0xFF;
        result[3] = dut->crc_errors >> 8;
        fwrite(result, 1, sizeof(result), output);
        rows++;
    }
    fclose(input);
    fclose(output);
    dut->final();
    printf("flag_harness: %ld cycles\n", rows);
    return 0;
}
