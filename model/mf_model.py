#!/usr/bin/env python3
"""Culiacan-MF reference model and beat decoder."""

import sys
from collections import namedtuple

BANKS = 4
BUCKETS = 512
HASH_WAYS = 2
HASH_MULTIPLIER = 0x9E3779B1

MIN_MATCH = 4
MAX_MATCH = 32
MAX_BLOCK = 4096
LINE_BYTES = 32
START_HISTORY = (1, 4, 8)
HISTORY_DELAY = 5

LENGTH_MASK = 0x1FFF

Beat = namedtuple("Beat", "last rec_valid lit_count lit_data rec")
Record = namedtuple("Record", "literal_length match_length offset_code")
Candidate = namedtuple("Candidate", "length kind offset cap full_length")


class ModelError(Exception):
    pass


# Record packing

def pack_record(record):
    return (record.literal_length
            | record.match_length << 13
            | record.offset_code << 26)


def unpack_record(value):
    return Record(value & LENGTH_MASK,
                  value >> 13 & LENGTH_MASK,
                  value >> 26 & LENGTH_MASK)


# Hash

def hash_fields(data, position):
    word = (data[position]
            | data[position + 1] << 8
            | data[position + 2] << 16
            | data[position + 3] << 24)
    product = (word * HASH_MULTIPLIER) & 0xFFFFFFFF
    bank = product >> 30
    bucket = product >> 21 & 0x1FF
    tag = product >> 17 & 0xF
    return bank, bucket, tag


def new_tables():
    # An emptied entry reads as tag 0, position 0.
    return [[[(0, 0)] * HASH_WAYS for _ in range(BUCKETS)]
            for _ in range(BANKS)]


# Offset codes

def code_table_row(offset, history):
    """Index of the first row of the code table that the offset matches."""
    rep1, rep2, rep3 = history
    if offset == rep1:
        return 0
    if offset == rep2:
        return 1
    if offset == rep3:
        return 2
    if offset == rep1 - 1:
        return 3
    return 4


def offset_code(offset, literal_length, history):
    row = code_table_row(offset, history)
    if literal_length > 0:
        return (1, 2, 3, offset + 3, offset + 3)[row]
    return (offset + 3, 1, 2, 3, offset + 3)[row]


def update_history(code, literal_length, history):
    rep1, rep2, rep3 = history
    if code > 3:
        return (code - 3, rep1, rep2)
    if literal_length > 0:
        if code == 1:
            return history
        if code == 2:
            return (rep2, rep1, rep3)
        return (rep3, rep1, rep2)
    if code == 1:
        return (rep2, rep1, rep3)
    if code == 2:
        return (rep3, rep1, rep2)
    return (rep1 - 1, rep1, rep2)


# Match finder

def match_length(data, candidate, position, cap):
    length = 0
    while length < cap and data[candidate + length] == data[position + length]:
        length += 1
    return length


class GroupTrace:
    """What one group saw and decided, kept for case generation and debug."""

    def __init__(self, group, tested, history):
        self.group = group
        self.tested = tested
        self.history = history
        self.lookups = {}
        self.skipped = []
        self.evaluated = {}
        self.sequence = None


class BlockModel:
    """Output beats of one block, group by group in slot order.

    The design always starts a block with history 1, 4, 8 and empty tables.
    The history and tables arguments exist so that a test case can show what
    a state leaked from the previous block would change.
    """

    def __init__(self, data, history=START_HISTORY, tables=None,
                 keep_trace=False):
        data = bytes(data)
        size = len(data)
        if size < 4 or size > MAX_BLOCK or size % 4:
            raise ModelError("block length %d is not 4 to 4096 in steps of 4"
                             % size)
        self.data = data
        self.size = size
        self.start_history = tuple(history)
        self.tables = new_tables() if tables is None else tables
        self.keep_trace = keep_trace
        self.groups = []
        self.lost = []
        self.beats = []
        self.records = []
        self.history = self.start_history
        self._run()

    def _hash(self, position):
        return hash_fields(self.data, position)

    def _tested(self, group, history_after):
        """History whose offsets the group tests."""
        if group < HISTORY_DELAY:
            return self.start_history
        return history_after[group - HISTORY_DELAY]

    def _lookup(self, group):
        """Bank arbitration, hash lookup and insert for one group."""
        base = 4 * group
        won = {}
        skipped = []
        for position in range(base, base + 4):
            if position + 3 >= self.size:
                continue
            bank, bucket, tag = self._hash(position)
            if bank in won:
                skipped.append((position, bank))
                continue
            won[bank] = (position, bucket, tag)

        candidates = {}
        lookups = {}
        for bank, (position, bucket, tag) in sorted(won.items(),
                                                     key=lambda item: item[1][0]):
            ways = self.tables[bank][bucket]
            candidates[position] = [entry_position
                                    for entry_tag, entry_position in ways
                                    if entry_tag == tag
                                    and entry_position < position]
            self.tables[bank][bucket] = [(tag, position)] + ways[:-1]
            lookups[position] = (bank, bucket, tag)
        return candidates, lookups, skipped

    def _length(self, group, candidate, position, cap):
        return match_length(self.data, candidate, position, cap)

    def _candidates(self, group, position, tested, hash_candidates):
        base = 4 * group
        slot = position - base
        limit = min(MAX_MATCH, self.size - position)
        found = []

        for offset in tested:
            if position - offset < 0:
                continue
            start = (base - offset) % LINE_BYTES
            cap = min(limit, 2 * LINE_BYTES - start - slot)
            length = self._length(group, position - offset, position, cap)
            full = length
            if self.keep_trace and length == cap:
                full = self._length(group, position - offset, position, limit)
            found.append(Candidate(length, "repeat", offset, cap, full))

        for candidate in hash_candidates:
            length = self._length(group, candidate, position, limit)
            found.append(Candidate(length, "hash", position - candidate,
                                   limit, length))
        return found

    @staticmethod
    def _best(found, uncapped=False):
        best = None
        best_key = None
        for candidate in found:
            length = candidate.full_length if uncapped else candidate.length
            key = (length, candidate.kind == "repeat", -candidate.offset)
            if best_key is None or key > best_key:
                best, best_key = candidate, key
        if best is None or best_key[0] < MIN_MATCH:
            return None
        return best

    def _run(self):
        data = self.data
        history = self.start_history
        history_after = []
        parse = 0
        literal_length = 0

        for group in range(self.size // 4):
            base = 4 * group
            hash_candidates, lookups, skipped = self._lookup(group)
            self.lost.append(len(skipped))

            tested = self._tested(group, history_after)
            trace = GroupTrace(group, tested, history)
            trace.lookups = lookups
            trace.skipped = skipped

            literals = []
            record = None
            covers_end = False
            for position in range(base, base + 4):
                if position < parse:
                    continue

                # Group 8m+1 writes line m and has no candidates
                best = None
                if group % 8 != 1:
                    found = self._candidates(group, position, tested,
                                             hash_candidates.get(position, []))
                    best = self._best(found)
                    if self.keep_trace:
                        trace.evaluated[position] = (
                            found, best, self._best(found, uncapped=True))

                if best is None:
                    literals.append(data[position])
                    literal_length += 1
                    covers_end = position == self.size - 1
                    continue

                code = offset_code(best.offset, literal_length, history)
                row = code_table_row(best.offset, history)
                record = Record(literal_length, best.length, code)
                trace.sequence = (position, best, code, row, literal_length)
                history = update_history(code, literal_length, history)
                parse = position + best.length
                literal_length = 0
                covers_end = parse == self.size

            history_after.append(history)
            if self.keep_trace:
                self.groups.append(trace)

            if literals or record:
                lit_data = 0
                for index, value in enumerate(literals):
                    lit_data |= value << (8 * index)
                self.beats.append(Beat(
                    last=int(covers_end),
                    rec_valid=int(record is not None),
                    lit_count=len(literals),
                    lit_data=lit_data,
                    rec=pack_record(record) if record else 0))
                if record:
                    self.records.append(record)

        lasts = [index for index, beat in enumerate(self.beats) if beat.last]
        if lasts != [len(self.beats) - 1]:
            raise ModelError("m_seq_last on beats %s of %d"
                             % (lasts, len(self.beats)))
        self.history = history


def encode_block(data):
    return BlockModel(data).beats


def encode_blocks(blocks):
    beats = []
    for block in blocks:
        beats.extend(encode_block(block))
    return beats


def lost_lookups(block):
    """Lookups of the block that lost their bank, as SKIPS counts them."""
    return sum(BlockModel(block).lost)


# Register view

ID_VALUE = 0x4D460003
SKIPS_MODULUS = 1 << 32


def skips_register(lost):
    """SKIPS after the given number of lost lookups since reset."""
    return lost % SKIPS_MODULUS


def skips_wrapped(lost, lost_at_clear=0):
    """STATUS.skips_wrapped after the given number of lost lookups since
    reset. lost_at_clear is the count just before the clk edge at which the
    last W1C of the bit took effect (0 for none), so a wrap at that very edge
    still sets the bit."""
    return int(lost // SKIPS_MODULUS > lost_at_clear // SKIPS_MODULUS)


# Decoder and record checks

def resolve_offset(code, literal_length, history):
    """Offset that a code names, and the history after it (Zstandard)."""
    rep1, rep2, rep3 = history
    if code > 3:
        offset = code - 3
        return offset, (offset, rep1, rep2)
    index = code - 1 if literal_length > 0 else code
    if index == 0:
        return rep1, history
    if index == 1:
        return rep2, (rep2, rep1, rep3)
    if index == 2:
        return rep3, (rep3, rep1, rep2)
    return rep1 - 1, (rep1 - 1, rep1, rep2)


def check_beat(beat, where):
    if beat.lit_count > 4:
        raise ModelError("%s: lit_count %d" % (where, beat.lit_count))
    if beat.lit_data >> (8 * beat.lit_count):
        raise ModelError("%s: unused literal bytes are not zero" % where)
    if not beat.lit_count and not beat.rec_valid:
        raise ModelError("%s: beat with neither literals nor record" % where)
    if not beat.rec_valid and beat.rec:
        raise ModelError("%s: record bits without rec_valid" % where)
    if beat.rec >> 39:
        raise ModelError("%s: reserved record bit set" % where)


def check_record(record, pending, decoded, history, where):
    if record.literal_length != pending:
        raise ModelError("%s: LL %d but %d literals are pending"
                         % (where, record.literal_length, pending))
    if not MIN_MATCH <= record.match_length <= MAX_MATCH:
        raise ModelError("%s: ML %d" % (where, record.match_length))
    if not 1 <= record.offset_code <= MAX_BLOCK + 2:
        raise ModelError("%s: offset code %d" % (where, record.offset_code))
    offset, new_history = resolve_offset(record.offset_code,
                                         record.literal_length, history)
    if not 1 <= offset <= decoded:
        raise ModelError("%s: offset %d with %d bytes decoded"
                         % (where, offset, decoded))
    expected = offset_code(offset, record.literal_length, history)
    if expected != record.offset_code:
        raise ModelError("%s: offset %d coded %d, the code table gives %d"
                         % (where, offset, record.offset_code, expected))
    return offset, new_history


def decode_beats(beats, block_sizes=None):
    """Bytes of each block from a beat stream, checking every beat."""
    blocks = []
    block = bytearray()
    history = START_HISTORY
    pending = 0

    for number, beat in enumerate(beats):
        where = "beat %d (block %d)" % (number, len(blocks))
        check_beat(beat, where)
        for index in range(beat.lit_count):
            block.append(beat.lit_data >> (8 * index) & 0xFF)
        pending += beat.lit_count

        if beat.rec_valid:
            record = unpack_record(beat.rec)
            offset, history = check_record(record, pending, len(block),
                                           history, where)
            for _ in range(record.match_length):
                block.append(block[-offset])
            pending = 0

        if len(block) > MAX_BLOCK:
            raise ModelError("%s: block longer than %d bytes"
                             % (where, MAX_BLOCK))
        if beat.last:
            blocks.append(bytes(block))
            block = bytearray()
            history = START_HISTORY
            pending = 0

    if block or pending:
        raise ModelError("beats after the last m_seq_last")
    if block_sizes is not None:
        sizes = [len(item) for item in blocks]
        if sizes != list(block_sizes):
            raise ModelError("decoded block sizes %s, expected %s"
                             % (sizes, list(block_sizes)))
    return blocks


def self_check(blocks, beats):
    decoded = decode_beats(beats, [len(block) for block in blocks])
    for index, (block, result) in enumerate(zip(blocks, decoded)):
        if block != result:
            first = next(i for i in range(len(block)) if block[i] != result[i])
            raise ModelError("block %d decodes wrong from byte %d"
                             % (index, first))


# Command line

def main(arguments):
    if len(arguments) != 1:
        print("usage: mf_model.py FILE (split into 4 KB blocks)",
              file=sys.stderr)
        return 2
    with open(arguments[0], "rb") as handle:
        data = handle.read()
    usable = len(data) - len(data) % 4
    blocks = [data[start:min(start + MAX_BLOCK, usable)]
              for start in range(0, usable, MAX_BLOCK)]
    found = [BlockModel(block) for block in blocks]
    beats = [beat for item in found for beat in item.beats]
    self_check(blocks, beats)
    for beat in beats:
        record = unpack_record(beat.rec)
        line = "last=%d lit=%d %08x" % (beat.last, beat.lit_count,
                                       beat.lit_data)
        if beat.rec_valid:
            line += " LL=%d ML=%d OF=%d" % record
        print(line)
    lost = sum(sum(item.lost) for item in found)
    print("lost lookups %d" % lost)
    print("ID %08x, SKIPS %08x, STATUS.skips_wrapped %d"
          % (ID_VALUE, skips_register(lost), skips_wrapped(lost)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
