#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shlex
import subprocess
import sys
import time


def run_one(command, plusargs, period_ns, log_dir, timeout):
    name = plusargs.lstrip("+").replace(" +", ",").replace(" ", ",")
    log_path = log_dir / f"{name.replace('=', '-').replace(',', '_')}.log"
    arguments = command + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or b""
        output = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        output += f"\nrun stopped after {timeout} s\n"
        status = -1
    seconds = time.monotonic() - start
    log_path.write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    last = bench_lines[-1] if bench_lines else (lines[-1] if lines else "(no output)")
    errors = [line for line in lines if "%Error" in line or line.upper().startswith("ERROR") or "BENCH FAIL" in line]
    passed = status == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and not errors
    return name, passed, last, seconds, log_path, errors, output


def main():
    parser = argparse.ArgumentParser(description="runs the testbench once per plusargs entry; a run passes when its last line is BENCH PASS")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, for example '+test=workload'")
    parser.add_argument("--period-ns", default="8")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one run")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="for a bench built on a planted fault: each run must fail with TEXT in its log")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no simulator command given")
    log_dir = pathlib.Path(options.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, command, plusargs, options.period_ns, log_dir, options.timeout)
                   for plusargs in options.run]
        results = [future.result() for future in futures]

    total = 0.0
    failures = 0
    for name, passed, last, seconds, log_path, errors, output in results:
        total += seconds
        if options.expect_fail is not None:
            said = [line for line in output.splitlines() if options.expect_fail in line]
            if passed or not said:
                failures += 1
                print(f"{name:28s} {seconds:7.2f} s  fault not caught: {last}")
                print(f"    no failure that says: {options.expect_fail}")
                print(f"    log: {log_path}")
            else:
                print(f"{name:28s} {seconds:7.2f} s  fault caught")
                print(f"    {said[0].strip()}")
            continue
        print(f"{name:28s} {seconds:7.2f} s  {last}")
        if not passed:
            failures += 1
            for line in errors[:5]:
                print(f"    {line}")
            print(f"    log: {log_path}")
    print(f"{len(results)} runs, {total:.2f} s of simulation, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
