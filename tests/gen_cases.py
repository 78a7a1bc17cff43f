#!/usr/bin/env python3
"""Ebla-XMC testbench case generator"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.xmc_model import TAPS_PER_LANE, XmcModel, Config  # noqa: E402

CASES = ROOT / "tests" / "cases"

# Timing that the testbench and this script share, in core clock edges.
# Edge 1 is the first rising edge of clk, and reg_clk rises on every odd edge.
PREAMBLE_RELEASE = 9
CASE_START = 40
FRAME = 16
LATENCY = 24
SWEEP_MIN = 256
SWEEP_MAX = 264
DRAIN = 32

# Register writes take effect for frames at least 4 edges after the last
# handshake, and the handshake comes within three register clock edges.
WRITE_HANDSHAKE = 6
WRITE_REACH = 4

# Edges that the register port master reserves for one access
REGISTER_BUDGET = 20
WINDOW_BUDGET = 34

# Status bits may move this many edges before or after a read samples them
STATUS_MARGIN = 24

OKAY, SLVERR, EITHER = 0, 2, 4
STRICT, MAY_DROP, ADDRESS_FIRST, DATA_FIRST, SLOW_READY, IRQ_CHECK = 1, 2, 4, 8, 16, 32

ID, CTRL, STATUS, IRQ_EN = 0x0000, 0x0004, 0x0008, 0x000C
TX_DELAY, RX_DELAY, BLK_DELAY, SHIFTS = 0x0010, 0x0014, 0x0018, 0x001C
BLOCKER, NCO_FREQ, TX_TAP, WINDOW = 0x0020, 0x0024, 0x0040, 0x1000

RX_EARLY, TX_MISS, TX_DOUBLE, GAIN_OVF = 0, 1, 2, 3
CANCEL_BIT, SWEEP_BIT, CORE_RESET_BIT, ADAPT_HOLD_BIT, LANES_BUSY_BIT = 8, 9, 10, 11, 12

# Writable bits and reset values of the registers
REGISTERS = {
    CTRL: (0x00000003, 0),
    IRQ_EN: (0x0000000F, 0),
    TX_DELAY: (0x000001FF, 1),
    RX_DELAY: (0x000001FF, 1),
    BLK_DELAY: (0x000000FF, 1),
    SHIFTS: (0x0F1F1F1F, 0x0A0F100F),
    BLOCKER: (0x0000000F, 4),
    NCO_FREQ: (0x00FFFFFF, 0),
}
for _tap in range(16):
    REGISTERS[TX_TAP + 4 * _tap] = (0xFFFFFFFF, 0)

CORE_REGISTERS = {CTRL, TX_DELAY, RX_DELAY, BLK_DELAY, SHIFTS, BLOCKER, NCO_FREQ} | {TX_TAP + 4 * j for j in range(16)}


class CaseError(Exception):
    pass


def word(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if (strb >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def reg_edge(edge):
    """The first register clock edge at or after edge."""
    return edge if edge % 2 else edge + 1


class Op:

    def __init__(self, kind, start, address, data=0, strobe=0xF, mask=0xFFFFFFFF, state=None, flags=STRICT, end=None):
        self.kind = kind
        self.start = start
        self.address = address
        self.data = data
        self.strobe = strobe
        self.mask = mask
        self.alternative = None
        self.state = state
        self.flags = flags
        self.response = None
        self.handshake_min = 0
        self.handshake_max = 0
        self.within = 0
        self.end = end
        self.expect = None
        self.deferred = None


class Scene:
    """A received stream that holds a blocker tone and its cross-modulation with the TX leakage envelope."""

    def __init__(self, rng, taps, tx_amplitude=8000.0, blocker_amplitude=6000.0, nco=1966080,
                 coupling=None, lag=8, noise=200.0, own=0.01, xmod_amplitude=800.0):
        self.rng = rng
        self.taps = [complex(((t >> 16) & 0xFFFF) - (((t >> 31) & 1) << 16),
                             (t & 0xFFFF) - (((t >> 15) & 1) << 16)) for t in taps]
        self.tx_amplitude = tx_amplitude
        self.blocker_amplitude = blocker_amplitude
        self.frequency = nco / float(1 << 24)
        self.coupling = coupling or {}
        self.lag = lag
        self.noise = noise
        self.own = own
        self.xmod_amplitude = xmod_amplitude
        self.tx_samples = {}
        self.noise_samples = {}

    def tx(self, index):
        if index not in self.tx_samples:
            a = self.tx_amplitude
            self.tx_samples[index] = complex(clip16(self.rng.gauss(0, a / 1.5)), clip16(self.rng.gauss(0, a / 1.5)))
        return self.tx_samples[index]

    def tx_word(self, index):
        sample = self.tx(index)
        return word(sample.real, sample.imag)

    def envelope(self, index):
        y = sum(h * self.tx(index - j) for j, h in enumerate(self.taps)) / 32768.0
        return abs(y) ** 2 / 32768.0

    def rx(self, index, gain):
        if index not in self.noise_samples:
            self.noise_samples[index] = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        blocker = self.blocker_amplitude * cmath.exp(2j * math.pi * self.frequency * index)
        coupling = self.coupling.get(gain, 1.0)
        scale = self.xmod_amplitude / (self.blocker_amplitude * 3000.0)
        xmod = coupling * scale * blocker * self.envelope(index - self.lag)
        value = blocker + xmod + self.own * self.tx(index - 2) + self.noise_samples[index]
        return word(clip16(value.real), clip16(value.imag))


class Case:

    def __init__(self, name, lanes, seed, junk=True):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed * 131 + lanes)
        self.junk = junk
        self.rx = []
        self.tx = []
        self.core_resets = [(1, PREAMBLE_RELEASE - 1)]
        self.reg_resets = [(1, (PREAMBLE_RELEASE - 1) // 2)]
        self.ops = []
        self.notes = []
        self.marks = []
        self.irq_checks = []
        self.cleans = []
        self.reductions = []
        self.end = None
        self.axi_free = CASE_START + 1
        self.frames = []

    # Stimulus

    def note(self, edge, text):
        self.notes.append((edge, text))

    def mark(self, edge, number):
        self.marks.append((edge, number))

    def stream(self, first, count, rx, gain=0, tx_offset=3, spacing=FRAME, tx=None):
        """Schedule count received samples from edge first. rx(index) gives the word, gain an int or a function,
        tx(index) the TX word or None, sent tx_offset edges after the received sample."""
        edges = []
        for index in range(count):
            edge = first + index * spacing
            level = gain(index) if callable(gain) else gain
            self.rx.append((edge, rx(index, level), level))
            if tx is not None and tx_offset is not None:
                value = tx(index)
                if value is not None:
                    self.tx.append((edge + tx_offset, value))
            edges.append(edge)
        return edges

    def sample(self, edge, value, gain=0):
        self.rx.append((edge, value, gain))

    def tx_sample(self, edge, value):
        self.tx.append((edge, value))

    def core_reset(self, edge, length=8):
        self.core_resets.append((edge, length))
        return edge + length

    def reg_reset(self, edge, length=4):
        if edge % 2 == 0:
            raise CaseError(f"register reset at even edge {edge}")
        self.reg_resets.append((edge, length))
        return edge + 2 * length

    def irq(self, edge):
        self.irq_checks.append(edge)

    def clean(self, edge, value, tone):
        """The received sample without its product (value) behind the output at edge, and the blocker's phase."""
        self.cleans.append((edge, value, tone))

    def reduction(self, edge, power, limit):
        """Check at edge that the outputs measured since the last check hold the product, of mean power
        power, reduced by at least limit dB."""
        self.reductions.append((edge, power, limit))

    def model_reductions(self):
        """The reduction of each check in dB, computed as the testbench does on the expected outputs."""
        outputs = dict(self.expected_out)
        figures = []
        cleans = sorted(self.cleans, key=lambda item: item[0])
        for edge, power, limit in sorted(self.reductions):
            measured = [item for item in cleans if item[0] < edge]
            cleans = [item for item in cleans if item[0] >= edge]
            residuals = []
            for out_edge, value, tone in measured:
                real, imag = outputs[out_edge] >> 16, outputs[out_edge] & 0xFFFF
                real -= (real >> 15) << 16
                imag -= (imag >> 15) << 16
                residuals.append((complex(real, imag) - value, tone))
            figures.append((edge, residual_change(residuals, power), limit))
        return figures

    # Register port

    def _add(self, op, budget):
        if op.start % 2 == 0:
            raise CaseError(f"{self.name}: AXI operation at even edge {op.start}")
        if op.start < self.axi_free and op.flags & STRICT:
            raise CaseError(f"{self.name}: AXI operation at {op.start} overlaps the one before (free at {self.axi_free})")
        if op.end is None:
            op.end = op.start + budget
        self.axi_free = max(self.axi_free, op.end)
        self.ops.append(op)
        return op

    def next_axi(self, edge=0):
        return reg_edge(max(edge, self.axi_free))

    def write(self, start, address, data, strobe=0xF, flags=STRICT, response=None, end=None):
        op = Op("write", start, address, data, strobe, flags=flags, end=end)
        op.response = response
        return self._add(op, REGISTER_BUDGET)

    def read(self, start, address, expect=None, mask=0xFFFFFFFF, flags=STRICT, response=None, end=None):
        op = Op("read", start, address, mask=mask, flags=flags, end=end)
        op.expect = expect
        op.response = response
        return self._add(op, REGISTER_BUDGET)

    def both(self, start, address, data, state=None):
        op = Op("both", start, address, data, state=state)
        return self._add(op, 2 * WINDOW_BUDGET if address >= WINDOW else 40)

    def overlap(self, start, address, data, strobe=0xF, flags=STRICT):
        """A register read, with a write to the same register presented as soon as the read is accepted."""
        op = Op("overlap", start, address, data, strobe, flags=flags)
        return self._add(op, 2 * REGISTER_BUDGET)

    def poll(self, start, address, value, mask, limit):
        op = Op("poll", start, address, value, mask=mask)
        op.end = limit
        op.response = OKAY
        return self._add(op, 0)

    def window_address(self, lane, index):
        return WINDOW + 0x400 * lane + 4 * index

    def window_write(self, start, lane, index, value, strobe=0xF, state="idle", flags=STRICT, end=None):
        op = Op("write", start, self.window_address(lane, index), value, strobe, state=state, flags=flags, end=end)
        return self._add(op, self._window_budget(state, end))

    def window_read(self, start, lane, index, state="idle", flags=STRICT, end=None):
        op = Op("read", start, self.window_address(lane, index), state=state, flags=flags, end=end)
        return self._add(op, self._window_budget(state, end))

    def _window_budget(self, state, end):
        if state in ("idle", "cancel"):
            return WINDOW_BUDGET
        if state == "drain" and end is None:
            return WINDOW_BUDGET + DRAIN + 8
        if state in ("maybe", "auto") and end is None:
            return WINDOW_BUDGET
        if end is None:
            raise CaseError(f"{self.name}: a held window access needs its end")
        return 0

    def finish(self, edge):
        self.end = edge

    # Reference run

    def simulate(self):
        model = XmcModel(lanes=self.lanes)
        registers = {address: reset for address, (_, reset) in REGISTERS.items()}
        actions = []
        for edge, length in self.core_resets:
            actions.append((edge, 0, "reset", length))
        for edge, length in self.reg_resets:
            actions.append((edge, 1, "reg_reset", length))
        for index, op in enumerate(self.ops):
            actions.append((op.start, 2, "op", index))
        for index, (edge, value, gain) in enumerate(self.rx):
            actions.append((edge, 3, "rx", index))
        for index, (edge, value) in enumerate(self.tx):
            actions.append((edge, 4, "tx", index))
        actions.sort(key=lambda item: (item[0], item[1], item[3]))

        self.forbidden = []
        self.post_checks = []
        self.sticky_events = {bit: [] for bit in range(4)}
        self.sticky_clears = []
        self.irq_enable_changes = [(0, 0)]
        self.reset_spans = []
        self.reg_reset_spans = []
        self.accepted = []
        self.expected_out = []
        in_reset_until = 0
        release = None
        last_accept = None
        frame_tx = None
        previous_tx = 0
        last_frame_edge = None
        self.model = model

        for edge, _, kind, argument in actions:
            if kind == "reset":
                length = argument
                model.core_reset(sweeping=True)
                in_reset_until = edge + length
                release = edge + length
                self.reset_spans.append((edge, release))
                self.expected_out = [(e, v) for e, v in self.expected_out if e <= edge]
                last_accept = None
                frame_tx = None
                previous_tx = 0
                last_frame_edge = None
            elif kind == "reg_reset":
                length = argument
                for address, (_, reset) in REGISTERS.items():
                    registers[address] = reset
                self.reg_reset_spans.append((edge, edge + 2 * length))
                self.sticky_clears.append((edge, 0xF))
                self.irq_enable_changes.append((edge, 0))
                self.forbidden.append((edge - 4, edge + 2 * length + 16, f"register reset at {edge}"))
            elif kind == "op":
                self._run_op(self.ops[argument], model, registers, edge)
            elif kind == "rx":
                _, value, gain = self.rx[argument]
                if edge < in_reset_until:
                    continue
                if last_accept is not None and edge - last_accept < FRAME:
                    self.sticky_events[RX_EARLY].append(edge)
                    continue
                for low, high, why in self.forbidden:
                    if low <= edge < high:
                        raise CaseError(f"{self.name}: frame at {edge} inside the undecided window of {why}")
                # Close the previous frame: its TX sample, or a miss
                if last_frame_edge is not None:
                    previous_tx = frame_tx if frame_tx is not None else 0
                    if frame_tx is None:
                        self.sticky_events[TX_MISS].append(edge)
                else:
                    previous_tx = 0
                frame_tx = None
                # The sweep ends between SWEEP_MIN and SWEEP_MAX edges after the release
                if model.sweeping and release is not None and edge >= release + SWEEP_MAX:
                    model.sweeping = False
                if model.sweeping and release is not None and edge >= release + SWEEP_MIN - 8 and registers[CTRL] & 1:
                    raise CaseError(f"{self.name}: frame at {edge} may start before or after the sweep ends")
                config = Config.from_registers(
                    ctrl=registers[CTRL], tx_delay=registers[TX_DELAY], rx_delay=registers[RX_DELAY],
                    blk_delay=registers[BLK_DELAY], shifts=registers[SHIFTS], blocker=registers[BLOCKER],
                    nco_freq=registers[NCO_FREQ], tx_taps=[registers[TX_TAP + 4 * j] for j in range(16)])
                result = model.frame(value, gain, previous_tx, config)
                if result.gain_ovf:
                    self.sticky_events[GAIN_OVF].append(edge)
                self.frames.append((edge, result, model.sweeping))
                self.expected_out.append((edge + LATENCY, result.out))
                self.accepted.append(edge)
                last_accept = edge
                last_frame_edge = edge
            elif kind == "tx":
                _, value = self.tx[argument]
                if edge < in_reset_until or last_frame_edge is None:
                    continue
                if frame_tx is not None:
                    self.sticky_events[TX_DOUBLE].append(edge)
                frame_tx = value

        for edge, low, high, what in self.post_checks:
            if self._mode_changes_near(edge, low, high):
                raise CaseError(f"{self.name}: {what} at {edge} meets a mode change")

    def _core_state(self, edge):
        """The core's state for a window access or TX tap write that reaches it near edge."""
        for low, high in self.reset_spans:
            if low - 4 <= edge < high:
                return "reset"
            if high <= edge < high + SWEEP_MAX + 8:
                return "sweep"
        released = [high for low, high in self.reset_spans if high <= edge]
        since = released[-1] if released else 0
        before = [(e, r, s) for e, r, s in self.frames if since <= e <= edge]
        if not before:
            return "idle"
        last_edge, last, _ = before[-1]
        if last.cancel:
            return "cancel"
        cancel_frames = [e for e, r, s in before if r.cancel]
        if cancel_frames and edge < cancel_frames[-1] + DRAIN + 8:
            return "drain"
        return "idle"

    def _mode_changes_near(self, edge, low, high):
        frames = [(e, r) for e, r, s in self.frames if edge + low <= e <= edge + high]
        before = [r for e, r, s in self.frames if e < edge + low]
        modes = {bool(r.cancel) for e, r in frames}
        if before:
            modes.add(bool(before[-1].cancel))
        return len(modes) > 1

    def _run_op(self, op, model, registers, edge):
        address = op.address & 0xFFFC
        if op.kind == "poll":
            return
        if op.kind == "overlap":
            self._run_overlap(op, registers, edge)
            return
        if op.state not in ("reset", "any", "maybe") and not op.handshake_max:
            op.handshake_max = op.start + WRITE_HANDSHAKE
        window = address >= WINDOW
        if window:
            lane = (address - WINDOW) // 0x400
            index = ((address - WINDOW) % 0x400) // 4
            state = self._core_state(edge)
            if op.state == "auto":
                op.state = state
            if op.state == "slverr" and state not in ("sweep", "drain", "reset"):
                raise CaseError(f"{self.name}: window access at {edge} is not held")
            if op.state not in (state, "any", "maybe", "slverr") and not (op.state == "idle" and state == "drain"):
                raise CaseError(f"{self.name}: window access at {edge} finds the core in {state}, not {op.state}")
            exists = lane < self.lanes
            if op.state == "maybe":
                op.response = EITHER
                if op.kind == "read" and op.expect is None:
                    op.expect = model.coef(lane, index) if exists else 0
                return
            if op.state == "any":
                op.response = EITHER if op.response is None else op.response
                if op.kind == "read" and op.expect is None:
                    op.expect = model.coef(lane, index) if exists else 0
                return
            if state not in ("reset", "sweep"):
                self.post_checks.append((edge, -4, 24, "window access"))
            performed = exists and state in ("idle", "drain", "sweep", "reset")
            op.response = OKAY if performed else SLVERR
            op.within = 12 if state == "idle" else 0
            if op.state == "slverr":
                op.response = SLVERR
                performed = False
            if op.kind in ("write", "both") and performed:
                model.window_write(lane, index, op.data, op.strobe)
            if op.kind in ("read", "both"):
                op.expect = model.coef(lane, index) if performed else 0
            if state == "reset":
                release = [high for low, high in self.reset_spans if low - 4 <= edge < high][0]
                op.handshake_min = release
                op.handshake_max = 0
            return

        op.within = 4
        known = address in REGISTERS or address in (ID, STATUS)
        if op.kind in ("write", "both"):
            if not known:
                op.response = SLVERR if op.response is None else op.response
            elif address in REGISTERS:
                mask, _ = REGISTERS[address]
                tap_write = TX_TAP <= address < TX_TAP + 64
                if tap_write:
                    self.post_checks.append((edge, -STATUS_MARGIN, STATUS_MARGIN, "TX tap write"))
                if tap_write and self._core_state(edge) == "cancel":
                    op.response = SLVERR
                else:
                    op.response = OKAY if op.response is None else op.response
                    merged = strobe_mask(op.strobe) & mask
                    registers[address] = (registers[address] & ~merged) | (op.data & merged)
                    if address == IRQ_EN:
                        self.irq_enable_changes.append((edge, registers[IRQ_EN]))
                    if address in CORE_REGISTERS:
                        self.forbidden.append((edge, edge + WRITE_HANDSHAKE + WRITE_REACH + 2, f"the write to {address:#06x} at {edge}"))
            else:
                op.response = OKAY
                if address == STATUS and op.strobe & 1:
                    self.sticky_clears.append((edge, op.data & 0xF))
            if op.kind == "both":
                op.expect = registers.get(address, 0) if address in REGISTERS else None
            return

        if not known:
            op.response = SLVERR
            op.expect = 0
        elif address == ID:
            op.response = OKAY
            op.expect = 0x584D0001 | (self.lanes << 12)
        elif address == STATUS:
            op.response = OKAY
            op.deferred = "status"
        else:
            op.response = OKAY
            if op.expect is None:
                op.expect = registers[address]

    def _run_overlap(self, op, registers, edge):
        address = op.address & 0xFFFC
        if address not in REGISTERS or address == IRQ_EN or TX_TAP <= address < TX_TAP + 64:
            raise CaseError(f"{self.name}: overlapped write at {edge} needs a plain register, not {address:#06x}")
        op.expect = registers[address]
        op.response = OKAY
        mask, _ = REGISTERS[address]
        merged = strobe_mask(op.strobe) & mask
        registers[address] = (registers[address] & ~merged) | (op.data & merged)
        if address in CORE_REGISTERS:
            self.forbidden.append((edge, op.end + WRITE_REACH + 2, f"the overlapped write to {address:#06x} at {edge}"))

    # Status bits

    def _sticky_at(self, bit, edge, reading=True):
        """The sticky bit at edge, or None where an event is too close to call.

        Register operations run one after another, so a read sees every clear written before it
        and none written after it. An interrupt check has no such order and keeps a margin round both."""
        events = self.sticky_events[bit]
        clears = [when for when, bits in self.sticky_clears if (bits >> bit) & 1]
        if any(abs(when - edge) < STATUS_MARGIN for when in events):
            return None
        if not reading and any(abs(when - edge) < STATUS_MARGIN for when in clears):
            return None
        changes = sorted([(when, 1) for when in events] + [(when, 0) for when in clears])
        value = 0
        uncertain = False
        for when, level in changes:
            if when >= edge:
                break
            if level:
                value = 1
                uncertain = False
            else:
                value = 0
                uncertain = any(abs(event - when) < STATUS_MARGIN for event in events)
        return None if uncertain else value

    def _irq_enable_at(self, edge):
        value = 0
        for when, level in sorted(self.irq_enable_changes):
            if abs(when - edge) < STATUS_MARGIN and when > 0:
                return None
            if when <= edge:
                value = level
        return value

    def _levels_at(self, edge):
        """Expected value and mask of STATUS bits 12:8 at edge."""
        value = 0
        mask = 0
        margin = STATUS_MARGIN
        in_reset = [span for span in self.reset_spans if span[0] - margin <= edge < span[1] + margin]
        after_reset = [span for span in self.reset_spans if span[1] <= edge]
        release = after_reset[-1][1] if after_reset else None
        frames = [(e, r) for e, r, s in self.frames if e <= edge]
        recent = [(e, r) for e, r, s in self.frames if edge - margin <= e <= edge + margin]

        # Core reset
        spans = [span for span in self.reset_spans if span[0] + margin <= edge < span[1] - 2]
        near = [span for span in self.reset_spans if abs(span[0] - edge) < margin or abs(span[1] - edge) < margin]
        if not near:
            mask |= 1 << CORE_RESET_BIT
            value |= (1 << CORE_RESET_BIT) if spans else 0
        if in_reset:
            return value, mask

        # Sweep
        if release is not None:
            if edge < release + SWEEP_MIN - margin:
                mask |= 1 << SWEEP_BIT
                value |= 1 << SWEEP_BIT
            elif edge >= release + SWEEP_MAX + margin:
                mask |= 1 << SWEEP_BIT
        sweeping = release is not None and edge < release + SWEEP_MAX + margin

        # Mode of the last frame and hold
        last = [r for e, r in frames if not release or e >= release]
        if not recent:
            mask |= (1 << CANCEL_BIT) | (1 << ADAPT_HOLD_BIT)
            if last:
                value |= (1 << CANCEL_BIT) if last[-1].cancel else 0
                value |= (1 << ADAPT_HOLD_BIT) if last[-1].hold else 0
        elif last:
            if len({bool(r.cancel) for e, r in recent} | {bool(last[-1].cancel)}) == 1:
                mask |= 1 << CANCEL_BIT
                value |= (1 << CANCEL_BIT) if last[-1].cancel else 0
            if len({bool(r.hold) for e, r in recent} | {bool(last[-1].hold)}) == 1:
                mask |= 1 << ADAPT_HOLD_BIT
                value |= (1 << ADAPT_HOLD_BIT) if last[-1].hold else 0

        # Lanes busy: idle in bypass after the drain, busy between back to back cancel frames
        if not sweeping and last:
            cancel_edges = [e for e, r in frames if r.cancel and (not release or e >= release)]
            if not last[-1].cancel and (not cancel_edges or edge > cancel_edges[-1] + DRAIN + margin):
                if not [r for e, r in recent if r.cancel]:
                    mask |= 1 << LANES_BUSY_BIT
            elif last[-1].cancel and len(last) >= 2 and last[-2].cancel:
                following = [e for e, r, s in self.frames if e > edge]
                gaps_ok = frames[-1][0] + FRAME >= edge and following and following[0] - frames[-1][0] == FRAME
                if gaps_ok and all(r.cancel for e, r in recent):
                    mask |= 1 << LANES_BUSY_BIT
                    value |= 1 << LANES_BUSY_BIT
        return value, mask

    def status_at(self, edge):
        value, mask = self._levels_at(edge)
        for bit in range(4):
            level = self._sticky_at(bit, edge)
            if level is not None:
                mask |= 1 << bit
                value |= level << bit
        # Reserved bits read as zero
        mask |= 0xFFFFE0F0
        return value, mask

    def irq_at(self, edge):
        enable = self._irq_enable_at(edge)
        if enable is None:
            return None
        level = 0
        for bit in range(4):
            if (enable >> bit) & 1:
                sticky = self._sticky_at(bit, edge, reading=False)
                if sticky is None:
                    return None
                level |= sticky
        return level

    # Output

    def render(self):
        self.simulate()
        lines = [f"# generated by tests/gen_cases.py: case {self.name}, LANES = {self.lanes}"]
        lines.append("# kind edge fields (hex data, decimal in clean and reduce), see tb/xmc_tb.sv")
        rows = []
        rows.append((CASE_START, 0, f"junk {CASE_START} {1 if self.junk else 0}"))
        for edge, value, gain in self.rx:
            rows.append((edge, 1, f"rx {edge} {value:08x} {gain:x}"))
        for edge, value in self.tx:
            rows.append((edge, 2, f"tx {edge} {value:08x}"))
        for edge, length in self.core_resets[1:]:
            rows.append((edge, 3, f"rst {edge} {length:x}"))
        for edge, length in self.reg_resets[1:]:
            rows.append((edge, 3, f"regrst {edge} {length:x}"))
        for edge, value in self.expected_out:
            if edge > CASE_START:
                rows.append((edge, 4, f"out {edge} {value:08x} ffffffff"))
        for edge, text in self.notes:
            rows.append((edge, 5, f"note {edge} {text}"))
        for edge, number in self.marks:
            rows.append((edge, 5, f"mark {edge} {number:x}"))
        outputs = {edge for edge, _ in self.expected_out}
        for edge, value, tone in self.cleans:
            if edge not in outputs:
                raise CaseError(f"{self.name}: clean value at {edge} has no output")
            rows.append((edge, 4, f"clean {edge} {value.real:.4f} {value.imag:.4f} {tone.real:.9f} {tone.imag:.9f}"))
        measured = sorted(edge for edge, _, _ in self.cleans)
        for edge, power, limit in self.reductions:
            count = sum(1 for when in measured if when < edge)
            measured = [when for when in measured if when >= edge]
            if count == 0 or power <= 0:
                raise CaseError(f"{self.name}: reduction check at {edge} has nothing to measure")
            rows.append((edge, 6, f"reduce {edge} {count} {power:.3f} {limit:.2f}"))
        if measured:
            raise CaseError(f"{self.name}: clean values after the last reduction check")
        for edge in self.irq_checks:
            level = self.irq_at(edge)
            if level is None:
                raise CaseError(f"{self.name}: irq at {edge} is undecided")
            rows.append((edge, 6, f"irq {edge} {level:x}"))
        for op in self.ops:
            rows.append((op.start, 7, self._op_line(op)))
        if self.end is None:
            raise CaseError(f"{self.name}: no end")
        last = max([edge for edge, _, _ in rows] + [op.end for op in self.ops])
        if self.end <= last:
            raise CaseError(f"{self.name}: ends at {self.end} before its last event at {last}")
        rows.append((self.end, 9, f"end {self.end}"))
        for kind, events in (("received", self.rx), ("TX", self.tx)):
            edges = [event[0] for event in events]
            if len(edges) != len(set(edges)):
                raise CaseError(f"{self.name}: two {kind} samples at one edge")
        rows.sort(key=lambda row: (row[0], row[1]))
        lines += [text for _, _, text in rows]
        return "\n".join(lines) + "\n"

    def _op_line(self, op):
        expect = op.expect
        mask = op.mask
        alternative = op.alternative
        flags = op.flags
        if op.deferred == "status":
            value, status_mask = self.status_at(op.start)
            expect = value
            mask = status_mask & op.mask
            if mask & 0xF == 0xF and self.irq_at(op.start) is not None:
                flags |= IRQ_CHECK
        if op.kind == "poll":
            expect = op.data
        if op.kind == "write":
            expect = op.data
            mask = op.strobe
        if op.kind in ("both", "overlap"):
            mask = op.strobe
            alternative = expect
            expect = op.data
        if expect is None:
            expect = 0
            mask = 0
        if alternative is None:
            alternative = expect
        if op.response is None:
            raise CaseError(f"{self.name}: operation at {op.start} has no expected response")
        return (f"{op.kind} {op.start} {op.address:04x} {expect & 0xFFFFFFFF:08x} {mask & 0xFFFFFFFF:08x} "
                f"{alternative & 0xFFFFFFFF:08x} {op.response} {op.handshake_min} {op.handshake_max} "
                f"{op.within} {op.end} {flags}")


# Helpers for the cases

def shifts(tx=15, ref=16, est=15, mu=10):
    return tx | (ref << 8) | (est << 16) | (mu << 24)


LEAKAGE = [word(30000, 0), word(-6000, 3000), word(2500, -1500), word(-800, 400)]


def lag_for(tap, rx_delay, tx_delay=1):
    """Scene lag that puts the cross-modulation product on filter tap q.

    Tap q holds x[n-q], whose envelope comes from TX sample n-q-4-TX_DELAY, and the
    subtractor of frame n takes the received sample n-RX_DELAY."""
    return tap + 4 + tx_delay - rx_delay


def program(case, edge, writes):
    """Write (address, value) pairs one after the other from edge; give the next free edge."""
    edge = case.next_axi(edge)
    for address, value in writes:
        case.write(edge, address, value)
        edge = case.next_axi()
    return edge


def leakage_writes(taps):
    return [(TX_TAP + 4 * j, value) for j, value in enumerate(taps)]


def after_frame(case, frame_edge):
    """The first register edge after a frame start, checked free."""
    edge = reg_edge(frame_edge + 1)
    if edge < case.axi_free:
        raise CaseError(f"{case.name}: register port busy at {edge}, after the frame at {frame_edge}")
    return edge


def read_bank(case, edge, bank, lanes=None, taps=range(16)):
    edge = case.next_axi(edge)
    for lane in range(case.lanes) if lanes is None else lanes:
        for k in taps:
            case.window_read(edge, lane, 16 * bank + k)
            edge = case.next_axi()
    return edge


def grid(first, last, avoid=()):
    """Frame edges every FRAME edges from first to last, skipping the windows in avoid."""
    edges = []
    edge = first
    while edge <= last:
        window = [high for low, high in avoid if low <= edge < high]
        if window:
            edge = max(window)
            continue
        edges.append(edge)
        edge += FRAME
    return edges


def scene_frames(case, scene, edges, gain=0, offset=0, tx_offset=3):
    for index, edge in enumerate(edges):
        level = gain(index) if callable(gain) else gain
        case.sample(edge, scene.rx(index + offset, level), level)
        if tx_offset is not None:
            case.tx_sample(edge + tx_offset, scene.tx_word(index + offset))
    return edges


def scene_stream(case, scene, first, count, gain=0, offset=0, tx_offset=3, spacing=FRAME):
    return case.stream(first, count, lambda i, g: scene.rx(i + offset, g), gain=gain, tx_offset=tx_offset,
                       spacing=spacing, tx=lambda i: scene.tx_word(i + offset))


def random_word(rng, amplitude=32767):
    return word(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))


def check_status(case, edge):
    case.read(edge, STATUS)
    return case.next_axi()


def first_frame(edge, release=PREAMBLE_RELEASE):
    """The first frame edge after the writes that end at edge, clear of the sweep after release."""
    return max(edge + 8, release + SWEEP_MAX + 47)


def residual_change(residuals, power):
    """Power of the residuals less the tone that fits them best, against power, in dB.

    residuals holds (residual, blocker phase) pairs. The phase has magnitude 1, so the
    least-squares tone is the mean of residual times conjugate phase."""
    count = len(residuals)
    total = sum(abs(value) ** 2 for value, _ in residuals) / count
    tone = sum(value * phase.conjugate() for value, phase in residuals) / count
    return 10 * math.log10(max(total - abs(tone) ** 2, 1e-12) / power)


def solve(matrix, vector):
    """Complex linear system by Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if rows[pivot][column] == 0:
            raise CaseError(f"singular system at column {column}")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        head = rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / head[column]
            if factor:
                rows[row] = [value - factor * top for value, top in zip(rows[row], head)]
    solution = [0j] * size
    for row in reversed(range(size)):
        total = rows[row][size] - sum(rows[row][index] * solution[index] for index in range(row + 1, size))
        solution[row] = total / rows[row][row]
    return solution


# Sustained load

def load_case(name, lanes, enable):
    case = Case(name, lanes, seed=1, junk=False)
    scene = Scene(case.rng, LEAKAGE, lag=lag_for(5, 12), nco=1966080)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 12), (BLK_DELAY, 2), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 4), (NCO_FREQ, 1966080), (IRQ_EN, 0xF)]
    case.note(CASE_START, "programming the leakage model and the canceller")
    edge = program(case, CASE_START + 1, config)
    edge = program(case, edge, [(CTRL, 3 if enable else 0)])
    frames = 600
    first = max(edge + 8, 320)
    case.note(first, f"{frames} frames, one every {FRAME} cycles, {'cancel with adaptation' if enable else 'bypass'}")
    edges = scene_stream(case, scene, first, frames, gain=5)
    case.mark(edges[16], 1)
    case.mark(edges[-1] + 1, 2)

    # Status while the stream runs
    for index in (100, 300, 500):
        check_status(case, after_frame(case, edges[index]))
    case.irq(edges[400] + 8)

    # Switch to bypass six frames before the end, then read the banks used
    edge = program(case, after_frame(case, edges[-7]), [(CTRL, 0)])
    edge = max(edge, edges[-1] + 2 * DRAIN)
    case.note(edge, "reading the coefficient banks through the window")
    check_status(case, case.next_axi(edge))
    edge = read_bank(case, case.next_axi(), 5)
    edge = read_bank(case, edge, 0)
    case.finish(edge + 8)
    return case


# Coefficient window and register map

def window_case(lanes):
    case = Case("window", lanes, seed=3)
    rng = case.rng
    edge = case.next_axi(CASE_START + 1)

    # Window write held during the sweep after the reset, not erased by it
    case.note(edge, "window access during the clearing sweep")
    sweep_end = PREAMBLE_RELEASE + SWEEP_MAX + 40
    case.window_write(edge, lanes - 1, 37, 0x12345678, state="sweep", end=sweep_end)
    edge = case.next_axi()
    case.window_read(edge, lanes - 1, 37, state="idle")
    edge = case.next_axi()
    case.window_read(edge, lanes - 1, 38, state="idle")
    edge = case.next_axi()

    # Register map: reset values, reserved bits, strobes, unused addresses
    case.note(edge, "register reset values, strobes and unused addresses")
    for address in (ID, CTRL, IRQ_EN, TX_DELAY, RX_DELAY, BLK_DELAY, SHIFTS, BLOCKER, NCO_FREQ, TX_TAP, TX_TAP + 60):
        case.read(edge, address)
        edge = case.next_axi()
    edge = check_status(case, edge)
    for address in (0x0028, 0x003C, 0x0080, 0x0FFC, 0x0800):
        case.read(edge, address)
        edge = case.next_axi()
        case.write(edge, address, 0xFFFFFFFF)
        edge = case.next_axi()
    case.read(edge, 0x0007)
    edge = case.next_axi()
    case.write(edge, ID, 0xFFFFFFFF)
    edge = case.next_axi()
    case.read(edge, ID)
    edge = case.next_axi()
    for address, (mask, _) in REGISTERS.items():
        if address in (CTRL, IRQ_EN):
            continue
        case.write(edge, address, 0xFFFFFFFF)
        edge = case.next_axi()
        case.read(edge, address)
        edge = case.next_axi()
    strobed = [CTRL, IRQ_EN, TX_DELAY, RX_DELAY, BLK_DELAY, SHIFTS, BLOCKER, NCO_FREQ, TX_TAP, TX_TAP + 60]
    flags = [ADDRESS_FIRST, DATA_FIRST, SLOW_READY, 0]
    for number, address in enumerate(strobed):
        for strobe in (0xA, 0x5):
            data = rng.getrandbits(32) & (0xFFFFFFFC if address == CTRL else 0xFFFFFFFF)
            case.write(edge, address, data, strobe, flags=flags[number % 4] | STRICT)
            edge = case.next_axi()
            case.read(edge, address, flags=flags[(number + 1) % 4] | STRICT)
            edge = case.next_axi()
    case.write(edge, STATUS, 0xFFFFFFFF, 0xE)
    edge = case.next_axi()
    case.both(edge, NCO_FREQ, 0x00ABCDEF)
    edge = case.next_axi()
    case.note(edge, "writes presented while a read is open")
    case.overlap(edge, NCO_FREQ, 0x00FEDCBA)
    edge = case.next_axi()
    case.overlap(edge, BLK_DELAY, 0x0000005A, flags=STRICT | SLOW_READY)
    edge = case.next_axi()
    case.read(edge, NCO_FREQ)
    edge = case.next_axi()
    case.write(edge, STATUS, 0xFFFFFFFF)
    edge = case.next_axi()
    edge = check_status(case, edge)

    # Canceller setup
    scene = Scene(rng, LEAKAGE, lag=lag_for(4, 12), nco=1500000)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 12), (BLK_DELAY, 2), (SHIFTS, shifts(15, 14, 15, 5)),
        (BLOCKER, 3), (NCO_FREQ, 1500000), (IRQ_EN, 0x0)]
    edge = program(case, edge, config)

    # Idle window: write bank 0 of every lane, read back, strobes
    case.note(edge, "window writes and reads in bypass")
    values = {}
    for lane in range(lanes):
        for k in (0, 3, 9, 15):
            value = random_word(rng, 3000)
            case.window_write(edge, lane, k, value)
            edge = case.next_axi()
            values[(lane, k)] = value
    case.window_write(edge, 0, 3, 0xA5A5A5A5, strobe=0x9)
    edge = case.next_axi()
    case.window_write(edge, 1, 9, 0x5A5A5A5A, strobe=0x6, flags=STRICT | DATA_FIRST)
    edge = case.next_axi()
    for lane in range(lanes):
        for k in (0, 3, 9, 15):
            case.window_read(edge, lane, k)
            edge = case.next_axi()
    case.window_read(edge, lanes, 0)
    edge = case.next_axi()
    case.window_write(edge, lanes, 0, 0x11111111)
    edge = case.next_axi()
    case.window_read(edge, 7, 255)
    edge = case.next_axi()
    case.window_read(edge, 0, 255, flags=STRICT | SLOW_READY)
    edge = case.next_axi()
    case.both(edge, case.window_address(lanes - 1, 9), 0x7FFF8001, state="idle")
    edge = case.next_axi()

    # Bypass stream, then the canceller from a frame start
    first = edge + 40
    frames_total = 300
    edges = scene_stream(case, scene, first, frames_total, gain=0)
    edge = program(case, after_frame(case, edges[9]), [(CTRL, 3)])
    case.note(edges[10], "cancel with adaptation, window written before the enable")

    # Window and TX taps refused in cancel mode
    edge = case.next_axi(edges[40] + 1)
    case.window_write(edge, 0, 0, 0x7FFF7FFF, state="cancel")
    edge = case.next_axi()
    case.window_read(edge, lanes - 1, 15, state="cancel")
    edge = case.next_axi()
    case.write(edge, TX_TAP + 8, 0x01230456)
    edge = case.next_axi()
    case.read(edge, TX_TAP + 8)
    edge = case.next_axi()
    case.window_read(edge, 2, 0x100 - 4, state="cancel")
    edge = case.next_axi()
    edge = check_status(case, edge)

    # Back to bypass: a window write during the drain to the tap written last
    switch = 70
    program(case, after_frame(case, edges[switch]), [(CTRL, 0)])
    case.note(edges[switch + 1], "bypass, window write held during the drain")
    case.window_write(case.next_axi(), lanes - 1, 15, 0x0BAD0BAD, state="drain")
    edge = case.next_axi()
    case.window_write(edge, 0, 0, 0x01000100, state="idle")
    edge = case.next_axi()
    for lane in range(lanes):
        for k in (0, 5, 15):
            case.window_read(edge, lane, k)
            edge = case.next_axi()
    edge = check_status(case, edge)

    # Cancel again from the written words
    restart = [e for e in edges if e > edge + 2][0]
    index = edges.index(restart)
    program(case, after_frame(case, restart), [(CTRL, 3)])
    case.note(edges[index + 1], "cancel again from the words written in bypass")
    stop = index + 60
    program(case, after_frame(case, edges[stop]), [(CTRL, 0)])
    edge = max(case.next_axi(), edges[stop] + 2 * DRAIN)
    case.note(edge, "reading bank 0 back while the bypass stream runs")
    edge = read_bank(case, edge, 0)

    # A window write just before the frame that starts the canceller. It is either
    # performed first or refused, and it never disturbs the words of the frame's bank.
    edge = max(edge, edges[-1] + 2 * DRAIN)
    case.note(edge, "window writes meeting the start of the canceller")
    for step in range(12):
        first = edge + 8
        lane = step % lanes
        index = 16 * 2 + step
        value = rng.getrandbits(32)
        case.sample(first, scene.rx(1000 + step * 8, 0), 0)
        case.tx_sample(first + 3, scene.tx_word(1000 + step * 8))
        program(case, reg_edge(first + 1), [(CTRL, 3)])
        write = case.window_write(case.next_axi(), lane, index, value, state="maybe")
        start = write.start + 2 * step
        frames = [start + FRAME * number for number in range(4)]
        for number, frame_edge in enumerate(frames):
            case.sample(frame_edge, scene.rx(1001 + step * 8 + number, 0), 0)
            case.tx_sample(frame_edge + 3, scene.tx_word(1001 + step * 8 + number))
        program(case, max(case.next_axi(), reg_edge(frames[2] + 1)), [(CTRL, 0)])
        edge = case.next_axi(frames[3] + 2 * DRAIN)
        read = case.window_read(edge, lane, index)
        read.alternative = value
        case.window_write(case.next_axi(), lane, index, rng.getrandbits(32))
        edge = case.next_axi()
    edge = read_bank(case, edge, 0, taps=(0, 7, 15))
    case.finish(edge + 8)
    return case


# Gain step, then gain queue overflow

def gain_step_part(case):
    scene = Scene(case.rng, LEAKAGE, lag=lag_for(6, 40), nco=1200000,
                  coupling={5: 1.0, 6: cmath.exp(1.2j) * 0.6})
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 40), (BLK_DELAY, 1), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 4), (NCO_FREQ, 1200000), (CTRL, 3)]
    edge = program(case, CASE_START + 1, config)
    step = 150
    frames = 500

    def gain(index):
        if index < step:
            return 5
        if index < 400:
            return 6
        if index < 430:
            return 5
        return 6

    first = first_frame(edge)
    case.note(first, "adapting bank 5, gain step to 6 at frame 150 with RX delay 40")
    edges = scene_stream(case, scene, first, frames, gain=gain)

    # Bypass from frame step + 39, the last frame of bank 5
    edge = program(case, after_frame(case, edges[step + 38]), [(CTRL, 0)])
    case.note(edges[step + 39], "bank 6 read before its first sample reaches the subtractor")
    edge = read_bank(case, edge + 8, 6)
    check_status(case, case.next_axi())
    restart = [e for e in edges if e > case.axi_free + 2][0]
    index = edges.index(restart)
    program(case, after_frame(case, restart), [(CTRL, 3)])
    case.note(edges[index + 1], f"cancel again from frame {index + 1}, gain 6")
    program(case, after_frame(case, edges[-3]), [(CTRL, 0)])
    edge = edges[-1] + 2 * DRAIN
    case.note(edge, "reading banks 5 and 6")
    edge = read_bank(case, edge, 5)
    return read_bank(case, edge, 6)


def gain_overflow_part(case, edge, release, rng):
    scene = Scene(rng, LEAKAGE, lag=lag_for(6, 100), nco=900000,
                  coupling={0: 1.0, 1: 0.9, 2: 0.8j, 3: -0.7, 4: 0.5, 5: cmath.exp(-0.7j)})
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 100), (BLK_DELAY, 1), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 4), (NCO_FREQ, 900000), (IRQ_EN, 0x8), (CTRL, 3)]
    edge = program(case, edge, config)
    changes = [5, 15, 25, 35, 45]

    def gain(index):
        return sum(1 for change in changes if index >= change)

    frames = 270
    first = first_frame(edge, release)
    case.note(first, "gains 0 to 5 within 50 frames, RX delay 100")
    edges = scene_stream(case, scene, first, frames, gain=gain)

    # Overflow at frame 45: hold and sticky bit until the queue empties at frame 145
    edge = case.next_axi(edges[60] + 1)
    check_status(case, edge)
    case.irq(edges[62])
    edge = case.next_axi(edges[150] + 1)
    edge = check_status(case, edge)
    case.write(edge, STATUS, 1 << GAIN_OVF)
    edge = case.next_axi()
    check_status(case, edge)
    case.irq(edges[156])

    program(case, after_frame(case, edges[-3]), [(CTRL, 0)])
    edge = edges[-1] + 2 * DRAIN
    case.note(edge, "reading banks 4 and 5")
    edge = read_bank(case, edge, 4, taps=(0, 7, 15))
    edge = read_bank(case, edge, 5)
    return read_bank(case, edge, 0, taps=(0, 8))


def gain_queue_case(lanes):
    case = Case("gain_queue", lanes, seed=5)
    edge = gain_step_part(case)

    # Reset both, which clears the bank, the queue, the coefficients and the registers
    edge = reg_edge(case.next_axi(edge) + 8)
    case.note(edge, "both resets, then the gain queue overflow")
    case.core_reset(edge, 8)
    release = case.reg_reset(edge, 4)
    check_status(case, case.next_axi(release + 2))

    # Draw the overflow stream from a generator of its own, so that the gain step's draws never move it
    edge = gain_overflow_part(case, case.next_axi(), release, random.Random(7 * 131 + lanes))
    case.finish(edge + 8)
    return case


# TX stream timing and early received samples

def tx_timing_case(lanes):
    case = Case("tx_timing", lanes, seed=9)
    scene = Scene(case.rng, LEAKAGE, lag=lag_for(3, 10), nco=700000)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 10), (BLK_DELAY, 3), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 5), (NCO_FREQ, 700000), (IRQ_EN, 0x7), (CTRL, 3)]
    edge = program(case, CASE_START + 1, config)
    first = max(edge + 8, 320)
    edges = []
    spacing = {250: 23, 251: 40, 252: 17, 253: 61, 254: 16, 255: 19}
    at = first
    for index in range(275):
        edges.append(at)
        at += spacing.get(index, FRAME)
    for index, frame_edge in enumerate(edges):
        case.sample(frame_edge, scene.rx(index, 2), 2)
        tx = scene.tx_word(index)
        if index == 20:
            case.tx_sample(frame_edge + 7, tx)
        elif 60 <= index < 90 and index != 70:
            case.tx_sample(frame_edge + 13, tx)
        elif index == 70:
            case.tx_sample(frame_edge + 17, tx)
        elif 90 <= index < 100:
            case.tx_sample(frame_edge, tx)
        elif index == 105:
            case.tx_sample(frame_edge + 3, scene.tx_word(index + 1000))
            case.tx_sample(frame_edge + 9, tx)
        elif 120 <= index < 220:
            pass
        else:
            case.tx_sample(frame_edge + 3, tx)

    # Early received samples
    case.sample(edges[230] + 8, 0x7FFF8000, 9)
    case.sample(edges[240] + 15, 0x00010001, 3)
    case.sample(edges[254] + 15, 0x00020002, 3)

    case.note(edges[0], "TX on time, one TX 4 cycles late within its frame")
    check_status(case, after_frame(case, edges[50]))
    case.irq(edges[52])
    case.note(edges[60], "TX at frame cycle 13, one late sample crosses into the next frame")
    edge = check_status(case, after_frame(case, edges[75]))
    case.irq(edges[74])
    case.write(edge, STATUS, 0x7)
    case.note(edges[90], "TX at the same edge as the received sample")
    edge = check_status(case, after_frame(case, edges[102]))
    case.irq(edges[103])
    case.note(edges[105], "two TX samples in one frame")
    edge = check_status(case, after_frame(case, edges[110]))
    case.write(edge, STATUS, 0x7)
    case.note(edges[120], "100 frames without TX")
    check_status(case, after_frame(case, edges[224]))
    case.irq(edges[225])
    edge = program(case, after_frame(case, edges[227]), [(STATUS, 0x2)])
    case.note(edges[230], "received samples sooner than 16 cycles, pauses between frames")
    check_status(case, after_frame(case, edges[236]))
    case.irq(edges[236] - 8)
    program(case, after_frame(case, edges[238]), [(STATUS, 0x1)])
    check_status(case, after_frame(case, edges[245]))

    program(case, after_frame(case, edges[-3]), [(CTRL, 0)])
    edge = edges[-1] + 2 * DRAIN
    edge = check_status(case, case.next_axi(edge))
    edge = read_bank(case, edge, 2)
    case.finish(edge + 8)
    return case


# Mode switches and configuration changes mid-stream

def mode_switch_case(lanes):
    case = Case("mode_switch", lanes, seed=11)
    scene = Scene(case.rng, LEAKAGE, lag=lag_for(7, 14, 2), nco=3000000)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 2), (RX_DELAY, 14), (BLK_DELAY, 4), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 2), (NCO_FREQ, 3000000)]
    edge = program(case, CASE_START + 1, config)
    first = max(edge + 8, 320)
    spacing = {89: 60, 171: 21, 200: 90}
    edges = []
    at = first
    for index in range(240):
        edges.append(at)
        at += spacing.get(index, FRAME)
    for index, frame_edge in enumerate(edges):
        case.sample(frame_edge, scene.rx(index, 1), 1)
        case.tx_sample(frame_edge + 3, scene.tx_word(index))

    def switch(index, value, text=None):
        program(case, after_frame(case, edges[index - 1]), [(CTRL, value)])
        if text:
            case.note(edges[index], text)

    case.note(edges[0], "bypass stream")
    switch(20, 3, "bypass to cancel with adaptation")
    switch(60, 0, "cancel to bypass")
    switch(65, 3, "bypass to cancel after the drain")
    check_status(case, after_frame(case, edges[80]))
    case.note(edges[90], "cancel mode after a pause, window refused")
    case.window_read(case.next_axi(edges[89] + 40), 0, 3, state="cancel")
    switch(100, 1, "adaptation off")
    switch(120, 3, "adaptation on")
    program(case, after_frame(case, edges[129]), [(SHIFTS, shifts(14, 13, 14, 6))])
    case.note(edges[130], "new shifts, TX delay, blocker delay, blocker shift and NCO step")
    program(case, after_frame(case, edges[139]), [(TX_DELAY, 5)])
    program(case, after_frame(case, edges[149]), [(BLK_DELAY, 9)])
    program(case, after_frame(case, edges[154]), [(BLOCKER, 6)])
    program(case, after_frame(case, edges[159]), [(NCO_FREQ, 0xF00000)])
    switch(170, 0, "bypass for one frame, then cancel")
    switch(172, 3)
    switch(190, 2, "enable off with adaptation set")
    switch(215, 3, "cancel again")
    switch(235, 0)
    edge = edges[-1] + 2 * DRAIN
    edge = check_status(case, case.next_axi(edge))
    edge = read_bank(case, edge, 1)
    case.finish(edge + 8)
    return case




# Resets in mid-traffic, at the start and after window commands

def resets_case(lanes):
    case = Case("resets", lanes, seed=13)
    rng = case.rng
    scene = Scene(rng, LEAKAGE, lag=lag_for(4, 10), nco=1100000)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 10), (BLK_DELAY, 2), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 4), (NCO_FREQ, 1100000), (IRQ_EN, 0xF), (CTRL, 3)]
    program_time = REGISTER_BUDGET * len(config) + 40
    edge = program(case, CASE_START + 1, config)
    first = max(edge + 8, 320)

    # Reset times, and the windows in which no frame may start
    core_first = first + 40 * FRAME + 5
    core_first_release = core_first + 24
    core_second = core_first_release + SWEEP_MAX + 40 * FRAME + 2
    core_second_release = core_second + 8
    register_alone = reg_edge(core_second_release + SWEEP_MAX + 40 * FRAME)
    register_alone_release = register_alone + 8
    together = reg_edge(register_alone_release + program_time + 30 * FRAME)
    together_release = together + 8
    core_window = reg_edge(together_release + SWEEP_MAX + 40 + 20 * FRAME)
    core_window_release = core_window + 8
    register_window = reg_edge(core_window_release + SWEEP_MAX + 40 + 20 * FRAME)
    register_window_release = register_window + 8
    held = reg_edge(register_window_release + 300)
    held_release = held + 8
    held_second = held_release + 200
    last = held_second + SWEEP_MAX + 100
    avoid = [
        (core_first_release + SWEEP_MIN - 16, core_first_release + SWEEP_MAX + 140),
        (core_second_release + SWEEP_MIN - 16, core_second_release + SWEEP_MAX + 12),
        (register_alone - 4, register_alone_release + program_time + 40),
        (together - 4, together_release + 80),
        (register_window - 4, register_window_release + 24),
    ]
    edges = scene_frames(case, scene, grid(first, held - 20, avoid), gain=3)

    def frame_after(edge):
        return [e for e in edges if e > edge][0]

    # Core reset alone in cancel mode, a window write presented while it is low
    case.core_reset(core_first, 24)
    case.note(core_first, "core reset alone in mid-traffic, window write presented during it")
    case.window_write(reg_edge(core_first + 12), lanes - 1, 16 * 3 + 2, 0x0FED0CBA, state="reset",
                      end=core_first_release + SWEEP_MAX + 60)
    case.window_read(case.next_axi(), lanes - 1, 16 * 3 + 2)

    # Core reset alone, register read in the first cycle after it
    case.core_reset(core_second, 8)
    case.note(core_second, "core reset alone, register read in the first cycle after it")
    case.tx_sample(core_second_release + 1, 0x7FFF7FFF)
    read = case.read(reg_edge(core_second_release), STATUS)
    read.handshake_max = read.start + WRITE_HANDSHAKE
    case.read(case.next_axi(), CTRL)
    case.window_read(case.next_axi(), 0, 3 * 16, state="sweep", end=core_second_release + SWEEP_MAX + 60)

    # Register reset alone in cancel mode: bypass, defaults, irq falls
    early = frame_after(register_alone - 12 * FRAME)
    case.sample(early + 5, 0x11112222, 3)
    check_status(case, after_frame(case, frame_after(early + 3 * FRAME)))
    case.irq(frame_after(early + 5 * FRAME))
    case.reg_reset(register_alone, 4)
    case.note(register_alone, "register reset alone in mid-traffic")
    read = case.read(register_alone_release + 2, CTRL)
    read.handshake_min = read.handshake_max = register_alone_release + 4
    case.irq(register_alone_release + 30)
    check_status(case, case.next_axi())
    for address in (SHIFTS, TX_TAP, IRQ_EN):
        case.read(case.next_axi(), address)
    program(case, case.next_axi(), config)
    case.note(frame_after(case.axi_free), "programmed again, cancel restarts")

    # Both resets together at their minimum length
    case.core_reset(together, 8)
    case.reg_reset(together, 4)
    case.note(together, "both resets together at their minimum length")
    read = case.read(together_release + 2, CTRL)
    read.handshake_min = read.handshake_max = together_release + 4
    program(case, case.next_axi(), [(IRQ_EN, 0xF)])

    # Odd number of window commands, then the core reset alone
    edge = case.next_axi(core_window - 140)
    case.note(edge, "three window writes in bypass, then the core reset alone")
    targets = [(0, 0, 0x13572468), (1 % lanes, 16 * 2 + 5, 0x2468ACE0), (lanes - 1, 16 * 7 + 9, 0x7E577E57)]
    for lane, index, value in targets:
        case.window_write(edge, lane, index, value)
        edge = case.next_axi()
    case.core_reset(core_window, 8)
    edge = case.next_axi(core_window_release)
    for lane, index, value in targets[::-1]:
        case.window_read(edge, lane, index, state="auto", end=max(edge + WINDOW_BUDGET, core_window_release + SWEEP_MAX + 60))
        edge = case.next_axi()

    # Odd number of window commands, then the register reset alone
    edge = case.next_axi(register_window - 140)
    case.note(edge, "three window writes in bypass, then the register reset alone")
    targets = [(0, 0, 0x600D600D), (lanes - 1, 16 * 4 + 1, 0x0F0F0F0F), (1 % lanes, 16 * 9 + 14, 0x76543210)]
    for lane, index, value in targets:
        case.window_write(edge, lane, index, value)
        edge = case.next_axi()
    case.reg_reset(register_window, 4)
    read = case.window_read(register_window_release + 2, 0, 0)
    read.handshake_min = read.handshake_max = register_window_release + 4
    for lane, index, value in targets[::-1]:
        case.window_read(case.next_axi(), lane, index)

    # Core reset while a window write is held during the sweep
    case.core_reset(held, 8)
    case.note(held, "core reset, then another during a window write held by the sweep")
    case.window_write(reg_edge(held_release + 2), 0, 16 * 5 + 5, 0x5EED5EED, state="slverr",
                      end=held_second + 60)
    case.core_reset(held_second, 8)
    case.poll(case.next_axi(held_second + 8), STATUS, 0, 1 << SWEEP_BIT, held_second + 8 + SWEEP_MAX + STATUS_MARGIN)
    case.window_read(case.next_axi(), 0, 16 * 5 + 5)
    check_status(case, case.next_axi())

    # Window read presented while the core reset is low, accepted only after it
    reset_read = max(case.axi_free, last) + 20
    reset_read_release = case.core_reset(reset_read, 16)
    case.note(reset_read, "window read presented during a core reset")
    case.window_read(reg_edge(reset_read + 4), lanes - 1, 16 * 6 + 3, state="reset",
                     end=reset_read_release + SWEEP_MAX + 60)
    case.window_read(case.next_axi(), 0, 16 * 6 + 3)
    check_status(case, case.next_axi())
    case.finish(case.axi_free + 40)
    return case


# Resets at every offset of a window transfer

def reset_offsets_case(lanes):
    case = Case("reset_offsets", lanes, seed=15)
    rng = case.rng
    edge = case.next_axi(PREAMBLE_RELEASE + SWEEP_MAX + 20)
    marker = 0x4B1D4B1D
    case.window_write(edge, 0, 0, marker)
    edge = case.next_axi()

    # Core reset alone, from the first cycle of the transfer to after its response
    case.note(edge, "core reset alone at each offset of a window transfer")
    for offset in range(0, 30):
        lane = offset % lanes
        index = 16 + offset
        value = rng.getrandbits(32)
        reset_at = edge + offset
        release = reset_at + 8
        if offset % 3 == 2:
            case.window_read(edge, lane, index, state="any", end=release + SWEEP_MAX + 60)
        else:
            case.window_write(edge, lane, index, value, state="any", end=release + SWEEP_MAX + 60)
        case.core_reset(reset_at, 8)
        follow = case.window_read(case.next_axi(), lane, index, state="auto", end=release + SWEEP_MAX + 120)
        # A write that waited for the end of the reset is performed after the sweep
        if offset < WRITE_HANDSHAKE and offset % 3 != 2:
            follow.alternative = value
        edge = case.next_axi()

    # Register reset alone, at every register clock edge of the transfer
    case.note(edge, "register reset alone at each offset of a window transfer")
    case.window_write(edge, 0, 0, marker)
    edge = case.next_axi()
    known = {}
    for step in range(0, 16):
        lane = step % lanes
        index = 64 + step
        old = known.get((lane, index), 0)
        value = rng.getrandbits(32)
        reset_at = edge + 2 * step
        if step % 4 == 3:
            case.window_read(edge, lane, index, state="maybe", flags=STRICT | MAY_DROP, end=reset_at + 40)
        else:
            case.window_write(edge, lane, index, value, state="maybe", flags=STRICT | MAY_DROP, end=reset_at + 40)
        high = case.reg_reset(reset_at, 4)
        follow = case.window_read(case.next_axi(high + 2), lane, index)
        if step % 4 != 3:
            follow.alternative = value
        case.window_read(case.next_axi(), 0, 0)
        settle = rng.getrandbits(32)
        case.window_write(case.next_axi(), lane, index, settle)
        known[(lane, index)] = settle
        edge = case.next_axi()

    # Both resets together, at every register clock edge of the transfer
    case.note(edge, "both resets together at each offset of a window transfer")
    for step in range(0, 14):
        lane = step % lanes
        index = 128 + step
        value = rng.getrandbits(32)
        reset_at = edge + 2 * step
        if step % 4 == 1:
            case.window_read(edge, lane, index, state="any", flags=STRICT | MAY_DROP, end=reset_at + 40)
        else:
            case.window_write(edge, lane, index, value, state="any", flags=STRICT | MAY_DROP, end=reset_at + 40)
        case.core_reset(reset_at, 8)
        high = case.reg_reset(reset_at, 4)
        case.window_read(case.next_axi(high + 2), lane, index, state="sweep", end=high + SWEEP_MAX + 60)
        edge = case.next_axi()
    check_status(case, edge)
    case.finish(case.axi_free + 40)
    return case


# Energy at the oldest lag

def oldest_tap_case(lanes):
    case = Case("oldest_tap", lanes, seed=17)
    oldest = 16 * lanes - 1
    scene = Scene(case.rng, LEAKAGE, lag=lag_for(oldest, 12), nco=1400000, xmod_amplitude=1500.0)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 1), (RX_DELAY, 12), (BLK_DELAY, 1), (SHIFTS, shifts(15, 14, 15, 3)),
        (BLOCKER, 4), (NCO_FREQ, 1400000), (CTRL, 3)]
    edge = program(case, CASE_START + 1, config)
    first = max(edge + 8, 320)
    case.note(first, f"cross-modulation at tap {oldest}, the oldest lag")
    edges = scene_stream(case, scene, first, 420, gain=4)
    program(case, after_frame(case, edges[-3]), [(CTRL, 0)])
    edge = edges[-1] + 2 * DRAIN
    edge = read_bank(case, edge, 4, lanes=[lanes - 1])
    edge = read_bank(case, edge, 4, lanes=range(lanes - 1), taps=(0, 15))
    case.finish(edge + 8)
    case.oldest = (lanes - 1, 16 * 4 + 15)
    return case


# Saturation in every unit

def saturation_case(lanes):
    case = Case("saturation", lanes, seed=19)
    rng = case.rng
    edge = case.next_axi(CASE_START + 1)
    big_taps = [word(32767, -32768), word(-32768, 32767), word(32767, 32767), word(-32768, -32768)] + \
        [random_word(rng) for _ in range(12)]
    # Draw the small taps apart, which leaves the stimulus of the other segments as it was
    tap_rng = random.Random(lanes)
    small_taps = [random_word(tap_rng, 7) | 0x00020002 for _ in range(16)]
    segments = [
        ("full-scale leakage model, TX shift 0", big_taps, shifts(0, 0, 0, 0), 0, 0x7FFFFF, 1, 2, 3),
        ("large coefficients, estimate shift 0", LEAKAGE, shifts(15, 8, 0, 15), 15, 0x123456, 5, 3, 4),
        ("LMS step shift 0", big_taps[:8], shifts(12, 10, 12, 0), 4, 0xFFFFFF, 2, 1, 1),
        ("largest shifts", big_taps, shifts(31, 31, 31, 15), 1, 0x800000, 7, 7, 9),
        ("blocker shift 15, delay 0 of the blocker buffer", LEAKAGE, shifts(14, 12, 14, 2), 0, 0x400000, 3, 4, 0),
        ("small leakage taps with every low bit, TX shift 6", small_taps, shifts(6, 11, 14, 6), 3, 0x2A0000, 1, 2, 1),
    ]
    frame_edge = max(edge, 320)
    for number, (text, taps, shift_word, blk_shift, nco, tx_delay, rx_delay, blk_delay) in enumerate(segments):
        config = leakage_writes(taps + [0] * (16 - len(taps))) + [
            (TX_DELAY, tx_delay), (RX_DELAY, rx_delay), (BLK_DELAY, blk_delay), (SHIFTS, shift_word),
            (BLOCKER, blk_shift), (NCO_FREQ, nco)]
        edge = program(case, max(case.next_axi(), frame_edge), config)
        case.note(edge, text)
        for lane in range(lanes):
            for k in (0, 1, 14, 15):
                case.window_write(edge, lane, 16 * number + k, random_word(rng) if number != 2 else word(32700, -32700))
                edge = case.next_axi()
        first = edge + 20
        edges = case.stream(first, 50, lambda i, g: random_word(rng), gain=number, tx=lambda i: random_word(rng))
        program(case, after_frame(case, edges[1]), [(CTRL, 3)])
        program(case, after_frame(case, edges[-3]), [(CTRL, 0)])
        edge = edges[-1] + 2 * DRAIN
        edge = read_bank(case, edge, number, taps=(0, 1, 14, 15))
        frame_edge = edge

    # A residual of 15 at BLK_SHIFT 12 moves the accumulator by less than its
    # integer step each frame, so from a core reset the estimate rises only if
    # every fraction bit is kept. The canceller then carries it into the output.
    config = leakage_writes(LEAKAGE + [0] * 12) + [
        (TX_DELAY, 1), (RX_DELAY, 1), (BLK_DELAY, 1), (SHIFTS, shifts(15, 4, 15, 4)),
        (BLOCKER, 12), (NCO_FREQ, 0)]
    edge = program(case, max(case.next_axi(), frame_edge), config)
    case.note(edge, "core reset, then blocker shift 12 with a residual below the integer step")
    edge = case.core_reset(edge, 8) + SWEEP_MAX + 8
    for lane in range(lanes):
        case.window_write(edge, lane, 16 * 6, word(32767, 0))
        edge = case.next_axi()
    edges = case.stream(edge + 20, 320, lambda i, g: word(15, 0), gain=6, tx=lambda i: word(20000, 0))
    program(case, after_frame(case, edges[299]), [(CTRL, 1)])
    edge = edges[-1] + 2 * DRAIN
    case.finish(max(case.axi_free, edge) + 40)
    return case


# Longest delays and the wrap of the frame stamp

def long_delays_case(lanes):
    case = Case("long_delays", lanes, seed=21)
    scene = Scene(case.rng, LEAKAGE, lag=lag_for(5, 512, 512), nco=2500000)
    config = leakage_writes(LEAKAGE) + [
        (TX_DELAY, 0), (RX_DELAY, 0), (BLK_DELAY, 0), (SHIFTS, shifts(15, 14, 15, 4)),
        (BLOCKER, 4), (NCO_FREQ, 2500000), (CTRL, 3)]
    edge = program(case, CASE_START + 1, config)
    first = max(edge + 8, 320)
    case.note(first, "delays of 512, 512 and 256 frames, gain change at frame 600")
    edges = scene_stream(case, scene, first, 1150, gain=lambda i: 3 if i < 600 else 8)
    check_status(case, after_frame(case, edges[1100]))
    program(case, after_frame(case, edges[-3]), [(CTRL, 0)])
    edge = edges[-1] + 2 * DRAIN
    edge = read_bank(case, edge, 3, lanes=[0])
    edge = read_bank(case, edge, 8, lanes=[0])
    case.finish(edge + 8)
    return case


# Cancellation from zero coefficients, with a least-squares control

CANCEL_NCO = 0x0C0000
CANCEL_RX_DELAY = 20
CANCEL_SHIFTS = shifts(11, 18, 13, 3)
CANCEL_LIMIT_DB = 6.0
CONTROL_LIMIT_DB = 20.0

# Events after the extractor has settled: a blocker step and a core reset at
# BLK_SHIFT 9, and a blocker 100 Hz off NCO_FREQ at BLK_SHIFT 6
EVENT_SHIFTS = shifts(11, 18, 13, 4)
EVENT_BLK_SHIFT = 9
OFFSET_BLK_SHIFT = 6
OFFSET_STEPS = 100 * (1 << 24) / 5.12e6


class Leakage:
    """A blocker and its cross-modulation with the envelope of the block's own leakage model,
    five TX samples back, as TX_DELAY 2 places it."""

    def __init__(self, rng, taps):
        self.rng = rng
        self.taps = taps
        self.step = 2 * math.pi * CANCEL_NCO / (1 << 24)

    def block(self, count, offset=0.0, step_at=None, step_level=None, tx_step=None):
        """count frames from an empty TX history: TX sample, TX cycle in the frame, received
        word, clean value (blocker and noise), product and blocker phase of each. The blocker
        is offset NCO steps above NCO_FREQ, and from frame step_at on, if given, its level,
        and with it the product, is step_level instead of 6000. From frame tx_step[0] on, if
        given, the TX samples are tx_step[1] times their level."""
        step = self.step + 2 * math.pi * offset / (1 << 24)
        tx = []
        frames = []
        for index in range(count):
            scale = tx_step[1] if tx_step is not None and index >= tx_step[0] else 1.0
            sample = complex(clip16(scale * self.rng.gauss(0, 3000)), clip16(scale * self.rng.gauss(0, 3000)))
            tx.append(sample)
            noise = complex(self.rng.gauss(0, 20), self.rng.gauss(0, 20))
            level = step_level if step_at is not None and index >= step_at else 6000
            blocker = level * cmath.exp(1j * (step * index + 0.3))
            leak = sum(h * tx[index - 5 - j] for j, h in enumerate(self.taps) if index - 5 - j >= 0) / 2048
            envelope = min(65535.0, abs(leak) ** 2 / 32768)
            product = 0.1 * blocker * envelope / 16384
            value = blocker + noise + product
            frames.append((word(sample.real, sample.imag), self.rng.randrange(FRAME),
                           word(clip16(value.real), clip16(value.imag)), blocker + noise, product,
                           cmath.exp(1j * step * index)))
        return frames


def least_squares_taps(lanes, config, frames):
    """Bank 0 words that fit the estimate to the product, from a model run with zero coefficients."""
    model = XmcModel(lanes=lanes)
    size = TAPS_PER_LANE * lanes
    normal = [[0j] * size for _ in range(size)]
    right = [0j] * size
    previous = 0
    for index, (tx, _, rx, *_) in enumerate(frames):
        result = model.frame(rx, 0, previous, config)
        previous = tx
        if not result.cancel:
            continue

        # Accumulate the normal equations of this frame's line
        target = frames[index - CANCEL_RX_DELAY][4] if index >= CANCEL_RX_DELAY else 0j
        line = [complex(real, imag) for real, imag in zip(model.line_i[:size], model.line_q[:size])]
        for row, value in enumerate(line):
            if value:
                conjugate = value.conjugate()
                normal[row] = [total + conjugate * other for total, other in zip(normal[row], line)]
                right[row] += conjugate * target

    scale = 1 << config.est_shift
    return [word(clip16(tap.real * scale), clip16(tap.imag * scale)) for tap in solve(normal, right)]


def cancellation_case(lanes):
    case = Case("cancellation", lanes, seed=23)
    rng = case.rng
    taps = [complex(round(rng.gauss(0, 3000 * math.exp(-j / 3))), round(rng.gauss(0, 3000 * math.exp(-j / 3))))
            for j in range(16)]
    tap_words = [word(clip16(h.real), clip16(h.imag)) for h in taps]
    leakage = Leakage(rng, taps)
    config = leakage_writes(tap_words) + [
        (TX_DELAY, 2), (RX_DELAY, CANCEL_RX_DELAY), (BLK_DELAY, 4), (BLOCKER, 4), (NCO_FREQ, CANCEL_NCO),
        (SHIFTS, CANCEL_SHIFTS)]
    edge = program(case, CASE_START + 1, config)
    edge = program(case, edge, [(CTRL, 3)])

    def play(first, frames, measured, limit, checks=()):
        # checks holds the ends of earlier measurements, or (end, measured) pairs
        edges = []
        for index, (tx, offset, rx, *_) in enumerate(frames):
            edge = first + FRAME * index
            case.sample(edge, rx, 0)
            case.tx_sample(edge + offset, tx)
            edges.append(edge)

        # Measure the outputs of the frames before each check against the received samples
        # they came from, the last check at the end
        for check in list(checks) + [len(frames)]:
            end, span = check if isinstance(check, tuple) else (check, measured)
            power = 0.0
            for index in range(end - span, end):
                source = index - CANCEL_RX_DELAY
                case.clean(edges[index] + LATENCY, frames[source][3], frames[source][5])
                power += abs(frames[source][4]) ** 2
            case.reduction(edges[end - 1] + LATENCY + 1, power / span, limit)
        return edges

    # Adapt from zero coefficients
    count = 8000
    first = first_frame(edge)
    case.note(first, f"{count} frames from zero coefficients with adaptation, product 30 dB below the blocker")
    edges = play(first, leakage.block(count), 2000, CANCEL_LIMIT_DB)
    case.note(edges[-2000] + LATENCY, "measuring the product left in the last 2000 outputs")

    # Fit the control's coefficients on a training stream of their own
    control = Config.from_registers(ctrl=1, tx_delay=2, rx_delay=CANCEL_RX_DELAY, blk_delay=4, shifts=CANCEL_SHIFTS,
                                    blocker=4, nco_freq=CANCEL_NCO, tx_taps=tap_words)
    words = least_squares_taps(lanes, control, leakage.block(2000))

    # Reset the core, then write the least-squares words to bank 0 with adaptation off
    edge = edges[-1] + 2 * DRAIN
    case.note(edge, "core reset, least-squares coefficients in bank 0, adaptation off")
    release = case.core_reset(edge, 8)
    edge = program(case, release + SWEEP_MAX + 16, [(CTRL, 1)])
    for tap, value in enumerate(words):
        case.window_write(edge, tap // TAPS_PER_LANE, tap % TAPS_PER_LANE, value)
        edge = case.next_axi()
    edge = read_bank(case, edge, 0, taps=(0, 15))

    count = 1500
    first = first_frame(edge, release)
    case.note(first, f"{count} frames on the least-squares coefficients")
    edges = play(first, leakage.block(count), 1000, CONTROL_LIMIT_DB)

    # Settle the extractor in bypass, adapt, then let the blocker and the product fall to half
    settle, adapt, after = 2500, 6000, 6000
    edge = edges[-1] + 2 * DRAIN
    case.note(edge, f"core reset, BLK_SHIFT {EVENT_BLK_SHIFT}, MU_SHIFT 4, bypass")
    release = case.core_reset(edge, 8)
    edge = program(case, release + SWEEP_MAX + 16,
                   [(BLOCKER, EVENT_BLK_SHIFT), (SHIFTS, EVENT_SHIFTS), (CTRL, 0)])
    first = first_frame(edge, release)
    frames = leakage.block(settle + adapt + after, step_at=settle + adapt + CANCEL_RX_DELAY, step_level=3000)
    edges = play(first, frames, 2000, CANCEL_LIMIT_DB, checks=[settle + adapt])
    program(case, after_frame(case, edges[settle]), [(CTRL, 3)])
    case.note(edges[settle], f"{adapt} frames with adaptation after {settle} in bypass")
    case.note(edges[settle + adapt], f"blocker and product to half, {after} frames")

    # Reset the core with the canceller left on, then lower the TX level by 10 dB
    count, settle, after = 8000, 1000, 2000
    edge = edges[-1] + 2 * DRAIN
    case.note(edge, f"core reset with CTRL at 3, {count} frames")
    release = case.core_reset(edge, 8)
    first = first_frame(edge + 8, release)
    frames = leakage.block(count + settle + after, tx_step=(count, 10 ** -0.5))
    edges = play(first, frames, after, CANCEL_LIMIT_DB, checks=[(count, 2000)])
    case.note(edges[count], f"TX level 10 dB lower, {after} frames measured after {settle}")

    # A blocker 100 Hz off NCO_FREQ, after a short bypass
    settle, count = 500, 6000
    edge = edges[-1] + 2 * DRAIN
    case.note(edge, f"core reset, BLK_SHIFT {OFFSET_BLK_SHIFT}, blocker 100 Hz off NCO_FREQ")
    release = case.core_reset(edge, 8)
    edge = program(case, release + SWEEP_MAX + 16, [(BLOCKER, OFFSET_BLK_SHIFT), (CTRL, 0)])
    first = first_frame(edge, release)
    edges = play(first, leakage.block(settle + count, offset=OFFSET_STEPS), 2000, CANCEL_LIMIT_DB)
    program(case, after_frame(case, edges[settle]), [(CTRL, 3)])
    case.finish(edges[-1] + LATENCY + 8)
    return case


RUNS = {
    "workload": lambda lanes: load_case("workload", lanes, enable=True),
    "idle": lambda lanes: load_case("idle", lanes, enable=False),
    "window": window_case,
    "gain_queue": gain_queue_case,
    "tx_timing": tx_timing_case,
    "mode_switch": mode_switch_case,
    "resets": resets_case,
    "reset_offsets": reset_offsets_case,
    "oldest_tap": oldest_tap_case,
    "saturation": saturation_case,
    "long_delays": long_delays_case,
    "cancellation": cancellation_case,
}


def sanity(case):
    """Properties of the stimulus that make a case mean what its name says."""
    if hasattr(case, "oldest"):
        lane, index = case.oldest
        real, imag = case.model.coef(lane, index) >> 16, case.model.coef(lane, index) & 0xFFFF
        real -= (real >> 15) << 16
        imag -= (imag >> 15) << 16
        if abs(real) + abs(imag) < 1000:
            raise CaseError(f"{case.name}: the oldest tap holds only {real}, {imag}")
    cancel = sum(1 for _, result, _ in case.frames if result.cancel)
    adapt = sum(1 for _, result, _ in case.frames if result.adapt)
    return cancel, adapt


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5])
    parser.add_argument("--run", nargs="*", default=list(RUNS))
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing them")
    options = parser.parse_args()
    stale = []
    total = 0
    for lanes in options.lanes:
        for name in options.run:
            case = RUNS[name](lanes)
            text = case.render()
            cancel, adapt = sanity(case)
            path = CASES / f"lanes{lanes}" / name / "events.txt"
            total += case.end
            print(f"lanes {lanes} {name:14s} {case.end:7d} edges, {len(case.accepted):5d} frames "
                  f"({cancel} cancel, {adapt} adapting), {len(case.ops):4d} register operations")
            for edge, change, limit in case.model_reductions():
                verdict = "meets" if change <= -limit else "misses"
                print(f"    product changed by {change:+.2f} dB at edge {edge} in the model, {verdict} the limit of -{limit:.2f} dB")
            if options.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT)))
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"{total} edges in all")
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
