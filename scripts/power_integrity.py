# Peak-power IR drop and supply electromigration tables of both levels, from their sign-off runs
import argparse
import collections
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy

from supply_segments import SupplyGrid, read_limits, stack

NETS = ("VDD", "VSS")
SCALE = 1.25
BARS = (0.4, 0.5)

# IR drop shares at peak power and the rail's limit at 1.25 x peak, from the specification
LEVEL_SHARE_PCT = {"acq_partition": 0.6, "acq_top": 1.0}
RAIL_LIMIT_MV = 24.0

parser = argparse.ArgumentParser()
parser.add_argument("tables", help="reStructuredText file to write")
parser.add_argument("--level", nargs=4, action="append", required=True,
                    metavar=("NAME", "RUN", "SIGNOFF_FOLDER", "ODB"))
parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--images", help="folder for one IR map per level")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
        return None


# Sign-off's IR figures
# The ir check has one item per net, for example
# "0.45306 % (at most 1), 4.89 mV at u_part1 (1635.88, 486.36)".
DROP_TEXT = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
SUPPLY_LINE = re.compile(r"Supply voltage\s*:\s*([0-9.eE+-]+) V")
POWER_TEXT = re.compile(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")


def ir_figures(name, folder):
    path = os.path.join(folder, "report.json")
    report = read_json(path)
    if report is None:
        return None
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')}, not of {name}")
        return None
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
        return None
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    figures = {"drops": {}}

    # Both nets' drops are given as a share of the VDD net's supply
    log = os.path.join(folder, "ir", "VDD.log")
    try:
        with open(log) as stream:
            supplies = SUPPLY_LINE.findall(stream.read())
    except OSError as error:
        fail(f"{log}: {error}")
        return None
    if len(supplies) != 1 or float(supplies[0]) <= 0:
        fail(f"{log}: no single 'Supply voltage' line with a positive voltage")
        return None
    volts = float(supplies[0])

    for net in NETS:
        text = items.get(f"drop/{net}")
        if text is None:
            fail(f"{path}: the ir check has no item drop/{net}")
            continue
        match = DROP_TEXT.fullmatch(text)
        if not match:
            fail(f"{path}: unparsed ir item drop/{net}: {text}")
            continue
        percent, limit, millivolts = (float(value) for value in match.group(1, 2, 3))
        # The item's millivolts have two decimals, so the drop is taken from its percentage
        drop_mv = percent / 100 * volts * 1000
        if abs(drop_mv - millivolts) > 0.0051:
            fail(f"{path}: drop/{net} gives {percent} % of {volts} V = {drop_mv:.3f} mV, but says {millivolts} mV")
            continue
        if limit != LEVEL_SHARE_PCT[name]:
            fail(f"{path}: drop/{net} is judged against {limit} %, the specification gives {name} "
                 f"{LEVEL_SHARE_PCT[name]} %")
            continue
        figures["drops"][net] = {"percent": percent, "mv": drop_mv, "volts": volts, "at": match.group(4),
                                 "x": float(match.group(5)), "y": float(match.group(6))}

    power = report.get("checks", {}).get("power", {})
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    match = POWER_TEXT.fullmatch(totals[0]) if len(totals) == 1 else None
    windows = [WINDOW_NOTE.match(note) for note in power.get("notes", [])]
    windows = [window for window in windows if window]
    total_mw = report.get("figures", {}).get("power_mw")
    macro_mw = report.get("figures", {}).get("macro_power_mw")
    if not match or len(windows) != 1 or total_mw is None or macro_mw is None:
        fail(f"{path}: power check without one parsable total, activity window and macro power")
        return None
    figures["power"] = {"mw": total_mw, "workload": match.group(2), "mode": match.group(3), "corner": match.group(4),
                        "macro_mw": macro_mw, "from_ns": float(windows[0].group(1)),
                        "to_ns": float(windows[0].group(2))}
    return figures


# Supply electromigration at 1.25 x peak, per net and layer
def electromigration(name, folder, grid, limits, layer_types, layers_above):
    layers = {}
    used = set()
    for net in NETS:
        if net not in grid.shapes:
            continue
        path = os.path.join(folder, "ir", f"{net}.current.csv")
        rows = collections.defaultdict(lambda: {"segments": 0, "worst": None, **{bar: 0 for bar in BARS}})
        for layer, where, amount, density, milliamps, x, y in grid.segments(net, path, layers_above, SCALE, fail):
            used.add(layer)
            row = rows[layer]
            row["segments"] += 1
            if layer not in limits:
                continue
            ratio = density / limits[layer]
            if row["worst"] is None or ratio > row["worst"][0]:
                row["worst"] = (ratio, amount, x, y)
            for bar in BARS:
                if ratio >= bar:
                    row[bar] += 1
        used |= grid.used_layers(net, layer_types)
        layers[net] = rows
    for layer in sorted(used):
        if layer not in limits:
            fail(f"{name}: {layer} carries supply current but has no DCCURRENTDENSITY in {arguments.lef}")
    return layers, used


# IR map
# One panel per net, coloured by the worst drop of the cells in each pixel at peak power.
BANDS = [(255, 255, 204), (255, 237, 160), (254, 217, 118), (254, 178, 76), (253, 141, 60), (252, 78, 42),
         (227, 26, 28), (189, 0, 38), (128, 0, 38)]
NO_CELL = len(BANDS)
OUTLINE = NO_CELL + 1
MARK = NO_CELL + 2
GAP = NO_CELL + 3
PALETTE = BANDS + [(224, 224, 224), (0, 0, 0), (33, 102, 172), (255, 255, 255)]


def read_voltages(path, net, volts, macros):
    points = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
        return None
    with stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header")
            return None
        for number, row in enumerate(rows, start=2):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {','.join(row)}")
                continue
            points.append((x, y, (volts - voltage if net == "VDD" else voltage) * 1000, row[0] in macros))
    if not points:
        fail(f"{path} has no cells")
        return None
    return numpy.array(points)


def write_png(path, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", bytes(value for colour in PALETTE for value in colour)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def ir_map(folder, grid, volts, marks):
    block = grid.block
    dbu = grid.dbu
    die = block.getDieArea()
    die_width = die.xMax() / dbu
    die_height = die.yMax() / dbu
    stacked = die_width >= 2 * die_height
    um_per_pixel = die_width / (800 if stacked else 400)
    width = int(die_width / um_per_pixel) + 1
    height = int(die_height / um_per_pixel) + 1

    macros = {instance.getName() for instance in block.getInsts() if instance.getMaster().isBlock()}
    drops = {}
    for net in NETS:
        points = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), net, volts, macros)
        if points is None:
            return None
        drops[net] = points
    top = max(points[:, 2].max() for points in drops.values())
    band_mv = top / len(BANDS)

    panels = []
    for net in NETS:
        points = drops[net]
        worst = numpy.full((height, width), -1.0)
        columns = numpy.clip((points[:, 0] / um_per_pixel).astype(int), 0, width - 1)
        rows = numpy.clip(height - 1 - (points[:, 1] / um_per_pixel).astype(int), 0, height - 1)
        numpy.maximum.at(worst, (rows, columns), points[:, 2])

        # Rows narrower than a pixel leave gaps, so an empty pixel takes its neighbours' worst
        padded = numpy.pad(worst, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + down:1 + down + height, 1 + right:1 + right + width]
                            for down in (-1, 0, 1) for right in (-1, 0, 1)], axis=0)
        worst = numpy.where(worst < 0, around, worst)

        # A macro's supply pins count as one point, drawn as a square
        for column, row, drop in zip(columns[points[:, 3] > 0], rows[points[:, 3] > 0], points[points[:, 3] > 0, 2]):
            worst[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = drop
        panel = numpy.where(worst < 0, NO_CELL,
                            numpy.minimum((worst / band_mv).astype(int), len(BANDS) - 1)).astype(numpy.uint8)

        # Macro outlines
        for instance in block.getInsts():
            if not instance.getMaster().isBlock():
                continue
            box = instance.getBBox()
            left, right = (int(value / dbu / um_per_pixel) for value in (box.xMin(), box.xMax()))
            upper, lower = (height - 1 - int(value / dbu / um_per_pixel) for value in (box.yMax(), box.yMin()))
            panel[upper:lower + 1, [left, min(right, width - 1)]] = OUTLINE
            panel[[upper, min(lower, height - 1)], left:right + 1] = OUTLINE

        # Worst Metal1 segment of the net
        if net in marks:
            column = int(marks[net][0] / um_per_pixel)
            row = height - 1 - int(marks[net][1] / um_per_pixel)
            for step in range(-4, 5):
                panel[min(max(row + step, 0), height - 1), min(max(column + step, 0), width - 1)] = MARK
                panel[min(max(row - step, 0), height - 1), min(max(column + step, 0), width - 1)] = MARK
        panels.append(panel)

    if stacked:
        gap = numpy.full((6, width), GAP, dtype=numpy.uint8)
        return numpy.vstack([panels[0], gap, panels[1]]), stacked, top, band_mv
    gap = numpy.full((height, 6), GAP, dtype=numpy.uint8)
    return numpy.hstack([panels[0], gap, panels[1]]), stacked, top, band_mv


# Tables
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


levels = {}
for name, run, folder, odb_path in arguments.level:
    if name not in LEVEL_SHARE_PCT:
        fail(f"unknown level {name}, where acq_partition and acq_top are known")
    elif name in levels:
        fail(f"level {name} given twice")
    else:
        levels[name] = {"run": run, "folder": folder, "odb": odb_path}
for name in LEVEL_SHARE_PCT:
    if name not in levels:
        fail(f"level {name} not given")

limits, layer_types = read_limits(arguments.lef, fail)
ordered, layers_above = stack(layer_types)
if "Metal1" in ordered and "TopMetal2" in ordered:
    listed = ordered[ordered.index("Metal1"):ordered.index("TopMetal2") + 1]
else:
    fail(f"{arguments.lef} has no Metal1 to TopMetal2 stack")
    listed = []

for name, level in levels.items():
    results = [os.path.join(level["folder"], "ir", f"{net}.{kind}.csv")
               for net in NETS for kind in ("current", "voltage")]
    for path in [level["odb"], os.path.join(level["folder"], "report.json")] + results:
        if not os.path.isfile(path):
            fail(f"{name}: no file {path}")
if failures:
    print(f"power_integrity: failed, {len(failures)} failures")
    sys.exit(1)

images = {}
for name, level in levels.items():
    print(f"{name}: reading run {level['run']}")
    level["ir"] = ir_figures(name, level["folder"])
    grid = SupplyGrid(level["odb"], NETS, fail)
    level["em"], level["used"] = electromigration(name, level["folder"], grid, limits, layer_types, layers_above)
    level["macros"] = collections.Counter(instance.getMaster().getName() for instance in grid.block.getInsts()
                                          if instance.getMaster().isBlock())
    if arguments.images and level["ir"] and len(level["ir"]["drops"]) == len(NETS):
        marks = {net: level["em"][net]["Metal1"]["worst"][2:] for net in level["em"]
                 if level["em"][net].get("Metal1", {}).get("worst")}
        image = ir_map(level["folder"], grid, level["ir"]["drops"]["VDD"]["volts"], marks)
        if image:
            images[name] = image
if failures:
    print(f"power_integrity: failed, {len(failures)} failures")
    sys.exit(1)

# Power and IR drop
lines = [f".. Generated by scripts/power_integrity.py (make power-integrity) from the sign-off runs that each table "
         f"names. Do not edit.", ""]
rows = []
for name, level in levels.items():
    power = level["ir"]["power"]
    macros = ", ".join(f"{count} x {master}" for master, count in sorted(level["macros"].items()))
    rows.append([f"``{name}``", level["run"], f"{power['mw']:.2f} mW", f"{power['macro_mw']:.2f} mW in {macros}",
                 f"``{power['workload']}``, {power['from_ns']:.1f} to {power['to_ns']:.1f} ns, mode "
                 f"``{power['mode']}``, corner ``{power['corner']}``"])
lines += list_table("Power at peak workload", ["level", "run", "power", "of which macros", "workload window"], rows,
                    [14, 8, 12, 30, 36])

rows = []
for name, level in levels.items():
    share = LEVEL_SHARE_PCT[name]
    for net in NETS:
        drop = level["ir"]["drops"][net]
        rows.append([f"``{name}``", level["run"], net,
                     f"{drop['mv']:.2f} mV ({drop['percent']:.3f}%)",
                     f"{drop['mv'] * SCALE:.2f} mV ({drop['percent'] * SCALE:.3f}%)",
                     f"{share:.1f}% at peak, {share * SCALE:.2f}% at 1.25 x",
                     f"{drop['percent'] / share:.1%}",
                     f"``{drop['at']}`` ({drop['x']:.2f}, {drop['y']:.2f})"])
volts = levels["acq_top"]["ir"]["drops"]["VDD"]["volts"]
lines += list_table(f"Static IR drop, as a share of the {volts:g} V supply",
                    ["level", "run", "net", "at peak", "at 1.25 x peak", "level's share", "share used", "worst at"],
                    rows, [14, 6, 6, 14, 14, 16, 8, 22])

rows = []
for net in NETS:
    parts = [levels[name]["ir"]["drops"][net]["mv"] * SCALE for name in ("acq_partition", "acq_top")]
    rows.append([net, f"{parts[0]:.2f} mV", f"{parts[1]:.2f} mV", f"{sum(parts):.2f} mV",
                 f"{RAIL_LIMIT_MV:g} mV", f"{sum(parts) / RAIL_LIMIT_MV:.1%}"])
lines += list_table(f"Both levels added at 1.25 x peak, runs {levels['acq_partition']['run']} and "
                    f"{levels['acq_top']['run']}",
                    ["net", "``acq_partition``", "``acq_top``", "sum", "limit", "share of the limit"], rows)

# Electromigration
for name, level in levels.items():
    rows = []
    for net in NETS:
        em = level["em"].get(net, {})
        extra = sorted((layer for layer in em if layer not in listed), key=lambda layer: ordered.index(layer)
                       if layer in ordered else len(ordered))
        for layer in listed + extra:
            unit = "mA/um" if layer_types.get(layer) == "ROUTING" else "mA/cut"
            limit = f"{limits[layer]:g} {unit}" if layer in limits else "none"
            row = em.get(layer)
            if row is None or row["worst"] is None:
                wired = "no current segment" if layer in level["used"] else "no supply wire"
                rows.append([net, layer, limit, "0", wired, "", ""] + ["" for bar in BARS])
                continue
            ratio, amount, x, y = row["worst"]
            rows.append([net, layer, limit, f"{row['segments']:,}", amount, f"{ratio:.1%}", f"{x:.3f}, {y:.3f}"]
                        + [f"{row[bar]:,}" for bar in BARS])
    lines += list_table(f"Supply electromigration of ``{name}`` at 1.25 x peak, run {level['run']}",
                        ["net", "layer", "limit", "segments", "worst segment", "share of limit", "place (um)",
                         *(f"{bar:.0%} or more" for bar in BARS)], rows, [5, 9, 9, 9, 22, 8, 16, 7, 7])

# Maps
for name, (pixels, stacked, top, band_mv) in images.items():
    path = os.path.join(arguments.images, f"{name}_ir.png")
    write_png(path, pixels)
    order = "VDD above and VSS below" if stacked else "VDD left and VSS right"
    outlines = "partitions" if "acq_partition" in levels[name]["macros"] else "SRAMs"
    lines += [f".. figure:: {os.path.relpath(path, os.path.dirname(arguments.tables) or '.')}",
              f"   :alt: IR map of {name}", "",
              f"   Static IR drop of ``{name}`` at peak workload, run {levels[name]['run']}, {order}. Nine bands "
              f"of {band_mv:.2f} mV run from pale yellow to dark red ({top:.2f} mV). Grey has no cell, black lines "
              f"are the {outlines}, and the blue cross is the net's worst Metal1 segment.", ""]
    print(f"{path}: {pixels.shape[1]} x {pixels.shape[0]} pixels")

temporary = arguments.tables + ".new"
with open(temporary, "w") as stream:
    stream.write("\n".join(lines).rstrip() + "\n")
os.replace(temporary, arguments.tables)
print(f"power_integrity: {arguments.tables} written")
