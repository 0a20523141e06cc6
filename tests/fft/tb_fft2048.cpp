#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vfft2048.h"
#include "verilated.h"
#ifdef TWIDDLE_ACCESS
#include "Vfft2048___024root.h"
#endif

// Edges from the one that takes an odd-position input word to the one that presents the word it releases.
static const long LATENCY = 72;

struct Event {
    char kind;
    int gap, frame_start, data, corrupt, tap, inject, shift;
    int unit, address;
    uint64_t mask;
    char target, when;                   // slot copy a, b, c, code word k or mirror word m; now, write or rebuild
};

// Mode 0 clean, 1 corrupt, 2 parity mark from some word on, 3 twiddle mark possible,
// 4 near a slot upset of the slot vector set: equal to the model, or marked.
struct Expect {
    char kind;
    int frame_start, bin, re, im, mode, tap;
    long minimum, parity, doubles, slack;
};

static long passed = 0, failed = 0;
static long parity_frames = 0, spoiled_runs = 0, saturated = 0, marked_words = 0;
static long twiddle_errors = 0, twiddle_frames = 0, twiddle_marked = 0;
static long slot_upsets = 0, slot_edges = 0, code_upsets = 0, slot_pulses = 0;
static long slot_frames = 0, slot_differ = 0, slot_marked = 0;

static void check(bool ok, const char *what, long cycle, long word) {
    if (ok) {
        passed++;
        return;
    }
    failed++;
    if (failed <= 20)
        std::printf("FAIL cycle %ld word %ld: %s\n", cycle, word, what);
}

static int sign18(int value) { return (value & 0x20000) ? value - 0x40000 : value; }

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::string folder = argc > 1 ? argv[1] : "build/fft";

    std::vector<Event> events;
    std::ifstream stimulus(folder + "/stimulus.txt");
    for (std::string line; std::getline(stimulus, line);) {
        std::istringstream in(line);
        Event e{};
        in >> e.kind;
        if (e.kind == 'W') {
            std::string shift;
            in >> e.gap >> e.frame_start >> e.data >> e.corrupt >> e.tap >> e.inject >> shift;
            e.shift = std::stoi(shift, nullptr, 16);
        } else if (e.kind == 'R' || e.kind == 'I') {
            in >> e.gap;
        } else if (e.kind == 'T') {
            std::string mask;
            in >> e.unit >> e.address >> mask;
            e.mask = std::stoull(mask, nullptr, 16);
        } else if (e.kind == 'U') {
            std::string target, when;
            in >> e.unit >> target >> e.address >> when;
            e.target = target == "code" ? 'k' : target == "mirror" ? 'm' : target[0];
            e.when = when[0];
        }
        events.push_back(e);
    }
    std::vector<Expect> expects;
    std::ifstream expected(folder + "/expected.txt");
    for (std::string line; std::getline(expected, line);) {
        std::istringstream in(line);
        Expect x{};
        in >> x.kind;
        if (x.kind == 'O')
            in >> x.frame_start >> x.bin >> x.re >> x.im >> x.mode >> x.tap;
        else if (x.kind == 'X')
            in >> x.minimum >> x.parity >> x.doubles >> x.slack;
        expects.push_back(x);
    }
    if (events.empty() || expects.empty()) {
        std::printf("FAIL: no vectors in %s\n", folder.c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    Vfft2048 *top = new Vfft2048;
    std::mt19937 noise(7);
    long cycle = 0;

    auto tick = [&]() {
        top->clk = 1;
        top->eval();
        cycle++;
    };
#ifdef TWIDDLE_ACCESS
    // SCRUB SLOT UPSETS
    // A waiting upset is applied between edges as soon as its unit's slot
    // holds the job it names.
    std::vector<Event> waiting;
    auto *root = top->rootp;
    auto slot_copy = [&](int unit, char copy) -> uint32_t & {
        if (unit == 1)
            return copy == 'a' ? root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__u_slot__DOT__tmr_a__DOT__state
                 : copy == 'b' ? root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__u_slot__DOT__tmr_b__DOT__state
                               : root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__u_slot__DOT__tmr_c__DOT__state;
        return copy == 'a' ? root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__u_slot__DOT__tmr_a__DOT__state
             : copy == 'b' ? root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__u_slot__DOT__tmr_b__DOT__state
                           : root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__u_slot__DOT__tmr_c__DOT__state;
    };
    auto slot_code = [&](int unit) -> uint64_t & {
        return unit == 1 ? root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job_code
                         : root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job_code;
    };
    auto apply_upsets = [&]() {
        bool changed = false, copies = false;
        for (size_t i = 0; i < waiting.size();) {
            const Event &e = waiting[i];
            int k = e.unit == 1 ? 9 : 7;
            uint32_t a = slot_copy(e.unit, 'a'), b = slot_copy(e.unit, 'b'), c = slot_copy(e.unit, 'c');
            uint32_t vote = (a & b) | (a & c) | (b & c);
            bool job = vote >> (2 * k + 4) & 1, rebuild = vote >> (2 * k + 3) & 1;
            bool due = e.when == 'n' || (e.when == 'w' && job && !rebuild) || (e.when == 'r' && job && rebuild);
            if (!due) {
                i++;
                continue;
            }
            if (e.target == 'k') {
                slot_code(e.unit) ^= 1ull << e.address;
                code_upsets++;
            } else if (e.target == 'm') {
                int mirror = vote >> 3 & ((1 << k) - 1);
                if (e.unit == 1)
                    root->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[mirror] ^= 1ull << e.address;
                else
                    root->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[mirror] ^= 1ull << e.address;
                twiddle_errors++;
            } else {
                slot_copy(e.unit, e.target) ^= 1u << e.address;
                slot_upsets++;
                copies = true;
            }
            changed = true;
            waiting.erase(waiting.begin() + i);
        }
        if (copies)
            slot_edges++;
        if (changed)
            top->eval();
    };
#else
    auto apply_upsets = [&]() {};
#endif

    auto fall = [&]() {
        top->clk = 0;
        top->eval();
        apply_upsets();
    };

    top->clk = 0;
    top->rst = 1;
    top->in_valid = 0;
    top->inject_parity = 0;
    top->shift = 0x7FF;
    top->eval();
    for (int i = 0; i < 4; i++) {
        tick();
        fall();
    }
    top->rst = 0;
    top->eval();

#ifdef TWIDDLE_ACCESS
    // table contents after configuration, put back by a C line of the vectors
    std::vector<uint64_t> table1(512), table2(128);
    for (int i = 0; i < 512; i++)
        table1[i] = root->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[i];
    for (int i = 0; i < 128; i++)
        table2[i] = root->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[i];
#endif

    // segment state
    size_t expect_at = 0;
    long segment_words = 0, segment_parity = 0, segment_twiddle_marked = 0;
    long segment_slot_differ = 0, segment_slot_marked = 0, segment_failed = 0;
    // An accepted word at internal index p releases output index p + 1, so
    // every odd-index word after the first index 2047 releases one output word.
    bool synced = false, releasing = false;
    int input_index = 0;
    std::deque<long> releases;
    bool in_blob = false, blob_corrupt = false;
    long blob_words = 0;
    bool frame_seen_corrupt = false, frame_prev_corrupt = false, frame_last_corrupt = false;
    bool frame_differs = false;
    int frame_mode = -1;
    long frame_words = 0;

    auto close_frame = [&]() {
        if (frame_mode == 2 && frame_words == 1024) {
            parity_frames++;
            check(frame_seen_corrupt, "parity-marked frame has no corrupt word", cycle, segment_words);
            check(frame_last_corrupt, "last word of parity-marked frame not corrupt", cycle, segment_words);
        }
        if (frame_mode == 3 && frame_words == 1024) {
            twiddle_frames++;
            if (frame_last_corrupt) {
                twiddle_marked++;
                segment_twiddle_marked++;
            }
        }
        if (frame_mode == 4 && frame_words == 1024) {
            slot_frames++;
            slot_differ += frame_differs;
            slot_marked += frame_last_corrupt;
            segment_twiddle_marked += frame_last_corrupt;
            check(!frame_differs || frame_last_corrupt, "frame near a slot upset differs from the model without a mark",
                  cycle, segment_words);
        }
        frame_mode = -1;
        frame_words = 0;
        frame_seen_corrupt = frame_prev_corrupt = frame_last_corrupt = frame_differs = false;
    };

    auto sample = [&]() {
        if (top->parity_error)
            segment_parity++;
        if (top->tmr_corrected)
            slot_pulses++;
        if (!top->out_valid)
            return;
        char text[256];
        long released = releases.empty() ? -1 : releases.front();
        if (!releases.empty())
            releases.pop_front();
        std::snprintf(text, sizeof text, "latency %ld, expected %ld", released < 0 ? -1 : cycle - released, LATENCY);
        check(released >= 0 && cycle - released == LATENCY, text, cycle, segment_words);

        if (in_blob && top->out_frame_start) {
            check(blob_words > 0 && blob_corrupt, "run of words after a short frame is not marked corrupt", cycle,
                  segment_words);
            spoiled_runs++;
            in_blob = false;
        }
        if (!in_blob && expect_at < expects.size() && expects[expect_at].kind == 'B') {
            close_frame();
            expect_at++;
            in_blob = true;
            blob_words = 0;
            blob_corrupt = false;
        }
        if (in_blob) {
            check(!(blob_corrupt && !top->out_corrupt), "corrupt mark dropped inside a spoiled frame", cycle,
                  segment_words);
            blob_words++;
            blob_corrupt = blob_corrupt || top->out_corrupt;
            return;
        }
        if (expect_at >= expects.size() || expects[expect_at].kind != 'O') {
            check(false, "unexpected output word", cycle, segment_words);
            return;
        }
        const Expect &x = expects[expect_at++];
        if (x.frame_start)
            close_frame();
        bool ok = true;
        std::snprintf(text, sizeof text,
                      "got fs %d bin %d re %d im %d corrupt %d tap %d, expected fs %d bin %d re %d im %d mode %d tap %d",
                      top->out_frame_start, top->out_bin, sign18(top->out_re), sign18(top->out_im), top->out_corrupt,
                      top->out_tap_change, x.frame_start, x.bin, x.re, x.im, x.mode, x.tap);
        ok = ok && top->out_frame_start == x.frame_start && (int)top->out_bin == x.bin;
        ok = ok && (int)top->out_tap_change == x.tap;
        bool values = sign18(top->out_re) == x.re && sign18(top->out_im) == x.im;
        if (x.mode == 4)
            frame_differs = frame_differs || !values;
        else
            ok = ok && values;
        if (x.mode == 0 || x.mode == 1)
            ok = ok && (int)top->out_corrupt == x.mode;
        check(ok, text, cycle, segment_words);
        if (x.re == 131071 || x.re == -131072 || x.im == 131071 || x.im == -131072)
            saturated++;
        if (top->out_corrupt || top->out_tap_change)
            marked_words++;
        if (x.mode == 2 || x.mode == 3 || x.mode == 4) {
            check(!(frame_prev_corrupt && !top->out_corrupt), "parity or twiddle mark dropped inside its frame",
                  cycle, segment_words);
            frame_seen_corrupt = frame_seen_corrupt || top->out_corrupt;
            frame_prev_corrupt = top->out_corrupt;
            frame_last_corrupt = top->out_corrupt;
        }
        frame_mode = x.mode;
        frame_words++;
        segment_words++;
    };

    auto end_segment = [&]() {
        close_frame();
        while (expect_at < expects.size() && (expects[expect_at].kind == 'O' || expects[expect_at].kind == 'B'))
            expect_at++;
        if (expect_at >= expects.size()) {
            check(false, "expected file ends without a segment mark", cycle, segment_words);
            return;
        }
        const Expect &x = expects[expect_at++];
        char text[160];
        std::snprintf(text, sizeof text, "segment received %ld words, needs %ld", segment_words, x.minimum);
        check(segment_words >= x.minimum, text, cycle, segment_words);
        std::snprintf(text, sizeof text, "segment parity pulses %ld, expected %ld to %ld", segment_parity, x.parity,
                      x.parity + x.slack);
        check(segment_parity >= x.parity && segment_parity <= x.parity + x.slack, text, cycle, segment_words);
        if (x.slack > 0) {
            std::printf("slot segment: %ld frames near the upset differ from the model, %ld marked, %ld checks failed "
                        "in the segment\n", slot_differ - segment_slot_differ, slot_marked - segment_slot_marked,
                        failed - segment_failed);
        }
        segment_slot_differ = slot_differ;
        segment_slot_marked = slot_marked;
        segment_failed = failed;
        std::snprintf(text, sizeof text, "segment frames with a twiddle mark %ld, for %ld double errors",
                      segment_twiddle_marked, x.doubles);
        check(segment_twiddle_marked >= x.doubles && (x.slack > 0 || segment_twiddle_marked <= 3 * x.doubles), text, cycle,
              segment_words);
        check(!in_blob, "segment ends inside a spoiled frame", cycle, segment_words);
        segment_words = 0;
        segment_parity = 0;
        segment_twiddle_marked = 0;
        synced = releasing = in_blob = false;
        input_index = 0;
        releases.clear();
    };

    auto idle_inputs = [&]() {
        top->in_valid = 0;
        top->in_frame_start = noise() & 1;
        top->in_corrupt = noise() & 1;
        top->in_tap_change = noise() & 1;
        top->in_data = noise() & 0x3FFFF;
        top->inject_parity = 0;
    };

    for (const Event &e : events) {
        if (e.kind == 'W') {
            for (int g = 0; g < e.gap; g++) {
                idle_inputs();
                top->shift = e.shift;
                top->inject_parity = (e.inject == 2 && g == 0);
                top->eval();
                tick();
                sample();
                fall();
            }
            top->in_valid = 1;
            top->in_frame_start = e.frame_start;
            top->in_data = e.data & 0x3FFFF;
            top->in_corrupt = e.corrupt;
            top->in_tap_change = e.tap;
            top->inject_parity = e.inject == 1;
            top->shift = e.shift;
            top->eval();
            tick();
            if (synced || e.frame_start) {
                synced = true;
                input_index = e.frame_start ? 0 : (input_index + 1) % 2048;
                releasing = releasing || input_index == 2047;
                if (releasing && input_index % 2 == 1)
                    releases.push_back(cycle);
            }
            sample();
            fall();
            idle_inputs();
        } else if (e.kind == 'R') {
            end_segment();
            top->rst = 1;
            for (int i = 0; i < e.gap; i++) {
                idle_inputs();
                tick();
                fall();
            }
            top->rst = 0;
            top->eval();
        } else if (e.kind == 'I') {
            for (int i = 0; i < e.gap; i++) {
                idle_inputs();
                top->eval();
                tick();
                sample();
                fall();
            }
        } else if (e.kind == 'E') {
            end_segment();
        } else if (e.kind == 'T') {
            // Deposited between edges, so the next read of the word sees it
#ifdef TWIDDLE_ACCESS
            if (e.unit == 1)
                top->rootp->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[e.address] ^= e.mask;
            else
                top->rootp->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[e.address] ^= e.mask;
            twiddle_errors++;
#else
            check(false, "twiddle table error in the vectors, but the build has no table access", cycle, 0);
#endif
        } else if (e.kind == 'C') {
#ifdef TWIDDLE_ACCESS
            for (int i = 0; i < 512; i++)
                root->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[i] = table1[i];
            for (int i = 0; i < 128; i++)
                root->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[i] = table2[i];
#else
            check(false, "table restore in the vectors, but the build has no table access", cycle, 0);
#endif
        } else if (e.kind == 'U') {
#ifdef TWIDDLE_ACCESS
            waiting.push_back(e);
            apply_upsets();
#else
            check(false, "scrub slot upset in the vectors, but the build has no table access", cycle, 0);
#endif
        }
    }
    check(expect_at == expects.size(), "expected entries left over", cycle, segment_words);
#ifdef TWIDDLE_ACCESS
    check(waiting.empty(), "scrub slot upset never applied", cycle, 0);
#endif
    // The upsets of slot copies between two edges are flagged once
    char tally[96];
    std::snprintf(tally, sizeof tally, "%ld slot disagreements flagged, %ld expected", slot_pulses, slot_edges);
    check(slot_pulses == slot_edges, tally, cycle, 0);

    delete top;
    std::printf("%ld cycles, %ld words at full scale, %ld marked words, %ld parity-marked frames, %ld spoiled runs\n",
                cycle, saturated, marked_words, parity_frames, spoiled_runs);
    std::printf("%ld twiddle errors, %ld of %ld frames in their windows marked\n", twiddle_errors, twiddle_marked,
                twiddle_frames);
    std::printf("%ld scrub slot copy upsets, %ld slot code word upsets, %ld disagreements flagged\n", slot_upsets,
                code_upsets, slot_pulses);
    if (slot_frames > 0)
        std::printf("%ld frames near slot upsets of the slot vector set, %ld differing from the model, %ld marked\n",
                    slot_frames, slot_differ, slot_marked);
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
