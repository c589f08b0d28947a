# Supply electromigration of a routed level against the technology LEF
import argparse
import collections
import os
import sys

from supply_segments import SupplyGrid, read_limits, stack

SCALE = 1.25
LIMIT_SHARE = 0.5
NETS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("ir_folder")
parser.add_argument("results")
parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# Limits from the LEF
limits, layer_types = read_limits(arguments.lef, fail)

# Supply shapes of the level
grid = SupplyGrid(arguments.odb, NETS, fail)
ordered, layers_above = stack(layer_types)

# Segments
worst = {}
violations = []
counts = collections.Counter()
used_layers = set()
for name in grid.shapes:
    path = os.path.join(arguments.ir_folder, f"{name}.current.csv")
    for layer, where, amount, density, _, _, _ in grid.segments(name, path, layers_above, SCALE, fail):
        used_layers.add(layer)
        counts[(name, layer)] += 1
        if layer not in limits:
            continue
        ratio = density / limits[layer]
        if (name, layer) not in worst or ratio > worst[(name, layer)][0]:
            worst[(name, layer)] = (ratio, where, amount)
        if ratio >= LIMIT_SHARE:
            violations.append((ratio, name, layer, where, amount))

# Layers and cuts of the grid
for name in grid.shapes:
    used_layers.update(grid.used_layers(name, layer_types))
for layer in sorted(used_layers):
    if layer not in limits:
        fail(f"{layer} carries supply current but has no DCCURRENTDENSITY in {arguments.lef}")

# Report
lines = [f"Supply electromigration of {arguments.odb}",
         f"Currents {arguments.ir_folder} times {SCALE}",
         f"Limit {LIMIT_SHARE:.0%} of DCCURRENTDENSITY in {arguments.lef}",
         "",
         f"{'net':5} {'layer':10} {'limit':>10} {'segments':>9} {'worst':>7}  where"]
for (name, layer) in sorted(counts, key=lambda key: (key[0], ordered.index(key[1]) if key[1] in ordered else 0)):
    unit = "mA/um" if layer_types.get(layer) == "ROUTING" else "mA/cut"
    if (name, layer) in worst:
        ratio, where, amount = worst[(name, layer)]
        lines.append(f"{name:5} {layer:10} {limits[layer]:>4g} {unit:6} {counts[(name, layer)]:>8} {ratio:>7.1%}  "
                     f"{where}, {amount}")
    else:
        lines.append(f"{name:5} {layer:10} {'none':>11} {counts[(name, layer)]:>8} {'':>7}  no limit")
violations.sort(reverse=True)
for ratio, name, layer, where, amount in violations[:20]:
    fail(f"{name} {layer} at {where}: {amount} is {ratio:.1%} of the limit")
if len(violations) > 20:
    fail(f"{len(violations) - 20} more segments at or above {LIMIT_SHARE:.0%} of the limit")
lines += [""] + [f"FAIL: {message}" for message in failures]
lines.append(f"check_em: {'failed, ' + str(len(failures)) + ' failures' if failures else 'passed'}")
with open(arguments.results, "w") as results:
    results.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("FAIL")))
sys.exit(1 if failures else 0)
