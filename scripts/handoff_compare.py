"""Liberty timing as the top reads it against the block's own timing, corner by corner."""

import os
import sys

out = os.environ["CHECK_OUT"]
corners = os.environ["VIEW_CORNERS"].split()

# Both sides are written to 0.01 ps and agree to that on run 015, so half a
# picosecond catches a wrong corner, driver or load and leaves room for the
# model's linear tables
TOLERANCE_PS = 0.5
differences = 0


def differ(message):
    global differences
    differences += 1
    print(f"differ: {message}")


def read(path):
    values = {}
    if not os.path.exists(path):
        differ(f"{path} was not written")
        return values
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                differ(f"{path}: line not understood: {line.strip()}")
                continue
            port, clock, kind, value = fields
            values[(port, clock, kind)] = float(value)
    return values


for corner in corners:
    model = read(os.path.join(out, f"liberty_{corner}.tsv"))
    block = read(os.path.join(out, f"block_{corner}.tsv"))
    compared = 0
    worst = 0.0
    for key in sorted(set(model) | set(block)):
        port, clock, kind = key
        if kind in ("latency_mean", "reference", "instances") or kind.startswith("early_"):
            continue
        if key not in model:
            differ(f"{corner}: {port} {kind} ({clock}) is timed in the block, not in the model")
            continue
        if key not in block:
            differ(f"{corner}: {port} {kind} ({clock}) is in the model, not timed in the block")
            continue
        compared += 1
        difference = model[key] - block[key]
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            differ(f"{corner}: {port} {kind} ({clock}) is {model[key]:.2f} ps in the model, "
                   f"{block[key]:.2f} ps in the block")
    print(f"compared: {corner}, {compared} values, largest difference {worst:.2f} ps")
    gaps = [block[(port, clock, "output_" + kind[6:])] - value for (port, clock, kind), value in block.items()
            if kind.startswith("early_") and (port, clock, "output_" + kind[6:]) in block]
    if gaps:
        print(f"latency: {corner} outputs arrive early by up to {max(gaps):.1f} ps against the model's late tables")
    for clock in ("clk", "axil_clk"):
        figures = [block.get((clock, clock, kind)) for kind in ("latency_min", "latency_max")]
        if None in figures:
            differ(f"{corner}: latency figures of {clock} missing from the block")
            continue
        early, late = figures
        views = [f"{mode} mean {block[(clock, mode, 'latency_mean')]:.1f} reference {block[(clock, mode, 'reference')]:.1f}"
                 for mode in ("func", "shift") if (clock, mode, "reference") in block]
        print(f"latency: {corner} {clock} min {early:.1f} max {late:.1f} ps, " + ", ".join(views))

instances = {}
for name in sorted(os.listdir(out)):
    if name.endswith(".tsv") and (name.startswith("block_") or name.startswith("netlist_")):
        for key, value in read(os.path.join(out, name)).items():
            if key[2] == "instances":
                instances[name] = int(value)
if len(set(instances.values())) > 1:
    differ("instance counts differ: " + ", ".join(f"{name} {count}" for name, count in instances.items()))
elif instances:
    print(f"compared: {next(iter(instances.values()))} instances in the netlist and the database")
else:
    differ("no instance counts to compare")

print(f"handoff_compare: {differences} differences")
sys.exit(1 if differences else 0)
