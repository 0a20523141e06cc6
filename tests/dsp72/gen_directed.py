import argparse
import os

from dsp72_ref import MASK64, STREAM_ORDER, frame_terms
from gen_case import SK_HIGH_BIN0, Case, q16

SETTINGS = (('frames', 8), ('long', 8), ('sk_lo', q16(0.9)), ('sk_hi', q16(3.5)), ('sk_lo0', q16(1.5)),
            ('sk_hi0', SK_HIGH_BIN0), ('power_h', 1 << 40), ('power_v', (1 << 40) + 12345))

TIMER_LAST = (1 << 20) - 1
STOKES_PASS_TAIL = 1032              # Stokes pass: bin s issued in cycle C gives long_swap in C + 1032 - s


class Script:
    """Stimulus and expected results of one directed test, fed to the reference as it is written."""

    def __init__(self, name, seed):
        self.case = Case(seed)
        self.ref = self.case.ref
        self.lines = ['test ' + name]
        self.ref.tc = (18, 0, 1)
        self.emit('tc 18 0 1')
        for key, value in SETTINGS:
            self.set(key, value)
        self.set('loaded', 1)

    def emit(self, line):
        self.lines.append(line)

    def set(self, name, value):
        setattr(self.ref.cfg, name, value)
        self.emit('config {} {}'.format(name, value))

    def frame(self, words=1024, burst=False):
        spec = self.case.spectrum()
        self.case.pulsed(spec, burst)
        for m in range(words):
            b = STREAM_ORDER[m]
            top = (int(m == 0) << 12) | b
            self.emit('W {:04x} {:05x} {:05x} {:05x} {:05x}'.format(top, *(int(a[b]) & 0x3FFFF for a in spec)))
        self.ref.frame(frame_terms(*spec), 0, 0, words)

    def interval(self):
        for f in range(self.ref.cfg.frames):
            self.frame(burst=f == 0)

    def long_integration(self):
        for _ in range(self.ref.cfg.long):
            self.interval()

    def hold(self, cycles):
        self.ref.hold()
        self.emit('wait stream')
        self.emit('hold 1')
        self.emit('idle {}'.format(cycles))
        self.emit('hold 0')

    def standby_stokes_bank(self):
        return 1 - self.ref.long_swaps % 2

    def product(self):
        return self.ref.long_done[-1]

    def stokes_read(self, index, b, now=False):
        acc = self.product()
        if index == 4:
            value, mask = acc['count'][b] | (acc['poison'][b] << 11), 0xFFF
        else:
            value, mask = acc['sums'][index][b], MASK64
        self.emit('{} 3 {} {} {:016x} {:016x}'.format('read_now' if now else 'read', index, b, value & mask, mask))

    def read_product(self, bins):
        for b in bins:
            for index in range(5):
                self.stokes_read(index, b)

    def read_interval(self, cur):
        for w in range(32):
            self.emit('read 0 0 {} {:016x} {:016x}'.format(w, (cur.flags >> (64 * w)) & MASK64, MASK64))
        for w in range(16):
            self.emit('read 1 0 {} {:016x} {:016x}'.format(w, 0, MASK64))
        for index in range(6):
            for b in range(1024):
                self.emit('read 2 {} {} {:016x} {:016x}'.format(index, b, int(cur.sums[index][b]) & MASK64, MASK64))

    def write(self, path):
        with open(path, 'w') as f:
            f.write('\n'.join(self.lines) + '\n')


def swap_in_flight(seed):
    """F8: M = 8 on a stream without gaps, both banks retired with nine operations in flight."""
    s = Script('F8 swap with operations in flight', seed)
    s.interval()
    for _ in range(2):
        retiring = s.ref.current
        s.frame(burst=True)
        s.emit('wait interval_ready')
        s.emit('expect_swap_flight 9')
        s.read_interval(retiring)
        s.emit('wait reads')
        for _ in range(s.ref.cfg.frames - 1):
            s.frame()
    return s


def swap_and_read(seed):
    """F11: the whole standby Stokes bank read from the long_swap cycle on, bin 1,023 first."""
    s = Script('F11 Stokes swap and formatter read', seed)
    s.long_integration()
    s.frame(burst=True)
    s.emit('wait long_swap')
    s.emit('mark')
    s.stokes_read(0, 1023, now=True)
    for index in range(1, 5):
        s.stokes_read(index, 1023)
    s.emit('idle 1')
    s.emit('expect_after long_swap long_ready 1')
    s.emit('expect_sweep_running 1')
    s.read_product(range(1022, -1, -1))
    s.emit('wait reads')
    return s


def sweep_at_swap(seed):
    """F12: a standby word whose sweep operation is in stage 3 at long_swap carries an armed injection."""
    s = Script('F12 sweep in flight at the swap', seed)
    s.long_integration()
    s.frame(burst=True)
    s.hold(40)

    # The frame start goes in at cycle C, in which the Stokes pass issues bin 800, so the record
    # write comes at C + 3, the sweep issues bin 0 at C + 4 and long_swap is at C + 232.
    pass_bin = 800
    swap_delay = STOKES_PASS_TAIL - pass_bin
    stage = 3
    target = swap_delay - 4 - stage
    bank = s.ref.long_swaps % 2          # standby until long_swap, active after it
    s.emit('wait sp_bin {}'.format(pass_bin))
    s.emit('inject 1 {} 2 {} {:018x}'.format(bank, target, 1 << 30))
    s.long_integration()
    s.frame(burst=True)
    s.emit('wait long_swap')
    s.emit('mark')
    s.emit('expect_sweep {} {} {}'.format(stage, target, bank))
    s.emit('expect_armed 1')
    s.emit('idle 8')
    s.emit('expect_armed 1')

    # The first Stokes pass of the next long integration takes the injection, and the second
    # one finds and corrects it
    s.emit('wait interval_ready')
    s.emit('expect_armed 1')
    s.emit('wait idle')
    s.emit('expect_armed 0')
    s.emit('wait long_ready')
    s.emit('expect_count stokes_corrected 1')
    s.emit('expect_count stokes_uncorrectable 0')
    s.read_product(range(1024))
    s.emit('wait reads')
    return s


def read_against_write(seed):
    """F13: a formatter read of bin b in the cycle of the sweep's stage-5 write of bin b."""
    s = Script('F13 formatter read against a sweep write', seed)
    target, index = 600, 1
    s.long_integration()
    s.frame(burst=True)
    for _ in range(s.ref.cfg.frames - 1):
        s.frame()
    s.emit('wait long_ready')
    s.emit('inject 1 {} {} {} {:018x}'.format(s.standby_stokes_bank(), index, target, 1 << 9))
    s.emit('wait sweep_idle')
    s.emit('expect_armed 0')
    s.emit('mark')
    for _ in range(3):
        s.interval()

    # The read is requested while the second sweep pass has bin b in stage 4, and meets its write.
    # The read writes the corrected word back itself, five cycles later, without a count.
    s.emit('wait sweep_stage 4 {}'.format(target))
    s.stokes_read(index, target, now=True)
    s.emit('idle 1')
    s.emit('expect_cancel {}'.format(target))
    s.emit('idle 5')
    s.emit('expect_written {} {}'.format(target, s.standby_stokes_bank()))
    s.emit('wait sweep_idle')
    s.emit('expect_count stokes_corrected 1')

    # The next two passes find no error
    for _ in range(2):
        s.emit('wait sweep_start')
        s.emit('wait sweep_idle')
        s.emit('expect_count stokes_corrected 1')
    s.emit('expect_count stokes_uncorrectable 0')
    s.emit('expect_sweep_passes 3')
    s.emit('wait reads')
    return s


def campaign_mask(double, index, b):
    """Mask of the memory fault campaign: a data bit for a single error, two check bits for a double."""
    salt = b + index
    if index == 4:
        return (1 << 12) | (1 << (13 + salt % 5)) if double else 1 << (salt % 12)
    return (1 << 64) | (1 << (65 + salt % 7)) if double else 1 << (salt % 64)


def sweep_deposits(seed):
    """Errors deposited into the standby Stokes bank as the sweep issues bins 0 to 4 after an interval
    start, word i into bin i, first on words that hold no other error, then in the order of the memory
    fault campaign, which has put single errors into bin 0 after the previous sweep pass."""
    s = Script('Sweep deposits after an interval start', seed)
    s.long_integration()
    s.frame(burst=True)
    for _ in range(s.ref.cfg.frames - 1):
        s.frame()
    s.emit('wait long_ready')
    s.emit('wait sweep_idle')
    bank = s.standby_stokes_bank()

    def sweep_round(double):
        s.emit('wait record_write')
        for index in range(5):
            s.emit('wait sweep_issue {}'.format(index))
            s.emit('deposit {} {} {} {:018x}'.format(index, bank, index, campaign_mask(double, index, index)))
        s.emit('wait sweep_idle')
        s.emit('idle 20')

    # Double errors alone: the bin 4 count word, deposited six cycles after the start, counts too
    s.emit('mark')
    s.interval()
    sweep_round(True)
    s.emit('expect_count stokes_uncorrectable 5')
    s.emit('expect_count stokes_corrected 0')

    # Campaign order: single errors at the sweep, single errors into bins 0, 512 and 1,023 after
    # the pass, then double errors at the next sweep. Word 0 of bin 0 then holds three flipped bits
    # (data bit 0, check bits 0 and 1), whose syndrome is zero with odd parity, so it is taken for a
    # flip of the parity bit, counted as corrected and written back with data bit 0 wrong.
    s.emit('mark')
    s.interval()
    sweep_round(False)
    s.emit('expect_count stokes_corrected 5')
    for b in (0, 512, 1023):
        for index in range(5):
            s.emit('deposit {} {} {} {:018x}'.format(index, bank, b, campaign_mask(False, index, b)))
    s.interval()
    sweep_round(True)
    s.emit('expect_count stokes_corrected 20')
    s.emit('expect_count stokes_uncorrectable 4')
    acc = s.product()
    s.emit('read 3 0 0 {:016x} {:016x}'.format((acc['sums'][0][0] ^ 1) & MASK64, MASK64))
    s.emit('wait reads')
    return s


def restart_ignored(seed, timer):
    """F14: a record write five cycles after a sweep start, from long_swap or from the timer."""
    name = 'F14 sweep start while the sweep issues ({})'.format('timer' if timer else 'long_swap')
    s = Script(name, seed)
    s.long_integration()
    s.frame(burst=True)
    if timer:
        s.ref.hold()
        s.emit('wait stream')
        s.emit('hold 1')
        s.emit('wait long_ready')
        s.emit('wait timer {}'.format(TIMER_LAST - 20))
        s.emit('hold 0')
        s.emit('wait timer {}'.format(TIMER_LAST))
        start = 'timer_start'
        settle = 2
    else:
        s.hold(40)
        s.emit('wait long_ready')
        s.emit('expect_after long_swap long_ready 1')
        start = 'long_swap'
        settle = 1
    s.emit('mark')
    s.emit('idle {}'.format(settle))
    s.frame(words=1)
    s.emit('wait record_write')
    s.emit('expect_after {} record_write 5'.format(start))
    s.emit('expect_sweep 0 4 {}'.format(s.standby_stokes_bank()))
    s.emit('idle 1')
    s.emit('expect_sweep 0 5 {}'.format(s.standby_stokes_bank()))
    s.emit('wait sweep_idle')
    s.emit('expect_sweep_passes 1')
    s.emit('expect_sweep_issues 1024')
    s.read_product(range(1024))
    s.emit('wait reads')
    return s


TESTS = {
    'f8': lambda: swap_in_flight(81),
    'f11': lambda: swap_and_read(111),
    'f12': lambda: sweep_at_swap(121),
    'f13': lambda: read_against_write(131),
    'f14a': lambda: restart_ignored(141, False),
    'f14b': lambda: restart_ignored(142, True),
    'deposit': lambda: sweep_deposits(151),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('tests', nargs='*', default=sorted(TESTS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.tests:
        script = TESTS[name]()
        script.write(os.path.join(args.out, name + '.txt'))
        print('{}: {} lines'.format(name, len(script.lines)))


if __name__ == '__main__':
    main()
