import argparse
import collections
import os
import re
import sys

FRAME_NS = 2048 * 1000.0 / 96
FLAGS, PRODUCT, DIAGNOSTIC = 1, 2, 3
EVENT = 5
HOUSEKEEPING = 4
LENGTH = {FLAGS: 16 + 384 + 2, PRODUCT: 16 + 4352 + 2, DIAGNOSTIC: 16 + 6144 + 2}
VOTED_REPAIR_EDGES = 1              # a voted group, the next edge (specification, Triplicated state)

COUNTERS = {0x0080: "TAP_CORRECTED", 0x0084: "TAP_UNCORRECTABLE", 0x008C: "MOMENT_CORRECTED",
            0x0090: "MOMENT_UNCORRECTABLE", 0x0094: "STOKES_CORRECTED", 0x0098: "STOKES_UNCORRECTABLE",
            0x009C: "PARITY_PFB", 0x00A0: "PARITY_FFT", 0x00C0: "CORRUPT_INTERVALS"}
# Spectrum FIFO parity errors count in PARITY_FFT (specification, Spectrum stream).
PULSES_OF_COUNTER = {0x0080: ("tap_corrected",), 0x0084: ("tap_uncorrectable",), 0x008C: ("moment_corrected",),
                     0x0090: ("moment_uncorrectable",), 0x0094: ("stokes_corrected",),
                     0x0098: ("stokes_uncorrectable",), 0x009C: ("parity_pfb",),
                     0x00A0: ("parity_fft", "parity_spectrum"), 0x00C0: ("corrupt_interval",)}


class Injection:
    def __init__(self, words):
        self.kind = words[1]
        self.target = int(words[2])
        self.address = int(words[3])
        self.time = float(words[5])
        self.frame = int(words[6])
        self.long_number = int(words[10])
        self.detail = words[11:]
        self.pulse = None                    # expected pulse name, None for none
        self.window = (self.time, self.time)
        self.match = None
        self.note = ""
        self.group = ""


def parse(path):
    log = {"targets": {}, "injections": [], "flips": [], "pulses": [], "counters": collections.defaultdict(dict),
           "last": [], "reads": [], "ready": [], "ready_time": {}, "store_reads": [], "long_ready": [],
           "intervals": [], "end": None, "flips_done": None,
           "held": [], "loads": [], "events": [], "events_done": None,
           "data_intervals": set(), "masks": {}, "part": None, "refires": [], "singles": [],
           "singles_done": None, "releases": collections.defaultdict(list),
           "handshake_flips": [], "handshake_words": [], "commits": [], "commit_clears": [], "selects": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "inject_target":
            log["targets"][int(words[1])] = (words[2], int(words[3]), int(words[4]), words[5])
        elif kind == "inject":
            log["injections"].append(Injection(words))
        elif kind == "inject_flip":
            log["flips"].append((int(words[1]), int(words[2]), float(words[3]), int(words[4]), int(words[5])))
        elif kind == "inject_pulse":
            log["pulses"].append((words[1], float(words[2]), words[3:]))
        elif kind == "inject_counter":
            if words[1] == "last":
                log["last"].append((float(words[4]), int(words[3])))
            else:
                log["counters"][words[1]][int(words[2])] = (int(words[3]), float(words[4]))
        elif kind == "inject_ready":
            log["ready"].append(int(words[2]))
            log["ready_time"][int(words[2])] = float(words[1])
        elif kind == "inject_store_read":
            log["store_reads"].append((float(words[1]), int(words[2]), int(words[3]), int(words[4])))
        elif kind == "inject_stokes_read":
            log["reads"].append((float(words[1]), int(words[2]), int(words[3])))
        elif kind == "inject_end":
            log["end"] = (float(words[1]), int(words[2]), int(words[3]))
        elif kind == "inject_flips_done":
            log["flips_done"] = (float(words[1]), int(words[2]))
        elif kind == "interval":
            # the probe logs the count of long integrations started, which
            # already includes the one in progress unless this interval starts it
            started, new = int(words[5]), int(words[6])
            log["intervals"].append({"time": float(words[2]), "frame": int(words[3]), "number": int(words[4]),
                                     "long": started if new else started - 1, "long_new": new,
                                     "frames": int(words[7])})
        elif kind == "inject_long_ready":
            log["long_ready"].append((float(words[1]), int(words[2])))
        elif kind == "inject_held":
            log["held"].append([float(w) if "." in w else int(w) for w in words[1:12]])
        elif kind == "inject_load":
            log["loads"].append(words[1:14])
        elif kind == "inject_event":
            log["events"].append({"event": words[1], "target": int(words[2]), "bit": int(words[3]),
                                  "time": float(words[4]), "applied": int(words[5]), "after_release": int(words[6]),
                                  "in_reset": int(words[7]), "masked": int(words[8]), "before": int(words[9]),
                                  "after": int(words[10]), "domain": words[11]})
        elif kind == "inject_events_done":
            log["events_done"] = (float(words[1]), int(words[2]), int(words[3]))
        elif kind == "inject_part":
            log["part"] = (words[1], set(words[2:]))
        elif kind == "inject_refire":
            log["refires"].append((int(words[1]), int(words[2]), float(words[3]), int(words[4])))
        elif kind == "inject_single":
            log["singles"].append({"target": int(words[1]), "bit": int(words[2]), "time": float(words[3]),
                                   "settled": int(words[4]), "before": int(words[5]), "after": int(words[6]),
                                   "back": float(words[7]), "links": int(words[8])})
        elif kind == "inject_singles_done":
            log["singles_done"] = float(words[1])
        elif kind == "reset_release":
            log["releases"][words[2]].append(float(words[1]))
        elif kind == "handshake_flip":
            log["handshake_flips"].append((int(words[1]), int(words[2]), int(words[3]), float(words[4])))
        elif kind == "handshake_word":
            log["handshake_words"].append((int(words[1]), int(words[2]), float(words[3]), int(words[4]),
                                           int(words[5]), int(words[6])))
        elif kind == "inject_commit":
            log["commits"].append((float(words[1]), float(words[2]), int(words[3]), " ".join(words[4:])))
        elif kind == "commit_clear":
            log["commit_clears"].append((float(words[1]), int(words[2]), [int(w) for w in words[3:7]]))
        elif kind == "inject_select":
            log["selects"].append((float(words[1]), int(words[2]), int(words[3])))
    return log


def group_name(path):
    """Group of a register copy (the path up to tmr_a, tmr_b or tmr_c, or the
    deskew settings), or the memory instance."""
    path = path.replace("tb_top.dut.", "")
    path = re.sub(r"\.fault_(tap|load).*$", "", path)
    path = re.sub(r"\.(tmr_[abc])$", "", path)
    return re.sub(r"\.settings\.[abc]$", ".settings", path)


# EXPECTATIONS
class Timeline:
    """Interval spans at dsp72 (by time) and at the front end (by frame)."""

    def __init__(self, intervals):
        self.intervals = sorted(intervals, key=lambda i: i["time"])

    def at_time(self, time):
        found = None
        for index, interval in enumerate(self.intervals):
            if interval["time"] <= time:
                found = index
        return found

    def start(self, index):
        return self.intervals[index]["time"] if 0 <= index < len(self.intervals) else None

    def numbers_of_frames(self, first, last):
        return {i["number"] for i in self.intervals if i["frame"] <= last and i["frame"] + i["frames"] > first}


# BYTES A DATA-BIT DOUBLE ERROR REACHES
# The design goes on with the stored data bits of an uncorrectable word,
# which the model cannot follow. These bits of a packet (by kind, slice and
# number) are compared only through the marks and poison bits that the
# model is given.
def allow(masks, kind, slice_index, number, offset, bits, count=1):
    mask = masks.setdefault((kind, slice_index, number), bytearray(LENGTH[kind]))
    for i in range(count):
        mask[16 + offset + i] |= bits


def allow_moment_bin(masks, number, bin_index):
    """Both flag bits of the bin in the flags packet, and its six moments in
    the diagnostic slice."""
    allow(masks, FLAGS, 0, number, (2 * bin_index) // 8, 3 << ((2 * bin_index) % 8))
    allow(masks, DIAGNOSTIC, bin_index // 128, number, (bin_index % 128) * 48, 0xFF, 48)


def allow_stokes_bin(masks, long_number, bin_index):
    """I, Q, U, V and the accepted count of the bin, but not its poison bit."""
    offset = (bin_index % 128) * 34
    allow(masks, PRODUCT, bin_index // 128, long_number, offset, 0xFF, 32)
    allow(masks, PRODUCT, bin_index // 128, long_number, offset + 32, 0x07)
    allow(masks, PRODUCT, bin_index // 128, long_number, offset + 33, 0xFF)


def expect(log, timeline, results):
    """Fills in each injection's expected pulse and window, and returns the
    model lines (by interval number and long number) and the marks that
    must or may show."""
    bin_corrupt = collections.defaultdict(set)        # interval number -> bins
    poison = collections.defaultdict(set)             # long number -> bins
    store_lost = collections.defaultdict(set)         # interval number -> (store, word)
    must = set()                                      # interval numbers that must be corrupt
    may = set()
    raises = []                                       # uncorrectable tap words: earliest, latest, detail
    # A bad tap word is reported once until a write to it (front-end note,
    # Error reports). The campaign repairs words by deposit, which is no write.
    reported = set()
    targets = log["targets"]

    for injection in log["injections"]:
        kind = injection.kind
        time = injection.time
        index = timeline.at_time(time)
        if index is None:
            injection.note = "before the first interval"
            results.record("inject_timing", False, "%s at %.0f ns: no interval started" % (kind, time))
            continue
        interval = timeline.intervals[index]
        next_start = timeline.start(index + 1)
        injection.group = group_name(targets[injection.target][3]) if injection.target in targets else kind

        if kind == "tap_single":
            injection.pulse = "tap_corrected"
            injection.window = (time, time + 2.2 * FRAME_NS)
        elif kind == "tap_double":
            injection.pulse = "tap_uncorrectable"
            injection.window = (time, time + 1.2 * FRAME_NS)
            channel = int(injection.detail[0])
            word = (channel << 11) | injection.address
            if word in reported:
                injection.pulse = None
                injection.note = "word reported before and not written since"
            else:
                reported.add(word)
                raises.append((time, time + 1.2 * FRAME_NS, word))
            repair = [r for r in log["injections"] if r.kind == "tap_repair" and r.target == injection.target
                      and r.address == injection.address and r.time > time]
            last_frame = repair[0].frame if repair else injection.frame + 1000
            must |= timeline.numbers_of_frames(injection.frame + 1, last_frame - 1)
            may |= timeline.numbers_of_frames(injection.frame, last_frame)
            if "data" in injection.detail:
                log["data_intervals"] |= timeline.numbers_of_frames(injection.frame, last_frame)
        elif kind == "tap_repair":
            continue
        elif kind in ("pfb_parity", "pfb_port"):
            injection.pulse = "parity_pfb"
            injection.window = (time, time + 1.2 * FRAME_NS)
            first = injection.frame + (1 if kind == "pfb_port" else 0)
            must |= timeline.numbers_of_frames(first + 1, first + 6)
            may |= timeline.numbers_of_frames(first - 1, first + 8)
        elif kind == "store_single":
            # found by the Stokes pass at the first bin of the word
            injection.pulse = "moment_corrected"
            injection.window = (time, time + 40000.0)
        elif kind == "store_double":
            # The words of the interval whose flag pass has just written them read
            # as all ones at the Stokes pass and at the formatter, and their bins
            # are poisoned in the products.
            injection.pulse = "moment_uncorrectable"
            injection.window = (time, time + 40000.0)
            store, number = injection.detail[0], int(injection.detail[1])
            store_lost[number].add((store, injection.address))
            store_timing(log, injection, store, number, results)
        elif kind == "twiddle_single":
            # corrected on every read and written back at once, so no mark
            injection.pulse = "parity_fft"
            injection.window = (time, time + 2.2 * FRAME_NS)
        elif kind == "twiddle_double":
            # frames that read the word before its rebuild are marked; whether
            # any did is seen on the mark probe
            injection.pulse = "parity_fft"
            injection.window = (time, time + 2.2 * FRAME_NS)
            channel = int(injection.detail[0])
            frames = timeline.numbers_of_frames(injection.frame - 3, injection.frame + 3)
            may |= frames
            marked = [p for p in log["pulses"] if p[0] == "twiddle_mark" and int(p[2][0]) == channel
                      and time < p[1] <= time + 3 * FRAME_NS]
            injection.note = "%d frame marks" % len(marked)
            if marked:
                if len(frames) == 1:
                    must |= frames
                else:
                    results.record("inject_timing", False, "%s at %.0f ns spans intervals %s" % (
                        kind, time, sorted(frames)))
        elif kind == "spectrum_parity":
            # checked as the word leaves s0 and marked on the bank of its
            # operation, which is the interval running at dsp72
            injection.pulse = "parity_spectrum"
            injection.window = (time, time + 5000.0)
            must.add(interval["number"])
            may.add(interval["number"])
            if time < interval["time"] + 1.1 * FRAME_NS or (next_start and time > next_start - 1.1 * FRAME_NS):
                results.record("inject_timing", False, "%s at %.0f ns lies at the edge of interval %d" % (
                    kind, time, interval["number"]))
        elif kind == "fft_parity":
            injection.pulse = "parity_fft"
            injection.window = (time, time + 1.0 * FRAME_NS)
            frames = timeline.numbers_of_frames(injection.frame - 2, injection.frame + 1)
            may |= frames
            if len(frames) == 1:
                must |= frames
        elif kind in ("moment_single", "moment_double"):
            double = kind == "moment_double"
            where = injection.detail[2]
            injection.pulse = "moment_uncorrectable" if double else "moment_corrected"
            if where == "standby":
                # found by the flag pass of the interval that has just ended
                number = timeline.intervals[index - 1]["number"] if index > 0 else None
                injection.window = (time, time + 100000.0)
            elif where == "stage3":
                number = interval["number"]
                injection.window = (time, time + 1000.0)
            elif where == "stage6":
                # read before the deposit, written over it three edges later
                number = None
                injection.pulse = None
            else:
                number = interval["number"]
                if time < interval["time"] + 1.1 * FRAME_NS:
                    results.record("inject_timing", False, "%s at %.0f ns lies in the first frame of interval %d" % (
                        kind, time, number))
                injection.window = (time, time + 2 * FRAME_NS + 100000.0)
            if double and number is not None:
                bin_corrupt[number].add(injection.address)
                if "data" in injection.detail:
                    allow_moment_bin(log["masks"], number, injection.address)
        elif kind in ("stokes_single", "stokes_double"):
            double = kind == "stokes_double"
            where = injection.detail[2]
            injection.pulse = "stokes_uncorrectable" if double else "stokes_corrected"
            if next_start is None:
                injection.note = "after the last interval start"
                continue
            if where in ("pass_read", "pass_write"):
                # the pass running now works on the interval that has just
                # ended, and reads only if that is not the first of its long
                # integration; an operation past its read writes over the error
                ended = timeline.intervals[index - 1] if index > 0 else None
                if where == "pass_write":
                    injection.pulse = None
                    injection.note = "written over in flight"
                elif ended is None or ended["long_new"]:
                    injection.pulse = None
                    injection.note = "first interval of its long integration, overwritten"
                else:
                    injection.window = (time, time + 2000.0)
                    if double:
                        poison[ended["long"]].add(injection.address)
            elif where == "sweep_read":
                injection.window = (time, time + 2000.0)
                if double:
                    injection.note = "standby"
            elif where == "active":
                # read by the Stokes pass of this interval, unless it is the
                # first of its long integration, which writes without reading
                if interval["long_new"]:
                    injection.pulse = None
                    injection.note = "first interval of long integration %d, overwritten" % interval["long"]
                else:
                    injection.window = (time, next_start + 200000.0)
                    if double:
                        poison[interval["long"]].add(injection.address)
                        if "data" in injection.detail:
                            allow_stokes_bin(log["masks"], interval["long"], injection.address)
            else:
                # read by the sweep that starts with the next interval; the
                # poison reaches the packet only if the formatter reads the
                # count word after the sweep
                injection.window = (time, next_start + 100000.0)
                if double:
                    injection.note = "standby"
        elif kind == "fft_count":
            # The line repairs the distance of its counts on the next edges
            # and reports it once as a parity error. The frames that leave
            # the stage in the next two passes of the line may hold wrong
            # words and carry the mark: the frame leaving the FFT at the
            # flip (detail) and up to four after it. The frame leaving the
            # stage at the repair is marked, and it is the first or the
            # second of them, which the scenario keeps in one interval.
            injection.pulse = "parity_fft"
            injection.window = (time - 100.0, time + 1000.0)
            frame = int(injection.detail[2])
            frames = timeline.numbers_of_frames(frame - 1, frame + 4)
            marked = timeline.numbers_of_frames(frame, frame + 1)
            may |= frames
            log["data_intervals"] |= frames
            if len(marked) == 1:
                must |= marked
            else:
                results.record("inject_timing", False, "%s at %.0f ns: frames %d and %d lie in intervals %s" % (
                    kind, time, frame, frame + 1, sorted(marked)))
        elif kind == "handshake":
            # flips armed in a handshake, checked from the tap's notes
            injection.note = "%s flips armed" % injection.detail[0]
        elif kind == "live_single":
            # one copy of a bin-corrupt map bit, masked by the vote on read
            injection.note = "masked by the vote"
        else:
            results.record("inject_kind", False, "unknown injection kind %s" % kind)

    expect_singles(log, timeline, results, may)
    twiddle_marks(log, results)
    return bin_corrupt, poison, store_lost, must, may, raises


# SINGLE COPIES
# The pointer registers of the FIFOs and the twiddle scrub slots hold their
# state once. An upset there must be masked, or recovered from with the
# damage marked: the interval running at dsp72 at the flip and the next one
# may carry the corrupt mark, and then only their headers are compared, and
# the links must be back in Run before the next flip. A slot upset may also
# count table events in PARITY_FFT and mark frames within three frames.
SINGLE_KINDS = ("fifo_pointer", "packet_pointer", "twiddle_slot")
FIFO_REGISTERS = ("wr_bin", "wr_gray", "rd_bin", "rd_gray", "rd_ptr_to_wr.meta", "rd_ptr_to_wr.stable",
                  "wr_ptr_to_rd.meta", "wr_ptr_to_rd.stable")
PACKET_REGISTERS = ("wr_ptr", "wr_commit", "commit_bin", "commit_gray", "wr_start_bin", "start_to_wr.meta",
                    "start_to_wr.stable", "rd_ptr", "rd_start", "rd_commit", "start_bin", "start_gray", "fetch_ptr",
                    "commit_to_rd.meta", "commit_to_rd.stable", "rd_start_parity")
SLOT_WINDOW_NS = 3 * FRAME_NS
# single copies that check themselves: the delay-line counts and the words
# of the handshakes with a parity bit
CHECKED_KINDS = ("fft_count", "handshake")


def single_register(kind, width, bit):
    """Register name and bit of a flip from the tap's bit numbering."""
    if kind == "fifo_pointer":
        step = width // len(FIFO_REGISTERS)
        return FIFO_REGISTERS[bit // step], bit % step
    if kind == "packet_pointer":
        step = (width - 1) // (len(PACKET_REGISTERS) - 1)
        return PACKET_REGISTERS[bit // step], bit % step
    return "job_code", bit


def single_windows(log):
    """Windows in which a slot upset may raise table events and frame marks."""
    targets = log["targets"]
    return [(s["time"], s["time"] + SLOT_WINDOW_NS) for s in log["singles"]
            if s["target"] in targets and targets[s["target"]][0] == "twiddle_slot"]


def expect_singles(log, timeline, results, may):
    targets = log["targets"]
    for flip in log["singles"]:
        if flip["target"] not in targets:
            results.record("single_flip", False, "flip of target %d, which the log does not list" % flip["target"])
            continue
        kind, width, depth, path = targets[flip["target"]]
        register, bit = single_register(kind, width, flip["bit"])
        index = timeline.at_time(flip["time"])
        numbers = set()
        if index is not None:
            numbers = {timeline.intervals[i]["number"] for i in (index, index + 1) if i < len(timeline.intervals)}
        may |= numbers
        log["data_intervals"] |= numbers
        results.record("single_flip", flip["links"] == 1, "%s %s bit %d at %.0f ns%s: both links in Run %.1f us "
                       "later%s" % (group_name(path), register, bit, flip["time"],
                                    " (FIFO empty)" if flip["settled"] and kind != "twiddle_slot" else "",
                                    (flip["back"] - flip["time"]) / 1000.0, "" if flip["links"] else ", not by then"))
    if log["singles"]:
        results.record("single_flips_done", log["singles_done"] is not None,
                       "%d single-copy flips, the list %s" % (len(log["singles"]), "ended" if log["singles_done"]
                                                              else "did not reach its end"))


def store_timing(log, injection, store, number, results):
    """The deposit must come before the Stokes pass and the formatter read the
    word, or the model's outcome does not apply."""
    space = 0 if store == "flag" else 1
    ready = log["ready_time"].get(number)
    bins = injection.address * (32 if store == "flag" else 64)
    reads = [r[0] for r in log["store_reads"] if r[1] == space and r[2] == injection.address and r[3] == number]
    early = ready is None or injection.time > ready + bins * 1000.0 / 72.0
    results.record("inject_timing", not early and bool(reads) and reads[0] > injection.time,
                   "store_double %s word %d of interval %d at %.0f ns: interval ready at %s, formatter read at %s" % (
                       store, injection.address, number, injection.time,
                       "%.0f ns" % ready if ready is not None else "never",
                       "%.0f ns" % reads[0] if reads else "never"))


def twiddle_marks(log, results):
    """Every frame mark from a twiddle table follows a double error of its channel."""
    doubles = [(int(i.detail[0]), i.time) for i in log["injections"] if i.kind == "twiddle_double"]
    marks = [(int(p[2][0]), p[1]) for p in log["pulses"] if p[0] == "twiddle_mark"]
    slots = single_windows(log)
    stray = [m for m in marks if not any(c == m[0] and t < m[1] <= t + 3 * FRAME_NS for c, t in doubles)
             and not any(start < m[1] <= end for start, end in slots)]
    results.record("inject_twiddle_marks", not stray, "%d twiddle frame marks for %d double errors, %d outside "
                   "their windows%s" % (len(marks), len(doubles), len(stray),
                                        ", first at %.0f ns" % stray[0][1] if stray else ""))


def standby_poison(log, poison):
    """A double error in the standby Stokes bank poisons its bin in the long
    integration that the bank holds (the one of the last long_ready), and
    the packet shows it only if the formatter reads the count word after the
    sweep has found the error and before the next long_ready."""
    for injection in log["injections"]:
        if injection.kind != "stokes_double" or injection.note != "standby":
            continue
        held = [r for r in log["long_ready"] if r[0] < injection.time]
        after = [r[0] for r in log["long_ready"] if r[0] > injection.time]
        if not held:
            injection.note = "standby bank holds no long integration yet"
            continue
        number = held[-1][1]
        until = after[0] if after else float("inf")
        later = [r for r in log["reads"] if r[1] == injection.address and r[2] == number
                 and injection.match is not None and injection.match + 100.0 < r[0] < until]
        if later:
            poison[number].add(injection.address)
            injection.note = "poison expected in long integration %d, read at %.0f ns" % (number, later[0][0])
        else:
            injection.note = "count word of long integration %d read before the sweep" % number


def standby_data(log):
    """A data-bit double error in the standby Stokes bank reaches the bin's
    bytes in the long integration that the bank holds, whenever the
    formatter reads them after the error."""
    for injection in log["injections"]:
        if injection.kind != "stokes_double" or "data" not in injection.detail:
            continue
        if injection.detail[2] not in ("standby", "sweep_read"):
            continue
        held = [r for r in log["long_ready"] if r[0] < injection.time]
        if held:
            allow_stokes_bin(log["masks"], held[-1][1], injection.address)


def match_pulses(log, results):
    """Each expected pulse is matched with one logged pulse of its name inside
    its window, earliest first. Pulses left over are unexpected."""
    by_name = collections.defaultdict(list)
    for name, time, rest in log["pulses"]:
        if name not in ("corrupt_interval", "twiddle_mark"):
            by_name[name].append([time, rest, False])
    for injection in sorted(log["injections"], key=lambda i: i.window[1]):
        if injection.pulse is None:
            continue
        for pulse in by_name[injection.pulse]:
            if pulse[2] or not injection.window[0] < pulse[0] <= injection.window[1]:
                continue
            rest = pulse[1]
            if injection.pulse in ("tap_corrected", "tap_uncorrectable"):
                if int(rest[0]) != int(injection.detail[0]) or int(rest[1]) != injection.address:
                    continue
            if injection.pulse == "parity_fft":
                if int(rest[int(injection.detail[0])]) != 1:
                    continue
            pulse[2] = True
            injection.match = pulse[0]
            break
    for injection in log["injections"]:
        if injection.kind == "tap_repair":
            continue
        label = "%s %s word %d at %.0f ns" % (injection.kind, injection.group, injection.address, injection.time)
        if injection.pulse is None:
            results.record("inject_outcome", True, label + ": no pulse expected (%s)" % (
                injection.note or "overwritten in flight"))
        else:
            results.record("inject_outcome", injection.match is not None, label + ": %s %s%s" % (
                injection.pulse, "at %.0f ns" % injection.match if injection.match else "missing",
                " (%s)" % injection.note if injection.note else ""))
    log["optional"] = collections.Counter()
    for start, end in single_windows(log):
        for pulse in by_name.get("parity_fft", []):
            if not pulse[2] and start < pulse[0] <= end:
                pulse[2] = True
                log["optional"]["parity_fft"] += 1
    for name, pulses in by_name.items():
        extra = [p[0] for p in pulses if not p[2]]
        results.record("inject_unexpected", not extra, "%d %s pulses without an injection%s" % (
            len(extra), name, ", first at %.0f ns" % extra[0] if extra else ""))
    return by_name


def check_plan(log, results):
    """No SECDED word is injected again while an earlier error in it still
    waits for its reader, since the two would add up to an error of another
    kind (a double on top of a single reads as a single)."""
    kinds = ("moment_single", "moment_double", "stokes_single", "stokes_double", "store_single", "store_double")
    injections = sorted((i for i in log["injections"] if i.kind in kinds), key=lambda i: i.time)
    overlaps = []
    for k, later in enumerate(injections):
        for earlier in injections[:k]:
            if (earlier.target, earlier.address) == (later.target, later.address) and earlier.pulse is not None \
                    and (earlier.match is None or earlier.match > later.time):
                overlaps.append("%s %s word %d at %.0f ns on the %s of %.0f ns" % (
                    later.kind, later.group, later.address, later.time, earlier.kind, earlier.time))
    # The front end reports a bad tap word once until it is written, and the
    # campaign never writes one, so a tap word takes one double error a run.
    doubles = sorted((i for i in log["injections"] if i.kind == "tap_double"), key=lambda i: i.time)
    for k, later in enumerate(doubles):
        for earlier in doubles[:k]:
            if (earlier.target, earlier.address) == (later.target, later.address):
                overlaps.append("tap_double %s word %d at %.0f ns after the one of %.0f ns" % (
                    later.group, later.address, later.time, earlier.time))
    results.record("inject_plan", not overlaps, "%d SECDED injections, %d onto a word with an error not yet "
                   "found or a tap word already reported%s" % (len(injections) + len(doubles), len(overlaps),
                                                              ": " + "; ".join(overlaps) if overlaps else ""))


def check_counters(log, results, by_name):
    before, after = log["counters"].get("before", {}), log["counters"].get("after", {})
    for address, name in COUNTERS.items():
        if address not in before or address not in after or before[address][0] < 0 or after[address][0] < 0:
            results.record("inject_counter", False, "%s not read before and after" % name)
            continue
        start, end = before[address][1], after[address][1]
        names = PULSES_OF_COUNTER[address]
        if names[0] == "corrupt_interval":
            seen = [p for p in log["pulses"] if p[0] in names and start < p[1] < end]
            expected = len(seen)
        else:
            seen = [p for name in names for p in by_name.get(name, []) if start < p[0] < end]
            expected = sum(1 for i in log["injections"] if i.pulse in names)
            expected += sum(log.get("optional", {}).get(name, 0) for name in names)
        delta = after[address][0] - before[address][0]
        results.record("inject_counter", delta == expected == len(seen),
                       "%s rose by %d, %d pulses probed, %d expected" % (name, delta, len(seen), expected))


def check_flips(log, segments, results):
    targets = log["targets"]
    groups = collections.OrderedDict()
    for target, bit, time, before, after in log["flips"]:
        if target not in targets:
            results.record("flip_counted", False, "flip of target %d, which the log does not list" % target)
            continue
        kind, width, depth, path = targets[target]
        name = group_name(path)
        entry = groups.setdefault(name, {"kind": kind, "width": width, "copies": set(), "flips": 0, "counted": 0,
                                         "first": None})
        entry["copies"].add(target)
        entry["flips"] += 1
        if after - before == 1:
            entry["counted"] += 1
        elif entry["first"] is None:
            entry["first"] = (path.replace("tb_top.dut.", "").replace(".fault_tap", ""), bit, time, after - before)
    for name, entry in groups.items():
        detail = "%s: %d bits per copy, %d copies, %d flips, %d counted once" % (
            name, entry["width"], len(entry["copies"]), entry["flips"], entry["counted"])
        if entry["first"]:
            detail += ", first miss %s bit %d at %.0f ns counted %d times" % entry["first"]
        results.record("flip_counted", entry["counted"] == entry["flips"], detail)

    # housekeeping carries the same count, black-box
    end = log["end"]
    done = log["flips_done"]
    if end is None or done is None:
        results.record("flip_housekeeping", False, "campaign did not reach its end")
        return groups
    final = end[1]
    counts = []
    for segment in segments:
        for packet in segment.packets:
            data = packet["data"]
            if packet["end"] == "eop" and len(data) == 16 + 64 + 2 and data[2] == HOUSEKEEPING:
                milliseconds = int.from_bytes(data[8:12], "big")
                counts.append((milliseconds, int.from_bytes(data[16 + 62:16 + 64], "big")))
    counts.sort()
    milliseconds_now = end[2]
    last_flip = max([done[0]] + [h[3] for h in log["held"]] + [float(w[5]) for w in log["loads"]])
    flips_done_ms = milliseconds_now - (end[0] - last_flip) / 1.0e6
    settled = [c for ms, c in counts if ms > flips_done_ms + 1]
    rising = all(counts[i][1] <= counts[i + 1][1] for i in range(len(counts) - 1))
    results.record("flip_housekeeping", bool(settled) and all(c == final for c in settled) and rising,
                   "%d housekeeping packets, %d built after the last flip, their count %s, probe count %d%s" % (
                       len(counts), len(settled), sorted(set(settled)), final, "" if rising else ", not rising"))
    return groups


def check_held(log, results):
    """A flip left in a copy of a record or a shadow: counted once, the
    copies agree again after the record's next write or on the shadow's next
    edge, and the flip is not counted again at the repair."""
    for target, bit, start, repaired_at, ok, edges, loaded, limit, before, flagged, after in log["held"]:
        name = group_name(log["targets"][target][3]) if target in log["targets"] else "target %d" % target
        shadow = "shadow" in name
        in_time = edges <= VOTED_REPAIR_EDGES if shadow else edges < limit
        results.record("held_repair", ok == 1 and loaded == 1 and in_time and flagged - before == 1 and after == flagged,
                       "%s bit %d at %.0f ns: copies agree again after %d edges%s (%s), count %d, %d at the flip, "
                       "%d after the repair" % (
                           name, bit, start, edges, ", with a load" if loaded else ", without a load",
                           "limit %d" % VOTED_REPAIR_EDGES if shadow else "next write of the group", before,
                           flagged, after))


def check_loads(log, results):
    """A flipped load flop of a record: its copy differs from the other two,
    the flip is counted once, and the next write of the record repairs it."""
    for words in log["loads"]:
        target, record, bit, in_write = (int(w) for w in words[:4])
        applied, repaired_at = float(words[4]), float(words[5])
        ok, edges, changed = int(words[6]), int(words[7]), int(words[8])
        before, flagged, after = int(words[10]), int(words[11]), int(words[12])
        results.record("load_flip", ok == 1 and changed == 1 and flagged - before == 1 and after == flagged,
                       "record %d load flop %d %s the write cycle at %.0f ns (load flops then %s): copy %s, count %d, "
                       "%d after the flip, %d after the repair %d edges later" % (
                           record, bit, "in" if in_write else "outside", applied, words[9],
                           "different" if changed else "unchanged", before, flagged, after, edges))


# CONFIGURATION HANDSHAKES
# A word of a handshake with a parity check that an upset spoils, in the
# held word or the output register, is dropped, and the configuration
# channel sends its set again until the set's number comes back
# (specification, Triplicated state). Every armed flip must have been made,
# each in a word of its own, every flipped word dropped and every other word
# delivered as sent. Each commit must complete, with both shadows holding
# the committed set and its number where COMMIT pending clears, and a select
# of the active link must leave it active.
def check_handshakes(log, results):
    arms = sorted((i for i in log["injections"] if i.kind == "handshake"), key=lambda i: i.time)
    if not arms:
        return
    targets = log["targets"]
    flips, words = log["handshake_flips"], log["handshake_words"]

    def name(target):
        return group_name(targets[target][3]) if target in targets else "target %d" % target

    for arm in arms:
        count = int(arm.detail[0])
        later = [a.time for a in arms if a.target == arm.target and a.time > arm.time]
        until = later[0] if later else float("inf")
        made = [f for f in flips if f[0] == arm.target and arm.time - 20.0 <= f[3] < until]
        bits = [f[1] for f in made]
        separate = len({f[2] for f in made}) == len(made)
        results.record("handshake_flips", bits == list(range(arm.address, arm.address + count)) and separate,
                       "%s bits %d to %d armed at %.0f ns: %d flipped%s%s" % (
                           name(arm.target), arm.address, arm.address + count - 1, arm.time, len(bits),
                           ", the last at %.0f ns" % made[-1][3] if made else "",
                           "" if separate else ", two in one word"))

    for target in sorted({a.target for a in arms}):
        mine = [w for w in words if w[0] == target]
        hit = [w for w in mine if w[3]]
        clean = [w for w in mine if not w[3]]
        passed = [w for w in hit if w[4]]
        lost = [w for w in clean if not w[4]]
        wrong = [w for w in clean if w[4] and not w[5]]
        made = sum(1 for f in flips if f[0] == target)
        bad = passed + lost + wrong
        results.record("handshake_words", bool(mine) and not bad and len(hit) == made,
                       "%s: %d words arrived, %d of %d flipped ones dropped, %d others delivered, %d of them unlike "
                       "the word sent, %d dropped%s" % (
                           name(target), len(mine), len(hit) - len(passed), len(hit), len(clean) - len(lost),
                           len(wrong), len(lost), ", first wrong outcome word %d at %.0f ns" % (bad[0][1], bad[0][2])
                           if bad else ""))

    clears = log["commit_clears"]
    for start, end, done, label in log["commits"]:
        inside = [c for c in clears if start < c[0] <= end]
        placed = len(inside) == 1 and all(inside[0][2])
        results.record("handshake_commit", done == 1 and placed,
                       "commit (%s) at %.0f ns: COMMIT pending %s, %d clears in between%s" % (
                           label, start, "cleared, read %.1f us later" % ((end - start) / 1000.0) if done else
                           "still set after %.1f us" % ((end - start) / 1000.0), len(inside),
                           ", sets and numbers in place (dsp72 %d %d, dsp96 %d %d)" % tuple(inside[0][2])
                           if len(inside) == 1 else ""))
    misplaced = [c for c in clears if not all(c[2])]
    results.record("commit_in_place", bool(clears) and not misplaced,
                   "%d clears of COMMIT pending in the run, %s" % (
                       len(clears), "both sets and numbers in place at each" if not misplaced else
                       "the first without them at %.0f ns (commit %d)" % (misplaced[0][0], misplaced[0][1])))

    for time, before, after in log["selects"]:
        results.record("handshake_select", before == after, "select of link %d at %.0f ns: link %d active after "
                       "it" % (before, time, after))


def check_coverage(log, results):
    """The fifth part of the full campaign flips every bit of every delay-line
    count and every checked handshake, and leaves a flip in every copy of
    both tap queue entries."""
    if not log["part"] or log["part"][0] != "fifth":
        return
    counts = collections.defaultdict(set)
    for injection in log["injections"]:
        if injection.kind == "fft_count":
            counts[injection.target].add(injection.address)
    flipped = collections.defaultdict(set)
    for target, bit, word, time in log["handshake_flips"]:
        flipped[target].add(bit)
    held = {h[0] for h in log["held"]}
    for target, (kind, width, depth, path) in sorted(log["targets"].items()):
        if kind in ("fft_count", "handshake"):
            bits = counts[target] if kind == "fft_count" else flipped[target]
            results.record("inject_bits", bits == set(range(width)), "%s: %d of %d %s bits flipped" % (
                group_name(path), len(bits & set(range(width))), width,
                "count" if kind == "fft_count" else "word and parity"))
    entries = sorted(t for t, (kind, width, depth, path) in log["targets"].items()
                     if kind == "tmr" and "u_tap_queue.g_entry" in path)
    results.record("inject_bits", bool(entries) and all(t in held for t in entries),
                   "tap queue entries: %d of %d copies given a flip left in place" % (
                       sum(1 for t in entries if t in held), len(entries)))


def check_kinds(log, results):
    """Every kind of tap in the registry must have been used, so a protected
    memory or register that gains a tap is not left out unnoticed."""
    targets = log["targets"]
    used = {targets[t][0] for t, *_ in log["flips"] if t in targets}
    used |= {targets[i.target][0] for i in log["injections"] if i.target in targets}
    used |= {targets[int(w[0])][0] for w in log["loads"] if int(w[0]) in targets}
    used |= {targets[h[0]][0] for h in log["held"] if h[0] in targets}
    used |= {targets[s["target"]][0] for s in log["singles"] if s["target"] in targets}
    registered = {kind for kind, *_ in targets.values()}
    check_protected(log, results)
    if log["part"]:
        # A part of the campaign names its kinds, or the kinds of the
        # registry that it leaves to another part (with a minus sign).
        name, kinds = log["part"]
        listed = {k for k in kinds if not k.startswith("-")}
        required = listed or registered - {k[1:] for k in kinds if k.startswith("-")}
        results.record("inject_kinds", required <= used, "%s part of the campaign, tap kinds %s, injected %s" % (
            name, sorted(required), sorted(used)))
        return
    results.record("inject_kinds", registered <= used, "tap kinds in the registry %s, injected %s" % (
        sorted(registered), sorted(used)))


# PROTECTED STATE
# protected.txt lists every triplicated group and every SECDED, parity or
# voted memory of the image by instance and tap kind. A FIFO tap outside the
# list sits on a FIFO without parity.
HERE = os.path.dirname(os.path.abspath(__file__))
PROTECTED_LIST = os.path.join(HERE, "protected.txt")
RTL_DIR = os.path.join(HERE, "..", "..", "rtl")
ALWAYS_PROTECTED = ("tmr_group", "cdc_sync_voted", "pfb_tap_ram", "pfb_delay_ram", "dsp72_ram", "cdc_async_fifo",
                    "packet_fifo")


def read_protected(path=PROTECTED_LIST):
    entries = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError("%s line %d: expected instance and tap kind, got %r" % (path, number, line.strip()))
        entries.add((words[0], words[1]))
    return entries


def rtl_instances(root=RTL_DIR):
    """Instance names of the module types that are protected wherever they
    are used, from the RTL source."""
    found = set()
    files = [os.path.join(d, f) for d, _, names in os.walk(root) for f in names if f.endswith(".v")]
    if not files:
        raise FileNotFoundError("no RTL source under %s" % root)
    for path in files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*(%s)\b" % "|".join(ALWAYS_PROTECTED), text, re.M):
            position = match.end()
            while text[position].isspace():
                position += 1
            if text[position] == "#":
                depth = 0
                position = text.index("(", position)
                while True:
                    depth += {"(": 1, ")": -1}.get(text[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = re.match(r"\s*(\w+)\s*\(", text[position:])
            if name:
                found.add((match.group(1), name.group(1), os.path.relpath(path, root)))
    return found


def check_protected(log, results, path=PROTECTED_LIST, root=RTL_DIR):
    """Each listed group and memory has a tap, each tap on protected state is
    listed, each instance of a protected type in the RTL source is listed,
    and the first part of the full campaign reaches every listed instance."""
    try:
        listed = read_protected(path)
        source = rtl_instances(root)
    except (OSError, ValueError) as error:
        results.record("inject_kinds", False, "protected state list: %s" % error)
        return
    targets = log["targets"]
    tapped = {(group_name(p), k) for k, w, d, p in targets.values()}
    groups = sorted(n for n, k in listed if k in ("tmr", "deskew"))
    memories = sorted(n for n, k in listed if k not in ("tmr", "deskew", "load") + SINGLE_KINDS + CHECKED_KINDS)
    singles = sorted(n for n, k in listed if k in SINGLE_KINDS)
    checked = sorted(n for n, k in listed if k in CHECKED_KINDS)

    untapped = sorted("%s (%s)" % e for e in listed - tapped)
    results.record("inject_kinds", not untapped, "%d groups, %d memories, %d single-copy pointer sets and slots and "
                   "%d checked single copies listed, %s" % (
                       len(groups), len(memories), len(singles), len(checked), "every one with a tap"
                       if not untapped else "%d without a tap: %s" % (len(untapped), ", ".join(untapped))))

    unlisted = sorted("%s (%s)" % e for e in tapped - listed if e[1] != "fifo")
    results.record("inject_kinds", not unlisted, "taps on state missing from the list: %s" % (
        ", ".join(unlisted) or "none"))

    leaves = {n.split(".")[-1] for n, k in listed}
    missing = sorted("%s %s in %s" % e for e in source if e[1] not in leaves)
    results.record("inject_kinds", not missing, "%d instances of %s in the RTL source, %s" % (
        len(source), "/".join(ALWAYS_PROTECTED), "each named in the list" if not missing else
        "not in the list: " + ", ".join(missing)))

    if log["part"] and log["part"][0] == "first":
        by_target = {t: (group_name(p), k) for t, (k, w, d, p) in targets.items()}
        reached = {by_target[t] for t, *_ in log["flips"] if t in by_target}
        reached |= {by_target[i.target] for i in log["injections"] if i.target in by_target}
        reached |= {by_target[s["target"]] for s in log["singles"] if s["target"] in by_target}
        left = {k[1:] for k in log["part"][1] if k.startswith("-")}
        unreached = sorted("%s (%s)" % e for e in listed if e not in reached and e[1] not in left)
        results.record("inject_kinds", not unreached, "first part: %d of %d listed instances reached%s" % (
            len([e for e in listed if e[1] not in left]) - len(unreached), len([e for e in listed if e[1] not in left]),
            ", none in " + ", ".join(unreached) if unreached else ""))


def check_last(log, results):
    """TAP_LAST_UNCORRECTABLE read after each double tap error. A word that
    was reported before raises no report, so the register keeps the word
    reported last."""
    doubles = [i for i in log["injections"] if i.kind == "tap_double"]
    detail = None
    for injection, (time, value) in zip(doubles, log["last"]):
        if injection.pulse is not None:
            detail = (int(injection.detail[0]) << 11) | injection.address
        results.record("inject_tap_last", value == detail, "TAP_LAST_UNCORRECTABLE 0x%03x after word %d of "
                       "channel %s, expected 0x%03x" % (value, injection.address, injection.detail[0], detail))
    if len(log["last"]) != len(doubles):
        results.record("inject_tap_last", False, "%d reads for %d double tap errors" % (len(log["last"]), len(doubles)))


# EVENT SPACING
# An event is written into the control packet FIFO when the first occurrence
# of its code after the last write is raised, or when the wait of 204,800
# ctrl25 cycles after that write ends, whichever is later. Occurrences until
# the write merge into it, the last detail winning (interface specification,
# Event). A raise is known only to within a window, so where a window meets
# a write window both outcomes are followed.
EVENT_SPACING_NS = 204800 * 40.0
EVENT_WRITE_NS = 20000.0        # raise to written: crossing, a housekeeping packet and a reply ahead
EVENT_ARRIVAL_NS = 1000000.0    # written to received: behind a diagnostic slice (616 us) and control packets
EVENT_BRANCHES = 4096           # walk steps before the check gives up undecided


def event_outages(segments):
    """A tx100 reset empties the control packet FIFO, and the links are
    back in Run some time later: the reset time and the first time after
    it at which both nodes report Run again."""
    outages = []
    for segment in segments:
        for reset in segment.link_resets:
            back = []
            for link in (0, 1):
                times = [t for l, t, state in segment.node_states if l == link and t > reset and state == 5]
                back.append(min(times) if times else float("inf"))
            outages.append((reset, max(back)))
    return outages


def spaced_events(raises, seen, end, outages=()):
    """Walks the raises of one code (earliest, latest, detail, in time order)
    through the spacing rule. With seen (arrival time, detail at the nodes),
    returns whether one outcome matches it in order, each event arriving
    after its write window opens and at most EVENT_ARRIVAL_NS after it
    closes, or after the links return from an outage. A matched arrival
    bounds the write, which narrows the next wait. Without seen, returns
    the detail sequences that the rule allows. Returns None where two raises
    of different details may have come in either order, or where the
    outcomes are too many to follow. A pending event that cannot
    be written before the run ends is not expected, and one that may or may
    not be is optional."""
    raises = sorted(raises)
    for first, second in zip(raises, raises[1:]):
        if second[0] < first[1] and second[2] != first[2]:
            return None
    found = set()
    budget = [EVENT_BRANCHES]

    def arrivals(low, high):
        # latest arrival, and whether an outage can lose the event
        latest, lost = high + EVENT_ARRIVAL_NS, False
        for reset, back in outages:
            if low <= reset and high >= reset - EVENT_ARRIVAL_NS:
                lost = True
            if low <= back and high >= reset - EVENT_ARRIVAL_NS:
                latest = max(latest, back + EVENT_ARRIVAL_NS)
        return latest, lost

    def written(event, count):
        # (events of seen consumed, write window) for each way it can go
        detail, low, high = event
        if seen is None:
            return [(count, (low, high))]
        latest, lost = arrivals(low, high)
        ways = []
        if count < len(seen) and seen[count][1] == detail and low <= seen[count][0] <= latest:
            ways.append((count + 1, (low, min(high, seen[count][0]))))
        if lost:
            ways.append((count, (low, high)))
        return ways

    def walk(index, last, pending, count, sent):
        budget[0] -= 1
        if budget[0] < 0:
            return False
        if index == len(raises):
            ends = [(count, sent)]
            if pending is not None:
                ends = []
                if pending[1] <= end:
                    ends += [(c, sent + (pending[0],)) for c, window in written(pending, count)]
                if pending[2] + EVENT_ARRIVAL_NS >= end:
                    ends.append((count, sent))
            matched = False
            for c, details in ends:
                if seen is None:
                    found.add(details)
                elif c == len(seen):
                    matched = True
            return matched
        low, high, detail = raises[index]
        if pending is None:
            write_low = low if last is None else max(low, last[0] + EVENT_SPACING_NS)
            write_high = (high if last is None else max(high, last[1] + EVENT_SPACING_NS)) + EVENT_WRITE_NS
            return walk(index + 1, last, (detail, write_low, write_high), count, sent)
        # merged if raised before the write, else written before it
        matched = False
        if low < pending[2]:
            matched |= walk(index + 1, last, (detail, max(pending[1], low), pending[2]), count, sent)
        if high > pending[1]:
            for c, window in written((pending[0], pending[1], min(pending[2], high)), count):
                matched |= walk(index, window, None, c, sent + (pending[0],))
        return matched

    matched = walk(0, None, None, 0, ())
    if budget[0] < 0:
        return None
    return matched if seen is not None else sorted(found)


def seen_events(segments, code):
    """Events of a code at the nodes: arrival time and detail."""
    seen = []
    for segment in segments:
        for packet in segment.packets:
            data = packet["data"]
            if packet["end"] == "eop" and len(data) == 22 and data[2] == EVENT and data[16] == code:
                seen.append((packet["time"], int.from_bytes(data[17:20], "big")))
    return sorted(seen)


def check_spaced(results, name, code, raises, segments):
    """Records whether the events of a code follow the spacing rule from
    their raises, and returns the verdict and its text. The outcomes named
    in the text come from the raises alone, and the verdict also takes the
    arrivals, which narrow the waits."""
    seen = seen_events(segments, code)
    end = max((s.end for s in segments if s.end is not None), default=None)
    if end is None:
        results.record(name, False, "events 0x%02x: the log has no end" % code)
        return False, "no end"
    outages = event_outages(segments)
    ok = spaced_events(raises, seen, end, outages)
    allowed = spaced_events(raises, None, end, outages)
    if ok is None or allowed is None:
        results.record(name, False, "events 0x%02x: raises of two details in one window, or more than %d outcomes "
                       "of the spacing rule" % (code, EVENT_BRANCHES))
        return False, "undecided"
    text = "events 0x%02x %s at %s us, by the spacing rule one of %s from %d raises" % (
        code, ["0x%03x" % d for t, d in seen], ["%.1f" % (t / 1000.0) for t, d in seen],
        " or ".join(str(["0x%03x" % d for d in details]) for details in allowed), len(raises))
    results.record(name, ok, text)
    return ok, text


def received_status(segments):
    """Status byte of the flags packet of each interval."""
    received = {}
    for segment in segments:
        for packet in segment.packets:
            data = packet["data"]
            if packet["end"] == "eop" and len(data) > 16 and data[2] == 1:
                received[int.from_bytes(data[8:12], "big")] = data[3]
    return received


def check_marks(log, results, received, must, model_corrupt):
    """Every interval that must carry the corrupt mark does, and the
    CORRUPT_INTERVALS pulses name exactly the intervals that the model marks."""
    for number in sorted(must):
        status = received.get(number)
        results.record("inject_mark", status is not None and status & 2 != 0,
                       "interval %d: corrupt mark expected, status %s" % (
                           number, "not received" if status is None else "%02x" % status))
    pulsed = sorted(int(p[2][0]) for p in log["pulses"] if p[0] == "corrupt_interval")
    ready = sorted(log["ready"])
    expected = sorted(n for n in model_corrupt if n in ready)
    results.record("inject_corrupt_pulses", pulsed == expected,
                   "corrupt_interval pulses for intervals %s, expected %s of the %d intervals ready" % (
                       pulsed, expected, len(ready)))


def attach(checks, segments, log_path):
    """Called by the top-level checker: records the campaign's checks and
    gives the model the marks, bin marks and poison bits that the
    injections must cause."""
    log = parse(log_path)
    segment = segments[0]
    timeline = Timeline(log["intervals"])
    bin_corrupt, poison, store_lost, must, may, raises = expect(log, timeline, checks)
    by_name = match_pulses(log, checks)
    check_plan(log, checks)
    standby_poison(log, poison)
    standby_data(log)
    check_held(log, checks)
    check_loads(log, checks)
    check_handshakes(log, checks)
    check_coverage(log, checks)
    check_kinds(log, checks)
    check_counters(log, checks, by_name)
    check_flips(log, segments, checks)
    check_last(log, checks)
    segment.ruled_events = {4: check_spaced(checks, "inject_tap_events", 4, raises, segments)}

    # An interval that may carry the mark takes it as received.
    received = received_status(segments)
    corrupt = set(must) | {n for n in may if received.get(n, 0) & 2}
    first = timeline.intervals[0]
    lines = ["mark %d corrupt" % (number - first["number"]) for number in sorted(corrupt)]
    for number in sorted(bin_corrupt):
        lines.append("bin_corrupt %d %s" % (number - first["number"],
                                            " ".join(str(b) for b in sorted(bin_corrupt[number]))))
    for number in sorted(poison):
        lines.append("poison %d %s" % (number - first["long"], " ".join(str(b) for b in sorted(poison[number]))))
    for number in sorted(store_lost):
        for store in ("flag", "corrupt"):
            words = sorted(w for s, w in store_lost[number] if s == store)
            if words:
                lines.append("store_lost %d %s %s" % (number - first["number"], store, " ".join(map(str, words))))
    segment.model_lines = lines

    # The flags and diagnostic payloads of an interval that a data-bit
    # double tap error marks are built on wrong taps, so only their headers
    # are compared.
    segment.header_only = {n for n in log["data_intervals"] if n in corrupt}
    segment.fault_masks = log["masks"]

    # The first interval starts after the seven frames that fill the delay
    # line, so it carries no mark of its own.
    check_marks(log, checks, received, must, corrupt)
    packet_flips = any(log["targets"].get(s["target"], ("",))[0] == "packet_pointer" for s in log["singles"])
    if (log["part"] and log["part"][0] in ("third", "fourth")) or packet_flips:
        fifo_losses(log, segment, log_path, checks)
    summary(log)
    return lines


# PACKET FIFO RESTARTS
# A restart of a packet FIFO empties it (specification, Triplicated state).
# A packet is excused only where a logged restart could have cost it: it
# was started before the write side opened again and it had not left
# before the restart, which the FIFO's order shows when no packet written
# after it arrived before the restart. A low bit of wr_ptr or wr_commit
# flipped inside a packet, with no restart after it, spoils that one packet.
# At L = 8 a product slice that found no room at its interval start takes
# the next turn, and the last slices of the set are dropped and counted.
PACKET_ADDR = {"science": 14, "control": 11}
PRODUCT_ROOM = 4772
RESTART_SETTLE_NS = 2000.0          # a failed pointer check restarts within a few cycles of the flip
REPLY = 0x10


class FifoPacket:
    def __init__(self, fifo, words):
        self.fifo = fifo
        self.start, self.end = float(words[2]), float(words[3])
        self.length, self.kind, self.sequence = int(words[4]), int(words[5]), int(words[6])
        self.slice, self.number = int(words[7]), int(words[8])
        self.arrived = None                  # time of the first whole copy on a link
        self.malformed = None                # time of a malformed copy with its type and number
        self.lost_by = None                  # restart time that excuses it


def parse_fifos(path):
    fifo = {"restarts": {"science": [], "control": []}, "writes": {"science": [], "control": []},
            "aborts": [], "drops": [], "rooms": [], "long_rooms": {}, "long_ready": [], "probed": False}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "fifo_restart":
            fifo["restarts"][words[1]].append([float(words[2]), None, words[3:6]])
            fifo["probed"] = True
        elif words[0] == "fifo_open":
            pending = [r for r in fifo["restarts"][words[1]] if r[1] is None]
            if pending:
                pending[-1][1] = float(words[2])
        elif words[0] == "fifo_write":
            fifo["writes"][words[1]].append(FifoPacket(words[1], words))
            fifo["probed"] = True
        elif words[0] == "fifo_abort":
            fifo["aborts"].append((words[1], float(words[2]), float(words[3]), int(words[5])))
        elif words[0] == "product_dropped":
            fifo["drops"].append(float(words[1]))
        elif words[0] == "science_room":
            fifo["rooms"].append((float(words[1]), int(words[2]), int(words[3])))
        elif words[0] == "science_long_room":
            fifo["long_rooms"][int(words[2])] = (float(words[1]), int(words[3]))
        elif words[0] == "inject_long_ready":
            fifo["long_ready"].append((float(words[1]), int(words[2])))
    return fifo


def match_arrivals(fifo, segment):
    """First whole copy of each written packet on a link, and a malformed
    one, matched by type and sequence number in write order."""
    received = {"science": [], "control": []}
    for packet in segment.packets:
        data = packet["data"]
        if packet["end"] != "eop" or len(data) < 6:
            continue
        name = "science" if data[2] in (FLAGS, PRODUCT, DIAGNOSTIC) else "control"
        whole = len(data) == LENGTH.get(data[2], len(data)) and len(data) >= 18 and crc16_ok(data)
        received[name].append((packet["time"], data[2], int.from_bytes(data[4:6], "big"), whole))
    for name, writes in fifo["writes"].items():
        taken = set()
        for packet in writes:
            for index, (time, kind, sequence, whole) in enumerate(received[name]):
                if index not in taken and kind == packet.kind and sequence == packet.sequence and \
                        time > packet.start:
                    if whole:
                        packet.arrived = time
                    else:
                        packet.malformed = time
                    taken.add(index)
                    break


def crc16_ok(data):
    value = 0xFFFF
    for byte in data[:-2]:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else value << 1
            value &= 0xFFFF
    return value == int.from_bytes(data[-2:], "big")


def restart_losses(fifo, results):
    """Marks every written packet that never arrived whole and that a
    logged restart could have lost."""
    for name, writes in fifo["writes"].items():
        for restart, opened, causes in fifo["restarts"][name]:
            if opened is None:
                results.record("fifo_restart_open", False, "%s FIFO restarted at %.0f ns and its write side never "
                               "opened again" % (name, restart))
                opened = float("inf")
            for index, packet in enumerate(writes):
                if packet.arrived is not None or packet.malformed is not None or packet.lost_by is not None or \
                        packet.start >= opened:
                    continue
                later = [p for p in writes[index + 1:] if p.arrived is not None and p.arrived <= restart]
                if not later:
                    packet.lost_by = restart


def pointer_spoils(log, fifo, results):
    """Packets that a low-bit flip of wr_ptr or wr_commit inside them may
    spoil: the flip passed the check (no restart follows it) and came while
    the packet was being written."""
    spoils = []
    for flip in log["singles"]:
        kind, width, depth, path = log["targets"].get(flip["target"], ("", 0, 0, ""))
        if kind != "packet_pointer":
            continue
        name = "science" if "science_fifo" in path else "control"
        register, bit = single_register(kind, width, flip["bit"])
        if register not in ("wr_ptr", "wr_commit") or bit >= PACKET_ADDR[name]:
            continue
        if any(flip["time"] <= r[0] <= flip["time"] + RESTART_SETTLE_NS for r in fifo["restarts"][name]):
            continue
        inside = [p for p in fifo["writes"][name] if p.start <= flip["time"] <= p.end]
        if inside:
            spoils.append((name, flip["time"], inside[0], "%s bit %d at %.0f ns" % (register, bit, flip["time"])))
    return spoils


def product_turns(fifo, results):
    """Product slices dropped at a long-integration swap after turns lost to a
    full science FIFO (specification, section Link budget). Returns the
    excused keys, and checks one PRODUCTS_DROPPED pulse per dropped slice.
    A set has the turn of the interval of its own long_ready, which
    long_ready gives it even where a slice of the old set used or aborted
    that turn (control note, Formatter), and the turn of each interval_ready
    after it up to its swap. A turn is lost where no product started in it
    while slices of the set were pending and the FIFO held less than a
    product's room at its start."""
    excused = {}
    readies = sorted(fifo["rooms"])
    longs = sorted(fifo["long_ready"])
    products = [p for p in fifo["writes"]["science"] if p.kind == PRODUCT]
    aborts = [a for a in fifo["aborts"] if a[0] == "science" and a[3] == PRODUCT]
    for index in range(len(longs) - 1):
        start, number = longs[index]
        swap = longs[index + 1][0]
        written = {p.slice for p in products if p.number == number and start <= p.start < swap}
        dropped = [s for s in range(8) if s not in written]
        pulses = sum(1 for t in fifo["drops"] if swap <= t <= swap + 1000.0)
        results.record("fifo_product_drops_counted", pulses == len(dropped),
                       "long integration %d: %d slices not written by the swap at %.0f ns, %d PRODUCTS_DROPPED "
                       "pulses" % (number, len(dropped), swap, pulses))
        room = fifo["long_rooms"].get(number)
        if room is None or abs(room[0] - start) > 100.0:
            results.record("fifo_probe", False, "long integration %d: no free room logged at its long_ready at "
                           "%.0f ns" % (number, start))
            continue
        turns = [(start, room[1])] + [(r[0], r[2]) for r in readies if start < r[0] < swap]
        lost = 0
        for position, (time, free) in enumerate(turns):
            following = turns[position + 1][0] if position + 1 < len(turns) else swap
            started = [p for p in products if time <= p.start < following] + \
                      [a for a in aborts if time <= a[1] < following]
            pending = sum(1 for p in products if p.number == number and start <= p.start < time) < 8
            if not started and free < PRODUCT_ROOM and pending:
                lost += 1
        for slice_index in dropped[len(dropped) - min(lost, len(dropped)):]:
            excused[(PRODUCT, slice_index, number)] = "dropped at the swap after %d product turns without room" % lost
    return excused


def fifo_losses(log, segment, log_path, results):
    """Gives the top-level checker the science packets, sequence numbers and
    malformed packets that the logged FIFO restarts and pointer flips allow."""
    fifo = parse_fifos(log_path)
    results.record("fifo_probe", fifo["probed"] and bool(fifo["rooms"]),
                   "packet FIFO probe lines %s" % ("present" if fifo["probed"] else "missing"))
    match_arrivals(fifo, segment)
    spoils = pointer_spoils(log, fifo, results)
    spoiled = {id(p) for _, _, p, _ in spoils}
    restart_losses(fifo, results)

    excused = product_turns(fifo, results)
    for packet in fifo["writes"]["science"]:
        if packet.arrived is not None:
            continue
        if packet.lost_by is not None:
            excused[(packet.kind, packet.slice, packet.number)] = "lost in the science FIFO restart at %.0f ns" % (
                packet.lost_by)
        elif id(packet) in spoiled and packet.malformed is not None:
            excused[(packet.kind, packet.slice, packet.number)] = "arrived malformed as seq %d after a pointer " \
                "flip inside it" % packet.sequence
    segment.fifo_excused = excused
    segment.fifo_lost_sequences = {
        name: {p.sequence for p in writes if p.lost_by is not None and p.kind != REPLY}
        for name, writes in fifo["writes"].items()}
    segment.fifo_spoils = spoils
    for name, writes in fifo["writes"].items():
        lost = [p for p in writes if p.lost_by is not None]
        restarts = fifo["restarts"][name]
        print("%s FIFO: %d restarts, %d packets written, %d lost in a restart, %d written during a low-bit pointer "
              "flip that passed the check, %d of them malformed on the link" % (
                  name, len(restarts), len(writes), len(lost), sum(1 for s in spoils if s[0] == name),
                  sum(1 for s in spoils if s[0] == name and s[2].malformed is not None)))


# A reset of either side of a FIFO or handshake resets both sides through
# its bridge (specification, Resets). The tap queue is the only such
# crossing with triplicated pointers, so its groups on either side are held
# by a ctrl25 or a dsp96 reset.
BRIDGED = {"configuration.u_tap_queue.": ("ctrl25", "dsp96")}
# The coded twiddle slots have no reset, and the tap queue entries take the
# write side's own reset, not the bridge.
UNRESET = (".g_coded.u_slot.",)
OWN_RESET = (".u_tap_queue.g_entry[",)

# Lane training after a clock start or an adc reset release, the capture
# note's estimate of 202 us with margin
TRAINING_NS = 400000.0


def held_by(path, domain, reset_domain):
    """Whether the reset of reset_domain holds a copy of the given domain."""
    if any(part in path for part in UNRESET):
        return False
    if domain == reset_domain:
        return True
    if any(part in path for part in OWN_RESET):
        return False
    return any(part in path and domain in sides and reset_domain in sides for part, sides in BRIDGED.items())


def attach_events(checks, log_path, segments=None):
    """Flips during a hold, during a domain reset and in the first cycle
    after it: every flip applied and masked (the other two copies agreed),
    none counted while its copy was in reset, every other one counted once.
    A flip during a reset must find its copy in reset exactly where that
    reset holds it, and a flip in a hold or after a release must find it
    out of reset. With the segments, the events 0x02 of the run are checked
    by the spacing rule, from the clock starts and adc reset releases."""
    log = parse(log_path)
    rows = collections.OrderedDict()
    for flip in log["events"]:
        path = log["targets"][flip["target"]][3] if flip["target"] in log["targets"] else "?"
        name = group_name(path)
        expected = 0 if flip["in_reset"] else 1
        counted = flip["after"] - flip["before"]
        reset_domain = flip["event"].split("_")[0]
        held = flip["event"].endswith("_reset") and held_by(path, flip["domain"], reset_domain)
        ok = flip["applied"] == 1 and flip["masked"] == 1 and counted == expected and flip["in_reset"] == held
        checks.record("event_flip", ok, "%s: %s (%s) bit %d at %.0f ns, %s reset (%s expected), %s, counted %d, "
                      "expected %d" % (flip["event"], name, flip["domain"], flip["bit"], flip["time"],
                                       "in" if flip["in_reset"] else "out of", "in" if held else "out of",
                                       "masked" if flip["masked"] else "not masked", counted, expected))
        row = rows.setdefault((flip["event"], flip["domain"]), [0, 0, 0])
        row[0] += 1
        row[1] += int(ok)
        row[2] += counted
    checks.record("event_flips_done", log["events_done"] is not None and log["events_done"][1] == len(log["events"]),
                  "%d event flips logged, scenario %s" % (
                      len(log["events"]), "ended" if log["events_done"] else "did not reach its end"))
    print("event flips: %d" % len(log["events"]))
    for (event, domain), (count, good, counted) in rows.items():
        print("  %-20s %-8s %4d flipped %4d as expected %4d counted" % (event, domain, count, good, counted))

    if segments is not None:
        resets = sum(1 for line in open(log_path) if line.split()[:1] == ["reset"] and line.split()[2] == "adc")
        if len(log["releases"].get("adc", [])) != resets:
            checks.record("event_lanes_trained", False, "%d adc resets, %d releases logged" % (
                resets, len(log["releases"].get("adc", []))))
        starts = [time for segment in segments for time, level in segment.clock if level == 1]
        raises = [(time, time + TRAINING_NS, 0) for time in starts + log["releases"].get("adc", [])]
        check_spaced(checks, "event_lanes_trained", 2, raises, segments)
        for segment in segments:
            segment.trained_by_rule = True


def summary(log):
    """Table for the run record: injections and outcomes per group or memory."""
    rows = collections.OrderedDict()
    for target, bit, time, before, after in log["flips"]:
        name = group_name(log["targets"][target][3])
        row = rows.setdefault(("flip", name), [0, 0])
        row[0] += 1
        row[1] += int(after - before == 1)
    for injection in log["injections"]:
        if injection.kind == "tap_repair":
            continue
        memory = re.sub(r"\.u_bank[01]$", "", injection.group)
        where = injection.detail[2] if injection.kind.startswith(("moment", "stokes")) else ""
        if "data" in injection.detail:
            where = (where + " data").strip()
        row = rows.setdefault((injection.kind + (" " + where if where else ""), memory), [0, 0])
        row[0] += 1
        row[1] += int(injection.pulse is None or injection.match is not None)
    for target, bit, start, repaired_at, ok, edges, loaded, limit, before, flagged, after in log["held"]:
        row = rows.setdefault(("held flip", group_name(log["targets"][target][3])), [0, 0])
        row[0] += 1
        row[1] += int(ok == 1 and flagged - before == 1 and after == flagged)
    for words in log["loads"]:
        row = rows.setdefault(("load flop " + ("in write" if words[3] == "1" else "no write"),
                               "dsp72.u_record%s" % words[1]), [0, 0])
        row[0] += 1
        row[1] += int(words[6] == "1" and words[8] == "1" and int(words[11]) - int(words[10]) == 1)
    for flip in log["singles"]:
        if flip["target"] not in log["targets"]:
            continue
        kind, width, depth, path = log["targets"][flip["target"]]
        row = rows.setdefault(("single " + single_register(kind, width, flip["bit"])[0], group_name(path)), [0, 0])
        row[0] += 1
        row[1] += int(flip["links"] == 1)
    print("fault campaign: %d register flips, %d memory injections, %d single-copy flips, %d requests fired again" % (
        len(log["flips"]), sum(1 for i in log["injections"] if i.kind != "tap_repair"), len(log["singles"]),
        len(log["refires"])))
    for (kind, name), (count, good) in rows.items():
        print("  %-22s %-40s %5d injected %5d as expected" % (kind, name, count, good))


class Quiet:
    def record(self, name, ok, detail=""):
        pass


def main():
    parser = argparse.ArgumentParser(description="Summary of a fault campaign log.")
    parser.add_argument("log")
    args = parser.parse_args()
    log = parse(args.log)
    timeline = Timeline(log["intervals"])
    expect(log, timeline, Quiet())
    match_pulses(log, Quiet())
    summary(log)


if __name__ == "__main__":
    sys.exit(main())
