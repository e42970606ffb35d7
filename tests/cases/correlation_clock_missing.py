#!/usr/bin/env python3
"""Sign-off timing reports with one clock taken out"""

import re
import shutil
import sys
from pathlib import Path

CLOCK = "vo_hd_clk"

source, target = map(Path, sys.argv[1:3])
if not (source / "report.json").is_file():
    sys.exit(f"correlation_clock_missing: {source} holds no report.json")

# Copy the report and the path reports of every mode and corner
target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "report.json", target / "report.json")
for report in sorted(source.glob("timing/*/*/*.rpt")):
    if report.name in ("setup.rpt", "hold.rpt"):
        copy = target / report.relative_to(source)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(report, copy)

# Drop the clock's paths from the hold report of hd at the slow corner
reports = sorted(target.glob("timing/hd/slow_*/hold.rpt"))
if len(reports) != 1:
    sys.exit(f"correlation_clock_missing: expected one hd slow hold report in {target}, found {len(reports)}")
text = reports[0].read_text()
paths = re.split(r"(?m)^(?=Startpoint: )", text)
kept = [path for path in paths if f"\nPath Group: {CLOCK}\n" not in path]
if len(kept) == len(paths):
    sys.exit(f"correlation_clock_missing: {reports[0]} has no path of {CLOCK}")
reports[0].write_text("".join(kept))
print(f"correlation_clock_missing: {len(paths) - len(kept)} paths of {CLOCK} dropped from {reports[0]}")
