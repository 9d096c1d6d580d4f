// -----------------------------------------------------------------------------
// harness.cpp    Partition run on a line vector with echo
// -----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtrx.h"
#include "verilated.h"

// -----------------------------------------------------------------------------
// Register map and timing
// -----------------------------------------------------------------------------

static const int ADDR_ID             = 0x000;
static const int ADDR_CONTROL        = 0x001;
static const int ADDR_STATUS         = 0x002;
static const int ADDR_MU             = 0x003;
static const int ADDR_SYMBOL_CYCLES  = 0x004;
static const int ADDR_OVERRUN        = 0x005;
static const int ADDR_LOCK_THRESHOLD = 0x006;
static const int ADDR_ERROR_LEVEL    = 0x007;
static const int ADDR_COEF_SELECT    = 0x008;
static const int ADDR_COEF_LOW       = 0x009;
static const int ADDR_COEF_HIGH      = 0x00A;
static const int ADDR_SYMBOL_COUNT   = 0x00B;
static const int ADDR_LAST_ERROR     = 0x00C;

static const int MEMORY_ECHO = 0;
static const int MEMORY_FBF  = 1;
static const int MEMORY_FFE  = 2;

static const int ECHO_TAPS     = 90;
static const int FFE_TAPS      = 16;
static const int PRECODER_BASE = 128;

// AFE transmit requests after each strobe
static const int REQUEST_OFFSET[4] = {20, 44, 68, 92};

static const int ACK_TIMEOUT  = 2000;
static const int NIBBLE_DELAY = 3;

// -----------------------------------------------------------------------------
// Stimulus file
// -----------------------------------------------------------------------------

typedef std::map<std::string, std::vector<long>> Stimulus;

static Stimulus read_stimulus(const char *path) {
    Stimulus stimulus;
    std::ifstream file(path);
    if (!file) {
        fprintf(stderr, "harness: cannot open %s\n", path);
        exit(2);
    }
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream words(line);
        std::string key;
        if (!(words >> key)) {
            continue;
        }
        std::vector<long> values;
        std::string word;
        while (words >> word) {
            values.push_back(strtol(word.c_str(), nullptr, 0));
        }
        stimulus[key] = values;
    }
    return stimulus;
}

static long scalar(Stimulus &stimulus, const char *key) {
    if (stimulus[key].size() != 1) {
        fprintf(stderr, "harness: stimulus needs one value for %s\n", key);
        exit(2);
    }
    return stimulus[key][0];
}

static long sign_extend(long value, int bits) {
    long half = 1L << (bits - 1);
    value &= (1L << bits) - 1;
    return (value ^ half) - half;
}

static long saturate(long value, int bits) {
    long high = (1L << (bits - 1)) - 1;
    long low  = -(1L << (bits - 1));
    return value > high ? high : (value < low ? low : value);
}

// -----------------------------------------------------------------------------
// Bench
// -----------------------------------------------------------------------------

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtrx> dut;
    long cycle = 0;

    // transmit samples and echo
    std::vector<long> samples;
    std::vector<long> echo_taps;
    int echo_shift = 10;

    // nibble source
    std::vector<long> nibbles;
    long nibble_count = 0;
    long nibble_cycle = -1;
    long nibble_value = 0;

    // receive results
    std::vector<long> rx_symbol;
    std::vector<long> rx_nibble;
    std::vector<long> ted_symbol;
    std::vector<long> ted_value;
    long strobes = 0;

    // rx_bits must hold between nibbles
    long rx_bits_last = -1;
    long rx_bits_unheld = 0;

    Bench(int argc, char **argv) : context(new VerilatedContext) {
        context->commandArgs(argc, argv);
        dut.reset(new Vtrx(context.get()));
        dut->clk_core     = 0;
        dut->rst_core_n   = 1;
        dut->afe_rx_valid = 0;
        dut->afe_rx_data  = 0;
        dut->afe_tx_req   = 0;
        dut->tx_bits      = 0;
        dut->reg_req      = 0;
        dut->reg_we       = 0;
        dut->reg_addr     = 0;
        dut->reg_wdata    = 0;
        dut->mbist_start  = 0;
        dut->test_mode    = 0;
        dut->scan_en      = 0;
        dut->scan_in      = 0;
        dut->eval();

        // Start the reset high, because the asynchronous reset acts only on a
        // falling edge
        dut->rst_core_n = 0;
        dut->eval();
    }

    // Inputs are set before the call and sampled at the rising edge that ends
    // the cycle. Outputs are observed in the cycle, before that edge.
    void tick() {
        if (nibble_cycle >= 0 && cycle >= nibble_cycle) {
            dut->tx_bits = nibble_value;
            nibble_cycle = -1;
        }
        dut->clk_core = 0;
        dut->eval();

        if (dut->afe_tx_req) {
            samples.push_back(sign_extend(dut->afe_tx_data, 12));
        }
        if (dut->tx_bits_req) {
            nibble_value = nibble_count < (long)nibbles.size() ? nibbles[nibble_count] : 0xF;
            nibble_cycle = cycle + NIBBLE_DELAY;
            nibble_count++;
        }
        if (dut->rx_bits_valid) {
            rx_symbol.push_back(strobes - 1);
            rx_nibble.push_back(dut->rx_bits);
        } else if (rx_bits_last >= 0 && dut->rx_bits != rx_bits_last) {
            rx_bits_unheld++;
        }
        if (dut->rst_core_n) {
            rx_bits_last = dut->rx_bits;
        }
        if (dut->ted_valid) {
            ted_symbol.push_back(strobes - 1);
            ted_value.push_back(sign_extend(dut->ted_value, 16));
        }

        context->timeInc(1);
        dut->clk_core = 1;
        dut->eval();
        context->timeInc(1);
        cycle++;
    }

    void idle(int cycles) {
        for (int k = 0; k < cycles; k++) {
            tick();
        }
    }

    long access(bool write, int addr, long wdata) {
        dut->reg_req   = 1;
        dut->reg_we    = write;
        dut->reg_addr  = addr;
        dut->reg_wdata = wdata & 0xFFFF;
        tick();
        dut->reg_req = 0;
        for (int k = 0; k < ACK_TIMEOUT; k++) {
            dut->clk_core = 0;
            dut->eval();
            if (dut->reg_ack) {
                long data = dut->reg_rdata;
                tick();
                return data;
            }
            tick();
        }
        fprintf(stderr, "harness: no acknowledge for address 0x%03x\n", addr);
        exit(2);
    }

    long read(int addr) { return access(false, addr, 0); }
    void write(int addr, long data) { access(true, addr, data); }

    long read_word(int memory, int word) {
        write(ADDR_COEF_SELECT, (memory << 8) | word);
        long low  = read(ADDR_COEF_LOW);
        long high = read(ADDR_COEF_HIGH);
        return (high << 16) | low;
    }

    void write_word(int memory, int word, long data) {
        write(ADDR_COEF_SELECT, (memory << 8) | word);
        write(ADDR_COEF_LOW, data & 0xFFFF);
        write(ADDR_COEF_HIGH, (data >> 16) & 0xFFFF);
    }

    long echo() {
        long sum = 0;
        long newest = (long)samples.size() - 1;
        for (size_t i = 0; i < echo_taps.size(); i++) {
            if (newest - (long)i >= 0) {
                sum += echo_taps[i] * samples[newest - i];
            }
        }
        return sum >> echo_shift;
    }

    // One strobe interval with its four transmit requests
    void symbol(long far, int interval, std::vector<long> &x_log) {
        long x = saturate(far + echo(), 14);
        x_log.push_back(x);
        dut->afe_rx_valid = 1;
        dut->afe_rx_data  = x & 0x3FFF;
        tick();
        strobes++;
        dut->afe_rx_valid = 0;
        dut->afe_rx_data  = 0;
        int request = 0;
        for (int offset = 1; offset < interval; offset++) {
            dut->afe_tx_req = request < 4 && offset == REQUEST_OFFSET[request];
            if (dut->afe_tx_req) {
                request++;
            }
            tick();
        }
        dut->afe_tx_req = 0;
    }
};

// -----------------------------------------------------------------------------
// Results
// -----------------------------------------------------------------------------

static void put_list(FILE *out, const char *key, const std::vector<long> &values) {
    fprintf(out, "%s", key);
    for (long value : values) {
        fprintf(out, " %ld", value);
    }
    fprintf(out, "\n");
}

int main(int argc, char **argv) {
    if (argc < 3) {
        fprintf(stderr, "usage: harness STIMULUS RESULTS\n");
        return 2;
    }
    Stimulus stimulus = read_stimulus(argv[1]);
    Bench bench(argc, argv);

    long taps    = scalar(stimulus, "taps");
    long symbols = scalar(stimulus, "symbols");
    std::vector<long> &line      = stimulus["line"];
    std::vector<long> &intervals = stimulus["intervals"];
    std::vector<long> &precoder  = stimulus["precoder"];
    if ((long)line.size() < symbols || (long)intervals.size() < symbols) {
        fprintf(stderr, "harness: line or intervals shorter than %ld symbols\n", symbols);
        return 2;
    }
    bench.echo_taps  = stimulus["echo"];
    bench.echo_shift = scalar(stimulus, "echo_shift");
    bench.nibbles    = stimulus["nibbles"];
    bench.dut->cfg_customer = scalar(stimulus, "customer");

    // Reset and clear pass
    bench.idle(4);
    bench.dut->rst_core_n = 1;
    bench.idle(2);
    std::map<std::string, long> reset;
    reset["id"]     = bench.read(ADDR_ID);
    reset["status"] = bench.read(ADDR_STATUS);
    reset["mu"]     = bench.read(ADDR_MU);
    reset["lock_threshold"] = bench.read(ADDR_LOCK_THRESHOLD);
    reset["error_level"]    = bench.read(ADDR_ERROR_LEVEL);

    // Configuration
    bench.write(ADDR_MU, scalar(stimulus, "mu"));
    bench.write(ADDR_LOCK_THRESHOLD, scalar(stimulus, "lock_threshold"));
    for (size_t j = 0; j < precoder.size(); j++) {
        bench.write_word(MEMORY_FBF, PRECODER_BASE + j, precoder[j]);
    }
    bench.write(ADDR_CONTROL, scalar(stimulus, "control"));
    bench.idle(scalar(stimulus, "lead_cycles"));

    // Symbols, with CONTROL writes in the host slot before a strobe
    std::vector<long> &control_writes = stimulus["control_writes"];
    std::vector<long> x_log;
    size_t next_write = 0;
    long run_start = bench.cycle;
    for (long n = 0; n < symbols; n++) {
        if (next_write + 1 < control_writes.size() && control_writes[next_write] == n) {
            bench.write(ADDR_CONTROL, control_writes[next_write + 1]);
            next_write += 2;
        }
        bench.symbol(sign_extend(line[n], 14), intervals[n], x_log);
    }
    long run_cycles = bench.cycle - run_start;
    bench.idle(200);

    // Read back
    std::vector<long> echo_words, fbf_words, precoder_words, ffe_words;
    for (int k = 0; k < ECHO_TAPS; k++) {
        echo_words.push_back(bench.read_word(MEMORY_ECHO, k));
    }
    for (int j = 0; j <= taps; j++) {
        fbf_words.push_back(bench.read_word(MEMORY_FBF, j));
    }
    for (int j = 0; j < taps; j++) {
        precoder_words.push_back(bench.read_word(MEMORY_FBF, PRECODER_BASE + j));
    }
    for (int k = 0; k < FFE_TAPS; k++) {
        ffe_words.push_back(bench.read_word(MEMORY_FFE, k));
    }
    std::map<std::string, long> final;
    final["status"]        = bench.read(ADDR_STATUS);
    final["symbol_cycles"] = bench.read(ADDR_SYMBOL_CYCLES);
    final["overrun"]       = bench.read(ADDR_OVERRUN);
    final["error_level"]   = bench.read(ADDR_ERROR_LEVEL);
    final["symbol_count"]  = bench.read(ADDR_SYMBOL_COUNT);
    final["last_error"]    = bench.read(ADDR_LAST_ERROR);
    final["control"]       = bench.read(ADDR_CONTROL);

    FILE *out = fopen(argv[2], "w");
    if (!out) {
        fprintf(stderr, "harness: cannot write %s\n", argv[2]);
        return 2;
    }
    for (auto &entry : reset) {
        fprintf(out, "reset_%s %ld\n", entry.first.c_str(), entry.second);
    }
    for (auto &entry : final) {
        fprintf(out, "final_%s %ld\n", entry.first.c_str(), entry.second);
    }
    fprintf(out, "run_cycles %ld\n", run_cycles);
    fprintf(out, "total_cycles %ld\n", bench.cycle);
    fprintf(out, "rx_bits_unheld %ld\n", bench.rx_bits_unheld);
    put_list(out, "x", x_log);
    put_list(out, "samples", bench.samples);
    put_list(out, "rx_symbol", bench.rx_symbol);
    put_list(out, "rx_nibble", bench.rx_nibble);
    put_list(out, "ted_symbol", bench.ted_symbol);
    put_list(out, "ted_value", bench.ted_value);
    put_list(out, "echo_words", echo_words);
    put_list(out, "fbf_words", fbf_words);
    put_list(out, "precoder_words", precoder_words);
    put_list(out, "ffe_words", ffe_words);
    fclose(out);

    bench.dut->final();
    return 0;
}
