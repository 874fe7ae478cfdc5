#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check import first_difference, read_trace  # noqa: E402


def simulate(model, case, frames, folder, backdoor, wall_limit):
    os.makedirs(folder, exist_ok=True)
    name = os.path.splitext(os.path.basename(case))[0]
    command = [model, f"--name={name}", f"--case={case}", f"--frames={frames}", f"--wall-limit={wall_limit}",
               f"+fault-trace={os.path.join(folder, 'trace.txt')}"]
    if backdoor:
        command.append(f"--backdoor={backdoor}")
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=wall_limit + 60)
        except subprocess.TimeoutExpired:
            pass
    with open(os.path.join(folder, "sim.log")) as log:
        lines = log.read().strip().splitlines()
    verdict = lines[-1] if lines else "no output"
    return verdict, [line.strip() for line in lines if line.startswith("  ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-limit", type=int, default=1200)
    parser.add_argument("flips", nargs="+", help="backdoor files of single errors")
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.case))[0]
    shutil.rmtree(args.work, ignore_errors=True)
    expected = os.path.join(args.work, "expected")
    os.makedirs(expected)
    if subprocess.run([args.reference, args.case, "-o", expected], stdout=subprocess.DEVNULL).returncode:
        print(f"fault-stream: FAIL (reference model failed on {args.case})")
        return 1
    frames = os.path.join(expected, f"{name}.frames")

    # RUNS
    # The run without flips and one run per backdoor file, side by side.
    runs = {"clean": None}
    for path in args.flips:
        runs[os.path.splitext(os.path.basename(path))[0]] = path
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {run: pool.submit(simulate, args.model, args.case, frames, os.path.join(args.work, run), flips,
                                    args.wall_limit) for run, flips in runs.items()}
    results = {run: future.result() for run, future in futures.items()}

    # STREAMS
    passed = failed = 0
    verdict, _ = results.pop("clean")
    if verdict != f"{name}: pass":
        print(f"fault-stream: FAIL (the run without flips does not pass: {verdict})")
        return 1
    reference = read_trace(os.path.join(args.work, "clean", "trace.txt"))
    for run, (verdict, problems) in results.items():
        trace = os.path.join(args.work, run, "trace.txt")
        difference = first_difference(read_trace(trace), reference) if os.path.exists(trace) else None
        stream = "no trace" if not os.path.exists(trace) else "stream unchanged" if difference is None else \
            f"stream differs from {difference[0]} us on links {','.join(map(str, difference[1]))}"
        ok = verdict == f"{name}: pass" and stream == "stream unchanged"
        print(f"{run}: {'pass' if ok else 'FAIL'} ({verdict.split(': ', 1)[-1]}; {stream})")
        for line in problems:
            print(f"  {line}")
        passed += ok
        failed += not ok
    print(f"fault-stream: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
