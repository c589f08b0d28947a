# Current bound of the Metal1 follow-pin rails between their ties, from sign-off's cell powers
import argparse
import bisect
import collections
import csv
import json
import os
import re
import sys

import odb

from supply_segments import index_box, overlapping, read_limits

SCALE = 1.25
LIMIT_SHARE = 0.5
WATCH_SHARE = 0.4
RAIL_LAYER = "Metal1"
NETS = {"VDD": "POWER", "VSS": "GROUND"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUPPLY_LINE = re.compile(r"Supply voltage\s*:\s*([0-9.eE+-]+) V")
# Sign-off's table and report give the level's power to six digits or better
POWER_TOLERANCE = 1e-4

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("signoff_folder")
parser.add_argument("results")
parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish(lines):
    lines += [""] + [f"FAIL: {message}" for message in failures]
    lines.append(f"check_rail_em: {'failed, ' + str(len(failures)) + ' failures' if failures else 'passed'}")
    with open(arguments.results, "w") as results:
        results.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("FAIL")))
    sys.exit(1 if failures else 0)


for path in (arguments.odb, arguments.lef):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if failures:
    finish([])

# Limit of a rail
limits, layer_types = read_limits(arguments.lef, fail)
if RAIL_LAYER not in limits:
    fail(f"{RAIL_LAYER} has no DCCURRENTDENSITY in {arguments.lef}")
    finish([])
density_limit = limits[RAIL_LAYER]

# Supply voltage of sign-off's IR solve
log = os.path.join(arguments.signoff_folder, "ir", "VDD.log")
try:
    with open(log) as stream:
        supplies = SUPPLY_LINE.findall(stream.read())
except OSError as error:
    fail(f"{log}: {error}")
    finish([])
if len(supplies) != 1 or float(supplies[0]) <= 0:
    fail(f"{log}: no single 'Supply voltage' line with a positive voltage")
    finish([])
volts = float(supplies[0])

# Cell powers at peak
watts = {}
path = os.path.join(arguments.signoff_folder, "power", "instances.tsv")
try:
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                name, _, _, _, _, total = row
                total = float(total)
            except ValueError:
                fail(f"{path}:{number}: unparsed line {' '.join(row)}")
                continue
            if name in watts:
                fail(f"{path}:{number}: second power of {name}")
                continue
            # A cell whose internal power is negative, as some antenna diodes' are, is counted as drawing nothing
            watts[name] = max(total, 0.0)
except OSError as error:
    fail(f"{path}: {error}")
if not watts:
    fail(f"{path} gives no cell power")
    finish([])

# Sign-off's report of the level
report_path = os.path.join(arguments.signoff_folder, "report.json")
try:
    with open(report_path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"{report_path}: {error}")
    finish([])

# Database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
if report.get("name") != block.getName():
    fail(f"{report_path} is the report of {report.get('name')}, the database holds {block.getName()}")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def um(value):
    return f"{value / dbu:,.2f}"


# Rails, strap shapes and vias of each net
# A rail is a run of abutting follow-pin pieces at one height.
rails = {}
straps = {}
vias = {}
for name in NETS:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {arguments.odb}")
        continue
    pieces = collections.defaultdict(list)
    straps[name] = collections.defaultdict(lambda: collections.defaultdict(list))
    vias[name] = collections.defaultdict(lambda: collections.defaultdict(list))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                shapes = {shape.getTechLayer().getName(): (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x,
                                                           shape.yMax() + y)
                          for shape in via.getBoxes() if shape.getTechLayer().getType() == "ROUTING"}
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                if bottom in shapes and top in shapes:
                    index_box(vias[name][bottom], shapes[bottom], (shapes[bottom], top, shapes[top]))
                else:
                    fail(f"{name} via {via.getName()} at ({um(x)}, {um(y)}) without a shape on {bottom} or {top}")
                continue
            layer = box.getTechLayer().getName()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if layer == RAIL_LAYER and box.getWireShapeType() == "FOLLOWPIN":
                pieces[(corners[1], corners[3])].append((corners[0], corners[2]))
            elif box.getWireShapeType() not in ("FOLLOWPIN", "DRCFILL"):
                index_box(straps[name][layer], corners, (corners,))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                index_box(straps[name][box.getTechLayer().getName()], corners, (corners,))
    rails[name] = []
    for (bottom, top), spans in sorted(pieces.items()):
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        rails[name] += [{"box": (start, bottom, end, top), "ties": set(), "cells": []} for start, end in merged]
    if not rails[name]:
        fail(f"no {RAIL_LAYER} follow-pin rail of {name} in {arguments.odb}")


# Ties
# A via on a rail ties it only when its stack reaches a strap or pin of the net.
def reaches_strap(name, layer, shape, depth=0):
    if overlapping(straps[name][layer], shape):
        return True
    if depth > len(layer_types):
        return False
    return any(reaches_strap(name, top, top_shape, depth + 1)
               for _, top, top_shape in set(overlapping(vias[name][layer], shape)))


for name in rails:
    for rail in rails[name]:
        for bottom_shape, top, top_shape in set(overlapping(vias[name][RAIL_LAYER], rail["box"])):
            if overlap(bottom_shape, rail["box"]) and reaches_strap(name, top, top_shape):
                rail["ties"].add((max(bottom_shape[0], rail["box"][0]), min(bottom_shape[2], rail["box"][2])))


# Cells on the rails
# A cell counts towards every rail that a shape of its pin touches, and towards every span that
# the touching shapes overlap, so a cell under a tie feeds both spans beside it.
heights = {name: sorted(rail["box"][1] for rail in rails[name]) for name in rails}
by_height = {name: sorted(rails[name], key=lambda rail: rail["box"][1]) for name in rails}


def rails_under(name, shape):
    found = []
    index = bisect.bisect_left(heights[name], shape[3]) - 1
    while index >= 0 and by_height[name][index]["box"][3] > shape[1]:
        if overlap(shape, by_height[name][index]["box"]):
            found.append(by_height[name][index])
        index -= 1
    return found


unpowered = []
unfed = []
fed = []
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        continue
    cell = instance.getName().replace("\\", "")
    if cell not in watts:
        unpowered.append(cell)
        continue
    fed.append(cell)
    amps = watts[cell] / volts
    for terminal in instance.getITerms():
        if terminal.getSigType() not in NETS.values():
            continue
        net = terminal.getNet()
        pin = terminal.getMTerm().getName()
        if net is None or net.getName() not in rails or NETS[net.getName()] != terminal.getSigType():
            unfed.append(f"{cell} {pin} on {net.getName() if net else 'no net'}")
            continue
        touched = {}
        for layer, rect in terminal.getGeometries():
            if layer.getName() != RAIL_LAYER:
                continue
            shape = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for rail in rails_under(net.getName(), shape):
                start, end, _ = touched.get(id(rail), (shape[0], shape[2], rail))
                touched[id(rail)] = (min(start, shape[0]), max(end, shape[2]), rail)
        if not touched:
            unfed.append(f"{cell} {pin} touches no {net.getName()} rail")
        for start, end, rail in touched.values():
            rail["cells"].append((start, end, amps, cell))

# The table against the report's power of the level's own cells
figures = report.get("figures", {})
total_mw = figures.get("power_mw")
macro_mw = figures.get("macro_power_mw")
if not all(isinstance(value, (int, float)) for value in (total_mw, macro_mw)):
    fail(f"{report_path} has no power_mw or macro_power_mw figure")
else:
    cells_mw = sum(watts[cell] for cell in fed) * 1000
    if abs(cells_mw - (total_mw - macro_mw)) > POWER_TOLERANCE * (total_mw - macro_mw):
        fail(f"the cells' powers add up to {cells_mw:.4f} mW, but {report_path} gives {total_mw - macro_mw:.4f} mW "
             f"outside the macros")
unknown = set(watts) - {instance.getName().replace("\\", "") for instance in block.getInsts()}
if unpowered:
    fail(f"{len(unpowered)} cells without a power in the table, first {', '.join(unpowered[:5])}")
if unknown:
    fail(f"{len(unknown)} cells of the power table not in the database, first {', '.join(sorted(unknown)[:5])}")
if unfed:
    fail(f"{len(unfed)} supply pins on no rail, first {', '.join(unfed[:5])}")

# Spans
# A span runs from the far edge of one tie to the far edge of the next, and an end span from
# the rail's end to the far edge of its last tie. All the current of the cells on a span
# flowing to one of its ties bounds the rail current anywhere in it.
worst = {}
counts = collections.Counter()
violations = []
for name in rails:
    for rail in rails[name]:
        box = rail["box"]
        width = (box[3] - box[1]) / dbu
        limit_ma = density_limit * width
        where = f"y = {um((box[1] + box[3]) / 2)} um"
        ties = []
        for start, end in sorted(rail["ties"]):
            if ties and start <= ties[-1][1]:
                ties[-1] = (ties[-1][0], max(ties[-1][1], end))
            else:
                ties.append((start, end))
        rail["ties"] = ties
        if not ties:
            fail(f"{name} {RAIL_LAYER} rail at {where}, x = {um(box[0])} to {um(box[2])} um, has no tie")
            continue
        spans = [(box[0], ties[0][1])] + [(left[0], right[1]) for left, right in zip(ties, ties[1:])]
        spans.append((ties[-1][0], box[2]))
        ends = [span[1] for span in spans]
        load = [0.0] * len(spans)
        heaviest = [None] * len(spans)
        for start, end, amps, cell in rail["cells"]:
            for index in range(bisect.bisect_right(ends, start), len(spans)):
                if spans[index][0] >= end:
                    break
                if start < spans[index][1]:
                    load[index] += amps
                    if heaviest[index] is None or amps > heaviest[index][0]:
                        heaviest[index] = (amps, cell)
        for index, (start, end) in enumerate(spans):
            milliamps = load[index] * 1000 * SCALE
            ratio = milliamps / limit_ma
            counts[(name, "spans")] += 1
            counts[(name, "watch")] += ratio >= WATCH_SHARE
            place = f"{where}, x = {um(start)} to {um(end)} um"
            amount = f"{milliamps:.4f} mA over {width:.3f} um"
            cell = f"heaviest cell {heaviest[index][1]}, {heaviest[index][0] * 1e6 * SCALE:.1f} uA" \
                if heaviest[index] else "no cell"
            if name not in worst or ratio > worst[name][0]:
                worst[name] = (ratio, place, amount, cell)
            if ratio >= LIMIT_SHARE:
                violations.append((ratio, name, place, amount, cell))

# Report
lines = [f"Metal1 rail current between ties of {arguments.odb}",
         f"Cell powers {os.path.join(arguments.signoff_folder, 'power', 'instances.tsv')} at {volts:g} V, "
         f"{len(fed)} cells, times {SCALE}",
         f"Limit {LIMIT_SHARE:.0%} of {RAIL_LAYER} DCCURRENTDENSITY {density_limit:g} mA/um in {arguments.lef}",
         "",
         f"{'net':5} {'rails':>6} {'ties':>6} {'spans':>6} {'>=40%':>6} {'>=50%':>6} {'worst':>7}  where"]
for name in rails:
    over = sum(1 for violation in violations if violation[1] == name)
    ties = sum(len(rail["ties"]) for rail in rails[name])
    ratio, place, amount, cell = worst.get(name, (0.0, "no span", "", ""))
    lines.append(f"{name:5} {len(rails[name]):>6} {ties:>6} {counts[(name, 'spans')]:>6} "
                 f"{counts[(name, 'watch')]:>6} {over:>6} {ratio:>7.1%}  {place}, {amount}, {cell}")
violations.sort(reverse=True)
for ratio, name, place, amount, cell in violations:
    fail(f"{name} {RAIL_LAYER} rail at {place}: {amount} is {ratio:.1%} of the limit, {cell}")
finish(lines)
