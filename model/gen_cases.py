# ==========================================================================
# gen_cases.py : writes the bench cases and the capacity report
# ==========================================================================
"""Write tests/cases/NAME.stim and NAME.exp for every bench case, and
tests/cases/capacity.txt with the trie capacity figures.

A .stim line holds the inputs that one edge samples and the matching .exp
line holds the outputs expected just after it.  Every seed is fixed, so two
runs write identical files.  One summary line is printed per case, and
one more for the lookups around the last flip of the hitless case.
"""

import itertools
import random
import sys
from bisect import bisect_right
from pathlib import Path

import pic
import rules as rule_table
import ruleset
import trie
import update as hitless
from pce_model import (ACTIONS, CANDIDATES, CONTROL, DESTINATION_PORTS, DESTINATION_TRIE,
                       LATENCY, MASK32, MASK64, MAX_GUARD, NODE, PROTOCOLS, RULES,
                       SOURCE_PORTS, SOURCE_TRIE, TABLE_ENTRIES, Cycle, Slice,
                       config_packet, control_word, format_expected, format_stimulus,
                       leaf_entry, lookup_key, node_entry, port_entry, protocol_entry, run,
                       split_key)
from rules import WILDCARD, Codebook, Rule, encode, first_match, with_bits

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

RESERVED_LOW = 82
HALF_MARKS = (1 << 63) | (1 << 31)

CASE_LIMIT = 12000
TOTAL_LIMIT = 60000
LINE_LIMIT = 32768
RULE_BITS = (1 << 62) - 1

# --------------------------------------------------------------------------
# Stimulus programs
# --------------------------------------------------------------------------


class Program:
    """Inputs of one case, one Cycle per edge."""

    def __init__(self):
        self.cycles = []
        self.window = None
        self.window_idle = False
        self.checks = []

    @property
    def edge(self):
        return len(self.cycles)

    def reset(self, count, key=None):
        for _ in range(count):
            self.cycles.append(Cycle(0, 0 if key is None else 1, key or 0))

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(Cycle(1, 0, 0))

    def start(self):
        self.reset(6)
        self.idle(3)

    def send(self, key):
        self.cycles.append(Cycle(1, 1, key))

    def write(self, table, index, data):
        self.send(config_packet(table, index, 1, data))

    def read(self, table, index, half=None):
        for part in (0, 1) if half is None else (half,):
            self.send(config_packet(table, index, 0, half=part))

    def load(self, writes):
        for table, index, data in writes:
            self.write(table, index, data)

    def drain(self):
        self.idle(LATENCY + 3)


def observe(program, check):
    program.checks.append(check)


def observer_of(program):
    if not program.checks:
        return None

    def call(edge, key, result, model):
        for check in program.checks:
            check(edge, key, result, model)
    return call


# --------------------------------------------------------------------------
# Self-checks against first-match classification
# --------------------------------------------------------------------------

class RuleCheck:
    """Compare lookup results with the first matching rule of a rule list.

    Rules are recognised by their encoded word, so copies of one rule in
    several buckets, or with other update and replace bits, count as one.
    """

    def __init__(self, words, rule_list, first=0, last=None):
        self.words = words
        self.rule_list = rule_list
        self.first = first
        self.last = last
        self.count = 0
        self.hits = 0

    def __call__(self, edge, key, result, model):
        if result is None or result[0] != "lookup":
            return
        if edge < self.first or (self.last is not None and edge > self.last):
            return
        data = result[1]
        expected = first_match(self.rule_list(edge) if callable(self.rule_list)
                               else self.rule_list, split_key(key))
        if data >> 63:
            index = (data >> 51) & 0x7FF
            word = model.rule(index >> 5, index & 0x1F)
            got = self.words.get(word & RULE_BITS)
            self.hits += 1
        else:
            got = None
        if got is not expected:
            raise AssertionError("edge %d: model chose %s, first match is %s"
                                 % (edge, getattr(got, "name", None),
                                    getattr(expected, "name", None)))
        self.count += 1


def table_words(table):
    words = {}
    for bucket in range(64):
        for candidate in range(CANDIDATES):
            owner = table.owner[bucket][candidate]
            if owner is not None:
                words[table.words[bucket][candidate] & RULE_BITS] = owner
    return words


# --------------------------------------------------------------------------
# Keys
# --------------------------------------------------------------------------

def key_for(rng, rule, fragment_share=0.1):
    source = ruleset.random_address(rng, rule.source or (0, 0))
    destination = ruleset.random_address(rng, rule.destination or (0, 0))
    source_port = rng.randint(*(rule.source_port or (0, 65535)))
    destination_port = rng.randint(*(rule.destination_port or (0, 65535)))
    protocol = rule.protocol if rule.protocol is not None \
        else rng.choice(ruleset.PROTOCOL_NUMBERS + [rng.randrange(256)])
    return lookup_key(source, destination, source_port, destination_port, protocol,
                      1 if rng.random() < fragment_share else 0, rng.getrandbits(22))


def random_key(rng):
    return lookup_key(rng.getrandbits(32), rng.getrandbits(32), rng.randrange(65536),
                      rng.randrange(65536), rng.randrange(256), rng.randrange(2),
                      rng.getrandbits(22))


# --------------------------------------------------------------------------
# Table sets of the review cases
# --------------------------------------------------------------------------

class ReviewSets:
    """The DR-1 prefix sets, their tries and the access-list rule set."""

    def __init__(self):
        self.planner = trie.Planner()
        self.source_set = ruleset.prefix_set(random.Random(101))
        self.destination_set = ruleset.prefix_set(random.Random(102))
        self.source_fit = ruleset.fit_prefixes(self.source_set, self.planner,
                                               ruleset.DR1_PREFIXES)
        self.destination_fit = ruleset.fit_prefixes(self.destination_set, self.planner,
                                                    ruleset.DR1_PREFIXES)
        self._acl = None
        self._clustered = None

    def clustered(self):
        """(name, offered prefixes, fit) of the clustered-host and nested sets."""
        if self._clustered is None:
            offered = [("exact", list(ruleset.EXACT_SET)),
                       ("nested", list(ruleset.NESTED_CHAIN))]
            for count in (8, 32, 128):
                offered.append(("hosts %d" % count,
                                ruleset.subnet_hosts(random.Random(count), ruleset.EXACT_SUBNET,
                                                     count)))
            offered.append(("subnets", ruleset.clustered_subnets(random.Random(1))))
            self._clustered = [(name, prefixes, ruleset.fit_prefixes(prefixes, self.planner))
                               for name, prefixes in offered]
        return self._clustered

    def acl(self):
        if self._acl is None:
            self._acl = access_setup(random.Random(103), self.source_fit,
                                     self.destination_fit, 2600, spare=0)
        return self._acl


def access_setup(rng, source_fit, destination_fit, count, spare=0, ties=0.2, spread=True,
                 catch_all=2):
    dealt, catch_all = ruleset.access_rules(rng, source_fit.accepted,
                                            destination_fit.accepted, count, catch_all)
    candidates = ruleset.make_rules(catch_all + dealt, rng)
    kept, codes = ruleset.fit_rules(candidates, destination_fit.accepted,
                                    CANDIDATES - spare, spread)
    order = [rule for rule in kept if rule.destination is not None] \
        + [rule for rule in kept if rule.destination is None]
    for position, rule in enumerate(order):
        rule.name = position
    return ruleset.assemble(rng, source_fit, destination_fit, order, codes,
                            spare=spare, ties=ties)


# --------------------------------------------------------------------------
# Case: workload
# --------------------------------------------------------------------------

def case_workload(sets):
    rng = random.Random(1001)
    setup = sets.acl()
    program = Program()
    program.start()
    program.load(setup.writes())
    program.idle(2)
    placed = [setup.table.owner[bucket][candidate] for bucket in range(64)
              for candidate in range(CANDIDATES) if setup.table.owner[bucket][candidate]]
    first = program.edge
    for _ in range(3200):
        if rng.random() < 0.85:
            program.send(key_for(rng, rng.choice(placed)))
        else:
            program.send(random_key(rng))
    program.window = (first + LATENCY, program.edge - 1 + LATENCY)
    program.drain()
    observe(program, RuleCheck(table_words(setup.table), setup.rules))
    return program


# --------------------------------------------------------------------------
# Case: prefixes (DR-1)
# --------------------------------------------------------------------------

def representative(nodes, prefix):
    node = nodes[prefix]
    probe = node.low
    for child in node.children:
        if child.low == probe:
            probe = child.high + 1
    return probe if probe <= node.high else None


def case_prefixes(sets):
    rng = random.Random(1002)
    source_fit = sets.source_fit
    destination_fit = sets.destination_fit
    for fit_result in (source_fit, destination_fit):
        if not set(ruleset.DR1_PREFIXES) <= set(fit_result.accepted):
            raise RuntimeError("a trie does not hold the DR-1 prefixes")
    destination_rules = [Rule(("destination", prefix), destination=prefix,
                              action=prefix[1] + 1)
                         for prefix in sorted(destination_fit.accepted,
                                              key=lambda item: (-item[1], item[0]))]
    loads = {prefix: 1 for prefix in destination_fit.accepted}
    destination_codes = pic.assign_bucketed(destination_fit.accepted, loads, 0, CANDIDATES)
    setup = ruleset.assemble(rng, source_fit, destination_fit, destination_rules,
                             destination_codes, ties=0)
    reachable = sorted({code >> 6 for code, _ in destination_codes.values()} | {0})
    actions = list(range(34))

    program = Program()
    program.start()
    program.load(setup.writes(rule_buckets=reachable, actions=actions))

    # destination phase
    phase_start = program.edge
    budget = 2400
    for prefix in sets.destination_set:
        for address in trie.boundary_addresses(prefix):
            if budget == 0:
                break
            program.send(lookup_key(rng.getrandbits(32), address, rng.randrange(65536),
                                    rng.randrange(65536), rng.choice([6, 17])))
            budget -= 1
    observe(program, RuleCheck(table_words(setup.table), destination_rules,
                               phase_start, program.edge - 1))

    # source phase: each bucket of a group is reached through a known address
    _, nodes = pic.prefix_tree(destination_fit.accepted)
    bucket_address = {}
    for prefix in sorted(destination_fit.accepted):
        probe = representative(nodes, prefix)
        if probe is not None:
            bucket = trie.walk(setup.destination_image, probe, 0) >> 6
            bucket_address.setdefault(bucket, probe)
    ordered = sorted(source_fit.accepted)
    groups = [ordered[index:index + CANDIDATES] for index in range(0, len(ordered), CANDIDATES)]
    buckets = sorted(bucket_address)
    if len(buckets) < len(groups):
        raise RuntimeError("too few destination buckets for the source groups")
    buckets = buckets[:len(groups)]
    words = {}
    group_rules = []
    for group, bucket in zip(groups, buckets):
        members = sorted(group, key=lambda item: (-item[1], item[0]))
        made = [Rule(("source", prefix), source=prefix, action=prefix[1] + 1)
                for prefix in members]
        group_rules.append(made)
        row = [0] * CANDIDATES
        slots = rng.sample(range(CANDIDATES), len(made))
        for rank, (rule, slot) in enumerate(zip(made, slots)):
            row[slot] = encode(setup.codebook.source[rule.source], WILDCARD, WILDCARD,
                               WILDCARD, WILDCARD, 100 - rank, rule.action)
            words[row[slot] & RULE_BITS] = rule
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])
    phase_start = program.edge
    group_of_edge = {}
    budget = 2400
    for prefix in sets.source_set:
        position = max(0, bisect_right(ordered, prefix) - 1)
        group = min(position // CANDIDATES, len(groups) - 1)
        for address in trie.boundary_addresses(prefix):
            if budget == 0:
                break
            group_of_edge[program.edge] = group
            program.send(lookup_key(address, bucket_address[buckets[group]],
                                    rng.randrange(65536), rng.randrange(65536),
                                    rng.choice([6, 17])))
            budget -= 1
    observe(program, RuleCheck(words, lambda edge: group_rules[group_of_edge[edge]],
                               phase_start, program.edge - 1))

    # clustered hosts and nested subnets, one set at a time
    for name, offered, fit_result in sets.clustered():
        if name in DIRECTED_SETS:
            directed_phase(program, rng, offered, fit_result,
                           ruleset.EXACT_PROBES if name == "exact" else ())
    program.drain()

    # both phases must have looked up every DR-1 boundary address
    wanted = {address for prefix in ruleset.DR1_PREFIXES
              for address in trie.boundary_addresses(prefix)}
    for field in ("source", "destination"):
        sent = {split_key(cycle.key_data)[field] for cycle in program.cycles
                if cycle.key_valid and not cycle.key_data >> 127}
        if not wanted <= sent:
            raise RuntimeError("DR-1 boundary addresses missing from the %s phase" % field)
    return program


DIRECTED_SETS = ("exact", "nested", "hosts 128", "subnets")


def directed_phase(program, rng, offered, fit_result, probes=()):
    """Load one prefix set into the destination trie, one rule a prefix, and
    look up every boundary address of the offered prefixes."""
    accepted = fit_result.accepted
    rule_list = [Rule(("directed", prefix), destination=prefix, action=prefix[1] + 1)
                 for prefix in sorted(accepted, key=lambda item: (-item[1], item[0]))]
    codes = pic.assign_bucketed(accepted, {prefix: 1 for prefix in accepted}, 0, CANDIDATES)
    if codes is None:
        raise RuntimeError("the directed rules do not fit the buckets")
    table = rule_table.fill(rule_list, Codebook({}, codes, {}, {}, {}), rng, ties=0)
    _, writes = trie.pack(fit_result, codes, 0)
    for level, index, word in writes:
        program.write(DESTINATION_TRIE + level - 1, index, word)
    buckets = sorted({code >> 6 for code, _ in codes.values()} | {0})
    for index, word in rule_table.table_writes(table, buckets):
        program.write(RULES, index, word)

    first = program.edge
    addresses = {address for prefix in offered for address in trie.boundary_addresses(prefix)}
    for address in sorted(addresses | set(probes)):
        program.send(lookup_key(rng.getrandbits(32), address, rng.randrange(65536),
                                rng.randrange(65536), rng.choice([6, 17])))
    observe(program, RuleCheck(table_words(table), rule_list, first, program.edge - 1))


# --------------------------------------------------------------------------
# Small table sets
# --------------------------------------------------------------------------

def small_setup(sets, seed, spare=0):
    rng = random.Random(seed)
    planner = sets.planner
    sources = sorted(rng.sample(sets.source_fit.accepted, 24))
    destinations = sorted(rng.sample(sets.destination_fit.accepted, 24))
    source_fit = ruleset.fit_prefixes(sources, planner)
    destination_fit = ruleset.fit_prefixes(destinations, planner)
    return access_setup(rng, source_fit, destination_fit, 60, spare=spare, spread=False,
                        catch_all=0)


# --------------------------------------------------------------------------
# Case: idle
# --------------------------------------------------------------------------

def case_idle(sets):
    rng = random.Random(1003)
    setup = small_setup(sets, 2003)
    program = Program()
    program.start()
    program.load(setup.writes(rule_buckets=setup.used_buckets()))
    for _ in range(24):
        program.send(key_for(rng, rng.choice(setup.rules)))
    quiet = program.edge + LATENCY
    program.idle(2100)
    program.window = (quiet, program.edge - 1)
    program.window_idle = True
    program.drain()
    observe(program, RuleCheck(table_words(setup.table), setup.rules))
    return program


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
        for base, image in ((SOURCE_TRIE, setup.source_image),
                            (DESTINATION_TRIE, setup.destination_image)):
            program.write(base, 128 + index, image.level1[index])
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
    for base, image in ((SOURCE_TRIE, setup.source_image),
                        (DESTINATION_TRIE, setup.destination_image)):
        for level in (2, 3):
            table = base + level - 1
            free = [index for index in range(256) if image.table(level)[index] is None]
            picks = sorted(set([free[0], free[-1]] + rng.sample(free, 4)))
            for index in picks:
                first_word = rng.getrandbits(64)
                program.write(table, index, first_word)
                program.read(table, index)
                program.write(table, index, rng.getrandbits(64))
                program.write(table, index, rng.getrandbits(64))
                program.read(table, index)
                lookups(1)
        for index in (0, 127, 128, 255):
            program.read(base, index)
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
    for candidate in (0, 3, 4, 11, 12, 20, 23):
        program.read(RULES, (spare_bucket << 5) | candidate)
    for bucket in used_buckets[:3]:
        program.read(RULES, (bucket << 5))
        program.read(RULES, (bucket << 5) | 23)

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

    # undefined tables and entries beyond a table
    for table in (12, 13, 14, 15):
        for index in (0, 1, 255, 4095):
            program.write(table, index, MASK64)
            program.read(table, index)
    beyond = [(CONTROL, 1), (CONTROL, 4095), (1, 256), (2, 4095), (3, 256), (4, 511),
              (5, 256), (6, 4095), (SOURCE_PORTS, 24), (SOURCE_PORTS, 4095),
              (DESTINATION_PORTS, 24), (DESTINATION_PORTS, 31), (PROTOCOLS, 8),
              (PROTOCOLS, 15), (RULES, 24), (RULES, 31), (RULES, (5 << 5) | 28),
              (RULES, 2048), (RULES, 4095), (ACTIONS, 256), (ACTIONS, 4095)]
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
    for base, image in ((SOURCE_TRIE, setup.source_image),
                        (DESTINATION_TRIE, setup.destination_image)):
        for level in (2, 3):
            free = [index for index in range(256) if image.table(level)[index] is None]
            marked += [(base + level - 1, index) for index in rng.sample(free, 3)]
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
# Hand-made tables: every region constant
# --------------------------------------------------------------------------

def constant_level1(program, base, bank, code_of_region):
    for region in range(128):
        code = code_of_region(region)
        word = 0 if code is None else leaf_entry(0, 0, 0, code, code)
        program.write(base, (bank << 7) | region, word)


def bucket_address(bucket):
    """A destination address whose region maps to this bucket."""
    return bucket << 25


def exact(bucket):
    return ((bucket << 6) | 1, 12)


def wildcard_rule(priority, action, update=0, replace=0):
    return encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, priority, action,
                  update, replace)


def plain_tables(program, rng, destination_bank1=None):
    """Destination region r gives bucket r mod 64; sources give code 0."""
    constant_level1(program, DESTINATION_TRIE, 0, lambda region: ((region & 63) << 6) | 1)
    if destination_bank1 is not None:
        constant_level1(program, DESTINATION_TRIE, 1, destination_bank1)
    constant_level1(program, SOURCE_TRIE, 0, lambda region: None)
    if destination_bank1 is not None:
        constant_level1(program, SOURCE_TRIE, 1, lambda region: None)
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for index in range(24):
            program.write(table, index, port_entry(rng.randrange(65536), 0, 0, 0, valid=0))
    for index in range(8):
        program.write(PROTOCOLS, index, protocol_entry(index, 0, 0, valid=0))
    program.write(CONTROL, 0, 0)


# --------------------------------------------------------------------------
# Case: staging (DR-4)
# --------------------------------------------------------------------------

def case_staging(sets):
    rng = random.Random(1005)
    program = Program()
    program.start()
    plain_tables(program, rng)
    first, second = 37, 12
    contents = {}
    for bucket in (first, second):
        row = [0] * CANDIDATES
        for candidate in range(CANDIDATES):
            if candidate % 3 != 2:
                row[candidate] = encode(WILDCARD, exact(bucket), WILDCARD, WILDCARD,
                                        WILDCARD, 10 + candidate, candidate + 1)
        contents[bucket] = row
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

    # traffic between quarters that must not disturb the staging register
    quarter(second, 20, 110)
    program.read(RULES, (second << 5) | 20)
    program.send(lookup_key(0, bucket_address(second), 1, 2, 6))
    program.write(ACTIONS, 3, rng.getrandbits(64))
    quarter(second, 21, 111)
    program.send(config_packet(RULES, (first << 5) | 20, 1, MASK64, 1 << 7))
    program.write(RULES, (second << 5) | 24, MASK64)
    program.write(RULES, (second << 5) | 29, MASK64)
    program.write(RULES, (1 << 11) | (second << 5) | 22, MASK64)
    program.write(CONTROL, 0, 0)
    quarter(second, 22, 112)
    program.read(RULES, (second << 5) | 22)
    quarter(second, 23, 113)
    observe_rows((20, 21, 22, 23))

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
    buckets = range(0, 10)
    for bucket in buckets:
        row = [0] * CANDIDATES
        row[3] = encode(WILDCARD, exact(bucket), (0x40, 1), WILDCARD, WILDCARD, 10, 1)
        row[7] = encode(WILDCARD, exact(bucket), (0x20, 2), WILDCARD, WILDCARD, 20, 2)
        row[12] = encode(WILDCARD, exact(bucket), WILDCARD, WILDCARD, WILDCARD, 30, 3, 1, 0)
        row[18] = encode(WILDCARD, exact(bucket), WILDCARD, (0x40, 1), WILDCARD, 40, 4, 0, 1)
        row[22] = encode(WILDCARD, (bucket << 6, 6), WILDCARD, WILDCARD, WILDCARD, 5,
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
                program.read(RULES, (rng.randrange(10) << 5) | rng.choice([3, 7, 12, 18]))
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

def host_block(network, rng, per_pair=4):
    """512 hosts in a /16, four in every /23."""
    hosts = []
    for pair in range(128):
        offsets = rng.sample(range(512), per_pair)
        for offset in offsets:
            hosts.append((network[0] | (pair << 9) | offset, 32))
    return hosts


def case_widths(sets):
    rng = random.Random(1007)
    source_network = ruleset.prefix(ruleset.address(10, 1, 0, 0), 16)
    destination_network = ruleset.prefix(ruleset.address(172, 16, 0, 0), 16)
    source_hosts = host_block(source_network, rng)
    destination_hosts = host_block(destination_network, rng)
    extra = [ruleset.prefix(ruleset.address(192, 0, 2, 0), 24),
             ruleset.prefix(ruleset.address(198, 51, 100, 0), 24),
             ruleset.prefix(ruleset.address(203, 0, 113, 0), 24)]
    sources = [source_network] + source_hosts
    destinations = [destination_network] + destination_hosts + extra
    # One region holds each host block, and its plan keeps the early hosts'
    # narrow windows, so cheap-first passes would fit fewer hosts here.
    source_fit = trie.fit(ruleset.fit_order(sources), planner=sets.planner, limits=(None,))
    destination_fit = trie.fit(ruleset.fit_order(destinations), planner=sets.planner,
                               limits=(None,))
    singles = [(port, port) for port in (7, 20, 21, 22, 23, 25, 53, 67, 69, 80, 110, 123,
                                         137, 143, 161, 179, 389, 443, 445, 514, 636, 993)]
    ranges = [ruleset.WELL_KNOWN, ruleset.REGISTERED] + singles
    protocols = ruleset.PROTOCOL_NUMBERS

    fitted_sources = [host for host in source_hosts if host in set(source_fit.accepted)]
    fitted_destinations = [host for host in destination_hosts
                           if host in set(destination_fit.accepted)]
    rule_list = [Rule("widest", fitted_sources[5], fitted_destinations[7], singles[3],
                      singles[9], 6, action=1)]
    for index, span in enumerate(singles):
        rule_list.append(Rule(("dport", span), destination=extra[0], destination_port=span,
                              action=2 + index))
    for index, span in enumerate(singles):
        rule_list.append(Rule(("sport", span), destination=extra[1], source_port=span,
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
    for position, rule in enumerate(rule_list):
        rule.name = (position, rule.name)

    loads, wildcard = ruleset.destination_loads(rule_list)
    destination_codes = pic.assign_bucketed(destinations, loads, wildcard, CANDIDATES)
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
    base = lookup_key(fitted_sources[5][0], fitted_destinations[7][0], singles[3][0],
                      singles[9][0], 6)
    program.send(base)
    fields = split_key(base)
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
    for span in singles:
        for port in (span[0], span[0] + 1, span[0] - 1):
            program.send(lookup_key(rng.getrandbits(32), extra[0][0] | rng.randrange(256),
                                    rng.randrange(65536), port, 6))
            program.send(lookup_key(rng.getrandbits(32), extra[1][0] | rng.randrange(256),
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

    def bucket_rows(bucket, row):
        scenarios[bucket] = row
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])

    empty = [0] * CANDIDATES
    bucket_rows(1, empty)
    row = list(empty)
    row[23] = wildcard_rule(0, 23)
    bucket_rows(2, row)
    bucket_rows(3, [wildcard_rule(64, 30 + candidate) for candidate in range(CANDIDATES)])
    bucket_rows(4, [wildcard_rule(candidate, 60 + candidate) for candidate in range(CANDIDATES)])
    bucket_rows(5, [wildcard_rule(127 - candidate, 90 + candidate)
                    for candidate in range(CANDIDATES)])
    tie_pairs = [(0, 23), (11, 12), (5, 6), (7, 8), (3, 19), (15, 16), (1, 2), (22, 23),
                 (0, 1), (12, 13), (17, 18), (9, 20)]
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
    for candidate in (4, 13, 21):
        three[candidate] = wildcard_rule(77, candidate)
    three[22] = wildcard_rule(76, 99)
    bucket_rows(18, three)

    # update and replace bits against each mask setting
    row = list(empty)
    row[4] = wildcard_rule(100, 41, 1, 0)
    row[9] = wildcard_rule(90, 42, 0, 1)
    row[14] = wildcard_rule(110, 43, 1, 1)
    row[19] = wildcard_rule(50, 44)
    bucket_rows(20, row)

    # a zero field never matches
    row = list(empty)
    for candidate, low in enumerate((0, 13, 26, 34, 42)):
        width = (13, 13, 8, 8, 5)[candidate]
        word = wildcard_rule(120 - candidate, 100 + candidate)
        row[candidate * 2] = word & ~(((1 << width) - 1) << low)
    row[17] = wildcard_rule(3, 111)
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
    row[23] = wildcard_rule(1, 140)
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


# --------------------------------------------------------------------------
# Case: priority, every pair across the tree and every code bit
# --------------------------------------------------------------------------

# Single-port entries i hold code PORT_CODES[i] in bank 0 and its complement
# in bank 1, so that every code bit of every entry is seen at 0 and at 1.
PORT_CODES = [1, 2, 4, 8, 16, 32, 64, 3, 12, 48, 96, 85,
              5, 10, 20, 40, 80, 7, 14, 28, 56, 112, 11, 22]
PROBE_PORT = 1000
PROBE_PROTOCOLS = [6, 17, 1, 47, 50, 58, 132, 89]


def pair_keys(rng, bucket, pairs):
    """Lookups in which only candidates 2k (source port) and 2m+1 match."""
    keys = []
    for even, odd in pairs:
        keys.append(lookup_key(rng.getrandbits(32), bucket_address(bucket) | rng.getrandbits(25),
                               PROBE_PORT + even // 2, PROBE_PORT + odd // 2,
                               rng.randrange(256), rng.randrange(2)))
    return keys


def single_keys(rng, bucket):
    """Lookups in which one candidate alone matches, each candidate once."""
    keys = []
    for candidate in range(CANDIDATES):
        source_port = PROBE_PORT + candidate // 2 if candidate % 2 == 0 else PROBE_PORT - 1
        destination_port = PROBE_PORT + candidate // 2 if candidate % 2 else PROBE_PORT - 1
        keys.append(lookup_key(rng.getrandbits(32), bucket_address(bucket) | rng.getrandbits(25),
                               source_port, destination_port, rng.randrange(256),
                               rng.randrange(2)))
    return keys


def steered_rule(bucket, candidate, priority, action, update=0, replace=0):
    """An even candidate matches on its source port code, an odd one on its
    destination port code."""
    code = (PORT_CODES[candidate // 2], 7)
    if candidate % 2 == 0:
        return encode(WILDCARD, exact(bucket), code, WILDCARD, WILDCARD, priority, action,
                      update, replace)
    return encode(WILDCARD, exact(bucket), WILDCARD, code, WILDCARD, priority, action,
                  update, replace)


def tree_pairs(program, rng, first_bucket):
    """Every even and odd candidate matched together, with priorities equal
    or one apart.  A single inverted or stuck priority bit then changes the
    winner, whichever tree level compares the pair."""
    settings = ((127, 127, "all"), (0, 0, "all"), (0, 1, "even first"),
                (126, 127, "even first"), (1, 0, "odd first"), (127, 126, "odd first"))
    every = [(2 * low, 2 * high + 1) for low in range(CANDIDATES // 2)
             for high in range(CANDIDATES // 2)]
    buckets = []
    for offset, (even_priority, odd_priority, order) in enumerate(settings):
        bucket = first_bucket + offset
        for candidate in range(CANDIDATES):
            priority = odd_priority if candidate % 2 else even_priority
            program.write(RULES, (bucket << 5) | candidate,
                          steered_rule(bucket, candidate, priority, 100 + candidate))
        if order == "all":
            pairs = every
        elif order == "even first":
            pairs = [pair for pair in every if pair[0] < pair[1]]
        else:
            pairs = [pair for pair in every if pair[1] < pair[0]]
        buckets.append((bucket, pairs))
    for bucket, pairs in buckets:
        for key in pair_keys(rng, bucket, pairs):
            program.send(key)
    for key in single_keys(rng, first_bucket):
        program.send(key)


def mask_buckets(program, rng, first_bucket):
    """Every candidate alone, with its update or replace bit, under each mask."""
    for offset, bits in enumerate(((1, 0), (0, 1))):
        bucket = first_bucket + offset
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate,
                          steered_rule(bucket, candidate, 30 + candidate, 70 + candidate, *bits))
    for masks in ((0, 0), (1, 0), (0, 1), (1, 1)):
        program.write(CONTROL, 0, control_word(0, *masks))
        for offset in range(2):
            for key in single_keys(rng, first_bucket + offset):
                program.send(key)
    program.write(CONTROL, 0, 0)


def code_probes(program, rng, first_bucket):
    """Each port and protocol entry wins in both banks and names its code.

    Every candidate of a probe bucket matches one code of its field alone, so
    the winning candidate tells which code the lookup selected.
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
            for entry in range(CANDIDATES):
                probe(bucket, **{field: PROBE_PORT + entry})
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
    for table, field, bucket in ((SOURCE_PORTS, "source_port", probes[0][2]),
                                 (DESTINATION_PORTS, "destination_port", probes[2][2])):
        for entry in range(24):
            program.write(table, entry, port_entry(PROBE_PORT + entry, PROBE_PORT + entry,
                                                   PORT_CODES[entry], PORT_CODES[entry] ^ 0x7F,
                                                   valid=0))
            probe(bucket, **{field: PROBE_PORT + entry})

    # every bound bit of every range entry, one entry valid at a time: a
    # bound of alternating bits probed on both sides flips the hit if any
    # single bit of the port or of the bound is inverted or stuck
    bounds = ((0x5555, 0xFFFF), (0xAAAA, 0xFFFF), (0, 0x5555), (0, 0xAAAA))
    for table, field, bucket in ((SOURCE_PORTS, "source_port", probes[0][2]),
                                 (DESTINATION_PORTS, "destination_port", probes[2][2])):
        for entry in range(24):
            for low, high in bounds:
                program.write(table, entry, port_entry(low, high, PORT_CODES[entry],
                                                       PORT_CODES[entry] ^ 0x7F))
                for port in (low - 1, low) if low else (high, high + 1):
                    probe(bucket, **{field: port})
            program.write(table, entry, port_entry(0, 0, 0, 0, valid=0))


def round_robin(count):
    """Rounds of disjoint pairs in which every two of count entries meet once."""
    rounds = []
    others = list(range(count - 1))
    for turn in range(count - 1):
        pairs = [(others[turn], count - 1)]
        for step in range(1, count // 2):
            pairs.append(tuple(sorted((others[(turn + step) % (count - 1)],
                                       others[(turn - step) % (count - 1)]))))
        rounds.append(pairs)
    return rounds


def entry_pairs(program, rng, first_bucket):
    """Every two entries of a table holding the same protocol or port.  The
    lower entry's code must win; a code of both ORed together names another
    candidate or none."""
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
        for pairs in round_robin(24):
            for number, pair in enumerate(pairs):
                for entry in pair:
                    program.write(table, entry, port_entry(3000 + number, 3000 + number,
                                                           entry + 1, 0))
            for number in range(len(pairs)):
                ports = [7, 7]
                ports[offset] = 3000 + number
                program.send(lookup_key(rng.getrandbits(32),
                                        bucket_address(bucket) | rng.getrandbits(25),
                                        ports[0], ports[1], 6, rng.randrange(2)))


def zero_fields(program, rng, first_bucket):
    """Every candidate with one all-zero field, one bucket a field: no
    candidate may match."""
    for offset, (low, width) in enumerate(((0, 13), (13, 13), (26, 8), (34, 8), (42, 5))):
        bucket = first_bucket + offset
        for candidate in range(CANDIDATES):
            word = wildcard_rule(20 + candidate, 200 + candidate) & ~(((1 << width) - 1) << low)
            program.write(RULES, (bucket << 5) | candidate, word)
        for _ in range(2):
            program.send(lookup_key(rng.getrandbits(32),
                                    bucket_address(bucket) | rng.getrandbits(25),
                                    rng.randrange(65536), rng.randrange(65536),
                                    rng.randrange(256), rng.randrange(2)))


def tree_and_codes(program, rng):
    """Bank 1 level 1 entries, single-port and protocol entries of both banks,
    then the pair, mask, code, entry pair and zero field lookups."""
    constant_level1(program, DESTINATION_TRIE, 1, lambda region: ((region & 63) << 6) | 1)
    constant_level1(program, SOURCE_TRIE, 1, lambda region: None)
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for entry in range(24):
            program.write(table, entry, port_entry(PROBE_PORT + entry, PROBE_PORT + entry,
                                                   PORT_CODES[entry], PORT_CODES[entry] ^ 0x7F))
    for entry, protocol in enumerate(PROBE_PROTOCOLS):
        program.write(PROTOCOLS, entry, protocol_entry(protocol, entry, 15 - entry))
    program.write(CONTROL, 0, 0)
    tree_pairs(program, rng, 40)
    mask_buckets(program, rng, 51)
    code_probes(program, rng, 46)
    entry_pairs(program, rng, 53)
    zero_fields(program, rng, 56)


# --------------------------------------------------------------------------
# Case: leaves (DR-14)
# --------------------------------------------------------------------------

# (length, outer, shift) of the leaves.  The first 24 put the boundary
# between the miss and the parent part of the tail after every bit from 1 to
# 24.  A length above 24 acts as 24 and an outer above the length as the
# length.
LEAF_SHAPES = tuple((24, 24 - boundary, boundary % 2) for boundary in range(9, 25)) \
    + tuple((16, 16 - boundary, 8) for boundary in range(1, 9)) \
    + ((31, 7, 0), (25, 3, 1), (9, 15, 3), (1, 0, 0), (20, 11, 4))


def leaf_probes(rng, shape, tail, region):
    """Addresses that hit the tail, miss each tail bit alone, and change the
    bits just outside it."""
    length, outer, shift = shape
    length = min(length, 24)
    base = (region << 25) | (tail << shift)
    free = ((1 << 25) - 1) & ~(((1 << length) - 1) << shift)
    base |= rng.getrandbits(25) & free
    addresses = [base]
    for bit in range(length):
        addresses.append(base ^ (1 << (shift + bit)))
    if shift:
        addresses.append(base ^ (1 << (shift - 1)))
    if shift + length < 25:
        addresses.append(base ^ (1 << (shift + length)))
    return addresses


def leaf_tries(program, rng, base, bank, first_code):
    """A leaf of every shape at every level, each behind its own region.

    A level 2 or 3 leaf is reached through nodes of stride 0, and the last
    node's code is the leaf's parent code.  Each probe gets the hit, miss or
    parent code, which are first_code(leaf) + 0, 1 and 2, except that a
    level 1 leaf has no parent and keeps 0.  Returns (region, addresses,
    codes) for each leaf.
    """
    leaves = []
    for level in (1, 2, 3):
        for number, shape in enumerate(LEAF_SHAPES):
            leaf = len(leaves)
            region = 1 + leaf
            hit, miss, parent = (first_code(leaf) + offset for offset in range(3))
            if level == 1:
                parent = 0
            length, outer, shift = shape
            tail = rng.getrandbits(min(length, 24))
            word = leaf_entry(tail, shift, length, hit, miss, outer)
            if level == 1:
                program.write(base, (bank << 7) | region, word)
            elif level == 2:
                program.write(base, (bank << 7) | region, node_entry(parent, number))
                program.write(base + 1, number, word)
            else:
                program.write(base, (bank << 7) | region, node_entry(first_code(leaf) + 3,
                                                                      64 + number))
                program.write(base + 1, 64 + number, node_entry(parent, number))
                program.write(base + 2, number, word)
            leaves.append((region, leaf_probes(rng, shape, tail, region), (hit, miss, parent)))
    return leaves


def case_leaves(sets):
    rng = random.Random(1011)
    program = Program()
    program.start()
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for index in range(24):
            program.write(table, index, port_entry(0, 0, 0, 0, valid=0))
    for index in range(8):
        program.write(PROTOCOLS, index, protocol_entry(index, 0, 0, valid=0))
    for index in range(32):
        program.write(ACTIONS, index, rng.getrandbits(64))
    program.write(CONTROL, 0, 0)

    # destination trie in bank 0: bucket 1 + leaf // 8, one candidate a code
    def destination_code(leaf):
        return ((1 + leaf // 8) << 6) | (3 * (leaf % 8) + 1)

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

    # source trie in bank 1: eight leaves a bucket, which the destination's
    # bank 1 region selects
    def source_code(leaf):
        return 4 * leaf + 1

    source = leaf_tries(program, rng, SOURCE_TRIE, 1, source_code)
    rows = {}
    for leaf, (_, _, codes) in enumerate(source):
        bucket = 32 + leaf // 8
        row = rows.setdefault(bucket, [0] * CANDIDATES)
        for offset, code in enumerate(codes):
            candidate = 3 * (leaf % 8) + offset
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
            program.send(lookup_key(address, (32 + leaf // 8) << 25, rng.randrange(65536),
                                    rng.randrange(65536), rng.randrange(256),
                                    rng.randrange(2)))

    # node guards in bank 0 of the destination trie
    program.write(CONTROL, 0, control_word(0))
    for address in guard_tries(program, rng):
        program.send(lookup_key(0, address, rng.randrange(65536), rng.randrange(65536),
                                rng.randrange(256), rng.randrange(2)))
    program.drain()
    return program


# (length, shift) of the guards.  A length above 23 acts as 23, and guard
# bits above address bit 31 compare with zero.
GUARD_SHAPES = ((23, 0), (23, 2), (31, 1), (24, 0), (17, 8), (8, 12), (1, 24), (1, 0),
                (4, 21), (12, 20), (23, 20), (0, 5))


def guard_tries(program, rng):
    """A guarded node of every shape at levels 1 and 2, each behind its own
    destination region, with a leaf below that gives the pass code.

    Returns the probe addresses: one that passes, one for each guard bit
    flipped alone, and the bits just outside the guard flipped.
    """
    probes = []
    rows = {}
    for number, (length, shift) in enumerate(GUARD_SHAPES * 2):
        level = 1 if number < len(GUARD_SHAPES) else 2
        region = 90 + number
        bucket = 20 + number // 12
        fail = (bucket << 6) | (2 * (number % 12) + 1)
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
# Case: random
# --------------------------------------------------------------------------

def random_trie_entry(rng):
    draw = rng.random()
    if draw < 0.15:
        return rng.getrandbits(62)
    if draw < 0.2:
        return (3 << 62) | rng.getrandbits(62)
    if draw < 0.6:
        spread = rng.random()
        length = 0 if spread < 0.5 else rng.randint(1, 4) if spread < 0.8 \
            else rng.randint(5, 31)
        return node_entry(rng.getrandbits(12), rng.getrandbits(8), rng.choice(range(16)),
                          rng.randrange(32), rng.getrandbits(23), rng.randrange(32), length)
    return leaf_entry(rng.getrandbits(24), rng.randrange(32), rng.randrange(32),
                      rng.getrandbits(12), rng.getrandbits(12), rng.getrandbits(4))


def random_codeword(rng, width):
    if rng.random() < 0.35:
        return WILDCARD
    length = rng.choice(range(1, width + 1)) if rng.random() < 0.3 else rng.randrange(1, 4)
    value = rng.getrandbits(length) << (width - length)
    return (value, length)


def random_rule(rng):
    if rng.random() < 0.1:
        return 0
    if rng.random() < 0.05:
        return rng.getrandbits(64)
    return encode(random_codeword(rng, 12), random_codeword(rng, 12), random_codeword(rng, 7),
                  random_codeword(rng, 7), random_codeword(rng, 4), rng.randrange(128),
                  rng.randrange(256), rng.random() < 0.15, rng.random() < 0.15)


def random_port(rng):
    low = rng.randrange(65536)
    high = min(65535, low + rng.choice([0, 10, 1000, 30000]))
    return port_entry(low, high, rng.getrandbits(7), rng.getrandbits(7),
                      rng.random() < 0.8) | (rng.getrandbits(17) << 47)


def guided_address(rng, tries, first_table, bank):
    """A random address with the bits that each node's guard compares set to
    pass it, where the walk has not used them already."""
    address = rng.getrandbits(32)
    decided = 0xFE000000
    index = (bank << 7) | (address >> 25)
    for level in range(3):
        entry = tries[first_table + level][index]
        if entry >> 62 != NODE:
            break
        length = min((entry >> 34) & 0x1F, MAX_GUARD)
        guard_shift = (entry >> 29) & 0x1F
        free = (((1 << length) - 1) << guard_shift) & MASK32 & ~decided
        address = (address & ~free) | (((entry >> 39) << guard_shift) & free)
        decided |= free
        stride = min((entry >> 20) & 0xF, 8)
        shift = (entry >> 24) & 0x1F
        decided |= (((1 << stride) - 1) << shift) & MASK32
        index = (((entry >> 12) & 0xFF) + ((address >> shift) & ((1 << stride) - 1))) & 0xFF
    return address


def case_random(sets):
    rng = random.Random(1009)
    program = Program()
    program.start()
    tries = {table: [0] * 256 for table in range(1, 7)}
    bank = 0

    def write(table, index, data):
        nonlocal bank
        if 1 <= table <= 6 and index < 256:
            tries[table][index] = data
        elif table == CONTROL and index == 0:
            bank = data & 1
        program.write(table, index, data)

    for table in range(1, 7):
        for index in range(256):
            write(table, index, random_trie_entry(rng))
    for table in (SOURCE_PORTS, DESTINATION_PORTS):
        for index in range(24):
            write(table, index, random_port(rng))
    for index in range(8):
        write(PROTOCOLS, index, protocol_entry(rng.choice([6, 17, 1, rng.randrange(256)]),
                                               rng.getrandbits(4), rng.getrandbits(4),
                                               rng.random() < 0.8)
              | (rng.getrandbits(47) << 17))
    for index in range(64 * 32):
        if index & 0x1F < CANDIDATES:
            write(RULES, index, random_rule(rng))
    for index in range(256):
        write(ACTIONS, index, rng.getrandbits(64))
    write(CONTROL, 0, 0)
    steps = 0
    while steps < 5200:
        draw = rng.random()
        if draw < 0.3:
            program.send(random_key(rng))
        elif draw < 0.55:
            fields = split_key(random_key(rng))
            program.send(lookup_key(guided_address(rng, tries, SOURCE_TRIE, bank),
                                    guided_address(rng, tries, DESTINATION_TRIE, bank),
                                    fields["source_port"], fields["destination_port"],
                                    fields["protocol"], fields["fragment"], rng.getrandbits(22)))
        elif draw < 0.7:
            table = rng.choice(range(16))
            program.read(table, rng.randrange(4096) if rng.random() < 0.1
                         else rng.randrange(table_size(table)),
                         None if rng.random() < 0.6 else rng.randrange(2))
        elif draw < 0.9:
            table = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 10, 10, 11, 12, 15])
            if table == RULES and rng.random() < 0.7:
                bucket = rng.randrange(64)
                row = rng.randrange(6)
                order = rng.sample(range(4), 4) if rng.random() < 0.6 else \
                    [rng.randrange(4) for _ in range(rng.randrange(1, 4))]
                for quarter in order:
                    write(RULES, (bucket << 5) | (row * 4 + quarter), random_rule(rng))
                    steps += 1
                continue
            if table == CONTROL:
                data = rng.getrandbits(4) | (rng.getrandbits(60) << 4 if rng.random() < 0.3 else 0)
            elif 1 <= table <= 6:
                data = random_trie_entry(rng)
            elif table in (SOURCE_PORTS, DESTINATION_PORTS):
                data = random_port(rng)
            elif table == RULES:
                data = random_rule(rng)
            else:
                data = rng.getrandbits(64)
            index = rng.randrange(4096) if rng.random() < 0.05 \
                else rng.randrange(table_size(table))
            write(table, index, data)
        elif draw < 0.93:
            program.send(config_packet(rng.randrange(16), rng.randrange(4096), rng.randrange(2),
                                       rng.getrandbits(64), 1 << rng.randrange(127 - RESERVED_LOW),
                                       rng.randrange(2)))
        else:
            program.idle(rng.choice([1, 1, 2, 3, 7, 20]))
        steps += 1
    program.drain()
    return program


def table_size(table):
    return TABLE_ENTRIES.get(table, 16)


# --------------------------------------------------------------------------
# Case: hitless (DR-3)
# --------------------------------------------------------------------------

def case_hitless(sets):
    rng = random.Random(1010)
    sources = sorted(random.Random(1110).sample(sets.source_fit.accepted, 100))
    destinations = sorted(random.Random(1111).sample(sets.destination_fit.accepted, 100))
    planner = sets.planner
    source_fit = ruleset.fit_prefixes(sources, planner)
    destination_fit = ruleset.fit_prefixes(destinations, planner)
    setup = access_setup(rng, source_fit, destination_fit, 900, spare=10, ties=0)
    range_slot = free_port_slot(setup.destination_ports, ruleset.REGISTERED)
    change = hitless.plan(setup, rng, planner)
    if change is None:
        raise RuntimeError("no subnet can take a hitless insertion")
    hitless.build(change, setup, rng, action=250)
    sets.hitless = change

    program = Program()
    program.start()
    for table, index, data in setup.writes(rule_buckets=setup.used_buckets()):
        if table in (SOURCE_PORTS, DESTINATION_PORTS):
            data = (data & ~(0x7F << 39)) | (rng.getrandbits(7) << 39)
        elif table == PROTOCOLS:
            data = (data & ~(0xF << 12)) | (rng.getrandbits(4) << 12)
        program.write(table, index, data)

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
            rule = rng.choice(subnet_rules)
            return key_for(rng, rule)
        if draw < 0.55:
            address = ruleset.random_address(rng, change.added)
            return lookup_key(rng.getrandbits(32), address, rng.randrange(65536),
                              rng.randrange(65536), rng.choice([6, 17]))
        if draw < 0.9:
            return key_for(rng, rng.choice(placed))
        return random_key(rng)

    for _ in range(200):
        program.send(next_key())
    switch_edge = None
    for step in change.steps:
        if step[0] == "mark":
            if step[1] == "switch":
                switch_edge = program.edge
            continue
        _, table, index, data = step
        program.write(table, index, data)
        for _ in range(rng.choice([1, 1, 2, 3])):
            program.send(next_key())
    for _ in range(300):
        program.send(next_key())

    # a lookup behind a read of each trie level must not take the read's entry
    contents = last_writes(program)
    for table in range(1, 7):
        program.read(table, min(index for number, index in contents if number == table))
        for _ in range(8):
            program.send(next_key())

    # port range and protocol changes, with a key in every cycle between writes
    owners = [list(row) for row in setup.table.owner]
    owners[change.bucket][change.added_slot] = change.added_rule
    target = spare_bucket(change.new_book, owners, contents, change.bucket)
    second, third, removed_rules = port_and_protocol_changes(change, contents, owners, target,
                                                             range_slot)
    range_rule = second.rules[0]
    protocol_rule = third.rules[0]

    def later_key():
        draw = rng.random()
        if draw < 0.2:
            return key_for(rng, range_rule)
        if draw < 0.35:
            fields = split_key(key_for(rng, target[2]))
            return lookup_key(fields["source"], fields["destination"], fields["source_port"],
                              rng.choice([2047, 2048, 3071, 3072, rng.randint(*ADDED_RANGE)]),
                              fields["protocol"], fields["fragment"])
        if draw < 0.5:
            return key_for(rng, rng.choice(removed_rules))
        if draw < 0.65:
            return key_for(rng, protocol_rule)
        return next_key()

    switches = [switch_edge]
    for later in (second, third):
        for step in later.steps:
            if step is None:
                switches.append(program.edge)
                continue
            program.write(*step)
            for _ in range(rng.choice([1, 1, 2])):
                program.send(later_key())
        for _ in range(200):
            program.send(later_key())
        words.update(later.words)

    # Removal of a destination port range.  Its code goes to the added range,
    # so that a lookup that took its port code from the old bank after the
    # flip would match the wrong rule.
    fourth, removed_rules = range_removal(last_writes(program), words, third.book, third.rules,
                                          range_rule)
    words.update(fourth.words)

    def removal_key(turn, inside=False):
        if turn % 4 == 3:
            return later_key()
        span = ADDED_RANGE if turn % 4 == 0 else REMOVED_RANGE
        ports = edge_ports(span)
        if inside:
            ports = [port for port in ports if span[0] <= port <= span[1]]
        port = rng.choice(ports + [rng.randint(*span)])
        key = key_for(rng, range_rule if turn % 4 < 2 else rng.choice(removed_rules))
        return (key & ~(0xFFFF << 80)) | (port << 80)

    def port_group(key):
        port = split_key(key)["destination_port"]
        for span, group in ((REMOVED_RANGE, "removed range"), (ADDED_RANGE, "recoded range")):
            if span[0] <= port <= span[1]:
                return group
        return "other ports"

    # The same keys go on both sides of the flip, on consecutive edges.  The
    # first eight hold ports inside the ranges, so that a bank change that
    # reaches the port tables a cycle late is seen.
    flip_keys = [removal_key(turn, turn < 8) for turn in range(FLIP_LOOKUPS)]
    turns = itertools.count(FLIP_LOOKUPS)

    def writes_with_keys(steps):
        for step in steps:
            program.write(*step)
            for _ in range(rng.choice([1, 1, 2])):
                program.send(removal_key(next(turns)))

    def flip_lookups():
        edges = list(range(program.edge, program.edge + FLIP_LOOKUPS))
        for key in flip_keys:
            program.send(key)
        return edges

    switch = fourth.steps.index(None)
    writes_with_keys(fourth.steps[:switch])
    before = flip_lookups()
    switches.append(program.edge)
    program.write(*fourth.steps[switch + 1])
    after = flip_lookups()
    writes_with_keys(fourth.steps[switch + 2:])
    for _ in range(200):
        program.send(removal_key(next(turns)))
    program.drain()
    rule_lists = (change.old_rules, change.new_rules, second.rules, third.rules, fourth.rules)

    def rule_list(edge):
        return rule_lists[bisect_right(switches, edge)]

    observe(program, RuleCheck(words, rule_list))
    observe(program, FlipCheck(before, after, [port_group(key) for key in flip_keys],
                               "hitless"))
    return program


# --------------------------------------------------------------------------
# Case: hitless, port range and protocol changes (DR-13)
# --------------------------------------------------------------------------

ADDED_RANGE = (2048, 3071)
ADDED_PROTOCOL = 115


def free_port_slot(entries, enclosing):
    """Move the enclosing range to a free entry above it, so that the entry
    it leaves can take a new range nested in it."""
    spans = [((entry & 0xFFFF), (entry >> 16) & 0xFFFF) if (entry >> 46) & 1 else None
             for entry in entries]
    low = spans.index(enclosing)
    high = next(index for index in range(low + 1, len(entries)) if spans[index] is None)
    entries[low], entries[high] = entries[high], entries[low]
    return low


def free_code(codes, enclosing, width):
    """A code of full length inside the enclosing block that no other key uses."""
    value, length = codes[enclosing] if enclosing is not None else (0, 0)
    size = 1 << (width - length)
    taken = set()
    for key, (other, other_length) in codes.items():
        if key != enclosing and value <= other < value + size:
            taken.update(range(other, other + (1 << (width - other_length))))
    for code in range(value + size - 1, value, -1):
        if code not in taken:
            return code
    raise RuntimeError("no free code inside %r" % (enclosing,))


def last_writes(program):
    """Table contents from every write of a run without resets."""
    contents = {}
    for cycle in program.cycles:
        if cycle.rst_n and cycle.key_valid and cycle.key_data >> 127:
            packet = Slice.decode(cycle.key_data)
            if packet[0] == "write":
                contents[packet[1:3]] = packet[3]
    return contents


def spare_bucket(book, owners, contents, avoid):
    """A bucket with two free candidates and room above its priorities, and
    a rule of it on the registered ports whose destination selects it."""
    for bucket in range(64):
        if bucket == avoid:
            continue
        free = [candidate for candidate in range(CANDIDATES) if owners[bucket][candidate] is None]
        priorities = [(contents[(RULES, (bucket << 5) | candidate)] >> 47) & 0x7F
                      for candidate in range(CANDIDATES) if owners[bucket][candidate]]
        if len(free) < 2 or not priorities or max(priorities) > 125:
            continue
        for owner in owners[bucket]:
            destination = owner and owner.destination
            if destination and owner.destination_port == ruleset.REGISTERED \
                    and book.destination[destination][1] >= 6 \
                    and book.destination[destination][0] >> 6 == bucket:
                return bucket, destination, owner
    raise RuntimeError("no bucket can take the new rules")


class TableChange:
    """Ordered writes of one change, None marking the switch, and the rule
    list and codebook in force after it."""

    def __init__(self, contents):
        self.contents = contents
        self.rows = {}
        self.steps = []
        self.rules = None
        self.words = {}
        self.book = None

    def write(self, table, index, data):
        self.steps.append((table, index, data))

    def switch(self):
        self.steps.append(None)

    def row(self, bucket):
        if bucket not in self.rows:
            self.rows[bucket] = [self.contents[(RULES, (bucket << 5) | candidate)]
                                 for candidate in range(CANDIDATES)]
        return self.rows[bucket]

    def set_rules(self, bucket, changed):
        """Whole-row writes that put the changed candidates' new words."""
        words = self.row(bucket)
        for candidate, word in changed.items():
            words[candidate] = word
        for table, index, data in hitless.row_writes(words, bucket,
                                                     {hitless.row_of(c) for c in changed}):
            self.write(table, index, data)


def port_and_protocol_changes(first, contents, owners, target, range_slot):
    """Two changes after the first.  The second adds a destination port range
    nested in the registered ports and removes a protocol with its rules, and
    the third adds a protocol in the entry that was freed."""
    book = first.new_book
    port_codes = dict(book.destination_ports)
    range_code = free_code(port_codes, ruleset.REGISTERED, 7)
    port_codes[ADDED_RANGE] = (range_code, 7)

    usage = {}
    for bucket in range(64):
        for owner in owners[bucket]:
            if owner is not None and owner.protocol is not None:
                usage.setdefault(owner.protocol, []).append(owner)
    removed = min((number for number in usage
                   if all(owner.destination is not None for owner in usage[number])),
                  key=lambda number: (len(usage[number]), number))
    removed_entry = next(index for index in range(8)
                         if contents[(PROTOCOLS, index)] & 0xFF == removed
                         and (contents[(PROTOCOLS, index)] >> 16) & 1)
    protocol_codes = dict(book.protocols)
    del protocol_codes[removed]
    protocol_code = free_code(protocol_codes, None, 4)
    protocol_codes[ADDED_PROTOCOL] = (protocol_code, 4)
    book_after = Codebook(book.source, book.destination, book.source_ports, port_codes,
                          protocol_codes)

    bucket, destination, _ = target
    free = [candidate for candidate in range(CANDIDATES) if owners[bucket][candidate] is None]
    top = max((contents[(RULES, (bucket << 5) | candidate)] >> 47) & 0x7F
              for candidate in range(CANDIDATES) if owners[bucket][candidate])
    range_rule = Rule("added range", destination=destination, destination_port=ADDED_RANGE,
                      action=251)
    protocol_rule = Rule("added protocol", destination=destination, protocol=ADDED_PROTOCOL,
                         action=252)
    range_word = encode(*book_after.words(range_rule), priority=top + 1, action=251)
    protocol_word = encode(*book_after.words(protocol_rule), priority=top + 2, action=252)
    gone = {}
    for row_bucket in range(64):
        for candidate in range(CANDIDATES):
            owner = owners[row_bucket][candidate]
            if owner is not None and owner.protocol == removed:
                gone.setdefault(row_bucket, []).append(candidate)

    # second change, bank 1 to bank 0: level 1 of the first change copied
    # into bank 0, the new range entry with the registered code in the active
    # bank, the removed protocol's code cleared in the inactive bank
    second = TableChange(contents)
    for base in (SOURCE_TRIE, DESTINATION_TRIE):
        for index in range(128):
            active = contents.get((base, 128 + index))
            if active is not None and active != contents.get((base, index)):
                second.write(base, index, active)
    second.write(DESTINATION_PORTS, range_slot,
                 port_entry(ADDED_RANGE[0], ADDED_RANGE[1], range_code,
                            port_codes[ruleset.REGISTERED][0]))
    second.write(PROTOCOLS, removed_entry,
                 protocol_entry(removed, 0, book.protocols[removed][0]))
    second.write(CONTROL, 0, control_word(1, 1, 0))
    for row_bucket, candidates in sorted(gone.items()):
        words = second.row(row_bucket)
        second.set_rules(row_bucket, {candidate: with_bits(words[candidate], 1, 0)
                                      for candidate in candidates})
    second.set_rules(bucket, {free[0]: with_bits(range_word, 0, 1)})
    second.switch()
    second.write(CONTROL, 0, control_word(0, 0, 1))
    for row_bucket, candidates in sorted(gone.items()):
        second.set_rules(row_bucket, {candidate: 0 for candidate in candidates})
    second.set_rules(bucket, {free[0]: range_word})
    second.write(CONTROL, 0, control_word(0, 0, 0))
    second.write(PROTOCOLS, removed_entry, protocol_entry(removed, 0, 0, valid=0))
    second.rules = [range_rule] + [rule for rule in first.new_rules if rule.protocol != removed]
    second.words[range_word & RULE_BITS] = range_rule

    # third change, bank 0 to bank 1: the new protocol takes the freed entry
    # with code 0, which it gets now, in the active bank
    third = TableChange(contents)
    third.rows = second.rows
    third.write(DESTINATION_PORTS, range_slot,
                port_entry(ADDED_RANGE[0], ADDED_RANGE[1], range_code, range_code))
    third.write(PROTOCOLS, removed_entry, protocol_entry(ADDED_PROTOCOL, 0, protocol_code))
    third.write(CONTROL, 0, control_word(0, 1, 0))
    third.set_rules(bucket, {free[1]: with_bits(protocol_word, 0, 1)})
    third.switch()
    third.write(CONTROL, 0, control_word(1, 0, 1))
    third.set_rules(bucket, {free[1]: protocol_word})
    third.write(CONTROL, 0, control_word(1, 0, 0))
    third.rules = [protocol_rule] + second.rules
    third.words[protocol_word & RULE_BITS] = protocol_rule
    third.book = book_after
    return second, third, usage[removed]


# --------------------------------------------------------------------------
# Case: hitless, removal of a port range
# --------------------------------------------------------------------------

REMOVED_RANGE = (6000, 6063)
FLIP_LOOKUPS = 48


def port_spans(contents, table):
    """(low, high) of every valid entry of a port table, None for a free one."""
    spans = []
    for index in range(table_size(table)):
        entry = contents[(table, index)]
        spans.append((entry & 0xFFFF, (entry >> 16) & 0xFFFF) if (entry >> 46) & 1 else None)
    return spans


def enclosing_entry(spans, index):
    """Index of the first valid entry above `index` that holds its whole range."""
    low, high = spans[index]
    return next((other for other in range(index + 1, len(spans))
                 if spans[other] and spans[other][0] <= low and high <= spans[other][1]), None)


def with_code(table, entry, bank, code):
    low, width = (8, 4) if table == PROTOCOLS else (32, 7)
    shift = low + width * bank
    return (entry & ~(((1 << width) - 1) << shift)) | (code << shift)


def code_of(table, entry, bank):
    low, width = (8, 4) if table == PROTOCOLS else (32, 7)
    return (entry >> (low + width * bank)) & ((1 << width) - 1)


def edge_ports(span):
    low, high = span
    return [port for port in (low - 1, low, low + 1, high - 1, high, high + 1)
            if 0 <= port <= 65535]


def range_removal(contents, words, book, rules_before, recoded_rule):
    """A change that removes a destination port range with its rules and
    gives its code to the range of `recoded_rule`, whose rule is copied with
    the new codeword.  The removed entry stays valid through the flip with
    the enclosing range's code in the inactive bank."""
    bank = contents[(CONTROL, 0)] & 1
    new_bank = 1 - bank
    spans = port_spans(contents, DESTINATION_PORTS)
    removed = spans.index(REMOVED_RANGE)
    recoded = spans.index(recoded_rule.destination_port)
    for index in (removed, recoded):
        if any(span and span != spans[index] and spans[index][0] <= span[0]
               and span[1] <= spans[index][1] for span in spans):
            raise RuntimeError("port range %r holds another range" % (spans[index],))
    enclosing = enclosing_entry(spans, removed)
    if enclosing_entry(spans, recoded) != enclosing:
        raise RuntimeError("the recoded range lies in another enclosing range")
    removed_word = contents[(DESTINATION_PORTS, removed)]
    freed_code = code_of(DESTINATION_PORTS, removed_word, bank)
    if book.destination_ports[REMOVED_RANGE] != (freed_code, 7):
        raise RuntimeError("the removed range has no code of full length")
    enclosing_code = 0 if enclosing is None else \
        code_of(DESTINATION_PORTS, contents[(DESTINATION_PORTS, enclosing)], bank)
    port_codes = dict(book.destination_ports)
    del port_codes[REMOVED_RANGE]
    port_codes[recoded_rule.destination_port] = (freed_code, 7)
    new_book = Codebook(book.source, book.destination, book.source_ports, port_codes,
                        book.protocols)

    change = TableChange(contents)
    change.book = new_book

    # inactive bank: level 1 and every code as now, but the two changed ranges
    for base in (SOURCE_TRIE, DESTINATION_TRIE):
        for index in range(128):
            active = contents[(base, (bank << 7) | index)]
            if active != contents[(base, (new_bank << 7) | index)]:
                change.write(base, (new_bank << 7) | index, active)
    for table in (SOURCE_PORTS, DESTINATION_PORTS, PROTOCOLS):
        for index in range(table_size(table)):
            entry = contents[(table, index)]
            code = code_of(table, entry, bank)
            if table == DESTINATION_PORTS and index == removed:
                code = enclosing_code
            elif table == DESTINATION_PORTS and index == recoded:
                code = freed_code
            written = with_code(table, entry, new_bank, code)
            if written != entry:
                change.write(table, index, written)

    # rules on the removed range, and the recoded rule with its copies
    gone = {}
    copies = {}
    for bucket in range(64):
        row = change.row(bucket)
        for candidate in range(CANDIDATES):
            word = row[candidate]
            owner = words.get(word & RULE_BITS) if word else None
            if word and owner is None:
                raise RuntimeError("bucket %d candidate %d holds an unknown rule"
                                   % (bucket, candidate))
            if owner is not None and owner.destination_port == REMOVED_RANGE:
                gone.setdefault(bucket, []).append(candidate)
            elif owner is recoded_rule:
                copies.setdefault(bucket, []).append(candidate)
    for bucket, originals in copies.items():
        spare = [candidate for candidate in range(CANDIDATES)
                 if change.row(bucket)[candidate] == 0]
        if len(spare) < len(originals):
            raise RuntimeError("bucket %d has too few spare candidates" % bucket)
        copies[bucket] = [(original, slot, encode(*new_book.words(recoded_rule),
                                                  priority=(change.row(bucket)[original] >> 47)
                                                  & 0x7F, action=recoded_rule.action))
                          for original, slot in zip(originals, spare)]

    change.write(CONTROL, 0, control_word(bank, 1, 0))
    for bucket in sorted(set(gone) | set(copies)):
        row = change.row(bucket)
        marked = gone.get(bucket, []) + [original for original, _, _ in copies.get(bucket, [])]
        change.set_rules(bucket, {candidate: with_bits(row[candidate], 1, 0)
                                  for candidate in marked})
    for bucket, placed in sorted(copies.items()):
        change.set_rules(bucket, {slot: with_bits(word, 0, 1) for _, slot, word in placed})
    change.switch()
    change.write(CONTROL, 0, control_word(new_bank, 0, 1))

    # cleanup, then the removed entry is freed and both banks agree
    for bucket, placed in sorted(copies.items()):
        change.set_rules(bucket, {original: word for original, _, word in placed})
        change.set_rules(bucket, {slot: 0 for _, slot, _ in placed})
    for bucket, candidates in sorted(gone.items()):
        change.set_rules(bucket, {candidate: 0 for candidate in candidates})
    change.write(CONTROL, 0, control_word(new_bank, 0, 0))
    change.write(DESTINATION_PORTS, removed,
                 port_entry(REMOVED_RANGE[0], REMOVED_RANGE[1], 0, 0, valid=0))
    recoded_entry = contents[(DESTINATION_PORTS, recoded)]
    for either in (0, 1):
        recoded_entry = with_code(DESTINATION_PORTS, recoded_entry, either, freed_code)
    change.write(DESTINATION_PORTS, recoded, recoded_entry)

    change.rules = [rule for rule in rules_before if rule.destination_port != REMOVED_RANGE]
    for placed in copies.values():
        for _, _, word in placed:
            change.words[word & RULE_BITS] = recoded_rule
    removed_rules = {words[change.contents[(RULES, (bucket << 5) | candidate)] & RULE_BITS]
                     for bucket, candidates in gone.items() for candidate in candidates}
    return change, sorted(removed_rules, key=lambda rule: str(rule.name))


class FlipCheck:
    """Pair the lookups sent just before a flip with the same keys sent just
    after it, and require results to change in both groups of ports."""

    def __init__(self, before, after, groups, label):
        self.before = {edge: position for position, edge in enumerate(before)}
        self.after = {edge: position for position, edge in enumerate(after)}
        self.last = after[-1]
        self.groups = groups
        self.label = label
        self.results = [None] * len(before)
        self.compared = 0
        self.changed = {group: 0 for group in groups}
        self.done = False

    def __call__(self, edge, key, result, model):
        if edge in self.before:
            self.results[self.before[edge]] = result
        elif edge in self.after:
            position = self.after[edge]
            if self.results[position] is None or result is None:
                raise AssertionError("edge %d: a lookup of the flip has no result" % edge)
            self.compared += 1
            if result != self.results[position]:
                self.changed[self.groups[position]] += 1
        if edge >= self.last:
            self.finish()

    def finish(self):
        if self.done:
            return
        self.done = True
        if self.compared != len(self.results):
            raise AssertionError("%d of %d lookups after the flip were compared"
                                 % (self.compared, len(self.results)))
        counts = ", ".join("%s %d" % (group, self.changed[group])
                           for group in sorted(self.changed))
        print("%-9s %6d lookups on each side of the last flip, %d results change (%s)"
              % (self.label, len(self.results), sum(self.changed.values()), counts))
        missing = [group for group in ("removed range", "recoded range")
                   if not self.changed.get(group)]
        if missing:
            raise AssertionError("no result changes at the flip for the %s"
                                 % " or ".join(missing))


# --------------------------------------------------------------------------
# Capacity report
# --------------------------------------------------------------------------

LENGTH_CLASSES = ((0, 16, "/0 to /16"), (17, 24, "/17 to /24"), (25, 31, "/25 to /31"),
                  (32, 32, "/32"))


CLUSTERED_LABELS = {
    "exact": "10.1.1.0/24, 10.1.1.1 and 10.1.1.2",
    "nested": "10.0.0.0/8 down to two /32 (a chain)",
    "hosts 8": "10.1.1.0/24 and 8 hosts",
    "hosts 32": "10.1.1.0/24 and 32 hosts",
    "hosts 128": "10.1.1.0/24 and 128 hosts",
    "subnets": "ten /24 of 10.0.0.0/8, 20 hosts each",
}


def limit_list():
    limits = ["%g" % limit for limit in trie.INSERT_LIMITS if limit is not None]
    return ", ".join(limits[:-1]) + " and " + limits[-1]


def capacity_report(sets):
    acl = sets.acl()
    lines = [
        "=" * 74,
        "capacity.txt : trie capacity of the review and clustered prefix sets",
        "=" * 74,
        "",
        "Each field offers 600 prefixes, half of them /32, including",
        "192.168.0.0/16, 192.168.1.0/24 and 192.168.1.10/32.  These three go",
        "in first, at any cost.  The rest are inserted shortest first in four",
        "passes, and a pass keeps a prefix when its level 1 region can still be",
        "planned, its windows placed and the cost of its region grows by at",
        "most %s in the first passes and by any amount in the last." % limit_list(),
        "The cost counts used entries and %.1f for an empty entry inside a" % trie.EMPTY_WEIGHT,
        "window, with level 3 entries weighted %.1f.  Level 1 is one bank of" % trie.LEVEL3_WEIGHT,
        "128 entries, levels 2 and 3 are pools of 256 entries.",
        "",
        "A leaf gives the hit code on its tail, the miss code on the outer",
        "tail bits and the parent's code elsewhere, so a host shares one leaf",
        "with the subnet that holds it.  A node's guard checks the bits that",
        "every prefix below it shares, so the walk skips the bits of a network",
        "that holds subnets and hosts.  A guarded node gives the default of its",
        "region when the guard fails and passes the same code to its children,",
        "so every child whose default is another prefix needs an entry of its",
        "own.  A node window of 2**s entries must hold no used entry of another",
        "window, so its empty entries are mostly lost.",
        "",
    ]
    for name, offered, fit_result, image in (
            ("source", sets.source_set, sets.source_fit, acl.source_image),
            ("destination", sets.destination_set, sets.destination_fit,
             acl.destination_image)):
        accepted = set(fit_result.accepted)
        levels = trie.resolved_level(image, fit_result.accepted, 0)
        lines.append("%s field" % name.capitalize())
        lines.append("  %-20s %8s %8s %8s %8s %8s" % ("prefix length", "offered", "fit",
                                                      "level 1", "level 2", "level 3"))
        for low, high, label in LENGTH_CLASSES + ((0, 32, "total"),):
            members = [item for item in accepted if low <= item[1] <= high]
            lines.append("  %-20s %8d %8d %8d %8d %8d" % (
                label, sum(1 for item in offered if low <= item[1] <= high), len(members),
                *[sum(1 for item in members if levels[item] == level) for level in (1, 2, 3)]))
        lines.append("  %-20s %8s %8d" % ("only through longer", "",
                                           sum(1 for value in levels.values()
                                               if value is None)))
        leaves = [word for level in (1, 2, 3) for word in image.table(level)[:256]
                  if word and word >> 62 == 2]
        lines.append("  %-20s %8s %8d" % ("leaves with outer", "",
                                           sum(1 for word in leaves if (word >> 58) & 0xF)))
        lines.append("")
        lines.append("  %-20s %8s %8s %8s" % ("entries", "used", "spanned", "of"))
        lines.append("  %-20s %8d %8s %8d" % ("level 1 (bank 0)",
                                              sum(1 for word in image.level1[:128] if word),
                                              "", 128))
        for level in (2, 3):
            pool = fit_result.layout.pools[level]
            lines.append("  %-20s %8d %8d %8d" % ("level %d" % level, pool.count(),
                                                  bin(pool.covered).count("1"), 256))
        lines.append("")
        for prefix, label in ((ruleset.DR1_NETWORK, "192.168.0.0/16"),
                              (ruleset.DR1_SUBNET, "192.168.1.0/24"),
                              (ruleset.DR1_HOST, "192.168.1.10/32")):
            lines.append("  %-20s %8s %8s" % (label, "fits" if prefix in accepted
                                               else "left out",
                                               "level %d" % levels[prefix]
                                               if prefix in accepted else ""))
        nested = sum(1 for item in offered if item[1] == 32 and item not in accepted
                     and any(other[1] < 32 and other in accepted
                             and (item[0] ^ other[0]) >> (32 - other[1]) == 0
                             for other in accepted if other[1] >= 8))
        lines.append("  %-20s %8d" % ("/32 left out, nested", nested))
        lines.append("  %-20s %8d" % ("plain code width", pic.minimum_width(
            pic.prefix_tree(fit_result.accepted)[0])))
        lines.append("")
    lines.append("Hosts first")
    lines.append("  The same sets inserted longest first, in the same passes.")
    lines.append("  %-24s %8s %8s %8s" % ("field", "/32", "other", "total"))
    for name, offered in (("source", sets.source_set), ("destination", sets.destination_set)):
        fit_result = trie.fit(sorted(offered, key=lambda item: (-item[1], item[0])),
                              planner=sets.planner)
        hosts = sum(1 for item in fit_result.accepted if item[1] == 32)
        lines.append("  %-24s %8d %8d %8d" % (name, hosts, len(fit_result.accepted) - hosts,
                                              len(fit_result.accepted)))
    lines.append("")
    lines.append("Clustered hosts and nested subnets")
    lines.append("  Each set is fitted alone, shortest first, in the same passes.")
    lines.append("  %-40s %8s %8s %8s %8s" % ("set", "offered", "fit", "level 2", "level 3"))
    for name, offered, fit_result in sets.clustered():
        lines.append("  %-40s %8d %8d %8d %8d" % (
            CLUSTERED_LABELS[name], len(offered), len(fit_result.accepted),
            fit_result.layout.pools[2].count(), fit_result.layout.pools[3].count()))
    lines.append("")
    lines.append("Access-list rule set on the fitted prefixes")
    used = sum(acl.table.load(bucket) for bucket in range(64))
    lines.append("  %-24s %8d" % ("rules", len(acl.rules)))
    lines.append("  %-24s %8d %8d" % ("candidates filled", used, 64 * CANDIDATES))
    lines.append("  %-24s %8d" % ("buckets holding rules",
                                  sum(1 for bucket in range(64) if acl.table.load(bucket))))
    lines.append("")
    widths = getattr(sets, "widths", None)
    if widths is not None:
        lines.append("DR-2 sets (widths case)")
        lines.append("  %-40s %8s" % ("set", "bits"))
        lines.append("  %-40s %8d" % ("10.1.0.0/16 and 512 hosts", widths["source width"]))
        lines.append("  %-40s %8d" % ("172.16.0.0/16, 512 hosts and three /24",
                                      widths["destination width"]))
        lines.append("  %-40s %8d" % ("24 port ranges, 22 single ports",
                                      widths["port width"]))
        lines.append("  %-40s %8d" % ("eight protocols", widths["protocol width"]))
        lines.append("  %-40s %8s" % ("hosts the trie resolves, in one pass", "of 512"))
        lines.append("  %-40s %8d" % ("source", widths["source hosts fitted"]))
        lines.append("  %-40s %8d" % ("destination", widths["destination hosts fitted"]))
        lines.append("")
    return "\n".join(lines)


# --------------------------------------------------------------------------
# Writing the files
# --------------------------------------------------------------------------

def count_kinds(program):
    counts = {"lookup": 0, "read": 0, "write": 0, "other": 0}
    for cycle in program.cycles:
        if cycle.rst_n and cycle.key_valid:
            if not cycle.key_data >> 127:
                counts["lookup"] += 1
            elif (cycle.key_data >> 82) & ((1 << 45) - 1):
                counts["other"] += 1
            elif (cycle.key_data >> 80) & 1:
                counts["write"] += 1
            else:
                counts["read"] += 1
    return counts


def emit(name, program):
    cycles = program.cycles
    if len(cycles) > min(CASE_LIMIT, LINE_LIMIT):
        raise RuntimeError("%s has %d cycles" % (name, len(cycles)))
    if any(cycle.rst_n for cycle in cycles[:4]):
        raise RuntimeError("%s does not begin with four reset cycles" % name)
    expected, _ = run(cycles, observer=observer_of(program))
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
    (OUTPUT / (name + ".stim")).write_text(format_stimulus(cycles))
    (OUTPUT / (name + ".exp")).write_text(format_expected(expected))
    counts = count_kinds(program)
    results = sum(1 for out in expected if out.valid)
    hits = sum(1 for out in expected if out.valid and out.kind and out.data >> 63)
    checked = sum(check.count for check in program.checks if hasattr(check, "count"))
    print("%-9s %6d cycles %5d lookups %4d hits %5d reads %5d writes %3d malformed "
          "%5d results %5d checked" % (name, len(cycles), counts["lookup"], hits,
                                       counts["read"], counts["write"], counts["other"],
                                       results, checked))
    return len(cycles)


CASES = (
    ("workload", case_workload),
    ("idle", case_idle),
    ("config", case_config),
    ("hitless", case_hitless),
    ("staging", case_staging),
    ("reset", case_reset),
    ("widths", case_widths),
    ("prefixes", case_prefixes),
    ("priority", case_priority),
    ("random", case_random),
    ("leaves", case_leaves),
)


def main(selected=None):
    OUTPUT.mkdir(parents=True, exist_ok=True)
    sets = ReviewSets()
    total = 0
    for name, builder in CASES:
        if selected and name not in selected:
            continue
        total += emit(name, builder(sets))
    if total > TOTAL_LIMIT:
        raise RuntimeError("cases hold %d cycles together" % total)
    if not selected:
        (OUTPUT / "capacity.txt").write_text(capacity_report(sets))
    print("total     %6d cycles" % total)


if __name__ == "__main__":
    main(sys.argv[1:])
