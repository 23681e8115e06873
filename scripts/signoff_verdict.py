#!/usr/bin/env python3
"""Verdict of make signoff: every level must say SIGNOFF PASS and every own check pass."""
import argparse
import json
import sys
from pathlib import Path

LEVELS = ("scl_lane", "feshie_scl")


def level_verdict(path, level):
    """The verdict of one level's whole sign-off run, or why there is none."""
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        return "no report"
    except (OSError, ValueError):
        return "unreadable report"
    if not isinstance(report, dict):
        return "unreadable report"
    if report.get("name") != level:
        return f"report of {report.get('name')!r}"
    if report.get("early"):
        return "early run"
    return str(report.get("verdict", "no verdict"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder of the levels' sign-off outputs")
    parser.add_argument("--checks", type=int, required=True, help="exit code of the own checks")
    args = parser.parse_args()

    passed = True
    for level in LEVELS:
        verdict = level_verdict(args.reports / level / "report.json", level)
        print(f"signoff {level:<12} {verdict}")
        passed &= verdict == "PASS"
    checks = "PASS" if args.checks == 0 else f"FAIL (exit {args.checks})"
    print(f"{'own checks':<20} {checks}")
    passed &= args.checks == 0

    print("make signoff:", "signed off" if passed else "not signed off")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
