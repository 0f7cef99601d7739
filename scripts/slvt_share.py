#!/usr/bin/env python3
# ======================================================================
# slvt_share.py
# SLVT share of standard cells at each level
# ======================================================================

import argparse
import re
import sys
from collections import Counter

# Kit cell names end in the Vt flavour
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
# Fill, decap and tap cells are left out. They have no timing arcs, so
# their Vt decides nothing, and their number follows the free area
# rather than the logic. Logic, flip-flops, buffers, clock gates and tie
# cells count once each. Macros and hardened blocks count at their own
# level only, never at the level that instantiates them.
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

# Instance statement: master, instance name, open parenthesis
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def count_cells(path, blocks):
    counts = Counter()
    modules = 0
    try:
        with open(path) as netlist:
            lines = netlist.readlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")

    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("module "):
            modules += 1
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master in blocks:
            counts["block"] += 1
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            raise NetlistError(f"{path}:{number}: {master} is neither a kit cell nor a listed block")
        if master.startswith(PHYSICAL):
            counts["physical"] += 1
        else:
            counts[VT_NAMES[vt.group(1)]] += 1

    # A hierarchical netlist would count a submodule's cells once for all
    # its copies
    if modules != 1:
        raise NetlistError(f"{path} holds {modules} modules, a flat netlist of one was expected")
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells in flat netlists")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--bar", type=float, default=28.0, help="highest SLVT share in percent (28)")
    parser.add_argument("--block", action="append", default=[],
                        help="macro or hardened block left out (fakeram_256x64, fakeregfile_128x64 and rxe_engine by default)")
    arguments = parser.parse_args()
    blocks = set(arguments.block) or {"fakeram_256x64", "fakeregfile_128x64", "rxe_engine"}

    failed = []
    figures = []
    print(f"{'level':<10} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SRAM':>5} {'left out':>9} {'blocks':>6} {'share':>7}")
    for level_argument in arguments.levels:
        level, separator, path = level_argument.partition("=")
        if not separator or not level or not path:
            print(f"FAIL slvt_share  argument '{level_argument}' is not LEVEL=NETLIST")
            return 1
        try:
            counts = count_cells(path, blocks)
        except NetlistError as error:
            print(f"FAIL slvt_share  {level}: {error}")
            return 1

        cells = sum(counts[name] for name in ("SLVT", "LVT", "RVT", "SRAM"))
        if cells == 0:
            print(f"FAIL slvt_share  {level}: no standard cell found in {path}")
            return 1
        share = 100.0 * counts["SLVT"] / cells
        print(f"{level:<10} {cells:>8} {counts['SLVT']:>7} {counts['LVT']:>7} {counts['RVT']:>7} {counts['SRAM']:>5} "
              f"{counts['physical']:>9} {counts['block']:>6} {share:>6.1f}%")
        figures.append(f"{level} {share:.1f}% ({counts['SLVT']} of {cells})")
        if share > arguments.bar:
            failed.append(level)

    summary = ", ".join(figures)
    if failed:
        print(f"FAIL slvt_share  over {arguments.bar:g}% at {', '.join(failed)}: {summary}")
        return 1
    print(f"PASS slvt_share  at most {arguments.bar:g}% at every level: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
