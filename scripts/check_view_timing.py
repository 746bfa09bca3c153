#!/usr/bin/env python3
"""Compare the port timing of the block's timing views with the routed block."""

import argparse
import math
import sys
from pathlib import Path

TOLERANCE = 5.0


def read_figures(path):
    """{(group, figure): value or None for untimed}, or an error text."""
    if not path.is_file():
        return f"no figures in {path}"
    figures = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words == ["end"]:
            ended = True
            continue
        if ended or len(words) != 3:
            return f"{path}:{number}: unparsed line '{line}'"
        group, figure, value = words
        if value == "untimed":
            figures[group, figure] = None
            continue
        try:
            figures[group, figure] = float(value)
        except ValueError:
            return f"{path}:{number}: unparsed value '{value}'"
        if not math.isfinite(figures[group, figure]):
            return f"{path}:{number}: value '{value}' is not finite"
    if not ended:
        return f"{path} stops before its end line"
    if not figures:
        return f"{path} holds no figures"
    return figures


def compare_corner(folder, corner):
    """Print one line per group and figure; return the number of failures."""
    view = read_figures(folder / f"{corner}_view.txt")
    block = read_figures(folder / f"{corner}_block.txt")
    failures = 0
    for reading, figures in (("view", view), ("block", block)):
        if isinstance(figures, str):
            print(f"FAIL view_timing {corner} {reading} reading: {figures}"
                  f" (see {folder / f'{corner}_{reading}.log'})")
            failures += 1
    if failures:
        return failures

    for key in sorted(set(view) | set(block)):
        group, figure = key
        label = f"view_timing {corner} {group} {figure}"
        if key not in view or key not in block:
            missing = "view" if key not in view else "block"
            print(f"FAIL {label}: not reported by the {missing} reading")
            failures += 1
            continue
        view_value, block_value = view[key], block[key]
        if view_value is None and block_value is None:
            print(f"PASS {label}: untimed in both readings")
            continue
        if view_value is None or block_value is None:
            untimed = "view" if view_value is None else "block"
            print(f"FAIL {label}: untimed in the {untimed} reading only"
                  f" (view {view_value}, block {block_value})")
            failures += 1
            continue
        apart = abs(view_value - block_value)
        verdict = "PASS" if apart <= TOLERANCE else "FAIL"
        print(f"{verdict} {label}: view {view_value:.3f} block {block_value:.3f} ps,"
              f" {apart:.3f} ps apart")
        failures += verdict == "FAIL"
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="figures of the view and block readings")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    failures = sum(compare_corner(args.folder, corner) for corner in args.corners)
    corners = " ".join(args.corners)
    if failures:
        print(f"FAIL view_timing: {failures} failures at {corners}, figures more than"
              f" {TOLERANCE:g} ps apart or not read")
        return 1
    print(f"PASS view_timing: every figure at {corners} within {TOLERANCE:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
