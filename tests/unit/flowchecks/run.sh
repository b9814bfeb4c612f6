#!/usr/bin/env bash
# ============================================================================
# run.sh  Hold, capture, shell lock and shell checks on small designs
# ============================================================================
# Prints one PASS or FAIL line per check and "N passed, N failed" last.
# Exits non-zero when any check fails or cannot run.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/flowchecks/unit}
device="--85k --package CABGA554 --speed 7"
export TMPDIR=/tmp
mkdir -p "$build"
rm -f "$build"/*.txt "$build"/*.sdf "$build"/*.json "$build"/*.log "$build"/*.lock

passed=0
failed=0

result() {
    if [ "$2" = pass ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS,
# or with any failing status for "error", and print a line matching PATTERN
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" > "$build/$name.txt" 2>&1
    local actual=$?
    local matched=$([ "$status" = error ] && [ "$actual" -ne 0 ] || [ "$actual" = "$status" ] && echo yes)
    if [ -n "$matched" ] && grep -qE -- "$pattern" "$build/$name.txt"; then
        result "$name" pass
    else
        result "$name (exit $actual, want $status and /$pattern/)" fail
        tail -5 "$build/$name.txt"
    fi
}

hold="python3 $root/flow/hold_check.py"
lock="python3 $root/flow/shell_lock.py"
check="python3 $root/flow/shell_check.py --module pair_shell"

# ---------------------------------------------------------------- hold check
for case in clean negative divergent combinational unparsed truncated; do
    python3 "$here/make_sdf.py" $case "$build/$case.sdf"
done

expect hold_clean 0 "^  clk\\\$tr_io/O +gbuf +3 +2 +0\\.010 +0 +1\$" $hold "$build/clean.sdf"
expect hold_clean_result 0 "^RESULT: PASS" $hold "$build/clean.sdf"
expect hold_negative 1 "^ +-0\\.020 ns  ff\\[1\\] -> ff_c/M\$" $hold "$build/negative.sdf"
expect hold_divergent_buffers 1 "^ +-0\\.090 ns  ff_c -> ff_e/M\$" $hold "$build/divergent.sdf"
expect hold_no_paths 1 "FAIL no register-to-register path found" $hold "$build/combinational.sdf"
expect hold_unparsed_line 1 "unparsed\\.sdf:[0-9]+: unparsed line: \\(HOLD" $hold "$build/unparsed.sdf"
expect hold_truncated 1 "ends inside an open construct" $hold "$build/truncated.sdf"
expect hold_missing_file 1 "^RESULT: FAIL" $hold "$build/absent.sdf"

# ---------------------------------------------------------------------- lint
if verilator --lint-only -Wall "$here/pair_shell.v" "$here/shell_pair.v" --top-module shell_pair \
       > "$build/lint.log" 2>&1; then
    result "lint shell_pair" pass
else
    result "lint shell_pair" fail
    sed -n 1,10p "$build/lint.log"
fi

# ------------------------------------------------------------ implementation
# Variant 0 seed 1 is the reference. Both variants are placed again with its
# lock, and variant 1 once without it.
for variant in 0 1; do
    if yosys -q -l "$build/synth$variant.log" -p "
            read_verilog $here/pair_shell.v $here/shell_pair.v
            chparam -set VARIANT $variant shell_pair
            synth_ecp5 -nowidelut -top shell_pair -json $build/pair$variant.json" > /dev/null 2>&1; then
        result "synthesis $variant" pass
    else
        result "synthesis $variant" fail
    fi
done

# place NAME VARIANT SEED OPTION...: lock_file names the lock, if any
lock_file=
place() {
    local name=$1 variant=$2 seed=$3
    shift 3
    SHELL_LOCK=$lock_file nextpnr-ecp5 $device --json "$build/pair$variant.json" --lpf "$here/shell_pair.lpf" \
        --placer static --seed "$seed" --write "$build/$name.json" --sdf "$build/$name.sdf" \
        -l "$build/$name.log" "$@" > "$build/$name.out" 2>&1
}

# as place, and prints what nextpnr and the scripts printed
place_shown() {
    place "$@"
    local status=$?
    cat "$build/$1.out"
    return $status
}

if place reference 0 1; then result "place and route reference" pass; else result "place and route reference" fail; fi

expect hold_placed_design 0 "^RESULT: PASS" $hold "$build/reference.sdf"
expect lock_written 0 "shell cells: 219, locked cells: 231 in 118 groups" \
    $lock --reference "$build/reference.json" --netlist "$build/pair0.json" --module pair_shell \
    --output "$build/pair.lock"

lock_file=$build/pair.lock
script=$root/flow/shell_lock.py
place locked1 1 1 --pre-place "$script" --pre-route "$script" &
place locked0 0 2 --pre-place "$script" --pre-route "$script" &
lock_file= place free1 1 1 &
wait

expect lock_bound_variant1 0 "shell lock: 229 cells bound, 2 already placed at their site, 0 of 118 groups" \
    cat "$build/locked1.out"
expect lock_renamed_cells 0 "shell lock: 12 cells named differently from the reference" cat "$build/locked1.out"
expect lock_held_variant1 0 "shell lock: 231 locked cells checked after placement, 0 moved" cat "$build/locked1.out"
expect lock_held_seed2 0 "shell lock: 231 locked cells checked after placement, 0 moved" cat "$build/locked0.out"

# ------------------------------------------------------------- shell check
netlists="--netlists $build/pair0.json $build/pair1.json"
expect shell_locked_variants 0 "shell cells compared: 219 \(11 I/O cells, 2 clock cells\), 219 on the same site" \
    $check $netlists --routed "$build/reference.json" "$build/locked1.json"
expect shell_core_cells_by_site 0 "^core cells compared by site \(core I/O cells, cells clustered with a shell cell\): 12, 12 on the same site\$" \
    $check $netlists --routed "$build/reference.json" "$build/locked1.json"
expect shell_renamed_cells 0 "^cells named differently in the two images, matched by carry chain or slice: 12\$" \
    $check $netlists --routed "$build/reference.json" "$build/locked1.json"
expect shell_locked_seeds 0 "^RESULT: PASS" $check $netlists --routed "$build/reference.json" "$build/locked0.json"
expect shell_unlocked 1 "^FAIL cell shell\\..*: site X[0-9]+/Y[0-9]+/SLICE.* in the tap, X[0-9]+" \
    $check $netlists --routed "$build/reference.json" "$build/free1.json"

printf 'unit,x0,y0,x1,y1\nshell,0,0,200,200\n' > "$build/wide.csv"
printf 'unit,x0,y0,x1,y1\nshell,0,0,10,10\n' > "$build/corner.csv"
expect shell_inside_region 0 "^tap: [1-9][0-9]* shell cells inside their regions" \
    $check $netlists --routed "$build/reference.json" "$build/locked1.json" --floorplan "$build/wide.csv"
expect shell_outside_region 1 "^FAIL tap: cell shell\.[^ ]+ at X[0-9]+/Y[0-9]+/[^ ]+ is outside region shell" \
    $check $netlists --routed "$build/reference.json" "$build/locked1.json" --floorplan "$build/corner.csv"

# one shell flip-flop moved to a free site, then deleted, then the whole shell
python3 - "$build/locked1.json" "$build/moved.json" "$build/deleted.json" "$build/no_shell.json" <<'EOF'
import json, sys
image = json.load(open(sys.argv[1]))
cells = next(module for module in image["modules"].values() if module.get("cells"))["cells"]
used = {cell["attributes"].get("NEXTPNR_BEL") for cell in cells.values()}
name = sorted(name for name, cell in cells.items() if name.startswith("shell.") and cell["type"] == "TRELLIS_FF")[0]
x, y = 2, 2
while "X%d/Y%d/SLICEA.FF0" % (x, y) in used:
    x += 1
cells[name]["attributes"]["NEXTPNR_BEL"] = "X%d/Y%d/SLICEA.FF0" % (x, y)
json.dump(image, open(sys.argv[2], "w"))
del cells[name]
json.dump(image, open(sys.argv[3], "w"))
for name in [name for name in cells if name.startswith(("shell.", "$nextpnr_CCU2C"))]:
    del cells[name]
json.dump(image, open(sys.argv[4], "w"))
EOF
expect shell_moved_cell 1 "^FAIL cell shell\\.[^ ]+: site X[0-9]+/Y[0-9]+/SLICE[A-D]\\.FF[01] in the tap, X[0-9]+/Y[0-9]+/SLICEA\\.FF0 in the inline image" \
    $check $netlists --routed "$build/locked1.json" "$build/moved.json"
expect shell_cell_in_one_image 1 "^FAIL cell shell\\.[^ ]+ is in the tap image only" \
    $check $netlists --routed "$build/locked1.json" "$build/deleted.json"
expect shell_no_shell_cells 1 "shell_check: error: .*no_shell\\.json: no cell of the shell instances shell\$" \
    $check $netlists --routed "$build/locked1.json" "$build/no_shell.json"
expect shell_missing_image 1 "shell_check: error: .*absent\\.json" \
    $check $netlists --routed "$build/reference.json" "$build/absent.json"
expect shell_no_shell_module 1 "shell_check: error: .*shell module absent_module missing" \
    python3 "$root/flow/shell_check.py" --module absent_module $netlists \
    --routed "$build/reference.json" "$build/locked1.json"

# ---------------------------------------------------- shell netlist check
# One LUT of the shell altered, then the shell module renamed away
python3 - "$build/pair1.json" "$build/pair_altered.json" "$build/pair_renamed.json" <<'EOF'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["pair_shell"]["cells"]
name = sorted(name for name, cell in cells.items() if cell["type"] == "LUT4")[0]
init = cells[name]["parameters"]["INIT"]
cells[name]["parameters"]["INIT"] = init[:-1] + ("1" if init[-1] == "0" else "0")
json.dump(netlist, open(sys.argv[2], "w"))
netlist["modules"]["other_shell"] = netlist["modules"].pop("pair_shell")
json.dump(netlist, open(sys.argv[3], "w"))
EOF
netlist_check="python3 $root/flow/shell_netlist_check.py --module pair_shell --count 1"
expect shell_netlist_same 0 "^RESULT: PASS" $netlist_check "$build/pair0.json" "$build/pair1.json"
expect shell_netlist_altered_cell 1 "^FAIL module pair_shell: 1 cells differ between .*pair0\\.json and .*pair_altered\\.json, first " \
    $netlist_check "$build/pair0.json" "$build/pair_altered.json"
expect shell_netlist_altered_reference 1 "^FAIL module pair_shell: 1 cells differ between .*pair_altered\\.json and .*pair1\\.json" \
    $netlist_check --shell "$build/pair_altered.json" "$build/pair0.json" "$build/pair1.json"
expect shell_netlist_missing_module 1 "shell_netlist_check: error: .*pair_renamed\\.json: shell module pair_shell missing" \
    $netlist_check "$build/pair0.json" "$build/pair_renamed.json"

# ------------------------------------------------------------ lock failures
expect lock_moved_after_placement error "shell lock: error: 1 locked cells moved" \
    place_shown moved1 1 3 --pre-place "$script" --pre-route "$here/move_cell.py" --pre-route "$script"

sed -E '0,/^[0-9]+ +TRELLIS_FF /s/^([0-9]+ +TRELLIS_FF +)X[0-9]+\/Y[0-9]+/\1X999\/Y999/' "$build/pair.lock" \
    > "$build/no_site.lock"
lock_file=$build/no_site.lock
expect lock_no_site error "shell lock: error: .*no site X999/Y999/" place_shown no_site 1 1 --pre-place "$script"

sed -E 's/^([0-9]+ +TRELLIS_IO +X0\/Y11\/)PIOA( +clk_a)/\1PIOB\2/' "$build/pair.lock" > "$build/pin_moved.lock"
lock_file=$build/pin_moved.lock
expect lock_pin_constraint error "shell lock: error: clk_a\\\$tr_io is constrained to X0/Y11/PIOA, the lock gives X0/Y11/PIOB" \
    place_shown pin_moved 1 1 --pre-place "$script"

printf 'instance  shell\n1  TRELLIS_FF  X2/Y2/SLICEA.FF0\n' > "$build/unparsed.lock"
lock_file=$build/unparsed.lock
expect lock_unparsed_line error "shell lock: error: .*unparsed\\.lock:2: unparsed line" \
    place_shown unparsed_lock 1 1 --pre-place "$script"

# --------------------------------------------------------- block RAM floorplan
# The pair has one block RAM (shell.table_memory). Site 5 of row 46 is X15.
floorplan_run() {
    local name=$1 table=$2 variant=$3
    printf '%b' "$table" > "$build/$name.csv"
    FLOORPLAN=$build/$name.csv FLOORPLAN_VARIANT=$variant nextpnr-ecp5 $device --json "$build/pair0.json" \
        --lpf "$here/shell_pair.lpf" --placer static --seed 1 --pre-place "$root/flow/floorplan.py" \
        --no-route --write "$build/$name.json" -l "$build/$name.log" -q
}

expect floorplan_bound 0 "^floorplan: .*, tap: 1 block RAMs bound\$" \
    floorplan_run floorplan_good "# test\nboth, shell, 46, 5, 1\ninline, core, 70, 0, 4\n" tap
expect floorplan_site 0 "^shell.table_memory.0.0 X15/Y46/EBR" python3 -c "
import json, sys
cells = json.load(open(sys.argv[1]))['modules']['top']['cells']
print('shell.table_memory.0.0', cells['shell.table_memory.0.0']['attributes']['NEXTPNR_BEL'])" \
    "$build/floorplan_good.json"
expect floorplan_unclaimed error "1 block RAMs have no group, first shell.table_memory.0.0" \
    floorplan_run floorplan_unclaimed "tap, core, 46, 5, 1\n" tap
expect floorplan_too_many error "group shell has 1 block RAMs, the table places more" \
    floorplan_run floorplan_too_many "both, shell, 46, 5, 2\n" tap
expect floorplan_bad_row error "entry 1: no block RAM row 47" \
    floorplan_run floorplan_bad_row "both, shell, 47, 5, 1\n" tap
expect floorplan_outside_row error "entry 1: sites 51 to 52 lie outside the row" \
    floorplan_run floorplan_outside_row "both, shell, 46, 51, 2\n" tap
expect floorplan_bad_variant error "variant 'both' is not one of tap, inline" \
    floorplan_run floorplan_bad_variant "both, shell, 46, 5, 1\n" both
expect floorplan_no_entry error "no entry for the inline" \
    floorplan_run floorplan_no_entry "tap, shell, 46, 5, 1\n" inline
expect floorplan_no_table error "FLOORPLAN names no table" \
    env FLOORPLAN= FLOORPLAN_VARIANT=tap nextpnr-ecp5 $device --json "$build/pair0.json" \
    --lpf "$here/shell_pair.lpf" --pre-place "$root/flow/floorplan.py" --no-route -q

# ------------------------------------------------------------ capture check
# One SRAM port on the bank A pins and clock input of probe.lpf: 62 pins,
# each with a LOCATE and an IOBUF line, and the clock frequency.
lpf=$root/constraints/probe.lpf
{
    grep -E '^FREQUENCY PORT "clk25"' "$lpf"
    grep -E '^(LOCATE COMP|IOBUF PORT) "(clk25|sram_a_[a-z_]+(\[[0-9]+\])?)"' "$lpf"
} > "$build/capture_pair.lpf"
if [ "$(wc -l < "$build/capture_pair.lpf")" -eq 125 ]; then
    result "capture pins from probe.lpf" pass
else
    result "capture pins from probe.lpf ($(wc -l < "$build/capture_pair.lpf") lines, want 125)" fail
fi

capture_sources="$here/capture_pair.v $root/rtl/sram_ctrl.v $root/rtl/clock_gen.v"
if verilator --lint-only -Wall --language 1364-2005 --timing --timescale 1ns/1ps --top-module capture_pair \
       $capture_sources "$root"/sim/*.v > "$build/capture_lint.log" 2>&1; then
    result "lint capture_pair" pass
else
    result "lint capture_pair" fail
    sed -n 1,10p "$build/capture_lint.log"
fi

if yosys -q -l "$build/capture_synth.log" -p "
        read_verilog $capture_sources
        synth_ecp5 -nowidelut -top capture_pair -json $build/capture_pair.json" > /dev/null 2>&1; then
    result "synthesis capture_pair" pass
else
    result "synthesis capture_pair" fail
fi

if nextpnr-ecp5 $device --json "$build/capture_pair.json" --lpf "$build/capture_pair.lpf" \
       --placer static --seed 1 --sdf "$build/capture.sdf" --report "$build/capture_report.json" \
       --detailed-timing-report -l "$build/capture_pnr.log" > "$build/capture_pnr.out" 2>&1; then
    result "place and route capture_pair" pass
else
    result "place and route capture_pair" fail
fi

# nextpnr times the input registers on the rising edge, so it sees a whole
# period. This case fails once it learns the inverted clock.
edges='
import json, sys
nets = [net for net in json.load(open(sys.argv[1]))["detailed_net_timings"] if net["port"] == "INFF"]
rising = [net for net in nets if net["event"].startswith("posedge ")]
print("INFF nets launched on the rising edge: %d of %d" % (len(rising), len(nets)))'
expect capture_nextpnr_edge 0 "^INFF nets launched on the rising edge: 36 of 36\$" \
    python3 -c "$edges" "$build/capture_report.json"

for case in slow_route skew setup logic no_load untimed_logic no_clock_to_output no_clock_route other_clock \
            unparsed truncated; do
    python3 "$here/plant_capture.py" $case "$build/capture.sdf" "$build/capture_$case.sdf"
done

capture="python3 $root/flow/capture_check.py --half-period 6.666"
path='port\.data_bit\[[0-9]+\]\.data_pad\$IOL/INFF -> port\.read_data[^ ]*/M$'

expect capture_clean 0 "^RESULT: PASS" $capture --count 36 "$build/capture.sdf"
expect capture_clean_paths 0 "^SDF lines read: [0-9]+, capture registers: 36, paths: 36\$" \
    $capture --count 36 "$build/capture.sdf"
expect capture_slow_route 1 "^ +-0\\.834 ns +6\\.500 ns +0\\.000 ns +0 +$path" \
    $capture --count 36 "$build/capture_slow_route.sdf"
expect capture_slow_route_result 1 "^FAIL 1 paths arrive later than 5\\.666 ns\$" \
    $capture --count 36 "$build/capture_slow_route.sdf"
expect capture_skew 0 "^ +3\\.766 ns +1\\.900 ns +0\\.400 ns +0 +$path" $capture --count 36 "$build/capture_skew.sdf"
expect capture_setup 0 "^ +3\\.866 ns +1\\.800 ns +0\\.000 ns +0 +$path" $capture --count 36 "$build/capture_setup.sdf"
expect capture_logic 0 "^ +4\\.416 ns +1\\.250 ns +0\\.000 ns +1 +$path" $capture --count 36 "$build/capture_logic.sdf"
expect capture_no_room 1 "^FAIL 36 paths arrive later than 0\\.000 ns\$" \
    $capture --count 36 --margin 6.666 "$build/capture.sdf"
expect capture_count 1 "^FAIL 36 capture registers found, 72 expected\$" $capture --count 72 "$build/capture.sdf"
expect capture_no_load 1 '^FAIL port\.data_bit\[[0-9]+\]\.data_pad\$IOL/INFF has no load$' \
    $capture --count 36 "$build/capture_no_load.sdf"
expect capture_untimed_logic 1 \
    '^FAIL load planted_lut/A of port\.data_bit\[[0-9]+\]\.data_pad\$IOL/INFF has no setup check and no delay arc$' \
    $capture --count 36 "$build/capture_untimed_logic.sdf"
expect capture_no_clock_to_output 1 '^FAIL port\.data_bit\[[0-9]+\]\.data_pad\$IOL has no CLK -> INFF delay$' \
    $capture --count 36 "$build/capture_no_clock_to_output.sdf"
expect capture_no_clock_route 1 '^FAIL no clock route to port\.data_bit\[[0-9]+\]\.data_pad\$IOL/CLK$' \
    $capture --count 36 "$build/capture_no_clock_route.sdf"
expect capture_other_clock 1 '^FAIL port\.read_data[^ ]*/M is clocked from planted_clock/O, ' \
    $capture --count 36 "$build/capture_other_clock.sdf"
expect capture_unparsed_line 1 'capture_unparsed\.sdf:[0-9]+: unparsed line: \(SETUP ' \
    $capture --count 36 "$build/capture_unparsed.sdf"
expect capture_truncated 1 "ends inside an open construct" $capture --count 36 "$build/capture_truncated.sdf"
expect capture_missing_file 1 "capture_check: error: .*absent\\.sdf" $capture --count 36 "$build/absent.sdf"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
