#!/usr/bin/env python3
"""noise.py [--stage route|grt] RUN... : the compared figures of each run,
from the flow's metrics, with their standard deviation and the 2.33-sigma
allowance of the specification's Margins section, as a Markdown table.
--stage grt reads the figures after global routing and its repair, where
there is no detailed route and so no count of routing violations."""
import json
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


def main():
    args = sys.argv[1:]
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
    print("| figure | " + " | ".join(Path(run).name for run in runs) + " | sigma | 2.33 sigma |")
    print("|---|" + "---|" * (len(runs) + 2))
    for label, key in FIGURES[stage]:
        values = []
        for run in runs:
            if key not in table[run]:
                sys.exit(f"noise.py: {run} has no {key}")
            values.append(float(table[run][key]))
        sigma = statistics.stdev(values)
        cells = " | ".join(f"{value:.1f}" for value in values)
        print(f"| {label} | {cells} | {sigma:.2f} | {2.33 * sigma:.2f} |")


main()
