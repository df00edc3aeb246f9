# ==========================================================================
# gen_wt_cases.py : bench cases of the wide-trie derivative
# ==========================================================================
"""Write the wide-trie derivative's twelve bench cases into tests/cases/wt.
That folder is written by this script alone, capacity.txt aside, so change
the script and never the files.

Every case starts as the power-recovered slice's case of the same name,
built by the 16-candidate derivative's generator at 24 candidates, and its
expected results are taken from the pce_wt model.  Six cases are written as
they are, so they equal tests/cases/lp byte for byte.  The other six run the
slice's case to its final drain and go on after a reset with a section of
wide rows: quarter reads (config), a hitless change of wide rows (hitless),
trie-row staging (staging), the capacity sets on the chosen row format
(prefixes), random traffic with high-half packets (random) and the high
half's compares at every level (leaves).  The lines of the slice's case are
kept, but for the final-line flag of its last line and, in random, the
result of its one bit-82 packet on a trie table.
"""

import argparse
import io
import pickle
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model" / "c16"))
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "wt"))

import gen_c16_cases as derivative  # noqa: E402
import gen_cases as base  # noqa: E402
import pic  # noqa: E402
import rules as rule_table  # noqa: E402
import ruleset  # noqa: E402
import trie  # noqa: E402
import wide  # noqa: E402
import wide_sets  # noqa: E402
import wide_trie  # noqa: E402
from gen_cases import (LINE_LIMIT, RULE_BITS, RuleCheck, key_for, observe,  # noqa: E402
                       observer_of, random_key, random_rule, table_words)
from pce_model import (ACTIONS, CANDIDATES, CONTROL, DESTINATION_PORTS,  # noqa: E402
                       DESTINATION_TRIE, MASK64, PROTOCOLS, RESET_SHADOW, RULES,
                       SOURCE_PORTS, SOURCE_TRIE, config_packet, control_word,
                       format_expected, format_stimulus, leaf_entry, lookup_key, node_entry,
                       port_entry, protocol_entry, split_key)
from pce_wt_model import TRIE_TABLES, WideSlice, high_half_packet, row_writes  # noqa: E402
from pce_wt_model import run as wide_run  # noqa: E402
from rules import WILDCARD, Rule, encode  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "wt"
SLICE_CANDIDATES = 24
CASE_LINES = 30000
WORKERS = 4


# --------------------------------------------------------------------------
# Packets
# --------------------------------------------------------------------------

def send_high(program, table, index, data):
    program.send(high_half_packet(table, index, 1, data))


def send_row(program, table, index, row):
    for key in row_writes(table, index, row):
        program.send(key)


def read_quarter(program, table, index, quarter):
    program.send(config_packet(table, index, 0, reserved=quarter >> 1, half=quarter & 1))


def read_row(program, table, index, order=(0, 1, 2, 3)):
    for quarter in order:
        read_quarter(program, table, index, quarter)


def restart(program):
    """A reset between the slice's case and a section, long enough that no
    write of the case lies in the reset's shadow."""
    program.idle(RESET_SHADOW + 1)
    program.reset(4)
    program.idle(3)


# --------------------------------------------------------------------------
# Checks of the slice's case
# --------------------------------------------------------------------------

class Bounded:
    """A check of the slice's case, held to the edges of that case."""

    def __init__(self, check, last):
        self.check = check
        self.last = last

    @property
    def count(self):
        return getattr(self.check, "count", 0)

    def __call__(self, edge, key, result, model):
        if edge <= self.last:
            self.check(edge, key, result, model)

    def finish(self):
        if hasattr(self.check, "finish"):
            self.check.finish()


def bound_checks(program):
    last = program.edge - 1
    program.checks = [Bounded(check, last) for check in program.checks]


# --------------------------------------------------------------------------
# Result board
# --------------------------------------------------------------------------

class SourceGroup:
    """Source codes of one bucket, which a destination region selects."""

    def __init__(self, board, bucket, region):
        self.board = board
        self.bucket = bucket
        self.region = region
        self.slot = 0

    def code(self):
        if self.slot == CANDIDATES:
            raise RuntimeError("source group of bucket %d is full" % self.bucket)
        code = (self.bucket << 6) | (self.slot + 1)
        self.board.rows[self.bucket][self.slot] = encode(
            (code, 12), (self.bucket << 6, 6), WILDCARD, WILDCARD, WILDCARD,
            40 + self.slot, self.slot + 1)
        self.slot += 1
        return code


class Board:
    """Rules that give every trie code of a section a result of its own.

    A destination code names one candidate by an exact destination field.
    Source codes are seen through a destination region whose level 1 leaf
    selects the group's bucket, where each candidate holds one source code.
    """

    def __init__(self, first_bucket, group_regions, bank=0):
        self.rows = {0: [0] * CANDIDATES}
        self.bucket = first_bucket
        self.slot = 0
        self.group_regions = list(group_regions)
        self.groups = []
        self.bank = bank

    def destination_code(self):
        if self.slot == CANDIDATES:
            self.bucket += 1
            self.slot = 0
        row = self.rows.setdefault(self.bucket, [0] * CANDIDATES)
        code = (self.bucket << 6) | (self.slot + 1)
        row[self.slot] = encode(WILDCARD, (code, 12), WILDCARD, WILDCARD, WILDCARD,
                                40 + self.slot, self.slot + 1)
        self.slot += 1
        return code

    def source_group(self, codes=CANDIDATES):
        """A group with room for this many codes, the last one if it has."""
        if self.groups and CANDIDATES - self.groups[-1].slot >= codes:
            return self.groups[-1]
        if self.slot:
            self.bucket += 1
            self.slot = 0
        bucket = self.bucket
        self.bucket += 1
        self.rows[bucket] = [0] * CANDIDATES
        group = SourceGroup(self, bucket, self.group_regions.pop(0))
        self.groups.append(group)
        return group

    def load(self, program, rng):
        for table in (SOURCE_PORTS, DESTINATION_PORTS):
            for index in range(24):
                program.write(table, index, port_entry(0, 0, 0, 0, valid=0))
        for index in range(8):
            program.write(PROTOCOLS, index, protocol_entry(index, 0, 0, valid=0))
        for index in range(32):
            program.write(ACTIONS, index, rng.getrandbits(64))
        program.write(SOURCE_TRIE, self.bank << 7, 0)
        for group in self.groups:
            program.write(DESTINATION_TRIE, (self.bank << 7) | group.region,
                          leaf_entry(0, 0, 0, group.bucket << 6, group.bucket << 6))
        for bucket, row in sorted(self.rows.items()):
            for candidate in range(CANDIDATES):
                program.write(RULES, (bucket << 5) | candidate, row[candidate])


class Lane:
    """A translator's walk down to one row under test.

    Level 1 holds a node of stride 0 in the row's region for a row at
    level 2 or 3, and level 2 one more for a row at level 3, so every
    address of the region reaches the row.
    """

    def __init__(self, board, first_table, level, region, pool, codes=CANDIDATES):
        self.board = board
        self.first_table = first_table
        self.level = level
        self.region = region
        self.table = first_table + level - 1
        self.index = (board.bank << 7) | region if level == 1 else pool[level - 2]
        self.group = board.source_group(codes + level - 1) if first_table == SOURCE_TRIE \
            else None
        self.parents = []
        if level > 1:
            self.parents.append((first_table, (board.bank << 7) | region,
                                 node_entry(self.code(), pool[0])))
        if level > 2:
            self.parents.append((first_table + 1, pool[0], node_entry(self.code(), pool[1])))

    def code(self):
        return self.group.code() if self.group else self.board.destination_code()

    def load(self, program):
        for table, index, entry in self.parents:
            program.write(table, index, entry)

    def key(self, rng, low_bits):
        address = (self.region << 25) | (low_bits & ((1 << 25) - 1))
        if self.group:
            return lookup_key(address, (self.group.region << 25) | rng.getrandbits(25),
                              rng.randrange(65536), rng.randrange(65536), rng.randrange(256),
                              rng.randrange(2), rng.getrandbits(22))
        return lookup_key(rng.getrandbits(25), address, rng.randrange(65536),
                          rng.randrange(65536), rng.randrange(256), rng.randrange(2),
                          rng.getrandbits(22))


# --------------------------------------------------------------------------
# Section: trie-row staging
# --------------------------------------------------------------------------

class StagedRow(Lane):
    """A leaf whose high half adds a second tail, in versions that differ in
    their codes.  Version 0 is a zero high half."""

    VERSIONS = 6

    def __init__(self, board, first_table, level, region, pool, rng, copy=0):
        super().__init__(board, first_table, level, region, pool)
        self.copy = copy
        self.shift = rng.choice((14, 15, 16))
        self.tail = rng.getrandbits(8)
        self.second_shift = rng.choice((2, 3, 4))
        self.second_tail = rng.getrandbits(10)
        self.lows = [leaf_entry(self.tail, self.shift, 8, self.code(), self.code())
                     for _ in range(2)]
        self.highs = [0] + [wide.leaf_high(self.second_tail, self.second_shift, 10,
                                           self.code(), self.code(), 4)
                            for _ in range(self.VERSIONS)]

    def probes(self, rng):
        """Keys that take the hit code, the second tail's two codes and the
        miss code."""
        other = (self.tail ^ (1 + rng.getrandbits(7))) << self.shift
        second = self.second_tail << self.second_shift
        outer = (self.second_tail ^ (1 + rng.getrandbits(6))) << self.second_shift
        return [self.key(rng, (self.tail << self.shift) | rng.getrandbits(self.shift)),
                self.key(rng, other | second),
                self.key(rng, other | outer),
                self.key(rng, other | (second ^ (0x3C0 << self.second_shift)))]


def staging_section(program, rng):
    restart(program)
    board = Board(1, range(100, 128))
    rows = []
    region = 1
    for first_table in (DESTINATION_TRIE, SOURCE_TRIE):
        for level in (1, 2, 3):
            for copy in range(2):
                pool = (16 * level + 2 * copy + first_table, 100 + 2 * level + copy + first_table)
                rows.append(StagedRow(board, first_table, level, region, pool, rng, copy))
                region += 1
    board.load(program, rng)
    program.write(CONTROL, 0, control_word(0, 0, 0, 1))
    for row in rows:
        row.load(program)
        program.write(row.table, row.index, row.lows[0])
    by_table = {row.table: [] for row in rows}
    for row in rows:
        by_table[row.table].append(row)

    def probe(row):
        for key in row.probes(rng):
            program.send(key)

    def traffic(count):
        for _ in range(count):
            program.send(rng.choice(rng.choice(rows).probes(rng)))

    def high(row, version):
        send_high(program, row.table, row.index, row.highs[version])

    def low(row, version=0):
        program.write(row.table, row.index, row.lows[version])

    for row in rows:
        probe(row)

    # high then low, then low alone
    for row in rows:
        high(row, 1)
        low(row)
        probe(row)
        traffic(2)
        low(row, 1)
        probe(row)

    # high twice, a read between, a lookup between
    for row in rows:
        high(row, 2)
        traffic(1)
        high(row, 3)
        low(row)
        probe(row)
        high(row, 4)
        read_row(program, row.table, row.index, rng.sample(range(4), 4))
        low(row, 1)
        read_row(program, row.table, row.index)
        high(row, 5)
        probe(row)
        traffic(3)
        low(row)
        probe(row)

    # a high half goes to the next low write of its own table, whatever the
    # index, and a low write elsewhere leaves it staged
    for table, pair in sorted(by_table.items()):
        first, second = pair
        high(first, 6)
        low(second, 1)
        probe(first)
        probe(second)
        others = [row for row in rows if row.table != table]
        for row in rng.sample(others, 3):
            low(row)
        low(first, 1)
        probe(first)
        probe(second)

    # pairs for different levels and both translators in consecutive slots,
    # bottom up as a subtree copy writes them
    def pairs(order, versions, gap=0):
        for row, version in zip(order, versions):
            high(row, version)
            low(row, rng.randrange(2))
            traffic(gap)
        for row in order:
            probe(row)

    destination = [row for row in rows if row.first_table == DESTINATION_TRIE]
    source = [row for row in rows if row.first_table == SOURCE_TRIE]
    for turn in range(4):
        lanes = [[row for row in side if row.copy == turn % 2] for side in (destination, source)]
        down = [lane[::-1] for lane in lanes]
        pairs(down[0], [1, 2, 3])
        pairs(down[1], [4, 5, 6])
        pairs([row for pair in zip(*down) for row in pair], rng.sample(range(1, 7), 6))
        pairs([row for pair in zip(*down) for row in pair], rng.sample(range(1, 7), 6), 1)
        pairs(down[0] + down[1][::-1], [turn + 1] * 6)

    # highs of three levels staged together, then their lows
    for side in (destination, source):
        for copy in range(2):
            lane = [row for row in side if row.copy == copy][::-1]
            versions = rng.sample(range(1, 7), 3)
            for row, version in zip(lane, versions):
                high(row, version)
            for row in lane:
                low(row)
            for row in lane:
                probe(row)

    # a level 3 half staged, then a low write to level 1 of the same translator
    for side in (destination, source):
        third = side[-1]
        first = side[0]
        high(third, 2)
        low(first, 1)
        traffic(2)
        probe(first)
        probe(third)
        low(third, 1)
        probe(third)

    # reset between a high half and its low half
    for row in rng.sample(rows, 4):
        high(row, 3)
        traffic(RESET_SHADOW + 1)
        program.reset(rng.choice((1, 2, 5)))
        program.idle(3)
        program.write(CONTROL, 0, control_word(0, 0, 0, 1))
        low(row)
        probe(row)
        traffic(4)

    # every row read whole
    for row in rows:
        read_row(program, row.table, row.index, rng.sample(range(4), 4))
    traffic(20)


# --------------------------------------------------------------------------
# Section: quarter reads and bit 82
# --------------------------------------------------------------------------

QUARTER_MARKS = (1 << 63) | (1 << 31)

# Rows that no lookup reaches: level 1 entries of bank 1, and free pool entries
READ_INDICES = (250, 251, 252, 253)


def config_section(program, rng):
    restart(program)
    board = Board(1, range(100, 128))
    rows = []
    for region, (first_table, level) in enumerate(
            [(first, level) for first in (DESTINATION_TRIE, SOURCE_TRIE) for level in (1, 2, 3)],
            start=1):
        rows.append(StagedRow(board, first_table, level, region,
                              (20 + region, 120 + region), rng))
    board.load(program, rng)
    program.write(CONTROL, 0, control_word(0, 1, 1, 1))
    for row in rows:
        row.load(program)
        send_row(program, row.table, row.index, wide.row_of(row.lows[0], row.highs[1]))

    def traffic(count):
        for _ in range(count):
            program.send(rng.choice(rng.choice(rows).probes(rng)))

    def marked():
        return rng.getrandbits(64) | QUARTER_MARKS

    # every quarter of every row, in order, reversed, back to back and
    # between lookups
    contents = {}
    for table in TRIE_TABLES:
        for index in READ_INDICES:
            contents[table, index] = (marked(), marked())
            send_high(program, table, index, contents[table, index][0])
            program.write(table, index, contents[table, index][1])
            read_quarter(program, table, index, rng.randrange(4))
    traffic(4)
    for table in TRIE_TABLES:
        for index in READ_INDICES:
            read_row(program, table, index)
        read_row(program, table, READ_INDICES[0], (3, 2, 1, 0))
        traffic(1)
    for _ in range(48):
        table = rng.choice(TRIE_TABLES)
        read_quarter(program, table, rng.choice(READ_INDICES), rng.randrange(4))
        traffic(rng.choice((0, 0, 1)))
    for row in rows:
        read_row(program, row.table, row.index, rng.sample(range(4), 4))
        traffic(1)

    # a read just behind the write of its row, in each quarter
    for table in TRIE_TABLES:
        for quarter in range(4):
            index = READ_INDICES[quarter]
            send_high(program, table, index, marked())
            program.write(table, index, marked())
            read_quarter(program, table, index, quarter)
            read_quarter(program, table, index, 3 - quarter)

    # reads of the row while a high half is staged, and a write's bit 81
    for table in TRIE_TABLES:
        index = rng.choice(READ_INDICES)
        program.send(high_half_packet(table, index, 1, marked(), half=1))
        read_row(program, table, index)
        traffic(1)
        program.send(config_packet(table, index, 1, marked(), half=1))
        read_row(program, table, index)

    # bit 82 with another reserved bit, and high halves beyond the table,
    # change no staging register
    for table in TRIE_TABLES:
        index = rng.choice(READ_INDICES)
        send_high(program, table, index, marked())
        for bit in (83, 84, 100, 126):
            program.send(config_packet(table, index, 1, marked(),
                                       reserved=1 | (1 << (bit - 82))))
            program.send(config_packet(table, index, 0, reserved=1 | (1 << (bit - 82)),
                                       half=bit & 1))
        for beyond in (256, 511, 4095):
            send_high(program, table, beyond, marked())
            read_quarter(program, table, beyond, 2 + (beyond & 1))
        program.write(table, index, marked())
        read_row(program, table, index)
    traffic(4)

    # bit 82 is malformed on every other table, a rule staging row included
    bucket = 60
    for candidate in range(3):
        program.write(RULES, (bucket << 5) | candidate, 0)
    for table in (CONTROL, SOURCE_PORTS, DESTINATION_PORTS, PROTOCOLS, RULES, ACTIONS, 12, 15):
        index = (bucket << 5) | 3 if table == RULES else 0
        program.send(config_packet(table, index, 1, MASK64, reserved=1))
        program.send(config_packet(table, index, 0, reserved=1, half=rng.randrange(2)))
    program.write(RULES, (bucket << 5) | 3, 0)
    for table in (CONTROL, SOURCE_PORTS, DESTINATION_PORTS, PROTOCOLS, ACTIONS):
        program.read(table, 0)
    program.read(RULES, (bucket << 5) | 3)
    traffic(8)
    for table in (CONTROL, 7, 8, 9, 12, 13, 14, 15):
        program.send(config_packet(table, 0, 0, reserved=1, half=1))
        traffic(1)


# --------------------------------------------------------------------------
# Section: the high half's compares at every level
# --------------------------------------------------------------------------

# (length, outer, shift) of second tails; lengths above 24 act as 24
SECOND_TAILS = ((24, 0, 0), (24, 12, 0), (23, 5, 1), (20, 15, 3), (16, 8, 8), (12, 4, 12),
                (8, 8, 16), (31, 7, 0), (9, 15, 6), (1, 0, 20), (4, 1, 20))

# (length, shift) of short tail pairs; lengths above 12 act as 12
SHORT_TAILS = ((12, 0), (12, 12), (31, 2), (8, 9), (5, 17), (1, 23), (11, 1))

# (length, shift) of a node's own guard and of its second guard; lengths
# above 23 act as 23, and guard bits above address bit 31 compare with zero
NODE_GUARDS = ((4, 20, 6, 8), (0, 0, 12, 4), (23, 0, 23, 2), (8, 16, 1, 0), (1, 24, 16, 3),
               (12, 20, 8, 12), (31, 1, 24, 0), (6, 5, 0, 0), (2, 10, 23, 20), (17, 8, 4, 21))

PRIORITY_LEAVES = 2

# The low half of a leaf under test hits on address bit 24 alone, so probes
# with that bit clear reach the high half's codes or the miss code.
LOW_TAIL_BIT = 24


def field_probes(address, shift, length):
    """The address with each bit of a field flipped alone, and the bits
    just outside it."""
    probes = []
    for bit in range(max(shift - 1, 0), min(shift + length + 1, LOW_TAIL_BIT)):
        probes.append(address ^ (1 << bit))
    return probes


def with_bits(address, shift, length, value):
    field = ((1 << length) - 1) << shift
    return (address & ~field) | ((value << shift) & field)


class Shapes:
    """Rows under test of one section, each on a lane of its own."""

    def __init__(self, program, rng):
        self.program = program
        self.rng = rng
        self.board = Board(1, range(127, 0, -1))
        self.regions = {DESTINATION_TRIE: 1, SOURCE_TRIE: 1}
        self.free = {table: 0 for table in TRIE_TABLES}
        self.rows = []
        self.probes = []

    def lane(self, first_table, level, codes):
        region = self.regions[first_table]
        self.regions[first_table] += 1
        pool = tuple(self.entry(first_table + number) for number in range(1, level))
        return Lane(self.board, first_table, level, region, pool, codes)

    def entry(self, table):
        index = self.free[table]
        if index == 256:
            raise RuntimeError("table %d is full" % table)
        self.free[table] += 1
        return index

    def add(self, lane, row, addresses, child=None):
        self.rows.append((lane, row, child))
        self.probes.append((lane, addresses))

    def load(self):
        if any(group.region < self.regions[DESTINATION_TRIE] for group in self.board.groups):
            raise RuntimeError("the destination lanes take the regions of source groups")
        self.board.load(self.program, self.rng)
        for lane, row, child in self.rows:
            lane.load(self.program)
            send_row(self.program, lane.table, lane.index, row)
            if child is not None:
                self.program.write(*child)

    def look_up(self):
        for lane, addresses in self.probes:
            for address in addresses:
                self.program.send(lane.key(self.rng, address))

    def base(self):
        return self.rng.getrandbits(LOW_TAIL_BIT)

    def second_tail(self, first_table, level, shape):
        length, outer, shift = shape
        lane = self.lane(first_table, level, 4)
        tail = self.rng.getrandbits(min(length, 24))
        row = wide.row_of(leaf_entry(1, LOW_TAIL_BIT, 1, lane.code(), lane.code()),
                          wide.leaf_high(tail, shift, length, lane.code(), lane.code(), outer))
        address = with_bits(self.base(), shift, min(length, 24), tail)
        self.add(lane, row, [address, address | (1 << LOW_TAIL_BIT)]
                 + field_probes(address, shift, min(length, 24)))

    def short_tails(self, first_table, level, shape):
        length, shift = shape
        lane = self.lane(first_table, level, 4)
        compared = min(length, 12)
        first = self.rng.getrandbits(12)
        second = first ^ (1 + self.rng.getrandbits(11)) if compared else self.rng.getrandbits(12)
        row = wide.row_of(leaf_entry(1, LOW_TAIL_BIT, 1, lane.code(), lane.code()),
                          wide.short_high(first, second, shift, length, lane.code(),
                                          lane.code()))
        one = with_bits(self.base(), shift, compared, first)
        two = with_bits(self.base(), shift, compared, second)
        self.add(lane, row, [one, two, two | (1 << LOW_TAIL_BIT)]
                 + field_probes(one, shift, compared) + field_probes(two, shift, compared)[::3])

    def overlapping(self, first_table, level):
        """Both tails of a leaf over the same bits, so every code of the
        select meets every other."""
        rng = self.rng
        lane = self.lane(first_table, level, 5)
        low_length, high_length = rng.randint(6, 14), rng.randint(6, 14)
        low_shift, high_shift = rng.randrange(24 - low_length), rng.randrange(24 - high_length)
        low_outer, high_outer = rng.randrange(low_length), rng.randrange(high_length)
        address = self.base()
        low_tail = (address >> low_shift) & ((1 << low_length) - 1)
        high_tail = (address >> high_shift) & ((1 << high_length) - 1)
        row = wide.row_of(leaf_entry(low_tail, low_shift, low_length, lane.code(), lane.code(),
                                     low_outer),
                          wide.leaf_high(high_tail, high_shift, high_length, lane.code(),
                                         lane.code(), high_outer))
        bits = (((1 << low_length) - 1) << low_shift) | (((1 << high_length) - 1) << high_shift)
        addresses = [address]
        for _ in range(23):
            flips = rng.getrandbits(LOW_TAIL_BIT) & bits & rng.getrandbits(LOW_TAIL_BIT)
            addresses.append(address ^ (flips or 1 << rng.randrange(LOW_TAIL_BIT)))
        self.add(lane, row, addresses)

    def guarded(self, first_table, level, shape):
        """A node with both guards over an address that passes them, and a
        child leaf that hits on address bit 0 and else keeps the code that
        the node passes down."""
        first_length, first_shift, second_length, second_shift = shape
        lane = self.lane(first_table, level, 4)
        address = (lane.region << 25) | self.base()
        child_table = lane.table + 1
        child_index = self.entry(child_table)
        code = lane.code()
        low = node_entry(code, child_index, 0, 0,
                         (address >> first_shift) & ((1 << 23) - 1), first_shift, first_length)
        high = wide.node_high(lane.code(), lane.code(),
                              (address >> second_shift) & ((1 << 23) - 1), second_shift,
                              second_length)
        child = (child_table, child_index, leaf_entry(1, 0, 1, lane.code(), 0, 1))
        low_bits = address & ((1 << 25) - 1)
        probes = [low_bits | 1, low_bits & ~1]
        for length, shift in ((first_length, first_shift), (second_length, second_shift)):
            compared = min(length, 23)
            for bit in range(max(shift - 1, 0), min(shift + compared + 1, 25)):
                probes.append(low_bits ^ (1 << bit))
        self.add(lane, wide.row_of(low, high), probes, child)

    def last_node(self, first_table):
        """A node at level 3 with its high half set, which it ignores."""
        rng = self.rng
        lane = self.lane(first_table, 3, 1)
        address = self.base()
        high = wide.node_high(lane.code(), lane.code(), rng.getrandbits(23), rng.randrange(8),
                              rng.randint(1, 23))
        row = wide.row_of(node_entry(lane.code(), rng.getrandbits(8), rng.randrange(9), 0,
                                     rng.getrandbits(23), rng.randrange(8), rng.randint(1, 23)),
                          high)
        self.add(lane, row, [address ^ rng.getrandbits(LOW_TAIL_BIT) for _ in range(6)])


class Sweep:
    """One lane whose row is written again for every compare length, with
    probes on both sides of the last compared bit."""

    def __init__(self, shapes, first_table, level, kind):
        self.shapes = shapes
        self.kind = kind
        self.lane = shapes.lane(first_table, level, 4)
        self.codes = [self.lane.code() for _ in range(4)]
        self.child = None
        if kind == "guard":
            self.child = (self.lane.table + 1, shapes.entry(self.lane.table + 1))
        self.address = shapes.base() | (self.lane.region << 25)

    def steps(self):
        """(row, probe addresses) for every length."""
        hit, miss, first, second = self.codes
        address = self.address
        low_bits = address & ((1 << 25) - 1)
        lower = leaf_entry(1, LOW_TAIL_BIT, 1, hit, miss)

        def edges(shift, length, limit):
            return [low_bits ^ (1 << bit) for bit in (shift + length - 1, shift + length)
                    if shift <= bit < limit]

        steps = []
        if self.kind == "guard":
            # each guard alone, so that the other does not hide its edge
            for length in range(25):
                for own, other in ((length, 0), (0, length)):
                    low = node_entry(hit, self.child[1], 0, 0,
                                     (address >> 1) & ((1 << 23) - 1), 1, own)
                    high = wide.node_high(first, second, address & ((1 << 23) - 1), 0, other)
                    steps.append((wide.row_of(low, high),
                                  [low_bits | 1, low_bits & ~1] + edges(1, own, 25)
                                  + edges(0, other, 25)))
            return steps
        for length in range(26):
            compared = min(length, 24)
            outer = (3 * length) % 16
            kept = min(outer, compared)
            probes = [low_bits] + edges(0, compared, 24) + edges(0, compared - kept, 24)
            if self.kind == "low":
                row = leaf_entry(low_bits & ((1 << 24) - 1), 0, length, hit, miss, outer)
            elif self.kind == "high":
                row = wide.row_of(lower, wide.leaf_high(low_bits & ((1 << 24) - 1), 0, length,
                                                        first, second, outer))
            else:
                if length > 13:
                    continue
                row = wide.row_of(lower, wide.short_high(low_bits & 0xFFF,
                                                         (low_bits ^ 0xFFF) & 0xFFF, 0, length,
                                                         first, second))
                probes = [low_bits] + edges(0, min(length, 12), 12)
            steps.append((row, probes))
        return steps

    def run(self, program, rng):
        lane = self.lane
        for row, probes in self.steps():
            send_row(program, lane.table, lane.index, row)
            for address in probes:
                program.send(lane.key(rng, address))


def shapes_section(program, rng):
    restart(program)
    shapes = Shapes(program, rng)
    for first_table in (DESTINATION_TRIE, SOURCE_TRIE):
        for level in (1, 2, 3):
            for shape in SECOND_TAILS:
                shapes.second_tail(first_table, level, shape)
            for shape in SHORT_TAILS:
                shapes.short_tails(first_table, level, shape)
            for _ in range(PRIORITY_LEAVES):
                shapes.overlapping(first_table, level)
            if level < 3:
                for shape in NODE_GUARDS:
                    shapes.guarded(first_table, level, shape)
            else:
                shapes.last_node(first_table)
                shapes.last_node(first_table)
    sweeps = [Sweep(shapes, first_table, level, kind)
              for first_table in (DESTINATION_TRIE, SOURCE_TRIE) for level in (1, 2, 3)
              for kind in ("low", "high", "short", "guard") if kind != "guard" or level < 3]
    shapes.load()
    for sweep in sweeps:
        sweep.lane.load(program)
        if sweep.child:
            program.write(*sweep.child, leaf_entry(1, 0, 1, sweep.codes[1], 0, 1))
    program.write(CONTROL, 0, control_word(0, 0, 0, 1))
    shapes.look_up()

    # every compare length, one row rewritten in place
    for sweep in sweeps:
        sweep.run(program, rng)


# --------------------------------------------------------------------------
# Section: capacity sets on the wide rows
# --------------------------------------------------------------------------

def offered_sets():
    """(name, prefixes, prefixes fitted first) of every capacity set."""
    sets = [("source", ruleset.prefix_set(random.Random(101)), ruleset.DR1_PREFIXES),
            ("destination", ruleset.prefix_set(random.Random(102)), ruleset.DR1_PREFIXES),
            ("exact", list(ruleset.EXACT_SET), ()),
            ("nested", list(ruleset.NESTED_CHAIN), ())]
    for count in (8, 32, 128):
        sets.append(("hosts %d" % count,
                     ruleset.subnet_hosts(random.Random(count), ruleset.EXACT_SUBNET, count), ()))
    sets.append(("subnets", ruleset.clustered_subnets(random.Random(1)), ()))
    return sets


# The builder tells an empty entry by identity, so a fit crosses between
# processes with that entry pickled by reference.
class FitPickler(pickle.Pickler):
    def persistent_id(self, obj):
        return "empty" if obj is trie.EMPTY else None


class FitUnpickler(pickle.Unpickler):
    def persistent_load(self, pid):
        return trie.EMPTY


def fit_task(task):
    name, prefixes, first = task
    buffer = io.BytesIO()
    FitPickler(buffer).dump(wide_sets.fit_prefixes(prefixes, None, first))
    return name, buffer.getvalue()


def wide_fits():
    """Every capacity set fitted on the chosen format, in parallel."""
    tasks = offered_sets()
    with ProcessPoolExecutor(WORKERS) as pool:
        fits = dict(pool.map(fit_task, sorted(tasks, key=lambda task: -len(task[1]))))
    return [(name, prefixes, FitUnpickler(io.BytesIO(fits[name])).load())
            for name, prefixes, _ in tasks]


def send_writes(program, writes):
    for key in wide_sets.packets(writes):
        program.send(key)


def capacity_section(program, rng):
    fits = wide_fits()
    restart(program)
    offered = {name: prefixes for name, prefixes, _ in fits}
    fitted = {name: fit_result for name, _, fit_result in fits}
    source_fit = fitted["source"]
    destination_fit = fitted["destination"]

    # destination phase: one rule a fitted prefix, every boundary address
    destination_rules = [Rule(("destination", prefix), destination=prefix,
                              action=prefix[1] + 1)
                         for prefix in sorted(destination_fit.accepted,
                                              key=lambda item: (-item[1], item[0]))]
    codes = pic.assign_bucketed(destination_fit.accepted,
                                {prefix: 1 for prefix in destination_fit.accepted}, 0,
                                CANDIDATES)
    setup = wide_sets.assemble(rng, source_fit, destination_fit, destination_rules, codes,
                               ties=0)
    reachable = sorted({code >> 6 for code, _ in codes.values()} | {0})
    send_writes(program, setup.writes(rule_buckets=reachable, actions=range(34)))
    program.write(CONTROL, 0, control_word(0, 0, 0, 1))
    first = program.edge
    for prefix in offered["destination"]:
        for address in trie.boundary_addresses(prefix):
            program.send(lookup_key(rng.getrandbits(32), address, rng.randrange(65536),
                                    rng.randrange(65536), rng.choice([6, 17])))
    observe(program, RuleCheck(table_words(setup.table), destination_rules, first,
                               program.edge - 1))

    # source phase: a group of source rules in each bucket, which a fitted
    # destination prefix reaches
    _, nodes = pic.prefix_tree(destination_fit.accepted)
    bucket_address = {}
    for prefix in sorted(destination_fit.accepted):
        probe = base.representative(nodes, prefix)
        if probe is not None:
            bucket = wide_trie.walk(setup.destination_image, probe, 0) >> 6
            bucket_address.setdefault(bucket, probe)
    ordered = sorted(source_fit.accepted)
    groups = [ordered[index:index + CANDIDATES] for index in range(0, len(ordered), CANDIDATES)]
    buckets = sorted(bucket_address)[:len(groups)]
    if len(buckets) < len(groups):
        raise RuntimeError("too few destination buckets for the source groups")
    words = {}
    group_rules = []
    for group, bucket in zip(groups, buckets):
        made = [Rule(("source", prefix), source=prefix, action=prefix[1] + 1)
                for prefix in sorted(group, key=lambda item: (-item[1], item[0]))]
        group_rules.append(made)
        row = [0] * CANDIDATES
        for rank, (rule, slot) in enumerate(zip(made, rng.sample(range(CANDIDATES),
                                                                  len(made)))):
            row[slot] = encode(setup.codebook.source[rule.source], WILDCARD, WILDCARD,
                               WILDCARD, WILDCARD, 100 - rank, rule.action)
            words[row[slot] & RULE_BITS] = rule
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    first = program.edge
    group_of_edge = {}
    for prefix in offered["source"]:
        position = max(0, base.bisect_right(ordered, prefix) - 1)
        group = min(position // CANDIDATES, len(groups) - 1)
        for address in trie.boundary_addresses(prefix):
            group_of_edge[program.edge] = group
            program.send(lookup_key(address, bucket_address[buckets[group]],
                                    rng.randrange(65536), rng.randrange(65536),
                                    rng.choice([6, 17])))
    observe(program, RuleCheck(words, lambda edge: group_rules[group_of_edge[edge]], first,
                               program.edge - 1))

    # clustered hosts and nested subnets, each set alone in the destination trie
    for name, prefixes, fit_result in fits[2:]:
        accepted = fit_result.accepted
        rule_list = [Rule(("directed", prefix), destination=prefix, action=prefix[1] + 1)
                     for prefix in sorted(accepted, key=lambda item: (-item[1], item[0]))]
        codes = pic.assign_bucketed(accepted, {prefix: 1 for prefix in accepted}, 0,
                                    CANDIDATES)
        if codes is None:
            raise RuntimeError("the %s rules do not fit the buckets" % name)
        table = rule_table.fill(rule_list, rule_table.Codebook({}, codes, {}, {}, {}), rng,
                                ties=0)
        _, writes = wide_trie.pack(fit_result, codes, 0)
        send_writes(program, [(DESTINATION_TRIE + level - 1, index, row)
                              for level, index, row in writes])
        buckets = sorted({code >> 6 for code, _ in codes.values()} | {0})
        for index, word in rule_table.table_writes(table, buckets):
            program.write(RULES, index, word)
        first = program.edge
        addresses = {address for prefix in prefixes for address in trie.boundary_addresses(prefix)}
        probes = ruleset.EXACT_PROBES if name == "exact" else ()
        for address in sorted(addresses | set(probes)):
            program.send(lookup_key(rng.getrandbits(32), address, rng.randrange(65536),
                                    rng.randrange(65536), rng.choice([6, 17])))
        observe(program, RuleCheck(table_words(table), rule_list, first, program.edge - 1))

    wanted = {address for prefix in ruleset.DR1_PREFIXES
              for address in trie.boundary_addresses(prefix)}
    for field in ("source", "destination"):
        sent = {split_key(cycle.key_data)[field] for cycle in program.cycles
                if cycle.key_valid and not cycle.key_data >> 127}
        if not wanted <= sent:
            raise RuntimeError("DR-1 boundary addresses missing from the %s phase" % field)


# --------------------------------------------------------------------------
# Section: hitless change of wide rows
# --------------------------------------------------------------------------

def trie_bursts(steps, rng):
    """The change's trie rows, both translators' interleaved with each kept
    bottom up, cut into bursts of one to three rows."""
    sides = [[step for step in steps if step[0] == "write" and step[1] in tables]
             for tables in ((4, 5, 6), (1, 2, 3))]
    for side in sides:
        side.sort(key=lambda step: -step[1])
    merged = []
    while any(sides):
        for side in sides:
            if side:
                merged.append(side.pop(0))
    bursts = []
    while merged:
        size = rng.choice((1, 1, 2, 3))
        bursts.append(merged[:size])
        del merged[:size]
    return bursts


def hitless_section(program, rng):
    restart(program)
    first = program.edge
    planner = wide_sets.planner()
    sources = sorted(random.Random(1110).sample(ruleset.prefix_set(random.Random(101)), 100))
    destinations = sorted(random.Random(1111).sample(ruleset.prefix_set(random.Random(102)),
                                                     100))
    source_fit = wide_sets.fit_prefixes(sources, planner)
    destination_fit = wide_sets.fit_prefixes(destinations, planner)
    setup = wide_sets.access_setup(rng, source_fit, destination_fit, 900, spare=10, ties=0)
    change = wide_sets.plan_change(setup, rng, planner)
    if change is None:
        raise RuntimeError("no subnet can take a hitless insertion of wide rows")
    wide_sets.build_change(change, setup, rng, 250)

    # the inactive halves of the banked codes are random until the change
    loads = []
    for table, index, data in setup.writes(rule_buckets=setup.used_buckets()):
        if table in (SOURCE_PORTS, DESTINATION_PORTS):
            data = (data & ~(0x7F << 39)) | (rng.getrandbits(7) << 39)
        elif table == PROTOCOLS:
            data = (data & ~(0xF << 12)) | (rng.getrandbits(4) << 12)
        loads.append((table, index, data))
    send_writes(program, loads)

    words = table_words(setup.table)
    for candidate, _, word in change.copies:
        words[word & RULE_BITS] = setup.table.owner[change.bucket][candidate]
    words[change.added_word & RULE_BITS] = change.added_rule
    subnet_rules = [rule for _, rule in change.changed] + [change.added_rule]
    placed = [owner for bucket in setup.used_buckets()
              for owner in setup.table.owner[bucket] if owner]

    def next_key():
        draw = rng.random()
        if draw < 0.45:
            return key_for(rng, rng.choice(subnet_rules))
        if draw < 0.55:
            return lookup_key(rng.getrandbits(32), ruleset.random_address(rng, change.added),
                              rng.randrange(65536), rng.randrange(65536), rng.choice([6, 17]))
        if draw < 0.9:
            return key_for(rng, rng.choice(placed))
        return random_key(rng)

    def traffic(count):
        for _ in range(count):
            program.send(next_key())

    traffic(100)
    for burst in trie_bursts(change.steps, rng):
        send_writes(program, [step[1:] for step in burst])
        traffic(rng.choice((1, 1, 2)))
    switch = None
    for step in change.steps:
        if step[0] == "mark":
            switch = program.edge
        elif not 1 <= step[1] <= 6:
            program.write(*step[1:])
            traffic(rng.choice((1, 1, 2, 3)))
    traffic(200)

    # every quarter of the rows that the change wrote, with keys between
    written = sorted({(step[1], step[2]) for step in change.steps
                      if step[0] == "write" and 1 <= step[1] <= 6 and step[3] >> 64})
    for table, index in rng.sample(written, min(24, len(written))):
        read_row(program, table, index, rng.sample(range(4), 4))
        traffic(1)
    traffic(50)

    rule_lists = (change.old_rules, change.new_rules)
    observe(program, RuleCheck(words, lambda edge: rule_lists[edge >= switch], first))
    observe(program, AddedCheck((change.bucket << 5) | change.added_slot, switch))


class AddedCheck:
    """The rule that the change adds wins some lookups after the flip."""

    def __init__(self, index, switch):
        self.index = index
        self.switch = switch
        self.wins = 0

    def __call__(self, edge, key, result, model):
        if edge >= self.switch and result and result[0] == "lookup" and result[1] >> 63 \
                and (result[1] >> 51) & 0x7FF == self.index:
            self.wins += 1

    def finish(self):
        if self.wins == 0:
            raise RuntimeError("no lookup after the flip takes the added rule")


# --------------------------------------------------------------------------
# Section: random traffic with high halves
# --------------------------------------------------------------------------

def random_high(rng):
    """A high half of any kind, most with short compares so that they match."""
    draw = rng.random()
    if draw < 0.3:
        return 0
    if draw < 0.4:
        return rng.getrandbits(63)
    if draw < 0.5:
        return rng.getrandbits(64) | wide.ENABLE
    length = rng.choice((0, 1, 2, 3, 4, rng.randrange(32)))
    shift = rng.randrange(32)
    if draw < 0.7:
        return wide.leaf_high(rng.getrandbits(24), shift, length, rng.getrandbits(12),
                              rng.getrandbits(12), rng.getrandbits(4))
    if draw < 0.85:
        return wide.short_high(rng.getrandbits(12), rng.getrandbits(12), shift, length,
                               rng.getrandbits(12), rng.getrandbits(12))
    return wide.node_high(rng.getrandbits(12), rng.getrandbits(12), rng.getrandbits(23), shift,
                          length)


def random_section(program, rng):
    restart(program)
    rows = {table: [0] * 256 for table in TRIE_TABLES}
    bank = 0

    def write_row(table, index, row):
        if index < 256:
            rows[table][index] = row
        send_row(program, table, index, row)

    for table in TRIE_TABLES:
        for index in range(256):
            write_row(table, index, wide.row_of(base.random_trie_entry(rng), random_high(rng)))
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for index in range(24):
            program.write(table, index, base.random_port(rng))
    for index in range(8):
        program.write(PROTOCOLS, index, protocol_entry(rng.choice([6, 17, 1, rng.randrange(256)]),
                                                       rng.getrandbits(4), rng.getrandbits(4),
                                                       rng.random() < 0.8))
    for bucket in range(64):
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, random_rule(rng))
    for index in range(256):
        program.write(ACTIONS, index, rng.getrandbits(64))
    program.write(CONTROL, 0, 0)

    def guided(first_table):
        lows = {table: [row & MASK64 for row in rows[table]] for table in TRIE_TABLES}
        return base.guided_address(rng, lows, first_table, bank)

    for _ in range(4200):
        draw = rng.random()
        if draw < 0.25:
            program.send(random_key(rng))
        elif draw < 0.55:
            fields = split_key(random_key(rng))
            program.send(lookup_key(guided(SOURCE_TRIE), guided(DESTINATION_TRIE),
                                    fields["source_port"], fields["destination_port"],
                                    fields["protocol"], fields["fragment"], rng.getrandbits(22)))
        elif draw < 0.68:
            table = rng.choice(TRIE_TABLES) if rng.random() < 0.7 else rng.randrange(16)
            index = rng.randrange(256) if rng.random() < 0.9 else rng.randrange(4096)
            read_quarter(program, table, index, rng.randrange(4)) if table in TRIE_TABLES \
                else program.send(config_packet(table, index, 0, reserved=rng.randrange(2),
                                                half=rng.randrange(2)))
        elif draw < 0.85:
            table = rng.choice(TRIE_TABLES)
            index = rng.randrange(256) if rng.random() < 0.95 else rng.randrange(256, 4096)
            row = wide.row_of(base.random_trie_entry(rng), random_high(rng))
            if rng.random() < 0.2:
                send_high(program, table, index, wide.high_half(row))
            elif rng.random() < 0.2:
                program.write(table, index, row & MASK64)
                if index < 256:
                    rows[table][index] = row & MASK64
            else:
                write_row(table, index, row)
        elif draw < 0.9:
            table = rng.choice((CONTROL, CONTROL, RULES, ACTIONS, SOURCE_PORTS, PROTOCOLS))
            if table == CONTROL:
                data = rng.getrandbits(4)
                bank = data & 1
            elif table == RULES:
                data = random_rule(rng)
            elif table == SOURCE_PORTS:
                data = base.random_port(rng)
            else:
                data = rng.getrandbits(64)
            program.write(table, rng.randrange(base.table_size(table)), data)
        elif draw < 0.95:
            program.send(config_packet(rng.randrange(16), rng.randrange(4096), rng.randrange(2),
                                       rng.getrandbits(64), 1 | (1 << rng.randrange(1, 45))
                                       if rng.random() < 0.5 else 1, rng.randrange(2)))
        else:
            program.idle(rng.choice([1, 1, 2, 3, 7]))


# --------------------------------------------------------------------------
# Writing the files
# --------------------------------------------------------------------------

def count_kinds(cycles):
    counts = {"lookup": 0, "read": 0, "write": 0, "high": 0, "malformed": 0}
    for cycle in cycles:
        if not (cycle.rst_n and cycle.key_valid):
            continue
        packet = WideSlice.decode(cycle.key_data)
        kind = packet[0]
        if kind == "read" and packet[3] & 2:
            kind = "high"
        counts[{"write high": "high"}.get(kind, kind)] += 1
    return counts


def emit(name, program, output):
    """The revision's emit with the wide model and a longer line limit."""
    cycles = program.cycles
    if len(cycles) > min(CASE_LINES, LINE_LIMIT):
        raise RuntimeError("%s has %d cycles" % (name, len(cycles)))
    if any(cycle.rst_n for cycle in cycles[:4]):
        raise RuntimeError("%s does not begin with four reset cycles" % name)
    expected, _ = wide_run(cycles, observer=observer_of(program))
    for check in program.checks:
        if hasattr(check, "finish"):
            check.finish()
    if program.window is not None:
        first, last = program.window
        for edge in range(first, last + 1):
            expected[edge].window = 1
            if program.window_idle:
                if expected[edge].valid:
                    raise RuntimeError("%s idle window cycle %d holds a result" % (name, edge))
            elif not (expected[edge].valid and expected[edge].kind):
                raise RuntimeError("%s window cycle %d holds no lookup result" % (name, edge))
    (output / (name + ".stim")).write_text(format_stimulus(cycles))
    (output / (name + ".exp")).write_text(format_expected(expected))
    counts = count_kinds(cycles)
    results = sum(1 for out in expected if out.valid)
    hits = sum(1 for out in expected if out.valid and out.kind and out.data >> 63)
    checked = sum(check.count for check in program.checks if hasattr(check, "count"))
    print("%-9s %6d cycles %5d lookups %4d hits %5d reads %5d writes %4d high %3d malformed "
          "%5d results %5d checked" % (name, len(cycles), counts["lookup"], hits,
                                       counts["read"], counts["write"], counts["high"],
                                       counts["malformed"], results, checked))
    return len(cycles)


SECTIONS = {
    "config": config_section,
    "leaves": shapes_section,
    "prefixes": capacity_section,
    "hitless": hitless_section,
    "random": random_section,
    "staging": staging_section,
}


def build(name, builder, sets):
    program = builder(sets)
    section = SECTIONS.get(name)
    if section is None:
        return program
    bound_checks(program)
    section(program, random.Random("wt " + name))
    program.drain()
    return program


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of the wide-trie "
                                     "derivative.")
    parser.add_argument("output", nargs="?", type=Path, default=OUTPUT,
                        help="case folder (default: tests/cases/wt)")
    parser.add_argument("--only", nargs="*", default=None, metavar="NAME",
                        help="write only these cases")
    arguments = parser.parse_args()
    derivative.size_model(SLICE_CANDIDATES)
    names = [name for name, _ in derivative.CASES]
    unknown = set(arguments.only or ()) - set(names)
    if unknown:
        parser.error("no case named %s" % ", ".join(sorted(unknown)))
    arguments.output.mkdir(parents=True, exist_ok=True)
    sets = base.ReviewSets()
    total = 0
    for name, builder in derivative.CASES:
        if arguments.only and name not in arguments.only:
            continue
        total += emit(name, build(name, builder, sets), arguments.output)
    print("total     %6d cycles" % total)


if __name__ == "__main__":
    main()
