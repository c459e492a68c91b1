#!/usr/bin/env python3
"""Copy of a sign-off report.json in which one check could not start and a pending row with a 'tool:'
reason left it open, as the sign-off command writes it: the failing case of scripts/open_checks.py."""
import json
import sys

source, check, target = sys.argv[1:4]
with open(source) as file:
    report = json.load(file)
if report["checks"].get(check, {}).get("status") != "pass":
    sys.exit(f"{source}: check {check} has not passed, so it is no good start for the bad case")
report["checks"][check]["status"] = "open"
report["checks"][check]["items"] = [{"name": "run", "status": "error", "text": "the bench did not start: Text file busy",
                                     "pending": "tool: the start fault of the bad case"}]
with open(target, "w") as file:
    json.dump(report, file, indent=1)
