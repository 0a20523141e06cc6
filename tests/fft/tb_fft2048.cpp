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
    std::string slot;
    int when;
};

// Mode 0 clean, 1 corrupt, 2 parity mark from some word on, 3 twiddle mark possible,
// 4 after a scrub slot upset: equal to the model, or marked.
struct Expect {
    char kind;
    int frame_start, bin, re, im, mode, tap;
    long minimum, parity, doubles, slack;
};

static long passed = 0, failed = 0;
static long parity_frames = 0, spoiled_runs = 0, saturated = 0, marked_words = 0;
static long twiddle_errors = 0, twiddle_frames = 0, twiddle_marked = 0;
static long slot_upsets = 0, slot_frames = 0, slot_differ = 0, slot_marked = 0;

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
        } else if (e.kind == 'S') {
            std::string mask;
            in >> e.unit >> e.slot >> e.when >> mask;
            e.mask = std::stoull(mask, nullptr, 16);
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
    auto fall = [&]() {
        top->clk = 0;
        top->eval();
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
        table1[i] = top->rootp->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[i];
    for (int i = 0; i < 128; i++)
        table2[i] = top->rootp->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[i];
#endif

    // segment state
    size_t expect_at = 0;
    long segment_words = 0, segment_parity = 0, segment_twiddle_marked = 0;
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
            check(!frame_differs || frame_last_corrupt, "frame after a slot upset differs from the model without a mark",
                  cycle, segment_words);
        }
        frame_mode = -1;
        frame_words = 0;
        frame_seen_corrupt = frame_prev_corrupt = frame_last_corrupt = frame_differs = false;
    };

    // SCRUB SLOT UPSETS
    // Deposited between edges, at once or at the first falling edge at which
    // a rebuild (when 1) or a write (when 2) waits in the slot.
    bool slot_pending = false;
    Event slot_event{};
    long segment_slot_differ = 0, segment_slot_marked = 0, segment_failed = 0;

    auto slot_apply = [&]() {
        if (!slot_pending)
            return;
#ifdef SLOT_ACCESS
        auto *root = top->rootp;
        bool one = slot_event.unit == 1;
        bool job = one ? root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job
                       : root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job;
        bool rebuild = one ? root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job_rebuild
                           : root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job_rebuild;
        if ((slot_event.when == 1 && !(job && rebuild)) || (slot_event.when == 2 && !(job && !rebuild)))
            return;
        const std::string &name = slot_event.slot;
        uint64_t mask = slot_event.mask;
        if (one) {
            if (name == "job")              root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job ^= mask;
            else if (name == "job_rebuild") root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job_rebuild ^= mask;
            else if (name == "job_addr")    root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job_addr ^= mask;
            else if (name == "job_mirror")  root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job_mirror ^= mask;
            else if (name == "job_data")    root->fft2048__DOT__twiddle1__DOT__g_coded__DOT__job_data ^= mask;
            else check(false, "unknown slot register", cycle, 0);
        } else {
            if (name == "job")              root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job ^= mask;
            else if (name == "job_rebuild") root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job_rebuild ^= mask;
            else if (name == "job_addr")    root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job_addr ^= mask;
            else if (name == "job_mirror")  root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job_mirror ^= mask;
            else if (name == "job_data")    root->fft2048__DOT__twiddle2__DOT__g_coded__DOT__job_data ^= mask;
            else check(false, "unknown slot register", cycle, 0);
        }
        top->eval();
        slot_upsets++;
#else
        check(false, "slot upset in the vectors, but the build has no slot access", cycle, 0);
#endif
        slot_pending = false;
    };

    auto sample = [&]() {
        if (top->parity_error)
            segment_parity++;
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
        check(!slot_pending, "slot upset never applied: no repair waited in its segment", cycle, segment_words);
        slot_pending = false;
        if (!slot_event.slot.empty()) {
            std::printf("slot upset of %s in unit %d (%s): %ld frames after it differ from the model, %ld marked, "
                        "%ld checks failed in the segment\n", slot_event.slot.c_str(), slot_event.unit,
                        slot_event.when == 0 ? "at once" : slot_event.when == 1 ? "rebuild waiting" : "write waiting",
                        slot_differ - segment_slot_differ, slot_marked - segment_slot_marked, failed - segment_failed);
            slot_event.slot.clear();
        }
        segment_slot_differ = slot_differ;
        segment_slot_marked = slot_marked;
        segment_failed = failed;
        std::snprintf(text, sizeof text, "segment frames with a twiddle mark %ld, for %ld double errors",
                      segment_twiddle_marked, x.doubles);
        check(segment_twiddle_marked >= x.doubles && (x.slack > 0 || segment_twiddle_marked <= 3 * x.doubles), text,
              cycle, segment_words);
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
                slot_apply();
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
            slot_apply();
            idle_inputs();
        } else if (e.kind == 'R') {
            end_segment();
            top->rst = 1;
            for (int i = 0; i < e.gap; i++) {
                idle_inputs();
                tick();
                fall();
                slot_apply();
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
                slot_apply();
            }
        } else if (e.kind == 'E') {
            end_segment();
        } else if (e.kind == 'C') {
#ifdef TWIDDLE_ACCESS
            for (int i = 0; i < 512; i++)
                top->rootp->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[i] = table1[i];
            for (int i = 0; i < 128; i++)
                top->rootp->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[i] = table2[i];
#else
            check(false, "table restore in the vectors, but the build has no table access", cycle, 0);
#endif
        } else if (e.kind == 'C') {
#ifdef TWIDDLE_ACCESS
            for (int i = 0; i < 512; i++)
                top->rootp->fft2048__DOT__twiddle1__DOT__rom__DOT__g_code__DOT__words[i] = table1[i];
            for (int i = 0; i < 128; i++)
                top->rootp->fft2048__DOT__twiddle2__DOT__rom__DOT__g_code__DOT__words[i] = table2[i];
#else
            check(false, "table restore in the vectors, but the build has no table access", cycle, 0);
#endif
        } else if (e.kind == 'S') {
            check(!slot_pending, "slot upset before the one before it was applied", cycle, segment_words);
            slot_event = e;
            slot_pending = true;
            if (e.when == 0)
                slot_apply();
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
        }
    }
    check(expect_at == expects.size(), "expected entries left over", cycle, segment_words);

    delete top;
    std::printf("%ld cycles, %ld words at full scale, %ld marked words, %ld parity-marked frames, %ld spoiled runs\n",
                cycle, saturated, marked_words, parity_frames, spoiled_runs);
    std::printf("%ld twiddle errors, %ld of %ld frames in their windows marked\n", twiddle_errors, twiddle_marked,
                twiddle_frames);
    if (slot_upsets > 0)
        std::printf("%ld slot upsets, %ld frames after them, %ld differing from the model, %ld marked\n", slot_upsets,
                    slot_frames, slot_differ, slot_marked);
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
