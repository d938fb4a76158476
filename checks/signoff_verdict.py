#!/usr/bin/env python3
"""Final verdict of make signoff.

Reads the sign-off command's report.json and the own checks' result file (one line a check: key and PASS, OPEN or
FAIL). Passes only on the verdict PASS with every own check passed, so that a miss listed in signoff/pending (OPEN)
never ends as a pass. A missing or unreadable file, or an unread line, fails.
"""
import json
import sys


def main(report_path, results_path):
    try:
        with open(report_path) as handle:
            verdict = json.load(handle)["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"[signoff] FAIL: no verdict in {report_path} ({error})")
        return 1
    try:
        with open(results_path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print(f"[signoff] FAIL: no own check results in {results_path} ({error})")
        return 1
    failed = 0
    if verdict != "PASS":
        print(f"[signoff] not signed off: the sign-off verdict is {verdict}, not PASS")
        failed = 1
    if not lines:
        print(f"[signoff] FAIL: {results_path} holds no own check")
        return 1
    for words in lines:
        if len(words) != 2 or words[1] not in ("PASS", "OPEN", "FAIL"):
            print(f"[signoff] FAIL: unread line in {results_path}: {' '.join(words)}")
            return 1
        if words[1] != "PASS":
            print(f"[signoff] not signed off: own check {words[0]} is {words[1]}")
            failed = 1
    if failed:
        return 1
    print(f"[signoff] signed off: verdict PASS, and all {len(lines)} own checks passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: signoff_verdict.py REPORT_JSON OWN_CHECK_RESULTS")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
