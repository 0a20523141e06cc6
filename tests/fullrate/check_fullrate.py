import argparse
import sys

DIAGNOSTIC = 3
INTERVAL_BITS = 819200                 # bit times of one interval of 384 frames at 100 Mb/s
BUDGET_BITS = 618532                   # worst interval of the specification's link budget
GUARD_BITS = 300
DIAGNOSTIC_FRAMES = 290                # smallest M at which the eight slices fit the link budget
DIAG_DROPPED = 0x00A4


def main():
    parser = argparse.ArgumentParser(description="Full-rate checks beyond the top-level checker.")
    parser.add_argument("log")
    parser.add_argument("--expected", required=True, help="model output of the run (segment0.expected)")
    parser.add_argument("--seconds", type=float, default=0.0, help="wall time of the simulation")
    parser.add_argument("--intervals", type=int, default=0, help="intervals that the run must start")
    parser.add_argument("--frames-plan", help="M of the intervals from a given number on, as 0:384,4:192")
    parser.add_argument("--long-plan", help="L of each long integration whose products are due, as 0:128,1:64")
    args = parser.parse_args()

    passed = failed = 0

    def record(name, ok, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print("%s %s %s" % ("pass" if ok else "FAIL", name, detail))

    # LOG
    starts = []
    interval_frames = {}
    received = set()
    packets = []
    overflow = []
    drop_reads = []
    replies = {}
    end = None
    try:
        log = open(args.log)
    except OSError:
        record("log", False, "no simulation log")
        print("%d passed, %d failed" % (passed, failed))
        return 1
    for line in log:
        words = line.split()
        if not words:
            continue
        if words[0] == "interval":
            starts.append((int(words[4]), float(words[2])))
            interval_frames[int(words[4])] = int(words[7])
        elif words[0] == "rx" and words[3] in ("eop", "eep"):
            data = b"" if words[4] == "-" else bytes.fromhex(words[4])
            packets.append((int(words[1]), float(words[2]), data))
            if words[3] == "eop" and len(data) > 12 and data[2] == DIAGNOSTIC:
                received.add((data[7], int.from_bytes(data[8:12], "big")))
            if words[3] == "eop" and len(data) == 26 and data[2] == 0x10:
                replies.setdefault((int(words[1]), int.from_bytes(data[4:6], "big")), (data[17], data[20:24]))
        elif words[0] == "cmd" and int(words[4]) == 2 and int(words[5]) == DIAG_DROPPED:
            drop_reads.append((int(words[1]), int(words[3])))
        elif words[0] in ("spectrum_full", "capture_error"):
            overflow.append(line.strip())
        elif words[0] == "end":
            end = float(words[1])
    record("log_complete", end is not None, "end of the simulation %s" % ("reached" if end else "not reached"))
    if args.intervals:
        record("intervals_started", len(starts) >= args.intervals, "%d of %d intervals started" % (
            len(starts), args.intervals))

    # INTERVAL PLAN
    if args.frames_plan:
        plan = sorted(tuple(int(v) for v in item.split(":")) for item in args.frames_plan.split(","))
        wrong = [(number, frames) for number, frames in sorted(interval_frames.items())
                 if frames != [m for first, m in plan if first <= number][-1]]
        record("frames_plan", bool(interval_frames) and not wrong, "%d intervals, M off the plan %s%s" % (
            len(interval_frames), args.frames_plan, ": %s" % wrong[:4] if wrong else " in none"))
    if args.long_plan:
        longs = {}
        try:
            for line in open(args.expected):
                words = line.split()
                if words and words[0] == "long":
                    longs[int(words[1])] = (int(words[2]), int(words[3]))
        except OSError:
            pass
        first = 0
        last_started = max(interval_frames, default=-1)
        for item in args.long_plan.split(","):
            number, length = (int(v) for v in item.split(":"))
            due = first + length - 1 + 10 <= last_started
            if due:
                record("long_plan", longs.get(number) == (length, first),
                       "long integration %d: model %s, plan L %d from interval %d" % (
                           number, "L %d from interval %d" % longs[number] if number in longs else "none",
                           length, first))
            first += length

    # DIAGNOSTIC STREAM
    expected = set()
    try:
        for line in open(args.expected):
            words = line.split()
            if words and words[0] == "packet" and int(words[1]) == DIAGNOSTIC:
                expected.add((int(words[2]), int(words[3])))
    except OSError:
        record("diagnostic_model", False, "no model output %s" % args.expected)
    # Slices of an interval leave during the next one, and all eight fit
    # only when that interval has at least DIAGNOSTIC_FRAMES frames. Every
    # slice that did not arrive must be counted in DIAG_DROPPED at the end.
    started = {number for number, _ in starts}
    due = {key for key in expected if key[1] + 2 in started}
    must = {key for key in due if interval_frames.get(key[1] + 1, 0) >= DIAGNOSTIC_FRAMES}
    missing = sorted(must - received)
    record("diagnostic_complete", bool(must) and not missing,
           "%d of %d due diagnostic slices received after intervals of M >= %d%s" % (
               len(must) - len(missing), len(must), DIAGNOSTIC_FRAMES,
               ", first missing %s" % (missing[:4],) if missing else ""))
    # last answered read of DIAG_DROPPED
    answered = [replies[key] for key in drop_reads if key in replies and replies[key][0] == 0]
    lost = len(due - received)
    if answered:
        counted = int.from_bytes(answered[-1][1], "big")
        record("diagnostic_dropped", counted == lost, "DIAG_DROPPED %d at the end, %d of %d due slices not "
               "received" % (counted, lost, len(due)))
    else:
        record("diagnostic_dropped", False, "no read of DIAG_DROPPED answered in the log")
    record("no_overflow", not overflow, "%d spectrum FIFO or capture errors in the log%s" % (
        len(overflow), ": " + overflow[0] if overflow else ""))

    # LINK LOAD
    # Characters of every packet on link 0 whose EOP arrived in the interval,
    # 10 bits per data character, 4 per EOP and the release guard each.
    loads = []
    for position in range(1, len(starts) - 1):
        low, high = starts[position][1], starts[position + 1][1]
        bits = sum(len(data) * 10 + 4 + GUARD_BITS for link, time, data in packets if link == 0 and low <= time < high)
        span = (high - low) / 10.0
        loads.append((bits / span, starts[position][0], bits, span))
    kinds = {1: "flags", 2: "product", 3: "diagnostic", 4: "housekeeping", 5: "event", 0x10: "reply"}
    if len(starts) > 2:
        low, high = starts[1][1], starts[-1][1]
        span = (high - low) / 10.0
        shares = {}
        for link, time, data in packets:
            if link == 0 and low <= time < high and len(data) > 2:
                name = kinds.get(data[2], "other")
                shares[name] = shares.get(name, 0) + len(data) * 10 + 4 + GUARD_BITS
        print("link load by packet type, intervals %d to %d: %s" % (
            starts[1][0], starts[-1][0] - 1, ", ".join("%s %.1f%%" % (name, 100.0 * bits / span)
                                                        for name, bits in sorted(shares.items()))))
    if loads:
        peak = max(loads)
        mean = sum(l[0] for l in loads) / len(loads)
        print("link load over %d intervals: mean %.1f%%, peak %.1f%% in interval %d (%d of %.0f bit times), "
              "specification budget %.1f%% (%d of %d)" % (len(loads), 100 * mean, 100 * peak[0], peak[1], peak[2],
                                                         peak[3], 100.0 * BUDGET_BITS / INTERVAL_BITS,
                                                         BUDGET_BITS, INTERVAL_BITS))
        record("link_load", peak[0] <= 1.0, "peak %.1f%% of the link" % (100 * peak[0]))
    else:
        record("link_load", False, "fewer than three intervals started")
    if args.seconds and end:
        print("device time %.3f ms in %.0f s of wall time, %.3f ms per second" % (
            end / 1e6, args.seconds, end / 1e6 / args.seconds))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
