#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Block RAM sites of each unit, bound before placement
# ============================================================================
# Run by nextpnr-ecp5 as a --pre-place script, with the floorplan table named
# by FLOORPLAN and the variant (tap or inline) by FLOORPLAN_VARIANT.

import csv
import os
import re
import sys

ROWS = (22, 46, 70, 82)
SITES_PER_ROW = 52
VARIANTS = ("tap", "inline")


class FloorplanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_table(path, variant):
    if variant not in VARIANTS:
        raise FloorplanError("variant %r is not one of %s" % (variant, ", ".join(VARIANTS)))
    entries = []
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise FloorplanError("%s: %s" % (path, error))
    for number, row in enumerate(csv.reader(lines), start=1):
        if len(row) != 5:
            raise FloorplanError("%s: entry %d has %d fields, expected 5" % (path, number, len(row)))
        scope, group, site_row, first, count = (field.strip() for field in row)
        if scope not in VARIANTS + ("both",):
            raise FloorplanError("%s: entry %d: variant %r" % (path, number, scope))
        try:
            site_row, first, count = int(site_row), int(first), int(count)
        except ValueError:
            raise FloorplanError("%s: entry %d: row, first site and count must be integers" % (path, number))
        if site_row not in ROWS:
            raise FloorplanError("%s: entry %d: no block RAM row %d" % (path, number, site_row))
        if count < 1 or first < 0 or first + count > SITES_PER_ROW:
            raise FloorplanError("%s: entry %d: sites %d to %d lie outside the row"
                                 % (path, number, first, first + count - 1))
        if scope in ("both", variant):
            entries.append((group, site_row, first, count))
    if not entries:
        raise FloorplanError("%s: no entry for the %s" % (path, variant))
    return entries


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def assign(entries, block_rams, sites):
    # sites: row -> site names left to right
    # A group of several prefixes joined by "|" takes their block RAMs in
    # turn, so the tables of one position in the two halves sit side by side.
    by_group = {}
    for group, _, _, _ in entries:
        if group not in by_group:
            lists = [sorted((name for name in block_rams if name.startswith(prefix + ".")), key=natural_key)
                     for prefix in group.split("|")]
            if len(set(len(members) for members in lists)) != 1:
                raise FloorplanError("the parts of group %s differ in size" % group)
            by_group[group] = [name for members in zip(*lists) for name in members]
    claimed = {}
    for group, members in by_group.items():
        for name in members:
            if name in claimed:
                raise FloorplanError("%s belongs to both %s and %s" % (name, claimed[name], group))
            claimed[name] = group
    unclaimed = sorted(set(block_rams) - set(claimed))
    if unclaimed:
        raise FloorplanError("%d block RAMs have no group, first %s" % (len(unclaimed), unclaimed[0]))

    placement = {}
    taken = {}
    cursor = {group: 0 for group in by_group}
    for group, row, first, count in entries:
        members = by_group[group]
        chosen = members[cursor[group]:cursor[group] + count]
        if len(chosen) != count:
            raise FloorplanError("group %s has %d block RAMs, the table places more" % (group, len(members)))
        cursor[group] += count
        for offset, name in enumerate(chosen):
            site = sites[row][first + offset]
            if site in taken:
                raise FloorplanError("site %s is given to %s and %s" % (site, taken[site], name))
            taken[site] = name
            placement[name] = site
    for group, members in by_group.items():
        if cursor[group] != len(members):
            raise FloorplanError("group %s has %d block RAMs, the table places %d"
                                 % (group, len(members), cursor[group]))
    return placement


def site_rows(site_names):
    rows = {row: [] for row in ROWS}
    for name in site_names:
        match = re.match(r"^X(\d+)/Y(\d+)/EBR\d+$", name)
        if not match or int(match.group(2)) not in rows:
            raise FloorplanError("unexpected block RAM site %s" % name)
        rows[int(match.group(2))].append((int(match.group(1)), name))
    for row, members in rows.items():
        if len(members) != SITES_PER_ROW:
            raise FloorplanError("row %d has %d block RAM sites, expected %d" % (row, len(members), SITES_PER_ROW))
    return {row: [name for _, name in sorted(members)] for row, members in rows.items()}


# ----------------------------------------------------------------------------
# Inside nextpnr
# ----------------------------------------------------------------------------

def run_in_nextpnr(context):
    path = os.environ.get("FLOORPLAN")
    variant = os.environ.get("FLOORPLAN_VARIANT", "")
    try:
        if not path:
            raise FloorplanError("FLOORPLAN names no table")
        entries = read_table(path, variant)
        site_names = []
        for bel in context.getBels():
            if context.getBelType(bel) == "DP16KD":
                site_names.append(str(bel))
        sites = site_rows(site_names)
        cells = {}
        for name, cell in context.cells:
            if cell.type == "DP16KD":
                cells[name] = cell
        placement = assign(entries, cells, sites)
        for name in sorted(placement):
            cell = cells[name]
            if cell.bel:
                raise FloorplanError("%s is already placed at %s" % (name, cell.bel))
            context.bindBel(placement[name], cell, STRENGTH_LOCKED)  # noqa: F821, defined by nextpnr
        print("floorplan: %s, %s: %d block RAMs bound" % (path, variant, len(placement)))
    except FloorplanError as error:
        print("floorplan: error: %s" % error)
        raise


if "ctx" in globals():
    run_in_nextpnr(ctx)  # noqa: F821, defined by nextpnr
else:
    sys.exit("floorplan.py runs inside nextpnr-ecp5 as a --pre-place script")
