# ==========================================================================
# pic.py : prefix inclusion codeword assignment
# ==========================================================================
#
# Codewords follow Pao, Li and Zhou, "Efficient packet classification using
# TCAMs", section 2: an inclusion tree over the prefixes or ranges, a code
# space per node that is a power of two at least one more than the sum of its
# children's, children placed from the high end of their parent's block, and
# a node's code value equal to its codeword with the do-not-care bits as zero.
# The lowest value of a block belongs to the node itself, so value 0 of the
# whole space means no match and every valid code is non-zero.

BUCKET_CODES = 64
BUCKETS = 64


def next_power(value):
    power = 1
    while power < value:
        power <<= 1
    return power


def log2(value):
    return value.bit_length() - 1


def prefix_interval(prefix):
    value, length = prefix
    return value, value + (1 << (32 - length)) - 1


# --------------------------------------------------------------------------
# Inclusion tree
# --------------------------------------------------------------------------

class Node:
    __slots__ = ("key", "low", "high", "children", "parent", "space", "base",
                 "load", "own")

    def __init__(self, key, low, high):
        self.key = key
        self.low = low
        self.high = high
        self.children = []
        self.parent = None
        self.space = 1
        self.base = 0
        self.load = 0
        self.own = 0

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


class InclusionError(ValueError):
    """Two ranges overlap without one holding the other."""


def build_tree(items, universe):
    """items: (key, low, high); returns the root, which spans the universe."""
    root = Node(None, universe[0], universe[1])
    ordered = sorted(items, key=lambda item: (item[1], -item[2]))
    stack = [root]
    nodes = {}
    for key, low, high in ordered:
        if key in nodes:
            raise InclusionError("duplicate key %r" % (key,))
        while not (stack[-1].low <= low and high <= stack[-1].high):
            stack.pop()
        parent = stack[-1]
        if parent.children and parent.children[-1].high >= low:
            raise InclusionError("%r overlaps %r" % (key, parent.children[-1].key))
        node = Node(key, low, high)
        node.parent = parent
        parent.children.append(node)
        nodes[key] = node
        stack.append(node)
    return root, nodes


def prefix_tree(prefixes):
    return build_tree([(prefix,) + prefix_interval(prefix) for prefix in prefixes],
                      (0, (1 << 32) - 1))


def range_tree(ranges):
    return build_tree([((low, high), low, high) for low, high in ranges],
                      (0, 0xFFFF))


# --------------------------------------------------------------------------
# Plain assignment
# --------------------------------------------------------------------------

def size_spaces(node):
    total = 0
    for child in node.children:
        total += size_spaces(child)
    node.space = 1 if not node.children else next_power(1 + total)
    return node.space


def child_order(node):
    return sorted(node.children, key=lambda child: (-child.space, child.low))


def place(node, base, space):
    node.base = base
    top = base + space
    for child in child_order(node):
        top -= child.space
        place(child, top, child.space)


def assign(root, width):
    """Assign every node a block inside a space of 2**width codes."""
    need = size_spaces(root)
    if need > (1 << width):
        raise ValueError("code space %d exceeds %d bits" % (need, width))
    root.space = 1 << width
    place(root, 0, root.space)
    return codewords(root, width)


def codewords(root, width):
    """Map every key to (code value, codeword length)."""
    result = {}
    for node in root.walk():
        if node.key is not None:
            result[node.key] = (node.base, width - log2(node.space))
    return result


def minimum_width(root):
    return log2(size_spaces(root))


def assign_prefixes(prefixes, width=12):
    root, _ = prefix_tree(prefixes)
    return assign(root, width)


def assign_ranges(ranges, width=7):
    root, _ = range_tree(ranges)
    return assign(root, width)


def assign_protocols(protocols, width=4):
    root, _ = build_tree([(number, number, number) for number in protocols], (0, 255))
    return assign(root, width)


# --------------------------------------------------------------------------
# Bucket-aware assignment for the destination field
# --------------------------------------------------------------------------
#
# The top six bits of a destination code pick the rule bucket.  A node whose
# subtree and rules fit one bucket gets its plain minimum space.  Otherwise
# the node is given whole buckets, its own rules are stored in each of them,
# and its children are packed into those buckets.  This is the paper's extra
# code space, sized here by rules per bucket as well as by codes.

class Small:
    __slots__ = ("node", "space", "load")

    def __init__(self, node, space, load):
        self.node = node
        self.space = space
        self.load = load


class Big:
    __slots__ = ("node", "buckets", "bigs", "bins")

    def __init__(self, node, buckets, bigs, bins):
        self.node = node
        self.buckets = buckets
        self.bigs = bigs
        self.bins = bins


def subtree_loads(node, rules):
    node.own = rules.get(node.key, 0) if node.key is not None else 0
    node.load = node.own + sum(subtree_loads(child, rules) for child in node.children)
    return node.load


def pack_bins(smalls, count, capacity):
    """Spread smalls over count buckets; bin 0 keeps its lowest code."""
    bins = [[] for _ in range(count)]
    codes = [BUCKET_CODES - 1] + [BUCKET_CODES] * (count - 1)
    loads = [0] * count
    for item in sorted(smalls, key=lambda item: (-item.space, -item.load, item.node.low)):
        choice = None
        for index in range(count):
            if codes[index] >= item.space and loads[index] + item.load <= capacity:
                if choice is None or loads[index] < loads[choice]:
                    choice = index
        if choice is None:
            return None
        bins[choice].append(item)
        codes[choice] -= item.space
        loads[choice] += item.load
    return bins


def first_fit(smalls, capacity):
    bins = [[]]
    codes = [BUCKET_CODES - 1]
    loads = [0]
    for item in sorted(smalls, key=lambda item: (-item.space, -item.load, item.node.low)):
        for index in range(len(codes)):
            if codes[index] >= item.space and loads[index] + item.load <= capacity:
                break
        else:
            bins.append([])
            codes.append(BUCKET_CODES)
            loads.append(0)
            index = len(codes) - 1
            if item.space > BUCKET_CODES or item.load > capacity:
                return None
        bins[index].append(item)
        codes[index] -= item.space
        loads[index] += item.load
    return bins


def plan_bucketed(node, capacity, limit=None, spread=True):
    if node.key is not None and node.space <= BUCKET_CODES and node.load <= capacity:
        return Small(node, node.space, node.load)
    if node.own > capacity:
        return None
    inner = capacity - node.own
    plans = []
    for child in node.children:
        plan = plan_bucketed(child, inner, spread=spread)
        if plan is None:
            return None
        plans.append(plan)
    bigs = sorted((plan for plan in plans if isinstance(plan, Big)),
                  key=lambda plan: (-plan.buckets, plan.node.low))
    smalls = [plan for plan in plans if isinstance(plan, Small)]
    big_buckets = sum(plan.buckets for plan in bigs)
    packed = first_fit(smalls, inner)
    if packed is None:
        return None
    needed = big_buckets + len(packed)
    buckets = limit if limit is not None else next_power(needed)
    if needed > buckets:
        return None
    bins = pack_bins(smalls, buckets - big_buckets, inner) if spread else None
    if bins is None:
        bins = packed + [[] for _ in range(buckets - needed)]
    return Big(node, buckets, bigs, bins)


def place_bucketed(plan, base):
    node = plan.node
    node.base = base
    if isinstance(plan, Small):
        place(node, base, plan.space)
        return
    node.space = plan.buckets * BUCKET_CODES
    top = base + node.space
    for big in plan.bigs:
        top -= big.buckets * BUCKET_CODES
        place_bucketed(big, top)
    for index, members in enumerate(plan.bins):
        bucket_top = base + (index + 1) * BUCKET_CODES
        for item in members:
            bucket_top -= item.space
            place_bucketed(item, bucket_top)


def assign_bucketed(prefixes, rules, wildcard_rules, candidates, width=12, spread=True):
    """Codewords for destination prefixes with at most `candidates` rules a bucket.

    rules maps a prefix to the number of rules whose destination it is;
    wildcard_rules counts rules with a wildcard destination.  Returns None
    when the rules cannot be spread over the buckets.
    """
    root, _ = prefix_tree(prefixes)
    size_spaces(root)
    subtree_loads(root, rules)
    plan = plan_bucketed(root, candidates - wildcard_rules, limit=BUCKETS, spread=spread)
    if plan is None:
        return None
    place_bucketed(plan, 0)
    root.space = 1 << width
    return codewords(root, width)


# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

def covers(codeword, code, width):
    value, length = codeword
    return (code >> (width - length)) == (value >> (width - length))


def longest_match(prefixes, address):
    best = None
    for prefix in prefixes:
        value, length = prefix
        if (address ^ value) >> (32 - length) == 0:
            if best is None or length > best[1]:
                best = prefix
    return best
