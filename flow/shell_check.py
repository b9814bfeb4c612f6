#!/usr/bin/env python3
# ============================================================================
# shell_check.py  Shell identity of the tap and inline images
# ============================================================================

import argparse
import csv
import json
import re
import sys

SHELL_MODULES = ("rx_port", "host_bridge", "flow_bank")
REGION_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
PIN_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
BEL = re.compile(r"X(\d+)/Y(\d+)/")


class CheckError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("%s: %s" % (path, error))


def shell_modules(netlist, path):
    modules = {}
    for name, module in netlist.get("modules", {}).items():
        # $paramod\name\P=V with one parameter, $paramod$hash\name with more
        base = name.split("\\")[1] if name.startswith("$paramod") else name
        if base in SHELL_MODULES:
            modules[name] = module
    for base in SHELL_MODULES:
        if not any(name == base or name.split("\\")[1:2] == [base] for name in modules):
            raise CheckError("%s: shell module %s missing" % (path, base))
    return modules


def canonical(module):
    cells = {}
    for name, cell in module.get("cells", {}).items():
        cells[name] = (cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True),
                       json.dumps(cell.get("connections", {}), sort_keys=True))
    ports = json.dumps(module.get("ports", {}), sort_keys=True)
    return ports, cells


def compare_netlists(first_path, second_path, failures):
    first = shell_modules(load(first_path), first_path)
    second = shell_modules(load(second_path), second_path)
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            failures.append("shell module %s is in one netlist only" % name)
            continue
        first_ports, first_cells = canonical(first[name])
        second_ports, second_cells = canonical(second[name])
        if first_ports != second_ports:
            failures.append("shell module %s: ports differ" % name)
        differing = [cell for cell in set(first_cells) | set(second_cells)
                     if first_cells.get(cell) != second_cells.get(cell)]
        if differing:
            failures.append("shell module %s: %d cells differ, first %s"
                            % (name, len(differing), sorted(differing)[0]))
    return len(first)


def placed_cells(routed, path):
    modules = [module for module in routed.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise CheckError("%s: expected one flattened module" % path)
    cells = {}
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            cells[name] = (cell["type"], bel)
    if not cells:
        raise CheckError("%s: no placed cell" % path)
    return cells


def check_regions(cells, regions, label, failures):
    inside = 0
    for name, (cell_type, bel) in cells.items():
        if cell_type not in REGION_TYPES:
            continue
        for unit, (x0, y0, x1, y1) in regions.items():
            if name.startswith(unit + "."):
                match = BEL.match(bel)
                if not match:
                    failures.append("%s: cell %s has an unparsed BEL %s" % (label, name, bel))
                    break
                x, y = int(match.group(1)), int(match.group(2))
                if x0 <= x <= x1 and y0 <= y <= y1:
                    inside += 1
                else:
                    failures.append("%s: cell %s at %s is outside region %s" % (label, name, bel, unit))
                break
    return inside


def main():
    parser = argparse.ArgumentParser(description="Check that the shell is identical in both images.")
    parser.add_argument("--floorplan", help="region table with columns unit, x0, y0, x1, y1")
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("TAP", "INLINE"),
                        help="synthesized netlists (yosys JSON)")
    parser.add_argument("--routed", nargs=2, required=True, metavar=("TAP", "INLINE"),
                        help="routed netlists (nextpnr --write)")
    args = parser.parse_args()

    failures = []
    try:
        regions = {}
        if args.floorplan:
            with open(args.floorplan) as handle:
                regions = {row["unit"]: tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
                           for row in csv.DictReader(handle) if not row["unit"].startswith("#")}
            if not regions:
                raise CheckError("%s: no region" % args.floorplan)

        modules = compare_netlists(args.netlists[0], args.netlists[1], failures)
        print("shell modules compared: %d" % modules)

        placed = [placed_cells(load(path), path) for path in args.routed]
        if regions:
            for label, cells in zip(("tap", "inline"), placed):
                inside = check_regions(cells, regions, label, failures)
                print("%s: %d shell cells inside their regions" % (label, inside))
                if inside == 0:
                    failures.append("%s: no shell cell found in any region" % label)
        else:
            print("regions: not checked, no floorplan given")

        pins = [{name: bel for name, (cell_type, bel) in cells.items() if cell_type in PIN_TYPES}
                for cells in placed]
        if not pins[0]:
            failures.append("tap: no pin cell")
        for name in sorted(set(pins[0]) | set(pins[1])):
            if pins[0].get(name) != pins[1].get(name):
                failures.append("pin cell %s: tap %s, inline %s" % (name, pins[0].get(name), pins[1].get(name)))
        print("pin cells compared: %d" % len(set(pins[0]) | set(pins[1])))
    except CheckError as error:
        print("shell_check: error: %s" % error)
        print("RESULT: FAIL")
        return 1

    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print("... %d more" % (len(failures) - 40))
    print("RESULT: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
