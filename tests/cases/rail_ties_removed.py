# Writes a copy of a routed database with Via1 ties taken off its Metal1 follow-pin rails
# Run as openroad -python -no_init -no_splash -exit tests/cases/rail_ties_removed.py IN OUT MODE, where
# MODE untied takes every tie off the VSS rail nearest the middle of the die, and MODE left-end
# leaves each rail piece of both nets only its leftmost tie.
import collections
import sys

import odb

source, target, mode = sys.argv[1:4]
if mode not in ("untied", "left-end"):
    sys.exit(f"unknown mode {mode}")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Rail pieces and the Via1 shapes on them
removed = []
for name in ("VSS",) if mode == "untied" else ("VDD", "VSS"):
    net = block.findNet(name)
    pieces = []
    ties = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via.getBottomLayer().getName() == "Metal1":
                    ties.append(box)
            elif box.getTechLayer().getName() == "Metal1" and box.getWireShapeType() == "FOLLOWPIN":
                pieces.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    on_piece = collections.defaultdict(list)
    for box in ties:
        for piece in pieces:
            if box.xMin() < piece[2] and piece[0] < box.xMax() and box.yMin() < piece[3] and piece[1] < box.yMax():
                on_piece[piece].append(box)
    if mode == "untied":
        middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
        height = min({(piece[1], piece[3]) for piece in on_piece}, key=lambda edges: abs(sum(edges) / 2 - middle))
        chosen = [box for piece, boxes in on_piece.items() if (piece[1], piece[3]) == height for box in boxes]
        print(f"{name} rail at y = {sum(height) / 2 / block.getDbUnitsPerMicron():.2f} um: {len(chosen)} ties removed")
    else:
        chosen = [box for boxes in on_piece.values() for box in sorted(boxes, key=lambda box: box.xMin())[1:]]
        print(f"{name}: {len(chosen)} ties removed, {len(on_piece)} kept")
    removed += list({id(box): box for box in chosen}.values())

if not removed:
    sys.exit("no tie removed")
for box in removed:
    odb.dbSBox_destroy(box)
odb.write_db(database, target)
