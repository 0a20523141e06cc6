import numpy as np

MASK64 = (1 << 64) - 1
Q_MAX = (1 << 27) - 1


def bitrev10(m):
    return int('{:010b}'.format(m)[::-1], 2)


STREAM_ORDER = [bitrev10(m) for m in range(1024)]


def frame_terms(hr, hi, vr, vi):
    """Per-bin terms of one frame, indexed by bin, as Python-int-safe int64 arrays."""
    hr = hr.astype(np.int64)
    hi = hi.astype(np.int64)
    vr = vr.astype(np.int64)
    vi = vi.astype(np.int64)
    p_h = hr * hr + hi * hi
    p_v = vr * vr + vi * vi
    q_h = np.minimum((p_h + 8) >> 4, Q_MAX)
    q_v = np.minimum((p_v + 8) >> 4, Q_MAX)
    c_re = hr * vr + hi * vi
    c_im = hi * vr - hr * vi
    return [p_h, p_v, q_h * q_h, q_v * q_v, c_re, c_im]


class Settings:
    def __init__(self):
        self.frames = 8
        self.long = 8
        self.sk_lo = 0
        self.sk_hi = 0
        self.sk_lo0 = 0
        self.sk_hi0 = 0
        self.power_h = (1 << 48) - 1
        self.power_v = (1 << 48) - 1
        self.science = 7
        self.loaded = 0

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        return other


def flag_bits(sums, cfg):
    """Flag bitmap (2,048 bits as a Python int) of one interval."""
    m = cfg.frames
    bitmap = 0
    for k in range(1024):
        a_lo = cfg.sk_lo0 if k == 0 else cfg.sk_lo
        a_hi = cfg.sk_hi0 if k == 0 else cfg.sk_hi
        for pol, threshold in ((0, cfg.power_h), (1, cfg.power_v)):
            s1 = int(sums[pol][k])
            s2 = int(sums[2 + pol][k])
            lhs = m * s2 << 24
            sq = s1 * s1
            flagged = lhs < a_lo * sq or lhs > a_hi * sq or s1 > threshold
            if flagged:
                bitmap |= 1 << (2 * k + pol)
    return bitmap


def stokes_terms(sums, k):
    s1h = int(sums[0][k])
    s1v = int(sums[1][k])
    c_re = int(sums[4][k])
    c_im = int(sums[5][k])
    return [(s1h + s1v) & MASK64, (s1h - s1v) & MASK64,
            (2 * c_re) & MASK64, (-2 * c_im) & MASK64]


class Interval:
    def __init__(self, number, bank, cfg, tc, long_id, long_len, long_tc, first, last):
        self.number = number
        self.bank = bank
        self.cfg = cfg
        self.tc = tc
        self.long_id = long_id
        self.long_len = long_len
        self.long_tc = long_tc
        self.first = first
        self.last = last
        self.corrupt = 0
        self.tap = 0
        self.frames_seen = 0
        self.sums = None
        self.corrupt_bins = set()     # bins with an uncorrectable moment word
        self.reject_bins = set()      # bins of an uncorrectable flag or corrupt store word
        self.lost_flag_words = set()  # uncorrectable flag store words, read as all ones
        self.lost_corrupt_words = set()
        self.skip_words = set()       # (index, bin) whose value is not predicted


class Reference:
    """Follows the sequencer of dsp72_core over a stream of frames and events."""

    def __init__(self):
        self.cfg = Settings()
        self.tc = (0, 0, 0)
        self.running = False
        self.active_bank = 0
        self.frame_count = 0
        self.long_restart = True
        self.long_pos = 0
        self.long_len = 0
        self.long_id = 0
        self.long_tc = (0, 0, 0)
        self.interval_count = 0
        self.long_count = 0
        self.current = None
        self.finished = []            # intervals in completion order
        self.longs = {}               # long id -> accumulator
        self.long_done = []           # completed long integrations
        self.swaps = 0
        self.epoch = 0                # reset count, numbers restart in each epoch
        self.long_swaps = 0           # Stokes bank swaps in this epoch
        self.pending_corrupt = set()  # bins the live corrupt map marks in the next interval
        self.banks = [[np.zeros(1024, dtype=np.int64) for _ in range(6)] for _ in range(2)]
        self.frame_words = 0          # words of the frame in progress
        self.first_frame = False      # the frame in progress writes instead of adding

    # sequencer
    def frame(self, terms, corrupt, tap, words=1024):
        """A frame of the given number of words in stream order. A frame that ends before
        1,024 words marks the interval of its own frame start corrupt, and so does one
        that runs on past 1,024 words, whose extra words are dropped. A cut frame that
        writes first leaves the next frame writing first too."""
        cut = self.running and self.frame_words < 1024
        if self.running and self.frame_count >= self.current.cfg.frames:
            self.current.corrupt |= int(cut)
            self._finish()
            self.active_bank ^= 1
            self.swaps += 1
            if self.cfg.loaded:
                self._start()
            else:
                self.running = False
                self.long_restart = True
        elif not self.running:
            if self.cfg.loaded:
                self._start()
        else:
            self.frame_count += 1
            self.current.corrupt |= int(cut)
            self.first_frame = self.first_frame and cut
        if not self.running:
            return
        cur = self.current
        bank = self.banks[cur.bank]
        present = np.array(STREAM_ORDER[:min(words, 1024)], dtype=np.int64)
        for i in range(6):
            if self.first_frame:
                bank[i][present] = terms[i][present]
            else:
                bank[i][present] = bank[i][present] + terms[i][present]
        cur.corrupt |= corrupt | int(words > 1024)
        cur.tap |= tap
        cur.frames_seen += 1
        self.frame_words = words

    def _start(self):
        long_new = self.long_restart or self.long_pos + 1 >= self.long_len
        if long_new:
            self.long_pos = 0
            self.long_len = self.cfg.long
            self.long_id = self.long_count
            self.long_count += 1
            self.long_tc = self.tc
        else:
            self.long_pos += 1
        self.long_restart = False
        first = long_new
        last = self.long_pos + 1 >= self.long_len
        self.current = Interval(self.interval_count, self.active_bank, self.cfg.copy(), self.tc,
                                self.long_id, self.long_len, self.long_tc, first, last)
        self.current.epoch = self.epoch
        self.current.corrupt_bins |= self.pending_corrupt
        self.pending_corrupt = set()
        self.interval_count += 1
        self.running = True
        self.frame_count = 1
        self.first_frame = True

    def reset(self):
        """Reset in mid-interval, after the passes of the interval before have ended."""
        self.epoch += 1
        self.running = False
        self.active_bank = 0
        self.frame_count = 0
        self.long_restart = True
        self.long_pos = 0
        self.long_len = 0
        self.long_id = 0
        self.interval_count = 0
        self.long_count = 0
        self.long_swaps = 0
        self.current = None
        self.longs = {}

    def hold(self):
        if self.running:
            self.running = False
        self.long_restart = True

    def _finish(self):
        cur = self.current
        cur.sums = [a.copy() for a in self.banks[cur.bank]]
        cur.flags = flag_bits(cur.sums, cur.cfg)
        self.finished.append(cur)
        self._stokes(cur)

    def _stokes(self, cur):
        if cur.first:
            acc = {'sums': [[0] * 1024 for _ in range(4)], 'count': [0] * 1024,
                   'poison': [0] * 1024, 'id': cur.long_id, 'len': cur.long_len,
                   'tc': cur.long_tc, 'skip': set(), 'epoch': self.epoch}
            self.longs[cur.long_id] = acc
        acc = self.longs.get(cur.long_id)
        if acc is None:
            return
        for k in range(1024):
            accepted = not (cur.flags >> (2 * k) & 3) and k not in cur.corrupt_bins \
                and not cur.corrupt and not cur.tap and k not in cur.reject_bins
            if accepted:
                terms = stokes_terms(cur.sums, k)
                for i in range(4):
                    acc['sums'][i][k] = (acc['sums'][i][k] + terms[i]) & MASK64
                acc['count'][k] += 1
            if k in cur.reject_bins:
                acc['poison'][k] = 1
        if cur.last:
            acc['products'] = cur.cfg.science >> 1 & 1
            self.long_swaps += 1
            self.long_done.append(acc)
            del self.longs[cur.long_id]

    def close(self):
        return self.finished, self.long_done
