# ==========================================================================
# gen_wt_capacity.py : capacity report of the wide trie row formats
# ==========================================================================
"""Write tests/cases/wt/capacity.txt: the review and clustered prefix sets
fitted with 64-bit entries and with each 128-bit row format.

Every fit is loaded into the pce_wt model through configuration packets and
every boundary address of every fitted prefix is looked up against the
longest match, so the script stops on a builder or model fault.  Seeds are
fixed, and the fits run in up to four processes, so two runs write the same
file.
"""

import random
import sys
import time
from multiprocessing import Pool
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "wt"))

import gen_cases  # noqa: E402
import pic  # noqa: E402
import ruleset  # noqa: E402
import trie  # noqa: E402
import wide  # noqa: E402
import wide_trie  # noqa: E402
from pce_model import DESTINATION_TRIE, SOURCE_TRIE  # noqa: E402
from pce_wt_model import WideSlice, row_writes  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "wt" / "capacity.txt"
WORKERS = 4
STUDIED = ("A", "B", "C")
CHOSEN = "C"

SET_LABELS = (
    ("source", "source, 600 with the DR-1 set"),
    ("destination", "destination, 600 with the DR-1 set"),
) + tuple(gen_cases.CLUSTERED_LABELS.items())


# --------------------------------------------------------------------------
# Prefix sets
# --------------------------------------------------------------------------

def prefix_sets():
    """(name, prefixes, inserted first) of every studied set."""
    sets = [("source", ruleset.prefix_set(random.Random(101)), ruleset.DR1_PREFIXES),
            ("destination", ruleset.prefix_set(random.Random(102)), ruleset.DR1_PREFIXES),
            ("exact", list(ruleset.EXACT_SET), ()),
            ("nested", list(ruleset.NESTED_CHAIN), ())]
    for count in (8, 32, 128):
        sets.append(("hosts %d" % count,
                     ruleset.subnet_hosts(random.Random(count), ruleset.EXACT_SUBNET, count), ()))
    sets.append(("subnets", ruleset.clustered_subnets(random.Random(1)), ()))
    return sets


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def loaded_model(image, first_table):
    """A wide slice whose trie tables of one field are written by packets."""
    model = WideSlice()
    model.reset()
    for level in (1, 2, 3):
        for index, row in enumerate(image.table(level)):
            for key in row_writes(first_table + level - 1, index, row or 0):
                model.execute(key)
    return model


def check_fit(fit_result, first_table):
    """Look up every boundary address on the model; return the rows by kind."""
    codes = pic.assign_prefixes(fit_result.accepted)
    image, _ = wide_trie.pack(fit_result, codes, 0)
    model = loaded_model(image, first_table)
    for prefix in fit_result.accepted:
        for address in trie.boundary_addresses(prefix):
            best = pic.longest_match(fit_result.accepted, address)
            expected = 0 if best is None else codes[best][0]
            found = model.walk(address, first_table, 0)
            if found != expected:
                raise RuntimeError("address %08x gives code %d, not %d" % (address, found,
                                                                           expected))
    kinds = {"node": 0, "tail": 0, "short": 0}
    for level in (1, 2, 3):
        for row in image.table(level):
            high = wide.high_half(row or 0)
            if high:
                if wide.low_half(row) >> 62 == 1:
                    kinds["node"] += 1
                else:
                    kinds["short" if high & wide.SHORT_TAILS else "tail"] += 1
    return image, kinds


def pool_of_failure(plans, reserve):
    """First level whose windows find no fresh layout, or None."""
    for level in (2, 3):
        windows = []
        for region in sorted(plans):
            for window_level, node in trie.region_windows(plans[region]):
                if window_level == level:
                    windows.append(node)
        copies = [node for copy_level, node in wide_trie.largest_windows(plans).items()
                  if copy_level == level] if reserve else []
        fitted = False
        for widest_first in (True, False):
            pool = trie.Pool()
            ordered = sorted(windows, key=lambda node: (-(1 << node[3]) if widest_first else
                                                        -sum(1 for child in node[4]
                                                             if child is not trie.EMPTY)))
            if all(pool.place(node) is not None for node in copies + ordered):
                fitted = True
                break
        if not fitted:
            return level
    return None


def left_out(fit_result, prefix, planner):
    """Why a prefix was left out of a fit."""
    trial = wide_trie.plan_insert(fit_result, prefix, planner)
    if trial is None:
        return "region not plannable"
    plans = dict(fit_result.plans)
    for region, (_, _, entry, _) in trial.items():
        plans[region] = entry
    level = pool_of_failure(plans, False)
    if level is not None:
        return "level %d pool full" % level
    level = pool_of_failure(plans, True)
    if level is not None:
        return "level %d reserve" % level
    return "placement"


# --------------------------------------------------------------------------
# Fits
# --------------------------------------------------------------------------

def fit_set(task):
    """Fit one set with one format; return a summary that pickles."""
    format_name, name, prefixes, first = task
    started = time.time()
    planner = wide_trie.WidePlanner(wide_trie.FORMATS[format_name])
    fit_result = wide_trie.fit(wide_trie.fit_order(prefixes), planner, first)
    seconds = time.time() - started
    first_table = DESTINATION_TRIE if name == "destination" else SOURCE_TRIE
    image, kinds = check_fit(fit_result, first_table)
    accepted = set(fit_result.accepted)
    levels = wide_trie.resolved_level(image, fit_result.accepted, 0)
    causes = {}
    for prefix in fit_result.rejected:
        cause = left_out(fit_result, prefix, planner)
        causes[cause] = causes.get(cause, 0) + 1
    free = wide_trie.free_entries(fit_result)
    return {
        "format": format_name,
        "name": name,
        "offered": len(prefixes),
        "fit": len(fit_result.accepted),
        "classes": [(sum(1 for item in prefixes if low <= item[1] <= high),
                     [item for item in accepted if low <= item[1] <= high])
                    for low, high, _ in gen_cases.LENGTH_CLASSES],
        "levels": {prefix: levels[prefix] for prefix in accepted},
        "level1": sum(1 for row in image.level1[:128] if row),
        "used": {level: fit_result.layout.pools[level].count() for level in (2, 3)},
        "spanned": {level: bin(fit_result.layout.pools[level].covered).count("1")
                    for level in (2, 3)},
        "free": free,
        "widest": {level: 1 << node[3]
                   for level, node in wide_trie.largest_windows(fit_result.plans).items()},
        "region copy": wide_trie.region_copy_fits(fit_result),
        "kinds": kinds,
        "causes": causes,
        "rejected": sorted(fit_result.rejected, key=lambda item: (item[1], item[0])),
        "seconds": seconds,
    }


def fit_narrow():
    """The 64-bit builder's figures, fitted as the case generator fits them."""
    planner = trie.Planner()
    figures = {}
    for name, prefixes, first in prefix_sets():
        fit_result = ruleset.fit_prefixes(prefixes, planner, first)
        figures[name] = (len(fit_result.accepted),
                         {level: 256 - fit_result.layout.pools[level].count()
                          for level in (2, 3)})
    return figures


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def address_text(prefix):
    value, length = prefix
    return "%d.%d.%d.%d/%d" % (value >> 24, (value >> 16) & 255, (value >> 8) & 255,
                               value & 255, length)


def report(narrow, results):
    by_key = {(item["format"], item["name"]): item for item in results}
    lines = [
        "=" * 74,
        "capacity.txt : trie capacity of the wide-trie row formats",
        "=" * 74,
        "",
        "Written by model/wt/gen_wt_capacity.py; change the script, not this file.",
        "",
        "A trie row is 128 bits.  Its low half is the 64-bit entry, and its high",
        "half extends the entry by kind when its enable bit is set.  Format A",
        "gives a guarded node its own guard-miss code beside the code that its",
        "children take, and a second guard with a miss code of its own.  Format",
        "B gives a leaf a second tail with its own hit and outer codes, or two",
        "short tails of up to 12 bits with their own hit codes.  Format C has",
        "both, chosen by the kind of the low half.  The 64-bit column is the",
        "case generator's builder, unchanged (tests/cases/capacity.txt).",
        "",
        "The wide builder is the 64-bit one with these extensions.  It inserts",
        "shortest first in passes that allow a cost growth of at most %s," % ", ".join(
            "%g" % limit for limit in wide_trie.WIDE_LIMITS if limit is not None),
        "then any.  When the new windows find no room it lays out every window",
        "again, widest first, and then tries windows of at most %s bits." % ", ".join(
            str(stride) for stride in wide_trie.NARROW_STRIDES),
        "After every insert, copies of the widest level 2 window and the widest",
        "level 3 window must still find room at once, which one hitless change",
        "of any node needs (its own window and its parent's, written before the",
        "level 1 bank flips).  The 64-bit builder keeps no such room.",
        "",
        "Every fit is written into the pce_wt model by configuration packets,",
        "and every boundary address of every fitted prefix is looked up on it",
        "against the longest match.",
        "",
        "Prefixes fitted",
        "  %-38s %7s %7s %7s %7s %7s" % ("set", "offered", "64-bit", "A", "B", "C"),
    ]
    for name, label in SET_LABELS:
        lines.append("  %-38s %7d %7d %7d %7d %7d" % (
            label, by_key[(CHOSEN, name)]["offered"], narrow[name][0],
            *[by_key[(format_name, name)]["fit"] for format_name in STUDIED]))
    lines.append("")
    lines.append("Free entries after the fit, and after the reserve copies")
    lines.append("  %-38s %8s %16s %16s %16s" % ("set", "64-bit", "A", "B", "C"))
    lines.append("  %-38s %4s%4s %8s%8s %8s%8s %8s%8s" % ("", "L2", "L3", *(["L2", "L3"] * 3)))
    for name, label in SET_LABELS:
        cells = []
        for format_name in STUDIED:
            free = by_key[(format_name, name)]["free"]
            cells += ["%d/%d" % free[2], "%d/%d" % free[3]]
        lines.append("  %-38s %4d%4d %8s%8s %8s%8s %8s%8s" % (
            label, narrow[name][1][2], narrow[name][1][3], *cells))
    lines.append("")
    lines.append("What limits a set that a format doesn't fit whole")
    for format_name in STUDIED:
        for name, label in SET_LABELS:
            item = by_key[(format_name, name)]
            if item["causes"]:
                lines.append("  %s  %s" % (format_name, label))
                for cause, count in sorted(item["causes"].items()):
                    lines.append("     %-36s %4d" % (cause, count))
    lines.append("")
    lines.append("  Level N pool full: the region's new windows find no layout in that")
    lines.append("  pool.  Level N reserve: they do, but then the copy of the widest")
    lines.append("  window no longer does.")
    if not any("region not plannable" in item["causes"] for item in results):
        lines.append("  No prefix was left out because its region could not be planned")
        lines.append("  (guard, tail or leaf limits).")
    lines.append("")
    lines.append("Format %s in detail" % CHOSEN)
    for name in ("source", "destination"):
        item = by_key[(CHOSEN, name)]
        lines.append("  %s field" % name.capitalize())
        lines.append("    %-20s %8s %8s %8s %8s %8s" % ("prefix length", "offered", "fit",
                                                        "level 1", "level 2", "level 3"))
        totals = [0, 0, 0, 0, 0]
        for (offered, members), (_, _, label) in zip(item["classes"],
                                                      gen_cases.LENGTH_CLASSES):
            counts = [sum(1 for prefix in members if item["levels"][prefix] == level)
                      for level in (1, 2, 3)]
            row = [offered, len(members)] + counts
            totals = [total + value for total, value in zip(totals, row)]
            lines.append("    %-20s %8d %8d %8d %8d %8d" % (label, *row))
        lines.append("    %-20s %8d %8d %8d %8d %8d" % ("total", *totals))
        lines.append("")
        lines.append("    %-20s %8s %8s %8s %8s" % ("entries", "used", "spanned", "free",
                                                    "of"))
        lines.append("    %-20s %8d %8s %8d %8d" % ("level 1 (bank 0)", item["level1"], "",
                                                    128 - item["level1"], 128))
        for level in (2, 3):
            lines.append("    %-20s %8d %8d %8d %8d" % ("level %d" % level, item["used"][level],
                                                        item["spanned"][level],
                                                        item["free"][level][0], 256))
        lines.append("    %-20s %8d %8d" % ("widest window", item["widest"].get(2, 0),
                                            item["widest"].get(3, 0)))
        lines.append("    %-20s %8s" % ("region copy fits", "yes" if item["region copy"]
                                        else "no"))
        lines.append("")
        lines.append("    %-36s %8d" % ("rows with a node extension", item["kinds"]["node"]))
        lines.append("    %-36s %8d" % ("rows with a second tail", item["kinds"]["tail"]))
        lines.append("    %-36s %8d" % ("rows with two short tails", item["kinds"]["short"]))
        for prefix in ruleset.DR1_PREFIXES:
            level = item["levels"].get(prefix)
            lines.append("    %-36s %8s" % (address_text(prefix),
                                            "level %d" % level if level else "left out"))
        for prefix in item["rejected"]:
            lines.append("    %-36s %8s" % (address_text(prefix), "left out"))
        lines.append("")
    lines.append("  Clustered hosts and nested subnets")
    lines.append("    %-38s %7s %7s %7s %7s %7s" % ("set", "offered", "fit", "level 2",
                                                    "level 3", "widest"))
    for name, label in SET_LABELS[2:]:
        item = by_key[(CHOSEN, name)]
        lines.append("    %-38s %7d %7d %7d %7d %7d" % (label, item["offered"], item["fit"],
                                                        item["used"][2], item["used"][3],
                                                        max(item["widest"].values(), default=0)))
    lines.append("")
    return "\n".join(lines)


def main():
    started = time.time()
    tasks = [(format_name, name, prefixes, first) for format_name in STUDIED
             for name, prefixes, first in prefix_sets()]
    tasks.sort(key=lambda task: -len(task[2]))
    with Pool(WORKERS) as pool:
        results = pool.map(fit_set, tasks, chunksize=1)
    narrow = fit_narrow()
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text(report(narrow, results))
    for item in sorted(results, key=lambda item: (item["format"], item["name"])):
        print("%s %-12s %4d of %4d  %6.1f s" % (item["format"], item["name"], item["fit"],
                                                item["offered"], item["seconds"]))
    print("capacity report written in %.0f s" % (time.time() - started))


if __name__ == "__main__":
    main()
