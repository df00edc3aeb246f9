# ==========================================================================
# pce_wt_model.py : reference model of the wide-trie derivative
# ==========================================================================
#
# pce_lp's model with 128-bit trie rows.  Every trie access happens in the
# stage where its level reads, so packets still act on the tables one at a
# time in key order, and the cycle runner of pce_model applies unchanged.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import wide  # noqa: E402
from pce_model import (LATENCY, MASK64, RESET_SHADOW, RESET_TO_DEFINED, Cycle,  # noqa: E402
                       Expected, ResetShadowWrite, Slice, UnknownEntry, accepted, config_packet,
                       expected_word, read_result)

ROOT = Path(__file__).resolve().parents[2]

TRIE_TABLES = range(1, 7)
HIGH_HALF = 82
RESERVED_BITS = (1 << 45) - 1


def high_half_packet(table, index, write, data=0, half=0):
    """A configuration packet for the high half of a trie row."""
    return config_packet(table, index, write, data, reserved=1, half=half)


def row_writes(table, index, row):
    """Packets that write one 128-bit row: the high half (when not zero), then the low half."""
    packets = []
    if wide.high_half(row):
        packets.append(high_half_packet(table, index, 1, wide.high_half(row)))
    packets.append(config_packet(table, index, 1, wide.low_half(row)))
    return packets


# --------------------------------------------------------------------------
# Slice state and packet semantics
# --------------------------------------------------------------------------

class WideSlice(Slice):
    """Tables of pce_wt, acting on packets one at a time in key order."""

    def __init__(self, fragment_rule=True):
        super().__init__(fragment_rule)
        self.high_staging = {table: 0 for table in TRIE_TABLES}

    def reset(self):
        super().reset()
        for table in TRIE_TABLES:
            self.high_staging[table] = 0

    @staticmethod
    def decode(key):
        if not (key >> 127) & 1:
            return ("lookup",)
        reserved = (key >> HIGH_HALF) & RESERVED_BITS
        table = (key >> 76) & 0xF
        high = reserved == 1 and table in TRIE_TABLES
        if reserved and not high:
            return ("malformed",)
        write = (key >> 80) & 1
        index = (key >> 64) & 0xFFF
        if not write:
            return ("read", table, index, (2 if high else 0) | ((key >> 81) & 1))
        return ("write high" if high else "write", table, index, key & MASK64)

    def execute(self, key):
        packet = self.decode(key)
        if packet[0] == "lookup":
            return ("lookup", self.lookup(key))
        if packet[0] == "malformed":
            return None
        operation, table, index, data = packet
        if operation == "write high":
            if self.in_range(table, index):
                self.high_staging[table] = data
            return None
        if operation == "write":
            if self.in_range(table, index):
                self.write(table, index, data)
            return None
        if not self.in_range(table, index):
            return ("read", read_result(0, 0))
        if table in TRIE_TABLES:
            row = self.tries[table][index]
            if row is None:
                raise UnknownEntry("read of table %d entry %d" % (table, index))
            return ("read", read_result(row >> (32 * (data & 2)), data & 1))
        return ("read", read_result(self.read(table, index), data & 1))

    def write(self, table, index, data):
        if table in TRIE_TABLES:
            self.tries[table][index] = wide.row_of(data, self.high_staging[table])
            self.high_staging[table] = 0
            return
        super().write(table, index, data)

    def walk(self, address, first_table, bank):
        def read(level, index):
            row = self.tries[first_table + level - 1][index]
            if row is None:
                raise UnknownEntry("trie table %d entry %d" % (first_table + level - 1, index))
            return row
        return wide.walk(read, address, bank)


# --------------------------------------------------------------------------
# Cycle runner
# --------------------------------------------------------------------------

def run(cycles, fragment_rule=True, slice_state=None, observer=None):
    """pce_model.run on the wide slice.  High-half writes count as writes for
    the check that no write is accepted in the cycles that a reset discards."""
    model = slice_state or WideSlice(fragment_rule)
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
            if model.decode(cycle.key_data)[0].startswith("write"):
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
# Replay of locked cases
# --------------------------------------------------------------------------

WINDOW_BIT = 1 << 94


def read_stimulus(path):
    cycles = []
    for line in Path(path).read_text().split():
        word = int(line, 16)
        cycles.append(Cycle((word >> 133) & 1, (word >> 132) & 1, word & ((1 << 128) - 1)))
    return cycles


def read_expected(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def high_half_packets(cycles):
    """Edges of accepted packets with bit 82 as their only reserved bit on tables 1 to 6."""
    edges = []
    for edge, cycle in enumerate(cycles):
        if cycle.rst_n and accepted(cycles, edge) and cycle.key_data >> 127:
            if WideSlice.decode(cycle.key_data)[0] != Slice.decode(cycle.key_data)[0]:
                edges.append(edge)
    return edges


class Replay:
    """Outcome of one locked case run on the wide model."""

    def __init__(self, name):
        self.name = name
        self.cycles = 0
        self.high_half_edges = []
        self.excepted = []
        self.mismatches = []

    @property
    def passed(self):
        return not self.mismatches

    def summary(self):
        return "%-30s %6d cycles %2d bit-82 packets %2d excepted %4d mismatches  %s" % (
            self.name, self.cycles, len(self.high_half_edges), len(self.excepted),
            len(self.mismatches), "PASS" if self.passed else "FAIL")


def replay(stimulus, expected, fragment_rule=True):
    """Run a locked case on the wide model and compare with its locked results.

    Only the output slots of packets that pce_wt reads as high-half accesses
    are excepted.  The window mark belongs to the case, not to the model, so
    it is left out of the compare.
    """
    stimulus = Path(stimulus)
    result = Replay(str(stimulus.relative_to(ROOT)) if stimulus.is_relative_to(ROOT)
                    else str(stimulus))
    cycles = read_stimulus(stimulus)
    locked = read_expected(expected)
    result.cycles = len(cycles)
    if len(locked) != len(cycles):
        result.mismatches.append((None, "expected file has %d lines for %d cycles"
                                  % (len(locked), len(cycles))))
        return result
    result.high_half_edges = high_half_packets(cycles)
    excepted = {edge + LATENCY for edge in result.high_half_edges}
    outputs, _ = run(cycles, fragment_rule)
    for edge, out in enumerate(outputs):
        word = expected_word(out) & ~WINDOW_BIT
        if edge in excepted:
            if word != locked[edge] & ~WINDOW_BIT:
                result.excepted.append(edge)
            continue
        if word != locked[edge] & ~WINDOW_BIT:
            result.mismatches.append((edge, "%024x expected %024x" % (
                word | (locked[edge] & WINDOW_BIT), locked[edge])))
    return result


def locked_cases(folder):
    folder = Path(folder)
    return [(path, path.with_suffix(".exp")) for path in sorted(folder.glob("*.stim"))]


def main(arguments):
    parser = argparse.ArgumentParser(description="Replay locked cases on the pce_wt model.")
    parser.add_argument("folders", nargs="*", default=[str(ROOT / "tests" / "cases" / "lp")])
    parser.add_argument("--no-fragment-rule", action="store_true",
                        help="control bit 3 reads zero, as in the base slice")
    options = parser.parse_args(arguments)
    failed = 0
    for folder in options.folders:
        cases = locked_cases(folder)
        if not cases:
            print("%s: no cases" % folder)
            failed += 1
        for stimulus, expected in cases:
            outcome = replay(stimulus, expected, not options.no_fragment_rule)
            print(outcome.summary())
            for edge, text in outcome.mismatches[:5]:
                print("    cycle %s: %s" % (edge, text))
            failed += not outcome.passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
