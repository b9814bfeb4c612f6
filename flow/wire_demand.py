#!/usr/bin/env python3
# ============================================================================
# wire_demand.py  Wire demand of a placed design, by net kind and unit
# ============================================================================
# The demand of a net is its half-perimeter in tiles, weighted for fanout as
# in RUDY, so it estimates routing need before the router runs. Global clock
# nets are left out, because they use the clock network.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

GLOBAL_DRIVERS = {"DCCA", "EHXPLLL", "DCSC"}
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
SITE = re.compile(r"^X(\d+)/Y(\d+)/")


class DemandError(Exception):
    pass


def fanout_weight(sinks):
    if sinks <= 3:
        return 1.0
    if sinks < 50:
        return 1.0 + 0.3 * (sinks - 3) ** 0.5
    return 2.8 + 0.02 * sinks ** 0.5


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("receive"):
        return "receive ports"
    if parts[0] == "manager" and len(parts) > 1:
        if parts[1].startswith("sequencer"):
            return "port sequencers"
        return "manager." + parts[1]
    if parts[0] == "comparator" and len(parts) > 1:
        return "comparator." + parts[1].split("[")[0]
    return parts[0]


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise DemandError("%s: %s" % (path, error))
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise DemandError("%s: expected one top module, found %d" % (path, len(tops)))
    return tops[0]


def placed_nets(top):
    types, sites = {}, {}
    for name, cell in top["cells"].items():
        types[name] = cell["type"]
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            match = SITE.match(bel)
            if not match:
                raise DemandError("cell %s has an unreadable site %s" % (name, bel))
            sites[name] = (int(match.group(1)), int(match.group(2)))
    if not sites:
        raise DemandError("no placed cell; give a placed or routed image")
    unplaced = [name for name in types if name not in sites]
    if unplaced:
        raise DemandError("%d cells are not placed, first %s" % (len(unplaced), unplaced[0]))

    drivers, loads = {}, defaultdict(list)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    loads[bit].append(name)
    return types, sites, drivers, loads


def measure(top):
    types, sites, drivers, loads = placed_nets(top)
    by_kind, nets_by_kind = Counter(), Counter()
    by_unit, by_pair = Counter(), Counter()
    for bit, users in loads.items():
        driver = drivers.get(bit)
        if driver is None or types[driver] in GLOBAL_DRIVERS:
            continue
        cells = [driver] + users
        xs = [sites[cell][0] for cell in cells]
        ys = [sites[cell][1] for cell in cells]
        demand = (max(xs) - min(xs) + max(ys) - min(ys)) * fanout_weight(len(users))
        kinds = {types[cell] for cell in cells}
        kind = "block RAM" if "DP16KD" in kinds else "I/O" if kinds & IO_TYPES else "logic"
        by_kind[kind] += demand
        nets_by_kind[kind] += 1
        by_unit[unit_of(driver)] += demand
        target = Counter(unit_of(user) for user in users).most_common(1)[0][0]
        by_pair[(unit_of(driver), target)] += demand
    return by_kind, nets_by_kind, by_unit, by_pair


def main():
    parser = argparse.ArgumentParser(description="Estimate the wire demand of a placed design.")
    parser.add_argument("image", help="placed or routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--units", type=int, default=12, help="units and unit pairs to list")
    args = parser.parse_args()
    try:
        by_kind, nets_by_kind, by_unit, by_pair = measure(load(args.image))
    except DemandError as error:
        print("wire_demand: error: %s" % error)
        return 1
    total = sum(by_kind.values())
    print("total demand %.0f tiles" % total)
    for kind in ("logic", "block RAM", "I/O"):
        nets = nets_by_kind[kind]
        print("%-10s %9.0f  %5.1f %%  %6d nets  %5.1f a net"
              % (kind, by_kind[kind], 100 * by_kind[kind] / total, nets, by_kind[kind] / nets if nets else 0))
    print("by driving unit")
    for unit, demand in by_unit.most_common(args.units):
        print("  %-32s %9.0f  %5.1f %%" % (unit, demand, 100 * demand / total))
    print("by driving and most loaded unit")
    for (source, target), demand in by_pair.most_common(args.units):
        print("  %-24s -> %-24s %9.0f  %5.1f %%" % (source, target, demand, 100 * demand / total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
