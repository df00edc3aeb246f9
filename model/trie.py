# ==========================================================================
# trie.py : three-level address trie builder and packer
# ==========================================================================
#
# A node may read bits below ones that it skips.  Addresses that differ in
# the skipped bits then leak into its children and must leave through a leaf
# compare with a single miss code, so a skip is only taken where that code
# is the code of the whole region.  The walk selects at most 7 + 8 + 8
# address bits before its last entry, which splits its addresses into two
# codes, so a host inside a longer prefix of the same field resolves only
# where the walk has selected every bit of that prefix.

from pce_model import LEAF, NODE, leaf_entry, node_entry
from pic import prefix_tree

LEVEL1_BITS = 7
POOL_ENTRIES = 256
MAX_STRIDE = 8
MAX_TAIL = 24

EMPTY = ("empty",)


def common_length(prefixes):
    first = prefixes[0][0]
    length = min(prefix[1] for prefix in prefixes)
    for value, _ in prefixes:
        length = min(length, 32 - (value ^ first).bit_length())
    return length


def top_bits(value, length):
    return value & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF if length else 0


# --------------------------------------------------------------------------
# Planner
# --------------------------------------------------------------------------
#
# Cost of a plan: (used level 2 entries, used level 3 entries, level 2
# window span, level 3 window span).  Windows of different nodes may share
# the positions that are empty in both, but a used entry must lie outside
# every other window, so the spans fill a pool long before the used entries
# do.  The span therefore weighs more than the used entries.

SPAN_WEIGHT = 2.0

ZERO_COST = (0, 0, 0, 0)


def cost_key(cost):
    return cost[0] + cost[1] + SPAN_WEIGHT * (cost[2] + cost[3])


def add_cost(first, second):
    return tuple(a + b for a, b in zip(first, second))


class Planner:
    """Plans one entry and its subtree at the smallest cost."""

    def __init__(self):
        self.memo = {}

    def terminal(self, pvalue, depth, inner, default, leak, parent):
        if not inner:
            if leak is None or leak[1] == default:
                if default == parent:
                    return EMPTY
                return ("const", default)
            start, leaked = leak
            if depth - start <= MAX_TAIL:
                return ("leaf", start, depth, pvalue, default, leaked)
            return None
        if len(inner) == 1:
            prefix = inner[0]
            if leak is None:
                start = depth
            elif leak[1] == default:
                start = leak[0]
            else:
                return None
            if prefix[1] - start <= MAX_TAIL:
                return ("leaf", start, prefix[1], prefix[0], prefix, default)
        return None

    def plan(self, level, pvalue, depth, inner, default, leak, parent):
        """Return (cost, structure) or None."""
        key = (level, pvalue, depth, inner, default, leak, parent)
        if key in self.memo:
            return self.memo[key]
        result = self.search(level, pvalue, depth, inner, default, leak, parent)
        self.memo[key] = result
        return result

    def search(self, level, pvalue, depth, inner, default, leak, parent):
        entry = self.terminal(pvalue, depth, inner, default, leak, parent)
        if entry is not None:
            return (ZERO_COST, entry)
        if level == 3 or not inner:
            return None
        compatible = leak is None or leak[1] == default
        skip_leak = leak if leak is not None else (depth, default)
        starts = []
        if pvalue is not None:
            starts.append((depth, pvalue, leak))
        common = common_length(inner)
        if compatible and (common > depth or pvalue is None):
            starts.append((common, top_bits(inner[0][0], common), skip_leak))
        best = None
        for start, start_value, child_leak in starts:
            for stride in range(1, min(MAX_STRIDE, 32 - start) + 1):
                option = self.node_option(level, start, start_value, stride, inner,
                                          default, child_leak)
                if option is not None and (best is None
                                           or cost_key(option[0]) < cost_key(best[0])):
                    best = option
        if compatible:
            for start, stride in self.flat_windows(depth, inner):
                option = self.node_option(level, start, None, stride, inner, default,
                                          skip_leak)
                if option is not None and (best is None
                                           or cost_key(option[0]) < cost_key(best[0])):
                    best = option
        return best

    @staticmethod
    def flat_windows(depth, inner):
        """Best window position for each stride among windows every prefix fixes."""
        shortest = min(length for _, length in inner)
        windows = []
        for stride in range(1, MAX_STRIDE + 1):
            choice = None
            for start in range(depth, shortest - stride + 1):
                shift = 32 - start - stride
                mask = (1 << stride) - 1
                sizes = {}
                for value, _ in inner:
                    group = (value >> shift) & mask
                    sizes[group] = sizes.get(group, 0) + 1
                crowded = sum(size for size in sizes.values() if size > 1)
                score = (crowded, max(sizes.values()))
                if choice is None or score < choice[0]:
                    choice = (score, start)
            if choice is not None:
                windows.append((choice[1], stride))
                if choice[0][0] == 0:
                    break
        return windows

    def node_option(self, level, start, start_value, stride, inner, default, leak):
        """A node reading `stride` bits below depth `start`.

        start_value None marks a flat window: every inner prefix fixes the
        window bits, so the children hold no covering prefix and their
        regions are not prefixes.
        """
        end = start + stride
        shift = 32 - end
        mask = (1 << stride) - 1
        groups = {}
        cover = {}
        for prefix in inner:
            value, length = prefix
            if length > end or (start_value is None and length == end):
                groups.setdefault((value >> shift) & mask, []).append(prefix)
            else:
                first = (value >> shift) & mask
                for child in range(first, first + (1 << (end - length))):
                    held = cover.get(child)
                    if held is None or held[1] < length:
                        cover[child] = prefix
        code = leak[1] if leak is not None else default
        window = 1 << stride
        if start_value is None:
            child_depth = leak[0]
            base_entry = EMPTY if default == code else ("const", default)
        else:
            child_depth = end
            base_entry = self.terminal(None, end, (), default, leak, code)
            if base_entry is None:
                return None
            if base_entry[0] == "leaf":
                base_entry = None
        children = []
        cost = ZERO_COST
        for child in sorted(set(groups) | set(cover)):
            child_value = None if start_value is None else start_value | (child << shift)
            child_default = cover.get(child, default)
            child_inner = tuple(groups.get(child, ()))
            result = self.plan(level + 1, child_value, child_depth, child_inner,
                               child_default, leak, code)
            if result is None:
                return None
            cost = add_cost(cost, result[0])
            children.append((child, result[1]))
        if base_entry is None:
            listed = set(child for child, _ in children)
            for child in range(window):
                if child not in listed:
                    children.append((child, self.terminal(start_value | (child << shift),
                                                          end, (), default, leak, code)))
            children.sort()
        used = sum(1 for _, entry in children if entry is not EMPTY)
        if base_entry is not None and base_entry is not EMPTY:
            used += window - len(children)
        if level == 1:
            cost = add_cost(cost, (used, 0, window, 0))
        else:
            cost = add_cost(cost, (0, used, 0, window))
        return (cost, ("node", code, start, stride, start_value, base_entry,
                       tuple(children)))


def child_entries(entry):
    """All 2**stride child entries of a node, in offset order."""
    _, _, _, stride, _, base_entry, children = entry
    window = [base_entry] * (1 << stride)
    for child, child_entry in children:
        window[child] = child_entry
    return window


def region_windows(entry):
    """(level of the pool, node) for every window below a level 1 entry."""
    windows = []
    if entry[0] == "node":
        windows.append((2, entry))
        for child in child_entries(entry):
            if child[0] == "node":
                windows.append((3, child))
    return windows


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

    def fits(self, entry, base):
        used, span = window_masks(entry)
        return not (rotate(used, base) & self.covered) \
            and not (rotate(span, base) & self.used)

    def place(self, entry):
        """Place a window where it covers the fewest free positions."""
        used, span = window_masks(entry)
        best = None
        for base in range(POOL_ENTRIES):
            if not (rotate(used, base) & self.covered) \
                    and not (rotate(span, base) & self.used):
                fresh = bin(rotate(span, base) & ~self.covered).count("1")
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
        return bin(self.used).count("1")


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
        self.layout = layout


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


def fit(prefixes, layout=None, planner=None):
    """Insert prefixes in the given order, keeping those that still fit."""
    planner = planner or Planner()
    result = Fit(layout or Layout())
    for region in range(1 << LEVEL1_BITS):
        result.inner[region] = ()
        result.default[region] = None
        result.plans[region] = planner.plan(1, region_value(region), LEVEL1_BITS,
                                            (), None, None, None)[1]
    for prefix in prefixes:
        if insert(result, prefix, planner):
            result.accepted.append(prefix)
        else:
            result.rejected.append(prefix)
    return result


def insert(result, prefix, planner):
    trial = {}
    for region in regions_covered(prefix):
        region_inner = result.inner[region]
        region_default = result.default[region]
        if prefix[1] > LEVEL1_BITS:
            region_inner = tuple(sorted(region_inner + (prefix,)))
        elif region_default is None or region_default[1] < prefix[1]:
            region_default = prefix
        plan = planner.plan(1, region_value(region), LEVEL1_BITS, region_inner,
                            region_default, None, None)
        if plan is None:
            return False
        trial[region] = (region_inner, region_default, plan[1])
    layout = result.layout
    saved = {region: layout.bases.get(region, []) for region in trial}
    for region in trial:
        layout.remove_region(region)
    done = []
    for region, (_, _, entry) in trial.items():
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
    for region, (region_inner, region_default, entry) in trial.items():
        result.inner[region] = region_inner
        result.default[region] = region_default
        result.plans[region] = entry
    return True


# --------------------------------------------------------------------------
# Table contents
# --------------------------------------------------------------------------

def code_of(codes, cls):
    return 0 if cls is None else codes[cls][0]


def terminal_word(entry, codes, level):
    kind = entry[0]
    if kind == "empty":
        return 0
    if kind == "const":
        if level == 3:
            return node_entry(code_of(codes, entry[1]))
        return leaf_entry(0, 0, 0, code_of(codes, entry[1]), code_of(codes, entry[1]))
    _, start, end, value, hit, miss = entry
    length = end - start
    shift = 32 - end
    tail = (value >> shift) & ((1 << length) - 1)
    return leaf_entry(tail, shift, length, code_of(codes, hit), code_of(codes, miss))


def node_word(entry, codes, base):
    _, code, start, stride, _, _, _ = entry
    return node_entry(code_of(codes, code), base, stride, 32 - start - stride)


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

    for region in regions if regions is not None else range(1 << LEVEL1_BITS):
        bases = {id(node): base for _, node, base in fit_result.layout.bases.get(region, [])}
        entry = fit_result.plans[region]
        for level, node, base in sorted(fit_result.layout.bases.get(region, []),
                                        key=lambda item: -item[0]):
            for offset, child in enumerate(child_entries(node)):
                index = (base + offset) % POOL_ENTRIES
                if child[0] == "node":
                    word = node_word(child, codes, bases[id(child)])
                else:
                    word = terminal_word(child, codes, level)
                if child is EMPTY and image.table(level)[index] == 0:
                    continue
                put(level, index, word)
        if entry[0] == "node":
            word = node_word(entry, codes, bases[id(entry)])
        else:
            word = terminal_word(entry, codes, 1)
        put(1, (bank << LEVEL1_BITS) | region, word)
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
            if level == 3:
                return code
            base = (entry >> 12) & 0xFF
            stride = min((entry >> 20) & 0xF, 8)
            shift = (entry >> 24) & 0x1F
            index = (base + ((address >> shift) & ((1 << stride) - 1))) % POOL_ENTRIES
        elif kind == LEAF:
            mask = (1 << min((entry >> 29) & 0x1F, 24)) - 1
            shift = (entry >> 24) & 0x1F
            if ((address >> shift) & mask) == (entry & 0xFFFFFF & mask):
                return (entry >> 34) & 0xFFF
            return (entry >> 46) & 0xFFF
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
