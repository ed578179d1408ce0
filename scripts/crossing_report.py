#!/usr/bin/env python3
# ============================================================================
# crossing_report.py
# Crossing report of the three synchronous clocks
# ============================================================================

import argparse
import csv
import datetime
import os
import re
import subprocess
import sys

CLOCKS = ["clk_smp", "clk_half", "clk_qtr"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
LEVELS = {"mtr_quad": "partition", "mtr_top": "top"}
EXTRACTIONS = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}


def read_table(path):
    """Worst slack rows, inputs, netlists and SPEF of each level of one flat timing table."""
    inputs = []
    netlists = {}
    spefs = {}
    rows = {}
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("# input "):
                day, time, name = line[len("# input "):].split(" ", 2)
                inputs.append((f"{day} {time}", name))
                continue
            if line.startswith("# netlist "):
                level, name = line[len("# netlist "):].split(" ", 1)
                netlists[name] = level
                continue
            if line.startswith("# spef "):
                level, scale, unit, name = line[len("# spef "):].split(" ", 3)
                spefs[level] = (name, f"{scale} {unit}")
                continue
            if line.startswith("#") or line.startswith("check\t"):
                continue
            check, launch, capture, slack, start, end = line.split("\t")
            rows[(check, launch, capture)] = (float(slack), start, end)
    return inputs, netlists, spefs, rows


def wrong_extraction(corner, spefs):
    """Levels whose SPEF is not sign-off's extraction of the corner."""
    found = []
    for level in LEVELS:
        name, unit = spefs.get(level, ("", ""))
        scale = float(unit.split()[0]) if unit.endswith(" PF") else 1
        if not name:
            found.append(f"the table names no SPEF of {level}, run make flat-timing again")
        elif os.path.basename(name) != EXTRACTIONS[corner]:
            found.append(f"{level} was timed on {name}, not on {EXTRACTIONS[corner]}")
        elif (scale > 1) != (corner == "slow") or scale == 1:
            found.append(f"{level} was timed on {name} with *C_UNIT {unit}, which is not the {corner} scale")
    return found


def stale_inputs(inputs):
    """Inputs that changed or vanished after the table was written."""
    found = []
    for stamp, name in inputs:
        if not os.path.exists(name):
            found.append(f"{name} is gone")
            continue
        now = datetime.datetime.fromtimestamp(os.path.getmtime(name), datetime.timezone.utc)
        if now.strftime("%Y-%m-%d %H:%M:%S") != stamp:
            found.append(f"{name} changed after the flat timing run")
    return found


def multicycle_exceptions(root):
    """Every set_multicycle_path of the constraints, with the comment above it."""
    found = []
    folder = os.path.join(root, "constraints")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join(folder, name)) as sdc:
            lines = sdc.read().splitlines()
        for number, line in enumerate(lines):
            if not re.match(r"\s*set_multicycle_path\b", line):
                continue
            comment = []
            above = number - 1
            while above >= 0 and lines[above].lstrip().startswith("#"):
                comment.insert(0, lines[above].lstrip("# ").strip())
                above -= 1
            text = " ".join(comment)
            phase = re.search(r"[^.]*\bphase\b[^.]*\.?", text, re.IGNORECASE)
            found.append((f"constraints/{name}:{number + 1}", line.strip(), phase.group(0).strip() if phase else ""))
    return found


def last_runs(root):
    """Last run of each level in the run list."""
    runs = {}
    path = os.path.join(root, "runs", "runs.csv")
    if os.path.exists(path):
        with open(path) as table:
            for row in csv.DictReader(table):
                runs[row["level"]] = row["run"]
    return runs


def source_of(name, root, kit, runs):
    """Input named from the kit variables or the repository, and what made it."""
    for variable, folder, source in kit:
        if folder and name.startswith(folder.rstrip("/") + "/"):
            return variable + name[len(folder.rstrip("/")):], source
    for base in (root, os.path.realpath(root)):
        if name.startswith(base + "/"):
            relative = name[len(base) + 1:]
            break
    else:
        return name, "outside the repository"
    level = re.match(r"build/flow/([^/]+)/", relative)
    if level:
        return relative, f"run {runs[level.group(1)]}" if runs.get(level.group(1)) else "unnamed run"
    if relative.startswith("build/"):
        return relative, "build folder"
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--", relative],
                             capture_output=True, text=True).stdout.strip()
    commit = subprocess.run(["git", "-C", root, "log", "-1", "--format=%h", "--", relative],
                            capture_output=True, text=True).stdout.strip()
    return relative, "working tree" if changed or not commit else f"commit {commit}"


def rule(widths):
    return " ".join("=" * width for width in widths)


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [rule(widths)]
    lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule(widths))
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule(widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the crossing report from the flat timing tables.")
    parser.add_argument("--tables", default="build/flat", help="folder of timing_func_CORNER.tsv")
    parser.add_argument("--quad-run", default="", help="run that built the partition, else the last in runs/runs.csv")
    parser.add_argument("--top-run", default="", help="run that built the top, else the last in runs/runs.csv")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--output", default="doc/crossing_report.rst")
    parser.add_argument("--command", default="python3 scripts/crossing_report.py", help="command named in the first line")
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    arguments = parser.parse_args()

    failures = []
    tables = {}
    for corner in CORNERS:
        path = os.path.join(arguments.tables, f"timing_func_{corner}.tsv")
        if not os.path.exists(path):
            failures.append(f"{path} is missing, run make flat-timing first")
            continue
        inputs, netlists, spefs, rows = read_table(path)
        failures += [f"{corner}: {text}" for text in stale_inputs(inputs)]
        failures += [f"{corner}: {text}" for text in wrong_extraction(corner, spefs)]
        failures += [f"{corner}: the table names no netlist of {level}, run make flat-timing again"
                     for level in LEVELS if level not in netlists.values()]
        tables[corner] = (inputs, rows, spefs, netlists)
    if failures:
        for failure in failures:
            print(f"CROSSING REPORT FAIL: {failure}")
        return 1

    # Slack of each directed crossing
    slack_rows = []
    path_rows = []
    for launch in CLOCKS:
        for capture in CLOCKS:
            if launch == capture:
                continue
            row = [f"{launch} to {capture}"]
            for check in CHECKS:
                for corner in CORNERS:
                    found = tables[corner][1].get((check, launch, capture))
                    if found is None:
                        row.append("no path")
                        continue
                    row.append(f"{found[0]:+.3f}")
                    if found[0] < 0:
                        failures.append(f"{launch} to {capture} {check} at {corner}: {found[0]:+.3f} ns")
            slack_rows.append(row)
            for check, corner in (("setup", "slow"), ("hold", "fast")):
                found = tables[corner][1].get((check, launch, capture))
                if found is not None:
                    path_rows.append([f"{launch} to {capture}", f"{check}, {corner}",
                                      f"``{found[1]}``", f"``{found[2]}``"])

    exceptions = multicycle_exceptions(arguments.root)
    for place, command, phase in exceptions:
        if not phase:
            failures.append(f"{place} names no divider phase in its comment")

    root = os.path.abspath(arguments.root)
    runs = last_runs(root)
    runs["mtr_quad"] = arguments.quad_run or runs.get("mtr_quad", "")
    runs["mtr_top"] = arguments.top_run or runs.get("mtr_top", "")
    kit = [("$PDK_ROOT", arguments.pdk_root, "PDK"), ("$FLOW_HOME", arguments.flow_home, "ORFS platform")]
    extracted = {name: (corner, level) for corner in CORNERS for level, (name, _) in tables[corner][2].items()}
    netlists = {name: level for corner in CORNERS for name, level in tables[corner][3].items()}
    names = sorted(set(name for _, name in tables["slow"][0] + tables["fast"][0]))
    shown = []
    for name in names:
        if name in extracted:
            corner, level = extracted[name]
            run = f"run {runs[level]}" if runs.get(level) else "an unnamed run"
            shown.append((name, f"sign-off's {corner} extraction of {run}"))
        elif name in netlists:
            level = netlists[name]
            run = f"run {runs[level]}" if runs.get(level) else "an unnamed run"
            shown.append((name, f"netlist with antenna diodes from the final database of {run}"))
        else:
            shown.append(source_of(name, root, kit, runs))
    shown.sort()
    spef_rows = [[corner, LEVELS[level], runs.get(level) or "unnamed", tables[corner][2][level][1],
                  f"``{tables[corner][2][level][0]}``"] for corner in CORNERS for level in LEVELS]
    made = f"partition run {runs['mtr_quad'] or 'unnamed'} and top run {runs['mtr_top'] or 'unnamed'}"
    lines = [
        f".. Written by '{arguments.command}' from the flat timing of {made}.",
        ".. ===========================================================================",
        ".. crossing_report.rst",
        ".. Worst slack of the six clock crossings",
        ".. ===========================================================================",
        "",
        "=============================",
        "Samburu-MTR Crossing Report",
        "=============================",
        "",
        "1. Crossings",
        "============",
        "",
        "The six directed crossings among ``clk_smp``, ``clk_half`` and ``clk_qtr``",
        "are timed flat in ``func`` as single-cycle paths at the faster clock, with",
        "the top and all four partitions in one netlist. Each corner is timed in a",
        "session of its own. The slow figures come from sign-off's slow extraction",
        "of both levels (maximum RC) and the fast figures from its fast extraction",
        "(minimum RC). The SPEF read for each level at each corner is listed below",
        "with the capacitance unit of its header.",
        "",
    ]
    lines += table_lines(["Corner", "Level", "Run", "C_UNIT", "SPEF"], spef_rows)
    lines += [
        "",
        "The worst slack of each crossing is given below in ns.",
        "",
    ]
    lines += table_lines(["Crossing", "Setup, slow", "Setup, fast", "Hold, slow", "Hold, fast"], slack_rows)
    lines += [
        "",
        "The worst path of each crossing at the slow corner for setup and at the",
        "fast corner for hold is listed below.",
        "",
    ]
    lines += table_lines(["Crossing", "Check", "Startpoint", "Endpoint"], path_rows)
    lines += [
        "",
        "2. Multicycle exceptions",
        "========================",
        "",
    ]
    if exceptions:
        lines += [
            "The multicycle exceptions of the constraints and the divider phase that",
            "each relies on are listed below.",
            "",
        ]
        lines += table_lines(["Constraint", "Exception", "Divider phase"],
                             [[place, f"``{command}``", phase or "none named"] for place, command, phase in exceptions])
    else:
        lines += [
            "No constraint file of either level holds a multicycle exception, so no",
            "crossing relies on a divider phase.",
        ]
    lines += [
        "",
        "3. Inputs",
        "=========",
        "",
        "The flat timing read the files below. Kit files are named from",
        "``$PDK_ROOT`` and ``$FLOW_HOME``, netlists by the run whose final",
        "database they were written from, parasitics by the extraction and run",
        "they come from, and constraints by the commit that last changed them.",
        "",
    ]
    lines += table_lines(["File", "Source"], [[f"``{name}``", source] for name, source in shown])

    with open(arguments.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"CROSSING REPORT: {arguments.output} written")
    for failure in failures:
        print(f"CROSSING REPORT FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
