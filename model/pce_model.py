# ==========================================================================
# pce_model.py : reference model of the slice at its ports
# ==========================================================================

LATENCY = 14
RESET_SHADOW = 11
RESET_TO_ACCEPT = 3
RESET_TO_DEFINED = 3

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# --------------------------------------------------------------------------
# Table numbers and sizes
# --------------------------------------------------------------------------

CONTROL = 0
SOURCE_TRIE = 1
DESTINATION_TRIE = 4
SOURCE_PORTS = 7
DESTINATION_PORTS = 8
PROTOCOLS = 9
RULES = 10
ACTIONS = 11

TABLE_ENTRIES = {
    CONTROL: 1,
    1: 256, 2: 256, 3: 256, 4: 256, 5: 256, 6: 256,
    SOURCE_PORTS: 24,
    DESTINATION_PORTS: 24,
    PROTOCOLS: 8,
    RULES: 2048,
    ACTIONS: 256,
}

CANDIDATES = 24
BUCKETS = 64
RULE_SRAMS = CANDIDATES // 4

PORT_STORED = (1 << 47) - 1
PROTOCOL_STORED = (1 << 17) - 1

# Kinds of a trie entry
EMPTY = 0
NODE = 1
LEAF = 2

MAX_GUARD = 23
GUARD_MASK = (1 << MAX_GUARD) - 1

# Candidate code of a read result, which no lookup result carries
READ_CANDIDATE = 31

# Field positions of a rule: name, lowest bit, width
RULE_FIELDS = (
    ("source", 0, 13),
    ("destination", 13, 13),
    ("source_port", 26, 8),
    ("destination_port", 34, 8),
    ("protocol", 42, 5),
)
PORT_WILDCARD = 0x80


class UnknownEntry(Exception):
    """A lookup or read reached an entry that was never written."""


class ResetShadowWrite(Exception):
    """A configuration write was accepted in the cycles that a reset discards."""


# --------------------------------------------------------------------------
# Packet encoding
# --------------------------------------------------------------------------

def lookup_key(source=0, destination=0, source_port=0, destination_port=0,
               protocol=0, fragment=0, tag=0):
    key = source & MASK32
    key |= (destination & MASK32) << 32
    key |= (source_port & 0xFFFF) << 64
    key |= (destination_port & 0xFFFF) << 80
    key |= (protocol & 0xFF) << 96
    key |= (fragment & 1) << 104
    key |= (tag & 0x3FFFFF) << 105
    return key


def config_packet(table, index, write, data=0, reserved=0, half=0):
    key = 1 << 127
    key |= (reserved & ((1 << 45) - 1)) << 82
    key |= (half & 1) << 81
    key |= (write & 1) << 80
    key |= (table & 0xF) << 76
    key |= (index & 0xFFF) << 64
    key |= data & MASK64
    return key


def split_key(key):
    return {
        "source": key & MASK32,
        "destination": (key >> 32) & MASK32,
        "source_port": (key >> 64) & 0xFFFF,
        "destination_port": (key >> 80) & 0xFFFF,
        "protocol": (key >> 96) & 0xFF,
        "fragment": (key >> 104) & 1,
    }


# --------------------------------------------------------------------------
# Entry encoding
# --------------------------------------------------------------------------

def node_entry(code, base=0, stride=0, shift=0, guard=0, guard_shift=0, guard_length=0):
    return ((NODE << 62) | ((guard & GUARD_MASK) << 39) | ((guard_length & 0x1F) << 34)
            | ((guard_shift & 0x1F) << 29) | ((shift & 0x1F) << 24)
            | ((stride & 0xF) << 20) | ((base & 0xFF) << 12) | (code & 0xFFF))


def guard_holds(entry, address):
    """A node's guard bits equal the address bits that they cover."""
    length = min((entry >> 34) & 0x1F, MAX_GUARD)
    shift = (entry >> 29) & 0x1F
    return ((address >> shift) ^ (entry >> 39)) & ((1 << length) - 1) == 0


def leaf_entry(tail, shift, length, hit, miss, outer=0):
    return ((LEAF << 62) | ((outer & 0xF) << 58) | ((miss & 0xFFF) << 46)
            | ((hit & 0xFFF) << 34) | ((length & 0x1F) << 29)
            | ((shift & 0x1F) << 24) | (tail & 0xFFFFFF))


def leaf_code(entry, address, carried):
    """Hit code on the whole tail, miss code on its outer bits, else carried."""
    length = min((entry >> 29) & 0x1F, 24)
    outer = min((entry >> 58) & 0xF, length)
    shift = (entry >> 24) & 0x1F
    difference = ((address >> shift) ^ entry) & ((1 << length) - 1)
    if difference == 0:
        return (entry >> 34) & 0xFFF
    if difference >> (length - outer) == 0:
        return (entry >> 46) & 0xFFF
    return carried


def port_entry(low, high, code0, code1, valid=1):
    return ((valid & 1) << 46) | ((code1 & 0x7F) << 39) | ((code0 & 0x7F) << 32) \
        | ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def protocol_entry(protocol, code0, code1, valid=1):
    return ((valid & 1) << 16) | ((code1 & 0xF) << 12) | ((code0 & 0xF) << 8) \
        | (protocol & 0xFF)


def control_word(bank=0, update_mask=0, replace_mask=0, fragment_rule=0):
    return (bank & 1) | ((update_mask & 1) << 1) | ((replace_mask & 1) << 2) \
        | ((fragment_rule & 1) << 3)


def rule_index(bucket, candidate):
    return ((bucket & 0x3F) << 5) | (candidate & 0x1F)


def field_matches(field, width, code):
    """Marker form compare of a field of width+1 bits with a width-bit code."""
    if field == 0:
        return False
    marker = (field & -field).bit_length() - 1
    if marker > width:
        return False
    return (field >> (marker + 1)) == (code >> marker)


def rule_fields(rule):
    return {name: (rule >> low) & ((1 << width) - 1)
            for name, low, width in RULE_FIELDS}


def lookup_result(hit, fragment, index, action):
    return ((hit & 1) << 63) | ((fragment & 1) << 62) | ((index & 0x7FF) << 51) \
        | (action & ((1 << 51) - 1))


def read_result(value, half):
    """Hit 0, candidate code 31 and one half of the entry in bits 31:0."""
    return (READ_CANDIDATE << 51) | ((value >> (32 * (half & 1))) & MASK32)


# --------------------------------------------------------------------------
# Slice state and packet semantics
# --------------------------------------------------------------------------

class Slice:
    """Tables of one slice, acting on packets one at a time in key order."""

    def __init__(self, fragment_rule=False):
        self.fragment_rule = fragment_rule
        self.control = None
        self.tries = {number: [None] * 256 for number in range(1, 7)}
        self.ports = {SOURCE_PORTS: [None] * 24, DESTINATION_PORTS: [None] * 24}
        self.protocols = [None] * 8
        self.rule_rows = [[None] * BUCKETS for _ in range(RULE_SRAMS)]
        self.actions = [None] * 256
        self.staging = None

    # reset
    def reset(self):
        self.control = 0
        self.staging = None

    @property
    def control_mask(self):
        return 0xF if self.fragment_rule else 0x7

    # configuration
    @staticmethod
    def decode(key):
        if not (key >> 127) & 1:
            return ("lookup",)
        if (key >> 82) & ((1 << 45) - 1):
            return ("malformed",)
        write = (key >> 80) & 1
        table = (key >> 76) & 0xF
        index = (key >> 64) & 0xFFF
        if not write:
            return ("read", table, index, (key >> 81) & 1)
        return ("write", table, index, key & MASK64)

    @staticmethod
    def in_range(table, index):
        size = TABLE_ENTRIES.get(table, 0)
        if index >= size:
            return False
        if table == RULES and (index & 0x1F) >= CANDIDATES:
            return False
        return True

    def execute(self, key):
        """Apply one accepted packet; return (kind, data) or None."""
        packet = self.decode(key)
        if packet[0] == "lookup":
            return ("lookup", self.lookup(key))
        if packet[0] == "malformed":
            return None
        operation, table, index, data = packet
        if operation == "write":
            if self.in_range(table, index):
                self.write(table, index, data)
            return None
        value = self.read(table, index) if self.in_range(table, index) else 0
        return ("read", read_result(value, data))

    def write(self, table, index, data):
        if table == CONTROL:
            self.control = data & self.control_mask
        elif 1 <= table <= 6:
            self.tries[table][index] = data
        elif table in self.ports:
            self.ports[table][index] = data & PORT_STORED
        elif table == PROTOCOLS:
            self.protocols[index] = data & PROTOCOL_STORED
        elif table == RULES:
            self.stage_rule(index >> 5, index & 0x1F, data)
        elif table == ACTIONS:
            self.actions[index] = data

    def stage_rule(self, bucket, candidate, data):
        sram, quarter = divmod(candidate, 4)
        if self.staging is None or self.staging[0] != (sram, bucket):
            self.staging = ((sram, bucket), {})
        self.staging[1][quarter] = data
        if len(self.staging[1]) == 4:
            quarters = self.staging[1]
            self.rule_rows[sram][bucket] = [quarters[q] for q in range(4)]
            self.staging = None

    def read(self, table, index):
        if table == CONTROL:
            value = self.control
        elif 1 <= table <= 6:
            value = self.tries[table][index]
        elif table in self.ports:
            value = self.ports[table][index]
        elif table == PROTOCOLS:
            value = self.protocols[index]
        elif table == RULES:
            value = self.rule(index >> 5, index & 0x1F)
        else:
            value = self.actions[index]
        if value is None:
            raise UnknownEntry("read of table %d entry %d" % (table, index))
        return value

    def rule(self, bucket, candidate):
        row = self.rule_rows[candidate // 4][bucket]
        return None if row is None else row[candidate % 4]

    # lookup
    def walk(self, address, first_table, bank):
        code = 0
        index = (bank << 7) | (address >> 25)
        for level in range(3):
            table = first_table + level
            entry = self.tries[table][index]
            if entry is None:
                raise UnknownEntry("trie table %d entry %d" % (table, index))
            kind = entry >> 62
            if kind == NODE:
                code = entry & 0xFFF
                if level == 2 or not guard_holds(entry, address):
                    return code
                base = (entry >> 12) & 0xFF
                stride = min((entry >> 20) & 0xF, 8)
                shift = (entry >> 24) & 0x1F
                index = (base + ((address >> shift) & ((1 << stride) - 1))) & 0xFF
            elif kind == LEAF:
                return leaf_code(entry, address, code)
            else:
                return code
        return code

    def port_code(self, table, port, bank):
        entries = self.ports[table]
        if None in entries:
            raise UnknownEntry("port table %d" % table)
        for entry in entries:
            if (entry >> 46) & 1 and (entry & 0xFFFF) <= port <= ((entry >> 16) & 0xFFFF):
                return (entry >> (39 if bank else 32)) & 0x7F
        return 0

    def protocol_code(self, protocol, bank):
        if None in self.protocols:
            raise UnknownEntry("protocol table")
        for entry in self.protocols:
            if (entry >> 16) & 1 and (entry & 0xFF) == protocol:
                return (entry >> (12 if bank else 8)) & 0xF
        return 0

    def codes(self, key, control=None):
        control = self.control if control is None else control
        if control is None:
            raise UnknownEntry("control register before reset")
        fields = split_key(key)
        bank = control & 1
        return {
            "source": self.walk(fields["source"], SOURCE_TRIE, bank),
            "destination": self.walk(fields["destination"], DESTINATION_TRIE, bank),
            "source_port": self.port_code(SOURCE_PORTS, fields["source_port"], bank),
            "destination_port": self.port_code(DESTINATION_PORTS,
                                               fields["destination_port"], bank),
            "protocol": self.protocol_code(fields["protocol"], bank),
        }

    def candidate_matches(self, rule, codes, control, fragment):
        if (rule >> 62) & 1 and not (control >> 1) & 1:
            return False
        if (rule >> 63) & 1 and not (control >> 2) & 1:
            return False
        fields = rule_fields(rule)
        for name, _, width in RULE_FIELDS:
            if not field_matches(fields[name], width - 1, codes[name]):
                return False
        if self.fragment_rule and (control >> 3) & 1 and fragment:
            if fields["source_port"] != PORT_WILDCARD \
                    or fields["destination_port"] != PORT_WILDCARD:
                return False
        return True

    def classify(self, key):
        """Return (hit, bucket, candidate, rule) of the winner, or a miss."""
        control = self.control
        codes = self.codes(key, control)
        fragment = (key >> 104) & 1
        bucket = codes["destination"] >> 6
        winner = None
        best = -1
        for candidate in range(CANDIDATES):
            rule = self.rule(bucket, candidate)
            if rule is None:
                raise UnknownEntry("rule bucket %d candidate %d" % (bucket, candidate))
            if self.candidate_matches(rule, codes, control, fragment):
                priority = (rule >> 47) & 0x7F
                if priority > best:
                    best = priority
                    winner = (candidate, rule)
        if winner is None:
            return (False, bucket, None, None)
        return (True, bucket, winner[0], winner[1])

    def lookup(self, key):
        hit, bucket, candidate, rule = self.classify(key)
        fragment = (key >> 104) & 1
        action_index = (rule >> 54) & 0xFF if hit else 0
        action = self.actions[action_index]
        if action is None:
            raise UnknownEntry("action entry %d" % action_index)
        index = rule_index(bucket, candidate) if hit else 0
        return lookup_result(hit, fragment, index, action)


# --------------------------------------------------------------------------
# Cycle runner
# --------------------------------------------------------------------------

class Cycle:
    __slots__ = ("rst_n", "key_valid", "key_data")

    def __init__(self, rst_n, key_valid, key_data):
        self.rst_n = rst_n
        self.key_valid = key_valid
        self.key_data = key_data


class Expected:
    __slots__ = ("check", "window", "kind", "source", "valid", "data")

    def __init__(self):
        self.check = 0
        self.window = 0
        self.kind = 0
        self.source = 0
        self.valid = 0
        self.data = 0


def accepted(cycles, edge):
    if not (cycles[edge].rst_n and cycles[edge].key_valid):
        return False
    for back in range(1, RESET_TO_ACCEPT + 1):
        if edge - back < 0 or not cycles[edge - back].rst_n:
            return False
    return True


def run(cycles, fragment_rule=False, slice_state=None, observer=None):
    """Play a list of Cycle; return (expected outputs, slice state).

    observer(edge, key, result, model) is called after every accepted
    packet, with the result that it produces before any reset drops it.
    """
    model = slice_state or Slice(fragment_rule)
    if not cycles or cycles[0].rst_n:
        raise ValueError("a run must begin with rst_n low")
    pending = {}
    writes = {}
    first_defined = None
    expected = [Expected() for _ in cycles]
    for edge, cycle in enumerate(cycles):
        if not cycle.rst_n:
            if edge == 0 or cycles[edge - 1].rst_n:
                if first_defined is None:
                    first_defined = edge + RESET_TO_DEFINED
                for source in range(edge - RESET_SHADOW, edge):
                    if source in writes:
                        raise ResetShadowWrite("write at edge %d before reset at %d"
                                               % (source, edge))
                    pending.pop(source + LATENCY, None)
            model.reset()
        elif accepted(cycles, edge):
            operation = Slice.decode(cycle.key_data)[0]
            if operation == "write":
                writes[edge] = True
            result = model.execute(cycle.key_data)
            if observer is not None:
                observer(edge, cycle.key_data, result, model)
            if result is not None:
                pending[edge + LATENCY] = (result[0], result[1], edge)
    if first_defined is None:
        raise ValueError("no reset in the run")
    for edge, out in enumerate(expected):
        out.check = 1 if edge >= first_defined else 0
        if edge in pending:
            kind, data, source = pending.pop(edge)
            out.valid = 1
            out.kind = 1 if kind == "lookup" else 0
            out.source = source
            out.data = data
    if pending:
        raise ValueError("results beyond the end of the run at edges %s"
                         % sorted(pending)[:4])
    return expected, model


# --------------------------------------------------------------------------
# File words
# --------------------------------------------------------------------------

def stimulus_word(cycle, last):
    return ((1 if last else 0) << 135) | ((cycle.rst_n & 1) << 133) \
        | ((cycle.key_valid & 1) << 132) | (cycle.key_data & ((1 << 128) - 1))


def expected_word(out):
    if not out.check:
        return 0
    word = (1 << 95) | ((out.window & 1) << 94)
    if out.valid:
        word |= ((out.kind & 1) << 93) | ((out.source & 0x7FFF) << 65) | (1 << 64) \
            | (out.data & MASK64)
    return word


def format_stimulus(cycles):
    last = len(cycles) - 1
    return "".join("%034x\n" % stimulus_word(cycle, index == last)
                   for index, cycle in enumerate(cycles))


def format_expected(expected):
    return "".join("%024x\n" % expected_word(out) for out in expected)
