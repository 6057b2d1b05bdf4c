#!/usr/bin/env python3
# ============================================================================
# eco1_frozen.py  Frozen table of ECO 1 from the stage's removed cells
# ============================================================================
import sys

removed_file, output = sys.argv[1], sys.argv[2]
with open(removed_file) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    sys.exit("eco1_frozen: no removed cells listed")
logic = sorted(name for name in names if not name.startswith(("FILLER", "DECAP", "ECO1_FILL")))
fill = sorted(set(names) - set(logic))

lines = [
    "# " + "=" * 76,
    "# bru-eco1_frozen.toml  Frozen layout of ECO 1",
    "# " + "=" * 76,
    "",
    "# Written by eco/eco1_frozen.py from the cells that eco/eco1.tcl removed:",
    f"# the {len(logic)} gates of the replaced cones. The {len(fill)} fill and decap cells under",
    "# the new cells are not listed, since the check does not count fill.",
    "[frozen]",
    'start  = "build/bru/results/asap7/bru/base/6_final.odb"',
    'keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
    "except = [",
]
lines += [f'  "{name}",' for name in logic]
lines += [
    "]",
    'reason = "gates of the cones that ECO 1 replaced, left without a load and removed"',
    "",
]
with open(output, "w") as handle:
    handle.write("\n".join(lines))
