# ==========================================================================
# gen_c28_cases.py : bench cases of the 28-candidate derivative
# ==========================================================================
"""Write the fragment-rule revision's twelve bench cases, sized to the
28-candidate derivative, into tests/cases/c28.  That folder is written by
this script alone, so change the script and never the files.

The 16-candidate derivative's generator builds every case with the model
sized to the count.  At 28 candidates its bound probes are completed to
candidates 28 to 31, and the config, priority and fragment cases end with
a section on candidates 24 to 27, which are compared beside the seventh
rule SRAM.  At 24 candidates nothing is changed, so the script writes the
power-recovered slice's cases, and with --base the top-level cases.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model" / "c16"))
sys.path.insert(0, str(ROOT / "model"))

import gen_c16_cases as derivative  # noqa: E402
import gen_cases as base  # noqa: E402
from gen_cases import CASE_LIMIT, TOTAL_LIMIT, ReviewSets, observe, wildcard_rule  # noqa: E402
from pce_model import (ACTIONS, CONTROL, DESTINATION_TRIE, LATENCY, MASK64,  # noqa: E402
                       RULES, Cycle, config_packet, leaf_entry, lookup_key)

# The revision's generator, which the derivative's loads from its patch
from gen_eco_cases import (FRAGMENT_RULE, MATCH_CODE, MATCH_PORT, OTHER_PORT,  # noqa: E402
                           WinnerCheck, rule, write_row)

revision = derivative.revision

PACKAGE = ROOT / "rtl" / "c28" / "pce_size_pkg.sv"
OUTPUT = ROOT / "tests" / "cases" / "c28"
SIZES = (24, 28)

CANDIDATES = derivative.CANDIDATES
BAND_CANDIDATES = 24
EAST = tuple(range(BAND_CANDIDATES, 28))

# A rule with a zero source field never matches
NEVER_MATCHES = ~0x1FFF & MASK64


# --------------------------------------------------------------------------
# Model size
# --------------------------------------------------------------------------

# Port codes of the probe rows' candidates past the 24 port entries. Codes
# 0 and 0x7F match a port that no entry holds, in bank 0 and bank 1; the
# other two lie one bit from the codes of entries 11 and 23 and must never
# match.
EAST_PORT_CODES = [0x00, 0x7F, 0x54, 0x56]


def size_model(count):
    global CANDIDATES
    CANDIDATES = count
    derivative.size_model(count)
    derivative.PORT_CODES = base.PORT_CODES + (EAST_PORT_CODES if count > BAND_CANDIDATES
                                               else [])


def east_present():
    return CANDIDATES > BAND_CANDIDATES


# --------------------------------------------------------------------------
# Editing a built case
# --------------------------------------------------------------------------

def packets(program):
    return [cycle.key_data if cycle.rst_n and cycle.key_valid else None
            for cycle in program.cycles]


def replace_run(program, old, new):
    """Replace the one run of back-to-back packets equal to old with new."""
    keys = packets(program)
    width = len(old)
    found = [edge for edge in range(len(keys) - width + 1) if keys[edge:edge + width] == old]
    if len(found) != 1:
        raise RuntimeError("%d runs of the packets to replace, not one" % len(found))
    edge = found[0]
    program.cycles[edge:edge + width] = [Cycle(1, 1, key) for key in new]


def reopen(program):
    """Take off the final drain, so that a section can follow."""
    drained = program.cycles[-(LATENCY + 3):]
    if any(cycle.key_valid or not cycle.rst_n for cycle in drained):
        raise RuntimeError("the case does not end with its drain")
    del program.cycles[-(LATENCY + 3):]


def probe_and_read(index):
    return [config_packet(RULES, index, 1, MASK64), config_packet(RULES, index, 0, half=0),
            config_packet(RULES, index, 0, half=1)]


# --------------------------------------------------------------------------
# Case: config
# --------------------------------------------------------------------------

def case_config(sets):
    program = derivative.case_config(sets)
    if not east_present():
        return program

    # The probe four past the bound wraps into the bucket field at 28, so
    # candidates 29 and 30 take its place and the probes cover 28 to 31.
    wrapped = (5 << 5) | ((CANDIDATES + 4) & 0x1F)
    replace_run(program, probe_and_read(31) + probe_and_read(wrapped),
                probe_and_read(31) + probe_and_read((5 << 5) | 29)
                + probe_and_read((5 << 5) | 30))
    reopen(program)
    east_reads(program, sets)
    program.drain()
    return program


def east_reads(program, sets):
    """Reads of candidates 24 to 27 beside lookups, before and after the
    write that completes their row, back to back and between band reads."""
    rng = random.Random(1028)
    setup = derivative.small_setup(sets, 2004)
    used = setup.used_buckets()
    bucket = [number for number in range(63, -1, -1) if number not in used][1]
    region = 127
    winners = WinnerCheck()
    observe(program, winners)
    program.write(CONTROL, 0, 0)
    program.write(DESTINATION_TRIE, region,
                  leaf_entry(0, 0, 0, (bucket << 6) | 1, (bucket << 6) | 1))
    for index in range(240, 248):
        program.write(ACTIONS, index, rng.getrandbits(64))

    def lookup(winner):
        winners.wanted[program.edge] = winner
        program.send(lookup_key(rng.getrandbits(32), (region << 25) | rng.getrandbits(25),
                                rng.randrange(65536), rng.randrange(65536),
                                rng.randrange(256), rng.randrange(2)))

    def write(candidate, word):
        program.write(RULES, (bucket << 5) | candidate, word)

    def read(candidate, half):
        program.read(RULES, (bucket << 5) | candidate, half)

    def marked():
        return (rng.getrandbits(64) | base.HALF_MARKS) & NEVER_MATCHES

    # a band winner and east entries that never match
    for candidate in range(CANDIDATES):
        write(candidate, wildcard_rule(60, 240) if candidate == 5
              else marked() if candidate >= BAND_CANDIDATES else 0)
    lookup(5)
    lookup(5)

    # each half of each east entry between lookups
    for candidate in EAST:
        for half in (0, 1):
            lookup(5)
            read(candidate, half)
    lookup(5)

    # back to back, then alternating with band entries
    for candidate, half in [(candidate, 0) for candidate in EAST] \
            + [(candidate, 1) for candidate in reversed(EAST)]:
        read(candidate, half)
    for candidate, half in ((23, 0), (24, 0), (0, 0), (27, 1), (5, 1), (26, 0), (25, 1),
                            (22, 1)):
        read(candidate, half)
    lookup(5)

    # staged row: reads and lookups see the old row until the fourth quarter
    write(24, wildcard_rule(100, 241))
    lookup(5)
    read(24, 0)
    write(25, wildcard_rule(100, 242))
    read(25, 1)
    lookup(5)
    write(26, wildcard_rule(90, 243))
    lookup(5)
    read(27, 0)
    write(27, marked())
    read(27, 0)
    read(24, 0)
    for _ in range(4):
        lookup(24)

    # quarters out of order, ties inside the east row
    write(27, wildcard_rule(110, 244))
    lookup(24)
    write(25, wildcard_rule(0, 245))
    lookup(24)
    write(24, marked())
    read(24, 1)
    write(26, wildcard_rule(110, 246))
    for candidate in EAST:
        read(candidate, 0)
        lookup(26)

    # a band rule ties the east winner across the merge
    for candidate in range(20, BAND_CANDIDATES):
        write(candidate, wildcard_rule(110, 247) if candidate == 23 else 0)
    lookup(23)
    read(23, 0)
    read(26, 0)
    lookup(23)
    read(26, 1)
    read(23, 1)
    lookup(23)


# --------------------------------------------------------------------------
# Case: staging
# --------------------------------------------------------------------------

def case_staging(sets):
    program = derivative.case_staging(sets)
    if not east_present():
        return program

    # The rows name actions up to CANDIDATES, past the 26 that the case writes.
    rng = random.Random(1105)
    last_action = [key for key in packets(program)
                   if key is not None and key >> 64 == config_packet(ACTIONS, 25, 1) >> 64]
    replace_run(program, last_action,
                last_action + [config_packet(ACTIONS, index, 1, rng.getrandbits(64))
                               for index in range(26, CANDIDATES + 1)])

    # Writes past the bound while the last row is partly staged take every
    # candidate from 28 to 31.
    second = 12
    past = [config_packet(RULES, (second << 5) | candidate, 1, MASK64)
            for candidate in (CANDIDATES, 29)]
    replace_run(program, past,
                past + [config_packet(RULES, (second << 5) | candidate, 1, MASK64)
                        for candidate in range(30, 32)])
    return program


# --------------------------------------------------------------------------
# Case: priority
# --------------------------------------------------------------------------

# Equal priorities meeting in the east first level, in the east subtree, at
# its merge with candidates 16 to 23 and at the last merge
EAST_TIES = ((24, 25), (26, 27), (25, 26), (24, 27), (23, 24), (16, 27), (20, 25),
             (12, 25), (0, 27), (7, 26), (24, 26), (25, 27))
FIRST_TIE_BUCKET = 23


def case_priority(sets):
    program = derivative.case_priority(sets)
    if not east_present():
        return program
    reopen(program)
    east_ties(program)
    program.drain()
    return program


def east_ties(program):
    rng = random.Random(1208)
    winners = WinnerCheck()
    observe(program, winners)
    program.write(CONTROL, 0, 0)
    rows = {}
    for offset, pair in enumerate(EAST_TIES):
        row = [0] * CANDIDATES
        for candidate in range(CANDIDATES):
            if candidate not in pair and rng.random() < 0.5:
                row[candidate] = wildcard_rule(rng.randrange(0, 90), 120 + candidate)
        for candidate in pair:
            row[candidate] = wildcard_rule(90, 200 + offset + 16 * (candidate == max(pair)))
        rows[FIRST_TIE_BUCKET + offset] = row

    # all four east candidates equal, and one east candidate above a full band
    rows[FIRST_TIE_BUCKET + len(EAST_TIES)] = [
        wildcard_rule(95 if candidate in EAST else rng.randrange(0, 95), 60 + candidate)
        for candidate in range(CANDIDATES)]
    rows[FIRST_TIE_BUCKET + len(EAST_TIES) + 1] = [
        wildcard_rule(96 if candidate == 26 else 95, 60 + candidate)
        for candidate in range(CANDIDATES)]
    for bucket, row in sorted(rows.items()):
        for candidate in range(CANDIDATES):
            program.write(RULES, (bucket << 5) | candidate, row[candidate])

    expected = {FIRST_TIE_BUCKET + offset: min(pair) for offset, pair in enumerate(EAST_TIES)}
    expected[FIRST_TIE_BUCKET + len(EAST_TIES)] = 24
    expected[FIRST_TIE_BUCKET + len(EAST_TIES) + 1] = 26
    for _ in range(3):
        for bucket in sorted(expected):
            winners.wanted[program.edge] = expected[bucket]
            program.send(lookup_key(rng.getrandbits(32),
                                    base.bucket_address(bucket) | rng.getrandbits(25),
                                    rng.randrange(65536), rng.randrange(65536),
                                    rng.randrange(256), rng.randrange(2)))


# --------------------------------------------------------------------------
# Case: fragment
# --------------------------------------------------------------------------

# Buckets in which a port rule among candidates 24 to 27 wins unless a
# fragment is blocked
EAST_SOURCE = 26
EAST_DESTINATION = 27
EAST_BOTH = 28
EAST_TIE = 29
EAST_SCENARIOS = (EAST_SOURCE, EAST_DESTINATION, EAST_BOTH, EAST_TIE)


def east_rows():
    rows = {bucket: [0] * CANDIDATES for bucket in EAST_SCENARIOS}

    rows[EAST_SOURCE][25] = rule(EAST_SOURCE, 90, 51, source_port=MATCH_CODE)
    rows[EAST_SOURCE][2] = rule(EAST_SOURCE, 10, 52)

    # nothing else in the bucket: a blocked fragment misses
    rows[EAST_DESTINATION][27] = rule(EAST_DESTINATION, 90, 53, destination_port=MATCH_CODE)

    # the rule left for a blocked fragment is east as well
    rows[EAST_BOTH][24] = rule(EAST_BOTH, 90, 54, MATCH_CODE, MATCH_CODE)
    rows[EAST_BOTH][26] = rule(EAST_BOTH, 50, 55)

    # a band and an east port rule tie across the merge
    rows[EAST_TIE][26] = rule(EAST_TIE, 41, 56, source_port=MATCH_CODE)
    rows[EAST_TIE][23] = rule(EAST_TIE, 41, 57, destination_port=MATCH_CODE)
    rows[EAST_TIE][17] = rule(EAST_TIE, 40, 58)
    return rows


def east_winner(bucket, ports, fragment, control):
    """Winner named by hand for the east scenario buckets, None for a miss."""
    blocked = fragment and control & FRAGMENT_RULE
    source_match = ports[0] == MATCH_PORT and not control & 1 and not blocked
    destination_match = ports[1] == MATCH_PORT and not control & 1 and not blocked
    if bucket == EAST_SOURCE:
        return 25 if source_match else 2
    if bucket == EAST_DESTINATION:
        return 27 if destination_match else None
    if bucket == EAST_BOTH:
        return 24 if source_match and destination_match else 26
    if bucket == EAST_TIE:
        if destination_match:
            return 23
        return 26 if source_match else 17
    raise ValueError(bucket)


def case_fragment(sets):
    program = revision.case_fragment(sets)
    if not east_present():
        return program
    reopen(program)
    east_fragments(program)
    program.drain()
    return program


def east_fragments(program):
    """Control writes just ahead of fragments that only an east port rule
    matches.  Candidates 24 to 27 must take bit 3 from the register that the
    write sets, so the lookup in the very next slot is already blocked."""
    rng = random.Random(1312)
    rows = east_rows()
    for bucket in EAST_SCENARIOS:
        write_row(program, bucket, rows[bucket])
    winners = WinnerCheck()
    observe(program, winners)
    control = 0
    program.write(CONTROL, 0, control)

    def set_control(value):
        nonlocal control
        control = value & 0xF
        program.write(CONTROL, 0, value)

    def scenario(bucket, fragment, ports):
        winners.wanted[program.edge] = east_winner(bucket, ports, fragment, control)
        program.send(lookup_key((rng.randrange(32, 128) << 25) | rng.getrandbits(25),
                                base.bucket_address(bucket) | rng.getrandbits(25), ports[0],
                                ports[1], rng.randrange(256), fragment, rng.getrandbits(22)))

    shapes = [(source, destination) for source in (MATCH_PORT, OTHER_PORT)
              for destination in (MATCH_PORT, OTHER_PORT)]

    # every shape with the rule off and on, in both banks
    for value in (0, FRAGMENT_RULE, FRAGMENT_RULE | 1, 1):
        set_control(value)
        for bucket in EAST_SCENARIOS:
            for ports in shapes:
                for fragment in (0, 1):
                    scenario(bucket, fragment, ports)

    # the bit set and cleared in the slot just ahead of a fragment
    for masks in (0, 2, 4, 6):
        for bucket in EAST_SCENARIOS:
            for ports in shapes[:3]:
                set_control(masks)
                scenario(bucket, 1, ports)
                set_control(masks | FRAGMENT_RULE)
                scenario(bucket, 1, ports)
                scenario(bucket, 1, ports)
                set_control(masks)
                scenario(bucket, 1, ports)
                set_control(masks | FRAGMENT_RULE)
                scenario(bucket, 0, ports)

    # the bit flipped in every other slot, and two buckets behind one write
    for bucket in EAST_SCENARIOS:
        for value in (FRAGMENT_RULE, 0, FRAGMENT_RULE, 0, FRAGMENT_RULE):
            set_control(value)
            scenario(bucket, 1, (MATCH_PORT, MATCH_PORT))
        set_control(0)
        scenario(bucket, 1, (MATCH_PORT, MATCH_PORT))
        scenario(EAST_SOURCE, 1, (MATCH_PORT, OTHER_PORT))
        set_control(FRAGMENT_RULE)
        scenario(bucket, 1, (MATCH_PORT, MATCH_PORT))
        scenario(EAST_DESTINATION, 1, (OTHER_PORT, MATCH_PORT))

    # random traffic in which most control writes are followed by a lookup
    for _ in range(300):
        if rng.random() < 0.3:
            set_control(rng.choice((0, 2, FRAGMENT_RULE, FRAGMENT_RULE | 2, FRAGMENT_RULE | 1)))
        scenario(rng.choice(EAST_SCENARIOS), rng.randrange(2), rng.choice(shapes))
    set_control(FRAGMENT_RULE)


# --------------------------------------------------------------------------
# Writing the files
# --------------------------------------------------------------------------

CASES = tuple((name, {"config": case_config, "staging": case_staging,
                      "priority": case_priority, "fragment": case_fragment}.get(name, builder))
              for name, builder in derivative.CASES)


def emit_base(name, program, output):
    """The base generator's emit, with the fragment rule off, into output."""
    base.OUTPUT = output
    return base.emit(name, program)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of the 28-candidate "
                                     "derivative.")
    parser.add_argument("output", nargs="?", type=Path, default=OUTPUT,
                        help="case folder (default: tests/cases/c28)")
    parser.add_argument("--candidates", type=int, default=None,
                        help="candidates per bucket (default: CANDIDATES of %s)"
                        % PACKAGE.relative_to(ROOT))
    parser.add_argument("--base", action="store_true",
                        help="write the eleven base cases with the fragment rule off, "
                        "as the top-level folder holds them (24 candidates only)")
    parser.add_argument("--only", nargs="*", default=None, metavar="NAME",
                        help="write only these cases")
    arguments = parser.parse_args()
    count = derivative.package_candidates(PACKAGE) if arguments.candidates is None \
        else arguments.candidates
    if count not in SIZES:
        parser.error("candidates must be 24 or 28")
    if arguments.base and count != BAND_CANDIDATES:
        parser.error("--base writes the 24-candidate cases only")
    size_model(count)

    cases = [(name, builder) for name, builder in CASES
             if not (arguments.base and name == "fragment")]
    unknown = set(arguments.only or ()) - {name for name, _ in cases}
    if unknown:
        parser.error("no case named %s" % ", ".join(sorted(unknown)))
    selected = [(name, builder) for name, builder in cases
                if not arguments.only or name in arguments.only]
    arguments.output.mkdir(parents=True, exist_ok=True)
    print("candidates %d%s" % (count, ", base" if arguments.base else ""))
    emit = emit_base if arguments.base else revision.emit
    sets = ReviewSets()
    total = 0
    for name, builder in selected:
        total += emit(name, builder(sets), arguments.output)
    if total > TOTAL_LIMIT + CASE_LIMIT:
        raise RuntimeError("cases hold %d cycles together" % total)
    print("total     %6d cycles" % total)


if __name__ == "__main__":
    main()
