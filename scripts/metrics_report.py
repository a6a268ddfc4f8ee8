#!/usr/bin/env python3
# Table of the measured targets

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metric_file import FIELDS, read_metrics  # noqa: E402


def failure_reason(log):
    # Take the first plain failure line of a check's log
    if not os.path.isfile(log):
        return f"no log {log}"
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle]
    for line in lines:
        if re.match(r"(FAIL|ERROR)\b:?", line):
            return re.sub(r"^(FAIL|ERROR):?\s*", "", line)
    tail = [line for line in lines if line][-1:] or ["empty log"]
    return f"failed without a reason line; last line: {tail[0]}"


def row_fault(row):
    # Say what is wrong with a result row, or nothing
    for field in ("metric", "figure", "status"):
        if not row.get(field):
            return f"{row.get('metric') or 'a row'} has no {field}"
    if row["status"] not in ("pass", "fail", "info"):
        return f"{row['metric']}: unknown status {row['status']!r}"
    if row["status"] in ("pass", "fail") and not row.get("target"):
        return f"{row['metric']}: judged without a target"
    return None


def main():
    parser = argparse.ArgumentParser(description="collect the checks' results into one table")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--sources", help="list of the copied inputs (hash, date, path)")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    # Gather each check's rows, or its reason for having none
    rows = []
    for check in arguments.checks:
        result = os.path.join(arguments.folder, f"{check}.csv")
        log = os.path.join(arguments.folder, f"{check}.log")
        reason = None
        if os.path.isfile(result):
            try:
                found = read_metrics(result)
            except ValueError as error:
                found = []
                reason = str(error)
            faults = [fault for fault in map(row_fault, found) if fault]
            if faults:
                reason = f"unreadable rows in {result}: {'; '.join(faults)}"
            elif found:
                for row in found:
                    row["check"] = check
                rows.extend(found)
                continue
        rows.append({"check": check, "metric": check, "status": "not measured",
                     "note": reason or failure_reason(log), "input": ""})

    # Write the table
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["check"] + FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row.get(field, "") for field in ["check"] + FIELDS})

    # Size the columns to their contents, and give each check's input once
    table = []
    previous = None
    for row in rows:
        value = f"{row.get('figure', '')} {row.get('unit', '')}".strip()
        source = row.get("input", "")
        shown = source if (row["check"], source) != previous else ""
        previous = (row["check"], source)
        table.append([row["metric"], value, row.get("target", ""), row["status"], shown])
    headings = ["Figure", "Value", "Target", "Status", "Input"]
    widths = [max(len(line[column]) for line in table + [headings]) for column in range(4)]
    lines = ["Measured targets", "",
             " ".join(f"{heading:{width}}" for heading, width in zip(headings, widths)) + " Input",
             " ".join("-" * width for width in widths) + " " + "-" * 30]
    for line in table:
        lines.append((" ".join(f"{cell:{width}}" for cell, width in zip(line, widths)) + " " + line[4]).rstrip())
    notes = [f"{row['metric']}: {row['note']}" for row in rows if row.get("note")]
    if notes:
        lines += ["", "Notes"] + [f"- {note}" for note in notes]
    if arguments.sources and os.path.isfile(arguments.sources):
        with open(arguments.sources) as handle:
            sources = [line.strip() for line in handle if line.strip()]
        lines += ["", "Copies of these inputs were measured (hash, date, path):"]
        lines += [f"- {source}" for source in sources]
    text = "\n".join(lines) + "\n"
    with open(arguments.text, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"wrote {arguments.csv} and {arguments.text}")

    # Fail on any missed or unmeasured target
    bad = [row["metric"] for row in rows if row["status"] in ("fail", "not measured")]
    if bad:
        print(f"FAIL: {len(bad)} targets missed or not measured: {', '.join(bad)}")
        sys.exit(1)
    print("PASS: every target measured and met")


if __name__ == "__main__":
    main()
