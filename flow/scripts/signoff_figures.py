#!/usr/bin/env python3
# ============================================================================
# signoff_figures.py : table of sign-off figures from run reports
# ============================================================================
"""Writes name,figure,value rows from each level's sign-off report.json.

Usage: signoff_figures.py OUT.csv LEVEL=REPORT.json [LEVEL=REPORT.json ...]
A report that is missing or has no figures stops the script.
"""

import csv
import json
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    rows = []
    for item in argv[2:]:
        level, path = item.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        figures = report.get("figures")
        if not figures:
            sys.exit(f"{path}: no figures")
        rows.append((level, "verdict", report.get("verdict", "")))
        for name in sorted(figures):
            value = figures[name]
            if isinstance(value, float):
                value = f"{value:.6g}"
            rows.append((level, name, value))
    with open(argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)


if __name__ == "__main__":
    main(sys.argv)
