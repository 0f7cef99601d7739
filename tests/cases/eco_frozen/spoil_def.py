#!/usr/bin/env python3
# ======================================================================
# spoil_def.py
# Bad inputs for the ECO frozen check
# ======================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"spoil_def: {message}")


# The first macro of the COMPONENTS section whose master matches MASTERS
# moves right by DISTANCE database units
def move_macro(text, distance, masters):
    pattern = re.compile(rf"^(\s*-\s+(\S+)\s+({masters})\s+\+\s*\w+\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    match = pattern.search(text)
    if not match:
        fail(f"no macro of {masters} in the COMPONENTS section")
    moved = int(match.group(4)) + distance
    print(f"spoil_def: {match.group(2)} moved from x {match.group(4)} to {moved}")
    return text[:match.start()] + match.group(1) + str(moved) + match.group(5) + text[match.end():]


# The first M6 stripe of the first special net is dropped
def cut_strap(text):
    section = re.search(r"^SPECIALNETS\s+\d+\s*;\s*$.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail("no SPECIALNETS section")
    stripe = re.compile(r"^\s*NEW\s+M6\s+\d+\s+\+\s*SHAPE\s+STRIPE\s+\([^)]*\)\s+\([^)]*\)\s*\n", re.M)
    match = stripe.search(text, section.start(), section.end())
    if not match:
        fail("no M6 stripe that starts with NEW")
    print(f"spoil_def: dropped '{match.group(0).strip()}'")
    return text[:match.start()] + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a routed DEF with one macro moved or one strap cut")
    parser.add_argument("start")
    parser.add_argument("output")
    parser.add_argument("--move-macro", type=int, metavar="DBU", help="moves the first memory right by so many units")
    parser.add_argument("--master", default=r"fakeram\S*|fakeregfile\S*", metavar="REGEX",
                        help="masters that --move-macro picks from, the memories by default")
    parser.add_argument("--cut-strap", action="store_true", help="drops the first M6 stripe of a supply net")
    args = parser.parse_args()
    if (args.move_macro is None) == (not args.cut_strap):
        fail("give exactly one of --move-macro and --cut-strap")

    with open(args.start) as channel:
        text = channel.read()
    text = move_macro(text, args.move_macro, args.master) if args.move_macro is not None else cut_strap(text)
    with open(args.output, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
