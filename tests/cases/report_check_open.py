#!/usr/bin/env python3
"""Copy of a sign-off report.json with one check's status set to open, as a pending row with a
'tool:' reason leaves a check that could not start: the failing case of scripts/open_checks.py."""
import json
import sys

source, check, target = sys.argv[1:4]
with open(source) as file:
    report = json.load(file)
if report["checks"].get(check, {}).get("status") != "pass":
    sys.exit(f"{source}: check {check} has not passed, so it is no good start for the bad case")
report["checks"][check]["status"] = "open"
with open(target, "w") as file:
    json.dump(report, file, indent=1)
