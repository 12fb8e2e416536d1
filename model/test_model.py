"""Self-checks of the reference model against first principles."""

import cmath
import math
import random
from dataclasses import replace

import pytest

import oba_model as model
import make_cases
from oba_model import ChannelConfig, CoreConfig


# reference tables typed from the specification
SPEC_MEAN_ENERGY = (1, 2, 6, 10, 20, 42, 82, 170, 330, 682, 1322, 2730)
SPEC_SCALE = (2048, 2896, 5017, 6476, 9159, 13273, 18545, 26703, 37204, 53484, 74464, 107007)
SPEC_LUT = (0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244)


def check_mean_energy(table):
    for k in model.ORDERS:
        points = model.constellation_points(k)
        assert len(points) == 1 << k, f"order {k} has {len(points)} points"
        assert len(set(points)) == len(points)
        energy = sum(u * u + v * v for u, v in points) / len(points)
        assert energy == table[k - 1], f"order {k}: mean energy {energy}, table {table[k - 1]}"


def check_scale(table):
    for k in model.ORDERS:
        expected = round(2048 * math.sqrt(model.MEAN_ENERGY[k]))
        assert table[k - 1] == expected, f"order {k}: Sk {table[k - 1]}, round(2048 sqrt(E)) = {expected}"


def check_lut(table):
    for f in range(16):
        assert table[f] == round(256 * math.log2(1 + f / 16)), f"LUT[{f}] = {table[f]}"


# constellations
def test_mean_energy_from_points():
    check_mean_energy(SPEC_MEAN_ENERGY)
    assert tuple(model.MEAN_ENERGY[k] for k in model.ORDERS) == SPEC_MEAN_ENERGY


def test_mean_energy_check_rejects_a_wrong_table():
    wrong = list(SPEC_MEAN_ENERGY)
    wrong[6] = 84
    with pytest.raises(AssertionError):
        check_mean_energy(wrong)


def test_cross_constellations_are_squares_without_corners():
    for k, size, corner in ((5, 6, 1), (7, 12, 2), (9, 24, 4), (11, 48, 8)):
        points = set(model.constellation_points(k))
        assert (size - 1, size - 2 * corner - 1) in points
        assert (size - 2 * corner + 1, size - 2 * corner + 1) not in points
        assert len(points) == size * size - 4 * corner * corner


def test_model_uses_the_specified_scale_table():
    assert tuple(model.SLICER_SCALE[k] for k in model.ORDERS) == SPEC_SCALE


def test_scale_table_follows_its_definition():
    check_scale(SPEC_SCALE)


def test_scale_check_rejects_a_wrong_table():
    wrong = list(SPEC_SCALE)
    wrong[0] = 2049
    with pytest.raises(AssertionError):
        check_scale(wrong)


# log2q8
def reference_log2q8(x):
    bits = bin(x)[2:]
    p = len(bits) - 1
    fraction = int((bits[1:] + "0000")[:4], 2)
    return 256 * p + round(256 * math.log2(1 + fraction / 16))


def test_lut_definition():
    check_lut(SPEC_LUT)
    assert model.LOG2_LUT == SPEC_LUT


def test_lut_check_rejects_a_wrong_table():
    wrong = list(SPEC_LUT)
    wrong[5] = 101
    with pytest.raises(AssertionError):
        check_lut(wrong)


def test_log2q8_against_lut_definition():
    values = list(range(1, 1 << 12)) + [random.Random(3).randrange(1, 1 << 40) for _ in range(5000)]
    values += [(1 << n) - 1 for n in range(1, 41)] + [1 << n for n in range(41)]
    for x in values:
        assert model.log2q8(x) == reference_log2q8(x), x
    assert abs(model.log2q8(3) - 256 * math.log2(3)) < 2
    with pytest.raises(ValueError):
        model.log2q8(0)


# slicer
def y_for(u, k):
    """Smallest y with (y x Sk) >> 16 == u."""
    scale = model.SLICER_SCALE[k]
    y = -((-u << 16) // scale)
    assert (y * scale) >> 16 == u
    return y


def reachable(u, k):
    """Nearest lattice coordinate at or above u that some y gives (Sk above 65536 skips some)."""
    scale = model.SLICER_SCALE[k]
    return (-((-u << 16) // scale) * scale) >> 16


def error_of(u, v, k):
    return model.slice_error(y_for(u, k), y_for(v, k), k)


def test_slicer_decides_odd_levels():
    k = 4
    assert error_of(0, 32, k) == (32 * 32) >> 6
    assert error_of(63, 32, k) == (31 * 31) >> 6
    assert error_of(64, 32, k) == (32 * 32) >> 6
    assert error_of(-1, 32, k) == (31 * 31) >> 6
    assert error_of(-64, 32, k) == (32 * 32) >> 6
    assert error_of(-65, 32, k) == (31 * 31) >> 6
    assert error_of(96, -96, k) == 0


def test_slicer_clamps_and_saturates():
    k = 4
    assert error_of(3 * 32 + 40, 32, k) == (40 * 40) >> 6
    assert error_of(3 * 32 + 200, 32, k) == (127 * 127) >> 6
    assert error_of(-3 * 32 - 200, -3 * 32 - 200, k) == (2 * 128 * 128) >> 6
    assert model.slice_error(8191, -8192, 12) == (127 * 127 + 128 * 128) >> 6


def test_bpsk_and_8qam_axes():
    assert error_of(32, 0, 1) == 0
    assert error_of(32, 50, 1) == (50 * 50) >> 6
    assert error_of(-32, -200, 1) == (128 * 128) >> 6
    assert error_of(3 * 32, 32, 3) == 0
    assert error_of(3 * 32, 3 * 32, 3) == (64 * 64) >> 6
    assert error_of(5 * 32, -32, 3) == (64 * 64) >> 6


def test_cross_corner_moves_the_smaller_axis():
    k = 5
    assert error_of(5 * 32, 3 * 32, k) == 0
    assert error_of(5 * 32 + 10, 5 * 32 - 5, k) == (10 * 10 + 59 * 59) >> 6
    assert error_of(5 * 32 - 5, 5 * 32 + 10, k) == (59 * 59 + 10 * 10) >> 6
    assert error_of(5 * 32, 5 * 32, k) == (64 * 64) >> 6
    assert error_of(-5 * 32 - 3, 5 * 32, k) == (3 * 3 + 64 * 64) >> 6
    assert error_of(-5 * 32 - 3, -5 * 32 - 3, k) == (3 * 3 + 67 * 67) >> 6
    k = 11
    u, v = reachable(40 * 32, k), reachable(41 * 32, k)
    assert error_of(u, v, k) == (127 * 127 + (v - 41 * 32) ** 2) >> 6
    u, v = reachable(41 * 32, k), reachable(41 * 32 - 4, k)
    assert u > v and error_of(u, v, k) == ((u - 41 * 32) ** 2 + 127 * 127) >> 6
    u, v = reachable(47 * 32, k), reachable(31 * 32, k)
    assert error_of(u, v, k) == ((u - 47 * 32) ** 2 + (v - 31 * 32) ** 2) >> 6
    v = reachable(39 * 32, k)
    assert error_of(u, v, k) == ((u - 47 * 32) ** 2 + 127 * 127) >> 6


def test_every_point_slices_without_error():
    for k in model.ORDERS:
        for u, v in model.constellation_points(k):
            scale = 1024 / math.sqrt(model.MEAN_ENERGY[k])
            assert model.slice_error(round(u * scale), round(v * scale), k) == 0, (k, u, v)


# estimator
def make_minislot(width, symbols, config, gain, order=None, noise=0.0, seed=1, slope=0.0):
    rng = random.Random(seed)
    points = model.constellation_points(order) if order else None
    entries = []
    for s in range(symbols):
        row = []
        for j in range(width):
            pilot = config.is_pilot(s, j)
            h = gain * cmath.exp(1j * slope * j)
            if pilot:
                value = h
            else:
                u, v = rng.choice(points) if points else (1, 0)
                value = h * complex(u, v) / math.sqrt(model.MEAN_ENERGY[order or 1])
            i = max(-8192, min(8191, round(value.real + rng.gauss(0, noise))))
            q = max(-8192, min(8191, round(value.imag + rng.gauss(0, noise))))
            row.append((i, q, pilot))
        entries.append(row)
    return entries


PILOTS_W8 = ChannelConfig(enable=1, first=0, wide=0, minislots=1, symbols=8, pilot_mask=0x55, pilot_period=2)
PILOTS_W16 = ChannelConfig(enable=1, first=0, wide=1, minislots=1, symbols=6, pilot_mask=0x1111, pilot_period=1)


@pytest.mark.parametrize("amplitude", [300, 1500, 2500, 6000])
@pytest.mark.parametrize("angle", [0.0, 1.0, 2.5, -2.0])
def test_pilots_equalize_to_1024(amplitude, angle):
    gain = amplitude * cmath.exp(1j * angle)
    for config, symbols in ((PILOTS_W8, 8), (PILOTS_W16, 6)):
        entries = make_minislot(config.width, symbols, config, gain)
        estimate = model.estimate_minislot(entries, config.width, symbols)
        for s in range(symbols):
            for j in range(config.width):
                i, q, pilot = entries[s][j]
                if pilot:
                    yi, yq = model.equalize(i, q, estimate.coefficients[j // (config.width // 4)])
                    assert abs(yi - 1024) <= 3 and abs(yq) <= 3, (yi, yq)
        expected_power = 256 * math.log2(abs(gain) ** 2)
        assert abs(estimate.power - expected_power) < 24
        assert estimate.shape == [0, 0, 0, 0]
        assert estimate.pilots == sum(config.is_pilot(s, j) for s in range(symbols) for j in range(config.width))
        assert estimate.data == symbols * config.width - estimate.pilots


def test_estimator_formulas_step_by_step():
    entries = make_minislot(8, 8, PILOTS_W8, 2000 * cmath.exp(0.7j))
    estimate = model.estimate_minislot(entries, 8, 8)
    for g in range(4):
        si = sum(entries[s][2 * g][0] for s in range(0, 8, 2))
        sq = sum(entries[s][2 * g][1] for s in range(0, 8, 2))
        e = max(abs(si), abs(sq)).bit_length() - 11
        a, b = si >> e, sq >> e
        assert 1024 <= max(abs(a), abs(b)) <= 2048
        d = a * a + b * b
        q = (4 << 34) // d
        ci, cq = a * q, -b * q
        t = max(0, max(ci.bit_length(), (-ci - 1).bit_length(), cq.bit_length(), (-cq - 1).bit_length()) - 15)
        coefficient = estimate.coefficients[g]
        assert (coefficient.ci, coefficient.cq, coefficient.shift) == (ci >> t, cq >> t, max(24 + e - t, 0))
        assert estimate.group_power[g] == model.log2q8(d) + 512 * e - 2 * model.log2q8(4)


def test_empty_groups_take_the_nearest_lower_on_a_tie():
    config = ChannelConfig(enable=1, wide=0, symbols=6, pilot_mask=0x11, pilot_period=1)
    entries = make_minislot(8, 6, config, complex(1000, 0))
    for s in range(6):
        i, q, pilot = entries[s][4]
        entries[s][4] = (2 * i, 2 * q, pilot)
    estimate = model.estimate_minislot(entries, 8, 6)
    assert estimate.group_power[1] == estimate.group_power[0]
    assert estimate.group_power[3] == estimate.group_power[2]
    assert estimate.group_power[2] - estimate.group_power[0] == 512
    assert estimate.pilots == 12
    only_last = ChannelConfig(enable=1, wide=0, symbols=6, pilot_mask=0x80, pilot_period=1)
    estimate = model.estimate_minislot(make_minislot(8, 6, only_last, complex(0, 900)), 8, 6)
    assert len(set(estimate.group_power)) == 1
    assert estimate.slope == 0


def test_zero_sum_group_counts_as_empty():
    config = ChannelConfig(enable=1, wide=0, symbols=6, pilot_mask=0x55, pilot_period=1)
    entries = make_minislot(8, 6, config, complex(1500, 300))
    for s in range(6):
        entries[s][6] = (0, 0, True)
    estimate = model.estimate_minislot(entries, 8, 6)
    assert estimate.group_power[3] == estimate.group_power[2]
    assert estimate.pilots == 24
    for s in range(6):
        for j in range(8):
            if entries[s][j][2]:
                entries[s][j] = (0, 0, True)
    assert model.estimate_minislot(entries, 8, 6) is None


def test_small_pilots_shift_left():
    config = ChannelConfig(enable=1, wide=0, symbols=6, pilot_mask=0x55, pilot_period=3)
    entries = make_minislot(8, 6, config, complex(40, -25))
    estimate = model.estimate_minislot(entries, 8, 6)
    for s in range(6):
        for j in range(8):
            i, q, pilot = entries[s][j]
            if pilot:
                yi, yq = model.equalize(i, q, estimate.coefficients[j // 2])
                assert abs(yi - 1024) <= 1 and abs(yq) <= 1
    assert abs(estimate.power - 256 * math.log2(40 ** 2 + 25 ** 2)) < 24


def test_output_shift_clamps_at_zero():
    entries = [[(0, 0, True) for j in range(16)] for s in range(36)]
    for g in range(4):
        for s in range(3):
            entries[s][4 * g] = (1, 0, True)
    estimate = model.estimate_minislot(entries, 16, 36)
    assert estimate.pilots == 576 and estimate.data == 0
    # e = -9 and t = 16 give 24 + e - t = -1
    assert all(c.shift == 0 for c in estimate.coefficients)
    assert model.equalize(1, 0, estimate.coefficients[0]) == (8191, 0)


@pytest.mark.parametrize("angle", [0.1, 0.3, -0.4, 0.9, -1.2])
def test_slope_from_delay(angle):
    config = ChannelConfig(enable=1, wide=0, symbols=8, pilot_mask=0x55, pilot_period=1)
    entries = make_minislot(8, 8, config, complex(2000, 0), slope=angle / 6)
    estimate = model.estimate_minislot(entries, 8, 8)
    assert abs(estimate.slope - max(-127, min(127, 128 * math.tan(angle)))) <= 2


def test_slope_beyond_a_quarter_turn():
    config = ChannelConfig(enable=1, wide=0, symbols=8, pilot_mask=0x55, pilot_period=1)
    assert model.estimate_minislot(make_minislot(8, 8, config, 2000, slope=2.0 / 6), 8, 8).slope == 127
    assert model.estimate_minislot(make_minislot(8, 8, config, 2000, slope=-2.0 / 6), 8, 8).slope == -127


def test_shape_follows_group_power():
    config = ChannelConfig(enable=1, wide=0, symbols=8, pilot_mask=0x55, pilot_period=1)
    entries = make_minislot(8, 8, config, complex(2000, 0))
    for s in range(8):
        for j in (6, 7):
            i, q, pilot = entries[s][j]
            entries[s][j] = (2 * i, 2 * q, pilot)
    estimate = model.estimate_minislot(entries, 8, 8)
    mean = (3 * 256 * math.log2(2000 ** 2) + 256 * math.log2(4000 ** 2)) / 4
    assert abs(estimate.power - mean) < 12
    assert estimate.shape[3] == (estimate.group_power[3] - estimate.power) >> 4
    assert 20 <= estimate.shape[3] <= 25 and -9 <= estimate.shape[0] <= -7


# decision
# noise per axis in 1/1024 of the pilot amplitude
NOISE_LEVEL = {1: 12, 2: 12, 3: 12, 4: 12, 5: 12, 6: 12, 7: 10, 8: 10, 9: 6, 10: 5, 11: 3, 12: 2.5}


@pytest.mark.parametrize("order", model.ORDERS)
def test_decision_on_clean_minislots(order):
    for seed in range(4):
        for config, symbols in ((PILOTS_W8, 8), (PILOTS_W16, 6)):
            gain = 2500 * cmath.exp(1j * (0.3 + seed))
            entries = make_minislot(config.width, symbols, config, gain, order, seed=seed)
            result = model.analyse_minislot(entries, config.width, symbols, CoreConfig())
            assert result.order == order, (seed, result.error_sums, result.noise_sum)


@pytest.mark.parametrize("order", model.ORDERS)
def test_decision_on_noisy_minislots(order):
    """Pilot SNR from 35 dB (low orders) to 49 dB (4096-QAM), reset decision settings."""
    for seed in range(12):
        for config, symbols in ((PILOTS_W8, 8), (PILOTS_W16, 6)):
            amplitude = 1200 + 150 * order
            entries = make_minislot(config.width, symbols, config, amplitude * cmath.exp(1j * seed), order,
                                    noise=amplitude * NOISE_LEVEL[order] / 1024, seed=100 + seed)
            result = model.analyse_minislot(entries, config.width, symbols, CoreConfig())
            assert result.order == order, (seed, config.width, result.error_sums, result.noise_sum)


@pytest.mark.parametrize("order", (10, 11, 12))
def test_decision_with_a_floor(order):
    for seed in range(12):
        for config, symbols in ((PILOTS_W8, 8), (PILOTS_W16, 6)):
            amplitude = 3000
            entries = make_minislot(config.width, symbols, config, amplitude * cmath.exp(1j * seed), order,
                                    noise=amplitude * 4.5 / 1024, seed=300 + seed)
            result = model.analyse_minislot(entries, config.width, symbols, CoreConfig(floor_level=384))
            assert result.order == order, (seed, config.width, result.error_sums, result.noise_sum)


def largest_error(limit, data):
    """Largest error sum whose level log2q8(ES) - log2q8(nd) is at most limit."""
    low, high = 1, 1 << 21
    while low < high:
        middle = (low + high + 1) // 2
        if model.log2q8(middle) - model.log2q8(data) <= limit:
            low = middle
        else:
            high = middle - 1
    return low


def test_decision_rules():
    sums = [100] * 12
    assert model.decide(sums, 0, 16, 48, 512, 0) == 0
    assert model.decide([0] + sums[1:], 0, 16, 48, 512, 0) == 1
    assert model.decide(sums, 0, 16, 48, 512, 2000) == 1
    assert model.decide([10] + sums[1:], 0, 16, 10, 512, 0) == 1
    assert model.decide(sums, 0, 16, 0, 512, 0) == 0
    noise, pilots, data, margin = 1000, 16, 48, 512
    limits = [model.log2q8(noise) - model.log2q8(pilots) + model.log2q8(16 * model.MEAN_ENERGY[k]) - 3584 + margin
              for k in model.ORDERS]
    errors = [largest_error(limit, data) + 1 for limit in limits]
    assert model.decide(errors, noise, pilots, data, margin, -8000) == 0
    errors[4] -= 1
    assert model.decide(errors, noise, pilots, data, margin, -8000) == 5
    errors[2] -= 1
    assert model.decide(errors, noise, pilots, data, margin, -8000) == 3


def test_mer():
    assert model.mer_value(0, 100, 5) == 0
    assert model.mer_value(6, 100, 0) == 0x7FFF
    value = model.mer_value(6, 1000, 1000)
    assert abs(value / 256 - 10 * math.log10(16 * 42)) < 0.2
    assert model.mer_value(1, 10, 10 ** 6) == 0


# activity detector
def test_energy_bins():
    assert [model.energy_bin(v, 0) for v in (0, 1, 2, 3, 4, 5, 6, 7, 8, 12)] == [0, 0, 2, 3, 4, 4, 5, 5, 6, 7]
    assert model.energy_bin(3 << 14, 0) == 31
    assert model.energy_bin(1 << 15, 0) == 30
    assert model.energy_bin(1 << 31, 0) == 31
    assert model.energy_bin(96, 4) == model.energy_bin(6, 0)
    for b in range(2, 32):
        edge = model.bin_lower_edge(b, 3)
        assert model.energy_bin(edge, 3) == b
        assert model.energy_bin(edge - 1, 3) == b - 1 or b == 2


def test_median_from_hand_made_histograms():
    histogram = [0] * 32
    histogram[4], histogram[20] = 6, 4
    assert model.histogram_reference(histogram, 0x80, 0) == 4
    histogram[4], histogram[20] = 5, 5
    assert model.histogram_reference(histogram, 0x80, 0) == 1 << 10
    assert model.histogram_reference(histogram, 0x7F, 0) == 4
    assert model.histogram_reference(histogram, 0x80, 2) == 1 << 12
    histogram = [0] * 32
    histogram[0], histogram[9], histogram[31] = 3, 3, 4
    assert model.histogram_reference(histogram, 0x80, 0) == 24
    assert model.histogram_reference(histogram, 0x20, 0) == 0
    assert model.histogram_reference(histogram, 0xFF, 0) == 3 << 14
    histogram = [0] * 32
    histogram[13] = 168
    histogram[31] = 72
    assert model.histogram_reference(histogram, 0x80, 5) == 96 << 5
    assert model.threshold_from(96 << 5, 0x40) == 4 * (96 << 5)
    assert model.threshold_from(3 << 30, 0xFF) == (1 << 32) - 1


# record packing
def test_record_fields():
    words = model.occupancy_words(5, 200, 9, 0, 1, 0, 240, 0x12345678, [0, 63, 64, 239])
    assert words[0] == 1 << 60 | 5 << 57 | 200 << 49 | 9 << 45 | 1 << 43 | 240 << 34 | 0x12345678
    assert words[1] == 1 | 1 << 63 and words[2] == 1 and words[3] == 0 and words[4] == 1 << 47
    estimate = model.MinislotEstimate([], -300, -5, [1, -2, 3, -128], 16, 48, [])
    header, payload = model.burst_words(6, 7, 8, 70, 89, 8, 1, 33, 0x1234, estimate)
    assert header == 2 << 60 | 6 << 57 | 7 << 49 | 8 << 45 | 70 << 37 | 89 << 29 | 8 << 25 | 1 << 24 | 33 << 18 | 0x1234
    assert payload == 0xFED4 | 0xFB << 16 | 0x01 << 24 | 0xFE << 32 | 0x03 << 40 | 0x80 << 48
    assert model.modem_fields(model.modem_entry(-300, -5, [1, -2, 3, -128])) == (-300, -5, [1, -2, 3, -128])
    assert model.window_words(1, 2, 3, 4, 64, 40, 64)[0] == 3 << 60 | 1 << 57 | 2 << 49 | 3 << 45 | 4 << 37 | \
        64 << 30 | 40 << 22 | 64 << 15


def test_attribution_picks_nearest_and_lowest_index():
    estimate = model.MinislotEstimate([], 1000, 10, [0, 0, 0, 0], 16, 48, [])
    table = {5: model.modem_entry(1000 + 16 * 30, 10, [0, 0, 0, 0]), 9: model.modem_entry(1000, 40, [0, 0, 0, 0]),
             12: model.modem_entry(1000, -20, [0, 0, 0, 0])}
    assert model.attribute(estimate, table, 64) == (1, 5)
    assert model.attribute(estimate, table, 29) == (0, 5)
    assert model.attribute(estimate, {}, 64) == (0, 0)


# registers
def test_register_reset_values_and_masks():
    registers = model.RegisterFile()
    assert registers.read(model.REG_ID) == 0x0BA70001
    assert registers.read(model.REG_DETECT) == 0x8040
    assert registers.read(model.REG_DECIDE) == 0x200
    assert registers.read(model.REG_BURST) == 0x00100100
    assert registers.read(model.REG_MATCH) == 0x40
    registers.write(model.REG_WINDOW, 0xFFFFFFFF)
    assert registers.read(model.REG_WINDOW) == 0x807FFF07
    registers.write(model.REG_PILOTS + 8, 0xFFFFFFFF)
    assert registers.read(model.REG_PILOTS + 8) == 0x0077FFFF
    assert registers.core_config() == CoreConfig()


# whole block: restart, reference and grading on a short run
def test_small_run_restart_reference_and_grading():
    case = make_cases.Case("unit", seed=5, noise=12.0)
    config = ChannelConfig(enable=1, first=20, wide=0, minislots=24, symbols=6, pilot_mask=0x55, pilot_period=1)
    case.registers.channel(3, config)
    case.registers.window(model.WindowConfig(enable=1, channel=3, start=4, count=8))
    case.registers.commit()
    plan = make_cases.burst({}, 6, 4, 6, 2000, phase=0.5)
    case.stimulus.frames({3: config}, 3, {3: plan})
    case.stimulus.close(3, config)
    case.run()
    occupancy = [r.words for r in case.model.expected("occ")]
    assert [w[0] >> 49 & 255 for w in occupancy] == [1, 2]
    assert [w[0] >> 44 & 1 for w in occupancy] == [1, 0]
    assert occupancy[1][1] == 0xF << 6
    analysis = [r.words for r in case.model.expected("ana")]
    assert [w[0] >> 60 for w in analysis] == [2, 3]
    assert analysis[1][0] >> 49 & 255 == 2
    assert analysis[0][0] >> 25 & 15 == 6
    assert analysis[0][0] >> 37 & 255 == 6 and analysis[0][0] >> 29 & 255 == 9


def test_energy_records_sum_each_frame_pilots():
    case = make_cases.Case("unit", seed=6, noise=20.0)
    config = ChannelConfig(enable=1, first=33, wide=1, minislots=10, symbols=7, pilot_mask=0x0421,
                           pilot_period=3, pilot_phase=2)
    case.registers.channel(2, config)
    case.registers.commit()
    case.stimulus.frames({2: config}, 3, {2: make_cases.burst({}, 3, 4, 4, 1800)})
    case.stimulus.close(2, config)
    case.run()

    # independent sum of (i^2 + q^2) >> 6 over the pilots of each frame
    expected = {}
    frame = symbol = 0
    for cycle, word in case.stimulus.words:
        if word >> 44 & 1:
            frame, symbol = frame + 1, 0
        elif word >> 43 & 1:
            symbol += 1
        offset = (word >> 28 & 0xFFF) - config.first
        if 0 <= offset < config.minislots * config.width and symbol < config.symbols:
            m, j = divmod(offset, config.width)
            if config.pilot_mask >> j & 1 and symbol % config.pilot_period == config.pilot_phase:
                i, q = model.to_signed(word, 14), model.to_signed(word >> 14, 14)
                expected[(frame, m)] = expected.get((frame, m), 0) + ((i * i + q * q) >> 6)
    graded = {occupancy.frame: occupancy for channel, occupancy, time in case.model.map_log}
    assert sorted(graded) == [1, 2]
    for f in (1, 2):
        assert graded[f].energies == {m: expected.get((f, m), 0) for m in range(config.minislots)}
    assert graded[2].occupied == [3, 4, 5, 6]


def test_a_load_that_meets_a_frame_mark_is_refused():
    config = ChannelConfig(enable=1, first=0, wide=0, minislots=8, symbols=6, pilot_mask=0x55, pilot_period=1)
    for offset, refused in ((-3000, False), (-20, True)):
        case = make_cases.Case("unit", seed=7)
        case.registers.channel(0, config)
        case.registers.commit()
        case.stimulus.frames({0: config}, 3, {0: {}})
        mark = case.stimulus.starts[(0, 3, 0)]
        case.registers.channel(0, replace(config, pilot_mask=0x11), at=mark + offset)
        case.registers.commit(at=mark + offset)
        if refused:
            with pytest.raises(model.AmbiguityError):
                case.run()
        else:
            case.run()


# stress case helpers
def test_limit_minislot_sits_at_the_largest_passing_error_sum():
    core = CoreConfig(margin=0, floor_level=0)
    config = make_cases.STRESS_MAIN
    random = make_cases.np.random.default_rng(3)
    entries = None
    while entries is None:
        entries = make_cases.limit_minislot(random, config, 9, 2000.0, 32.0, core)
    result = model.analyse_minislot(entries, config.width, config.symbols, core)
    estimate = result.estimate
    assert result.order > 0
    raised = list(result.error_sums)
    raised[result.order - 1] += 1
    assert model.decide(raised, result.noise_sum, estimate.pilots, estimate.data, 0, 0) != result.order

    # most data entries have their squared error just under the next unit of the sum
    near = 0
    for s in range(config.symbols):
        for j in range(config.width):
            i, q, pilot = entries[s][j]
            coefficient = estimate.coefficients[j // (config.width // 4)]
            near += not pilot and make_cases.squared_error(i, q, coefficient, result.order) % 64 >= 56
    assert near >= estimate.data // 4


def test_beyond_minislot_fails_one_order_by_less_than_half_an_octave():
    core = CoreConfig(margin=0, floor_level=0)
    config = make_cases.STRESS_MAIN
    random_source = make_cases.np.random.default_rng(15)
    entries = None
    while entries is None:
        entries = make_cases.beyond_minislot(random_source, config, 11, 2000.0, 16.0, core)
    result = model.analyse_minislot(entries, config.width, config.symbols, core)
    estimate = result.estimate
    data_log = model.log2q8(estimate.data)
    excess = [model.log2q8(total) - data_log - make_cases.level_limit(estimate, result.noise_sum, k, core)
              for k, total in zip(model.ORDERS, result.error_sums)]
    edge = next(k for k in model.ORDERS if excess[k - 1] <= 128)
    assert 0 < excess[edge - 1] and result.order != edge
    assert all(excess[k - 1] > 128 for k in range(1, edge))

    # the error level borrows from its upper half and leaves it odd
    level = model.log2q8(result.error_sums[edge - 1])
    assert level & 127 < data_log & 127 and (level - data_log) >> 7 & 1


@pytest.mark.parametrize("zi, zr", [(0, 1), (5, 7), (-1000, 1001), (600000, 800001), (799999, 800000), (3, 2)])
def test_slope_division_is_the_slope_quotient(zi, zr):
    quotient, remainder, subtracted = make_cases.slope_division(zi, zr)
    assert quotient == abs(zi) * 128 // zr % 256
    assert remainder == abs(zi) * 128 % zr


def test_slope_edge_minislot_ends_its_division_near_the_next_slope():
    config = make_cases.STRESS_MAIN
    random_source = make_cases.np.random.default_rng(15)
    entries = None
    while entries is None:
        entries = make_cases.slope_edge_minislot(random_source, config, 6, 2000.0, 24.0, 0.6)
    estimate = model.estimate_minislot(entries, config.width, config.symbols)
    normalized = []
    for group in (0, 3):
        si, sq, positions = make_cases.group_sums(entries, config, group)
        e = model.msb(max(abs(si), abs(sq))) - 10
        normalized.append((model.shift_right(si, e), model.shift_right(sq, e)))
    (a0, b0), (a3, b3) = normalized
    zr = a3 * a0 + b3 * b0
    zi = b3 * a0 - a3 * b0
    assert 0 < abs(zi) < zr and 32 < abs(estimate.slope) < 127
    assert abs(zi) * 128 % zr >= zr - 16
    assert abs(estimate.slope) == abs(zi) * 128 // zr


@pytest.mark.parametrize("count, energy", [(42, 384), (42, 385), (42, 41), (6, 0), (1, 1000), (7, 100000)])
def test_pilot_samples_add_up_to_the_energy(count, energy):
    samples = make_cases.pilot_samples(count, energy)
    assert len(samples) == count
    assert sum((i * i + q * q) >> 6 for i, q in samples) == energy


def test_stalled_reset_is_a_core_reset():
    block = model.BlockModel([], [], [(500, make_cases.STALLED_RESET, 30), (900, make_cases.RESET_CORE, 10)])
    assert block.core_resets == [(500, 30 * model.FE_PER_CORE), (900, 10 * model.FE_PER_CORE)]


# bank ownership in stalls and resets
def stalled_case(bursts, reset=None):
    config = ChannelConfig(enable=1, first=0, wide=0, minislots=100, symbols=6, pilot_mask=0x55, pilot_period=1)
    case = make_cases.Case("unit", seed=9)
    case.registers.channel(0, config)
    case.registers.window(model.WindowConfig(enable=1, channel=0, start=2, count=20))
    case.registers.commit()
    plan = make_cases.burst({}, 0, 2, 2, 1800)
    for n in range(bursts):
        make_cases.burst(plan, 3 + 4 * n, 2, (2, 4, 6, 4)[n], (1800, 2100, 2400, 1600)[n])
    case.stimulus.frames({0: config}, 9, {0: plan})
    case.stimulus.close(0, config)
    stall_time = case.stimulus.starts[(0, 4, 0)]
    stall_end = case.stimulus.starts[(0, 8, 0)]
    case.controls.append((stall_time, make_cases.TREADY_LOW, int((stall_end - stall_time) / model.FE_PER_CORE)))
    if reset is not None:
        case.controls.append((case.stimulus.starts[(0, 6, 2)], reset, 20))
    case.run()
    return case


def test_a_stalled_bank_with_four_bursts_holds_both_banks():
    case = stalled_case(4, make_cases.RESET_FE)
    notes = "\n".join(case.model.notes)
    for frame in (5, 6):
        assert f"frame {frame}: window frame skipped" in notes
    assert [states for t, domain, states in case.model.reset_log] == [["held", "held"]]
    assert not any(record.optional for record in case.model.expected("ana"))


def test_a_stalled_bank_with_fewer_bursts_may_be_freed():
    case = stalled_case(2)
    assert "frame 5: capture depends on timing" in "\n".join(case.model.notes)


def test_a_reset_after_the_last_word_frees_the_banks():
    case = stalled_case(4)
    reset_time = case.stimulus.words[-1][0] + 100
    case.controls.append((reset_time, make_cases.RESET_CORE, 20))
    case.run()
    assert [(t, domain) for t, domain, states in case.model.reset_log] == [(reset_time, "rst_core_n")]
    assert all(bank.capture is None and bank.free[1] <= reset_time + 20 for bank in case.model.banks)


def test_an_optional_record_equal_to_the_next_required_one_is_refused():
    case = make_cases.Case("unit", seed=1)
    case.model = model.BlockModel([], [], [])
    words = model.occupancy_words(0, 18, 1, 0, 0, 0, 120, 256, [3, 4])
    case.model.records = [model.Record("occ", words, 10.0, True, "earlier"),
                          model.Record("occ", list(words), 20.0, False, "later")]
    with pytest.raises(ValueError):
        case.check_aliases()
    case.model.records[0].words = model.occupancy_words(0, 17, 1, 0, 0, 0, 120, 256, [3, 4])
    case.check_aliases()


# bank release: restarts on disable, end of capture, reuse of an incomplete bank, flush of a waiting bank
RELEASE_CHANNELS = make_cases.SWITCH_CHANNELS
RELEASE_PAUSE = 4000


def release_case(channels=(0, 1)):
    case = make_cases.Case("unit", seed=21)
    for c in channels:
        case.registers.channel(c, RELEASE_CHANNELS[c])
    case.registers.detect(0x40, 0x00, 0)
    case.registers.window(make_cases.SWITCH_WINDOW)
    case.registers.commit()
    return case


def release_frames(case, channel, count, pause=RELEASE_PAUSE, cut=None):
    """count frames of a channel with a pause after each; cut = (frame, symbol, words) stops one symbol early."""
    marks = []
    for n in range(count):
        marks.append(case.stimulus.cycle)
        frame_cut = cut[1:] if cut is not None and cut[0] == n + 1 else None
        case.stimulus.frame(channel, RELEASE_CHANNELS[channel], make_cases.switch_plan(channel), cut=frame_cut)
        case.stimulus.idle(pause)
    return marks


def disable(case, channel, window=None):
    """Disables a channel, moves the window if given, and sends the frame mark that takes it; returns its cycle."""
    at = case.stimulus.cycle
    settings = replace(RELEASE_CHANNELS[channel], enable=0)
    case.registers.write(model.REG_GEOMETRY + 4 * channel, model.geometry_value(settings), at=at)
    if window is not None:
        case.registers.window(window, at=at)
    case.registers.commit(at=at)
    case.stimulus.idle(2000)
    mark = case.stimulus.cycle
    case.stimulus.frame(channel, settings, {}, symbols=1)
    case.stimulus.idle(RELEASE_PAUSE)
    return mark


def run_with_markers(case):
    block = model.BlockModel(case.stimulus.words, [tuple(op) for op in case.registers.ops], case.controls)
    markers = []
    detect = block.detect

    def spy(record):
        if record.marker:
            markers.append((record.channel, record.frame, record.time))
        detect(record)

    block.detect = spy
    block.run()
    case.model = block
    return markers


def counted(case, name):
    events = [event for event in case.model.counters[name] if event[2] == 1]
    assert all(certain for lower, upper, delta, certain in events), f"{name} depends on timing"
    return sorted((lower, upper) for lower, upper, delta, certain in events)


def windows(case):
    """(channel, frame) of every window record."""
    headers = [record.words[0] for record in case.model.expected("ana")]
    return [(header >> 57 & 7, header >> 49 & 255) for header in headers if header >> 60 == 3]


def test_a_disabling_frame_mark_restarts_the_channel_and_orphans_its_waiting_bank():
    case = release_case()
    release_frames(case, 0, 3)
    mark = disable(case, 0, replace(make_cases.SWITCH_WINDOW, channel=1))
    release_frames(case, 1, 3)
    case.stimulus.frame(1, RELEASE_CHANNELS[1], {}, symbols=1)
    case.stimulus.close(1, RELEASE_CHANNELS[1])
    markers = run_with_markers(case)

    # channel 0 restarts at its first frame mark and at the one that disables it; channel 1 only at its first
    assert [(c, f) for c, f, t in markers] == [(0, 1), (0, 4), (1, 1)]
    orphaned = counted(case, "orphaned")
    assert any(mark < lower and upper < mark + 200 for lower, upper in orphaned)
    assert "bank of ch0 frame 3: orphaned" in "\n".join(case.model.notes)

    # the records of channel 0's frame 3 are never sent, and channel 1's second frame is analysed
    assert [(w[0] >> 57 & 7, w[0] >> 49 & 255) for w in (r.words for r in case.model.expected("occ"))] == \
        [(0, 1), (0, 2), (1, 1), (1, 2), (1, 3)]
    assert windows(case) == [(0, 2), (1, 2), (1, 3)]
    assert not counted(case, "skipped")


def test_a_channel_left_at_reset_values_never_restarts():
    case = release_case(channels=(0,))
    release_frames(case, 0, 1)
    case.stimulus.frame(3, RELEASE_CHANNELS[0], {}, symbols=1)
    case.stimulus.frame(3, RELEASE_CHANNELS[0], {}, symbols=1)
    markers = run_with_markers(case)
    assert [(c, f) for c, f, t in markers] == [(0, 1)]
    assert case.model.channels[3].frame == 2 and not case.model.channels[3].restart


def test_an_incomplete_capture_ends_at_the_next_frame_mark_without_a_new_capture():
    case = release_case()
    release_frames(case, 0, 3, cut=(3, 2, 20))
    mark = disable(case, 0, replace(make_cases.SWITCH_WINDOW, channel=1))
    case.run()
    partial = counted(case, "partial")
    assert len(partial) == 1
    assert mark + model.WINDOW_DELAY[0] <= partial[0][0] and partial[0][1] <= mark + model.WINDOW_DELAY[1]
    assert "bank of ch0 frame 3: partial" in "\n".join(case.model.notes)
    assert windows(case) == [(0, 2)]


def test_a_window_header_of_another_channel_ends_an_incomplete_capture():
    case = release_case()
    release_frames(case, 0, 2)
    case.stimulus.frame(0, RELEASE_CHANNELS[0], make_cases.switch_plan(0), symbols=3)
    case.registers.window(replace(make_cases.SWITCH_WINDOW, channel=1), at=case.stimulus.cycle)
    case.registers.commit(at=case.stimulus.cycle)
    case.stimulus.idle(3 * RELEASE_PAUSE)
    mark = case.stimulus.cycle
    release_frames(case, 1, 1)
    case.run()
    assert counted(case, "partial") == [(mark + model.WINDOW_DELAY[0], mark + model.WINDOW_DELAY[1])]
    assert case.model.channels[0].capture is None


def test_a_frame_with_no_free_bank_takes_the_bank_of_an_incomplete_capture():
    case = release_case()
    marks = release_frames(case, 0, 4, pause=0, cut=(3, 2, 20))
    case.stimulus.idle(RELEASE_PAUSE)
    release_frames(case, 0, 2)
    case.stimulus.frame(0, RELEASE_CHANNELS[0], {}, symbols=1)
    case.stimulus.close(0, RELEASE_CHANNELS[0])
    case.run()
    notes = "\n".join(case.model.notes)
    assert "channel 0 frame 4: takes the incomplete bank" in notes
    assert "bank of ch0 frame 3: partial" in notes
    assert counted(case, "partial") == [(marks[3] + model.WINDOW_DELAY[0], marks[3] + model.WINDOW_DELAY[1])]
    assert len(counted(case, "captured")) == 7 and not counted(case, "skipped")
    assert windows(case) == [(0, 2), (0, 4), (0, 5), (0, 6)]


def test_a_frame_with_no_free_bank_is_skipped_when_the_capture_is_complete():
    # Frame 3's symbols stop short of the last minislot, so frame 2's occupancy and the release of its bank wait for
    # frame 4, while the window's four minislots are captured whole.
    case = make_cases.Case("unit", seed=21)
    config = RELEASE_CHANNELS[0]
    case.registers.channel(0, config)
    case.registers.detect(0x40, 0x00, 0)
    case.registers.window(replace(make_cases.SWITCH_WINDOW, count=4))
    case.registers.commit()
    release_frames(case, 0, 2, pause=0)
    for s in range(config.symbols):
        case.stimulus.symbol(0, config, s, make_cases.switch_plan(0), stop=50)
    mark = case.stimulus.cycle
    release_frames(case, 0, 1)
    case.run()
    assert counted(case, "skipped") == [(mark, mark)]
    assert not counted(case, "partial")
    assert "channel 0 frame 4: window frame skipped" in "\n".join(case.model.notes)


def test_a_flush_discards_a_bank_waiting_for_its_occupancy():
    case = release_case()
    release_frames(case, 0, 3)
    reset_time = case.stimulus.cycle - RELEASE_PAUSE // 2
    case.controls.append((reset_time, make_cases.RESET_FE, 40))
    release_frames(case, 0, 3)
    case.run()
    assert "bank of ch0 frame 3: orphaned" in "\n".join(case.model.notes)
    assert reset_time in [lower for lower, upper in counted(case, "orphaned")]
    assert not counted(case, "partial")

    # frames after the reset restart from frame 1, and the second is analysed
    assert windows(case) == [(0, 2), (0, 2)]
