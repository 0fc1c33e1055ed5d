#!/usr/bin/env python3
"""Sign-off summary with the own checks"""

import argparse
import json
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^(PASS|FAIL) ([a-z_]+)\b")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def signoff_lines(log_path, report_path):
    """The verdict, each check's line and every item that did not pass"""
    lines = []
    log = Path(log_path)
    text = log.read_text(errors="replace") if log.exists() else ""
    verdicts = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
    if not verdicts:
        return [f"SIGNOFF: no verdict in {log_path}"], True
    failed = not re.match(r"SIGNOFF (PASS|OPEN)\b", verdicts[-1])
    lines += [line for line in text.splitlines() if re.match(r"^(PASS|FAIL|OPEN|ERROR|N/A) +\S", line)]

    # Take every missed item from the report, since the console shows only the first few
    report = Path(report_path)
    if not report.exists():
        lines.append(f"no report {report_path}")
        failed = True
    else:
        checks = json.loads(report.read_text())["checks"]
        for name, check in checks.items():
            for item in check.get("items", []):
                if item["status"] != "pass":
                    note = f" [open: {item['pending']}]" if "pending" in item else ""
                    lines.append(f"  {item['status']} {name}/{item['name']}: {item['text']}{note}")
    lines.append(verdicts[-1])
    return lines, failed


def own_lines(logs, pending):
    lines = []
    failed = False
    for log_path in logs:
        log = Path(log_path)
        text = log.read_text(errors="replace") if log.exists() else ""
        found = [match for match in map(VERDICT.match, text.splitlines()) if match]
        if not found:
            lines.append(f"FAIL {log.stem}: no verdict in {log_path}")
            failed = True
            continue
        figures = [figure for figure in text.splitlines() if figure.startswith("FIGURE ")]
        lines += figures

        # Judge each verdict on its own key
        for verdict in found:
            line = verdict.string
            if verdict.group(1) == "FAIL" and verdict.group(2) in pending:
                line = "OPEN" + line[4:] + " (listed in signoff/pending)"
            elif verdict.group(1) == "FAIL":
                failed = True
            lines.append(line)
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("own_logs", nargs="+")
    args = parser.parse_args()

    # Gather both parts
    signoff, signoff_failed = signoff_lines(args.signoff_log, args.report)
    own, own_failed = own_lines(args.own_logs, pending_keys(args.pending))

    # Print them with the overall result
    print("Sign-off command")
    print("\n".join(signoff))
    print()
    print("Own checks")
    print("\n".join(own))
    print()
    result = "FAIL" if signoff_failed or own_failed else "PASS"
    print(f"{result}: sign-off {'failed' if signoff_failed else 'passed or open'}, "
          f"own checks {'failed' if own_failed else 'passed or open'}")
    return 1 if result == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
