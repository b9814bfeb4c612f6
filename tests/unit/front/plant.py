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
     "answer_word(ANSWER_HIT, owner_gen, owner_seq, 5'd0, response_app, 1'b0)",
     "answer_word(ANSWER_HIT, owner_gen, owner_seq, 5'd0, response_app ^ 8'd1, 1'b0)"),
    ("parked_tag", "bank_front.v",
     "answer_word(ANSWER_PARKED, owner_gen, owner_seq, decide_tag,",
     "answer_word(ANSWER_PARKED, owner_gen, owner_seq, decide_tag + 5'd1,"),
    ("no_hand_over", "bank_front.v",
     ["wire hand_over         = ends_released && decide_waiting;",
      "wire release_free      = ends_released && !decide_waiting;"],
     ["wire hand_over         = 1'b0;",
      "wire release_free      = ends_released;"]),
    ("no_epoch_check", "bank_front.v",
     "wire        response_current   = response_word[83:82] == epoch;",
     "wire        response_current   = 1'b1;"),
    ("epoch_kept", "bank_front.v",
     "epoch <= epoch + 2'd1;", "epoch <= epoch;"),
    ("owner_check_off", "bank_front.v",
     ["decide_mismatch      <= order_end && !end_kind[1] && !order_end_owned;",
      "decide_insert        <= order_end && end_kind == END_INSERT && order_end_owned;",
      "decide_release       <= order_end && end_kind == END_RELEASE && order_end_owned;"],
     ["decide_mismatch      <= 1'b0;",
      "decide_insert        <= order_end && end_kind == END_INSERT;",
      "decide_release       <= order_end && end_kind == END_RELEASE;"]),
    ("discarded_insert_unanswered", "bank_front.v",
     "|| (decide_inserted && !decide_silent) || (decide_mismatch && end_kind == END_INSERT)",
     "|| (decide_inserted && !decide_silent)"),
    ("stale_key_accepted", "bank_front.v",
     "wire        key_stale_in = key_data[59:58] != port_gen[2*key_data[57:55] +: 2];",
     "wire        key_stale_in = 1'b0;"),
    ("reset_port_waiters_kept", "bank_front.v",
     "wire dropped  = apply_drop_select[g] && (state == WAITING || state == RESOLVED);",
     "wire dropped  = 1'b0;"),
    ("orphan_hit_answered", "bank_front.v",
     "plan_answer        = ((decide_hit || decide_parked || decide_refused) && !decide_orphan)",
     "plan_answer        = (decide_hit || ((decide_parked || decide_refused) && !decide_orphan))"),
    ("orphan_image_kept", "bank_front.v",
     "plan_request_push         = (decide_parked && decide_orphan) || decide_insert || release_free;",
     "plan_request_push         = decide_insert || release_free;"),
    ("keys_dropped_while_down", "bank_front.v",
     "wire        key_refused = key_live && bank_down_now;", "wire        key_refused = 1'b0;"),
    ("flow_end_bank", "bank_front.v",
     "flow_end_register <= {bank_bit,", "flow_end_register <= {!bank_bit,"),
    ("expiry_counted_as_eviction", "bank_front.v",
     "event_next[EVENT_EXPIRIES]     = flow_end_load && response_word[66:65] == 2'd1;",
     "event_next[EVENT_EXPIRIES]     = flow_end_load && response_word[66:65] == 2'd2;"),
    ("engine_waits_for_walker", "bank_front.v",
     "wire pick          = engine_idle && !key_take &&",
     "wire pick          = engine_idle && !key_take && !walker_valid &&"),
    ("walker_ignores_full_register", "bank_front.v",
     "wire [5:0] walker_load_port = walker_aim & port_free;", "wire [5:0] walker_load_port = walker_aim;"),
    ("sweep_before_lookups", "bank_front.v",
     "wire send_sweep     = request_open && !ends_head_valid && !lookup_head_valid && !key_full && sweep_pending;",
     "wire send_sweep     = request_open && sweep_pending;"),
    ("free_list_ignored", "bank_front.v",
     "&& !operations_first && entry_free_valid && slot_free_valid;", "&& !operations_first && slot_free_valid;"),
    ("sweep_done_not_on_bank_loss", "bank_front.v",
     "sweep_done_register <= sweep_finished || bank_lost || (sweep_start && bank_down_now);",
     "sweep_done_register <= sweep_finished || (sweep_start && bank_down_now);"),
    ("created_flag_forced", "bank_front.v",
     "response_app, response_flags[0]);", "response_app, 1'b1);"),
    ("waiting_key_not_looked_up", "bank_front.v",
     "plan_lookup_push          = relookup;", "plan_lookup_push          = 1'b0;"),
    ("insert_request_without_app", "bank_front.v",
     "send_hash, ends_head[17] ? ends_head[7:0] : 8'd0, now, theta};", "send_hash, 8'd0, now, theta};"),
    ("lookup_request_now_field", "bank_front.v",
     "{3'd0, epoch, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};",
     "{3'd0, epoch, entry_free_head, 4'd0, key_word[46:0], 8'd0, theta, theta};"),
    ("duplicate_entry_tags", "bank_front.v",
     ".write_data  (filling ? fill_count[4:0] : released_entry),",
     ".write_data  (filling ? {fill_count[4:1], 1'b0} : released_entry),"),
    ("hit_answer_seq", "bank_front.v",
     "answer_word(ANSWER_HIT, owner_gen, owner_seq, 5'd0, response_app, 1'b0)",
     "answer_word(ANSWER_HIT, owner_gen, owner_seq + 8'd1, 5'd0, response_app, 1'b0)"),
    ("cancels_uncounted", "bank_front.v",
     "event_next[EVENT_CANCELS]      = send_end && !ends_head[17];", "event_next[EVENT_CANCELS]      = 1'b0;"),
    ("inserts_uncounted", "bank_front.v",
     "event_next[EVENT_INSERTS]      = send_end && ends_head[17];", "event_next[EVENT_INSERTS]      = 1'b0;"),
    ("key_lookups_uncounted", "bank_front.v",
     "event_next[EVENT_LOOKUPS]      = send_lookup || send_key;", "event_next[EVENT_LOOKUPS]      = send_lookup;"),
    ("unclassified_answered_hit", "bank_front.v",
     "plan_answer_word          = answer_word(ANSWER_UNCLASSIFIED, owner_gen, owner_seq, 5'd0, 8'd0, 1'b0);",
     "plan_answer_word          = answer_word(ANSWER_HIT, owner_gen, owner_seq, 5'd0, 8'd0, 1'b0);"),
    ("reset_takes_every_port", "bank_front.v",
     "order_port_owned <= scan_port_reset && owner_read[12:10] == scan_port;",
     "order_port_owned <= scan_port_reset;"),
    ("release_without_cancel", "bank_front.v",
     "plan_request_push         = (decide_parked && decide_orphan) || decide_insert || release_free;",
     "plan_request_push         = (decide_parked && decide_orphan) || decide_insert;"),
    ("any_full_register_stalls", "bank_front.v",
     "wire [5:0] port_free = ~spare_valid;", "wire [5:0] port_free = {6{spare_valid == 6'd0}};"),
    ("stale_key_answered", "bank_front.v",
     "wire        key_refused = key_live && bank_down_now;",
     "wire        key_refused = key_full && (key_stale || bank_down_now);"),
    ("lookup_request_old_epoch", "bank_front.v",
     "{3'd0, epoch, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};",
     "{3'd0, epoch - 2'd1, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};"),
    ("inserted_answer_after_port_reset", "bank_front.v",
     "|| (decide_inserted && !decide_silent) ||", "|| decide_inserted ||"),
    ("parked_entries_not_matched", "bank_front.v",
     "assign entry_used[g]           = state != FREE;",
     "assign entry_used[g]           = state == LOOKUP || state == INSERTING;"),
    ("insert_result_looks_waiters_up", "bank_front.v",
     ["plan_resolve              = (decide_hit || decide_inserted || unclassified_free) && decide_waiting;",
      "wire ends_unclassified = (decide_parked && decide_orphan) || decide_refused || decide_lost;"],
     ["plan_resolve              = (decide_hit || unclassified_free) && decide_waiting;",
      "wire ends_unclassified = (decide_parked && decide_orphan) || decide_refused || decide_lost || decide_inserted;"]),
    ("requests_while_down", "bank_front.v",
     ["wire request_open   = (!request_register_valid || request_ready) && !bank_down_now;",
      "            if (bank_down_now)\n                request_register_valid <= 1'b0;\n            else if (request_open)"],
     ["wire request_open   = (!request_register_valid || request_ready);",
      "            if (1'b0)\n                request_register_valid <= 1'b0;\n            else if (request_open)"]),
    ("sweep_done_at_start", "bank_front.v",
     "sweep_done_register <= sweep_finished || bank_lost || (sweep_start && bank_down_now);",
     "sweep_done_register <= sweep_finished || bank_lost || sweep_start;"),
    ("inserted_app_lost", "bank_front.v",
     "response_app, response_flags[0]);", "8'd0, response_flags[0]);"),
    ("end_request_pending_lost", "bank_front.v",
     "{ends_head[17] ? 3'd1 : 3'd2, epoch, ends_head[16:12], ends_head[11:8],",
     "{ends_head[17] ? 3'd1 : 3'd2, epoch, ends_head[16:12], 4'd0,"),
    ("lookups_before_ends", "bank_front.v",
     ["wire send_end       = request_open && ends_head_valid;",
      "wire send_lookup    = request_open && !ends_head_valid && lookup_head_valid;",
      "wire [4:0]  send_tag  = ends_head_valid ? ends_head[16:12] : lookup_head;",
      "            if (ends_head_valid)\n                request_register <= {ends_head[17]"],
     ["wire send_end       = request_open && ends_head_valid && !lookup_head_valid;",
      "wire send_lookup    = request_open && lookup_head_valid;",
      "wire [4:0]  send_tag  = ends_head_valid && !lookup_head_valid ? ends_head[16:12] : lookup_head;",
      "            if (ends_head_valid && !lookup_head_valid)\n                request_register <= {ends_head[17]"]),
    ("reset_done_generation", "bank_front.v",
     "answer_word(ANSWER_RESET_DONE, scan_gen,", "answer_word(ANSWER_RESET_DONE, scan_gen + 2'd1,"),
    ("sweep_request_now_field", "bank_front.v",
     "{3'd3, epoch, 5'd0, 4'd0, 47'd0, 8'd0, now, theta};", "{3'd3, epoch, 5'd0, 4'd0, 47'd0, 8'd0, theta, theta};"),
    ("sweep_start_ignored", "bank_front.v",
     "else if (sweep_start)\n                sweep_pending <= 1'b1;", "else if (1'b0)\n                sweep_pending <= 1'b1;"),
    ("waiting_key_app", "bank_front.v",
     "candidate_answer[8] ? 8'd0 : candidate_answer[7:0], 1'b0);",
     "candidate_answer[8] ? 8'd0 : candidate_answer[7:0] ^ 8'd1, 1'b0);"),
    ("parked_answers_waiters", "bank_front.v",
     "plan_resolve              = (decide_hit || decide_inserted || unclassified_free) && decide_waiting;",
     "plan_resolve              = (decide_hit || decide_inserted || unclassified_free || decide_parked) && decide_waiting;"),
    ("unclassified_answers_waiters", "bank_front.v",
     "wire relookup          = ends_unclassified && decide_waiting && !bank_down_now;",
     "wire relookup          = 1'b0;"),
    ("key_lookup_a_cycle_late", "bank_front.v",
     "assign send_key     = request_open && !ends_head_valid && !lookup_head_valid && key_claims;",
     "assign send_key     = 1'b0;"),
    ("flow_end_overwritten", "bank_front.v",
     "response_kind == 3'd2 && flow_end_free;", "response_kind == 3'd2;"),
    ("keys_never_wait", "bank_front.v",
     ["wire        key_waits   = key_live && !bank_down_now && key_found;",
      "wire        key_claims  = key_live && !bank_down_now && !key_found;"],
     ["wire        key_waits   = 1'b0;",
      "wire        key_claims  = key_live && !bank_down_now;"]),
    ("end_requests_kept_at_bank_loss", "bank_front.v",
     ".flush       (bank_down_now),\n        .write_valid (apply_request_push),",
     ".flush       (1'b0),\n        .write_valid (apply_request_push),"),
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
