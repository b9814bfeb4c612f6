#!/usr/bin/env python3
# ============================================================================
# planted_bugs.py  Shows every testbench check failing on a planted bug
# ============================================================================
"""usage: planted_bugs.py [BUG ...]

The comparator sources are copied once and must pass unplanted. Each bug is
then planted in a copy of them and must make its named check fail. A
replacement that does not apply counts as a failure. The copies go under
BUILD_DIRECTORY/planted (default build/comparator), and JOBS bugs run at a
time (default 2).
"""

import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
WORK = os.path.join(os.environ.get("BUILD_DIRECTORY",
                                   os.path.join(ROOT, "build", "comparator")), "planted")
SOURCES = [os.path.basename(path)
           for path in glob.glob(os.path.join(ROOT, "rtl", "comparator_*.v"))] + ["reset_sync.v"]

# name: (file, original text, planted text, slot count, check that must fail);
# the texts can also be lists of replacements made together
BUGS = {
    "mask_inverted": (
        "comparator_config.v",
        "lane_mask[256*slot + 8*position +: 8]);",
        "~lane_mask[256*slot + 8*position +: 8]);",
        64, "directed_slots"),
    "application_zero_live": (
        "comparator_config.v",
        "lane_application[8*slot +: 8] != 8'd0;",
        "1'b1;",
        64, "directed_slots"),
    "empty_slots_live": (
        "comparator_config.v",
        "                                   lane_enable[slot] &&\n"
        "                                   lane_application[8*slot +: 8] != 8'd0;",
        "                                   1'b1;",
        64, "directed_slots"),
    "match_without_slot": (
        "comparator_pipeline.v",
        "        match_next       = 1'b0;",
        "        match_next       = 1'b1;",
        64, "empty_configuration"),
    "highest_slot_wins": (
        "comparator_pipeline.v",
        "for (index = SLOT_COUNT - 1; index >= 0; index = index - 1)",
        "for (index = 0; index < SLOT_COUNT; index = index + 1)",
        64, "priority_ties"),
    "position_dropped": (
        "comparator_array.v",
        "table_out[1152*(slot/36) + 36*position + slot%36];",
        "table_out[1152*(slot/36) + 36*(position == 31 ? 30 : position) + slot%36];",
        64, "random_slots"),
    "slot_number_wraps": (
        "comparator_array.v",
        "= {index[3:0], pipe_index[3*index +: 3]};",
        "= {1'b0, index[2:0], pipe_index[3*index +: 3]};",
        70, "random_slots"),
    "result_late": (
        "comparator_array.v",
        "localparam STAGES = 7;",
        "localparam STAGES = 8;",
        64, "latency_and_order"),
    "readback_pattern_mask_swapped": (
        "comparator_config.v",
        "bus_word    <= request_word[4] ? 4'd0 : request_word[3:0];",
        "bus_word    <= request_word[4] ? 4'd0 : {~request_word[3], request_word[2:0]};",
        64, "readback"),
    "commit_count_stuck": (
        "comparator_config.v",
        "commit_count <= commit_count + 32'd1;",
        "commit_count <= commit_count;",
        64, "registers"),
    "staging_write_not_held": (
        "comparator_config.v",
        "(request_write ? (request_staging | request_control | request_commit)",
        "(request_write ? (request_control | request_commit)",
        64, "busy_wait"),
    "applications_switch_early": (
        "comparator_config.v",
        "application_load[copy] <= loader_state == LOADER_WRITE && step == 8'd255",
        "application_load[copy] <= (loader_state == LOADER_WRITE && step == 8'd255 ||\n"
        "                                           loader_state == LOADER_READ && last_read)",
        64, "commit_while_streaming"),
    "no_hold_for_commit": (
        "comparator_config.v",
        ["                    if (last_read) begin\n"
         "                        window_hold  <= 1'b1;",
         "wire lane_ready = pipeline_empty & ~|capture_valid;"],
        ["                    if (last_read) begin\n"
         "                        window_hold  <= recovery;",
         "wire lane_ready = ~|capture_valid;"],
        64, "commit_while_streaming"),
    "hold_released_early": (
        "comparator_config.v",
        "                LOADER_WRITE:\n"
        "                    if (step == 8'd255)\n"
        "                        loader_state <= LOADER_FINISH;",
        "                LOADER_WRITE: begin\n"
        "                    if (step == 8'd254)\n"
        "                        window_hold  <= 1'b0;\n"
        "                    if (step == 8'd255)\n"
        "                        loader_state <= LOADER_FINISH;\n"
        "                end",
        64, "commit_while_streaming"),
    "neighbour_from_spare_area": (
        "comparator_config.v",
        "ram_read_address <= {read_slot[SLOT_BITS-1:0], read_area[step[7:4]], step[3:0]};",
        "ram_read_address <= {read_slot[SLOT_BITS-1:0], read_area[step[7:4]] ^\n"
        "                (!recovery && read_slot[SLOT_BITS-1:0] != commit_slot), step[3:0]};",
        64, "same_lane_commits"),
    "hold_covers_read": (
        "comparator_config.v",
        "                LOADER_SWITCH: begin\n",
        "                LOADER_SWITCH: begin\n"
        "                    window_hold  <= 1'b1;\n",
        64, "held_interval"),
    "switch_mid_copy": (
        "comparator_config.v",
        "switch_select[slot] <= loader_state == LOADER_COPY && step[4] &&",
        "switch_select[slot] <= loader_state == LOADER_COPY && step == 8'd8 &&",
        64, "reset_during_commit"),
    "active_area_reset": (
        "comparator_config.v",
        "            loader_state <= LOADER_RESTART;\n",
        "            loader_state <= LOADER_RESTART;\n"
        "            active_area  <= {SLOTS{1'b0}};\n",
        64, "reset_during_commit"),
    "rebuild_flag_not_set": (
        "comparator_config.v",
        "            rebuild_pending <= 1'b1;",
        "            rebuild_pending <= 1'b0;",
        64, "reset_during_commit"),
    "rebuild_of_lane_zero": (
        "comparator_config.v",
        "                        lane         <= rebuild_lane;",
        "                        lane         <= 4'd0;",
        70, "reset_during_commit"),
    "rebuild_after_every_reset": (
        "comparator_config.v",
        "                    if (rebuild_pending) begin",
        "                    if (1'b1) begin",
        64, "ready_after_reset"),
    "rebuild_after_every_reset_four_state": (
        "comparator_config.v",
        "                    if (rebuild_pending) begin",
        "                    if (1'b1) begin",
        64, "comparator_array"),
    "lane_rebuilt_twice": (
        "comparator_config.v",
        "                    window_hold  <= 1'b0;\n"
        "                    loader_busy  <= 1'b0;\n"
        "                    loader_state <= LOADER_IDLE;\n"
        "                end",
        "                    window_hold  <= recovery;\n"
        "                    loader_busy  <= recovery;\n"
        "                    loader_state <= recovery ? LOADER_SELECT : LOADER_IDLE;\n"
        "                end",
        64, "ready_after_reset"),
    "applications_reloaded_by_reset": (
        "comparator_array.v",
        "assign slot_load[slot]               = application_load[slot/9];",
        "assign slot_load[slot]               = application_load[slot/9] | pipeline_reset;",
        64, "slots_kept_through_reset"),
    "table_address_off_by_one": (
        "comparator_config.v",
        "table_write_address[8*half +: 8] <= step;",
        "table_write_address[8*half +: 8] <= step + 8'd1;",
        64, "directed_slots"),
    "byte_enable_of_next_lane": (
        "comparator_config.v",
        "table_byte_enable[4*half +: 4] <= 4'b0001 << lane[1:0];",
        "table_byte_enable[4*half +: 4] <= 4'b0011 << lane[1:0];",
        64, "commit_while_streaming"),
    "ready_held_high": (
        "comparator_config.v",
        "            bus_ready <= 1'b0;\n\n            case (bus_state)",
        "            case (bus_state)",
        64, "bus_and_window_protocol"),
}


SNAPSHOT = os.path.join(WORK, "snapshot")


def run_suite(rtl, folder, slots):
    environment = dict(os.environ, RTL_DIRECTORY=rtl,
                       BUILD_DIRECTORY=os.path.join(folder, "unit"))
    command = [os.path.join(ROOT, "tests", "unit", "comparator", "run.sh")] + slots
    return subprocess.run(command, env=environment, capture_output=True, text=True)


def plant(name):
    file_name, original, planted, slots, check = BUGS[name]
    folder = os.path.join(WORK, name)
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(rtl)
    for source in SOURCES:
        shutil.copy(os.path.join(SNAPSHOT, source), rtl)

    path = os.path.join(rtl, file_name)
    text = open(path).read()
    originals = original if isinstance(original, list) else [original]
    planteds = planted if isinstance(planted, list) else [planted]
    for before, after in zip(originals, planteds):
        if text.count(before) != 1:
            return False, "replacement text found %d times" % text.count(before)
        text = text.replace(before, after)
    open(path, "w").write(text)

    result = run_suite(rtl, folder, [str(slots)])
    failing = re.findall(r"FAIL (\w+)", result.stdout)
    if check in failing:
        return True, "fails " + ", ".join(sorted(set(failing)))
    return False, "not caught by %s (failing: %s)" % (check, ", ".join(failing) or "none")


def main():
    names = sys.argv[1:] or list(BUGS)
    unknown = [name for name in names if name not in BUGS]
    if unknown:
        print("unknown bug: " + ", ".join(unknown))
        sys.exit(1)

    # one copy of the sources for every run, checked unplanted first
    shutil.rmtree(SNAPSHOT, ignore_errors=True)
    os.makedirs(SNAPSHOT)
    for source in SOURCES:
        shutil.copy(os.path.join(ROOT, "rtl", source), SNAPSHOT)
    reference = run_suite(SNAPSHOT, os.path.join(WORK, "reference"), [])
    if reference.returncode != 0:
        print(reference.stdout, end="")
        print("unplanted sources fail, no bug planted")
        sys.exit(1)

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(int(os.environ.get("JOBS", "2"))) as pool:
        for name, (ok, detail) in zip(names, pool.map(plant, names)):
            caught += ok
            print("%-32s %s  %s" % (name, "caught " if ok else "MISSED ", detail), flush=True)
    print("%d passed, %d failed" % (caught, len(names) - caught))
    sys.exit(0 if caught == len(names) else 1)


if __name__ == "__main__":
    main()
