#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASE_FOLDERS = [os.path.join(ROOT, "tests", "cases"), os.path.join(ROOT, "tests", "cases", "top")]
CASE_LIST = os.path.join(HERE, "cases.txt")
FULL_LIST = os.path.join(HERE, "full_cases.txt")
KNOWN_FAILURES = os.path.join(HERE, "known_failures.txt")
SELFTEST_CASE = "tb_short_frames"
SELFTEST_HOST_CASE = "tb_host_config_2048"


def read_cases():
    cases = {}
    for folder in CASE_FOLDERS:
        for path in sorted(glob.glob(os.path.join(folder, "*.case"))):
            name = os.path.splitext(os.path.basename(path))[0]
            cases[name] = {"path": path, "options": []}
    with open(CASE_LIST) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) < 2:
                sys.exit(f"{CASE_LIST}:{number}: name and case file needed")
            name, path = line[0], os.path.join(ROOT, line[1])
            if not os.path.exists(path):
                sys.exit(f"{CASE_LIST}:{number}: no case file {line[1]}")
            cases[name] = {"path": path, "options": line[2:]}
    return cases


# Full-length runs: a name, a case of the folder that kcgen filled, and harness options.
def read_full_cases(folder):
    cases = {}
    with open(FULL_LIST) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) < 2:
                sys.exit(f"{FULL_LIST}:{number}: name and case needed")
            path = os.path.join(folder, line[1] + ".case")
            if not os.path.exists(path):
                sys.exit(f"{FULL_LIST}:{number}: no case file {path}")
            cases[line[0]] = {"path": path, "options": line[2:]}
    return cases


def read_full_cases_names():
    names = []
    with open(FULL_LIST) as listing:
        for line in listing:
            line = line.split("#", 1)[0].split()
            if line:
                names.append(line[0])
    return names


def read_known_failures():
    known = {}
    if not os.path.exists(KNOWN_FAILURES):
        return known
    name = None
    with open(KNOWN_FAILURES) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if not line[0].isspace():
                name = line.strip()
                known[name] = []
            elif name is None:
                sys.exit(f"{KNOWN_FAILURES}:{number}: reason before a case name")
            else:
                known[name].append(line.strip())
    for name, reasons in known.items():
        if not reasons:
            sys.exit(f"{KNOWN_FAILURES}: {name} has no reason line")
    return known


def expect(name, case, work, reference):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run([reference, case["path"], "-o", folder], capture_output=True, text=True)
    base = os.path.splitext(os.path.basename(case["path"]))[0]
    frames = os.path.join(folder, base + ".frames")
    if result.returncode != 0 or not os.path.exists(frames):
        return f"{name}: reference model failed (status {result.returncode}): {result.stderr.strip()}"
    return None


def configuration(path):
    # The harness writes the case's configuration over the host port, so one model serves all.
    return "3564_256_0"


def build_models(build, configs, coverage, jobs):
    models = {}
    for config in sorted(configs):
        folder = os.path.join(build, ("coverage_" if coverage else "model_") + config)
        target = os.path.join(folder, "Vkc_top")
        result = subprocess.run(["make", "-s", f"TB_JOBS={jobs}", target], cwd=ROOT, capture_output=True, text=True)
        if result.returncode == 0 and os.path.exists(target):
            models[config] = target
        else:
            print(f"tb-top: model for configuration {config} did not build")
            print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
    return models


def simulate(name, case, model, work, extra, log_name="sim.log", reference=None):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    problem = expect(name, case, work, reference)
    if problem:
        return 1, problem.replace(f"{name}: ", f"{name}: FAIL (", 1) + ")", 0.0
    base = os.path.splitext(os.path.basename(case["path"]))[0]
    frames = os.path.join(folder, base + ".frames")
    command = [model, f"--name={name}", f"--case={case['path']}", f"--frames={frames}"] + case["options"] + extra
    # Bit flips planted by backdoor come in a file beside the case.
    backdoor = os.path.splitext(case["path"])[0] + ".backdoor"
    if os.path.exists(backdoor):
        command.append(f"--backdoor={backdoor}")
    # So do host register accesses, checked against the model's counts.
    host = os.path.splitext(case["path"])[0] + ".host"
    if os.path.exists(host):
        command.append(f"--host={host}")
        command.append(f"--counts={os.path.join(folder, base + '.counts')}")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output, status = (timeout.stdout or b"").decode(errors="replace") + "\ntime-out", -1
    with open(os.path.join(folder, log_name), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return status, output, time.time() - start


def coverage_report(work, names, report):
    data = [os.path.join(work, name, "coverage.dat") for name in names]
    data = [path for path in data if os.path.exists(path)]
    if not data:
        print("tb-top-coverage: no coverage data")
        return False
    os.makedirs(report, exist_ok=True)
    info = os.path.join(report, "coverage.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + data, check=True)
    subprocess.run(["verilator_coverage", "--annotate", os.path.join(report, "annotated")] + data,
                   check=True, capture_output=True)
    files, source = {}, None
    with open(info) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.relpath(line[3:], ROOT)
                files.setdefault(source, {})
            elif line.startswith("DA:") and source:
                number, count = line[3:].split(",")[:2]
                hits = files[source]
                hits[number] = max(hits.get(number, 0), int(count))
    total = hit = 0
    with open(os.path.join(report, "summary.txt"), "w") as summary:
        for source in sorted(files):
            if not source.startswith("rtl/"):
                continue
            lines = files[source]
            covered = sum(1 for count in lines.values() if count > 0)
            total += len(lines)
            hit += covered
            text = f"{source}: {covered}/{len(lines)} lines ({100.0 * covered / max(1, len(lines)):.1f}%)"
            summary.write(text + "\n")
            print("  " + text)
        percent = 100.0 * hit / max(1, total)
        summary.write(f"rtl total: {hit}/{total} lines ({percent:.1f}%)\n")
    print(f"tb-top-coverage: RTL line coverage {hit}/{total} = {percent:.1f}% over {len(data)} runs")
    return total > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build")
    parser.add_argument("--model", help="one prebuilt model for every case")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--list-known", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--coverage")
    parser.add_argument("--only", help="regular expression on case names")
    parser.add_argument("--full", help="folder of the full-length cases, runs the list of full_cases.txt")
    parser.add_argument("--wall-limit", type=float, help="wall-clock limit of each run, s")
    arguments = parser.parse_args()

    cases = read_full_cases(arguments.full) if arguments.full else read_cases()
    known = read_known_failures()
    full_names = set(read_full_cases_names())
    known = {name: reasons for name, reasons in known.items() if (name in full_names) == bool(arguments.full)}
    # A case that waits for a unit not built yet has no file, and its reason says so.
    unbuilt = sorted(name for name in known if name not in cases)
    for name in unbuilt:
        if not known[name][0].startswith("not built:"):
            sys.exit(f"{KNOWN_FAILURES}: {name} is not a case")
    names = sorted(cases)
    if arguments.only:
        names = [name for name in names if re.search(arguments.only, name)]

    if arguments.list_known:
        for name in sorted(known):
            print(name)
            for reason in known[name]:
                print("    " + reason)
        print(f"tb-top: {len(known)} known failures listed")
        return 0

    for name in names:
        cases[name]["config"] = configuration(cases[name]["path"])
    if arguments.selftest:
        names = [SELFTEST_CASE, SELFTEST_HOST_CASE]
    configs = {cases[name]["config"] for name in names}
    if arguments.model:
        models = {config: os.path.abspath(arguments.model) for config in configs}
    else:
        models = build_models(arguments.build, configs, bool(arguments.coverage), arguments.jobs)

    if arguments.selftest:
        # The checker must reject a run whose expected frames were corrupted.
        model = models.get(cases[SELFTEST_CASE]["config"])
        if not model:
            print("tb-top-selftest: 0 passed, 1 failed")
            return 1
        # The same run must pass with the true expectation, or the self-test shows nothing.
        status, output, _ = simulate(SELFTEST_CASE, cases[SELFTEST_CASE], model, arguments.work, [], "sim.log",
                                     arguments.reference)
        clean = status == 0
        print(f"  unchanged expectation: {'pass' if clean else 'FAIL'}")
        status, output, _ = simulate(SELFTEST_CASE, cases[SELFTEST_CASE], model, arguments.work,
                                     ["--corrupt-expected"], "selftest.log", arguments.reference)
        caught = clean and status != 0 and "mismatches" in output
        for line in output.splitlines():
            if "unexpected record" in line or "missing record" in line or line.startswith(SELFTEST_CASE + ": "):
                print("  " + line.strip())
        # The register check must reject one wrong expected register value.
        host_case = cases[SELFTEST_HOST_CASE]
        status, output, _ = simulate(SELFTEST_HOST_CASE, host_case, model, arguments.work, [], "sim.log",
                                     arguments.reference)
        host_clean = status == 0
        print(f"  {SELFTEST_HOST_CASE}, unchanged register values: {'pass' if host_clean else 'FAIL'}")
        status, output, _ = simulate(SELFTEST_HOST_CASE, host_case, model, arguments.work, ["--corrupt-host"],
                                     "selftest.log", arguments.reference)
        host_caught = host_clean and status != 0 and "host port checks failed" in output
        for line in output.splitlines():
            if "self-test" in line or "host line" in line or line.startswith(SELFTEST_HOST_CASE + ": FAIL"):
                print("  " + line.strip())
        passed = int(caught) + int(host_caught)
        print(f"tb-top-selftest: {passed} passed, {2 - passed} failed")
        return 0 if passed == 2 else 1

    extra = [f"--wall-limit={arguments.wall_limit}"] if arguments.wall_limit else []
    if arguments.coverage:
        extra_for = lambda name: [f"--coverage={os.path.join(arguments.work, name, 'coverage.dat')}"]
    else:
        extra_for = lambda name: []
    for name in names:
        os.makedirs(os.path.join(arguments.work, name), exist_ok=True)

    passed = failed = known_failed = 0
    unlist = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(simulate, name, cases[name], models[cases[name]["config"]], arguments.work,
                               extra + extra_for(name), "sim.log", arguments.reference): name
                   for name in names if cases[name]["config"] in models}
        for name in names:
            if cases[name]["config"] not in models:
                failed += 1
                print(f"{name}: FAIL (no model for configuration {cases[name]['config']})")
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            status, output, seconds = future.result()
            summary = [line for line in output.splitlines() if line.startswith(name + ": ")]
            last = summary[-1] if summary else f"{name}: FAIL (no verdict, status {status})"
            good = status == 0 and last.endswith(": pass")
            if good and name in known:
                passed += 1
                unlist.append(name)
                print(f"{name}: pass, listed as a known failure ({seconds:.0f} s)")
            elif good:
                passed += 1
                print(f"{name}: pass ({seconds:.0f} s)")
            elif name in known:
                known_failed += 1
                print(f"{name}: known-fail ({seconds:.0f} s): {last.split(': ', 1)[1]}")
                print(f"    {known[name][0]}")
            else:
                failed += 1
                print(f"{name}: FAIL ({seconds:.0f} s): {last.split(': ', 1)[1]}")
                details = [line.strip() for line in output.splitlines() if line.startswith("  ")]
                for line in details[:12]:
                    print("    " + line)
            if arguments.full:
                for line in summary[:-1]:
                    if re.match(re.escape(name) + r": (input|lane|output|link) ", line):
                        print("    " + line.split(": ", 1)[1])
            sys.stdout.flush()

    if not arguments.only:
        for name in unbuilt:
            known_failed += 1
            print(f"{name}: known-fail (not run)")
            print(f"    {known[name][0]}")

    if arguments.coverage:
        if not coverage_report(arguments.work, names, arguments.coverage):
            failed += 1
    for name in unlist:
        print(f"tb-top: {name} passes and can leave {os.path.relpath(KNOWN_FAILURES, ROOT)}")
    if known_failed:
        print(f"tb-top: {known_failed} known failures, listed in {os.path.relpath(KNOWN_FAILURES, ROOT)}")
    print(f"tb-top: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
