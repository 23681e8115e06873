#!/usr/bin/env python3
"""Copy a gate netlist with one pin of one scan flop disconnected or misconnected."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*SDF\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="SI", choices=["SI", "SE", "D"])
    parser.add_argument("--instance", help="scan flop to edit, by default the middle one by name")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"cut: no netlist {args.netlist}")
    text = Path(args.netlist).read_text()
    flops = sorted(match.group(2).lstrip("\\") for match in INSTANCE.finditer(text))
    if not flops:
        sys.exit(f"cut: no scan flops in {args.netlist}")
    target = args.instance or flops[len(flops) // 2]

    # SI is left open, SE is tied low, so the flop takes D while the chain shifts. D is
    # tied to scan_in[0], so that a scan input reaches a functional pin.
    replacement = {"SI": ".SI()", "SE": ".SE(1'b0)", "D": r".D(scan_in[0])"}[args.pin]
    edited = 0

    def edit(match):
        nonlocal edited
        if match.group(2).lstrip("\\") != target:
            return match.group(0)
        pins, count = re.subn(rf"\.{args.pin}\s*\([^()]*\)", replacement, match.group(4))
        edited += count
        return match.group(1) + match.group(2) + match.group(3) + pins + match.group(5)

    result = INSTANCE.sub(edit, text)
    if edited != 1:
        sys.exit(f"cut: {args.pin} of {target} not found exactly once")
    Path(args.output).write_text(result)
    print(f"cut: {args.pin} of {target} disconnected, written to {args.output}")


if __name__ == "__main__":
    main()
