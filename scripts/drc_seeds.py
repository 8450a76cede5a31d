#!/usr/bin/env python3
"""Choose sign-off DRC seeds whose windows together cover the die.

Each candidate seed starts a drc-only sign-off run in its own folder, which
cuts its windows out of the GDS within a minute or two; the run is stopped
once the window layouts stand, and its windows are read as drc_windows.py
--planned reads them. Seeds are then taken greedily, most new windows first,
until every window of the die is covered or no candidate adds one. The
result is a plan of draws to run in full, never a DRC result.
"""

import argparse
import math
import os
import signal
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import WINDOW_UM, windows_of  # noqa: E402


def die_windows(gds):
    layout = db.Layout()
    layout.read(gds)
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    return {(column, row) for column in range(columns) for row in range(rows)}


def cut(config, seed, out, expected, timeout, reuse=False):
    folder = os.path.join(out, "drc")
    if reuse and os.path.isdir(folder) and len([name for name in os.listdir(folder)
                                                if name.startswith("window") and name.endswith(".gds")]) == expected:
        return windows_of(out, planned=True)
    log = open(out + ".log", "w")
    process = subprocess.Popen(["signoff", "run", config, "--only", "drc", "--seed", str(seed), "-j", "1", "--out", out],
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    start = time.time()
    count = -1
    steady = 0
    while time.time() - start < timeout and process.poll() is None:
        time.sleep(5)
        folder = os.path.join(out, "drc")
        now = len([name for name in os.listdir(folder) if name.startswith("window") and name.endswith(".gds")]) \
            if os.path.isdir(folder) else 0
        steady = steady + 1 if now == count and now >= expected else 0
        count = now
        if steady >= 2:
            break
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
    if count < expected:
        sys.exit(f"seed {seed}: {count} window layouts after {time.time() - start:.0f} s, expected {expected}")
    return windows_of(out, planned=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("gds", help="the GDS that the configuration names")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the probe runs")
    parser.add_argument("--done", nargs="*", default=[], help="folders of runs already drawn")
    parser.add_argument("--expected", type=int, default=76, help="windows that a run cuts")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--reuse", action="store_true", help="read a seed's earlier probe folder instead of cutting again")
    parser.add_argument("--windows", nargs="*", help="cover only these windows, each as COLUMN,ROW")
    args = parser.parse_args()

    every = die_windows(args.gds)
    if args.windows:
        every = {tuple(int(part) for part in window.strip("()").split(",")) for window in args.windows}
    covered = set()
    for folder in args.done:
        covered |= windows_of(folder, planned=True)
    os.makedirs(args.work, exist_ok=True)

    plans = {}
    pending = list(args.seeds)
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {seed: pool.submit(cut, args.config, seed, os.path.join(args.work, f"seed{seed}"), args.expected, args.timeout,
                                     args.reuse)
                   for seed in pending}
        for seed, future in futures.items():
            plans[seed] = future.result()
            print(f"seed {seed}: {len(plans[seed])} windows, {len(plans[seed] - covered)} beyond the runs drawn")

    chosen = []
    while True:
        best = max(plans, key=lambda seed: len((plans[seed] & every) - covered), default=None)
        if best is None or not (plans[best] & every) - covered:
            break
        gain = (plans[best] & every) - covered
        covered |= gain
        chosen.append(best)
        print(f"take seed {best}: {len(gain)} new windows, {len(covered & every)} of {len(every)}")
        del plans[best]
    left = sorted(every - covered)
    print(f"seeds to draw: {' '.join(map(str, chosen)) if chosen else 'none'}")
    print(f"windows no candidate draws: {len(left)}" + (": " + " ".join(f"({c},{r})" for c, r in left) if left else ""))


if __name__ == "__main__":
    main()
