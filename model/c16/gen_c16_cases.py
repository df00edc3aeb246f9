# ==========================================================================
# gen_c16_cases.py : bench cases of the 16-candidate derivative
# ==========================================================================
"""Write the fragment-rule revision's twelve bench cases, sized to the
derivative's candidate count, into tests/cases/c16.  That folder is
written by this script alone, so change the script and never the files.

The base generator and the revision's fragment case are reused with the
model sized to the count.  The cases here replace those that name
candidates past 15, and take their bound probes from the count.  At 24
candidates every file equals the revision's own.
"""

import argparse
import importlib.util
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as base  # noqa: E402
import pce_model  # noqa: E402
import pic  # noqa: E402
import rules  # noqa: E402
import ruleset  # noqa: E402
import trie  # noqa: E402
import update  # noqa: E402
from gen_cases import (CASE_LIMIT, HALF_MARKS, PORT_CODES, PROBE_PORT,  # noqa: E402
                       PROBE_PROTOCOLS, RESERVED_LOW, TOTAL_LIMIT, Program, ReviewSets,
                       RuleCheck, bucket_address, constant_level1, exact, host_block,
                       key_for, leaf_tries, mask_buckets, observe, plain_tables,
                       round_robin, small_setup, table_words, tree_pairs, wildcard_rule,
                       zero_fields)
from pce_model import (ACTIONS, CONTROL, DESTINATION_PORTS, DESTINATION_TRIE,  # noqa: E402
                       MASK32, MASK64, MAX_GUARD, PROTOCOLS, RULES, SOURCE_PORTS, SOURCE_TRIE,
                       config_packet, control_word, leaf_entry, lookup_key, node_entry,
                       port_entry, protocol_entry, split_key)
from rules import WILDCARD, Rule, encode  # noqa: E402

PACKAGE = ROOT / "rtl" / "c16" / "pce_pkg.sv"
REVISION_PATCH = ROOT / "eco" / "fragment_cases.patch"
OUTPUT = ROOT / "tests" / "cases" / "c16"

CANDIDATES = pce_model.CANDIDATES
PORT_ENTRIES = 24
RULES_PER_SRAM = 4

# Port entries past the last candidate get probe buckets of their own
UPPER_CODE_BUCKETS = 24
UPPER_PAIR_BUCKETS = 28


# --------------------------------------------------------------------------
# Revision generator and model size
# --------------------------------------------------------------------------

def load_revision(patch_file):
    """The revision's generator, taken from the patch that adds it."""
    lines = patch_file.read_text().splitlines(keepends=True)
    header = re.match(r"@@ -0,0 \+1,(\d+) @@", lines[2]) if len(lines) > 2 else None
    if header is None or lines[1].rstrip() != "+++ b/model/gen_eco_cases.py":
        raise RuntimeError("%s does not add model/gen_eco_cases.py" % patch_file)
    body = lines[3:]
    if len(body) != int(header.group(1)) or any(not line.startswith("+") for line in body):
        raise RuntimeError("%s holds more than the new file" % patch_file)
    spec = importlib.util.spec_from_loader("gen_eco_cases", loader=None)
    module = importlib.util.module_from_spec(spec)
    sys.modules["gen_eco_cases"] = module
    source = "".join(line[1:] for line in body)
    exec(compile(source, "model/gen_eco_cases.py", "exec"), module.__dict__)
    return module


revision = load_revision(REVISION_PATCH)

from gen_eco_cases import (BANKED, BANK1_CODE, BOTH_PORTS, DESTINATION_ONLY,  # noqa: E402
                           FRAGMENT_RULE, MATCH_CODE, MATCH_PORT, NO_PORTS, PRIORITY,
                           SCENARIOS, SOURCE_ONLY, TIE, rule)


def package_candidates(package=PACKAGE):
    match = re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise RuntimeError("%s gives no CANDIDATES" % package)
    return int(match.group(1))


def size_model(count):
    """Give every model module the candidate count.

    The modules import CANDIDATES by name, and their functions read it at
    call time, so each module's own name is set.
    """
    for module in (pce_model, rules, ruleset, update, base, revision, sys.modules[__name__]):
        module.CANDIDATES = count
    pce_model.RULE_SRAMS = count // RULES_PER_SRAM
    stale = sorted(name for name, module in list(sys.modules.items())
                   if getattr(module, "__dict__", {}).get("CANDIDATES", count) != count)
    if stale:
        raise RuntimeError("CANDIDATES not sized in %s" % ", ".join(stale))


def present(candidates, substitute):
    """The candidate, or tuple of candidates, where the part has them all,
    else the substitute."""
    wanted = candidates if isinstance(candidates, tuple) else (candidates,)
    return candidates if max(wanted) < CANDIDATES else substitute


# --------------------------------------------------------------------------
# Case: config
# --------------------------------------------------------------------------

def case_config(sets):
    rng = random.Random(1004)
    setup = small_setup(sets, 2004)
    program = Program()
    program.start()
    used_buckets = setup.used_buckets()
    program.load(setup.writes(rule_buckets=used_buckets))
    for index in range(128):
        for table_base, image in ((SOURCE_TRIE, setup.source_image),
                                  (DESTINATION_TRIE, setup.destination_image)):
            program.write(table_base, 128 + index, image.level1[index])
    placed = [owner for bucket in used_buckets for owner in setup.table.owner[bucket] if owner]

    def lookups(count):
        for _ in range(count):
            program.send(key_for(rng, rng.choice(placed)))

    # control register
    for value in (MASK64, 0x5, 0x8, 0x3, 0x0):
        program.write(CONTROL, 0, value)
        program.read(CONTROL, 0)
        lookups(1)
    program.read(CONTROL, 0)
    program.write(CONTROL, 0, 0x1)
    lookups(2)
    program.write(CONTROL, 0, 0x0)
    lookups(2)

    # flop tables, every entry read back, then all-ones and restore
    for table, entries in ((SOURCE_PORTS, setup.source_ports),
                           (DESTINATION_PORTS, setup.destination_ports),
                           (PROTOCOLS, setup.protocols)):
        for index in range(len(entries)):
            program.read(table, index)
        for index in (0, len(entries) - 1):
            lookups(1)
            program.write(table, index, MASK64)
            program.read(table, index)
            lookups(1)
            program.write(table, index, rng.getrandbits(64))
            program.write(table, index, entries[index])
            program.read(table, index)
            lookups(1)

    # SRAM tables: entries no lookup reaches
    for table_base, image in ((SOURCE_TRIE, setup.source_image),
                              (DESTINATION_TRIE, setup.destination_image)):
        for level in (2, 3):
            table = table_base + level - 1
            free = [index for index in range(256) if image.table(level)[index] is None]
            picks = sorted(set([free[0], free[-1]] + rng.sample(free, 4)))
            for index in picks:
                program.write(table, index, rng.getrandbits(64))
                program.read(table, index)
                program.write(table, index, rng.getrandbits(64))
                program.write(table, index, rng.getrandbits(64))
                program.read(table, index)
                lookups(1)
        for index in (0, 127, 128, 255):
            program.read(table_base, index)
    for level in (1, 2, 3):
        for index in range(0, 256, 37):
            if setup.destination_image.table(level)[index] is not None:
                program.read(DESTINATION_TRIE + level - 1, index)
    unused_actions = [index for index in range(1, 256)
                      if all(rule.action != index for rule in setup.rules)]
    for index in (unused_actions[0], unused_actions[-1], 255 if 255 in unused_actions else 254):
        program.write(ACTIONS, index, rng.getrandbits(64))
        program.read(ACTIONS, index)
    program.read(ACTIONS, 0)
    spare_bucket = next(bucket for bucket in range(63, -1, -1) if bucket not in used_buckets)
    for candidate in range(CANDIDATES):
        program.write(RULES, (spare_bucket << 5) | candidate, rng.getrandbits(64))
    for candidate in sorted({0, 3, 4, 11, 12, CANDIDATES - 4, CANDIDATES - 1}):
        program.read(RULES, (spare_bucket << 5) | candidate)
    for bucket in used_buckets[:3]:
        program.read(RULES, (bucket << 5))
        program.read(RULES, (bucket << 5) | (CANDIDATES - 1))

    # lookups meeting writes of the entries they use
    key = key_for(rng, placed[0], 0)
    fields = split_key(key)
    program.send(key)
    program.write(CONTROL, 0, control_word(0, 1, 1))
    program.send(key)
    program.write(CONTROL, 0, 0)
    program.send(key)
    region = fields["destination"] >> 25
    old_level1 = setup.destination_image.level1[region]
    moved = (used_buckets[1] << 6) | 0x3F
    program.write(DESTINATION_TRIE, region, leaf_entry(0, 0, 0, moved, moved))
    program.send(key)
    program.read(DESTINATION_TRIE, region)
    program.write(DESTINATION_TRIE, region, old_level1)
    program.send(key)
    destination_port_index = next(
        index for index, entry in enumerate(setup.destination_ports)
        if (entry >> 46) & 1 and (entry & 0xFFFF) <= fields["destination_port"]
        <= (entry >> 16) & 0xFFFF)
    old_port = setup.destination_ports[destination_port_index]
    program.send(key)
    program.write(DESTINATION_PORTS, destination_port_index, old_port & ~(1 << 46))
    program.send(key)
    program.write(DESTINATION_PORTS, destination_port_index, old_port)
    program.send(key)
    for action_index in sorted({rule.action for rule in placed})[:4]:
        program.send(key)
        program.write(ACTIONS, action_index, rng.getrandbits(64))
        program.send(key)
        program.read(ACTIONS, action_index)
        program.send(key)
    bucket = used_buckets[-1]
    row = setup.table.words[bucket][:4]
    for candidate in range(4):
        program.write(RULES, (bucket << 5) | candidate,
                      encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 127, 3))
        program.send(key)
    program.read(RULES, bucket << 5)
    for candidate in range(4):
        program.write(RULES, (bucket << 5) | candidate, row[candidate])
    program.send(key)
    lookups(8)

    # undefined tables and entries beyond a table: the first candidate past
    # the bound, candidate 31, and one four past the bound
    for table in (12, 13, 14, 15):
        for index in (0, 1, 255, 4095):
            program.write(table, index, MASK64)
            program.read(table, index)
    beyond = [(CONTROL, 1), (CONTROL, 4095), (1, 256), (2, 4095), (3, 256), (4, 511),
              (5, 256), (6, 4095), (SOURCE_PORTS, 24), (SOURCE_PORTS, 4095),
              (DESTINATION_PORTS, 24), (DESTINATION_PORTS, 31), (PROTOCOLS, 8),
              (PROTOCOLS, 15), (RULES, CANDIDATES), (RULES, 31),
              (RULES, (5 << 5) | (CANDIDATES + 4)), (RULES, 2048), (RULES, 4095),
              (ACTIONS, 256), (ACTIONS, 4095)]
    for table, index in beyond:
        program.write(table, index, MASK64)
        program.read(table, index)
    for table, index in ((CONTROL, 0), (SOURCE_PORTS, 0), (DESTINATION_PORTS, 7),
                         (PROTOCOLS, 0), (1, 0), (ACTIONS, 0)):
        program.read(table, index)
    program.read(RULES, used_buckets[0] << 5)
    lookups(4)

    # malformed packets: each reserved bit alone, reads and writes
    program.write(CONTROL, 0, 0)
    for bit in range(RESERVED_LOW, 127):
        reserved = 1 << (bit - RESERVED_LOW)
        program.send(config_packet(CONTROL, 0, 1, 0x7, reserved))
        program.send(config_packet(CONTROL, 0, 0, 0, reserved, half=bit & 1))
        if bit % 8 == 0:
            program.send(config_packet(ACTIONS, 0, 1, MASK64, reserved))
            program.send(config_packet(DESTINATION_PORTS, 0, 1, 0, reserved, half=1))
            lookups(1)
    program.send(config_packet(CONTROL, 0, 1, 0x7, (1 << (127 - RESERVED_LOW)) - 1))
    program.read(CONTROL, 0)
    program.read(ACTIONS, 0)
    program.read(DESTINATION_PORTS, 0)
    lookups(6)

    # the read half bit is ignored by a write and picks the half of a read
    program.send(config_packet(CONTROL, 0, 1, 0x5, half=1))
    program.read(CONTROL, 0, 1)
    program.read(CONTROL, 0, 0)
    program.write(CONTROL, 0, 0)
    for table, index, restore in ((SOURCE_PORTS, 3, setup.source_ports[3]),
                                  (PROTOCOLS, 2, setup.protocols[2]),
                                  (ACTIONS, unused_actions[1], None)):
        program.send(config_packet(table, index, 1, rng.getrandbits(64) | HALF_MARKS, half=1))
        program.read(table, index, 1)
        lookups(1)
        program.read(table, index, 0)
        program.read(table, index)
        if restore is not None:
            program.write(table, index, restore)
    lookups(4)

    # read results of entries with bits 63 and 31 set, a lookup in every
    # cycle between them
    marked = []
    for table_base, image in ((SOURCE_TRIE, setup.source_image),
                              (DESTINATION_TRIE, setup.destination_image)):
        for level in (2, 3):
            free = [index for index in range(256) if image.table(level)[index] is None]
            marked += [(table_base + level - 1, index) for index in rng.sample(free, 3)]
    marked += [(ACTIONS, index) for index in unused_actions[2:6]]
    for candidate in range(4, 8):
        marked.append((RULES, (spare_bucket << 5) | candidate))
    for table, index in marked:
        program.write(table, index, rng.getrandbits(64) | HALF_MARKS)
    for table, index in marked:
        for half in (0, 1, 1, 0):
            lookups(1)
            program.read(table, index, half)
    lookups(1)
    program.drain()
    return program


# --------------------------------------------------------------------------
# Case: staging (DR-4)
# --------------------------------------------------------------------------

def case_staging(sets):
    rng = random.Random(1005)
    program = Program()
    program.start()
    plain_tables(program, rng)
    first, second = 37, 12
    last_row = CANDIDATES - RULES_PER_SRAM
    for bucket in (first, second):
        row = [0] * CANDIDATES
        for candidate in range(CANDIDATES):
            if candidate % 3 != 2:
                row[candidate] = encode(WILDCARD, exact(bucket), WILDCARD, WILDCARD,
                                        WILDCARD, 10 + candidate, candidate + 1)
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    for index in range(26):
        program.write(ACTIONS, index, rng.getrandbits(64))

    def quarter(bucket, candidate, priority):
        program.write(RULES, (bucket << 5) | candidate,
                      encode(WILDCARD, exact(bucket), WILDCARD, WILDCARD, WILDCARD,
                             priority, rng.randrange(1, 26)))

    def observe_rows(candidates=(8, 9, 10, 11)):
        for bucket in (first, second):
            for candidate in candidates:
                program.read(RULES, (bucket << 5) | candidate)
            program.send(lookup_key(rng.getrandbits(32), bucket_address(bucket)
                                    | rng.getrandbits(25), 80, 443, 6))

    observe_rows()

    # lone quarter, then a whole row of the other bucket in the same SRAM
    quarter(first, 9, 90)
    observe_rows()
    for candidate in (8, 9, 10, 11):
        quarter(second, candidate, 60 + candidate)
    observe_rows()

    # reordered quarters
    for candidate in (11, 9, 8, 10):
        quarter(first, candidate, 70 + candidate)
        observe_rows()

    # repeated quarter: the later write stays
    for candidate, priority in ((8, 40), (9, 41), (9, 99), (10, 42), (11, 43)):
        quarter(first, candidate, priority)
    observe_rows()

    # interrupted by the other bucket and by another SRAM of the same bucket
    quarter(first, 8, 100)
    quarter(first, 9, 101)
    quarter(second, 8, 102)
    quarter(first, 10, 103)
    quarter(first, 11, 104)
    observe_rows()
    quarter(first, 4, 105)
    quarter(first, 8, 106)
    observe_rows((4, 5, 6, 7, 8))
    quarter(first, 9, 107)
    quarter(first, 10, 108)
    quarter(first, 11, 109)
    observe_rows()

    # Traffic between quarters of the last row that must not disturb the
    # staging register. The writes past the bound take every candidate that
    # the 24-candidate rows hold there, so that a bound left at 24 restarts
    # staging and loses the row.
    quarter(second, last_row, 110)
    program.read(RULES, (second << 5) | last_row)
    program.send(lookup_key(0, bucket_address(second), 1, 2, 6))
    program.write(ACTIONS, 3, rng.getrandbits(64))
    quarter(second, last_row + 1, 111)
    program.send(config_packet(RULES, (first << 5) | last_row, 1, MASK64, 1 << 7))
    for candidate in sorted(set(range(CANDIDATES, 24)) | {CANDIDATES, 29}):
        program.write(RULES, (second << 5) | candidate, MASK64)
    program.write(RULES, (1 << 11) | (second << 5) | (last_row + 2), MASK64)
    program.write(CONTROL, 0, 0)
    quarter(second, last_row + 2, 112)
    program.read(RULES, (second << 5) | (last_row + 2))
    quarter(second, last_row + 3, 113)
    observe_rows(tuple(range(last_row, CANDIDATES)))

    # interleaved rows never complete
    for candidate in (0, 1, 2, 3):
        quarter(first, candidate, 114 + candidate)
        quarter(second, candidate, 118 + candidate)
    observe_rows((0, 1, 2, 3))

    # lone quarters left in each row, then a clean row
    quarter(first, 13, 122)
    observe_rows((12, 13, 14, 15))
    quarter(second, 14, 123)
    observe_rows((12, 13, 14, 15))
    for candidate in (12, 13, 14, 15):
        quarter(first, candidate, 20 + candidate)
    observe_rows((12, 13, 14, 15))
    for candidate in (15, 14, 13, 12):
        quarter(second, candidate, 124 - candidate + 12)
    observe_rows((12, 13, 14, 15))
    program.drain()
    return program


# --------------------------------------------------------------------------
# Case: reset (DR-8)
# --------------------------------------------------------------------------

def case_reset(sets):
    rng = random.Random(1006)
    program = Program()
    program.start()
    plain_tables(program, rng,
                 destination_bank1=lambda region: (((region + 1) & 63) << 6) | 1)
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        program.write(table, 0, port_entry(0, 1023, 0x40, 0x20))
        program.write(table, 1, port_entry(1024, 65535, 0x20, 0x40))
    replace_rule = present(18, 10)
    bucket_wide = present(22, 14)
    buckets = range(0, 10)
    for bucket in buckets:
        row = [0] * CANDIDATES
        row[3] = encode(WILDCARD, exact(bucket), (0x40, 1), WILDCARD, WILDCARD, 10, 1)
        row[7] = encode(WILDCARD, exact(bucket), (0x20, 2), WILDCARD, WILDCARD, 20, 2)
        row[12] = encode(WILDCARD, exact(bucket), WILDCARD, WILDCARD, WILDCARD, 30, 3, 1, 0)
        row[replace_rule] = encode(WILDCARD, exact(bucket), WILDCARD, (0x40, 1), WILDCARD, 40,
                                   4, 0, 1)
        row[bucket_wide] = encode(WILDCARD, (bucket << 6, 6), WILDCARD, WILDCARD, WILDCARD, 5,
                                  5 + bucket)
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    for index in range(16):
        program.write(ACTIONS, index, rng.getrandbits(64))

    def traffic_key():
        return lookup_key(rng.getrandbits(32), (rng.randrange(9) << 25) | rng.getrandbits(25),
                          rng.choice([80, 5000]), rng.choice([53, 40000]), 17,
                          rng.randrange(2))

    def traffic(count):
        for _ in range(count):
            draw = rng.random()
            if draw < 0.7:
                program.send(traffic_key())
            elif draw < 0.85:
                program.read(RULES, (rng.randrange(10) << 5) | rng.choice([3, 7, 12, replace_rule]))
            else:
                program.read(CONTROL, 0)

    # reset in mid-traffic with bank 1 and both masks set
    program.write(CONTROL, 0, control_word(1, 1, 1))
    program.write(RULES, (4 << 5) | 8, wildcard_rule(100, 9))
    program.write(RULES, (4 << 5) | 9, wildcard_rule(101, 10))
    traffic(30)
    program.reset(1, traffic_key())
    program.reset(4)
    for _ in range(8):
        program.send(traffic_key())
    traffic(20)

    # staging emptied by reset: the rest of the row later does not complete it
    program.read(RULES, (4 << 5) | 8)
    program.write(RULES, (4 << 5) | 10, wildcard_rule(102, 11))
    program.write(RULES, (4 << 5) | 11, wildcard_rule(103, 12))
    program.read(RULES, (4 << 5) | 10)
    traffic(20)
    program.reset(5, traffic_key())
    for _ in range(4):
        program.send(traffic_key())
    program.read(CONTROL, 0)
    program.read(RULES, (4 << 5) | 11)
    program.send(lookup_key(0, 4 << 25, 80, 53, 17))
    program.write(CONTROL, 0, control_word(0, 1, 0))
    program.send(lookup_key(0, 4 << 25, 80, 53, 17))
    traffic(16)

    # one-cycle reset in mid-traffic, reads and lookups in flight
    traffic(14)
    program.reset(1, traffic_key())
    for _ in range(6):
        program.send(traffic_key())
    program.read(CONTROL, 0)
    program.read(RULES, (4 << 5) | 8)
    traffic(20)

    # reset while idle, then an access in the first cycle after it ends
    program.idle(20)
    program.reset(3)
    program.send(traffic_key())
    program.idle(2)
    program.send(traffic_key())
    program.read(CONTROL, 0)
    program.write(RULES, (4 << 5) | 8, wildcard_rule(104, 13))
    for candidate in (9, 10, 11):
        program.write(RULES, (4 << 5) | candidate, wildcard_rule(104 + candidate, 13))
    program.read(RULES, (4 << 5) | 8)
    program.send(lookup_key(0, 4 << 25, 80, 53, 17))
    traffic(10)

    # resets of one, two, three and five edges in mid-traffic and of two
    # while idle, writes offered in the three cycles after each ends, which
    # must be dropped, and a read of the same entry as the first packet
    # accepted
    for edges, busy in ((1, True), (2, True), (2, False), (3, True), (5, True)):
        if busy:
            traffic(16)
        else:
            program.idle(16)
        program.reset(edges, traffic_key())
        for offset in range(3):
            program.write(SOURCE_PORTS, 5, port_entry(2000 + edges, 2100 + offset,
                                                      edges, offset, valid=offset & 1))
        program.read(SOURCE_PORTS, 5)
        program.read(CONTROL, 0)
        program.send(traffic_key())
        program.write(SOURCE_PORTS, 5, port_entry(3000 + edges, 3100, edges, 0x7F, valid=0))
        program.read(SOURCE_PORTS, 5)
        traffic(4)

    # the last quarter of a row staged before a reset, the other three after
    # it, with only lookups between: the row must not be written
    program.write(RULES, (6 << 5) | 7, wildcard_rule(110, 14))
    for _ in range(16):
        program.send(traffic_key())
    program.reset(2)
    program.idle(3)
    for candidate in (4, 5, 6):
        program.write(RULES, (6 << 5) | candidate, wildcard_rule(111 + candidate, 15))
    for candidate in (4, 5, 6, 7):
        program.read(RULES, (6 << 5) | candidate)
    program.send(lookup_key(0, 6 << 25, 80, 53, 17))
    traffic(4)

    program.drain()
    return program


# --------------------------------------------------------------------------
# Case: widths (DR-2)
# --------------------------------------------------------------------------

def case_widths(sets):
    rng = random.Random(1007)
    source_network = ruleset.prefix(ruleset.address(10, 1, 0, 0), 16)
    destination_network = ruleset.prefix(ruleset.address(172, 16, 0, 0), 16)
    source_hosts = host_block(source_network, rng)
    destination_hosts = host_block(destination_network, rng)
    extra = [ruleset.prefix(ruleset.address(192, 0, 2, 0), 24),
             ruleset.prefix(ruleset.address(198, 51, 100, 0), 24),
             ruleset.prefix(ruleset.address(203, 0, 113, 0), 24)]
    singles = [(port, port) for port in (7, 20, 21, 22, 23, 25, 53, 67, 69, 80, 110, 123,
                                         137, 143, 161, 179, 389, 443, 445, 514, 636, 993)]

    # A bucket holds the two wide ranges and as many single ports as fit
    # beside them; the other single ports go to a second /24 of each field.
    room = CANDIDATES - 2
    overflow = []
    if len(singles) > room:
        overflow = [ruleset.prefix(ruleset.address(198, 18, 0, 0), 24),
                    ruleset.prefix(ruleset.address(198, 19, 0, 0), 24)]

    def home(column, index):
        return extra[column] if index < room else overflow[column]

    sources = [source_network] + source_hosts
    destinations = [destination_network] + destination_hosts + extra + overflow
    # One region holds each host block, and its plan keeps the early hosts'
    # narrow windows, so cheap-first passes would fit fewer hosts here.
    source_fit = trie.fit(ruleset.fit_order(sources), planner=sets.planner, limits=(None,))
    destination_fit = trie.fit(ruleset.fit_order(destinations), planner=sets.planner,
                               limits=(None,))
    if not set(extra + overflow) <= set(destination_fit.accepted):
        raise RuntimeError("a port rule's /24 does not fit the destination trie")
    ranges = [ruleset.WELL_KNOWN, ruleset.REGISTERED] + singles
    protocols = ruleset.PROTOCOL_NUMBERS

    fitted_sources = [host for host in source_hosts if host in set(source_fit.accepted)]
    fitted_destinations = [host for host in destination_hosts
                           if host in set(destination_fit.accepted)]
    rule_list = [Rule("widest", fitted_sources[5], fitted_destinations[7], singles[3],
                      singles[9], 6, action=1)]
    for index, span in enumerate(singles):
        rule_list.append(Rule(("dport", span), destination=home(0, index),
                              destination_port=span, action=2 + index))
    for index, span in enumerate(singles):
        rule_list.append(Rule(("sport", span), destination=home(1, index), source_port=span,
                              action=30 + index))
    for span in (ruleset.WELL_KNOWN, ruleset.REGISTERED):
        rule_list.append(Rule(("dport", span), destination=extra[0], destination_port=span,
                              action=60 + span[0] % 7))
        rule_list.append(Rule(("sport", span), destination=extra[1], source_port=span,
                              action=70 + span[0] % 7))
    for index, number in enumerate(protocols):
        rule_list.append(Rule(("protocol", number), destination=extra[2], protocol=number,
                              action=80 + index))
    for source_host, destination_host in zip(fitted_sources, fitted_destinations):
        rule_list.append(Rule(("pair", destination_host), source=source_host,
                              destination=destination_host, action=100 + rng.randrange(100)))
    rule_list.append(Rule("network", source=source_network, destination=destination_network,
                          action=220))
    for position, rule_entry in enumerate(rule_list):
        rule_entry.name = (position, rule_entry.name)

    loads, wildcard = ruleset.destination_loads(rule_list)
    destination_codes = pic.assign_bucketed(destinations, loads, wildcard, CANDIDATES)
    if destination_codes is None:
        raise RuntimeError("the widths rules do not fit the buckets")
    source_codes = pic.assign_prefixes(sources)
    setup = ruleset.assemble(rng, source_fit, destination_fit, rule_list, destination_codes,
                             source_codes=source_codes, port_ranges=ranges,
                             protocols=protocols, ties=0)
    sets.widths = {
        "source width": pic.minimum_width(pic.prefix_tree(sources)[0]),
        "destination width": pic.minimum_width(pic.prefix_tree(destinations)[0]),
        "port width": pic.minimum_width(pic.range_tree(ranges)[0]),
        "protocol width": pic.minimum_width(pic.build_tree(
            [(number, number, number) for number in protocols], (0, 255))[0]),
        "source hosts fitted": len(fitted_sources),
        "destination hosts fitted": len(fitted_destinations),
        "widest": setup.codebook.words(rule_list[0]),
    }

    program = Program()
    program.start()
    program.load(setup.writes(rule_buckets=setup.used_buckets(), actions=range(256)))
    start = lookup_key(fitted_sources[5][0], fitted_destinations[7][0], singles[3][0],
                       singles[9][0], 6)
    program.send(start)
    fields = split_key(start)
    for name, values in (("source", (fitted_sources[4][0], fitted_sources[5][0] ^ 1)),
                         ("destination", (fitted_destinations[6][0],
                                          fitted_destinations[7][0] ^ 1)),
                         ("source_port", (singles[2][0], singles[4][0], 1500)),
                         ("destination_port", (singles[8][0], singles[10][0], 50000)),
                         ("protocol", (17, 1, 99))):
        for value in values:
            changed = dict(fields)
            changed[name] = value
            program.send(lookup_key(changed["source"], changed["destination"],
                                    changed["source_port"], changed["destination_port"],
                                    changed["protocol"]))
    for index, span in enumerate(singles):
        for port in (span[0], span[0] + 1, span[0] - 1):
            program.send(lookup_key(rng.getrandbits(32), home(0, index)[0] | rng.randrange(256),
                                    rng.randrange(65536), port, 6))
            program.send(lookup_key(rng.getrandbits(32), home(1, index)[0] | rng.randrange(256),
                                    port, rng.randrange(65536), 17))
    for port in (1023, 1024, 65535, 0):
        program.send(lookup_key(0, extra[0][0], 5, port, 6))
        program.send(lookup_key(0, extra[1][0], port, 5, 6))
    for number in protocols + [0, 2, 255]:
        program.send(lookup_key(rng.getrandbits(32), extra[2][0] | 9, 1, 2, number))
    pairs = dict(zip(fitted_destinations, fitted_sources))
    for host in destination_hosts:
        partner = pairs.get(host, rng.choice(source_hosts))
        program.send(lookup_key(partner[0], host[0], 1, 2, 6))
    for host in source_hosts:
        program.send(lookup_key(host[0], rng.choice(fitted_destinations)[0], 1, 2, 6))
    for address in trie.boundary_addresses(source_network):
        program.send(lookup_key(address, destination_network[0] | 77, 1, 2, 6))
    for address in trie.boundary_addresses(destination_network):
        program.send(lookup_key(source_network[0] | 77, address, 1, 2, 6))
    program.drain()
    observe(program, RuleCheck(table_words(setup.table), rule_list))
    return program


# --------------------------------------------------------------------------
# Case: priority
# --------------------------------------------------------------------------

def case_priority(sets):
    rng = random.Random(1008)
    program = Program()
    program.start()
    plain_tables(program, rng)
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        program.write(table, 0, port_entry(80, 80, 0x61, 0x61))
        program.write(table, 1, port_entry(0, 1023, 0x40, 0x40))
        program.write(table, 2, port_entry(1024, 65535, 0x20, 0x20))
    program.write(PROTOCOLS, 0, protocol_entry(6, 0xF, 0xF))
    program.write(PROTOCOLS, 1, protocol_entry(17, 0xE, 0xE))
    for index in range(256):
        program.write(ACTIONS, index, rng.getrandbits(64) | (0x1FFF << 51))
    scenarios = {}
    last = CANDIDATES - 1

    def bucket_rows(bucket, row):
        scenarios[bucket] = row
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])

    empty = [0] * CANDIDATES
    bucket_rows(1, empty)
    row = list(empty)
    row[last] = wildcard_rule(0, last)
    bucket_rows(2, row)
    bucket_rows(3, [wildcard_rule(64, 30 + candidate) for candidate in range(CANDIDATES)])
    bucket_rows(4, [wildcard_rule(candidate, 60 + candidate) for candidate in range(CANDIDATES)])
    bucket_rows(5, [wildcard_rule(127 - candidate, 90 + candidate)
                    for candidate in range(CANDIDATES)])

    # Equal priorities meeting at every level of the tree. With 16
    # candidates the pairs past the bound move so that each level still
    # gets three.
    tie_pairs = [present((0, 23), (0, last)), (11, 12), (5, 6), (7, 8),
                 present((3, 19), (3, 4)), present((15, 16), (10, 13)), (1, 2),
                 present((22, 23), (14, 15)), (0, 1), (12, 13), present((17, 18), (9, 10)),
                 present((9, 20), (2, 9))]
    for offset, (low, high) in enumerate(tie_pairs):
        row = list(empty)
        for candidate in range(CANDIDATES):
            if candidate not in (low, high):
                draw = rng.random()
                if draw < 0.4:
                    row[candidate] = wildcard_rule(rng.randrange(0, 50), 120 + candidate)
                elif draw < 0.7:
                    row[candidate] = encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD,
                                            (0x0, 1), 120, 150 + candidate)
        row[low] = wildcard_rule(90, 200 + offset)
        row[high] = wildcard_rule(90, 220 + offset)
        bucket_rows(6 + offset, row)
    three = list(empty)
    for candidate in present((4, 13, 21), (4, 9, 14)):
        three[candidate] = wildcard_rule(77, candidate)
    three[present(22, 15)] = wildcard_rule(76, 99)
    bucket_rows(18, three)

    # update and replace bits against each mask setting
    row = list(empty)
    row[4] = wildcard_rule(100, 41, 1, 0)
    row[9] = wildcard_rule(90, 42, 0, 1)
    row[14] = wildcard_rule(110, 43, 1, 1)
    row[present(19, 11)] = wildcard_rule(50, 44)
    bucket_rows(20, row)

    # a zero field never matches
    row = list(empty)
    for candidate, low in enumerate((0, 13, 26, 34, 42)):
        width = (13, 13, 8, 8, 5)[candidate]
        word = wildcard_rule(120 - candidate, 100 + candidate)
        row[candidate * 2] = word & ~(((1 << width) - 1) << low)
    row[present(17, 15)] = wildcard_rule(3, 111)
    bucket_rows(21, row)

    # codeword lengths on the port and protocol fields
    row = list(empty)
    row[0] = encode(WILDCARD, WILDCARD, WILDCARD, (0x61, 7), WILDCARD, 60, 130)
    row[1] = encode(WILDCARD, WILDCARD, WILDCARD, (0x60, 6), WILDCARD, 59, 131)
    row[2] = encode(WILDCARD, WILDCARD, WILDCARD, (0x40, 1), WILDCARD, 58, 132)
    row[3] = encode(WILDCARD, WILDCARD, WILDCARD, (0x20, 2), WILDCARD, 57, 133)
    row[4] = encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, (0xF, 4), 56, 134)
    row[5] = encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, (0xE, 3), 55, 135)
    row[6] = encode(WILDCARD, WILDCARD, (0x40, 1), WILDCARD, WILDCARD, 54, 136)
    row[7] = encode(WILDCARD, exact(22), WILDCARD, WILDCARD, WILDCARD, 53, 137)
    row[8] = encode(WILDCARD, (22 << 6, 6), WILDCARD, WILDCARD, WILDCARD, 52, 138)
    row[9] = encode((0, 12), WILDCARD, WILDCARD, WILDCARD, WILDCARD, 51, 139)
    row[last] = wildcard_rule(1, 140)
    bucket_rows(22, row)

    def probe(bucket, count=3, **fields):
        for _ in range(count):
            program.send(lookup_key(fields.get("source", rng.getrandbits(32)),
                                    bucket_address(bucket) | rng.getrandbits(25),
                                    fields.get("source_port", rng.randrange(65536)),
                                    fields.get("destination_port", rng.randrange(65536)),
                                    fields.get("protocol", rng.randrange(256)),
                                    fields.get("fragment", rng.randrange(2))))

    for bucket in sorted(scenarios):
        if bucket in (20,):
            continue
        probe(bucket)
    for fragment in (0, 1):
        probe(1, 2, fragment=fragment)
        probe(3, 2, fragment=fragment)
    for masks in ((0, 0), (1, 0), (0, 1), (1, 1), (0, 0)):
        program.write(CONTROL, 0, control_word(0, *masks))
        probe(20, 2)
        program.send(lookup_key(0, bucket_address(20), 1, 1, 6))
    program.write(CONTROL, 0, 0)
    for port in (80, 81, 79, 1023, 1024, 65535, 0):
        for protocol in (6, 17, 1):
            probe(22, 1, destination_port=port, protocol=protocol, source_port=port)
    for bucket in range(6, 19):
        program.read(RULES, (bucket << 5) | tie_pairs[(bucket - 6) % len(tie_pairs)][0])
    program.write(RULES, (5 << 5) | 0, 0)
    for candidate in (1, 2, 3):
        program.write(RULES, (5 << 5) | candidate, wildcard_rule(127 - candidate, 90 + candidate))
    probe(5, 2)
    for candidate in range(4):
        program.write(RULES, (5 << 5) | candidate, 0)
    probe(5, 2)
    tree_and_codes(program, rng)
    program.drain()
    return program


def port_probe_rows(program, first_bucket, column, code_of):
    """Rows in which candidate c matches the code of port entry
    CANDIDATES + c alone, for the entries past the last candidate."""
    buckets = []
    for offset, bank in enumerate((0, 1)):
        bucket = first_bucket + offset
        for candidate in range(CANDIDATES):
            entry = CANDIDATES + candidate
            word = 0
            if entry < PORT_ENTRIES:
                fields = [WILDCARD, exact(bucket), WILDCARD, WILDCARD, WILDCARD]
                fields[column] = (code_of(entry, bank), 7)
                word = encode(*fields, 40 + entry, 160 + entry)
            program.write(RULES, (bucket << 5) | candidate, word)
        buckets.append(bucket)
    return buckets


def code_probes(program, rng, first_bucket, upper_bucket):
    """Each port and protocol entry wins in both banks and names its code.

    Every candidate of a probe bucket matches one code of its field alone, so
    the winning candidate tells which code the lookup selected.  Entries past
    the last candidate are probed in buckets of their own from upper_bucket.
    """
    probes = []
    for field, column in (("source_port", 2), ("destination_port", 3)):
        for bank in (0, 1):
            bucket = first_bucket + len(probes)
            for candidate in range(CANDIDATES):
                fields = [WILDCARD, exact(bucket), WILDCARD, WILDCARD, WILDCARD]
                fields[column] = (PORT_CODES[candidate] ^ (0x7F if bank else 0), 7)
                program.write(RULES, (bucket << 5) | candidate,
                              encode(*fields, 40 + candidate, 160 + candidate))
            probes.append((field, bank, bucket))
    protocol_bucket = first_bucket + len(probes)
    for candidate in range(CANDIDATES):
        word = 0
        if candidate < 16:
            word = encode(WILDCARD, exact(protocol_bucket), WILDCARD, WILDCARD,
                          (candidate, 4), 60 + candidate, 190 + candidate)
        program.write(RULES, (protocol_bucket << 5) | candidate, word)
    upper = {}
    if CANDIDATES < PORT_ENTRIES:
        for offset, (field, column) in enumerate((("source_port", 2), ("destination_port", 3))):
            banks = port_probe_rows(program, upper_bucket + 2 * offset, column,
                                    lambda entry, bank: PORT_CODES[entry] ^ (0x7F if bank else 0))
            for bank, bucket in enumerate(banks):
                upper[(field, bank)] = bucket
    home = {(field, bank): bucket for field, bank, bucket in probes}

    def bucket_of(field, bank, entry):
        return home[(field, bank)] if entry < CANDIDATES else upper[(field, bank)]

    def probe(bucket, **fields):
        program.send(lookup_key(rng.getrandbits(32),
                                bucket_address(bucket) | rng.getrandbits(25),
                                fields.get("source_port", 7), fields.get("destination_port", 7),
                                fields.get("protocol", 6), rng.randrange(2)))

    for bank in (0, 1):
        program.write(CONTROL, 0, control_word(bank))
        for field, probe_bank, bucket in probes:
            if probe_bank != bank:
                continue
            for entry in range(PORT_ENTRIES):
                probe(bucket_of(field, bank, entry), **{field: PROBE_PORT + entry})
            probe(bucket, **{field: PROBE_PORT - 1})
        for protocol in PROBE_PROTOCOLS + [0, 255]:
            probe(protocol_bucket, protocol=protocol)

    # lowest valid entry wins: a repeated protocol, an invalid entry ahead of
    # a valid one, and a wide port range ahead of single ports that it holds
    program.write(CONTROL, 0, 0)
    program.write(PROTOCOLS, 6, protocol_entry(PROBE_PROTOCOLS[0], 9, 9))
    program.write(PROTOCOLS, 7, protocol_entry(PROBE_PROTOCOLS[1], 10, 10))
    program.write(PROTOCOLS, 1, protocol_entry(PROBE_PROTOCOLS[1], 1, 14, valid=0))
    for protocol in PROBE_PROTOCOLS[:2]:
        probe(protocol_bucket, protocol=protocol)
    program.write(SOURCE_PORTS, 3, port_entry(PROBE_PORT + 3, PROBE_PORT + 3, 0, 0, valid=0))
    program.write(SOURCE_PORTS, 2, port_entry(PROBE_PORT, PROBE_PORT + 5, PORT_CODES[2],
                                              PORT_CODES[2] ^ 0x7F))
    for entry in range(6):
        probe(probes[0][2], source_port=PROBE_PORT + entry)

    # every entry invalid in turn: its protocol or port then finds no code
    for entry, protocol in enumerate(PROBE_PROTOCOLS):
        program.write(PROTOCOLS, entry, protocol_entry(protocol, entry, 15 - entry, valid=0))
        probe(protocol_bucket, protocol=protocol)
    for table, field in ((SOURCE_PORTS, "source_port"), (DESTINATION_PORTS, "destination_port")):
        for entry in range(PORT_ENTRIES):
            program.write(table, entry, port_entry(PROBE_PORT + entry, PROBE_PORT + entry,
                                                   PORT_CODES[entry], PORT_CODES[entry] ^ 0x7F,
                                                   valid=0))
            probe(bucket_of(field, 0, entry), **{field: PROBE_PORT + entry})

    # every bound bit of every range entry, one entry valid at a time: a
    # bound of alternating bits probed on both sides flips the hit if any
    # single bit of the port or of the bound is inverted or stuck
    bounds = ((0x5555, 0xFFFF), (0xAAAA, 0xFFFF), (0, 0x5555), (0, 0xAAAA))
    for table, field in ((SOURCE_PORTS, "source_port"), (DESTINATION_PORTS, "destination_port")):
        for entry in range(PORT_ENTRIES):
            for low, high in bounds:
                program.write(table, entry, port_entry(low, high, PORT_CODES[entry],
                                                       PORT_CODES[entry] ^ 0x7F))
                for port in (low - 1, low) if low else (high, high + 1):
                    probe(bucket_of(field, 0, entry), **{field: port})
            program.write(table, entry, port_entry(0, 0, 0, 0, valid=0))


def entry_pairs(program, rng, first_bucket, upper_bucket):
    """Every two entries of a table holding the same protocol or port.  The
    lower entry's code must win; a code of both ORed together names another
    candidate or none.  A pair whose lower entry is past the last candidate
    is looked up in a bucket of its own from upper_bucket."""
    protocol_bucket = first_bucket
    for candidate in range(CANDIDATES):
        word = 0
        if candidate < 16:
            word = encode(WILDCARD, exact(protocol_bucket), WILDCARD, WILDCARD,
                          (candidate, 4), 60 + candidate, 190 + candidate)
        program.write(RULES, (protocol_bucket << 5) | candidate, word)
    for pairs in round_robin(8):
        for number, pair in enumerate(pairs):
            for entry in pair:
                program.write(PROTOCOLS, entry, protocol_entry(PROBE_PROTOCOLS[number], entry, 0))
        for number in range(len(pairs)):
            program.send(lookup_key(rng.getrandbits(32),
                                    bucket_address(protocol_bucket) | rng.getrandbits(25),
                                    7, 7, PROBE_PROTOCOLS[number], rng.randrange(2)))

    for offset, (table, column) in enumerate(((SOURCE_PORTS, 2), (DESTINATION_PORTS, 3))):
        bucket = first_bucket + 1 + offset
        for candidate in range(CANDIDATES):
            fields = [WILDCARD, exact(bucket), WILDCARD, WILDCARD, WILDCARD]
            fields[column] = (candidate + 1, 7)
            program.write(RULES, (bucket << 5) | candidate,
                          encode(*fields, 40 + candidate, 160 + candidate))
        upper = bucket
        if CANDIDATES < PORT_ENTRIES:
            upper = upper_bucket + offset
            for candidate in range(CANDIDATES):
                entry = CANDIDATES + candidate
                word = 0
                if entry < PORT_ENTRIES:
                    fields = [WILDCARD, exact(upper), WILDCARD, WILDCARD, WILDCARD]
                    fields[column] = (entry + 1, 7)
                    word = encode(*fields, 40 + entry, 160 + entry)
                program.write(RULES, (upper << 5) | candidate, word)
        for pairs in round_robin(PORT_ENTRIES):
            for number, pair in enumerate(pairs):
                for entry in pair:
                    program.write(table, entry, port_entry(3000 + number, 3000 + number,
                                                           entry + 1, 0))
            for number, pair in enumerate(pairs):
                ports = [7, 7]
                ports[offset] = 3000 + number
                target = bucket if min(pair) < CANDIDATES else upper
                program.send(lookup_key(rng.getrandbits(32),
                                        bucket_address(target) | rng.getrandbits(25),
                                        ports[0], ports[1], 6, rng.randrange(2)))


def tree_and_codes(program, rng):
    """Bank 1 level 1 entries, single-port and protocol entries of both banks,
    then the pair, mask, code, entry pair and zero field lookups."""
    constant_level1(program, DESTINATION_TRIE, 1, lambda region: ((region & 63) << 6) | 1)
    constant_level1(program, SOURCE_TRIE, 1, lambda region: None)
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for entry in range(PORT_ENTRIES):
            program.write(table, entry, port_entry(PROBE_PORT + entry, PROBE_PORT + entry,
                                                   PORT_CODES[entry], PORT_CODES[entry] ^ 0x7F))
    for entry, protocol in enumerate(PROBE_PROTOCOLS):
        program.write(PROTOCOLS, entry, protocol_entry(protocol, entry, 15 - entry))
    program.write(CONTROL, 0, 0)
    tree_pairs(program, rng, 40)
    mask_buckets(program, rng, 51)
    code_probes(program, rng, 46, UPPER_CODE_BUCKETS)
    entry_pairs(program, rng, 53, UPPER_PAIR_BUCKETS)
    zero_fields(program, rng, 56)


# --------------------------------------------------------------------------
# Case: leaves (DR-14)
# --------------------------------------------------------------------------

def case_leaves(sets):
    rng = random.Random(1011)
    program = Program()
    program.start()
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for index in range(PORT_ENTRIES):
            program.write(table, index, port_entry(0, 0, 0, 0, valid=0))
    for index in range(8):
        program.write(PROTOCOLS, index, protocol_entry(index, 0, 0, valid=0))
    for index in range(32):
        program.write(ACTIONS, index, rng.getrandbits(64))
    program.write(CONTROL, 0, 0)

    # each leaf takes three candidates: hit, miss and parent code
    per_bucket = CANDIDATES // 3

    # destination trie in bank 0: bucket 1 + leaf // per_bucket
    def destination_code(leaf):
        return ((1 + leaf // per_bucket) << 6) | (3 * (leaf % per_bucket) + 1)

    program.write(SOURCE_TRIE, 0, 0)
    destination = leaf_tries(program, rng, DESTINATION_TRIE, 0, destination_code)
    buckets = {}
    for _, _, codes in destination:
        for code in codes:
            buckets.setdefault(code >> 6, set()).add(code)
    for bucket, codes in sorted(buckets.items()):
        row = [0] * CANDIDATES
        for code in codes:
            candidate = (code & 63) - 1 if code & 63 else 0
            row[candidate] = encode(WILDCARD, (code, 12), WILDCARD, WILDCARD, WILDCARD,
                                    50 + candidate, candidate + 1)
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    for _, addresses, _ in destination:
        for address in addresses:
            program.send(lookup_key(0, address, rng.randrange(65536), rng.randrange(65536),
                                    rng.randrange(256), rng.randrange(2)))

    # source trie in bank 1: per_bucket leaves a bucket, which the
    # destination's bank 1 region selects
    def source_code(leaf):
        return 4 * leaf + 1

    source = leaf_tries(program, rng, SOURCE_TRIE, 1, source_code)
    rows = {}
    for leaf, (_, _, codes) in enumerate(source):
        bucket = 32 + leaf // per_bucket
        row = rows.setdefault(bucket, [0] * CANDIDATES)
        for offset, code in enumerate(codes):
            candidate = 3 * (leaf % per_bucket) + offset
            row[candidate] = encode((code, 12), (bucket << 6, 6), WILDCARD, WILDCARD, WILDCARD,
                                    50 + candidate, candidate + 1)
    for bucket, row in sorted(rows.items()):
        program.write(DESTINATION_TRIE, 128 + bucket,
                      leaf_entry(0, 0, 0, bucket << 6, bucket << 6))
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    program.write(CONTROL, 0, control_word(1))
    for leaf, (_, addresses, _) in enumerate(source):
        for address in addresses:
            program.send(lookup_key(address, (32 + leaf // per_bucket) << 25,
                                    rng.randrange(65536), rng.randrange(65536),
                                    rng.randrange(256), rng.randrange(2)))

    # node guards in bank 0 of the destination trie
    program.write(CONTROL, 0, control_word(0))
    for address in guard_tries(program, rng):
        program.send(lookup_key(0, address, rng.randrange(65536), rng.randrange(65536),
                                rng.randrange(256), rng.randrange(2)))
    program.drain()
    return program


def guard_tries(program, rng):
    """A guarded node of every shape at levels 1 and 2, each behind its own
    destination region, with a leaf below that gives the pass code.

    Returns the probe addresses: one that passes, one for each guard bit
    flipped alone, and the bits just outside the guard flipped.
    """
    probes = []
    rows = {}
    per_bucket = CANDIDATES // 2
    for number, (length, shift) in enumerate(base.GUARD_SHAPES * 2):
        level = 1 if number < len(base.GUARD_SHAPES) else 2
        region = 90 + number
        bucket = 20 + number // per_bucket
        fail = (bucket << 6) | (2 * (number % per_bucket) + 1)
        passed = fail + 1
        compared = min(length, MAX_GUARD)
        guard = rng.getrandbits(MAX_GUARD)
        for offset in range(compared):
            bit = shift + offset
            if bit >= 32:
                guard &= ~(1 << offset)
            elif bit >= 25:
                guard = (guard & ~(1 << offset)) | (((region >> (bit - 25)) & 1) << offset)
        node = node_entry(fail, 160 + number, 0, 0, guard, shift, length)
        if level == 1:
            program.write(DESTINATION_TRIE, region, node)
        else:
            program.write(DESTINATION_TRIE, region, node_entry(0, 160 + number))
            program.write(DESTINATION_TRIE + 1, 160 + number, node)
        program.write(DESTINATION_TRIE + level, 160 + number,
                      leaf_entry(0, 0, 0, passed, passed))
        row = rows.setdefault(bucket, [0] * CANDIDATES)
        for code in (fail, passed):
            candidate = (code & 63) - 1
            row[candidate] = encode(WILDCARD, (code, 12), WILDCARD, WILDCARD, WILDCARD,
                                    50 + candidate, candidate + 1)

        field = (((1 << compared) - 1) << shift) & ((1 << 25) - 1)
        address = (region << 25) | (rng.getrandbits(25) & ~field) \
            | (((guard << shift) & MASK32) & field)
        probes.append(address)
        for bit in range(25):
            if (field >> bit) & 1 or bit in (shift - 1, shift + compared, shift + length):
                probes.append(address ^ (1 << bit))
    for bucket, row in sorted(rows.items()):
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    return probes


# --------------------------------------------------------------------------
# Case: fragment, scenario rows
# --------------------------------------------------------------------------

# Scenario candidates past 15 and the ones that take their place. The tie's
# second rule stays above the first, so the lower candidate still wins.
MOVED = {17: 13, 19: 15, 20: 13, 22: 14}


def moved(candidate):
    return present(candidate, MOVED[candidate])


def scenario_rows():
    """Rows of the scenario buckets, whose winners expected_winner names."""
    rows = {bucket: [0] * CANDIDATES for bucket in SCENARIOS}

    rows[SOURCE_ONLY][5] = rule(SOURCE_ONLY, 90, 11, source_port=MATCH_CODE)
    rows[SOURCE_ONLY][moved(17)] = rule(SOURCE_ONLY, 10, 12)

    rows[DESTINATION_ONLY][14] = rule(DESTINATION_ONLY, 90, 13, destination_port=MATCH_CODE)
    rows[DESTINATION_ONLY][3] = rule(DESTINATION_ONLY, 10, 14)

    rows[BOTH_PORTS][moved(22)] = rule(BOTH_PORTS, 90, 15, MATCH_CODE, MATCH_CODE)
    rows[BOTH_PORTS][0] = rule(BOTH_PORTS, 10, 16)

    # every field but the ports narrowed: still a wildcard-port rule
    rows[NO_PORTS][9] = rule(NO_PORTS, 90, 17, source=(0, 1), protocol=(0, 4))
    rows[NO_PORTS][1] = rule(NO_PORTS, 10, 18)

    rows[PRIORITY][6] = rule(PRIORITY, 120, 19, MATCH_CODE, MATCH_CODE)
    rows[PRIORITY][15] = rule(PRIORITY, 100, 20, destination_port=MATCH_CODE)
    rows[PRIORITY][2] = rule(PRIORITY, 80, 21, source_port=MATCH_CODE)
    rows[PRIORITY][9] = rule(PRIORITY, 80, 22)
    rows[PRIORITY][moved(20)] = rule(PRIORITY, 79, 23)

    rows[TIE][11] = rule(TIE, 40, 24)
    rows[TIE][12] = rule(TIE, 41, 25, source_port=MATCH_CODE)
    rows[TIE][moved(19)] = rule(TIE, 41, 26, destination_port=MATCH_CODE)

    # bank 0 and bank 1 give the lookup different port and destination codes
    rows[BANKED][4] = rule(BANKED, 90, 27, source_port=MATCH_CODE)
    rows[BANKED][6] = rule(BANKED, 80, 28, source_port=BANK1_CODE)
    rows[BANKED][7] = rule(BANKED, 10, 29, destination=((BANKED << 6) | 1, 12))
    rows[BANKED][8] = rule(BANKED, 10, 30, destination=((BANKED << 6) | 2, 12))
    rows[BANKED][13] = encode(WILDCARD, (BANKED << 6, 6), MATCH_CODE, WILDCARD, WILDCARD,
                              95, 31, update=1)
    return rows


def expected_winner(bucket, ports, fragment, control):
    """Winner named by hand for the scenario buckets, None for a miss."""
    bank = control & 1
    blocked = fragment and control & FRAGMENT_RULE
    source_match = ports[0] == MATCH_PORT and not bank
    destination_match = ports[1] == MATCH_PORT and not bank
    if bucket == SOURCE_ONLY:
        return 5 if source_match and not blocked else moved(17)
    if bucket == DESTINATION_ONLY:
        return 14 if destination_match and not blocked else 3
    if bucket == BOTH_PORTS:
        return moved(22) if source_match and destination_match and not blocked else 0
    if bucket == NO_PORTS:
        return 9
    if bucket == PRIORITY:
        if not blocked:
            if source_match and destination_match:
                return 6
            if destination_match:
                return 15
            if source_match:
                return 2
        return 9
    if bucket == TIE:
        if not blocked and (source_match or destination_match):
            return 12 if source_match else moved(19)
        return 11
    if bucket == BANKED:
        update_mask = control & 2
        if not blocked:
            if source_match and update_mask:
                return 13
            if source_match:
                return 4
            if ports[0] == MATCH_PORT and bank:
                return 6
        return 8 if bank else 7
    raise ValueError(bucket)


# case_fragment finds the scenario rows and winners by name in its module
revision.scenario_rows = scenario_rows
revision.expected_winner = expected_winner


# --------------------------------------------------------------------------
# Writing the files
# --------------------------------------------------------------------------

CASES = (
    ("workload", base.case_workload),
    ("idle", base.case_idle),
    ("config", case_config),
    ("hitless", base.case_hitless),
    ("staging", case_staging),
    ("reset", case_reset),
    ("widths", case_widths),
    ("prefixes", base.case_prefixes),
    ("priority", case_priority),
    ("random", base.case_random),
    ("leaves", case_leaves),
    ("fragment", revision.case_fragment),
)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of the 16-candidate "
                                     "derivative.")
    parser.add_argument("output", nargs="?", type=Path, default=OUTPUT,
                        help="case folder (default: tests/cases/c16)")
    parser.add_argument("--candidates", type=int, default=None,
                        help="candidates per bucket (default: CANDIDATES of %s)"
                        % PACKAGE.relative_to(ROOT))
    parser.add_argument("--only", nargs="*", default=None, metavar="NAME",
                        help="write only these cases")
    arguments = parser.parse_args()
    count = package_candidates() if arguments.candidates is None else arguments.candidates

    # The hand-made rows name candidates up to 23 and hold 24 port codes.
    if count not in (16, 20, 24):
        parser.error("candidates must be 16, 20 or 24")
    size_model(count)

    selected = [(name, builder) for name, builder in CASES
                if not arguments.only or name in arguments.only]
    unknown = set(arguments.only or ()) - {name for name, _ in CASES}
    if unknown:
        parser.error("no case named %s" % ", ".join(sorted(unknown)))
    arguments.output.mkdir(parents=True, exist_ok=True)
    print("candidates %d" % count)
    sets = ReviewSets()
    total = 0
    for name, builder in selected:
        total += revision.emit(name, builder(sets), arguments.output)
    if total > TOTAL_LIMIT + CASE_LIMIT:
        raise RuntimeError("cases hold %d cycles together" % total)
    print("total     %6d cycles" % total)


if __name__ == "__main__":
    main()
