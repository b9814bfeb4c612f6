#!/usr/bin/env python3
# ============================================================================
# plant.py  Run the engine testbench on RTL copies with planted faults
# ============================================================================
# Usage: tests/unit/engine/plant.py [fault ...]. Each fault is applied to a
# copy of rtl/ under build/engine/plant (PLANT_DIR overrides), the testbench
# runs on it, and the fault must make the named case fail.

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
BUILD = os.environ.get('PLANT_DIR', os.path.join(ROOT, 'build', 'engine', 'plant'))

# name: (file, old text, new text, configs, case expected to fail)
FAULTS = {
    'lookup_ignores_init': (
        'flow_engine.v',
        "request_is_lookup[0] && issue_initializing, 1'b0,",
        "1'b0, 1'b0,",
        '15 0', 'init pass answers initializing'),
    'no_queue_merge': (
        'flow_engine_queue.v',
        'wire           match   = window[s] && &compare_quads[QUADS*(SLOTS + s) +: QUADS];',
        "wire           match   = 1'b0;",
        '4 1', 'lookup then insert, same flow'),
    'no_same_cycle_snoop': (
        'flow_engine.v',
        '''                    if (snooped)
                        words[36*word_index +: 36] <= written_image[36*word_index +: 36];
                    else if (arriving && arrive_word == word_index[2:0])
                        words[36*word_index +: 36] <= merged_word;''',
        '''                    if (arriving && arrive_word == word_index[2:0])
                        words[36*word_index +: 36] <= merged_word;
                    else if (snooped)
                        words[36*word_index +: 36] <= written_image[36*word_index +: 36];''',
        '4 1', 'random traffic with backpressure'),
    'no_parked_update': (
        'flow_engine_pending.v',
        '        if (park || (snoop && shared))',
        '        if (park)',
        '4 1', 'two inserts from parked images'),
    'eviction_tie_to_higher_way': (
        'flow_engine.v',
        "wire       older20 = age2 > age0;",
        "wire       older20 = age2 >= age0;",
        '4 1', 'full bucket, eviction by age'),
    'expired_match_kept': (
        'flow_engine.v',
        "                    delete_ways = dead_match;\n",
        "                    delete_ways = 4'd0;\n",
        '4 1', 'expiry on lookup'),
    'sweep_keeps_age_theta': (
        'flow_engine.v',
        "x_way_expired[w]    <= way_valid[w] && way_age[w] >= x_theta;",
        "x_way_expired[w]    <= way_valid[w] && (x_kind == K_VISIT ? way_age[w] > x_theta : way_age[w] >= x_theta);",
        '4 1', 'sweep visit of a bucket just written'),
    'arrival_keeps_age_theta': (
        'flow_engine.v',
        "arrive_expired[a] = arrive_age >= arrive_theta;",
        "arrive_expired[a] = arrive_age > arrive_theta;",
        '4 1', 'sweep with expired and live ways'),
    'full_table_overwritten': (
        'flow_engine.v',
        "x_park    <= x_kind == K_LOOKUP && !x_init && !lookup_hit && !pending_full;",
        "x_park    <= x_kind == K_LOOKUP && !x_init && !lookup_hit;",
        '4 1', 'pending table full'),
    'timestamp_parity_ignored': (
        'flow_engine.v',
        "way_bad[v]       = (^app_lane) || (^time_lane) ||",
        "way_bad[v]       = (^app_lane) ||",
        '4 1', 'parity error lanes'),
    'link_reset_keeps_pending': (
        'flow_engine.v',
        "        .clear         (pending_flush),",
        "        .clear         (1'b0),",
        '4 1', 'link reset with parked images'),
    'history_one_short': (
        'flow_engine.v',
        "localparam HISTORY_DEPTH = RETURN_STAGES + WRITE_DEPTH;",
        "localparam HISTORY_DEPTH = RETURN_STAGES + WRITE_DEPTH - 1;",
        '4 1', 'random traffic with backpressure'),
    'init_skips_word_5': (
        'flow_engine.v',
        "            init_high <= !init_high;",
        "            init_high <= 1'b1;",
        '4 1', 'sram reset in mid-traffic'),
    'no_write_burst': (
        'flow_engine.v',
        "wire burst_start = hold_writes && !burst_active && !queue_room;",
        "wire burst_start = 1'b0;",
        '4 1', 'lookup ahead of queued writes until full'),
    'no_turnaround_idle': (
        'flow_engine.v',
        "wire issue_read  = !slot_initializing && !issue_write_queue && read_busy && !last_write;",
        "wire issue_read  = !slot_initializing && !issue_write_queue && read_busy;",
        '4 1', 'sweep with expired and live ways'),
    'flush_keeps_response': (
        'flow_engine.v',
        """        else if (execute_flush)
            response_valid <= 1'b0;
        else if (emit || early_result)""",
        """        else if (emit || early_result)""",
        '4 1', 'link reset with parked images'),
    'writes_only_in_bursts': (
        'flow_engine.v',
        "&& (!hold_writes || burst_active || !queue_room);",
        "&& (burst_active || !queue_room);",
        '4 1', 'back-to-back lookups, one bucket'),
    'full_queue_not_written': (
        'flow_engine.v',
        "&& (!hold_writes || burst_active || !queue_room);",
        "&& (!hold_writes || burst_active);",
        '4 1', 'full queue forces writes'),
    'writes_past_waiting_lookup': (
        'flow_engine.v',
        "wire hold_writes = read_urgent || lookup_head;",
        "wire hold_writes = read_urgent;",
        '4 1', 'lookup ahead of an unfinished sweep read'),
    'lookup_waits_for_visit': (
        'flow_engine.v',
        "wire port_free   = !read_urgent || (read_last && urgent_slot);",
        "wire port_free   = !read_busy || run_end;",
        '4 1', 'lookup ahead of an unfinished sweep read'),
    'abandoned_visit_not_repeated': (
        'flow_engine.v',
        "        end else if (rewind) begin\n            sweep_bucket <= visit_bucket;\n",
        "        end else if (1'b0) begin\n            sweep_bucket <= visit_bucket;\n",
        '4 1', 'lookup ahead of an unfinished sweep read'),
    'lookup_takes_abandoned_buffer': (
        'flow_engine.v',
        "            if (!buffer_busy[f])\n",
        "            if (!buffer_busy[f] || (abandon && read_buffer == f[1:0]))\n",
        '4 1', 'lookup ahead of an unfinished sweep read'),
    'forced_visit_abandoned': (
        'flow_engine.v',
        "read_urgent <= !start_visit || sweep_forced;",
        "read_urgent <= !start_visit;",
        '4 1', 'six lookups together'),
    'early_result_ignores_room': (
        'flow_engine.v',
        "&& !execute_flush && !link_down && queue_room && response_free;",
        "&& !execute_flush && !link_down && response_free;",
        '4 1', 'lookups with no write queue room'),
    'expired_lookup_result_late': (
        'flow_engine.v',
        "assign early_result = x_state == X_CHOOSE && x_kind == K_LOOKUP\n",
        "assign early_result = x_state == X_CHOOSE && x_kind == K_LOOKUP && delete_ways == 4'd0\n",
        '4 1', 'lookup latency with expiry, idle bank'),
    'flow_end_ahead_of_result': (
        'flow_engine.v',
        "wire       result_first  = x_kind == K_LOOKUP && x_result;",
        "wire       result_first  = 1'b0;",
        '4 1', 'random traffic with backpressure'),
    'lane_enables_swapped': (
        'sram_ctrl.v',
        ".D    (!(take_write && command_lanes[i])),",
        ".D    (!(take_write && command_lanes[3 - i])),",
        '4 1', 'lookup then insert, same flow'),
    'select_reset_asynchronous': (
        'sram_ctrl.v',
        "        .D    (!command_valid || port_reset),\n        .SP   (1'b1),\n        .SCLK (clk),\n        .PD   (1'b0),",
        "        .D    (!command_valid || port_reset),\n        .SP   (1'b1),\n        .SCLK (clk),\n        .PD   (port_reset),",
        '4 1', 'sram reset between clock edges'),
    'write_cut_by_reset': (
        'sram_ctrl.v',
        "drive_stage   <= {drive_stage[0], take_write};",
        "drive_stage   <= {drive_stage[0] && !port_reset, take_write};",
        '4 1', 'sram reset between clock edges'),
    'newest_not_cleared': (
        'flow_engine_queue.v',
        'else if (same)',
        "else if (1'b0)",
        '4 1', 'lookup then insert, same flow'),
    'window_never_retires': (
        'flow_engine_queue.v',
        'else if (issued[OLD-2] && retire_slot == s)',
        "else if (1'b0)",
        '4 1', 'random traffic with backpressure'),
}


def run(name):
    path, old, new, configs, case = FAULTS[name]
    rtl = os.path.join(BUILD, name, 'rtl')
    shutil.rmtree(os.path.join(BUILD, name), ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, 'rtl'), rtl)
    text = open(os.path.join(rtl, path)).read()
    if text.count(old) != 1:
        print('%s: planting text not found once in %s' % (name, path))
        return False
    open(os.path.join(rtl, path), 'w').write(text.replace(old, new))
    env = dict(os.environ, RTL_DIR=rtl, BUILD_DIR=os.path.join(BUILD, name, 'unit'),
               CONFIGS=configs, JOBS='1')
    result = subprocess.run([os.path.join(os.path.dirname(os.path.abspath(__file__)), 'run.sh')],
                            env=env, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    caught = any(line.endswith('case %s: FAIL' % case) for line in lines)
    summary = lines[-1] if lines else 'no output'
    print('%-26s %-8s %-34s %s' % (name, 'caught' if caught and result.returncode != 0 else 'MISSED',
                                   case, summary))
    return caught and result.returncode != 0


if __name__ == '__main__':
    names = sys.argv[1:] or list(FAULTS)
    missed = [name for name in names if not run(name)]
    print('%d passed, %d failed' % (len(names) - len(missed), len(missed)))
    sys.exit(1 if missed else 0)
