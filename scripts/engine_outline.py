#!/usr/bin/env python3
# ======================================================================
# engine_outline.py
# Engine outline for a target utilization
# ======================================================================
"""Solve the engine outline from a placed engine's area report.

The cluster stacks four engines with 10 um channels and 5 um margins, and
puts a 38 um strip and 6 um of margin beside them, so the cluster is
(engine width + 44) by (4 * engine height + 40). The outline is chosen so
that the cluster is 1.6 times as tall as it is wide and the engine's
standard cells, taps and macros fill the target share of its core.
"""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_LEFT = 10 * SITE_WIDTH
CORE_BOTTOM = 2 * ROW_HEIGHT

STRIP = 44.0
STACK = 40.0
RATIO = 1.6


def fail(message):
    print(f"OUTLINE FAIL {message}")
    sys.exit(1)


def read_report(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.fullmatch(r"(\w+)\s+(-?[0-9.]+)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        values[match.group(1)] = float(match.group(2))
    for key in ("core_area_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2"):
        if key not in values:
            fail(f"{path} has no {key}")
    return values


def core_area(width, height):
    rows = int((height - 2 * CORE_BOTTOM) / ROW_HEIGHT)
    return (width - 2 * CORE_LEFT) * rows * ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("area_report", help="area.rpt of the placed engine")
    parser.add_argument("--target", type=float, default=54.0, help="utilization in percent")
    args = parser.parse_args()

    report = read_report(args.area_report)
    core = report["core_area_um2"]
    fixed = report["cell_area_um2"] + report["macro_area_um2"]
    tap_density = report["tap_area_um2"] / core
    used = fixed + report["tap_area_um2"]
    print(f"placed: core {core:.1f} um2, used {used:.1f} um2, utilization {100 * used / core:.1f}%")

    # Taps grow with the core, cells and macros do not
    needed = fixed / (args.target / 100 - tap_density)

    # Cluster height = RATIO * cluster width gives the engine height
    # from its width, and the width is found by bisection on the core
    def height_of(width):
        return (RATIO * (width + STRIP) - STACK) / 4

    low, high = 100.0, 600.0
    for _ in range(60):
        width = (low + high) / 2
        if core_area(width, height_of(width)) < needed:
            low = width
        else:
            high = width
    # Nearest grid points around the solution, closest to the target
    step = 2 * SITE_WIDTH
    best = None
    for width_steps in range(-2, 3):
        width = (round(high / step) + width_steps) * step
        for height_steps in range(-2, 3):
            height = (round(height_of(width) / ROW_HEIGHT) + height_steps) * ROW_HEIGHT
            area = core_area(width, height)
            utilization = 100 * (fixed + tap_density * area) / area
            ratio = (4 * height + STACK) / (width + STRIP)
            score = abs(utilization - args.target) + abs(ratio - RATIO)
            if best is None or score < best[0]:
                best = (score, width, height, area, utilization)
    _, width, height, area, utilization = best
    print(f"outline: die {width:.3f} x {height:.3f} um, core {area:.1f} um2, "
          f"utilization {utilization:.1f}% at the same cell area")
    print(f"cluster: die {width + STRIP:.3f} x {4 * height + STACK:.3f} um, "
          f"ratio {(4 * height + STACK) / (width + STRIP):.3f}")


if __name__ == "__main__":
    main()
