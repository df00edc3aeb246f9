# ==========================================================================
# trie.py : three-level address trie builder and packer
# ==========================================================================
#
# A region is the set of addresses that reach one entry, given as the bits
# that the walk has selected so far (mask) and their values.  Because a node
# may select any bits, a region need not be a prefix.  The prefixes that
# meet a region without holding it are its inner prefixes, and the longest
# prefix that holds it is its default.  Every inner prefix lies inside the
# default.
#
# A node's guard compares a run of address bits that every inner prefix of
# its region fixes to the same values.  The walk ends with the node's code
# when they differ, so a guarded node must carry the default, and its
# children see the run as selected.

from collections import Counter
from itertools import accumulate
from operator import or_

from pce_model import LEAF, MAX_GUARD, NODE, leaf_code, leaf_entry, node_entry
from pic import prefix_tree

LEVEL1_BITS = 7
POOL_ENTRIES = 256
MAX_STRIDE = 8
MAX_TAIL = 24
MAX_OUTER = 15

EMPTY = ("empty",)

ADDRESS_MASK = (1 << 32) - 1
PREFIX_MASK = [((1 << length) - 1) << (32 - length) for length in range(33)]

NO_GUARD = (0, 0, 0)


def bit_span(bits):
    """Lowest set bit and one above the highest."""
    return (bits & -bits).bit_length() - 1, bits.bit_length()


def open_bits(prefix, mask):
    return PREFIX_MASK[prefix[1]] & ~mask


def nested(outer, inner):
    return outer[1] < inner[1] and (inner[0] ^ outer[0]) & PREFIX_MASK[outer[1]] == 0


def constant(cls):
    return ("leaf", 0, 0, 0, cls, cls, 0)


# --------------------------------------------------------------------------
# Leaves
# --------------------------------------------------------------------------
#
# A leaf ends the walk with one of three codes.  Its tail must cover every
# bit of the hit prefix that the region leaves open, and its outer bits
# every open bit of the miss prefix and no open bit below it.  Addresses
# outside the outer bits keep the carried code, so a two-prefix leaf needs
# a carried code equal to the default.

def terminal(mask, inner, default, carried):
    if not inner:
        return EMPTY if default == carried else constant(default)
    if len(inner) == 1:
        hit = inner[0]
        low, top = bit_span(open_bits(hit, mask))
        if top - low > MAX_TAIL:
            return None
        tail = (hit[0] >> low) & ((1 << (top - low)) - 1)
        return ("leaf", low, top - low, tail, hit, default, 0)
    if len(inner) == 2 and default == carried:
        miss, hit = sorted(inner, key=lambda item: (item[1], item[0]))
        if not nested(miss, hit):
            return None
        low, top = bit_span(open_bits(hit, mask))
        outer_low, _ = bit_span(open_bits(miss, mask))
        if top - low > MAX_TAIL or top - outer_low > MAX_OUTER:
            return None
        tail = (hit[0] >> low) & ((1 << (top - low)) - 1)
        return ("leaf", low, top - low, tail, hit, miss, top - outer_low)
    return None


# --------------------------------------------------------------------------
# Planner
# --------------------------------------------------------------------------
#
# Cost of a plan: (used level 2 entries, used level 3 entries, empty level 2
# entries, empty level 3 entries) inside its windows.  A used entry must lie
# outside every other window, so only the empty entries at the ends of a
# window can be shared with a neighbour and the others are lost.  An empty
# entry therefore costs nearly as much as a used one.

EMPTY_WEIGHT = 0.9
LEVEL3_WEIGHT = 1.3

ZERO_COST = (0, 0, 0, 0)

# A level 1 node with many inner prefixes is planned in full only for the
# windows that rank best by an estimate, to bound the search.  When none of
# them gives a plan, the search goes on down the ranking to a hard limit.
EXHAUSTIVE_LIMIT = 3
LEVEL1_TRIALS = 8
LEVEL1_SEARCH = 32


def cost_key(cost):
    level2 = cost[0] + EMPTY_WEIGHT * cost[2]
    level3 = cost[1] + EMPTY_WEIGHT * cost[3]
    return level2 + LEVEL3_WEIGHT * level3


def add_cost(first, second):
    return (first[0] + second[0], first[1] + second[1], first[2] + second[2],
            first[3] + second[3])


def floor_cost(level, stride):
    """Least cost of a node: one used child and the others empty."""
    entries = 1 + EMPTY_WEIGHT * ((1 << stride) - 1)
    return entries if level == 1 else LEVEL3_WEIGHT * entries


class Partition:
    """Inner prefixes and default of every child of a window."""

    def __init__(self, mask, value, inner, default, shift, stride, guard=NO_GUARD):
        window = ((1 << stride) - 1) << shift
        self.shift = shift
        self.stride = stride
        self.guard = guard
        self.guarded_twin = False
        self.value = value
        self.mask = mask | window
        fixed = (mask & window) >> shift
        fixed_value = (value & window) >> shift
        size = 1 << stride
        self.groups = [[] for _ in range(size)]
        self.cover = [default] * size
        for prefix in inner:
            prefix_mask = PREFIX_MASK[prefix[1]]
            first = (prefix[0] & window) >> shift
            spread = (window & ~prefix_mask) >> shift
            holds = not prefix_mask & ~self.mask
            for index in range(first, first + spread + 1):
                if holds:
                    if self.cover[index] is None or self.cover[index][1] < prefix[1]:
                        self.cover[index] = prefix
                else:
                    self.groups[index].append(prefix)
        self.reachable = [index for index in range(size) if index & fixed == fixed_value]

    def codes(self, default):
        """Node codes worth trying: the default and the commonest child default.

        The same window behind a guard sees more bits selected, so it plans
        the default code at least as well, and its twin without the guard
        tries only the other code.
        """
        if self.guard[1]:
            return [default]
        counts = {}
        for index in self.reachable:
            if self.cover[index] != default:
                counts[self.cover[index]] = counts.get(self.cover[index], 0) + 1
        codes = [] if self.guarded_twin else [default]
        if counts:
            codes.append(max(sorted(counts), key=lambda cls: counts[cls]))
        return codes


class Planner:
    """Plans one entry and its subtree at a small cost."""

    def __init__(self):
        self.memo = {}

    def plan(self, level, mask, value, inner, default, carried):
        """Return (cost, structure) or None."""
        key = (level, mask, value, inner, default, carried)
        if key in self.memo:
            return self.memo[key]
        result = self.search(level, mask, value, inner, default, carried)
        self.memo[key] = result
        return result

    def search(self, level, mask, value, inner, default, carried):
        entry = terminal(mask, inner, default, carried)
        if entry is not None:
            return (ZERO_COST, entry)
        if level == 3:
            return None
        options = guard_options(mask, value, inner)
        if level == 2:
            return self.level2(options, inner, default)
        return self.level1(options, inner, default)

    def level1(self, options, inner, default):
        """Windows in the order of their estimate, guarded ones first on a tie."""
        groups = length_groups(inner)
        ranked = sorted((estimate(mask, value, groups, shift, stride), stride, shift,
                         not guard[1], number)
                        for number, (mask, value, guard) in enumerate(options)
                        for shift, stride in windows(mask, inner))
        limit = LEVEL1_TRIALS if len(inner) > EXHAUSTIVE_LIMIT else len(ranked)
        guarded = set()
        best = None
        for tried, (_, stride, shift, _, number) in enumerate(ranked):
            if tried >= limit and (best is not None or tried >= LEVEL1_SEARCH):
                break
            if best is not None and floor_cost(1, stride) >= cost_key(best[0]):
                continue
            mask, value, guard = options[number]
            partition = Partition(mask, value, inner, default, shift, stride, guard)
            if guard[1]:
                guarded.add((shift, stride))
            else:
                partition.guarded_twin = (shift, stride) in guarded
            best = self.cheaper(1, partition, default, best)
        return best

    def level2(self, options, inner, default):
        """Narrow windows first, while a wider one could still cost less.

        A guard only adds selected bits, so a window that is crowded behind
        the guard is crowded without it too.
        """
        plain = options[0]
        guarded = options[1] if len(options) > 1 else None
        guarded_windows = set(windows(guarded[0], inner)) if guarded else set()
        best = None
        for shift, stride in sorted(windows(plain[0], inner),
                                    key=lambda window: (window[1], window[0])):
            if best is not None and floor_cost(2, stride) >= cost_key(best[0]):
                break
            twin = (shift, stride) in guarded_windows
            if twin:
                if crowded(guarded[0], guarded[1], inner, shift, stride):
                    continue
                best = self.cheaper(2, Partition(guarded[0], guarded[1], inner, default, shift,
                                                 stride, guarded[2]), default, best)
            if not crowded(plain[0], plain[1], inner, shift, stride):
                partition = Partition(plain[0], plain[1], inner, default, shift, stride)
                partition.guarded_twin = twin
                best = self.cheaper(2, partition, default, best)
        return best

    def cheaper(self, level, partition, default, best):
        for code in partition.codes(default):
            option = self.node(level, partition, code)
            if option is not None and (best is None or cost_key(option[0]) < cost_key(best[0])):
                best = option
        return best

    def node(self, level, partition, code):
        size = 1 << partition.stride
        children = [EMPTY] * size
        cost = ZERO_COST
        for index in partition.reachable:
            group = partition.groups[index]
            cover = partition.cover[index]
            if not group:
                if cover != code:
                    children[index] = constant(cover)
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
        return (cost, ("node", code, partition.shift, partition.stride, tuple(children),
                       partition.guard))


def guard_options(mask, value, inner):
    """(mask, value, guard) of the plain node and of the guarded one.

    The guard takes the run of bits that every inner prefix fixes alike
    which holds the most open bits, at most MAX_GUARD long.  Selected bits
    inside the run are compared with the region's value.
    """
    options = [(mask, value, NO_GUARD)]
    if not inner:
        return options
    first = inner[0][0]
    common = ADDRESS_MASK & ~mask
    for prefix in inner:
        common &= PREFIX_MASK[prefix[1]] & ~(prefix[0] ^ first)
    usable = common | mask
    best = None
    bit = 31
    while bit >= 0:
        if not (common >> bit) & 1:
            bit -= 1
            continue
        top = bit
        while bit >= 0 and (usable >> bit) & 1:
            bit -= 1
        for low in range(bit + 1, top + 1):
            run = common & ((2 << min(top, low + MAX_GUARD - 1)) - (1 << low))
            if best is None or (run.bit_count(), run) > (best.bit_count(), best):
                best = run
    if best is None:
        return options
    low, top = bit_span(best)
    length = top - low
    bits = (((value & mask) | (first & common)) >> low) & ((1 << length) - 1)
    options.append((mask | best, value | (first & best), (low, length, bits)))
    return options


def length_groups(inner):
    """Values of the inner prefixes, by length."""
    groups = {}
    for prefix_value, length in inner:
        groups.setdefault(length, []).append(prefix_value)
    return sorted(groups.items())


def estimate(mask, value, groups, shift, stride):
    """Cost of a level 1 window with a guess for the nodes below it.

    A prefix that fixes every window bit lands on one child.  A shorter one
    covers a run of children, and the runs are counted by adding up their
    starts and ends.
    """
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
    below = 1.5 * sum(count for count in open_counts if count > 2)
    used = sum(map(bool, map(or_, open_counts, held_counts)))
    return used + EMPTY_WEIGHT * (size - used) + below


def crowded(mask, value, inner, shift, stride):
    """True when a reachable child would hold two inner prefixes that no leaf
    can tell apart: more than two, or two that do not nest.

    Each prefix covers an aligned block of children, so the blocks nest and
    a sweep in order of their first child sees every overlap.
    """
    if len(inner) < 2:
        return False
    window = ((1 << stride) - 1) << shift
    child_mask = mask | window
    open_inner = [prefix for prefix in inner if PREFIX_MASK[prefix[1]] & ~child_mask]
    if len(open_inner) < 2:
        return False
    if len(open_inner) > 2 << (stride - (mask & window).bit_count()):
        return True
    blocks = sorted(((prefix[0] & window) >> shift,
                     -((window & ~PREFIX_MASK[prefix[1]]) >> shift), prefix)
                    for prefix in open_inner)
    holding = []
    for first, spread, prefix in blocks:
        while holding and holding[-1][0] < first:
            holding.pop()
        if len(holding) == 2 or (holding and not nested(holding[-1][1], prefix)):
            return True
        holding.append((first - spread, prefix))
    return False


def windows(mask, inner):
    """(shift, stride) of every window whose end bits some inner prefix fixes.

    A window with an end bit that no inner prefix fixes, or that is already
    selected, splits the region as the window without it does, over twice
    the entries.
    """
    selectable = 0
    for prefix in inner:
        selectable |= open_bits(prefix, mask)
    if not selectable:
        return []
    low, top = bit_span(selectable)
    found = []
    for stride in range(1, min(MAX_STRIDE, top - low) + 1):
        for shift in range(low, top - stride + 1):
            if (selectable >> shift) & 1 and (selectable >> (shift + stride - 1)) & 1:
                found.append((shift, stride))
    return found


def child_entries(entry):
    """All 2**stride child entries of a node, in offset order."""
    return entry[4]


def region_windows(entry):
    """(level of the pool, node) for every window below a level 1 entry."""
    found = []
    if entry[0] == "node":
        found.append((2, entry))
        for child in child_entries(entry):
            if child[0] == "node":
                found.append((3, child))
    return found


# --------------------------------------------------------------------------
# Window placement
# --------------------------------------------------------------------------

FULL = (1 << POOL_ENTRIES) - 1


def rotate(mask, amount):
    amount %= POOL_ENTRIES
    return ((mask << amount) | (mask >> (POOL_ENTRIES - amount))) & FULL


def window_masks(entry):
    used = 0
    for offset, child in enumerate(child_entries(entry)):
        if child is not EMPTY:
            used |= 1 << offset
    return used, (1 << (1 << entry[3])) - 1


class Pool:
    """Positions of one level 2 or level 3 table taken by windows."""

    def __init__(self):
        self.used = 0
        self.covered = 0
        self.cover_count = [0] * POOL_ENTRIES

    def copy(self):
        other = Pool()
        other.used = self.used
        other.covered = self.covered
        other.cover_count = list(self.cover_count)
        return other

    def place(self, entry):
        """Place a window where it covers the fewest free positions."""
        used, span = window_masks(entry)
        covered = self.covered | (self.covered << POOL_ENTRIES)
        taken = self.used | (self.used << POOL_ENTRIES)
        best = None
        for base in range(POOL_ENTRIES):
            covered_here = covered >> base
            if used & covered_here or span & (taken >> base):
                continue
            fresh = (span & ~covered_here).bit_count()
            if best is None or fresh < best[0]:
                best = (fresh, base)
                if not fresh:
                    break
        if best is None:
            return None
        self.mark(used, span, best[1])
        return best[1]

    def mark(self, used, span, base):
        self.used |= rotate(used, base)
        for offset in range(span.bit_length()):
            position = (base + offset) % POOL_ENTRIES
            self.cover_count[position] += 1
            self.covered |= 1 << position

    def remove(self, entry, base):
        used, span = window_masks(entry)
        self.used &= ~rotate(used, base)
        for offset in range(span.bit_length()):
            position = (base + offset) % POOL_ENTRIES
            self.cover_count[position] -= 1
            if not self.cover_count[position]:
                self.covered &= ~(1 << position)

    def count(self):
        return self.used.bit_count()


class Layout:
    """Pools and the base of every window of every region of one bank."""

    def __init__(self, pools=None):
        self.pools = pools or {2: Pool(), 3: Pool()}
        self.bases = {}

    def place_region(self, region, entry):
        placed = []
        windows = sorted(region_windows(entry),
                         key=lambda item: (-(1 << item[1][3]), item[0]))
        for level, node in windows:
            base = self.pools[level].place(node)
            if base is None:
                for level_done, node_done, base_done in placed:
                    self.pools[level_done].remove(node_done, base_done)
                return False
            placed.append((level, node, base))
        self.bases[region] = placed
        return True

    def remove_region(self, region):
        for level, node, base in self.bases.pop(region, []):
            self.pools[level].remove(node, base)


# --------------------------------------------------------------------------
# Fitting a prefix set
# --------------------------------------------------------------------------

class Fit:
    """Prefixes that fit, with one planned level 1 entry per region."""

    def __init__(self, layout):
        self.accepted = []
        self.rejected = []
        self.plans = {}
        self.inner = {}
        self.default = {}
        self.costs = {}
        self.layout = layout


REGION_MASK = PREFIX_MASK[LEVEL1_BITS]

# Insertion passes, each with the largest cost growth that a prefix may
# add.  Cheap prefixes go in first so that a few costly ones do not take the
# pool room of many.
INSERT_LIMITS = (3.0, 6.0, 12.0, None)


def region_of(prefix):
    return prefix[0] >> (32 - LEVEL1_BITS)


def region_value(region):
    return region << (32 - LEVEL1_BITS)


def regions_covered(prefix):
    value, length = prefix
    if length >= LEVEL1_BITS:
        return [region_of(prefix)]
    first = value >> (32 - LEVEL1_BITS)
    return list(range(first, first + (1 << (LEVEL1_BITS - length))))


def plan_region(planner, region, inner, default):
    return planner.plan(1, REGION_MASK, region_value(region), inner, default, None)


def fit(prefixes, layout=None, planner=None, first=(), limits=INSERT_LIMITS):
    """Insert prefixes in the given order, keeping those that still fit.

    Prefixes listed in `first` go in ahead of the passes, at any cost.
    """
    planner = planner or Planner()
    result = Fit(layout or Layout())
    for region in range(1 << LEVEL1_BITS):
        result.inner[region] = ()
        result.default[region] = None
        result.plans[region] = EMPTY
    remaining = []
    for prefix in prefixes:
        if prefix not in first:
            remaining.append(prefix)
        elif insert(result, prefix, planner):
            result.accepted.append(prefix)
        else:
            result.rejected.append(prefix)

    for limit in limits:
        left = []
        for prefix in remaining:
            if insert(result, prefix, planner, limit):
                result.accepted.append(prefix)
            else:
                left.append(prefix)
        remaining = left
    result.rejected.extend(remaining)
    return result


def insert(result, prefix, planner, limit=None):
    trial = {}
    growth = 0.0
    for region in regions_covered(prefix):
        region_inner = result.inner[region]
        region_default = result.default[region]
        if prefix[1] > LEVEL1_BITS:
            region_inner = tuple(sorted(region_inner + (prefix,)))
        elif region_default is None or region_default[1] < prefix[1]:
            region_default = prefix
        plan = plan_region(planner, region, region_inner, region_default)
        if plan is None:
            return False
        growth += cost_key(plan[0]) - cost_key(result.costs.get(region, ZERO_COST))
        trial[region] = (region_inner, region_default, plan[1], plan[0])
    if limit is not None and growth > limit:
        return False
    layout = result.layout
    saved = {region: layout.bases.get(region, []) for region in trial}
    for region in trial:
        layout.remove_region(region)
    done = []
    for region, (_, _, entry, _) in trial.items():
        if not layout.place_region(region, entry):
            for region_done in done:
                layout.remove_region(region_done)
            for region_saved, placed in saved.items():
                for level, node, base in placed:
                    used, span = window_masks(node)
                    layout.pools[level].mark(used, span, base)
                layout.bases[region_saved] = placed
            return False
        done.append(region)
    for region, (region_inner, region_default, entry, cost) in trial.items():
        result.inner[region] = region_inner
        result.default[region] = region_default
        result.plans[region] = entry
        result.costs[region] = cost
    return True


# --------------------------------------------------------------------------
# Table contents
# --------------------------------------------------------------------------

def code_of(codes, cls):
    return 0 if cls is None else codes[cls][0]


def leaf_word(entry, codes):
    _, shift, length, tail, hit, miss, outer = entry
    return leaf_entry(tail, shift, length, code_of(codes, hit), code_of(codes, miss), outer)


def node_word(entry, codes, base):
    _, code, shift, stride, _, (guard_shift, guard_length, guard) = entry
    return node_entry(code_of(codes, code), base, stride, shift, guard, guard_shift,
                      guard_length)


class Image:
    """Entry words of the three tables of one translator."""

    def __init__(self):
        self.level1 = [None] * (2 << LEVEL1_BITS)
        self.level2 = [None] * POOL_ENTRIES
        self.level3 = [None] * POOL_ENTRIES

    def table(self, level):
        return {1: self.level1, 2: self.level2, 3: self.level3}[level]


def pack(fit_result, codes, bank, image=None, regions=None):
    """Write the planned entries of a bank into an image.

    Returns the list of (level, index, word) that differ from the image.
    """
    image = image or Image()
    writes = []

    def put(level, index, word):
        table = image.table(level)
        if table[index] != word:
            if table[index] is not None and level > 1:
                raise ValueError("level %d entry %d written twice" % (level, index))
            table[index] = word
            writes.append((level, index, word))

    def word_of(entry, bases):
        if entry is EMPTY:
            return 0
        if entry[0] == "node":
            return node_word(entry, codes, bases[id(entry)])
        return leaf_word(entry, codes)

    for region in regions if regions is not None else range(1 << LEVEL1_BITS):
        placed = fit_result.layout.bases.get(region, [])
        bases = {id(node): base for _, node, base in placed}
        for level, node, base in sorted(placed, key=lambda item: -item[0]):
            for offset, child in enumerate(child_entries(node)):
                index = (base + offset) % POOL_ENTRIES
                if child is EMPTY and image.table(level)[index] == 0:
                    continue
                put(level, index, word_of(child, bases))
        put(1, (bank << LEVEL1_BITS) | region, word_of(fit_result.plans[region], bases))
    return image, writes


def used_entries(image, level):
    return sum(1 for word in image.table(level) if word)


# --------------------------------------------------------------------------
# Walk and checks
# --------------------------------------------------------------------------

def walk(image, address, bank, trace=None):
    code = 0
    index = (bank << LEVEL1_BITS) | (address >> (32 - LEVEL1_BITS))
    for level in (1, 2, 3):
        entry = image.table(level)[index]
        if entry is None:
            raise KeyError("level %d entry %d not written" % (level, index))
        kind = entry >> 62
        if trace is not None:
            trace.append(level)
        if kind == NODE:
            code = entry & 0xFFF
            guard_length = min((entry >> 34) & 0x1F, MAX_GUARD)
            guard_shift = (entry >> 29) & 0x1F
            if level == 3 or ((address >> guard_shift) ^ (entry >> 39)) \
                    & ((1 << guard_length) - 1):
                return code
            base = (entry >> 12) & 0xFF
            stride = min((entry >> 20) & 0xF, 8)
            shift = (entry >> 24) & 0x1F
            index = (base + ((address >> shift) & ((1 << stride) - 1))) % POOL_ENTRIES
        elif kind == LEAF:
            return leaf_code(entry, address, code)
        else:
            return code
    return code


def boundary_addresses(prefix):
    value, length = prefix
    last = value + (1 << (32 - length)) - 1
    addresses = [value, last]
    if value > 0:
        addresses.append(value - 1)
    if last < 0xFFFFFFFF:
        addresses.append(last + 1)
    return addresses


def resolved_level(image, prefixes, bank):
    """Level of the entry that returns each prefix's own code."""
    _, nodes = prefix_tree(prefixes)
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
