#!/usr/bin/env python3
# ============================================================================
# tmu_model.py
# Reference model of rows, fields, beats and commits
# ============================================================================

import argparse
import sys

SLICES          = 8
SLICE_LINES     = 512
LINE_BYTES      = 32
ROW_BYTES       = 64
ROWS_PER_BATCH  = 4
ROW_ID_COLUMN   = 7
FLUSH_DEFAULT   = 16
COUNTERS        = 8

# Beat fields
BEAT_BITS       = 273
SLICE_BEAT_BITS = 266
BEAT_VALID_LO   = 256
BEAT_ROWS_LO    = 260
BEAT_COLUMN_LO  = 262
BEAT_SLICE_LO   = 265
BEAT_ENGINE_LO  = 268
BEAT_LAST       = 272
SLICE_BEAT_LAST = 265

# Register map
REG_ID          = 0x000
REG_CONTROL     = 0x004
REG_STATUS      = 0x008
REG_ENGINE      = 0x00C
REG_FLUSH       = 0x010
REG_DESC        = 0x020
REG_COUNT       = 0x040
ID_PREFIX       = 0x544D
WORD_SIZE       = 2
OKAY            = True
ERROR           = False

# Sign extension
FIELD_MASK      = (1 << 64) - 1
SIGN_WIDTHS     = (1, 2, 4)


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

class Descriptor:
    __slots__ = ("offset", "kind", "slot", "width", "null_index", "sign")

    def __init__(self, offset=0, kind=0, slot=0, width=0, null_index=0, sign=0):
        self.offset     = offset
        self.kind       = kind
        self.slot       = slot
        self.width      = width
        self.null_index = null_index
        self.sign       = sign

    @classmethod
    def from_word(cls, word):
        return cls(offset     = word & 0x3F,
                   kind       = (word >> 6) & 0x1,
                   slot       = (word >> 7) & 0x3,
                   width      = (word >> 9) & 0x7,
                   null_index = (word >> 12) & 0xF,
                   sign       = (word >> 16) & 0x1)

    def to_word(self):
        return (self.offset
                | self.kind << 6
                | self.slot << 7
                | self.width << 9
                | self.null_index << 12
                | self.sign << 16)


class DescriptorSet:
    def __init__(self, extractors, engine=0, flush=FLUSH_DEFAULT, words=None):
        self.engine = engine
        self.flush  = flush
        self.words  = list(words) if words is not None else [0] * extractors

    def copy(self):
        return DescriptorSet(len(self.words), self.engine, self.flush, self.words)

    def descriptors(self):
        return [Descriptor.from_word(word) for word in self.words]


# ----------------------------------------------------------------------------
# Row store
# ----------------------------------------------------------------------------

def split_pointer(pointer):
    return (pointer >> 9) & 0x7, pointer & 0x1FF


class RowStore:
    def __init__(self):
        self.memory = bytearray(SLICES * SLICE_LINES * LINE_BYTES)

    def write(self, line, data):
        if isinstance(data, int):
            data = data.to_bytes(LINE_BYTES, "little")
        if len(data) != LINE_BYTES:
            raise ValueError("a build line holds %d bytes" % LINE_BYTES)
        base = (line & 0xFFF) * LINE_BYTES
        self.memory[base:base + LINE_BYTES] = data

    def line(self, line):
        base = (line & 0xFFF) * LINE_BYTES
        return bytes(self.memory[base:base + LINE_BYTES])

    def read_row(self, pointer):
        # Line 511 has no successor in its slice, so the upper half is left
        # at zero and only 32 bytes are usable.
        _, line = split_pointer(pointer)
        low = self.line(pointer)
        if line == SLICE_LINES - 1:
            return low + bytes(LINE_BYTES), LINE_BYTES
        return low + self.line(pointer + 1), ROW_BYTES


# ----------------------------------------------------------------------------
# Field rule
# ----------------------------------------------------------------------------

class Header:
    __slots__ = ("length", "nulls", "offsets")

    def __init__(self, row):
        self.length  = row[0]
        self.nulls   = row[2] | row[3] << 8
        self.offsets = list(row[4:8])


def extend_sign(value, width):
    top = 8 * width - 1
    if (value >> top) & 1:
        return value | (FIELD_MASK ^ ((1 << top + 1) - 1))
    return value


def extract_field(row, limit, descriptor, sign_extension=False):
    header = Header(row)
    width  = descriptor.width + 1
    start  = header.offsets[descriptor.slot] if descriptor.kind else descriptor.offset
    end    = start + width

    valid = ((header.nulls >> descriptor.null_index) & 1) == 0
    valid = valid and end <= header.length
    valid = valid and end <= ROW_BYTES
    valid = valid and end <= limit
    if not valid:
        return 0, False
    value = int.from_bytes(row[start:end], "little")
    if sign_extension and descriptor.sign and width in SIGN_WIDTHS:
        value = extend_sign(value, width)
    return value, True


class RowResult:
    __slots__ = ("probe", "fields", "valid")

    def __init__(self, probe, fields, valid):
        self.probe  = probe
        self.fields = fields
        self.valid  = valid


def materialize(store, probe, pointer, descriptors, sign_extension=False):
    row, limit = store.read_row(pointer)
    fields = []
    valid  = []
    for descriptor in descriptors:
        value, ok = extract_field(row, limit, descriptor, sign_extension)
        fields.append(value)
        valid.append(ok)
    return RowResult(probe & 0xFFFFFFFF, fields, valid)


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def _beat_control(rows, column, slice_index, engine, last, flags):
    return (flags << BEAT_VALID_LO
            | (len(rows) - 1) << BEAT_ROWS_LO
            | column << BEAT_COLUMN_LO
            | slice_index << BEAT_SLICE_LO
            | engine << BEAT_ENGINE_LO
            | last << BEAT_LAST)


def column_beat(rows, column, slice_index, engine):
    data  = 0
    flags = 0
    for k, row in enumerate(rows):
        if row.valid[column]:
            data  |= row.fields[column] << (64 * k)
            flags |= 1 << k
    return data | _beat_control(rows, column, slice_index, engine, 0, flags)


def row_id_beat(rows, slice_index, engine):
    data  = 0
    flags = 0
    for k, row in enumerate(rows):
        data  |= row.probe << (32 * k)
        flags |= 1 << k
    return data | _beat_control(rows, ROW_ID_COLUMN, slice_index, engine, 1, flags)


def batch_beats(rows, slice_index, engine, extractors):
    if not 1 <= len(rows) <= ROWS_PER_BATCH:
        raise ValueError("a batch holds 1 to %d rows" % ROWS_PER_BATCH)
    beats = [column_beat(rows, i, slice_index, engine) for i in range(extractors)]
    beats.append(row_id_beat(rows, slice_index, engine))
    return beats


def to_slice_beat(beat):
    body = beat & ((1 << SLICE_BEAT_LAST) - 1)
    return body | ((beat >> BEAT_LAST) & 1) << SLICE_BEAT_LAST


def beat_fields(beat):
    return {"data":   beat & ((1 << 256) - 1),
            "valid":  (beat >> BEAT_VALID_LO) & 0xF,
            "rows":   ((beat >> BEAT_ROWS_LO) & 0x3) + 1,
            "column": (beat >> BEAT_COLUMN_LO) & 0x7,
            "slice":  (beat >> BEAT_SLICE_LO) & 0x7,
            "engine": (beat >> BEAT_ENGINE_LO) & 0xF,
            "last":   (beat >> BEAT_LAST) & 0x1}


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Batch:
    __slots__ = ("slice", "engine", "rows", "beats")

    def __init__(self, slice_index, engine, rows, extractors):
        self.slice  = slice_index
        self.engine = engine
        self.rows   = rows
        self.beats  = batch_beats(rows, slice_index, engine, extractors)


class Tmu:
    """Transaction view of the block: one call is one accepted transfer."""

    def __init__(self, extractors=4, sign_extension=False):
        self.extractors = extractors
        self.store      = RowStore()
        self.staging    = DescriptorSet(extractors)
        self.committed  = DescriptorSet(extractors)
        self.shadow     = DescriptorSet(extractors)
        self.pending    = [[] for _ in range(SLICES)]
        self.batches    = []
        self.counters   = [0] * COUNTERS
        self.snapshot   = [0] * COUNTERS
        self.commit_busy   = False
        self.core_reset_on = False
        self.reload        = False

        self.sign_extension = sign_extension

    # Ports

    def build_write(self, line, data):
        if self.core_reset_on or self.reload:
            return False
        self.store.write(line, data)
        return True

    def hash_ready(self):
        return not (self.core_reset_on or self.reload or self.commit_busy)

    def match(self, probe, pointer):
        if not self.hash_ready():
            return False
        slice_index, _ = split_pointer(pointer)
        row = materialize(self.store, probe, pointer, self.shadow.descriptors(),
                          self.sign_extension)
        pending = self.pending[slice_index]
        pending.append(row)
        if len(pending) == ROWS_PER_BATCH:
            self._send(slice_index)
        return True

    def flush(self):
        for slice_index in range(SLICES):
            if self.pending[slice_index]:
                self._send(slice_index)

    def _send(self, slice_index):
        rows = self.pending[slice_index]
        self.pending[slice_index] = []
        self.batches.append(Batch(slice_index, self.shadow.engine, rows, self.extractors))

    def take_batches(self):
        batches = self.batches
        self.batches = []
        return batches

    # Commit handshake

    def finish_commit(self):
        if not self.commit_busy or self.core_reset_on:
            return False
        self.flush()
        self.shadow = self.committed.copy()
        self.commit_busy = False
        self.reload = False
        return True

    # Resets

    def core_reset(self, asserted):
        if asserted:
            self.core_reset_on = True
            self.pending  = [[] for _ in range(SLICES)]
            self.batches  = []
            self.counters = [0] * COUNTERS
            self.snapshot = [0] * COUNTERS
            return
        self.core_reset_on = False
        self.reload = True
        self.commit_busy = True

    def fabric_reset(self):
        self.staging = DescriptorSet(self.extractors)

    def power_on_reset(self):
        self.__init__(self.extractors)

    # AHB-Lite registers

    def _decode(self, address):
        if address in (REG_ID, REG_CONTROL, REG_STATUS, REG_ENGINE, REG_FLUSH):
            return address, None
        if REG_DESC <= address < REG_DESC + 4 * self.extractors:
            return REG_DESC, (address - REG_DESC) // 4
        if REG_COUNT <= address < REG_COUNT + 4 * COUNTERS:
            return REG_COUNT, (address - REG_COUNT) // 4
        return None, None

    def status(self):
        return (int(self.commit_busy)
                | int(self.reload) << 2
                | int(self.core_reset_on) << 3)

    def ahb_write(self, address, value, size=WORD_SIZE):
        register, index = self._decode(address)
        if size != WORD_SIZE or address & 3 or register is None:
            return ERROR
        if register in (REG_ID, REG_STATUS, REG_COUNT):
            return ERROR
        if register == REG_CONTROL:
            if value & 1 and self.commit_busy:
                return ERROR
            if value & 2 and self.core_reset_on:
                return ERROR
            if value & 1:
                self.committed = self.staging.copy()
                self.commit_busy = True
            if value & 2:
                self.snapshot = list(self.counters)
            return OKAY
        if register == REG_ENGINE:
            self.staging.engine = value & 0xF
        elif register == REG_FLUSH:
            self.staging.flush = value & 0xFFFF
        else:
            self.staging.words[index] = value & 0x1FFFF
        return OKAY

    def ahb_read(self, address, size=WORD_SIZE):
        register, index = self._decode(address)
        if size != WORD_SIZE or address & 3 or register is None:
            return 0, ERROR
        if register == REG_ID:
            return ID_PREFIX << 16 | SLICES << 8 | self.extractors, OKAY
        if register == REG_CONTROL:
            return 0, OKAY
        if register == REG_STATUS:
            return self.status(), OKAY
        if register == REG_ENGINE:
            return self.staging.engine, OKAY
        if register == REG_FLUSH:
            return self.staging.flush, OKAY
        if register == REG_DESC:
            return self.staging.words[index], OKAY
        if self.core_reset_on:
            return 0, ERROR
        return self.snapshot[index], OKAY


# ----------------------------------------------------------------------------
# Directed checks
# ----------------------------------------------------------------------------

def _pattern_row(length, nulls=0, offsets=(0, 0, 0, 0)):
    row = bytearray(range(ROW_BYTES))
    row[0] = length
    row[1] = 0
    row[2] = nulls & 0xFF
    row[3] = nulls >> 8
    row[4:8] = bytes(offsets)
    return bytes(row)


def _store_row(store, pointer, row):
    store.write(pointer, row[:LINE_BYTES])
    if pointer & 0x1FF != SLICE_LINES - 1:
        store.write(pointer + 1, row[LINE_BYTES:])


def _negative_row(length, nulls=0, offsets=(0, 0, 0, 0)):
    row = bytearray(_pattern_row(length, nulls, offsets))
    for k in range(8, ROW_BYTES):
        row[k] |= 0x80
    return bytes(row)


def _fixed(offset, width, null_index=0, sign=0):
    return Descriptor(offset=offset, width=width - 1, null_index=null_index, sign=sign)


def _slot(slot, width, null_index=0, sign=0):
    return Descriptor(kind=1, slot=slot, width=width - 1, null_index=null_index, sign=sign)


# Row bytes 8 to 63 hold their own index, so a field's value can be read off
# its byte positions.  Each case: name, line, length, nulls, offsets,
# descriptor, expected value, expected validity.
FIELD_CASES = [
    ("length 0, header byte",       5,   0,   0,      (0, 0, 0, 0),     _fixed(0, 1),   0,                   False),
    ("length 0, first field",       5,   0,   0,      (0, 0, 0, 0),     _fixed(8, 1),   0,                   False),
    ("length 8, header byte",       5,   8,   0,      (0, 0, 0, 0),     _fixed(0, 1),   0x08,                True),
    ("length 8, first field",       5,   8,   0,      (0, 0, 0, 0),     _fixed(8, 1),   0,                   False),
    ("length 32, ends at 32",       5,   32,  0,      (0, 0, 0, 0),     _fixed(24, 8),  0x1F1E1D1C1B1A1918,  True),
    ("length 32, ends at 33",       5,   32,  0,      (0, 0, 0, 0),     _fixed(25, 8),  0,                   False),
    ("length 33, ends at 33",       5,   33,  0,      (0, 0, 0, 0),     _fixed(25, 8),  0x201F1E1D1C1B1A19,  True),
    ("length 33, byte 32",          5,   33,  0,      (0, 0, 0, 0),     _fixed(32, 1),  0x20,                True),
    ("length 33, byte 33",          5,   33,  0,      (0, 0, 0, 0),     _fixed(33, 1),  0,                   False),
    ("length 64, width 1 at 63",    5,   64,  0,      (0, 0, 0, 0),     _fixed(63, 1),  0x3F,                True),
    ("length 64, width 8 at 63",    5,   64,  0,      (0, 0, 0, 0),     _fixed(63, 8),  0,                   False),
    ("length 64, width 8 at 56",    5,   64,  0,      (0, 0, 0, 0),     _fixed(56, 8),  0x3F3E3D3C3B3A3938,  True),
    ("length 65, width 1 at 63",    5,   65,  0,      (0, 0, 0, 0),     _fixed(63, 1),  0x3F,                True),
    ("length 65, width 8 at 63",    5,   65,  0,      (0, 0, 0, 0),     _fixed(63, 8),  0,                   False),
    ("length 255, width 8 at 57",   5,   255, 0,      (0, 0, 0, 0),     _fixed(57, 8),  0,                   False),
    ("length 255, slot past 64",    5,   255, 0,      (9, 60, 70, 0),   _slot(1, 8),    0,                   False),
    ("length 255, slot 2 at 70",    5,   255, 0,      (9, 60, 70, 0),   _slot(2, 1),    0,                   False),
    ("length 255, slot 0 at 9",     5,   255, 0,      (9, 60, 70, 0),   _slot(0, 4),    0x0C0B0A09,          True),
    ("null bit 15 set",             5,   64,  0x8000, (0, 0, 0, 0),     _fixed(8, 2, 15), 0,                 False),
    ("null bit 14 clear",           5,   64,  0x8000, (0, 0, 0, 0),     _fixed(8, 2, 14), 0x0908,            True),
    ("line 510, width 8 at 56",     510, 64,  0,      (0, 0, 0, 0),     _fixed(56, 8),  0x3F3E3D3C3B3A3938,  True),
]

# Rows at line 511 of every slice: only bytes 0 to 31 exist.
LAST_LINE_CASES = [
    ("width 8 at 24",               64,  _fixed(24, 8),  0x1F1E1D1C1B1A1918,  True),
    ("width 8 at 25",               64,  _fixed(25, 8),  0,                   False),
    ("width 1 at 31",               64,  _fixed(31, 1),  0x1F,                True),
    ("width 1 at 32",               64,  _fixed(32, 1),  0,                   False),
    ("width 1 at 63",               64,  _fixed(63, 1),  0,                   False),
    ("width 8 at 63",               64,  _fixed(63, 8),  0,                   False),
    ("width 1 at 63, length 255",   255, _fixed(63, 1),  0,                   False),
    ("width 2 at 30, length 31",    31,  _fixed(30, 2),  0,                   False),
]

# Sign extension, on rows whose bytes 8 to 63 hold their index with bit 7
# set (negative) or clear (positive).  Each case: name, negative row, length,
# nulls, offsets, descriptor, expected value, expected validity.
SIGN_CASES = [
    ("width 1, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 1, sign=1),  0xFFFFFFFFFFFFFF88,  True),
    ("width 1, negative, bit clear",  True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 1),          0x88,                True),
    ("width 1, positive, bit set",    False,  64,  0,       (0, 0, 0, 0),  _fixed(8, 1, sign=1),  0x08,                True),
    ("width 2, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 2, sign=1),  0xFFFFFFFFFFFF8988,  True),
    ("width 2, negative, bit clear",  True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 2),          0x8988,              True),
    ("width 2, positive, bit set",    False,  64,  0,       (0, 0, 0, 0),  _fixed(8, 2, sign=1),  0x0908,              True),
    ("width 3, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 3, sign=1),  0x8A8988,            True),
    ("width 4, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 4, sign=1),  0xFFFFFFFF8B8A8988,  True),
    ("width 4, negative, bit clear",  True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 4),          0x8B8A8988,          True),
    ("width 4, positive, bit set",    False,  64,  0,       (0, 0, 0, 0),  _fixed(8, 4, sign=1),  0x0B0A0908,          True),
    ("width 5, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 5, sign=1),  0x8C8B8A8988,        True),
    ("width 6, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 6, sign=1),  0x8D8C8B8A8988,      True),
    ("width 7, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 7, sign=1),  0x8E8D8C8B8A8988,    True),
    ("width 8, negative, bit set",    True,   64,  0,       (0, 0, 0, 0),  _fixed(8, 8, sign=1),  0x8F8E8D8C8B8A8988,  True),
    ("null, negative, bit set",       True,   64,  0x0010,  (0, 0, 0, 0),  _fixed(8, 1, 4, 1),    0,                   False),
    ("past length, bit set",          True,   10,  0,       (0, 0, 0, 0),  _fixed(8, 4, sign=1),  0,                   False),
    ("slot, negative, bit set",       True,   64,  0,       (9, 0, 0, 0),  _slot(0, 2, sign=1),   0xFFFFFFFFFFFF8A89,  True),
    ("slot, negative, bit clear",     True,   64,  0,       (9, 0, 0, 0),  _slot(0, 2),           0x8A89,              True),
]


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks   = 0

    def expect(self, name, actual, expected):
        self.checks += 1
        if actual != expected:
            self.failures += 1
            print("FAIL  %-44s got %s, expected %s" % (name, _show(actual), _show(expected)))


def _show(value):
    if isinstance(value, tuple):
        return "(" + ", ".join(_show(item) for item in value) + ")"
    if isinstance(value, int) and not isinstance(value, bool):
        return "0x%X" % value
    return str(value)


def check_field_rule(check, plant):
    cases = list(FIELD_CASES)
    if plant:
        name, line, length, nulls, offsets, descriptor, value, valid = cases[10]
        cases[10] = (name, line, length, nulls, offsets, descriptor, 0x3F, True)

    for name, line, length, nulls, offsets, descriptor, value, valid in cases:
        store = RowStore()
        pointer = 3 << 9 | line
        _store_row(store, pointer, _pattern_row(length, nulls, offsets))
        row, limit = store.read_row(pointer)
        check.expect(name, extract_field(row, limit, descriptor), (value, valid))

    for k in range(SLICES):
        pointer = SLICE_LINES - 1 + SLICE_LINES * k
        store = RowStore()
        store.write(k << 9, bytes([0xEE]) * LINE_BYTES)
        for name, length, descriptor, value, valid in LAST_LINE_CASES:
            _store_row(store, pointer, _pattern_row(length))
            row, limit = store.read_row(pointer)
            label = "pointer 0x%03X, %s" % (pointer, name)
            check.expect(label, extract_field(row, limit, descriptor), (value, valid))


def check_sign_extension(check, plant):
    cases = list(SIGN_CASES)
    if plant:
        name, negative, length, nulls, offsets, descriptor, value, valid = cases[6]
        cases[6] = (name, negative, length, nulls, offsets, descriptor, value | 0xFFFFFFFFFF000000, valid)

    for name, negative, length, nulls, offsets, descriptor, value, valid in cases:
        store = RowStore()
        pointer = 2 << 9 | 40
        make_row = _negative_row if negative else _pattern_row
        _store_row(store, pointer, make_row(length, nulls, offsets))
        row, limit = store.read_row(pointer)
        width = descriptor.width + 1
        check.expect(name, extract_field(row, limit, descriptor, sign_extension=True), (value, valid))
        check.expect(name + ", frozen rule", extract_field(row, limit, descriptor),
                     (value & ((1 << 8 * width) - 1), valid))

    tmu = Tmu(4, sign_extension=True)
    _store_row(tmu.store, 0x040, _negative_row(64))
    tmu.ahb_write(REG_DESC, _fixed(8, 2, sign=1).to_word())
    tmu.ahb_write(REG_DESC + 4, _fixed(8, 3, sign=1).to_word())
    tmu.ahb_write(REG_CONTROL, 1)
    tmu.finish_commit()
    tmu.match(1, 0x040)
    tmu.flush()
    batches = tmu.take_batches()
    check.expect("sign extension through a batch", [r.fields[:2] for r in batches[0].rows],
                 [[0xFFFFFFFFFFFF8988, 0x8A8988]])


def check_descriptor(check):
    word = Descriptor(offset=0x2A, kind=1, slot=3, width=5, null_index=9, sign=1).to_word()
    check.expect("descriptor packing", word, 0x19BEA)
    fields = Descriptor.from_word(0x19BEA)
    check.expect("descriptor unpacking",
                 (fields.offset, fields.kind, fields.slot, fields.width, fields.null_index, fields.sign),
                 (0x2A, 1, 3, 5, 9, 1))


def check_beats(check):
    rows = [RowResult(0x11111111, [0, 0, 0x1234, 0], [True, True, True, True]),
            RowResult(0x22222222, [0, 0, 0x5678, 0], [True, True, True, True])]
    beats = batch_beats(rows, 5, 0xA, 4)
    check.expect("beats in a batch", len(beats), 5)
    check.expect("column 2 control bits", beats[2] >> 256, 0x0AA93)
    check.expect("column 2 data", beats[2] & ((1 << 256) - 1), 0x5678 << 64 | 0x1234)
    check.expect("row-ID control bits", beats[4] >> 256, 0x1ABD3)
    check.expect("row-ID data", beats[4] & ((1 << 256) - 1), 0x2222222211111111)
    check.expect("slice beat last flag", to_slice_beat(beats[4]) >> 256, 0x3D3)
    check.expect("slice beat width", to_slice_beat(beats[4]).bit_length() <= SLICE_BEAT_BITS, True)

    rows[1].valid[2] = False
    rows[1].fields[2] = 0
    beat = column_beat(rows, 2, 5, 0xA)
    check.expect("invalid field clears its bit", (beat >> 256) & 0xF, 0x1)


def check_batches(check):
    tmu = Tmu(4)
    _store_row(tmu.store, 0x000, _pattern_row(64))
    _store_row(tmu.store, 0x200, _pattern_row(64))
    tmu.ahb_write(REG_DESC, _fixed(8, 1).to_word())
    tmu.ahb_write(REG_CONTROL, 1)
    tmu.finish_commit()

    for probe in range(6):
        tmu.match(probe, 0x000)
    tmu.match(100, 0x200)
    batches = tmu.take_batches()
    check.expect("full batch after four rows", [(b.slice, len(b.rows)) for b in batches], [(0, 4)])
    check.expect("row order in a batch", [r.probe for r in batches[0].rows], [0, 1, 2, 3])

    tmu.flush()
    batches = tmu.take_batches()
    check.expect("partial batches on flush", sorted((b.slice, len(b.rows)) for b in batches), [(0, 2), (1, 1)])
    beat = beat_fields(batches[0].beats[-1])
    check.expect("partial row-ID beat", (beat["valid"], beat["rows"], beat["last"]), (0x3, 2, 1))


def check_commit(check):
    tmu = Tmu(4)
    _store_row(tmu.store, 0x040, _pattern_row(64))
    check.expect("ID register", tmu.ahb_read(REG_ID), (0x544D0804, OKAY))

    tmu.ahb_write(REG_DESC, _fixed(8, 1).to_word())
    tmu.ahb_write(REG_ENGINE, 3)
    check.expect("commit write", tmu.ahb_write(REG_CONTROL, 1), OKAY)
    check.expect("commit while busy", tmu.ahb_write(REG_CONTROL, 1), ERROR)
    check.expect("lanes stopped during commit", tmu.match(1, 0x040), False)
    tmu.finish_commit()
    tmu.match(1, 0x040)
    tmu.match(2, 0x040)

    # Staging changes alone must not reach rows already accepted
    tmu.ahb_write(REG_DESC, _fixed(9, 1).to_word())
    tmu.ahb_write(REG_ENGINE, 4)
    tmu.match(3, 0x040)
    check.expect("staging read back", tmu.ahb_read(REG_DESC), (_fixed(9, 1).to_word(), OKAY))
    tmu.ahb_write(REG_CONTROL, 1)
    tmu.finish_commit()
    tmu.match(4, 0x040)
    tmu.flush()
    batches = tmu.take_batches()
    check.expect("old set before commit", [(b.engine, [r.fields[0] for r in b.rows]) for b in batches],
                 [(3, [0x08, 0x08, 0x08]), (4, [0x09])])

    # Resets of one domain alone
    tmu.fabric_reset()
    check.expect("fabric reset clears staging", tmu.ahb_read(REG_ENGINE), (0, OKAY))
    check.expect("fabric reset keeps committed set", tmu.committed.engine, 4)
    tmu.match(5, 0x040)
    tmu.core_reset(True)
    check.expect("count read in core reset", tmu.ahb_read(REG_COUNT)[1], ERROR)
    check.expect("snapshot in core reset", tmu.ahb_write(REG_CONTROL, 2), ERROR)
    tmu.core_reset(False)
    check.expect("status during reload", tmu.ahb_read(REG_STATUS), (0x5, OKAY))
    check.expect("lanes stopped during reload", tmu.match(6, 0x040), False)
    tmu.finish_commit()
    tmu.match(7, 0x040)
    tmu.flush()
    batches = tmu.take_batches()
    check.expect("reload restores committed set", [(b.engine, [r.probe for r in b.rows]) for b in batches],
                 [(4, [7])])

    tmu.power_on_reset()
    check.expect("power-on clears committed set", (tmu.committed.engine, tmu.committed.flush), (0, FLUSH_DEFAULT))
    check.expect("unaligned access", tmu.ahb_read(REG_ENGINE + 2)[1], ERROR)
    check.expect("byte access", tmu.ahb_write(REG_ENGINE, 1, size=0), ERROR)
    check.expect("write to ID", tmu.ahb_write(REG_ID, 1), ERROR)
    check.expect("unlisted address", tmu.ahb_read(REG_DESC + 4 * 4)[1], ERROR)


def selftest(plant=False, plant_sign=False):
    check = Checker()
    check_field_rule(check, plant)
    check_sign_extension(check, plant_sign)
    check_descriptor(check)
    check_beats(check)
    check_batches(check)
    check_commit(check)
    verdict = "PASS" if check.failures == 0 else "FAIL"
    print("selftest %s: %d checks, %d failed" % (verdict, check.checks, check.failures))
    return check.failures == 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tmu_model.py")
    parser.add_argument("command", choices=["selftest"])
    parser.add_argument("--check-fails", action="store_true",
                        help="plant one wrong expectation, which must make the selftest fail")
    parser.add_argument("--check-sign-fails", action="store_true",
                        help="plant a sign extension on a 3-byte field, which must make the selftest fail")
    args = parser.parse_args(argv)
    return 0 if selftest(plant=args.check_fails, plant_sign=args.check_sign_fails) else 1


if __name__ == "__main__":
    sys.exit(main())
