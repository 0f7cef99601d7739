#!/usr/bin/env python3
# ======================================================================
# round_table.py
# Table of ECO rounds, router estimate beside sign-off
# ======================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROWS = [
    ("func", "setup", "SS"),
    ("func", "hold", "SS"),
    ("func", "hold", "FF"),
    ("shift", "setup", "SS"),
    ("shift", "hold", "SS"),
    ("shift", "hold", "FF"),
]
MISSES = re.compile(r"(\d+) of (\d+) endpoints miss, by (-?[\d.eE+-]+) ns in all")


class TableError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


# Lines such as 'ss   setup_worst_ps   42.6' of report_scene_timing
def router_timing(path):
    values = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise TableError(f"{path}: cannot read '{line}'")
        scene, key, value = fields
        values[(scene.upper(), key)] = float(value)
    return values


def router_cell(values, side, corner, path):
    try:
        return values[(corner, f"{side}_worst_ps")], values[(corner, f"{side}_tns_ps")]
    except KeyError:
        raise TableError(f"{path} has no {side} figures at {corner}")


# Worst slack and the sum of the misses of one side, mode and corner, in
# ps, over the ports and registers that sign-off reports
def signoff_cell(report, mode, side, corner, path):
    items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    found = [items[name] for name in (f"{side}/{mode}/{corner}", f"output_{side}/{mode}/{corner}") if name in items]
    if not found:
        raise TableError(f"{path} has no {side} slack of {mode} at {corner}")
    worst = None
    total = 0.0
    for item in found:
        match = re.match(r"(-?[\d.eE+-]+) ns", item["text"])
        if not match:
            raise TableError(f"{path}: cannot read {item['name']}: {item['text']}")
        value = 1000 * float(match.group(1))
        worst = value if worst is None else min(worst, value)
        misses = MISSES.search(item["text"])
        if misses:
            total -= 1000 * float(misses.group(3))
        elif value < 0:
            raise TableError(f"{path}: {item['name']} misses with no total: {item['text']}")
    return worst, total


def changes(path):
    values = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise TableError(f"{path}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    return values


def signoff_report(folder):
    exit_path = folder / "signoff.exit"
    report_path = folder / "signoff" / "report.json"
    code = read_text(exit_path).strip()
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise TableError(f"{report_path}: {error}")
    status = report.get("checks", {}).get("slack", {}).get("status", "not run")
    return code, status, report, report_path


def signed(value):
    return f"{value:+.1f}"


def table(eco_dir, rounds):
    lines = []
    header = f"{'round':<6}{'mode':<7}{'check':<7}{'corner':<8}{'router WNS':>11}{'router TNS':>12}{'sign-off WNS':>14}{'sign-off TNS':>14}"
    for number in rounds:
        folder = eco_dir / f"round{number}"
        before = router_timing(folder / "before_timing.rpt")
        after = {"func": router_timing(folder / "after_timing.rpt"), "shift": router_timing(folder / "shift_timing.rpt")}
        sources = {"func": folder / "after_timing.rpt", "shift": folder / "shift_timing.rpt"}
        counts = changes(folder / "changes.rpt")
        code, status, report, report_path = signoff_report(folder)

        lines.append(f"Round {number}: {'repaired' if counts['repaired'] == 'yes' else 'nothing to repair, database unchanged'}; "
                     f"{counts['changes']} changes of {counts['budget']} allowed ({counts['changes_pct']}% of "
                     f"{counts['instances_start']} instances): added {counts['cells_added']}, removed {counts['cells_removed']}, "
                     f"resized {counts['cells_resized']}, moved {counts['cells_moved']}; nets routed again {counts['nets_rerouted']}; "
                     f"SLVT {counts['slvt_cells']} of {counts['logic_cells']} cells ({counts['slvt_pct']}%).")
        setup_ps, setup_tns = router_cell(before, "setup", "SS", folder / "before_timing.rpt")
        hold_ps, hold_tns = router_cell(before, "hold", "FF", folder / "before_timing.rpt")
        lines.append(f"Router estimate before the round, func: setup at SS {signed(setup_ps)} ps (TNS {setup_tns:.1f}), "
                     f"hold at FF {signed(hold_ps)} ps (TNS {hold_tns:.1f}).")
        lines.append(f"Sign-off slack check: {status}, exit {code} ({report_path}).")
        lines.append("")
        lines.append(header)
        lines.append("-" * len(header))
        for mode, side, corner in ROWS:
            router_worst, router_total = router_cell(after[mode], side, corner, sources[mode])
            signoff_worst, signoff_total = signoff_cell(report, mode, side, corner, report_path)
            lines.append(f"{number:<6}{mode:<7}{side:<7}{corner:<8}{signed(router_worst):>11}{router_total:>12.1f}"
                         f"{signed(signoff_worst):>14}{signoff_total:>14.1f}")
        lines.append("")
    lines.append("Slack in ps after each round. Router: the crosstalk-aware estimate on the router's extraction.")
    lines.append("Sign-off: signoff/rxe_engine_eco.toml --only slack on the round's DEF; TNS sums the endpoints it lists.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the table of ECO rounds, or judges the last one")
    parser.add_argument("eco_dir", type=Path)
    parser.add_argument("rounds", nargs="+", type=int)
    parser.add_argument("--verdict", action="store_true", help="exits non-zero unless sign-off timing of the last round passed")
    args = parser.parse_args()

    try:
        if args.verdict:
            folder = args.eco_dir / f"round{args.rounds[-1]}"
            code, status, _, report_path = signoff_report(folder)
            if code != "0" or status != "pass":
                print(f"eco: FAIL, sign-off timing of round {args.rounds[-1]} is '{status}' (exit {code}), see {report_path}")
                return 1
            print(f"eco: PASS, sign-off timing of round {args.rounds[-1]} passed")
            return 0
        print(table(args.eco_dir, args.rounds))
    except TableError as error:
        print(f"eco: FAIL, no round table: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
