#!/usr/bin/env python3
"""Layout picture of the ECO'd top with its used spares marked."""
import argparse
import csv
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--spares", required=True, help="the ECO'd top's spare table, with its used column")
parser.add_argument("--png", required=True)
parser.add_argument("--size", nargs=2, type=int, default=[900, 320])
args = parser.parse_args()

# Keep the used spares, each marked on its own
with open(args.spares) as handle:
    rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
if not rows or "used" not in rows[0]:
    sys.exit(f"eco_picture: FAIL {args.spares} has no used column")
used = [dict(row, island=row["name"]) for row in rows if row["used"] == "yes"]
if not used:
    sys.exit(f"eco_picture: FAIL no used spare in {args.spares}")
print(f"eco_picture: {len(used)} used spares of {len(rows)}")

with tempfile.NamedTemporaryFile("w", suffix=".csv", delete=False) as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(used)
    marks = handle.name
try:
    python = os.environ.get("PYTHON_EXE", sys.executable)
    subprocess.run([python, os.path.join(ROOT, "flow", "layout_picture.py"), args.gds, args.png,
                    *map(str, args.size), marks], check=True)
finally:
    os.unlink(marks)
