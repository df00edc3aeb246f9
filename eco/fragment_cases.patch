--- /dev/null
+++ b/model/gen_eco_cases.py
@@ -0,0 +1,481 @@
+# ==========================================================================
+# gen_eco_cases.py : bench cases of the fragment-rule revision
+# ==========================================================================
+import argparse
+import random
+from pathlib import Path
+
+from gen_cases import (CASE_LIMIT, CASES, LINE_LIMIT, OUTPUT, PORT_CODES, PROBE_PORT,
+                       TOTAL_LIMIT, Program, ReviewSets, bucket_address, constant_level1,
+                       observe, observer_of, random_rule)
+from pce_model import (ACTIONS, CANDIDATES, CONTROL, DESTINATION_PORTS, DESTINATION_TRIE,
+                       LATENCY, MASK64, PORT_WILDCARD, PROTOCOLS, RULES, SOURCE_PORTS,
+                       SOURCE_TRIE, Slice, config_packet, control_word, format_expected,
+                       format_stimulus, lookup_key, port_entry, protocol_entry, run)
+from rules import WILDCARD, encode
+
+FRAGMENT_RULE = control_word(fragment_rule=1)
+
+# Port PROBE_PORT + 6 gets code 0x40 in bank 0 and 0x3F in bank 1, port 7 gets 0
+MATCH_PORT = PROBE_PORT + 6
+OTHER_PORT = 7
+MATCH_CODE = (0x40, 7)
+BANK1_CODE = (0x3F, 7)
+
+# --------------------------------------------------------------------------
+# Buckets
+# --------------------------------------------------------------------------
+
+SOURCE_ONLY = 1
+DESTINATION_ONLY = 2
+BOTH_PORTS = 3
+NO_PORTS = 4
+PRIORITY = 5
+TIE = 6
+BANKED = 7
+ALL_SOURCE = 8
+ALL_DESTINATION = 9
+EVERY_CANDIDATE = 10
+MARKER_SOURCE = 11
+MARKER_DESTINATION = 18
+RANDOM_BUCKETS = range(32, 40)
+
+SCENARIOS = (SOURCE_ONLY, DESTINATION_ONLY, BOTH_PORTS, NO_PORTS, PRIORITY, TIE, BANKED)
+
+
+def rule(bucket, priority, action, source_port=WILDCARD, destination_port=WILDCARD,
+         source=WILDCARD, protocol=WILDCARD, destination=None):
+    destination = destination or (bucket << 6, 6)
+    return encode(source, destination, source_port, destination_port, protocol, priority,
+                  action)
+
+
+def scenario_rows():
+    """Rows of the scenario buckets, whose winners expected_winner names."""
+    rows = {bucket: [0] * CANDIDATES for bucket in SCENARIOS}
+
+    rows[SOURCE_ONLY][5] = rule(SOURCE_ONLY, 90, 11, source_port=MATCH_CODE)
+    rows[SOURCE_ONLY][17] = rule(SOURCE_ONLY, 10, 12)
+
+    rows[DESTINATION_ONLY][14] = rule(DESTINATION_ONLY, 90, 13, destination_port=MATCH_CODE)
+    rows[DESTINATION_ONLY][3] = rule(DESTINATION_ONLY, 10, 14)
+
+    rows[BOTH_PORTS][22] = rule(BOTH_PORTS, 90, 15, MATCH_CODE, MATCH_CODE)
+    rows[BOTH_PORTS][0] = rule(BOTH_PORTS, 10, 16)
+
+    # every field but the ports narrowed: still a wildcard-port rule
+    rows[NO_PORTS][9] = rule(NO_PORTS, 90, 17, source=(0, 1), protocol=(0, 4))
+    rows[NO_PORTS][1] = rule(NO_PORTS, 10, 18)
+
+    rows[PRIORITY][6] = rule(PRIORITY, 120, 19, MATCH_CODE, MATCH_CODE)
+    rows[PRIORITY][15] = rule(PRIORITY, 100, 20, destination_port=MATCH_CODE)
+    rows[PRIORITY][2] = rule(PRIORITY, 80, 21, source_port=MATCH_CODE)
+    rows[PRIORITY][9] = rule(PRIORITY, 80, 22)
+    rows[PRIORITY][20] = rule(PRIORITY, 79, 23)
+
+    rows[TIE][11] = rule(TIE, 40, 24)
+    rows[TIE][12] = rule(TIE, 41, 25, source_port=MATCH_CODE)
+    rows[TIE][19] = rule(TIE, 41, 26, destination_port=MATCH_CODE)
+
+    # bank 0 and bank 1 give the lookup different port and destination codes
+    rows[BANKED][4] = rule(BANKED, 90, 27, source_port=MATCH_CODE)
+    rows[BANKED][6] = rule(BANKED, 80, 28, source_port=BANK1_CODE)
+    rows[BANKED][7] = rule(BANKED, 10, 29, destination=((BANKED << 6) | 1, 12))
+    rows[BANKED][8] = rule(BANKED, 10, 30, destination=((BANKED << 6) | 2, 12))
+    rows[BANKED][13] = encode(WILDCARD, (BANKED << 6, 6), MATCH_CODE, WILDCARD, WILDCARD,
+                              95, 31, update=1)
+    return rows
+
+
+def expected_winner(bucket, ports, fragment, control):
+    """Winner named by hand for the scenario buckets, None for a miss."""
+    bank = control & 1
+    blocked = fragment and control & FRAGMENT_RULE
+    source_match = ports[0] == MATCH_PORT and not bank
+    destination_match = ports[1] == MATCH_PORT and not bank
+    if bucket == SOURCE_ONLY:
+        return 5 if source_match and not blocked else 17
+    if bucket == DESTINATION_ONLY:
+        return 14 if destination_match and not blocked else 3
+    if bucket == BOTH_PORTS:
+        return 22 if source_match and destination_match and not blocked else 0
+    if bucket == NO_PORTS:
+        return 9
+    if bucket == PRIORITY:
+        if not blocked:
+            if source_match and destination_match:
+                return 6
+            if destination_match:
+                return 15
+            if source_match:
+                return 2
+        return 9
+    if bucket == TIE:
+        if not blocked and (source_match or destination_match):
+            return 12 if source_match else 19
+        return 11
+    if bucket == BANKED:
+        update = control & 2
+        if not blocked:
+            if source_match and update:
+                return 13
+            if source_match:
+                return 4
+            if ports[0] == MATCH_PORT and bank:
+                return 6
+        return 8 if bank else 7
+    raise ValueError(bucket)
+
+
+class WinnerCheck:
+    """Lookups whose winner was named by hand, by edge."""
+
+    def __init__(self):
+        self.wanted = {}
+        self.count = 0
+
+    def __call__(self, edge, key, result, model):
+        if edge not in self.wanted:
+            return
+        data = result[1]
+        got = (data >> 51) & 0x1F if data >> 63 else None
+        if got != self.wanted[edge]:
+            raise AssertionError("edge %d: model chose candidate %s, expected %s"
+                                 % (edge, got, self.wanted[edge]))
+        self.count += 1
+
+
+class FragmentCheck:
+    """With the rule on, a fragment wins only with a wildcard-port rule."""
+
+    def __init__(self):
+        self.count = 0
+
+    def __call__(self, edge, key, result, model):
+        if result is None or result[0] != "lookup":
+            return
+        data = result[1]
+        if not (data >> 62) & 1 or not (model.control >> 3) & 1 or not data >> 63:
+            return
+        index = (data >> 51) & 0x7FF
+        word = model.rule(index >> 5, index & 0x1F)
+        if (word >> 26) & 0xFF != PORT_WILDCARD or (word >> 34) & 0xFF != PORT_WILDCARD:
+            raise AssertionError("edge %d: fragment won rule %d with port fields" % (edge, index))
+        self.count += 1
+
+
+# --------------------------------------------------------------------------
+# Tables
+# --------------------------------------------------------------------------
+
+def load_tables(program, rng):
+    """Destination region r gives bucket r mod 64 (code 1 in bank 0, 2 in
+    bank 1), source region r gives code r, ports get PORT_CODES."""
+    constant_level1(program, DESTINATION_TRIE, 0, lambda region: ((region & 63) << 6) | 1)
+    constant_level1(program, DESTINATION_TRIE, 1, lambda region: ((region & 63) << 6) | 2)
+    for bank in (0, 1):
+        constant_level1(program, SOURCE_TRIE, bank, lambda region: region)
+    for table in (SOURCE_PORTS, DESTINATION_PORTS):
+        for entry in range(24):
+            program.write(table, entry, port_entry(PROBE_PORT + entry, PROBE_PORT + entry,
+                                                   PORT_CODES[entry], PORT_CODES[entry] ^ 0x7F))
+    for entry in range(8):
+        program.write(PROTOCOLS, entry, protocol_entry(entry, 0, 0, valid=0))
+    for index in range(256):
+        program.write(ACTIONS, index, rng.getrandbits(64))
+    program.write(CONTROL, 0, 0)
+
+
+def write_row(program, bucket, row):
+    for candidate in range(CANDIDATES):
+        program.write(RULES, (bucket << 5) | candidate, row[candidate])
+
+
+def single_field_rows(rng):
+    """Rows in which every candidate narrows one port field and matches
+    code 0x40, so that a fragment with the rule on must miss.
+
+    ALL_SOURCE and ALL_DESTINATION use the full codeword.  In the marker
+    buckets candidate c of the bucket at offset k holds the field 0x80 with
+    bit (k + c) mod 7 also set, one bit away from the bare marker, so that
+    every bit of every candidate's marker decode is seen once.
+    """
+    rows = {}
+    for bucket, column in ((ALL_SOURCE, 0), (ALL_DESTINATION, 1)):
+        row = []
+        for candidate in range(CANDIDATES):
+            ports = [WILDCARD, WILDCARD]
+            ports[column] = MATCH_CODE
+            row.append(rule(bucket, rng.randrange(128), 40 + candidate, *ports))
+        rows[bucket] = row
+    for first, column in ((MARKER_SOURCE, 0), (MARKER_DESTINATION, 1)):
+        for offset in range(7):
+            bucket = first + offset
+            row = []
+            for candidate in range(CANDIDATES):
+                bit = (offset + candidate) % 7
+                ports = [WILDCARD, WILDCARD]
+                ports[column] = (0x40, 7 - bit)
+                row.append(rule(bucket, rng.randrange(128), 40 + candidate, *ports))
+            rows[bucket] = row
+    return rows
+
+
+def every_candidate_row():
+    """Candidate c matches only source code c + 1 and has wildcard ports."""
+    return [rule(EVERY_CANDIDATE, 50 + candidate, candidate + 1,
+                 source=(candidate + 1, 12)) for candidate in range(CANDIDATES)]
+
+
+# --------------------------------------------------------------------------
+# Case: fragment
+# --------------------------------------------------------------------------
+
+def case_fragment(sets):
+    rng = random.Random(1012)
+    program = Program()
+    program.start()
+    load_tables(program, rng)
+    scenarios = scenario_rows()
+    for bucket in SCENARIOS:
+        write_row(program, bucket, scenarios[bucket])
+    narrowed = single_field_rows(rng)
+    for bucket in sorted(narrowed):
+        write_row(program, bucket, narrowed[bucket])
+    write_row(program, EVERY_CANDIDATE, every_candidate_row())
+    for bucket in RANDOM_BUCKETS:
+        write_row(program, bucket, [random_rule(rng) for _ in range(CANDIDATES)])
+
+    winners = WinnerCheck()
+    fragments = FragmentCheck()
+    observe(program, winners)
+    observe(program, fragments)
+    control = 0
+
+    def lookup(bucket, fragment, source_port=OTHER_PORT, destination_port=OTHER_PORT,
+               source_region=None):
+        region = rng.randrange(32, 128) if source_region is None else source_region
+        program.send(lookup_key((region << 25) | rng.getrandbits(25),
+                                bucket_address(bucket) | rng.getrandbits(25), source_port,
+                                destination_port, rng.randrange(256), fragment,
+                                rng.getrandbits(22)))
+
+    def scenario(bucket, fragment, ports):
+        winners.wanted[program.edge] = expected_winner(bucket, ports, fragment, control)
+        lookup(bucket, fragment, *ports)
+
+    def set_control(value):
+        nonlocal control
+        control = value & 0xF
+        program.write(CONTROL, 0, value)
+
+    def read_control(half):
+        program.send(config_packet(CONTROL, 0, 0, half=half))
+
+    shapes = [(source, destination) for source in (MATCH_PORT, OTHER_PORT)
+              for destination in (MATCH_PORT, OTHER_PORT)]
+
+    # rule off and on, both banks, fragments and whole packets
+    for value in (0, FRAGMENT_RULE, FRAGMENT_RULE | 1, 1, FRAGMENT_RULE | 2, 2):
+        set_control(value)
+        for bucket in SCENARIOS:
+            for ports in shapes:
+                for fragment in (0, 1):
+                    scenario(bucket, fragment, ports)
+
+    # every candidate blocked through either field and through each marker bit
+    for value in (0, FRAGMENT_RULE):
+        set_control(value)
+        for bucket in sorted(narrowed):
+            for fragment in (1, 0, 1):
+                lookup(bucket, fragment, MATCH_PORT, MATCH_PORT)
+
+    # every candidate wins a fragment through a wildcard-port rule
+    for value in (FRAGMENT_RULE, 0):
+        set_control(value)
+        for candidate in range(CANDIDATES):
+            for fragment in (1, 0):
+                lookup(EVERY_CANDIDATE, fragment, rng.randrange(65536), rng.randrange(65536),
+                       candidate + 1)
+
+    # control writes between back-to-back lookups, which keep key order
+    set_control(0)
+    for value in (FRAGMENT_RULE, 0, FRAGMENT_RULE | 1, 1, FRAGMENT_RULE, FRAGMENT_RULE | 3, 0,
+                  FRAGMENT_RULE | 1, 0xF, 0):
+        scenario(BANKED, 1, (MATCH_PORT, OTHER_PORT))
+        set_control(value)
+    scenario(BANKED, 1, (MATCH_PORT, OTHER_PORT))
+    for value in (FRAGMENT_RULE, 0, FRAGMENT_RULE):
+        for _ in range(12):
+            scenario(BOTH_PORTS, 1, (MATCH_PORT, MATCH_PORT))
+        set_control(value)
+    for _ in range(12):
+        scenario(BOTH_PORTS, 1, (MATCH_PORT, MATCH_PORT))
+    set_control(0)
+    set_control(FRAGMENT_RULE)
+    scenario(SOURCE_ONLY, 1, (MATCH_PORT, OTHER_PORT))
+    set_control(FRAGMENT_RULE)
+    set_control(0)
+    scenario(SOURCE_ONLY, 1, (MATCH_PORT, OTHER_PORT))
+    for _ in range(300):
+        draw = rng.random()
+        if draw < 0.3:
+            set_control(rng.choice((0, 1, 2, 3, FRAGMENT_RULE, FRAGMENT_RULE | 1,
+                                    FRAGMENT_RULE | 2, FRAGMENT_RULE | 3)))
+        elif draw < 0.4:
+            read_control(rng.randrange(2))
+        else:
+            scenario(rng.choice(SCENARIOS), rng.randrange(2), rng.choice(shapes))
+
+    # read-back of both halves, right after each write and before the next
+    for value in (MASK64, FRAGMENT_RULE, 0x7, 0xF, MASK64 ^ FRAGMENT_RULE,
+                  (1 << 35) | FRAGMENT_RULE, FRAGMENT_RULE << 32, 0):
+        read_control(0)
+        set_control(value)
+        read_control(0)
+        read_control(1)
+        scenario(BOTH_PORTS, 1, (MATCH_PORT, MATCH_PORT))
+        read_control(1)
+        read_control(0)
+
+    # mixed traffic with rule writes
+    set_control(FRAGMENT_RULE)
+    for _ in range(600):
+        draw = rng.random()
+        if draw < 0.55:
+            lookup(rng.choice(RANDOM_BUCKETS), rng.randrange(2),
+                   PROBE_PORT + rng.randrange(24), PROBE_PORT + rng.randrange(24))
+        elif draw < 0.65:
+            set_control(rng.getrandbits(4) | (rng.getrandbits(60) << 4 if rng.random() < 0.2
+                                              else 0))
+        elif draw < 0.75:
+            read_control(rng.randrange(2))
+        elif draw < 0.9:
+            bucket = rng.choice(RANDOM_BUCKETS)
+            sram = rng.randrange(CANDIDATES // 4)
+            for quarter in range(4):
+                program.write(RULES, (bucket << 5) | (4 * sram + quarter), random_rule(rng))
+        else:
+            program.idle(rng.choice([1, 2, 5]))
+
+    # reset in mid-traffic clears the bit, the first lookup after it
+    set_control(FRAGMENT_RULE | 1)
+    for _ in range(40):
+        scenario(BOTH_PORTS, rng.randrange(2), (OTHER_PORT, MATCH_PORT))
+    program.reset(2, lookup_key(0, bucket_address(BOTH_PORTS), MATCH_PORT, MATCH_PORT,
+                                fragment=1))
+    control = 0
+    for _ in range(6):
+        scenario(BOTH_PORTS, 1, (MATCH_PORT, MATCH_PORT))
+    read_control(0)
+    read_control(1)
+    scenario(BOTH_PORTS, 1, (MATCH_PORT, MATCH_PORT))
+
+    # one-edge reset while idle, the first packet after it a read
+    set_control(FRAGMENT_RULE)
+    program.idle(14)
+    program.reset(1)
+    control = 0
+    for _ in range(5):
+        read_control(0)
+    scenario(PRIORITY, 1, (MATCH_PORT, MATCH_PORT))
+
+    # reset with lookups in flight, the first packet after it a write
+    set_control(FRAGMENT_RULE | 2)
+    for _ in range(13):
+        scenario(TIE, 1, (MATCH_PORT, OTHER_PORT))
+    program.reset(3, lookup_key(0, bucket_address(TIE), MATCH_PORT, fragment=1))
+    control = 0
+    for _ in range(4):
+        set_control(FRAGMENT_RULE)
+    scenario(TIE, 1, (MATCH_PORT, OTHER_PORT))
+    scenario(TIE, 0, (MATCH_PORT, OTHER_PORT))
+    read_control(0)
+
+    # sustained lookups, one a cycle, with the rule on
+    set_control(FRAGMENT_RULE)
+    program.idle(2)
+    first = program.edge
+    for _ in range(2400):
+        draw = rng.random()
+        if draw < 0.5:
+            scenario(rng.choice(SCENARIOS), rng.randrange(2), rng.choice(shapes))
+        elif draw < 0.8:
+            lookup(rng.choice(RANDOM_BUCKETS), rng.randrange(2),
+                   PROBE_PORT + rng.randrange(24), PROBE_PORT + rng.randrange(24))
+        else:
+            lookup(rng.choice(sorted(narrowed)), rng.randrange(2), MATCH_PORT, MATCH_PORT)
+    program.window = (first + LATENCY, program.edge - 1 + LATENCY)
+    program.drain()
+    return program
+
+
+# --------------------------------------------------------------------------
+# Writing the files
+# --------------------------------------------------------------------------
+
+def count_kinds(program):
+    counts = {"lookup": 0, "read": 0, "write": 0, "malformed": 0}
+    for cycle in program.cycles:
+        if cycle.rst_n and cycle.key_valid:
+            counts[Slice.decode(cycle.key_data)[0]] += 1
+    return counts
+
+
+def emit(name, program, output):
+    """As the base emit, with the fragment rule in the model."""
+    cycles = program.cycles
+    if len(cycles) > min(CASE_LIMIT, LINE_LIMIT):
+        raise RuntimeError("%s has %d cycles" % (name, len(cycles)))
+    if any(cycle.rst_n for cycle in cycles[:4]):
+        raise RuntimeError("%s does not begin with four reset cycles" % name)
+    expected, _ = run(cycles, fragment_rule=True, observer=observer_of(program))
+    if program.window is not None:
+        first, last = program.window
+        for edge in range(first, last + 1):
+            expected[edge].window = 1
+            if program.window_idle:
+                if expected[edge].valid:
+                    raise RuntimeError("%s idle window cycle %d holds a result" % (name, edge))
+            elif not (expected[edge].valid and expected[edge].kind):
+                raise RuntimeError("%s window cycle %d holds no lookup result" % (name, edge))
+    (output / (name + ".stim")).write_text(format_stimulus(cycles))
+    (output / (name + ".exp")).write_text(format_expected(expected))
+    counts = count_kinds(program)
+    results = sum(1 for out in expected if out.valid)
+    hits = sum(1 for out in expected if out.valid and out.kind and out.data >> 63)
+    checked = sum(check.count for check in program.checks if hasattr(check, "count"))
+    print("%-9s %6d cycles %5d lookups %4d hits %5d reads %5d writes %3d malformed "
+          "%5d results %5d checked" % (name, len(cycles), counts["lookup"], hits,
+                                       counts["read"], counts["write"], counts["malformed"],
+                                       results, checked))
+    return len(cycles)
+
+
+ECO_CASES = CASES + (("fragment", case_fragment),)
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the bench cases of the fragment-rule "
+                                     "revision.")
+    parser.add_argument("output", nargs="?", type=Path, default=OUTPUT,
+                        help="case folder (default: tests/cases)")
+    parser.add_argument("--only", nargs="*", default=None, metavar="NAME",
+                        help="write only these cases")
+    arguments = parser.parse_args()
+    arguments.output.mkdir(parents=True, exist_ok=True)
+    selected = [(name, builder) for name, builder in ECO_CASES
+                if not arguments.only or name in arguments.only]
+
+    # The review sets take most of the run time, and the fragment case needs none.
+    sets = ReviewSets() if any(builder is not case_fragment for _, builder in selected) else None
+    total = 0
+    for name, builder in selected:
+        total += emit(name, builder(sets), arguments.output)
+    if total > TOTAL_LIMIT + CASE_LIMIT:
+        raise RuntimeError("cases hold %d cycles together" % total)
+    print("total     %6d cycles" % total)
+
+
+if __name__ == "__main__":
+    main()
