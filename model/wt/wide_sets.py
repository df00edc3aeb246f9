# ==========================================================================
# wide_sets.py : table sets and hitless changes with wide tries
# ==========================================================================
#
# The review sets, table setups and hitless insertion of the case generator,
# with tries fitted and packed as 128-bit rows in the chosen format.  Trie
# writes are (table, index, row); packets() turns them into the high-half
# and low-half packets that load a row.

import random
import sys
import types
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import pic  # noqa: E402
import rules as rule_table  # noqa: E402
import ruleset  # noqa: E402
import trie  # noqa: E402
import update as hitless  # noqa: E402
import wide_trie  # noqa: E402
from pce_model import CANDIDATES, config_packet  # noqa: E402
from pce_wt_model import TRIE_TABLES, row_writes  # noqa: E402

CHOSEN = wide_trie.FORMATS["C"]


def planner():
    return wide_trie.WidePlanner(CHOSEN)


def fit_prefixes(prefixes, planner_used=None, first=()):
    return wide_trie.fit(wide_trie.fit_order(prefixes), planner_used or planner(), first)


class WideReviewSets:
    """The DR-1 prefix sets of gen_cases.ReviewSets, fitted as wide rows."""

    def __init__(self):
        self.planner = planner()
        self.source_set = ruleset.prefix_set(random.Random(101))
        self.destination_set = ruleset.prefix_set(random.Random(102))
        self.source_fit = fit_prefixes(self.source_set, self.planner, ruleset.DR1_PREFIXES)
        self.destination_fit = fit_prefixes(self.destination_set, self.planner,
                                            ruleset.DR1_PREFIXES)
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
            self._clustered = [(name, prefixes, fit_prefixes(prefixes, self.planner))
                               for name, prefixes in offered]
        return self._clustered


# --------------------------------------------------------------------------
# Table setups
# --------------------------------------------------------------------------

def assemble(rng, source_fit, destination_fit, rule_list, destination_codes, spare=0,
             source_codes=None, port_ranges=ruleset.PORT_RANGES,
             protocols=ruleset.PROTOCOL_NUMBERS, ties=0.2):
    """ruleset.assemble with wide trie images; the random draws are the same."""
    setup = ruleset.Setup()
    setup.rules = rule_list
    setup.source_fit = source_fit
    setup.destination_fit = destination_fit
    if source_codes is None:
        source_codes = pic.assign_prefixes(source_fit.accepted)
    port_codes = pic.assign_ranges(port_ranges)
    protocol_codes = pic.assign_protocols(protocols)
    setup.codebook = rule_table.Codebook(source_codes, destination_codes, port_codes,
                                         port_codes, protocol_codes)
    setup.source_image, setup.source_writes = wide_trie.pack(source_fit, source_codes, 0)
    setup.destination_image, setup.destination_writes = wide_trie.pack(destination_fit,
                                                                       destination_codes, 0)
    setup.source_ports = ruleset.port_table(port_ranges, port_codes, rng=rng)
    setup.destination_ports = ruleset.port_table(port_ranges, port_codes, rng=rng)
    setup.protocols = ruleset.protocol_table(protocols, protocol_codes)
    setup.table = rule_table.fill(rule_list, setup.codebook, rng, spare=spare, ties=ties)
    setup.actions = {index: rng.getrandbits(64) for index in range(256)}
    return setup


def access_setup(rng, source_fit, destination_fit, count, spare=0, ties=0.2, spread=True,
                 catch_all=2):
    """gen_cases.access_setup with wide tries."""
    dealt, catch_all = ruleset.access_rules(rng, source_fit.accepted,
                                            destination_fit.accepted, count, catch_all)
    candidates = ruleset.make_rules(catch_all + dealt, rng)
    kept, codes = ruleset.fit_rules(candidates, destination_fit.accepted,
                                    CANDIDATES - spare, spread)
    order = [rule for rule in kept if rule.destination is not None] \
        + [rule for rule in kept if rule.destination is None]
    for position, rule in enumerate(order):
        rule.name = position
    return assemble(rng, source_fit, destination_fit, order, codes, spare=spare, ties=ties)


def packets(writes):
    """Configuration packets for (table, index, data) writes; trie rows take two
    packets when their high half is not zero."""
    keys = []
    for table, index, data in writes:
        if table in TRIE_TABLES:
            keys.extend(row_writes(table, index, data))
        else:
            keys.append(config_packet(table, index, 1, data))
    return keys


# --------------------------------------------------------------------------
# Hitless insertion
# --------------------------------------------------------------------------

# update.build packs the shadow tries through its module's trie.pack, so it
# is given a view of trie whose pack writes wide rows.
WIDE_TRIE_VIEW = types.SimpleNamespace(**{name: getattr(trie, name) for name in dir(trie)
                                          if not name.startswith("__")})
WIDE_TRIE_VIEW.pack = wide_trie.pack


def plan_change(setup, rng, planner_used):
    """update.plan with a wide planner."""
    return hitless.plan(setup, rng, planner_used)


def build_change(change, setup, rng, action):
    """update.build with wide rows; trie steps carry 128-bit rows."""
    saved = hitless.trie
    hitless.trie = WIDE_TRIE_VIEW
    try:
        return hitless.build(change, setup, rng, action)
    finally:
        hitless.trie = saved


def step_packets(steps):
    """Packets of the write steps of a change, with None at each mark."""
    keys = []
    for step in steps:
        if step[0] == "mark":
            keys.append(None)
        else:
            keys.extend(packets([step[1:]]))
    return keys
