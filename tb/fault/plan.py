#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

CROSSING = 25000  # ps
UNCOMPARED_TAIL = 712  # crossings at the end of a case whose frames need not arrive (harness due margin)
QUIET_HEAD = 800  # the merge takes no packet before the first SYNC (crossing 300) plus 480 crossings
PLANTED_REPEATS = 20  # flips of the planted flip-flop, 1 us apart, each lasting until its next load

def read_cells(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            identity, kind, group, copy, width, words, memory, name = line.rstrip("\n").split("\t")
            cells.append({"id": int(identity), "type": kind, "kind": group, "copy": copy, "width": int(width),
                          "words": int(words), "group": memory, "name": name})
    return cells


def write_plan(path, header, upsets):
    upsets.sort(key=lambda upset: upset[1])
    with open(path, "w") as handle:
        handle.write(header)
        for upset in upsets:
            handle.write(" ".join(str(field) for field in upset) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--runs", type=int, required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--log", required=True, help="harness log of the fault-free run")
    parser.add_argument("--ram-per-cell", type=int, default=2, help="upsets of each RAM cell in each run")
    parser.add_argument("--planted-ff", help="flip-flop to upset instead of the drawn upsets")
    parser.add_argument("--planted-ram", help="RAM cell to upset in two bits of one word instead")
    parser.add_argument("--only", choices=("ff", "ram"), help="keep the drawn upsets of one kind")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # WINDOW
    # From the first crossing whose packets are stored to the last crossing whose frame must arrive
    # before the case ends, so that the upsets meet traffic that the harness compares.
    with open(args.log) as handle:
        zero = re.search(r"crossing 0 at ([0-9.]+) us", handle.read())
    with open(args.case) as handle:
        crossings = re.search(r"^crossings (\d+)$", handle.read(), re.M)
    if not zero or not crossings:
        sys.exit("plan.py: no crossing 0 in the log or no crossing count in the case")
    args.start = round(float(zero.group(1)) * 1e6) + QUIET_HEAD * CROSSING
    args.end = round(float(zero.group(1)) * 1e6) + (int(crossings.group(1)) - UNCOMPARED_TAIL) * CROSSING
    if args.end <= args.start:
        sys.exit("plan.py: the case is too short for a window")

    cells = read_cells(args.cells)
    rams = [cell for cell in cells if cell["type"] == "ram"]
    random_source = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    header = f"# seed {args.seed} runs {args.runs} window {args.start} {args.end} ps\n"

    if args.planted_ff or args.planted_ram:
        by_name = {cell["name"]: cell for cell in cells}
        missing = [name for name in (args.planted_ff, args.planted_ram) if name not in by_name]
        if missing:
            sys.exit(f"plan.py: planted cells not in the netlist: {', '.join(missing)}")
        at = args.start + (args.end - args.start) // 5
        ram = by_name[args.planted_ram]
        if by_name[args.planted_ff]["kind"] == "untouched":
            sys.exit(f"plan.py: {args.planted_ff} was not made upsettable in the netlist")
        write_plan(os.path.join(args.out, "plan-ff.txt"), header,
                   [("ff", at + repeat * 1000000, by_name[args.planted_ff]["id"]) for repeat in range(PLANTED_REPEATS)])
        write_plan(os.path.join(args.out, "plan-ram.txt"), header,
                   [("ram", at, ram["id"], ram["group"], "last", 0, format(0b11, "x"))])
        return

    # Every triplicated flip-flop once over the runs, each run at its own random times. One target is
    # served at a time and every copy reloads from its voter on each cycle, so two copies of one
    # register are never wrong together.
    triplicated = [cell for cell in cells if cell["type"] == "ff" and cell["kind"] == "triplicated"]
    random_source.shuffle(triplicated)
    plans = [[] for _ in range(args.runs)]
    for index, cell in enumerate(triplicated):
        plans[index % args.runs].append(("ff", random_source.randint(args.start, args.end), cell["id"]))

    # Single bits of every RAM cell, half in the word last written and half in a random word. A word
    # of a memory is hit at most once in a run, which the simulation enforces.
    for plan in plans:
        for ram in rams:
            for count in range(args.ram_per_cell):
                mode = "last" if count % 2 == 0 else "word"
                plan.append(("ram", random_source.randint(args.start, args.end), ram["id"], ram["group"], mode,
                             random_source.randrange(ram["words"]), format(1 << random_source.randrange(ram["width"]), "x")))

    # A run of one kind keeps the draw of both, so its upsets are those of the mixed run.
    if args.only:
        plans = [[upset for upset in plan if upset[0] == args.only] for plan in plans]
    for run, plan in enumerate(plans, 1):
        write_plan(os.path.join(args.out, f"plan-{run}.txt"), header, plan)


if __name__ == "__main__":
    main()
