"""Reference model unit tests"""

import cmath
import math
import random
import time

import pytest

from model.xmc_model import (
    QUARTER_SINE,
    Config,
    DelayMemory,
    XmcModel,
    join,
    rnd,
    sat,
    sgn,
    sine,
    split,
    usat,
)


def word(real, imag):
    return join(real, imag)


def set_line(model, line):
    # Place X[q] as it must read after the shift of the next frame
    model.x_pending = line.get(0, (0, 0))
    for position in range(model.taps + 1):
        real, imag = line.get(position + 1, (0, 0))
        model.line_i[position] = real
        model.line_q[position] = imag


def line_after(model, position):
    return model.line_i[position], model.line_q[position]


# Operators

def test_rnd_rounds_half_up():
    assert rnd(123, 0) == 123
    assert rnd(-123, 0) == -123
    assert rnd(5, 1) == 3
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-5, 1) == -2
    assert rnd(-1, 1) == 0
    assert rnd(5, 2) == 1
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(1 << 40, 20) == 1 << 20


def test_saturation_limits():
    assert sat(32767, 16) == 32767
    assert sat(32768, 16) == 32767
    assert sat(-32768, 16) == -32768
    assert sat(-32769, 16) == -32768
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-5, 12) == -5
    assert usat(65536, 16) == 65535
    assert usat(65535, 16) == 65535
    assert usat(-5, 16) == 0


def test_sign_and_arithmetic_shift():
    assert sgn(0) == 1
    assert sgn(7) == 1
    assert sgn(-1) == -1
    assert (-1) >> 4 == -1
    assert (-17) >> 4 == -2


def test_word_packing():
    assert split(0x80007FFF) == (-32768, 32767)
    assert split(0xFFFF0001) == (-1, 1)
    assert join(-1, 1) == 0xFFFF0001
    assert join(-32768, 32767) == 0x80007FFF


# Sine table

def test_quarter_table_matches_formula():
    for r in range(65):
        value = 2047 * math.sin(2 * math.pi * r / 256) + 0.5
        # Reject a value near an integer, where float error could move the floor
        assert r in (0, 64) or abs(value - round(value)) > 1e-6
        assert QUARTER_SINE[r] == math.floor(value)


def test_sine_endpoints():
    assert sine(0) == 0
    assert sine(64) == 2047
    assert sine(128) == 0
    assert sine(192) == -2047
    assert sine(32) == 1447
    assert sine(96) == 1447
    assert sine(160) == -1447
    assert sine(224) == -1447
    assert sine(1) == 50
    assert sine(255) == -50


def test_sine_symmetry():
    for i in range(256):
        assert sine((i + 128) % 256) == -sine(i)
        assert sine((128 - i) % 256) == sine(i)
        assert abs(sine(i)) <= 2047
        cosine = sine((i + 64) % 256)
        assert cosine == sine((64 - i) % 256)


# Delay memories

def test_delay_memory_reads_zero_until_filled():
    memory = DelayMemory(8)
    reads = [memory.run(3, 100 + n) for n in range(6)]
    assert reads == [0, 0, 0, 100, 101, 102]


def test_delay_memory_full_depth_and_fill_saturation():
    memory = DelayMemory(8)
    reads = [memory.run(8, 100 + n) for n in range(20)]
    assert reads[:8] == [0] * 8
    assert reads[8:] == [100 + n for n in range(12)]
    assert memory.fill == 8


def test_rx_delay_after_core_reset_reads_zero_until_refilled():
    model = XmcModel(lanes=3)
    cfg = Config(rx_delay=3)
    outs = [model.frame(word(10 + n, -n), 0, 0, cfg).out for n in range(515)]
    assert outs[:3] == [0, 0, 0]
    assert outs[3:] == [word(10 + n, -n) for n in range(512)]

    # Every word is written before the reset and survives it, but the fill
    # count clears, so the old words must not be read
    model.core_reset(sweeping=False)
    outs = [model.frame(word(500 + n, 1), 0, 0, cfg).out for n in range(5)]
    assert outs == [0, 0, 0, word(500, 1), word(501, 1)]


def test_rx_delay_zero_means_512():
    model = XmcModel(lanes=3)
    cfg = Config(rx_delay=0)
    outs = [model.frame(word(n + 1, 0), 0, 0, cfg).out for n in range(514)]
    assert all(out == 0 for out in outs[:512])
    assert outs[512] == word(1, 0)
    assert outs[513] == word(2, 0)


def first_nonzero_x_next(blk_delay, frames):
    # Build an envelope that alternates between 8192 and 0 and a blocker
    # estimate, then find when b reaches the reference former
    model = XmcModel(lanes=3)
    cfg = Config(enable=1, blk_delay=blk_delay, tx_taps=[word(32767, 0)] + [0] * 15)
    tx_prev = 0
    for n in range(frames):
        result = model.frame(word(1000, 0), 0, tx_prev, cfg)
        tx_prev = word(16384, 0) if n % 2 == 0 else 0
        if result.x_next:
            return n, result.x_next
    return None


def test_blocker_delay_one_and_zero_means_256():
    # u first leaves the blocker as (62, 0) in frame 2 and is stored in frame 3.
    # env is 8192 in frame 4 and in every second frame after it, 0 between, and
    # its mean is 0 up to frame 4, so rnd(62 * 8192, 16) = 8. In frame 5 the
    # mean is 8192 / 4 = 2048 and rnd(62 * -2048, 16) = -2.
    assert first_nonzero_x_next(1, 20) == (4, 8 << 12)
    assert first_nonzero_x_next(2, 20) == (5, 0xFFE << 12)
    frame, _ = first_nonzero_x_next(0, 300)
    assert frame == 259


def first_nonzero_env(tx_delay, frames):
    model = XmcModel(lanes=3)
    cfg = Config(enable=1, tx_delay=tx_delay, tx_taps=[word(32767, 0)] + [0] * 15)
    tx_prev = 0
    for n in range(frames):
        result = model.frame(0, 0, tx_prev, cfg)
        tx_prev = word(16384, 0)
        if result.env:
            return n, result.env
    return None


def test_tx_delay_one_and_zero_means_512():
    # t[0] is written in frame 1, read D frames later, enters W[0] one frame
    # after that, and its envelope is used one frame later again
    assert first_nonzero_env(1, 20) == (4, 8192)
    assert first_nonzero_env(5, 20) == (8, 8192)
    assert first_nonzero_env(0, 600) == (515, 8192)


# TX envelope

def test_tx_envelope_by_hand():
    # Taps h0 = 2 and h1 = j, TX_SHIFT = 0, TX_DELAY = 1.
    # t[0] = 300 - 200j is written in frame 1 and read in frame 2, and
    # t[1] = 100 + 50j is written in frame 2 and read in frame 3.
    # Frame 3: W = {t0, 0}, m = 2 (300 - 200j) = 600 - 400j,
    #   env' = rnd(360000 + 160000, 15) = floor(536384 / 32768) = 16.
    # Frame 4: W = {t1, t0}, m = 200 + 100j + j (300 - 200j) = 400 + 400j,
    #   env' = rnd(320000, 15) = floor(336384 / 32768) = 10.
    # Frame 5: W = {0, t1, t0}, m = j (100 + 50j) = -50 + 100j,
    #   env' = rnd(12500, 15) = 0.
    # The reference former of frame n uses env' of frame n - 1.
    model = XmcModel(lanes=3)
    cfg = Config(enable=1, tx_shift=0, tx_taps=[word(2, 0), word(0, 1)] + [0] * 14)
    tx_stream = [0, word(300, -200), word(100, 50), 0, 0, 0, 0]
    envs = [model.frame(0, 0, tx_prev, cfg).env for tx_prev in tx_stream]
    assert envs == [0, 0, 0, 0, 16, 10, 0]


def test_tx_envelope_saturation():
    # h0 = -32768, W0 = 32767 + 32767j, so y saturates to -32768 - 32768j and
    # rnd(2^31, 15) = 65536 saturates to 65535
    model = XmcModel(lanes=3)
    cfg = Config(enable=1, tx_shift=0, tx_taps=[word(-32768, 0)] + [0] * 15)
    tx_stream = [0, word(32767, 32767), 0, 0, 0]
    envs = [model.frame(0, 0, tx_prev, cfg).env for tx_prev in tx_stream]
    assert envs == [0, 0, 0, 0, 65535]


# Blocker extractor

def test_blocker_by_hand():
    # Frame 0, z = 1000 - 500j from the frame before. Phase index 32, so
    # c = S(96) = 1447 and s = S(32) = 1447, BLK_SHIFT = 2.
    #   dI = rnd(500 * 1447, 11) = floor(724524 / 2048) = 353
    #   dQ = rnd(-1500 * 1447, 11) = floor(-2169476 / 2048) = -1060
    #   acc' = 353 * 2^13, -1060 * 2^13 (15 fraction bits), a = 88, -265
    #   phase' = 0x200000 + 0xFFFFFF mod 2^24 = 0x1FFFFF, index 31, so the
    #   mix-up takes c = Q(33) = 1483 and s = Q(31) = 1411
    #   uI = rnd(88 * 1483 + 265 * 1411, 11) = floor(505443 / 2048) = 246
    #   uQ = rnd(88 * 1411 - 265 * 1483, 11) = floor(-267803 / 2048) = -131
    # Frame 1, z = rd - est - u of frame 0 = 0 - 0 - (246 - 131j), index 31.
    #   dI = rnd(-246 * 1483 + 131 * 1411, 11) = floor(-178953 / 2048) = -88
    #   dQ = rnd(131 * 1483 + 246 * 1411, 11) = floor(542403 / 2048) = 264
    #   acc' = (353 - 88) * 2^13 = 265 * 2^13, (-1060 + 264) * 2^13 = -796 * 2^13
    #   a = 66, -199, and phase' = 0x1FFFFE is index 31 again
    #   uI = rnd(66 * 1483 + 199 * 1411, 11) = floor(379691 / 2048) = 185
    #   uQ = rnd(66 * 1411 - 199 * 1483, 11) = floor(-200967 / 2048) = -99
    model = XmcModel(lanes=3)
    model.residual = (1000, -500)
    model.phase = 32 << 16
    cfg = Config(blk_shift=2, nco_freq=0xFFFFFF)

    model.frame(0, 0, 0, cfg)
    assert model.accumulator == (353 << 13, -1060 << 13)
    assert model.estimate == (246, -131)
    assert model.phase == 0x1FFFFF

    model.frame(0, 0, 0, cfg)
    assert model.accumulator == (265 << 13, -796 << 13)
    assert model.estimate == (185, -99)
    assert model.phase == 0x1FFFFE


def test_blocker_accumulator_saturates():
    # acc = 2^30 - 2^15 and z = 32767 at phase 0 (c = 2047, s = 0), BLK_SHIFT 0:
    #   dI = rnd(32767 * 2047, 11) = 32751, and acc + 32751 * 2^15 clips to 2^30 - 1
    #   dQ = 0, so the Q accumulator keeps -2^30
    model = XmcModel(lanes=3)
    model.accumulator = ((1 << 30) - (1 << 15), -(1 << 30))
    model.residual = (32767, 0)
    model.frame(0, 0, 0, Config(blk_shift=0))
    assert model.accumulator == ((1 << 30) - 1, -(1 << 30))


def test_blocker_accumulator_is_exact_at_long_time_constants():
    # BLK_SHIFT 15 adds d itself, so d = 1 still moves the accumulator
    model = XmcModel(lanes=3)
    model.residual = (1, 0)
    model.frame(0, 0, 0, Config(blk_shift=15))
    assert model.accumulator == (1, 0)


def test_lms_signs_follow_residual_less_estimate():
    # e = 100 - 100j but z = -200 + 200j, so sI = -1 and sQ = +1, the
    # opposite of the signs of e. Tap 0, o = X[1] = 40 + 0j, MU_SHIFT 0:
    #   deltaI = sI oI + sQ oQ = -40, deltaQ = sQ oI - sI oQ = 40
    model = XmcModel(lanes=3)
    set_line(model, {1: (40, 0)})
    model.error = (100, -100)
    model.residual = (-200, 200)
    model.cancel_previous = True
    result = model.frame(0, 0, 0, Config(enable=1, adapt=1, mu_shift=0))
    assert result.adapt
    assert model.coef(0, 0) == word(-40, 40)


def test_residual_is_received_less_estimates():
    # Bypass, RX delay 1, NCO_FREQ 0 (c = 2047, s = 0) and a = 1000, so with
    # z = 0 the accumulator holds and u = rnd(1000 * 2047, 11) = 1000.
    # rd = 32767 - 32768j, so out = rd and z = sat_16(rd - 0 - u) = 31767 - 32768j.
    model = XmcModel(lanes=3)
    model.frame(word(32767, -32768), 0, 0, Config())
    model.accumulator = (1000 << 15, 0)
    result = model.frame(0, 0, 0, Config())
    assert model.estimate == (1000, 0)
    assert result.out == word(32767, -32768)
    assert model.residual == (31767, -32768)


def test_blocker_runs_in_bypass_and_buffer_keeps_order():
    # The buffer stores u of frame n - 1, so with BLK_DELAY = 1 frame n reads
    # the estimate computed in frame n - 2
    model = XmcModel(lanes=3)
    cfg = Config(nco_freq=0x010000)
    estimates = []
    for n in range(6):
        model.frame(word(3000, -2000), 0, 0, cfg)
        estimates.append(join(*model.estimate))
    assert estimates[2] != 0
    memory = model.blocker_memory
    stored = [memory.words[(memory.pointer - back) % 256] for back in (1, 2, 3)]
    assert stored == [estimates[4], estimates[3], estimates[2]]


# Reference former

def test_reference_former_by_hand():
    # b = 1000 - 3000j, env = 20000 and its mean 12000, REF_SHIFT = 16.
    #   xI = rnd(1000 * 8000, 16) = floor(8032768 / 65536) = 122
    #   xQ = rnd(-3000 * 8000, 16) = floor(-23967232 / 65536) = -366
    # x_next packs I in 23:12 and Q in 11:0, so 122 << 12 | (4096 - 366).
    # The mean then moves by 1/256 of the deviation.
    model = XmcModel(lanes=3)
    model.cancel_previous = True
    model.env = 20000
    model.env_mean = 12000 << 8
    model.env_fast = 12000 << 5
    model.env_count = 256
    model.blocker_memory.words[255] = word(1000, -3000)
    model.blocker_memory.fill = 1
    cfg = Config(enable=1)

    result = model.frame(0, 0, 0, cfg)
    assert not result.cancel_start
    assert result.env == 20000
    assert result.x_next == (122 << 12) | 3730
    assert model.x_pending == (122, -366)
    assert model.env_mean == (12000 << 8) + 8000
    assert model.env_count == 256

    # The value enters X[0] at the start of the next frame
    model.frame(0, 0, 0, cfg)
    assert line_after(model, 0) == (122, -366)
    assert line_after(model, 1) == (0, 0)


def test_envelope_mean_gain_by_frame_count():
    # The start frame clears the mean, the next frame sets it to env, and its
    # gain halves at every power of two of the count: 1/2 for counts 2 and 3,
    # 1/4 for 4 to 7, and 1/256 from 256 on.
    model = XmcModel(lanes=3)
    cfg = Config(enable=1)
    model.env_mean = 777 << 8
    model.env_count = 200
    result = model.frame(0, 0, 0, cfg)
    assert result.cancel_start
    assert (model.env_mean, model.env_count) == (0, 1)

    steps = [(1000, 1000 << 8, 2), (3000, 2000 << 8, 3), (2000, 2000 << 8, 4), (6000, 3000 << 8, 5)]
    for env, mean, count in steps:
        model.env = env
        model.frame(0, 0, 0, cfg)
        assert (model.env_mean, model.env_count) == (mean, count)

    # At the last gain the mean moves by the deviation itself, in 1/256
    model.env_count = 256
    model.env_fast = 3000 << 5
    model.env = 4000
    model.frame(0, 0, 0, cfg)
    assert (model.env_mean, model.env_count) == ((3000 << 8) + 1000, 256)


def test_envelope_mean_restarts_on_level_change():
    # From a count of 64 on, the mean restarts from the fast mean (gain 1/32)
    # when that is more than twice the mean plus 8, or less than half of it
    # less 4; the count then goes back to 32.
    cases = [
        (100, 1000, 2100, 2100, (2100 << 8, 32)),
        (100, 1000, 2008, 2008, ((1000 << 8) + (1008 << 2), 101)),
        (63, 1000, 2100, 2100, ((1000 << 8) + (1100 << 3), 64)),
        (256, 1000, 495, 495, (495 << 8, 32)),
        (256, 1000, 496, 496, ((1000 << 8) - 504, 256)),
    ]
    for count, slow, fast, env, expected in cases:
        model = XmcModel(lanes=3)
        model.cancel_previous = True
        model.env_count = count
        model.env_mean = slow << 8
        model.env_fast = fast << 5
        model.env = env
        model.frame(0, 0, 0, Config(enable=1))
        assert (model.env_mean, model.env_count) == expected, (count, slow, fast)


def test_envelope_mean_after_long_tx_delay():
    # TX_DELAY 300: the envelope stays zero until long after the count has
    # run, and the restart takes the first envelope. 200 frames later the
    # mean is within 10% of the average envelope from then on.
    rng = random.Random(3)
    taps = [word(round(rng.gauss(0, 3000 * math.exp(-j / 3))), round(rng.gauss(0, 3000 * math.exp(-j / 3))))
            for j in range(16)]
    cfg = Config(enable=1, tx_delay=300, tx_shift=11, tx_taps=taps)
    model = XmcModel(lanes=3)
    envelopes = []
    means = []
    for _ in range(1400):
        tx = word(round(rng.gauss(0, 3000)), round(rng.gauss(0, 3000)))
        envelopes.append(model.frame(0, 0, tx, cfg).env)
        means.append(model.env_mean >> 8)
    first = next(n for n, env in enumerate(envelopes) if env)
    average = sum(envelopes[first + 200:]) / len(envelopes[first + 200:])
    print(f"first envelope in frame {first}, mean {means[first + 200]} 200 frames later, average {average:.0f}")
    assert first > 256
    assert abs(means[first + 200] - average) < 0.1 * average


def test_envelope_mean_stays_in_range():
    # 24 bits hold the mean at either end of the envelope and every gain
    for count in (1, 2, 5, 100, 256):
        for env, start in ((65535, 0), (0, (65535 << 8) + 255)):
            model = XmcModel(lanes=3)
            model.cancel_previous = True
            model.env_mean = start
            model.env_count = count
            for _ in range(6000):
                model.env = env
                model.frame(0, 0, 0, Config(enable=1))
                assert 0 <= model.env_mean < 1 << 24
            assert model.env_mean >> 8 == env


def test_reference_former_saturation():
    # 32767 * 65535 / 65536 and -32768 * 65535 / 65536 clip to 2047 and -2048,
    # and the other way round for the envelope at 0 below a mean of 65535
    for env, mean, expected in ((65535, 0, (2047, -2048)), (0, 65535 << 8, (-2048, 2047))):
        model = XmcModel(lanes=3)
        model.cancel_previous = True
        model.env = env
        model.env_mean = mean
        model.env_count = 256
        model.blocker_memory.words[255] = word(32767, -32768)
        model.blocker_memory.fill = 1
        result = model.frame(0, 0, 0, Config(enable=1))
        assert model.x_pending == expected
        assert result.x_next == ((expected[0] & 0xFFF) << 12) | (expected[1] & 0xFFF)


# Lanes and subtractor

def test_lanes_filter_and_update_by_hand():
    # Three lanes, bank 0, X after the shift as below, z = -7 + 3j so
    # sI = -1 and sQ = +1, MU_SHIFT = 2, EST_SHIFT = 8.
    #   tap 0:  w = 3 - 2j,      X[0] = 100 + 50j,  X[1] = -40 + 30j
    #   tap 1:  w = -5 + 4j,     X[1],              X[2] = 7 - 9j
    #   tap 5:  w = 32760 - 32760j, X[5] = 0,       X[6] = -100
    #   tap 47: w = 1000 + 1000j, X[47] = 500 - 600j, X[48] = -1000 + 2000j
    #   tap 46: w = 0,            X[46] = 0,        X[47]
    # Filter on the old words:
    #   (3 - 2j)(100 + 50j) = 400 - 50j
    #   (-5 + 4j)(-40 + 30j) = 80 - 310j
    #   (1000 + 1000j)(500 - 600j) = 1100000 - 100000j
    #   f = 1100480 - 100360j, est = rnd(f, 8) = 4299 - 392j
    # rd = 5000 - 5000j, so out = 701 - 4608j.
    # Update, delta = rnd(sI oI + sQ oQ, 2) + j rnd(sQ oI - sI oQ, 2):
    #   tap 0:  o = -40 + 30j,     delta = rnd(70) + j rnd(-10) = 18 - 2j
    #   tap 1:  o = 7 - 9j,        delta = rnd(-16) + j rnd(-2) = -4 + 0j
    #   tap 5:  o = -100,          delta = 25 - 25j, clipped to 32767 - 32768j
    #   tap 46: o = 500 - 600j,    delta = rnd(-1100) + j rnd(-100) = -275 - 25j
    #   tap 47: o = -1000 + 2000j, delta = rnd(3000) + j rnd(1000) = 750 + 250j
    model = XmcModel(lanes=3)
    bypass = Config(rx_delay=1)
    model.frame(word(5000, -5000), 0, 0, bypass)

    model.window_write(0, 0, word(3, -2))
    model.window_write(0, 1, word(-5, 4))
    model.window_write(0, 5, word(32760, -32760))
    model.window_write(2, 15, word(1000, 1000))
    set_line(model, {
        0: (100, 50), 1: (-40, 30), 2: (7, -9), 6: (-100, 0),
        47: (500, -600), 48: (-1000, 2000),
    })
    model.residual = (-7, 3)
    model.cancel_previous = True

    cfg = Config(enable=1, adapt=1, mu_shift=2, est_shift=8)
    result = model.frame(0, 0, 0, cfg)
    assert result.adapt
    assert result.est == word(4299, -392)
    assert result.out == word(701, -4608)
    assert model.coef(0, 0) == word(21, -4)
    assert model.coef(0, 1) == word(-9, 4)
    assert model.coef(0, 2) == 0
    assert model.coef(0, 5) == word(32767, -32768)
    assert model.coef(2, 14) == word(-275, -25)
    assert model.coef(2, 15) == word(1750, 1250)
    assert model.coef(2, 13) == 0
    assert all(model.coef(1, k) == 0 for k in range(16))
    assert line_after(model, 48) == (-1000, 2000)


def test_lanes_without_adapt_keep_words():
    model = XmcModel(lanes=3)
    model.window_write(1, 4, word(-300, 200))
    set_line(model, {20: (10, 10), 21: (100, 100)})
    model.residual = (5, 5)
    model.cancel_previous = True

    # (-300 + 200j)(10 + 10j) = -5000 - 1000j, est = rnd(f, 2) = -1250 - 250j
    result = model.frame(0, 0, 0, Config(enable=1, adapt=0, est_shift=2))
    assert not result.adapt
    assert result.est == word(-1250, -250)
    assert result.out == word(1250, 250)
    assert model.coef(1, 4) == word(-300, 200)


def test_filter_reads_bank_words():
    # Bank 2 reads word 16 * 2 + k, and the other banks stay untouched
    model = XmcModel(lanes=3)
    model.gain_queue.bank = 2
    model.gain_queue.last_gain = 2
    model.window_write(1, 16 * 2 + 3, word(7, 0))
    model.window_write(1, 3, word(1000, 0))
    set_line(model, {19: (2, -1), 20: (0, 0)})
    model.cancel_previous = True
    result = model.frame(0, 2, 0, Config(enable=1, adapt=1, est_shift=0, mu_shift=0))
    assert result.bank == 2
    assert result.est == word(14, -7)
    assert model.coef(1, 35) == word(7, 0)
    assert model.coef(1, 3) == word(1000, 0)


def test_subtractor_saturation_and_est_saturation():
    # f = 1 - j with EST_SHIFT = 0, rd = -32768 + 32767j, so both parts clip
    model = XmcModel(lanes=3)
    model.frame(word(-32768, 32767), 0, 0, Config())
    model.window_write(0, 0, word(1, 0))
    set_line(model, {0: (1, -1)})
    model.cancel_previous = True
    result = model.frame(0, 0, 0, Config(enable=1, est_shift=0))
    assert result.est == word(1, -1)
    assert result.out == word(-32768, 32767)

    # f = 0 + 2 * 32767 * 2047 j, rnd(f, 1) = 67074049j clips to 32767j
    model = XmcModel(lanes=3)
    model.window_write(0, 0, word(32767, 32767))
    set_line(model, {0: (2047, 2047)})
    model.cancel_previous = True
    result = model.frame(0, 0, 0, Config(enable=1, est_shift=1))
    assert result.est == word(0, 32767)
    assert result.out == word(0, -32767)


def test_bypass_estimate_is_zero():
    model = XmcModel(lanes=3)
    model.window_write(0, 0, word(1000, 1000))
    set_line(model, {0: (500, 500)})
    outs = []
    for n in range(4):
        result = model.frame(word(n, -n), 0, 0, Config(rx_delay=1))
        assert result.est == 0
        assert not result.cancel
        outs.append(result.out)
    assert outs == [0, word(0, 0), word(1, -1), word(2, -2)]


# Gain queue

def run_gains(model, gains, rx_delays, enable=0, adapt=0):
    results = []
    for gain, rx_delay in zip(gains, rx_delays):
        cfg = Config(enable=enable, adapt=adapt, rx_delay=rx_delay)
        results.append(model.frame(0, gain, 0, cfg))
    return results


def test_gain_applied_after_rx_delay():
    model = XmcModel(lanes=3)
    results = run_gains(model, [0, 5, 5, 5, 5, 5], [3] * 6)
    assert [r.bank for r in results] == [0, 0, 0, 0, 5, 5]
    assert model.gain_queue.entries == []


def test_gain_zero_at_reset_pushes_nothing():
    model = XmcModel(lanes=3)
    run_gains(model, [0, 0], [1, 1])
    assert model.gain_queue.entries == []
    run_gains(model, [9], [4])
    assert model.gain_queue.entries == [(9, 2)]


def test_gain_one_entry_applied_a_frame():
    model = XmcModel(lanes=3)
    results = run_gains(model, [1, 2, 3, 4, 4, 4, 4, 4], [3, 3, 3, 3, 1, 1, 1, 1])
    assert [r.bank for r in results] == [0, 0, 0, 1, 2, 3, 4, 4]


def test_gain_apply_before_push_avoids_overflow():
    # The queue is full at frame 3, frame 4 applies the head and then pushes
    model = XmcModel(lanes=3)
    results = run_gains(model, [1, 2, 3, 4, 5], [4] * 5)
    assert [r.gain_ovf for r in results] == [False] * 5
    assert results[4].bank == 1
    assert model.gain_queue.entries == [(2, 1), (3, 2), (4, 3), (5, 4)]


def test_gain_overflow_replaces_newest_and_holds():
    # R = 10, pushes at frames 0..3 fill the queue, frame 4 replaces (4, 3)
    # with (5, 4). Banks 1, 2, 3 follow at frames 10, 11, 12, and bank 5 at
    # frame 14, when the queue empties and the hold clears.
    model = XmcModel(lanes=3)
    gains = [1, 2, 3, 4, 5] + [5] * 11
    results = run_gains(model, gains, [10] * 16, enable=1, adapt=1)
    assert [r.gain_ovf for r in results] == [False] * 4 + [True] + [False] * 11
    assert [r.hold for r in results] == [False] * 4 + [True] * 10 + [False] * 2
    banks = [r.bank for r in results]
    assert banks == [0] * 10 + [1, 2, 3, 3, 5, 5]
    assert 4 not in banks
    adapts = [r.adapt for r in results]
    assert adapts == [False] + [True] * 3 + [False] * 11 + [True]


def test_gain_bank_change_frame_writes_words_back():
    model = XmcModel(lanes=3)
    for k in range(16):
        model.window_write(0, k, word(100, 100))
        model.window_write(0, 16 + k, word(100, 100))
    set_line(model, {q: (50, 50) for q in range(49)})
    model.cancel_previous = True
    model.n = 5
    model.gain_queue.entries = [(1, 0)]
    model.gain_queue.last_gain = 1
    result = model.frame(0, 1, 0, Config(enable=1, adapt=1, mu_shift=0))
    assert result.bank == 1
    assert not result.adapt
    assert all(model.coef(0, 16 + k) == word(100, 100) for k in range(16))

    result = model.frame(0, 1, 0, Config(enable=1, adapt=1, mu_shift=0))
    assert result.adapt
    assert model.coef(0, 16) != word(100, 100)
    assert all(model.coef(0, k) == word(100, 100) for k in range(16))


def test_gain_stamp_wraps_at_1024():
    # Pushed at frame 1021 with R = 8, applied at frame 1029 where the stamp
    # difference is (5 - 1021) mod 1024 = 8
    model = XmcModel(lanes=3)
    gains = [0] * 1021 + [7] * 10
    results = run_gains(model, gains, [8] * len(gains))
    assert model.gain_queue.entries == []
    assert results[1028].bank == 0
    assert results[1029].bank == 7


def test_gain_rx_delay_zero_means_512():
    model = XmcModel(lanes=3)
    gains = [0, 2] + [2] * 520
    results = run_gains(model, gains, [0] * len(gains))
    assert results[512].bank == 0
    assert results[513].bank == 2


def test_gain_queue_cleared_by_core_reset():
    model = XmcModel(lanes=3)
    run_gains(model, [3, 4, 5, 6, 7], [10] * 5)
    assert model.gain_queue.hold
    model.core_reset(sweeping=False)
    assert model.gain_queue.entries == []
    assert model.gain_queue.bank == 0
    assert not model.gain_queue.hold
    results = run_gains(model, [7], [10])
    assert results[0].n == 0
    assert model.gain_queue.entries == [(7, 0)]


def test_frame_rejects_bad_arguments():
    with pytest.raises(ValueError):
        XmcModel(lanes=3).frame(0, 16, 0, Config())
    with pytest.raises(ValueError):
        XmcModel(lanes=3).frame(0, 0, 0, Config(tx_taps=[0] * 15))


# Mode changes and clearing

def build_cancel_state(model, frames):
    model.window_write(0, 0, word(4000, 0))
    model.window_write(0, 1, word(4000, 0))
    cfg = Config(enable=1, tx_taps=[word(32767, 0), word(16384, 0)] + [0] * 14,
                 est_shift=4)
    tx_prev = 0
    for n in range(frames):
        model.frame(word(1000, 500), 0, tx_prev, cfg)
        tx_prev = word(16384, -8000)
    return cfg


def test_bypass_holds_canceller_state():
    model = XmcModel(lanes=3)
    build_cancel_state(model, 10)
    before = model.state_snapshot()
    assert before["env"] != 0
    assert any(entry != (0, 0) for entry in before["line"])
    assert before["tx_fill"] == 10

    result = model.frame(word(1000, 500), 0, word(16384, -8000), Config(enable=0))
    assert not result.cancel
    assert result.est == 0
    assert result.out == word(1000, 500)
    after = model.state_snapshot()
    for key in ("window", "tx_read", "env", "x_pending", "line", "tx_fill", "tx_pointer"):
        assert after[key] == before[key], key
    assert after["rx_pointer"] == before["rx_pointer"] + 1
    assert after["blocker_pointer"] == before["blocker_pointer"] + 1


def test_start_of_canceller_clears_state():
    model = XmcModel(lanes=3)
    cfg = build_cancel_state(model, 10)
    model.frame(word(1000, 500), 0, word(16384, -8000), Config(enable=0))
    stale = model.tx_memory.words[(model.tx_memory.pointer - 1) % 512]
    assert stale != 0

    result = model.frame(word(1000, 500), 0, word(16384, -8000), cfg)
    assert result.cancel_start
    assert not result.adapt
    assert result.env == 0
    assert result.est == 0
    assert result.x_next == 0
    assert model.tx_read == (0, 0)
    assert model.tx_memory.fill == 1
    assert all(entry == (0, 0) for entry in model.window)
    assert all(value == 0 for value in model.line_i + model.line_q)

    # Restart W, s and env from zero, so the first TX word after the start
    # reaches env in the third frame after it
    envs = [model.frame(word(1000, 500), 0, word(16384, -8000), cfg).env for n in range(3)]
    assert envs[:2] == [0, 0]
    assert envs[2] != 0


def test_first_cancel_frame_after_reset_starts():
    model = XmcModel(lanes=3)
    build_cancel_state(model, 5)
    model.core_reset(sweeping=False)
    result = model.frame(0, 0, 0, Config(enable=1, adapt=1))
    assert result.n == 0
    assert result.cancel_start
    assert not result.adapt


def test_sweep_forces_bypass():
    model = XmcModel(lanes=3)
    build_cancel_state(model, 5)
    model.core_reset()
    assert model.sweeping
    assert all(model.coef(lane, w) == 0 for lane in range(3) for w in range(256))
    cfg = Config(enable=1, adapt=1)
    for n in range(3):
        result = model.frame(word(1, 1), 0, 0, cfg)
        assert not result.cancel
        assert result.est == 0
    model.sweeping = False
    result = model.frame(word(1, 1), 0, 0, cfg)
    assert result.cancel
    assert result.cancel_start
    assert result.n == 3


def test_core_reset_clears_core_state():
    model = XmcModel(lanes=3)
    build_cancel_state(model, 12)
    model.core_reset(sweeping=False)
    state = model.state_snapshot()
    assert state["n"] == 0
    assert state["error"] == 0
    assert state["phase"] == 0
    assert state["accumulator"] == (0, 0)
    assert state["estimate"] == 0
    assert state["rx_fill"] == 0
    assert state["tx_fill"] == 0
    assert state["blocker_fill"] == 0
    assert not state["cancel_previous"]


# Register view

def test_window_write_byte_strobes():
    model = XmcModel(lanes=3)
    model.window_write(1, 200, 0xAABBCCDD)
    assert model.coef(1, 200) == 0xAABBCCDD
    model.window_write(1, 200, 0x11223344, wstrb=0x5)
    assert model.coef(1, 200) == 0xAA22CC44
    model.window_write(1, 200, 0x55667788, wstrb=0x8)
    assert model.coef(1, 200) == 0x5522CC44
    model.window_write(1, 200, 0, wstrb=0)
    assert model.coef(1, 200) == 0x5522CC44
    assert model.coef(0, 200) == 0
    assert model.coef(2, 200) == 0


def test_config_defaults_are_register_reset_values():
    assert Config.from_registers() == Config()
    cfg = Config.from_registers(ctrl=3, shifts=0x0B101105, blocker=0x1F, nco_freq=0x1234567)
    assert (cfg.enable, cfg.adapt) == (1, 1)
    assert (cfg.tx_shift, cfg.ref_shift, cfg.est_shift, cfg.mu_shift) == (5, 17, 16, 11)
    assert cfg.blk_shift == 15
    assert cfg.nco_freq == 0x234567


# Whole frames

def test_first_frames_by_hand():
    # Four lanes, default shifts but MU_SHIFT = 2, all delays 1, NCO_FREQ = 0,
    # h0 = 32767, lane 0 word 0 = 16384, r = 1000 every frame, t[n] = 16384
    # for n >= 0. With phase 0, c = 2047 and s = 0.
    # Frame 0 starts the canceller, every read is zero.
    # Frame 1: rd = 1000, e[0] = 0, TX read is t[-1] = 0.
    # Frame 2: e[1] = 1000, u = 0, so z = 1000, d = rnd(2047000, 11) = 1000,
    #   acc' = 256000 >>> 4 = 16000, a = 62, u = rnd(62 * 2047, 11) = 62.
    #   TX read t[0].
    # Frame 3: z = 1000 - 62 = 938, d = 938, acc' = 16000 + (240128 >>> 4)
    #   = 31008, u = 121 (accumulators given with 8 fraction bits here, the
    #   model holds 15). W[0] = t[0], y = rnd(32767 * 16384, 15) = 16384,
    #   env' = rnd(16384^2, 15) = 8192.
    # Frame 4: b = u(2) = 62, env = 8192, and the envelope mean is still 0,
    #   so x_next = rnd(62 * 8192, 16) = 8. The mean takes 1/4 of the
    #   deviation (count 4) and becomes 2048.
    #   z = 879, d = 879, acc' = 31008 + (225024 >>> 4) = 45072, u = 176.
    # Frame 5: X[0] = 8, f = 16384 * 8, est = rnd(131072, 15) = 4, out = 996.
    #   b = 121, deviation 6144, x_next = rnd(121 * 6144, 16) = 11, and the
    #   mean becomes 2048 + 6144 / 4 = 3584. The update operand X[1] is
    #   still zero.
    # Frame 6: X = {11, 8}, f = 16384 * 11, est = rnd(180224, 15) = 6,
    #   out = 994. z = e[5] - u(5) = 996 - 227 gives s = +1 +1j, tap 0
    #   operand X[1] = 8, delta = rnd(8, 2) + j rnd(8, 2) = 2 + 2j, so
    #   word 0 = 16386 + 2j.
    #   b = 176, deviation 4608, x_next = rnd(176 * 4608, 16) = 12.
    model = XmcModel(lanes=4)
    model.window_write(0, 0, word(16384, 0))
    cfg = Config(enable=1, adapt=1, mu_shift=2, tx_taps=[word(32767, 0)] + [0] * 15)
    tx_prev = 0
    results = []
    for n in range(7):
        results.append(model.frame(word(1000, 0), 0, tx_prev, cfg))
        tx_prev = word(16384, 0)
        if n == 4:
            assert model.accumulator == (45072 << 7, 0)
            assert model.estimate == (176, 0)

    assert [r.n for r in results] == list(range(7))
    assert [r.cancel_start for r in results] == [True] + [False] * 6
    assert [r.adapt for r in results] == [False] + [True] * 6
    assert [r.out for r in results] == [0] + [word(1000, 0)] * 4 + [word(996, 0), word(994, 0)]
    assert [r.est for r in results] == [0] * 5 + [word(4, 0), word(6, 0)]
    assert [r.env for r in results] == [0] * 4 + [8192] * 3
    assert [r.x_next >> 12 for r in results] == [0, 0, 0, 0, 8, 11, 12]
    assert model.env_mean >> 8 == 3584 + 4608 // 4
    assert model.coef(0, 0) == word(16386, 2)
    assert model.coef(0, 1) == 0


def test_long_run_speed():
    model = XmcModel(lanes=5)
    for lane in range(5):
        for w in range(256):
            model.window_write(lane, w, (lane * 7919 + w * 104729) & 0x0FFF0FFF)
    cfg = Config(enable=1, adapt=1, nco_freq=0x12345, rx_delay=5, tx_delay=3,
                 tx_taps=[(j * 2654435761) & 0xFFFFFFFF for j in range(16)])
    begin = time.perf_counter()
    seed = 1
    for n in range(20000):
        seed = (seed * 1103515245 + 12345) & 0xFFFFFFFF
        model.frame(seed, (n // 300) % 16, seed ^ 0x5A5A5A5A, cfg)
    elapsed = time.perf_counter() - begin
    print(f"20000 frames with 5 lanes in {elapsed:.2f} s")
    assert elapsed < 10.0


# Cancellation of a product 30 dB below the blocker

def product_stream(seed, frames, blocker_freq, lag=5, step_at=None, step_gain=1.0, tx_gap=None):
    # r = B + v + 0.1 B env / 16384, env from the block's own leakage model of
    # the programmed taps, lag samples back; from frame step_at on, if given,
    # the blocker, and with it the product, is step_gain times its level; the
    # TX samples of the frames in range tx_gap, if given, are zero
    rng = random.Random(seed)
    taps = [complex(round(rng.gauss(0, 3000 * math.exp(-j / 3))), round(rng.gauss(0, 3000 * math.exp(-j / 3))))
            for j in range(16)]
    tx = [complex(round(rng.gauss(0, 3000)), round(rng.gauss(0, 3000))) for _ in range(frames)]
    if tx_gap is not None:
        for k in tx_gap:
            tx[k] = 0j
    clean = []
    product = []
    for k in range(frames):
        y = sum(h * tx[k - lag - j] for j, h in enumerate(taps) if k - lag - j >= 0) / 2048
        env = min(65535.0, abs(y) ** 2 / 32768)
        level = 6000 if step_at is None or k < step_at else 6000 * step_gain
        blocker = level * cmath.exp(1j * (2 * math.pi * k * blocker_freq / 2 ** 24 + 0.3))
        clean.append(blocker + complex(rng.gauss(0, 20), rng.gauss(0, 20)))
        product.append(0.1 * blocker * env / 16384)
    return taps, tx, clean, product


def left_in_output(outputs, clean, product, first, last, blocker_freq):
    # Power of out - (B + v) with the best-fitting blocker tone taken out,
    # against the power of the product, in dB
    residual = [outputs[k] - clean[k] for k in range(first, last)]
    tone = [cmath.exp(2j * math.pi * k * blocker_freq / 2 ** 24) for k in range(first, last)]
    fit = sum(r * t.conjugate() for r, t in zip(residual, tone)) / len(tone)
    left = sum(abs(r - fit * t) ** 2 for r, t in zip(residual, tone))
    power = sum(abs(p) ** 2 for p in product[first:last])
    return 10 * math.log10(left / power)


def clip(value):
    return max(-32768, min(32767, round(value)))


def product_outputs(blocker_freq, nco_freq=0x0C0000, frames=8000, rx_delay=20, step_at=None, step_gain=1.0):
    # Outputs of the model on the stream, aligned with it, with the stream's
    # clean received samples and product
    taps, tx, clean, product = product_stream(1, frames, blocker_freq, step_at=step_at, step_gain=step_gain)
    cfg = Config(enable=1, adapt=1, tx_delay=2, rx_delay=rx_delay, blk_delay=4, blk_shift=4, nco_freq=nco_freq,
                 tx_shift=11, ref_shift=18, est_shift=13, mu_shift=3,
                 tx_taps=[word(int(h.real), int(h.imag)) for h in taps])
    model = XmcModel(lanes=3)
    outputs = []
    for k in range(frames):
        received = clean[k] + product[k]
        previous = tx[k - 1] if k else 0j
        result = model.frame(word(clip(received.real), clip(received.imag)), 0,
                             word(int(previous.real), int(previous.imag)), cfg)
        out_i, out_q = split(result.out)
        outputs.append(complex(out_i, out_q))

    # out[n] carries the received sample of frame n - RX_DELAY
    return outputs[rx_delay:], clean, product


def run_product_stream(blocker_freq, frames=8000, rx_delay=20):
    aligned, clean, product = product_outputs(blocker_freq, frames=frames, rx_delay=rx_delay)
    return left_in_output(aligned, clean, product, frames - 2000 - rx_delay, frames - rx_delay, blocker_freq)


def test_lms_cancels_product_from_zero_taps():
    left = run_product_stream(0x0C0000)
    print(f"product left in the output: {left:+.1f} dB")
    assert left < -6.0


def test_lms_cancels_with_blocker_off_nco():
    # 20 Hz is 65.5 steps of NCO_FREQ. At BLK_SHIFT 4 the extractor lags by
    # about 2 pi 20 16 / 5.12 MHz = 0.0004 of the blocker
    left = run_product_stream(0x0C0000 + 65.5)
    print(f"product left in the output, blocker 20 Hz off: {left:+.1f} dB")
    assert left < -6.0


@pytest.mark.parametrize("blk_shift, offset", [(6, 655), (8, 200), (10, 65.5)])
def test_extractor_lag_off_nco_matches_plan(blk_shift, offset):
    # A blocker alone, offset steps of NCO_FREQ off it (655 steps are 200 Hz),
    # in bypass. The plan gives the blocker left in the residual as about
    # 2 pi f 2^BLK_SHIFT / 5.12 MHz of the blocker, which is
    # 2 pi offset 2^BLK_SHIFT / 2^24; it is measured over 2000 frames after
    # eight time constants.
    model = XmcModel(lanes=3)
    cfg = Config(blk_shift=blk_shift, nco_freq=0x0C0000)
    frames = 8 * 2 ** blk_shift + 2000
    power = 0.0
    for k in range(frames):
        blocker = 6000 * cmath.exp(1j * (2 * math.pi * k * (0x0C0000 + offset) / 2 ** 24 + 0.3))
        model.frame(word(clip(blocker.real), clip(blocker.imag)), 0, 0, cfg)
        if k >= frames - 2000:
            power += abs(complex(*model.residual)) ** 2
    left = math.sqrt(power / 2000) / 6000
    expected = 2 * math.pi * offset * 2 ** blk_shift / 2 ** 24
    print(f"BLK_SHIFT {blk_shift}, {offset} steps off: {left:.5f} of the blocker left, plan {expected:.5f}")
    assert 0.9 < left / expected < 1.1


def test_extractor_step_decays_with_time_constant():
    # The blocker steps from 6000 to 9000 after the extractor has settled; the
    # rest of the step in the residual falls by about e^-1 a time constant of
    # 2^BLK_SHIFT frames
    blk_shift = 6
    model = XmcModel(lanes=3)
    cfg = Config(blk_shift=blk_shift, nco_freq=0x0C0000)
    left = []
    for k in range(2000):
        level = 6000 if k < 1000 else 9000
        blocker = level * cmath.exp(1j * (2 * math.pi * k * 0x0C0000 / 2 ** 24 + 0.3))
        model.frame(word(clip(blocker.real), clip(blocker.imag)), 0, 0, cfg)
        left.append(abs(complex(*model.residual)))
    first = next(k for k in range(1000, 2000) if left[k] > 1000)
    tau = 2 ** blk_shift
    print(f"step of 3000: {left[first]:.0f} in the first frame, {left[first + tau]:.0f} after one time constant,"
          f" {left[first + 3 * tau]:.0f} after three")
    assert 2900 < left[first] < 3100
    assert 0.33 < left[first + tau] / left[first] < 0.40
    assert 0.04 < left[first + 3 * tau] / left[first] < 0.06
    assert max(left[first + 8 * tau:]) < 8


@pytest.mark.parametrize("step_gain", [0.5, 1.5])
def test_lms_recovers_after_blocker_step(step_gain):
    # The stream of the cancellation tests, whose blocker, and with it the
    # product, steps to step_gain times its level at frame 8000. The product
    # left is printed for the 2000 frames before the step and for three spans
    # of 2000 after it, measured as in the cancellation tests; the test asks
    # for their limit in the last span, about 4000 frames after the step.
    frames = 14000
    aligned, clean, product = product_outputs(0x0C0000, frames=frames, step_at=8000, step_gain=step_gain)
    spans = [6000, 8000, 10000, len(aligned) - 2000]
    lefts = [left_in_output(aligned, clean, product, first, first + 2000, 0x0C0000) for first in spans]
    print(f"blocker step to {step_gain} of its level at frame 8000, product left from frames "
          + ", ".join(f"{first}: {left:+.1f}" for first, left in zip(spans, lefts)) + " dB")
    assert lefts[-1] < -6.0


# Events after the extractor has settled

def event_outputs(lanes, blk_shift, mu_shift, frames, bypass, blocker_freq=0x0C0000, reset_at=None,
                  step_at=None, step_gain=1.0, seed=1, tx_gap=None):
    # The cancellation stream with the canceller off for the first bypass
    # frames, and a core reset at frame reset_at, after which the sweep's 17
    # frames run in bypass
    taps, tx, clean, product = product_stream(seed, frames, blocker_freq, step_at=step_at, step_gain=step_gain,
                                              tx_gap=tx_gap)
    shifts = (mu_shift << 24) | (13 << 16) | (18 << 8) | 11
    configs = [Config.from_registers(ctrl=ctrl, tx_delay=2, rx_delay=20, blk_delay=4, shifts=shifts,
                                     blocker=blk_shift, nco_freq=0x0C0000,
                                     tx_taps=[word(int(h.real), int(h.imag)) for h in taps])
               for ctrl in (0, 3)]
    model = XmcModel(lanes=lanes)
    outputs = []
    for k in range(frames):
        if k == reset_at:
            model.core_reset()
        if reset_at is not None and reset_at <= k < reset_at + 17:
            model.sweeping = True
        elif model.sweeping:
            model.sweeping = False
        received = clean[k] + product[k]
        previous = tx[k - 1] if k else 0j
        result = model.frame(word(clip(received.real), clip(received.imag)), 0,
                             word(int(previous.real), int(previous.imag)), configs[k >= bypass])
        out_i, out_q = split(result.out)
        outputs.append(complex(out_i, out_q))
    return outputs[20:], clean, product


@pytest.mark.parametrize("lanes", [3, 5])
def test_lms_recovers_after_core_reset(lanes):
    # BLK_SHIFT 9, MU_SHIFT 4: 2500 frames in bypass, 6000 adapting, then a
    # core reset with the canceller left on and 8000 frames more; the product
    # left over the last 2000 frames before the reset and at the end
    aligned, clean, product = event_outputs(lanes, 9, 4, 16500, 2500, reset_at=8500)
    before = left_in_output(aligned, clean, product, 6480, 8480, 0x0C0000)
    after = left_in_output(aligned, clean, product, len(aligned) - 2000, len(aligned), 0x0C0000)
    print(f"LANES {lanes}, core reset: product left {before:+.1f} dB before, {after:+.1f} dB 8000 frames after")
    assert before < -6.0
    assert after < -6.0


@pytest.mark.parametrize("lanes", [3, 5])
def test_lms_recovers_after_blocker_step_at_long_time_constant(lanes):
    # As the core reset test, with the blocker and product falling to half at
    # frame 8500 instead of the reset
    aligned, clean, product = event_outputs(lanes, 9, 4, 14500, 2500, step_at=8500, step_gain=0.5)
    after = left_in_output(aligned, clean, product, len(aligned) - 2000, len(aligned), 0x0C0000)
    print(f"LANES {lanes}, blocker step to half: product left {after:+.1f} dB 6000 frames after")
    assert after < -6.0


@pytest.mark.parametrize("lanes", [3, 5])
def test_lms_cancels_blocker_100_hz_off_nco(lanes):
    # BLK_SHIFT 6, the blocker 327.68 NCO steps (100 Hz) off, 500 frames in
    # bypass and 6000 adapting. The extractor's lag leaves 0.008 of the
    # blocker in z, which the reference no longer lets the taps learn.
    aligned, clean, product = event_outputs(lanes, 6, 4, 6500, 500, blocker_freq=0x0C0000 + 327.68)
    after = left_in_output(aligned, clean, product, len(aligned) - 2000, len(aligned), 0x0C0000 + 327.68)
    print(f"LANES {lanes}, blocker 100 Hz off: product left {after:+.1f} dB")
    assert after < -6.0


@pytest.mark.parametrize("mu_shift", [4, 5])
def test_lms_five_lanes_from_start(mu_shift):
    # LANES 5, BLK_SHIFT 4, the canceller on from the first frame, 20000 frames
    aligned, clean, product = event_outputs(5, 4, mu_shift, 20000, 0, seed=2)
    after = left_in_output(aligned, clean, product, len(aligned) - 3000, len(aligned), 0x0C0000)
    print(f"LANES 5, MU_SHIFT {mu_shift}: product left {after:+.1f} dB after 20000 frames")
    assert after < -6.0


@pytest.mark.parametrize("lanes", [3, 5])
def test_lms_recovers_after_tx_gap(lanes):
    # BLK_SHIFT 10, MU_SHIFT 4: 6000 frames in bypass, 12000 adapting, then no
    # TX for 2000 frames. The envelope's mean restarts when the TX returns, so
    # the reference holds no copy of the blocker while the extractor takes up
    # the product's mean again; the product left over the 1000 frames after
    # the TX returns.
    gap = range(18000, 20000)
    aligned, clean, product = event_outputs(lanes, 10, 4, 21020, 6000, tx_gap=gap)
    before = left_in_output(aligned, clean, product, 15980, 17980, 0x0C0000)
    after = left_in_output(aligned, clean, product, 19980, 20980, 0x0C0000)
    print(f"LANES {lanes}, TX gap: product left {before:+.1f} dB before, {after:+.1f} dB after it")
    assert before < -6.0
    assert after < -6.0

