#!/usr/bin/env python3
# ======================================================================
# eco_frozen_check.py
# Macro placement and supply wires of an ECO against its start
# ======================================================================

import argparse
import hashlib
import re
import sys
import tomllib
from collections import Counter

STATEMENT_END = re.compile(r";\s*$", re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
# A special net's wiring starts a path at ROUTED, FIXED, COVER, SHIELD or
# NEW, and a loose shape at RECT or POLYGON
WIRING_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+|\+\s*(?=RECT\b|POLYGON\b)")


class DefError(Exception):
    pass


def block_masters(lefs):
    masters = set()
    for path in lefs:
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    if not masters:
        raise DefError(f"no CLASS BLOCK macro in {', '.join(lefs)}")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*$(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise DefError(f"{path} has no {name} section")
    statements = [part.strip() for part in STATEMENT_END.split(match.group(2)) if part.strip()]
    if len(statements) != int(match.group(1)):
        raise DefError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path, blocks):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"{path} has no UNITS line")

    macros = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise DefError(f"{path}: cannot read component '{statement[:80]}'")
        name, master = fields[1], fields[2]
        if master not in blocks:
            continue
        place = PLACEMENT.search(statement)
        if not place:
            raise DefError(f"{path}: {name} has no placement")
        macros[name] = (master, place.group(1), place.group(2), place.group(3), place.group(4))

    supplies = {}
    for statement in section(text, "SPECIALNETS", path):
        head = statement.split(None, 2)
        if len(head) < 2 or head[0] != "-":
            raise DefError(f"{path}: cannot read special net '{statement[:80]}'")
        name = head[1]
        body = " ".join(statement.split())
        starts = [(match.start(), match.end()) for match in WIRING_START.finditer(body)]
        ends = [start for start, _ in starts[1:]] + [len(body)]
        supplies[name] = Counter(body[start:end].strip() for (_, start), end in zip(starts, ends))
    return int(units.group(1)), macros, supplies


def compare_macros(start, eco):
    faults = []
    for name in sorted(start.keys() | eco.keys()):
        if name not in eco:
            faults.append(f"{name} is missing")
        elif name not in start:
            faults.append(f"{name} is new")
        elif start[name] != eco[name]:
            was, now = start[name], eco[name]
            faults.append(f"{name} was {' '.join(filter(None, was))}, is {' '.join(filter(None, now))}")
    return faults


def compare_supplies(start, eco):
    faults = []
    for name in sorted(start.keys() | eco.keys()):
        if name not in eco:
            faults.append(f"special net {name} is missing")
            continue
        if name not in start:
            faults.append(f"special net {name} is new")
            continue
        lost = start[name] - eco[name]
        added = eco[name] - start[name]
        for shape in list(lost)[:3]:
            faults.append(f"{name}: shape gone: {shape}")
        for shape in list(added)[:3]:
            faults.append(f"{name}: shape added: {shape}")
        if sum(lost.values()) + sum(added.values()) > 6:
            faults.append(f"{name}: {sum(lost.values())} shapes gone and {sum(added.values())} added in all")
    return faults


# A sign-off configuration whose frozen start is a netlist judges only the
# logical kinds, so the layout must then be the start layout itself
def netlist_start(config):
    try:
        with open(config, "rb") as channel:
            settings = tomllib.load(channel)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise DefError(f"cannot read {config}: {error}")
    start = settings.get("frozen", {}).get("start")
    if not start:
        raise DefError(f"{config} has no frozen.start")
    return start if start.endswith(".v") else None


def file_digest(path):
    try:
        with open(path, "rb") as channel:
            return hashlib.sha256(channel.read()).hexdigest()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Holds macro placement and supply wires of an ECO DEF to its start DEF")
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("eco", help="DEF that the ECO wrote")
    parser.add_argument("--lef", action="append", required=True, help="LEF whose CLASS BLOCK macros are the macros")
    parser.add_argument("--config", help="sign-off configuration of the ECO; a netlist frozen.start requires equal DEFs")
    args = parser.parse_args()

    try:
        start_netlist = netlist_start(args.config) if args.config else None
        digests = (file_digest(args.start), file_digest(args.eco)) if start_netlist else None
        blocks = block_masters(args.lef)
        start_units, start_macros, start_supplies = read_def(args.start, blocks)
        eco_units, eco_macros, eco_supplies = read_def(args.eco, blocks)
    except DefError as error:
        print(f"FAIL eco_frozen: {error}")
        return 1

    results = []
    if start_units != eco_units:
        results.append(("units", [f"DEF units {start_units} and {eco_units} differ"]))
    elif not start_macros:
        results.append(("macros", [f"no macro in {args.start}"]))
    elif not start_supplies or not sum(sum(shapes.values()) for shapes in start_supplies.values()):
        results.append(("supply", [f"no supply wire in {args.start}"]))
    else:
        results.append(("macros", compare_macros(start_macros, eco_macros)))
        results.append(("supply", compare_supplies(start_supplies, eco_supplies)))

    if start_netlist:
        faults = [] if digests[0] == digests[1] else [
            f"{args.config} starts its frozen check from the netlist {start_netlist}, which leaves the physical kinds "
            f"to this comparison, and {args.eco} (sha256 {digests[1][:16]}) is not {args.start} (sha256 {digests[0][:16]})"]
        results.append(("layout", faults))

    failed = False
    for item, faults in results:
        if faults:
            failed = True
            print(f"FAIL eco_frozen_{item}: {len(faults)} difference(s)")
            for fault in faults[:20]:
                print(f"  {fault}")
        elif item == "layout":
            print(f"PASS eco_frozen_layout: the DEF is the start DEF byte for byte (sha256 {digests[0][:16]})")
        elif item == "macros":
            print(f"PASS eco_frozen_macros: {len(start_macros)} macros keep name, master, place and orientation")
        else:
            shapes = sum(sum(counts.values()) for counts in start_supplies.values())
            print(f"PASS eco_frozen_supply: {len(start_supplies)} special nets keep all {shapes} wires, vias and shapes")
    print(f"eco_frozen: {'FAIL' if failed else 'PASS'} ({args.eco} against {args.start})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
