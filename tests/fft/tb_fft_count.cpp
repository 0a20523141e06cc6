#include <cstdint>
#include <cstdio>
#include <random>
#include <string>
#include <vector>

#include "Vfft2048.h"
#include "Vfft2048___024root.h"
#include "verilated.h"

static const long FRAME = 2048;
static const long WINDOW = 4;                // extra advances of the mark window over two passes
static const long LAG = 80;                  // valid words held between the input port and a stage
static const long SLACK = 8;                 // advances from a flip to the end of its repair
static const int SEGMENT_FRAMES = 6;         // frames from one flip to the next
static const int LEAD_FRAMES = 6;            // frames before the first flip and after the last

struct Flip {
    int stage, bit;
    bool read;                               // rd_count, else wr_count
    long position;                           // input word after which the bit is flipped
    long first, clean;                       // frames that may differ or carry the mark: first to clean - 1
    long due_first, due_last;                // frames that leave the stage surely inside the window
    int pulses, marked, differing;
    long words;                              // output words that differ from the reference
};

static long passed = 0, failed = 0;

static void check(bool ok, const char *what, long cycle) {
    if (ok) {
        passed++;
        return;
    }
    failed++;
    if (failed <= 20)
        std::printf("FAIL cycle %ld: %s\n", cycle, what);
}

template <typename T> static void toggle(T &value, int bit) { value = value ^ static_cast<T>(1u << bit); }

static void flip_count(Vfft2048 *top, const Flip &f) {
    auto *root = top->rootp;
    switch (f.stage * 2 + f.read) {
    case 2: toggle(root->fft2048__DOT__stage1__DOT__delay__DOT__g_ram__DOT__wr_count, f.bit); break;
    case 3: toggle(root->fft2048__DOT__stage1__DOT__delay__DOT__g_ram__DOT__rd_count, f.bit); break;
    case 4: toggle(root->fft2048__DOT__stage2__DOT__delay__DOT__g_ram__DOT__wr_count, f.bit); break;
    case 5: toggle(root->fft2048__DOT__stage2__DOT__delay__DOT__g_ram__DOT__rd_count, f.bit); break;
    case 6: toggle(root->fft2048__DOT__stage3__DOT__delay__DOT__g_ram__DOT__wr_count, f.bit); break;
    case 7: toggle(root->fft2048__DOT__stage3__DOT__delay__DOT__g_ram__DOT__rd_count, f.bit); break;
    case 8: toggle(root->fft2048__DOT__stage4__DOT__delay__DOT__g_ram__DOT__wr_count, f.bit); break;
    case 9: toggle(root->fft2048__DOT__stage4__DOT__delay__DOT__g_ram__DOT__rd_count, f.bit); break;
    case 10: toggle(root->fft2048__DOT__stage5__DOT__delay__DOT__g_ram__DOT__wr_count, f.bit); break;
    default: toggle(root->fft2048__DOT__stage5__DOT__delay__DOT__g_ram__DOT__rd_count, f.bit); break;
    }
}

int main(int argc, char **argv) {
    VerilatedContext context;
    context.commandArgs(argc, argv);
    // A delay line that stops the run on a read and write of one address is counted as a
    // failure here, so that the other flips still run.
    context.fatalOnError(false);

    Vfft2048 *dut = new Vfft2048{&context, "dut"};
    Vfft2048 *ref = new Vfft2048{&context, "ref"};
    Vfft2048 *both[2] = {dut, ref};
    std::mt19937 noise(2048);

    // FLIP PLAN
    // Write and read count of every EBR line, low, middle and high bit, each in a
    // segment of its own. The flips land near the frame boundaries of the stage, at
    // 1 - 2L, -L, -1, 0, L and at random, counted from the boundary.
    std::vector<Flip> flips;
    int segment = 0;
    for (int stage = 1; stage <= 5; stage++) {
        int log = 11 - stage;
        int depth = 1 << log;
        for (int read = 0; read < 2; read++) {
            for (int bit : {0, log / 2, log - 1}) {
                Flip f{};
                f.stage = stage;
                f.bit = bit;
                f.read = read;
                const long offsets[] = {1 - 2 * depth, -depth, -1, 0, depth, (long)(noise() % FRAME)};
                long frame = LEAD_FRAMES + (long)segment * SEGMENT_FRAMES;
                long place = (FRAME - depth + offsets[segment % 6] + FRAME) % FRAME;
                f.position = frame * FRAME + place;

                // Input word a reaches stage s as index a - 2,048 + 2L of the frame before it, and
                // the stage sends the frame at its input from index L on and the one before below L.
                // The window starts at the flip and lasts 2L + 4 advances of the stage.
                auto sent = [&](long advance) { return (advance + depth) / FRAME - 1; };
                f.first = sent(f.position - LAG);
                f.clean = sent(f.position + SLACK + 2 * depth + WINDOW) + 1;
                f.due_first = sent(f.position + SLACK);
                f.due_last = sent(f.position - LAG + 2 * depth + WINDOW);
                flips.push_back(f);
                segment++;
            }
        }
    }
    long frames = LEAD_FRAMES + (long)segment * SEGMENT_FRAMES + LEAD_FRAMES;

    long cycle = 0;
    auto edge = [&]() {
        for (Vfft2048 *top : both) {
            top->clk = 1;
            top->eval();
        }
        cycle++;
    };
    auto fall = [&]() {
        for (Vfft2048 *top : both) {
            top->clk = 0;
            top->eval();
        }
    };
    auto drive = [&](bool valid, bool start, int data) {
        int junk = noise();
        for (Vfft2048 *top : both) {
            top->in_valid = valid;
            top->in_frame_start = valid ? start : junk & 1;
            top->in_data = valid ? data & 0x3FFFF : junk >> 4 & 0x3FFFF;
            top->in_corrupt = valid ? 0 : junk >> 1 & 1;
            top->in_tap_change = valid ? 0 : junk >> 2 & 1;
            top->inject_parity = 0;
            top->shift = 0x7FF;
        }
    };

    for (Vfft2048 *top : both) {
        top->clk = 0;
        top->rst = 1;
    }
    drive(false, false, 0);
    for (int i = 0; i < 4; i++) {
        edge();
        fall();
    }
    for (Vfft2048 *top : both)
        top->rst = 0;
    fall();

    // OUTPUT FRAMES
    long frame_out = -1, frame_words = 0, quiet_frames = 0, quiet_differing = 0, quiet_marked = 0, stops = 0;
    bool frame_differs = false, frame_marked = false, last_marked = false;
    size_t next_flip = 0;
    char text[256];

    auto owner = [&](long frame) -> Flip * {
        for (Flip &f : flips)
            if (frame >= f.first && frame < f.clean)
                return &f;
        return nullptr;
    };

    auto close_frame = [&]() {
        if (frame_out < 0)
            return;
        std::snprintf(text, sizeof text, "output frame %ld has %ld words", frame_out, frame_words);
        check(frame_words == 1024, text, cycle);
        Flip *f = owner(frame_out);
        if (f) {
            std::snprintf(text, sizeof text,
                          "output frame %ld differs from the reference without a mark on its last word "
                          "(stage %d %s count bit %d flipped after input word %ld)",
                          frame_out, f->stage, f->read ? "read" : "write", f->bit, f->position);
            check(!frame_differs || last_marked, text, cycle);
            std::snprintf(text, sizeof text, "output frame %ld carries the mark on some word but not on its last",
                          frame_out);
            check(!frame_marked || last_marked, text, cycle);
            std::snprintf(text, sizeof text,
                          "output frame %ld leaves stage %d inside the window of its %s count flip, but is not marked",
                          frame_out, f->stage, f->read ? "read" : "write");
            check(frame_out < f->due_first || frame_out > f->due_last || last_marked, text, cycle);
            f->marked += frame_marked;
            f->differing += frame_differs;
        } else {
            std::snprintf(text, sizeof text, "output frame %ld, outside every flip window, %s%s", frame_out,
                          frame_differs ? "differs from the reference" : "equals the reference",
                          frame_marked ? " and is marked corrupt" : "");
            check(!frame_differs && !frame_marked, text, cycle);
            quiet_frames++;
            quiet_differing += frame_differs;
            quiet_marked += frame_marked;
        }
    };

    auto sample = [&]() {
        if (context.gotFinish()) {
            stops++;
            check(false, "a delay line stopped the simulation", cycle);
            context.gotFinish(false);
        }
        check(!ref->parity_error && !ref->out_corrupt, "parity error or mark at the reference", cycle);
        if (dut->parity_error) {
            Flip *f = next_flip > 0 ? &flips[next_flip - 1] : nullptr;
            if (f)
                f->pulses++;
            else
                check(false, "parity error before the first flip", cycle);
        }
        bool same = dut->out_valid == ref->out_valid && dut->out_frame_start == ref->out_frame_start &&
                    dut->out_tap_change == ref->out_tap_change;
        if (dut->out_valid)
            same = same && dut->out_bin == ref->out_bin;
        std::snprintf(text, sizeof text, "output framing differs from the reference (valid %d/%d, start %d/%d)",
                      dut->out_valid, ref->out_valid, dut->out_frame_start, ref->out_frame_start);
        check(same, text, cycle);
        if (!dut->out_valid)
            return;
        if (dut->out_frame_start) {
            close_frame();
            frame_out++;
            frame_words = 0;
            frame_differs = frame_marked = false;
        }
        frame_words++;
        bool differs = dut->out_re != ref->out_re || dut->out_im != ref->out_im;
        frame_differs = frame_differs || differs;
        if (differs && next_flip > 0)
            flips[next_flip - 1].words++;
        frame_marked = frame_marked || dut->out_corrupt;
        last_marked = dut->out_corrupt;
    };

    // INPUT STREAM
    // Odd segments run at full rate, even ones with random gaps of one to three cycles.
    long word = 0;
    for (long frame = 0; frame < frames; frame++) {
        bool gaps = (frame / SEGMENT_FRAMES) % 2 == 0;
        for (long position = 0; position < FRAME; position++, word++) {
            if (gaps && noise() % 4 == 0) {
                int idle = 1 + noise() % 3;
                for (int i = 0; i < idle; i++) {
                    drive(false, false, 0);
                    edge();
                    sample();
                    fall();
                }
            }
            int data = (int)(noise() % (1u << 18)) - (1 << 17);
            drive(true, position == 0, data);
            edge();
            sample();
            fall();
            if (next_flip < flips.size() && flips[next_flip].position == word) {
                flip_count(dut, flips[next_flip]);
                dut->eval();
                next_flip++;

                // Every fifth flip meets a pause of the input, so its check runs while the lines stand still.
                if (next_flip % 5 == 0) {
                    for (int i = 0; i < 300; i++) {
                        drive(false, false, 0);
                        edge();
                        sample();
                        fall();
                    }
                }
            }
        }
    }
    drive(false, false, 0);
    for (int i = 0; i < 200; i++) {
        edge();
        sample();
        fall();
    }

    // FLIP RESULTS
    int most_marked = 0;
    long pulses = 0, marked = 0, differing = 0, words = 0;
    for (const Flip &f : flips) {
        std::snprintf(text, sizeof text, "stage %d %s count bit %d: %d parity error pulses, expected 1", f.stage,
                      f.read ? "read" : "write", f.bit, f.pulses);
        check(f.pulses == 1, text, cycle);
        std::snprintf(text, sizeof text, "stage %d %s count bit %d: %d frames marked, at most 3", f.stage,
                      f.read ? "read" : "write", f.bit, f.marked);
        check(f.marked <= 3, text, cycle);
        pulses += f.pulses;
        marked += f.marked;
        differing += f.differing;
        words += f.words;
        most_marked = f.marked > most_marked ? f.marked : most_marked;
        std::printf("stage %d %s count bit %d after input word %ld: %d pulses, %ld words in %d frames differ, "
                    "%d frames marked, frames %ld to %ld may differ\n", f.stage, f.read ? "read" : "write", f.bit,
                    f.position, f.pulses, f.words, f.differing, f.marked, f.first, f.clean - 1);
    }
    check(next_flip == flips.size(), "flips left unapplied", cycle);
    check(frame_out >= frames - 2, "output stopped before the last frames", cycle);

    delete dut;
    delete ref;
    std::printf("%ld cycles, %zu count flips in stages 1 to 5, %ld parity error pulses\n", cycle, flips.size(),
                pulses);
    std::printf("%ld words in %ld frames of the flip windows differ from the reference, %ld frames marked, "
                "at most %d after one flip\n", words, differing, marked, most_marked);
    std::printf("%ld frames outside the windows, %ld of them differ from the reference, %ld marked, "
                "%ld delay-line stops\n", quiet_frames, quiet_differing, quiet_marked, stops);
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
