#!/usr/bin/env python3
# ============================================================================
# run_cases.py  Run testbench cases, one process each, and summarize
# ============================================================================
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

# Checks seen to fail: the fault planted in a case's expectations, the check
# that must report it, the case and the build it runs on
FAULTS = [
    ("verdict", "verdict", "handshake_greeting", "tap"),
    ("record", "record_tail", "handshake_greeting", "tap"),
    ("bank", "bank_response", "handshake_greeting", "tap"),
    ("image", "sram_image", "handshake_greeting", "tap"),
    ("counters", "port_counters", "handshake_greeting", "tap"),
    ("statistics", "statistics", "handshake_greeting", "tap"),
    ("comparator", "comparator", "handshake_greeting", "tap"),
    ("pins", "pins", "handshake_greeting", "tap"),
    ("timeout", "timeout", "handshake_greeting", "tap"),
    ("model", "model", "handshake_greeting", "tap"),
    ("stream", "statistics", "handshake_greeting", "tap"),
    ("flow_start", "flow_start", "handshake_greeting", "tap"),
    ("flow_end", "flow_end", "handshake_greeting", "tap"),
    ("record_word", "record_stream", "handshake_greeting", "tap"),
    ("bank_link", "bank_link", "handshake_greeting", "tap"),
    ("seq", "record_seq", "handshake_greeting", "tap"),
    ("first_cycle", "first_cycle", "handshake_greeting", "tap"),
    ("reset_transfer", "reset_transfer", "handshake_greeting", "tap"),
    ("first_transfer", "first_cycle", "first_cycle_core", "tap"),
    ("no_wait", "case", "first_cycle_core", "tap"),
    ("first_frame", "first_cycle", "first_cycle_rx", "tap"),
    ("no_request", "case", "first_cycle_sram", "tap"),
    ("tx_down", "reset_transfer", "first_cycle_tx", "tap"),
    ("verdict_time", "verdict_time", "verdict_time_long_header", "tap"),
    ("image_outside", "sram_image", "handshake_greeting", "small"),
    ("expected_class", "verdict", "short_tick_wraps", "small"),
    ("wraps", "case", "short_tick_wraps", "small"),
    ("event_drops", "flow_start", "handshake_greeting", "tap"),
    ("drop_count", "drop_count", "drop_count_core_reset", "tap"),
    ("no_drops", "case", "drop_count_core_reset", "tap"),
    ("hand_over", "hand_over", "unmatched_pair_line_rate", "tap"),
    ("waiting_keys", "waiting_keys", "unmatched_pair_line_rate", "tap"),
    ("not_resumed", "case", "bank_overload_recovers", "tap"),
    ("no_waiting", "case", "reset_rx_waiting_keys", "tap"),
    ("unexpected", "case", "reset_rx_waiting_keys", "tap"),
    ("few_held", "case", "waiting_burst_fairness", "tap"),
    ("refill_pattern", "case", "front_end_refill", "tap"),
    ("refill_verdict", "flow_verdict", "front_end_refill", "tap"),
    ("refill_start", "flow_start", "front_end_refill", "tap"),
    ("refill_image", "sram_image", "front_end_refill", "tap"),
    ("refill_counter", "manager_counters", "front_end_refill", "tap"),
    ("refill_pending", "pending", "front_end_refill", "tap"),
    ("verdict_cover", "case", "verdict_after_rx_reset", "tap"),
    # checks of the bank fronts' ports, which only a split flow manager has
    ("front_key", "front_link", "handshake_greeting", "tap"),
    ("front_offer", "model", "handshake_greeting", "tap"),
    ("front_end", "model", "handshake_greeting", "tap"),
    ("compare_tag", "compare_tag", "handshake_greeting", "tap"),
    ("model_offer", "model", "handshake_greeting", "tap"),
    # checks of the inline unit's forwarder
    ("forward_frame", "forward_frame", "forward_policy", "inline"),
    ("forward_counter", "forward_counters", "forward_policy", "inline"),
    ("latency", "forward_latency", "forward_latency_worst", "inline"),
    ("fwd_after_reset", "forward_counters", "reset_rx_register", "inline"),
    ("fwd_reset_late", "forward_frame", "reset_tx", "inline"),
    ("fwd_core_reset", "forward_counters", "reset_core", "inline"),
    ("sent_whole", "forward_counters", "sent_count_tx_reset", "inline"),
    ("no_late_cut", "case", "sent_count_tx_reset", "inline"),
    ("forward_gap", "forward_gap", "forward_policy", "inline"),
    ("forward_timing", "forward_timing", "forward_policy", "inline"),
    ("release_time", "watchdog", "watchdog_host_release", "inline"),
    # checks of the tap export, the bridge and the MDIO master
    ("export_record", "export", "export_records", "tap"),
    ("export_counter", "export", "export_records", "tap"),
    ("bridge_rate", "bridge_rate", "bridge_rate", "tap"),
    ("mdio_read", "mdio", "mdio_registers", "tap"),
    ("mdio_timing", "mdio", "mdio_registers", "tap"),
    # checks of the commands around power-up and domain resets
    ("power_up_answer", "bridge_reset", "bridge_count_power_up", "tap"),
    ("power_up_unseen", "case", "bridge_count_power_up", "tap"),
    ("power_up_idle", "case", "bridge_count_power_up", "tap"),
    ("power_up_lead", "case", "bridge_count_power_up", "tap"),
    ("sram_reset_ack", "timeout", "bridge_count_power_up", "tap"),
    ("sram_reset_lost", "timeout", "bridge_count_power_up", "tap"),
    ("sram_theta", "register", "bridge_count_power_up", "tap"),
    ("host_missing", "bridge_reset", "bridge_after_host_reset", "tap"),
    ("host_data", "bridge_reset", "bridge_after_host_reset", "tap"),
    ("host_early", "bridge_reset", "bridge_after_host_reset", "tap"),
    ("host_unseen", "case", "bridge_after_host_reset", "tap"),
    ("core_missing", "bridge_reset", "bridge_after_core_reset", "tap"),
    ("core_data", "bridge_reset", "bridge_after_core_reset", "tap"),
    ("core_early", "bridge_reset", "bridge_after_core_reset", "tap"),
    ("core_unseen", "case", "bridge_after_core_reset", "tap"),
]


def run_one(binary, name, logs, seed, extra, inject, timeout):
    label = name if not inject else f"{name}+{inject}"
    command = [binary, "--case", name, "--seed", str(seed)] + extra
    if inject:
        command += ["--inject", inject]
    log_path = os.path.join(logs, label.replace("+", "_") + ".log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = -1
    elapsed = time.time() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    case_pass = code == 0 and f"PASS {name}" in text
    return label, case_pass, code, elapsed, log_path, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--binary-inline")
    parser.add_argument("--inline-cases", nargs="*")
    parser.add_argument("--binary-small")
    parser.add_argument("--small-cases", nargs="*")
    parser.add_argument("--set", default="ci")
    parser.add_argument("--cases", nargs="*")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--faults", action="store_true")
    parser.add_argument("--misses", help="listed misses: one 'label reason' a line")
    parser.add_argument("extra", nargs="*")
    options = parser.parse_args()
    os.makedirs(options.logs, exist_ok=True)

    listing = subprocess.run([options.binary, "--list"], capture_output=True, text=True)
    known = [line.split() for line in listing.stdout.splitlines() if line.strip()]
    if not known:
        print("FAIL no cases listed by the testbench")
        print("0 passed, 1 failed")
        return 1

    # The small-table build runs first, because its case is the longest
    jobs = []
    builds = {"tap": options.binary, "small": options.binary_small, "inline": options.binary_inline}
    if options.faults:
        for inject, check, case, build in FAULTS:
            if not builds[build]:
                print(f"FAIL fault {case}+{inject} (no {build} build given)")
                print("0 passed, 1 failed")
                return 1
            jobs.append((builds[build], case, inject))
        jobs.sort(key=lambda job: job[0] != options.binary_small)
    else:
        if options.binary_small:
            small = options.small_cases or [name for group, name in known if group == "small"]
            jobs += [(options.binary_small, name, "") for name in small]
        names = options.cases or [name for group, name in known
                                  if group == "ci" or (options.set == "full" and group == "full")]
        jobs += [(options.binary, name, "") for name in names]
        if options.binary_inline:
            inline = options.inline_cases or [name for group, name in known if group == "ci"]
            inline += [name for group, name in known
                       if group == "inline" or (options.set == "full" and group == "inline_full")]
            jobs += [(options.binary_inline, name, "") for name in inline]

    # A listed miss still runs. Its failure is reported as listed and leaves the
    # pass count; a listed miss that passes fails the run, so the list stays true.
    # A label ending in @module holds only for a build whose flow manager is
    # that module, as the build recorded it next to the binary.
    def manager_module(binary):
        try:
            with open(os.path.join(os.path.dirname(binary), "manager.txt")) as handle:
                return handle.read().split()[1]
        except (OSError, IndexError):
            return ""

    misses = {}
    if options.misses:
        with open(options.misses) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    label, _, reason = line.strip().partition("  ")
                    misses[label.strip()] = reason.strip()

    passed = failed = listed = 0
    begin = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = []
        for binary, name, inject in jobs:
            logs = options.logs
            if binary == options.binary_inline:
                logs += "-inline"
            elif binary == options.binary_small:
                logs += "-small"
            os.makedirs(logs, exist_ok=True)
            futures.append(pool.submit(run_one, binary, name, logs, options.seed, options.extra,
                                       inject, options.timeout))
        for future in futures:
            label, case_pass, code, elapsed, log_path, text = future.result()
            if options.faults:
                # a planted fault must make its case fail on the planted check
                inject = label.split("+", 1)[1]
                check = {fault[0]: fault[1] for fault in FAULTS}[inject]
                caught = (not case_pass and "never injected" not in text
                          and f" {check}: " in text)
                print(f"{'PASS' if caught else 'FAIL'} fault {label} "
                      f"({'caught' if caught else 'not caught'}, {elapsed:.0f} s)")
                passed += caught
                failed += not caught
                continue
            variant = ("inline " if "-inline" in log_path else
                       "small " if "-small" in log_path else "")
            full_label = f"{variant}{label}"
            binary = {"inline ": options.binary_inline, "small ": options.binary_small}.get(variant, options.binary)
            module_label = f"{full_label}@{manager_module(binary)}"
            if module_label in misses and full_label not in misses:
                full_label = module_label
            if full_label in misses:
                if case_pass:
                    print(f"FAIL {full_label} passes but is listed as a miss ({elapsed:.0f} s)")
                    failed += 1
                else:
                    print(f"MISS {full_label} failed as listed: {misses[full_label]} "
                          f"({elapsed:.0f} s, log {log_path})")
                    listed += 1
                continue
            print(f"{'PASS' if case_pass else 'FAIL'} {full_label} ({elapsed:.0f} s, log {log_path})")
            if not case_pass:
                for line in text.splitlines():
                    if line.startswith("  error") or "error(s)" in line:
                        print("    " + line.strip())
            passed += case_pass
            failed += not case_pass
    print(f"total wall time {time.time() - begin:.0f} s")
    if listed:
        print(f"{listed} listed misses failed as listed (see the known issues of the README)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
