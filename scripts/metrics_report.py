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
            if found:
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
    widths = [26, 20, 22, 12]
    lines = ["Measured targets", "",
             f"{'Figure':{widths[0]}} {'Value':{widths[1]}} {'Target':{widths[2]}} {'Status':{widths[3]}} Input",
             " ".join("-" * width for width in widths) + " " + "-" * 30]
    for row in rows:
        value = f"{row.get('figure', '')} {row.get('unit', '')}".strip()
        lines.append(f"{row['metric']:{widths[0]}} {value:{widths[1]}} {row.get('target', ''):{widths[2]}} "
                     f"{row['status']:{widths[3]}} {row.get('input', '')}")
    notes = [f"{row['metric']}: {row['note']}" for row in rows if row.get("note")]
    if notes:
        lines += ["", "Notes"] + [f"- {note}" for note in notes]
    if arguments.sources and os.path.isfile(arguments.sources):
        with open(arguments.sources) as handle:
            sources = [line.strip() for line in handle if line.strip()]
        lines += ["", "Copies of these inputs were measured (hash, date, path):"]
        lines += [f"- {source}" for source in sources]
    lines += ["", "Skew and insertion delay at the port registers are judged by the sign-off "
                  "command's clocks check, so they are not measured here."]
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
