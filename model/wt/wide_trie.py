# ==========================================================================
# wide_trie.py : trie builder and packer for 128-bit rows
# ==========================================================================
#
# The planner of trie.py with two extensions that a format may allow.  A
# node extension gives a guarded node its own guard-miss code, so the code
# that it passes to its children is free, and a second guard with a miss
# code of its own, which peels one more level of nested prefixes.  A leaf
# extension adds a second tail with its own hit and outer codes, or two
# short tails with their own hit codes, so a leaf tells up to four inner
# prefixes and the default apart.

import sys
from collections import Counter
from itertools import accumulate
from operator import or_
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import trie  # noqa: E402
import wide  # noqa: E402
from pce_model import leaf_entry, node_entry  # noqa: E402
from trie import (EMPTY, LEVEL1_BITS, MAX_OUTER, MAX_TAIL, NO_GUARD, POOL_ENTRIES,  # noqa: E402
                  PREFIX_MASK, ZERO_COST, Partition, add_cost, bit_span, cost_key,
                  floor_cost, nested, open_bits, windows)

REGION = "region"


class Format:
    """Extensions that a row format allows."""

    def __init__(self, name, node_extension, leaf_extension):
        self.name = name
        self.node_extension = node_extension
        self.leaf_extension = leaf_extension


FORMATS = {
    "64": Format("64-bit entry", False, False),
    "A": Format("node extension", True, False),
    "B": Format("leaf extension", False, True),
    "C": Format("node and leaf extension by kind", True, True),
}


# --------------------------------------------------------------------------
# Leaves with two tails
# --------------------------------------------------------------------------
#
# A slot is a compare of the leaf and the code that it gives.  Every set
# that a slot matches is an inner prefix or the whole region, so the
# prefixes nest, and the leaf is correct when the first slot that holds an
# inner prefix is that prefix's own, and the first slot that holds the
# whole region gives the default (or no slot does and the carried code is
# the default).

def contains(outer, inner):
    return outer == inner or outer == REGION or (inner != REGION and nested(outer, inner))


def slots_correct(slots, inner, default, carried):
    for prefix in inner:
        for matched, cls in slots:
            if contains(matched, prefix):
                if matched != prefix:
                    return False
                break
        else:
            return False
    for matched, cls in slots:
        if matched == REGION:
            return cls == default
    return carried == default


def tail_options(mask, inner, hit):
    """(tail fields, outer set, outer class) of every usable tail for a hit prefix."""
    low, top = bit_span(open_bits(hit, mask))
    length = top - low
    if length > MAX_TAIL:
        return []
    bits = (hit[0] >> low) & ((1 << length) - 1)
    found = []
    for miss in inner:
        if nested(miss, hit):
            outer_low, _ = bit_span(open_bits(miss, mask))
            if top - outer_low <= MAX_OUTER:
                found.append(((low, length, bits, top - outer_low), miss, miss))
    found.append(((low, length, bits, 0), REGION, None))
    if length <= MAX_OUTER:
        found.append(((low, length, bits, length), hit, hit))
    return found


def two_tail_leaf(mask, inner, default, carried):
    """A leaf whose high half holds a second tail or two short tails."""
    options = {hit: tail_options(mask, inner, hit) for hit in inner}
    for first in inner:
        for first_tail, first_set, first_miss in options[first]:
            first_class = default if first_set == REGION else first_miss
            low, length, bits, outer = first_tail
            for second in inner:
                if second == first:
                    continue
                for second_tail, second_set, second_miss in options[second]:
                    second_class = default if second_set == REGION else second_miss
                    slots = [(first, first), (second, second), (second_set, second_class),
                             (first_set, first_class)]
                    if slots_correct(slots, inner, default, carried):
                        extension = ("tail",) + second_tail + (second, second_class)
                        return ("leaf", low, length, bits, first, first_class, outer,
                                extension)
            others = [prefix for prefix in inner if prefix != first]
            for number, third in enumerate(others):
                for fourth in others[number + 1:]:
                    window = short_window(mask, third, fourth)
                    if window is None:
                        continue
                    slots = [(first, first), (third, third), (fourth, fourth),
                             (first_set, first_class)]
                    if slots_correct(slots, inner, default, carried):
                        extension = ("short",) + window + (third, fourth)
                        return ("leaf", low, length, bits, first, first_class, outer,
                                extension)
    return None


def short_window(mask, third, fourth):
    """(shift, length, bits, bits) of one window that holds the open bits of
    both prefixes and only bits that both fix, or None."""
    third_low, third_top = bit_span(open_bits(third, mask))
    fourth_low, fourth_top = bit_span(open_bits(fourth, mask))
    low = min(third_low, fourth_low)
    top = max(third_top, fourth_top)
    if top - low > wide.MAX_SHORT_TAIL or low < 32 - min(third[1], fourth[1]):
        return None
    length = top - low
    return (low, length, (third[0] >> low) & ((1 << length) - 1),
            (fourth[0] >> low) & ((1 << length) - 1))


def wide_terminal(mask, inner, default, carried, leaf_extension):
    entry = trie.terminal(mask, inner, default, carried)
    if entry is not None or not leaf_extension or not 2 <= len(inner) <= 4:
        return entry
    return two_tail_leaf(mask, inner, default, carried)


def wide_crowded(mask, value, inner, shift, stride):
    """True when a reachable child would hold more than four open inner prefixes."""
    if len(inner) < 5:
        return False
    window = ((1 << stride) - 1) << shift
    child_mask = mask | window
    open_inner = [prefix for prefix in inner if PREFIX_MASK[prefix[1]] & ~child_mask]
    if len(open_inner) < 5:
        return False
    fixed = (mask & window) >> shift
    fixed_value = (value & window) >> shift
    counts = Counter()
    for prefix in open_inner:
        first = (prefix[0] & window) >> shift
        spread = (window & ~PREFIX_MASK[prefix[1]]) >> shift
        if spread:
            return False
        if first & fixed == fixed_value:
            counts[first] += 1
    return any(count > 4 for count in counts.values())


def estimate(mask, value, groups, shift, stride, crowd):
    """trie.estimate with the number of prefixes that a child leaf holds."""
    window = ((1 << stride) - 1) << shift
    child_mask = mask | window
    size = 1 << stride
    open_ends = [0] * (size + 1)
    held_ends = [0] * (size + 1)
    open_single = Counter()
    held_single = Counter()
    for length, values in groups:
        prefix_mask = PREFIX_MASK[length]
        below_open = prefix_mask & ~child_mask
        if 32 - length <= shift:
            single = open_single if below_open else held_single
            single.update([(prefix_value >> shift) & (size - 1) for prefix_value in values])
            continue
        ends = open_ends if below_open else held_ends
        spread = ((window & ~prefix_mask) >> shift) + 1
        for prefix_value in values:
            first = (prefix_value & window) >> shift
            ends[first] += 1
            ends[first + spread] -= 1
    open_counts = list(accumulate(open_ends[:size]))
    held_counts = list(accumulate(held_ends[:size]))
    for counts, single in ((open_counts, open_single), (held_counts, held_single)):
        for index, count in single.items():
            counts[index] += count
    fixed = (mask & window) >> shift
    if fixed:
        fixed_value = (value & window) >> shift
        reachable = [index for index in range(size) if index & fixed == fixed_value]
        open_counts = [open_counts[index] for index in reachable]
        held_counts = [held_counts[index] for index in reachable]
    below = 1.5 * sum(count for count in open_counts if count > crowd)
    used = sum(map(bool, map(or_, open_counts, held_counts)))
    return used + trie.EMPTY_WEIGHT * (size - used) + below


# --------------------------------------------------------------------------
# Planner
# --------------------------------------------------------------------------

# A level 1 search that has found only plans dearer than this many entries
# per inner prefix goes on down the ranking.
SEARCH_COST = 1.25

NARROW_STRIDES = (4, 3, 2)

# Insertion passes of the wide builder, finer than trie.INSERT_LIMITS
WIDE_LIMITS = (2.0, 4.0, 8.0, 16.0, None)


class Option:
    """A node's region after its guards: selected bits, inner prefixes, default."""

    def __init__(self, mask, value, inner, default, guards=()):
        self.mask = mask
        self.value = value
        self.inner = inner
        self.default = default
        self.guards = guards


def after_guard(mask, value, inner, default):
    """The option behind the best guard run of a region, or None."""
    options = trie.guard_options(mask, value, inner)
    if len(options) < 2:
        return None
    guarded_mask, guarded_value, guard = options[1]
    held = [prefix for prefix in inner if not PREFIX_MASK[prefix[1]] & ~guarded_mask]
    remaining = tuple(prefix for prefix in inner if prefix not in held)
    inside = max(held, key=lambda prefix: prefix[1]) if held else default
    return guarded_mask, guarded_value, guard, remaining, inside


class WidePlanner(trie.Planner):

    def __init__(self, row_format, max_stride=trie.MAX_STRIDE):
        super().__init__()
        self.format = row_format
        self.crowd = 4 if row_format.leaf_extension else 2
        self.max_stride = max_stride
        self._narrower = None

    def narrower(self):
        """Planners whose windows are at most 4, 3 and 2 bits wide, tried when
        the cheapest plan of a region finds no room."""
        if self._narrower is None:
            self._narrower = [WidePlanner(self.format, stride) for stride in NARROW_STRIDES
                              if stride < self.max_stride]
        return self._narrower

    def search(self, level, mask, value, inner, default, carried):
        entry = wide_terminal(mask, inner, default, carried, self.format.leaf_extension)
        if entry is not None:
            return (ZERO_COST, entry)
        if level == 3:
            return None
        options = self.options(mask, value, inner, default)
        if level == 2:
            return self.level2(options, inner, default)
        return self.level1(options, inner, default)

    def options(self, mask, value, inner, default):
        found = [Option(mask, value, inner, default)]
        first = after_guard(mask, value, inner, default)
        if first is None:
            return found
        guarded_mask, guarded_value, guard, remaining, inside = first
        found.append(Option(guarded_mask, guarded_value, remaining, inside,
                            ((guard, default),)))
        if self.format.node_extension and remaining:
            second = after_guard(guarded_mask, guarded_value, remaining, inside)
            if second is not None:
                second_mask, second_value, second_guard, second_remaining, second_inside = second
                found.append(Option(second_mask, second_value, second_remaining, second_inside,
                                    ((guard, default), (second_guard, inside))))
        return found

    def crowded(self, option, shift, stride):
        if self.format.leaf_extension:
            return wide_crowded(option.mask, option.value, option.inner, shift, stride)
        return trie.crowded(option.mask, option.value, option.inner, shift, stride)

    def windows(self, option):
        """Windows of an option; a guarded option that holds no inner prefix
        takes one empty child, so its guards end the walk like a leaf."""
        if not option.inner and option.guards and self.format.node_extension:
            return [(0, 0)]
        return [window for window in windows(option.mask, option.inner)
                if window[1] <= self.max_stride]

    def level1(self, options, inner, default):
        groups = [trie.length_groups(option.inner) for option in options]
        ranked = sorted((estimate(option.mask, option.value, groups[number], shift, stride,
                                  self.crowd), stride, shift, -len(option.guards), number)
                        for number, option in enumerate(options)
                        for shift, stride in self.windows(option))
        limit = trie.LEVEL1_TRIALS if len(inner) > trie.EXHAUSTIVE_LIMIT else len(ranked)
        best = None
        for tried, (_, stride, shift, _, number) in enumerate(ranked):
            if tried >= limit and best is not None \
                    and cost_key(best[0]) <= SEARCH_COST * (len(inner) + 1):
                break
            if best is not None and floor_cost(1, stride) >= cost_key(best[0]):
                continue
            best = self.cheaper(1, options[number], shift, stride, best)
        return best

    def level2(self, options, inner, default):
        allowed = [set(self.windows(option)) for option in options]
        best = None
        for shift, stride in sorted(set().union(*allowed),
                                    key=lambda window: (window[1], window[0])):
            if best is not None and floor_cost(2, stride) >= cost_key(best[0]):
                break
            for number, option in enumerate(options):
                if (shift, stride) in allowed[number] and not self.crowded(option, shift, stride):
                    best = self.cheaper(2, option, shift, stride, best)
        return best

    def cheaper(self, level, option, shift, stride, best):
        partition = Partition(option.mask, option.value, option.inner, option.default,
                              shift, stride)
        for code in self.codes(option, partition):
            result = self.node(level, option, partition, code)
            if result is None or max(result[0][:2]) > POOL_ENTRIES:
                continue
            if best is None or cost_key(result[0]) < cost_key(best[0]):
                best = result
        return best

    def codes(self, option, partition):
        """The default and the commonest child default, where the format lets the
        node's code differ from its guard-miss code."""
        if option.guards and not self.format.node_extension:
            return [option.guards[0][1]]
        counts = Counter(partition.cover[index] for index in partition.reachable
                         if partition.cover[index] != option.default)
        codes = [option.default]
        if counts:
            codes.append(max(sorted(counts, key=repr), key=lambda cls: counts[cls]))
        return codes

    def node(self, level, option, partition, code):
        size = 1 << partition.stride
        children = [EMPTY] * size
        cost = ZERO_COST
        for index in partition.reachable:
            group = partition.groups[index]
            cover = partition.cover[index]
            if not group:
                if cover != code:
                    children[index] = trie.constant(cover)
                continue
            result = self.plan(level + 1, partition.mask,
                               partition.value | (index << partition.shift),
                               tuple(group), cover, code)
            if result is None:
                return None
            cost = add_cost(cost, result[0])
            children[index] = result[1]
        used = sum(1 for child in children if child is not EMPTY)
        if level == 1:
            cost = add_cost(cost, (used, 0, size - used, 0))
        else:
            cost = add_cost(cost, (0, used, 0, size - used))
        guard = option.guards[0][0] if option.guards else NO_GUARD
        extension = None
        if option.guards and (len(option.guards) > 1 or option.guards[0][1] != code):
            second = option.guards[1] if len(option.guards) > 1 else (NO_GUARD, None)
            extension = (option.guards[0][1], second[0], second[1])
        return (cost, ("node", code, partition.shift, partition.stride, tuple(children),
                       guard, extension))


# --------------------------------------------------------------------------
# Fitting with room for a hitless change
# --------------------------------------------------------------------------

def region_span(entry):
    """Pool entries that the windows below a level 1 entry span."""
    return sum(1 << node[3] for _, node in trie.region_windows(entry))


def copy_layout(layout):
    other = trie.Layout({level: pool.copy() for level, pool in layout.pools.items()})
    other.bases = dict(layout.bases)
    return other


# Orders in which a fresh layout places windows: widest first, then fullest
RELAYOUT_ORDERS = (
    lambda level, node, used: (-(1 << node[3]), level),
    lambda level, node, used: (-used, -(1 << node[3]), level),
)


def relayout(plans, reserve):
    """A fresh layout of every region's windows, or None when no order fits.

    With a reserve, the copies of the widest windows are placed first and
    taken out again at the end, so that their room is left free.
    """
    windows_all = []
    for region in sorted(plans):
        for level, node in trie.region_windows(plans[region]):
            used = sum(1 for child in trie.child_entries(node) if child is not EMPTY)
            windows_all.append((level, node, used, region))
    copies = sorted(largest_windows(plans).items()) if reserve else []
    for order in RELAYOUT_ORDERS:
        layout = trie.Layout()
        held = []
        for level, node in copies:
            base = layout.pools[level].place(node)
            if base is None:
                return None
            held.append((level, node, base))
        for level, node, used, region in sorted(windows_all,
                                                key=lambda item: order(*item[:3])):
            base = layout.pools[level].place(node)
            if base is None:
                break
            layout.bases.setdefault(region, []).append((level, node, base))
        else:
            for level, node, base in held:
                layout.pools[level].remove(node, base)
            return layout
    return None


def largest_windows(plans):
    """The node of the widest window in each pool, by level."""
    largest = {}
    for region in sorted(plans):
        for level, node in trie.region_windows(plans[region]):
            if level not in largest or node[3] > largest[level][3]:
                largest[level] = node
    return largest


def reserve_fits(layout, plans):
    """Copies of the widest level 2 and level 3 windows still find room at once.

    A change of one node writes a copy of its window and of its parent's
    window into free entries before the level 1 bank flips, so this room
    serves a hitless change of any one node.
    """
    trial = {level: pool.copy() for level, pool in layout.pools.items()}
    for level, node in largest_windows(plans).items():
        if trial[level].place(node) is None:
            return False
    return True


def region_copy_fits(result):
    """A copy of the region that spans most, as update.py places a re-planned region."""
    spans = [(region_span(entry), region) for region, entry in result.plans.items()]
    region = max(spans)[1]
    trial = trie.Layout({level: pool.copy() for level, pool in result.layout.pools.items()})
    return trial.place_region(region, result.plans[region])


def free_entries(result):
    """Free entries per pool, and those left once the reserve is placed."""
    free = {}
    trial = {level: pool.copy() for level, pool in result.layout.pools.items()}
    for level, node in largest_windows(result.plans).items():
        trial[level].place(node)
    for level in (2, 3):
        free[level] = (POOL_ENTRIES - result.layout.pools[level].count(),
                       POOL_ENTRIES - trial[level].count())
    return free


def plan_insert(result, prefix, planner):
    """Plans of the regions that a prefix meets, or None."""
    trial = {}
    for region in trie.regions_covered(prefix):
        region_inner = result.inner[region]
        region_default = result.default[region]
        if prefix[1] > LEVEL1_BITS:
            region_inner = tuple(sorted(region_inner + (prefix,)))
        elif region_default is None or region_default[1] < prefix[1]:
            region_default = prefix
        plan = trie.plan_region(planner, region, region_inner, region_default)
        if plan is None:
            return None
        trial[region] = (region_inner, region_default, plan[1], plan[0])
    return trial


def place_trial(result, trial, reserve):
    """A layout that holds the trial plans beside the others, or None."""
    plans = dict(result.plans)
    for region, (_, _, entry, _) in trial.items():
        plans[region] = entry
    layout = copy_layout(result.layout)
    placed = True
    for region in trial:
        layout.remove_region(region)
    for region, (_, _, entry, _) in trial.items():
        if not layout.place_region(region, entry):
            placed = False
            break
    if placed and not (reserve and not reserve_fits(layout, plans)):
        return layout
    layout = relayout(plans, reserve)
    if layout is None or (reserve and not reserve_fits(layout, plans)):
        return None
    return layout


def insert(result, prefix, planner, limit=None, reserve=True):
    """trie.insert, with a fresh layout of all regions or narrower windows when
    the new windows find no room, and room kept for one hitless change."""
    trial = plan_insert(result, prefix, planner)
    if trial is None:
        return False
    growth = sum(cost_key(cost) - cost_key(result.costs.get(region, ZERO_COST))
                 for region, (_, _, _, cost) in trial.items())
    if limit is not None and growth > limit:
        return False
    layout = place_trial(result, trial, reserve)
    if layout is None and limit is None:
        for narrow in planner.narrower():
            trial = plan_insert(result, prefix, narrow)
            if trial is not None:
                layout = place_trial(result, trial, reserve)
                if layout is not None:
                    break
    if layout is None:
        return False
    result.layout.pools = layout.pools
    result.layout.bases = layout.bases
    for region, (region_inner, region_default, entry, cost) in trial.items():
        result.inner[region] = region_inner
        result.default[region] = region_default
        result.plans[region] = entry
        result.costs[region] = cost
    return True


def fit(prefixes, planner, first=(), limits=WIDE_LIMITS, reserve=True):
    """trie.fit, keeping room for one hitless change after every insert."""
    result = trie.Fit(trie.Layout())
    for region in range(1 << LEVEL1_BITS):
        result.inner[region] = ()
        result.default[region] = None
        result.plans[region] = EMPTY
    remaining = []
    for prefix in prefixes:
        if prefix not in first:
            remaining.append(prefix)
        elif insert(result, prefix, planner, reserve=reserve):
            result.accepted.append(prefix)
        else:
            result.rejected.append(prefix)
    for limit in limits:
        left = []
        for prefix in remaining:
            if insert(result, prefix, planner, limit, reserve):
                result.accepted.append(prefix)
            else:
                left.append(prefix)
        remaining = left
    result.rejected.extend(remaining)
    return result


def fit_order(prefixes):
    return sorted(prefixes, key=lambda item: (item[1], item[0]))


# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

def code_of(codes, cls):
    return 0 if cls is None else codes[cls][0]


def leaf_row(entry, codes):
    _, shift, length, tail, hit, miss, outer = entry[:7]
    low = leaf_entry(tail, shift, length, code_of(codes, hit), code_of(codes, miss), outer)
    high = 0
    if len(entry) > 7 and entry[7][0] == "tail":
        _, second_shift, second_length, second_tail, second_outer, second_hit, \
            second_miss = entry[7]
        high = wide.leaf_high(second_tail, second_shift, second_length,
                              code_of(codes, second_hit), code_of(codes, second_miss),
                              second_outer)
    elif len(entry) > 7:
        _, shift, length, third_tail, fourth_tail, third, fourth = entry[7]
        high = wide.short_high(third_tail, fourth_tail, shift, length, code_of(codes, third),
                               code_of(codes, fourth))
    return wide.row_of(low, high)


def node_row(entry, codes, base):
    _, code, shift, stride, _, (guard_shift, guard_length, guard) = entry[:6]
    low = node_entry(code_of(codes, code), base, stride, shift, guard, guard_shift,
                     guard_length)
    high = 0
    extension = entry[6] if len(entry) > 6 else None
    if extension is not None:
        miss, (second_shift, second_length, second_guard), second_miss = extension
        high = wide.node_high(code_of(codes, miss), code_of(codes, second_miss), second_guard,
                              second_shift, second_length)
    return wide.row_of(low, high)


class Image(trie.Image):
    """128-bit rows of the three tables of one translator."""

    def read(self, level, index):
        row = self.table(level)[index]
        if row is None:
            raise KeyError("level %d entry %d not written" % (level, index))
        return row


def pack(fit_result, codes, bank, image=None, regions=None):
    """Rows of a bank, as trie.pack; returns the image and (level, index, row)."""
    image = image or Image()
    writes = []

    def put(level, index, row):
        table = image.table(level)
        if table[index] != row:
            if table[index] is not None and level > 1:
                raise ValueError("level %d entry %d written twice" % (level, index))
            table[index] = row
            writes.append((level, index, row))

    def row_for(entry, bases):
        if entry is EMPTY:
            return 0
        if entry[0] == "node":
            return node_row(entry, codes, bases[id(entry)])
        return leaf_row(entry, codes)

    for region in regions if regions is not None else range(1 << LEVEL1_BITS):
        placed = fit_result.layout.bases.get(region, [])
        bases = {id(node): base for _, node, base in placed}
        for level, node, base in sorted(placed, key=lambda item: -item[0]):
            for offset, child in enumerate(trie.child_entries(node)):
                index = (base + offset) % POOL_ENTRIES
                if child is EMPTY and image.table(level)[index] == 0:
                    continue
                put(level, index, row_for(child, bases))
        put(1, (bank << LEVEL1_BITS) | region, row_for(fit_result.plans[region], bases))
    return image, writes


def walk(image, address, bank, trace=None):
    def read(level, index):
        if trace is not None:
            trace.append(level)
        return image.read(level, index)
    return wide.walk(read, address, bank)


def resolved_level(image, prefixes, bank):
    """trie.resolved_level on wide rows."""
    _, nodes = trie.prefix_tree(prefixes)
    levels = {}
    for prefix in prefixes:
        node = nodes[prefix]
        probe = node.low
        for child in node.children:
            if child.low == probe:
                probe = child.high + 1
        if probe > node.high:
            levels[prefix] = None
            continue
        trace = []
        walk(image, probe, bank, trace)
        levels[prefix] = trace[-1]
    return levels
