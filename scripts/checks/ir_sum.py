#!/usr/bin/env python3
"""Static IR drop of the lane and the top added per rail, against 3% of the supply."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

CHECK = "summed IR drop"
LEVELS = ("scl_lane", "feshie_scl")
RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
REPORTS = Path(__file__).resolve().parents[2] / "build" / "signoff"


class Unusable(Exception):
    pass


def level_drops(path, level):
    """{rail: drop in % of the supply} from one level's sign-off report."""
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise Unusable(f"no report of {level} at {path}")
    except (OSError, ValueError) as error:
        raise Unusable(f"cannot read {path} ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unusable(f"{path} is not a sign-off report")
    if report.get("name") != level:
        raise Unusable(f"{path} is the report of {report.get('name')!r}, not {level}")
    ir = report["checks"].get("ir")
    if "ir" in (report.get("not_run") or []) or not isinstance(ir, dict):
        raise Unusable(f"the ir check was not run in {path}")

    # The per-rail drops are only in the items drop/NET; the figure is the worst rail.
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        found = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", str(item.get("text", "")))
        if item.get("status") not in ("pass", "fail") or not found:
            raise Unusable(f"{level} has no figure for {name[5:]} ({item.get('text')!r})")
        drops[name[5:]] = float(found.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unusable(f"{level} has no drop for {' and '.join(missing)}")

    # The item text has five significant digits, so the figure must agree to that.
    figure = ir.get("figures", {}).get("ir_drop_pct", {})
    figure = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(figure, (int, float)):
        raise Unusable(f"{level} has no figure ir_drop_pct")
    worst = max(drops.values())
    if not math.isclose(worst, figure, rel_tol=1e-4, abs_tol=1e-6):
        raise Unusable(f"{level} gives ir_drop_pct {figure:.5g} but its worst rail is {worst:.5g}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, default=REPORTS,
                        help="folder that holds scl_lane/report.json and feshie_scl/report.json")
    parser.add_argument("--lane", type=Path, help="the lane's report.json, if not in --reports")
    parser.add_argument("--top", type=Path, help="the top's report.json, if not in --reports")
    args = parser.parse_args()
    paths = {level: given or args.reports / level / "report.json" for level, given in zip(LEVELS, (args.lane, args.top))}

    try:
        drops = {level: level_drops(paths[level], level) for level in LEVELS}
    except Unusable as error:
        print(f"{CHECK}: FAIL, {error}")
        return 2

    sums = {rail: sum(drops[level][rail] for level in LEVELS) for rail in RAILS}
    ok = all(value <= LIMIT_PCT for value in sums.values())
    words = ", ".join(f"{rail} {drops[LEVELS[0]][rail]:.3f} + {drops[LEVELS[1]][rail]:.3f} = {sums[rail]:.3f}%"
                      for rail in RAILS)
    print(f"{CHECK}: {words} (scl_lane + feshie_scl), limit {LIMIT_PCT:g}% of the supply on each rail: "
          f"{'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
