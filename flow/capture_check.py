#!/usr/bin/env python3
# ============================================================================
# capture_check.py  Half-period paths from falling-edge input registers
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import hold_check
from hold_check import SdfError

DEFAULT_PATTERN = r"(^|\.)port\.data_bit\[[0-9]+\]\.data_pad\$IOL$"
MAXIMUM_DEPTH = 16

# The default margin is 0.667 ns for a duty cycle of 45 % to 55 % at
# 13.333 ns, 0.2 ns for the PLL jitter of the SRAM interface budget, and
# 0.133 ns for the clock skew and the clock inversion in the I/O cell, which
# the SDF gives as zero. The duty cycle and the skew allowance are assumed.
DEFAULT_MARGIN = 1.0


# ----------------------------------------------------------------------------
# Setup times
# ----------------------------------------------------------------------------
# The reader of the hold check keeps only the hold half of each SETUPHOLD.
# It has already accepted every line by then, so this pass only picks up the
# setup half by cell and data port.

def read_setups(path, timing):
    setups = defaultdict(list)                # (cell, data port) -> [(clock port, setup)]
    cell = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = hold_check.INSTANCE.match(text)
            if match:
                cell = hold_check.unescape(match.group(1) or "")
                continue
            match = hold_check.SETUPHOLD.match(text)
            if match:
                values = hold_check.delay(match.groups()[4:7], timing.scale)
                setups[(cell, hold_check.unescape(match.group(2)))].append(
                    (hold_check.unescape(match.group(4)), max(values)))
    return {pin: (entries[0][0], max(value for _, value in entries)) for pin, entries in setups.items()}


# ----------------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------------
# Every route and cell arc is taken at its maximum. A load that is neither a
# register input with a setup check nor the input of a cell arc cannot be
# timed, so it fails the check.

class Paths:

    def __init__(self, timing, setups):
        self.timing = timing
        self.setups = setups
        self.fanout = defaultdict(list)
        for sink, (source, _, high) in timing.driver.items():
            self.fanout[source].append((sink, high))
        self.through = defaultdict(list)      # (cell, input) -> [(output, delay)]
        for cell, arcs in timing.arcs.items():
            for source, target, _, high in arcs:
                self.through[(cell, source)].append((target, high))

    def from_output(self, start, failures):
        found = []
        stack = [(start, 0.0, 0)]
        while stack:
            pin, time, cells = stack.pop()
            loads = self.fanout.get(pin, [])
            if not loads:
                failures.append("%s has no load" % pin_name(pin) if cells == 0
                                else "path from %s ends at %s with no load" % (pin_name(start), pin_name(pin)))
                continue
            for sink, route in loads:
                reached = time + route
                if sink in self.setups:
                    found.append((sink, reached, cells))
                elif sink in self.through:
                    if cells == MAXIMUM_DEPTH:
                        failures.append("path from %s passes more than %d cells" % (pin_name(start), MAXIMUM_DEPTH))
                        continue
                    for output, step in self.through[sink]:
                        stack.append(((sink[0], output), reached + step, cells + 1))
                else:
                    failures.append("load %s of %s has no setup check and no delay arc"
                                    % (pin_name(sink), pin_name(start)))
        return found


def pin_name(pin):
    return "%s/%s" % pin


def clock_pin(timing, tree, pin, failures):
    if pin not in timing.driver:
        failures.append("no clock route to %s" % pin_name(pin))
        return None
    return tree.trace(pin)


def analyse(timing, setups, registers, clock_port, output_port, half_period, margin):
    failures = []
    tree = hold_check.ClockTree(timing, hold_check.clock_ports_of(timing))
    paths = Paths(timing, setups)
    rows = []
    for cell in registers:
        arcs = [high for source, target, _, high in timing.arcs.get(cell, ())
                if source == clock_port and target == output_port]
        if not arcs:
            failures.append("%s has no %s -> %s delay" % (cell, clock_port, output_port))
            continue
        launch = (cell, clock_port)
        launch_root = clock_pin(timing, tree, launch, failures)
        for sink, data, cells in paths.from_output((cell, output_port), failures):
            capture = (sink[0], setups[sink][0])
            capture_root = clock_pin(timing, tree, capture, failures)
            if launch_root is None or capture_root is None:
                continue
            if capture_root != launch_root:
                failures.append("%s is clocked from %s, %s from %s" % (pin_name(sink), pin_name(capture_root),
                                                                       cell, pin_name(launch_root)))
                continue

            # launch clock late, capture clock early, shared part once
            meet = tree.common(launch, capture)
            skew = (tree.late[launch] - tree.late[meet]) - (tree.early[capture] - tree.early[meet])
            arrival = skew + max(arcs) + data + setups[sink][1]
            rows.append((half_period - margin - arrival, arrival, skew, cells, cell, pin_name(sink)))
    rows.sort(key=lambda row: (row[0], row[4], row[5]))
    return rows, failures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the half-period path from each falling-edge input "
                                     "register to its rising-edge load in a routed SDF file.")
    parser.add_argument("sdf", help="SDF file written by nextpnr --sdf")
    parser.add_argument("--count", type=int, required=True, help="number of capture registers expected")
    parser.add_argument("--half-period", type=float, required=True, help="half the clock period, ns")
    parser.add_argument("--margin", type=float, default=DEFAULT_MARGIN,
                        help="duty-cycle error, jitter and clock skew, ns (default %.1f)" % DEFAULT_MARGIN)
    parser.add_argument("--pattern", default=DEFAULT_PATTERN, help="regular expression for the I/O cell names")
    parser.add_argument("--clock-port", default="CLK")
    parser.add_argument("--output-port", default="INFF")
    args = parser.parse_args()

    print("Capture check")
    print()
    print("  sdf          %s" % args.sdf)
    print("  half period  %.3f ns" % args.half_period)
    print("  margin       %.3f ns" % args.margin)
    print("  registers    %d expected, cells matching %s" % (args.count, args.pattern))
    print()
    print("Arrival is the clock to output of the input register, the routing and any logic to")
    print("the loading register, its setup time and the clock skew, all at the maximum, with the")
    print("capture clock taken early. It must not exceed the half period less the margin.")
    print()

    try:
        pattern = re.compile(args.pattern)
        timing = hold_check.read_sdf(args.sdf)
        setups = read_setups(args.sdf, timing)
    except (SdfError, re.error) as error:
        print("capture_check: error: %s" % error)
        print("RESULT: FAIL")
        return 1

    registers = sorted(cell for cell in timing.cell_types if pattern.search(cell))
    half_period = args.half_period * 1000.0
    margin = args.margin * 1000.0
    rows, failures = analyse(timing, setups, registers, args.clock_port, args.output_port, half_period, margin)
    if len(registers) != args.count:
        failures.insert(0, "%d capture registers found, %d expected" % (len(registers), args.count))
    if not rows:
        failures.append("no capture path timed")
    late = sum(1 for row in rows if row[0] < 0)
    if late:
        failures.append("%d paths arrive later than %.3f ns" % (late, (half_period - margin) / 1000.0))

    print("Paths, worst first")
    print()
    print("  %9s  %9s  %9s  %5s  %s" % ("slack", "arrival", "skew", "cells", "from -> to"))
    for slack, arrival, skew, cells, cell, sink in rows:
        print("  %6.3f ns  %6.3f ns  %6.3f ns  %5d  %s/%s -> %s"
              % (slack / 1000.0, arrival / 1000.0, skew / 1000.0, cells, cell, args.output_port, sink))
    print()
    print("SDF lines read: %d, capture registers: %d, paths: %d" % (timing.lines, len(registers), len(rows)))
    print()

    for failure in failures:
        print("FAIL " + failure)
    print("RESULT: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
