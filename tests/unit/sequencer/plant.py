#!/usr/bin/env python3
# ============================================================================
# plant.py  Planted defects that the port sequencer suite must catch
# ============================================================================
"""Usage: plant.py BUILD_DIR [NAME ...]

A defect is caught when a case that is not a listed miss fails, or when the
run crashes or times out.
"""

import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.environ.get("RTL_DIR", os.path.normpath(os.path.join(HERE, "../../../rtl")))
FILES = ["port_sequencer.v", "port_sequencer_memory.v"]
CONFIGS = "0 5 15 1,1 2 12 1"

# name, file, original text, planted text
MUTANTS = [
    ("lookup_bank", "port_sequencer.v",
     "lookup_data <= {key_bank, generation,", "lookup_data <= {!key_bank, generation,"),
    ("generation_kept", "port_sequencer.v",
     "generation    <= generation + 2'd1;", "generation    <= generation;"),
    ("reset_ignores_compares", "port_sequencer.v",
     "if (reset_wait && reset_done == 2'b11 && outstanding == 6'd0 && !compare_valid && !result_staged\n"
     "                    && !compare_loading && !record_active)",
     "if (reset_wait && reset_done == 2'b11)"),
    ("reset_after_one_front", "port_sequencer.v",
     "reset_done == 2'b11 && outstanding", "reset_done != 2'b00 && outstanding"),
    ("old_generation_answers", "port_sequencer.v",
     ["answer_generation_0 == generation};",
      "answer_kind_0 <= ANSWER_UNCLASSIFIED && answer_generation_0 == generation"],
     ["1'b1};",
      "answer_kind_0 <= ANSWER_UNCLASSIFIED"]),
    ("bad_fcs_inserts", "port_sequencer.v",
     ": !end_reason_bits[1] ? REASON_BAD_FCS : REASON_INSERT;", ": !end_reason_bits[1] ? REASON_INSERT : REASON_INSERT;"),
    ("rx_error_inserts", "port_sequencer.v",
     ": !end_reason_bits[2] || (end_reason_bits[0] && end_reason_bits[1]) ? REASON_RELEASE",
     ": !end_reason_bits[2] ? REASON_RELEASE"),
    ("empty_window_compared", "port_sequencer.v",
     "assign compare_due_vector[g]   = parked_wait && window_stored && !window_blank;",
     "assign compare_due_vector[g]   = parked_wait && window_stored;"),
    ("hit_app_of_other_front", "port_sequencer.v",
     "answer_kind_1 == ANSWER_HIT ? answer_app_1 : 8'd0", "answer_kind_1 == ANSWER_HIT ? answer_app_0 : 8'd0"),
    ("statistics_bytes", "port_sequencer.v",
     "length_memory[stat_pick_index]};", "length_memory[stat_pick_index] + 16'd1};"),
    ("sample_in_inline", "port_sequencer.v",
     "if (VARIANT == 0) begin : tap_records", "if (1'b1) begin : tap_records"),
    ("flow_start_without_create", "port_sequencer.v",
     "flow_due_0   = inserted_accepted[0] && settled_created[0] && !down_event;",
     "flow_due_0   = inserted_accepted[0] && !down_event;"),
    ("tap_drop_uncounted", "port_sequencer.v",
     "events[6]          <= tap_drops_pending != 4'd0;",
     "events[6]          <= 1'b0;"),
    ("unexpected_uncounted", "port_sequencer.v",
     "events[5]          <= unexpected_pending != 4'd0;",
     "events[5]          <= 1'b0;"),
    ("drop_base_before_port_up", "port_sequencer.v",
     "if (!down)\n                drops_primed <= 1'b1;", "if (1'b1)\n                drops_primed <= 1'b1;"),
    ("ring_full_ignored", "port_sequencer.v",
     "wire       key_fits         = !key_aligned ||", "wire       key_fits         = 1'b1 || !key_aligned ||"),
    ("key_while_offer_pending", "port_sequencer.v",
     "!reset_wait && !lookup_valid && !key_take;", "!reset_wait && !key_take;"),
    ("results_of_other_ports", "port_sequencer.v",
     "result_staged         <= result_valid && result_tag[7:5] == THIS_PORT;",
     "result_staged         <= result_valid;"),
    ("end_tag_of_other_front", "port_sequencer.v",
     "end_bank ? tag_memory_1[end_pick_index] : tag_memory_0[end_pick_index]",
     "end_bank ? tag_memory_0[end_pick_index] : tag_memory_1[end_pick_index]"),
    ("verdict_a_cycle_late", "port_sequencer.v",
     "wire from_answer0     = verdict_free && !pending_any && running && lookup_fits[0];",
     "wire from_answer0     = 1'b0;"),
    ("reset_ends_bank_1_first", "port_sequencer.v",
     "end_data <= {!reset_end_due[0], END_PORT_RESET,", "end_data <= {reset_end_due[0], END_PORT_RESET,"),
    ("port_bytes_counted_as_frames", "port_sequencer.v",
     "byte_step  <= tail_staged_valid ? tail_staged_length : 16'd0;",
     "byte_step  <= tail_staged_valid ? 16'd1 : 16'd0;"),
    ("no_match_also_waits_for_tail", "port_sequencer.v",
     "if (result_here && result_staged_match)\n                        tail_wait <= 1'b1;",
     "if (result_here)\n                        tail_wait <= 1'b1;"),
    ("answers_wait_for_the_offer", "port_sequencer.v",
     "assign answer_ready = {running && !pending_1, running && !pending_0};",
     "assign answer_ready = {running && !pending_1 && !lookup_valid, running && !pending_0 && !lookup_valid};"),
    ("no_lookup_class", "port_sequencer.v",
     "{pending_seq, NO_LOOKUP, 8'd0};",
     "{pending_seq, UNCLASSIFIED, 8'd0};"),
    ("compare_tag", "port_sequencer.v",
     "assign compare_data = {THIS_PORT, compare_index, window_output[255:0]};",
     "assign compare_data = {THIS_PORT, compare_index + 5'd1, window_output[255:0]};"),
    ("compare_window", "port_sequencer.v",
     "assign compare_data = {THIS_PORT, compare_index, window_output[255:0]};",
     "assign compare_data = {THIS_PORT, compare_index, window_output[255:0] ^ 256'd1};"),
    ("ring_kept_at_port_reset", "port_sequencer.v",
     "if (slot_reset || down_event || retire) begin", "if (slot_reset || retire) begin"),
    ("insert_app", "port_sequencer.v",
     "match_memory[result_settled_slot] <= result_settled_app;",
     "match_memory[result_settled_slot] <= result_settled_app ^ 8'd1;"),
    ("no_flow_start_from_front_1", "port_sequencer.v",
     "wire flow_due_1   = inserted_accepted[1]", "wire flow_due_1   = 1'b0 && inserted_accepted[1]"),
    ("match_ends_before_tail", "port_sequencer.v",
     "|| (tail_wait && tail_seen) || empty_end)", "|| tail_wait || empty_end)"),
    ("verdict_of_front_1_late", "port_sequencer.v",
     "wire from_answer1     = verdict_free && !pending_any && running && !answer_plausible && lookup_fits[1];",
     "wire from_answer1     = 1'b0;"),
    ("lookup_offer_withdrawn", "port_sequencer.v",
     "lookup_valid <= 1'b1;\n        else if (lookup_taken)\n            lookup_valid <= 1'b0;",
     "lookup_valid <= 1'b1;\n        else\n            lookup_valid <= 1'b0;"),
    ("compare_before_window", "port_sequencer.v",
     "assign compare_due_vector[g]   = parked_wait && window_stored && !window_blank;",
     "assign compare_due_vector[g]   = parked_wait;"),
    ("second_lookup_answer_taken", "port_sequencer.v",
     "&& ledger_1[0] != ledger_clear_1[answer_seq_1[3:0]],", ","),
    ("reset_done_ignored", "port_sequencer.v",
     "reset_done == 2'b11 && outstanding", "outstanding"),
    ("lookup_for_no_lookup_keys", "port_sequencer.v",
     "wire lookup_start = key_valid && key_lookup && key_open",
     "wire lookup_start = key_valid && key_open"),
    ("no_match_end_waits_for_tail", "port_sequencer.v",
     "if ((result_here && !result_staged_match && !result_released) ||",
     "if ((result_here && !result_staged_match && !result_released && tail_seen) ||"),
    ("statistics_before_tail", "port_sequencer.v",
     "assign stat_due_vector[g]      = key_seen && !lookup_wait && tail_seen && !stat_sent;",
     "assign stat_due_vector[g]      = key_seen && !lookup_wait && !stat_sent;"),
    ("one_port_reset_end", "port_sequencer.v",
     "reset_end_due <= 2'b11;", "reset_end_due <= 2'b01;"),
    ("results_lost_while_offer_waits", "port_sequencer.v",
     "result_staged         <= result_valid && result_tag[7:5] == THIS_PORT;",
     "result_staged         <= result_valid && result_tag[7:5] == THIS_PORT && !lookup_valid;"),
    ("no_sample", "port_sequencer.v",
     "wire sample_due   = result_accepted", "wire sample_due   = 1'b0 && result_accepted"),
    ("empty_window_compared_and_kept", "port_sequencer.v",
     ["wire empty_end    = parked_wait && window_stored && window_blank;",
      "assign compare_due_vector[g]   = parked_wait && window_stored && !window_blank;"],
     ["wire empty_end    = 1'b0;",
      "assign compare_due_vector[g]   = parked_wait && window_stored;"]),
    ("records_wait_for_the_offer", "port_sequencer.v",
     "wire record_open = running && !down && !(reset_wait && record_active);",
     "wire record_open = running && !down && !(reset_wait && record_active) && !lookup_valid;"),
    ("drop_base_at_core_reset", "port_sequencer.v",
     "drops_primed       <= 1'b0;", "drops_primed       <= 1'b1;"),
    ("drops_before_base_counted", "port_sequencer.v",
     "drops_last <= drop_count;", "if (drops_primed)\n            drops_last <= drop_count;"),
    ("record_last_early", "port_sequencer.v",
     "wire record_last_word   = record_index == (record_sample ? 4'd13 : 4'd6);",
     "wire record_last_word   = record_index == (record_sample ? 4'd12 : 4'd6);"),
    ("record_reverse_dropped", "port_sequencer.v",
     "record_extra = {THIS_PORT, record_reverse, 28'd0};", "record_extra = {THIS_PORT, 1'b0, 28'd0};"),
    ("release_without_waiting_slot", "port_sequencer.v",
     "&& classify_vector[result_input_slot]", "&& 1'b1"),
    ("compare_before_window_stored", "port_sequencer.v",
     "wire       compare_fast  = fast_fits && compare_ready_vector[fast_index[3:0]] && window_idle",
     "wire       compare_fast  = fast_fits && window_idle"),
    ("tail_flags_swapped", "port_sequencer.v",
     "tail_memory[tail_staged_slot]   <= {tail_staged_fcs_ok, tail_staged_rx_error};",
     "tail_memory[tail_staged_slot]   <= {tail_staged_rx_error, tail_staged_fcs_ok};"),
    ("matched_flag_lost", "port_sequencer.v",
     "matched_memory[result_settled_slot] <= result_settled_match;",
     "matched_memory[result_settled_slot] <= 1'b0;"),
    ("blank_flag_lost", "port_sequencer.v",
     "blank_memory[window_staged_seq[3:0]] <= window_staged_blank;",
     "blank_memory[window_staged_seq[3:0]] <= 1'b0;"),
]


def plant(text, original, planted):
    # Any run of white space in the original matches any other, so column
    # alignment and line breaks in the source do not matter.
    pattern = re.compile(r"\s+".join(re.escape(word) for word in original.split()))
    if len(pattern.findall(text)) != 1:
        return None
    return pattern.sub(lambda match: planted, text)


def run(build, mutant):
    name, path, original, planted = mutant
    directory = os.path.join(build, name)
    rtl = os.path.join(directory, "rtl")
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(rtl)
    for file in FILES:
        shutil.copy(os.path.join(build, "snapshot", file), rtl)
    if path is not None:
        target = os.path.join(rtl, path)
        text = open(target).read()
        # a defect may need several edits, given as lists
        edits = zip(original, planted) if isinstance(original, list) else [(original, planted)]
        for before, after in edits:
            text = plant(text, before, after) if text is not None else None
        if text is None:
            return name, "does not apply", []
        open(target, "w").write(text)

    environment = dict(os.environ, RTL_DIR=rtl, BUILD_DIR=os.path.join(directory, "build"), LINT="0",
                       CONFIGS=CONFIGS)
    try:
        result = subprocess.run([os.path.join(HERE, "run.sh")], env=environment, capture_output=True,
                                text=True, timeout=1800)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out\n"
    open(os.path.join(directory, "run.log"), "w").write(output)
    if "build failed" in output:
        return name, "does not build", []
    failing = sorted(set(re.findall(r"failed: (.*)$", output, re.M)))
    crashed = "no summary line" in output or "time-out" in output
    if crashed:
        failing.append("crash or time-out")
    return name, "caught" if failing else "NOT CAUGHT", failing


# Checks by kind: the check's text without its case name and figures, so
# that one audit check repeated in every case counts once
def checks(directory, verdicts):
    found = set()
    for root, _, files in os.walk(directory):
        for file in files:
            if file.startswith("run_") and file.endswith(".log"):
                case = ""
                for line in open(os.path.join(root, file), errors="replace"):
                    if line.startswith("case ") and not re.search(r": (pass|FAIL)$", line.rstrip()):
                        case = line[5:].rstrip()
                    match = re.match(r"  (pass|FAIL)  (.*)$", line)
                    if match and match.group(1) in verdicts:
                        text = match.group(2)
                        if text.startswith(case + ": "):
                            text = text[len(case) + 2:]
                        found.add(re.sub(r"-?\b[0-9a-fxz]*[0-9xz][0-9a-fxz]*\b", "#", text))
    return found


def main():
    build = os.path.abspath(sys.argv[1])
    wanted = sys.argv[2:]
    mutants = [m for m in MUTANTS if not wanted or m[0] in wanted]
    bad = 0

    # Every run uses one copy of the RTL, taken here
    snapshot = os.path.join(build, "snapshot")
    shutil.rmtree(snapshot, ignore_errors=True)
    os.makedirs(snapshot)
    for file in FILES:
        shutil.copy(os.path.join(RTL, file), snapshot)
        digest = hashlib.sha256(open(os.path.join(snapshot, file), "rb").read()).hexdigest()
        print("%s sha256 %s" % (file, digest), flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        reference = pool.submit(run, build, ("reference", None, None, None))
        for name, verdict, failing in pool.map(lambda m: run(build, m), mutants):
            print("%-30s %-14s %s" % (name, verdict, "; ".join(failing)), flush=True)
            bad += verdict != "caught"
        reference.result()
    print("%d planted defects, %d caught" % (len(mutants), len(mutants) - bad))

    # Checks that pass on the RTL as it is and that no planted defect made fail
    passing = checks(os.path.join(build, "reference"), ("pass",))
    failed = set()
    for mutant in mutants:
        failed |= checks(os.path.join(build, mutant[0]), ("FAIL",))
    unseen = sorted(passing - failed)
    print("%d of %d kinds of passing check seen to fail under a planted defect"
          % (len(passing) - len(unseen), len(passing)))
    for line in unseen:
        print("  never failed: %s" % line)
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
