#!/bin/sh
# ============================================================================
# run.sh  Top smoke test on the synthesized netlist
# ============================================================================
# usage: run.sh NETLIST_JSON VARIANT BUILD_DIRECTORY
# The netlist runs on the Yosys ECP5 cell models, read from the installed
# Yosys, with this repository's models listed first so they take precedence.
# The installed TRELLIS_IO tests its enable for Z, which Verilator cannot
# build, and the installed DP16KD is an empty black box whose outputs would
# read as zero, so both come from here, as do the clock and DDR models and
# the tristate buffer that Yosys leaves on the MDIO pin.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
variant=$2
build=$3
test -f "$netlist" || { echo "run.sh: netlist $netlist missing"; exit 1; }
cells=$(yosys-config --datdir)/ecp5
test -f "$cells/cells_sim.v" || { echo "run.sh: $cells/cells_sim.v missing"; exit 1; }
mkdir -p "$build"

# Every primitive must have a behavioural model, or it would sit silent
python3 "$root/tests/netlist/check_cells.py" "$netlist"

yosys -q -p "read_json $netlist; write_verilog -noattr $build/netlist.v"

# Plain -O0 keeps the C++ build of some 90,000 cells to minutes
verilator --binary --timing -j 6 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -DNETLIST -GVARIANT="$variant" --top-module tb_probe_top --Mdir "$build/obj" -o tb_netlist \
    --output-split 20000 --output-split-cfuncs 2000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$cells" \
    "$root/tests/unit/top/tb_probe_top.v" "$build/netlist.v" "$root/sim/cells_bridge.v" \
    "$root/sim/cells_clock.v" "$root/sim/cells_ddr.v" "$root/sim/cells_bram.v" \
    "$root/sim/cells_tristate.v" "$cells/cells_sim.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "run.sh: netlist build failed"; exit 1; }

set +e
timeout 1200 "$build/obj/tb_netlist" +verilator+quiet > "$build/run.log" 2>&1
grep -v "^- " "$build/run.log"
summary=$(grep -v "^- " "$build/run.log" | tail -n 1 | grep -E "^[0-9]+ passed, 0 failed$")
test -n "$summary"
