#!/usr/bin/env python3
# ============================================================================
# check_cells.py  Netlist primitives against the simulation models
# ============================================================================

import json
import sys

# Primitives with a behavioural model in this run
MODELLED = {
    "LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_IO", "TRELLIS_DPR16X4",
    "DP16KD", "EHXPLLL", "OSCG", "DCCA", "IDDRX1F", "ODDRX1F", "$_TBUF_",
}

with open(sys.argv[1]) as netlist:
    modules = json.load(netlist)["modules"]

# Modules that are not boxes are the design's own hierarchy
design = {name for name, module in modules.items()
          if not module.get("attributes", {}).get("blackbox")}

counts = {}
for name in design:
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind not in design and kind != "$scopeinfo":
            counts[kind] = counts.get(kind, 0) + 1

missing = sorted(kind for kind in counts if kind not in MODELLED)
for kind in missing:
    print(f"check_cells.py: no simulation model for {counts[kind]} {kind} cell(s)")
if missing:
    sys.exit(1)
print("check_cells.py: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))
