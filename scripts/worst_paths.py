#!/usr/bin/env python3
"""Worst path of each mode from a signoff run's timing reports."""
import re
import sys

timing, output, run = sys.argv[1], sys.argv[2], sys.argv[3]
reports = [("func/SS/setup.rpt", "func, SS, setup"), ("func/FF/hold.rpt", "func, FF, hold"),
           ("shift/SS/setup.rpt", "shift, SS, setup"), ("shift/FF/hold.rpt", "shift, FF, hold")]


def worst(path):
    best = None
    with open(path) as stream:
        text = stream.read()
    for block in re.split(r"\n(?=Startpoint:)", text):
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \(", block, re.M)
        if "Startpoint" not in block or not match:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block[block.index("Startpoint"):].strip())
    if best is None:
        sys.exit(f"worst_paths: no path in {path}")
    return best


sections = []
for report, title in reports:
    slack, block = worst(f"{timing}/{report}")
    print(f"worst_paths: {title}: {slack:.4f} ns")
    sections.append(f"{'=' * 78}\n{title} ({report})\n{'=' * 78}\n{block}\n")
with open(output, "w") as stream:
    stream.write(f"Worst path of each mode in the sign-off timing reports of {run},\n"
                 f"written by scripts/worst_paths.py\n\n" + "\n".join(sections))
