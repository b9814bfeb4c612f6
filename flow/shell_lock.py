#!/usr/bin/env python3
# ============================================================================
# shell_lock.py  Shell cell sites, written and applied
# ============================================================================
# Run by python3 it writes the lock file from a routed reference image. Run
# by nextpnr-ecp5 as --pre-place and --pre-route script (lock file named by
# SHELL_LOCK) it binds every shell cell to its site, then checks they stayed.

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

SHELL_MODULES = ("rx_port", "host_bridge", "flow_bank")
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
CLOCK_TYPES = {"EHXPLLL", "DCCA", "DCSC", "OSCG", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF",
               "DLLDELD", "DDRDLL", "DQSBUFM", "EXTREFB", "PCSCLKDIV"}
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")
FEED_CELL = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB\d$")
SLICE_PART = re.compile(r"^(?P<base>.+)\$(CCU2_COMB\d|RAMW_SLICE|RAMW_BLOCK\d|DPRAM_COMB\d)$")
ROLE_KEY = re.compile(r"^(?P<anchor>.+)\$(?P<role>carry_before|carry_after|di_source|di_load)(?P<steps>\d*)$")
LOCK_ATTRIBUTE = "SHELL_LOCK"


class LockError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------------
# A routed JSON image and nextpnr's own context are both reduced to cell
# types, sites and port nets, so every later step is shared.

class Design:

    def __init__(self):
        self.types = {}
        self.bels = {}
        self.parameters = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.users = defaultdict(list)

    def add_pin(self, cell, port, net, output):
        self.pins[cell][port] = net
        if output:
            self.drivers[net] = (cell, port)
        else:
            self.users[net].append((cell, port))

    def carry_step(self, cell, forward):
        if forward:
            users = [user for user, port in self.users.get(self.pins[cell].get("FCO"), []) if port == "FCI"]
            return users[0] if len(users) == 1 else None
        driver = self.drivers.get(self.pins[cell].get("FCI"))
        return driver[0] if driver and driver[1] == "FCO" else None

    def di_source(self, cell):
        driver = self.drivers.get(self.pins[cell].get("DI"))
        return driver[0] if driver else None

    def di_load(self, cell):
        loads = []
        for port in ("F", "OFX"):
            loads += [user for user, pin in self.users.get(self.pins[cell].get(port), []) if pin == "DI"]
        return loads[0] if len(loads) == 1 else None


def load_json(path):
    try:
        with open(path, "rb") as handle:
            raw = handle.read()
        return raw, json.loads(raw)
    except (OSError, ValueError) as error:
        raise LockError("%s: %s" % (path, error))


def design_from_image(image, path):
    modules = [module for module in image.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise LockError("%s: expected one flattened module" % path)
    module = modules[0]
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or name < names[bit]):
                names[bit] = name
    design = Design()
    for name, cell in module["cells"].items():
        design.types[name] = cell["type"]
        design.parameters[name] = cell.get("parameters", {})
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            design.bels[name] = bel
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            wired = [bit for bit in bits if isinstance(bit, int)]
            if not wired:
                continue
            if len(bits) != 1:
                raise LockError("%s: cell %s port %s has %d bits" % (path, name, port, len(bits)))
            design.add_pin(name, port, names.get(wired[0], "$bit%d" % wired[0]),
                           directions.get(port) == "output")
    return design


def pairs(mapping):
    # nextpnr's map iterators serve a for statement, not a comprehension
    result = []
    for key, value in mapping:
        result.append((key, value))
    return result


def design_from_context(context):
    design = Design()
    for name, cell in pairs(context.cells):
        design.types[name] = cell.type
        if cell.bel:
            design.bels[name] = cell.bel
        for port, info in pairs(cell.ports):
            if info.net is not None:
                design.add_pin(name, port, info.net.name, str(info.type).endswith("PORT_OUT"))
    return design


# ----------------------------------------------------------------------------
# Keys, groups and the shell
# ----------------------------------------------------------------------------
# A cell is keyed by its name, except where the name is not stable between
# the variants. The packer numbers carry feed cells across the whole design,
# so those are keyed by their distance along the chain from the nearest cell
# that keeps its synthesis name. A core LUT or flip-flop that must share a
# slice with a shell cell is keyed by that shell cell.

def feed_key(design, cell):
    for forward, role in ((True, "carry_before"), (False, "carry_after")):
        steps, current = 0, cell
        while current is not None and FEED_CELL.match(current) and steps < 8:
            current = design.carry_step(current, forward)
            steps += 1
        if current is not None and not FEED_CELL.match(current):
            return "%s$%s%d" % (current, role, steps)
    raise LockError("carry feed cell %s has no named cell on its chain" % cell)


def resolve(design, key):
    if key in design.types and not FEED_CELL.match(key):
        return key
    match = ROLE_KEY.match(key)
    if not match:
        return None
    cell = resolve(design, match.group("anchor"))
    role = match.group("role")
    if cell is None:
        return None
    if role == "di_source":
        return design.di_source(cell)
    if role == "di_load":
        return design.di_load(cell)
    for _ in range(int(match.group("steps"))):
        cell = design.carry_step(cell, role == "carry_after")
        if cell is None or not FEED_CELL.match(cell):
            return None
    return cell


def cell_groups(design):
    # Cells that nextpnr places as one cluster: a flip-flop and the LUT on its
    # DI input, a carry chain, a distributed RAM with its write slice.
    parent = {cell: cell for cell in design.types}

    def find(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for net, (driver, driver_port) in design.drivers.items():
        for user, user_port in design.users.get(net, []):
            if (driver_port == "FCO" and user_port == "FCI") \
                    or (user_port == "DI" and design.types[user] == "TRELLIS_FF") \
                    or user_port in ("FXA", "FXB") \
                    or design.types[driver] == "TRELLIS_RAMW":
                parent[find(driver)] = find(user)
    bases = {}
    for cell in design.types:
        match = SLICE_PART.match(cell)
        if match:
            parent[find(cell)] = find(bases.setdefault(match.group("base"), cell))
    members = defaultdict(list)
    for cell in design.types:
        members[find(cell)].append(cell)
    return {cell: members[find(cell)] for cell in design.types}


def shell_instances(netlist, path, modules):
    top = [module for module in netlist.get("modules", {}).values()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise LockError("%s: expected one top module" % path)
    instances = []
    for name, cell in top[0].get("cells", {}).items():
        kind = cell["type"]
        base = kind.split("\\")[1] if kind.startswith("$paramod") else kind
        if base in modules:
            instances.append(name)
    if not instances:
        raise LockError("%s: no instance of %s" % (path, ", ".join(modules)))
    return sorted(instances)


def shell_keys(design, instances):
    """Keys of the cells to lock, and the shell cells among them.

    Every fixed-function cell is locked. The clock cells belong to the shell,
    and so does an I/O cell that shares a net with a shell cell, other than a
    constant or a global clock. A core cell clustered with a shell cell is
    locked with it."""
    prefixes = tuple(instance + "." for instance in instances)
    keys = {}
    shell = set()
    for cell, kind in design.types.items():
        key = feed_key(design, cell) if FEED_CELL.match(cell) else cell
        if kind not in FABRIC_TYPES or key.startswith(prefixes):
            keys[cell] = key
        if kind in CLOCK_TYPES or key.startswith(prefixes):
            shell.add(cell)

    pins = [cell for cell, kind in design.types.items() if kind not in FABRIC_TYPES and cell not in shell]
    joined = True
    while joined:
        joined = False
        for cell in pins:
            if cell in shell:
                continue
            for net in design.pins[cell].values():
                driver = design.drivers.get(net)
                if driver and (driver[0].startswith(CONSTANT_DRIVERS) or design.types[driver[0]] == "DCCA"):
                    continue
                ends = [user for user, _ in design.users.get(net, [])] + ([driver[0]] if driver else [])
                if any(end in shell for end in ends if end != cell):
                    shell.add(cell)
                    joined = True
                    break

    groups = cell_groups(design)
    for cell in list(keys):
        for member in groups[cell]:
            if member in keys or cell not in shell:
                continue
            if design.di_source(cell) == member:
                keys[member] = keys[cell] + "$di_source"
            elif design.di_load(cell) == member:
                keys[member] = keys[cell] + "$di_load"
    for cell in list(keys):
        for member in groups[cell]:
            keys.setdefault(member, feed_key(design, member) if FEED_CELL.match(member) else member)
    return keys, shell, groups


# ----------------------------------------------------------------------------
# Lock file
# ----------------------------------------------------------------------------

def write_lock(args):
    raw, image = load_json(args.reference)
    _, netlist = load_json(args.netlist)
    design = design_from_image(image, args.reference)
    instances = shell_instances(netlist, args.netlist, args.module)
    keys, shell, groups = shell_keys(design, instances)
    if not shell:
        raise LockError("%s: no shell cell" % args.reference)

    owners = defaultdict(list)
    for cell, key in keys.items():
        owners[key].append(cell)
    for key, cells in owners.items():
        if len(cells) > 1:
            raise LockError("%s: key %s names %s" % (args.reference, key, ", ".join(sorted(cells))))

    roots = {}
    for cell in keys:
        roots.setdefault(min(keys[member] for member in groups[cell]), groups[cell])
    rows = []
    mixed = []
    for number, root in enumerate(sorted(roots), 1):
        cells = sorted(roots[root], key=lambda cell: keys[cell])
        if any(cell in shell for cell in cells) and any(cell not in shell for cell in cells):
            mixed.append(cells)
        for cell in cells:
            if cell not in design.bels:
                raise LockError("%s: shell cell %s is not placed" % (args.reference, cell))
            rows.append((str(number), design.types[cell], design.bels[cell], keys[cell],
                         cell if cell != keys[cell] else "-"))

    sites = defaultdict(list)
    for row in rows:
        sites[row[2]].append(row[3])
    for bel, cells in sites.items():
        if len(cells) > 1:
            raise LockError("%s: site %s holds %s" % (args.reference, bel, ", ".join(cells)))

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    with open(args.output, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# %s  Sites of the shell cells\n" % os.path.basename(args.output))
        handle.write("# " + "=" * 76 + "\n")
        creator = re.search(r"Version (\S+)\)", image.get("creator", ""))
        handle.write("# Generated by flow/shell_lock.py from %s\n" % args.reference)
        handle.write("# (sha256 %s),\n" % hashlib.sha256(raw).hexdigest())
        handle.write("# written by %s. Do not edit.\n" % (creator.group(1) if creator else "an unknown tool"))
        handle.write("# A group is bound when every cluster that its cells form in the variant\n"
                     "# being placed holds locked cells only.\n\n")
        for instance in instances:
            handle.write("instance  %s\n" % instance)
        handle.write("\n# group  type  site  key  reference name where it differs from the key\n")
        for row in rows:
            handle.write("%-*s  %-*s  %-*s  %s  %s\n" % (widths[0], row[0], widths[1], row[1],
                                                         widths[2], row[2], row[3], row[4]))

    print("reference: %s" % args.reference)
    print("shell instances: %d, shell cells: %d, locked cells: %d in %d groups"
          % (len(instances), len(shell), len(rows), len(roots)))
    print("core cells clustered with shell cells: %d in %d groups"
          % (sum(1 for cells in mixed for cell in cells if cell not in shell), len(mixed)))
    for cells in mixed[:args.list]:
        print("  %s" % ", ".join(keys[cell] for cell in cells))
    print("fixed-function cells of the core, locked where they stand: %d"
          % sum(1 for cell in keys if cell not in shell and design.types[cell] not in FABRIC_TYPES))
    print("cells keyed other than by name: %d" % sum(1 for row in rows if row[4] != "-"))
    print("lock file: %s" % args.output)


def read_lock(path):
    try:
        handle = open(path)
    except OSError as error:
        raise LockError(str(error))
    instances = []
    groups = defaultdict(list)
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "instance" and len(fields) == 2:
                instances.append(fields[1])
            elif len(fields) == 5 and fields[0].isdigit():
                groups[int(fields[0])].append((fields[3], fields[1], fields[2], fields[4]))
            else:
                raise LockError("%s:%d: unparsed line" % (path, number))
    if not instances or not groups:
        raise LockError("%s: no %s" % (path, "shell instance" if not instances else "locked cell"))
    return instances, groups


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def apply_lock(context, path, strength):
    _, lock = read_lock(path)
    design = design_from_context(context)
    groups = cell_groups(design)
    cells = dict(pairs(context.cells))
    bels = set(context.getBels())

    # The packer may pair a shell LUT and flip-flop in one variant and not in
    # the other, so a group is bound whenever every cluster that its cells
    # fall into here is made of cells that the lock binds.
    skipped = []
    resolved = {}
    for number in sorted(lock):
        entries = lock[number]
        targets = [resolve(design, key) for key, _, _, _ in entries]
        if None in targets:
            skipped.append((number, entries[0][0], "%s not found" % entries[targets.index(None)][0]))
        elif any(design.types[cell] != kind for cell, (_, kind, _, _) in zip(targets, entries)):
            skipped.append((number, entries[0][0], "cell type differs"))
        else:
            resolved[number] = targets
    while True:
        locked_cells = {cell for targets in resolved.values() for cell in targets}
        outside = {}
        for number, targets in resolved.items():
            extra = sorted({member for cell in targets for member in groups[cell]} - locked_cells)
            if extra:
                outside[number] = extra
        if not outside:
            break
        for number, extra in outside.items():
            skipped.append((number, lock[number][0][0], "cluster differs (%s)" % ", ".join(extra[:3])))
            del resolved[number]
    skipped.sort()

    renamed = []
    moved = []
    placed = {}
    bound = 0
    preplaced = 0
    for number in sorted(resolved):
        entries = lock[number]
        targets = resolved[number]
        for cell, (key, _, bel, reference) in zip(targets, entries):
            if cell != (key if reference == "-" else reference):
                renamed.append((key, cell, key if reference == "-" else reference))
            info = cells[cell]
            constrained = dict(pairs(info.attrs)).get("BEL")
            if constrained is not None and str(constrained) != bel:
                raise LockError("%s is constrained to %s, the lock gives %s" % (cell, constrained, bel))
            # The packer places the global buffers before any script runs, and
            # their order depends on every clock of the netlist, so a buffer
            # may sit on another buffer site than in the reference. It is
            # moved, and a buffer on its locked site takes its old one.
            if info.bel and str(info.bel) != bel and design.types[cell] == "DCCA" and bel in bels:
                moved_from = str(info.bel)
                other = context.getBoundBelCell(bel)
                if other is not None and other.type != "DCCA":
                    raise LockError("%s: site %s already holds %s" % (cell, bel, other.name))
                context.unbindBel(moved_from)
                if other is not None:
                    context.unbindBel(bel)
                    context.bindBel(moved_from, other, strength)
                context.bindBel(bel, info, strength)
                moved.append((cell, moved_from, bel, other.name if other is not None else None))
                bound += 1
            elif info.bel:
                if info.bel != bel:
                    raise LockError("%s was placed at %s before placement, the lock gives %s"
                                    % (cell, info.bel, bel))
                if design.types[cell] == "DCCA":
                    context.unbindBel(bel)
                    context.bindBel(bel, info, strength)
                preplaced += 1
            else:
                if bel not in bels:
                    raise LockError("%s: no site %s in this device" % (cell, bel))
                other = context.getBoundBelCell(bel)
                if other is not None:
                    raise LockError("%s: site %s already holds %s" % (cell, bel, other.name))
                context.bindBel(bel, info, strength)
                bound += 1
                placed[cell] = (number, bel)
                continue
            placed[cell] = (number, None)

    # A cluster formed here of cells that the reference held apart can land
    # on sites that are not legal together. Such clusters are released whole
    # and left to the placer.
    released = set()
    while True:
        invalid = sorted({bel for entries in lock.values() for _, _, bel, _ in entries
                          if context.getBoundBelCell(bel) is not None
                          and not context.isBelLocationValid(bel, False)})
        if not invalid:
            break
        progress = False
        for bel in invalid:
            holder = context.getBoundBelCell(bel)
            if holder is None:
                continue
            for member in groups[str(holder.name)]:
                number, site = placed.get(member, (None, None))
                if site is None or member in released:
                    continue
                context.unbindBel(site)
                released.add(member)
                bound -= 1
                progress = True
        if not progress:
            raise LockError("%d locked sites are not legal together, first %s" % (len(invalid), invalid[0]))
    for cell in placed:
        if cell not in released:
            info = cells[cell]
            info.setAttr(LOCK_ATTRIBUTE, str(info.bel))

    print("shell lock: %s" % path)
    print("shell lock: %d cells bound, %d already placed at their site, %d of %d groups not bound, "
          "%d cells released" % (bound, preplaced, len(skipped), len(lock), len(released)))
    for number, key, reason in skipped:
        print("shell lock: group %d (%s) not bound, %s" % (number, key, reason))
    for cell in sorted(released):
        print("shell lock: %s (group %d) released, its cluster's sites are not legal together here"
              % (cell, placed[cell][0]))
    for cell, old, new, other in moved:
        print("shell lock: global buffer %s moved from %s to %s%s"
              % (cell, old, new, ", %s moved to %s" % (other, old) if other else ""))
    print("shell lock: %d cells named differently from the reference" % len(renamed))
    for key, cell, reference in renamed[:20]:
        print("shell lock: %s here, %s in the reference (%s)" % (cell, reference, key))
    if len(renamed) > 20:
        print("shell lock: ... %d more" % (len(renamed) - 20))


def verify_lock(context):
    checked = 0
    moved = []
    for name, cell in pairs(context.cells):
        attributes = dict(pairs(cell.attrs))
        if LOCK_ATTRIBUTE not in attributes:
            continue
        site = str(attributes[LOCK_ATTRIBUTE])
        checked += 1
        if cell.bel != site:
            moved.append((name, site, cell.bel))
    print("shell lock: %d locked cells checked after placement, %d moved" % (checked, len(moved)))
    for name, site, bel in moved[:40]:
        print("shell lock: %s moved from %s to %s" % (name, site, bel))
    if moved:
        raise LockError("%d locked cells moved" % len(moved))
    if not checked:
        raise LockError("no locked cell found after placement")


def run_in_nextpnr(context):
    try:
        path = os.environ.get("SHELL_LOCK")
        if not path:
            raise LockError("SHELL_LOCK names no lock file")
        if all(cell.bel for _, cell in pairs(context.cells)):
            verify_lock(context)
        else:
            apply_lock(context, path, STRENGTH_LOCKED)  # noqa: F821, defined by nextpnr
    except LockError as error:
        print("shell lock: error: %s" % error)
        raise


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the shell lock file from a routed reference image.")
    parser.add_argument("--reference", required=True, help="routed reference image (nextpnr --write)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the reference (yosys JSON)")
    parser.add_argument("--output", required=True, help="lock file to write")
    parser.add_argument("--module", action="append", help="shell module (default %s)" % " ".join(SHELL_MODULES))
    parser.add_argument("--list", type=int, default=20, help="groups with core cells to list")
    args = parser.parse_args()
    args.module = tuple(args.module or SHELL_MODULES)
    try:
        write_lock(args)
    except LockError as error:
        print("shell_lock: error: %s" % error)
        return 1
    return 0


if "ctx" in globals():
    run_in_nextpnr(ctx)  # noqa: F821, defined by nextpnr
elif __name__ == "__main__":
    sys.exit(main())
