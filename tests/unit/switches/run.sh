#!/bin/sh
# ============================================================================
# run.sh  Lint and testbenches of the switches, merges and registers
# ============================================================================
# usage: run.sh [--planted]
# Prints one PASS or FAIL line per check and "N passed, N failed" last.
# RTL_DIRECTORY overrides the source folder, BUILD_DIRECTORY the results and
# SUITES the benches run (lint merge request streams registers). --planted
# runs planted_bugs.py, which must see every planted bug caught.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD_DIRECTORY:-$root/build/switches/unit}
suites=${SUITES:-"lint merge request streams registers"}

if [ "$1" = "--planted" ]; then
    exec python3 "$here/planted_bugs.py"
fi

passed=0
failed=0
mkdir -p "$build"

result() {
    if [ "$2" = pass ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

# Adds the summary line of one log to the totals
tally() {
    name=$1
    log=$2
    grep -E "^FAIL|^  error" "$log" | head -20 | sed "s/^/[$name] /"
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "[$name] no summary line (crash, build error or time-out), see $log"
        failed=$((failed + 1))
        return
    fi
    echo "[$name] $summary"
    passed=$((passed + ${summary%% passed*}))
    count=${summary#*passed, }
    failed=$((failed + ${count%% failed}))
}

# Builds and runs one Icarus bench: name, top, then iverilog arguments
simulate() {
    name=$1
    top=$2
    shift 2
    log=$build/$name.log
    if iverilog -g2005 -Wall -Wno-timescale -I "$here" -s "$top" -o "$build/$name.vvp" "$@" > "$log" 2>&1; then
        timeout 300 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    fi
    tally "$name" "$log"
}

lint() {
    name=$1
    shift
    if verilator --lint-only -Wall --language 1364-2005 "$@" > "$build/lint_$name.log" 2>&1; then
        result "lint $name" pass
    else
        result "lint $name" fail
        sed -n 1,10p "$build/lint_$name.log"
    fi
}

models=$here/link_models.v

for suite in $suites; do
    case $suite in

    # ------------------------------------------------------------------ lint
    lint)
        lint round_robin_merge --top-module round_robin_merge "$rtl/round_robin_merge.v"
        lint request_switch --top-module request_switch "$rtl/request_switch.v"
        lint classifier_switch --top-module classifier_switch "$rtl/classifier_switch.v" "$rtl/round_robin_merge.v"
        lint verdict_merge --top-module verdict_merge "$rtl/verdict_merge.v" "$rtl/round_robin_merge.v"
        lint tick_control --top-module tick_control "$rtl/tick_control.v"
        lint flow_registers --top-module flow_registers "$rtl/flow_registers.v"
        # The wrapper needs the port sequencer and bank front sources
        units=$(ls "$rtl"/port_sequencer*.v "$rtl"/bank_front*.v 2>/dev/null)
        if [ -f "$rtl/port_sequencer.v" ] && [ -f "$rtl/bank_front.v" ]; then
            for variant in 0 1; do
                lint flow_control_variant$variant --top-module flow_control -GVARIANT=$variant \
                    "$rtl/flow_control.v" "$rtl/round_robin_merge.v" "$rtl/request_switch.v" \
                    "$rtl/classifier_switch.v" "$rtl/verdict_merge.v" "$rtl/tick_control.v" \
                    "$rtl/flow_registers.v" $units
            done
        else
            result "lint flow_control (port_sequencer.v or bank_front.v missing)" fail
        fi
        ;;

    # ---------------------------------------------------- round_robin_merge
    merge)
        simulate merge_6x29 tb_round_robin_merge -P tb_round_robin_merge.SEED=1 \
            "$here/tb_round_robin_merge.v" "$models" "$rtl/round_robin_merge.v"
        simulate merge_6x386 tb_round_robin_merge -P tb_round_robin_merge.SEED=2 \
            -P tb_round_robin_merge.WIDTH=386 -P tb_round_robin_merge.ITEMS=150 \
            "$here/tb_round_robin_merge.v" "$models" "$rtl/round_robin_merge.v"
        simulate merge_2x66 tb_round_robin_merge -P tb_round_robin_merge.SEED=3 \
            -P tb_round_robin_merge.INPUTS=2 -P tb_round_robin_merge.WIDTH=66 \
            "$here/tb_round_robin_merge.v" "$models" "$rtl/round_robin_merge.v"
        simulate merge_5x21 tb_round_robin_merge -P tb_round_robin_merge.SEED=4 \
            -P tb_round_robin_merge.INPUTS=5 -P tb_round_robin_merge.WIDTH=21 \
            "$here/tb_round_robin_merge.v" "$models" "$rtl/round_robin_merge.v"
        ;;

    # ------------------------------------------------------- request_switch
    request)
        for seed in 1 2; do
            simulate request_seed$seed tb_request_switch -P tb_request_switch.SEED=$seed \
                "$here/tb_request_switch.v" "$models" "$rtl/request_switch.v"
        done
        ;;

    # ------------------------------------- classifier_switch, verdict_merge
    streams)
        for variant in 0 1; do
            simulate streams_variant$variant tb_classifier_verdict -P tb_classifier_verdict.VARIANT=$variant \
                -P tb_classifier_verdict.SEED=$((variant + 5)) "$here/tb_classifier_verdict.v" "$models" \
                "$rtl/round_robin_merge.v" "$rtl/classifier_switch.v" "$rtl/verdict_merge.v"
        done
        ;;

    # ------------------------------------------ flow_registers, tick_control
    registers)
        simulate registers tb_flow_registers "$here/tb_flow_registers.v" \
            "$rtl/flow_registers.v" "$rtl/tick_control.v"
        ;;

    *)
        result "unknown suite $suite" fail
        ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
