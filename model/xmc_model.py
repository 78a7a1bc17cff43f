"""Ebla-XMC reference model"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
TAPS_PER_LANE = 16
LANE_WORDS = 256
GAIN_QUEUE_DEPTH = 4
STAMP_MODULUS = 1024
ENV_MEAN_SHIFT = 8
ENV_FAST_SHIFT = 5
ENV_RESTART_COUNT = 64
ENV_COUNT_LIMIT = 256

# Quarter sine table, floor(2047 sin(2 pi r / 256) + 1/2) for r = 0..64
QUARTER_SINE = (
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690,
    737, 783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259,
    1299, 1337, 1375, 1411, 1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674,
    1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871, 1891, 1910, 1927, 1944,
    1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046,
    2047,
)


# Arithmetic operators

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def usat(value, bits):
    high = (1 << bits) - 1
    if value > high:
        return high
    if value < 0:
        return 0
    return value


def sgn(value):
    return 1 if value >= 0 else -1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split(word):
    return signed16(word >> 16), signed16(word)


def join(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def sine(index):
    quadrant = (index >> 6) & 3
    offset = index & 63
    if quadrant == 0:
        return QUARTER_SINE[offset]
    if quadrant == 1:
        return QUARTER_SINE[64 - offset]
    if quadrant == 2:
        return -QUARTER_SINE[offset]
    return -QUARTER_SINE[64 - offset]


def effective_delay(delay, depth):
    return delay if delay else depth


@dataclass
class Config:
    enable: int = 0
    adapt: int = 0
    tx_delay: int = 1
    rx_delay: int = 1
    blk_delay: int = 1
    tx_shift: int = 15
    ref_shift: int = 16
    est_shift: int = 15
    mu_shift: int = 10
    blk_shift: int = 4
    nco_freq: int = 0
    tx_taps: list = field(default_factory=lambda: [0] * TAPS_PER_LANE)

    @classmethod
    def from_registers(cls, ctrl=0, tx_delay=1, rx_delay=1, blk_delay=1,
                       shifts=0x0A0F100F, blocker=4, nco_freq=0, tx_taps=None):
        return cls(
            enable=ctrl & 1,
            adapt=(ctrl >> 1) & 1,
            tx_delay=tx_delay & 0x1FF,
            rx_delay=rx_delay & 0x1FF,
            blk_delay=blk_delay & 0xFF,
            tx_shift=shifts & 0x1F,
            ref_shift=(shifts >> 8) & 0x1F,
            est_shift=(shifts >> 16) & 0x1F,
            mu_shift=(shifts >> 24) & 0xF,
            blk_shift=blocker & 0xF,
            nco_freq=nco_freq & 0xFFFFFF,
            tx_taps=list(tx_taps) if tx_taps is not None else [0] * TAPS_PER_LANE,
        )


@dataclass
class FrameResult:
    n: int
    out: int
    cancel: bool
    cancel_start: bool
    adapt: bool
    bank: int
    hold: bool
    gain_ovf: bool
    est: int
    x_next: int
    env: int


class DelayMemory:

    def __init__(self, depth):
        self.depth = depth
        self.words = [0] * depth
        self.pointer = 0
        self.fill = 0

    def reset(self):
        self.pointer = 0
        self.fill = 0

    def run(self, delay, word):
        # Read before write, zero until the delay has been filled
        if self.fill >= delay:
            read = self.words[(self.pointer - delay) % self.depth]
        else:
            read = 0

        self.words[self.pointer] = word & MASK32
        self.pointer = (self.pointer + 1) % self.depth
        if self.fill < self.depth:
            self.fill += 1
        return read


class GainQueue:

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = []
        self.last_gain = 0
        self.bank = 0
        self.hold = False

    def run(self, frame, gain, rx_delay):
        overflow = False

        # Apply the head once its sample leaves the RX delay
        if self.entries:
            head_gain, head_stamp = self.entries[0]
            if (frame - head_stamp) % STAMP_MODULUS >= rx_delay:
                self.bank = head_gain
                self.entries.pop(0)

        # Push a gain change
        if gain != self.last_gain:
            self.last_gain = gain
            entry = (gain, frame % STAMP_MODULUS)
            if len(self.entries) == GAIN_QUEUE_DEPTH:
                self.entries[-1] = entry
                overflow = True
                self.hold = True
            else:
                self.entries.append(entry)

        if not self.entries:
            self.hold = False
        return overflow


class XmcModel:

    def __init__(self, lanes=4):
        if lanes < 1:
            raise ValueError("lanes must be at least 1")
        self.lanes = lanes
        self.taps = TAPS_PER_LANE * lanes
        self.rx_memory = DelayMemory(512)
        self.tx_memory = DelayMemory(512)
        self.blocker_memory = DelayMemory(256)
        self.gain_queue = GainQueue()
        self.core_reset(sweeping=False)

    def core_reset(self, sweeping=True):
        self.sweeping = sweeping
        self.n = 0
        self.cancel_previous = False

        # Delay memories keep their words, only pointers and fill counts clear
        self.rx_memory.reset()
        self.tx_memory.reset()
        self.blocker_memory.reset()
        self.gain_queue.reset()

        # Blocker extractor
        self.error = (0, 0)
        self.residual = (0, 0)
        self.phase = 0
        self.accumulator = (0, 0)
        self.estimate = (0, 0)

        # TX envelope
        self.window = [(0, 0)] * TAPS_PER_LANE
        self.tx_read = (0, 0)
        self.env = 0

        # Reference former and delay line
        self.env_mean = 0
        self.env_fast = 0
        self.env_count = 0
        self.x_pending = (0, 0)
        self.line_i = [0] * (self.taps + 1)
        self.line_q = [0] * (self.taps + 1)

        # The clearing sweep leaves every lane memory at zero
        self.memory_i = [[0] * LANE_WORDS for _ in range(self.lanes)]
        self.memory_q = [[0] * LANE_WORDS for _ in range(self.lanes)]

    def coef(self, lane, word):
        return join(self.memory_i[lane][word], self.memory_q[lane][word])

    def window_write(self, lane, word, value, wstrb=0xF):
        old = self.coef(lane, word)
        mask = 0
        for byte in range(4):
            if (wstrb >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        new = (old & ~mask & MASK32) | (value & mask)
        real, imag = split(new)
        self.memory_i[lane][word] = real
        self.memory_q[lane][word] = imag

    def state_snapshot(self):
        return {
            "n": self.n,
            "sweeping": self.sweeping,
            "cancel_previous": self.cancel_previous,
            "bank": self.gain_queue.bank,
            "last_gain": self.gain_queue.last_gain,
            "gain_queue": list(self.gain_queue.entries),
            "hold": self.gain_queue.hold,
            "error": join(*self.error),
            "residual": join(*self.residual),
            "phase": self.phase,
            "accumulator": self.accumulator,
            "estimate": join(*self.estimate),
            "window": [join(*entry) for entry in self.window],
            "tx_read": join(*self.tx_read),
            "env": self.env,
            "env_mean": self.env_mean,
            "env_fast": self.env_fast,
            "env_count": self.env_count,
            "x_pending": self.x_pending,
            "line": list(zip(self.line_i, self.line_q)),
            "rx_pointer": self.rx_memory.pointer,
            "rx_fill": self.rx_memory.fill,
            "tx_pointer": self.tx_memory.pointer,
            "tx_fill": self.tx_memory.fill,
            "blocker_pointer": self.blocker_memory.pointer,
            "blocker_fill": self.blocker_memory.fill,
        }

    def frame(self, rx, gain, tx_prev, cfg):
        if not 0 <= gain <= 15:
            raise ValueError("gain must be 0..15")
        if len(cfg.tx_taps) != TAPS_PER_LANE:
            raise ValueError("tx_taps must hold 16 words")
        n = self.n
        rx_delay = effective_delay(cfg.rx_delay & 0x1FF, 512)
        tx_delay = effective_delay(cfg.tx_delay & 0x1FF, 512)
        blk_delay = effective_delay(cfg.blk_delay & 0xFF, 256)

        # Mode and bank
        cancel = bool(cfg.enable & 1) and not self.sweeping
        start = cancel and not self.cancel_previous
        bank_previous = self.gain_queue.bank
        overflow = self.gain_queue.run(n, gain, rx_delay)
        bank = self.gain_queue.bank
        hold = self.gain_queue.hold
        adapt = (bool(cfg.adapt & 1) and cancel and self.cancel_previous
                 and bank == bank_previous and not hold)

        # RX delay
        rd_i, rd_q = split(self.rx_memory.run(rx_delay, rx))

        # Blocker extractor on the previous residual less its own estimate
        b_i, b_q = split(self.blocker_memory.run(blk_delay, join(*self.estimate)))
        z_i, z_q = self.residual
        index = (self.phase >> 16) & 0xFF
        cosine = sine((index + 64) & 0xFF)
        sine_value = sine(index)
        d_i = sat(rnd(z_i * cosine + z_q * sine_value, 11), 16)
        d_q = sat(rnd(z_q * cosine - z_i * sine_value, 11), 16)
        blk_shift = cfg.blk_shift & 0xF
        acc_i, acc_q = self.accumulator
        acc_i = sat(acc_i + (d_i << (15 - blk_shift)), 31)
        acc_q = sat(acc_q + (d_q << (15 - blk_shift)), 31)
        self.accumulator = (acc_i, acc_q)

        # Mix up at the next phase, the estimate of the next residual
        self.phase = (self.phase + (cfg.nco_freq & 0xFFFFFF)) & 0xFFFFFF
        index = (self.phase >> 16) & 0xFF
        cosine = sine((index + 64) & 0xFF)
        sine_value = sine(index)
        a_i = acc_i >> 15
        a_q = acc_q >> 15
        self.estimate = (
            sat(rnd(a_i * cosine - a_q * sine_value, 11), 16),
            sat(rnd(a_i * sine_value + a_q * cosine, 11), 16),
        )

        est_i = est_q = 0
        env_used = self.env
        if cancel:
            est_i, est_q, env_used = self._cancel_frame(
                start, adapt, bank, tx_prev, tx_delay, (b_i, b_q), (z_i, z_q), cfg)

        # Subtractor, and the residual before saturation less this frame's estimate
        out_i = sat(rd_i - est_i, 16)
        out_q = sat(rd_q - est_q, 16)
        self.error = (out_i, out_q)
        self.residual = (sat(rd_i - est_i - self.estimate[0], 16), sat(rd_q - est_q - self.estimate[1], 16))

        self.cancel_previous = cancel
        self.n = n + 1
        x_i, x_q = self.x_pending
        return FrameResult(
            n=n,
            out=join(out_i, out_q),
            cancel=cancel,
            cancel_start=start,
            adapt=adapt,
            bank=bank,
            hold=hold,
            gain_ovf=overflow,
            est=join(est_i, est_q),
            x_next=((x_i & 0xFFF) << 12) | (x_q & 0xFFF),
            env=env_used,
        )

    def _cancel_frame(self, start, adapt, bank, tx_prev, tx_delay, blocker, residual, cfg):
        # Clear at the start of the canceller, otherwise shift window and line
        if start:
            self.window = [(0, 0)] * TAPS_PER_LANE
            self.tx_read = (0, 0)
            self.env = 0
            self.env_mean = 0
            self.env_fast = 0
            self.env_count = 0
            self.x_pending = (0, 0)
            self.line_i = [0] * (self.taps + 1)
            self.line_q = [0] * (self.taps + 1)
            self.tx_memory.fill = 0
        else:
            self.window = [self.tx_read] + self.window[:-1]
            self.line_i = [self.x_pending[0]] + self.line_i[:-1]
            self.line_q = [self.x_pending[1]] + self.line_q[:-1]

        # TX delay and leakage model
        self.tx_read = split(self.tx_memory.run(tx_delay, tx_prev))
        m_i = m_q = 0
        for tap, (w_i, w_q) in zip(cfg.tx_taps, self.window):
            h_i, h_q = split(tap)
            m_i += h_i * w_i - h_q * w_q
            m_q += h_i * w_q + h_q * w_i
        y_i = sat(rnd(m_i, cfg.tx_shift & 0x1F), 16)
        y_q = sat(rnd(m_q, cfg.tx_shift & 0x1F), 16)
        env_used = self.env
        self.env = usat(rnd(y_i * y_i + y_q * y_q, 15), 16)

        # Reference former on the previous envelope less its running mean
        slow = self.env_mean >> ENV_MEAN_SHIFT
        fast = self.env_fast >> ENV_FAST_SHIFT
        deviation = env_used - slow
        self.env_fast += env_used - fast

        # Restart the mean from the fast one when the envelope's level moves
        if self.env_count >= ENV_RESTART_COUNT and (fast > 2 * slow + 8 or 2 * fast + 8 < slow):
            self.env_mean = self.env_fast << (ENV_MEAN_SHIFT - ENV_FAST_SHIFT)
            self.env_count = 32
        else:
            if self.env_count:
                gear = min(ENV_MEAN_SHIFT, self.env_count.bit_length() - 1)
                self.env_mean += deviation << (ENV_MEAN_SHIFT - gear)
            self.env_count = min(self.env_count + 1, ENV_COUNT_LIMIT)
        ref_shift = cfg.ref_shift & 0x1F
        b_i, b_q = blocker
        self.x_pending = (
            sat(rnd(b_i * deviation, ref_shift), 12),
            sat(rnd(b_q * deviation, ref_shift), 12),
        )

        # Filter with the old words, then update them
        line_i = self.line_i
        line_q = self.line_q
        mu_shift = cfg.mu_shift & 0xF
        s_i = sgn(residual[0])
        s_q = sgn(residual[1])
        base = TAPS_PER_LANE * bank
        f_i = f_q = 0
        for lane in range(self.lanes):
            memory_i = self.memory_i[lane]
            memory_q = self.memory_q[lane]
            first = TAPS_PER_LANE * lane
            for k in range(TAPS_PER_LANE):
                q = first + k
                word = base + k
                w_i = memory_i[word]
                w_q = memory_q[word]
                x_i = line_i[q]
                x_q = line_q[q]
                f_i += w_i * x_i - w_q * x_q
                f_q += w_i * x_q + w_q * x_i
                if adapt:
                    o_i = line_i[q + 1]
                    o_q = line_q[q + 1]
                    delta_i = rnd(s_i * o_i + s_q * o_q, mu_shift)
                    delta_q = rnd(s_q * o_i - s_i * o_q, mu_shift)
                    memory_i[word] = sat(w_i + delta_i, 16)
                    memory_q[word] = sat(w_q + delta_q, 16)

        est_shift = cfg.est_shift & 0x1F
        est_i = sat(rnd(f_i, est_shift), 16)
        est_q = sat(rnd(f_q, est_shift), 16)
        return est_i, est_q, env_used
