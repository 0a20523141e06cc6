import argparse
import os
import subprocess
import sys

import numpy as np

FRAME = 2048
FLAGS, PRODUCT, DIAGNOSTIC, HOUSEKEEPING, EVENT, REPLY = 1, 2, 3, 4, 5, 0x10
PAYLOAD = {FLAGS: 384, PRODUCT: 4352, DIAGNOSTIC: 6144, HOUSEKEEPING: 64, EVENT: 4, REPLY: 8}
DEFAULT_DEST = 0x20
TAG_WINDOW = 3000.0          # ns in which a new time-code may or may not have reached the tag
GUARD_NS = 5000.0            # release guard of 3 us, with the peer's disconnect time and the cable
SETTING_NAMES = {0x0100: "frames", 0x0104: "long_length", 0x0108: "sk_low", 0x010C: "sk_high",
                 0x0110: "sk_low0", 0x0114: "sk_high0", 0x0128: "fft_shift", 0x012C: "science_ctrl"}


def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else value << 1
            value &= 0xFFFF
    return value


class Checks:
    def __init__(self, verbose):
        self.passed = 0
        self.failed = 0
        self.verbose = verbose
        self.failures = {}

    def record(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            if self.verbose:
                print("pass %s %s" % (name, detail))
        else:
            self.failed += 1
            count = self.failures.get(name, 0)
            self.failures[name] = count + 1
            if count < 5:
                print("FAIL %s %s" % (name, detail))
            elif count == 5:
                print("FAIL %s ... further failures of this check not printed" % name)


class Segment:
    def __init__(self, index, start, kind):
        self.index = index
        self.start = start
        self.kind = kind                     # reset that began it: ext or dsp72
        self.link_resets = []                # tx100 resets inside it
        self.end = None
        self.capture_start = None
        self.captures = []
        self.intervals = []
        self.packets = []
        self.timecodes = {0: [], 1: []}
        self.commands = []
        self.gaps = []                       # frames read from the capture FIFO with a gap after a word
        self.sets = {}                       # settings latched at each interval start, by number
        self.clock = []                      # ADC clock stops and starts
        self.windows = []                    # disturbances that mark intervals, by time
        self.frame_windows = []              # the same by FFT frame
        self.frame_windows_may = []          # frames that may carry a mark and need not
        self.expected_events = []            # events that the testbench expects, code and detail
        self.resume = None                   # ADC clock return time and PLL lock time (ns)
        self.expect = {}                     # failover and discard events expected in the segment
        self.dropped = []                    # commands whose reply must be discarded: link, time, serial
        self.faults = []                     # link faults: kind, link, time
        self.active_changes = []             # active link changes seen by the probe: time, link
        self.splices = []                    # adc reset alone: words read before it, first words after
        self.resume_positions = {}           # frame position of the first word after each splice
        self.slips = []                      # capture slips: kind (lost or repeated), sample number
        self.node_states = []                # link state changes at the nodes: link, time, state
        self.model_lines = []                # model settings lines from the fault campaign's checker
        self.controls = {}                   # SCIENCE_CTRL at each interval start, where the scenario logs it
        self.drop_counts = []                # drop counters read: stream, time, value


def parse_log(path):
    segments = []
    adc_modes = []
    checks = []
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "segment":
            if current is not None:
                current.end = float(words[2])
            current = Segment(int(words[1]), float(words[2]), words[3])
            segments.append(current)
        elif kind == "check":
            checks.append((words[1], words[2] == "pass", " ".join(words[3:])))
        elif kind == "adc_mode":
            adc_modes.append((int(words[1]), int(words[2]), int(words[3])))
        elif kind == "reset" and words[2] == "tx100":
            current.link_resets.append(float(words[1]))
        elif kind == "capture_start":
            current.capture_start = int(words[3])
        elif kind == "cap":
            current.captures.append((int(words[1]), int(words[2], 16)))
        elif kind == "interval":
            current.intervals.append({"time": float(words[2]), "frame": int(words[3]), "number": int(words[4]),
                                      "long": int(words[5]), "long_new": int(words[6]), "frames": int(words[7]),
                                      "dsp72_frame": int(words[8])})
        elif kind == "rx":
            data = b"" if words[4] == "-" else bytes.fromhex(words[4])
            current.packets.append({"link": int(words[1]), "time": float(words[2]), "end": words[3], "data": data})
        elif kind == "read_gap":
            current.gaps.append(int(words[1]) // FRAME)
        elif kind == "tc":
            current.timecodes[int(words[1])].append((float(words[2]), int(words[3])))
        elif kind == "cmd":
            current.commands.append({"link": int(words[1]), "time": float(words[2]), "serial": int(words[3]),
                                     "op": int(words[4]), "address": int(words[5]), "data": int(words[6]),
                                     "status": int(words[7]), "expect": int(words[8]), "mask": int(words[9])})
        elif kind == "interval_set":
            current.sets[int(words[2])] = tuple(int(w) for w in words[3:11])
        elif kind == "interval_control":
            current.controls[int(words[2])] = int(words[3])
        elif kind == "drop_count":
            current.drop_counts.append((words[1], float(words[2]), int(words[3])))
        elif kind == "adc_clock":
            current.clock.append((float(words[1]), int(words[2])))
        elif kind == "window":
            current.windows.append((words[1], [float(w) for w in words[2:6]]))
        elif kind == "window_frames":
            current.frame_windows.append((words[1], int(words[2]), int(words[3])))
        elif kind == "window_frames_may":
            current.frame_windows_may.append((words[1], int(words[2]), int(words[3])))
        elif kind == "expect_event":
            current.expected_events.append((int(words[1], 0), int(words[2], 0)))
        elif kind == "resume":
            current.resume = (float(words[1]), 1000.0 * float(words[3]))
        elif kind == "expect":
            current.expect.update({words[i]: int(words[i + 1]) for i in range(2, len(words) - 1, 2)})
        elif kind == "cmd_dropped":
            current.dropped.append((int(words[1]), float(words[2]), int(words[3])))
        elif kind == "fault":
            current.faults.append((words[1], int(words[2]), float(words[3])))
        elif kind == "active_change":
            current.active_changes.append((float(words[1]), int(words[2])))
        elif kind == "link" and current is not None:
            current.node_states.append((int(words[1]), float(words[2]), int(words[3])))
        elif kind == "adc_splice":
            current.splices.append((int(words[1]), []))
        elif kind == "recap":
            current.splices[-1][1].append((int(words[1]), int(words[2], 16)))
        elif kind == "capture_slip":
            current.slips.append((words[1], int(words[2])))
        elif kind == "adc_resume_position":
            current.resume_positions[len(current.splices) - 1] = int(words[1])
        elif kind == "end":
            if current is not None:
                current.end = float(words[1])
    return segments, adc_modes, checks


# TIME-CODE TAGS
TIMECODES = {0: [], 1: []}
LINK_RESETS = []


def tag_candidates(segment, link, time):
    """(value, valid) pairs the tag of a link may hold at a time. A tx100 or
    external reset clears the tag."""
    since = max([r for r in LINK_RESETS if r <= time], default=-1.0)
    codes = [c for c in TIMECODES[link] if c[0] > since]
    settled = [c for c in codes if c[0] <= time - TAG_WINDOW]
    moving = [c for c in codes if time - TAG_WINDOW < c[0] <= time]
    base = (settled[-1][1], 1) if settled else (0, 0)
    options = [base] + [(c[1], 1) for c in moving]
    return options


LINK_CHANGES = []


def link_changes(segments):
    """Times at which the active link is known to change: nominal after an
    external or tx100 reset, the new link at each failover event. Where the
    log has the probe of the active link, its changes are taken instead."""
    changes = []
    for segment in segments:
        if segment.kind == "ext":
            changes.append((segment.start - 3000.0, 0))
        changes += [(r, 0) for r in segment.link_resets]
        for packet in segment.packets:
            data = packet["data"]
            if packet["end"] == "eop" and len(data) == 22 and data[2] == EVENT and data[16] == 3:
                changes.append((packet["time"] - 20000.0, data[19] & 1))
    LINK_CHANGES[:] = sorted(changes)
    probed = sorted(change for segment in segments for change in segment.active_changes)
    if probed:
        LINK_CHANGES[:] = probed
    for link in (0, 1):
        TIMECODES[link] = sorted(c for segment in segments for c in segment.timecodes[link])
    LINK_RESETS[:] = sorted([segment.start for segment in segments if segment.kind == "ext"]
                            + [r for segment in segments for r in segment.link_resets])


def active_link(segment, time):
    link = 0
    for when, value in LINK_CHANGES:
        if when <= time:
            link = value
    return link


# ADC STREAM
def emitted_words(samples, modes, first, count):
    words = np.empty(count, dtype=np.int64)
    index = np.arange(first, first + count, dtype=np.int64)
    raw = ((samples[:, 0].astype(np.int64) & 0xFFF) << 12) | (samples[:, 1].astype(np.int64) & 0xFFF)
    words[:] = raw[index % len(samples)] ^ 0x800800
    pattern_now, twos_now = 0, 0
    boundaries = [(0, 0, 0)] + sorted(modes)
    for position, (start, pattern, twos) in enumerate(boundaries):
        stop = boundaries[position + 1][0] if position + 1 < len(boundaries) else first + count
        low, high = max(start, first), min(stop, first + count)
        if low >= high:
            continue
        span = slice(low - first, high - first)
        if pattern:
            words[span] = np.where(index[span] % 2 == 0, 0x555555, 0)
        elif twos:
            words[span] = raw[index[span] % len(samples)]
    return words


def to_pairs(words):
    h = (words >> 12) & 0xFFF
    v = words & 0xFFF
    h = np.where(h >= 2048, h - 4096, h)
    v = np.where(v >= 2048, v - 4096, v)
    return np.stack([h, v], axis=1).astype(np.int16)


def align(checks, segment, samples, modes):
    if not segment.captures:
        checks.record("capture_alignment", False, "segment %d: no capture word logged" % segment.index)
        return None
    cycles = np.array([c[0] for c in segment.captures], dtype=np.int64)
    values = np.array([c[1] for c in segment.captures], dtype=np.int64)
    real_data = False
    for latency in range(0, 24):
        expected = emitted_words(samples, modes, int(cycles[0]) - latency, int(cycles[-1] - cycles[0]) + 1)
        if np.array_equal(expected[cycles - cycles[0]], values):
            real_data = any(m[1] == 0 and m[0] <= cycles[-1] - latency for m in modes)
            checks.record("capture_alignment", real_data,
                          "segment %d: %d words match the ADC stream at latency %d%s" % (
                              segment.index, len(values), latency, "" if real_data else ", pattern only"))
            return int(cycles[0]) - latency
    checks.record("capture_alignment", False,
                  "segment %d: the first %d captured words match the ADC stream at no latency (H and V of one "
                  "ADC cycle not in one word, or a lane off by a half-cycle)" % (segment.index, len(values)))
    return None


def splice_start(samples, modes, recaptured):
    """ADC word number of the first word captured after an adc reset alone,
    found as align() finds the first one after hold."""
    if not recaptured:
        return None
    cycles = np.array([c[0] for c in recaptured], dtype=np.int64)
    values = np.array([c[1] for c in recaptured], dtype=np.int64)
    for latency in range(0, 24):
        expected = emitted_words(samples, modes, int(cycles[0]) - latency, int(cycles[-1] - cycles[0]) + 1)
        if np.array_equal(expected[cycles - cycles[0]], values):
            return int(cycles[0]) - latency
    return None


# MODEL
def slipped_frames(segment):
    """Frames of the ADC's grid that the front end drops at the capture
    slips of a segment. At a slip the frame in progress is cut and the
    samples up to the next frame start of the grid are dropped, so that
    frame never reaches the FFT as a frame of its own, and the FFT's frame
    count, which numbers the intervals, runs without it. A repeated last
    word of a frame is dropped alone, because the next word starts a frame
    on the grid (specification, Capture stream)."""
    frames = set()
    for kind, sample in segment.slips:
        if kind == "repeated" and sample % FRAME == FRAME - 1:
            continue
        frames.add(sample // FRAME)
    return sorted(frames)


def run_model(args, segment, first_sample, samples, modes, registers, output, positions=None, marks=None,
              switch=None):
    """positions gives the settings of each interval position, marks the
    marked positions, and switch the first position filtered with the
    uploaded taps (all positions when None)."""
    intervals = segment.intervals
    last_frames = positions[-1]["frames"] if positions else registers.get(0x0100, 384)
    frames_needed = max(intervals[-1]["frame"] + last_frames + 1, getattr(args, "model_frames", 0))

    lines = []
    for address, name in SETTING_NAMES.items():
        if address in registers:
            lines.append("%s %d" % (name, registers[address]))
    lines.append("power_h %d" % ((registers.get(0x011C, 0xFFFF) << 32) | registers.get(0x0118, 0xFFFFFFFF)))
    lines.append("power_v %d" % ((registers.get(0x0124, 0xFFFF) << 32) | registers.get(0x0120, 0xFFFFFFFF)))
    lines.append("first_frame %d" % intervals[0]["frame"])
    lines.append("first_interval %d" % intervals[0]["number"])
    lines.append("first_long %d" % intervals[0]["long"])
    lines.append("destination %d" % registers.get(0x0024, DEFAULT_DEST))
    for position, settings in enumerate(positions or []):
        if position == 0 or settings != positions[position - 1]:
            if position:
                lines.append("at %d" % position)
            for name in sorted(settings):
                lines.append("%s %d" % (name, settings[name]))
    for position in sorted(marks or {}):
        lines.append("mark %d %s" % (position, " ".join(sorted(marks[position]))))
    lines += segment.model_lines
    settings_text = "".join(line + "\n" for line in lines)

    # A model output is reused only if it was run on the same settings and
    # over enough frames. A partial check made before a commit took effect
    # ran the model on the old set throughout, so it must be run again.
    adc_path = os.path.join(output, "segment%d_adc.bin" % segment.index)
    settings_path = os.path.join(output, "segment%d.settings" % segment.index)
    expected_path = os.path.join(output, "segment%d.expected" % segment.index)
    if getattr(args, "reuse_model", False) and os.path.exists(expected_path):
        try:
            same = open(settings_path).read() == settings_text
            covered = os.path.getsize(adc_path) >= frames_needed * FRAME * 4
        except OSError:
            same = covered = False
        if same and covered:
            return read_expected(expected_path), None
        print("model run again: %s" % ("the settings changed" if not same else "more frames needed"))

    if os.path.exists(expected_path):
        os.remove(expected_path)
    slipped = slipped_frames(segment)
    words = emitted_words(samples, modes, first_sample, (frames_needed + len(slipped)) * FRAME)
    if slipped:
        kept = np.ones(frames_needed + len(slipped), dtype=bool)
        kept[[frame for frame in slipped if frame < len(kept)]] = False
        words = words.reshape(-1, FRAME)[kept].reshape(-1)[:frames_needed * FRAME]
    # The first word after an adc reset alone carries the gap bit, so the
    # front end cuts the frame in progress and the new stream starts a frame
    # of its own in the slot of the cut one (specification, section Capture
    # stream). A front end that went on in mid-frame instead shows a resume
    # position other than 0, and the new words then follow the old ones.
    for index, (before, recaptured) in enumerate(segment.splices):
        start = splice_start(samples, modes, recaptured)
        if start is None:
            return None, "the words captured after the adc reset match the ADC stream at no latency"
        cut = before - before % FRAME if segment.resume_positions.get(index, 0) == 0 else before
        if cut < len(words):
            words[cut:] = emitted_words(samples, modes, start, len(words) - cut)
    to_pairs(words).tofile(adc_path)
    with open(settings_path, "w") as out:
        out.write(settings_text)

    uploaded = os.path.exists(os.path.join(args.case, "upload.hex"))
    if uploaded and switch is not None:
        error = run_model_switched(args, adc_path, settings_path, expected_path, switch)
        if error:
            return None, error
    else:
        environment = dict(os.environ, PYTHONPATH=args.model)
        command = [sys.executable, "-m", "rfimodel.case", adc_path, "--settings", settings_path, "--out",
                   expected_path]
        if uploaded:
            command += ["--taps", os.path.join(args.case, "taps.hex")]
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0:
            return None, result.stderr.strip()[-300:]

    packets = {}
    longs = []
    for line in open(expected_path):
        words = line.split()
        if words and words[0] == "packet":
            packets[(int(words[1]), int(words[2]), int(words[3]))] = bytes.fromhex(words[6])
        elif words and words[0] == "long":
            longs.append((int(words[1]), int(words[2]), int(words[3])))
    return (packets, longs), None


def read_expected(path):
    packets = {}
    longs = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "packet":
            packets[(int(words[1]), int(words[2]), int(words[3]))] = bytes.fromhex(words[6])
        elif words and words[0] == "long":
            longs.append((int(words[1]), int(words[2]), int(words[3])))
    return packets, longs


def run_model_switched(args, adc_path, settings_path, expected_path, switch):
    """Model run whose intervals from position switch on are filtered with
    the uploaded taps, the earlier ones with the design's. Returns an error
    text or None."""
    if args.model not in sys.path:
        sys.path.insert(0, args.model)
    try:
        from rfimodel import case as model_case
        from rfimodel import prototype
        from rfimodel.pipeline import Run

        class SwitchedRun(Run):
            def __init__(self, *values, new_taps=None, **options):
                self.new_taps = new_taps
                self.old_taps = None
                super().__init__(*values, **options)

            def _interval(self, position, frame, settings):
                if self.old_taps is None:
                    self.old_taps = self.taps
                self.taps = self.new_taps if position >= switch else self.old_taps
                return super()._interval(position, frame, settings)

        schedule, options, header = model_case.read_settings(settings_path)
        new_taps = prototype.read_hex(os.path.join(args.case, "taps.hex"))
        run = SwitchedRun(model_case.read_samples(adc_path), schedule, None, header=header, new_taps=new_taps,
                          **options)
        model_case.write_expected(run, expected_path)
    except Exception as error:          # reported as a failed model run
        return "switched model run: %r" % error
    return None


def reply_value(segment, command):
    """Status and data of the reply to a command, None when none came."""
    for packet in segment.packets:
        data = packet["data"]
        if (packet["link"] == command["link"] and packet["time"] > command["time"] and packet["end"] == "eop"
                and len(data) == 26 and data[2] == REPLY and int.from_bytes(data[4:6], "big") == command["serial"]):
            return data[17], int.from_bytes(data[20:24], "big")
    return None


SET_FIELDS = ("frames", "long_length", "sk_low", "sk_high", "sk_low0", "sk_high0", "power_h", "power_v")


def settings_from(registers):
    settings = {name: registers[address] for address, name in SETTING_NAMES.items()}
    settings["power_h"] = ((registers[0x011C] & 0xFFFF) << 32) | registers[0x0118]
    settings["power_v"] = ((registers[0x0124] & 0xFFFF) << 32) | registers[0x0120]
    return settings


def commit_history(segments, defaults):
    """Committed sets in order: (sent, done, settings). A set is staged from
    the writes that the testbench expects to succeed, sent with the write to
    COMMIT and done at the reply of the first later read of COMMIT that
    shows it no longer pending. An external reset restores the defaults."""
    commits = []
    staged = dict(defaults)
    for segment in segments:
        if segment.kind == "ext":
            staged = dict(defaults)
            commits.append((segment.start, segment.start, settings_from(staged)))
        for index, command in enumerate(segment.commands):
            if command["op"] != 1 or command["status"] != 0:
                continue
            if 0x0100 <= command["address"] <= 0x012C:
                staged[command["address"]] = command["data"] & 0xFFFFFFFF
            elif command["address"] == 0x0130:
                done = None
                for later in segment.commands[index + 1:]:
                    if later["op"] == 2 and later["address"] == 0x0130:
                        reply = reply_value(segment, later)
                        if reply is not None and reply[0] == 0 and reply[1] & 1 == 0:
                            done = [p["time"] for p in segment.packets if p["link"] == later["link"]
                                    and p["time"] > later["time"] and len(p["data"]) == 26
                                    and int.from_bytes(p["data"][4:6], "big") == later["serial"]][0]
                            break
                commits.append((command["time"], done if done is not None else float("inf"), settings_from(staged)))
    return commits


def interval_commits(checks, segment, commits):
    """Settings of each interval position. The set latched at an interval
    start must be one committed set, whole: the last one done before the
    start or a later one already sent, never an older one."""
    positions = []
    chosen = 0
    for interval in segment.intervals:
        number, time = interval["number"], interval["time"]
        latched = segment.sets.get(number)
        if latched is None:
            checks.record("interval_commit", False, "segment %d interval %d: no latched settings logged" % (
                segment.index, number))
            return None
        # Where the scenario logs SCIENCE_CTRL at each start, it picks the
        # commit among those that the other fields allow.
        control = segment.controls.get(number)
        if segment.controls and control is None:
            checks.record("interval_commit", False, "segment %d interval %d: no SCIENCE_CTRL logged" % (
                segment.index, number))
            return None
        lowest = max([j for j, c in enumerate(commits) if c[1] <= time], default=0)
        highest = max([j for j, c in enumerate(commits) if c[0] < time], default=0)
        match = [j for j in range(max(lowest, chosen), highest + 1)
                 if tuple(commits[j][2][name] for name in SET_FIELDS) == latched
                 and (control is None or commits[j][2]["science_ctrl"] == control)]
        checks.record("interval_commit", bool(match), "segment %d interval %d at %.0f ns: latched %s%s, allowed "
                      "commits %d to %d" % (segment.index, number, time, latched,
                                            "" if control is None else " SCIENCE_CTRL %d" % control,
                                            max(lowest, chosen), highest))
        if not match:
            return None
        chosen = match[0]
        positions.append(dict(commits[chosen][2]))
    return positions


FRAME_NS = 2048 / 96.0
LATENCY_NS = 4 * FRAME_NS     # front-end output to the sequencer, FFT and spectrum FIFO included


def window_marks(checks, segment, received, frames_default):
    """Marks of the intervals that a logged disturbance may touch. An
    interval must carry the mark when one of its frames was certainly
    computed inside the window, and may carry it when one may have been.
    The model takes the marks as received within the may-windows; the
    payload of such an interval is not compared."""
    intervals = sorted(segment.intervals, key=lambda i: i["time"])
    spans = []
    for index, interval in enumerate(intervals):
        frames = segment.sets.get(interval["number"], (frames_default,))[0]
        end = intervals[index + 1]["time"] if index + 1 < len(intervals) else interval["time"] + frames * FRAME_NS
        spans.append((interval, frames, end))
    bits = {"corrupt": 0x02, "tap_change": 0x04}
    may = {}
    for kind, (may_start, must_start, must_end, may_end) in segment.windows:
        for interval, frames, end in spans:
            number = interval["number"]
            if interval["time"] - LATENCY_NS <= may_end and end >= may_start:
                may.setdefault(number, set()).add(kind)
            if interval["time"] <= must_end and end - LATENCY_NS >= must_start:
                status = received.get(number)
                checks.record("window_mark", status is not None and status & bits[kind] != 0,
                              "segment %d interval %d: %s mark expected, status %s" % (
                                  segment.index, number, kind, "not received" if status is None else "%02x" % status))
    # After an adc reset alone the seven refill frames from the splice must
    # carry the mark, and the frame before them may, when a frame was cut.
    frame_windows = [(kind, first, first, last) for kind, first, last in segment.frame_windows]
    for before, _ in segment.splices:
        cut = before // FRAME
        frame_windows.append(("corrupt", cut - 1 if before % FRAME else cut, cut, cut + 6))
    for kind, may_first, first, last in frame_windows:
        for interval, frames, end in spans:
            number = interval["number"]
            if interval["frame"] <= last and interval["frame"] + frames > may_first:
                may.setdefault(number, set()).add(kind)
            if interval["frame"] <= last and interval["frame"] + frames > first:
                status = received.get(number)
                checks.record("window_mark", status is not None and status & bits[kind] != 0,
                              "segment %d interval %d: %s mark expected for frames %d to %d, status %s" % (
                                  segment.index, number, kind, first, last,
                                  "not received" if status is None else "%02x" % status))
    for kind, first, last in segment.frame_windows_may:
        for interval, frames, end in spans:
            if interval["frame"] <= last and interval["frame"] + frames > first:
                may.setdefault(interval["number"], set()).add(kind)
    first_number = intervals[0]["number"] if intervals else 0
    marks, skip = {}, set()
    for number, kinds in may.items():
        taken = {kind for kind in kinds if received.get(number, 0) & bits[kind]}
        if taken:
            marks[number - first_number] = taken
            skip.add(number)
    return marks, skip


def received_status(segment):
    """Status byte of each interval's flags packet, or of a diagnostic slice
    when the flags packet did not arrive."""
    status = {}
    for packet in segment.packets:
        data = packet["data"]
        if packet["end"] == "eop" and len(data) > 16 and data[2] in (FLAGS, DIAGNOSTIC):
            number = int.from_bytes(data[8:12], "big")
            if data[2] == FLAGS or number not in status:
                status[number] = data[3]
    return status


def check_interval_frames(checks, segment, expected_path):
    """Every interval starts at the frame where the model's run of
    consecutive intervals puts it."""
    frames = {}
    for line in open(expected_path):
        words = line.split()
        if words and words[0] == "interval":
            frames[int(words[1])] = int(words[2])
    wrong = [(i["number"], i["frame"], frames.get(i["number"])) for i in segment.intervals
             if i["number"] in frames and frames[i["number"]] != i["frame"]]
    checks.record("interval_frames", not wrong, "segment %d: %d intervals, first frames off the model's: %s" % (
        segment.index, len(segment.intervals), wrong[:4]))


def check_resume_positions(checks, segment):
    """After an adc reset alone the front end either goes on with the frame
    position it had or starts a new frame with the first new word."""
    for index, position in sorted(segment.resume_positions.items()):
        before = segment.splices[index][0] if 0 <= index < len(segment.splices) else None
        ok = before is not None and position in (before % FRAME, 0)
        checks.record("adc_resume_position", ok, "segment %d: first word after the adc reset at frame position %d, "
                      "%s" % (segment.index, position, "no splice logged" if before is None else
                              "%d words read before it (position %d or 0)" % (before, before % FRAME)))


def check_expected_events(checks, segments):
    """Events 0x01 and 0x04 over the whole run, against the testbench's
    expectations (code and detail). A code that the fault campaign checks
    by the spacing rule takes that verdict instead. Scenarios that name
    none are not checked here."""
    ruled = {}
    for segment in segments:
        ruled.update(getattr(segment, "ruled_events", {}))
    expected = sorted(e for segment in segments for e in segment.expected_events if e[0] not in ruled)
    if not expected and not ruled:
        return
    seen = []
    for segment in segments:
        for packet in segment.packets:
            data = packet["data"]
            if packet["end"] == "eop" and len(data) == 22 and data[2] == EVENT and data[16] in (1, 4) and \
                    data[16] not in ruled:
                seen.append((data[16], int.from_bytes(data[17:20], "big")))
    checks.record("events_expected", sorted(seen) == expected and all(ok for ok, text in ruled.values()),
                  "events 0x01 and 0x04 (code, detail): %s, expected %s%s" % (
                      sorted(seen), expected, "".join("; %s" % text for ok, text in ruled.values())))


def check_event_budget(checks, segments, path):
    """Events of one code at most once in 8.192 ms (interface specification,
    Event), for scenarios that log the spacing and the time that an event
    may wait behind packets on the link: the millisecond counts in the
    headers of two events of one code differ by at least 8, and they reach
    the node at least the spacing less that wait apart."""
    budget = [line.split() for line in open(path) if line.startswith("event_budget ")]
    if not budget:
        return
    spacing, slack = float(budget[0][1]), float(budget[0][2])
    found = {}
    for segment in segments:
        for packet in segment.packets:
            data = packet["data"]
            if packet["end"] == "eop" and len(data) == 22 and data[2] == EVENT:
                found.setdefault(data[16], []).append((packet["time"], int.from_bytes(data[8:12], "big")))
    for code in sorted(set(found) | {4}):
        events = sorted(found.get(code, []))
        close = [(a, b) for a, b in zip(events, events[1:])
                 if b[0] - a[0] < spacing - slack or (b[1] - a[1]) % (1 << 32) < 8]
        checks.record("event_budget", not close,
                      "code 0x%02x: %d events, %d following the one before within %.1f us or 8 ms of header time%s" % (
                          code, len(events), len(close), spacing / 1000.0,
                          ", the first at %.1f and %.1f us (ms counts %d and %d)" % (
                              close[0][0][0] / 1000.0, close[0][1][0] / 1000.0, close[0][0][1], close[0][1][1])
                          if close else ""))


def check_resume(checks, segment):
    """Time from the ADC clock's return to the first interval start and to
    the first interval not marked corrupt, against one interval of the
    requirement (8.192 ms) and the specification's resume time, the later of
    lock + 100 us and the lane training (202 us) plus 172 us."""
    if segment.resume is None:
        return
    returned, lock = segment.resume
    status = received_status(segment)
    intervals = sorted(segment.intervals, key=lambda i: i["time"])
    first = intervals[0]["time"] - returned if intervals else None
    clean = [i for i in intervals if i["number"] in status and status[i["number"]] & 0x02 == 0]
    resumed = clean[0]["time"] - returned if clean else None
    detail = "segment %d: first interval %s us, first interval not corrupt %s us after the clock returned, " \
             "lock %.1f us" % (segment.index, "none" if first is None else "%.1f" % (first / 1000.0),
                                "none" if resumed is None else "%.1f" % (resumed / 1000.0), lock / 1000.0)
    print("resume " + detail)
    checks.record("resume_interval", resumed is not None and resumed <= 8192000.0, detail + ", budget 8192 us")
    planned = max(lock + 100000.0, 202000.0) + 172000.0
    checks.record("resume_clock_plan", resumed is not None and resumed <= planned,
                  detail + ", specification %.1f us" % (planned / 1000.0))


def describe_difference(kind, got, want):
    for offset in range(min(len(got), len(want))):
        if got[offset] != want[offset]:
            break
    else:
        return "length %d, expected %d" % (len(got), len(want))
    if offset < 16:
        field = {0: "destination", 1: "protocol", 2: "type", 3: "status", 4: "sequence", 5: "sequence",
                 6: "time-code", 7: "slice"}.get(offset, "header")
        return "header byte %d (%s) is %02x, expected %02x" % (offset, field, got[offset], want[offset])
    position = offset - 16
    if kind == FLAGS:
        return "payload byte %d is %02x, expected %02x" % (position, got[offset], want[offset])
    size, names = (34, "IQUV") if kind == PRODUCT else (48, ["S1_H", "S1_V", "S2_H", "S2_V", "C_re", "C_im"])
    if position >= PAYLOAD[kind]:
        return "CRC differs"
    bin_offset, inner = divmod(position, size)
    field = names[inner // 8] if inner // 8 < len(names) else "count word"
    return "bin offset %d field %s first differs at payload byte %d (%02x, expected %02x)" % (
        bin_offset, field, position, got[offset], want[offset])


# A flags packet or product slice written in an interval can wait in the
# science FIFO behind 11,612 bytes (1.2 ms of link time), and a product
# slice takes 0.44 ms itself, so a tx100 reset or the end of a segment
# within these times of the start of that interval may still find it
# queued, and then it need not have arrived. From the link budget's M of
# 58 on, two intervals exceed both times.
FLAGS_DRAIN_NS = 1500000.0
PRODUCT_DRAIN_NS = 2000000.0


# The fault campaign's packet FIFO parts give the sequence numbers that a
# logged FIFO restart lost and the packets that a pointer flip spoiled.
def fifo_gap(segment, fifo, expected, received):
    lost = getattr(segment, "fifo_lost_sequences", {}).get(fifo, set())
    gap = (received - expected) & 0xFFFF
    return 0 < gap < 0x8000 and all((expected + i) & 0xFFFF in lost for i in range(gap))


def take_spoil(segment, fifo, packet):
    """The packet spoiled by a pointer flip that this malformed packet is,
    known by its type and sequence number. Each is taken once."""
    data = packet["data"]
    for index, spoil in enumerate(getattr(segment, "fifo_spoils", [])):
        if spoil[0] == fifo and spoil[1] < packet["time"] and len(data) >= 6 and spoil[2].kind == data[2] and \
                spoil[2].sequence == int.from_bytes(data[4:6], "big"):
            return segment.fifo_spoils.pop(index)
    return None


def check_science(checks, segment, model, registers, gaps, skip=(), previous=None, sequence=0):
    """skip names intervals whose flags and diagnostic payloads are not
    compared (headers are). previous is the model, interval start times and
    packets seen of the segment before an ADC clock loss, whose products may
    still arrive in this one. Returns the next sequence number and the
    packets seen."""
    packets, longs = model
    first_frames = {i["number"]: i["frame"] for i in segment.intervals}
    frames = registers.get(0x0100, 384)
    starts = {i["number"]: i["time"] for i in segment.intervals}
    long_start = {}
    for number, length, first in longs:
        long_start[number] = starts.get(first)
    carried = set()
    if previous is not None:
        (old_packets, old_longs), old_starts, old_seen, dropped = previous
        packets = dict(packets)
        for number, length, first in old_longs:
            long_start.setdefault(number, old_starts.get(first))
        for key, value in old_packets.items():
            if key in old_seen or key in packets or (key[0] != PRODUCT and key[2] in dropped):
                continue
            packets[key] = value
            carried.add(key)
        longs = list(longs) + [entry for entry in old_longs if entry[0] not in [n for n, _, _ in longs]]
        starts = {**old_starts, **starts}
    dest = registers.get(0x0024, DEFAULT_DEST)
    seen = set()
    seen_time = {}
    seen_bytes = {}
    uv_checked = 0
    previous_time = segment.start
    for packet in segment.packets:
        data = packet["data"]
        if packet["end"] != "eop" or len(data) < 3 or data[2] not in (FLAGS, PRODUCT, DIAGNOSTIC):
            continue
        kind = data[2]
        name = {FLAGS: "flags", PRODUCT: "product", DIAGNOSTIC: "diagnostic"}[kind]
        if len(data) != 16 + PAYLOAD[kind] + 2 or crc16(data[:-2]) != int.from_bytes(data[-2:], "big"):
            spoil = take_spoil(segment, "science", packet)
            if spoil is not None:
                checks.record("science_spoiled", True, "segment %d: %d-byte %s packet at %.0f ns, written as seq %d "
                              "during the %s flip" % (segment.index, len(data), name, packet["time"],
                                                     spoil[2].sequence, spoil[3]))
                sequence = (spoil[2].sequence + 1) & 0xFFFF
                continue
        if len(data) != 16 + PAYLOAD[kind] + 2:
            checks.record(name + "_packet", False, "segment %d: %d bytes" % (segment.index, len(data)))
            continue
        number = int.from_bytes(data[8:12], "big")
        key = (kind, data[7], number)
        checks.record("science_crc", crc16(data[:-2]) == int.from_bytes(data[-2:], "big"),
                      "segment %d %s %s" % (segment.index, name, key[1:]))
        # A packet already in transmission finishes on its own link, so any
        # link active while it went out counts (at 100 Mb/s, with slack).
        start_estimate = packet["time"] - 2 * 100.0 * len(data)
        links = {active_link(segment, packet["time"]), active_link(segment, start_estimate)} | {
            change[1] for change in LINK_CHANGES if start_estimate <= change[0] <= packet["time"]}
        checks.record("science_link", packet["link"] in links,
                      "segment %d %s %s on link %d, active %s" % (segment.index, name, key[1:], packet["link"],
                                                                 sorted(links)))
        # After a dsp96 reset alone the interval that was running takes the cut
        # frame and frames of the new stream, so it is only checked for its mark.
        if segment.kind == "dsp96" and kind != PRODUCT and first_frames and number < min(first_frames):
            if number == min(first_frames) - 1:
                checks.record("reset_interval_corrupt", data[3] & 0x02 != 0, "segment %d %s %s status %02x" % (
                    segment.index, name, key[1:], data[3]))
            sequence = (int.from_bytes(data[4:6], "big") + 1) & 0xFFFF
            continue
        if key not in packets:
            checks.record(name + "_expected", False, "segment %d: %s slice %d number %d not in the model run" % (
                segment.index, name, key[1], number))
            # it took a sequence number all the same
            sequence = (int.from_bytes(data[4:6], "big") + 1) & 0xFFFF
            continue
        # A failover restarts the product set, so product slices may arrive again after one.
        # A link break within the release guard after a packet's EOP sends it again
        # unchanged, and the ground drops the copy.
        restarted = kind == PRODUCT and key in seen and any(
            seen_time[key] < p["time"] < packet["time"] and p["end"] == "eop" and len(p["data"]) == 22
            and p["data"][2] == EVENT and p["data"][16] == 3 for p in segment.packets)
        guard_copy = key in seen and bytes(data) == seen_bytes[key][1] and any(
            link == seen_bytes[key][0] and state == 0 and seen_time[key] <= when <= seen_time[key] + GUARD_NS
            for link, when, state in segment.node_states)
        if guard_copy:
            checks.record("science_guard_copy", True, "segment %d %s %s sent again unchanged after a break within "
                          "the release guard" % (segment.index, name, key[1:]))
            continue
        if key in seen and not restarted:
            checks.record("science_duplicate", False, "segment %d %s %s received twice" % (segment.index, name, key[1:]))
            continue
        seen.add(key)
        seen_time[key] = packet["time"]
        seen_bytes[key] = (packet["link"], bytes(data))

        start = long_start.get(number) if kind == PRODUCT else starts.get(number)
        if start is None:
            checks.record(name + "_start", False, "segment %d: no start time for %s" % (segment.index, key[1:]))
            continue
        tag_link = active_link(segment, start)
        want = bytearray(packets[key])
        options = []
        for value, valid in tag_candidates(segment, tag_link, start):
            want[0] = dest
            want[3] = (want[3] & 0x06) | tag_link | (valid << 3)
            want[4:6] = sequence.to_bytes(2, "big")
            want[6] = value
            want[-2:] = crc16(want[:-2]).to_bytes(2, "big")
            options.append(bytes(want))
        resets = [r for r in segment.link_resets if previous_time < r <= packet["time"]]
        received = int.from_bytes(data[4:6], "big")
        restarted_fifo = fifo_gap(segment, "science", sequence, received)
        if restarted_fifo:
            checks.record("science_sequence_gap", True, "segment %d %s %s: seq %d after %d, the numbers between "
                          "lost in science FIFO restarts" % (segment.index, name, key[1:], received, sequence))
        if (resets and received > sequence) or restarted_fifo:
            for index, option in enumerate(options):
                patched = bytearray(option)
                patched[4:6] = data[4:6]
                patched[-2:] = crc16(patched[:-2]).to_bytes(2, "big")
                options[index] = bytes(patched)
        previous_time = packet["time"]
        match = bytes(data) in options
        detail = "segment %d %s slice %d number %d seq %d" % (segment.index, name, key[1], number, sequence)
        if kind != PRODUCT and number in skip:
            match = bytes(data[:16]) in [option[:16] for option in options]
            detail += " (marked interval, header only)"
        # fault campaign: bits that a data-bit double error reaches
        allowed = getattr(segment, "fault_masks", {}).get(key)
        if not match and allowed is not None:
            match = any(all((a ^ b) & ~m & 0xFF == 0 for a, b, m in zip(data[:-2], option[:-2], allowed[:-2]))
                        for option in options)
            detail += " (bits reached by a data-bit double error compared for their marks only)"
        if not match:
            detail += ": " + describe_difference(kind, data, options[-1])
            if kind != PRODUCT and number in first_frames:
                hit = sorted(set(g for g in gaps if first_frames[number] <= g < first_frames[number] + frames))
                if hit:
                    detail += " (the interval holds frames %s, read from the capture FIFO with an in_valid gap)" % hit
        checks.record(name, match, detail)
        if kind == PRODUCT:
            uv_checked += 1
        sequence = (int.from_bytes(data[4:6], "big") + 1) & 0xFFFF

    # completeness
    started = [i["number"] for i in segment.intervals]
    if previous is not None:
        started += list(previous[1])
    for key in sorted(packets):
        kind, slice_index, number = key
        if kind == FLAGS:
            due = number + 2 in started
            written, drain = number + 1, FLAGS_DRAIN_NS
        elif kind == PRODUCT:
            last = [first + length - 1 for n, length, first in longs if n == number][0]
            due = last + slice_index + 3 in started
            written, drain = last + slice_index + 1, PRODUCT_DRAIN_NS
        else:
            continue
        ends = [i["time"] for i in segment.intervals if i["number"] == written]
        lost = ends and any(0 <= r - ends[0] <= drain for r in segment.link_resets + [segment.end or 0.0])
        excuse = getattr(segment, "fifo_excused", {}).get(key)
        if due and key not in seen and excuse:
            checks.record("science_arrived_excused", True, "segment %d %s slice %d number %d: %s" % (
                segment.index, "flags" if kind == FLAGS else "product", slice_index, number, excuse))
        elif due and (key in seen or not lost):
            checks.record("science_arrived", key in seen, "segment %d %s slice %d number %d" % (
                segment.index, "flags" if kind == FLAGS else "product", slice_index, number))
    diagnostics = sum(1 for k in packets if k[0] == DIAGNOSTIC)
    print("segment %d: %d intervals started, %d model packets, %d received and compared "
          "(%d of %d diagnostic slices, %d product slices%s)" % (
              segment.index, len(started), len(packets), len(seen),
              sum(1 for k in seen if k[0] == DIAGNOSTIC), diagnostics, uv_checked,
              ", %d carried from the segment before, %d marked intervals" % (len(carried), len(skip))
              if previous is not None or skip else ""))
    return sequence, seen


COUNT_MARGIN_NS = 100000.0     # a drop reaches its counter within this time of its interval start
DROP_KINDS = {"flags": FLAGS, "diagnostic": DIAGNOSTIC, "product": PRODUCT}


def drop_points(segment, model):
    """Time at which each science packet of the model is either written or
    dropped and counted: the second interval start after its interval for
    flags and diagnostic slices, and the start of the long integration after
    the next one for product slices (interface specification, Meeting
    requests). None where that start is not in the log."""
    packets, longs = model
    starts = {i["number"]: i["time"] for i in segment.intervals}
    following = {number: first + length for number, length, first in longs}
    points = {}
    for key in packets:
        kind, slice_index, number = key
        if kind == PRODUCT:
            swap = following.get(number + 1)
            points[key] = starts.get(swap) if swap is not None else None
        else:
            points[key] = starts.get(number + 2)
    return points


def check_streams(checks, segment, model, seen):
    """Which intervals carry which stream, and the drop counters. Every
    packet that the model gives and whose drop point came before a counter
    read has either arrived or been counted in that read."""
    packets, longs = model
    points = drop_points(segment, model)
    for name, time, value in segment.drop_counts:
        kind = DROP_KINDS[name]
        keys = [k for k in packets if k[0] == kind]
        near = [k for k in keys if points[k] is not None and abs(points[k] - time) < COUNT_MARGIN_NS]
        due = [k for k in keys if points[k] is not None and points[k] <= time - COUNT_MARGIN_NS]
        arrived = [k for k in due if k in seen]
        checks.record("drop_count_read", value >= 0 and not near, "segment %d %s counter read at %.0f ns: %s%s" % (
            segment.index, name, time, "no reply" if value < 0 else "value %d" % value,
            ", %d packets with a drop point within %.0f us" % (len(near), COUNT_MARGIN_NS / 1000.0) if near else ""))
        checks.record("drop_count_" + name, value >= 0 and len(arrived) + value == len(due),
                      "segment %d: %d %s packets due by %.0f ns, %d arrived, counter %d" % (
                          segment.index, len(due), name, time, len(arrived), value))

    # A diagnostic stream switched on must deliver. Every run of intervals
    # whose slices the model gives sends at least one of them.
    numbers = sorted(i["number"] for i in segment.intervals)
    runs, current = [], []
    for number in numbers:
        if (DIAGNOSTIC, 0, number) in packets:
            current.append(number)
        elif current:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    for run in runs:
        settled = [n for n in run if points.get((DIAGNOSTIC, 0, n)) is not None]
        if not settled:
            continue
        arrived = sum(1 for k in seen if k[0] == DIAGNOSTIC and k[2] in run)
        checks.record("diagnostic_run", arrived > 0, "segment %d intervals %d to %d: %d of %d diagnostic slices "
                      "arrived" % (segment.index, run[0], run[-1], arrived, 8 * len(run)))

    # streams of each interval, for the record
    for number in numbers:
        control = segment.controls.get(number)
        counts = []
        for kind, label in ((FLAGS, "flags"), (DIAGNOSTIC, "diagnostic")):
            want = sum(1 for k in packets if k[0] == kind and k[2] == number)
            got = sum(1 for k in seen if k[0] == kind and k[2] == number)
            counts.append("%s %d of %d" % (label, got, want))
        products = [(n, length, first) for n, length, first in longs if first + length - 1 == number]
        if products:
            n = products[0][0]
            want = sum(1 for k in packets if k[0] == PRODUCT and k[2] == n)
            got = sum(1 for k in seen if k[0] == PRODUCT and k[2] == n)
            counts.append("products of long integration %d %d of %d" % (n, got, want))
        print("segment %d interval %d: SCIENCE_CTRL %s, %s" % (
            segment.index, number, "-" if control is None else control, ", ".join(counts)))


def check_replies(checks, segment, dest):
    for command in segment.commands:
        replies = [p for p in segment.packets if p["link"] == command["link"] and p["time"] > command["time"]
                   and p["end"] == "eop" and len(p["data"]) >= 6 and p["data"][2] == REPLY
                   and int.from_bytes(p["data"][4:6], "big") == command["serial"]]
        label = "segment %d seq %d op %d address 0x%04x" % (segment.index, command["serial"], command["op"],
                                                           command["address"])
        if not replies:
            checks.record("reply", False, label + ": no reply")
            continue
        reply = replies[0]
        data = reply["data"]
        problems = []
        if len(data) != 26:
            checks.record("reply", False, label + ": %d bytes" % len(data))
            continue
        if crc16(data[:-2]) != int.from_bytes(data[-2:], "big"):
            problems.append("CRC")
        new_dest = dest
        if command["op"] == 1 and command["address"] == 0x0024 and command["status"] == 0:
            new_dest = command["data"] & 0xFF
        if data[0] not in (dest, new_dest):
            problems.append("destination %02x, expected %02x" % (data[0], dest))
        dest = new_dest
        if data[1] != 0xF1 or data[7] != 0 or data[12:16] != bytes([0, 0, 0, 8]):
            problems.append("fixed header bytes %s" % data[:16].hex())
        # The reply is built between the command and its arrival, so a change
        # of the active link in that time (a host select) allows either link.
        link = data[3] & 1
        links = {active_link(segment, command["time"]), active_link(segment, reply["time"])}
        tags = set(tag_candidates(segment, link, command["time"])) | set(tag_candidates(segment, link, reply["time"]))
        tags |= {(t[1], 1) for t in TIMECODES[link] if command["time"] <= t[0] <= reply["time"]}
        if (data[3] & 0xF6) != 0 or link not in links or (data[6], data[3] >> 3 & 1) not in tags:
            problems.append("status %02x time-code %d, expected link %s and one of %s" % (
                data[3], data[6], sorted(links), sorted(tags)))
        payload = data[16:24]
        if payload[0] != command["op"] or int.from_bytes(payload[2:4], "big") != command["address"]:
            problems.append("payload %s" % payload.hex())
        if payload[1] != command["status"]:
            problems.append("status %d, expected %d" % (payload[1], command["status"]))
        value = int.from_bytes(payload[4:8], "big")
        mask = command["mask"] & 0xFFFFFFFF
        if command["expect"] != -1 and (value & mask) != (command["expect"] & mask):
            problems.append("data 0x%08x, expected 0x%08x under mask 0x%08x" % (value, command["expect"] & mask,
                                                                              mask))
        checks.record("reply", not problems, label + (": " + ", ".join(problems) if problems else ""))
    return dest


def check_control(checks, segment, trained_events, sequence):
    events = {}
    for packet in segment.packets:
        data = packet["data"]
        if packet["end"] != "eop" or len(data) < 3 or data[2] not in (HOUSEKEEPING, EVENT):
            continue
        kind = data[2]
        name = "housekeeping" if kind == HOUSEKEEPING else "event"
        problems = []
        if len(data) != 16 + PAYLOAD[kind] + 2 or crc16(data[:-2]) != int.from_bytes(data[-2:], "big"):
            spoil = take_spoil(segment, "control", packet)
            if spoil is not None:
                checks.record(name + "_spoiled", True, "segment %d: %d-byte packet at %.0f ns, written as seq %d "
                              "during the %s flip" % (segment.index, len(data), packet["time"], spoil[2].sequence,
                                                     spoil[3]))
                sequence = (spoil[2].sequence + 1) & 0xFFFF
                continue
        if len(data) != 16 + PAYLOAD[kind] + 2:
            checks.record(name, False, "segment %d: %d bytes" % (segment.index, len(data)))
            continue
        if crc16(data[:-2]) != int.from_bytes(data[-2:], "big"):
            problems.append("CRC")
        number = int.from_bytes(data[4:6], "big")
        after_reset = any(r <= packet["time"] for r in segment.link_resets)
        restarted_fifo = fifo_gap(segment, "control", sequence, number)
        if restarted_fifo:
            checks.record(name + "_sequence_gap", True, "segment %d seq %d after %d, the numbers between lost in "
                          "control FIFO restarts" % (segment.index, number, sequence))
        if number != sequence and not (after_reset and number > sequence) and not restarted_fifo:
            problems.append("sequence %d, expected %d" % (number, sequence))
        sequence = (number + 1) & 0xFFFF
        link = active_link(segment, packet["time"])
        if packet["link"] != link:
            problems.append("on link %d, active %d" % (packet["link"], link))
        if data[1] != 0xF1 or data[7] != 0 or data[12:14] != b"\0\0" or int.from_bytes(data[14:16], "big") != PAYLOAD[kind]:
            problems.append("header %s" % data[:16].hex())
        if kind == EVENT:
            events[data[16]] = events.get(data[16], 0) + 1
        checks.record(name, not problems, "segment %d seq %d%s" % (segment.index, number,
                                                                   ": " + ", ".join(problems) if problems else ""))
    # None where the events 0x02 of the whole run are checked by the spacing rule
    if trained_events is not None:
        checks.record("event_lanes_trained", events.get(2, 0) == trained_events,
                      "segment %d: %d events 0x02, expected %d" % (segment.index, events.get(2, 0), trained_events))
    failovers = segment.expect.get("failovers", 0)
    checks.record("event_no_failover" if failovers == 0 else "event_failovers", events.get(3, 0) == failovers,
                  "segment %d: %d failover events, expected %d" % (segment.index, events.get(3, 0), failovers))
    discards = segment.expect.get("discards", 0)
    checks.record("event_reply_discarded", events.get(5, 0) == discards,
                  "segment %d: %d reply-discarded events, expected %d" % (segment.index, events.get(5, 0), discards))
    return sequence


def check_link_faults(checks, segment):
    """Discarded replies, packets cut by a link fault and sent again, and
    packets that should never have left."""
    events = [p for p in segment.packets if p["end"] == "eop" and len(p["data"]) == 22 and p["data"][2] == EVENT]
    for link, time, serial in segment.dropped:
        replies = [p for p in segment.packets if p["link"] == link and p["time"] > time and p["end"] == "eop"
                   and len(p["data"]) == 26 and p["data"][2] == REPLY and int.from_bytes(p["data"][4:6], "big") == serial]
        detail = (link << 16) | serial
        found = [p for p in events if p["time"] > time and p["data"][16] == 5
                 and int.from_bytes(p["data"][17:20], "big") == detail]
        checks.record("reply_discarded", not replies and len(found) == 1,
                      "segment %d seq %d on link %d: %d replies, %d events 0x05 with detail 0x%05x%s" % (
                          segment.index, serial, link, len(replies), len(found), detail,
                          " on link %d, %.0f ns after the command" % (found[0]["link"], found[0]["time"] - time)
                          if found else ""))

    # The first packet that the fault cut on its link, and the same packet
    # (type, slice, number, sequence) whole afterwards on either link.
    for kind, link, time in segment.faults:
        cut = [p for p in segment.packets if p["link"] == link and p["time"] >= time and p["end"] in ("cut", "eep")
               and len(p["data"]) > 0]
        label = "segment %d %s fault on link %d at %.0f ns" % (segment.index, kind, link, time)
        if not cut:
            checks.record("fault_cut", False, label + ": no packet cut on the link")
            continue
        cut = cut[0]
        data = cut["data"]
        checks.record("fault_cut", True, label + ": %d bytes of type %s cut at %.0f ns" % (
            len(data), "%02x" % data[2] if len(data) > 2 else "unknown", cut["time"]))
        if len(data) < 6 or data[2] not in (FLAGS, PRODUCT, DIAGNOSTIC):
            later = [p for p in segment.packets if p["link"] == link and p["time"] > cut["time"]]
            whole = bool(later) and later[0]["end"] == "eop" and len(later[0]["data"]) >= 18 and \
                crc16(later[0]["data"][:-2]) == int.from_bytes(later[0]["data"][-2:], "big")
            checks.record("fault_next_whole", whole, label + ": next packet on the link %s" % (
                "whole from its first byte" if whole else "missing or not whole"))
            continue
        # A science packet is known by its type and sequence number
        again = [p for p in segment.packets if p["time"] > cut["time"] and p["end"] == "eop" and len(p["data"]) > 12
                 and p["data"][2] == data[2] and p["data"][4:6] == data[4:6]]
        if not again:
            checks.record("fault_resent", False, label + ": the cut packet never arrived whole")
            continue
        again = again[0]
        checks.record("fault_resent", again["data"][:len(data)] == data,
                      label + ": type %02x slice %d number %d seq %d resent whole on link %d, %.1f us after the "
                      "fault, %d bytes had arrived before the cut, header time-code %d of link %d kept" % (
                          data[2], again["data"][7], int.from_bytes(again["data"][8:12], "big"),
                          int.from_bytes(data[4:6], "big"), again["link"], (again["time"] - time) / 1000.0, len(data),
                          again["data"][6], again["data"][3] & 1))

    stray = [p for p in segment.packets if p["end"] == "eop" and len(p["data"]) < 16]
    checks.record("stray_packet", not stray, "segment %d: %d packets shorter than a header ended with EOP%s" % (
        segment.index, len(stray), ", the first %s" % stray[0]["data"].hex() if stray else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a top-level testbench log against the model.")
    parser.add_argument("log")
    parser.add_argument("--case", required=True, help="folder written by gen_case.py")
    parser.add_argument("--model", required=True, help="folder holding the rfimodel package")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt-expected", action="store_true",
                        help="flip one payload bit of every expected diagnostic packet (shows the check failing)")
    parser.add_argument("--simulation-status", type=int, default=0)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--model-frames", type=int, default=0,
                        help="run the model over at least this many frames, for a log that is still growing")
    parser.add_argument("--reuse-model", action="store_true",
                        help="take the model output already in --out instead of running the model again")
    args = parser.parse_args()

    checks = Checks(args.verbose)
    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.log):
        checks.record("log", False, "no simulation log")
        print("%d passed, %d failed" % (checks.passed, checks.failed))
        return 1
    samples = np.load(os.path.join(args.case, "samples.npy"))
    registers = {}
    for line in open(os.path.join(args.case, "registers.hex")):
        if line.startswith("//") or not line.strip():
            continue
        address, value = int(line[:4], 16), int(line[4:12], 16)
        if address != 0xFFFF:
            registers[address] = value
    registers[0x0024] = 0x42

    segments, modes, tb_checks = parse_log(args.log)
    if any(line.startswith(("inject ", "inject_single ")) for line in open(args.log)):
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "faults"))
        import check_faults
        check_faults.attach(checks, segments, args.log)
    if any(line.startswith("inject_event ") for line in open(args.log)):
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "faults"))
        import check_faults
        check_faults.attach_events(checks, args.log, segments)
    for name, ok, detail in tb_checks:
        checks.record(name, ok, detail)
    checks.record("log_complete", any(s.end is not None for s in segments), "simulation reached its end")
    checks.record("simulation_exit", args.simulation_status == 0, "exit status %d" % args.simulation_status)

    defaults = {}
    for line in open(os.path.join(args.case, "defaults.hex")):
        if line.startswith("//") or not line.strip():
            continue
        address, value = int(line[:4], 16), int(line[4:12], 16)
        if address != 0xFFFF:
            defaults[address] = value
    commits = commit_history(segments, defaults)
    check_expected_events(checks, segments)
    check_event_budget(checks, segments, args.log)

    link_changes(segments)
    control_sequence = 0
    science_sequence = 0
    previous = None
    first_sample = None
    gaps = []
    dest = DEFAULT_DEST
    for segment in segments:
        dest = check_replies(checks, segment, DEFAULT_DEST if segment.kind == "ext" else dest)
        if segment.kind == "ext":
            control_sequence = 0
        starts = sum(1 for change in segment.clock if change[1] == 1)
        starts = segment.expect.get("trained", starts)
        if getattr(segment, "trained_by_rule", False):
            starts = None
        control_sequence = check_control(checks, segment, starts, control_sequence)
        check_link_faults(checks, segment)
        check_resume_positions(checks, segment)
        if segment.kind != "adc":
            previous = None
            if segment.kind != "dsp96":
                science_sequence = 0
        if segment.captures or segment.kind == "ext":
            first_sample = align(checks, segment, samples, modes)
            gaps = []
        gaps = gaps + segment.gaps
        if first_sample is None:
            continue
        if any(i["frame"] < 0 for i in segment.intervals):
            checks.record("frame_alignment", False, "segment %d: an interval started on a frame-start word that "
                          "the probe did not see enter the spectrum FIFO" % segment.index)
            continue
        if not segment.intervals:
            checks.record("science_model", False, "segment %d: no interval started" % segment.index)
            continue
        positions = None
        if segment.sets:
            positions = interval_commits(checks, segment, commits)
            if positions is None:
                continue
        else:
            wrong_m = [i for i in segment.intervals if i["frames"] != registers.get(0x0100, 384)]
            checks.record("interval_settings", not wrong_m, "segment %d: %d intervals started with M other than "
                          "%d" % (segment.index, len(wrong_m), registers.get(0x0100, 384)))
        marks, skip = window_marks(checks, segment, received_status(segment), registers.get(0x0100, 384))
        skip = skip | getattr(segment, "header_only", set())
        switch = None
        uploads = [w[1][1] for w in segment.windows if w[0] == "tap_change"]
        if uploads:
            later = [p for p, i in enumerate(segment.intervals) if i["time"] >= min(uploads)]
            switch = later[0] if later else len(segment.intervals)
        model, error = run_model(args, segment, first_sample, samples, modes, registers, args.out,
                                 positions=positions, marks=marks, switch=switch)
        checks.record("science_model", model is not None, "segment %d: model run %s" % (
            segment.index, "done" if model else "failed: " + str(error)))
        if model is None:
            continue
        if args.corrupt_expected:
            packets, longs = model
            for key in packets:
                if key[0] == DIAGNOSTIC:
                    flipped = bytearray(packets[key])
                    flipped[16 + 37] ^= 0x10
                    packets[key] = bytes(flipped)
        check_interval_frames(checks, segment, os.path.join(args.out, "segment%d.expected" % segment.index))
        science_sequence, seen = check_science(checks, segment, model, registers, gaps, skip,
                                               previous if segment.kind == "adc" else None, science_sequence)
        if segment.drop_counts or segment.controls:
            check_streams(checks, segment, model, seen)
        check_resume(checks, segment)

        # What the next segment may still receive after an ADC clock loss:
        # every packet not yet seen, except those of the interval that the
        # loss dropped.
        starts = {i["number"]: i["time"] for i in segment.intervals}
        dropped = {max(starts)}
        if segment.kind == "adc" and previous is not None:
            (old_packets, old_longs), old_starts, old_seen, old_dropped = previous
            unseen = {key: value for key, value in old_packets.items() if key not in old_seen
                      and not (key[0] != PRODUCT and key[2] in old_dropped)}
            unseen.update(model[0])
            longs = list(model[1]) + [entry for entry in old_longs if entry[0] not in [n for n, _, _ in model[1]]]
            previous = ((unseen, longs), {**old_starts, **starts}, seen, dropped)
        else:
            previous = (model, starts, seen, dropped)

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
