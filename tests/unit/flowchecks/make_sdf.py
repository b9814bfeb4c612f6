#!/usr/bin/env python3
# ============================================================================
# make_sdf.py  Small SDF files for the hold check tests
# ============================================================================
# usage: make_sdf.py CASE OUTPUT
#
# One clock enters on a pad and reaches three flip-flops through a global
# buffer. A second clock reaches one more. The clean case has these hold
# slacks, in ps:
#
#   ff_a/Q -> lut/A -> ff[1]/DI   300 + 50 + 100 + 20 - 200       = 270
#   ff[1]/Q -> ff_c/M             300 + 10 - 60 - 240             =  10
#   ff_c/Q -> ff_d/M              crosses to the second clock, not checked
#
# The pad to buffer route (1000 to 1200) is shared, so it must not count.

import sys

HEADER = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
"""

ROUTING = [
    ("clk$tr_io/O", "gbuf/CLKI", "1000:1100:1200"),
    ("gbuf/CLKO", "ff_a/CLK", "0:0:0"),
    ("gbuf/CLKO", "ff\\[1\\]/CLK", "0:0:0"),
    ("gbuf/CLKO", "ff_c/CLK", "40:50:60"),
    ("clk2$tr_io/O", "gbuf2/CLKI", "250:250:250"),
    ("gbuf2/CLKO", "ff_d/CLK", "0:0:0"),
    ("data$tr_io/O", "ff_a/DI", "400:450:500"),
    ("ff_a/Q", "lut/A", "50:60:70"),
    ("lut/F", "ff\\[1\\]/DI", "20:25:30"),
    ("ff\\[1\\]/Q", "ff_c/M", "10:20:30"),
    ("ff_c/Q", "ff_d/M", "10:20:30"),
]

FLIP_FLOP = """  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge {port}) (posedge CLK) (0:0:0) ({hold}))
      (SETUPHOLD (negedge {port}) (posedge CLK) (0:0:0) ({hold}))
    )
    )
"""

BUFFER = """  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
"""

LUT = """  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (100:150:200) (100:150:200))
      )
    )
    )
"""

PAD = """  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE {name})
    )
"""


def design(routing, extra_buffer=False):
    lines = [HEADER, "  (CELL\n    (CELLTYPE \"top\")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n"]
    for source, sink, value in routing:
        lines.append("        (INTERCONNECT %s %s (%s) (%s))\n" % (source, sink, value, value))
    lines.append("      )\n    )\n  )\n")
    for name in ("clk$tr_io", "clk2$tr_io", "data$tr_io"):
        lines.append(PAD.format(name=name.replace("$", "\\$")))
    lines.append(BUFFER.format(name="gbuf"))
    lines.append(BUFFER.format(name="gbuf2"))
    if extra_buffer:
        lines.append(BUFFER.format(name="gbuf_late"))
    lines.append(LUT)
    lines.append(FLIP_FLOP.format(name="ff_a", port="DI", hold="100:150:200"))
    lines.append(FLIP_FLOP.format(name="ff\\[1\\]", port="DI", hold="100:150:200"))
    lines.append(FLIP_FLOP.format(name="ff_c", port="M", hold="200:220:240"))
    lines.append(FLIP_FLOP.format(name="ff_d", port="M", hold="200:220:240"))
    if extra_buffer:
        lines.append(FLIP_FLOP.format(name="ff_e", port="M", hold="200:220:240"))
    lines.append(")\n")
    return "".join(lines)


def main():
    case, output = sys.argv[1], sys.argv[2]
    routing = list(ROUTING)
    extra = False
    if case == "negative":
        # ff_c's clock arrives 90 ps late at most: 300 + 10 - 90 - 240 = -20
        routing[3] = ("gbuf/CLKO", "ff_c/CLK", "40:50:90")
    elif case == "divergent":
        # ff_e hangs on a second buffer of the same pad: the common point is
        # the pad, so 1000 + 40 + 300 + 10 - 1200 - 240 = -90
        extra = True
        routing += [("clk$tr_io/O", "gbuf_late/CLKI", "1000:1100:1200"),
                    ("gbuf_late/CLKO", "ff_e/CLK", "0:0:0"),
                    ("ff_c/Q", "ff_e/M", "10:20:30")]
    elif case == "combinational":
        routing = [entry for entry in routing if not entry[0].endswith("/Q")]
    text = design(routing, extra)
    if case == "unparsed":
        text = text.replace("    (TIMINGCHECK\n", "    (TIMINGCHECK\n      (HOLD (posedge M) (posedge CLK) (1:1:1))\n", 1)
    elif case == "truncated":
        text = text[:text.rstrip().rfind(")")]
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
