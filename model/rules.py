# ==========================================================================
# rules.py : rule encoding, bucket filling and first-match reference
# ==========================================================================

from pce_model import BUCKETS, CANDIDATES

ADDRESS_WIDTH = 12
PORT_WIDTH = 7
PROTOCOL_WIDTH = 4
BUCKET_SHIFT = ADDRESS_WIDTH - 6

WILDCARD = (0, 0)


def marker_field(codeword, width):
    """Codeword bits from the top, then the marker 1, then zeros."""
    value, length = codeword
    low = width - length
    return (((value >> low) << 1) | 1) << low


def encode(source, destination, source_port, destination_port, protocol,
           priority, action, update=0, replace=0):
    word = marker_field(source, ADDRESS_WIDTH)
    word |= marker_field(destination, ADDRESS_WIDTH) << 13
    word |= marker_field(source_port, PORT_WIDTH) << 26
    word |= marker_field(destination_port, PORT_WIDTH) << 34
    word |= marker_field(protocol, PROTOCOL_WIDTH) << 42
    word |= (priority & 0x7F) << 47
    word |= (action & 0xFF) << 54
    word |= (update & 1) << 62
    word |= (replace & 1) << 63
    return word


def with_bits(word, update, replace):
    return (word & ((1 << 62) - 1)) | ((update & 1) << 62) | ((replace & 1) << 63)


def buckets_of(destination):
    """Buckets that hold a rule with this destination codeword."""
    value, length = destination
    if length >= 6:
        return [value >> BUCKET_SHIFT]
    first = value >> BUCKET_SHIFT
    return list(range(first, first + (1 << (6 - length))))


# --------------------------------------------------------------------------
# Classifier
# --------------------------------------------------------------------------

class Rule:
    """One filter in first-match order; a field of None is a wildcard."""

    __slots__ = ("name", "source", "destination", "source_port",
                 "destination_port", "protocol", "action")

    def __init__(self, name, source=None, destination=None, source_port=None,
                 destination_port=None, protocol=None, action=0):
        self.name = name
        self.source = source
        self.destination = destination
        self.source_port = source_port
        self.destination_port = destination_port
        self.protocol = protocol
        self.action = action

    def matches(self, fields):
        for prefix, address in ((self.source, fields["source"]),
                                (self.destination, fields["destination"])):
            if prefix is not None and prefix[1] and (address ^ prefix[0]) >> (32 - prefix[1]):
                return False
        for span, port in ((self.source_port, fields["source_port"]),
                           (self.destination_port, fields["destination_port"])):
            if span is not None and not span[0] <= port <= span[1]:
                return False
        if self.protocol is not None and self.protocol != fields["protocol"]:
            return False
        return True


class Codebook:
    """Codewords of every field."""

    def __init__(self, source, destination, source_ports, destination_ports, protocols):
        self.source = source
        self.destination = destination
        self.source_ports = source_ports
        self.destination_ports = destination_ports
        self.protocols = protocols

    def words(self, rule):
        def pick(table, key):
            return WILDCARD if key is None else table[key]
        return (pick(self.source, rule.source),
                pick(self.destination, rule.destination),
                pick(self.source_ports, rule.source_port),
                pick(self.destination_ports, rule.destination_port),
                pick(self.protocols, rule.protocol))


def first_match(rules, fields):
    for rule in rules:
        if rule.matches(fields):
            return rule
    return None


class Table:
    """Rule table contents: 64 buckets of 24 candidates."""

    def __init__(self):
        self.words = [[0] * CANDIDATES for _ in range(BUCKETS)]
        self.owner = [[None] * CANDIDATES for _ in range(BUCKETS)]

    def load(self, bucket):
        return sum(1 for owner in self.owner[bucket] if owner is not None)

    def free(self, bucket):
        return [candidate for candidate in range(CANDIDATES)
                if self.owner[bucket][candidate] is None]


def bucket_members(rules, codebook):
    members = [[] for _ in range(BUCKETS)]
    for rule in rules:
        for bucket in buckets_of(codebook.words(rule)[1]):
            members[bucket].append(rule)
    return members


def fill(rules, codebook, rng, spare=0, ties=0.2):
    """Place rules in first-match order into their buckets.

    Priorities fall with the rule order inside each bucket.  A share of
    neighbouring rules get equal priorities; their candidates then keep the
    rule order because the lower candidate wins a tie.  Other candidates are
    shuffled.  spare keeps that many candidates of each bucket empty.
    """
    table = Table()
    for bucket, members in enumerate(bucket_members(rules, codebook)):
        if len(members) + spare > CANDIDATES:
            raise OverflowError("bucket %d holds %d rules" % (bucket, len(members)))
        if not members:
            continue
        priorities = []
        priority = 127 - rng.randrange(8)
        for index in range(len(members)):
            if index and not (rng.random() < ties):
                priority -= rng.randrange(1, 5)
            priorities.append(priority)
        slots = rng.sample(range(CANDIDATES), len(members))
        groups = {}
        for index, priority in enumerate(priorities):
            groups.setdefault(priority, []).append(index)
        for indices in groups.values():
            ordered = sorted(slots[index] for index in indices)
            for index, slot in zip(indices, ordered):
                slots[index] = slot
        for rule, priority, slot in zip(members, priorities, slots):
            words = codebook.words(rule)
            table.words[bucket][slot] = encode(*words, priority=priority, action=rule.action)
            table.owner[bucket][slot] = rule
    return table


def table_writes(table, buckets=None):
    """Configuration writes (index, word) for whole rows of the table."""
    writes = []
    for bucket in range(BUCKETS) if buckets is None else buckets:
        for candidate in range(CANDIDATES):
            writes.append(((bucket << 5) | candidate, table.words[bucket][candidate]))
    return writes
