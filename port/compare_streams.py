#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PROBE = "ace_stream_probe"
SIGNALS = ["rd_clk", "result_valid", "result_ready", "result_data", "result_last"]


class StreamError(Exception):
    pass


# RUNS

def bench_runs(design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        plusargs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise StreamError(f"{design_path}: cannot read the bench runs ({error})")
    if not plusargs:
        raise StreamError(f"{design_path}: the bench has no runs")
    return [(run_name(entry), entry.split()) for entry in plusargs], period


def run_name(entry):
    # As the sign-off tool names a run: "+test=stalls +seed=2" is "test=stalls,seed=2".
    return ",".join(word.lstrip("+") for word in entry.split())


# VCD

def read_vcd(path):
    """Words taken at the result port: rising rd_clk with result_valid and result_ready high."""
    try:
        handle = open(path)
    except OSError as error:
        raise StreamError(f"{path}: cannot read ({error})")

    codes = {}
    scope = []
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and scope == [PROBE] and fields[4] in SIGNALS:
                codes.setdefault(fields[3], []).append(fields[4])
            elif fields[0] == "$enddefinitions":
                break
        found = {name for names in codes.values() for name in names}
        missing = [name for name in SIGNALS if name not in found]
        if missing:
            raise StreamError(f"{path}: no {', '.join(missing)} under {PROBE}")

        values = {name: None for name in SIGNALS}
        words = []
        now = None
        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                now = int(line[1:])
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:]
            else:
                raise StreamError(f"{path}: cannot parse value change '{line}'")
            for name in codes.get(code, []):
                if name == "rd_clk" and value == "1" and values["rd_clk"] == "0":
                    word = sample(values, now, path)
                    if word is not None:
                        words.append(word)
                values[name] = value
    if now is None:
        raise StreamError(f"{path}: no value changes")
    return words


def sample(values, now, path):
    # Values here are those before the edge, which is what the port sees.
    valid, ready = values["result_valid"], values["result_ready"]
    if valid not in ("0", "1") or ready not in ("0", "1"):
        if valid == "0" or ready == "0":
            return None
        raise StreamError(f"{path}: unknown handshake at {now} ps (valid {valid}, ready {ready})")
    if valid == "0" or ready == "0":
        return None
    data, last = values["result_data"], values["result_last"]
    if data is None or re.search(r"[^01]", data) or last not in ("0", "1"):
        raise StreamError(f"{path}: unknown result word at {now} ps")
    return (int(data, 2), int(last))


def write_words(path, words):
    with open(path, "w") as handle:
        for data, last in words:
            handle.write(f"{data:016x} {last}\n")


def read_words(path):
    words = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.fullmatch(r"([0-9a-f]{16}) ([01])", line.strip())
                if not match:
                    raise StreamError(f"{path}:{number}: cannot parse '{line.strip()}'")
                words.append((int(match.group(1), 16), int(match.group(2))))
    except OSError as error:
        raise StreamError(f"{path}: cannot read ({error})")
    return words


# SIMULATION

def simulate(simulator, name, plusargs, period, folder):
    log_path = os.path.join(folder, f"{name}.log")
    vcd_path = os.path.join(folder, f"{name}.vcd")
    words_path = os.path.join(folder, f"{name}.words")
    for stale in (log_path, vcd_path, words_path):
        if os.path.exists(stale):
            os.remove(stale)
    command = [simulator, *plusargs, f"+stream_vcd={vcd_path}", f"+period_ns={period}"]
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")

    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return name, f"cannot start {simulator} ({error})", 0.0
    seconds = time.monotonic() - start

    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    problem = None
    if status != 0:
        problem = f"exit status {status}"
    elif any(line.startswith("BENCH FAIL") for line in lines):
        problem = "BENCH FAIL"
    elif any(re.search(r"%Error|%Fatal|Assertion failed", line) for line in lines):
        problem = "error in the log"
    elif not bench_lines or bench_lines[-1] != "BENCH PASS":
        problem = "no BENCH PASS at the end"

    # A failed run's words are still kept, so that the comparison shows where it went astray.
    if os.path.exists(vcd_path):
        try:
            write_words(words_path, read_vcd(vcd_path))
            os.remove(vcd_path)
        except StreamError as error:
            problem = problem or str(error)
    elif problem is None:
        problem = "no stream was dumped"
    return name, problem, seconds


# COMPARISON

def first_difference(reference, other):
    record = 0
    for index, (left, right) in enumerate(zip(reference, other)):
        if left != right:
            return (f"word {index} (record {record}): "
                    f"sky130 {left[0]:016x} last {left[1]}, IHP {right[0]:016x} last {right[1]}")
        record += left[1]
    if len(reference) != len(other):
        return f"lengths differ: sky130 {len(reference)} words, IHP {len(other)} words"
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the result streams of the sky130 and IHP netlists.")
    parser.add_argument("--design", default="designs/ace_top.json")
    parser.add_argument("--sky130", required=True, help="folder of the sky130 streams")
    parser.add_argument("--ihp", help="folder of the IHP streams, left out to run the sky130 netlist alone")
    parser.add_argument("--sky130-sim", help="simulator of the sky130 reference netlist")
    parser.add_argument("--ihp-sim", help="simulator of the IHP netlist")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if args.ihp is None and (args.ihp_sim or not args.sky130_sim):
        parser.error("without --ihp, give --sky130-sim and no --ihp-sim")

    try:
        runs, period = bench_runs(args.design)
    except StreamError as error:
        print(f"error: {error}")
        print("STREAMS DIFFER")
        return 1

    # RUNS ON BOTH NETLISTS
    # The two netlists' copies of a run go side by side, so that both read the same case files.
    failures = []
    kits = []
    for label, simulator, folder in (("sky130", args.sky130_sim, args.sky130), ("IHP", args.ihp_sim, args.ihp)):
        if simulator is None:
            continue
        if not os.access(simulator, os.X_OK):
            failures.append(f"{label}: simulator {simulator} is missing")
            continue
        os.makedirs(folder, exist_ok=True)
        kits.append((label, simulator, folder))
    jobs = [(label, simulator, name, plusargs, folder)
            for name, plusargs in runs for label, simulator, folder in kits]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda job: simulate(job[1], job[2], job[3], period, job[4]), jobs)
        for label, (name, problem, seconds) in zip((job[0] for job in jobs), results):
            print(f"{label:6} {name:40} {seconds:8.1f} s  {problem or 'BENCH PASS'}")
            if problem:
                failures.append(f"{label} run {name}: {problem}")

    if args.ihp is None:
        for reason in failures:
            print(f"fail: {reason}")
        print("STREAMS NOT WRITTEN" if failures else "STREAMS WRITTEN")
        return 1 if failures else 0

    # STREAMS RUN BY RUN
    differences = []
    for name, _ in runs:
        try:
            reference = read_words(os.path.join(args.sky130, f"{name}.words"))
            other = read_words(os.path.join(args.ihp, f"{name}.words"))
        except StreamError as error:
            failures.append(f"run {name}: {error}")
            continue
        difference = first_difference(reference, other)
        records = sum(last for _, last in reference)
        print(f"run {name}: {len(reference)} words, {records} records, "
              f"{'differ at ' + difference if difference else 'identical'}")
        if difference:
            differences.append(f"run {name}: {difference}")
        elif not reference:
            failures.append(f"run {name}: no word was taken at the result port")

    for reason in failures + differences:
        print(f"fail: {reason}")
    if differences or failures:
        print("STREAMS DIFFER")
        return 1
    print("STREAMS IDENTICAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
