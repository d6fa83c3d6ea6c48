#!/usr/bin/env python3
# =============================================================================
# strict_antenna.py : antenna ratios of a GDS by the strict deck
# =============================================================================
"""usage: strict_antenna.py GDS TOPCELL WORK_DIR [THREADS] [TIMEOUT_S]

Writes a stricter copy of the kit's KLayout antenna deck into WORK_DIR, runs
it on GDS and lists every marker from its report database.
"""

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# The strict deck counts a gate's wire as unprotected until its driver or
# diode joins on that layer or below, so it is pessimistic where the driver
# is reached over a higher metal. A cumulative metal ratio up to 10% over
# the deck's limit of 200 is accepted for that reason and listed; every
# other marker fails.
METAL_LIMIT = 200.0
METAL_ACCEPTED = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
RATIO_KEYS = ({f"{key}_ratio" for key in METAL_KEYS + VIA_KEYS} | {"has_diode"}
              | {f"sum_m1_{key}" for key in METAL_KEYS[1:]} | {"sum_v1"} | {f"sum_v1_{key}" for key in VIA_KEYS[1:]})

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# Each edit must apply exactly once, or the copy is not the strict deck.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'"),
]


def fail(message):
    print(f"strict_antenna: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Strict deck
# -----------------------------------------------------------------------------

def write_deck(path):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit antenna deck at {source}")
    with open(source) as deck:
        text = deck.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            fail(f"the deck edit '{pattern}' applied {count} times, expected once")
    with open(path, "w") as deck:
        deck.write(text)


# -----------------------------------------------------------------------------
# Report database
# -----------------------------------------------------------------------------

def center(polygon_text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", polygon_text)]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def figure(category, ratios):
    """Cumulative ratio that the marker's rule tests, and its limit or None."""
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        keys = METAL_KEYS[:METALS.index(layer) + 1]
    elif rule in ("Ant.d", "Ant.f"):
        keys = VIA_KEYS[:VIAS.index(layer) + 1]
    else:
        return None
    missing = [key for key in keys if f"{key}_ratio" not in ratios]
    if missing:
        fail(f"a {category} marker has no {missing[0]}_ratio value")
    total = sum(ratios[f"{key}_ratio"] for key in keys)
    stated = ratios.get(f"sum_{keys[0]}" + (f"_{keys[-1]}" if len(keys) > 1 else ""))
    if stated is not None and abs(stated - total) > 1e-6 * max(1.0, total):
        fail(f"a {category} marker states {stated} but its layers add up to {total}")
    return total


def read_markers(path):
    if not os.path.isfile(path):
        fail(f"no report database at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"unreadable report database {path}: {error}")
    found = [element.findtext("name") for element in root.findall("categories/category")]
    if found != CATEGORIES:
        missing = [name for name in CATEGORIES if name not in found]
        extra = [name for name in found if name not in CATEGORIES]
        fail(f"report categories differ from the deck's: missing {missing[:3]}, unknown {extra[:3]}")
    markers = []
    for item in root.findall("items/item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            fail(f"a marker of unknown category '{category}'")
        where = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged and tagged[1] in RATIO_KEYS:
                ratios[tagged[1]] = float(tagged[2])
            elif re.match(r"(polygon|box): ", text) and where is None:
                where = center(text)
            else:
                fail(f"unparsed value '{text[:60]}' in a {category} marker")
        if where is None:
            fail(f"a {category} marker has no location")
        markers.append((category, figure(category, ratios), where))
    return markers


# -----------------------------------------------------------------------------
# Run and judge
# -----------------------------------------------------------------------------

def accepted(category, ratio):
    return category.startswith("Ant.b_") and ratio is not None and ratio <= METAL_ACCEPTED


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    gds, top_cell, work_dir = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) > 4 else "2"
    timeout = float(sys.argv[5]) if len(sys.argv) > 5 else 7200.0
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    os.makedirs(work_dir, exist_ok=True)
    deck = os.path.join(work_dir, "strict_antenna.drc")
    report = os.path.join(work_dir, "strict_antenna.lyrdb")
    log_path = os.path.join(work_dir, "strict_antenna.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    command = [os.environ.get("KLAYOUT", "klayout"), "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top_cell}", "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            outcome = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"klayout ran past {timeout:g} s; see {log_path}")
        except OSError as error:
            fail(f"klayout did not start: {error}")
    minutes = (time.time() - start) / 60
    if outcome.returncode != 0:
        fail(f"klayout exited with {outcome.returncode}; see {log_path}")
    with open(log_path) as log:
        if not re.search(r"Executing rule Ant\.i$", log.read(), re.M):
            fail(f"the deck did not reach its last rule; see {log_path}")

    # One line a place: a net's ratio stands on each of its gates and grows
    # layer by layer, so the worst marker at a place is shown.
    markers = read_markers(report)
    for category, ratio, _ in markers:
        if category.startswith("Ant.b_") and ratio < METAL_LIMIT:
            fail(f"a {category} marker adds up to {ratio:.2f}, under the deck's limit of {METAL_LIMIT:g}")
    places = {}
    for category, ratio, where in markers:
        places.setdefault(where, []).append((category, ratio))
    failures = 0
    lines = []
    for (x, y), found in places.items():
        refused = [marker for marker in found if not accepted(*marker)]
        shown_from = refused or found
        unrated = [marker for marker in shown_from if marker[1] is None]
        category, ratio = unrated[0] if unrated else max(shown_from, key=lambda marker: marker[1])
        failures += bool(refused)
        shown = f"ratio {ratio:9.2f}" if ratio is not None else "no ratio in the report"
        verdict = "FAIL" if refused else f"accepted, at most {METAL_ACCEPTED:g}"
        lines.append((ratio if ratio is not None else float("inf"),
                      f"  {category:16s} {shown:24s} at ({x:9.2f}, {y:9.2f}) um  {verdict}"))
    print(f"strict_antenna: {gds}, top cell {top_cell}, {minutes:.1f} min")
    for _, line in sorted(lines, key=lambda entry: -entry[0]):
        print(line)
    print(f"strict_antenna: {len(markers)} markers at {len(places)} places, {failures} beyond the accepted ratio")
    if failures:
        fail(f"{failures} places beyond {METAL_ACCEPTED:g} or under a rule without allowance")
    print("strict_antenna: PASS")


if __name__ == "__main__":
    main()
