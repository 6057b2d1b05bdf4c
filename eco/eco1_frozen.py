#!/usr/bin/env python3
# ============================================================================
# eco1_frozen.py  Frozen table of ECO 1 from the stage's removed and new cells
# ============================================================================
"""eco1_frozen.py REMOVED.txt FLOPS.txt OUTPUT.toml"""
import sys

removed_file, flops_file, output = sys.argv[1], sys.argv[2], sys.argv[3]
with open(removed_file) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    sys.exit("eco1_frozen: no removed cells listed")
with open(flops_file) as handle:
    flops = sorted(line.strip() for line in handle if line.strip())
if not flops:
    sys.exit("eco1_frozen: no new flops listed")
logic = sorted(name for name in names if not name.startswith(("FILLER", "DECAP", "ECO1_FILL")))
fill = sorted(set(names) - set(logic))

lines = [
    "# " + "=" * 76,
    "# bru-eco1_frozen.toml  Frozen layout of ECO 1",
    "# " + "=" * 76,
    "",
    "# Written by eco/eco1_frozen.py from the cells that eco/eco1.tcl removed",
    f"# (the {len(logic)} gates of the replaced cones) and the {len(flops)} scan flops that it",
    "# added (the registered counter read, each a new sink of the axi_clk tree",
    f"# and a link of one scan chain). The {len(fill)} fill and decap cells under the",
    "# new cells are not listed, since the check does not count fill.",
    "[frozen]",
    'start  = "build/bru/results/asap7/bru/base/6_final.odb"',
    'keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
    "except = [",
]
# A bus bit's name holds brackets, escaped in the database, and the check's
# names are patterns: the bus goes in as its prefix and a star
patterns = []
for name in flops:
    if "[" in name:
        name = name.split("[")[0].rstrip("\\") + "*"
    if name not in patterns:
        patterns.append(name)
lines += [f'  "{name}",' for name in logic + patterns]
lines += [
    "]",
    'reason = "gates of the cones that ECO 1 replaced, left without a load and removed; '
    'and the scan flops of the registered counter read, new sinks of the axi_clk tree '
    'stitched into an existing chain (BRU specification, section 12.2)"',
    "",
]
with open(output, "w") as handle:
    handle.write("\n".join(lines))
