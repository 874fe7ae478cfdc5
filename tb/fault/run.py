#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def simulate(model, name, case, frames, folder, plan, wall_limit):
    os.makedirs(folder, exist_ok=True)
    command = [model, f"--name={name}", f"--case={case}", f"--frames={frames}", f"--wall-limit={wall_limit}",
               f"+fault-trace={os.path.join(folder, 'trace.txt')}"]
    if plan:
        shutil.copy(plan, os.path.join(folder, "plan.txt"))
        command += [f"+fault-plan={os.path.join(folder, 'plan.txt')}", f"+fault-log={os.path.join(folder, 'upsets.txt')}"]
    start = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=wall_limit + 60).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    print(f"{os.path.basename(folder)}: finished in {time.time() - start:.0f} s, status {status}", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--runs", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wall-limit", type=int, default=1800)
    parser.add_argument("--planted", action="store_true")
    parser.add_argument("--planted-ff", required=True)
    parser.add_argument("--planted-ram", required=True)
    parser.add_argument("--only", choices=("ff", "ram"))
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.case))[0]
    shutil.rmtree(args.work, ignore_errors=True)
    expected = os.path.join(args.work, "expected")
    os.makedirs(expected)
    if subprocess.run([args.reference, args.case, "-o", expected], stdout=subprocess.DEVNULL).returncode:
        print(f"{args.name}: FAIL (reference model failed on {args.case})")
        return 1
    frames = os.path.join(expected, f"{name}.frames")

    # FAULT-FREE RUN
    clean = os.path.join(args.work, "clean")
    simulate(args.model, name, args.case, frames, clean, None, args.wall_limit)
    with open(os.path.join(clean, "sim.log")) as handle:
        lines = handle.read().strip().splitlines()
    print("\n".join(f"clean: {line}" for line in lines[-4:]))
    if not lines or lines[-1] != f"{name}: pass":
        print(f"{args.name}: FAIL (the fault-free run does not pass, nothing checked)")
        return 1

    # UPSET RUNS
    plans = os.path.join(args.work, "plans")
    command = [sys.executable, os.path.join(HERE, "plan.py"), "--cells", args.cells, "--seed", str(args.seed),
               "--runs", str(args.runs), "--case", args.case, "--log", os.path.join(clean, "sim.log"), "--out", plans]
    if args.planted:
        command += ["--planted-ff", args.planted_ff, "--planted-ram", args.planted_ram]
    elif args.only:
        command += ["--only", args.only]
    if subprocess.run(command).returncode:
        print(f"{args.name}: FAIL (no plan)")
        return 1
    runs = sorted(os.path.splitext(entry)[0].replace("plan-", "run-" if not args.planted else "planted-")
                  for entry in os.listdir(plans))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for run in runs:
            plan = os.path.join(plans, run.replace("run-", "plan-").replace("planted-", "plan-") + ".txt")
            pool.submit(simulate, args.model, name, args.case, frames, os.path.join(args.work, run), plan,
                        args.wall_limit)

    command = [sys.executable, os.path.join(HERE, "check.py"), "--cells", args.cells, "--clean", clean, "--name",
               args.name, "--runs"] + [os.path.join(args.work, run) for run in runs]
    command += ["--only", args.only] if args.only and not args.planted else []
    return subprocess.run(command + (["--planted"] if args.planted else [])).returncode


if __name__ == "__main__":
    sys.exit(main())
