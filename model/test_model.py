# ==========================================================================
# test_model.py : unit tests of the reference model
# ==========================================================================

import random
import unittest

import pic
import rules as rule_table
import ruleset
import trie
import update as hitless
from pce_model import (ACTIONS, CONTROL, DESTINATION_PORTS, DESTINATION_TRIE, MASK32, PROTOCOLS,
                       RULES, SOURCE_PORTS, SOURCE_TRIE, Cycle, ResetShadowWrite, Slice,
                       config_packet, control_word, field_matches, leaf_code, leaf_entry,
                       lookup_key, node_entry, port_entry, protocol_entry, run, split_key)
from rules import WILDCARD, encode


def random_prefixes(rng, count, lengths=(8, 12, 16, 16, 20, 24, 24, 28, 32, 32, 32)):
    chosen = set()
    while len(chosen) < count:
        length = rng.choice(lengths)
        chosen.add(ruleset.prefix(rng.getrandbits(32), length))
    return sorted(chosen)


def nested_prefixes(rng, count):
    """Prefixes grown inside each other, so that the tree is deep."""
    chosen = [ruleset.prefix(rng.getrandbits(32), 8)]
    while len(chosen) < count:
        outer = rng.choice(chosen)
        if outer[1] >= 32:
            continue
        length = rng.randint(outer[1] + 1, min(32, outer[1] + 8))
        chosen.append(ruleset.prefix(ruleset.random_address(rng, outer), length))
        chosen = sorted(set(chosen))
    return chosen


def lpm_code(prefixes, codes, address):
    best = pic.longest_match(prefixes, address)
    return 0 if best is None else codes[best][0]


def loaded_slice(writes):
    model = Slice()
    model.reset()
    for table, index, data in writes:
        model.execute(config_packet(table, index, 1, data))
    return model


# --------------------------------------------------------------------------
# Codewords
# --------------------------------------------------------------------------

class CodewordTests(unittest.TestCase):

    def check_inclusion(self, keys, codes, width, contains):
        for outer in keys:
            self.assertNotEqual(codes[outer][0], 0)
            for inner in keys:
                covered = pic.covers(codes[outer], codes[inner][0], width) \
                    and codes[inner][1] >= codes[outer][1]
                self.assertEqual(covered, contains(outer, inner), (outer, inner))
                if outer != inner:
                    self.assertNotEqual(codes[outer], codes[inner])

    def test_prefix_inclusion(self):
        rng = random.Random(1)
        for _ in range(4):
            prefixes = nested_prefixes(rng, 60) + random_prefixes(rng, 40)
            prefixes = sorted(set(prefixes))
            codes = pic.assign_prefixes(prefixes)
            self.check_inclusion(prefixes, codes, 12, ruleset.inside)

    def test_range_and_protocol_codes(self):
        ranges = ruleset.PORT_RANGES
        codes = pic.assign_ranges(ranges)
        self.check_inclusion(ranges, codes, 7,
                             lambda outer, inner: outer[0] <= inner[0] and inner[1] <= outer[1])
        protocols = pic.assign_protocols(ruleset.PROTOCOL_NUMBERS)
        self.assertEqual(sorted(length for _, length in protocols.values()), [4] * 8)
        self.assertEqual(len(set(protocols.values())), 8)

    def test_widths_of_review_sets(self):
        singles = [(port, port) for port in range(1, 23)]
        ranges = [ruleset.WELL_KNOWN, ruleset.REGISTERED] + singles
        self.assertEqual(pic.minimum_width(pic.range_tree(ranges)[0]), 6)
        network = ruleset.prefix(ruleset.address(10, 1, 0, 0), 16)
        hosts = [(network[0] | offset, 32) for offset in range(0, 65536, 128)]
        self.assertEqual(len(hosts), 512)
        self.assertEqual(pic.minimum_width(pic.prefix_tree([network] + hosts)[0]), 11)
        protocols = pic.build_tree([(number, number, number)
                                    for number in ruleset.PROTOCOL_NUMBERS], (0, 255))[0]
        self.assertEqual(pic.minimum_width(protocols), 4)

    def test_children_take_the_high_end(self):
        parent = ruleset.prefix(ruleset.address(10, 0, 0, 0), 8)
        first = ruleset.prefix(ruleset.address(10, 1, 0, 0), 16)
        second = ruleset.prefix(ruleset.address(10, 2, 0, 0), 16)
        codes = pic.assign_prefixes([parent, first, second])
        self.assertEqual(codes[parent], (4092, 10))
        self.assertEqual(sorted([codes[first][0], codes[second][0]]), [4094, 4095])

    def test_overlapping_ranges_rejected(self):
        with self.assertRaises(pic.InclusionError):
            pic.assign_ranges([(0, 100), (50, 150)])

    def test_bucketed_assignment(self):
        rng = random.Random(2)
        prefixes = sorted(set(ruleset.prefix_set(random.Random(9), 300)))
        loads = {prefix: rng.randint(1, 3) for prefix in prefixes}
        codes = pic.assign_bucketed(prefixes, loads, 1, 24)
        self.assertIsNotNone(codes)
        self.check_inclusion(prefixes, codes, 12, ruleset.inside)
        per_bucket = [1] * 64
        for prefix, (value, length) in codes.items():
            for bucket in rule_table.buckets_of((value, length)):
                per_bucket[bucket] += loads[prefix]
        self.assertLessEqual(max(per_bucket), 24)


# --------------------------------------------------------------------------
# Tries
# --------------------------------------------------------------------------

class TrieTests(unittest.TestCase):

    def check_walk(self, prefixes, rng, samples=3000):
        fit_result = ruleset.fit_prefixes(prefixes)
        accepted = fit_result.accepted
        codes = pic.assign_prefixes(accepted)
        image, _ = trie.pack(fit_result, codes, 0)
        addresses = [address for prefix in prefixes for address in trie.boundary_addresses(prefix)]
        addresses += [rng.getrandbits(32) for _ in range(samples)]
        for address in addresses:
            self.assertEqual(trie.walk(image, address, 0), lpm_code(accepted, codes, address),
                             hex(address))
        return fit_result

    def test_walk_matches_longest_prefix(self):
        rng = random.Random(3)
        for _ in range(3):
            fit_result = self.check_walk(random_prefixes(rng, 300), rng)
            self.assertGreater(len(fit_result.accepted), 100)

    def test_walk_on_nested_sets(self):
        rng = random.Random(4)
        for _ in range(3):
            self.check_walk(nested_prefixes(rng, 120), rng)

    def test_walk_on_access_list_set(self):
        rng = random.Random(5)
        self.check_walk(ruleset.prefix_set(random.Random(6), total=300), rng)

    def test_review_sets_at_every_boundary(self):
        prefixes = ruleset.prefix_set(random.Random(101))
        fit_result = ruleset.fit_prefixes(prefixes, first=ruleset.DR1_PREFIXES)
        self.assertTrue(set(ruleset.DR1_PREFIXES) <= set(fit_result.accepted))
        self.assertGreater(len(fit_result.accepted), 300)
        codes = pic.assign_prefixes(fit_result.accepted)
        image, _ = trie.pack(fit_result, codes, 0)
        for prefix in prefixes:
            for address in trie.boundary_addresses(prefix):
                self.assertEqual(trie.walk(image, address, 0),
                                 lpm_code(fit_result.accepted, codes, address), hex(address))

    def test_host_inside_subnet_takes_one_leaf(self):
        for prefixes in ([ruleset.DR1_SUBNET, ruleset.DR1_HOST], list(ruleset.DR1_PREFIXES)):
            fit_result = ruleset.fit_prefixes(prefixes)
            self.assertEqual(sorted(fit_result.accepted), sorted(prefixes))
            codes = pic.assign_prefixes(fit_result.accepted)
            image, _ = trie.pack(fit_result, codes, 0)
            for address in (0xC0A8010A, 0xC0A8010B, 0xC0A80109, 0xC0A80100, 0xC0A801FF,
                            0xC0A800FF, 0xC0A8000A, 0xC0A80200, 0xC0A9010A, 0xC1A8010A,
                            0xC0A7FFFF, 0xC0A8FFFF):
                self.assertEqual(trie.walk(image, address, 0),
                                 lpm_code(fit_result.accepted, codes, address), hex(address))
            trace = []
            trie.walk(image, 0xC0A8010A, 0, trace)
            table = image.table(trace[-1])
            leaves = [word for word in table if word and word >> 62 == 2
                      and (word >> 34) & 0xFFF == codes[ruleset.DR1_HOST][0]]
            self.assertEqual(len(leaves), 1)
            self.assertEqual((leaves[0] >> 46) & 0xFFF, codes[ruleset.DR1_SUBNET][0])
        self.assertEqual(fit_result.layout.pools[2].count() + fit_result.layout.pools[3].count(),
                         sum(1 for level in (2, 3) for word in image.table(level) if word))

    def test_pools_are_respected(self):
        fit_result = ruleset.fit_prefixes(ruleset.prefix_set(random.Random(7), total=400))
        for level in (2, 3):
            placed = fit_result.layout.bases.values()
            used = 0
            for windows in placed:
                for window_level, node, _ in windows:
                    if window_level == level:
                        used += sum(1 for child in trie.child_entries(node)
                                    if child is not trie.EMPTY)
            self.assertEqual(used, fit_result.layout.pools[level].count())
            self.assertLessEqual(used, 256)

    def test_model_walk_equals_builder_walk(self):
        rng = random.Random(8)
        prefixes = random_prefixes(rng, 200)
        fit_result = ruleset.fit_prefixes(prefixes)
        codes = pic.assign_prefixes(fit_result.accepted)
        image, writes = trie.pack(fit_result, codes, 1)
        model = loaded_slice([(DESTINATION_TRIE + level - 1, index, word)
                              for level, index, word in writes])
        for _ in range(2000):
            address = rng.getrandbits(32)
            self.assertEqual(model.walk(address, DESTINATION_TRIE, 1),
                             trie.walk(image, address, 1))

    def test_guard_failure_ends_the_walk(self):
        model = Slice()
        model.reset()
        subnet = ruleset.address(10, 1, 1, 0)
        model.write(1, subnet >> 25, node_entry(0x100, 40, 2, 6, guard=(subnet >> 8) & 0x1FFFF,
                                                guard_shift=8, guard_length=17))
        for offset in range(4):
            model.write(2, 40 + offset, node_entry(0x200 + offset, 80 + offset, 0, 0,
                                                   guard=offset, guard_shift=0, guard_length=2))
            model.write(3, 80 + offset, leaf_entry(0, 0, 0, 0x300 + offset, 0x300 + offset))
        image = trie.Image()
        for level in (1, 2, 3):
            image.table(level)[:] = [0 if word is None else word for word in model.tries[level]]
        outcomes = [(subnet | 0x00, 0x300), (subnet | 0x41, 0x301), (subnet | 0x43, 0x201),
                    (subnet | 0xFF, 0x303), (subnet | 0xFD, 0x203),
                    (ruleset.address(10, 1, 2, 1), 0x100), (ruleset.address(10, 0, 1, 0), 0x100),
                    (ruleset.address(11, 1, 1, 0), 0x100)]
        for address, expected in outcomes:
            self.assertEqual(model.walk(address, 1, 0), expected, hex(address))
            self.assertEqual(trie.walk(image, address, 0), expected, hex(address))

    def test_guard_length_and_shift_limits(self):
        model = Slice()
        model.reset()
        model.write(2, 0, leaf_entry(0, 0, 0, 0x0F0, 0x0F0))
        for length, shift, guard, address, expected in (
                (31, 0, 0x7FFFFF, 0x057FFFFF, 0x0F0), (24, 0, 0x7FFFFF, 0x04FFFFFF, 0x0F0),
                (23, 1, 0x7FFFFF, 0x04FFFFFF, 0x0F0), (23, 1, 0x7FFFFF, 0x04FFFFFE, 0x0F0),
                (23, 1, 0x7FFFFF, 0x04FFFFFD, 0x123), (23, 20, 0x000FFF, 0xFFF00000, 0x0F0),
                (23, 20, 0x001FFF, 0xFFF00000, 0x123), (5, 30, 0x3, 0xC0000000, 0x0F0),
                (5, 30, 0x7, 0xC0000000, 0x123), (0, 0, 0x7FFFFF, 0x12345678, 0x0F0)):
            model.write(1, address >> 25, node_entry(0x123, 0, 0, 0, guard, shift, length))
            self.assertEqual(model.walk(address, 1, 0), expected, (length, shift, hex(address)))
            image = trie.Image()
            for level in (1, 2, 3):
                image.table(level)[:] = [0 if word is None else word
                                         for word in model.tries[level]]
            self.assertEqual(trie.walk(image, address, 0), expected)

    def test_random_entries_walk_alike(self):
        rng = random.Random(13)
        model = Slice()
        model.reset()
        image = trie.Image()
        for level in (1, 2, 3):
            for index in range(256):
                draw = rng.random()
                if draw < 0.1:
                    word = rng.getrandbits(64)
                elif draw < 0.6:
                    length = 0 if rng.random() < 0.5 else rng.randrange(32)
                    word = node_entry(rng.getrandbits(12), rng.getrandbits(8), rng.randrange(16),
                                      rng.randrange(32), rng.getrandbits(23), rng.randrange(32),
                                      length)
                else:
                    word = leaf_entry(rng.getrandbits(24), rng.randrange(32), rng.randrange(32),
                                      rng.getrandbits(12), rng.getrandbits(12), rng.getrandbits(4))
                model.write(level, index, word)
                image.table(level)[index] = word
        for _ in range(20000):
            address = rng.getrandbits(32)
            bank = rng.randrange(2)
            self.assertEqual(model.walk(address, 1, bank), trie.walk(image, address, bank))

    def test_builder_writes_guards_the_model_follows(self):
        rng = random.Random(14)
        prefixes = ruleset.clustered_subnets(random.Random(2), subnets=4, hosts=12) \
            + ruleset.subnet_hosts(random.Random(3), (ruleset.address(172, 16, 9, 0), 24), 16) \
            + random_prefixes(rng, 120)
        fit_result = ruleset.fit_prefixes(sorted(set(prefixes)))
        codes = pic.assign_prefixes(fit_result.accepted)
        image, writes = trie.pack(fit_result, codes, 1)
        guarded = [word for level, _, word in writes
                   if word >> 62 == 1 and (word >> 34) & 0x1F]
        self.assertGreater(len(guarded), 3)
        model = loaded_slice([(DESTINATION_TRIE + level - 1, index, word)
                              for level, index, word in writes])
        addresses = [address for prefix in prefixes for address in trie.boundary_addresses(prefix)]
        addresses += [rng.getrandbits(32) for _ in range(3000)]
        for address in addresses:
            self.assertEqual(model.walk(address, DESTINATION_TRIE, 1),
                             lpm_code(fit_result.accepted, codes, address), hex(address))
            self.assertEqual(trie.walk(image, address, 1),
                             lpm_code(fit_result.accepted, codes, address), hex(address))

    def test_leaf_example_of_the_specification(self):
        host, subnet, network = 0x0A1, 0x0A0, 0x080
        address = 0xC0A8010A
        model = Slice()
        model.reset()
        model.write(1, address >> 25, node_entry(0x001, 10, 8, 17))
        level2 = (10 + ((address >> 17) & 0xFF)) % 256
        model.write(2, level2, node_entry(network, 200, 8, 9))
        level3 = (200 + ((address >> 9) & 0xFF)) % 256
        model.write(3, level3, leaf_entry(0b1_0000_1010, 0, 9, host, subnet, 1))
        image = trie.Image()
        for level, table in ((1, 1), (2, 2), (3, 3)):
            image.table(level)[:] = [0 if word is None else word for word in model.tries[table]]
        outcomes = ((0xC0A8010A, host), (0xC0A8010B, subnet), (0xC0A80100, subnet),
                    (0xC0A801FF, subnet), (0xC0A8000A, network), (0xC0A800FF, network),
                    (0xC0A80000, network))
        for probe, expected in outcomes:
            self.assertEqual(model.walk(probe, 1, 0), expected, hex(probe))
            self.assertEqual(trie.walk(image, probe, 0), expected, hex(probe))
        model.write(1, address >> 25, leaf_entry(0b1_0000_1010, 0, 9, host, subnet, 1))
        self.assertEqual(model.walk(0xC0A8000A, 1, 0), 0)
        self.assertEqual(model.walk(0xC0A8010B, 1, 0), subnet)

    def test_outer_zero_keeps_two_outcomes(self):
        rng = random.Random(11)
        for _ in range(20000):
            tail = rng.getrandbits(24)
            shift = rng.randrange(32)
            length = rng.randrange(32)
            entry = leaf_entry(tail, shift, length, 0x123, 0x456, 0)
            address = rng.getrandbits(32)
            if rng.random() < 0.5:
                mask = (1 << min(length, 24)) - 1
                address = (address & ~(mask << shift) | ((tail & mask) << shift)) \
                    & 0xFFFFFFFF
                address ^= rng.choice([0, 1 << rng.randrange(32)])
            mask = (1 << min(length, 24)) - 1
            old = 0x123 if ((address >> shift) & mask) == (tail & mask) else 0x456
            self.assertEqual(leaf_code(entry, address, 0x789), old)

    def test_outer_bits_select_the_miss_code(self):
        rng = random.Random(12)
        for _ in range(20000):
            tail = rng.getrandbits(24)
            shift = rng.randrange(9)
            length = rng.randrange(1, 25)
            outer = rng.randrange(16)
            entry = leaf_entry(tail, shift, length, 0x123, 0x456, outer)
            address = rng.getrandbits(32)
            if rng.random() < 0.7:
                address = (address & ~(((1 << length) - 1) << shift)) \
                    | ((tail & ((1 << length) - 1)) << shift)
                if rng.random() < 0.8:
                    address ^= 1 << (shift + rng.randrange(length))
            bits = [((address >> (shift + index)) ^ (tail >> index)) & 1
                    for index in range(length)]
            upper = bits[length - min(outer, length):]
            expected = 0x123 if not any(bits) else 0x456 if not any(upper) else 0x789
            self.assertEqual(leaf_code(entry, address, 0x789), expected)

    def test_entry_fields_beyond_their_range(self):
        model = Slice()
        model.reset()
        model.write(1, 5, node_entry(0x123, 250, 15, 0))
        for index in range(256):
            model.write(2, index, node_entry(index, 0, 0, 0))
            model.write(3, index, leaf_entry(0xFFFFFF, 0, 31, 0xAAA, 0x555))
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x555)
        self.assertEqual(model.walk((5 << 25) | 0xFFFFFF, 1, 0), 0xAAA)
        self.assertEqual(model.walk((5 << 25) | 0x1FFFFFF, 1, 0), 0xAAA)
        model.write(3, 0, leaf_entry(0x0C, 0, 4, 0xAAA, 0x555, 15))
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x005)
        self.assertEqual(model.walk((5 << 25) | 0x0C, 1, 0), 0xAAA)
        model.write(3, 0, leaf_entry(0x0C, 0, 31, 0xAAA, 0x555, 2))
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x555)
        self.assertEqual(model.walk((5 << 25) | 0xC0000B, 1, 0), 0x005)
        model.write(3, 0, node_entry(0x321))
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x321)
        model.write(2, 5, leaf_entry(0, 8, 0, 0x0F0, 0x00F))
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x0F0)
        model.write(2, 5, (3 << 62) | 0x777)
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x123)
        model.write(2, 5, 0x777)
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0x123)
        model.write(1, 5, (3 << 62) | 0x777)
        self.assertEqual(model.walk((5 << 25) | 0x0B, 1, 0), 0)


# --------------------------------------------------------------------------
# Clustered hosts and nested subnets
# --------------------------------------------------------------------------

class ClusteredSetTests(unittest.TestCase):

    def load(self, prefixes, probes=()):
        """Fit, pack and load a set; every probe and every address of a /24
        or longer must walk to its longest match in the model and the builder."""
        fit_result = ruleset.fit_prefixes(prefixes)
        codes = pic.assign_prefixes(fit_result.accepted)
        image, writes = trie.pack(fit_result, codes, 0)
        model = loaded_slice([(SOURCE_TRIE + level - 1, index, word)
                              for level, index, word in writes])
        addresses = set(probes)
        for prefix in prefixes:
            addresses.update(trie.boundary_addresses(prefix))
            if prefix[1] >= 24:
                addresses.update(range(prefix[0], prefix[0] + (1 << (32 - prefix[1]))))
        for address in sorted(addresses):
            expected = lpm_code(fit_result.accepted, codes, address)
            self.assertEqual(model.walk(address, SOURCE_TRIE, 0), expected, hex(address))
            self.assertEqual(trie.walk(image, address, 0), expected, hex(address))
        return fit_result, codes, model

    def test_subnet_with_two_hosts(self):
        fit_result, codes, model = self.load(list(ruleset.EXACT_SET), ruleset.EXACT_PROBES)
        self.assertEqual(sorted(fit_result.accepted), sorted(ruleset.EXACT_SET))
        subnet, first, second = (codes[prefix][0] for prefix in ruleset.EXACT_SET)
        expected = (first, second, subnet, subnet, subnet, 0, 0, 0)
        for address, code in zip(ruleset.EXACT_PROBES, expected):
            self.assertEqual(model.walk(address, SOURCE_TRIE, 0), code, hex(address))

    def test_nested_chain(self):
        fit_result, _, _ = self.load(list(ruleset.NESTED_CHAIN))
        self.assertTrue(set(ruleset.NESTED_CHAIN[:5]) <= set(fit_result.accepted))

    def test_subnet_with_many_hosts(self):
        for count in (8, 32, 128):
            prefixes = ruleset.subnet_hosts(random.Random(count), ruleset.EXACT_SUBNET, count)
            fit_result, _, _ = self.load(prefixes)
            self.assertEqual(len(fit_result.accepted), count + 1, count)

    def test_clustered_subnets(self):
        prefixes = ruleset.clustered_subnets(random.Random(1))
        fit_result, _, _ = self.load(prefixes)
        accepted = set(fit_result.accepted)
        self.assertTrue(all(prefix in accepted for prefix in prefixes if prefix[1] == 24))
        self.assertGreaterEqual(len(accepted), 85)


# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

class MarkerTests(unittest.TestCase):

    def test_marker_compare_is_a_prefix_compare(self):
        for width in (4, 7):
            for length in range(width + 1):
                for value in range(0, 1 << width, 1 << (width - length)):
                    field = rule_table.marker_field((value, length), width)
                    for code in range(1 << width):
                        expected = (code >> (width - length)) == (value >> (width - length))
                        self.assertEqual(field_matches(field, width, code), expected)

    def test_examples_of_the_specification(self):
        self.assertTrue(all(field_matches(0b10000000, 7, code) for code in range(128)))
        for code in range(128):
            self.assertEqual(field_matches(0b01100000, 7, code), code >> 5 == 0b01)
            self.assertFalse(field_matches(0, 7, code))

    def test_widest_codewords_fill_the_fields(self):
        word = encode((0xFFF, 12), (0xFFF, 12), (0x7F, 7), (0x7F, 7), (0xF, 4), 127, 255, 1, 1)
        self.assertEqual(word, (1 << 64) - 1)
        self.assertEqual(encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 0, 0),
                         (1 << 12) | (1 << 25) | (1 << 33) | (1 << 41) | (1 << 46))


class PriorityTests(unittest.TestCase):

    def setUp(self):
        self.model = Slice()
        self.model.reset()
        for index in range(128):
            self.model.write(SOURCE_TRIE, index, 0)
            self.model.write(DESTINATION_TRIE, index, leaf_entry(0, 0, 0, 5 << 6, 5 << 6))
        for table in (SOURCE_PORTS, DESTINATION_PORTS):
            for index in range(24):
                self.model.write(table, index, port_entry(0, 0, 0, 0, valid=0))
        for index in range(8):
            self.model.write(PROTOCOLS, index, protocol_entry(0, 0, 0, valid=0))
        for index in range(256):
            self.model.write(ACTIONS, index, index | (0x1FFF << 51))

    def bucket(self, words):
        for candidate in range(24):
            self.model.write(RULES, (5 << 5) | candidate, words.get(candidate, 0))

    def result(self, fragment=0):
        return self.model.lookup(lookup_key(1, 2, 3, 4, 5, fragment))

    def test_tie_goes_to_lower_candidate(self):
        for low, high in ((0, 23), (11, 12), (3, 4), (7, 16)):
            rule = encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 60, 9)
            self.bucket({low: rule, high: rule, 20: encode(WILDCARD, WILDCARD, WILDCARD,
                                                          WILDCARD, WILDCARD, 59, 8)})
            self.assertEqual((self.result() >> 51) & 0x7FF, (5 << 5) | low)

    def test_empty_bucket_misses_with_default_action(self):
        self.bucket({})
        self.assertEqual(self.result(), 0)
        self.assertEqual(self.result(1), 1 << 62)

    def test_update_and_replace_masks(self):
        rules = {2: encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 90, 2, 1, 0),
                 4: encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 80, 4, 0, 1),
                 6: encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 99, 6, 1, 1),
                 8: encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 10, 8)}
        self.bucket(rules)
        for masks, winner in (((0, 0), 8), ((1, 0), 2), ((0, 1), 4), ((1, 1), 6)):
            self.model.write(CONTROL, 0, control_word(0, *masks))
            self.assertEqual((self.result() >> 51) & 0x1F, winner, masks)

    def test_action_bits_above_fifty_stay_in_the_table(self):
        self.bucket({1: encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 1, 77)})
        self.assertEqual(self.result() & ((1 << 51) - 1), 77)
        self.assertEqual(self.result() >> 62, 0b10)

    def test_fragment_rule_option(self):
        specific = encode(WILDCARD, WILDCARD, (0, 1), WILDCARD, WILDCARD, 50, 3)
        general = encode(WILDCARD, WILDCARD, WILDCARD, WILDCARD, WILDCARD, 40, 4)
        self.bucket({0: specific, 1: general})
        self.model.write(CONTROL, 0, 0xF)
        self.assertEqual(self.model.read(CONTROL, 0), 0x7)
        self.model.write(CONTROL, 0, 0xE)
        self.assertEqual(self.result(1) & 0xFF, 3)
        revised = Slice(fragment_rule=True)
        revised.__dict__.update({key: value for key, value in self.model.__dict__.items()
                                 if key != "fragment_rule"})
        revised.write(CONTROL, 0, 0xE)
        self.assertEqual(revised.read(CONTROL, 0), 0xE)
        self.assertEqual(revised.lookup(lookup_key(1, 2, 3, 4, 5, 1)) & 0xFF, 4)
        self.assertEqual(revised.lookup(lookup_key(1, 2, 3, 4, 5, 0)) & 0xFF, 3)
        revised.write(CONTROL, 0, 0x6)
        self.assertEqual(revised.lookup(lookup_key(1, 2, 3, 4, 5, 1)) & 0xFF, 3)
        revised.reset()
        self.assertEqual(revised.read(CONTROL, 0), 0)


# --------------------------------------------------------------------------
# Configuration packets and staging
# --------------------------------------------------------------------------

class ConfigTests(unittest.TestCase):

    def test_flop_tables_keep_their_bits(self):
        model = Slice()
        model.reset()
        for table, expected in ((CONTROL, 0x7), (SOURCE_PORTS, (1 << 47) - 1),
                                (PROTOCOLS, (1 << 17) - 1)):
            model.execute(config_packet(table, 0, 1, (1 << 64) - 1))
            for half in (0, 1):
                self.assertEqual(model.execute(config_packet(table, 0, 0, half=half)),
                                 ("read", (31 << 51) | ((expected >> (32 * half)) & MASK32)))

    def test_read_result_layout(self):
        model = Slice()
        model.reset()
        word = 0x8765_4321_F0E1_D2C3
        model.write(ACTIONS, 9, word)
        low = model.execute(config_packet(ACTIONS, 9, 0, (1 << 64) - 1))[1]
        high = model.execute(config_packet(ACTIONS, 9, 0, half=1))[1]
        self.assertEqual(low, (31 << 51) | 0xF0E1_D2C3)
        self.assertEqual(high, (31 << 51) | 0x8765_4321)
        for data in (low, high):
            self.assertEqual(data >> 63, 0)
            self.assertEqual((data >> 51) & 0x1F, 31)
            self.assertEqual((data >> 32) & ((1 << 19) - 1), 0)
            self.assertEqual((data >> 56) & 0xFF, 0)

    def test_half_bit_of_a_write_is_ignored(self):
        model = Slice()
        model.reset()
        self.assertIsNone(model.execute(config_packet(ACTIONS, 3, 1, 0x1234_5678_9ABC_DEF0,
                                                      half=1)))
        self.assertEqual(model.read(ACTIONS, 3), 0x1234_5678_9ABC_DEF0)
        model.execute(config_packet(CONTROL, 0, 1, 0x5, half=1))
        self.assertEqual(model.control, 0x5)

    def test_malformed_and_beyond(self):
        model = Slice()
        model.reset()
        model.write(ACTIONS, 0, 11)
        for bit in range(82, 127):
            reserved = 1 << (bit - 82)
            self.assertEqual(Slice.decode(config_packet(ACTIONS, 0, 1, 12, reserved)),
                             ("malformed",), bit)
            self.assertIsNone(model.execute(config_packet(ACTIONS, 0, 1, 12, reserved)))
            self.assertIsNone(model.execute(config_packet(ACTIONS, 0, 0, 0, reserved, half=1)))
        self.assertEqual(model.read(ACTIONS, 0), 11)
        for table, index in ((12, 0), (15, 4095), (CONTROL, 1), (SOURCE_PORTS, 24),
                             (PROTOCOLS, 8), (RULES, 24), (RULES, 2048), (ACTIONS, 256)):
            self.assertIsNone(model.execute(config_packet(table, index, 1, 5)))
            for half in (0, 1):
                self.assertEqual(model.execute(config_packet(table, index, 0, half=half)),
                                 ("read", 31 << 51))
        self.assertEqual(model.read(CONTROL, 0), 0)

    def test_staging_rules(self):
        model = Slice()
        model.reset()
        for candidate in range(24):
            model.write(RULES, (37 << 5) | candidate, 100 + candidate)
        for candidate in range(24):
            model.write(RULES, (12 << 5) | candidate, 200 + candidate)
        model.write(RULES, (12 << 5) | 0, 1)
        model.write(RULES, (37 << 5) | 1, 1)
        self.assertEqual(model.read(RULES, (12 << 5) | 0), 200)
        model.write(RULES, (37 << 5) | 9, 1)
        self.assertEqual(model.read(RULES, (37 << 5) | 9), 109)
        for candidate in (8, 9, 10, 11):
            model.write(RULES, (12 << 5) | candidate, 300 + candidate)
        self.assertEqual(model.read(RULES, (37 << 5) | 9), 109)
        self.assertEqual([model.read(RULES, (12 << 5) | c) for c in (8, 9, 10, 11)],
                         [308, 309, 310, 311])
        for candidate, value in ((3, 1), (1, 2), (1, 3), (0, 4)):
            model.write(RULES, (37 << 5) | candidate, value)
        model.execute(config_packet(RULES, (37 << 5) | 2, 1, 9, 1))
        self.assertIsNone(model.execute(config_packet(RULES, (37 << 5) | 25, 1, 9)))
        self.assertEqual(model.read(RULES, (37 << 5) | 0), 100)
        model.write(RULES, (37 << 5) | 2, 5)
        self.assertEqual([model.read(RULES, (37 << 5) | c) for c in range(4)], [4, 3, 5, 1])
        model.write(RULES, (37 << 5) | 4, 6)
        model.write(RULES, (37 << 5) | 0, 7)
        model.reset()
        for candidate in (1, 2, 3):
            model.write(RULES, (37 << 5) | candidate, 8)
        self.assertEqual(model.read(RULES, (37 << 5) | 1), 3)


# --------------------------------------------------------------------------
# Timing at the ports
# --------------------------------------------------------------------------

class TimingTests(unittest.TestCase):

    def cycles(self, pattern):
        """pattern: string of r (reset), k (key), c (control read), . (idle)."""
        made = []
        for mark in pattern:
            if mark == "r":
                made.append(Cycle(0, 0, 0))
            elif mark == "R":
                made.append(Cycle(0, 1, config_packet(CONTROL, 0, 0)))
            elif mark == "c":
                made.append(Cycle(1, 1, config_packet(CONTROL, 0, 0)))
            elif mark == "w":
                made.append(Cycle(1, 1, config_packet(CONTROL, 0, 1, 1)))
            else:
                made.append(Cycle(1, 0, 0))
        return made

    def test_latency_and_acceptance(self):
        expected, _ = run(self.cycles("rrrr" + "c" * 6 + "." * 20))
        sources = [out.source for out in expected if out.valid]
        self.assertEqual(sources, [7, 8, 9])
        self.assertEqual([index for index, out in enumerate(expected) if out.valid],
                         [21, 22, 23])
        self.assertEqual([out.check for out in expected[:4]], [0, 0, 0, 1])

    def test_reset_drops_packets_in_flight(self):
        pattern = "rrrr..." + "c" * 30 + "R" * 2 + "c" * 10 + "." * 20
        expected, _ = run(self.cycles(pattern))
        reset_edge = pattern.index("R")
        sources = [out.source for out in expected if out.valid]
        self.assertIn(reset_edge - 12, sources)
        self.assertNotIn(reset_edge - 11, sources)
        self.assertNotIn(reset_edge + 2 + 2, sources)
        self.assertIn(reset_edge + 2 + 3, sources)
        valid_edges = [index for index, out in enumerate(expected) if out.valid]
        self.assertFalse([edge for edge in valid_edges
                          if reset_edge + 3 <= edge <= reset_edge + 2 + 16])
        self.assertIn(reset_edge + 2, valid_edges)

    def test_write_before_reset_is_refused(self):
        with self.assertRaises(ResetShadowWrite):
            run(self.cycles("rrrr..." + "w" + "." * 10 + "r" + "." * 20))
        run(self.cycles("rrrr..." + "w" + "." * 11 + "r" + "." * 20))


# --------------------------------------------------------------------------
# Whole rule sets
# --------------------------------------------------------------------------

def small_setup(seed, sources=40, destinations=40, count=160, spare=0, ties=0.2):
    rng = random.Random(seed)
    source_fit = ruleset.fit_prefixes(ruleset.prefix_set(random.Random(seed + 1), sources))
    destination_fit = ruleset.fit_prefixes(ruleset.prefix_set(random.Random(seed + 2),
                                                              destinations))
    dealt, catch_all = ruleset.access_rules(rng, source_fit.accepted,
                                            destination_fit.accepted, count)
    made = ruleset.make_rules(catch_all + dealt, rng)
    kept, codes = ruleset.fit_rules(made, destination_fit.accepted, 24 - spare)
    order = [rule for rule in kept if rule.destination is not None] \
        + [rule for rule in kept if rule.destination is None]
    return rng, ruleset.assemble(rng, source_fit, destination_fit, order, codes,
                                 spare=spare, ties=ties)


def key_inside(rng, rule):
    return lookup_key(ruleset.random_address(rng, rule.source or (0, 0)),
                      ruleset.random_address(rng, rule.destination or (0, 0)),
                      rng.randint(*(rule.source_port or (0, 65535))),
                      rng.randint(*(rule.destination_port or (0, 65535))),
                      rule.protocol if rule.protocol is not None else rng.randrange(256))


class ClassifierTests(unittest.TestCase):

    def test_model_equals_first_match(self):
        rng, setup = small_setup(20)
        model = loaded_slice(setup.writes())
        owners = {}
        for bucket in range(64):
            for candidate in range(24):
                if setup.table.owner[bucket][candidate] is not None:
                    owners[(bucket, candidate)] = setup.table.owner[bucket][candidate]
        for count in range(3000):
            if count % 5:
                key = key_inside(rng, rng.choice(setup.rules))
            else:
                key = lookup_key(rng.getrandbits(32), rng.getrandbits(32),
                                 rng.randrange(65536), rng.randrange(65536), 6)
            hit, bucket, candidate, _ = model.classify(key)
            got = owners[(bucket, candidate)] if hit else None
            self.assertIs(got, rule_table.first_match(setup.rules, split_key(key)))

    def test_hitless_update_keeps_old_or_new(self):
        rng, setup = small_setup(30, sources=60, destinations=80, count=500, spare=10, ties=0)
        planner = trie.Planner()
        change = hitless.plan(setup, rng, planner)
        self.assertIsNotNone(change)
        hitless.build(change, setup, rng, action=250)
        model = loaded_slice(setup.writes())
        words = {}
        for bucket in range(64):
            for candidate in range(24):
                owner = setup.table.owner[bucket][candidate]
                if owner is not None:
                    words[setup.table.words[bucket][candidate] & ((1 << 62) - 1)] = owner
        for candidate, _, word in change.copies:
            words[word & ((1 << 62) - 1)] = setup.table.owner[change.bucket][candidate]
        words[change.added_word & ((1 << 62) - 1)] = change.added_rule
        probes = [rule for _, rule in change.changed] + [change.added_rule]
        rule_list = change.old_rules
        for step in change.steps:
            if step[0] == "mark":
                if step[1] == "switch":
                    rule_list = change.new_rules
                continue
            model.execute(config_packet(step[1], step[2], 1, step[3]))
            for _ in range(4):
                key = key_inside(rng, rng.choice(probes))
                hit, bucket, candidate, word = model.classify(key)
                got = words[word & ((1 << 62) - 1)] if hit else None
                self.assertIs(got, rule_table.first_match(rule_list, split_key(key)))
        self.assertIs(rule_list, change.new_rules)
        self.assertEqual(model.control, control_word(1, 0, 0))


if __name__ == "__main__":
    unittest.main()
