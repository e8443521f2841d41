import cmath
import math
import random

import pytest

from model.ddm_model import (
    hypothesis_search, pack_beat, pack_candidate, pack_frame, pack_result,
    process_candidate, unpack_beat, unpack_candidate, unpack_frame, unpack_result,
)

RESET_PATTERN = [0, 1, 2, 3, 4, 5, 6, 7]
RAMP_OFFSETS = [8192 * m for m in range(6)]


def target_bank_words(fold, d, tx_offset, amplitude, beam=0, tx_angle=0.0,
                      pattern=RESET_PATTERN):
    """Bank words of one point target; empty bands stay at zero.

    Channel (m, r) is A exp(j(v_m + r angle_rx + m angle_tx)), v_m being the velocity
    phase of the true fold at in-band bin d with no rounding. An on-grid target at
    beam b has angle_rx = 2 pi b / 8, and the filled virtual array gives
    angle_tx = 8 angle_rx, a whole turn, so tx_angle adds only what beam steps take out.
    """
    rotation = d // 32
    words = [[(0, 0)] * 8 for _ in range(8)]
    channels = []
    for m in range(6):
        turns = (fold * tx_offset[m] + d * tx_offset[m] / 256) / 65536
        lane = []
        for r in range(8):
            angle = 2 * math.pi * (turns + beam * r / 8) + m * tx_angle
            value = amplitude * cmath.exp(1j * angle)
            lane.append((round(value.real), round(value.imag)))
            channels.append(cmath.exp(1j * (2 * math.pi * beam * r / 8 + m * tx_angle)))
        words[(rotation + pattern[m]) % 8] = lane
    return words, channels


def residual_degrees(channel, expected):
    return abs(math.degrees(cmath.phase(complex(*channel) / expected)))


def check_target(result, fold, d, beam, expected, amplitude):
    assert result['hypothesis'] == fold + 3
    assert result['doppler'] == 256 * fold + d
    assert result['d'] == d
    assert result['rotation'] == d // 32
    assert not result['rotation_tie']
    assert not result['hypothesis_tie']
    assert result['beam'] == beam
    for channel, want in zip(result['channels'], expected):
        assert residual_degrees(channel, want) < 2.0
        assert abs(abs(complex(*channel)) - amplitude) < 0.01 * amplitude


# PHYSICAL TARGETS

@pytest.mark.parametrize('d', [0, 37, 160, 255])
@pytest.mark.parametrize('fold', [-3, -2, -1, 0, 1, 2])
def test_target_fold_is_resolved(fold, d):
    amplitude = 8000
    for beam in (0, 3):
        words, expected = target_bank_words(fold, d, RAMP_OFFSETS, amplitude, beam)
        result = process_candidate(words, RESET_PATTERN, RAMP_OFFSETS, [0] * 6,
                                   d % 32, 5, 17, 0xBEEF)
        check_target(result, fold, d, beam, expected, amplitude)
        assert result['range'] == 5 and result['tile'] == 17 and result['tag'] == 0xBEEF


@pytest.mark.parametrize('d', [37, 128, 200])
@pytest.mark.parametrize('fold', [-3, 0, 2])
def test_target_with_offsets_above_half_turn(fold, d):
    # Offsets of 0x8000 and above must be read unsigned, or the compensation of those
    # transmitters is off by d/256 of a turn.
    offsets = [(0x8000 + 0x2000 * m) & 0xFFFF for m in range(6)]
    amplitude = 6000
    words, expected = target_bank_words(fold, d, offsets, amplitude)
    result = process_candidate(words, RESET_PATTERN, offsets, [0] * 6, d % 32, 0, 0, 0)
    check_target(result, fold, d, 0, expected, amplitude)


def test_target_with_beam_steps():
    # A transmitter phase ramp of -b step per transmitter is taken out by beam b.
    step = 0x0900
    beam = 5
    tx_angle = -2 * math.pi * beam * step / 65536
    steps = [step * m for m in range(6)]
    fold = -1
    d = 90
    amplitude = 5000
    words, expected = target_bank_words(fold, d, RAMP_OFFSETS, amplitude, beam, tx_angle)
    result = process_candidate(words, RESET_PATTERN, RAMP_OFFSETS, steps, d % 32, 1, 2, 3)
    check_target(result, fold, d, beam, expected, amplitude)


def test_target_with_rotated_pattern():
    pattern = [3, 5, 0, 1, 6, 7, 2, 4]
    fold = 1
    d = 222
    amplitude = 7000
    words, expected = target_bank_words(fold, d, RAMP_OFFSETS, amplitude, 2, pattern=pattern)
    result = process_candidate(words, pattern, RAMP_OFFSETS, [0] * 6, d % 32, 7, 63, 1)
    check_target(result, fold, d, 2, expected, amplitude)


# HYPOTHESIS SEARCH

def test_hypothesis_tie_goes_to_lowest():
    spectra = [[(0, 0)] * 8 for _ in range(6)]
    result = hypothesis_search(spectra, 0, RAMP_OFFSETS, [0] * 6)
    assert result['hyp'] == 0
    assert result['beam'] == 0
    assert result['peak'] == 0
    assert result['hyp_tie']
    assert result['hyp_peaks'] == [0] * 6


def test_hypothesis_peaks_in_range():
    generator = random.Random(5)
    for _ in range(5):
        spectra = [[(generator.choice([-32768, 32767]), generator.choice([-32768, 32767]))
                    for _ in range(8)] for _ in range(6)]
        offsets = [generator.randint(0, 65535) for _ in range(6)]
        steps = [generator.randint(0, 65535) for _ in range(6)]
        result = hypothesis_search(spectra, generator.randint(0, 255), offsets, steps)
        assert all(0 <= peak < 1 << 20 for peak in result['hyp_peaks'])
        assert result['peak'] == max(result['hyp_peaks'])


def test_rotation_tie_flag():
    words = [[(100, 0)] * 8 for _ in range(8)]
    result = process_candidate(words, RESET_PATTERN, RAMP_OFFSETS, [0] * 6, 4, 0, 0, 0)
    assert result['rotation'] == 0
    assert result['rotation_tie']
    assert result['d'] == 4


def test_lanes_follow_rotation():
    generator = random.Random(6)
    pattern = [2, 7, 4, 0, 3, 1, 5, 6]
    words = [[(generator.randint(-4000, 4000), generator.randint(-4000, 4000))
              for _ in range(8)] for _ in range(8)]
    words[(3 + 5) % 8] = [(0, 0)] * 8
    words[(3 + 6) % 8] = [(0, 0)] * 8
    result = process_candidate(words, pattern, [0] * 6, [0] * 6, 9, 0, 0, 0)
    assert result['rotation'] == 3
    assert result['d'] == 3 * 32 + 9
    # Zero offsets give every hypothesis a velocity phase of 0, so the channels pass through.
    for m in range(6):
        lane = words[(3 + pattern[m]) % 8]
        for r in range(8):
            i, q = result['channels'][8 * m + r]
            assert abs(i - lane[r][0]) <= 1 and abs(q - lane[r][1]) <= 1


# TRANSFER FORMATS

def test_cube_beat_packing():
    samples = [(r - 4, -32768 + r) for r in range(8)]
    word = pack_beat(samples)
    assert word >> 256 == 0
    assert word & 0xFFFF == (-4) & 0xFFFF
    assert (word >> 16) & 0xFFFF == 0x8000
    assert (word >> (32 * 7)) & 0xFFFF == 3
    assert unpack_beat(word) == samples


def test_candidate_word_packing():
    word = pack_candidate(31, 5, 42, 0xCAFE, last=True)
    assert word == (0xCAFE << 16) | (42 << 10) | (1 << 8) | (5 << 5) | 31
    fields = unpack_candidate(word)
    assert fields == {'bin': 31, 'range': 5, 'last': True, 'release': False,
                      'tile': 42, 'tag': 0xCAFE}
    assert unpack_candidate(pack_candidate(0, 0, 1, release=True, last=True))['release']


def test_ring_frame_packing():
    frame = pack_frame(True, 0x10, 0x34, 0xABCD)
    assert frame == 0x9034ABCD
    assert unpack_frame(frame) == {'read': True, 'node': 0x10, 'address': 0x34,
                                   'data': 0xABCD}


def test_result_header_layout():
    header = {'doppler': -768, 'range': 6, 'tile': 63, 'tag': 0x1234, 'hypothesis': 0,
              'beam': 7, 'rotation': 5, 'd': 0xA0, 'peak': 0xFFFFF, 'rotation_tie': True,
              'hypothesis_tie': False, 'hyp_peaks': [1, 2, 3, 4, 5, 0xFFFFF]}
    channels = [(c, -c) for c in range(48)]
    beats = pack_result(header, channels)
    word = beats[0]
    assert word & 0xFFFF == 0xFD00
    assert (word >> 16) & 7 == 6
    assert (word >> 24) & 0x3F == 63
    assert (word >> 32) & 0xFFFF == 0x1234
    assert (word >> 52) & 7 == 7
    assert (word >> 56) & 7 == 5
    assert (word >> 64) & 0xFF == 0xA0
    assert (word >> 96) & 0xFFFFF == 0xFFFFF
    assert (word >> 128) & 3 == 1
    assert (word >> (160 + 32 * 5)) & 0xFFFFF == 0xFFFFF
    assert word >> (160 + 32 * 5 + 20) == 0
    assert (beats[2] >> (32 * 4)) & 0xFFFF == 20
    assert (beats[3] >> (32 * 15 + 16)) & 0xFFFF == (-47) & 0xFFFF
    unpacked = unpack_result(beats)
    for name, value in header.items():
        assert unpacked[name] == value
    assert unpacked['channels'] == channels


def test_result_beats_of_candidate():
    words, _ = target_bank_words(2, 255, RAMP_OFFSETS, 4000, 1)
    result = process_candidate(words, RESET_PATTERN, RAMP_OFFSETS, [0] * 6, 31, 3, 9, 77)
    assert len(result['beats']) == 4
    assert all(beat >> 512 == 0 for beat in result['beats'])
    unpacked = unpack_result(result['beats'])
    assert unpacked['doppler'] == 767
    assert unpacked['channels'] == result['channels']
    assert unpacked['hyp_peaks'] == result['hyp_peaks']
