#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

CORE_PERIOD = 12500  # ps


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            identity, kind, group, copy, width, words, memory, name = line.rstrip("\n").split("\t")
            cells[int(identity)] = {"type": kind, "kind": group, "copy": copy, "name": name}
    return cells


def read_trace(path):
    trace = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                bucket, link, value = line.split()
                trace[(int(bucket), int(link))] = value
    return trace


def first_difference(trace, reference):
    differing = sorted(key for key in set(trace) | set(reference) if trace.get(key) != reference.get(key))
    if not differing:
        return None
    bucket = differing[0][0]
    return bucket, sorted(link for time, link in differing if time == bucket)


def read_upsets(path):
    upsets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            kind, identity, due, taken, status, in_reset, word, mask, access, access_time = line.split()
            upsets.append({"type": kind, "id": int(identity), "due": int(due), "taken": int(taken), "status": status,
                           "in_reset": int(in_reset), "word": int(word), "mask": int(mask, 16), "access": access,
                           "access_time": int(access_time)})
    return upsets


def read_log(path):
    with open(path) as handle:
        text = handle.read()
    zero = re.search(r"crossing 0 at ([0-9.]+) us", text)
    lines = text.strip().splitlines()
    return text, (zero.group(1) if zero else None), (lines[-1] if lines else "")


def window(path):
    with open(path) as handle:
        match = re.match(r"# seed (\d+) runs (\d+) window (\d+) (\d+) ps", handle.readline())
    if not match:
        sys.exit(f"check.py: {path}: no plan header")
    return [int(value) for value in match.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--clean", required=True, help="folder of the fault-free run")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--planted", action="store_true")
    parser.add_argument("--only", choices=("ff", "ram"), help="runs of one kind of upset")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    reference = read_trace(os.path.join(args.clean, "trace.txt"))
    _, clean_zero, _ = read_log(os.path.join(args.clean, "sim.log"))
    passed = failed = 0
    flipped = collections.Counter()
    ram_cells = collections.defaultdict(set)
    ram_bits = collections.Counter()
    ram_access = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    cycles = 0
    findings = []

    for folder in args.runs:
        run = os.path.basename(folder)
        problems = []
        text, zero, last = read_log(os.path.join(folder, "sim.log"))
        verdict = re.search(r": (pass|FAIL.*)$", last)
        verdict = verdict.group(1) if verdict else f"no verdict ({last.strip()})"
        upsets_path = os.path.join(folder, "upsets.txt")
        trace_path = os.path.join(folder, "trace.txt")
        if not os.path.exists(upsets_path) or not os.path.exists(trace_path):
            print(f"{run}: FAIL (no upset log or trace, run stopped: {verdict})")
            failed += 1
            continue
        upsets = read_upsets(upsets_path)
        difference = first_difference(read_trace(trace_path), reference)
        seed, _, start, end = window(os.path.join(folder, "plan.txt"))
        taken = [upset for upset in upsets if upset["status"] == "taken"]
        status = collections.Counter((upset["type"], upset["status"]) for upset in upsets)
        stream = "stream unchanged" if difference is None else \
            f"stream differs from {difference[0]} us on links {','.join(map(str, difference[1]))}"
        print(f"{run}: seed {seed}, upsets {start / 1e6:.3f} to {end / 1e6:.3f} us "
              f"({(end - start) // CORE_PERIOD} core cycles); model: {verdict}; {stream}")
        print(f"{run}:   flip-flops {status[('ff', 'taken')]} flipped, {status[('ff', 'missed')]} missed; "
              f"RAM bits {status[('ram', 'taken')]} flipped, {status[('ram', 'duplicate')]} dropped as a repeat "
              f"of a word, {status[('ram', 'missed')]} missed; {status[('ff', 'pending')] + status[('ram', 'pending')]} "
              f"pending at the end")
        if zero != clean_zero:
            problems.append(f"crossing 0 at {zero} us, fault-free run at {clean_zero} us")

        if args.planted:
            if not taken:
                problems.append("planted upset not made, nothing checked")
            elif verdict.startswith("FAIL") and "mismatches" in verdict:
                print(f"{run}: planted upset caught: {verdict}")
            else:
                problems.append(f"planted upset not caught by the model comparison ({verdict}; {stream})")
        else:
            cycles += (end - start) // CORE_PERIOD
            for upset in taken:
                cell = cells[upset["id"]]
                if upset["type"] == "ff":
                    flipped[upset["id"]] += 1
                else:
                    ram_cells[cell["kind"]].add(upset["id"])
                    ram_bits[cell["kind"]] += bin(upset["mask"]).count("1")
                    ram_access[cell["kind"]][upset["access"]] += 1
            counts.update(status)
            if verdict != "pass":
                problems.append(f"model comparison: {verdict}")
            if difference is not None:
                problems.append(stream)
                # Last upsets before the departure, in the lanes of the links that depart
                lanes = {f"g_lane[{link // 3}]" for link in difference[1]}
                suspects = [upset for upset in taken if upset["taken"] < (difference[0] + 1) * 1000000
                            and any(lane in cells[upset["id"]]["name"] for lane in lanes)]
                findings.append((run, difference, suspects[-8:]))
            if status[("ff", "pending")] or status[("ram", "pending")]:
                problems.append("upsets still pending at the end of the case")

        if problems:
            print(f"{run}: FAIL ({'; '.join(problems)})")
            failed += 1
        else:
            passed += 1

    if not args.planted and args.only != "ram":
        triplicated = [identity for identity, cell in cells.items()
                       if cell["type"] == "ff" and cell["kind"] == "triplicated"]
        missing = [identity for identity in triplicated if not flipped[identity]]
        print(f"{args.name}: {len(triplicated) - len(missing)} of {len(triplicated)} triplicated flip-flops flipped "
              f"({sum(flipped.values())} upsets), {cycles} core cycles of upsets over {len(args.runs)} runs")
        for name in missing[:10]:
            print(f"  not flipped: {cells[name]['name']}")
        if missing:
            print(f"{args.name}: FAIL ({len(missing)} triplicated flip-flops never flipped)")
            failed += 1
    if not args.planted and args.only != "ff":
        kinds = sorted({cell["kind"] for cell in cells.values() if cell["type"] == "ram"})
        for kind in kinds:
            total = sum(1 for cell in cells.values() if cell["type"] == "ram" and cell["kind"] == kind)
            access = ram_access[kind]
            print(f"  {kind.replace('_', ' ')}: {len(ram_cells[kind])} of {total} cells, {ram_bits[kind]} bits; "
                  f"word on the read port after the upset {access['read']}, rewritten first {access['written']}, "
                  f"hit again first {access['superseded']}, not reached {access['none']}")
            if len(ram_cells[kind]) < total:
                print(f"{args.name}: FAIL ({kind.replace('_', ' ')}: {total - len(ram_cells[kind])} cells never hit)")
                failed += 1
    if not args.planted:
        for run, difference, suspects in findings:
            print(f"finding in {run}: output from {difference[0]} us on links {difference[1]}; last upsets before it:")
            for upset in suspects:
                print(f"  {upset['taken'] / 1e6:.4f} us {cells[upset['id']]['name']}"
                      + (f" word {upset['word']} mask {upset['mask']:x}, first {upset['access']}"
                         + (f" at {upset['access_time'] / 1e6:.4f} us" if upset["access_time"] >= 0 else "")
                         if upset["type"] == "ram" else ""))

    print(f"{args.name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
