#!/usr/bin/env python3
"""Writes the eqcheck job for the placed netlist against the RTL reference.

Arguments: the reference's findings file, the x treatment (free or
dont_care), the thread count and the Liberty files. Under free the netlist
must agree whatever an x of the reference holds. Under dont_care, and only
where the findings name values that the RTL leaves open, an x of the
reference may take any value.
"""
import sys

OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def main():
    findings, golden_x, threads, libs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    if golden_x not in ("free", "dont_care"):
        sys.exit("x treatment must be free or dont_care, not %s" % golden_x)

    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    if not kinds & OPEN_VALUES:
        golden_x = "free"

    quoted = ", ".join("'%s'" % lib for lib in libs)
    print("input_paths:")
    print("  - ['in/ref.v', 'in/ref.v.boxes']")
    print("  - ['in/net.v', 'in/ref.v.boxes']")
    print("verilog_design1_top: rmd_top")
    print("verilog_design2_top: rmd_top")
    print("liberty_files: [%s]" % quoted)
    print("mode: replace")
    print("golden_x: %s" % golden_x)
    print("coarse_cells: true")
    print("clock: [clk, pclk]")
    print("control_rule: off")
    print("constants: {scan_en: 0}")
    print("ignored_cells: [TAPCELL_ASAP7_75t_L]")
    print("hints: ['in/stages']")
    print("threads: %s" % threads)
    print("budget_wall_s: 1800")
    print("report_json: report.json")
    print("log_file: equiv.log")


if __name__ == "__main__":
    main()
