# Antenna check of the final GDS with a stricter reading of the kit's antenna deck.
#
# The kit's antenna.drc gives a gate the protection of a diode (any diffusion over 0.16 um2 on its
# net, a driver's output included) for every metal step, even where only a higher metal joins the
# diffusion to the gate. Sign-off's antenna check and the router's check_antennas pass such a gate.
# This reading credits a diffusion only at the steps where the net already reaches it, so a gate
# that sees Metal1 to Metal3 before the Metal4 that joins its driver is judged without protection
# at Metal3. The deck is made at run time from the kit's own file, in the build folder, by four
# substitutions (three to the rule, one to the deck's folder), each of which must match once.
#
# Run as: python3 flow/antenna_strict.py GDS TOP WORK THREADS
# It writes WORK/strict.drc, WORK/antenna.lyrdb and WORK/antenna.log, prints one line for each
# marked gate with its rules and ratios, and exits 1 if the deck reports any marker, if KLayout fails or if a substitution
# does not match.
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

gds, top, work, threads = sys.argv[1:5]
# KLayout takes a relative report path from the GDS's folder
gds = os.path.abspath(gds)
work = os.path.abspath(work)
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


def fail(message):
    print(f"antenna-strict: FAIL {message}")
    sys.exit(1)


with open(os.path.join(deck_dir, "antenna.drc")) as source:
    deck = source.read()
substitutions = [
    # no net counts as protected by a diode as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each ratio is evaluated with the diffusion that the net reaches at that step ...
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # ... and is zero where that diffusion is a diode's size
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    # the deck's own folder, for the files it loads
    (r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
]
for pattern, replacement in substitutions:
    deck, count = re.subn(pattern, replacement, deck, flags=re.MULTILINE)
    if count != 1:
        fail(f"the pattern {pattern!r} matched the kit's antenna.drc {count} times, not once")

os.makedirs(work, exist_ok=True)
strict = os.path.join(work, "strict.drc")
report = os.path.join(work, "antenna.lyrdb")
log = os.path.join(work, "antenna.log")
with open(strict, "w") as target:
    target.write(deck)
if os.path.exists(report):
    os.remove(report)
with open(log, "w") as output:
    status = subprocess.call(
        ["klayout", "-b", "-r", strict, "-rd", f"input={gds}", "-rd", f"topcell={top}",
         "-rd", f"report={report}", "-rd", f"threads={threads}"],
        stdout=output, stderr=subprocess.STDOUT)
if status != 0:
    fail(f"klayout ended with status {status} (see {log})")
if not os.path.exists(report):
    fail(f"klayout wrote no report {report}")

root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.find("categories")]
if not categories:
    fail("the report lists no rule")
markers = 0
gates = {}
for item in root.find("items"):
    markers += 1
    category = item.findtext("category").strip("'")
    place = ""
    ratios = {}
    for value in item.find("values"):
        text = value.findtext("value") or value.text or ""
        if text.startswith("polygon:"):
            place = text.split(":", 1)[1].strip()
            continue
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match and match.group(1) != "has_diode":
            ratios[match.group(1)] = float(match.group(2))
    if not ratios:
        fail(f"a marker of {category} at {place} carries no ratio")
    gate = gates.setdefault(place, {"rules": [], "ratios": {}})
    gate["rules"].append(category)
    gate["ratios"].update(ratios)
# one line for each gate: its rules, the largest ratio and the single layers' ratios behind it
for place, gate in gates.items():
    name, largest = max(gate["ratios"].items(), key=lambda pair: pair[1])
    layers = ", ".join(f"{key[:-6]} {value:.1f}" for key, value in sorted(gate["ratios"].items())
                       if key.endswith("_ratio") and value > 0.0)
    print(f"antenna-strict: gate {place}: {' '.join(gate['rules'])}; largest {name} {largest:.1f} ({layers})")
print(f"antenna-strict: {len(categories)} rules, {markers} markers on {len(gates)} gates in {gds}")
if markers:
    fail(f"{markers} markers")
print("antenna-strict: PASS")
