#!/usr/bin/env python3
"""The compared figures of runs perturbed at placement, with their standard
deviation and the 2.33-sigma allowance of the specification's Margins section
(Noise allowance), as a Markdown table.

noise.py [--stage route|grt] RUN...
    from the flow's metrics of each run folder; --stage grt reads the figures
    after global routing, where there is no detailed route and so no count
    of routing violations.
noise.py --row NAME REPORT
    one tab-separated row of signoff's figures from a signoff report.json:
    functional setup WNS and TNS, functional hold WNS, TNS and failing
    endpoints, routing violations and standard-cell area.
noise.py --table FILE
    the table over the rows of FILE (a header line, then rows as --row
    writes them; lines starting with # are comments).
"""
import json
import math
import re
import statistics
import sys
from pathlib import Path

# the flow's metrics are in the platform's units, ps and um2
FIGURES = {
    "route": [
        ("setup WNS, ps", "finish__timing__setup__ws"),
        ("setup TNS, ps", "finish__timing__setup__tns"),
        ("hold WNS, ps", "finish__timing__hold__ws"),
        ("routing violations", "detailedroute__route__drc_errors"),
        ("standard-cell area, um2", "finish__design__instance__area__stdcell"),
    ],
    "grt": [
        ("setup WNS, ps", "globalroute__timing__setup__ws"),
        ("setup TNS, ps", "globalroute__timing__setup__tns"),
        ("hold WNS, ps", "globalroute__timing__hold__ws"),
        ("standard-cell area, um2", "globalroute__design__instance__area__stdcell"),
    ],
}
LOGS = {"route": ("5_2_route.json", "6_report.json"), "grt": ("5_1_grt.json",)}


def metrics(run, stage):
    logs = next(Path(run).glob("logs/asap7/*/base"), None)
    if logs is None:
        sys.exit(f"noise.py: {run} has no flow logs")
    values = {}
    for name in LOGS[stage]:
        path = logs / name
        if not path.is_file():
            sys.exit(f"noise.py: {path} is missing")
        values.update(json.loads(path.read_text()))
    return values


# the signoff table's columns after the run's name: the six compared figures,
# then the area, whose own bar is a share of the baseline's
COLUMNS = [
    ("setup WNS, ps", "setup_wns_ps"),
    ("setup TNS, ps", "setup_tns_ps"),
    ("hold WNS, ps", "hold_wns_ps"),
    ("hold TNS, ps", "hold_tns_ps"),
    ("hold failing endpoints", "hold_endpoints"),
    ("routing violations", "routing_violations"),
    ("standard-cell area, um2", "cell_area_um2"),
]
# the first freeze compared hold by its WNS alone
FIRST_FREEZE = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "routing_violations", "cell_area_um2"]
TOTAL = re.compile(r"(\d+) of \d+ endpoints miss, by ([-+0-9.eE]+) ns in all")


def signoff_row(name, report_path):
    """The signoff figures of one run: worst functional setup and hold over
    the corners, the TNS of the corner with the worst of each and the hold
    endpoints failing there, signoff's routing violations and cell area."""
    try:
        report = json.loads(Path(report_path).read_text())
        figures = report["figures"]
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"noise.py: {report_path} is not a signoff report with slack: {error}")
    row = {}
    for side in ("setup", "hold"):
        corners = {key.split("_")[3]: value for key, value in figures.items()
                   if re.fullmatch(side + r"_slack_func_[^_]+_ns", key)}
        if not corners:
            sys.exit(f"noise.py: {report_path} has no functional {side} slack")
        corner = min(corners, key=corners.get)
        row[f"{side}_wns_ps"] = 1000 * corners[corner]
        item = items.get(f"{side}/func/{corner}")
        if item is None:
            sys.exit(f"noise.py: {report_path} has no item {side}/func/{corner}")
        found = TOTAL.search(item["text"])
        if found is None and item["status"] != "pass":
            sys.exit(f"noise.py: {report_path}: {side}/func/{corner} fails with no total: {item['text']}")
        row[f"{side}_tns_ps"] = -1000 * float(found.group(2)) if found else 0.0
        if side == "hold":
            row["hold_endpoints"] = float(found.group(1)) if found else 0.0
    for column, figure in (("routing_violations", "router_violations"), ("cell_area_um2", "cell_area_um2")):
        if figure not in figures:
            sys.exit(f"noise.py: {report_path} has no figure {figure}")
        row[column] = float(figures[figure])
    return "\t".join([name] + [f"{row[key]:.1f}" for _, key in COLUMNS])


def table_rows(path):
    """The rows of a figures file, each checked against the header."""
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"noise.py: {error}")
    header = ["run"] + [key for _, key in COLUMNS]
    first = ["run"] + FIRST_FREEZE
    if not lines or lines[0].split("\t") not in (header, first):
        sys.exit(f"noise.py: {path} does not start with the header {' '.join(header)}")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        cells = line.split("\t")
        try:
            values = [float(cell) for cell in cells[1:]]
        except ValueError:
            values = []
        if len(cells) != len(header) or len(values) != len(header) - 1 or not all(map(math.isfinite, values)):
            sys.exit(f"noise.py: {path}: row {number} is not a name and {len(header) - 1} numbers: {line}")
        rows.append((cells[0], values))
    return header[1:], rows


def print_table(names, columns):
    """columns: (label, values in the order of names)"""
    if len(names) < 3:
        sys.exit("noise.py: give at least three runs")
    print("| figure | " + " | ".join(names) + " | sigma | 2.33 sigma |")
    print("|---|" + "---|" * (len(names) + 2))
    for label, values in columns:
        sigma = statistics.stdev(values)
        cells = " | ".join(f"{value:.1f}" for value in values)
        print(f"| {label} | {cells} | {sigma:.2f} | {2.33 * sigma:.2f} |")


def main():
    args = sys.argv[1:]
    if args[:1] == ["--row"]:
        if len(args) != 3:
            sys.exit("noise.py: --row takes a name and a signoff report.json")
        print(signoff_row(args[1], args[2]))
        return
    if args[:1] == ["--table"]:
        if len(args) != 2:
            sys.exit("noise.py: --table takes one file")
        keys, rows = table_rows(args[1])
        labels = {key: label for label, key in COLUMNS}
        print_table([name for name, _ in rows],
                    [(labels[key], [values[i] for _, values in rows]) for i, key in enumerate(keys)])
        return
    stage = "route"
    if args[:1] == ["--stage"]:
        stage = args[1] if len(args) > 1 else ""
        args = args[2:]
    if stage not in FIGURES:
        sys.exit(f"noise.py: --stage takes route or grt, got '{stage}'")
    runs = args
    if len(runs) < 3:
        sys.exit("noise.py: give at least three runs")
    table = {run: metrics(run, stage) for run in runs}
    columns = []
    for label, key in FIGURES[stage]:
        values = []
        for run in runs:
            if key not in table[run]:
                sys.exit(f"noise.py: {run} has no {key}")
            values.append(float(table[run][key]))
        columns.append((label, values))
    print_table([Path(run).name for run in runs], columns)


main()
