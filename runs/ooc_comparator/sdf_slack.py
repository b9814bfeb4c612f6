#!/usr/bin/env python3
# ============================================================================
# sdf_slack.py  Endpoint slack by group from a nextpnr SDF file
# ============================================================================
"""usage: sdf_slack.py FILE.sdf PERIOD_NS [LIMIT_NS] [--from PATTERN]

Delays are taken at the maximum corner. Design ports are not timed. With
--from, only paths launched by cells whose name matches the regular
expression PATTERN are timed (for example the reset copies).
"""

import re
import sys
from collections import defaultdict

TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"


def read_sdf(path):
    text = open(path).read()
    edges = defaultdict(list)        # sink pin -> [(source pin, delay)]
    launches = {}                    # output pin -> clock-to-output
    setups = {}                      # input pin -> setup time
    instance = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"\(INSTANCE\s*(.*)\)", line)
        if match:
            instance = match.group(1).replace("\\", "")
            continue
        match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE, line)
        if match:
            source = match.group(1).replace("\\", "")
            sink = match.group(2).replace("\\", "")
            edges[sink].append((source, float(match.group(5))))
            continue
        match = re.match(r"\(IOPATH (\S+) (\S+) " + TRIPLE, line)
        if match:
            source = instance + "/" + match.group(1)
            sink = instance + "/" + match.group(2)
            delay = float(match.group(5))
            if match.group(1).startswith("CLK") or match.group(1) == "WCK":
                launches[sink] = max(launches.get(sink, 0.0), delay)
            else:
                edges[sink].append((source, delay))
            continue
        match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) "
                         r"(\S+)\) " + TRIPLE, line)
        if match:
            pin = instance + "/" + match.group(1)
            setups[pin] = max(setups.get(pin, 0.0), float(match.group(5)))
    return edges, launches, setups


def arrival_times(edges, launches):
    arrival = {}
    previous = {}

    def visit(pin):
        stack = [(pin, False)]
        while stack:
            node, expanded = stack.pop()
            if node in arrival:
                continue
            if node in launches:
                arrival[node] = launches[node]
                previous[node] = None
                continue
            pending = [source for source, _ in edges.get(node, []) if source not in arrival]
            if pending and not expanded:
                stack.append((node, True))
                stack.extend((source, False) for source in pending)
                continue
            best, best_source = None, None
            for source, delay in edges.get(node, []):
                if arrival.get(source) is None:
                    continue
                if best is None or arrival[source] + delay > best:
                    best, best_source = arrival[source] + delay, source
            arrival[node] = best
            previous[node] = best_source

    for pin in list(edges):
        visit(pin)
    return arrival, previous


def group_name(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"_(TRELLIS|LUT4|DPRAM|CCU2C|PFUMX|L6MUX).*", "", name)
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.\d+", "", name)
    return name


def main():
    arguments = sys.argv[1:]
    pattern = None
    if "--from" in arguments:
        at = arguments.index("--from")
        if at + 1 >= len(arguments):
            sys.exit("--from needs a pattern")
        pattern = re.compile(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) < 2:
        sys.exit(__doc__)
    path, period = arguments[0], float(arguments[1]) * 1000.0
    limit = float(arguments[2]) * 1000.0 if len(arguments) > 2 else 0.0
    edges, launches, setups = read_sdf(path)
    if pattern is not None:
        launches = {pin: delay for pin, delay in launches.items()
                    if pattern.search(pin.rsplit("/", 1)[0])}
        if not launches:
            sys.exit("no launching cell matches " + pattern.pattern)
    arrival, previous = arrival_times(edges, launches)

    groups = defaultdict(list)
    for pin, setup in setups.items():
        if arrival.get(pin) is None:
            continue
        slack = period - arrival[pin] - setup
        if slack < limit:
            groups[group_name(pin)].append((slack, pin))

    if not setups or not arrival:
        sys.exit("no timing arcs read from " + path)

    print("endpoints below %.2f ns slack at %.2f ns: %d"
          % (limit / 1000.0, period / 1000.0, sum(len(v) for v in groups.values())))
    for name, items in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        worst, pin = min(items)
        chain = []
        node = pin
        while node is not None:
            chain.append(group_name(node))
            node = previous.get(node)
        route = " <- ".join(dict.fromkeys(chain))
        print("%8.2f ns %5d  %s" % (worst / 1000.0, len(items), name))
        print("                 %s" % route[:300])


if __name__ == "__main__":
    main()
