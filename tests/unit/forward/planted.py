#!/usr/bin/env python3
# ============================================================================
# planted.py  Shows every forwarding check failing on a planted bug
# ============================================================================
"""usage: planted.py [BUG ...]

Each bug is planted in a copy of rtl/ under build/forward/planted and must
make the named check of run.sh fail on the named case. A replacement that
does not apply exactly once counts as a failure. A bug with a case of
"lint" must make the lint of the named module fail, and one with testbench
arguments feeds the testbench a bad input instead of changing the sources.
"""

import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
WORK = os.path.join(ROOT, "build", "forward", "planted")
JOBS = int(os.environ.get("JOBS", "3"))

FRAMES = "frames match the reference policy"

# name: (case, check, testbench arguments), sources unchanged
INPUTS = {
    "run_cut_short": ("policy", "run ends with every frame sent", "+limit_ns=20000"),
}

# name: (file, original text, planted text, case, check that must fail)
BUGS = {
    "remark_clears_ecn": (
        "tx_mac.v",
        "wire [7:0]  tos_new  = {dscp, s2_byte[1:0]};",
        "wire [7:0]  tos_new  = {dscp, 2'b00};",
        "policy", FRAMES),
    "checksum_without_end_around_carry": (
        "tx_mac.v",
        "wire [15:0] checksum_new = ~(sum[16] ? sum_one : sum[15:0]);",
        "wire [15:0] checksum_new = ~sum[15:0];",
        "policy", FRAMES),
    "fcs_kept_good_after_bad_received_fcs": (
        "tx_mac.v",
        "wire [31:0] fcs      = s3_fcs_bad ? crc : ~crc;",
        "wire [31:0] fcs      = ~crc;",
        "policy", FRAMES),
    "remark_of_any_type": (
        "tx_mac.v",
        "wire        apply    = remark && ip_type && version_ok && long_ok;",
        "wire        apply    = remark && version_ok && long_ok;",
        "policy", FRAMES),
    "short_preamble": (
        "tx_mac.v",
        "preamble_left <= 3'd7;",
        "preamble_left <= 3'd6;",
        "stray", FRAMES),
    "unused_bus_bits": (
        "inline_forward.v",
        "wire unused_bus = &{1'b0, bus_write_data[31:8], index[7:6]};",
        "wire unused_bus = &{1'b0, index[7:6]};",
        "lint", "inline_forward"),
    "data_left_on_idle_pins": (
        "tx_mac.v",
        "if (!s3_data)\n                out_byte <= 8'd0;",
        "if (s3_error)\n                out_byte <= 8'd0;",
        "stray", "TXD and TX_CTL are 0 between frames"),
    "drop_code_wrong": (
        "inline_forward_queue.v",
        "localparam [1:0] DROP   = 2'd1,",
        "localparam [1:0] DROP   = 2'd3,",
        "policy", FRAMES),
    "policy_of_neighbour_application": (
        "policy_table.v",
        "assign lookup_entry = entries[lookup_app];",
        "assign lookup_entry = entries[lookup_app ^ 8'd1];",
        "policy", FRAMES),
    "policy_write_to_neighbour": (
        "policy_table.v",
        "wire [7:0] write_address = clearing ? clear_address : bus_address;",
        "wire [7:0] write_address = clearing ? clear_address : bus_address ^ 8'd1;",
        "policy_write", FRAMES),
    "forward_byte_early": (
        "rx_port.v",
        "forward_data  <= copy_data;",
        "forward_data  <= rx_data;",
        "stray", FRAMES),
    "forward_seq_off_by_one": (
        "rx_port.v",
        "forward_seq      <= next_seq;",
        "forward_seq      <= next_seq + 8'd1;",
        "stray", "sequence numbers equal the key records"),
    "counters_late_and_remarked_swapped": (
        "inline_forward.v",
        "{stray, short_gap, underrun, 1'b0, late, remarked, dropped, sent}",
        "{stray, short_gap, underrun, 1'b0, remarked, late, dropped, sent}",
        "policy", "counters"),
    "counter_adds_whole_count": (
        "inline_forward_counters.v",
        "steps_c <= seen_b - last_b;",
        "steps_c <= seen_b;",
        "policy", "counters"),
    "stray_not_counted": (
        "inline_forward_queue.v",
        "stray        <= verdict_seen && !matched;",
        "stray        <= 1'b0;",
        "stray", "counters"),
    "policy_read_wrong_bit": (
        "policy_table.v",
        "host_data <= host_entries[bus_address];",
        "host_data <= host_entries[bus_address] ^ 8'h80;",
        "policy_write", "policy entries read back"),
    "no_retire_pulse_on_drop": (
        "inline_forward_queue.v",
        "retire_pulse <= retire || (down && head_valid);",
        "retire_pulse <= complete || (down && head_valid);",
        "policy", "retire pulses"),
    "head_wait_never": (
        "inline_forward_queue.v",
        "head_wait    <= head_valid && !down && !retire;",
        "head_wait    <= 1'b0;",
        "stray", "retire pulses"),
    "slow_heartbeat": (
        "inline_forward.v",
        "if (now[6:0] == 7'h7F)",
        "if (now == 10'h3FF)",
        "policy_write", "retire pulses"),
    "deadline_early": (
        "inline_forward_queue.v",
        "parameter [9:0] DEADLINE  = 10'd223",
        "parameter [9:0] DEADLINE  = 10'd221",
        "deadline", "late frames are marked"),
    "deadline_late": (
        "inline_forward_queue.v",
        "parameter [9:0] DEADLINE  = 10'd223",
        "parameter [9:0] DEADLINE  = 10'd232",
        "deadline", "late frames are marked"),
    "lead_ignored": (
        "rx_port.v",
        "forward_lead     <= copy_lead;",
        "forward_lead     <= 4'd0;",
        "deadline", "late frames are marked"),
    "store_and_forward": (
        "inline_forward_queue.v",
        "bytes_ready <= head_known || above(head_bytes, START_BYTES - 14'd1);",
        "bytes_ready <= head_known;",
        "drift", "within 2 us"),
    "no_verdict_bypass": (
        "inline_forward_queue.v",
        "wire bypass    = verdict_head && head_open;",
        "wire bypass    = 1'b0;",
        "stray", "1 core_clk and 5 tx_clk"),
    "read_guard_too_wide": (
        "inline_forward_queue.v",
        "level_big   <= above(level_next, 14'd4);",
        "level_big   <= above(level_next, 14'd100);",
        "drift", "counters"),
    "underrun_not_counted": (
        "inline_forward_queue.v",
        "underrun     <= starve;",
        "underrun     <= 1'b0;",
        "underrun", "counters"),
    "gap_never_short": (
        "inline_forward_queue.v",
        "gap_count <= (level_high ? GAP_SHORT : GAP_LONG)",
        "gap_count <= (level_high ? GAP_LONG : GAP_LONG)",
        "gap", "8 above the high-water mark"),
    "gap_eleven": (
        "inline_forward_queue.v",
        "localparam [4:0] GAP_LONG  = 5'd16;",
        "localparam [4:0] GAP_LONG  = 5'd15;",
        "policy", "every gap is 8 bytes or at least 12"),
    "admission_ignores_level": (
        "inline_forward_buffer.v",
        "room         <= !above(used, ROOM_LIMIT) && open_frames != 5'd16;",
        "room         <= open_frames != 5'd16;",
        "overflow", "counters"),
    "underrun_without_error": (
        "inline_forward_queue.v",
        "symbol_error <= state == DATA && (down || starve || (complete && cut_held));",
        "symbol_error <= state == DATA && (down || (complete && cut_held));",
        "underrun", FRAMES),
    "reset_without_error": (
        "inline_forward_queue.v",
        "symbol_error <= state == DATA && (down || starve || (complete && cut_held));",
        "symbol_error <= state == DATA && (starve || (complete && cut_held));",
        "reset", FRAMES),
    "end_count_a_frame_behind": (
        "inline_forward_buffer.v",
        "ended   <= binary5(ended_gray_seen);",
        "ended   <= binary5(ended_gray_seen) - {4'd0, ended_gray_seen != 5'd0};",
        "policy", "end is seen before any byte behind it"),
    "block_select_not_delayed": (
        "inline_forward_ram.v",
        "block_select <= block_stage;",
        "block_select <= read_address[12:11];",
        "primitive_overflow", FRAMES),
}


def plant(name):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    arguments = ""
    if name in INPUTS:
        case, check, arguments = INPUTS[name]
    else:
        source, original, planted, case, check = BUGS[name]
        path = os.path.join(folder, "rtl", source)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            return name, False, "replacement found %d times in %s" % (text.count(original), source)
        with open(path, "w") as handle:
            handle.write(text.replace(original, planted))
    lint = case == "lint"
    environment = dict(os.environ, RTL_DIRECTORY=os.path.join(folder, "rtl"),
                       BUILD_DIRECTORY=os.path.join(folder, "build"), CASES="" if lint else case,
                       LINT="1" if lint else "0", JOBS="1", PLUSARGS=arguments)
    run = subprocess.run([os.path.join(HERE, "run.sh")], env=environment, capture_output=True, text=True)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if lint:
        pattern = re.compile(r"^FAIL lint %s$" % re.escape(check), re.M)
    else:
        pattern = re.compile(r"^\[%s\] FAIL .*%s" % (re.escape(case), re.escape(check)), re.M)
    if pattern.search(run.stdout):
        return name, True, "%s: %s" % (case, check)
    return name, False, "%s: '%s' did not fail, see %s" % (case, check, os.path.join(folder, "run.log"))


def main(names):
    for name in names:
        if name not in BUGS and name not in INPUTS:
            print("unknown bug %s" % name)
            return 2
    os.makedirs(WORK, exist_ok=True)
    passed = failed = 0
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        for name, caught, detail in pool.map(plant, names or sorted(BUGS) + sorted(INPUTS)):
            if caught:
                print("PASS caught %s (%s)" % (name, detail))
                passed += 1
            else:
                print("FAIL missed %s (%s)" % (name, detail))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
