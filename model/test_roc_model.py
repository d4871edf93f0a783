# ============================================================================
# test_roc_model.py -- checks of the reference model
# ============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import roc_model as model


def test_crc_check_value():
    assert model.crc32_bzip2(b"123456789") == 0xFC891918
    bits = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    assert model.crc32_bits(bits) == 0xFC891918


def test_identity_tables_pass_raw():
    table = model.identity_dead_time_table()
    for raw in range(model.COUNT_MAX + 1):
        assert model.correct_pixel(raw, table, model.UNITY_GAIN) == raw


def test_unity_gain():
    for linear in (0, 1, 0x1234, 0x8000, 0xFFFD, 0xFFFE):
        assert model.apply_gain(linear, model.UNITY_GAIN) == linear


def test_masked_pixel_gets_flag():
    slot = model.gain_slot(model.UNITY_GAIN, masked=True)
    assert model.apply_gain(0x0000, slot) == model.FLAG
    assert model.apply_gain(0xFFFF, slot | 0x7FFF) == model.FLAG


def test_interpolation_saturates():
    entry = model.dead_time_entry(0xFFFF, 0xFFF0)
    assert model.interpolate(0x00F, entry) == 0xFFFF


def test_output_saturates_below_flag():
    assert model.apply_gain(0xFFFF, model.UNITY_GAIN) == 0xFFFE
    assert model.apply_gain(0x9000, 0x7FFF) == 0xFFFE


def test_round_half_up():
    assert model.apply_gain(1, 0x2000) == 1
    assert model.apply_gain(3, 0x2000) == 2


def test_layout():
    for chain in range(model.CHAINS):
        for n in range(model.PIXELS_PER_CHAIN):
            row, column = model.chain_pixel_position(chain, n)
            assert model.pixel_chain_position(row, column) == (chain, n)
    word, slot = model.pixel_word(5, 77)
    assert (word, slot) == (32 * 5 + 19, 1)
    assert model.word_bank_address(word) == (1, (1 << 5) | 19)


def test_stream_word_count():
    pixels = [[0] * model.COLUMNS for _ in range(model.ROWS)]
    assert len(model.link_words(1, pixels)) == model.STREAM_WORDS == 10925


def test_stream_round_trip():
    raw = model.random_frame(7)
    gains = model.unity_gain_table(masked=[(3, 4), (127, 127)])
    pixels = model.correct_frame(raw, model.identity_dead_time_table(), gains)
    words = model.link_words(0x00ABCD, pixels)
    frame_number, decoded = model.decode_link(words)
    assert frame_number == 0x00ABCD
    assert decoded == pixels
    assert decoded[3][4] == model.FLAG


def test_wrong_crc_rejected():
    words = model.link_words(1, model.ramp_frame())
    words[-1] ^= 0x000001
    with pytest.raises(model.LinkError):
        model.decode_link(words)


def test_packet_round_trip():
    packet = model.Packet(hop=3, op=model.OP_WRITE, address=0x08, data=0x1000ABCD)
    bits = model.encode_packet(packet)
    assert len(bits) == 53
    assert model.decode_packet(bits) == packet
    forwarded = model.node_step(packet)
    assert forwarded.hop == 2 and forwarded.status == model.STATUS_NOT_TAKEN


def test_node_answers():
    read_id = model.node_step(model.Packet(0, model.OP_READ, 0x00, 0),
                              lambda op, address, data: (model.STATUS_OK, 0x524F4302))
    assert (read_id.status, read_id.data) == (model.STATUS_OK, 0x524F4302)
    unmapped = model.node_step(model.Packet(0, model.OP_READ, 0x06, 0x55))
    assert (unmapped.status, unmapped.data) == (model.STATUS_ERROR, 0)
    read_only = model.node_step(model.Packet(0, model.OP_WRITE, 0x00, 1))
    assert read_only.status == model.STATUS_ERROR


def test_register_map_id():
    assert model.REGISTERS[0x00] == ("ID", "RO", 0x524F4302)


def test_error_mask_cases():
    mask_overflow = 1 << model.CONTROL_ERROR_MASK_SHIFT
    mask_marker = 2 << model.CONTROL_ERROR_MASK_SHIFT

    # unmasked and masked events
    flags = model.ErrorFlags()
    assert flags.step(overflow_lanes=1 << 7) == 1
    flags.reset()
    flags.step(control_write=mask_overflow)
    assert flags.step(overflow_lanes=1 << 7) == 0
    assert (flags.error, flags.overflow_lanes) == (model.ERROR_STAGE_OVERFLOW, 1 << 7)

    # mask cleared, then set again, while the bit is set
    assert flags.step(control_write=0) == 1
    assert flags.step(control_write=mask_overflow) == 0
    assert flags.error == model.ERROR_STAGE_OVERFLOW

    # W1C while masked
    assert flags.step(error_write=model.ERROR_STAGE_OVERFLOW) == 0
    assert (flags.error, flags.overflow_lanes) == (0, 0)

    # mask write and a new event in one step: the bit is set, tim_error follows the mask
    flags.reset()
    assert flags.step(marker_lost=True, control_write=mask_marker) == 0
    assert flags.error == model.ERROR_MARKER_LOST
    flags.reset()
    flags.step(control_write=mask_marker)
    assert flags.step(marker_lost=True, control_write=0) == 1

    # the two mask bits act apart
    flags.reset()
    flags.step(control_write=mask_marker)
    assert flags.step(marker_lost=True) == 0
    assert flags.step(overflow_lanes=1) == 1

    # initialization keeps CONTROL
    flags.reset()
    flags.step(control_write=mask_overflow | mask_marker | model.CONTROL_PIPE_HOLD)
    flags.step(overflow_lanes=3, marker_lost=True)
    assert flags.step(initialize=True) == 0
    assert (flags.error, flags.overflow_lanes) == (0, 0)
    assert flags.control == mask_overflow | mask_marker | model.CONTROL_PIPE_HOLD


def test_error_write_and_event_at_once():
    flags = model.ErrorFlags()
    flags.step(marker_lost=True)
    assert flags.step(marker_lost=True, error_write=model.ERROR_MARKER_LOST) == 1
    assert flags.error == model.ERROR_MARKER_LOST


def test_control_reads_back_its_fields():
    flags = model.ErrorFlags()
    flags.step(control_write=0xFFFFFFFF)
    assert flags.control == 0x3D
    assert flags.error_mask == 0x3
