#!/usr/bin/env python3
# ============================================================================
# shell_check.py  Shell identity of the tap and inline images
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_lock import (CONSTANT_DRIVERS, FABRIC_TYPES, SHELL_MODULES, LockError,  # noqa: E402
                        design_from_image, load_json, shell_instances, shell_keys)

REGION_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
PIN_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
BEL = re.compile(r"X(\d+)/Y(\d+)/")
LABELS = ("tap", "inline")


class CheckError(Exception):
    pass


def load(path):
    try:
        return load_json(path)[1]
    except LockError as error:
        raise CheckError(str(error))


# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

def module_base(name):
    # $paramod\name\P=V with one parameter, $paramod$hash\name with more
    return name.split("\\")[1] if name.startswith("$paramod") else name


def shell_modules(netlist, path, names):
    modules = {name: module for name, module in netlist.get("modules", {}).items()
               if module_base(name) in names}
    for base in names:
        if not any(module_base(name) == base for name in modules):
            raise CheckError("%s: shell module %s missing" % (path, base))
    return modules


def canonical(module):
    cells = {}
    for name, cell in module.get("cells", {}).items():
        cells[name] = (cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True),
                       json.dumps(cell.get("connections", {}), sort_keys=True))
    ports = json.dumps(module.get("ports", {}), sort_keys=True)
    return ports, cells


def compare_netlists(netlists, paths, names, failures):
    first, second = [shell_modules(netlist, path, names) for netlist, path in zip(netlists, paths)]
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


# ----------------------------------------------------------------------------
# Routed images
# ----------------------------------------------------------------------------
# Every shell cell is found by the key the lock uses, then its type, site,
# parameters and the shell side of every net on its ports are compared.
# Core cells that share a slice with a shell cell are compared by site only.

class Image:

    def __init__(self, path, instances):
        self.design = design_from_image(load(path), path)
        try:
            self.keys, self.shell, _ = shell_keys(self.design, instances)
        except LockError as error:
            raise CheckError("%s: %s" % (path, error))
        prefixes = tuple(instance + "." for instance in instances)
        if not any(self.keys[cell].startswith(prefixes) for cell in self.shell):
            raise CheckError("%s: no cell of the shell instances %s" % (path, ", ".join(instances)))
        self.cells = {key: cell for cell, key in self.keys.items()}
        self.views = {}
        unplaced = sorted(cell for cell in self.keys if cell not in self.design.bels)
        if unplaced:
            raise CheckError("%s: %d shell cells are not placed, first %s" % (path, len(unplaced), unplaced[0]))

    def endpoint(self, pin):
        cell, port = pin
        return "%s/%s" % (self.keys[cell], port) if cell in self.keys else None

    def net_view(self, cell, port):
        net = self.design.pins[cell].get(port)
        if net is None:
            return None
        if net not in self.views:
            driver = self.design.drivers.get(net)
            if driver and driver[0].startswith(CONSTANT_DRIVERS):
                self.views[net] = ("constant " + driver[0][len("$PACKER_"):], ())
            else:
                source = (self.endpoint(driver) or "outside") if driver else "undriven"
                users = sorted(filter(None, (self.endpoint(user) for user in self.design.users.get(net, []))))
                self.views[net] = (source, tuple(users))
        return self.views[net]


def compare_images(images, failures):
    counts = Counter()
    keys = [set(image.cells) for image in images]
    for label, own, other in ((LABELS[0], keys[0], keys[1]), (LABELS[1], keys[1], keys[0])):
        for key in sorted(own - other):
            failures.append("cell %s is in the %s image only" % (key, label))
    nets = set()
    renamed = []
    for key in sorted(keys[0] & keys[1]):
        cells = [image.cells[key] for image in images]
        designs = [image.design for image in images]
        if cells[0] != cells[1]:
            renamed.append((key, cells[0], cells[1]))
        roles = [cell in image.shell for cell, image in zip(cells, images)]
        if roles[0] != roles[1]:
            failures.append("cell %s belongs to the shell in the %s image only" % (key, LABELS[roles.index(True)]))
        shell = all(roles)
        types = [design.types[cell] for design, cell in zip(designs, cells)]
        sites = [design.bels[cell] for design, cell in zip(designs, cells)]
        if types[0] != types[1]:
            failures.append("cell %s: type %s in the tap, %s in the inline image" % (key, types[0], types[1]))
            continue
        if sites[0] != sites[1]:
            failures.append("cell %s: site %s in the tap, %s in the inline image" % (key, sites[0], sites[1]))
        else:
            counts["same site" if shell else "core same site"] += 1
        if types[0] in PIN_TYPES:
            counts["pins"] += 1
        if not shell:
            counts["core"] += 1
            continue
        counts["shell"] += 1
        if types[0] in PIN_TYPES:
            counts["shell pins"] += 1
        elif types[0] not in FABRIC_TYPES:
            counts["fixed"] += 1
        parameters = [design.parameters[cell] for design, cell in zip(designs, cells)]
        if parameters[0] != parameters[1]:
            names = sorted(name for name in set(parameters[0]) | set(parameters[1])
                           if parameters[0].get(name) != parameters[1].get(name))
            failures.append("cell %s: parameter %s differs" % (key, names[0]))
        ports = set(designs[0].pins[cells[0]]) | set(designs[1].pins[cells[1]])
        for port in sorted(ports):
            views = [image.net_view(cell, port) for image, cell in zip(images, cells)]
            if views[0] != views[1]:
                failures.append("cell %s port %s: connected to %s in the tap, %s in the inline image"
                                % (key, port, describe(views[0]), describe(views[1])))
            elif views[0] is not None:
                nets.add(designs[0].pins[cells[0]][port])
    counts["nets"] = len(nets)
    return counts, renamed


def describe(view):
    if view is None:
        return "nothing"
    source, users = view
    return "%s driving %d shell pins" % (source, len(users))


def check_regions(image, regions, label, failures):
    inside = 0
    for cell, key in image.keys.items():
        if image.design.types[cell] not in REGION_TYPES or cell not in image.shell:
            continue
        for unit, (x0, y0, x1, y1) in regions.items():
            if key.startswith(unit + "."):
                bel = image.design.bels[cell]
                match = BEL.match(bel)
                if not match:
                    failures.append("%s: cell %s has an unparsed site %s" % (label, key, bel))
                    break
                x, y = int(match.group(1)), int(match.group(2))
                if x0 <= x <= x1 and y0 <= y <= y1:
                    inside += 1
                else:
                    failures.append("%s: cell %s at %s is outside region %s" % (label, key, bel, unit))
                break
    return inside


def main():
    parser = argparse.ArgumentParser(description="Check that the shell is identical in both images.")
    parser.add_argument("--floorplan", help="region table with columns unit, x0, y0, x1, y1")
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("TAP", "INLINE"),
                        help="synthesized netlists (yosys JSON)")
    parser.add_argument("--routed", nargs=2, required=True, metavar=("TAP", "INLINE"),
                        help="routed netlists (nextpnr --write)")
    parser.add_argument("--module", action="append", help="shell module (default %s)" % " ".join(SHELL_MODULES))
    parser.add_argument("--list", type=int, default=40, help="failures to print (default 40)")
    args = parser.parse_args()
    modules = tuple(args.module or SHELL_MODULES)

    failures = []
    try:
        regions = {}
        if args.floorplan:
            try:
                with open(args.floorplan) as handle:
                    regions = {row["unit"]: tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
                               for row in csv.DictReader(handle) if not row["unit"].startswith("#")}
            except (OSError, KeyError, ValueError) as error:
                raise CheckError("%s: %s" % (args.floorplan, error))
            if not regions:
                raise CheckError("%s: no region" % args.floorplan)

        netlists = [load(path) for path in args.netlists]
        print("shell modules compared: %d" % compare_netlists(netlists, args.netlists, modules, failures))
        instances = [shell_instances(netlist, path, modules) for netlist, path in zip(netlists, args.netlists)]
        if instances[0] != instances[1]:
            raise CheckError("shell instances differ: %s against %s" % (instances[0], instances[1]))

        images = [Image(path, instances[0]) for path in args.routed]
        if regions:
            for label, image in zip(LABELS, images):
                inside = check_regions(image, regions, label, failures)
                print("%s: %d shell cells inside their regions" % (label, inside))
                if inside == 0:
                    failures.append("%s: no shell cell found in any region" % label)
        else:
            print("regions: not checked, no floorplan given")

        counts, renamed = compare_images(images, failures)
        print("shell cells compared: %d (%d I/O cells, %d clock cells), %d on the same site"
              % (counts["shell"], counts["shell pins"], counts["fixed"], counts["same site"]))
        print("core cells compared by site (core I/O cells, cells clustered with a shell cell): %d, %d on the same site"
              % (counts["core"], counts["core same site"]))
        print("shell nets compared: %d" % counts["nets"])
        print("cells named differently in the two images, matched by carry chain or slice: %d" % len(renamed))
        for key, first, second in renamed[:10]:
            print("  %s in the tap, %s in the inline image" % (first, second))
        if len(renamed) > 10:
            print("  ... %d more" % (len(renamed) - 10))
        if counts["pins"] == 0:
            failures.append("no pin cell")
    except (CheckError, LockError) as error:
        print("shell_check: error: %s" % error)
        print("RESULT: FAIL")
        return 1

    for failure in failures[:args.list]:
        print("FAIL " + failure)
    if len(failures) > args.list:
        print("... %d more" % (len(failures) - args.list))
    print("RESULT: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
