#!/usr/bin/env python3
# ============================================================================
# hold_check.py  Hold slack of every clock from a routed SDF file
# ============================================================================

import argparse
import heapq
import re
import sys
from collections import defaultdict

NUMBER = r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
TRIPLE = r"\(" + NUMBER + ":" + NUMBER + ":" + NUMBER + r"\)"
NAME = r"((?:\\.|[^\s()\\])+)"

HEADER = re.compile(r"^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION)\s+\"[^\"]*\"\)$")
DIVIDER = re.compile(r"^\(DIVIDER\s+(\S)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE\s+(1|10|100)\s*(ps|ns)\)$")
CELLTYPE = re.compile(r"^\(CELLTYPE\s+\"([^\"]*)\"\)$")
INSTANCE = re.compile(r"^\(INSTANCE(?:\s+" + NAME + r")?\s*\)$")
INTERCONNECT = re.compile(r"^\(INTERCONNECT\s+" + NAME + r"\s+" + NAME + r"\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)$")
IOPATH = re.compile(r"^\(IOPATH\s+" + NAME + r"\s+" + NAME + r"\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD\s+\((posedge|negedge)\s+" + NAME + r"\)\s+\((posedge|negedge)\s+" + NAME
                       + r"\)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)$")
SINGLE_CHECK = re.compile(r"^\((PERIOD|WIDTH)\s+\((posedge|negedge)\s+" + NAME + r"\)\s+" + TRIPLE + r"\)$")
OPENERS = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}

CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")


class SdfError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# ----------------------------------------------------------------------------
# SDF reader
# ----------------------------------------------------------------------------
# nextpnr writes one construct a line. Every line must be one of the forms
# below, so a line of any other shape fails the check.

class Timing:

    def __init__(self):
        self.scale = 1.0
        self.divider = "/"
        self.driver = {}                      # sink pin -> (driver pin, min, max)
        self.arcs = defaultdict(list)         # cell -> [(from port, to port, min, max)]
        self.checks = []                      # (cell, data port, clock port, edge, hold)
        self.cell_types = {}
        self.lines = 0

    def pin(self, text):
        cell, divider, port = unescape(text).rpartition(self.divider)
        if not divider or not cell:
            raise SdfError("pin %s has no cell" % text)
        return cell, port


def delay(values, scale):
    return [float(value) * scale for value in values]


def read_sdf(path):
    timing = Timing()
    try:
        handle = open(path)
    except OSError as error:
        raise SdfError(str(error))
    depth = 0
    cell = None
    cell_type = None
    closed = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            timing.lines = number
            if closed and text:
                raise SdfError("%s:%d: text after the end of the file" % (path, number))
            if not text:
                continue
            if text == ")":
                depth -= 1
                if depth < 0:
                    raise SdfError("%s:%d: unbalanced parenthesis" % (path, number))
                closed = depth == 0
                continue
            if text in OPENERS:
                if text == "(CELL":
                    cell, cell_type = None, None
                depth += 1
                continue
            match = CELLTYPE.match(text)
            if match:
                cell_type = match.group(1)
                continue
            match = INSTANCE.match(text)
            if match:
                cell = unescape(match.group(1) or "")
                timing.cell_types[cell] = cell_type
                continue
            match = INTERCONNECT.match(text)
            if match:
                source = timing.pin(match.group(1))
                sink = timing.pin(match.group(2))
                values = delay(match.groups()[2:], timing.scale)
                if sink in timing.driver:
                    raise SdfError("%s:%d: second driver for %s/%s" % (path, number, sink[0], sink[1]))
                timing.driver[sink] = (source, min(values[0], values[3]), max(values[2], values[5]))
                continue
            match = IOPATH.match(text)
            if match:
                if cell is None:
                    raise SdfError("%s:%d: IOPATH outside a cell" % (path, number))
                values = delay(match.groups()[2:], timing.scale)
                timing.arcs[cell].append((unescape(match.group(1)), unescape(match.group(2)),
                                          min(values[0], values[3]), max(values[2], values[5])))
                continue
            match = SETUPHOLD.match(text)
            if match:
                if cell is None:
                    raise SdfError("%s:%d: SETUPHOLD outside a cell" % (path, number))
                values = delay(match.groups()[4:], timing.scale)
                timing.checks.append((cell, unescape(match.group(2)), unescape(match.group(4)),
                                      match.group(3), max(values[3:6])))
                continue
            if SINGLE_CHECK.match(text) or HEADER.match(text):
                continue
            match = TIMESCALE.match(text)
            if match:
                timing.scale = float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)
                continue
            match = DIVIDER.match(text)
            if match:
                timing.divider = match.group(1)
                continue
            raise SdfError("%s:%d: unparsed line: %s" % (path, number, text[:120]))
    if timing.lines == 0:
        raise SdfError("%s: empty file" % path)
    if not closed:
        raise SdfError("%s: file ends inside an open construct (depth %d)" % (path, depth))
    return timing


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each register clock pin is traced back through the routing and through
# single-input buffers to the clock root. Arrivals are kept from the root at
# the minimum and the maximum, so the common part of two clock paths can be
# taken out of the skew.

class ClockTree:

    def __init__(self, timing, clock_ports):
        self.timing = timing
        self.clock_ports = clock_ports
        self.parent = {}
        self.early = {}
        self.late = {}
        self.root = {}
        self.depth = {}
        self.buffer_inputs = defaultdict(list)
        for cell, arcs in timing.arcs.items():
            for source, target, low, high in arcs:
                if source not in clock_ports.get(timing.cell_types.get(cell), ()):
                    self.buffer_inputs[(cell, target)].append(((cell, source), low, high))

    def trace(self, pin):
        path = []
        node = pin
        while node not in self.root:
            if node in path:
                raise SdfError("clock path of %s/%s loops at %s/%s" % (pin + node))
            path.append(node)
            step = self.timing.driver.get(node)
            if step is None:
                inputs = self.buffer_inputs.get(node, [])
                step = inputs[0] if len(inputs) == 1 else None
            if step is None:
                self.root[node] = node
                self.parent[node] = None
                self.early[node] = self.late[node] = 0.0
                self.depth[node] = 0
                break
            self.parent[node] = step
            node = step[0]
        for node in reversed(path):
            step = self.parent[node]
            if step is None:
                continue
            source, low, high = step
            self.root[node] = self.root[source]
            self.early[node] = self.early[source] + low
            self.late[node] = self.late[source] + high
            self.depth[node] = self.depth[source] + 1
        return self.root[pin]

    def branch(self, pin):
        step = self.parent.get(pin)
        return step[0] if step else pin

    def common(self, first, second):
        while self.depth[first] > self.depth[second]:
            first = self.parent[first][0]
        while self.depth[second] > self.depth[first]:
            second = self.parent[second][0]
        while first != second:
            first = self.parent[first][0]
            second = self.parent[second][0]
        return first


# ----------------------------------------------------------------------------
# Hold analysis
# ----------------------------------------------------------------------------

def clock_ports_of(timing):
    ports = defaultdict(set)
    for cell, _, clock, _, _ in timing.checks:
        ports[timing.cell_types.get(cell)].add(clock)
    return ports


def analyse(timing):
    clock_ports = clock_ports_of(timing)
    tree = ClockTree(timing, clock_ports)

    # data graph: routing and combinational arcs, at the minimum
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for sink, (source, low, _) in timing.driver.items():
        fanout[source].append((sink, low))
        fanin[sink].append((source, low))
    launches = defaultdict(list)              # (cell, output) -> [(clock pin, clock to output)]
    for cell, arcs in timing.arcs.items():
        cell_clocks = clock_ports.get(timing.cell_types.get(cell), ())
        for source, target, low, _ in arcs:
            if source in cell_clocks:
                launches[(cell, target)].append(((cell, source), low))
            else:
                fanout[(cell, source)].append(((cell, target), low))
                fanin[(cell, target)].append(((cell, source), low))

    falling = {cell for cell, _, _, edge, _ in timing.checks if edge == "negedge"}

    checks = defaultdict(list)                # data pin -> [(clock pin, hold)]
    for cell, data, clock, _, hold in timing.checks:
        checks[(cell, data)].append(((cell, clock), hold))

    clocks = defaultdict(lambda: {"launch": set(), "capture": set(), "branches": set(),
                                  "endpoints": 0, "worst": None, "negative": 0, "crossing": set()})
    constant = set()
    groups = defaultdict(list)
    for output, sources in launches.items():
        for clock_pin, clock_to_output in sources:
            root = tree.trace(clock_pin)
            if root[0].startswith(CONSTANT_DRIVERS):
                constant.add(clock_pin[0])
                continue
            branch = tree.branch(clock_pin)
            groups[(root, branch)].append((output, tree.early[clock_pin] - tree.early[branch] + clock_to_output))
            clocks[root]["launch"].add(clock_pin[0])
            clocks[root]["branches"].add(branch[0])
    for pin, entries in checks.items():
        for clock_pin, _ in entries:
            root = tree.trace(clock_pin)
            if not root[0].startswith(CONSTANT_DRIVERS):
                clocks[root]["capture"].add(clock_pin[0])
                clocks[root]["branches"].add(tree.branch(clock_pin)[0])

    # minimum arrival from each launching branch, relative to the branch
    worst = {}
    for (root, branch), starts in sorted(groups.items()):
        arrival = {}
        queue = []
        for output, time in starts:
            if time < arrival.get(output, float("inf")):
                arrival[output] = time
                queue.append((time, output))
        heapq.heapify(queue)
        while queue:
            time, pin = heapq.heappop(queue)
            if time > arrival[pin]:
                continue
            for sink, step in fanout.get(pin, ()):
                reached = time + step
                if reached < arrival.get(sink, float("inf")):
                    arrival[sink] = reached
                    heapq.heappush(queue, (reached, sink))
        for pin, time in arrival.items():
            for clock_pin, hold in checks.get(pin, ()):
                if tree.root[clock_pin] != root:
                    clocks[root]["crossing"].add(pin)
                    continue
                meet = tree.common(branch, clock_pin)
                slack = (time + tree.early[branch] - tree.early[meet]
                         - (tree.late[clock_pin] - tree.late[meet]) - hold)
                key = (pin, clock_pin)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, root)

    for (pin, clock_pin), (slack, root) in worst.items():
        entry = clocks[root]
        entry["endpoints"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, pin)
        if slack < 0:
            entry["negative"] += 1

    violations = []
    for (pin, clock_pin), (slack, root) in sorted(worst.items(), key=lambda item: item[1][0]):
        if slack < 0:
            violations += paths_into(pin, clock_pin, root, tree, fanin, launches, checks)
    return clocks, violations, constant, falling


def paths_into(pin, clock_pin, root, tree, fanin, launches, checks):
    """Every launching register of the capture clock with a negative slack into pin.

    The launch side is taken from its clock branch, as in the forward pass, so
    a register that captures its own output is judged with the spread of its
    last clock arc."""
    hold = max(value for clock, value in checks[pin] if clock == clock_pin)
    distance = {pin: 0.0}
    queue = [(0.0, pin)]
    found = []
    while queue:
        time, node = heapq.heappop(queue)
        if time > distance[node]:
            continue
        for launch_pin, clock_to_output in launches.get(node, ()):
            if tree.root.get(launch_pin) != root:
                continue
            meet = tree.common(tree.branch(launch_pin), clock_pin)
            slack = (tree.early[launch_pin] - tree.early[meet] + clock_to_output + time
                     - (tree.late[clock_pin] - tree.late[meet]) - hold)
            if slack < 0:
                found.append((slack, launch_pin, pin, clock_pin))
        for source, step in fanin.get(node, ()):
            reached = time + step
            if reached < distance.get(source, float("inf")):
                distance[source] = reached
                heapq.heappush(queue, (reached, source))
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def pin_name(pin):
    return "%s/%s" % pin


def main():
    parser = argparse.ArgumentParser(description="Check hold slack within every clock from a routed SDF file.")
    parser.add_argument("sdf", help="SDF file written by nextpnr --sdf")
    parser.add_argument("--list", type=int, default=50, help="negative paths to print (default 50)")
    args = parser.parse_args()

    print("Hold check")
    print()
    print("  sdf  %s" % args.sdf)
    print()
    print("Data arrival (clock to output, routing, logic) and the launch clock are taken at the")
    print("minimum, the capture clock and the hold time at the maximum. The clock path that both")
    print("registers share counts once. Only paths within one clock are checked, a path between")
    print("the two edges as if both registers took the rising edge.")
    print()
    try:
        timing = read_sdf(args.sdf)
        clocks, violations, constant, falling = analyse(timing)
    except SdfError as error:
        print("hold_check: error: %s" % error)
        print("RESULT: FAIL")
        return 1

    failures = []
    rows = []
    for root, entry in sorted(clocks.items(), key=lambda item: pin_name(item[0])):
        worst = entry["worst"]
        rows.append((pin_name(root), ",".join(sorted(entry["branches"])) or "-",
                     str(len(entry["launch"] | entry["capture"])), str(entry["endpoints"]),
                     "%.3f" % (worst[0] / 1000.0) if worst else "-", str(entry["negative"]),
                     str(len(entry["crossing"]))))
    header = ("clock root", "buffers", "registers", "endpoints", "worst ns", "negative", "from other clocks")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print("Clocks")
    print()
    for row in [header] + rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    print("Worst endpoint of each clock")
    print()
    for root, entry in sorted(clocks.items(), key=lambda item: pin_name(item[0])):
        if entry["worst"]:
            print("  %-*s  %s" % (widths[0], pin_name(root), pin_name(entry["worst"][1])))
    print()
    print("SDF lines read: %d, registers on a constant clock: %d, on the falling edge: %d"
          % (timing.lines, len(constant), len(falling)))
    print()

    endpoints = sum(entry["endpoints"] for entry in clocks.values())
    negative = sum(entry["negative"] for entry in clocks.values())
    if endpoints == 0:
        failures.append("no register-to-register path found")
    if negative or violations:
        failures.append("%d endpoints and %d paths with negative hold slack" % (negative, len(violations)))
        print("Negative hold slack")
        print()
        for slack, launch, pin, clock_pin in violations[:args.list]:
            print("  %8.3f ns  %s -> %s" % (slack / 1000.0, launch[0], pin_name(pin)))
        if len(violations) > args.list:
            print("  ... %d more" % (len(violations) - args.list))
        print()

    for failure in failures:
        print("FAIL " + failure)
    print("RESULT: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
