#!/usr/bin/env python3
# ============================================================================
# mutants.py  Planted bugs that the unit tests must catch
# ============================================================================
"""Rebuild the unit tests once per planted bug and run them.

Each bug replaces one exact piece of one library source. The run fails when
a bug leaves every test passing, when a piece is not found exactly once, or
when some unit test fails on no bug at all.
"""

import argparse
import os
import re
import subprocess
import sys

# (source, original, replacement, tests that must fail)
MUTANTS = [
    ("crc.cpp", "0xC96C5795D7870F42ull", "0xC96C5795D7870F43ull", ["crc64_check_value"]),
    ("crc.cpp", "0xEDB88320u", "0xEDB88321u", ["crc32_check_value"]),
    ("flow_key.cpp", "key.reverse = source > destination;", "key.reverse = source >= destination;",
     ["canonical_order_both_directions"]),
    ("flow_key.cpp", "uint8_t(key.lo_port >> 8),     uint8_t(key.lo_port),",
     "uint8_t(key.lo_port),     uint8_t(key.lo_port >> 8),", ["hash_input_bytes"]),
    ("flow_key.cpp", "split.signature = uint32_t(hash >> 32);", "split.signature = uint32_t(hash >> 31);",
     ["hash_split"]),
    ("records.cpp", "bits.set(168, 1, reverse);", "bits.set(168, 1, lookup);", ["record_layout"]),
    ("bank.cpp", "uint8_t parity = uint8_t(__builtin_parity(byte));", "uint8_t parity = uint8_t(!__builtin_parity(byte));",
     ["lane_parity_literals"]),
    ("bank.cpp", "for (int word = 4; word < words_per_bucket; word++) {",
     "for (int word = 5; word < words_per_bucket; word++) {", ["init_writes_state_words"]),
    ("bank.cpp", "refreshed.timestamp = request.now;", "refreshed.timestamp = uint8_t(request.now + 1);",
     ["lookup_hit_refreshes_timestamp"]),
    ("bank.cpp", "if (entry_age(request.now, entry.timestamp) < request.theta) {",
     "if (entry_age(request.now, entry.timestamp) <= request.theta) {", ["lookup_expiry_at_theta"]),
    ("bank.cpp", "for (int i = 0; i < pending_entries && index < 0; i++)",
     "for (int i = 0; i < pending_entries - 1 && index < 0; i++)", ["pending_table_full"]),
    ("bank.cpp", "if (image.ways[way].app != 0 && image.ways[way].signature == request.signature) {",
     "if (image.ways[way].app != 0 && image.ways[way].signature == request.signature + 1) {",
     ["insert_existing_signature"]),
    ("bank.cpp", "for (int way = 0; way < ways_per_bucket && chosen < 0; way++)\n            if (image.ways[way].app == 0)",
     "for (int way = ways_per_bucket - 1; way >= 0 && chosen < 0; way--)\n            if (image.ways[way].app == 0)",
     ["insert_first_empty_way"]),
    ("bank.cpp", "if (entry_age(request.now, image.ways[way].timestamp) >= request.theta) {\n                chosen = way;",
     "if (entry_age(request.now, image.ways[way].timestamp) > request.theta) {\n                chosen = way;",
     ["insert_first_expired_way"]),
    ("bank.cpp", "            responses.push_back(flow_end(request, bucket, chosen, image.ways[chosen], EndReason::expiry));\n",
     "", ["insert_expired_way_ends_old_entry"]),
    ("bank.cpp", "if (expired) {", "if (expired || entry_age(request.now, image.ways[chosen].timestamp) >= request.theta) {",
     ["insert_expired_way_ends_old_entry"]),
    ("bank.cpp", "if (entry_age(request.now, image.ways[way].timestamp) > oldest) {",
     "if (entry_age(request.now, image.ways[way].timestamp) >= oldest) {", ["eviction_largest_age_with_tie"]),
    ("bank.cpp", "if (!parked.valid || parked.bucket != bucket)", "if (!parked.valid || parked.bucket == bucket)",
     ["parked_image_follows_other_insert"]),
    ("bank.cpp", "entry.timestamp = value.timestamp;", "entry.timestamp = entry.timestamp;",
     ["parked_image_follows_refresh_and_delete"]),
    ("bank.cpp", "entry.app = bad_in_way == 0 ? uint8_t(app_lane) : 0;", "entry.app = uint8_t(app_lane);",
     ["parity_error_reads_empty"]),
    ("bank.cpp", "if (in_use && !lane_parity_ok(value))", "if (!lane_parity_ok(value))",
     ["parity_checks_signature_of_used_ways"]),
    ("bank.cpp", "bool in_use = (app_lane & 0xFF) != 0;", "bool in_use = (app_lane & 0xFF) != 0 && lane_parity_ok(app_lane);",
     ["parity_checks_signature_of_used_ways"]),
    ("bank.cpp", "                if (hit_way < 0)\n                    hit_way = way;", "                hit_way = way;",
     ["lookup_several_matching_ways"]),
    ("bank.cpp", "                if (deleted_way < 0)\n                    deleted_way = way;", "                deleted_way = way;",
     ["lookup_several_matching_ways"]),
    ("bank.cpp", "for (int i = 0; i < pending_entries && index < 0; i++)",
     "for (int i = pending_entries - 1; i >= 0 && index < 0; i--)", ["miss_parks_in_lowest_free_entry"]),
    ("bank.cpp", "if (entry_age(request.now, entry.timestamp) < request.theta) {",
     "if (int(request.now) - int(entry.timestamp) < int(request.theta)) {", ["timestamp_wrap_modulo"]),
    ("bank.cpp", "if (entry.app != 0 && entry_age(request.now, entry.timestamp) >= request.theta) {",
     "if (entry.app != 0 && entry_age(request.now, entry.timestamp) > request.theta) {",
     ["sweep_pass_deletes_expired"]),
    ("bank.cpp", 'access.parked(request, "cancel").valid = false;', 'access.parked(request, "cancel");',
     ["cancel_frees_pending"]),
    ("bank.cpp", "bits.set(75, 5, tag);", "bits.set(75, 5, pending);", ["request_response_layout"]),
    ("parser.cpp", "parsed.key_ready = std::min(length, decided + fcs_bytes);", "parsed.key_ready = std::min(length, decided);",
     ["parser_tcp_basic"]),
    ("parser.cpp", "type_offset += 4;", "type_offset += 2;", ["parser_vlan_and_options"]),
    ("parser.cpp", "const size_t bytes = std::min({size_t(window_size), payload_length, received});",
     "const size_t bytes = std::min(size_t(window_size), received);", ["parser_udp_padding_excluded"]),
    ("parser.cpp", "if (fragment & 0x1FFF)", "if (fragment & 0x1FF0)", ["parser_fragments"]),
    ("parser.cpp", "if (type == 0x8100) {", "while (type == 0x8100) {", ["parser_not_ipv4"]),
    ("parser.cpp", "if (version != 4 || header_length < 20)", "if (header_length < 20)", ["parser_malformed"]),
    ("parser.cpp", "const size_t data = length >= fcs_bytes ? length - fcs_bytes : 0;", "const size_t data = length;",
     ["parser_cut_short"]),
    ("parser.cpp", "parsed.tail.runt = length < 64;", "parsed.tail.runt = length < 60;", ["parser_tail_fields"]),
    ("parser.cpp", "parsed.outcome = ParseOutcome::other_protocol;", "parsed.outcome = ParseOutcome::udp;",
     ["parser_other_protocol"]),
    ("parser.cpp", "length_known = l4_length >= 20;", "length_known = true;", ["parser_tcp_data_offset_below_five"]),
    ("comparator.cpp", "            result.app = slot.app;\n            return result;", "            result.app = slot.app;",
     ["comparator_lowest_slot_wins"]),
    ("comparator.cpp", "for (int i = 0; i < window_size && equal; i++)", "for (int i = 0; i < window_size - 1 && equal; i++)",
     ["comparator_mask_bits"]),
    ("comparator.cpp", "        return slot.app | (uint32_t(slot.enable) << 8);", "        return slot.app | (uint32_t(slot.enable) << 9);",
     ["comparator_registers"]),
    ("comparator.cpp", "if (entry.value.pattern[i] & ~entry.value.mask[i])", "if (entry.value.pattern[i] & ~entry.value.mask[i] & 0)",
     ["signature_file_errors"]),
    ("policy.cpp", "sum += uint16_t(~old_word);", "sum += uint16_t(old_word);", ["rfc1624_update_matches_recompute"]),
    ("policy.cpp", "out[ip + 1] = uint8_t((policy.dscp << 2) | (out[ip + 1] & 0x3));", "out[ip + 1] = uint8_t(policy.dscp << 2);",
     ["remark_rewrites_dscp_and_fcs"]),
    ("policy.cpp", "if (!received_good)\n        fcs = ~fcs;", "if (received_good)\n        fcs = ~fcs;",
     ["remark_keeps_bad_fcs_bad"]),
    ("policy.cpp", "if (policy.action == PolicyAction::drop)\n        return result;",
     "if (policy.action == PolicyAction::pass)\n        return result;", ["pass_and_drop"]),
    ("manager.cpp", "answer_holder(bank_index, holder, AnswerKind::hit, 0, app);",
     "answer_holder(bank_index, holder, AnswerKind::unclassified, 0, app);", ["waiting_key_takes_inserted_match"]),
    ("manager.cpp", "if (!tail.fcs_ok || tail.rx_error) {", "if (tail.rx_error) {", ["bad_fcs_and_empty_window_cancel"]),
    ("manager.cpp", "if (!tail.fcs_ok || tail.rx_error) {", "if (!tail.fcs_ok) {", ["rx_error_tail_cancels"]),
    ("manager.cpp", "update.app = frame->verdict_app;", "update.app = 0;", ["statistics_by_verdict_application"]),
    ("manager.cpp", "            answer_holder(bank_index, owner, AnswerKind::unclassified);\n            end_unclassified(bank_index, tag);",
     "            answer_holder(bank_index, owner, AnswerKind::hit);\n            end_unclassified(bank_index, tag);",
     ["pending_full_gives_unclassified"]),
    ("manager.cpp", "                if (response.flags & flags::parked)\n                    send_cancel(bank_index, response.pending);\n",
     "", ["port_down_cancels_parked"]),
    ("manager.cpp", "front.epoch = uint8_t((front.epoch + 1) & 3);", "", ["bank_down_gives_unclassified"]),
    ("manager.cpp", "        s.fronts[size_t(b)].sweep_busy = true;\n", "", ["tick_sweeps_and_ages"]),
    ("manager.cpp", "bits.set(2, 8, timestamp);", "bits.set(2, 8, app);", ["event_record_layout"]),
    ("manager.cpp", "        end_released(end.bank, end.tag);",
     "        send_cancel(end.bank, entry->pending);\n        end_unclassified(end.bank, end.tag);",
     ["no_match_hands_entry_over", "empty_window_hands_entry_over", "bad_fcs_hands_entry_over",
      "rx_error_tail_cancels", "caller_orders_keys_and_ends"]),
    ("manager.cpp", "            counters.hand_overs++;\n", "",
     ["no_match_hands_entry_over", "empty_window_hands_entry_over", "bad_fcs_hands_entry_over"]),
    ("manager.cpp", "            Holder next = entry.waiting.front();\n            entry.waiting.pop_front();\n"
     "            front.waiting--;\n            entry.has_owner = true;\n            entry.owner = next;\n"
     "            counters.hand_overs++;",
     "            Holder next = entry.waiting.back();\n            entry.waiting.pop_back();\n"
     "            front.waiting--;\n            entry.has_owner = true;\n            entry.owner = next;\n"
     "            counters.hand_overs++;", ["bad_fcs_hands_entry_over"]),
    ("manager.cpp", "            if (front.down) {\n                answer_holder(bank_index, next, AnswerKind::unclassified);",
     "            if (true) {\n                answer_holder(bank_index, next, AnswerKind::unclassified);",
     ["unclassified_end_looks_waiting_key_up"]),
    ("manager.cpp", "            entry.waiting.erase(std::remove_if(entry.waiting.begin(), entry.waiting.end(),\n"
     "                                               [port](const Holder& holder) { return holder.port == port; }),\n"
     "                                entry.waiting.end());\n", "", ["port_reset_drops_waiting_keys"]),
    ("manager.cpp", "            case Phase::parked:\n                end_released(bank_index, tag);",
     "            case Phase::parked:\n                send_cancel(bank_index, entry.pending);\n"
     "                end_unclassified(bank_index, tag);", ["port_reset_hands_parked_entry_over"]),
    ("manager.cpp", "            if (response.flags & flags::hit)\n                end_resolved(bank_index, tag, response.app);",
     "            if (false)\n                end_resolved(bank_index, tag, response.app);", ["orphan_hit_answers_waiting_keys"]),
    ("manager.cpp", "        if (offer.gen != front.gen[size_t(offer.port)]) {", "        if (false) {", ["stale_key_discarded"]),
    ("manager.cpp", "            if (end.kind == EndKind::insert)\n                answer_holder(end.bank, sender, AnswerKind::inserted);\n",
     "", ["insert_end_after_bank_reset_answered"]),
    ("manager.cpp", "!entry->orphan && entry->owner == sender &&", "!entry->orphan &&",
     ["insert_end_after_bank_reset_answered"]),
    ("manager.cpp", "    if (sequencer.resets_pending > 0)\n        throw", "    if (false)\n        throw",
     ["caller_orders_keys_and_ends"]),
    ("manager.cpp", "        if (entry.phase == State::Phase::inserting && entry.answer_insert)\n"
     "            s.answer_holder(bank_index, entry.owner, State::AnswerKind::inserted);\n", "",
     ["bank_down_answers_outstanding_insert"]),
    ("manager.cpp", "                entry.answer_insert = false;\n", "", ["port_reset_keeps_outstanding_insert"]),
    ("generator.cpp", "        candidate.reverse = key.reverse;\n        other = candidate;", "        other = key;",
     ["colliding_key_shares_hash"]),
    ("generator.cpp", "    if (bad)\n        fcs ^= 0x00000100;", "    if (!bad)\n        fcs ^= 0x00000100;",
     ["generator_deterministic"]),
    ("generator.cpp", "segment.push_back(uint8_t((shape.mss_option ? 6 : 5) << 4));", "segment.push_back(uint8_t(5 << 4));",
     ["generator_flow_shape"]),
    ("traffic.cpp", "frame.gap = uint32_t(parse_number(gap, where, 0, 1L << 31));", "frame.gap = 12;",
     ["traffic_file_round_trip"]),
    ("traffic.cpp", "throw std::runtime_error(where + \": unknown line kind '\" + kind + \"'\");", "continue;",
     ["traffic_reader_rejects_bad_lines"]),
]


def run(command, **options):
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, **options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="scratch folder for the mutants")
    parser.add_argument("--objects", required=True, help="library objects of the normal build")
    parser.add_argument("--tests", required=True, help="unit test objects of the normal build")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    model = os.path.dirname(here)
    os.makedirs(args.build, exist_ok=True)
    test_objects = sorted(os.path.join(args.tests, name) for name in os.listdir(args.tests) if name.endswith(".o"))
    listed = run([os.path.join(os.path.dirname(args.tests), "unit_tests")]).stdout
    all_tests = set(re.findall(r"^(?:PASS|FAIL) (\S+)$", listed, re.M))

    problems = []
    failed_somewhere = set()
    for number, (source, original, replacement, expected) in enumerate(MUTANTS):
        with open(os.path.join(model, "src", source)) as handle:
            text = handle.read()
        count = text.count(original)
        if count != 1:
            problems.append("mutant %d: piece found %d times in %s" % (number, count, source))
            continue
        mutated = os.path.join(args.build, "mutant_%s" % source)
        with open(mutated, "w") as handle:
            handle.write(text.replace(original, replacement))
        mutated_object = os.path.join(args.build, "mutant.o")
        binary = os.path.join(args.build, "unit_tests_mutant")
        compiled = run(["g++", "-std=c++17", "-O2", "-I" + os.path.join(model, "include"), "-I" + os.path.join(model, "src"),
                        "-c", "-o", mutated_object, mutated])
        if compiled.returncode:
            problems.append("mutant %d: does not compile\n%s" % (number, compiled.stdout))
            continue
        others = [os.path.join(args.objects, name) for name in sorted(os.listdir(args.objects))
                  if name.endswith(".o") and name != source.replace(".cpp", ".o")]
        linked = run(["g++", "-o", binary, mutated_object] + others + test_objects)
        if linked.returncode:
            problems.append("mutant %d: does not link\n%s" % (number, linked.stdout))
            continue
        try:
            result = run([binary], timeout=60)
            output, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired:
            output, status = "", -1
        failing = set(re.findall(r"^FAIL (\S+)$", output, re.M))
        failed_somewhere |= failing
        summary = output.strip().splitlines()[-1] if output.strip() else "no output"
        caught = status != 0
        print("mutant %2d %-15s %-7s %-40s failing: %s" % (number, source, "caught" if caught else "MISSED",
                                                          summary, " ".join(sorted(failing)) or "-"))
        if not caught:
            problems.append("mutant %d in %s not caught" % (number, source))
        for name in expected:
            if name not in failing:
                problems.append("mutant %d: %s did not fail" % (number, name))

    for name in sorted(all_tests - failed_somewhere):
        problems.append("test %s failed on no mutant" % name)
    print("%d mutants, %d tests, %d tests failed at least once" % (len(MUTANTS), len(all_tests),
                                                                   len(all_tests & failed_somewhere)))
    for problem in problems:
        print("PROBLEM " + problem)
    return 1 if problems or not all_tests else 0


if __name__ == "__main__":
    sys.exit(main())
