#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "Vdsp72_core.h"
#include "Vdsp72_core___024root.h"
#include "verilated.h"

struct Read {
    int space, index, addr;
    uint64_t expect, mask;
};

static Vdsp72_core *top;
static Vdsp72_core___024root *root;
static std::string test_name;
static long passed = 0, failed = 0;
static int reported = 0;

static void check(bool ok, const std::string &what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        if (reported++ < 40) printf("FAIL %s\n", what.c_str());
    }
}

static uint64_t hex(const std::string &s) { return strtoull(s.c_str(), nullptr, 16); }

// Even parity per field of the spectrum word, bits 89 to 85
static uint32_t field_parity(uint64_t top_bits, uint64_t hr, uint64_t hi, uint64_t vr, uint64_t vi) {
    auto odd = [](uint64_t x) { return (uint32_t)__builtin_parityll(x); };
    return (odd(top_bits) << 4) | (odd(hr) << 3) | (odd(hi) << 2) | (odd(vr) << 1) | odd(vi);
}

// STATE OF THE BENCH
static long cycle = 0;                    // the cycle whose state is visible and whose inputs come next
static std::deque<std::vector<uint64_t>> stream;
static std::deque<Read> reads;
static Read current;
static bool outstanding = false, request_now = false;
static long issued_at = 0;
static bool window_broken = false;     // the data of the read in flight changed under it
static bool inject_now = false;
static std::vector<uint64_t> inject_item;
static bool hold = false;
static std::map<std::string, long> last_event;
static std::map<std::string, long> pulses;

// sweep issues since the last mark
static long sweep_issues = 0, sweep_passes = 0, sweep_breaks = 0;
static int sweep_previous = -1;

// operations of the retiring bank in s1 to s9 at the last interval-ending decision
static int swap_flight = -1;
static bool swap_first_ok = false;
static int engine_retiring = 0;

static int sweep_stage_bin(int k) { return (int)((root->dsp72_core__DOT__sw_bins >> (10 * (k - 1))) & 0x3FF); }
static bool sweep_stage_valid(int k) { return (root->dsp72_core__DOT__sw_valid >> (k - 1)) & 1; }
static int sweep_stage_bank(int k) { return (root->dsp72_core__DOT__sw_banks >> (k - 1)) & 1; }
static bool formatter_stokes() { return root->dsp72_core__DOT__fq_valid && root->dsp72_core__DOT__fq_space == 3; }

static bool passes_idle() {
    return !root->dsp72_core__DOT__fp_pending && !root->dsp72_core__DOT__fp_run && !root->dsp72_core__DOT__sp_run &&
           !top->bank_swap;
}

// MEMORY DEPOSITS
// A word of a Stokes bank is flipped between two edges, so the read on the next edge sees it.
static void flip_word(VlWide<3> &word, uint64_t low, uint64_t high) {
    word[0] ^= (uint32_t)low;
    word[1] ^= (uint32_t)(low >> 32);
    word[2] ^= (uint32_t)high;
}

static void flip_word(IData &word, uint64_t low, uint64_t) { word ^= (uint32_t)low; }

#define STOKES_MEMORY(i, b) root->dsp72_core__DOT__g_stokes__BRA__##i##__KET____DOT__u_bank##b##__DOT__mem

static bool deposit(int index, int bank, int addr, uint64_t low, uint64_t high) {
    if (addr < 0 || addr > 1023 || bank < 0 || bank > 1) return false;
    switch (index * 2 + bank) {
    case 0: flip_word(STOKES_MEMORY(0, 0)[addr], low, high); break;
    case 1: flip_word(STOKES_MEMORY(0, 1)[addr], low, high); break;
    case 2: flip_word(STOKES_MEMORY(1, 0)[addr], low, high); break;
    case 3: flip_word(STOKES_MEMORY(1, 1)[addr], low, high); break;
    case 4: flip_word(STOKES_MEMORY(2, 0)[addr], low, high); break;
    case 5: flip_word(STOKES_MEMORY(2, 1)[addr], low, high); break;
    case 6: flip_word(STOKES_MEMORY(3, 0)[addr], low, high); break;
    case 7: flip_word(STOKES_MEMORY(3, 1)[addr], low, high); break;
    case 8: flip_word(STOKES_MEMORY(4, 0)[addr], low, high); break;
    case 9: flip_word(STOKES_MEMORY(4, 1)[addr], low, high); break;
    default: return false;
    }
    return true;
}

// Events of the visible cycle
static void observe() {
    if (root->dsp72_core__DOT__long_swap) last_event["long_swap"] = cycle;
    if (top->long_ready) last_event["long_ready"] = cycle;
    if (top->interval_ready) last_event["interval_ready"] = cycle;
    if (root->dsp72_core__DOT__record_write) last_event["record_write"] = cycle;
    if (root->dsp72_core__DOT__sweep_timer == 0xFFFFF) last_event["timer_start"] = cycle;
    if (top->bank_swap) last_event["bank_swap"] = cycle;
    if (top->stokes_corrected) pulses["stokes_corrected"]++;
    if (top->stokes_uncorrectable) pulses["stokes_uncorrectable"]++;
    if (top->moment_corrected) pulses["moment_corrected"]++;
    if (top->moment_uncorrectable) pulses["moment_uncorrectable"]++;
    if (top->corrupt_interval) pulses["corrupt_interval"]++;
    if (top->parity_error) pulses["parity_error"]++;
}

// MEMORY PORT MONITOR
// The RAM model returns the old word on a read of an address written in the same cycle, where
// the EBR returns undefined data, so every such read is caught here on the ports of the first
// Stokes word of each bank. A read counts when the sweep or the formatter takes the standby
// bank's output, or the Stokes pass the active bank's.
static void monitor_memories() {
    bool active = root->dsp72_core__DOT__stokes_active;
    bool standby_used = formatter_stokes() || root->dsp72_core__DOT__sw_issue;
    bool active_used = root->dsp72_core__DOT__sp_issue;
    struct Port {
        bool we;
        int waddr, raddr;
    } bank[2] = {{(bool)root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank0__DOT__we,
                  root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank0__DOT__waddr,
                  root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank0__DOT__raddr},
                 {(bool)root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank1__DOT__we,
                  root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank1__DOT__waddr,
                  root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank1__DOT__raddr}};
    for (int b = 0; b < 2; b++) {
        bool used = b == active ? active_used : standby_used;
        if (used && bank[b].we && bank[b].waddr == bank[b].raddr)
            check(false, "cycle " + std::to_string(cycle) + ": read of Stokes bank " + std::to_string(b) + " word " +
                             std::to_string(bank[b].raddr) + " in the cycle of its write");
    }
    if (root->dsp72_core__DOT__sw_we && sweep_stage_bank(5) == active)
        check(false, "cycle " + std::to_string(cycle) + ": sweep write of bin " + std::to_string(sweep_stage_bin(5)) +
                         " into the active Stokes bank");

    if (root->dsp72_core__DOT__sw_issue) {
        int bin = root->dsp72_core__DOT__sw_bin & 0x3FF;
        if (bin == 0)
            sweep_passes++;
        else if (bin != sweep_previous + 1)
            sweep_breaks++;
        sweep_previous = bin;
        sweep_issues++;
    }
}

// Operations of the bank that retires, counted in the cycle before bank_swap
static void monitor_engine() {
    int valid = root->dsp72_core__DOT__e_valid, banks = root->dsp72_core__DOT__e_bank;
    int active = root->dsp72_core__DOT__active_bank;
    engine_retiring = 0;
    for (int k = 0; k < 9; k++)
        if ((valid >> k & 1) && (banks >> k & 1) == active) engine_retiring++;
}

// ONE CLOCK CYCLE
static void step() {
    top->hold = hold;
    top->in_valid = !stream.empty() && !hold;
    if (top->in_valid) {
        const std::vector<uint64_t> &w = stream.front();
        uint64_t low_bits = (w[3] << 18) | w[4];
        uint64_t mid = (w[1] << 18) | w[2];
        top->in_word[0] = (uint32_t)low_bits;
        top->in_word[1] = (uint32_t)((low_bits >> 32) | (mid << 4));
        top->in_word[2] = (uint32_t)(mid >> 28) | (uint32_t)(w[0] << 8) |
                          (field_parity(w[0], w[1], w[2], w[3], w[4]) << 21);
    }

    top->rd_req = 0;
    if (request_now || (!outstanding && !reads.empty())) {
        check(!outstanding, "cycle " + std::to_string(cycle) + ": read port free for the placed read");
        if (!request_now) {
            current = reads.front();
            reads.pop_front();
        }
        request_now = false;
        outstanding = true;
        issued_at = cycle;
        top->rd_req = 1;
        top->rd_space = current.space;
        top->rd_index = current.index;
        top->rd_addr = current.addr;
    }

    top->inject_valid = inject_now;
    if (inject_now) {
        const std::vector<uint64_t> &v = inject_item;
        top->inject_store = v[0] == 2;
        top->inject_stokes = v[0] == 1;
        top->inject_bank = v[1];
        top->inject_index = v[2];
        top->inject_addr = v[3];
        top->inject_mask[0] = (uint32_t)v[5];
        top->inject_mask[1] = (uint32_t)(v[5] >> 32);
        top->inject_mask[2] = (uint32_t)v[4];
        inject_now = false;
    }

    top->clk = 0;
    top->eval();
    bool accepted = top->in_valid && top->in_ready;
    if (!top->rst) {
        monitor_memories();
        monitor_engine();
    }
    int retiring = engine_retiring;

    top->clk = 1;
    top->eval();
    cycle++;
    if (accepted) stream.pop_front();
    observe();

    // A read must be taken at least two cycles before the next bank_swap (spaces 0 to 2)
    // or long_ready (space 3) that changes what it reads.
    if (outstanding && cycle >= issued_at + 2 &&
        (current.space == 3 ? (bool)top->long_ready : (bool)top->bank_swap))
        window_broken = true;

    if (top->bank_swap) {
        swap_flight = retiring;
        int valid = root->dsp72_core__DOT__e_valid, banks = root->dsp72_core__DOT__e_bank;
        swap_first_ok = (valid & 1) && (banks & 1) == root->dsp72_core__DOT__active_bank &&
                        (root->dsp72_core__DOT__e_first & 1);
    }

    if (outstanding && top->rd_ack) {
        long latency = cycle - issued_at;
        check(latency <= 7, "read latency " + std::to_string(latency));
        char text[200];
        snprintf(text, sizeof text, "read space %d index %d word %d: got %016llx expected %016llx", current.space,
                 current.index, current.addr, (unsigned long long)top->rd_data, (unsigned long long)current.expect);
        check((top->rd_data & current.mask) == (current.expect & current.mask), text);
        check(!window_broken, std::string("read inside its window, ") + text);
        window_broken = false;
        outstanding = false;
    }
}

static bool event_now(const std::string &what, long first, long second) {
    if (what == "interval_ready") return top->interval_ready;
    if (what == "long_ready") return top->long_ready;
    if (what == "long_swap") return root->dsp72_core__DOT__long_swap;
    if (what == "record_write") return root->dsp72_core__DOT__record_write;
    if (what == "idle") return passes_idle();
    if (what == "stream") return stream.empty();
    if (what == "reads") return reads.empty() && !outstanding;
    if (what == "sweep_idle") return !root->dsp72_core__DOT__sw_run;
    if (what == "sweep_start") return root->dsp72_core__DOT__sw_issue && (root->dsp72_core__DOT__sw_bin & 0x7FF) == 0;
    if (what == "sweep_issue") return root->dsp72_core__DOT__sw_issue && (root->dsp72_core__DOT__sw_bin & 0x7FF) == first;
    if (what == "sp_bin") return root->dsp72_core__DOT__sp_run && root->dsp72_core__DOT__sp_bin == first;
    if (what == "timer") return root->dsp72_core__DOT__sweep_timer == first;
    if (what == "sweep_stage") return sweep_stage_valid(first) && sweep_stage_bin(first) == second;
    check(false, "unknown event " + what);
    return true;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        printf("usage: tb_directed SCRIPT\n0 passed, 1 failed\n");
        return 1;
    }
    std::ifstream f(argv[1]);
    if (!f) {
        printf("no script %s\n0 passed, 1 failed\n", argv[1]);
        return 1;
    }
    top = new Vdsp72_core;
    root = top->rootp;

    // RESET
    top->rst = 1;
    for (int i = 0; i < 4; i++) step();
    top->rst = 0;
    for (int i = 0; i < 4; i++) step();

    std::string line;
    long timeout = 4000000;
    while (std::getline(f, line)) {
        if (line.empty()) continue;
        std::istringstream is(line);
        std::string k;
        is >> k;
        std::string at = " (cycle " + std::to_string(cycle) + ")";
        if (k == "W") {
            std::string a, b, c, d, e;
            is >> a >> b >> c >> d >> e;
            stream.push_back({hex(a), hex(b), hex(c), hex(d), hex(e)});
        } else if (k == "test") {
            std::getline(is, test_name);
            printf("%s\n", test_name.c_str() + 1);
        } else if (k == "config") {
            std::string name;
            uint64_t v;
            is >> name >> v;
            if (name == "frames") top->cfg_frames = v;
            else if (name == "long") top->cfg_long = v;
            else if (name == "sk_lo") top->cfg_sk_lo = v;
            else if (name == "sk_hi") top->cfg_sk_hi = v;
            else if (name == "sk_lo0") top->cfg_sk_lo0 = v;
            else if (name == "sk_hi0") top->cfg_sk_hi0 = v;
            else if (name == "power_h") top->cfg_power_h = v;
            else if (name == "power_v") top->cfg_power_v = v;
            else if (name == "loaded") top->cfg_loaded = v;
            else check(false, "unknown setting " + name);
        } else if (k == "tc") {
            int v, l, valid;
            is >> v >> l >> valid;
            top->tc_value = v;
            top->tc_link = l;
            top->tc_valid = valid;
        } else if (k == "hold") {
            int v;
            is >> v;
            hold = v;
        } else if (k == "idle") {
            long n;
            is >> n;
            for (long i = 0; i < n; i++) step();
        } else if (k == "wait") {
            std::string what;
            is >> what;
            long first = -1, second = -1;
            is >> first >> second;
            long start = cycle;
            while (!event_now(what, first, second)) {
                if (cycle - start > timeout) {
                    check(false, "wait " + line.substr(5) + " timed out" + at);
                    break;
                }
                step();
            }
        } else if (k == "read" || k == "read_now") {
            Read r;
            std::string e, m;
            is >> r.space >> r.index >> r.addr >> e >> m;
            r.expect = hex(e);
            r.mask = hex(m);
            if (k == "read") {
                reads.push_back(r);
            } else {
                current = r;
                request_now = true;
            }
        } else if (k == "inject") {
            uint64_t kind, bank, index, addr;
            std::string m;
            is >> kind >> bank >> index >> addr >> m;
            inject_item = {kind, bank, index, addr, hex(m.size() > 16 ? m.substr(0, m.size() - 16) : "0"),
                           hex(m.size() > 16 ? m.substr(m.size() - 16) : m)};
            inject_now = true;
        } else if (k == "deposit") {
            int index, bank, addr;
            std::string m;
            is >> index >> bank >> addr >> m;
            check(deposit(index, bank, addr, hex(m.size() > 16 ? m.substr(m.size() - 16) : m),
                          hex(m.size() > 16 ? m.substr(0, m.size() - 16) : "0")),
                  "deposit into Stokes word " + std::to_string(index) + " of bank " + std::to_string(bank) + at);
        } else if (k == "mark") {
            pulses.clear();
            sweep_issues = sweep_passes = sweep_breaks = 0;
            sweep_previous = -1;
        } else if (k == "expect_after") {
            std::string a, b;
            long n;
            is >> a >> b >> n;
            bool seen = last_event.count(a) && last_event.count(b);
            long d = seen ? last_event[b] - last_event[a] : -1;
            check(seen && d == n, b + " " + std::to_string(d) + " cycles after " + a + ", expected " +
                                      std::to_string(n) + at);
        } else if (k == "expect_sweep") {
            int stage, bin, bank;
            is >> stage >> bin >> bank;
            bool ok;
            int got;
            if (stage == 0) {
                got = root->dsp72_core__DOT__sw_bin & 0x7FF;
                ok = root->dsp72_core__DOT__sw_issue && got == bin && !root->dsp72_core__DOT__stokes_active == bank;
            } else {
                got = sweep_stage_bin(stage);
                ok = sweep_stage_valid(stage) && got == bin && sweep_stage_bank(stage) == bank;
            }
            check(ok, "sweep stage " + std::to_string(stage) + " holds bin " + std::to_string(bin) + " of bank " +
                          std::to_string(bank) + " (bin " + std::to_string(got) + ")" + at);
        } else if (k == "expect_sweep_running") {
            int v;
            is >> v;
            check(root->dsp72_core__DOT__sw_run == v, "sweep running " + std::to_string(v) + at);
        } else if (k == "expect_armed") {
            int v;
            is >> v;
            check(root->dsp72_core__DOT__arm_s == v, "Stokes injection armed " + std::to_string(v) + at);
        } else if (k == "expect_count") {
            std::string name;
            long v;
            is >> name >> v;
            check(pulses[name] == v, name + " pulses " + std::to_string(pulses[name]) + ", expected " +
                                         std::to_string(v) + at);
        } else if (k == "expect_cancel") {
            int bin;
            is >> bin;
            int bank = sweep_stage_bank(5);
            bool we = bank ? root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank1__DOT__we
                           : root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank0__DOT__we;
            check(sweep_stage_valid(5) && sweep_stage_bin(5) == bin && formatter_stokes() &&
                      root->dsp72_core__DOT__fq_addr == bin,
                  "formatter read and sweep write of bin " + std::to_string(bin) + " in one cycle" + at);
            check(!we, "sweep write of bin " + std::to_string(bin) + " cancelled" + at);
        } else if (k == "expect_written") {
            int bin, bank;
            is >> bin >> bank;
            bool we = bank ? root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank1__DOT__we
                           : root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank0__DOT__we;
            int waddr = bank ? root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank1__DOT__waddr
                             : root->dsp72_core__DOT__g_stokes__BRA__0__KET____DOT__u_bank0__DOT__waddr;
            check(root->dsp72_core__DOT__sw_we && sweep_stage_valid(5) && sweep_stage_bin(5) == bin &&
                      sweep_stage_bank(5) == bank && we && waddr == bin,
                  "sweep pipeline writes bin " + std::to_string(bin) + " of bank " + std::to_string(bank) + at);
        } else if (k == "expect_sweep_passes") {
            long v;
            is >> v;
            check(sweep_passes == v && sweep_breaks == 0, "sweep passes " + std::to_string(sweep_passes) +
                                                              ", restarts in mid-pass " +
                                                              std::to_string(sweep_breaks) + at);
        } else if (k == "expect_sweep_issues") {
            long v;
            is >> v;
            check(sweep_issues == v && sweep_previous == 1023,
                  "sweep issues " + std::to_string(sweep_issues) + ", last bin " + std::to_string(sweep_previous) + at);
        } else if (k == "expect_swap_flight") {
            int v;
            is >> v;
            check(swap_flight == v, "operations of the retiring bank in s1 to s9 at the swap: " +
                                        std::to_string(swap_flight) + at);
            check(swap_first_ok, "frame start issued to the other bank as a first-frame write" + at);
        } else {
            check(false, "unknown script line: " + line);
        }
    }

    // The script ends with every queued word and read done
    long start = cycle;
    while ((!stream.empty() || !reads.empty() || outstanding) && cycle - start < timeout) step();
    check(stream.empty() && reads.empty() && !outstanding, "script finished with the stream and the reads done");

    printf("cycles %ld\n%ld passed, %ld failed\n", cycle, passed, failed);
    delete top;
    return failed ? 1 : 0;
}
