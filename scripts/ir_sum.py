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
ENGINE_INSTANCE = re.compile(r"^u_engine\d+$")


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
    with open(path) as handle:
        value = json.load(handle).get("figures", {}).get("power_mw")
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


# The worst drop of the top at each engine comes from the voltage of the
# engine's supply terminal, which the ir check writes for each instance.
def engine_drops(run_dir, rail, volts):
    path = os.path.join(run_dir, "ir", f"{rail}.voltage.csv")
    worst = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                instance = row.get("Instance", "")
                if not ENGINE_INSTANCE.match(instance):
                    continue
                try:
                    voltage = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    raise ReportError(f"{path}: no voltage for {instance}: {row}")
                drop = volts - voltage if rail == "VDD" else voltage
                worst[instance] = max(worst.get(instance, drop), drop)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not worst:
        raise ReportError(f"{path} holds no engine terminal")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Adds the engine's and the cluster's static drop per rail.")
    parser.add_argument("engine_run", help="sign-off output folder of the engine, with report.json")
    parser.add_argument("cluster_run", help="sign-off output folder of the cluster, with report.json and ir/")
    parser.add_argument("--engines", type=int, default=4, help="engine instances expected in the cluster")
    args = parser.parse_args()

    try:
        engine = read_drops(args.engine_run)
        read_drops(args.cluster_run)
        block_mw = args.engines * engine_power_mw(args.engine_run)
        volts = supply_volts(args.cluster_run)
        failed = False
        print(f"{'rail':<5} {'engine %':>9} {'top at engines %':>17} {'sum %':>8} {'budget %':>9}  worst engine")
        for rail in RAILS:
            # A cluster run that lost the engines' own power still passes on
            # drop alone, so the power spread over the rail is checked too.
            total_mw = 1000 * solver_line(args.cluster_run, rail, "Total power")
            if total_mw < block_mw:
                raise ReportError(f"{rail}: the cluster run counts {total_mw:.1f} mW, "
                                  f"less than its engines' own {block_mw:.1f} mW")
            at_engines = engine_drops(args.cluster_run, rail, volts)
            if len(at_engines) != args.engines:
                raise ReportError(f"{rail}: {len(at_engines)} engine terminals, expected {args.engines}")
            instance = max(at_engines, key=at_engines.get)
            top_pct = 100 * at_engines[instance] / volts
            engine_pct = float(engine[rail]["pct"])
            total = engine_pct + top_pct
            verdict = "PASS" if total <= BUDGET_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{rail:<5} {engine_pct:9.3f} {top_pct:17.3f} {total:8.3f} {BUDGET_PCT:9.2f}  {instance}  {verdict}")
    except ReportError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    if failed:
        print(f"FAIL ir_sum: a rail's summed drop is over {BUDGET_PCT} %")
        return 1
    print(f"PASS ir_sum: both rails within {BUDGET_PCT} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
