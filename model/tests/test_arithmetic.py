import json
import math
import random
from pathlib import Path

import numpy as np
import pytest

from model.ddm_model import (
    PHASOR_TABLE, band_energy, cmul, empty_pair, fft8, pattern_ok, phasor, rne_shift,
    sat, sat16, velocity_phase,
)

CASES = json.loads(
    (Path(__file__).resolve().parents[2] / 'tests' / 'cases' / 'model' / 'hand_worked.json')
    .read_text())


# ROUNDING AND SATURATION

@pytest.mark.parametrize('value, shift, expected', CASES['rne_shift'])
def test_rne_shift_hand_worked(value, shift, expected):
    assert rne_shift(value, shift) == expected


def test_rne_shift_against_exact_rounding():
    generator = random.Random(1)
    for _ in range(20000):
        shift = generator.randint(1, 16)
        value = generator.randint(-(1 << 30), 1 << 30)
        exact = value / (1 << shift)
        result = rne_shift(value, shift)
        assert abs(result - exact) <= 0.5
        if abs(result - exact) == 0.5:
            assert result % 2 == 0


def test_saturation():
    assert sat16(32768) == 32767
    assert sat16(-32769) == -32768
    assert sat16(-32768) == -32768
    assert sat(300000, 19) == 262143
    assert sat(-300000, 19) == -262144


# ROUNDED PRODUCT

@pytest.mark.parametrize('a, w, expected', CASES['cmul'])
def test_cmul_hand_worked(a, w, expected):
    assert cmul(tuple(a), tuple(w)) == tuple(expected)


def test_cmul_against_complex_product():
    generator = random.Random(2)
    for _ in range(20000):
        a = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        w = phasor(generator.randint(0, 65535))
        exact = complex(*a) * complex(*w) / 8192
        re, im = cmul(a, w)
        for got, want in ((re, exact.real), (im, exact.imag)):
            if -32768 <= want <= 32767:
                assert abs(got - want) <= 0.5
            else:
                assert got == (32767 if want > 0 else -32768)


# PHASOR

def test_phasor_table_ends():
    assert len(PHASOR_TABLE) == 257
    assert PHASOR_TABLE[0] == 0
    assert PHASOR_TABLE[128] == 5793
    assert PHASOR_TABLE[256] == 8191
    assert max(PHASOR_TABLE) == 8191


@pytest.mark.parametrize('phase, cos, sin', CASES['phasor'])
def test_phasor_hand_worked(phase, cos, sin):
    assert phasor(phase) == (cos, sin)


def test_phasor_against_exponential():
    # The table is addressed by the top ten bits, so the phase is truncated to 1/1024 turn
    # before an error of half an LSB, or one where 8192 is clipped to 8191.
    step = 2 * math.pi / 1024
    for phase in range(0, 65536, 7):
        cos, sin = phasor(phase)
        truncated = 8192 * np.exp(2j * np.pi * (phase & ~63) / 65536)
        assert abs(cos - truncated.real) <= 1.0
        assert abs(sin - truncated.imag) <= 1.0
        exact = 8192 * np.exp(2j * np.pi * phase / 65536)
        assert abs(complex(cos, sin) - exact) <= 8192 * step + 1.5
        assert abs(cos) <= 8191 and abs(sin) <= 8191


# BAND ENERGY AND EMPTY PAIR

def test_band_energy_full_scale():
    assert band_energy([(-32768, -32768)] * 8) == 8 * (32768 + 16384)
    assert band_energy([(3, -7)] * 8) == 8 * (7 + 1)
    assert band_energy([(0, 0)] * 8) == 0
    assert band_energy([(-32768, -32768)] * 8) < 1 << 19


def test_empty_pair_unique():
    energies = [90, 80, 70, 60, 50, 40, 5, 3]
    assert empty_pair(energies, [0, 1, 2, 3, 4, 5, 6, 7]) == (0, False)
    energies = [5, 3, 90, 80, 70, 60, 50, 40]
    assert empty_pair(energies, [0, 1, 2, 3, 4, 5, 6, 7]) == (2, False)


def test_empty_pair_ties_go_to_lowest_rotation():
    assert empty_pair([10] * 8, [0, 1, 2, 3, 4, 5, 6, 7]) == (0, True)
    energies = [1, 1, 9, 9, 9, 9, 9, 9]
    energies_tied = [1, 1, 9, 1, 1, 9, 9, 9]
    pattern = [0, 1, 2, 3, 4, 5, 6, 7]
    assert empty_pair(energies, pattern) == (2, False)
    assert empty_pair(energies_tied, pattern) == (2, True)


def test_four_apart_pattern_is_ambiguous_and_refused():
    pattern = [0, 1, 2, 4, 5, 6, 3, 7]
    assert not pattern_ok(pattern)
    generator = random.Random(3)
    for _ in range(100):
        energies = [generator.randint(0, 1 << 18) for _ in range(8)]
        sums = [energies[(s + 3) % 8] + energies[(s + 7) % 8] for s in range(8)]
        for s in range(8):
            assert sums[s] == sums[(s + 4) % 8]
        rotation, tie = empty_pair(energies, pattern)
        assert tie
        assert rotation < 4


def test_pattern_ok():
    assert pattern_ok([0, 1, 2, 3, 4, 5, 6, 7])
    assert pattern_ok([7, 1, 2, 3, 4, 5, 6, 0])
    assert not pattern_ok([0, 1, 2, 3, 4, 5, 6, 6])
    assert not pattern_ok([0, 1, 2, 3, 4, 5, 6, 8])
    assert not pattern_ok([1, 2, 3, 5, 6, 7, 0, 4])
    assert not pattern_ok([1, 2, 3, 5, 6, 7, 4, 0])


# RECEIVE FFT

@pytest.mark.parametrize('case', CASES['fft8'], ids=lambda case: case['case'])
def test_fft8_hand_worked(case):
    assert fft8([tuple(z) for z in case['input']]) == [tuple(z) for z in case['output']]


def test_fft8_against_numpy():
    # Rounding in three stages plus the twiddle 5793 (exact 5792.62) stay within 3 LSB.
    generator = random.Random(4)
    worst = 0.0
    for _ in range(3000):
        x = [(generator.randint(-8192, 8191), generator.randint(-8192, 8191)) for _ in range(8)]
        expected = np.fft.fft([complex(*z) for z in x]) / 4
        result = fft8(x)
        for got, want in zip(result, expected):
            worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
    assert worst <= 3.0


def test_fft8_saturates_broadside_above_half_scale():
    x = [(16500, 0)] * 8
    assert fft8(x)[0] == (32767, 0)
    x = [(16383, 0)] * 8
    assert fft8(x)[0] == (32766, 0)


# VELOCITY PHASE

@pytest.mark.parametrize('offset, h, d, expected', CASES['velocity_phase'])
def test_velocity_phase_hand_worked(offset, h, d, expected):
    assert velocity_phase(offset, h, d) == expected


def test_velocity_phase_reads_offset_unsigned():
    # Read as signed, 0xC000 would give floor(128 * -16384 / 256) = -8192, or 57344.
    assert velocity_phase(0xC000, 3, 128) == 24576
    for offset in (0x8000, 0x9A50, 0xC000, 0xFFFF):
        for d in (1, 37, 128, 255):
            assert velocity_phase(offset, 3, d) == (d * offset // 256) % 65536
            assert velocity_phase(offset, 3, d) != (d * (offset - 65536) // 256) % 65536
