#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# comb_model.py : reference model of the soft combiner
# ----------------------------------------------------------------------------
"""Reference model of the combiner's arithmetic, link format and registers.

Run with --generate FOLDER to write the golden vectors that the testbench's
arith run drives through the design.
"""

import argparse
import dataclasses
import os
import random
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
W = 16
LANES = 4
PARTITIONS = 4
CARRIERS = 8
ENTRIES = 16
SYNC = 0xB5E
NC = 1600
CRC_POLY = 0x07
CRC_INIT = 0xFF
TIME_BITS = 14
KEY_BITS = 16

ID_VALUE = 0x434F4D42

GENERATOR = "model/comb_model.py --generate tests/cases"


def mask(bits):
    return (1 << bits) - 1


def signed(value, bits):
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Header check
# ----------------------------------------------------------------------------
def crc8_bits(bits, init=CRC_INIT):
    """CRC-8 with polynomial 0x07 over a list of bits, first bit first, no reflection."""
    crc = init
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc8_bytes(data, init=CRC_INIT):
    """The same CRC a byte at a time, from a table."""
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    crc = init
    for byte in data:
        crc = table[crc ^ byte]
    return crc


def header_vector(h0, h1):
    """The 256-bit vector that the check covers, as an integer."""
    words = [h0[0], h0[1], h0[2], h0[3], h1[0], h1[1], h1[2], h1[3] & ~0xFF]
    vector = 0
    for index, word in enumerate(words):
        vector |= (word & 0xFFFFFFFF) << (32 * index)
    return vector


def header_check(h0, h1):
    vector = header_vector(h0, h1)
    return crc8_bits([(vector >> bit) & 1 for bit in range(255, -1, -1)])


# ----------------------------------------------------------------------------
# Link format
# ----------------------------------------------------------------------------
QM_OF_CODE = {0: 2, 1: 4, 2: 6, 3: 8}


@dataclasses.dataclass
class Header:
    seq: int
    c_init: int
    offset: int
    slot: int
    cb_index: int
    length: int
    carrier: int
    layers: int
    qm_code: int
    perm: int
    weight: int

    @property
    def qm(self):
        return QM_OF_CODE[self.qm_code]

    @property
    def tag(self):
        return (self.carrier << 16) | (self.slot << 8) | self.cb_index

    @property
    def key(self):
        return (self.slot << 8) | self.cb_index

    def layer_of(self, position):
        return (self.perm >> (2 * position)) & 3


def identity_perm(layers):
    return sum(position << (2 * position) for position in range(layers))


def encode_header(header):
    """Return the two header columns, each a list of four lane words."""
    word0 = (SYNC << 20) | ((header.seq & 0xF) << 16)
    h0 = [word0 | (header.c_init & 0xFFFF),
          word0 | ((header.c_init >> 16) & 0x7FFF),
          word0 | (header.offset & 0xFFFF),
          word0 | ((header.offset >> 16) & 0x1F)]
    h1 = [(header.slot << 24) | (header.cb_index << 16) | (((header.length - 1) & 0xFF) << 8) | ((header.carrier & 7) << 5),
          ((header.layers - 1) << 30) | (header.qm_code << 28) | ((header.perm & 0xFF) << 20) | ((header.weight & 0xFF) << 12),
          0,
          0]
    h1[3] = header_check(h0, h1)
    return h0, h1


def decode_header(h0, h1):
    """Return (Header, None) for a good header, or (None, reason) for a bad one."""
    if any(word >> 20 != SYNC for word in h0):
        return None, "sync"
    seqs = {(word >> 16) & 0xF for word in h0}
    if len(seqs) != 1:
        return None, "seq"
    if (h0[1] >> 15) & 1 or (h0[3] >> 5) & 0x7FF or h1[0] & 0x1F or h1[1] & 0xFFF or h1[2] or h1[3] >> 8:
        return None, "reserved"
    if header_check(h0, h1) != h1[3] & 0xFF:
        return None, "check"
    layers = (h1[1] >> 30) + 1
    perm = (h1[1] >> 20) & 0xFF
    entries = [(perm >> (2 * position)) & 3 for position in range(4)]
    if sorted(entries[:layers]) != list(range(layers)) or any(entries[layers:]):
        return None, "perm"
    header = Header(seq=seqs.pop(), c_init=(h0[0] & 0xFFFF) | ((h0[1] & 0x7FFF) << 16),
                    offset=(h0[2] & 0xFFFF) | ((h0[3] & 0x1F) << 16), slot=h1[0] >> 24, cb_index=(h1[0] >> 16) & 0xFF,
                    length=((h1[0] >> 8) & 0xFF) + 1, carrier=(h1[0] >> 5) & 7, layers=layers,
                    qm_code=(h1[1] >> 28) & 3, perm=perm, weight=(h1[1] >> 12) & 0xFF)
    return header, None


def data_columns(llrs):
    """Link columns of a codeblock's data: value v of a column is lane v/4, byte v%4."""
    columns = []
    for start in range(0, len(llrs), W):
        column = [0] * LANES
        for value in range(W):
            column[value // 4] |= (llrs[start + value] & 0xFF) << (8 * (value % 4))
        columns.append(column)
    return columns


def link_columns(header, llrs):
    h0, h1 = encode_header(header)
    return [h0, h1] + data_columns(llrs)


# ----------------------------------------------------------------------------
# Gold sequence
# ----------------------------------------------------------------------------
# A state holds x(n) .. x(n+30) in bits 0 .. 30.
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)
X1_START = 1


def lfsr_step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << 30)


def gold_stepped(c_init, start, count):
    """c(start) .. c(start+count-1) by stepping both registers one bit at a time."""
    x1, x2 = X1_START, c_init & mask(31)
    for _ in range(NC + start):
        x1 = lfsr_step(x1, X1_TAPS)
        x2 = lfsr_step(x2, X2_TAPS)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = lfsr_step(x1, X1_TAPS)
        x2 = lfsr_step(x2, X2_TAPS)
    return bits


def gold_literal(c_init, count):
    """c(0) .. c(count-1) written out as the recurrences of TS 38.211 section 5.2.1."""
    total = NC + count + 31
    x1 = [1] + [0] * 30 + [0] * total
    x2 = [(c_init >> bit) & 1 for bit in range(31)] + [0] * total
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + NC] + x2[n + NC]) % 2 for n in range(count)]


# Jump-ahead: rows of a 31 x 31 matrix over GF(2), row k gives new bit k.
def step_matrix(taps):
    rows = [1 << (k + 1) for k in range(30)]
    rows.append(sum(1 << tap for tap in taps))
    return rows


def matrix_apply(rows, state):
    result = 0
    for k, row in enumerate(rows):
        result |= (bin(row & state).count("1") & 1) << k
    return result


def matrix_multiply(first, second):
    """Rows of first x second, so that applying it equals second then first."""
    result = []
    for row in first:
        combined = 0
        for j in range(31):
            if (row >> j) & 1:
                combined ^= second[j]
        result.append(combined)
    return result


def matrix_power(rows, exponent):
    result = [1 << k for k in range(31)]
    square = rows
    while exponent:
        if exponent & 1:
            result = matrix_multiply(square, result)
        square = matrix_multiply(square, square)
        exponent >>= 1
    return result


_POWERS = {}


def _jump(taps, state, steps):
    if taps not in _POWERS:
        powers = [step_matrix(taps)]
        for _ in range(23):
            powers.append(matrix_multiply(powers[-1], powers[-1]))
        _POWERS[taps] = powers
    for bit in range(24):
        if (steps >> bit) & 1:
            state = matrix_apply(_POWERS[taps][bit], state)
    return state


def gold(c_init, start, count):
    """c(start) .. c(start+count-1) with the registers advanced by matrix powers."""
    x1 = _jump(X1_TAPS, X1_START, NC + start)
    x2 = _jump(X2_TAPS, c_init & mask(31), NC + start)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = lfsr_step(x1, X1_TAPS)
        x2 = lfsr_step(x2, X2_TAPS)
    return bits


# ----------------------------------------------------------------------------
# Reorder, descramble and weight
# ----------------------------------------------------------------------------
def reorder(values, layers, qm, perm):
    """Link order to codeword order. A trailing partial resource element passes unchanged."""
    size = layers * qm
    out = list(values)
    for start in range(0, len(values) - size + 1, size):
        for position in range(layers):
            layer = (perm >> (2 * position)) & 3
            out[start + layer * qm:start + (layer + 1) * qm] = values[start + position * qm:start + (position + 1) * qm]
    return out


def weigh(llr, weight, bit):
    product = signed(llr, 8) * (weight & 0xFF)
    rounded = (product + 2) >> 2
    return -rounded if bit else rounded


def contribution(header, llrs):
    """Weighted values of one contributor, in codeword order."""
    ordered = reorder([signed(llr, 8) for llr in llrs], header.layers, header.qm, header.perm)
    bits = gold(header.c_init, header.offset, len(ordered))
    return [weigh(llr, header.weight, bit) for llr, bit in zip(ordered, bits)]


# ----------------------------------------------------------------------------
# Combining and drain
# ----------------------------------------------------------------------------
def combine(contributions, length, prefixes=None):
    """Sums of 16-bit words. prefixes gives how many words a contributor wrote (all by default)."""
    sums = [0] * (W * length)
    for number, values in enumerate(contributions):
        words = length if prefixes is None else prefixes[number]
        for index in range(W * words):
            sums[index] = signed(sums[index] + values[index], 16)
    return sums


def scale(total, gain, shift):
    product = signed(total, 16) * (gain & 0xFF)
    if shift:
        product += 1 << (shift - 1)
    result = product >> shift
    return max(-127, min(127, result))


def decoder_words(header, sums, gain, shift, finished):
    """Decoder words of one entry: (data, sop, eop, tag, mask) for each word."""
    words = []
    for index in range(header.length):
        data = 0
        for value in range(W):
            data |= (scale(sums[W * index + value], gain, shift) & 0xFF) << (8 * value)
        words.append((data, index == 0, index == header.length - 1, header.tag, finished))
    return words


def deadline(slot, budget):
    return (slot * 64 + budget) & mask(TIME_BITS)


def passed(now, when):
    return ((now - when) & mask(TIME_BITS)) < (1 << (TIME_BITS - 1))


def key_not_newer(key, last):
    return ((last - key) & mask(KEY_BITS)) < (1 << (KEY_BITS - 1))


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------
COUNTERS = {0x0A0: "drop_mask", 0x0A4: "drop_old", 0x0A8: "drop_late", 0x0AC: "drop_dup", 0x0B0: "drop_full",
            0x0B4: "closed_complete", 0x0B8: "closed_deadline"}


class RegisterFile:
    """Register map as seen over the bus, with the core-domain counters."""

    def __init__(self):
        self.reset_cfg()
        self.reset_core()

    def reset_cfg(self):
        self.ctrl = 0
        self.carrier = [0] * CARRIERS

    def reset_core(self):
        self.events = [[0, 0, 0, 0] for _ in range(PARTITIONS)]
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.words_sent = 0
        self.link_up = 0
        self.entries_busy = 0
        self.credits = 0

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.ctrl
        if address == 0x008:
            return self.link_up | (self.entries_busy << 4) | (self.credits << 16)
        if 0x040 <= address < 0x060:
            return self.carrier[(address - 0x040) // 4]
        if 0x080 <= address < 0x090:
            events = self.events[(address - 0x080) // 4]
            return sum(min(count, 255) << (8 * number) for number, count in enumerate(events))
        if address in COUNTERS:
            return min(self.counters[COUNTERS[address]], 0xFFFF)
        if address == 0x0BC:
            return self.words_sent & 0xFFFFFFFF
        return 0

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        bits = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)
        if address == 0x004:
            self.ctrl = ((self.ctrl & ~bits) | (data & bits)) & 0xF
        elif 0x040 <= address < 0x060:
            number = (address - 0x040) // 4
            self.carrier[number] = ((self.carrier[number] & ~bits) | (data & bits)) & 0x8FFFFFFF
        elif 0x080 <= address < 0x090:
            self.events[(address - 0x080) // 4] = [0, 0, 0, 0]
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address == 0x0BC:
            self.words_sent = 0

    def clear_with_event(self, address):
        """A clear and an event in the same core cycle leave a count of one."""
        self.write(address, 0)
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 1
        elif address == 0x0BC:
            self.words_sent = 1


def carrier_word(mask_bits, budget, gain, shift, enable=True):
    return (mask_bits & 0xF) | ((budget & 0xFFF) << 4) | ((gain & 0xFF) << 16) | ((shift & 0xF) << 24) | (int(enable) << 31)


# ----------------------------------------------------------------------------
# Golden vectors
# ----------------------------------------------------------------------------
LINK_MAGIC = 0x4C4E4B31
DEC_MAGIC = 0xDE


@dataclasses.dataclass
class Case:
    header: Header
    partition: int
    llrs: list
    idle_before: int = 0


def _sync_free(rng):
    """A random data word whose top bits never read as the sync pattern."""
    word = rng.getrandbits(32)
    if word >> 20 == SYNC:
        word ^= 1 << 20
    return word


def _llrs_of(words):
    values = []
    for word in words:
        values += [(word >> (8 * byte)) & 0xFF for byte in range(4)]
    return values


def _random_llrs(rng, length, favour=None):
    values = []
    for _ in range(length):
        words = [_sync_free(rng) for _ in range(LANES)]
        column = _llrs_of(words)
        values += column
    if favour:
        for index, value in favour.items():
            values[index] = value & 0xFF
    for start in range(0, len(values), 4):
        word = sum(values[start + byte] << (8 * byte) for byte in range(4))
        if word >> 20 == SYNC:
            values[start + 2] ^= 0x10
    return values


def golden_cases(seed=20501):
    """A few codeblocks that cover the arithmetic corners, with their carriers."""
    rng = random.Random(seed)
    carriers = [0] * CARRIERS
    carriers[0] = carrier_word(0b0001, 1000, 1, 7)
    carriers[1] = carrier_word(0b1111, 1000, 3, 6)
    carriers[2] = carrier_word(0b1010, 1000, 255, 0)
    carriers[5] = carrier_word(0b0101, 1000, 200, 15)
    seq = [0] * PARTITIONS
    cases = []

    def add(partition, **fields):
        header = Header(seq=seq[partition], **fields)
        seq[partition] = (seq[partition] + 1) & 0xF
        favour = None
        if fields.get("weight") == 255 and fields["carrier"] == 0:
            # -128 on every value whose sequence bit is 1, +127 elsewhere
            ordered_bits = gold(header.c_init, header.offset, W * header.length)
            favour = {}
            size = header.layers * header.qm
            for index in range(W * header.length):
                favour[index] = 0x80 if ordered_bits[_codeword_index(index, header.layers, header.qm, header.perm, size, W * header.length)] else 0x7F
        cases.append(Case(header, partition, _random_llrs(rng, header.length, favour), rng.randrange(0, 3)))

    # R2: -128 with sequence bit 1 and weight 255
    add(0, c_init=0x12345, offset=17, slot=3, cb_index=0, length=3, carrier=0, layers=2, qm_code=1, perm=0b0001, weight=255)
    # four contributors, four layers of Qm 6, large c_init and offset
    for partition, perm, weight in ((0, 0b00011011, 40), (1, 0b11100100, 255), (2, 0b01001110, 1), (3, 0b10110001, 128)):
        add(partition, c_init=0x7FFFFFFF, offset=0x1FFFFF, slot=9, cb_index=4, length=5, carrier=1, layers=4, qm_code=2,
            perm=perm, weight=weight)
    # one column, resource element longer than the column
    for partition, weight in ((1, 77), (3, 190)):
        add(partition, c_init=rng.getrandbits(31), offset=rng.getrandbits(21), slot=20, cb_index=255, length=1, carrier=2,
            layers=3, qm_code=3, perm=0b100001, weight=weight)
    # one layer of Qm 2, trailing partial element of three layers
    add(0, c_init=rng.getrandbits(31), offset=rng.getrandbits(21), slot=40, cb_index=7, length=4, carrier=5, layers=1,
        qm_code=0, perm=0, weight=201)
    add(2, c_init=rng.getrandbits(31), offset=rng.getrandbits(21), slot=40, cb_index=7, length=4, carrier=5, layers=3,
        qm_code=1, perm=0b010010, weight=9)
    return cases, carriers


def _codeword_index(link_index, layers, qm, perm, size, total):
    """Where a link value lands in codeword order."""
    start = (link_index // size) * size
    if start + size > total:
        return link_index
    position = (link_index - start) // qm
    layer = (perm >> (2 * position)) & 3
    return start + layer * qm + (link_index - start) % qm


def expected_outputs(cases, carriers):
    """{tag: list of decoder words} of a set of cases that all finish."""
    by_tag = {}
    for case in cases:
        by_tag.setdefault(case.header.tag, []).append(case)
    outputs = {}
    for tag, group in by_tag.items():
        header = group[0].header
        word = carriers[header.carrier]
        gain, shift = (word >> 16) & 0xFF, (word >> 24) & 0xF
        sums = combine([contribution(case.header, case.llrs) for case in group], header.length)
        finished = sum(1 << case.partition for case in group)
        outputs[tag] = decoder_words(header, sums, gain, shift, finished)
    return outputs


def write_golden(folder):
    cases, carriers = golden_cases()
    outputs = expected_outputs(cases, carriers)
    header_line = f"// generated by {GENERATOR}; do not edit\n"
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "golden_link.hex"), "w") as out:
        out.write(header_line)
        out.write("// record: magic, partition, columns, idle columns before; then {lane3, lane2, lane1, lane0} per column\n")
        for number, case in enumerate(cases):
            columns = link_columns(case.header, case.llrs)
            out.write(f"{LINK_MAGIC:08x}{case.partition:08x}{len(columns):08x}{case.idle_before:08x}\n")
            for column in columns:
                out.write("".join(f"{column[lane]:08x}" for lane in (3, 2, 1, 0)) + "\n")
        out.write("0" * 32 + "\n")
    with open(os.path.join(folder, "golden_dec.hex"), "w") as out:
        out.write(header_line)
        out.write("// word: magic, mask, {sop, eop}, word index, tag, data\n")
        for tag, words in outputs.items():
            for index, (data, sop, eop, word_tag, finished) in enumerate(words):
                flags = (int(sop) << 1) | int(eop)
                out.write(f"{DEC_MAGIC:02x}{finished:01x}{flags:01x}{index:04x}{word_tag:08x}{data:032x}\n")
        out.write("0" * 48 + "\n")
    with open(os.path.join(folder, "golden_config.hex"), "w") as out:
        out.write(header_line)
        out.write("// CARRIER_0 .. CARRIER_7\n")
        for word in carriers:
            out.write(f"{word:08x}\n")
    return len(cases), sum(len(words) for words in outputs.values())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the soft combiner")
    parser.add_argument("--generate", metavar="FOLDER", help="write the golden vectors into FOLDER")
    args = parser.parse_args(argv)
    if args.generate:
        codeblocks, words = write_golden(args.generate)
        print(f"wrote {codeblocks} link codeblocks and {words} decoder words to {args.generate}")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
