#!/usr/bin/env python3
# ============================================================================
# plant.py  Planted defects that the bank front suite must catch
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
FILES = ["bank_front.v", "bank_front_fifo.v"]

# name, file, original text, planted text
MUTANTS = [
    ("hit_app", "bank_front.v",
     "answer_word(ANSWER_HIT, response_owner[9:8], response_owner[7:0], 5'd0, response_app,",
     "answer_word(ANSWER_HIT, response_owner[9:8], response_owner[7:0], 5'd0, response_app ^ 8'd1,"),
    ("parked_tag", "bank_front.v",
     "answer_word(ANSWER_PARKED, response_owner[9:8], response_owner[7:0], operation_tag,",
     "answer_word(ANSWER_PARKED, response_owner[9:8], response_owner[7:0], operation_tag + 5'd1,"),
    ("no_hand_over", "bank_front.v",
     ["wire hand_over         = (released && end_waiters) || (reset_release && scan_waiters);",
      "wire release_free      = ends_released && !entry_now_waiters;"],
     ["wire hand_over         = 1'b0;",
      "wire release_free      = ends_released;"]),
    ("no_epoch_check", "bank_front.v",
     "response_current <= response_next[83:82] == epoch + {1'b0, bank_lost};",
     "response_current <= 1'b1;"),
    ("epoch_kept", "bank_front.v",
     "epoch <= epoch + 2'd1;", "epoch <= epoch;"),
    ("owner_check_off", "bank_front.v",
     ["&& end_owner_read[12:6] == {end_side_word[23:21], end_side_word[25:24], end_side_word[20:19]};",
      "end_owned_low  <= end_owner_read[5:0] == end_side_word[18:13];"],
     [";",
      "end_owned_low  <= 1'b1;"]),
    ("discarded_insert_unanswered", "bank_front.v",
     "wire slow_answer = (mismatch && end_kind == END_INSERT) ||",
     "wire slow_answer = 1'b0 ||"),
    ("stale_key_accepted", "bank_front.v",
     "wire        key_stale_in = key_data[59:58] != port_gen[2*key_data[57:55] +: 2];",
     "wire        key_stale_in = 1'b0;"),
    ("reset_port_waiters_kept", "bank_front.v",
     "else if (apply_port_reset && slot_port[3*slot_index +: 3] == apply_reset_port)",
     "else if (1'b0 && slot_port[3*slot_index +: 3] == apply_reset_port)"),
    ("orphan_hit_answered", "bank_front.v",
     "wire fast_answer = ((lookup_result && !response_orphan) ||",
     "wire fast_answer = ((hit || (lookup_result && !response_orphan)) ||"),
    ("orphan_image_kept", "bank_front.v",
     "wire plan_end_request  = (parked && response_orphan) || insert || release_free;",
     "wire plan_end_request  = insert || release_free;"),
    ("keys_dropped_while_down", "bank_front.v",
     "wire key_refused    = op_key && !key_stale && key_closed;",
     "wire key_refused    = 1'b0;"),
    ("flow_end_bank", "bank_front.v",
     "flow_end_register <= {bank_bit,", "flow_end_register <= {!bank_bit,"),
    ("expiry_counted_as_eviction", "bank_front.v",
     "event_next[EVENT_EXPIRIES]     = flow_end_load && response_word[66:65] == 2'd1;",
     "event_next[EVENT_EXPIRIES]     = flow_end_load && response_word[66:65] == 2'd2;"),
    ("engine_waits_for_walker", "bank_front.v",
     ["wire load_open        = !operation_full && !operation_block_load;",
      "wire        walk_step    = walk_valid && !walker_pause && !reply_valid;"],
     ["wire walk_busy;\n    wire load_open        = !operation_full && !operation_block_load && !walk_busy;",
      "wire        walk_step    = walk_valid && !walker_pause && !reply_valid;\n    assign walk_busy = walk_valid;"]),
    ("walker_ignores_full_register", "bank_front.v",
     "wire [5:0]  reply_open   = (~answer_busy | answer_ready)",
     "wire [5:0]  reply_open   = (6'h3f | answer_ready)"),
    ("sweep_before_lookups", "bank_front.v",
     "wire send_sweep     = request_open && !ends_head_valid && !lookup_head_valid && !(operation_full && op_key)\n                          && !apply_relookup && !apply_claim_queue && !apply_end_request && sweep_pending;",
     "wire send_sweep     = request_open && sweep_pending;"),
    ("free_list_ignored", "bank_front.v",
     "&& !end_head_valid && entry_free_valid && slot_free_valid;",
     "&& !end_head_valid && slot_free_valid;"),
    ("sweep_done_not_on_bank_loss", "bank_front.v",
     "sweep_done_register <= (decide_done && sweep_finished) || bank_lost || (sweep_start && bank_down_now);",
     "sweep_done_register <= (decide_done && sweep_finished) || (sweep_start && bank_down_now);"),
    ("created_flag_forced", "bank_front.v",
     "response_app, response_flags[0]);", "response_app, 1'b1);"),
    ("waiting_key_not_looked_up", "bank_front.v",
     "apply_relookup      <= decide_done && relookup;",
     "apply_relookup      <= 1'b0;"),
    ("insert_request_without_app", "bank_front.v",
     "send_hash, ends_head[17] ? ends_head[7:0] : 8'd0, now, theta};", "send_hash, 8'd0, now, theta};"),
    ("lookup_request_now_field", "bank_front.v",
     "{3'd0, epoch, 1'b0, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};",
     "{3'd0, epoch, 1'b0, entry_free_head, 4'd0, key_word[46:0], 8'd0, theta, theta};"),
    ("duplicate_entry_tags", "bank_front.v",
     ".write_data  (filling ? fill_count[3:0] : released_entry),",
     ".write_data  (filling ? {fill_count[3:1], 1'b0} : released_entry),"),
    ("hit_answer_seq", "bank_front.v",
     "answer_word(ANSWER_HIT, response_owner[9:8], response_owner[7:0], 5'd0, response_app,",
     "answer_word(ANSWER_HIT, response_owner[9:8], response_owner[7:0] + 8'd1, 5'd0, response_app,"),
    ("cancels_uncounted", "bank_front.v",
     "event_next[EVENT_CANCELS]      = send_end && !ends_head[17];", "event_next[EVENT_CANCELS]      = 1'b0;"),
    ("inserts_uncounted", "bank_front.v",
     "event_next[EVENT_INSERTS]      = send_end && ends_head[17];", "event_next[EVENT_INSERTS]      = 1'b0;"),
    ("key_lookups_uncounted", "bank_front.v",
     "event_next[EVENT_LOOKUPS]      = send_lookup || send_key;", "event_next[EVENT_LOOKUPS]      = send_lookup;"),
    ("unclassified_answered_hit", "bank_front.v",
     "plan_answer_word = answer_word(ANSWER_UNCLASSIFIED, response_owner[9:8],",
     "plan_answer_word = answer_word(ANSWER_HIT, response_owner[9:8],"),
    ("reset_takes_every_port", "bank_front.v",
     "scan_owned      <= scan_port_reset && scan_owner_read[12:10] == scan_port;",
     "scan_owned      <= scan_port_reset;"),
    ("release_without_cancel", "bank_front.v",
     "wire plan_end_request  = (parked && response_orphan) || insert || release_free;",
     "wire plan_end_request  = (parked && response_orphan) || insert;"),
    ("any_full_register_stalls", "bank_front.v",
     "assign decide = decide_open && ((operation_aim & answer_busy) == 6'd0 ||",
     "assign decide = decide_open && (answer_busy == 6'd0 ||"),
    ("stale_key_answered", "bank_front.v",
     ["wire key_refused    = op_key && !key_stale && key_closed;",
      "| ({6{aim_key && (bank_down_now || scan_bank)}} & port_select_of(aim_key_port))"],
     ["wire key_refused    = op_key && (key_stale || key_closed);",
      "| ({6{aim_key}} & port_select_of(aim_key_port))"]),
    ("lookup_request_old_epoch", "bank_front.v",
     "{3'd0, epoch, 1'b0, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};",
     "{3'd0, epoch - 2'd1, 1'b0, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};"),
    ("inserted_answer_after_port_reset", "bank_front.v",
     "|| (insert_result && !response_silent)) && response_clean",
     "|| insert_result) && response_clean"),
    ("parked_entries_not_matched", "bank_front.v",
     "assign entry_used[g]           = state != FREE;",
     "assign entry_used[g]           = state == LOOKUP || state == INSERTING;"),
    ("insert_result_looks_waiters_up", "bank_front.v",
     ["wire plan_resolve      = (hit || insert_result || unclassified_free) && entry_now_waiters;",
      "wire ends_unclassified = (parked && response_orphan) || refused || lost;"],
     ["wire plan_resolve      = (hit || unclassified_free) && entry_now_waiters;",
      "wire ends_unclassified = (parked && response_orphan) || refused || lost || insert_result;"]),
    ("requests_while_down", "bank_front.v",
     ["wire request_open   = (!request_register_valid || request_ready) && !bank_down_now;",
      "            if (bank_down_now)\n                request_register_valid <= 1'b0;\n            else if (request_open)"],
     ["wire request_open   = (!request_register_valid || request_ready);",
      "            if (1'b0)\n                request_register_valid <= 1'b0;\n            else if (request_open)"]),
    ("sweep_done_at_start", "bank_front.v",
     "sweep_done_register <= (decide_done && sweep_finished) || bank_lost || (sweep_start && bank_down_now);",
     "sweep_done_register <= (decide_done && sweep_finished) || bank_lost || sweep_start;"),
    ("inserted_app_lost", "bank_front.v",
     "response_app, response_flags[0]);", "8'd0, response_flags[0]);"),
    ("end_request_pending_lost", "bank_front.v",
     "{ends_head[17] ? 3'd1 : 3'd2, epoch, ends_head[16:12], ends_head[11:8],",
     "{ends_head[17] ? 3'd1 : 3'd2, epoch, ends_head[16:12], 4'd0,"),
    ("lookups_before_ends", "bank_front.v",
     ["wire send_end       = request_open && ends_head_valid;",
      "wire send_lookup    = request_open && !ends_head_valid && lookup_head_valid;",
      "wire [3:0]  send_index = ends_head_valid ? ends_head[15:12] : lookup_head[3:0];",
      "            if (ends_head_valid)\n                request_register <= {ends_head[17]"],
     ["wire send_end       = request_open && ends_head_valid && !lookup_head_valid;",
      "wire send_lookup    = request_open && lookup_head_valid;",
      "wire [3:0]  send_index = ends_head_valid && !lookup_head_valid ? ends_head[15:12] : lookup_head[3:0];",
      "            if (ends_head_valid && !lookup_head_valid)\n                request_register <= {ends_head[17]"]),
    ("reset_done_generation", "bank_front.v",
     "answer_word(ANSWER_RESET_DONE, scan_gen,", "answer_word(ANSWER_RESET_DONE, scan_gen + 2'd1,"),
    ("sweep_request_now_field", "bank_front.v",
     "{3'd3, epoch, 5'd0, 4'd0, 47'd0, 8'd0, now, theta};", "{3'd3, epoch, 5'd0, 4'd0, 47'd0, 8'd0, theta, theta};"),
    ("sweep_start_ignored", "bank_front.v",
     "else if (sweep_start)\n                sweep_pending <= 1'b1;", "else if (1'b0)\n                sweep_pending <= 1'b1;"),
    ("waiting_key_app", "bank_front.v",
     "walk_owner[7:0], 5'd0, walk_unclassified ? 8'd0 : walk_app, 1'b0);",
     "walk_owner[7:0], 5'd0, walk_unclassified ? 8'd0 : walk_app ^ 8'd1, 1'b0);"),
    ("parked_answers_waiters", "bank_front.v",
     "wire plan_resolve      = (hit || insert_result || unclassified_free) && entry_now_waiters;",
     "wire plan_resolve      = (hit || insert_result || unclassified_free || parked) && entry_now_waiters;"),
    ("unclassified_answers_waiters", "bank_front.v",
     "wire relookup          = ends_unclassified && entry_now_waiters && !bank_down_now;",
     "wire relookup          = 1'b0;"),
    ("key_lookup_a_cycle_late", "bank_front.v",
     "assign send_key     = request_open && !ends_head_valid && !lookup_head_valid && claim_now;",
     "assign send_key     = 1'b0;"),
    ("flow_end_overwritten", "bank_front.v",
     "wire decide_open = operation_ready && !(operation_flow_end && op_response && flow_end_register_valid);",
     "wire decide_open = operation_ready;"),
    ("keys_never_wait", "bank_front.v",
     ["wire key_waits     = op_key && !key_stale && !key_closed && key_match != 16'd0;",
      "wire key_claims    = op_key && !key_stale && !key_closed && key_match == 16'd0;"],
     ["wire key_waits     = 1'b0;",
      "wire key_claims    = op_key && !key_stale && !key_closed;"]),
    ("end_requests_kept_at_bank_loss", "bank_front.v",
     ".flush       (bank_down_now),\n        .write_valid (apply_end_request),",
     ".flush       (1'b0),\n        .write_valid (apply_end_request),"),
    ("end_fifo_head_from_input", "bank_front_fifo.v",
     "if (load)\n                    read_data <= array_out;", "if (load)\n                    read_data <= write_data;"),
    ("waiting_flags_kept_at_reset", "bank_front.v",
     "if (filling)\n            waiters_store[fill_count[3:0]] <= 1'b0;\n        else if (apply_append)",
     "if (apply_append)"),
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
                       BANKS="1", SEEDS="1")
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
