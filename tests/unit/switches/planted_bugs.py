#!/usr/bin/env python3
# ============================================================================
# planted_bugs.py  Shows the switch benches failing on planted bugs
# ============================================================================
"""usage: planted_bugs.py [BUG ...]

Each bug is planted in a copy of the sources under build/switches/planted
and must make its suite of run.sh fail. A replacement that does not apply
counts as a failure.
"""

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
WORK = os.path.join(ROOT, "build", "switches", "planted")
SOURCES = ["round_robin_merge.v", "request_switch.v", "classifier_switch.v", "verdict_merge.v",
           "tick_control.v", "flow_registers.v"]

# name: (file, original text, planted text, suite that must fail)
BUGS = {
    "merge_takes_while_taken": (
        "round_robin_merge.v",
        "eligible  = in_valid & ~in_taken;",
        "eligible  = in_valid;",
        "merge"),
    "merge_fixed_priority": (
        "round_robin_merge.v",
        "after_grant <= after_pick;",
        "after_grant <= NONE;",
        "merge"),
    "merge_overwrites_full_output": (
        "round_robin_merge.v",
        "load      = !out_valid || out_ready;",
        "load      = 1'b1;",
        "merge"),
    "merge_taken_without_capture": (
        "round_robin_merge.v",
        "in_taken <= load ? pick : NONE;",
        "in_taken <= pick;",
        "merge"),
    "request_banks_swapped": (
        "request_switch.v",
        "(bank == 0 ? ~lookup_bank : lookup_bank)",
        "(bank == 0 ? lookup_bank : ~lookup_bank)",
        "request"),
    "request_end_taken_from_front_0_only": (
        "request_switch.v",
        "end_taken    <= end_grant[PORTS-1:0] | end_grant[2*PORTS-1:PORTS];",
        "end_taken    <= end_grant[PORTS-1:0];",
        "request"),
    "request_fixed_priority": (
        "request_switch.v",
        "key_after <= after(key_pick);",
        "key_after <= NONE;",
        "request"),
    "request_key_ignores_ready": (
        "request_switch.v",
        "key_load    = !key_full || key_ready[bank];",
        "key_load    = 1'b1;",
        "request"),
    "classifier_drops_matches": (
        "classifier_switch.v",
        "result_valid <= array_result_valid;",
        "result_valid <= array_result_valid && !array_result_match;",
        "streams"),
    "statistics_ignore_ready": (
        "verdict_merge.v",
        ".out_ready (stat_ready),",
        ".out_ready (1'b1),",
        "streams"),
    "record_grant_released_early": (
        "verdict_merge.v",
        "end else if (transfer && word_last)\n                granted <= 1'b0;",
        "end else if (transfer)\n                granted <= 1'b0;",
        "streams"),
    "flow_end_fields_swapped": (
        "verdict_merge.v",
        "2'd2:    flow_end_record = {flow_end_data[17:2], flow_end_data[65:50]};",
        "2'd2:    flow_end_record = {flow_end_data[65:50], flow_end_data[17:2]};",
        "streams"),
    "hits_counted_as_parked": (
        "flow_registers.v",
        "front_sum(front_pulses, F_HIT);",
        "front_sum(front_pulses, F_PARKED);",
        "registers"),
    "unexpected_without_fronts": (
        "flow_registers.v",
        "sequencer_sum(sequencer_pulses, S_UNEXPECTED)\n"
        "                                                     + front_sum(front_pulses, F_UNEXPECTED);",
        "sequencer_sum(sequencer_pulses, S_UNEXPECTED);",
        "registers"),
    "one_pulse_a_cycle_from_sequencers": (
        "flow_registers.v",
        "sequencer_sum = sequencer_sum + {3'd0, pulses[7*k + event_bit]};",
        "sequencer_sum = sequencer_sum | {3'd0, pulses[7*k + event_bit]};",
        "registers"),
    "port_word_1_reads_word_0": (
        "flow_registers.v",
        "+ {2'd0, port_offset[3:0]};",
        "+ {2'd0, port_offset[3:0] == 4'd1 ? 4'd0 : port_offset[3:0]};",
        "registers"),
    "port_carry_lost_before_visit": (
        "flow_registers.v",
        "pending <= (part[PORT_NARROW-1] && !stepped[PORT_NARROW-1])\n"
        "                                   || (pending && !port_ring[port_counter]);",
        "pending <= part[PORT_NARROW-1] && !stepped[PORT_NARROW-1];",
        "registers"),
    "port_wide_carry_lost_before_visit": (
        "flow_registers.v",
        "pending <= (part[PORT_WIDE-1] && !stepped[PORT_WIDE-1])\n"
        "                                   || (pending && !port_ring[port_counter]);",
        "pending <= part[PORT_WIDE-1] && !stepped[PORT_WIDE-1];",
        "registers"),
    "port_wide_low_part_too_narrow": (
        "flow_registers.v",
        "localparam PORT_WIDE   = $clog2(PORT_COUNTERS * 65535);",
        "localparam PORT_WIDE   = 21;",
        "registers"),
    "port_counters_kept_through_core_reset": (
        "flow_registers.v",
        "port_clearing     <= 1'b1;",
        "port_clearing     <= 1'b0;",
        "registers"),
    "theta_takes_0": (
        "flow_registers.v",
        "&& bus_pending_data[7:0] != 8'd0)",
        ")",
        "registers"),
    "tick_ignores_sweeps": (
        "tick_control.v",
        "tick = tick_elapsed && sweep_finished == 2'b11;",
        "tick = tick_elapsed;",
        "registers"),
    "period_write_does_not_restart": (
        "tick_control.v",
        "restart              <= tick_period_written;",
        "restart              <= 1'b0;",
        "registers"),
    "bank_down_holds_ticks": (
        "tick_control.v",
        "if (bank_down_registered[bank])",
        "if (1'b0)",
        "registers"),
}


def plant(name):
    source, original, planted, suite = BUGS[name]
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file_name in SOURCES:
        shutil.copy(os.path.join(ROOT, "rtl", file_name), folder)
    path = os.path.join(folder, source)
    text = open(path).read()
    if text.count(original) != 1:
        print("FAIL %s: the original text is not found exactly once in %s" % (name, source))
        return False
    open(path, "w").write(text.replace(original, planted))
    environment = dict(os.environ, RTL_DIRECTORY=folder, BUILD_DIRECTORY=os.path.join(folder, "build"),
                       SUITES=suite)
    run = subprocess.run([os.path.join(HERE, "run.sh")], env=environment, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    summary = lines[-1] if lines else "no output"
    if run.returncode != 0:
        failing = [line for line in lines if line.startswith("FAIL") or "] FAIL" in line]
        print("PASS %s caught by %s: %s" % (name, suite, failing[0] if failing else summary))
        return True
    print("FAIL %s not caught by %s: %s" % (name, suite, summary))
    return False


def main():
    names = sys.argv[1:] or list(BUGS)
    unknown = [name for name in names if name not in BUGS]
    if unknown:
        print("unknown bug: %s" % ", ".join(unknown))
        return 2
    caught = sum(plant(name) for name in names)
    print("%d passed, %d failed" % (caught, len(names) - caught))
    return 0 if caught == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
