import pytest

from model.ddm_model import (
    NODE_ID, Block, pack_beat, pack_candidate, pack_frame, process_candidate,
    unpack_frame,
)

ZERO_BEAT = [(0, 0)] * 8


def tile_beats(tile):
    """Beats whose samples name their tile, beat and receiver."""
    return [[((beat + 37 * r) % 16384 - 8192, (tile * 101 + 7 * r) % 16384 - 8192)
             for r in range(8)] for beat in range(2048)]


def send_tile(block, tile, beats=None, count=2048, last_at=2047):
    beats = beats or tile_beats(tile)
    statuses = []
    for beat in range(count):
        statuses.append(block.cube_beat(beats[beat], tile, beat == last_at))
    return statuses


def enabled_block(newest=None):
    """Block after reset, enabled, with the discard after reset ended by one beat."""
    block = Block()
    block.write_register(0x01, 1)
    assert block.commit() == 'applied'
    if newest is not None:
        assert block.cube_beat(ZERO_BEAT, newest, True) == 'discard'
    return block


def write(block, address, data):
    frame = pack_frame(False, NODE_ID, address, data)
    assert block.ring_frame(frame) == frame


def read(block, address):
    frame = block.ring_frame(pack_frame(True, NODE_ID, address, 0x5555))
    fields = unpack_frame(frame)
    assert fields['read'] and fields['node'] == NODE_ID and fields['address'] == address
    return fields['data']


def expected_packet(block, beats, bin, range_bin, tile, tag):
    words = [beats[256 * range_bin + 32 * b + bin] for b in range(8)]
    config = block.config
    return process_candidate(words, config['pattern'], config['tx_offset'],
                             config['beam_step'], bin, range_bin, tile, tag)


# TILES AND HALVES

def test_first_tile_after_reset_is_discarded():
    block = enabled_block()
    statuses = send_tile(block, 4)
    assert set(statuses) == {'discard'}
    assert block.half_states() == [('free', None), ('free', None)]
    assert block.newest == 4
    assert block.status()['FRAME_ERRORS'] == 0


def test_halves_fill_in_order_and_hold():
    block = enabled_block(newest=0)
    assert send_tile(block, 1)[-1] == 'full'
    assert block.half_states() == [('full', 1), ('free', None)]
    assert send_tile(block, 2)[-1] == 'full'
    assert block.half_states() == [('full', 1), ('full', 2)]
    assert block.cube_beat(ZERO_BEAT, 3, False) == 'hold'
    assert block.newest == 2

    assert block.candidate(pack_candidate(0, 0, 1, release=True)) == []
    assert block.half_states() == [('free', None), ('full', 2)]
    assert send_tile(block, 3)[0] == 'write'
    assert block.half_states() == [('full', 3), ('full', 2)]


def test_release_last_and_lost_tile_sequence():
    block = enabled_block(newest=63)
    beats = tile_beats(0)
    send_tile(block, 0, beats)

    first = block.candidate(pack_candidate(3, 2, 0, tag=11))
    assert first[0] == block.results[0]
    assert first[0]['beats'] == expected_packet(block, beats, 3, 2, 0, 11)['beats']
    last = block.candidate(pack_candidate(31, 7, 0, tag=12, last=True))
    assert last[0]['beats'] == expected_packet(block, beats, 31, 7, 0, 12)['beats']
    assert block.half_states() == [('free', None), ('free', None)]

    assert block.candidate(pack_candidate(0, 0, 0)) == 'drop'
    assert block.candidate(pack_candidate(0, 0, 0, release=True)) == 'drop'
    assert block.status()['DROPPED'] == 2
    assert block.status()['RESULTS'] == 2

    send_tile(block, 1)
    send_tile(block, 2)
    assert block.candidate(pack_candidate(0, 0, 1, release=True, last=True)) == []
    assert block.half_states() == [('free', None), ('full', 2)]
    send_tile(block, 3, count=1000)
    assert block.half_states() == [('filling', 3), ('full', 2)]

    # A core reset loses tiles 2 and 3, and the rest of tile 3 is discarded.
    block.core_reset()
    assert block.status()['DROPPED'] == 0
    block.commit()
    assert block.candidate(pack_candidate(0, 0, 2)) == 'wait'
    assert block.candidate(pack_candidate(1, 0, 4)) == 'wait'
    assert block.cube_beat(ZERO_BEAT, 3, False) == 'discard'
    assert block.history[-1] == (pack_candidate(0, 0, 2), 'drop')
    assert block.queue == [pack_candidate(1, 0, 4)]
    assert block.cube_beat(ZERO_BEAT, 3, True) == 'discard'
    beats = tile_beats(4)
    send_tile(block, 4, beats)
    word, outcome = block.history[-1]
    assert word == pack_candidate(1, 0, 4)
    assert outcome[0]['beats'] == expected_packet(block, beats, 1, 0, 4, 0)['beats']
    assert block.status() == {'COMMITS': 1, 'RESULTS': 1, 'DROPPED': 1, 'FRAME_ERRORS': 0,
                              'FLAGS': 2}


def test_candidate_before_first_beat_waits():
    block = enabled_block(newest=9)
    word = pack_candidate(5, 1, 10, tag=3)
    assert block.candidate(word) == 'wait'
    assert block.candidate(pack_candidate(6, 1, 10, tag=4)) == 'wait'
    beats = tile_beats(10)
    send_tile(block, 10, beats, count=2047)
    assert block.results == []
    assert block.half_states()[0] == ('filling', 10)
    assert block.cube_beat(beats[2047], 10, True) == 'full'
    assert [packet['tag'] for packet in block.results] == [3, 4]
    assert block.results[0]['beats'] == expected_packet(block, beats, 5, 1, 10, 3)['beats']
    assert block.queue == []


def test_candidate_for_older_tile_is_dropped():
    block = enabled_block(newest=4)
    send_tile(block, 5, count=10)
    assert block.candidate(pack_candidate(0, 0, 4)) == 'drop'
    assert block.candidate(pack_candidate(0, 0, 3)) == 'drop'
    assert block.candidate(pack_candidate(0, 0, 5)) == 'wait'


@pytest.mark.parametrize('newest, tile, outcome', [
    (63, 0, 'wait'),
    (63, 30, 'wait'),
    (63, 31, 'drop'),
    (63, 62, 'drop'),
    (63, 63, 'drop'),
    (40, 7, 'wait'),
    (40, 8, 'drop'),
    (0, 63, 'drop'),
    (0, 31, 'wait'),
])
def test_tile_numbers_wrap_modulo_64(newest, tile, outcome):
    block = enabled_block(newest=newest)
    assert block.candidate(pack_candidate(0, 0, tile)) == outcome


def test_tile_wrap_across_63_and_0():
    block = enabled_block(newest=62)
    send_tile(block, 63)
    assert block.candidate(pack_candidate(0, 0, 0, tag=1)) == 'wait'
    send_tile(block, 0, count=2047)
    assert block.results == []
    block.cube_beat(ZERO_BEAT, 0, True)
    assert [packet['tag'] for packet in block.results] == [1]
    assert block.half_states() == [('full', 63), ('full', 0)]
    assert len(block.candidate(pack_candidate(0, 0, 63, tag=2, last=True))) == 1
    assert block.candidate(pack_candidate(0, 0, 0, tag=3, release=True)) == []
    assert block.half_states() == [('free', None), ('free', None)]
    assert block.candidate(pack_candidate(0, 0, 63)) == 'drop'
    assert block.candidate(pack_candidate(0, 0, 1)) == 'wait'


def test_candidates_wait_until_enabled():
    block = Block()
    block.cube_beat(ZERO_BEAT, 0, True)
    send_tile(block, 1)
    assert block.candidate(pack_candidate(0, 0, 1)) == 'wait'
    assert block.candidate(pack_candidate(0, 0, 0)) == 'wait'
    write(block, 0x01, 0x0003)
    assert block.commit() == 'applied'
    assert [outcome if isinstance(outcome, str) else len(outcome)
            for _, outcome in block.history] == [1, 'drop']


def test_core_reset_flushes_waiting_candidates():
    block = enabled_block(newest=0)
    words = [pack_candidate(0, 0, 1), pack_candidate(1, 0, 1)]
    for word in words:
        assert block.candidate(word) == 'wait'
    assert block.core_reset() == words
    assert block.queue == []


def test_cube_beat_accepts_packed_word():
    block = enabled_block(newest=0)
    beats = tile_beats(1)
    for beat in range(2048):
        block.cube_beat(pack_beat(beats[beat]), 1, beat == 2047)
    packet = block.candidate(pack_candidate(2, 3, 1))[0]
    assert packet['beats'] == expected_packet(block, beats, 2, 3, 1, 0)['beats']


# FRAMING

def test_early_tlast_drops_tile():
    block = enabled_block(newest=0)
    statuses = send_tile(block, 1, count=100, last_at=99)
    assert statuses[-1] == 'error'
    assert block.status()['FRAME_ERRORS'] == 1
    assert block.half_states() == [('free', None), ('free', None)]
    assert block.candidate(pack_candidate(0, 0, 1)) == 'drop'
    assert send_tile(block, 2)[0] == 'write'
    assert block.half_states()[0] == ('full', 2)


def test_tlast_on_first_beat_is_early():
    block = enabled_block(newest=0)
    assert block.cube_beat(ZERO_BEAT, 1, True) == 'error'
    assert block.status()['FRAME_ERRORS'] == 1
    assert block.cube_beat(ZERO_BEAT, 2, False) == 'write'


def test_missing_tlast_discards_through_next_tlast():
    block = enabled_block(newest=0)
    assert block.candidate(pack_candidate(0, 0, 1)) == 'wait'
    statuses = send_tile(block, 1, last_at=None)
    assert statuses[-1] == 'error'
    assert block.history == [(pack_candidate(0, 0, 1), 'drop')]
    assert block.status()['FRAME_ERRORS'] == 1
    assert block.half_states() == [('free', None), ('free', None)]
    statuses = send_tile(block, 2, count=50, last_at=49)
    assert set(statuses) == {'discard'}
    assert block.newest == 2
    assert send_tile(block, 3)[-1] == 'full'
    assert block.status()['FRAME_ERRORS'] == 1


def test_waiting_candidate_dropped_with_its_tile():
    block = enabled_block(newest=0)
    send_tile(block, 1, count=10)
    assert block.candidate(pack_candidate(0, 0, 1)) == 'wait'
    assert block.candidate(pack_candidate(0, 0, 2)) == 'wait'
    assert block.cube_beat(ZERO_BEAT, 1, True) == 'error'
    assert block.history == [(pack_candidate(0, 0, 1), 'drop')]
    assert block.queue == [pack_candidate(0, 0, 2)]


# REGISTERS AND COMMIT

def test_register_reset_values():
    block = Block()
    assert read(block, 0x00) == 0xDD02
    assert read(block, 0x01) == 0
    assert read(block, 0x02) == 0x4688
    assert read(block, 0x03) == 0x01F5
    for address in [0x10 + m for m in range(6)] + [0x20 + m for m in range(6)]:
        assert read(block, address) == 0
    for address in range(0x30, 0x35):
        assert read(block, address) == 0
    assert read(block, 0x16) == 0
    assert read(block, 0xFF) == 0
    assert Block(engines=3).read_register(0x00) == 0xDD03


def test_ring_passes_other_nodes_and_ignores_read_only():
    block = Block()
    frame = pack_frame(False, 0x11, 0x10, 0x1234)
    assert block.ring_frame(frame) == frame
    frame = pack_frame(True, 0x11, 0x10, 0x1234)
    assert block.ring_frame(frame) == frame
    assert read(block, 0x10) == 0
    write(block, 0x00, 0x1111)
    write(block, 0x30, 0x1111)
    assert read(block, 0x00) == 0xDD02
    assert read(block, 0x30) == 0
    write(block, 0x15, 0xFFFF)
    write(block, 0x25, 0x8001)
    assert read(block, 0x15) == 0xFFFF
    assert read(block, 0x25) == 0x8001
    assert block.config['tx_offset'][5] == 0


def test_commit_applies_shadow():
    block = Block()
    write(block, 0x02, (0 << 0) | (2 << 3) | (4 << 6) | (6 << 9) | (1 << 12))
    write(block, 0x03, 3 | (5 << 3) | (7 << 6))
    write(block, 0x12, 0xC000)
    write(block, 0x21, 0x0123)
    write(block, 0x01, 0x0003)
    assert read(block, 0x34) == 4
    assert block.commit() == 'applied'
    assert block.config == {'enable': 1, 'pattern': [0, 2, 4, 6, 1, 3, 5, 7],
                            'tx_offset': [0, 0, 0xC000, 0, 0, 0],
                            'beam_step': [0, 0x0123, 0, 0, 0, 0]}
    assert read(block, 0x30) == 1
    assert read(block, 0x34) == 2


def test_four_apart_pattern_is_refused():
    block = enabled_block()
    good = dict(block.config, pattern=list(block.config['pattern']))
    write(block, 0x02, 0 | (1 << 3) | (2 << 6) | (4 << 9) | (5 << 12))
    write(block, 0x03, 6 | (3 << 3) | (7 << 6))
    write(block, 0x12, 0x4000)
    write(block, 0x01, 0x0003)
    assert block.commit() == 'refused'
    assert block.config == good
    assert read(block, 0x34) & 1 == 1
    assert read(block, 0x30) == 1

    write(block, 0x03, 6 | (3 << 3) | (3 << 6))
    write(block, 0x01, 0x0003)
    assert block.commit() == 'refused'

    write(block, 0x03, 6 | (3 << 3) | (7 << 6))
    write(block, 0x02, 0 | (1 << 3) | (2 << 6) | (4 << 9) | (5 << 12))
    write(block, 0x03, 6 | (7 << 3) | (3 << 6))
    assert read(block, 0x03) == 6 | (7 << 3) | (3 << 6)
    write(block, 0x01, 0x0003)
    assert block.commit() == 'refused'

    write(block, 0x03, 7 | (3 << 3) | (6 << 6))
    write(block, 0x01, 0x0003)
    assert block.commit() == 'applied'
    assert read(block, 0x34) & 1 == 0
    assert read(block, 0x30) == 2
    assert block.config['tx_offset'][2] == 0x4000


def test_commit_written_while_busy_runs_twice():
    block = Block()
    write(block, 0x10, 1)
    write(block, 0x01, 0x0003)
    assert read(block, 0x01) == 1
    write(block, 0x10, 2)
    write(block, 0x01, 0x0003)
    assert read(block, 0x01) == 3
    assert block.commit() == 'applied'
    assert block.config['tx_offset'][0] == 1
    assert read(block, 0x01) == 1
    assert read(block, 0x34) & 4
    assert block.commit() == 'applied'
    assert block.config['tx_offset'][0] == 2
    assert read(block, 0x30) == 2
    assert read(block, 0x34) == 2


def test_ring_reset_abandons_commit():
    block = enabled_block()
    write(block, 0x10, 0x7777)
    write(block, 0x01, 0x0002)
    block.ring_reset()
    assert read(block, 0x34) == 2
    assert read(block, 0x10) == 0
    assert read(block, 0x02) == 0x4688
    assert block.config['enable'] == 1
    assert block.config['tx_offset'][0] == 0


def test_core_reset_drops_staged_commit():
    block = enabled_block()
    write(block, 0x10, 0x7777)
    write(block, 0x01, 0x0003)
    write(block, 0x01, 0x0003)
    block.core_reset()
    assert block.config['enable'] == 0
    assert read(block, 0x30) == 0
    assert read(block, 0x34) == 4
    assert read(block, 0x01) == 1
    assert block.commit() == 'applied'
    assert block.config['tx_offset'][0] == 0x7777
    assert read(block, 0x30) == 1
