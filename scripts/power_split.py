#!/usr/bin/env python3
# ============================================================================
# power_split.py  The top's power at the sign-off workload, by part
# ============================================================================
"""Splits the top's power by the origin of each cell.

Reads the per-instance power that `signoff run` writes for the top at the
sign-off workload (power/instances.tsv of its run folder), its report.json
(unit power and the partitions' share) and the cell origins of
scripts/top_origins.tcl. Gives the power of the top's clock network (tree,
trunk, balance delays and clock gates), its registers, its hold buffers, its
other logic (internal and switching power each) and the leakage of all the
top's cells, against the partitions' share. The figure that the top's clock
target bounds is the clock network's and the hold buffers' power together,
leakage included. Exits 1 when that figure is over --limit-mw, 2 when an
input can't be read or a row can't be parsed.
"""
import argparse
import csv
import json
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GROUPS = ["clock network", "registers", "hold buffers", "other logic"]


def fail(text):
    print(f"ERROR power split: {text}")
    sys.exit(2)


def group_of(origin, cell):
    if origin in ("clock tree", "clock balance", "clock gates"):
        return "clock network"
    if origin.startswith("hold,"):
        return "hold buffers"
    if origin in ("synthesis", "placement repair"):
        return "registers" if REGISTER.match(cell) else "other logic"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--origins", required=True, help="origins.tsv of top_origins.tcl")
    parser.add_argument("--signoff", required=True, help="the top's signoff run folder")
    parser.add_argument("--limit-mw", type=float, required=True,
                        help="bound on the clock network's and hold buffers' power")
    parser.add_argument("--out", required=True, help="JSON summary to write")
    args = parser.parse_args()

    origins = {}
    try:
        with open(args.origins, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                # The database escapes brackets in names; the power table does not
                origins[row["instance"].replace("\\", "")] = (row["origin"], row["cell"])
    except (OSError, KeyError) as error:
        fail(f"{args.origins} can't be read: {error}")
    if not origins:
        fail(f"{args.origins} holds no cell")

    try:
        with open(f"{args.signoff}/report.json") as handle:
            figures = json.load(handle)["figures"]
        unit_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.signoff}/report.json gives no power figures: {error}")

    dynamic = {group: {"internal_mw": 0.0, "switching_mw": 0.0} for group in GROUPS}
    leakage = {group: 0.0 for group in GROUPS}
    seen = 0
    try:
        with open(f"{args.signoff}/power/instances.tsv", newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                name = row["instance"]
                if name not in origins:
                    fail(f"instance {name} of the power table is not in {args.origins}")
                origin, cell = origins[name]
                if cell != row["cell"]:
                    fail(f"{name} is {row['cell']} in the power table and {cell} in the database")
                group = group_of(origin, cell)
                values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
                if group is None:
                    if origin in ("partition", "taps and fill", "bump pads"):
                        continue
                    fail(f"{name} has origin {origin}, which no group takes")
                dynamic[group]["internal_mw"] += values[0]
                dynamic[group]["switching_mw"] += values[1]
                leakage[group] += values[2]
                seen += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.signoff}/power/instances.tsv can't be read: {error}")
    counted = sum(1 for origin, _ in origins.values()
                  if origin not in ("partition", "taps and fill", "bump pads"))
    if seen != counted:
        fail(f"the power table has {seen} of the top's {counted} cells")

    top_mw = sum(sum(parts.values()) for parts in dynamic.values()) + sum(leakage.values())
    bound = sum(sum(dynamic[group].values()) + leakage[group] for group in ("clock network", "hold buffers"))
    summary = {
        "unit_mw": round(unit_mw, 3),
        "partitions_mw": round(macro_mw, 3),
        "top_mw": round(top_mw, 3),
        "groups": {group: {"internal_mw": round(dynamic[group]["internal_mw"], 3),
                           "switching_mw": round(dynamic[group]["switching_mw"], 3),
                           "leakage_mw": round(leakage[group], 4)} for group in GROUPS},
        "leakage_mw": round(sum(leakage.values()), 4),
        "clock_and_hold_mw": round(bound, 3),
        "clock_and_hold_limit_mw": args.limit_mw,
    }
    with open(args.out, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"power unit {unit_mw:.3f} mW: partitions {macro_mw:.3f} mW, top's cells {top_mw:.3f} mW")
    for group in GROUPS:
        print(f"power {group:14s} internal {dynamic[group]['internal_mw']:.3f} mW, "
              f"switching {dynamic[group]['switching_mw']:.3f} mW, leakage {leakage[group]:.4f} mW")
    print(f"power leakage of the top's cells {sum(leakage.values()):.4f} mW")
    print(f"power clock network and hold buffers {bound:.3f} mW (limit {args.limit_mw:.3f} mW)")
    if bound > args.limit_mw:
        print(f"RESULT power split MISSED: {bound:.3f} mW over {args.limit_mw:.3f} mW")
        return 1
    print("RESULT power split MET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
