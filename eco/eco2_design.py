#!/usr/bin/env python3
"""Design description of the patched sources for the sign-off run of ECO 2."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of rtl/, tb/ and model/")
    parser.add_argument("--out", required=True, help="design description to write")
    parser.add_argument("--tb-list", required=True, help="testbench file list to write")
    args = parser.parse_args()

    # same runs as release 2.1, on the patched files
    source = args.source.rstrip("/")
    design = json.loads(Path("design.json").read_text())
    design["files"] = [f"{source}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{source}/{design['model']}"
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")

    lines = Path("tb/rmd_tb.f").read_text().split()
    Path(args.tb_list).write_text("".join(f"{source}/{name}\n" for name in lines))


if __name__ == "__main__":
    main()
