# ==========================================================================
# update.py : hitless insertion of a destination prefix
# ==========================================================================
#
# The change follows Pao, Li and Zhou, "Efficient packet classification
# using TCAMs", section 3.2.  Its shadow codeword tables are the inactive
# level 1 bank, fresh level 2 and 3 windows and the second code field of
# the port and protocol entries.

import pic
import rules as rule_table
import trie
from pce_model import (CANDIDATES, CONTROL, DESTINATION_PORTS, DESTINATION_TRIE,
                       PROTOCOLS, RULES, SOURCE_PORTS, SOURCE_TRIE, control_word)
from rules import Rule


class Update:
    """A planned change: the new prefix, its rule and every write in order."""

    def __init__(self):
        self.subnet = None
        self.added = None
        self.bucket = None
        self.changed = []
        self.new_codes = None
        self.new_book = None
        self.region = None
        self.region_plan = None
        self.region_bases = None
        self.layout = None
        self.old_rules = []
        self.new_rules = []
        self.added_rule = None
        self.added_word = None
        self.added_slot = None
        self.copies = []
        self.steps = []


# --------------------------------------------------------------------------
# Codeword relocation inside one bucket
# --------------------------------------------------------------------------

def subtree(node):
    return [item.key for item in node.walk()]


def relocate(codes, prefixes, subnet, added):
    """New codewords with the subnet's subtree, now holding `added`, moved
    to a free aligned block of the subnet's bucket.  Returns None if the
    bucket has no such block."""
    _, nodes = pic.prefix_tree(prefixes + [added])
    node = nodes[subnet]
    pic.size_spaces(node)
    space = node.space
    old_value, old_length = codes[subnet]
    bucket = old_value >> 6
    if space > 64:
        return None
    moving = set(subtree(node)) - {added}
    taken = [False] * 64
    for key, (value, length) in codes.items():
        if key in moving or value >> 6 != bucket:
            continue
        size = 1 << (12 - length)
        if size > 64:
            taken[value & 63] = True
            continue
        for offset in range(size):
            taken[(value & 63) + offset] = True
    if bucket == 0:
        taken[0] = True
    parent = node.parent
    low, high = bucket * 64, bucket * 64 + 64
    if parent.key is not None:
        parent_value, parent_length = codes[parent.key]
        parent_size = 1 << (12 - parent_length)
        low = max(low, parent_value)
        high = min(high, parent_value + parent_size)
    if space <= 1 << (12 - old_length):
        return None
    for start in range(high - space, low - 1, -1):
        if start % space:
            continue
        if not any(taken[(start & 63) + offset] for offset in range(space)):
            pic.place(node, start, space)
            new_codes = dict(codes)
            for item in node.walk():
                new_codes[item.key] = (item.base, 12 - pic.log2(item.space))
            return new_codes
    return None


# --------------------------------------------------------------------------
# Row writes
# --------------------------------------------------------------------------

def row_of(candidate):
    return candidate // 4


def row_writes(words, bucket, rows):
    """Whole-row writes, four quarters each, for the given rows of a bucket."""
    writes = []
    for row in sorted(rows):
        for candidate in range(row * 4, row * 4 + 4):
            writes.append((RULES, (bucket << 5) | candidate, words[candidate]))
    return writes


# --------------------------------------------------------------------------
# Planning
# --------------------------------------------------------------------------

def plan(setup, rng, planner):
    """Choose a subnet and a new prefix inside it, and lay out the change."""
    codes = setup.codebook.destination
    fit_result = setup.destination_fit
    accepted = list(fit_result.accepted)
    owners = setup.table.owner
    for subnet in sorted(accepted, key=lambda item: (-item[1], item[0])):
        if subnet[1] < 8 or subnet[1] > 28:
            continue
        value, length = codes[subnet]
        if length < 6:
            continue
        bucket = value >> 6
        _, nodes = pic.prefix_tree(accepted)
        members = set(subtree(nodes[subnet]))
        changed = [(candidate, owners[bucket][candidate])
                   for candidate in range(CANDIDATES)
                   if owners[bucket][candidate] is not None
                   and owners[bucket][candidate].destination in members]
        spare = setup.table.free(bucket)
        if not 4 <= len(changed) <= len(spare) - 1:
            continue
        if any((word >> 47) & 0x7F == 127 for word in setup.table.words[bucket] if word):
            continue
        for added in candidate_prefixes(subnet, accepted, rng):
            new_codes = relocate(codes, accepted, subnet, added)
            if new_codes is None:
                continue
            region = trie.region_of(added)
            inner = tuple(sorted(fit_result.inner[region] + (added,)))
            result = trie.plan_region(planner, region, inner, fit_result.default[region])
            if result is None:
                continue
            layout = trie.Layout({level: pool.copy()
                                  for level, pool in fit_result.layout.pools.items()})
            if not layout.place_region(region, result[1]):
                continue
            update = Update()
            update.subnet = subnet
            update.added = added
            update.bucket = bucket
            update.changed = changed
            update.new_codes = new_codes
            update.region = region
            update.region_plan = result[1]
            update.region_bases = layout.bases[region]
            update.layout = layout
            return update
    return None


def candidate_prefixes(subnet, accepted, rng):
    value, length = subnet
    taken = set(accepted)
    options = []
    for extra in (4, 2, 8, 1, 3):
        new_length = min(32, length + extra)
        for _ in range(6):
            offset = rng.getrandbits(new_length - length) << (32 - new_length)
            candidate = (value | offset, new_length)
            if candidate in taken:
                continue
            if any(other != subnet and other[1] <= new_length
                   and (candidate[0] ^ other[0]) >> (32 - other[1]) == 0
                   and other[1] > length for other in accepted):
                continue
            if any(other[1] > new_length
                   and (other[0] ^ candidate[0]) >> (32 - new_length) == 0
                   for other in accepted):
                continue
            options.append(candidate)
    return options


def build(update, setup, rng, action):
    """Fill in the rules and the ordered writes of the change."""
    new_codes = dict(update.new_codes)
    bucket = update.bucket
    words = list(setup.table.words[bucket])
    update.old_rules = list(setup.rules)
    added_rule = Rule("added", destination=update.added, action=action)
    update.added_rule = added_rule
    update.new_rules = [added_rule] + list(setup.rules)
    new_book = rule_table.Codebook(setup.codebook.source, new_codes,
                                   setup.codebook.source_ports,
                                   setup.codebook.destination_ports,
                                   setup.codebook.protocols)
    update.new_book = new_book

    # shadow translation tables
    steps = update.steps
    new_fit = trie.Fit(update.layout)
    new_fit.plans = dict(setup.destination_fit.plans)
    new_fit.plans[update.region] = update.region_plan
    new_fit.layout.bases = dict(setup.destination_fit.layout.bases)
    new_fit.layout.bases[update.region] = update.region_bases
    _, writes = trie.pack(new_fit, new_codes, 1, image=setup.destination_image)
    for level, index, word in writes:
        steps.append(("write", DESTINATION_TRIE + level - 1, index, word))
    _, writes = trie.pack(setup.source_fit, setup.codebook.source, 1,
                          image=setup.source_image)
    for level, index, word in writes:
        steps.append(("write", SOURCE_TRIE + level - 1, index, word))
    for table, entries in ((SOURCE_PORTS, setup.source_ports),
                           (DESTINATION_PORTS, setup.destination_ports)):
        for index, entry in enumerate(entries):
            fixed = (entry & ~(0x7F << 39)) | (((entry >> 32) & 0x7F) << 39)
            steps.append(("write", table, index, fixed))
    for index, entry in enumerate(setup.protocols):
        fixed = (entry & ~(0xF << 12)) | (((entry >> 8) & 0xF) << 12)
        steps.append(("write", PROTOCOLS, index, fixed))

    # mark old rules and stage new copies
    steps.append(("write", CONTROL, 0, control_word(0, 1, 0)))
    spare = setup.table.free(bucket)
    priorities = [(word >> 47) & 0x7F for word in words if word]
    top = max(priorities) + 1 if priorities else 100
    if top > 127:
        raise ValueError("no priority above the bucket for the new rule")
    copies = []
    for (candidate, rule), slot in zip(update.changed, spare):
        priority = (words[candidate] >> 47) & 0x7F
        fields = new_book.words(rule)
        copies.append((candidate, slot, rule_table.encode(*fields, priority=priority,
                                                          action=rule.action)))
    added_slot = spare[len(update.changed)]
    added_word = rule_table.encode(*new_book.words(added_rule), priority=top,
                                   action=action)
    marked = list(words)
    for candidate, _, _ in copies:
        marked[candidate] = rule_table.with_bits(words[candidate], 1, 0)
    steps.extend(("write",) + write for write in
                 row_writes(marked, bucket, {row_of(c) for c, _, _ in copies}))
    staged = list(marked)
    for _, slot, word in copies:
        staged[slot] = rule_table.with_bits(word, 0, 1)
    staged[added_slot] = rule_table.with_bits(added_word, 0, 1)
    steps.extend(("write",) + write for write in
                 row_writes(staged, bucket,
                            {row_of(slot) for _, slot, _ in copies} | {row_of(added_slot)}))

    # switch over
    steps.append(("mark", "switch"))
    steps.append(("write", CONTROL, 0, control_word(1, 0, 1)))

    # clean up
    moved = list(staged)
    for candidate, _, word in copies:
        moved[candidate] = word
    steps.extend(("write",) + write for write in
                 row_writes(moved, bucket, {row_of(c) for c, _, _ in copies}))
    cleared = list(moved)
    for _, slot, _ in copies:
        cleared[slot] = 0
    cleared[added_slot] = added_word
    steps.extend(("write",) + write for write in
                 row_writes(cleared, bucket,
                            {row_of(slot) for _, slot, _ in copies} | {row_of(added_slot)}))
    steps.append(("write", CONTROL, 0, control_word(1, 0, 0)))
    update.added_slot = added_slot
    update.added_word = added_word
    update.copies = copies
    return update
