#!/usr/bin/env bash
# ============================================================================
# run.sh  Hold check, shell lock and shell check on small designs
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
