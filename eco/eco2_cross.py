#!/usr/bin/env python3
"""Each testbench of releases 2.1 and 2.2 on its own RTL and on the other's."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH_FILE = "tb/rmd_tb.sv"


def file_list(bench_source, rtl_source, names, path):
    """The testbench from one copy, everything else from the other."""
    chosen = [bench_source if name == BENCH_FILE else rtl_source for name in names]
    path.write_text("".join(f"{root.resolve() / name}\n" for root, name in zip(chosen, names)))
    return path


def simulate(command, files, run, log):
    arguments = shlex.split(command.replace("{files}", str(files))) + [f"+test={run}"]
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(arguments) + "\n")
        handle.flush()
        result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    passed = result.returncode == 0 and re.search(r"^BENCH PASS", text, re.M) is not None
    found = re.search(r"^ERROR .*$", text, re.M)
    return passed, found.group(0) if found else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, type=Path, help="release 2.1 sources (the project root)")
    parser.add_argument("--eco", required=True, type=Path, help="patched copy of the sources (build/eco2/src)")
    parser.add_argument("--files", required=True, type=Path, help="testbench file list, relative to a source root")
    parser.add_argument("--four-state", required=True, help="four-state simulator command, {files} for the file list")
    parser.add_argument("--work", required=True, type=Path, help="folder for file lists and logs")
    parser.add_argument("--expect", default=r"\bID\b", help="what the first error of a crossed run must name")
    parser.add_argument("runs", nargs="+", help="runs that read or write ID")
    args = parser.parse_args()

    names = args.files.read_text().split()
    if BENCH_FILE not in names:
        sys.exit(f"eco2-cross: {args.files} does not list {BENCH_FILE}")
    args.work.mkdir(parents=True, exist_ok=True)

    # each bench must pass on its own RTL and fail on the other's, on ID
    sources = {"2.1": args.release, "2.2": args.eco}
    wrong = 0
    for bench in ("2.1", "2.2"):
        for rtl in ("2.1", "2.2"):
            tag = f"bench{bench}_rtl{rtl}".replace(".", "")
            files = file_list(sources[bench], sources[rtl], names, args.work / f"{tag}.f")
            for run in args.runs:
                log = args.work / f"{tag}.{run}.log"
                passed, error = simulate(args.four_state, files, run, log)
                if bench == rtl:
                    verdict = "pass" if passed else "FAIL, must pass"
                    wrong += not passed
                elif passed:
                    verdict = "PASSED, must fail"
                    wrong += 1
                elif not re.search(args.expect, error):
                    verdict = "FAILED ELSEWHERE"
                    wrong += 1
                else:
                    verdict = "fails"
                detail = f"  {error[:160]}" if error else ""
                print(f"bench {bench}  RTL {rtl}  {run:14s} {verdict:18s}{detail}", flush=True)

    if wrong:
        sys.exit(f"eco2-cross: {wrong} results wrong (logs in {args.work})")
    print("eco2-cross: each bench passes on its own RTL and fails on the other's")


if __name__ == "__main__":
    main()
