#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py   Self-check of the Ilheus-IFFT reference model
# ------------------------------------------------------------------------------

import argparse
import math
import random
import sys

import numpy as np

import ilheus_model as model

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


# ------------------------------------------------------------------------------
# Second implementation of the IFFT and CORDIC in numpy
# ------------------------------------------------------------------------------

# These follow the arithmetic rules a second time, vectorized and with twiddles
# quantized directly from cos and sin, so that they share no code with the model.

def direct_twiddle(m):
    angle = 2 * np.pi * np.asarray(m) / 4096
    return (np.floor(16384 * np.cos(angle) + 0.5).astype(np.int64),
            np.floor(16384 * np.sin(angle) + 0.5).astype(np.int64))


def clamp(values, width, flags):
    high = (1 << (width - 1)) - 1
    flags.append(bool(np.any(values > high) or np.any(values < -high - 1)))
    return np.clip(values, -high - 1, high)


def numpy_ifft(bins, size, scaling, width):
    n = 2048 << size
    bits = n.bit_length() - 1
    data = np.array(bins, dtype=np.int64) >> (16 - width)
    position = np.arange(n)
    reverse = np.zeros(n, dtype=np.int64)
    for bit in range(bits):
        reverse |= ((position >> bit) & 1) << (bits - 1 - bit)
    re = data[reverse, 0].copy()
    im = data[reverse, 1].copy()
    flags = []

    stages = 11 if size == 0 else 12
    for stage in range(1, stages + 1):
        pair = (stage + 1) // 2
        span = 4 ** (pair - 1)
        if stage % 2 == 1 and pair > 1:
            if size == 0 and pair == 6:
                m = 2 * ((position >> 10) & 1) * (position & 1023)
            else:
                quarter = (position // span) % 4
                m = np.array([0, 2, 1, 3])[quarter] * (position % span) * (4096 // (4 * span))
            c, s = direct_twiddle(m)
            re, im = (clamp((re * c - im * s + 8192) >> 14, width, flags),
                      clamp((re * s + im * c + 8192) >> 14, width, flags))

        delay = 1 << (stage - 1)
        blocks_re = re.reshape(-1, 2, delay)
        blocks_im = im.reshape(-1, 2, delay)
        xr, xi = blocks_re[:, 0, :], blocks_im[:, 0, :]
        yr, yi = blocks_re[:, 1, :].copy(), blocks_im[:, 1, :].copy()
        if stage % 2 == 0:
            upper = np.arange(delay) >= span
            yr[:, upper], yi[:, upper] = -blocks_im[:, 1, upper], blocks_re[:, 1, upper]
        bit = (scaling >> (stage - 1)) & 1
        results = [clamp((v + bit) >> bit, width, flags)
                   for v in (xr + yr, xi + yi, xr - yr, xi - yi)]
        re = np.stack([results[0], results[2]], axis=1).reshape(n)
        im = np.stack([results[1], results[3]], axis=1).reshape(n)
    return [(int(a), int(b)) for a, b in zip(re, im)], any(flags)


def numpy_cordic(i, q, angle):
    angle = np.asarray(angle, dtype=np.int64) & 0xFFFFFFFF
    theta = angle >> 8
    quadrant = ((theta + (1 << 21)) >> 22) & 3
    z = (theta - (quadrant << 22)) & 0xFFFFFF
    z = np.where(z >= 1 << 23, z - (1 << 24), z)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    x = np.choose(quadrant, [i, -q, -i, q]) * 8
    y = np.choose(quadrant, [q, i, -q, -i]) * 8
    for step in range(16):
        target = math.floor(math.atan(2.0 ** -step) / (2 * math.pi) * 2 ** 24 + 0.5)
        d = np.where(z >= 0, 1, -1)
        x, y, z = x - d * (y >> step), y + d * (x >> step), z - d * target
    i_out = (x * 39797 + (1 << 18)) >> 19
    q_out = (y * 39797 + (1 << 18)) >> 19
    return np.clip(i_out, -32768, 32767), np.clip(q_out, -32768, 32767)


# ------------------------------------------------------------------------------
# Twiddles
# ------------------------------------------------------------------------------

def test_twiddles():
    table = model.twiddle_table()
    check("twiddle table size", len(table) == 512 and table[0] == (16384, 0))
    c, s = direct_twiddle(np.arange(4096))
    wrong = [m for m in range(4096) if model.tw(m, table) != (int(c[m]), int(s[m]))]
    check("twiddle fold, all 4096 angles", not wrong,
          f"first wrong m = {wrong[0]}" if wrong else "")


# ------------------------------------------------------------------------------
# IFFT
# ------------------------------------------------------------------------------

def exact_ifft(bins, size, scaling, width):
    n = 2048 << size
    data = np.array(bins, dtype=np.int64) >> (16 - width)
    spectrum = data[:, 0] + 1j * data[:, 1]
    scale_bits = bin(scaling & (0x7FF if size == 0 else 0xFFF)).count("1")
    return np.fft.ifft(spectrum) * n / 2 ** scale_bits


def error_figures(samples, reference):
    got = np.array([complex(i, q) for i, q in samples])
    error = got - reference
    parts = np.concatenate([error.real, error.imag])
    return np.abs(error), float(np.abs(parts).max()), float(np.sqrt(np.mean(parts ** 2)))


def test_ifft():
    rng = random.Random(11)
    cases = [(0, 0xFFF, 32767, 16), (1, 0xFFF, 16384, 16),
             (0, 0x555, 4096, 16), (1, 0xAAA, 4096, 16), (1, 0x555, 4096, 16),
             (1, 0xFC0, 300, 16), (0, 0xFFF, 32767, 14), (1, 0xFFE, 8192, 15)]
    for size, scaling, amplitude, width in cases:
        n = 2048 << size
        bins = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                for _ in range(n)]
        samples, saturated = model.ifft_symbol(bins, size, scaling, width)
        label = f"N={n} scaling={scaling:03X} amplitude={amplitude} width={width}"

        # bit-exact against the second implementation
        second, second_saturated = numpy_ifft(bins, size, scaling, width)
        mismatch = sum(a != b for a, b in zip(samples, second))
        check(f"ifft bit-exact, {label}",
              mismatch == 0 and saturated == second_saturated,
              f"{mismatch} samples differ" if mismatch else "")

        # close to the exact inverse DFT; the round-half-up bias of the
        # butterflies collects in the samples next to p = 0, so those are
        # held to a wider bound
        magnitude, largest, rms = error_figures(samples, exact_ifft(bins, size, scaling, width))
        near_zero = np.r_[0:16, n - 16:n]
        away = np.delete(magnitude, near_zero)
        passed = (not saturated and rms < 2.0 and away.max() < 12.0
                  and magnitude[near_zero].max() < 64.0)
        check(f"ifft accuracy, {label}", passed,
              f"rms {rms:.2f}  max {away.max():.1f}  max near p=0 {largest:.1f} LSB")

    # exact results
    bins = [(0, 0)] * 4096
    bins[0] = (32767, -32768)
    samples, saturated = model.ifft_symbol(bins, 1, 0, 16)
    check("ifft DC bin is exact", not saturated and set(samples) == {(32767, -32768)})

    bins = [(0, 0)] * 4096
    bins[2] = (30000, 30000)
    samples, saturated = model.ifft_symbol(bins, 1, 0xC00, 16)
    check("ifft twiddle output overflow sets the flag", saturated)

    bins = [(0, 0)] * 2048
    bins[5] = (1000, 0)
    samples, saturated = model.ifft_symbol(bins, 0, 0xFFF, 16)
    reference = model.ifft_symbol(bins, 0, 0x7FF, 16)[0]
    check("ifft size 0 ignores scaling bit 11", samples == reference)

    bins = [(32767, 32767)] * 4096
    samples, saturated = model.ifft_symbol(bins, 1, 0, 16)
    check("ifft butterfly saturation sets the flag", saturated)


# ------------------------------------------------------------------------------
# Rounding rules
# ------------------------------------------------------------------------------

def test_rounding():
    values = {(3, 1): 2, (-3, 1): -1, (2, 1): 1, (-1, 1): 0, (1, 1): 1, (-5, 0): -5}
    check("butterfly round half up", all(model.shr(v, s) == r for (v, s), r in values.items()))
    check("saturation at width 14", model.sat(8192, 14) == (8191, True)
          and model.sat(-8193, 14) == (-8192, True) and model.sat(-8192, 14) == (-8192, False))
    check("multiplier rounding", model.twiddle_multiply((3, 0), (8192, 0), 16) == ((2, 0), False)
          and model.twiddle_multiply((-3, 0), (8192, 0), 16) == ((-1, 0), False))


# ------------------------------------------------------------------------------
# CP insertion
# ------------------------------------------------------------------------------

def test_cp_insert():
    samples = [(p, -p) for p in range(2048)]
    extended = model.cp_insert(samples, 144, 16)
    check("cp insert order", len(extended) == 2192 and extended[0] == (1904, -1904)
          and extended[143] == (2047, -2047) and extended[144] == (0, 0))
    check("cp insert width 14 shift", model.cp_insert([(-8192, 8191)], 0, 14) == [(-32768, 32764)])


# ------------------------------------------------------------------------------
# Rotator
# ------------------------------------------------------------------------------

def test_rotator():
    rng = np.random.default_rng(5)
    count = 20000
    i = rng.integers(-23170, 23171, count)
    q = rng.integers(-23170, 23171, count)
    angle = rng.integers(0, 1 << 32, count)
    model_out = [model.cordic((int(a), int(b)), int(c)) for a, b, c in zip(i, q, angle)]
    model_i = np.array([out[0][0] for out in model_out])
    model_q = np.array([out[0][1] for out in model_out])

    second_i, second_q = numpy_cordic(i, q, angle)
    check("cordic bit-exact",
          np.array_equal(model_i, second_i) and np.array_equal(model_q, second_q))

    ideal = (i + 1j * q) * np.exp(2j * np.pi * angle / 2 ** 32)
    error = max(np.abs(model_i - ideal.real).max(), np.abs(model_q - ideal.imag).max())
    check("cordic within 2 LSB of the exact rotation", error <= 2.0 and
          not any(out[1] for out in model_out), f"max {error:.2f} LSB")

    out, saturated = model.cordic((32767, 32767), 1 << 29)
    check("cordic saturation at 45 degrees", saturated and out[1] == 32767)

    samples = [(1000, 0)] * 10
    rotated, saved, saturated = model.rotate(samples, 7, 1 << 30, 0)
    check("rotator ramp and saved phase", saved == (7 + 10 * (1 << 30)) & 0xFFFFFFFF
          and rotated[1][0] <= 1 and rotated[1][1] >= 999 and rotated[2][0] <= -999)


# ------------------------------------------------------------------------------
# Scheduler
# ------------------------------------------------------------------------------

def nr_slot(**fields):
    settings = dict(enable=1, size=1, symbols_per_half=14, active_count=3276,
                    cp_normal=288, cp_long=352)
    settings.update(fields)
    return model.Descriptor(**settings)


def lte_slot(**fields):
    settings = dict(enable=1, size=0, lte_dc=1, symbols_per_half=7, active_count=1200,
                    cp_normal=144, cp_long=160)
    settings.update(fields)
    return model.Descriptor(**settings)


def take(scheduler, count):
    return [scheduler.next_command() for _ in range(count)]


def test_scheduler():
    descriptors = [nr_slot(phase_increment=0x01234567 * (c + 1)) for c in range(8)]
    commands = take(model.Scheduler(descriptors), 232)
    order = [(command.slot, command.symbol) for command in commands]
    check("scheduler order, eight 4096-point carriers",
          order == [(k % 8, (k // 8) % 28) for k in range(232)])
    long_symbols = {command.symbol for command in commands if command.cp_len == 352}
    check("scheduler long CP on symbols 0 and 14", long_symbols == {0, 14}
          and all(command.cp_len == 288 for command in commands if command.symbol not in (0, 14)))
    totals = [sum(descriptors[c].duration(command.cp_len)
                  for command in commands[:224] if command.slot == c) for c in range(8)]
    check("subframe is 122,880 units, 4096 points", totals == [model.SUBFRAME_UNITS] * 8)

    # precompensation against the closed form of the symbol start
    wrong = 0
    for command in commands[:224]:
        l = command.symbol
        start = l * 4096 + (l + 1) * 288 + 64 * (1 + (l >= 14))
        increment = descriptors[command.slot].phase_increment
        wrong += command.precomp != (-increment * start) % (1 << 32)
    check("precompensation phase, 4096 points", wrong == 0)

    # mixed sizes, merged by nominal start time
    descriptors = ([nr_slot() for _ in range(3)] + [lte_slot(phase_increment=12345)]
                   + [nr_slot(stream=1) for _ in range(3)] + [lte_slot(stream=1)])
    commands = take(model.Scheduler(descriptors), 196 + 8)
    starts = []
    for c, descriptor in enumerate(descriptors):
        time = 0
        for l in range(2 * descriptor.symbols_per_half):
            starts.append((time, c, l))
            long_cp = l % descriptor.symbols_per_half == 0
            time += descriptor.duration(descriptor.cp_long if long_cp else descriptor.cp_normal)
        check(f"subframe is 122,880 units, slot {c}", time == model.SUBFRAME_UNITS)
    expected = [(c, l) for _, c, l in sorted(starts)]
    order = [(command.slot, command.symbol) for command in commands]
    check("scheduler order, mixed sizes", order[:196] == expected
          and order[196:] == [(c, 0) for c in range(8)])
    lte = [command for command in commands[:196] if command.slot == 3]
    check("scheduler long CP on symbols 0 and 7, 2048 points",
          [command.cp_len for command in lte] == [160] + [144] * 6 + [160] + [144] * 6)
    wrong = sum(command.precomp != (-12345 * (l * 2048 + (l + 1) * 144 + 16 * (1 + (l >= 7))))
                % (1 << 32) for l, command in enumerate(lte))
    check("precompensation phase, 2048 points", wrong == 0)

    # a short subframe waits for the others to wrap
    descriptors = [nr_slot(symbols_per_half=1), nr_slot(symbols_per_half=2)]
    order = [(command.slot, command.symbol) for command in take(model.Scheduler(descriptors), 8)]
    check("scheduler wrap waits for every slot",
          order == [(0, 0), (1, 0), (0, 1), (1, 1), (1, 2), (1, 3), (0, 0), (1, 0)])


# ------------------------------------------------------------------------------
# Loader
# ------------------------------------------------------------------------------

def test_loader_mapping():
    res = [(r + 1, -r - 1) for r in range(3276)]
    bins = model.loader_bins(res, 3276, 1, 0, 3276)
    check("loader NR mapping", bins[2458] == res[0] and bins[4095] == res[1637]
          and bins[0] == res[1638] and bins[1637] == res[3275] and bins[1638] == (0, 0)
          and bins[2457] == (0, 0))

    res = [(r + 1, r + 1) for r in range(1200)]
    bins = model.loader_bins(res, 1200, 0, 1, 1200)
    check("loader LTE mapping with DC", bins[0] == (0, 0) and bins[1448] == res[0]
          and bins[2047] == res[599] and bins[1] == res[600] and bins[600] == res[1199]
          and bins[601] == (0, 0))

    for size, active, dc in ((1, 3276, 0), (0, 1200, 1), (0, 2044, 1), (1, 4, 0), (0, 0, 1)):
        n = 2048 << size
        res = [(r + 1, 0) for r in range(active)]
        bins = model.loader_bins(res, active, size, dc, active)
        expected = [(0, 0)] * n
        for r in range(active):
            upper = r >= active // 2
            expected[(r - active // 2) % n + (dc if upper else 0)] = res[r]
        check(f"loader mapping N={n} A={active} dc={dc}", bins == expected)

    res = [(7, 7)] * 1200
    bins = model.loader_bins(res, 1200, 0, 0, 400)
    active_bins = sum(b != (0, 0) for b in bins)
    check("loader short symbol keeps zeros", active_bins == 400 and bins[1448 + 399] == (7, 7)
          and bins[1448 + 400] == (0, 0))


def test_loader_errors():
    descriptors = [lte_slot(), lte_slot(lte_dc=0)]
    sequence = take(model.Scheduler(descriptors), 40)
    loader = model.Loader(model.Scheduler(descriptors))

    def feed(tuser, beats=300):
        return [(s.command.slot, s.command.symbol, s.command.zero, s.command.received)
                for s in loader.packet(tuser, [0] * beats)]

    check("loader normal packet", feed(sequence[0].tuser) == [(0, 0, 0, 1200)]
          and loader.status == 0)
    check("loader lost symbol", feed(sequence[2].tuser) == [(1, 0, 1, 0), (0, 1, 0, 1200)]
          and loader.status == model.STATUS_SYMBOL_LOST)
    loader.status = 0
    check("loader drops an unknown packet", feed((0 << 5) | 12) == []
          and loader.status == model.STATUS_PACKET_DROPPED)
    check("loader resync on the head", feed(sequence[3].tuser) == [(1, 1, 0, 1200)]
          and loader.status == model.STATUS_PACKET_DROPPED)
    loader.status = 0
    check("loader short symbol", feed(sequence[4].tuser, 100) == [(0, 2, 0, 400)]
          and loader.status == model.STATUS_SHORT_SYMBOL)
    check("loader long symbol", feed(sequence[5].tuser, 305) == [(1, 2, 0, 1200)]
          and loader.status == model.STATUS_SHORT_SYMBOL | model.STATUS_LONG_SYMBOL)
    loader.status = 0

    # nine lost: the first packet after the gap is outside the lookahead
    check("loader nine lost, packet dropped", feed(sequence[15].tuser) == []
          and loader.status == model.STATUS_PACKET_DROPPED)
    handed = feed(sequence[16].tuser)
    check("loader nine lost, resync", [h[2] for h in handed] == [1] * 10 + [0]
          and handed[-1][:2] == (sequence[16].slot, sequence[16].symbol))
    check("loader after resync", feed(sequence[17].tuser) == [(1, 8, 0, 1200)])

    # muted carriers need no packet and are never lost
    descriptors = [nr_slot(), nr_slot(active_count=0)]
    loader = model.Loader(model.Scheduler(descriptors))
    handed = loader.packet(0x00, [0] * 819) + loader.packet(0x01, [0] * 819)
    check("loader muted carrier", [(s.command.slot, s.command.zero) for s in handed]
          == [(0, 0), (1, 0), (0, 0)] and loader.status == 0)


# ------------------------------------------------------------------------------
# Whole case
# ------------------------------------------------------------------------------

def test_run_case():
    ramp_step, increment = 0x00C0FFEE, 0x01000193
    descriptors = [lte_slot(scaling=0x555, ramp_step=ramp_step, phase_increment=increment)]
    rng = random.Random(3)
    beats = []
    spectra = []
    for symbol in range(2):
        elements = []
        for j in range(300):
            lanes = [(rng.randint(-4095, 4095), rng.randint(-4095, 4095)) for _ in range(4)]
            elements += lanes
            beats.append((model.pack_lanes(lanes), int(j == 299), symbol))
        spectrum = np.zeros(2048, dtype=complex)
        for r, (i, q) in enumerate(elements):
            spectrum[(r - 600) % 2048 + (1 if r >= 600 else 0)] = complex(i, q)
        spectra.append(spectrum)
    result = model.run_case(descriptors, beats)
    check("run_case beats", result.symbols == [(2048, 160), (2048, 144)]
          and len(result.beats) == (2208 + 2192) // 2 and result.status == 0
          and [beat[1] for beat in result.beats].count(1) == 2 and result.beats[-1][1] == 1
          and [beat[2] for beat in result.beats] == [0] * 1104 + [1] * 1096)

    # unpack the m_axis beats and compare with a floating-point chain
    samples = []
    for data, _, _ in result.beats:
        samples += [complex(*model.unpack_sample(data)), complex(*model.unpack_sample(data >> 32))]
    samples = np.array(samples)
    expected = []
    saved = 0
    for spectrum, cp_len, start in ((spectra[0], 160, 160), (spectra[1], 144, 2208 + 144)):
        time = np.fft.ifft(spectrum) * 2048 / 2 ** 6
        extended = np.concatenate([time[2048 - cp_len:], time])
        index = np.arange(len(extended))
        angle = (saved + index * ramp_step - increment * start) % 2 ** 32
        expected.append(extended * np.exp(2j * np.pi * angle / 2 ** 32))
        saved += len(extended) * ramp_step
    error = np.abs(samples - np.concatenate(expected))
    check("run_case against a floating-point chain", np.sqrt(np.mean(error ** 2)) < 3.0
          and error.max() < 32.0, f"rms {np.sqrt(np.mean(error ** 2)):.2f}  max {error.max():.1f}")


def main():
    parser = argparse.ArgumentParser(description="Self-check of model/ilheus_model.py.")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="replace the butterfly's round-half-up shift by a floor shift "
                             "to show that the checks catch it")
    args = parser.parse_args()
    if args.broken:
        model.shr = lambda value, scale: value >> scale

    test_twiddles()
    test_rounding()
    test_ifft()
    test_cp_insert()
    test_rotator()
    test_scheduler()
    test_loader_mapping()
    test_loader_errors()
    test_run_case()

    print(f"{len(failures)} failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
