# Metric result files

import csv
import os

FIELDS = ["metric", "figure", "unit", "target", "status", "input", "note"]


def write_metrics(path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row.get(field, "") for field in FIELDS})
    print(f"wrote {path}", flush=True)


def read_metrics(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: header {reader.fieldnames} is not {FIELDS}")
        return list(reader)
