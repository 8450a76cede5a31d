#!/usr/bin/env python3
"""Broken copies of the ECO 1 sources against their runs, in both simulators."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_LINE = re.compile(r"^run (\w+)$", re.M)


def run_logged(command, log, cwd=None):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def bench_passed(returncode, log):
    return returncode == 0 and re.search(r"^BENCH PASS", Path(log).read_text(), re.M) is not None


def first_error(log):
    found = re.search(r"^ERROR .*$", Path(log).read_text(), re.M)
    return found.group(0)[:150] if found else ""


def make_copy(source, copy, patch, log):
    """Fresh copy of the patched sources, the broken change on top, and its file list."""
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    shutil.copytree(source / "tb", copy / "tb")
    if patch is not None:
        if run_logged(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch.resolve())], log):
            return None
    files = copy / "rmd_tb.f"
    prefix = str(source).rstrip("/") + "/"
    names = [line.strip() for line in (source / "rmd_tb.f").read_text().split()]
    files.write_text("".join(str(copy / name[len(prefix):]) + "\n" for name in names if name.startswith(prefix)))
    if len(files.read_text().split()) != len(names):
        return None
    return files


def four_state(command, files, run, log):
    arguments = shlex.split(command.replace("{files}", str(files))) + [f"+test={run}"]
    return bench_passed(run_logged(arguments, log), log)


def verilator_build(flags, files, obj, log):
    build = ["verilator", *shlex.split(flags), "--Mdir", str(obj), "-f", str(files)]
    if run_logged(build, log):
        return False
    return run_logged(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", "1", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], log) == 0


def verilator(obj, run, log):
    return bench_passed(run_logged([str(obj / "bench"), "+verilator+seed+1", f"+test={run}", "+period_ns=1"], log), log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path, help="patched sources (build/eco1/src)")
    parser.add_argument("--work", required=True, type=Path, help="folder for the copies and logs")
    parser.add_argument("--four-state", required=True, help="four-state simulator command, {files} for the file list")
    parser.add_argument("--verilator-flags", required=True, help="Verilator options of the bench build")
    parser.add_argument("--require", default="", help="line that the unbroken runs must print, a regular expression")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator builds at once")
    parser.add_argument("patches", nargs="+", type=Path, help="broken copies, each naming its run")
    args = parser.parse_args()

    # each broken copy names the run that must catch it
    copies = []
    for patch in args.patches:
        found = RUN_LINE.search(patch.read_text())
        if not found:
            sys.exit(f"{patch}: no 'run NAME' line")
        copies.append((patch.stem, patch, found.group(1)))
    unbroken_runs = sorted({run for _, _, run in copies})
    copies.insert(0, ("unbroken", None, " ".join(unbroken_runs)))

    # copies, then the Verilator builds four at a time, since one large file takes most of a build
    failures = 0
    args.work.mkdir(parents=True, exist_ok=True)
    file_lists = {}
    for name, patch, _ in copies:
        log = args.work / f"{name}.log"
        log.unlink(missing_ok=True)
        file_lists[name] = make_copy(args.source, args.work / name, patch, log)
        if file_lists[name] is None:
            print(f"{name:26s} copy or patch failed (see {log})")
            failures += 1
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        builds = {name: pool.submit(verilator_build, args.verilator_flags, files, args.work / name / "obj",
                                    args.work / f"{name}.log")
                  for name, files in file_lists.items() if files is not None}
        built = {name: future.result() for name, future in builds.items()}
    print(f"Verilator builds of {len(built)} copies took {time.time() - start:.0f} s", flush=True)

    for name, patch, runs in copies:
        files = file_lists[name]
        if files is None:
            continue
        for simulator in ("four-state", "verilator"):
            for run in runs.split():
                start = time.time()
                run_log = args.work / f"{name}.{simulator}.{run}.log"
                run_log.unlink(missing_ok=True)
                if simulator == "four-state":
                    passed = four_state(args.four_state, files, run, run_log)
                elif built[name]:
                    passed = verilator(args.work / name / "obj", run, run_log)
                else:
                    passed = None
                seconds = time.time() - start

                if passed is None:
                    verdict = "BUILD FAILED"
                    failures += 1
                elif patch is None:
                    if passed and args.require and not re.search(args.require, run_log.read_text(), re.M):
                        passed = False
                        verdict = f"FAIL (no line '{args.require}')"
                    else:
                        verdict = "pass" if passed else "FAIL (the unbroken sources must pass)"
                    failures += not passed
                elif passed:
                    verdict = "PASSED, NOT CAUGHT"
                    failures += 1
                elif not first_error(run_log):
                    # a crash or a build error is no catch
                    verdict = "FAILED WITHOUT AN ERROR LINE"
                    failures += 1
                else:
                    verdict = "fails, caught"
                detail = "" if passed or passed is None else "  " + first_error(run_log)
                print(f"{name:26s} {simulator:10s} {run:18s} {verdict:20s} {seconds:5.0f} s{detail}", flush=True)

    if failures:
        sys.exit(f"eco-broken: {failures} results wrong")
    print("eco-broken: every broken copy caught in both simulators, the unbroken sources pass")


if __name__ == "__main__":
    main()
