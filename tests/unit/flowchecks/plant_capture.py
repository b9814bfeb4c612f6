#!/usr/bin/env python3
# ============================================================================
# plant_capture.py  Planted faults in a routed SDF for the capture check
# ============================================================================
# usage: plant_capture.py CASE INPUT OUTPUT
#
# The cases that change a path take the capture register whose INFF route
# comes first in the file. Arrivals that the tests expect, in ps:
#
#   slow_route   INFF route 6000        500 + 6000 + 0            = 6500
#   skew         launch clock 300:400,
#                INFF route 1000        400 + 500 + 1000 + 0      = 1900
#   setup        setup 300,
#                INFF route 1000        500 + 1000 + 300          = 1800
#   logic        route 300, LUT 250,
#                route 200              500 + 300 + 250 + 200 + 0 = 1250

import sys

LUT = """  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE planted_lut)
{delay}    )
"""

LUT_DELAY = """    (DELAY
      (ABSOLUTE
        (IOPATH A F (250:250:250) (250:250:250))
      )
    )
"""


def interconnect(source, sink, value):
    return "        (INTERCONNECT %s %s (%s) (%s))" % (source, sink, value, value)


def main():
    case, source_path, output_path = sys.argv[1:4]
    lines = open(source_path).read().split("\n")

    index = next(number for number, line in enumerate(lines)
                 if line.strip().startswith("(INTERCONNECT ") and line.split()[1].endswith("/INFF"))
    _, launch, sink = lines[index].split()[:3]
    register = launch.rsplit("/", 1)[0]
    load, port = sink.rsplit("/", 1)
    clock = next(number for number, line in enumerate(lines)
                 if line.strip().startswith("(INTERCONNECT ") and line.split()[2] == register + "/CLK")
    load_clock = next(number for number, line in enumerate(lines)
                      if line.strip().startswith("(INTERCONNECT ") and line.split()[2] == load + "/CLK")
    end = max(number for number, line in enumerate(lines) if line.strip() == ")")

    if case == "slow_route":
        lines[index] = interconnect(launch, sink, "6000:6000:6000")
    elif case == "skew":
        lines[index] = interconnect(launch, sink, "1000:1000:1000")
        lines[clock] = interconnect(lines[clock].split()[1], register + "/CLK", "300:350:400")
    elif case == "setup":
        lines[index] = interconnect(launch, sink, "1000:1000:1000")
        cell = lines.index("    (INSTANCE %s)" % load)
        for number in range(cell, lines.index("    )", lines.index("    (TIMINGCHECK", cell))):
            for edge in ("posedge", "negedge"):
                prefix = "      (SETUPHOLD (%s %s) (posedge CLK) " % (edge, port)
                if lines[number].startswith(prefix):
                    lines[number] = prefix + "(300:300:300) " + lines[number][len(prefix):].split(" ", 1)[1]
    elif case == "no_load":
        del lines[index]
    elif case == "no_clock_to_output":
        cell = lines.index("    (INSTANCE %s)" % register)
        arc = next(number for number in range(cell, len(lines))
                   if lines[number].strip().startswith("(IOPATH CLK INFF "))
        del lines[arc]
    elif case == "no_clock_route":
        del lines[clock]
    elif case == "other_clock":
        lines[load_clock] = interconnect("planted_clock/O", load + "/CLK", "0:0:0")
    elif case in ("logic", "untimed_logic"):
        lines[index] = "\n".join([interconnect(launch, "planted_lut/A", "300:300:300"),
                                  interconnect("planted_lut/F", sink, "200:200:200")])
        lines[end:end] = [LUT.format(delay=LUT_DELAY if case == "logic" else "").rstrip("\n")]
    elif case == "unparsed":
        check = next(number for number, line in enumerate(lines) if line.strip() == "(TIMINGCHECK")
        lines.insert(check + 1, "      (SETUP (posedge M) (posedge CLK) (1:1:1))")
    elif case == "truncated":
        lines = lines[:len(lines) // 2]
    else:
        sys.exit("plant_capture: unknown case %s" % case)

    with open(output_path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
