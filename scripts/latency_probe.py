#!/usr/bin/env python3
"""Run the top-level testbench on re-pipelined copies of the RTL and judge each copy against its expected outcome."""

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

OUTCOMES = ("pass", "fail")


def read_cases(path, run_names):
    cases = []
    problems = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if len(words) < 3 or words[2] not in OUTCOMES:
            problems.append(f"{where}: expected CASE PATCH pass, or CASE PATCH fail RUN...")
            continue
        name, patch, outcome, runs = words[0], words[1], words[2], words[3:]
        if outcome == "pass" and runs:
            problems.append(f"{where}: a case expected to pass names no run")
        if outcome == "fail" and not runs:
            problems.append(f"{where}: a case expected to fail names the run that must catch it")
        for run in runs:
            if run not in run_names:
                problems.append(f"{where}: {run} is not a run of the testbench")
        if patch != "-":
            patch = os.path.join(os.path.dirname(path), patch)
            if not os.path.isfile(patch):
                problems.append(f"{where}: no patch {patch}")
        if any(case["name"] == name for case in cases):
            problems.append(f"{where}: case {name} listed twice")
        cases.append({"name": name, "patch": patch, "outcome": outcome, "runs": runs})
    if not cases:
        problems.append(f"{path}: no cases")
    return cases, problems


def patched_files(patch):
    files = []
    for line in open(patch):
        if line.startswith("+++ "):
            files.append(line.split()[1].split("/", 1)[-1])
    return files


def prepare(case, bench, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    shutil.copytree("models", os.path.join(folder, "models"))
    shutil.copytree(bench, os.path.join(folder, "tb"))
    if case["patch"] == "-":
        return None
    outside = [name for name in patched_files(case["patch"]) if not name.startswith("rtl/")]
    if outside:
        return f"patch touches files outside rtl/: {' '.join(outside)}"
    result = subprocess.run(["patch", "-p1", "-s", "-d", folder, "-i", os.path.abspath(case["patch"])],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return f"patch does not apply: {(result.stdout + result.stderr).strip()}"
    return None


def source_files(folder, bench_files):
    models = sorted(os.path.join("models", name) for name in os.listdir(os.path.join(folder, "models"))
                    if name.endswith(".v"))
    rtl = sorted(os.path.join("rtl", name) for name in os.listdir(os.path.join(folder, "rtl"))
                 if name.endswith(".sv"))
    packages = [name for name in rtl if name.endswith("_pkg.sv")]
    others = [name for name in rtl if not name.endswith("_pkg.sv")]
    return models + packages + others + bench_files


# a run passes on its own verdict alone; a time-out, a crash or a log without a verdict is an error
def verdict(log_path, returncode, timed_out):
    if timed_out:
        return "error", "time-out"
    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    bench_lines = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    failures = [line for line in bench_lines if line.startswith("BENCH FAIL")]
    last = next((line for line in reversed(lines) if line.strip()), "")
    if returncode not in (0, 1):
        return "error", f"exit {returncode}"
    if failures and bench_lines[-1].startswith("BENCH FAIL"):
        return "fail", failures[0]
    if returncode == 0 and last == "BENCH PASS" and not failures:
        return "pass", ""
    return "error", f"exit {returncode}, no verdict: {last[:100]}"


def run_one(job, command, timeout):
    folder, log_path, arguments = job["folder"], job["log"], job["arguments"]
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command + arguments, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = None
            timed_out = True
    job["seconds"] = time.time() - started
    job["verdict"], job["detail"] = verdict(log_path, returncode, timed_out)
    return job


def short(word):
    return {"pass": "pass", "fail": "FAIL", "error": "ERROR"}[word]


def print_table(cases, periods, run_names, results, setup_errors):
    width = max(len(case["name"]) for case in cases) + 2
    header = f"{'case':<{width}}{'period':<8}" + "".join(f"{name:<{len(name) + 2}}" for name in run_names)
    print(header.rstrip())
    print("-" * len(header))
    for case in cases:
        for period in periods:
            if case["name"] in setup_errors:
                cells = "".join(f"{'ERROR':<{len(name) + 2}}" for name in run_names)
            else:
                cells = "".join(f"{short(results[case['name'], period, name]['verdict']):<{len(name) + 2}}"
                                for name in run_names)
            print(f"{case['name']:<{width}}{period:<8}{cells}".rstrip())


def judge(case, periods, run_names, results, setup_errors):
    if case["name"] in setup_errors:
        return False, setup_errors[case["name"]]
    verdicts = {(period, name): results[case["name"], period, name]["verdict"]
                for period in periods for name in run_names}
    errors = [f"{name} at {period}" for (period, name), word in verdicts.items() if word == "error"]
    if errors:
        more = f" and {len(errors) - 3} more" if len(errors) > 3 else ""
        return False, "no verdict in " + ", ".join(errors[:3]) + more
    if case["outcome"] == "pass":
        failed = [f"{name} at {period}" for (period, name), word in verdicts.items() if word != "pass"]
        return not failed, "passes every run" if not failed else "fails " + ", ".join(failed)
    missed = [f"{name} at {period}" for period in periods for name in case["runs"]
              if verdicts[period, name] != "fail"]
    caught = sorted({name for (period, name), word in verdicts.items() if word == "fail"},
                    key=run_names.index)
    if missed:
        return False, "not caught by " + ", ".join(missed)
    return True, "caught by " + ", ".join(caught)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--report-only", action="store_true")
    parser.add_argument("command", nargs="+")
    options = parser.parse_args()
    started = time.time()

    # runs of the testbench, named by their test
    design = json.load(open(options.design))
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        name = next(word.split("=", 1)[1] for word in words if word.startswith("+test="))
        runs.append((name, words))
    run_names = [name for name, _ in runs]
    bench_files = [os.path.join("tb", os.path.relpath(path, "tb")) for path in design["bench"]["files"]]

    cases, problems = read_cases(options.cases, run_names)
    if not os.path.isdir(options.bench):
        problems.append(f"no testbench folder {options.bench}")
    if problems:
        for problem in problems:
            print(f"latency probe: {problem}")
        print("latency probe: FAIL, the case list cannot be used")
        return 2

    # copies
    setup_errors = {}
    jobs = []
    for case in cases:
        folder = os.path.join(options.out, case["name"])
        error = prepare(case, options.bench, folder)
        if error:
            setup_errors[case["name"]] = error
            continue
        files = source_files(folder, bench_files)
        for period in options.periods:
            os.makedirs(os.path.join(folder, period), exist_ok=True)
            for name, words in runs:
                jobs.append({"case": case["name"], "period": period, "run": name, "folder": folder,
                             "log": os.path.join(folder, period, f"{name}.log"),
                             "arguments": files + words + [f"+period_ns={period}"]})

    # at most --jobs runs side by side, each on the thread count that the command sets
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        done = list(pool.map(lambda job: run_one(job, options.command, options.timeout), jobs))
    results = {(job["case"], job["period"], job["run"]): job for job in done}

    print_table(cases, options.periods, run_names, results, setup_errors)
    print()
    for job in done:
        if job["verdict"] != "pass":
            print(f"{job['case']} {job['period']} {job['run']}: {job['detail']}")
    print()
    elapsed = time.time() - started
    if options.report_only:
        print(f"latency probe: report only, {len(done)} runs in {elapsed:.0f} s")
        return 0

    passed = True
    for case in cases:
        good, reason = judge(case, options.periods, run_names, results, setup_errors)
        expected = case["outcome"] + (" in " + " ".join(case["runs"]) if case["runs"] else "")
        print(f"latency probe: {case['name']}, expected {expected}: {'ok' if good else 'WRONG'}, {reason}")
        passed = passed and good
    print(f"latency probe: {'PASS' if passed else 'FAIL'}, {len(done)} runs in {elapsed:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
