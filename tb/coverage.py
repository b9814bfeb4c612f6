#!/usr/bin/env python3
# ============================================================================
# coverage.py  Line coverage of the RTL by the testbench cases
# ============================================================================
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

RELEASE_BAR = 90.0


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def read_misses(path):
    misses = {}
    if path:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    label, _, reason = line.strip().partition("  ")
                    misses[label.strip()] = reason.strip()
    return misses


# Flow manager module of a build, as the build recorded it next to the binary
def manager_module(binary):
    try:
        with open(os.path.join(os.path.dirname(binary), "manager.txt")) as handle:
            return handle.read().split()[1]
    except (OSError, IndexError):
        return ""


def plan_cases(options):
    listing = subprocess.run([options.binary("tap"), "--list"], capture_output=True, text=True)
    known = [line.split() for line in listing.stdout.splitlines() if line.strip()]
    if listing.returncode != 0 or not known:
        return None
    sets = {"ci": ("ci",), "full": ("ci", "full")}[options.set]
    # Longest first: the wrap case, then the generated traffic of the full set
    jobs = [("small", name) for group, name in known if group == "small"]
    jobs += [("tap", name) for group, name in known if group in sets and group != "ci"]
    jobs += [("tap", name) for group, name in known if group == "ci"]
    jobs += [("inline", name) for name in options.inline_cases]
    jobs += [("inline", name) for group, name in known
             if group == "inline" or (options.set == "full" and group == "inline_full")]
    if options.cases:
        jobs = [job for job in jobs if job[1] in options.cases]
    return jobs


def run_case(options, variant, name):
    data = os.path.join(options.data, f"{variant}_{name}.dat")
    log_path = os.path.join(options.logs, f"{variant}_{name}.log")
    command = [options.binary(variant), "--case", name, "--seed", str(options.seed),
               f"+verilator+coverage+file+{data}"] + options.extra
    start = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    with open(log_path, errors="replace") as log:
        text = log.read()
    return variant, name, code, text, time.time() - start, log_path


def run_cases(options, jobs, misses):
    failures = []
    for path in glob.glob(os.path.join(options.data, "*.dat")):
        os.remove(path)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, options, variant, name) for variant, name in jobs]
        for future in futures:
            variant, name, code, text, elapsed, log_path = future.result()
            label = name if variant == "tap" else f"{variant} {name}"
            finished = re.search(r"^\d+ passed, \d+ failed$", text, re.MULTILINE)

            # A case that stopped early leaves no trustworthy data
            if code is None:
                failures.append(f"case {label} timed out after {options.timeout} s (log {log_path})")
                status = "CRASH"
            elif code < 0 or not finished:
                failures.append(f"case {label} crashed, exit status {code} (log {log_path})")
                status = "CRASH"
            elif code == 0 and f"PASS {name}" in text:
                status = "PASS"
            elif label in misses or f"{label}@{manager_module(options.binary(variant))}" in misses:
                status = "MISS"
            else:
                failures.append(f"case {label} failed (log {log_path})")
                status = "FAIL"
            print(f"{status:5s} {label} ({elapsed:.0f} s)", flush=True)
    return failures


# ----------------------------------------------------------------------------
# Merge and report
# ----------------------------------------------------------------------------
def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


def merge(options, jobs):
    failures = []
    inputs = []
    for variant, name in jobs:
        path = os.path.join(options.data, f"{variant}_{name}.dat")
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            inputs.append(path)
        else:
            failures.append(f"no coverage data for case {name} on the {variant} build ({path})")
    if not inputs:
        return failures, None

    merged = os.path.join(options.build, "merged.dat")
    rtl_only = os.path.join(options.build, "merged_rtl.dat")
    info = os.path.join(options.build, "merged_rtl.info")
    annotated = os.path.join(options.build, "annotated")
    for path in (merged, rtl_only, info):
        if os.path.exists(path):
            os.remove(path)
    result = subprocess.run(["verilator_coverage", "--write", merged] + inputs, capture_output=True, text=True)
    if result.returncode != 0:
        return failures + [f"verilator_coverage --write failed: {result.stderr.strip()[-400:]}"], None

    # Points of the RTL folder only, so sim/ and tb/ sources never count
    rtl = os.path.realpath(options.rtl)
    kinds = set()
    with open(merged, errors="replace") as source, open(rtl_only, "w") as target:
        for line in source:
            name = re.search(r"\x01f\x02([^\x01]*)", line)
            if line.startswith("#") or (name and os.path.dirname(os.path.realpath(name.group(1))) == rtl):
                target.write(line)
                kinds.update(re.findall(r"\x01t\x02(\w+)", line))
    if kinds - {"line", "branch"}:
        failures.append(f"coverage types other than line and branch in the data: {sorted(kinds)}")

    commands = [
        ["verilator_coverage", "--write-info", info, rtl_only],
        ["verilator_coverage", "--annotate", annotated, "--annotate-min", "1", "--annotate-all", rtl_only],
    ]
    for command in commands:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            return failures + [f"{' '.join(command[:2])} failed: {result.stderr.strip()[-400:]}"], None
    return failures, info


def parse_info(path):
    lines_by_file = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = lines_by_file.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith("DA:") and current is not None:
                line_number, count = line[3:].split(",")[:2]
                current[int(line_number)] = max(current.get(int(line_number), 0), int(count))
            elif line == "end_of_record":
                current = None
            elif line and not re.match(r"(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", line):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return lines_by_file


# Modules of a file without procedural code, each with whether the RTL instantiates it
def structural(path, rtl_files):
    def source(name):
        with open(name, errors="replace") as handle:
            return re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    text = source(path)
    if re.search(r"\b(always|initial|function|task)\b", text):
        return None
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    others = [source(name) for name in rtl_files if name != path]
    return {module: any(re.search(rf"^\s*{module}\s*(#|\w+\s*\()", other, re.MULTILINE)
                        for other in others) for module in modules}


def report(options, info):
    failures = []
    rtl_files = sorted(glob.glob(os.path.join(options.rtl, "*.v")))
    if not rtl_files:
        return [f"no RTL files in {options.rtl}"]
    try:
        lines_by_file = parse_info(info)
    except ValueError as error:
        return [str(error)]

    rows = []
    without_points = []
    for path in rtl_files:
        lines = lines_by_file.get(os.path.realpath(path))
        if not lines:
            # Instances and continuous assignments carry no line points
            modules = structural(path, rtl_files)
            if modules and all(modules.values()):
                without_points.append(os.path.basename(path))
            else:
                failures.append(f"no coverage data for {os.path.basename(path)}")
            continue
        missed = [number for number, count in lines.items() if count == 0]
        rows.append((os.path.basename(path), len(lines), len(lines) - len(missed), missed))

    total = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    print(f"\nLine coverage of {options.rtl}")
    print(f"{'File':28s} {'Lines':>6s} {'Hit':>6s} {'Cover':>7s}")
    for name, count, covered, missed in rows:
        print(f"{name:28s} {count:6d} {covered:6d} {100.0 * covered / count:6.1f}%")
    percent = 100.0 * hit / total if total else 0.0
    print(f"{'total':28s} {total:6d} {hit:6d} {percent:6.1f}%")
    for name in without_points:
        print(f"{name:28s} no line points (instances and assignments only)")

    below = [row for row in rows if 100.0 * row[2] / row[1] < RELEASE_BAR]
    if below:
        print(f"\nFiles below {RELEASE_BAR:.0f}%, uncovered lines "
              f"(annotated in {os.path.join(options.build, 'annotated')})")
        for name, count, covered, missed in sorted(below, key=lambda row: row[2] / row[1]):
            print(f"  {name}: {ranges(missed)}")
    if percent < RELEASE_BAR:
        failures.append(f"total line coverage {percent:.1f}% is below the release bar of {RELEASE_BAR:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--set", choices=("ci", "full"), default="ci")
    parser.add_argument("--cases", nargs="*")
    parser.add_argument("--inline-cases", nargs="*", default=["handshake_greeting"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--misses")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the data of the last run without running cases")
    parser.add_argument("extra", nargs="*")
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)
    options.rtl = os.path.abspath(options.rtl)
    options.data = os.path.join(options.build, "data")
    options.logs = os.path.join(options.build, "logs", "coverage")
    options.binary = lambda variant: os.path.join(options.build, variant, "tb_probe")
    os.makedirs(options.data, exist_ok=True)
    os.makedirs(options.logs, exist_ok=True)

    begin = time.time()
    jobs = plan_cases(options)
    if not jobs:
        print(f"FAIL no cases listed by {options.binary('tap')}")
        return 1
    failures = []
    if not options.report_only:
        failures += run_cases(options, jobs, read_misses(options.misses))
    merge_failures, info = merge(options, jobs)
    failures += merge_failures
    if info:
        failures += report(options, info)

    print(f"\n{len(jobs)} cases, wall time {time.time() - begin:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("coverage " + ("FAILED" if failures else "passed")
          + (" (merged again, cases not run)" if options.report_only else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
