#!/usr/bin/env python3
# ============================================================================
# demand_peak.py  Peak tile demand of a placed image
# ============================================================================
# Each net's demand (flow/wire_demand.py) is spread evenly over the tiles of
# its bounding box, as in RUDY, and the tiles are summed.

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from wire_demand import GLOBAL_DRIVERS, DemandError, fanout_weight, load, placed_nets  # noqa: E402

WIDTH, HEIGHT = 130, 100
BANDS = ((0, 15), (16, 30), (31, 40), (41, 51), (52, 62), (63, 75), (76, 90), (91, 99))


def tile_map(top):
    types, sites, drivers, loads = placed_nets(top)

    # Bounding boxes summed through a two-dimensional difference array
    steps = numpy.zeros((WIDTH + 2, HEIGHT + 2))
    for bit, users in loads.items():
        driver = drivers.get(bit)
        if driver is None or types[driver] in GLOBAL_DRIVERS:
            continue
        xs = [sites[cell][0] for cell in [driver] + users]
        ys = [sites[cell][1] for cell in [driver] + users]
        left, right, bottom, top_y = min(xs), max(xs), min(ys), max(ys)
        demand = (right - left + top_y - bottom) * fanout_weight(len(users))
        if demand == 0:
            continue
        density = demand / ((right - left + 1) * (top_y - bottom + 1))
        steps[left, bottom] += density
        steps[right + 1, bottom] -= density
        steps[left, top_y + 1] -= density
        steps[right + 1, top_y + 1] += density
    return steps.cumsum(0).cumsum(1)[:WIDTH, :HEIGHT]


def main():
    parser = argparse.ArgumentParser(description="Peak tile demand of a placed image.")
    parser.add_argument("image", nargs="+", help="placed or routed JSON written by nextpnr-ecp5 --write")
    args = parser.parse_args()
    for path in args.image:
        try:
            tiles = tile_map(load(path))
        except DemandError as error:
            print("demand_peak: error: %s" % error)
            return 1
        print(path)
        print("  peak %.1f   99.9th percentile %.1f   99th %.1f   95th %.1f"
              % (tiles.max(), numpy.percentile(tiles, 99.9), numpy.percentile(tiles, 99),
                 numpy.percentile(tiles, 95)))
        print("  peak by row band: " + "  ".join("Y%d-%d %.1f" % (low, high, tiles[:, low:high + 1].max())
                                                for low, high in BANDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
