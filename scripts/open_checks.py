#!/usr/bin/env python3
"""Checks that a sign-off run left open, read from the run's report.json.

    open_checks.py REPORT           prints each check that is open only through pending rows whose
                                    reason begins with 'tool:', one a line
    open_checks.py REPORT CHECK...  fails unless each named check has the status pass

The test command starts such a check once more, and the second run must pass (see the README, section
Status). A check left open by any other row stays open, as the sign-off command prints it. A report
that is missing or can't be read, a check that is not in it and a status that is not known fail; none
counts as a pass.
"""

import json
import sys

KNOWN = {"pass", "fail", "error", "open", "n/a"}


def read(path):
    """{check: (status, whether a tool: row covers every item that did not pass)}, or SystemExit."""
    try:
        with open(path) as stream:
            checks = json.load(stream)["checks"]
        found = {name: (result["status"], all(item.get("pending", "").startswith("tool:")
                                              for item in result["items"] if item["status"] != "pass"))
                 for name, result in checks.items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"FAIL: {path} can't be read as a sign-off report: {error!r}")
    unknown = {name: status for name, (status, _) in found.items() if status not in KNOWN}
    if unknown:
        sys.exit(f"FAIL: {path}: unknown status {unknown}")
    return found


def main(argv):
    if not argv:
        sys.exit(__doc__)
    checks = read(argv[0])
    if len(argv) == 1:
        print("\n".join(name for name, (status, by_tool) in checks.items() if status == "open" and by_tool))
        return 0
    found = {name: status for name, (status, _) in checks.items()}
    missed = [f"{name} is {found.get(name, 'not in the report')}" for name in argv[1:] if found.get(name) != "pass"]
    if missed:
        sys.exit(f"FAIL: {argv[0]}: " + "; ".join(missed))
    print(f"{', '.join(argv[1:])}: pass in {argv[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
