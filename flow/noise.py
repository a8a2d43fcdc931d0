#!/usr/bin/env python3
"""noise.py RUN... : the compared figures of each routed run, from the flow's
final metrics, with their standard deviation and the 2.33-sigma allowance of
the specification's Margins section, as a Markdown table."""
import json
import statistics
import sys
from pathlib import Path

# the flow's metrics are in the platform's units, ps and um2
FIGURES = [
    ("setup WNS, ps", "finish__timing__setup__ws"),
    ("setup TNS, ps", "finish__timing__setup__tns"),
    ("hold WNS, ps", "finish__timing__hold__ws"),
    ("routing violations", "detailedroute__route__drc_errors"),
    ("standard-cell area, um2", "finish__design__instance__area__stdcell"),
]


def metrics(run):
    logs = next(Path(run).glob("logs/asap7/*/base"))
    values = {}
    for name in ("5_2_route.json", "6_report.json"):
        path = logs / name
        if not path.is_file():
            sys.exit(f"noise.py: {path} is missing")
        values.update(json.loads(path.read_text()))
    return values


def main():
    runs = sys.argv[1:]
    if len(runs) < 3:
        sys.exit("noise.py: give at least three routed runs")
    table = {run: metrics(run) for run in runs}
    print("| figure | " + " | ".join(Path(run).name for run in runs) + " | sigma | 2.33 sigma |")
    print("|---|" + "---|" * (len(runs) + 2))
    for label, key in FIGURES:
        values = []
        for run in runs:
            if key not in table[run]:
                sys.exit(f"noise.py: {run} has no {key}")
            values.append(float(table[run][key]))
        sigma = statistics.stdev(values)
        cells = " | ".join(f"{value:.1f}" for value in values)
        print(f"| {label} | {cells} | {sigma:.2f} | {2.33 * sigma:.2f} |")


main()
