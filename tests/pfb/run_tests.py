import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reference as ref  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FRAME = 2048


# STIMULUS
class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycles = []
        self.adc_index = 0
        self.adc_gap = 0

    def idle(self, count, **fields):
        for _ in range(count):
            self.cycles.append(ref.Cycle(**fields))

    def reset(self, count=16):
        self.idle(count, rst=1)

    def hold(self, count):
        self.idle(count, hold=1)

    def sample(self, full_scale=False):
        if full_scale:
            return self.rng.choice((0x7FF, 0x800, 0x801, 0x7FE))
        return self.rng.randrange(4096)

    def stream(self, samples, gap=0.0, full_scale=0.0):
        """Append cycles until `samples` samples have been offered."""
        offered = 0
        while offered < samples:
            if gap and self.rng.random() < gap:
                self.cycles.append(ref.Cycle())
                continue
            wide = self.rng.random() < full_scale
            self.cycles.append(ref.Cycle(valid=1, h=self.sample(wide), v=self.sample(wide),
                                         index=self.adc_index, gap=self.adc_gap))
            self.adc_index = (self.adc_index + 1) & 2047
            self.adc_gap = 0
            offered += 1

    def lose(self, count):
        """The next `count` ADC words never reach the front end, and the next
        word carries the gap bit, as the capture writes it."""
        self.adc_index = (self.adc_index + count) & 2047
        self.adc_gap = 1

    def repeat(self):
        """The last sample arrives a second time with its own index."""
        last = [c for c in self.cycles if c.valid][-1]
        self.cycles.append(ref.Cycle(valid=1, h=last.h, v=last.v, index=last.index, gap=0))

    def restart(self):
        """The capture starts again, as after an adc reset alone."""
        self.adc_index = 0
        self.adc_gap = 1

    def request(self, cycle, channel, address, data, fault=False, mask=0):
        self.cycles[cycle].request = {"channel": channel, "address": address, "data": data,
                                      "fault": fault, "mask": mask}

    def write(self, path):
        with open(path, "w") as out:
            for c in self.cycles:
                r = c.request
                fields = [c.rst, c.hold, c.valid, c.h, c.v, c.index, c.gap, c.active, c.parity, c.snapshot,
                          c.flip]
                if r is None:
                    fields += [0, 0, 0, 0, 0, 0]
                else:
                    fields += [1, r["channel"], r["address"], r["data"], int(r["fault"]), r["mask"]]
                out.write(" ".join("%x" % f for f in fields) + "\n")


def read_schedule(cycles):
    """Port A read address of every cycle, as the reference computes it."""
    return ref.read_addresses(cycles)


def visits(schedule, address, after):
    """Cycles after `after` at which either port reads `address`."""
    return [t for t in range(after + 1, len(schedule))
            if schedule[t] == address or 2047 - schedule[t] == address]


def random_word(rng):
    return rng.getrandbits(64)


# RUNNING
class Bench:
    def __init__(self, out, rtl):
        self.out = out
        os.makedirs(out, exist_ok=True)
        sources = [os.path.join(rtl, f) for f in sorted(os.listdir(rtl)) if f.endswith(".v")]
        sources += [os.path.join(ROOT, "rtl/common/secded_enc.v"), os.path.join(ROOT, "rtl/common/secded_dec.v"),
                    os.path.join(ROOT, "rtl/ctrl/tmr_copy.v"), os.path.join(ROOT, "rtl/ctrl/tmr_group.v"),
                    os.path.join(ROOT, "tests/pfb/tb_pfb_frontend.v")]
        objects = os.path.join(out, "obj")
        with open(os.path.join(out, "build.log"), "w") as build_log:
            subprocess.run(["verilator", "--binary", "--timing", "-O2", "-j", "3", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--top-module", "tb_pfb_frontend", "-Mdir", objects, "-o", "tb"]
                           + sources, check=True, stdout=build_log, stderr=subprocess.STDOUT)
        self.binary = os.path.join(objects, "tb")
        self.use_taps(os.path.join(out, "taps_random.hex"))

    def use_taps(self, path):
        self.taps_file = path
        self.taps = load_taps(path)

    def run(self, name, stimulus):
        stim_path = os.path.join(self.out, name + ".stim")
        log_path = os.path.join(self.out, name + ".log")
        stimulus.write(stim_path)
        result = subprocess.run([self.binary, "+stimulus=" + stim_path, "+log=" + log_path,
                                 "+taps=" + self.taps_file], capture_output=True, text=True)
        errors = [line for line in result.stdout.splitlines() if "ERROR" in line]
        if result.returncode != 0:
            errors.append("simulator exit %d" % result.returncode)
        return parse_log(log_path), errors


def load_taps(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    if len(words) != 2048:
        raise SystemExit("%s: %d words, expected 2048" % (path, len(words)))
    return [list(words), list(words)]


def parse_log(path):
    log = {"accepts": [], "outputs": {}, "corrected": [], "uncorrectable": [], "parity": [],
           "ram": {}, "end": None, "bad": [], "writes": [], "tmr": []}
    with open(path) as f:
        for line in f:
            parts = line.split()
            kind = parts[0]
            if kind == "A":
                log["accepts"].append(int(parts[1]))
            elif kind == "O":
                t, fs, h, v, corrupt, change = map(int, parts[1:7])
                log["outputs"][t] = (fs, h, v, corrupt, change)
            elif kind == "C":
                log["corrected"].append(tuple(map(int, parts[1:4])))
            elif kind == "U":
                log["uncorrectable"].append(tuple(map(int, parts[1:4])))
            elif kind == "P":
                log["parity"].append(int(parts[1]))
            elif kind == "T":
                log["tmr"].append(int(parts[1]))
            elif kind == "M":
                t, ch, address = map(int, parts[1:4])
                log["ram"].setdefault(t, [[None] * 2048, [None] * 2048])[ch][address] = int(parts[4], 16)
            elif kind == "W":
                log["writes"].append(tuple(map(int, parts[1:5])))
            elif kind == "E":
                log["end"] = int(parts[1])
            else:
                log["bad"].append(line.strip())
    return log


def clean(word):
    data, corrected, _ = ref.secded_decode(word)
    return ref.secded_encode(data) if corrected else word


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def compare_common(check, log, errors, model, stimulus):
    check.expect(not errors, "assertions: %s" % errors[:3])
    check.expect(not log["bad"], "log: %s" % log["bad"][:3])
    flips = [t for t, c in enumerate(stimulus.cycles) if c.flip]
    check.expect(bool(log["tmr"]) == bool(flips), "tmr_corrected pulses %s with %d register flips"
                 % (log["tmr"][:3], len(flips)))
    check.expect(log["end"] == len(stimulus.cycles), "simulation ended early")
    expected, got = model["outputs"], log["outputs"]
    check.expect(len(expected) > 0, "no output expected, test is empty")
    missing = sorted(set(expected) - set(got))
    extra = sorted(set(got) - set(expected))
    check.expect(not missing, "%d output words missing, first at cycle %s" % (len(missing), missing[:1]))
    check.expect(not extra, "%d unexpected output words, first at cycle %s" % (len(extra), extra[:1]))
    wrong = [t for t in sorted(expected) if t in got and got[t] != expected[t]]
    if wrong:
        t = wrong[0]
        check.expect(False, "%d words differ, first at cycle %d: got %s expected %s"
                     % (len(wrong), t, got[t], expected[t]))
    performed = set(log["writes"])
    lost = [w for w in model["writes"] if w not in performed]
    check.expect(not lost, "%d upload or fault writes not performed when expected, first %s"
                 % (len(lost), lost[:1]))
    extra = [w for w in log["writes"] if w not in set(model["writes"]) and w[3]]
    check.expect(not extra, "unexpected upload writes %s" % extra[:3])
    final = max(log["ram"]) if log["ram"] else None
    check.expect(final is not None, "no tap RAM dump")
    if final is not None:
        for ch in range(2):
            bad = [a for a in range(2048) if log["ram"][final][ch][a] != clean(model["ram"][ch][a])]
            check.expect(not bad, "channel %d tap RAM differs at end, words %s" % (ch, bad[:5]))


# TESTS
def test_stream(bench):
    """Random samples with gaps, full-scale bursts, a reset in mid-traffic
    and a sample and an upload in the first cycle after it."""
    s = Stimulus(1)
    s.reset()
    s.stream(9 * FRAME + 700, gap=0.2, full_scale=0.05)
    s.request(len(s.cycles) - 300, 0, 700, random_word(s.rng))
    s.reset(5)
    s.stream(9 * FRAME, gap=0.1, full_scale=0.05)
    first_after = len(s.cycles) - 9 * FRAME - 1000
    for t in range(len(s.cycles)):
        if t > 0 and s.cycles[t - 1].rst and not s.cycles[t].rst:
            first_after = t
    s.cycles[first_after].valid = 1
    s.request(first_after, 1, 3, random_word(s.rng))
    s.idle(40)
    log, errors = bench.run("stream", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("stream with gaps and a reset")
    compare_common(check, log, errors, model, s)
    check.expect(len(log["accepts"]) == 2 and log["accepts"][1] == first_after,
                 "upload in the first cycle after reset not accepted there: %s" % log["accepts"])
    check.expect(first_after + ref.OUT_STAGE in log["outputs"]
                 and log["outputs"][first_after + ref.OUT_STAGE][0] == 1,
                 "sample in the first cycle after reset does not give the frame start")
    saturated = sum(1 for v in log["outputs"].values() if abs(v[1]) >= 131071 or abs(v[2]) >= 131071)
    check.expect(saturated > 0, "no saturated output, saturation not covered")
    corrupt_frames = sum(1 for v in log["outputs"].values() if v[3])
    check.expect(corrupt_frames == 14, "%d corrupt frames, expected 7 after each reset" % corrupt_frames)
    return check


def test_latency(bench):
    s = Stimulus(2)
    s.reset()
    s.stream(100)
    s.idle(40)
    log, errors = bench.run("latency", s)
    check = Check("latency from in_valid to out_valid")
    accepted = [t for t, c in enumerate(s.cycles) if c.valid and not c.rst]
    got = sorted(log["outputs"])
    check.expect(len(got) == 100 and all(o - a == ref.OUT_STAGE for a, o in zip(accepted, got)),
                 "latency is not %d cycles" % ref.OUT_STAGE)
    return check


def test_single_upset(bench):
    """Single-bit upsets in both channels, in data, Hamming and parity bits."""
    s = Stimulus(3)
    s.reset()
    s.stream(9 * FRAME)
    upsets = [(0, 37, 5), (1, 1500, 64), (0, 2000, 71), (1, 12, 70), (0, 1024, 0)]
    start = 16 + 2 * FRAME
    for i, (ch, address, bit) in enumerate(upsets):
        good = bench.taps[ch][address]
        data = good & ((1 << 64) - 1)
        s.request(start + i * 1500, ch, address, data, fault=True, mask=1 << bit)
    # Word 600 of both channels, found by the same read, so both channels
    # queue a scrub in one cycle and the V pulse is owed.
    for ch, bit in ((0, 9), (1, 50)):
        s.request(start + 7 * 1500 + 2 * ch, ch, 600, bench.taps[ch][600] & ((1 << 64) - 1),
                  fault=True, mask=1 << bit)
        upsets.append((ch, 600, bit))
    s.idle(40)
    log, errors = bench.run("single_upset", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("single-bit upsets corrected and scrubbed")
    compare_common(check, log, errors, model, s)
    for ch, address, bit in upsets:
        count = sum(1 for _, c, a in log["corrected"] if (c, a) == (ch, address))
        check.expect(count == 1, "word %d of channel %d: %d tap_corrected pulses, expected 1"
                     % (address, ch, count))
        final = max(log["ram"])
        check.expect(log["ram"][final][ch][address] == bench.taps[ch][address],
                     "word %d of channel %d not scrubbed" % (address, ch))
    check.expect(len(log["corrected"]) == len(upsets), "%d tap_corrected pulses" % len(log["corrected"]))
    pair = [t for t, c, a in log["corrected"] if a == 600]
    check.expect(len(pair) == 2 and pair[1] == pair[0] + 1,
                 "word 600 of both channels reported at cycles %s, expected consecutive" % pair)
    check.expect(not any(v[3] for t, v in log["outputs"].items() if t > 16 + 7 * FRAME + 40),
                 "a single-bit upset marked a frame corrupt")
    return check


def test_double_error(bench):
    """Double-bit errors in two words of each channel mark frames and report
    each word once, a reload clears them."""
    s = Stimulus(4)
    s.reset()
    s.stream(14 * FRAME)
    rng = s.rng
    start = 16 + 7 * FRAME + 100
    s.request(start, 0, 300, bench.taps[0][300] & ((1 << 64) - 1), fault=True, mask=(1 << 3) | (1 << 40))
    s.request(start + 10, 1, 1900, bench.taps[1][1900] & ((1 << 64) - 1), fault=True, mask=(1 << 66) | (1 << 9))
    # a second word in each channel, in V the word that port B reads with 1900
    s.request(start + 20, 0, 1151, bench.taps[0][1151] & ((1 << 64) - 1), fault=True, mask=(1 << 12) | (1 << 50))
    s.request(start + 30, 1, 147, bench.taps[1][147] & ((1 << 64) - 1), fault=True, mask=(1 << 0) | (1 << 70))
    reload_data = random_word(rng)
    s.request(start + 2 * FRAME + 500, 0, 300, reload_data)
    s.request(start + 4 * FRAME, 0, 300, reload_data, fault=True, mask=(1 << 1) | (1 << 2))
    s.idle(40)
    log, errors = bench.run("double_error", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("double-bit errors marked and reported")
    compare_common(check, log, errors, model, s)
    reports = [(c, a) for _, c, a in log["uncorrectable"]]
    check.expect(reports.count((0, 300)) == 2, "word 300 of H reported %d times, expected 2 (before and after reload)"
                 % reports.count((0, 300)))
    for channel, address in ((1, 1900), (0, 1151), (1, 147)):
        check.expect(reports.count((channel, address)) == 1, "word %d of %s reported %d times, expected 1"
                     % (address, "HV"[channel], reports.count((channel, address))))
    check.expect(len(reports) == 5, "unexpected reports %s" % reports[:12])
    corrupt = sum(1 for v in log["outputs"].values() if v[3])
    check.expect(corrupt > 7, "double-bit errors marked no frame")
    return check


def test_scrub_meets_upload(bench):
    """A single-bit upset on a word with an upload to it pending; the old
    taps are never written back over the upload."""
    s = Stimulus(5)
    s.reset()
    s.stream(16 * FRAME)
    schedule = read_schedule(s.cycles)
    cases = []
    start = 16 + 7 * FRAME
    offsets = [-8, -3, -1, 0, 1, 2, 3, 4, 5, 9, 40]
    for i, offset in enumerate(offsets):
        ch = i % 2
        address = 50 + 60 * i if i % 3 else 2000 - 45 * i
        fault_at = start + i * 700
        good = bench.taps[ch][address] & ((1 << 64) - 1)
        s.request(fault_at, ch, address, good, fault=True, mask=1 << (i * 7 % 72))
        performed = visits(schedule, address, fault_at)[0]
        read_at = visits(schedule, address, performed)[0]
        upload_at = read_at + offset
        data = random_word(s.rng)
        s.request(upload_at, ch, address, data)
        cases.append((ch, address, data, upload_at, read_at))
    # Words 1023 and 1024 are read by both ports in consecutive cycles, so
    # an upload can be written one cycle after the read that finds the
    # upset, by the other port.
    for i, address in enumerate((1024, 1023)):
        ch = i
        boundary = [t for t in range(start + len(offsets) * 700 + 3 * i * FRAME, len(schedule)) if schedule[t] == 1024][0]
        fault_at = boundary - 3
        good = bench.taps[ch][address] & ((1 << 64) - 1)
        s.request(fault_at, ch, address, good, fault=True, mask=1 << (5 + 40 * i))
        read_at = visits(schedule, address, boundary)[0]
        upload_at = read_at - 2
        data = random_word(s.rng)
        s.request(upload_at, ch, address, data)
        cases.append((ch, address, data, upload_at, read_at))
    s.idle(40)
    log, errors = bench.run("scrub_meets_upload", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("R4 scrub and upload on one word")
    compare_common(check, log, errors, model, s)
    final = max(log["ram"])
    for ch, address, data, upload_at, read_at in cases:
        check.expect(log["ram"][final][ch][address] == ref.secded_encode(data),
                     "word %d of channel %d: upload %+d cycles from the read was overwritten"
                     % (address, ch, upload_at - read_at))
    return check


def test_upload_marks(bench):
    """Uploads in mid-run with and without upload_active: tap-change marks
    on exactly the frames whose window saw an upload write."""
    s = Stimulus(6)
    s.reset()
    s.stream(18 * FRAME, gap=0.05)
    rng = s.rng
    base = 16 + 8 * FRAME
    for i in range(24):
        s.request(base + i * 37, rng.randrange(2), rng.randrange(2048), random_word(rng))
    for t in range(base + 3 * FRAME, base + 3 * FRAME + 200):
        s.cycles[t].active = 1
    late = base + 6 * FRAME
    for i in range(3):
        s.request(late + i * 5, 0, 1000 + i, random_word(rng))
    s.idle(40)
    log, errors = bench.run("upload_marks", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("tap-change marks around uploads")
    compare_common(check, log, errors, model, s)
    changed = sum(1 for v in log["outputs"].values() if v[4])
    check.expect(changed >= 3, "only %d frames marked as tap change" % changed)
    # Independent of the window rule: every frame whose taps were a mix
    # of old and new words must be marked.
    check.expect(all_mixed_frames_marked(model, log), "a frame filtered with mixed taps is not marked")
    return check


def all_mixed_frames_marked(model, log):
    """A frame whose first and last tap reads straddle an upload write."""
    writes = [t for t, _, _, upload in model["writes"] if upload]
    times = sorted(log["outputs"])
    for i, t in enumerate(times):
        if log["outputs"][t][0] and i + FRAME - 1 < len(times):
            last = times[i + FRAME - 1]
            first_read = t - ref.OUT_STAGE + ref.READ_STAGE
            last_read = last - ref.OUT_STAGE + ref.READ_STAGE
            if any(first_read <= w < last_read for w in writes) and not log["outputs"][last][4]:
                return False
    return True


def test_parity(bench):
    s = Stimulus(7)
    s.reset()
    s.stream(20 * FRAME)
    marked = [16 + 100, 16 + 9 * FRAME + 5, 16 + 9 * FRAME + 2047, 16 + 15 * FRAME + 1000]
    for t, bits in zip(marked, (1, 2, 3, 1)):
        s.cycles[t].parity = bits
    s.idle(40)
    log, errors = bench.run("parity", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("delay-line parity errors")
    compare_common(check, log, errors, model, s)
    check.expect(log["parity"] == model["parity"], "parity_error pulses %s, expected %s"
                 % (log["parity"], model["parity"]))
    # Injected in frames 0, 9 and 15, found one frame later, each marking
    # seven frames; frames 0 to 6 are fill frames anyway.
    expected = set(range(0, 8)) | set(range(10, 20))
    got = set(i for i, t in enumerate(sorted(t for t, v in log["outputs"].items() if v[0]))
              if any(log["outputs"].get(u, (0, 0, 0, 0))[3] for u in range(t, t + FRAME + 5)))
    check.expect(got == expected, "corrupt frames %s, expected %s" % (sorted(got), sorted(expected)))
    return check


def test_hold_sweep(bench):
    """Hold: the sweep corrects an upset made during hold before release,
    and the delay line refills after it."""
    s = Stimulus(8)
    s.reset()
    s.stream(9 * FRAME, gap=0.05)
    hold_start = len(s.cycles)
    s.hold(7000)
    ch, address = 1, 777
    s.request(hold_start + 100, ch, address, bench.taps[ch][address] & ((1 << 64) - 1), fault=True, mask=1 << 20)
    s.request(hold_start + 150, 0, 5, bench.taps[0][5] & ((1 << 64) - 1), fault=True, mask=3 << 30)
    s.cycles[-1].snapshot = 1
    s.stream(9 * FRAME)
    s.request(len(s.cycles) - 8 * FRAME, 0, 5, bench.taps[0][5] & ((1 << 64) - 1))
    s.idle(40)
    log, errors = bench.run("hold_sweep", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("hold sweep and refill")
    compare_common(check, log, errors, model, s)
    snap = hold_start + 6999
    check.expect(snap in log["ram"], "no snapshot at the end of hold")
    if snap in log["ram"]:
        check.expect(log["ram"][snap][ch][address] == bench.taps[ch][address],
                     "upset on word %d not corrected within the hold" % address)
    check.expect(any((c, a) == (ch, address) and hold_start < t < snap for t, c, a in log["corrected"]),
                 "sweep did not report the correction")
    check.expect(any((c, a) == (0, 5) and hold_start < t < snap for t, c, a in log["uncorrectable"]),
                 "sweep did not report the double-bit error")
    after = sorted(t for t, v in log["outputs"].items() if t > snap)
    check.expect(sum(1 for t in after if log["outputs"][t][3]) >= 7, "refill frames after hold not marked")
    return check


def test_queue_full(bench):
    """Three uploads to words far from the read address fill the upload
    slots, upload_ready drops, and the fourth is taken two cycles after the
    first write. The stream runs, because without samples the sweep writes
    each upload within a few cycles."""
    s = Stimulus(9)
    s.reset()
    s.stream(FRAME + 100)
    first = len(s.cycles) - 40
    for i in range(5):
        s.request(first + i, 0, 1000 + i, random_word(s.rng))
    s.stream(2 * FRAME)
    s.idle(40)
    log, errors = bench.run("queue_full", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("queue full and upload_ready")
    compare_common(check, log, errors, model, s)
    accepts = log["accepts"]
    check.expect(accepts[:3] == [first, first + 2, first + 4],
                 "first three not taken every second cycle: %s" % accepts)
    writes = sorted(t for t, _, _, _ in model["writes"])
    check.expect(len(accepts) == 5 and writes[0] > first + 8 and accepts[3] == writes[0] + 2,
                 "fourth upload taken at %s, first write at %s" % (accepts[3:4], writes[:1]))
    return check


def test_idle_scrub(bench):
    """ADC clock present and no samples: an upset far from the read address
    is found by the sweep and written back within three sweeps."""
    s = Stimulus(12)
    s.reset()
    s.stream(2 * FRAME + 300)
    stop = len(s.cycles)
    s.idle(4 * FRAME)
    schedule = read_schedule(s.cycles)
    inject = stop + 100
    upsets = [(1, (schedule[inject] + 1024) & 2047, 33), (0, (schedule[inject] + 700) & 2047, 68)]
    for i, (ch, address, bit) in enumerate(upsets):
        s.request(inject + 2 * i, ch, address, bench.taps[ch][address] & ((1 << 64) - 1),
                  fault=True, mask=1 << bit)
    bound = inject + 3 * FRAME + 16
    s.cycles[bound].snapshot = 1
    s.stream(9 * FRAME)
    s.idle(40)
    log, errors = bench.run("idle_scrub", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("scrub without samples")
    compare_common(check, log, errors, model, s)
    check.expect(all(not c.valid and not c.hold for c in s.cycles[stop:bound + 1]),
                 "stimulus has samples or hold in the idle stretch")
    performed = [(t, ch, a) for t, ch, a, _ in log["writes"]]
    for ch, address, _ in upsets:
        check.expect(any((c, a) == (ch, address) and inject < t < bound for t, c, a in performed),
                     "fault write to word %d of channel %d not performed without samples" % (address, ch))
        check.expect(any((c, a) == (ch, address) and inject < t < bound for t, c, a in log["corrected"]),
                     "upset on word %d of channel %d not found without samples" % (address, ch))
        if check.expect(bound in log["ram"], "no snapshot at the bound"):
            check.expect(log["ram"][bound][ch][address] == bench.taps[ch][address],
                         "word %d of channel %d not written back within %d cycles"
                         % (address, ch, bound - inject))
    check.expect(len(log["corrected"]) == len(upsets), "%d tap_corrected pulses" % len(log["corrected"]))
    return check


def test_register_upsets(bench):
    """One bit of one copy of the queue, staging and ahead state flipped at a
    time, with uploads queued: outputs, write cycles and taps as without the
    flip, and one tmr_corrected pulse per flip. Flips 9 and 10 land in the
    cycle in which an upload write is due."""
    s = Stimulus(13)
    s.reset()
    s.stream(11 * FRAME)
    start = 16 + 2 * FRAME + 100
    s.request(start, 0, 1500, random_word(s.rng))
    s.request(start + 20, 1, 1400, random_word(s.rng))
    s.request(start + 200, 0, 700, random_word(s.rng))
    s.request(start + 220, 1, 900, random_word(s.rng))
    flips = {start + 1: 3, start + 21: 4, start + 40: 1, start + 60: 2,
             start + 80: 5, start + 100: 6, start + 120: 7, start + 140: 8,
             start + 201: 9, start + 221: 10}
    for t, code in flips.items():
        s.cycles[t].flip = code
    s.idle(40)
    log, errors = bench.run("register_upsets", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("register upsets in the queue, staging and ahead groups")
    compare_common(check, log, errors, model, s)
    check.expect(log["accepts"] == [start, start + 20, start + 200, start + 220],
                 "uploads taken at %s" % log["accepts"])
    check.expect(len(log["tmr"]) == len(flips), "%d tmr_corrected pulses for %d flips"
                 % (len(log["tmr"]), len(flips)))
    return check


def test_slips(bench):
    """Words lost or repeated before the front end: the frame in progress is
    cut, the delay line refills, and frames start again on the ADC index grid
    that the first sample after reset fixed."""
    s = Stimulus(14)
    s.reset()
    s.stream(9 * FRAME + 300, gap=0.1)
    s.lose(1)                                   # one word in mid-frame
    s.stream(9 * FRAME, gap=0.1)
    s.repeat()                                  # a word twice
    s.stream((FRAME - 5 - s.adc_index) % FRAME + 8 * FRAME)
    s.lose(5)                                   # the last five words of a frame
    s.stream(9 * FRAME + 1000)
    s.lose(FRAME)                               # a whole frame, seen by the gap bit alone
    s.stream((FRAME - s.adc_index) % FRAME + 8 * FRAME)
    s.restart()                                 # the capture starts again, on a frame start
    s.stream(9 * FRAME)
    s.idle(40)
    log, errors = bench.run("slips", s)
    model = ref.simulate(s.cycles, bench.taps, log["accepts"])
    check = Check("capture slips")
    compare_common(check, log, errors, model, s)
    starts = sorted(t for t, v in log["outputs"].items() if v[0])
    off_grid = [t for t in starts if s.cycles[t - ref.OUT_STAGE].index != 0]
    check.expect(not off_grid, "%d frame starts off the ADC frame grid, first at cycle %s"
                 % (len(off_grid), off_grid[:1]))
    # The first four slips cut the frame in progress, the restart comes on
    # a frame start. Seven frames are marked after reset and after each slip.
    ends = starts[1:] + [max(log["outputs"]) + 1]
    lengths = [sum(1 for t in log["outputs"] if a <= t < b) for a, b in zip(starts, ends)]
    cut = [n for n in lengths if n != FRAME]
    check.expect(cut == [300, 301, FRAME - 5, 1000], "frames of %s words, expected four cut frames of "
                 "300, 301, 2,043 and 1,000 words" % cut)
    marked = sum(1 for v in log["outputs"].values() if v[3])
    check.expect(marked == 6 * 7, "%d frames marked corrupt, expected 42" % marked)
    return check


TESTS = [test_latency, test_stream, test_single_upset, test_double_error, test_scrub_meets_upload,
         test_upload_marks, test_parity, test_hold_sweep, test_queue_full, test_idle_scrub,
         test_register_upsets, test_slips]


def write_random_taps(path, seed):
    rng = random.Random(seed)
    with open(path, "w") as out:
        out.write("// Random taps for the front end testbench, written by tests/pfb/run_tests.py\n")
        for _ in range(2048):
            taps = [rng.choice((rng.randrange(-32768, 32768), 32767, -32768, rng.randrange(-64, 64)))
                    for _ in range(4)]
            data = 0
            for k, tap in enumerate(taps):
                data |= (tap & 0xFFFF) << (16 * k)
            out.write("%018X\n" % ref.secded_encode(data))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/pfb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/pfb/sim"))
    parser.add_argument("--only", default=None)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    write_random_taps(os.path.join(args.out, "taps_random.hex"), 11)
    bench = Bench(args.out, args.rtl)

    passed = failed = 0
    for test in TESTS:
        if args.only and args.only not in test.__name__:
            continue
        check = test(bench)
        if check.failures:
            failed += 1
            print("FAIL %s" % check.name)
            for message in check.failures:
                print("     %s" % message)
        else:
            passed += 1
            print("pass %s" % check.name)

    prototype = os.path.join(ROOT, "rtl/pfb/pfb_taps.hex")
    if not args.only or "prototype" in args.only:
        check = Check("committed prototype taps")
        if check.expect(os.path.exists(prototype), "rtl/pfb/pfb_taps.hex missing"):
            bench.use_taps(prototype)
            bench_real = bench
            s = Stimulus(10)
            s.reset()
            s.stream(9 * FRAME, gap=0.02)
            s.idle(40)
            log, errors = bench_real.run("prototype", s)
            model = ref.simulate(s.cycles, bench_real.taps, log["accepts"])
            compare_common(check, log, errors, model, s)
        if check.failures:
            failed += 1
            print("FAIL %s" % check.name)
            for message in check.failures:
                print("     %s" % message)
        else:
            passed += 1
            print("pass %s" % check.name)

    if passed + failed == 0:
        print("no test selected")
        failed = 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
