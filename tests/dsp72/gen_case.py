import argparse
import os

import numpy as np

from dsp72_ref import MASK64, STREAM_ORDER, Reference, frame_terms

FULL = 131071
SK_MAX = (1 << 20) - 1
SK_HIGH_BIN0 = 263178                  # register default, above 4.0
SETTING_NAMES = ('frames', 'long', 'sk_lo', 'sk_hi', 'sk_lo0', 'sk_hi0', 'power_h', 'power_v', 'science', 'loaded')


def q16(x):
    value = int(round(x * 65536))
    assert 0 <= value < 1 << 20
    return value


class Case:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.ref = Reference()
        self.stim = []
        self.counts = {'mc': 0, 'mu': 0, 'sc': 0, 'su': 0}
        self.deferred = []            # (line index, space, index, bin, long id, mask)
        self.flag_skip = {}           # interval number -> bins whose flags are not predicted
        self.late_poison = []         # (long id, index, bin) of active Stokes double errors
        std = 10 ** self.rng.uniform(1.0, 4.3, size=1024)
        self.std = std
        self.power_bins = [37, 600]
        self.high_bins = [100, 901]
        self.low_bins = [222, 777]
        self.zero_bins = [5]

    # settings and tags
    def set(self, name, value):
        assert name in SETTING_NAMES
        self.stim.append('C {} {}'.format(name, value))
        setattr(self.ref.cfg, name, value)

    def timecode(self, value, link, valid):
        self.stim.append('T {} {} {}'.format(value, link, valid))
        self.ref.tc = (value, link, valid)

    # spectra
    def spectrum(self):
        n = 1024
        rng = self.rng
        hr = rng.normal(0, self.std)
        hi = rng.normal(0, self.std)
        vr = 0.6 * hr + rng.normal(0, self.std) * 0.8
        vi = 0.6 * hi + rng.normal(0, self.std) * 0.8
        for b in self.power_bins:
            hr[b], hi[b] = 90000 + rng.normal(0, 3000), 90000 + rng.normal(0, 3000)
            vr[b], vi[b] = 100000 + rng.normal(0, 3000), -80000 + rng.normal(0, 3000)
        for b in self.low_bins:
            phase = rng.uniform(0, 2 * np.pi)
            hr[b], hi[b] = 20000 * np.cos(phase), 20000 * np.sin(phase)
            vr[b], vi[b] = 15000 * np.cos(phase + 1), 15000 * np.sin(phase + 1)
        for b in self.zero_bins:
            hr[b] = hi[b] = vr[b] = vi[b] = 0
        hi[0] = 0
        vi[0] = 0
        out = [np.clip(np.rint(a), -FULL - 1, FULL).astype(np.int64) for a in (hr, hi, vr, vi)]
        out[0][1023], out[1][1023], out[2][1023], out[3][1023] = -FULL - 1, -FULL - 1, FULL, -FULL - 1
        out[0][1022], out[1][1022], out[2][1022], out[3][1022] = FULL, FULL, FULL, FULL
        assert all(len(a) == n for a in out)
        return out

    def pulsed(self, spec, burst):
        for b in self.high_bins:
            scale = 40.0 if burst else 0.02
            for a in spec:
                a[b] = int(np.clip(a[b] * scale, -FULL - 1, FULL)) if burst else int(a[b] * scale)

    # stream
    def frame(self, corrupt_at=None, tap_at=None, items=None, burst=False, hold_after=None, words=1024,
              parity_at=None):
        """One frame. Items maps a word offset to stimulus lines or callables that return one.
        A short frame (words below 1024) leaves the missing bins without a term. A longer
        one goes on with the words of a second spectrum without a frame start. The word at
        parity_at carries a wrong parity bit, which marks the frame like a corrupt mark."""
        spec = self.spectrum()
        self.pulsed(spec, burst)
        for b in STREAM_ORDER[words:]:
            for a in spec:
                a[b] = 0
        hr, hi, vr, vi = spec
        extra = self.spectrum() if words > 1024 else spec
        items = items or {}
        for m in range(words):
            for item in items.get(m, []):
                line = item() if callable(item) else item
                if line:
                    self.stim.append(line)
            b = STREAM_ORDER[m % 1024]
            parts = spec if m < 1024 else extra
            top = (int(m == 0) << 12) | (int(m == corrupt_at) << 11) | (int(m == tap_at) << 10) | b
            if m == parity_at:
                self.stim.append('P {:x}'.format(1 << (m % 5)))
            self.stim.append('W {:04x} {:05x} {:05x} {:05x} {:05x}'.format(
                top, *(int(a[b]) & 0x3FFFF for a in parts)))
            if m == 0:
                self.ref.frame(frame_terms(hr, hi, vr, vi), int(corrupt_at is not None or parity_at is not None),
                               int(tap_at is not None), words)
                if hold_after is not None:
                    self.hold(hold_after)
                    return

    def change(self, name, value):
        def apply():
            setattr(self.ref.cfg, name, value)
            return 'C {} {}'.format(name, value)
        return apply

    def change_timecode(self, value, link, valid):
        def apply():
            self.ref.tc = (value, link, valid)
            return 'T {} {} {}'.format(value, link, valid)
        return apply

    def junk(self, count):
        for m in range(count):
            b = STREAM_ORDER[(m + 300) % 1024]
            self.stim.append('W {:04x} {:05x} {:05x} {:05x} {:05x}'.format(b, 1, 2, 3, 4))

    def reset(self, cycles):
        self.stim.append('X {}'.format(cycles))
        self.ref.reset()

    def hold(self, cycles):
        self.stim.append('H {}'.format(cycles))
        self.ref.hold()

    def interval(self, frames=None, **kw):
        """Frames of one interval of the current M, keyword frame options by frame index."""
        count = frames or self.ref.cfg.frames
        for f in range(count):
            opts = kw.get('f{}'.format(f), {})
            self.frame(burst=(f == 0), **opts)

    # error injection, each returns a callable run at its word
    def inject(self, kind, bank, index, addr, bits):
        """Kind 0 moment word, 1 Stokes word, 2 flag store, corrupt store or live corrupt map."""
        mask = 0
        for bit in bits:
            mask |= 1 << bit
        return 'I {} {} {} {} {:018x}'.format(kind, bank, index, addr, mask)

    def stokes_bank(self):
        return self.ref.long_swaps % 2

    def moment_single(self, index, addr, bit=17):
        def apply():
            self.counts['mc'] += 1
            return self.inject(0, self.ref.active_bank, index, addr, [bit])
        return apply

    def moment_double(self, index, addr, bits=(3, 40)):
        def apply():
            self.counts['mu'] += 1
            cur = self.ref.current
            cur.corrupt_bins.add(addr)
            cur.skip_words.add((index, addr))
            self.flag_skip.setdefault(cur.number, set()).add(addr)
            return self.inject(0, self.ref.active_bank, index, addr, list(bits))
        return apply

    def stokes_active_single(self, index, addr, bit=5):
        def apply():
            self.counts['sc'] += 1
            return self.inject(1, self.stokes_bank(), index, addr, [bit])
        return apply

    def stokes_active_double(self, index, addr, bits=(2, 9)):
        def apply():
            self.counts['su'] += 1
            self.late_poison.append(((self.ref.epoch, self.ref.long_id), index, addr))
            return self.inject(1, self.stokes_bank(), index, addr, list(bits))
        return apply

    def stokes_standby(self, index, addr, bits):
        def apply():
            self.counts['sc' if len(bits) == 1 else 'su'] += 1
            return self.inject(1, 1 - self.stokes_bank(), index, addr, list(bits))
        return apply

    def flag_store(self, word, bits):
        """Armed late in an interval, written by its own flag pass."""
        def apply():
            if len(bits) == 1:
                self.counts['mc'] += 1
            else:
                self.counts['mu'] += 1
                self.ref.current.reject_bins.update(range(32 * word, 32 * word + 32))
                self.ref.current.lost_flag_words.add(word)
            return self.inject(2, 0, 0, word, list(bits))
        return apply

    def corrupt_store(self, word, bits):
        def apply():
            if len(bits) == 1:
                self.counts['mc'] += 1
            else:
                self.counts['mu'] += 1
                self.ref.current.reject_bins.update(range(64 * word, 64 * word + 64))
                self.ref.current.lost_corrupt_words.add(word)
            return self.inject(2, 0, 1, word, list(bits))
        return apply

    def live_map(self, addr, copies):
        """Armed for the other bank, written by the first frame of the next interval."""
        def apply():
            if len(copies) > 1:
                self.ref.pending_corrupt.add(addr)
            return self.inject(2, 1 - self.ref.active_bank, 2, addr, list(copies))
        return apply

    def read_standby(self, index, addr, poisoned):
        """Read of the standby Stokes bank, filled in once the long integration is known."""
        def apply():
            long_id = (self.ref.epoch, self.ref.long_done[-1]['id'])
            self.deferred.append((len(self.stim), index, addr, long_id, poisoned))
            return 'R pending'
        return apply


def build(seed):
    case = Case(seed)
    c = case
    case.timecode(17, 0, 0)
    case.junk(300)
    for name, value in (('frames', 8), ('long', 8), ('sk_lo', q16(0.9)), ('sk_hi', q16(3.5)),
                        ('sk_lo0', q16(1.5)), ('sk_hi0', SK_HIGH_BIN0), ('power_h', 1 << 40),
                        ('power_v', (1 << 40) + 12345), ('science', 7)):
        case.set(name, value)
    case.frame()
    case.frame()
    case.set('loaded', 1)
    case.timecode(18, 0, 1)

    # Long integration 0: M = 8 then 12, marks, settings changes and active-bank injections.
    # SCIENCE_CTRL goes to 5 for intervals 2 and 3 and to 2 from interval 5, so long
    # integration 0 ends with products on.
    case.interval()
    case.interval(f2={'items': {400: [c.moment_single(0, 77)]}}, f3={'items': {200: [c.change('science', 5)]}},
                  f5={'corrupt_at': 1023})
    case.interval(f2={'items': {512: [c.moment_double(2, 300), c.stokes_active_single(0, 40)]}},
                  f4={'items': {300: [c.change('sk_lo', q16(1.2))]}})
    case.interval(f3={'items': {200: [c.stokes_active_double(1, 50)]}},
                  f5={'items': {600: [c.change('frames', 12)]}},
                  f6={'items': {10: [c.change_timecode(33, 1, 1)]}})
    case.interval(f0={'tap_at': 1000}, f2={'items': {500: [c.change('science', 2)]}},
                  f4={'items': {100: [c.stokes_active_double(4, 51)]}},
                  f7={'items': {700: [c.change('frames', 8), c.change('long', 9)]}})
    case.interval(f7={'items': {3: [c.moment_double(5, 1023)]}})
    case.interval(f7={'items': {3: [c.moment_single(1, 1023, bit=70)]}})
    case.interval(f6={'corrupt_at': 5}, f7={'tap_at': 1023})

    # Long integration 1: L = 9, standby injections into the products of long 0, then a hold.
    # Its intervals from the second on run with SCIENCE_CTRL 0, products off.
    case.interval(f3={'items': {20: [c.change('science', 0)]}}, f4={'items': {10: [c.change_timecode(40, 0, 1)]}})
    case.interval(f1={'items': {100: [c.stokes_standby(0, 70, [11])]}})
    case.interval(f1={'items': {100: [c.stokes_standby(3, 71, [20, 33])]}})
    case.interval(f1={'items': {100: [c.stokes_standby(4, 72, [1, 6])]}})
    case.interval()
    case.interval(frames=3, f2={'items': {10: [c.read_standby(0, 70, False), c.read_standby(4, 71, True),
                                                c.read_standby(4, 72, True), c.read_standby(1, 70, False)]}})
    case.hold(500)
    case.junk(700)

    # Long integration 2: a parity error on a word, and a hold right after the frame start
    # that ends an interval
    case.set('long', 8)
    case.set('science', 7)
    case.interval()
    case.interval(f3={'parity_at': 702})
    case.interval(f3={'items': {10: [c.change('frames', 16)]}})
    case.interval(f1={'items': {900: [c.change('frames', 9)]}})
    case.frame(burst=True, hold_after=50)
    case.junk(100)

    # Long integrations 3 and 4: M from 9 to 16, SK constants above 4.0 and up to the
    # largest register value, injections into the flag pass stores. Long integration 3
    # ends with SCIENCE_CTRL 4, products off.
    case.timecode(90, 1, 1)
    above_four = [c.change('sk_hi', q16(5.0)), c.change('sk_lo0', q16(4.5)), c.change('sk_hi0', SK_MAX)]
    extreme = [c.change('sk_lo', SK_MAX), c.change('sk_hi', SK_MAX)]
    restore = [c.change('sk_lo', q16(1.2)), c.change('sk_hi', q16(3.5)), c.change('sk_lo0', q16(1.5)),
               c.change('sk_hi0', SK_HIGH_BIN0)]
    for i in range(8):
        if i == 1:
            # a change on the last word before an interval start applies at that start
            case.interval(**{'f{}'.format(case.ref.cfg.frames - 1): {'items': {1023: [c.change('science', 3)]}}})
        elif i == 4:
            case.interval(f2={'items': {800: [c.change('frames', 16), c.change('science', 4)]}})
        elif i == 2:
            # A pause lets the input queue fill, so the cut frames arrive back to back
            case.interval(f3={'words': 2, 'items': {0: ['S 30']}}, f4={'words': 1}, f5={'words': 5})
        elif i == 3:
            case.interval(f3={'words': 6, 'items': {0: ['S 30']}})
        elif i in (5, 6, 7):
            case.interval(f1={'items': {100: {5: above_four, 6: extreme, 7: restore}[i]}})
        else:
            case.interval()
    case.set('frames', 10)
    case.set('science', 7)
    for i in range(8):
        store = {1: {9: [c.flag_store(3, [10])]}, 2: {9: [c.flag_store(7, [64, 66])]},
                 3: {9: [c.corrupt_store(2, [65, 70])]}, 4: {9: [c.corrupt_store(9, [3])]},
                 5: {5: [c.live_map(700, [0, 1])]}, 6: {5: [c.live_map(701, [2])]}}.get(i, {})
        case.interval(**{'f{}'.format(f): {'items': {500: items}} for f, items in store.items()})

    # Long integration 5 is cut by a reset once the products of long 4 have been read,
    # then the configuration reloads and long integration 0 of the new epoch runs
    case.interval()
    case.interval()
    case.interval(frames=6)
    case.frame(items={500: [lambda: case.reset(4)]})
    case.set('loaded', 0)
    case.junk(50)
    case.frame()
    case.set('frames', 8)
    case.set('loaded', 1)
    for i in range(8):
        case.interval()

    # Long integration 1: cut and over-long frames at M = 16. The last frame of interval 9
    # ends after 500 words (cut last frame), the first frame of interval 11 does too (cut
    # first frame, every bin it misses is read back), interval 12 loses a frame start, so
    # one frame runs on for 2,048 words with a tap-change mark on its last, and the last
    # frame of interval 13 runs on for 1,500 words.
    case.set('frames', 16)
    case.interval()
    case.interval(f15={'words': 500})
    case.interval()
    case.interval(f0={'words': 500})
    case.ref.current.extra_reads = [(i, b) for b in STREAM_ORDER[500:] for i in (0, 5)]
    case.interval(f5={'words': 2048, 'tap_at': 2047})
    case.interval(f15={'words': 1500})
    case.interval()
    case.interval()
    case.frame()
    case.junk(10)
    return case


def write(case, out):
    ref = case.ref
    finished, longs = ref.close()
    longs_by_id = {(acc['epoch'], acc['id']): acc for acc in longs}

    for long_id, index, addr in case.late_poison:
        acc = longs_by_id[long_id]
        acc['poison'][addr] = 1
        acc['skip'].add((index, addr))

    with open(os.path.join(out, 'stim.txt'), 'w') as f:
        for line, index, addr, long_id, poisoned in case.deferred:
            acc = longs_by_id[long_id]
            if index == 4:
                value = acc['count'][addr] | (int(poisoned or acc['poison'][addr]) << 11)
                mask = (1 << 11) if poisoned else 0xFFF
            else:
                value = acc['sums'][index][addr]
                mask = MASK64
            case.stim[line] = 'R 3 {} {} {:016x} {:016x}'.format(index, addr, value & mask, mask)
        f.write('\n'.join(case.stim) + '\n')

    rng = np.random.default_rng(7)
    fixed = sorted(set(case.power_bins + case.high_bins + case.low_bins + case.zero_bins +
                       [0, 1, 77, 300, 1022, 1023]))
    with open(os.path.join(out, 'expect.txt'), 'w') as f:
        corrupt_intervals = 0
        for cur in finished:
            corrupt_intervals += cur.corrupt
            f.write('V {} {} {} {} {} {} {} {} {} {}\n'.format(cur.epoch, cur.number, cur.cfg.frames, cur.corrupt,
                                                            cur.tap, cur.tc[0], cur.tc[1], cur.tc[2],
                                                            cur.cfg.science >> 2 & 1, cur.cfg.science & 1))
            skip = case.flag_skip.get(cur.number, set())
            for w in range(32):
                value = MASK64 if w in cur.lost_flag_words else (cur.flags >> (64 * w)) & MASK64
                mask = MASK64
                for b in skip:
                    if b // 32 == w:
                        mask &= ~(3 << (2 * (b % 32)))
                f.write('F {} {} {} {:016x} {:016x}\n'.format(cur.epoch, cur.number, w, value & mask, mask))
            for w in range(16):
                value = 0
                for b in cur.corrupt_bins:
                    if b // 64 == w:
                        value |= 1 << (b % 64)
                if w in cur.lost_corrupt_words:
                    value = MASK64
                f.write('K {} {} {} {:016x}\n'.format(cur.epoch, cur.number, w, value))
            bins = sorted(set(fixed) | set(int(b) for b in rng.choice(1024, 40, replace=False)))
            reads = [(i, b) for b in bins for i in range(6)]
            reads += [r for r in getattr(cur, 'extra_reads', []) if r not in reads]
            for i, b in reads:
                if (i, b) in cur.skip_words:
                    continue
                f.write('M {} {} {} {} {:016x}\n'.format(cur.epoch, cur.number, i, b,
                                                          int(cur.sums[i][b]) & MASK64))
        for acc in longs:
            f.write('G {} {} {} {} {} {} {}\n'.format(acc['epoch'], acc['id'], acc['len'], acc['tc'][0], acc['tc'][1],
                                                    acc['tc'][2], acc['products']))
            for b in range(1024):
                for i in range(4):
                    if (i, b) in acc['skip']:
                        continue
                    f.write('S {} {} {} {} {:016x} {:016x}\n'.format(acc['epoch'], acc['id'], i, b,
                                                                   acc['sums'][i][b], MASK64))
                word = acc['count'][b] | (acc['poison'][b] << 11)
                mask = (1 << 11) if (4, b) in acc['skip'] else 0xFFF
                f.write('S {} {} 4 {} {:016x} {:016x}\n'.format(acc['epoch'], acc['id'], b, word & mask, mask))
        f.write('E {} {} {} {} {} {} {} {}\n'.format(
            case.counts['mc'], case.counts['mu'], case.counts['sc'], case.counts['su'],
            corrupt_intervals, ref.interval_count, ref.long_count, ref.swaps))
    return finished, longs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=2024)
    parser.add_argument('--wrong-expect', action='store_true',
                        help='flip one bit of an expected product value, to see the testbench fail')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    case = build(args.seed)
    finished, longs = write(case, args.out)
    if args.wrong_expect:
        path = os.path.join(args.out, 'expect.txt')
        lines = open(path).read().split('\n')
        for n, line in enumerate(lines):
            if line.startswith('S 0 0 0 600 '):
                parts = line.split()
                parts[5] = '{:016x}'.format(int(parts[5], 16) ^ 1)
                lines[n] = ' '.join(parts)
                break
        open(path, 'w').write('\n'.join(lines))
    flagged = sum(bin(c.flags).count('1') for c in finished)
    print('case: {} intervals, {} long integrations, {} flags, {} stimulus lines'.format(
        len(finished), len(longs), flagged, len(case.stim)))


if __name__ == '__main__':
    main()
