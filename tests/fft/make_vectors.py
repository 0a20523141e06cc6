#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fft_reference as ref  # noqa: E402

FULL = 1 << 17
INJECT_READ = 1024 + 16             # accepted words from a stage 1 write to its read, with margin
TABLE_WORDS = {1: 512, 2: 128}      # twiddle units with coded tables
SLOT_BITS = {1: 23, 2: 19}          # scrub slot copies {job, rebuild, address, mirror, quiet}


def twiddle_mask(unit, address, double):
    """A data bit for a single error. A double error flips two check bits, so
    that the word still multiplies with its true value and only the mark shows."""
    if double:
        return (1 << (34 + address % 3)) | (1 << (37 + address % 4))
    return 1 << ((7 * address + unit) % 34)


def samples(kind, rng):
    n = np.arange(ref.POINTS)
    if kind == "impulse0":
        x = np.zeros(ref.POINTS, dtype=np.int64)
        x[0] = FULL - 1
    elif kind == "impulse":
        x = np.zeros(ref.POINTS, dtype=np.int64)
        x[rng.integers(ref.POINTS)] = -FULL
    elif kind == "tone":
        k = rng.integers(1, 1024)
        x = np.round((FULL - 1) * np.cos(2 * np.pi * k * n / ref.POINTS + rng.uniform(0, 2 * np.pi)))
    elif kind == "tones":
        k = rng.integers(1, 1024, size=3)
        x = sum(np.round(40000 * np.cos(2 * np.pi * kk * n / ref.POINTS + rng.uniform(0, 6.3))) for kk in k)
    elif kind == "full":
        x = rng.integers(-FULL, FULL, size=ref.POINTS)
    elif kind == "small":
        x = rng.integers(-50, 51, size=ref.POINTS)
    elif kind == "dc":
        x = np.full(ref.POINTS, FULL - 1)
    elif kind == "negative_dc":
        x = np.full(ref.POINTS, -FULL)
    elif kind == "nyquist":
        x = np.where(n % 2 == 0, FULL - 1, -FULL)
    elif kind == "extreme":
        x = rng.choice([-FULL, FULL - 1], size=ref.POINTS)
    elif kind == "zero":
        x = np.zeros(ref.POINTS, dtype=np.int64)
    else:
        raise ValueError(kind)
    return np.clip(np.asarray(x, dtype=np.int64), -FULL, FULL - 1)


def gap(style, rng):
    if style == "none":
        return 0
    if style == "alternate":
        return 1
    if rng.random() < 0.002:
        return int(rng.integers(100, 400))
    if rng.random() < 0.7:
        return 0
    return int(rng.integers(1, 9))


class Writer:
    def __init__(self, stimulus, expected):
        self.stimulus = stimulus
        self.expected = expected
        self.outputs = 0
        self.frames = 0
        self.injections = 0

    def segment(self, rng, frames, style, junk=0, tail=None, idle=0, stale=0):
        """frames: list of dicts with kind, shift, and optional corrupt, tap, inject lists.

        A segment ends after a partial frame of tail words, or after its last
        whole frame followed by idle cycles. The frames whose output is complete
        by then must come out whole, the next one may come out in part."""
        for _ in range(junk):
            self.stimulus.write(f"W {gap(style, rng)} 0 {int(rng.integers(-FULL, FULL))} 0 0 0 0x7FF\n")
        words = []
        for f, frame in enumerate(frames):
            x = samples(frame["kind"], rng)
            length = frame.get("length", ref.POINTS)
            if f == len(frames) - 1 and tail is not None:
                length = tail
            change = int(rng.integers(1, ref.POINTS))
            for p in range(length):
                shift = frame["shift"] if p < change else int(rng.integers(0, 0x800))
                corrupt = int(p in frame.get("corrupt", ()))
                tap = int(p in frame.get("tap", ()))
                inject = dict(frame.get("inject", ())).get(p, 0)
                for at, unit, address, double in frame.get("twiddle", ()):
                    if at == p:
                        assert 0 <= address < TABLE_WORDS[unit]
                        words.append(("T", unit, address, twiddle_mask(unit, address, double)))
                for at, unit, target, bit, when in list(frame.get("upset", ())) + list(frame.get("slot", ())):
                    if at == p:
                        assert bit < (41 if target in ("code", "mirror") else SLOT_BITS[unit])
                        words.append(("U", unit, target, bit, when))
                words.append((gap(style, rng), int(p == 0), int(x[p]), corrupt, tap, inject, shift))
            frame["samples"] = x
            frame["start"] = len(words) - length
        total = len(words)
        for w in words:
            if w[0] == "T":
                self.stimulus.write(f"T {w[1]} {w[2]} 0x{w[3]:011X}\n")
                continue
            if w[0] == "U":
                self.stimulus.write(f"U {w[1]} {w[2]} {w[3]} {w[4]}\n")
                continue
            g, fs, data, corrupt, tap, inject, shift = w
            if inject == 2 and g == 0:
                g = 1
            self.stimulus.write(f"W {g} {fs} {data} {corrupt} {tap} {inject} 0x{shift:03X}\n")
        if idle:
            self.stimulus.write(f"I {idle}\n")

        whole = len(frames) if tail is None else len(frames) - 1
        complete = whole - 1 if (tail is not None or idle >= 100) else whole - 2

        # A flipped word left unread by a reset is read early in the next segment,
        # while the first frame's lower half is in stage 1, and marks no frame.
        parity = stale
        required = 0

        # A twiddle error is counted once. A double error marks the frames that
        # read the word before its rebuild, which may reach back into the frame
        # still leaving the twiddle unit and on into the next one.
        doubles = 0
        maybe = set()
        for f, frame in enumerate(frames):
            for _, _, _, double in frame.get("twiddle", ()):
                parity += 1
                if double:
                    assert style == "none" and 0 < f < complete - 1
                    doubles += 1
                    maybe |= {f - 1, f, f + 1}

        # A slot copy upset is outvoted. An upset code word is written with its
        # error, which the next read of the word finds and corrects. An error in
        # the mirror of a waiting rebuild is corrected on the way into the
        # rebuilt word and found again at the mirror's next read.
        for frame in frames:
            for _, _, target, _, when in frame.get("upset", ()):
                if (target == "code" and when == "write") or target == "mirror":
                    parity += 1

        # A slot upset of the slot vector set is judged from the outside only:
        # the frames from the one before it to the second after it must equal
        # the model or carry the mark, every later frame must be clean, and it
        # may count up to two table events.
        slot = set()
        slack = 0
        for f, frame in enumerate(frames):
            if frame.get("slot"):
                assert style == "none" and 0 < f < complete - 3
                slot |= {f - 1, f, f + 1, f + 2}
                slack += 2 * len(frame["slot"])

        # A frame cut short spoils the output of the frame before it, which comes
        # out as one run of words up to the next frame start, and marks the next one.
        for f, frame in enumerate(frames[:whole]):
            if frame.get("length", ref.POINTS) < ref.POINTS:
                continue
            if f + 1 < len(frames) and frames[f + 1].get("length", ref.POINTS) < ref.POINTS:
                self.expected.write("B\n")
                continue
            re, im = ref.fft2048(frame["samples"], frame["shift"])
            mode = 0
            for p, _ in frame.get("inject", ()):
                assert frame["start"] + p + INJECT_READ <= total and f < complete
                parity += 1
                mode = 2
            if f in maybe:
                assert mode == 0
                mode = 3
            if f in slot:
                assert mode in (0, 3)
                mode = 4
            if frame.get("corrupt") or (f > 0 and frames[f - 1].get("length", ref.POINTS) < ref.POINTS):
                mode = 1
            tap = int(bool(frame.get("tap")))
            for b, r, i in ref.kept_bins(re, im):
                self.expected.write(f"O {int(b == 0)} {b} {r} {i} {mode} {tap}\n")
            self.outputs += 1024
            if f < complete:
                required += 1024
        self.expected.write(f"X {required} {parity} {doubles} {slack}\n")
        self.frames += len(frames)
        self.injections += parity


def slot_vectors(writer, rng):
    """Upsets of the scrub slot of the B = 2,048 unit (1) and the B = 512
    unit (2), one case per segment at full rate. The first case of each
    unit comes before any of its table words has been repaired, so the slot
    holds its state from configuration. The tables are put back between
    cases (C), so that a word left wrong by one case does not spoil the next.
    Each case names a register and the moment of the upset, and the bit is
    placed in one copy of the slot's control (a, b, c) or in its code word.
    Control bits from the low end are quiet 0..2, mirror, address, rebuild
    and job."""
    def control(unit, register, index=0):
        k = 9 if unit == 1 else 7
        return {"job": 2 * k + 4, "job_rebuild": 2 * k + 3, "job_addr": k + 3 + index,
                "job_mirror": 3 + index}[register]

    cases = [
        (None, (1, "a", control(1, "job"), "now")),
        (None, (2, "b", control(2, "job"), "now")),
        ("double", (1, "c", control(1, "job_addr", 3), "rebuild")),
        ("double", (1, "a", control(1, "job_mirror", 4), "rebuild")),
        ("double", (1, "code", 20, "rebuild")),
        ("single", (1, "code", 20, "write")),
        ("single", (1, "b", control(1, "job_addr", 1), "write")),
        ("single", (1, "a", control(1, "job_rebuild"), "write")),
        ("single", (2, "code", 3, "write")),
    ]
    for number, (table_error, (unit, target, bit, when)) in enumerate(cases):
        if number:
            writer.stimulus.write("R 2\nC\n")
        frames = [{"kind": str(rng.choice(["full", "tone", "tones"])), "shift": 0x7FF} for _ in range(9)]
        at = 100 if unit == 1 else 900
        if table_error == "double":
            frames[2]["twiddle"] = [(400, unit, 300 if unit == 1 else 17, True)]
            at = 401
        elif table_error == "single":
            frames[2]["twiddle"] = [(400, unit, 5, False)]
            at = 401
        frames[2]["slot"] = [(at, unit, target, bit, when)]
        writer.segment(rng, frames, "none", idle=150)
    writer.stimulus.write("E\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=2048)
    parser.add_argument("--out", default="build/fft")
    parser.add_argument("--no-twiddle", action="store_true",
                        help="leave out the twiddle table errors, for a netlist without the table memories")
    parser.add_argument("--slot", action="store_true",
                        help="upsets of the twiddle scrub slot instead, from the slot's state after configuration")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as stimulus, \
            open(os.path.join(args.out, "expected.txt"), "w") as expected:
        writer = Writer(stimulus, expected)
        if args.slot:
            slot_vectors(writer, rng)
            print(f"{writer.frames} frames, {writer.outputs} expected words, {writer.injections} table errors")
            return

        # Default shift, every kind of input, marks and parity injections, random gaps
        frames = [
            {"kind": "impulse0", "shift": 0x7FF},
            {"kind": "impulse", "shift": 0x7FF},
            {"kind": "tone", "shift": 0x7FF},
            {"kind": "full", "shift": 0x7FF, "inject": [(0, 1)]},
            {"kind": "small", "shift": 0x7FF, "twiddle": [] if args.no_twiddle else [(300, 1, 511, False)]},
            {"kind": "dc", "shift": 0x7FF, "corrupt": [int(rng.integers(2048))]},
            {"kind": "tones", "shift": 0x7FF, "tap": [2047]},
            {"kind": "extreme", "shift": 0x7FF, "inject": [(2047, 2)]},
            {"kind": "nyquist", "shift": 0x7FF, "corrupt": [0], "tap": [0]},
            {"kind": "full", "shift": 0x7FF, "inject": [(1023, 1)]},
            {"kind": "negative_dc", "shift": 0x7FF},
            {"kind": "full", "shift": 0x7FF, "inject": [(1024, 1)], "corrupt": [1500]},
            {"kind": "full", "shift": 0x7FF},
            {"kind": "zero", "shift": 0x7FF, "inject": [(600, 1)]},
        ]
        writer.segment(rng, frames, "random", tail=700)
        stimulus.write("R 3\n")

        # Stages without shift: saturation, and shifts that change from frame to frame
        frames = [
            {"kind": "full", "shift": 0x000},
            {"kind": "tone", "shift": 0x000},
            {"kind": "small", "shift": 0x000},
            {"kind": "dc", "shift": 0x7F0, "inject": [(int(rng.integers(2048)), 1)]},
            {"kind": "extreme", "shift": 0x555},
            {"kind": "full", "shift": 0x00F},
            {"kind": "tones", "shift": 0x3FF},
            {"kind": "impulse", "shift": 0x000},
            {"kind": "nyquist", "shift": 0x2AA},
        ]
        for _ in range(6):
            frames.append({"kind": str(rng.choice(["full", "tone", "tones", "small", "extreme"])),
                           "shift": int(rng.integers(0, 0x800))})
        frames.append({"kind": "full", "shift": 0x7FF})
        writer.segment(rng, frames, "random", junk=37, tail=1200, stale=1)
        stimulus.write("R 1\n")

        # Full rate, then every other cycle
        frames = [{"kind": str(rng.choice(["full", "tone", "small"])), "shift": 0x7FF} for _ in range(4)]
        frames[1]["inject"] = [(int(rng.integers(2048)), 1)]
        frames.append({"kind": "full", "shift": 0x7FF})
        writer.segment(rng, frames, "none", idle=150)
        frames = [{"kind": "full", "shift": int(rng.integers(0, 0x800))} for _ in range(3)]
        frames.append({"kind": "zero", "shift": 0x7FF})
        stimulus.write("R 2\n")
        writer.segment(rng, frames, "alternate", idle=400)
        stimulus.write("R 2\n")

        # Twiddle table errors at full rate: single errors, and double errors in
        # a word rebuilt from its mirror and in the two fixed words of each
        # table. The frames after each double error must be clean again.
        if not args.no_twiddle:
            frames = [{"kind": str(rng.choice(["full", "tone", "tones"])), "shift": 0x7FF} for _ in range(18)]
            frames[1]["twiddle"] = [(100, 1, 300, True)]
            frames[3]["twiddle"] = [(50, 1, 5, False), (1900, 2, 100, False)]
            frames[5]["twiddle"] = [(1500, 2, 64, True)]
            frames[9]["twiddle"] = [(700, 1, 0, True)]
            frames[11]["twiddle"] = [(2047, 2, 127, False)]
            frames[13]["twiddle"] = [(10, 2, 17, True)]
            frames[15]["twiddle"] = [(1200, 1, 256, True)]
            writer.segment(rng, frames, "none", idle=150)
            stimulus.write("R 2\n")

            # Scrub slot upsets at full rate: the job bit of an idle slot, the
            # address, mirror and rebuild bits while a repair waits, and the
            # slot's code word while a corrected, rebuilt or fixed word waits for
            # its write, and a data bit of the mirror that a rebuild waits for.
            # Bits of the copies from the low end are quiet 0..2,
            # mirror, address, rebuild and job.
            frames = [{"kind": str(rng.choice(["full", "tone", "tones"])), "shift": 0x7FF} for _ in range(14)]
            frames[1]["upset"] = [(200, 1, "a", 22, "now"), (1200, 2, "b", 18, "now"), (1300, 2, "c", 1, "now")]
            frames[2]["upset"] = [(400, 2, "code", 5, "now")]
            frames[3]["twiddle"] = [(300, 1, 0, False)]
            frames[3]["upset"] = [(301, 1, "code", 20, "write")]
            frames[5]["twiddle"] = [(300, 1, 0, False), (900, 2, 0, False)]
            frames[5]["upset"] = [(301, 1, "c", 12, "write"), (901, 2, "a", 10, "write"), (902, 2, "code", 38, "write")]
            frames[7]["twiddle"] = [(100, 1, 300, True)]
            frames[7]["upset"] = [(101, 1, "a", 3, "rebuild"), (102, 1, "b", 21, "rebuild"), (103, 1, "c", 20, "rebuild")]
            frames[9]["twiddle"] = [(100, 1, 300, True)]
            frames[9]["upset"] = [(101, 1, "mirror", 23, "rebuild"), (102, 1, "code", 7, "write")]
            frames[11]["twiddle"] = [(600, 2, 0, True)]
            frames[11]["upset"] = [(601, 2, "code", 30, "write")]
            writer.segment(rng, frames, "none", idle=150)
            stimulus.write("R 2\n")

        # A frame cut short upstream
        frames = [{"kind": "full", "shift": 0x7FF} for _ in range(6)]
        frames[2]["length"] = 1500
        frames[3]["tap"] = [5]
        writer.segment(rng, frames, "random", idle=150)
        stimulus.write("E\n")
    print(f"{writer.frames} frames, {writer.outputs} expected words, {writer.injections} parity and twiddle injections")


if __name__ == "__main__":
    main()
