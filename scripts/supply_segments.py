# Supply segments of a routed level, with sign-off's currents and the technology LEF's limits
import collections
import csv
import os
import re

import odb

BUCKET = 5000
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]


# Limits from the LEF
# Metal limits are mA per um of width. Cut limits are read as mA per cut, because as mA per um2
# they would let a Via1 carry a fraction of what the minimum Metal2 wire above it carries.
def read_limits(path, fail):
    limits = {}
    layer_types = {}
    with open(path) as lef:
        layer = None
        for line in lef:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and layer and words[1:] == [layer]:
                layer = None
            elif layer and words[:1] == ["TYPE"]:
                layer_types[layer] = words[1]
            elif layer and words[:1] == ["DCCURRENTDENSITY"]:
                if re.fullmatch(r"DCCURRENTDENSITY AVERAGE [0-9.eE+-]+ ;", " ".join(words)):
                    limits[layer] = float(words[2])
                else:
                    fail(f"{layer}: DCCURRENTDENSITY in a form this script does not read: {' '.join(words)}")
    if not layer_types:
        fail(f"no layers read from {path}")
    return limits, layer_types


# Routing and cut layers in stack order, and the cut layer between two routing layers
def stack(layer_types):
    ordered = [layer for layer in layer_types if layer_types[layer] in ("ROUTING", "CUT")]
    layers_above = {}
    for lower, cut, upper in zip(ordered, ordered[1:], ordered[2:]):
        if layer_types[lower] == "ROUTING" and layer_types[cut] == "CUT":
            layers_above[(lower, upper)] = cut
    return ordered, layers_above


def index_box(index, box, entry):
    for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            index[(column, row)].append(entry)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def covering(index, x, y):
    return [entry for entry in index.get((x // BUCKET, y // BUCKET), []) if inside(entry[0], x, y)]


def overlapping(index, span):
    found = []
    for column in range(span[0] // BUCKET, span[2] // BUCKET + 1):
        for row in range(span[1] // BUCKET, span[3] // BUCKET + 1):
            found += [entry for entry in index.get((column, row), []) if entry[0][0] <= span[2]
                      and span[0] <= entry[0][2] and entry[0][1] <= span[3] and span[1] <= entry[0][3]]
    return found


def width_at(boxes, horizontal, vertical):
    if horizontal:
        return max(box[3] - box[1] for box in boxes)
    if vertical:
        return max(box[2] - box[0] for box in boxes)
    return max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)


class SupplyGrid:
    """Supply wires, pins and vias of a level's nets, indexed by place."""

    def __init__(self, odb_path, nets, fail):
        database = odb.dbDatabase.create()
        odb.read_db(database, odb_path)
        self.block = database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.shapes = {}
        self.vias = {}
        for name in nets:
            net = self.block.findNet(name)
            if net is None:
                fail(f"no net {name} in {odb_path}")
                continue
            self.shapes[name] = collections.defaultdict(lambda: collections.defaultdict(list))
            self.vias[name] = collections.defaultdict(lambda: collections.defaultdict(list))
            self._add_net(name, net)

    def _add_net(self, name, net):
        for swire in net.getSWires():
            for box in swire.getWires():
                corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cut_layers = collections.Counter(b.getTechLayer().getName() for b in via.getBoxes()
                                                     if b.getTechLayer().getType() == "CUT")
                    for cut_layer, cuts in cut_layers.items():
                        index_box(self.vias[name][cut_layer], corners, (corners, cuts, via.getName()))
                else:
                    index_box(self.shapes[name][box.getTechLayer().getName()], corners, (corners,))
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    index_box(self.shapes[name][box.getTechLayer().getName()], corners, (corners,))
        # Cells' and macros' own supply pins carry the segments between a pin and the grid
        for terminal in net.getITerms():
            for layer, rect in terminal.getGeometries():
                corners = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                index_box(self.shapes[name][layer.getName()], corners, (corners,))

    def segments(self, name, path, layers_above, scale, fail):
        """Yields (layer, where, amount, density, milliamps, x, y) for each segment of a net's current file.

        Currents are in amperes in the file and come out in mA times scale. Density is mA per um
        of width on a metal and mA per cut on a via.
        """
        dbu = self.dbu
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
            return
        with open(path) as stream:
            rows = csv.reader(stream)
            if next(rows, None) != CURRENT_HEADER:
                fail(f"{path}: unexpected header")
                return
            segments = 0
            for number, row in enumerate(rows, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                    milliamps = abs(float(current)) * 1000 * scale
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {','.join(row)}")
                    continue
                segments += 1
                where = f"({x0 / dbu:.3f}, {y0 / dbu:.3f})"
                if layer0 == layer1:
                    layer = layer0
                    index = self.shapes[name][layer]
                    at0 = [entry[0] for entry in covering(index, x0, y0)]
                    at1 = [entry[0] for entry in covering(index, x1, y1)]
                    common = [box for box in at0 if inside(box, x1, y1)]
                    if common:
                        width = width_at(common, y0 == y1, x0 == x1)
                    elif at0 and at1:
                        width = min(width_at(at0, y0 == y1, x0 == x1), width_at(at1, y0 == y1, x0 == x1))
                    else:
                        fail(f"{path}:{number}: no {layer} supply shape under the segment at {where}")
                        continue
                    amount = f"{milliamps:.4f} mA over {width / dbu:.3f} um"
                    density = milliamps / (width / dbu)
                else:
                    layer = layers_above.get((layer0, layer1)) or layers_above.get((layer1, layer0))
                    if layer is None:
                        fail(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                        continue
                    # The two nodes of a via can sit off its cuts, on the nearest node of each layer
                    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    found = overlapping(self.vias[name][layer], span)
                    if not found:
                        fail(f"{path}:{number}: no {layer} via at {where}")
                        continue
                    cuts = min(entry[1] for entry in found)
                    amount = f"{milliamps:.4f} mA over {cuts} cuts"
                    density = milliamps / cuts
                yield layer, where, amount, density, milliamps, x0 / dbu, y0 / dbu
            if not segments:
                fail(f"{path} has no segments")

    def used_layers(self, name, layer_types):
        """Routing layers with supply shapes and cut layers with supply vias of a net."""
        return ({layer for layer in self.shapes[name] if layer_types.get(layer) == "ROUTING"}
                | set(self.vias[name]))
