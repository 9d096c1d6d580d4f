// -----------------------------------------------------------------------------
// loop_harness.cpp    Timing loop run on per-cycle inputs
// -----------------------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vtiming_loop.h"
#include "verilated.h"

static const int RESET_CYCLES = 4;

static void edge(Vtiming_loop *dut) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
}

int main(int argc, char **argv) {
    if (argc < 3) {
        fprintf(stderr, "usage: loop_harness STIMULUS RESULTS\n");
        return 2;
    }
    FILE *input = fopen(argv[1], "r");
    FILE *output = fopen(argv[2], "w");
    if (!input || !output) {
        fprintf(stderr, "loop_harness: cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    std::unique_ptr<VerilatedContext> context(new VerilatedContext);
    context->commandArgs(argc, argv);
    std::unique_ptr<Vtiming_loop> dut(new Vtiming_loop(context.get()));

    // Reset with the clock running
    dut->clk = 0;
    dut->rst_n = 0;
    dut->scan_en = 0;
    dut->loop_enable = 0;
    dut->ted_n0_valid = 0;
    dut->ted_n1_valid = 0;
    dut->config_load = 0;
    dut->eval();
    for (int i = 0; i < RESET_CYCLES; i++) {
        edge(dut.get());
    }
    dut->clk = 0;
    dut->eval();
    dut->rst_n = 1;
    dut->eval();

    // One row of inputs per edge, one row of outputs after it. A new gain,
    // limit or loop timing comes with config_load, as the register file
    // sends it after a write, so that the copies take it at the same edge.
    long rows = 0;
    int enable, kp, ki, limit, tick, window, valid_n0, value_n0, valid_n1, value_n1;
    int last_kp = -1;
    int last_ki = -1;
    int last_limit = -1;
    int last_tick = -1;
    int last_window = -1;
    while (fscanf(input, "%d %d %d %d %d %d %d %d %d %d", &enable, &kp, &ki, &limit, &tick, &window,
                  &valid_n0, &value_n0, &valid_n1, &value_n1) == 10) {
        dut->loop_enable   = enable;
        dut->kp            = kp;
        dut->ki            = ki;
        dut->limit         = limit;
        dut->tick_cycles   = tick;
        dut->usable_cycles = window;
        dut->config_load   = (kp != last_kp) || (ki != last_ki) || (limit != last_limit) ||
                             (tick != last_tick) || (window != last_window);
        dut->ted_n0_valid  = valid_n0;
        dut->ted_n0_value  = value_n0 & 0xFFFF;
        dut->ted_n1_valid  = valid_n1;
        dut->ted_n1_value  = value_n1 & 0xFFFF;
        last_kp            = kp;
        last_ki            = ki;
        last_limit         = limit;
        last_tick          = tick;
        last_window        = window;
        edge(dut.get());
        fprintf(output, "%d %d %d %d\n", dut->phase_valid, dut->phase_cmd, dut->phase, dut->freq);
        rows++;
    }
    fclose(input);
    fclose(output);
    dut->final();
    printf("loop_harness: %ld cycles\n", rows);
    return 0;
}
