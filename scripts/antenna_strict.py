# ============================================================================
# antenna_strict.py
# Antenna ratios of a GDS with drivers counted per layer
# ============================================================================

# The kit's antenna deck protects a gate with any diffusion on its net, even
# one that only a higher metal joins, and sign-off's check_antennas reads
# no metal or gate inside a macro. This check runs a copy of the kit's deck,
# edited at run time, in which a diode or driver protects only the metal at
# and above the layer that joins it to the gate, on the whole GDS with its
# SRAMs. A gate fails above ANTENNA_LIMIT (220, the deck's limit of 200 and
# the allowance of the strict reading); every gate above 200 is listed.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_LIMIT = 200.0


def write_deck(path):
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(decks, "antenna.drc")) as source:
        text = source.read()
    edits = [
        ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
        ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
        ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"ANTENNA FAIL: the kit's antenna deck no longer holds '{old}' once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit("ANTENNA FAIL: the kit's antenna deck no longer sets script_dir once")
    with open(path, "w") as deck:
        deck.write(text)


def read_report(path):
    # Each item is a gate polygon with the deck's ratios as values. The
    # category names the layer, whose cumulative ratio is the item's value.
    gates = {}
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category
    items = root.find("items")
    if items is None:
        sys.exit(f"ANTENNA FAIL: {path} has no items section")
    for item in items:
        rule = item.findtext("category").strip("'")
        polygon = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        layer = rule.split("_", 1)[1] if "_" in rule else rule
        ratio_key = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                     "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                     "TopMetal2": "sum_m1_tm2"}.get(layer)
        if not rule.startswith("Ant.b_") or polygon is None or ratio_key not in values:
            sys.exit(f"ANTENNA FAIL: unread item of rule {rule} in {path}")
        ratio = values[ratio_key]
        previous = gates.get(polygon)
        if previous is None or ratio > previous[0]:
            gates[polygon] = (ratio, layer)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        sys.exit(f"ANTENNA FAIL: no layout {arguments.gds}")
    # The deck resolves a relative report path from the layout's folder
    arguments.gds = os.path.abspath(arguments.gds)
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    report = os.path.join(arguments.out, "antenna_strict.lyrdb")
    log = os.path.join(arguments.out, "antenna_strict.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={arguments.threads}"]
    with open(os.path.join(arguments.out, "klayout.out"), "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"ANTENNA FAIL: klayout ended with {status} on {arguments.gds}, see {arguments.out}/klayout.out")

    gates = read_report(report)
    over = sorted(((ratio, layer, polygon) for polygon, (ratio, layer) in gates.items() if ratio > DECK_LIMIT),
                  reverse=True)
    failed = [entry for entry in over if entry[0] > arguments.limit]
    for ratio, layer, polygon in over:
        verdict = "fail" if ratio > arguments.limit else "stands"
        print(f"ANTENNA {verdict}: ratio {ratio:.1f} after {layer}, gate {polygon}")
    print(f"ANTENNA: {arguments.gds} top {arguments.top}: {len(over)} gates above {DECK_LIMIT:.0f}, "
          f"{len(failed)} above {arguments.limit:.0f}")
    if failed:
        print(f"ANTENNA FAIL: worst ratio {failed[0][0]:.1f} after {failed[0][1]}")
        sys.exit(1)
    print("ANTENNA PASS")


main()
