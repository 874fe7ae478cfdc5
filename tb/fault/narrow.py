#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check import first_difference, read_cells, read_trace  # noqa: E402


def simulate(model, case, frames, folder, plan, wall_limit):
    name = os.path.splitext(os.path.basename(case))[0]
    command = [model, f"--name={name}", f"--case={case}", f"--frames={frames}", f"--wall-limit={wall_limit}",
               f"+fault-trace={os.path.join(folder, 'trace.txt')}", f"+fault-plan={plan}",
               f"+fault-log={os.path.join(folder, 'upsets.txt')}"]
    with open(os.path.join(folder, "sim.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=wall_limit + 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--injection", required=True, help="work folder of a fault-injection run")
    parser.add_argument("--kinds", required=True, help="regular expression on the RAM kind, e.g. 'tagger|framer'")
    parser.add_argument("--last", type=int, help="keep only the last N of those upsets")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-limit", type=int, default=1800)
    args = parser.parse_args()

    # PLANS
    # For every run whose stream departs, the RAM upsets before the departure in the lanes of the
    # departing links whose kind matches, as a plan of their own.
    cells = read_cells(args.cells)
    clean = os.path.join(args.injection, "clean")
    reference = read_trace(os.path.join(clean, "trace.txt"))
    frames = os.path.join(args.injection, "expected", os.path.splitext(os.path.basename(args.case))[0] + ".frames")
    jobs = {}
    for run in sorted(os.listdir(args.injection)):
        if not run.startswith("run-"):
            continue
        difference = first_difference(read_trace(os.path.join(args.injection, run, "trace.txt")), reference)
        if difference is None:
            continue
        lanes = {f"g_lane[{link // 3}]" for link in difference[1]}
        folder = os.path.join(args.work, run)
        os.makedirs(folder, exist_ok=True)
        header, lines = [], []
        with open(os.path.join(args.injection, run, "plan.txt")) as source:
            for line in source:
                fields = line.split()
                if line.startswith("#"):
                    header.append(line)
                elif fields[0] == "ram" and int(fields[1]) < (difference[0] + 1) * 1000000:
                    cell = cells[int(fields[2])]
                    if re.search(args.kinds, cell["kind"]) and any(lane in cell["name"] for lane in lanes):
                        lines.append(line)
        if args.last:
            lines = lines[-args.last:]
        with open(os.path.join(folder, "plan.txt"), "w") as plan:
            plan.writelines(header + lines)
        for line in lines:
            fields = line.split()
            print(f"{run}: planted {int(fields[1]) / 1e6:.4f} us {cells[int(fields[2])]['name']}", flush=True)
        jobs[run] = (difference, len(lines), folder)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for run, (_, _, folder) in jobs.items():
            pool.submit(simulate, args.model, args.case, frames, folder, os.path.join(folder, "plan.txt"),
                        args.wall_limit)

    # DEPARTURES
    same = 0
    for run, (difference, kept, folder) in jobs.items():
        trace = os.path.join(folder, "trace.txt")
        narrowed = first_difference(read_trace(trace), reference) if os.path.exists(trace) else "no trace"
        match = narrowed is not None and narrowed != "no trace" and narrowed[0] == difference[0]
        same += match
        print(f"{run}: departs at {difference[0]} us on links {difference[1]}; {kept} upsets of kind "
              f"'{args.kinds}' in its lanes alone: "
              + ("stream unchanged" if narrowed is None else str(narrowed) if narrowed == "no trace" else
                 f"departs at {narrowed[0]} us on links {narrowed[1]}"))
    print(f"narrow: {same} of {len(jobs)} departures reproduced at the same microsecond")
    return 0


if __name__ == "__main__":
    sys.exit(main())
