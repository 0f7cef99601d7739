#!/usr/bin/env python3
# ======================================================================
# ir_sum.py
# Static drop of engine and cluster summed per rail
# ======================================================================

import argparse
import csv
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")

# Three percent on each rail across both levels, section 9 of the
# specification
BUDGET_PCT = 3.0

# Item text of the ir check, such as
# "0.51129 % (at most 1), 3.58 mV at u_history.u_memory.u_macro (176.9, 17.208)"
DROP_ITEM = re.compile(
    r"^(?P<pct>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\), "
    r"(?P<mv>\d+(?:\.\d+)?) mV at (?P<where>\S+) \((?P<x>-?[\d.]+), (?P<y>-?[\d.]+)\)$"
)


class ReportError(Exception):
    pass


def read_drops(run_dir):
    path = os.path.join(run_dir, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")

    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise ReportError(f"{path} has no ir check")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: item {name} not understood: {item.get('text')!r}")
        drops[name[len("drop/"):]] = match
    for rail in RAILS:
        if rail not in drops:
            raise ReportError(f"{path} has no drop/{rail} item")
    return drops


def engine_power_mw(run_dir):
    path = os.path.join(run_dir, "report.json")
    try:
        with open(path) as handle:
            value = json.load(handle).get("figures", {}).get("power_mw")
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not isinstance(value, (int, float)) or value <= 0:
        raise ReportError(f"{path} has no power_mw figure")
    return value


def solver_line(run_dir, rail, label):
    path = os.path.join(run_dir, "ir", f"{rail}.log")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^{label}\s*:\s*(\S+) (W|V)$", text, re.M)
    if not match:
        raise ReportError(f"{path} has no line '{label}'")
    try:
        return float(match[1])
    except ValueError:
        raise ReportError(f"{path}: {label.lower()} {match[1]!r} is not a number")


# Percentages of both rails are taken of the supply of VDD, as the ir
# check takes them.
def supply_volts(run_dir):
    volts = solver_line(run_dir, "VDD", "Supply voltage")
    if volts <= 0:
        raise ReportError(f"{run_dir}: supply of {volts} V")
    return volts


# Footprints of the engine instances, from the cluster's DEF and the
# engine's LEF size.
def engine_footprints(def_path, lef_path):
    try:
        text = open(def_path).read()
        lef = open(lef_path).read()
    except OSError as error:
        raise ReportError(f"cannot read {error.filename}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    if not units or not size:
        raise ReportError(f"{def_path} has no UNITS or {lef_path} no SIZE")
    scale = float(units.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    footprints = {}
    for match in re.finditer(r"^\s*- (u_engine\d+) rxe_engine \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        if match.group(4) in ("E", "W", "FE", "FW"):
            raise ReportError(f"{match.group(1)} is turned ({match.group(4)})")
        footprints[match.group(1)] = (x, y, x + width, y + height)
    if not footprints:
        raise ReportError(f"{def_path} places no engine")
    return footprints


# The top's worst drop over each engine is taken from every terminal of
# the cluster's analysis that lies on the engine's footprint, edges
# included, and so also covers a point away from its middle line.
def engine_drops(run_dir, rail, volts, footprints):
    path = os.path.join(run_dir, "ir", f"{rail}.voltage.csv")
    worst = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    voltage = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    raise ReportError(f"{path}: row not understood: {row}")
                drop = volts - voltage if rail == "VDD" else voltage
                for engine, (x0, y0, x1, y1) in footprints.items():
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        if drop > worst.get(engine, (-1.0, ""))[0]:
                            worst[engine] = (drop, row.get("Instance", ""))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    for engine in footprints:
        if engine not in worst:
            raise ReportError(f"{path} holds no terminal on {engine}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Adds the engine's and the cluster's static drop per rail.")
    parser.add_argument("runs", nargs="*", metavar="ENGINE_RUN CLUSTER_RUN CLUSTER_DEF ENGINE_LEF",
                        help="sign-off output folders of the engine (report.json) and the cluster "
                             "(report.json and ir/), the cluster's DEF and the engine's LEF view")
    parser.add_argument("--engines", type=int, default=4, help="engine instances expected in the cluster")
    parser.add_argument("--record", action="store_true",
                        help="print the sums without judging them; an unreadable run still fails")
    parser.add_argument("--power-file", metavar="ENGINE_RUN",
                        help="write the engine's power of that run as the cluster's [power] setting, and stop")
    args = parser.parse_args()

    if args.power_file:
        try:
            power = engine_power_mw(args.power_file)
            print("# Generated by scripts/ir_sum.py --power-file from the engine's run")
            print(f"# in {args.power_file}")
            print("[power]")
            print(f"macro_mw.rxe_engine = {power}")
        except (OSError, ValueError, ReportError) as error:
            print(f"FAIL ir_sum: {error}", file=sys.stderr)
            return 1
        return 0
    if len(args.runs) != 4:
        parser.error("four arguments are needed")
    args.engine_run, args.cluster_run, args.cluster_def, args.engine_lef = args.runs

    try:
        engine = read_drops(args.engine_run)
        read_drops(args.cluster_run)
        block_mw = args.engines * engine_power_mw(args.engine_run)
        volts = supply_volts(args.cluster_run)
        footprints = engine_footprints(args.cluster_def, args.engine_lef)
        if len(footprints) != args.engines:
            raise ReportError(f"{len(footprints)} engines placed, expected {args.engines}")
        failed = False
        print(f"{'rail':<5} {'engine %':>9} {'top over engines %':>19} {'sum %':>8} {'budget %':>9}  worst engine, at")
        for rail in RAILS:
            # A cluster run that lost the engines' own power still passes on
            # drop alone, so the power spread over the rail is checked too.
            total_mw = 1000 * solver_line(args.cluster_run, rail, "Total power")
            if total_mw < block_mw:
                raise ReportError(f"{rail}: the cluster run counts {total_mw:.1f} mW, "
                                  f"less than its engines' own {block_mw:.1f} mW")
            at_engines = engine_drops(args.cluster_run, rail, volts, footprints)
            instance = max(at_engines, key=lambda engine: at_engines[engine][0])
            top_pct = 100 * at_engines[instance][0] / volts
            engine_pct = float(engine[rail]["pct"])
            total = engine_pct + top_pct
            verdict = "PASS" if total <= BUDGET_PCT else "FAIL"
            if args.record:
                verdict = "within" if total <= BUDGET_PCT else "over"
            failed |= verdict == "FAIL"
            print(f"{rail:<5} {engine_pct:9.3f} {top_pct:19.3f} {total:8.3f} {BUDGET_PCT:9.2f}  "
                  f"{instance}, {at_engines[instance][1]}  {verdict}")
    except ReportError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    if args.record:
        print(f"recorded: top and sum as above, not judged")
        return 0
    if failed:
        print(f"FAIL ir_sum: a rail's summed drop is over {BUDGET_PCT} %")
        return 1
    print(f"PASS ir_sum: both rails within {BUDGET_PCT} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
