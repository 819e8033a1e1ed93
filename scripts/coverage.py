import argparse
import concurrent.futures
import glob
import importlib.util
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "verif", "coverage")
BINARY = os.path.join(BUILD, "obj", "Vtb_top")
THRESHOLD = 90.0
MAX_JOBS = 12
BUILD_JOBS = 8
LISTED = 6


def fail(text):
    print(f"FAIL scripts/coverage.py: {text}", flush=True)
    sys.exit(1)


# The scenario runner of the top-level testbench supplies the sources, the scenario list and the model step.
def load_runner():
    path = os.path.join(ROOT, "tb", "top", "run.py")
    if not os.path.exists(path):
        fail("tb/top/run.py is missing")
    spec = importlib.util.spec_from_file_location("tb_top_run", path)
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    return runner


# The recovery scenarios run longest, so they start first. tb_recovery_persist alone takes about
# 1,000 s, longer than all the others on eleven cores (about 850 s for 32 of them), so it sets
# the end of the check and runs one nice step above the rest.
TAIL = "recovery_persist"
NICE_STEP = 5


def scenario_names(runner):
    names = [os.path.basename(p)[3:-5] for p in glob.glob(os.path.join(runner.CASES, "tb_*.json"))
             if not p.endswith("tb_full.json")]
    return sorted(names, key=lambda name: (name != TAIL, "recovery" not in name, name))


# BUILD

def build(runner):
    os.makedirs(BUILD, exist_ok=True)
    began = time.time()
    if not runner.verilate(os.path.join(BUILD, "obj"), BUILD_JOBS, os.path.join(BUILD, "build.log"), ["--coverage-line"]):
        fail("Verilator build with line coverage failed")
    print(f"coverage build: {time.time() - began:.0f} s", flush=True)


# SCENARIOS

def run_scenario(runner, name):
    with open(os.path.join(runner.CASES, f"tb_{name}.json")) as handle:
        case = json.load(handle)
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    for stale in (glob.glob(os.path.join(folder, "*.hex")) + glob.glob(os.path.join(folder, "coverage.dat")) +
                  glob.glob(os.path.join(folder, "events*.txt")) + glob.glob(os.path.join(folder, "read*.txt"))):
        os.remove(stale)

    began = time.time()
    runner.run_model(case, folder)
    data = os.path.join(folder, "coverage.dat")
    arguments = [BINARY, f"+case_dir={folder}", f"+verilator+coverage+file+{data}"]
    if name != TAIL:
        arguments = ["nice", "-n", str(NICE_STEP)] + arguments
    if case.get("after"):
        after_folder = os.path.join(folder, "after")
        runner.run_model(case, after_folder, case["after"]["cam"])
        arguments.append(f"+after_dir={after_folder}")
    runner.flash_files(case, folder)
    with open(os.path.join(folder, "tb_script.txt"), "w") as handle:
        handle.write("\n".join(runner.script_lines(case)) + "\n")

    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        summary = [line for line in handle.read().splitlines() if line.startswith("tb_top: ") and "checks," in line]
    passed = result.returncode == 0 and bool(summary) and summary[-1].endswith(" 0 failures")
    # Derotation scenarios pass only with their post-simulation check of every read
    post_passed, post_summary = runner.post_simulation(case, folder, quiet=True)
    passed = passed and post_passed
    written = os.path.exists(data)
    detail = summary[-1] if summary else f"no summary, exit {result.returncode}"
    if post_summary:
        detail += f"; {post_summary}"
    print(f"{'PASS' if passed else 'FAIL'} tb_{name}: {detail}{'' if written else ', no coverage data'} "
          f"({time.time() - began:.0f} s)", flush=True)
    return passed, data if written else None


# MERGE AND REPORT

def declarations_only(path):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    return text.lstrip().startswith("//") and "\npackage " in text and "module " not in text


def excluded(path):
    """Testbench code, and the behavioural branch of the primitive wrappers, which synthesis never sees."""
    if not path.startswith("rtl/"):
        return True
    if path.startswith("rtl/prim/"):
        with open(os.path.join(ROOT, path)) as handle:
            return "`ifdef SYNTHESIS" in handle.read()
    return False


def read_info(path):
    lines = {}
    current = None
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if text.startswith("SF:"):
                current = os.path.relpath(os.path.abspath(os.path.join(ROOT, text[3:])), ROOT)
                lines.setdefault(current, {})
            elif text.startswith("DA:") and current is not None:
                number, hits = text[3:].split(",")[:2]
                lines[current][int(number)] = lines[current].get(int(number), 0) + int(hits)
    return lines


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def report(data_files):
    merged = os.path.join(BUILD, "merged.dat")
    info = os.path.join(BUILD, "merged.info")
    result = subprocess.run(["verilator_coverage", "--write", merged] + data_files, cwd=ROOT)
    if result.returncode != 0:
        fail("verilator_coverage could not merge the data")
    result = subprocess.run(["verilator_coverage", "--write-info", info, merged], cwd=ROOT)
    if result.returncode != 0:
        fail("verilator_coverage could not write the line summary")
    subprocess.run(["verilator_coverage", "--annotate", os.path.join(BUILD, "annotated"), "--annotate-min", "1",
                    merged], cwd=ROOT, stdout=subprocess.DEVNULL)

    files = read_info(info)
    kept = {path: hits for path, hits in files.items() if not excluded(path) and hits}
    dropped = sorted(path for path in files if excluded(path))
    # A package of parameters has no statements, so it carries no coverage points by nature
    missing = [path for path in load_runner().rtl_files()
               if not excluded(path) and path not in kept and not declarations_only(path)]
    if not kept:
        fail("no RTL lines in the coverage data")

    rows = []
    for path, hits in kept.items():
        covered = sum(1 for count in hits.values() if count > 0)
        rows.append((100.0 * covered / len(hits), path, covered, len(hits)))
    rows.sort()
    total = sum(row[3] for row in rows)
    covered = sum(row[2] for row in rows)
    overall = 100.0 * covered / total

    print("\nLine coverage of rtl/ (merged over the scenarios):")
    print(f"  {'file':40s} {'lines':>7s} {'covered':>8s} {'percent':>8s}")
    for percent, path, hit, count in sorted(rows, key=lambda row: row[1]):
        print(f"  {path:40s} {count:7d} {hit:8d} {percent:7.1f}%")
    print(f"  {'overall':40s} {total:7d} {covered:8d} {overall:7.1f}%")
    print("Excluded: " + (", ".join(dropped) if dropped else "nothing"))
    if missing:
        print("RTL files with no coverage points: " + ", ".join(missing))

    print(f"\nLeast-covered files, lines never executed (annotated sources in {os.path.relpath(BUILD, ROOT)}/annotated):")
    for percent, path, hit, count in rows[:LISTED]:
        unexercised = [number for number, hits in kept[path].items() if hits == 0]
        print(f"  {path} {percent:.1f}%: lines {ranges(unexercised)}")
    return overall, missing


def main():
    parser = argparse.ArgumentParser(prog="scripts/coverage.py",
                                     description="Line coverage of the RTL under the top-level testbench scenarios.")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"scenarios run side by side (at most {MAX_JOBS})")
    parser.add_argument("--no-build", action="store_true", help="reuse the instrumented binary")
    parser.add_argument("--build-only", action="store_true", help="build the instrumented binary and stop")
    parser.add_argument("cases", nargs="*", help="scenario names; default: the list of make -C tb/top ci")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        fail(f"--jobs must be 1 to {MAX_JOBS}")

    began = time.time()
    runner = load_runner()
    names = args.cases or scenario_names(runner)
    if not names:
        fail("no scenarios found")
    if not (args.no_build and os.path.exists(BINARY)):
        build(runner)
    if args.build_only:
        return
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run_scenario(runner, name), names))
    failed = [name for name, (passed, _) in zip(names, results) if not passed]
    data_files = [data for _, data in results if data]
    if not data_files:
        fail("no scenario wrote coverage data")

    overall, missing = report(data_files)
    print(f"\n{len(names)} scenarios, {len(failed)} failed{': ' + ' '.join(failed) if failed else ''}; "
          f"{time.time() - began:.0f} s in all")
    if failed or len(data_files) != len(names):
        fail("every scenario must pass and write its coverage data")
    if missing:
        fail("some RTL files carry no coverage points")
    if overall < THRESHOLD:
        fail(f"line coverage {overall:.1f}% is below {THRESHOLD:.0f}%")
    print(f"scripts/coverage.py: PASS, line coverage {overall:.1f}%")


if __name__ == "__main__":
    main()
