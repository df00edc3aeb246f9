# ==========================================================================
# ruleset.py : synthetic prefix, range and rule sets
# ==========================================================================

import pic
import rules as rule_table
import trie
from pce_model import (ACTIONS, CANDIDATES, CONTROL, DESTINATION_PORTS, DESTINATION_TRIE,
                       PROTOCOLS, RULES, SOURCE_PORTS, SOURCE_TRIE, port_entry,
                       protocol_entry)
from rules import Rule

DR1_NETWORK = (0xC0A80000, 16)
DR1_SUBNET = (0xC0A80100, 24)
DR1_HOST = (0xC0A8010A, 32)
DR1_PREFIXES = (DR1_NETWORK, DR1_SUBNET, DR1_HOST)


def address(a, b, c, d):
    return (a << 24) | (b << 16) | (c << 8) | d


def prefix(value, length):
    return (value & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF, length)


def inside(outer, inner):
    return inner[1] >= outer[1] and (outer[1] == 0
                                     or (inner[0] ^ outer[0]) >> (32 - outer[1]) == 0)


def random_address(rng, within):
    value, length = within
    return value | (rng.getrandbits(32 - length) if length < 32 else 0)


# --------------------------------------------------------------------------
# Address prefix sets
# --------------------------------------------------------------------------

def prefix_set(rng, total=600, host_share=0.5):
    """An access-list style set: networks, subnets and hosts.

    Forty networks (/8 to /16) are spread over unicast space, most subnets
    (/17 to /30, mostly /24) sit in a network, and the hosts are split
    between subnets, networks and no covering prefix at all.
    """
    chosen = []
    seen = set()

    def add(item):
        if item not in seen:
            seen.add(item)
            chosen.append(item)
            return True
        return False

    networks = [DR1_NETWORK]
    add(networks[0])
    add(DR1_SUBNET)
    add(DR1_HOST)
    subnets = [DR1_SUBNET]
    while len(networks) < 40:
        candidate = prefix(rng.getrandbits(32), rng.choice([8, 10, 12, 13, 14, 15, 16, 16, 16]))
        first = candidate[0] >> 24
        if first in (0, 10, 127) or first >= 224:
            continue
        if any(inside(candidate, other) or inside(other, candidate) for other in networks):
            continue
        add(candidate)
        networks.append(candidate)
    hosts = int(total * host_share)
    while len(chosen) < total - hosts + 1:
        length = rng.choice([24] * 8 + [17, 18, 19, 20, 21, 22, 23, 25, 26, 27, 28, 29, 30])
        if rng.random() < 0.7:
            network = rng.choice(networks)
            if length <= network[1]:
                continue
            candidate = prefix(random_address(rng, network), length)
        else:
            candidate = prefix(rng.getrandbits(32), length)
        if candidate[0] >> 24 in (0, 127) or candidate[0] >> 24 >= 224:
            continue
        if add(candidate):
            subnets.append(candidate)
    while len(chosen) < total:
        draw = rng.random()
        if draw < 0.3:
            within = rng.choice(subnets)
        elif draw < 0.7:
            within = rng.choice(networks)
        else:
            within = (0, 0)
        host = (random_address(rng, within), 32)
        if host[0] >> 24 in (0, 127) or host[0] >> 24 >= 224:
            continue
        add(host)
    return chosen


# --------------------------------------------------------------------------
# Clustered hosts and nested subnets
# --------------------------------------------------------------------------

EXACT_SUBNET = (address(10, 1, 1, 0), 24)
EXACT_SET = (EXACT_SUBNET, (address(10, 1, 1, 1), 32), (address(10, 1, 1, 2), 32))
EXACT_PROBES = (address(10, 1, 1, 1), address(10, 1, 1, 2), address(10, 1, 1, 3),
                address(10, 1, 1, 0), address(10, 1, 1, 255), address(10, 1, 2, 1),
                address(10, 1, 0, 1), address(11, 1, 1, 1))

NESTED_CHAIN = ((address(10, 0, 0, 0), 8), (address(10, 1, 0, 0), 16),
                (address(10, 1, 16, 0), 20), (address(10, 1, 17, 0), 24),
                (address(10, 1, 17, 16), 28), (address(10, 1, 17, 17), 32),
                (address(10, 1, 17, 18), 32))


def subnet_hosts(rng, subnet, count):
    """A subnet and count hosts drawn from it."""
    offsets = rng.sample(range(1 << (32 - subnet[1])), count)
    return [subnet] + [(subnet[0] + offset, 32) for offset in offsets]


def clustered_subnets(rng, subnets=10, hosts=20):
    """Subnets of 10.0.0.0/8, each holding hosts."""
    chosen = []
    for _ in range(subnets):
        subnet = (address(10, rng.randrange(256), rng.randrange(256), 0), 24)
        chosen.append(subnet)
        chosen += [(subnet[0] + offset, 32) for offset in rng.sample(range(256), hosts)]
    return chosen


def fit_order(prefixes):
    """Shorter prefixes first, so a prefix is kept before what it holds."""
    return sorted(prefixes, key=lambda item: (item[1], item[0]))


def fit_prefixes(prefixes, planner=None, first=()):
    return trie.fit(fit_order(prefixes), planner=planner, first=first)


# --------------------------------------------------------------------------
# Port ranges and protocols
# --------------------------------------------------------------------------

WELL_KNOWN = (0, 1023)
REGISTERED = (1024, 65535)

PORT_RANGES = [
    WELL_KNOWN, REGISTERED,
    (20, 21), (22, 22), (23, 23), (25, 25), (53, 53), (80, 80), (110, 110),
    (123, 123), (143, 143), (161, 162), (443, 443), (514, 514), (993, 993),
    (1433, 1433), (3306, 3306), (3389, 3389), (5060, 5061), (6000, 6063),
    (8080, 8080), (8443, 8443), (49152, 65535),
]

PROTOCOL_NUMBERS = [6, 17, 1, 47, 50, 51, 89, 132]


def port_table(ranges, codes, bank_codes=None, rng=None):
    """24 entries, inner ranges first, unused entries invalid."""
    ordered = sorted(ranges, key=lambda span: (span[1] - span[0], span[0]))
    entries = []
    for span in ordered:
        code0 = codes[span][0]
        code1 = bank_codes[span][0] if bank_codes is not None else code0
        entries.append(port_entry(span[0], span[1], code0, code1))
    while len(entries) < 24:
        low = rng.randrange(65536) if rng else 0
        entries.append(port_entry(low, low, 0, 0, valid=0))
    return entries


def protocol_table(numbers, codes, bank_codes=None):
    entries = []
    for number in numbers:
        code0 = codes[number][0]
        code1 = bank_codes[number][0] if bank_codes is not None else code0
        entries.append(protocol_entry(number, code0, code1))
    while len(entries) < 8:
        entries.append(protocol_entry(255, 0, 0, valid=0))
    return entries


# --------------------------------------------------------------------------
# Rule sets
# --------------------------------------------------------------------------

def access_rules(rng, sources, destinations, count, wildcard_destination=2):
    """Rules in first-match order, dealt round the destinations."""
    inner_ports = [span for span in PORT_RANGES if span not in (WELL_KNOWN, REGISTERED)]
    per_destination = {}
    for destination in destinations:
        per_destination[destination] = []
    seen = set()
    order = list(destinations)
    rng.shuffle(order)
    attempts = 0
    produced = 0
    while produced < count and attempts < count * 20:
        attempts += 1
        destination = order[attempts % len(order)]
        draw = rng.random()
        source = rng.choice(sources) if draw < 0.7 else None
        draw = rng.random()
        if draw < 0.6:
            destination_port = rng.choice(inner_ports)
        elif draw < 0.7:
            destination_port = WELL_KNOWN
        elif draw < 0.8:
            destination_port = REGISTERED
        else:
            destination_port = None
        draw = rng.random()
        source_port = None if draw < 0.8 else (REGISTERED if draw < 0.95
                                               else rng.choice(inner_ports))
        draw = rng.random()
        protocol = 6 if draw < 0.5 else 17 if draw < 0.8 else None if draw < 0.9 \
            else rng.choice(PROTOCOL_NUMBERS[2:])
        fields = (source, destination, source_port, destination_port, protocol)
        if fields in seen:
            continue
        seen.add(fields)
        per_destination[destination].append(fields)
        produced += 1
    dealt = []
    depth = 0
    while True:
        layer = [per_destination[destination][depth] for destination in order
                 if depth < len(per_destination[destination])]
        if not layer:
            break
        dealt.extend(layer)
        depth += 1
    catch_all = []
    for index in range(wildcard_destination):
        source = rng.choice(sources)
        catch_all.append((source, None, None, None, 1 if index == 0 else 17))
    return dealt, catch_all


def make_rules(field_sets, rng, first_action=1):
    made = []
    for index, fields in enumerate(field_sets):
        made.append(Rule(index, *fields, action=first_action + rng.randrange(255)))
    return made


def destination_loads(rule_list):
    loads = {}
    wildcard = 0
    for rule in rule_list:
        if rule.destination is None:
            wildcard += 1
        else:
            loads[rule.destination] = loads.get(rule.destination, 0) + 1
    return loads, wildcard


def fit_rules(candidates, destinations, capacity, spread=True):
    """Longest run of candidates whose destinations spread over the buckets,
    then every later candidate that still fits on its own."""
    def codes_for(rule_list):
        loads, wildcard = destination_loads(rule_list)
        return pic.assign_bucketed(destinations, loads, wildcard, capacity, spread=spread)

    low, high = 0, len(candidates)
    while low < high:
        middle = (low + high + 1) // 2
        if codes_for(candidates[:middle]) is not None:
            low = middle
        else:
            high = middle - 1
    kept = list(candidates[:low])
    for rule in candidates[low:]:
        if codes_for(kept + [rule]) is not None:
            kept.append(rule)
    return kept, codes_for(kept)


# --------------------------------------------------------------------------
# A whole table set
# --------------------------------------------------------------------------

class Setup:
    """Contents of every table and the rules they encode."""

    def __init__(self):
        self.rules = []
        self.codebook = None
        self.table = None
        self.source_fit = None
        self.destination_fit = None
        self.source_image = None
        self.destination_image = None
        self.source_writes = []
        self.destination_writes = []
        self.source_ports = []
        self.destination_ports = []
        self.protocols = []
        self.actions = {}

    def writes(self, rule_buckets=None, actions=None):
        """Configuration writes (table, index, data) that load the setup."""
        program = [(CONTROL, 0, 0)]
        for level, index, word in self.source_writes:
            program.append((SOURCE_TRIE + level - 1, index, word))
        for level, index, word in self.destination_writes:
            program.append((DESTINATION_TRIE + level - 1, index, word))
        for index, word in enumerate(self.source_ports):
            program.append((SOURCE_PORTS, index, word))
        for index, word in enumerate(self.destination_ports):
            program.append((DESTINATION_PORTS, index, word))
        for index, word in enumerate(self.protocols):
            program.append((PROTOCOLS, index, word))
        for index, word in rule_table.table_writes(self.table, rule_buckets):
            program.append((RULES, index, word))
        for index in sorted(self.actions) if actions is None else actions:
            program.append((ACTIONS, index, self.actions[index]))
        return program

    def used_buckets(self):
        return [bucket for bucket in range(64)
                if any(self.table.owner[bucket]) or bucket == 0]


def assemble(rng, source_fit, destination_fit, rule_list, destination_codes,
             spare=0, source_codes=None, port_ranges=PORT_RANGES,
             protocols=PROTOCOL_NUMBERS, ties=0.2):
    setup = Setup()
    setup.rules = rule_list
    setup.source_fit = source_fit
    setup.destination_fit = destination_fit
    if source_codes is None:
        source_codes = pic.assign_prefixes(source_fit.accepted)
    port_codes = pic.assign_ranges(port_ranges)
    protocol_codes = pic.assign_protocols(protocols)
    setup.codebook = rule_table.Codebook(source_codes, destination_codes, port_codes,
                                         port_codes, protocol_codes)
    setup.source_image, setup.source_writes = trie.pack(source_fit, source_codes, 0)
    setup.destination_image, setup.destination_writes = trie.pack(destination_fit,
                                                                  destination_codes, 0)
    setup.source_ports = port_table(port_ranges, port_codes, rng=rng)
    setup.destination_ports = port_table(port_ranges, port_codes, rng=rng)
    setup.protocols = protocol_table(protocols, protocol_codes)
    setup.table = rule_table.fill(rule_list, setup.codebook, rng, spare=spare, ties=ties)
    setup.actions = {index: rng.getrandbits(64) for index in range(256)}
    return setup


def candidates_used(setup):
    return sum(setup.table.load(bucket) for bucket in range(64))


def bucket_capacity(spare=0):
    return CANDIDATES - spare
