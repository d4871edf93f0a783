#!/usr/bin/env python3
# ============================================================================
# roc_model.py -- reference model of correction, link and ring
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Frame geometry
# ----------------------------------------------------------------------------

ROWS = 128
COLUMNS = 128
CHAINS = 32
PIXELS_PER_CHAIN = 512
COUNT_BITS = 12
CHAIN_BITS = PIXELS_PER_CHAIN * COUNT_BITS

PIXEL_BITS = 16
HEADER_BITS = 24
CRC_BITS = 32
WORD_BITS = 24
STREAM_BITS = HEADER_BITS + ROWS * COLUMNS * PIXEL_BITS + CRC_BITS
STREAM_WORDS = STREAM_BITS // WORD_BITS

# ----------------------------------------------------------------------------
# Correction constants
# ----------------------------------------------------------------------------

COUNT_MAX = (1 << COUNT_BITS) - 1
LINEAR_MAX = 0xFFFF
OUTPUT_MAX = 0xFFFE
FLAG = 0xFFFF
UNITY_GAIN = 0x4000
GAIN_FRACTION_BITS = 14
MASK_BIT = 15
DEAD_TIME_ENTRIES = 256
GAIN_WORDS = ROWS * COLUMNS // 4


class LinkError(ValueError):
    pass


class PacketError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Dead-time interpolation and gain
# ----------------------------------------------------------------------------

def dead_time_entry(slope, base):
    return ((slope & 0xFFFF) << 16) | (base & 0xFFFF)


def interpolate(raw, entry):
    if not 0 <= raw <= COUNT_MAX:
        raise ValueError(f"raw count {raw} is not 12 bits")
    slope = entry >> 16
    base = entry & 0xFFFF
    linear = base + ((slope * (raw & 0xF)) >> 4)
    return min(linear, LINEAR_MAX)


def gain_slot(gain, masked=False):
    return (int(masked) << MASK_BIT) | (gain & 0x7FFF)


def apply_gain(linear, slot):
    if slot >> MASK_BIT & 1:
        return FLAG
    product = linear * (slot & 0x7FFF)
    rounded = (product + (1 << (GAIN_FRACTION_BITS - 1))) >> GAIN_FRACTION_BITS
    return min(rounded, OUTPUT_MAX)


def correct_pixel(raw, dead_time_table, slot):
    linear = interpolate(raw, dead_time_table[raw >> 4])
    return apply_gain(linear, slot)


def identity_dead_time_table():
    return [dead_time_entry(16, 16 * k) for k in range(DEAD_TIME_ENTRIES)]


# ----------------------------------------------------------------------------
# Pixel order and word layout
# ----------------------------------------------------------------------------

def chain_pixel_position(chain, n):
    return n // 4, 4 * chain + n % 4


def pixel_chain_position(row, column):
    return column // 4, 4 * row + column % 4


def pixel_word(row, column):
    return 32 * row + column // 4, column % 4


def word_bank_address(word):
    bank = (word >> 5) & 0x3
    address = ((word >> 7) << 5) | (word & 0x1F)
    return bank, address


def frame_macro(frame_number, row):
    return 4 * (frame_number & 1) + (row & 0x3)


def slot_value(word, slot):
    return (word >> (16 * slot)) & 0xFFFF


def pack_slots(slots):
    word = 0
    for slot, value in enumerate(slots):
        word |= (value & 0xFFFF) << (16 * slot)
    return word


def unity_gain_table(masked=()):
    table = [pack_slots([UNITY_GAIN] * 4) for _ in range(GAIN_WORDS)]
    for row, column in masked:
        word, slot = pixel_word(row, column)
        table[word] |= 1 << (16 * slot + MASK_BIT)
    return table


def gain_slot_of(table, row, column):
    word, slot = pixel_word(row, column)
    return slot_value(table[word], slot)


def correct_frame(raw, dead_time_table, gain_table):
    return [[correct_pixel(raw[r][c], dead_time_table, gain_slot_of(gain_table, r, c))
             for c in range(COLUMNS)] for r in range(ROWS)]


def frame_buffer_words(pixels):
    return [pack_slots(pixels[w // 32][4 * (w % 32):4 * (w % 32) + 4]) for w in range(GAIN_WORDS)]


def chain_bits(raw, chain):
    bits = []
    for n in range(PIXELS_PER_CHAIN):
        row, column = chain_pixel_position(chain, n)
        count = raw[row][column]
        bits.extend((count >> (COUNT_BITS - 1 - i)) & 1 for i in range(COUNT_BITS))
    return bits


# ----------------------------------------------------------------------------
# CRC-32/BZIP2
# ----------------------------------------------------------------------------

CRC_POLYNOMIAL = 0x04C11DB7


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLYNOMIAL) if crc & 0x80000000 else crc << 1
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def crc32_bzip2(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def crc32_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = ((crc >> 31) ^ bit) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc ^ 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Link word stream
# ----------------------------------------------------------------------------

# Header and pixels fill 32,771 bytes exactly, so the CRC is taken over
# bytes in transmit order and the stream is cut into 3-byte words.

def stream_payload(frame_number, pixels):
    payload = bytearray((frame_number & 0xFFFFFF).to_bytes(3, "big"))
    for row in pixels:
        for value in row:
            payload += (value & 0xFFFF).to_bytes(2, "big")
    return bytes(payload)


def link_words(frame_number, pixels):
    payload = stream_payload(frame_number, pixels)
    stream = payload + crc32_bzip2(payload).to_bytes(4, "big")
    return [int.from_bytes(stream[i:i + 3], "big") for i in range(0, len(stream), 3)]


def decode_link(words):
    if len(words) != STREAM_WORDS:
        raise LinkError(f"{len(words)} words, expected {STREAM_WORDS}")
    stream = b"".join((word & 0xFFFFFF).to_bytes(3, "big") for word in words)
    payload, received = stream[:-4], int.from_bytes(stream[-4:], "big")
    expected = crc32_bzip2(payload)
    if received != expected:
        raise LinkError(f"CRC 0x{received:08X}, expected 0x{expected:08X}")
    frame_number = int.from_bytes(payload[:3], "big")
    values = [int.from_bytes(payload[i:i + 2], "big") for i in range(3, len(payload), 2)]
    pixels = [values[r * COLUMNS:(r + 1) * COLUMNS] for r in range(ROWS)]
    return frame_number, pixels


# ----------------------------------------------------------------------------
# Ring packets
# ----------------------------------------------------------------------------

OP_NONE = 0
OP_READ = 1
OP_WRITE = 2
OP_RESERVED = 3

STATUS_NOT_TAKEN = 0
STATUS_OK = 1
STATUS_ERROR = 2

PACKET_FIELDS = (("hop", 8), ("op", 2), ("address", 8), ("data", 32), ("status", 2))
PACKET_BITS = 1 + sum(width for _, width in PACKET_FIELDS)

# Register map: address, name, access, reset value (None where not defined)
REGISTERS = {
    0x00: ("ID", "RO", 0x524F4302),
    0x01: ("CONTROL", "RW", 0),
    0x02: ("STATUS", "RO", None),
    0x03: ("ERROR", "W1C", 0),
    0x04: ("FRAME_COUNT", "RO", 0),
    0x05: ("OVERFLOW_LANES", "RO", 0),
    0x08: ("TABLE_ADDR", "RW", 0),
    0x09: ("TABLE_DATA_LO", "RW", 0),
    0x0A: ("TABLE_DATA_HI", "RW", 0),
    0x0B: ("TABLE_CMD", "WO", None),
    0x10: ("MBIST_CTRL", "RW", 0),
    0x11: ("MBIST_RESULT", "RO", 0),
    0xFF: ("RING_CTRL", "RW", 0),
}


@dataclass(frozen=True)
class Packet:
    hop: int
    op: int
    address: int
    data: int
    status: int = STATUS_NOT_TAKEN


def encode_packet(packet):
    bits = [1]
    for name, width in PACKET_FIELDS:
        value = getattr(packet, name)
        if not 0 <= value < (1 << width):
            raise PacketError(f"{name} {value} does not fit {width} bits")
        bits.extend((value >> (width - 1 - i)) & 1 for i in range(width))
    return bits


def decode_packet(bits):
    bits = list(bits)
    if len(bits) != PACKET_BITS:
        raise PacketError(f"{len(bits)} bits, expected {PACKET_BITS}")
    if bits[0] != 1:
        raise PacketError("no start bit")
    fields = {}
    position = 1
    for name, width in PACKET_FIELDS:
        value = 0
        for bit in bits[position:position + width]:
            value = (value << 1) | bit
        fields[name] = value
        position += width
    return Packet(**fields)


def access_status(op, address):
    register = REGISTERS.get(address)
    if op == OP_RESERVED or register is None:
        return STATUS_ERROR
    if op == OP_WRITE and register[1] == "RO":
        return STATUS_ERROR
    return STATUS_OK


def node_step(packet, access=None):
    if packet.op == OP_NONE or packet.status != STATUS_NOT_TAKEN or packet.hop != 0:
        hop = packet.hop - 1 if packet.hop else 0
        return Packet(hop, packet.op, packet.address, packet.data, packet.status)

    if access is None:
        status = access_status(packet.op, packet.address)
        read_data = 0
    else:
        status, read_data = access(packet.op, packet.address, packet.data)

    if packet.op == OP_READ:
        data = read_data if status == STATUS_OK else 0
    else:
        data = packet.data
    return Packet(0, packet.op, packet.address, data, status)


# ----------------------------------------------------------------------------
# Error flags and tim_error
# ----------------------------------------------------------------------------

CONTROL_PIPE_HOLD = 0x01
CONTROL_ERROR_MASK_SHIFT = 2
CONTROL_SWAP_DELAY_SHIFT = 4
CONTROL_WRITABLE = 0x3D

ERROR_STAGE_OVERFLOW = 0x1
ERROR_MARKER_LOST = 0x2


class ErrorFlags:
    """ERROR, OVERFLOW_LANES and the error mask of CONTROL, one step a cycle.

    Requests given to one step take effect together, so a new event in the
    step of a W1C keeps its bit set. tim_error is the value after the step,
    before the output register.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.error = 0
        self.overflow_lanes = 0

    @property
    def error_mask(self):
        return (self.control >> CONTROL_ERROR_MASK_SHIFT) & 0x3

    @property
    def tim_error(self):
        return int(bool(self.error & ~self.error_mask & 0x3))

    def step(self, overflow_lanes=0, marker_lost=False, control_write=None, error_write=None,
             initialize=False):
        error = self.error
        lanes = self.overflow_lanes
        if initialize:
            error = 0
            lanes = 0
        if error_write is not None:
            error &= ~error_write & 0x3
            if error_write & ERROR_STAGE_OVERFLOW:
                lanes = 0
        lanes |= overflow_lanes
        if lanes:
            error |= ERROR_STAGE_OVERFLOW
        if marker_lost:
            error |= ERROR_MARKER_LOST
        if control_write is not None:
            self.control = control_write & CONTROL_WRITABLE
        self.error = error
        self.overflow_lanes = lanes
        return self.tim_error


# ----------------------------------------------------------------------------
# Test patterns
# ----------------------------------------------------------------------------

def random_frame(seed):
    generator = random.Random(seed)
    return [[generator.randrange(COUNT_MAX + 1) for _ in range(COLUMNS)] for _ in range(ROWS)]


def ramp_frame():
    return [[(COLUMNS * r + c) & COUNT_MAX for c in range(COLUMNS)] for r in range(ROWS)]


def correction_cases():
    identity = identity_dead_time_table()
    steep = dead_time_entry(0xFFFF, 0xFFF0)
    cases = [
        (0x000, identity[0x00], UNITY_GAIN),
        (0xFFF, identity[0xFF], UNITY_GAIN),
        (0x123, identity[0x12], UNITY_GAIN),
        (0x123, identity[0x12], gain_slot(UNITY_GAIN, masked=True)),
        (0x7FF, dead_time_entry(0x0123, 0x8000), 0x2001),
        (0x00F, steep, UNITY_GAIN),
        (0x00F, steep, 0x7FFF),
        (0x800, dead_time_entry(0, 0x9000), 0x7FFF),
        (0x801, dead_time_entry(0x0000, 0x0001), 0x2000),
        (0x803, dead_time_entry(0x0000, 0x0003), 0x2000),
        (0x801, dead_time_entry(0x0000, 0x0001), 0x1FFF),
        (0xABC, dead_time_entry(0x1234, 0x5678), 0x3FFF),
        (0x555, dead_time_entry(0x0010, 0x0550), 0x0000),
    ]
    generator = random.Random(2)
    for _ in range(20):
        cases.append((generator.randrange(4096), generator.randrange(1 << 32), generator.randrange(1 << 16)))
    result = []
    for raw, entry, slot in cases:
        output = apply_gain(interpolate(raw, entry), slot)
        result.append((raw, entry, slot, output))
    return result


def write_cases(path):
    with open(path, "w") as handle:
        handle.write("// generated by model/roc_model.py --cases; {raw[15:0], slope, base, gain slot, out}\n")
        for raw, entry, slot, output in correction_cases():
            handle.write(f"{raw:04X}{entry:08X}{slot:04X}{output:04X}\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Staurolite-ROC reference model")
    parser.add_argument("--frame", type=int, default=1, help="frame number of the example stream")
    parser.add_argument("--seed", type=int, help="random raw counts instead of the ramp")
    parser.add_argument("--cases", metavar="PATH", help="write correction vectors to PATH")
    arguments = parser.parse_args(argv)

    if arguments.cases:
        write_cases(arguments.cases)

    raw = ramp_frame() if arguments.seed is None else random_frame(arguments.seed)
    pixels = correct_frame(raw, identity_dead_time_table(), unity_gain_table())
    words = link_words(arguments.frame, pixels)
    decode_link(words)

    print(f"crc32/bzip2 check value   0x{crc32_bzip2(b'123456789'):08X}")
    print(f"link words per frame      {len(words)}")
    print(f"frame number              {arguments.frame}")
    print(f"first words               {' '.join(f'{w:06X}' for w in words[:4])}")
    print(f"last words                {' '.join(f'{w:06X}' for w in words[-3:])}")
    print(f"frame crc                 0x{(words[-2] & 0xFF) << 24 | words[-1]:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
