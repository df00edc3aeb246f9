# ==========================================================================
# wide.py : 128-bit trie rows of the wide-trie derivative
# ==========================================================================
#
# The low half of a row is the 64-bit entry of pce_lp.  The high half is
# read by the kind of the low half, and only when its enable bit is set, so
# a high half of zeros leaves the entry as it is in pce_lp.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from pce_model import LEAF, MAX_GUARD, NODE, leaf_entry, node_entry  # noqa: E402

MASK64 = (1 << 64) - 1
CODE_MASK = 0xFFF
MAX_TAIL = 24
MAX_SHORT_TAIL = 12

# Mode bits of the high half
ENABLE = 1 << 63
SHORT_TAILS = 1 << 62


# --------------------------------------------------------------------------
# Fields
# --------------------------------------------------------------------------

def low_half(row):
    return row & MASK64


def high_half(row):
    return row >> 64


def row_of(low, high=0):
    return ((high & MASK64) << 64) | (low & MASK64)


def mask(length):
    return (1 << length) - 1


def guard_length(word):
    return min((word >> 34) & 0x1F, MAX_GUARD)


def guard_matches(word, address):
    """The guard run of a node word, or the second guard of its high half."""
    shift = (word >> 29) & 0x1F
    return ((address >> shift) ^ (word >> 39)) & mask(guard_length(word)) == 0


def tail_compare(word, address):
    """(hit, outer) match bits of the tail of a leaf word or of its high half."""
    length = min((word >> 29) & 0x1F, MAX_TAIL)
    outer = min((word >> 58) & 0xF, length)
    shift = (word >> 24) & 0x1F
    difference = ((address >> shift) ^ word) & mask(length)
    return difference == 0, difference & (mask(length) & ~mask(length - outer)) == 0


# --------------------------------------------------------------------------
# High half encoding
# --------------------------------------------------------------------------

def node_high(miss, second_miss=0, second_guard=0, second_shift=0, second_length=0):
    return (ENABLE | ((second_guard & mask(MAX_GUARD)) << 39)
            | ((second_length & 0x1F) << 34) | ((second_shift & 0x1F) << 29)
            | ((second_miss & CODE_MASK) << 12) | (miss & CODE_MASK))


def leaf_high(tail, shift, length, hit, miss, outer=0):
    return ENABLE | (leaf_entry(tail, shift, length, hit, miss, outer) & ((1 << 62) - 1))


def short_high(first_tail, second_tail, shift, length, first_hit, second_hit):
    return (ENABLE | SHORT_TAILS | ((second_hit & CODE_MASK) << 46)
            | ((first_hit & CODE_MASK) << 34) | ((length & 0x1F) << 29) | ((shift & 0x1F) << 24)
            | ((second_tail & 0xFFF) << 12) | (first_tail & 0xFFF))


def short_compare(word, address):
    """Match bits of the two short tails of a high half."""
    length = min((word >> 29) & 0x1F, MAX_SHORT_TAIL)
    shifted = address >> ((word >> 24) & 0x1F)
    return ((shifted ^ word) & mask(length) == 0,
            (shifted ^ (word >> 12)) & mask(length) == 0)


def node_row(code, base=0, stride=0, shift=0, guard=0, guard_shift=0, guard_length=0,
             high=0):
    return row_of(node_entry(code, base, stride, shift, guard, guard_shift, guard_length), high)


def leaf_row(tail, shift, length, hit, miss, outer=0, high=0):
    return row_of(leaf_entry(tail, shift, length, hit, miss, outer), high)


# --------------------------------------------------------------------------
# One level of the walk
# --------------------------------------------------------------------------

def step(row, level, address, code):
    """Return (code, next index or None) after the row read at one level."""
    low = low_half(row)
    high = high_half(row)
    extended = bool(high & ENABLE)
    kind = low >> 62
    if kind == NODE:
        own = low & CODE_MASK
        if level == 3:
            return own, None
        if not guard_matches(low, address):
            return (high & CODE_MASK if extended else own), None
        if extended and not guard_matches(high, address):
            return (high >> 12) & CODE_MASK, None
        base = (low >> 12) & 0xFF
        stride = min((low >> 20) & 0xF, 8)
        shift = (low >> 24) & 0x1F
        return own, (base + ((address >> shift) & mask(stride))) & 0xFF
    if kind == LEAF:
        hit, outer = tail_compare(low, address)
        second = third = False
        if extended:
            second, third = (short_compare if high & SHORT_TAILS else tail_compare)(high, address)
        for matched, value in ((hit, low >> 34), (second, high >> 34), (third, high >> 46),
                               (outer, low >> 46)):
            if matched:
                return value & CODE_MASK, None
        return code, None
    return code, None


def walk(read, address, bank):
    """Code of an address; read(level, index) returns the row."""
    code = 0
    index = (bank << 7) | (address >> 25)
    for level in (1, 2, 3):
        code, index = step(read(level, index), level, address, code)
        if index is None:
            break
    return code
