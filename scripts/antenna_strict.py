"""Strict antenna check of a GDS, with the kit's antenna deck changed at run time.

Usage: antenna_strict.py GDS TOPCELL OUTPUT_FOLDER THREADS [TIMEOUT_SECONDS]
"""

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds, top_name, output, threads = sys.argv[1:5]
timeout = float(sys.argv[5]) if len(sys.argv) > 5 else 10800
os.makedirs(output, exist_ok=True)
deck = os.path.join(output, "strict.drc")
database = os.path.join(output, "antenna.lyrdb")
deck_log = os.path.join(output, "antenna.log")
klayout_log = os.path.join(output, "klayout.log")
report = os.path.join(output, "report.txt")
for stale in (deck, database, deck_log, klayout_log, report):
    if os.path.exists(stale):
        os.remove(stale)


def fail(reason, lines=()):
    with open(report, "w") as text:
        for line in lines:
            text.write(line + "\n")
        text.write(f"FAIL antenna-strict: {reason}\n")
    print(f"FAIL antenna-strict: {reason}")
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"{gds} does not exist")

# Deck copy
# The first three substitutions make a driver or diode count only on the
# layers whose connectivity already joins it, and take away the larger limit
# that the kit's deck allows a net with a diode anywhere on it. The last one
# points the copy at the kit's rule values.
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit_decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(deck, "w") as deck_file:
    sed = subprocess.run(
        ["sed",
         "-e", """s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/""",
         "-e", f"s|^ *script_dir = .*|script_dir = '{kit_decks}'|",
         os.path.join(kit_decks, "antenna.drc")],
        stdout=deck_file)
if sed.returncode != 0:
    fail("sed could not copy the kit's antenna deck")

# A kit release that moves these lines would leave the kit's own rule in place
with open(deck) as deck_file:
    deck_text = deck_file.read()
expected_changes = [
    "put('has_diode', 0)",
    '{ "d" => diode, var => eval(layer.to_s) }',
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
    f"script_dir = '{kit_decks}'",
]
for change in expected_changes:
    if change not in deck_text:
        fail(f"the deck copy lacks {change}, so the kit's deck has changed")

# Deck run
# KLayout takes a relative report path from the layout's folder, and exits
# with 0 when it cannot write the report there, so the paths are absolute.
start = time.time()
with open(klayout_log, "w") as log:
    try:
        run = subprocess.run(
            ["klayout", "-b", "-r", os.path.abspath(deck),
             "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top_name}",
             "-rd", f"report={os.path.abspath(database)}", "-rd", f"threads={threads}",
             "-rd", f"log={os.path.abspath(deck_log)}"],
            stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except OSError as error:
        fail(f"klayout could not be started ({error})")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish within {timeout:g} s")
seconds = time.time() - start
if run.returncode != 0:
    fail(f"klayout exited with {run.returncode}, see {klayout_log}")
if not os.path.isfile(database) or os.path.getsize(database) == 0:
    fail(f"klayout wrote no report {database}")

# Report database
try:
    root = ElementTree.parse(database).getroot()
except ElementTree.ParseError as error:
    fail(f"{database} is not readable XML ({error})")

limits = {}
for category in root.iterfind("categories/category"):
    description = category.findtext("description", "")
    figure = re.search(r"[=:] *([0-9.]*[0-9])\.?$", description)
    limits[category.findtext("name")] = figure.group(1) if figure else None

metal_ratios = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
via_ratios = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
ratio_names = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for layer, name in metal_ratios.items():
    ratio_names[f"Ant.b_{layer}"] = name
    ratio_names[f"Ant.e_{layer}"] = name
for layer, name in via_ratios.items():
    ratio_names[f"Ant.d_{layer}"] = name
    ratio_names[f"Ant.f_{layer}"] = name

missing = sorted(set(ratio_names) - set(limits))
if missing:
    fail(f"{database} lacks the rules {' '.join(missing)}, so the deck did not finish")

cell_names = {}
for cell in root.iterfind("cells/cell"):
    cell_names[cell.findtext("name")] = cell.findtext("layout-name") or cell.findtext("name")

# Items in a cell other than the top are placed at every instance of it
layout = None


def placements(cell_name):
    global layout
    if layout is None:
        layout = db.Layout()
        layout.read(gds)
    if cell_name == top_name:
        return [db.DCplxTrans()]
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    found = []
    instances = layout.cell(top_name).begin_instances_rec()
    instances.targets = [cell.cell_index()]
    while not instances.at_end():
        if instances.inst_cell().cell_index() == cell.cell_index():
            found.append(instances.dtrans() * instances.inst_dtrans())
        instances.next()
    return found


def macros_under(box):
    names = set()
    for instance in layout.cell(top_name).each_overlapping_inst(box.to_itype(layout.dbu)):
        if instance.dbbox().contains(box.center()):
            names.add(instance.cell.name)
    return sorted(names)


violations = []
counts = {}
unparsed = []
for number, item in enumerate(root.iterfind("items/item"), 1):
    rule = item.findtext("category", "").strip("'")
    cell_name = cell_names.get(item.findtext("cell"))
    values = {}
    shape = None
    for value in item.iterfind("values/value"):
        text = value.text or ""
        tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif re.match(r"(polygon|box): \(", text):
            shape = text
    if rule not in ratio_names or cell_name is None or shape is None:
        unparsed.append(f"item {number}: rule '{rule}', cell {item.findtext('cell')}, shape {shape}")
        continue
    ratio_name = ratio_names[rule]
    if ratio_name and ratio_name not in values:
        unparsed.append(f"item {number}: {rule} gives no {ratio_name}")
        continue

    points = [float(figure) for figure in re.findall(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", shape.split(":", 1)[1])]
    if len(points) < 4 or len(points) % 2:
        unparsed.append(f"item {number}: {rule} has the shape {shape}")
        continue
    local_box = db.DBox()
    for x, y in zip(points[0::2], points[1::2]):
        local_box += db.DPoint(x, y)
    places = placements(cell_name)
    if not places:
        unparsed.append(f"item {number}: {rule} in cell {cell_name}, which has no placement under {top_name}")
        continue

    ratio = values.get(ratio_name) if ratio_name else None
    for trans in places:
        box = trans * local_box
        line = rule
        if ratio is not None:
            line += f" ratio {ratio:.1f}"
        if limits[rule]:
            line += f" limit {limits[rule]}"
        line += f" at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um"
        if cell_name != top_name:
            line += f" in cell {cell_name}"
        under = [name for name in macros_under(box) if name != cell_name]
        if under:
            line += f" under {' '.join(under)}"
        violations.append((line, ratio))
        counts[rule] = counts.get(rule, 0) + 1

if unparsed:
    fail(f"unreadable items in {database}: {len(unparsed)}", unparsed)

# Report
lines = [line for line, ratio in violations]
for rule in sorted(counts):
    lines.append(f"count {rule} {counts[rule]}")
lines.append(f"items with a ratio above 220: {sum(1 for line, ratio in violations if ratio is not None and ratio > 220)}")
lines.append(f"klayout run time {seconds:.0f} s with {threads} threads")
if violations:
    lines.append(f"FAIL antenna-strict: {len(violations)} violations")
else:
    lines.append("PASS antenna-strict")
with open(report, "w") as text:
    for line in lines:
        text.write(line + "\n")

print(f"antenna-strict: report in {report}")
for line in lines if len(violations) <= 20 else lines[len(violations):]:
    print(line)
sys.exit(1 if violations else 0)
