#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : committed against stand-alone SDC slack
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

LIMIT_PS = 1.0


def read_slack(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["check", "scope", "name", "slack_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or row[0] not in ("setup", "hold") or row[1] not in ("group", "clock", "port"):
                raise ValueError(f"{path}:{number}: unparsed line {row}")
            value = None if row[3] == "none" else float(row[3])
            rows[(row[0], row[1], row[2])] = value
    if not any(scope == "group" for _, scope, _ in rows):
        raise ValueError(f"{path}: no path group")
    return rows


def difference(project, alone):
    if project is None and alone is None:
        return 0.0
    if project is None or alone is None:
        return float("inf")
    return abs(project - alone)


def show(value):
    return "none" if value is None else f"{value:.3f}"


def worst(rows, check):
    values = [value for (kind, scope, _), value in rows.items()
              if kind == check and scope == "group" and value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True, type=Path, help="folder of LEVEL.MODE.CORNER.{project,alone}.tsv")
    parser.add_argument("runs", nargs="+", help="LEVEL.MODE.CORNER")
    args = parser.parse_args()

    failures = []
    summary = []
    print(f"{'level':9} {'mode':6} {'corner':6} {'check':6} {'scope':6} {'name':22} "
          f"{'project':>10} {'alone':>10} {'diff':>7}")
    for run in args.runs:
        level, mode, corner = run.split(".")
        try:
            project = read_slack(args.slack / f"{run}.project.tsv")
            alone = read_slack(args.slack / f"{run}.alone.tsv")
        except (OSError, ValueError) as error:
            failures.append(f"{run}: {error}")
            print(f"FAIL  {run}: {error}")
            continue

        for key in sorted(set(project) ^ set(alone)):
            failures.append(f"{run}: {' '.join(key)} is timed with one SDC only")

        ports = 0
        worst_port = 0.0
        worst_port_name = "-"
        largest = 0.0
        for key in sorted(set(project) & set(alone)):
            check, scope, name = key
            gap = difference(project[key], alone[key])
            largest = max(largest, gap)
            if gap > LIMIT_PS:
                failures.append(f"{run}: {check} {scope} {name}: {show(project[key])} against "
                                f"{show(alone[key])} ps")
            if scope == "port":
                ports += 1
                if gap >= worst_port:
                    worst_port, worst_port_name = gap, name
                continue
            print(f"{level:9} {mode:6} {corner:6} {check:6} {scope:6} {name:22} "
                  f"{show(project[key]):>10} {show(alone[key]):>10} {gap:7.3f}")
        print(f"{level:9} {mode:6} {corner:6} {'both':6} {'port':6} {str(ports) + ' x 2 checks':22} "
              f"{'':>10} {'':>10} {worst_port:7.3f}  largest at {worst_port_name}")
        summary.append((level, mode, corner, worst(project, "setup"), worst(alone, "setup"),
                        worst(project, "hold"), worst(alone, "hold"), largest))

    # Worst slack of each SDC over its path groups, and the largest
    # difference over every group, clock and port
    print()
    print(f"{'level':9} {'mode':6} {'corner':6} {'setup project':>13} {'setup alone':>11} "
          f"{'hold project':>12} {'hold alone':>10} {'largest diff':>12}")
    for level, mode, corner, setup_project, setup_alone, hold_project, hold_alone, largest in summary:
        print(f"{level:9} {mode:6} {corner:6} {show(setup_project):>13} {show(setup_alone):>11} "
              f"{show(hold_project):>12} {show(hold_alone):>10} {largest:12.3f}")

    if failures:
        for failure in failures:
            print(f"FAIL  handoff-sdc {failure}")
        print(f"FAIL  handoff-sdc: {len(failures)} differences over {LIMIT_PS} ps or runs that could not be compared")
        return 1
    print(f"PASS  handoff-sdc: {len(args.runs)} runs, every slack within {LIMIT_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
