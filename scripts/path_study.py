#!/usr/bin/env python3
"""Group the path study's tables (scripts/path_table.tcl) by unit and kind.

    path_study.py [--near N] LABEL:FLOOR:TABLE [LABEL:FLOOR:TABLE ...]

Reads each table's setup ends, keeps those with slack under its floor + near
(ns), and prints one row for each group of (label, levels, unit, kind): the
count, the failing count (under the floor), the worst slack, the median
logic depth and the mean cell, wire and skew shares of the group's paths, as
a CSV on standard output. A table that is
missing, has no header or holds a line that does not parse stops the script
with an error; an empty table (no path near the floor) gives no rows.
"""
import argparse
import csv
import statistics
import sys

COLUMNS = ["slack", "kind", "from_level", "from_unit", "to_level", "to_unit", "depth", "bufs",
           "cell_ns", "wire_ns", "launch_ns", "capture_ns", "skew_ns", "group", "start", "end"]


def level_name(level):
    return "top" if level == "top" else "partition"


def read_table(path):
    rows = []
    with open(path) as fh:
        header = fh.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"path_study: {path}: header {header[:3]}... is not the path table's")
        for number, line in enumerate(fh, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"path_study: {path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "cell_ns", "wire_ns"):
                    row[key] = float(row[key])
                for key in ("depth", "bufs"):
                    row[key] = int(row[key])
                row["skew"] = None if row["skew_ns"] == "-" else float(row["skew_ns"])
            except ValueError as error:
                sys.exit(f"path_study: {path}:{number}: {error}")
            rows.append(row)
    return rows


def unit_of(row):
    # the capturing unit names a path, the launching one where the end is a
    # port or a cell outside any unit
    unit = row["to_unit"] if row["to_unit"] != "-" else row["from_unit"]
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--near", type=float, default=0.3, help="ns above the floor that count as near")
    parser.add_argument("tables", nargs="+", help="LABEL:FLOOR:TABLE")
    args = parser.parse_args()
    out = csv.writer(sys.stdout, lineterminator="\n")
    out.writerow(["label", "levels", "unit", "kind", "paths", "failing", "worst_ns", "depth_median", "bufs_median",
                  "cell_ns_mean", "wire_ns_mean", "skew_ns_mean", "worst_start", "worst_end"])
    for spec in args.tables:
        try:
            label, floor, path = spec.split(":", 2)
            floor = float(floor)
        except ValueError:
            sys.exit(f"path_study: {spec} is not LABEL:FLOOR:TABLE")
        limit = floor + args.near
        groups = {}
        for row in read_table(path):
            if row["slack"] >= limit:
                continue
            # a level's own table names no partition: its paths are its own
            levels = (f"{level_name(row['from_level'])}>{level_name(row['to_level'])}" if label == "flat"
                      else "own")
            key = (levels, unit_of(row), row["kind"])
            groups.setdefault(key, []).append(row)
        for key in sorted(groups, key=lambda k: min(r["slack"] for r in groups[k])):
            rows = groups[key]
            worst = min(rows, key=lambda r: r["slack"])
            skews = [r["skew"] for r in rows if r["skew"] is not None]
            out.writerow([label, *key, len(rows), sum(1 for r in rows if r["slack"] < floor),
                          f"{worst['slack']:.3f}", statistics.median(r["depth"] for r in rows),
                          statistics.median(r["bufs"] for r in rows),
                          f"{statistics.mean(r['cell_ns'] for r in rows):.3f}",
                          f"{statistics.mean(r['wire_ns'] for r in rows):.3f}",
                          f"{statistics.mean(skews):.3f}" if skews else "-", worst["start"], worst["end"]])


if __name__ == "__main__":
    main()
