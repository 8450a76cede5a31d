#!/usr/bin/env python3
"""Power tables of a signed-off layout from its sign-off power run."""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETLIST_HEADER = ["instance", "master", "kind", "area_um2", "clock", "level", "gate", "driver", "role",
                  "tree_loads", "sink_loads", "source", "clock_pin_internal_w", "total_w"]
HOLD_HEADER = ["instance", "master", "class", "class_unit", "start_kind", "start", "start_unit",
               "end_kind", "end", "end_unit", "input_net", "output_net"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
UNITS = ["u_tile_ingest", "u_block_fetch", "u_reference_builder", "u_gradient_unit", "u_lane_scheduler",
         "gen_lane[0].u_lane", "gen_lane[1].u_lane", "gen_lane[2].u_lane", "gen_lane[3].u_lane",
         "u_mode_ranker", "u_mpm_store", "u_record_queue", "u_bus_pipe", "u_apb_regs", "u_config_sync",
         "u_rst_core", "u_rst_apb", "u_tile_buffer0", "u_tile_buffer1", "u_line_buffer", "u_record_buffer",
         "clock tree", "hold buffers", "spares", "fill and taps", "top-level glue"]
GLUE = [("repair buffers", r"^(rebuffer|load_slew|split|wire|max_length)\d"),
        ("remapped gates", r"^remap\d"),
        ("scan enable buffers", r"^scan_enable_"),
        ("port and scan port buffers", r"^(input|output|port_buffer_|scan_in_buffer_|scan_out_buffer_)\d*"),
        ("synthesized top-level cells", r"^_\d+_$"),
        ("scan lockup latch", r"^scan_lockup_"),
        ("planned bus repeaters", r"^bus_(in_inverter|rank_inverter|repeater|out_inverter|gate_inverter)_\d+$")]
VT = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R")]

# Tolerances: report.json carries unrounded sums, so its figures must match to
# well under a microwatt. The clock pin session runs another timer on the
# same inputs and may differ by a little in slew and so in internal power.
SIGNOFF_TOLERANCE_MW = 0.0005
CLOCK_PIN_SESSION_TOLERANCE = 0.005


class InputError(Exception):
    pass


def read_tsv(path, header):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: the header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def read_instances(path):
    power = {}
    for line_number, row in enumerate(read_tsv(path, INSTANCE_HEADER), 2):
        where = f"{path} line {line_number}"
        parts = [number(row[column], where) for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if abs(sum(parts[:3]) - parts[3]) > 1e-6 * abs(parts[3]) + 1e-15:
            raise InputError(f"{where}: internal, switching and leakage do not add up to the total")
        if row["instance"] in power:
            raise InputError(f"{where}: {row['instance']} is listed twice")
        power[row["instance"]] = {"cell": row["cell"], "internal": parts[0], "switching": parts[1],
                                  "leakage": parts[2], "total": parts[3]}
    return power


def read_activity(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            found = pattern.match(line)
            if not found:
                raise InputError(f"{path} line {line_number}: not an activity")
            where = f"{path} line {line_number}"
            activity[found.group(1).replace("\\", "")] = (number(found.group(2), where), number(found.group(3), where))
    if "clk" not in activity:
        raise InputError(f"{path}: no activity on the clk port")
    return activity


def read_figures(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})") from None
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_run(path):
    items = json.loads(path.read_text()).get("checks", {}).get("power", {}).get("items", [])
    for item in items:
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            return found.groups()
    raise InputError(f"{path}: the power check names no run, mode and corner")


def read_macro_figures(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        macros = tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no power.macro_mw ({error})") from None
    return {master: number(value, f"{path} power.macro_mw.{master}") for master, value in macros.items()}


def vt_of(master):
    for name, suffix in VT:
        if master.endswith(suffix):
            return name
    return "other"


def unit_of(cell):
    name = cell["instance"]
    if cell["kind"] == "physical":
        return "fill and taps"
    if name.startswith("spare_g"):
        return "spares"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if cell["role"] in ("delay", "root", "buffer", "leaf"):
        return "clock tree"
    if "/" in name:
        return name.split("/")[0]
    return "top-level glue"


def glue_of(name):
    for label, pattern in GLUE:
        if re.match(pattern, name):
            return label
    return "other top-level cells"


def milliwatts(value):
    return value * 1e3


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row in rows:
            writer.writerow([f"{value:.4f}" if isinstance(value, float) else value for value in row])


def text_table(header, rows):
    cells = [[str(item) for item in header]] + [[f"{value:.3f}" if isinstance(value, float) else str(value)
                                                 for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(item.ljust(widths[0]) if column == 0 else item.rjust(widths[column])
                               for column, item in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="cells by kind and clock (power_netlist.tcl)")
    parser.add_argument("--hold", type=Path, required=True, help="hold buffers with their paths (hold_buffers.tcl)")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off command's folder of the level")
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits, for power.macro_mw")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        tables, summary, failures = build(args)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    for name, (header, rows) in tables.items():
        if name.endswith(".tsv"):
            with open(args.out / name, "w") as handle:
                handle.write("\t".join(header) + "\n")
                for row in rows:
                    handle.write("\t".join(f"{value:.6g}" if isinstance(value, float) else str(value)
                                           for value in row) + "\n")
        else:
            write_csv(args.out / name, header, rows)
    (args.out / "power_summary.txt").write_text(summary + "\n")
    print(summary)
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


def build(args):
    power = read_instances(args.signoff / "power" / "instances.tsv")
    figures = read_figures(args.signoff / "report.json")
    run, mode, corner = read_run(args.signoff / "report.json")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    macro_figures = read_macro_figures(args.limits)
    cells = read_tsv(args.netlist, NETLIST_HEADER)
    holds = read_tsv(args.hold, HOLD_HEADER)
    failures = []
    notes = []

    # The layout against the per-instance report
    by_name = {}
    for line_number, cell in enumerate(cells, 2):
        where = f"{args.netlist} line {line_number}"
        cell["area"] = number(cell["area_um2"], where)
        for column in ("clock_pin_internal_w", "total_w"):
            cell[column] = number(cell[column], where) if cell[column] else None
        by_name[cell["instance"]] = cell
    if by_name.keys() != power.keys():
        only_layout = sorted(by_name.keys() - power.keys())
        only_report = sorted(power.keys() - by_name.keys())
        raise InputError(f"the layout and instances.tsv name different cells: {len(only_layout)} only in the "
                         f"layout ({', '.join(only_layout[:3])}), {len(only_report)} only in instances.tsv "
                         f"({', '.join(only_report[:3])})")
    mismatched = [name for name, cell in by_name.items() if cell["master"] != power[name]["cell"]]
    if mismatched:
        raise InputError(f"{len(mismatched)} cells differ in master between the layout and instances.tsv "
                         f"({', '.join(mismatched[:3])})")
    for name, cell in by_name.items():
        cell.update(power[name])
        cell["unit"] = unit_of(cell)
        cell["tree"] = cell["role"] in ("delay", "root", "buffer", "leaf", "gate")

    # Fixed figure of each macro, which instances.tsv leaves out
    fixed = {}
    for master, value in macro_figures.items():
        copies = [name for name, cell in by_name.items() if cell["master"] == master and cell["kind"] == "macro"]
        if not copies:
            raise InputError(f"power.macro_mw names {master}, which the layout does not hold")
        for name in copies:
            fixed[name] = value / 1e3
    for name, cell in by_name.items():
        cell["fixed"] = fixed.get(name, 0.0)
        cell["all"] = cell["total"] + cell["fixed"]

    # By class, as the sign-off command groups cells
    def class_of(cell):
        if cell["kind"] == "macro":
            return "macro"
        if cell["tree"]:
            return "clock"
        if cell["kind"] == "register":
            return "sequential"
        return "combinational"

    classes = ["sequential", "combinational", "clock", "macro"]
    sums = {name: collections.Counter() for name in classes}
    for cell in by_name.values():
        group = sums[class_of(cell)]
        group["cells"] += 1
        for part in ("internal", "switching", "leakage", "fixed", "all"):
            group[part] += cell[part]
    total = collections.Counter()
    for name in classes:
        total.update(sums[name])
    class_rows = []
    for name in classes + ["total"]:
        group = total if name == "total" else sums[name]
        report = figures["power_mw" if name == "total" else f"{name}_power_mw"]
        class_rows.append([name, int(group["cells"]), milliwatts(group["internal"]), milliwatts(group["switching"]),
                           milliwatts(group["leakage"]), milliwatts(group["fixed"]), milliwatts(group["all"]),
                           report, milliwatts(group["all"]) - report])
    class_rows.append(["sign-off parts", "", figures["internal_power_mw"], figures["switching_power_mw"],
                       figures["leakage_power_mw"],
                       figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"]
                       - figures["leakage_power_mw"], figures["power_mw"], "", ""])
    for row in class_rows[:-1]:
        if abs(row[-1]) > SIGNOFF_TOLERANCE_MW:
            failures.append(f"class {row[0]}: {row[6]:.4f} mW against the sign-off's {row[7]:.4f} mW")
    for part, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                         ("leakage", "leakage_power_mw")):
        if abs(milliwatts(total[part]) - figures[figure]) > SIGNOFF_TOLERANCE_MW:
            failures.append(f"{part}: {milliwatts(total[part]):.4f} mW against the sign-off's {figures[figure]:.4f} mW")

    # By unit
    unit_rows = []
    unit_sums = collections.defaultdict(collections.Counter)
    glue_sums = collections.defaultdict(collections.Counter)
    repair_sums = collections.defaultdict(collections.Counter)
    for cell in by_name.values():
        group = unit_sums[cell["unit"]]
        group["cells"] += 1
        if cell["kind"] == "register":
            column = "registers"
            group["register_count"] += 1
        elif cell["kind"] == "clock_gate":
            column = "clock_gates"
            group["gate_count"] += 1
        elif cell["kind"] == "logic" and not cell["tree"]:
            column = "combinational"
        else:
            column = "rest"
        group[column] += cell["all"]
        group["all"] += cell["all"]
        if cell["unit"] == "top-level glue":
            glue = glue_sums[glue_of(cell["instance"])]
            glue["cells"] += 1
            glue["all"] += cell["all"]
            if glue_of(cell["instance"]) == "repair buffers":
                repair = repair_sums[cell["source"] or "(no driver)"]
                repair["cells"] += 1
                repair["all"] += cell["all"]
    unknown = sorted(set(unit_sums) - set(UNITS))
    if unknown:
        notes.append(f"units outside the usual list, listed last: {', '.join(unknown)}")
    for unit in [unit for unit in UNITS if unit in unit_sums] + unknown:
        group = unit_sums[unit]
        unit_rows.append([unit, int(group["cells"]), int(group["register_count"]), int(group["gate_count"]),
                          milliwatts(group["registers"]), milliwatts(group["clock_gates"]),
                          milliwatts(group["combinational"]), milliwatts(group["rest"]), milliwatts(group["all"]),
                          100 * group["all"] / total["all"]])
    unit_total = sum(row[8] for row in unit_rows)
    if abs(unit_total - figures["power_mw"]) > SIGNOFF_TOLERANCE_MW:
        failures.append(f"units add up to {unit_total:.4f} mW against the sign-off's {figures['power_mw']:.4f} mW")
    glue_rows = [[label, int(glue_sums[label]["cells"]), milliwatts(glue_sums[label]["all"])]
                 for label in [label for label, _ in GLUE] + ["other top-level cells"] if label in glue_sums]
    repair_rows = [[source, int(repair_sums[source]["cells"]), milliwatts(repair_sums[source]["all"])]
                   for source in sorted(repair_sums, key=lambda source: -repair_sums[source]["all"])]

    # Clock trees by level
    sinks = [cell for cell in by_name.values() if cell["role"] == "sink"]
    missing_pin = [cell["instance"] for cell in by_name.values()
                   if cell["kind"] in ("register", "macro") and cell["clock_pin_internal_w"] is None]
    if missing_pin:
        raise InputError(f"{args.netlist}: no clock pin power for {len(missing_pin)} sinks ({', '.join(missing_pin[:3])})")
    leaf_drivers = {cell["driver"] for cell in sinks}
    tree_rows = []
    tree_sum = 0.0
    for clock in ("clk", "pclk"):
        tree = [cell for cell in by_name.values() if cell["tree"] and cell["clock"] == clock]
        if not tree:
            raise InputError(f"{args.netlist}: no tree of {clock}")

        def add(label, level, members, parts=("internal", "switching", "leakage")):
            values = [milliwatts(sum(cell[part] for cell in members)) if part in parts else 0.0
                      for part in ("internal", "switching", "leakage")]
            tree_rows.append([clock, label, level, len(members), *values, sum(values)])
            return sum(values)

        def levels(members):
            found = sorted({int(cell["level"]) for cell in members})
            return str(found[0]) if len(found) == 1 else f"{found[0]}-{found[-1]}" if found else ""

        leaves = [cell for cell in tree if cell["instance"] in leaf_drivers]
        inner = [cell for cell in tree if cell["instance"] not in leaf_drivers]
        clock_sum = 0.0
        for role, label in (("delay", "delay chain to the root"), ("root", "root buffer")):
            members = [cell for cell in inner if cell["role"] == role]
            if members:
                clock_sum += add(label, levels(members), members)
        for level in sorted({int(cell["level"]) for cell in inner if cell["role"] == "buffer"}):
            members = [cell for cell in inner if cell["role"] == "buffer" and int(cell["level"]) == level]
            clock_sum += add("tree buffers", str(level), members)
        members = [cell for cell in leaves if cell["role"] != "gate"]
        clock_sum += add("leaf buffers", levels(members), members, ("internal", "leakage"))
        gates = [cell for cell in tree if cell["role"] == "gate"]
        gated_leaves = [cell for cell in gates if cell["instance"] in leaf_drivers]
        clock_sum += add("clock gates", levels(gates), [cell for cell in gates if cell not in gated_leaves])
        if gated_leaves:
            clock_sum += add("clock gates driving sinks", levels(gated_leaves), gated_leaves, ("internal", "leakage"))
        clock_sum += add("leaf nets (switching)", "", leaves, ("switching",))
        tree_sum += clock_sum
        tree_rows.append([clock, "tree and leaf nets", "", len(tree), "", "", "", clock_sum])
        registers = [cell for cell in sinks if cell["clock"] == clock and cell["kind"] == "register"]
        macros = [cell for cell in sinks if cell["clock"] == clock and cell["kind"] == "macro"]
        pins = milliwatts(sum(cell["clock_pin_internal_w"] for cell in registers))
        tree_rows.append([clock, "register clock pins (internal)", "", len(registers), pins, 0.0, 0.0, pins])
        macro_pins = milliwatts(sum(cell["clock_pin_internal_w"] for cell in macros))
        if macros:
            tree_rows.append([clock, "macro clock pins (internal)", "", len(macros), macro_pins, 0.0, 0.0, macro_pins])
        tree_rows.append([clock, "clock network with sink pins", "", "", "", "", "", clock_sum + pins + macro_pins])
    if abs(tree_sum - figures["clock_power_mw"]) > SIGNOFF_TOLERANCE_MW:
        failures.append(f"the trees add up to {tree_sum:.4f} mW against the sign-off's clock figure "
                        f"{figures['clock_power_mw']:.4f} mW")

    # The clock pin session against instances.tsv, on the same sinks
    sink_cells = [cell for cell in by_name.values() if cell["kind"] in ("register", "macro")]
    session = sum(cell["total_w"] for cell in sink_cells)
    reported = sum(cell["total"] for cell in sink_cells)
    worst = max(sink_cells, key=lambda cell: abs(cell["total_w"] - cell["total"]))
    session_note = (f"Clock pin session: registers and macros {milliwatts(session):.4f} mW with all pins active, "
                    f"instances.tsv {milliwatts(reported):.4f} mW ({100 * (session - reported) / reported:+.3f}%), "
                    f"largest difference {worst['instance']} {1e6 * (worst['total_w'] - worst['total']):+.4f} uW")
    if abs(session - reported) > CLOCK_PIN_SESSION_TOLERANCE * reported:
        failures.append(f"the clock pin session gives {milliwatts(session):.4f} mW on the sinks against "
                        f"{milliwatts(reported):.4f} mW in instances.tsv")

    # clk registers by clock source
    clk_registers = [cell for cell in sinks if cell["clock"] == "clk" and cell["kind"] == "register"]
    spare_flops = [cell for cell in by_name.values()
                   if cell["kind"] == "register" and cell["unit"] == "spares"]
    unclocked = [cell for cell in by_name.values()
                 if cell["kind"] == "register" and cell["role"] != "sink" and cell["unit"] != "spares"]
    if unclocked:
        failures.append(f"{len(unclocked)} registers outside the spares are on no clock tree "
                        f"({', '.join(cell['instance'] for cell in unclocked[:3])})")
    source_sums = collections.defaultdict(collections.Counter)
    free_rows = []
    for cell in clk_registers:
        source = "gated" if cell["gate"] else "free"
        group = source_sums[cell["unit"]]
        group[f"{source}_count"] += 1
        group[f"{source}_all"] += cell["all"]
        group[f"{source}_pin"] += cell["clock_pin_internal_w"]
        if source == "free":
            free_rows.append([cell["instance"], cell["unit"], cell["master"], cell["driver"], cell["all"],
                              cell["internal"], cell["switching"], cell["leakage"], cell["clock_pin_internal_w"]])
    source_rows = []
    for unit in [unit for unit in UNITS if unit in source_sums] + sorted(set(source_sums) - set(UNITS)):
        group = source_sums[unit]
        source_rows.append([unit, int(group["gated_count"]), milliwatts(group["gated_all"]),
                            milliwatts(group["gated_pin"]), int(group["free_count"]), milliwatts(group["free_all"]),
                            milliwatts(group["free_pin"])])
    totals = collections.Counter()
    for unit in source_sums:
        totals.update(source_sums[unit])
    source_rows.append(["total", int(totals["gated_count"]), milliwatts(totals["gated_all"]),
                        milliwatts(totals["gated_pin"]), int(totals["free_count"]), milliwatts(totals["free_all"]),
                        milliwatts(totals["free_pin"])])
    clk_macros = [cell for cell in sinks if cell["clock"] == "clk" and cell["kind"] == "macro"]
    free_macros = [cell for cell in clk_macros if not cell["gate"]]
    source_rows.append(["SRAM macros (not registers)", len(clk_macros) - len(free_macros),
                        milliwatts(sum(cell["all"] for cell in clk_macros if cell["gate"])),
                        milliwatts(sum(cell["clock_pin_internal_w"] for cell in clk_macros if cell["gate"])),
                        len(free_macros), milliwatts(sum(cell["all"] for cell in free_macros)),
                        milliwatts(sum(cell["clock_pin_internal_w"] for cell in free_macros))])
    spare_clock = [cell for cell in spare_flops
                   if activity.get(cell["instance"] + ".CLK", (None, None))[0] not in (0.0,)]
    source_rows.append(["spare flops (clock tied)", "", "", "", len(spare_flops),
                        milliwatts(sum(cell["all"] for cell in spare_flops)),
                        milliwatts(sum(cell["clock_pin_internal_w"] for cell in spare_flops))])
    if spare_clock:
        failures.append(f"{len(spare_clock)} spare flops have a clock activity other than 0 "
                        f"({', '.join(cell['instance'] for cell in spare_clock[:3])})")

    # Hold buffers by path class
    clock_rate = activity["clk"][0] / 2
    hold_cells = {name for name in by_name if re.fullmatch(r"hold\d+", name)}
    listed = {row["instance"] for row in holds}
    if listed != hold_cells:
        raise InputError(f"{args.hold} lists {len(listed)} hold buffers, the layout holds {len(hold_cells)}")
    hold_sums = collections.defaultdict(collections.Counter)
    for row in holds:
        cell = by_name[row["instance"]]
        start_port = row["start"] if row["start_kind"] == "port" else ""
        end_port = row["end"] if row["end_kind"] == "port" else ""
        if not row["start_kind"]:
            path_class, detail = "no timed path", ""
        elif start_port.startswith("bus_in_"):
            path_class, detail = "bus ranks", "port to rank 1"
        elif end_port.startswith("bus_out_"):
            path_class, detail = "bus ranks", "rank 2 to port"
        elif row["start_unit"] == "u_bus_pipe" or row["end_unit"] == "u_bus_pipe":
            within = row["start_unit"] == row["end_unit"]
            if row["end"].endswith("/SI"):
                detail = "scan links within the ranks" if within else "scan links to other units"
            else:
                detail = "rank 1 to rank 2" if within else "to or from other units"
            path_class = "bus ranks"
        elif start_port.startswith("src_"):
            path_class, detail = "source port src_*", row["end_unit"] or end_port
        elif start_port:
            path_class, detail = "other input ports", re.sub(r"\[\d+\]$", "", start_port)
        elif end_port:
            path_class, detail = "internal, to an output port", re.sub(r"\[\d+\]$", "", end_port)
        else:
            path_class, detail = "internal, by capturing unit", row["end_unit"]
        density, duty = activity.get(row["instance"] + ".Y", (None, None))
        if density is None:
            raise InputError(f"no activity for {row['instance']}.Y")
        group = hold_sums[(path_class, detail)]
        group["count"] += 1
        group["scan"] += row["class"] == "scan"
        group["area"] += cell["area"]
        for part in ("internal", "switching", "leakage", "total"):
            group[part] += cell[part]
        group["toggles"] += density / clock_rate
        group["duty"] += duty
        group["idle"] += density == 0
    order = ["bus ranks", "source port src_*", "other input ports", "internal, by capturing unit",
             "internal, to an output port", "no timed path"]
    hold_rows = []
    for key in sorted(hold_sums, key=lambda key: (order.index(key[0]), -hold_sums[key]["count"])):
        group = hold_sums[key]
        hold_rows.append([key[0], key[1], int(group["count"]), int(group["scan"]), group["area"],
                          milliwatts(group["internal"]), milliwatts(group["switching"]), milliwatts(group["leakage"]),
                          milliwatts(group["total"]), group["toggles"] / group["count"], group["duty"] / group["count"],
                          int(group["idle"])])
    hold_total = collections.Counter()
    for group in hold_sums.values():
        hold_total.update(group)
    hold_rows.append(["total", "", int(hold_total["count"]), int(hold_total["scan"]), hold_total["area"],
                      milliwatts(hold_total["internal"]), milliwatts(hold_total["switching"]),
                      milliwatts(hold_total["leakage"]), milliwatts(hold_total["total"]),
                      hold_total["toggles"] / hold_total["count"], hold_total["duty"] / hold_total["count"],
                      int(hold_total["idle"])])

    # Leakage by threshold voltage
    vt_sums = collections.defaultdict(collections.Counter)
    for cell in by_name.values():
        if cell["kind"] == "physical":
            vt_sums["fill and taps"]["cells"] += 1
            vt_sums["fill and taps"]["leakage"] += cell["leakage"]
            continue
        group = vt_sums[vt_of(cell["master"])]
        group["cells"] += 1
        group["leakage"] += cell["leakage"]
    vt_rows = [[name, int(vt_sums[name]["cells"]), milliwatts(vt_sums[name]["leakage"]),
                100 * vt_sums[name]["leakage"] / total["leakage"]]
               for name in ["SLVT", "LVT", "RVT", "other", "fill and taps"]]
    if abs(sum(row[2] for row in vt_rows) - figures["leakage_power_mw"]) > SIGNOFF_TOLERANCE_MW:
        failures.append("leakage by threshold voltage does not add up to the sign-off's leakage")

    # Tables and summary
    class_header = ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "macro_fixed_mw", "total_mw",
                    "signoff_mw", "difference_mw"]
    unit_header = ["unit", "cells", "registers", "clock_gates", "registers_mw", "clock_gates_mw",
                   "combinational_mw", "rest_mw", "total_mw", "share_pct"]
    tree_header = ["clock", "part", "level", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    source_header = ["unit", "gated", "gated_mw", "gated_clock_pin_mw", "free", "free_mw", "free_clock_pin_mw"]
    hold_header = ["path_class", "detail", "buffers", "scan_ends", "area_um2", "internal_mw", "switching_mw",
                   "leakage_mw", "total_mw", "toggles_per_cycle", "duty", "idle_nets"]
    vt_header = ["threshold", "cells", "leakage_mw", "share_pct"]
    free_header = ["instance", "unit", "master", "leaf", "total_w", "internal_w", "switching_w", "leakage_w",
                   "clock_pin_internal_w"]

    clk_sinks = [cell for cell in sinks if cell["clock"] == "clk"]
    summary = [
        f"Power of {args.signoff}: run {run}, mode {mode}, corner {corner}, "
        f"clk at {clock_rate / 1e9:.4f} GHz in the simulation",
        "",
        "Power by class (mW). The sign-off counts every register (all flops and latches, spare flops",
        "included) as sequential with its clock pin, every cell that drives a clock net (tree buffers",
        "and clock gates) as clock, the SRAMs as macro with the fixed figure of power.macro_mw, and",
        "every other cell as combinational. instances.tsv holds the SRAMs' Liberty power only; the",
        f"fixed {milliwatts(sum(fixed.values())):.3f} mW is added here as the sign-off adds it.",
        text_table(class_header, class_rows),
        "",
        "Power by unit (mW). Rest is tree buffers, SRAM macros (Liberty and fixed figure) and tie cells.",
        text_table(unit_header, unit_rows),
        "",
        "Top-level glue by kind (mW)",
        text_table(["kind", "cells", "total_mw"], glue_rows),
        "",
        "Repair buffers at the top level by the unit or port that drives them (mW)",
        text_table(["source", "cells", "total_mw"], repair_rows),
        "",
        "Clock trees (mW). Leaf buffers and gates that drive sink pins show internal and leakage power;",
        "their switching power, which charges the leaf nets and the sink pins' capacitance, is the leaf",
        "nets' row. Clock pin power is the internal power left when every other pin of the sink stops",
        "toggling at its own duty, in a second timer session on the same inputs.",
        text_table(tree_header, tree_rows),
        f"Trees and leaf nets of both clocks: {tree_sum:.3f} mW, the sign-off's clock figure "
        f"{figures['clock_power_mw']:.3f} mW.",
        session_note,
        "",
        f"clk registers by clock source (mW): {len(clk_registers)} registers and {len(clk_macros)} SRAMs, "
        f"{len(clk_sinks)} sinks of clk",
        text_table(source_header, source_rows),
    ]
    if spare_flops:
        summary.append("Spare flops have their clock tied low with an activity of 0, so no clock toggling is "
                       "counted and they draw leakage only.")
    summary += [
        "",
        "Hold buffers by path class, from the worst hold path through each (toggles per clk cycle and",
        "duty of the net that each buffer drives, mean over the buffers)",
        text_table(hold_header, hold_rows),
        "",
        "Leakage by threshold voltage (mW)",
        text_table(vt_header, vt_rows),
    ]
    summary += [""] + notes
    summary.append(f"Checks: {'; '.join(failures) if failures else 'every table adds up to the sign-off figures'}")

    tables = {
        "power_class.csv": (class_header, class_rows),
        "power_unit.csv": (unit_header, unit_rows),
        "power_glue.csv": (["kind", "cells", "total_mw"], glue_rows),
        "power_repair_buffers.csv": (["source", "cells", "total_mw"], repair_rows),
        "power_clock_tree.csv": (tree_header, tree_rows),
        "power_clock_source.csv": (source_header, source_rows),
        "power_hold.csv": (hold_header, hold_rows),
        "power_vt.csv": (vt_header, vt_rows),
        "free_registers.tsv": (free_header, free_rows),
    }
    return tables, "\n".join(summary), failures


if __name__ == "__main__":
    sys.exit(main())
