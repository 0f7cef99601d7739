#!/usr/bin/env python3
# ======================================================================
# handoff.py
# Input checks, assembly and manifest of a hand-off
# ======================================================================

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MANIFEST = "manifest.tsv"

# Name and flat timing inputs of each level in the view check
LEVELS = {
    "rxe_cluster": ("Cluster", "both netlists and their parasitics"),
    "rxe_engine": ("Engine", "the engine netlist and its parasitics"),
}


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    """Lines 'sha256  file' of a content stamp, after its settings line"""
    entries = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise HandoffError(f"cannot read {path}: {error.strerror}")
    for line in lines[1:]:
        fields = line.split(None, 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            raise HandoffError(f"unreadable line in {path}: {line}")
        entries[fields[1].strip()] = fields[0]
    return entries


def resolve(name):
    """A path from a stamp, absolute or from the repository"""
    return Path(name) if Path(name).is_absolute() else Path.cwd() / name


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def check_inputs(args):
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        raise HandoffError(f"revision {args.rev} stops, missing input " + ", ".join(missing)
                           + (f". {args.hint}" if args.hint else ""))

    # The cluster GDS must hold the engine that is handed off. Its stream
    # stamp names the engine GDS, whose own stamp names the DEF it came from.
    cluster_def = Path(args.cluster_def)
    stamp = {str(resolve(name).resolve()): sha for name, sha in read_stamp(cluster_def.parent / "stream.sha256").items()}
    if stamp.get(str(cluster_def.resolve())) != sha256(cluster_def):
        raise HandoffError(f"the GDS in {cluster_def.parent} was not streamed from {cluster_def}")
    merged = [Path(name) for name in stamp if Path(name).name == args.engine_gds_name]
    if len(merged) != 1:
        raise HandoffError(f"the stream stamp in {cluster_def.parent} names {len(merged)} engine GDS files")
    engine_gds = merged[0]
    if not engine_gds.is_file() or sha256(engine_gds) != stamp[str(engine_gds)]:
        raise HandoffError(f"{engine_gds} has changed since the cluster GDS merged it")

    engine_def = Path(args.engine_def)
    streamed = [sha for name, sha in read_stamp(engine_gds.parent / "stream.sha256").items() if name.endswith(".def")]
    if streamed != [sha256(engine_def)]:
        raise HandoffError(
            f"the cluster GDS holds the engine streamed from DEF {','.join(sha[:12] for sha in streamed)}, "
            f"not the one in {engine_def} ({sha256(engine_def)[:12]}), so the engine was rebuilt after the cluster")
    print(f"handoff: inputs of revision {args.rev} found, and the cluster GDS holds the engine of {engine_def}")


def check_abstract(args):
    """The cluster was built around exactly the engine abstract handed off"""
    views = Path(args.views)
    compared = set()
    timing = set()
    for stamp_file in args.stamps:
        for name, sha in read_stamp(stamp_file).items():
            ours = views / Path(name).name
            if not ours.name.startswith(args.engine) or not ours.is_file():
                continue
            # The Liberty views handed off are timed on the sign-off
            # parasitics, and the cluster's build read views timed on
            # their own extraction, so only the abstract must be the same
            if ours.suffix == ".lib":
                if sha256(ours) != sha:
                    timing.add(ours.name)
                continue
            if sha256(ours) != sha:
                raise HandoffError(
                    f"{stamp_file} names {ours.name} {sha[:12]}, the hand-off's is {sha256(ours)[:12]}, "
                    f"so the cluster was built around another engine")
            compared.add(ours.name)
    if not any(name.endswith(".lef") for name in compared):
        raise HandoffError(f"{' '.join(args.stamps)} name no engine abstract to compare")
    print(f"handoff: {', '.join(sorted(compared))} equal the views the cluster was built with")
    if timing:
        print(f"handoff: {', '.join(sorted(timing))} differ from the views the cluster was built with "
              f"(timed on other parasitics)")


# ----------------------------------------------------------------------
# Assembly
# ----------------------------------------------------------------------

def signoff_parasitics(def_file, candidates):
    """A sign-off run whose report names this DEF, with its parasitics"""
    wanted = sha256(def_file)
    for run in candidates:
        report = Path(run) / "report.json"
        if not report.is_file():
            continue
        inputs = json.loads(report.read_text()).get("inputs", {})
        if wanted not in inputs.values():
            continue
        spefs = [Path(run) / "parasitics" / f"{corner}.spef" for corner in CORNERS]
        if all(spef.is_file() for spef in spefs):
            return Path(run), spefs
    return None, None


def level_parasitics(level, def_file, session, candidates):
    """Run and {corner: (SPEF, made_by)} of a level, from sign-off or else the views sessions"""
    run, spefs = signoff_parasitics(def_file, candidates)
    if run:
        return run, {corner: (spef, f"sign-off run {run}, extracted from {def_file}")
                     for corner, spef in zip(CORNERS, spefs)}
    return None, {corner: (Path(session) / f"{level}_{corner.lower()}.spef",
                           f"views session {corner}, no sign-off run names {def_file}") for corner in CORNERS}


def parasitics(args):
    """The SPEF of one corner that the assembly will hand off"""
    run, chosen = level_parasitics(args.level, args.def_file, args.session, args.runs)
    if args.signoff_only and not run:
        return
    spef, _ = chosen[args.corner]
    if not spef.is_file():
        raise HandoffError(f"missing {spef}, the {args.corner} parasitics of {args.level}")
    print(spef)


def assemble(args):
    out = Path(args.out)
    sources = Path(args.sources)
    rows = []

    for line in Path(args.plan).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "file" and len(fields) == 4:
            _, target, source, made_by = fields
            rows.append((target, Path(source), made_by))
        elif fields[0] == "spef" and len(fields) == 5:
            _, level, def_file, session, candidates = fields
            run, chosen = level_parasitics(level, def_file, session, candidates.split())
            for corner, (spef, made_by) in chosen.items():
                rows.append((f"spef/{level}_{corner.lower()}.spef", spef, made_by))
            print(f"handoff: {level} parasitics from " + (f"sign-off run {run}" if run else "the views sessions"))
        else:
            raise HandoffError(f"unreadable plan line: {line}")

    # Files that are already there unchanged stay, and so does the record
    # of the view check. Any change drops that record, which no longer
    # holds for the new files.
    changed = False
    for target, source, made_by in rows:
        if not source.is_file():
            raise HandoffError(f"missing {source} for {target}")
        path = out / target
        if path.is_file() and path.stat().st_size == source.stat().st_size and sha256(path) == sha256(source):
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, path)
        changed = True

    planned = {target for target, _, _ in rows} | {MANIFEST}
    earlier = [line.split("\t") for line in sources.read_text().splitlines()] if sources.is_file() else []
    kept = []
    for path in sorted(out.rglob("*")):
        name = path.relative_to(out).as_posix()
        if not path.is_file() or name in planned:
            continue
        record = [row for row in earlier if row[0] == name]
        if changed or not record:
            path.unlink()
            print(f"handoff: removed {path}")
        else:
            kept += record
    sources.write_text("".join(f"{target}\t{source}\t{made_by}\n" for target, source, made_by in rows)
                       + "".join("\t".join(row) + "\n" for row in kept))
    write_manifest(out, sources, args.rev)


# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def write_manifest(out, sources, rev, added=()):
    commit = git("rev-parse", "HEAD")
    changed = {line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()}
    rows = [line.split("\t") for line in sources.read_text().splitlines()]
    rows = [row for row in rows if row[0] not in {entry[0] for entry in added}] + [list(entry) for entry in added]
    sources.write_text("".join("\t".join(row) + "\n" for row in rows))

    listed = {row[0] for row in rows} | {MANIFEST}
    unlisted = [path for path in out.rglob("*") if path.is_file() and path.relative_to(out).as_posix() not in listed]
    if unlisted:
        raise HandoffError(f"files of unknown origin in {out}: {' '.join(str(path) for path in unlisted)}")

    lines = [f"# hand-off {rev}, assembled at commit {commit}" + (" with uncommitted changes" if changed else ""),
             "file\tsha256\tbytes\tmade_by\tfrom\tcommit"]
    for target, source, made_by in rows:
        path = out / target
        tree = f"{commit} (uncommitted)" if source in changed else commit
        lines.append("\t".join([target, sha256(path), str(path.stat().st_size), made_by, source, tree]))
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {out / MANIFEST}")


def manifest(args):
    write_manifest(Path(args.out), Path(args.sources), args.rev, [tuple(entry) for entry in args.add or ()])


# ----------------------------------------------------------------------
# View against flat timing
# ----------------------------------------------------------------------

def read_slacks(files):
    slacks = {}
    for name in files:
        for line in Path(name).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 7:
                raise HandoffError(f"unreadable line in {name}: {line}")
            side, corner, port, direction, check, slack, anchor = fields
            slacks[(corner, port, check)] = (direction, float(slack), None if anchor == "-" else float(anchor))
    if not slacks:
        raise HandoffError(f"no slack in {' '.join(files)}")
    return slacks


def compare(args):
    flat = read_slacks(args.flat)
    view = read_slacks(args.view)
    if set(flat) != set(view):
        raise HandoffError(f"flat and view sessions timed different checks: {sorted(set(flat) ^ set(view))}")

    rows = []
    for key in sorted(flat, key=lambda key: (CORNERS.index(key[0]), key[1], key[2])):
        corner, port, check = key
        direction, flat_slack, anchor = flat[key]
        _, view_slack, _ = view[key]
        if anchor is None:
            raise HandoffError(f"the flat session gave no anchor for {port} {check} at {corner}")
        # The budget counts from the anchor in the flat session and from
        # the clock edge at the view's pin, so the view's slack moves by
        # the anchor: later inputs lose setup and gain hold, later
        # output captures the reverse.
        sign = (-1 if check == "setup" else 1) * (1 if direction == "input" else -1)
        anchored = view_slack + sign * anchor
        rows.append((port, check, corner, flat_slack, anchored, anchored - flat_slack, anchor))

    worst = max(abs(row[5]) for row in rows)
    verdict = "PASS" if worst <= args.limit else "FAIL"
    level, inputs = LEVELS[args.level]
    text = [
        f"{level} timing view against flat timing, func mode at {args.period} ps, revision {args.rev}",
        "",
        f"Flat timing reads {inputs}. The view session reads the",
        f"{level.lower()}'s Liberty view as its only cell, with the same SDC. The port budgets count",
        "from the reference register of the flat session (anchor), which the view lacks, so",
        "the view's slack is taken at that anchor.",
        "",
        f"{'port':<22} {'check':<6} {'corner':<6} {'flat_ps':>9} {'view_ps':>9} {'diff_ps':>8} {'anchor_ps':>10}  verdict",
    ]
    for port, check, corner, flat_slack, anchored, difference, anchor in rows:
        mark = "PASS" if abs(difference) <= args.limit else "FAIL"
        text.append(f"{port:<22} {check:<6} {corner:<6} {flat_slack:>9.2f} {anchored:>9.2f} {difference:>+8.2f} {anchor:>10.2f}  {mark}")
    text += ["", f"{verdict} {Path(args.out).stem}  worst difference {worst:.2f} ps, limit {args.limit:g} ps, {len(rows)} checks"]
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if verdict == "PASS" else 1


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("--rev", required=True)
    command.add_argument("--engine-def", required=True)
    command.add_argument("--cluster-def", required=True)
    command.add_argument("--engine-gds-name", default="rxe_engine.gds")
    command.add_argument("--cluster-gds-name", default="rxe_cluster.gds")
    command.add_argument("--hint", default="")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=check_inputs)

    command = commands.add_parser("abstract")
    command.add_argument("--engine", default="rxe_engine")
    command.add_argument("--views", required=True)
    command.add_argument("stamps", nargs="+")
    command.set_defaults(run=check_abstract)

    command = commands.add_parser("assemble")
    command.add_argument("--rev", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--sources", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=assemble)

    command = commands.add_parser("parasitics")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", required=True, choices=CORNERS)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--session", required=True)
    command.add_argument("--signoff-only", action="store_true", help="print nothing where no sign-off run names the DEF")
    command.add_argument("runs", nargs="*")
    command.set_defaults(run=parasitics)

    command = commands.add_parser("manifest")
    command.add_argument("--rev", required=True)
    command.add_argument("--sources", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--add", nargs=3, action="append", metavar=("FILE", "FROM", "MADE_BY"))
    command.set_defaults(run=manifest)

    command = commands.add_parser("compare")
    command.add_argument("--rev", required=True)
    command.add_argument("--level", required=True, choices=sorted(LEVELS))
    command.add_argument("--period", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--flat", nargs="+", required=True)
    command.add_argument("--view", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        status = args.run(args)
    except HandoffError as error:
        print(f"handoff: {error}")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
