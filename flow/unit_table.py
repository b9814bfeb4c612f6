#!/usr/bin/env python3
# ============================================================================
# unit_table.py  Cells of each unit after synthesis, beside the estimates
# ============================================================================

import argparse
import re
import sys

CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"]

# Unit rows: name, modules, LUT and block RAM estimate of the requirements
# (None where the requirements give no row)
UNITS = [
    ("receive port: MAC, parser, hash, record FIFO", ["rx_port"], 19200, 60),
    ("bank: flow engine, SRAM controller, FIFOs", ["flow_bank"], 8000, 16),
    ("comparator array and arbiter", ["comparator_array"], 11500, 0),
    ("statistics", ["statistics"], 1500, 9),
    ("host bridge, register bus, identity registers",
     ["host_bridge", "register_bus", "control_registers"], 2500, 8),
    ("port sequencers", ["port_sequencer"], None, None),
    ("bank fronts", ["bank_front"], None, None),
    ("request switch", ["request_switch"], None, None),
    ("classifier switch", ["classifier_switch"], None, None),
    ("verdict merge", ["verdict_merge"], None, None),
    ("flow registers and tick control", ["flow_registers", "tick_control"], None, None),
    ("tap export and sampler", ["tap_export"], 2500, 24),
    ("inline forwarding and policy", ["inline_forward"], 4000, 24),
    ("bypass watchdog and MDIO", ["bypass_watchdog", "mdio_master"], None, None),
    ("clocks, resets, idle transmitters", ["clock_gen", "reset_control", "tx_idle"], None, None),
]


def base_name(module):
    name = module.split("\\")[1] if module.startswith("$paramod") else module
    return name


def parse(path):
    text = open(path).read()
    parts = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    if len(parts) < 3:
        sys.exit("%s: no module sections" % path)
    modules = {}
    hierarchy = None
    for index in range(1, len(parts), 2):
        name, body = parts[index], parts[index + 1]
        counts = {}
        for cell in CELLS:
            match = re.search(r"^\s+(\d+)\s+%s\s*$" % cell, body, re.M)
            counts[cell] = int(match.group(1)) if match else 0
        if name == "design hierarchy":
            hierarchy = body
            totals = counts
        else:
            modules[name] = counts
    if hierarchy is None:
        sys.exit("%s: section 'design hierarchy' missing" % path)
    instances = {}
    for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", hierarchy, re.M):
        if match.group(2) in modules:
            instances[match.group(2)] = int(match.group(1))
    return modules, instances, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="yosys stat report of flow/unit_table.tcl")
    arguments = parser.parse_args()

    modules, instances, totals = parse(arguments.stat)
    claimed = set()
    rows = []
    for label, names, lut_estimate, ram_estimate in UNITS:
        sums = dict.fromkeys(CELLS, 0)
        counted = {}
        for module, counts in modules.items():
            if base_name(module) not in names:
                continue
            claimed.add(module)
            copies = instances.get(module, 1)
            counted[base_name(module)] = counted.get(base_name(module), 0) + copies
            for cell in CELLS:
                sums[cell] += counts[cell] * copies
        if not counted:
            continue
        count = max(counted.values())
        rows.append((label, count, sums, lut_estimate, ram_estimate))

    unclaimed = [m for m in modules if m not in claimed and base_name(m) != "probe_top"]
    if unclaimed:
        sys.exit("modules without a unit row: " + ", ".join(unclaimed))

    header = ["Unit", "Count", "LUT4", "CCU2C", "FF", "DPR16X4", "DP16KD", "LUT est.", "BRAM est."]
    table = [header]
    for label, count, sums, lut_estimate, ram_estimate in rows:
        table.append([label, str(count)] + ["{:,}".format(sums[c]) for c in CELLS]
                     + ["{:,}".format(lut_estimate) if lut_estimate is not None else "none",
                        str(ram_estimate) if ram_estimate is not None else "none"])
    table.append(["whole design, kept hierarchy", ""] + ["{:,}".format(totals[c]) for c in CELLS] + ["", ""])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(cell.ljust(w) for cell, w in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
