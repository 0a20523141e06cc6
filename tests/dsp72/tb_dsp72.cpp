#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "Vdsp72_core.h"
#include "Vdsp72_core___024root.h"
#include "verilated.h"

struct Item {
    char kind;
    std::vector<uint64_t> v;
    std::string name;
};

struct Read {
    int space, index, addr;
    uint64_t expect, mask;
    std::string what;
    int interval;  // interval whose window the read must meet, or -1
};

static long passed = 0, failed = 0;
static int reported = 0;
static int report_limit = 40;

static void check(bool ok, const std::string &what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        if (reported++ < report_limit) printf("FAIL %s\n", what.c_str());
    }
}

static uint64_t hex(const std::string &s) { return strtoull(s.c_str(), nullptr, 16); }

// Interval and long-integration numbers restart after a reset
static int key(int epoch, int number) { return epoch * 1000000 + number; }

// The twin runs without upsets and takes the same inputs on every cycle
static void copy_inputs(const Vdsp72_core *a, Vdsp72_core *b) {
    b->clk = a->clk;
    b->rst = a->rst;
    b->hold = a->hold;
    b->in_valid = a->in_valid;
    for (int i = 0; i < 3; i++) b->in_word[i] = a->in_word[i];
    b->cfg_frames = a->cfg_frames;
    b->cfg_long = a->cfg_long;
    b->cfg_sk_lo = a->cfg_sk_lo;
    b->cfg_sk_hi = a->cfg_sk_hi;
    b->cfg_sk_lo0 = a->cfg_sk_lo0;
    b->cfg_sk_hi0 = a->cfg_sk_hi0;
    b->cfg_power_h = a->cfg_power_h;
    b->cfg_power_v = a->cfg_power_v;
    b->cfg_science_ctrl = a->cfg_science_ctrl;
    b->cfg_loaded = a->cfg_loaded;
    b->tc_value = a->tc_value;
    b->tc_link = a->tc_link;
    b->tc_valid = a->tc_valid;
    b->rd_req = a->rd_req;
    b->rd_space = a->rd_space;
    b->rd_index = a->rd_index;
    b->rd_addr = a->rd_addr;
    b->inject_valid = a->inject_valid;
    b->inject_stokes = a->inject_stokes;
    b->inject_store = a->inject_store;
    b->inject_bank = a->inject_bank;
    b->inject_index = a->inject_index;
    b->inject_addr = a->inject_addr;
    for (int i = 0; i < 3; i++) b->inject_mask[i] = a->inject_mask[i];
}

static bool same_outputs(const Vdsp72_core *a, const Vdsp72_core *b) {
    return a->in_ready == b->in_ready && a->bank_swap == b->bank_swap && a->interval_ready == b->interval_ready &&
           a->info_interval == b->info_interval && a->info_frames == b->info_frames &&
           a->info_corrupt == b->info_corrupt && a->info_tap_change == b->info_tap_change &&
           a->info_timecode == b->info_timecode && a->info_link == b->info_link &&
           a->info_timecode_valid == b->info_timecode_valid && a->info_flags_enable == b->info_flags_enable &&
           a->info_diag_enable == b->info_diag_enable && a->long_ready == b->long_ready &&
           a->long_number == b->long_number && a->long_intervals == b->long_intervals &&
           a->long_timecode == b->long_timecode && a->long_link == b->long_link &&
           a->long_timecode_valid == b->long_timecode_valid &&
           a->long_products_enable == b->long_products_enable && a->rd_ack == b->rd_ack &&
           (!a->rd_ack || a->rd_data == b->rd_data) && a->moment_corrected == b->moment_corrected &&
           a->moment_uncorrectable == b->moment_uncorrectable && a->stokes_corrected == b->stokes_corrected &&
           a->stokes_uncorrectable == b->stokes_uncorrectable && a->corrupt_interval == b->corrupt_interval &&
           a->parity_error == b->parity_error && a->interval_count == b->interval_count &&
           a->long_count == b->long_count;
}

// Even parity per field of the spectrum word, bits 89 to 85
static uint32_t field_parity(uint64_t top, uint64_t hr, uint64_t hi, uint64_t vr, uint64_t vi) {
    auto odd = [](uint64_t x) { return (uint32_t)__builtin_parityll(x); };
    return (odd(top) << 4) | (odd(hr) << 3) | (odd(hi) << 2) | (odd(vr) << 1) | odd(vi);
}

// One copy of a triplicated group. Verilator holds a narrow group in one integer and a
// wide one in an array of words, both little-endian, so bits are flipped byte by byte.
struct Copy {
    const char *name;
    void *bits;
    int width;
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        printf("usage: tb_dsp72 CASE_DIR [seed]\n0 passed, 1 failed\n");
        return 1;
    }
    std::string dir = argv[1];
    unsigned seed = argc > 2 ? atoi(argv[2]) : 1;
    srand(seed);
    if (getenv("REPORT_LIMIT")) report_limit = atoi(getenv("REPORT_LIMIT"));

    // STIMULUS
    std::vector<Item> items;
    {
        std::ifstream f(dir + "/stim.txt");
        if (!f) {
            printf("no stimulus in %s\n0 passed, 1 failed\n", dir.c_str());
            return 1;
        }
        std::string line;
        while (std::getline(f, line)) {
            if (line.empty()) continue;
            std::istringstream is(line);
            Item it;
            std::string k;
            is >> k;
            it.kind = k[0];
            if (it.kind == 'W') {
                std::string a, b, c, d, e;
                is >> a >> b >> c >> d >> e;
                it.v = {hex(a), hex(b), hex(c), hex(d), hex(e)};
            } else if (it.kind == 'C') {
                uint64_t x;
                is >> it.name >> x;
                it.v = {x};
            } else if (it.kind == 'I') {
                uint64_t s, bk, ix, ad;
                std::string m;
                is >> s >> bk >> ix >> ad >> m;
                it.v = {s, bk, ix, ad, hex(m.size() > 16 ? m.substr(0, m.size() - 16) : "0"),
                        hex(m.size() > 16 ? m.substr(m.size() - 16) : m)};
            } else if (it.kind == 'P') {
                std::string m;
                is >> m;
                it.v = {hex(m)};
            } else if (it.kind == 'R') {
                uint64_t sp, ix, ad;
                std::string e, m;
                is >> sp >> ix >> ad >> e >> m;
                it.v = {sp, ix, ad, hex(e), hex(m)};
            } else {
                uint64_t x;
                while (is >> x) it.v.push_back(x);
            }
            items.push_back(it);
        }
    }

    // EXPECTED RESULTS
    std::map<int, std::vector<uint64_t>> info;   // interval -> frames, corrupt, tap, tc, link, valid, flags, diag
    std::map<int, std::vector<Read>> interval_reads;
    std::map<int, std::vector<uint64_t>> long_info;
    std::map<int, std::vector<Read>> long_reads;
    std::vector<uint64_t> totals;
    {
        std::ifstream f(dir + "/expect.txt");
        std::string line;
        while (std::getline(f, line)) {
            if (line.empty()) continue;
            std::istringstream is(line);
            std::string k;
            is >> k;
            int epoch = 0;
            if (k == "V") {
                int n;
                uint64_t a, b, c, d, e, g, h, j;
                is >> epoch >> n >> a >> b >> c >> d >> e >> g >> h >> j;
                info[key(epoch, n)] = {a, b, c, d, e, g, h, j};
            } else if (k == "F" || k == "K") {
                int n, w;
                std::string v, m = "ffffffffffffffff";
                is >> epoch >> n >> w >> v;
                n = key(epoch, n);
                if (k == "F") is >> m;
                interval_reads[n].push_back({k == "F" ? 0 : 1, 0, w, hex(v), hex(m), k + " word " + std::to_string(w), n});
            } else if (k == "M") {
                int n, i, b;
                std::string v;
                is >> epoch >> n >> i >> b >> v;
                n = key(epoch, n);
                interval_reads[n].push_back({2, i, b, hex(v), ~0ull,
                                             "moment " + std::to_string(i) + " bin " + std::to_string(b), n});
            } else if (k == "G") {
                int n;
                uint64_t a, b, c, d, e;
                is >> epoch >> n >> a >> b >> c >> d >> e;
                long_info[key(epoch, n)] = {a, b, c, d, e};
            } else if (k == "S") {
                int n, i, b;
                std::string v, m;
                is >> epoch >> n >> i >> b >> v >> m;
                n = key(epoch, n);
                long_reads[n].push_back({3, i, b, hex(v), hex(m),
                                         "stokes " + std::to_string(i) + " bin " + std::to_string(b), -1});
            } else if (k == "E") {
                uint64_t x;
                while (is >> x) totals.push_back(x);
            }
        }
    }
    if (totals.size() != 8) {
        printf("expected results incomplete\n0 passed, 1 failed\n");
        return 1;
    }

    Vdsp72_core *top = new Vdsp72_core;
    Vdsp72_core *twin = new Vdsp72_core;
    auto *root = top->rootp;

    // UPSET SCHEDULE
    // Every bit of every copy of the sequencer groups is flipped once, in random order,
    // one bit every upset_period cycles outside reset. A record copy holds its upset
    // until the record is written again, up to two intervals later, so the flip is
    // undone before the next upset, which would otherwise pile up two upsets of one bit
    // in one record. The repair by the rewrite is not checked here.
    std::vector<Copy> copies = {
        {"u_sequencer.tmr_a", &root->dsp72_core__DOT__u_sequencer__DOT__tmr_a__DOT__state[0], 173},
        {"u_sequencer.tmr_b", &root->dsp72_core__DOT__u_sequencer__DOT__tmr_b__DOT__state[0], 173},
        {"u_sequencer.tmr_c", &root->dsp72_core__DOT__u_sequencer__DOT__tmr_c__DOT__state[0], 173},
        {"u_record0.tmr_a", &root->dsp72_core__DOT__u_record0__DOT__tmr_a__DOT__state[0], 286},
        {"u_record0.tmr_b", &root->dsp72_core__DOT__u_record0__DOT__tmr_b__DOT__state[0], 286},
        {"u_record0.tmr_c", &root->dsp72_core__DOT__u_record0__DOT__tmr_c__DOT__state[0], 286},
        {"u_record1.tmr_a", &root->dsp72_core__DOT__u_record1__DOT__tmr_a__DOT__state[0], 286},
        {"u_record1.tmr_b", &root->dsp72_core__DOT__u_record1__DOT__tmr_b__DOT__state[0], 286},
        {"u_record1.tmr_c", &root->dsp72_core__DOT__u_record1__DOT__tmr_c__DOT__state[0], 286},
        {"u_passes.tmr_a", &root->dsp72_core__DOT__u_passes__DOT__tmr_a__DOT__state[0], 70},
        {"u_passes.tmr_b", &root->dsp72_core__DOT__u_passes__DOT__tmr_b__DOT__state[0], 70},
        {"u_passes.tmr_c", &root->dsp72_core__DOT__u_passes__DOT__tmr_c__DOT__state[0], 70},
        {"u_info.tmr_a", &root->dsp72_core__DOT__u_info__DOT__tmr_a__DOT__state[0], 110},
        {"u_info.tmr_b", &root->dsp72_core__DOT__u_info__DOT__tmr_b__DOT__state[0], 110},
        {"u_info.tmr_c", &root->dsp72_core__DOT__u_info__DOT__tmr_c__DOT__state[0], 110},
        {"u_engine_pipe.tmr_a", &root->dsp72_core__DOT__u_engine_pipe__DOT__tmr_a__DOT__state[0], 117},
        {"u_engine_pipe.tmr_b", &root->dsp72_core__DOT__u_engine_pipe__DOT__tmr_b__DOT__state[0], 117},
        {"u_engine_pipe.tmr_c", &root->dsp72_core__DOT__u_engine_pipe__DOT__tmr_c__DOT__state[0], 117},
        {"u_stokes_pipe.tmr_a", &root->dsp72_core__DOT__u_stokes_pipe__DOT__tmr_a__DOT__state[0], 139},
        {"u_stokes_pipe.tmr_b", &root->dsp72_core__DOT__u_stokes_pipe__DOT__tmr_b__DOT__state[0], 139},
        {"u_stokes_pipe.tmr_c", &root->dsp72_core__DOT__u_stokes_pipe__DOT__tmr_c__DOT__state[0], 139},
        {"u_flag_read.tmr_a", &root->dsp72_core__DOT__u_flag_read__DOT__tmr_a__DOT__state, 11},
        {"u_flag_read.tmr_b", &root->dsp72_core__DOT__u_flag_read__DOT__tmr_b__DOT__state, 11},
        {"u_flag_read.tmr_c", &root->dsp72_core__DOT__u_flag_read__DOT__tmr_c__DOT__state, 11},
        {"u_flag_meta.tmr_a", &root->dsp72_core__DOT__u_flag_meta__DOT__tmr_a__DOT__state, 48},
        {"u_flag_meta.tmr_b", &root->dsp72_core__DOT__u_flag_meta__DOT__tmr_b__DOT__state, 48},
        {"u_flag_meta.tmr_c", &root->dsp72_core__DOT__u_flag_meta__DOT__tmr_c__DOT__state, 48},
    };
    // Group widths come from the netlist check's list when it is given
    if (getenv("TMR_GROUPS")) {
        std::ifstream f(getenv("TMR_GROUPS"));
        std::string name;
        int width;
        int found = 0;
        while (f >> name >> width)
            for (Copy &c : copies)
                if (std::string(c.name).rfind(name + ".", 0) == 0) {
                    c.width = width;
                    found++;
                }
        if (found != (int)copies.size()) {
            printf("group list %s does not cover every copy\n0 passed, 1 failed\n", getenv("TMR_GROUPS"));
            return 1;
        }
    }
    std::vector<std::pair<int, int>> upsets;
    for (int c = 0; c < (int)copies.size(); c++)
        for (int b = 0; b < copies[c].width; b++) upsets.push_back({c, b});
    for (size_t i = upsets.size() - 1; i > 0; i--) std::swap(upsets[i], upsets[rand() % (i + 1)]);
    // Trace of the first cycles for the Icarus replay
    FILE *trace = getenv("TRACE") ? fopen(getenv("TRACE"), "w") : nullptr;
    long trace_cycles = getenv("TRACE_CYCLES") ? atol(getenv("TRACE_CYCLES")) : 30000;
    bool trace_ready = false;

    long upset_period = getenv("UPSET_PERIOD") ? atol(getenv("UPSET_PERIOD")) : 200;
    size_t upsets_done = 0;
    long restore_cycle = -1;
    const Copy *restore_copy = nullptr;
    int restore_bit = 0;
    long twin_mismatches = 0, first_mismatch = -1, top_corrections = 0, twin_corrections = 0;
    long upsets_seen = 0;  // upsets whose next edge is outside reset
    bool upset_pending = false;

    // DUT INPUTS
    top->clk = 0;
    top->rst = 1;
    top->hold = 0;
    top->in_valid = 0;
    top->cfg_loaded = 0;
    top->rd_req = 0;
    top->inject_valid = 0;
    top->inject_store = 0;
    top->tc_value = 0;
    top->tc_link = 0;
    top->tc_valid = 0;
    for (int i = 0; i < 10; i++) {
        top->clk = 0;
        top->eval();
        copy_inputs(top, twin);
        twin->eval();
        top->clk = 1;
        top->eval();
        twin->clk = 1;
        twin->eval();
    }
    top->rst = 0;

    size_t pos = 0;
    long credit = 0, consumed = 0, stall = 0, hold_wait = -1, hold_left = 0;
    long max_queue = 0, cycle = 0, idle_after = 0, input_stalls = 0;
    long burst = 0;  // words after a pause that go without random producer gaps
    long gap = 0;    // producer gap, no credit
    size_t gap_rolled = (size_t)-1;
    std::map<size_t, uint32_t> parity_flips;
    long parity_expected = 0, parity_seen = 0;
    long reset_left = 0;
    int epoch = 0;
    bool probe_now = false;
    std::deque<Read> high, low;
    bool outstanding = false;
    Read current{};
    long issued_at = 0, max_latency = 0;
    long moment_corr = 0, moment_unc = 0, stokes_corr = 0, stokes_unc = 0, corrupt_int = 0, swaps = 0;
    int standby_interval = -1, seen_intervals = 0, seen_longs = 0;
    bool prev_fp_pending = false, prev_sp_run = false;
    long swap_cycle = 0, max_flag_pass = 0, max_passes = 0;

    while (true) {
        cycle++;

        // ITEMS BEFORE THE NEXT WORD
        top->inject_valid = 0;
        bool hold_now = false;
        bool reset_wait = false;
        while (pos < items.size() && items[pos].kind != 'W' && hold_wait < 0 && hold_left == 0 && reset_left == 0) {
            Item &it = items[pos];
            if (it.kind == 'C') {
                uint64_t x = it.v[0];
                if (it.name == "frames") top->cfg_frames = x;
                else if (it.name == "long") top->cfg_long = x;
                else if (it.name == "sk_lo") top->cfg_sk_lo = x;
                else if (it.name == "sk_hi") top->cfg_sk_hi = x;
                else if (it.name == "sk_lo0") top->cfg_sk_lo0 = x;
                else if (it.name == "sk_hi0") top->cfg_sk_hi0 = x;
                else if (it.name == "power_h") top->cfg_power_h = x;
                else if (it.name == "power_v") top->cfg_power_v = x;
                else if (it.name == "science") top->cfg_science_ctrl = x;
                else if (it.name == "loaded") top->cfg_loaded = x;
            } else if (it.kind == 'T') {
                top->tc_value = it.v[0];
                top->tc_link = it.v[1];
                top->tc_valid = it.v[2];
            } else if (it.kind == 'I') {
                if (top->inject_valid) break;
                top->inject_valid = 1;
                top->inject_stokes = it.v[0] == 1;
                top->inject_store = it.v[0] == 2;
                top->inject_bank = it.v[1];
                top->inject_index = it.v[2];
                top->inject_addr = it.v[3];
                top->inject_mask[0] = (uint32_t)it.v[5];
                top->inject_mask[1] = (uint32_t)(it.v[5] >> 32);
                top->inject_mask[2] = (uint32_t)it.v[4];
            } else if (it.kind == 'R') {
                high.push_back({(int)it.v[0], (int)it.v[1], (int)it.v[2], it.v[3], it.v[4], "late standby read", -1});
            } else if (it.kind == 'P') {
                parity_flips[pos + 1] = (uint32_t)it.v[0];
                parity_expected++;
            } else if (it.kind == 'S') {
                stall = it.v[0];
                burst = 40;
            } else if (it.kind == 'X') {
                // The reset waits for the checked reads, which it would otherwise drop
                reset_wait = !high.empty() || !low.empty() || outstanding;
                if (reset_wait) break;
                reset_left = it.v[0];
                pos++;
                break;
            } else if (it.kind == 'H') {
                hold_wait = 2;
                hold_left = it.v[0];
                pos++;
                break;
            }
            pos++;
        }
        if (hold_wait >= 0) {
            if (hold_wait-- == 0) hold_wait = -1;
        } else if (hold_left > 0) {
            hold_now = true;
            if (--hold_left == 0) credit = 3 * consumed;
        }
        top->hold = hold_now;

        // RESET IN MID-TRAFFIC
        if (reset_left > 0) {
            top->rst = 1;
            if (--reset_left == 0) {
                epoch++;
                high.clear();
                low.clear();
                outstanding = false;
                standby_interval = -1;
                prev_fp_pending = false;
                prev_sp_run = false;
                credit = 3 * consumed + 3;
                probe_now = true;
            }
        } else {
            top->rst = 0;
        }

        // WORD PACING
        // The producer makes two words per three cycles at most, as the FFTs give one word for
        // every two dsp96 cycles, and pauses at random and at some frame starts. A pause adds no
        // credit, so the words after it never come faster. Only the case's S items hold the
        // FIFO's read side, which lets words queue up and then arrive back to back.
        bool queue_empty = 3 * consumed >= credit;
        if (gap > 0) {
            gap--;
        } else if (burst == 0 && rand() % 400 == 0) {
            gap = 1 + rand() % 40;
        } else if (burst == 0 && queue_empty && gap_rolled != pos && pos < items.size() && items[pos].kind == 'W' &&
                   (items[pos].v[0] >> 12)) {
            gap_rolled = pos;
            if (rand() % 4 == 0) gap = 5 + rand() % 25;
        }
        if (!hold_now && hold_wait < 0 && !reset_wait && pos < items.size() && gap == 0) credit += 2;
        if (stall > 0) stall--;
        bool offer = pos < items.size() && items[pos].kind == 'W' && 3 * consumed < credit && stall == 0 &&
                     !hold_now && hold_wait < 0 && !top->rst;
        top->in_valid = offer;
        if (offer) {
            const std::vector<uint64_t> &w = items[pos].v;
            uint64_t low_bits = (w[3] << 18) | w[4];
            uint64_t mid = (w[1] << 18) | w[2];
            top->in_word[0] = (uint32_t)low_bits;
            top->in_word[1] = (uint32_t)((low_bits >> 32) | (mid << 4));
            uint32_t parity = field_parity(w[0], w[1], w[2], w[3], w[4]);
            auto flip = parity_flips.find(pos);
            if (flip != parity_flips.end()) parity ^= flip->second;
            top->in_word[2] = (uint32_t)(mid >> 28) | (uint32_t)(w[0] << 8) | (parity << 21);
        }
        long queue = credit / 3 - consumed;
        if (queue > max_queue) max_queue = queue;

        // FORMATTER READS
        top->rd_req = 0;
        if (top->rst) {
        } else if (!outstanding && ((high.empty() && low.empty() && rand() % 64 == 0) || probe_now)) {
            probe_now = false;
            // Probe read with no expected value, to load the arbitration during the passes
            current = {rand() % 4, rand() % 8, rand() % 1024, 0, 0, "probe", -1};
            outstanding = true;
            issued_at = cycle;
            top->rd_req = 1;
            top->rd_space = current.space;
            top->rd_index = current.index;
            top->rd_addr = current.addr;
        } else if (!outstanding && (!high.empty() || !low.empty())) {
            std::deque<Read> &q = high.empty() ? low : high;
            current = q.front();
            q.pop_front();
            outstanding = true;
            issued_at = cycle;
            top->rd_req = 1;
            top->rd_space = current.space;
            top->rd_index = current.index;
            top->rd_addr = current.addr;
        }

        // CLOCK EDGE
        top->clk = 0;
        top->eval();
        copy_inputs(top, twin);
        twin->eval();
        bool accepted = top->in_valid && top->in_ready;
        if (top->in_valid && !top->in_ready) input_stalls++;
        trace_ready = top->in_ready;
        if (trace && cycle <= trace_cycles) {
            fprintf(trace, "%x %x %x %07x%08x%08x %x %x %x %x %x %x %llx %llx %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %02x%08x%08x",
                    top->rst, top->hold, top->in_valid, top->in_word[2], top->in_word[1], top->in_word[0],
                    top->cfg_frames, top->cfg_long, top->cfg_sk_lo, top->cfg_sk_hi, top->cfg_sk_lo0, top->cfg_sk_hi0,
                    (unsigned long long)top->cfg_power_h, (unsigned long long)top->cfg_power_v, top->cfg_science_ctrl,
                    top->cfg_loaded,
                    top->tc_value, top->tc_link, top->tc_valid, top->rd_req, top->rd_space, top->rd_index,
                    top->rd_addr, top->inject_valid, top->inject_stokes, top->inject_store, top->inject_bank,
                    top->inject_index, top->inject_addr, top->inject_mask[2], top->inject_mask[1],
                    top->inject_mask[0]);
        }
        top->clk = 1;
        top->eval();
        twin->clk = 1;
        twin->eval();

        if (trace && cycle <= trace_cycles) {
            fprintf(trace, " %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %llx %x %x %x %x %x %x %x %x %x %x\n",
                    trace_ready, top->bank_swap, top->interval_ready, top->info_interval, top->info_frames,
                    top->info_corrupt, top->info_tap_change, top->info_timecode, top->info_link,
                    top->info_timecode_valid, top->info_flags_enable, top->info_diag_enable, top->long_ready,
                    top->long_number, top->long_intervals, top->long_timecode, top->long_link,
                    top->long_timecode_valid, top->long_products_enable, top->rd_ack,
                    (unsigned long long)(top->rd_ack && current.what != "probe" ? top->rd_data : 0),
                    top->rd_ack && current.what != "probe", top->moment_corrected,
                    top->moment_uncorrectable, top->stokes_corrected, top->stokes_uncorrectable,
                    top->corrupt_interval, top->parity_error, twin->tmr_corrected, top->interval_count,
                    top->long_count);
        }

        // UPSETS AND THE TWIN
        if (!same_outputs(top, twin)) {
            if (first_mismatch < 0) first_mismatch = cycle;
            twin_mismatches++;
        }
        if (upset_pending && !top->rst) {
            upsets_seen++;
            top_corrections += top->tmr_corrected;
        }
        upset_pending = false;
        twin_corrections += twin->tmr_corrected;
        if (restore_copy && cycle >= restore_cycle) {
            // Undone only while the copy still differs from another copy of its group,
            // because a record write in between has already repaired it.
            size_t index = restore_copy - copies.data();
            const Copy &other = copies[index - index % 3 + (index % 3 + 1) % 3];
            uint8_t mask = (uint8_t)(1u << (restore_bit % 8));
            uint8_t *mine = static_cast<uint8_t *>(restore_copy->bits) + restore_bit / 8;
            if ((*mine ^ static_cast<uint8_t *>(other.bits)[restore_bit / 8]) & mask) *mine ^= mask;
            restore_copy = nullptr;
        }
        if (!top->rst && reset_left == 0 && cycle % upset_period == 0 && upsets_done < upsets.size()) {
            const Copy &c = copies[upsets[upsets_done].first];
            int b = upsets[upsets_done].second;
            static_cast<uint8_t *>(c.bits)[b / 8] ^= (uint8_t)(1u << (b % 8));
            if (std::string(c.name).rfind("u_record", 0) == 0) {
                restore_copy = &c;
                restore_bit = b;
                restore_cycle = cycle + upset_period / 2;
            }
            upsets_done++;
            upset_pending = true;
        }
        if (accepted) {
            if (burst > 0) burst--;
            consumed++;
            pos++;
        }

        // OBSERVATIONS
        if (top->moment_corrected) moment_corr++;
        if (top->moment_uncorrectable) moment_unc++;
        if (top->stokes_corrected) stokes_corr++;
        if (top->stokes_uncorrectable) stokes_unc++;
        if (top->corrupt_interval) corrupt_int++;
        if (top->parity_error) parity_seen++;

        bool fp_pending = root->dsp72_core__DOT__fp_pending;
        bool sp_run = root->dsp72_core__DOT__sp_run;
        if (prev_sp_run && !sp_run && cycle - swap_cycle > max_passes) max_passes = cycle - swap_cycle;
        prev_sp_run = sp_run;
        if (top->bank_swap) {
            swaps++;
            swap_cycle = cycle;
            check(!prev_fp_pending && !root->dsp72_core__DOT__fp_run && !root->dsp72_core__DOT__sp_run,
                  "passes finished before bank swap " + std::to_string(swaps));
            bool late = false;
            for (const Read &r : high)
                if (r.interval == standby_interval && standby_interval >= 0) late = true;
            check(!late, "reads of interval " + std::to_string(standby_interval) + " issued inside its window");
            for (auto it = high.begin(); it != high.end();)
                it = (it->interval == standby_interval && standby_interval >= 0) ? high.erase(it) : it + 1;
        }
        prev_fp_pending = fp_pending;

        // A corrupt interval gives exactly one pulse, with its interval_ready
        if (top->corrupt_interval || top->interval_ready)
            check(top->corrupt_interval == (top->interval_ready && top->info_corrupt),
                  "corrupt_interval with interval_ready of interval " + std::to_string(top->info_interval));

        if (top->interval_ready) {
            int n = key(epoch, top->info_interval);
            if (cycle - swap_cycle > max_flag_pass) max_flag_pass = cycle - swap_cycle;
            seen_intervals++;
            standby_interval = n;
            auto e = info.find(n);
            check(e != info.end(), "interval " + std::to_string(n) + " expected");
            if (e != info.end()) {
                const std::vector<uint64_t> &x = e->second;
                check(top->info_frames == x[0] && top->info_corrupt == x[1] && top->info_tap_change == x[2] &&
                          top->info_timecode == x[3] && top->info_link == x[4] &&
                          top->info_timecode_valid == x[5] && top->info_flags_enable == x[6] &&
                          top->info_diag_enable == x[7],
                      "information of interval " + std::to_string(n));
                for (const Read &r : interval_reads[n]) high.push_back(r);
                info.erase(e);
            }
        }

        if (top->long_ready) {
            int n = key(epoch, top->long_number);
            seen_longs++;
            check(low.empty(), "Stokes reads done before long integration " + std::to_string(n));
            low.clear();
            auto e = long_info.find(n);
            check(e != long_info.end(), "long integration " + std::to_string(n) + " expected");
            if (e != long_info.end()) {
                const std::vector<uint64_t> &x = e->second;
                check(top->long_intervals == x[0] && top->long_timecode == x[1] && top->long_link == x[2] &&
                          top->long_timecode_valid == x[3] && top->long_products_enable == x[4],
                      "information of long integration " + std::to_string(n));
                for (const Read &r : long_reads[n]) low.push_back(r);
                long_info.erase(e);
            }
        }

        if (outstanding && top->rd_ack) {
            long latency = cycle - issued_at + 1;
            if (latency > max_latency) max_latency = latency;
            uint64_t got = top->rd_data;
            char text[160];
            snprintf(text, sizeof text, " (interval %d): got %016llx expected %016llx mask %016llx",
                     current.interval, (unsigned long long)got, (unsigned long long)current.expect,
                     (unsigned long long)current.mask);
            if (current.what != "probe")
                check((got & current.mask) == (current.expect & current.mask), current.what + text);
            outstanding = false;
        }

        bool done = pos >= items.size() && high.empty() && low.empty() && !outstanding;
        if (done && ++idle_after > 20000) break;
        if (cycle > 20000000) {
            check(false, "simulation ran past its cycle limit");
            break;
        }
    }

    // FINAL CHECKS
    check(info.empty(), std::to_string(info.size()) + " expected intervals never became ready");
    check(long_info.empty(), std::to_string(long_info.size()) + " expected long integrations never became ready");
    check((uint64_t)moment_corr == totals[0], "moment corrected count " + std::to_string(moment_corr));
    check((uint64_t)moment_unc == totals[1], "moment uncorrectable count " + std::to_string(moment_unc));
    check((uint64_t)stokes_corr == totals[2], "Stokes corrected count " + std::to_string(stokes_corr));
    check((uint64_t)stokes_unc == totals[3], "Stokes uncorrectable count " + std::to_string(stokes_unc));
    check((uint64_t)corrupt_int == totals[4], "corrupt interval count " + std::to_string(corrupt_int));
    check(top->interval_count == totals[5], "interval count " + std::to_string(top->interval_count));
    check(top->long_count == totals[6], "long count " + std::to_string(top->long_count));
    check((uint64_t)swaps == totals[7], "bank swaps " + std::to_string(swaps));
    check(twin_mismatches == 0, "outputs equal to the twin without upsets, " + std::to_string(twin_mismatches) +
                                    " cycles differ, first at cycle " + std::to_string(first_mismatch));
    check(upsets_done == upsets.size(), "every bit of every copy flipped, " + std::to_string(upsets_done) + " of " +
                                            std::to_string(upsets.size()));
    check(top_corrections == upsets_seen && upsets_seen + 10 > (long)upsets_done && twin_corrections == 0,
          "one correction per upset, " + std::to_string(top_corrections) + " for " + std::to_string(upsets_seen));
    check(max_latency <= 7, "read latency bound, worst " + std::to_string(max_latency));
    check(max_queue <= 64, "input queue depth, worst " + std::to_string(max_queue));
    check(parity_seen == parity_expected, "parity errors " + std::to_string(parity_seen) + " for " +
                                              std::to_string(parity_expected) + " flipped words");
    check(input_stalls > 0, "same-bin guard stalled the short frames");
    check(max_passes < 12288 / 2 + 2048, "passes inside the shortest interval, worst " + std::to_string(max_passes));

    printf("cycles %ld, intervals %d, long integrations %d, worst read latency %ld, worst input queue %ld, "
           "guard stalls %ld, parity errors %ld\n", cycle, seen_intervals, seen_longs, max_latency, max_queue,
           input_stalls, parity_seen);
    printf("upsets %zu, cycles differing from the twin %ld, corrections %ld\n", upsets_done, twin_mismatches,
           top_corrections);
    printf("bank swap to interval_ready at most %ld cycles, to the end of the Stokes pass at most %ld cycles\n",
           max_flag_pass, max_passes);
    printf("%ld passed, %ld failed\n", passed, failed);
    if (trace) fclose(trace);
    delete twin;
    delete top;
    return failed ? 1 : 0;
}
