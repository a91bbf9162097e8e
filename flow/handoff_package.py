#!/usr/bin/env python3
"""Sign-off summaries and the manifest of the block's hand-off package."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import tomllib

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
                 "workload_ns", "workload_energy_nj"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run, log):
    # The run's report, its verdict line and its date. report.json holds no date of its own, so the run's date is
    # the time that file was written.
    path = os.path.join(run, "report.json")
    for needed in (path, log):
        if not os.path.isfile(needed):
            sys.exit(f"no {needed}: the package needs a whole sign-off run")
    with open(path) as handle:
        report = json.load(handle)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
    if not lines:
        sys.exit(f"{log} has no SIGNOFF line")
    verdict = lines[-1]
    if verdict.split()[1] != report.get("verdict"):
        sys.exit(f"{log} ends on '{verdict}', but {path} gives the verdict {report.get('verdict')}")
    if report.get("early") or report.get("not_run"):
        sys.exit(f"{path} is from a partial run (early or --only), not a whole sign-off")
    date = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return report, verdict, date.strftime("%Y-%m-%d %H:%M UTC")


def figure(report, name):
    if name not in report["figures"]:
        sys.exit(f"the sign-off report has no figure {name}")
    return report["figures"][name]


def check_lines(report, name):
    if name not in report["checks"]:
        sys.exit(f"the sign-off report has no check {name}")
    check = report["checks"][name]
    lines = [f"check {name}: {check['status']}"]
    lines += [f"  {item['status']:5} {item['name']}  {item['text']}" for item in check["items"]]
    lines += [f"  note: {note}" for note in check["notes"]]
    return lines


def slack_rows(path, fields):
    # Rows of slack, below a heading line and a blank one in the read-back reports
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("Worst slack"):
        lines = lines[2:]
    rows = [line.split() for line in lines]
    if not rows or any(len(row) != fields for row in rows):
        sys.exit(f"{path} does not hold rows of {fields} fields")
    return rows


def run(args):
    # The package's files must be those that the run judged.
    report, verdict, date = read_run(args.run, args.log)
    if report["verdict"] not in args.accept:
        sys.exit(f"the sign-off run ended {report['verdict']}, and a package is made only after {' or '.join(args.accept)}")
    for pair in args.signed:
        judged, copy = pair.split("=") if "=" in pair else (pair, pair)
        if not os.path.isfile(copy):
            sys.exit(f"no {copy}")
        if judged not in report["inputs"]:
            sys.exit(f"the sign-off run does not list {judged} among its inputs")
        if sha256(copy) != report["inputs"][judged]:
            sys.exit(f"{copy} differs from the {judged} that the sign-off run judged")
    print(f"{verdict}, {date}: {len(args.signed)} files as the run judged them")
    return 0


def signoff(args):
    report, verdict, date = read_run(args.run, args.log)

    with open(args.config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if "workload" not in power:
        sys.exit(f"{args.config} names no power workload")
    lines = [f"Power of {args.top} in the sign-off run of {date}", "",
             f"workload  bench run {power['workload']}, {power.get('mode', 'first')} mode", ""]
    lines += [f"{name:24} {figure(report, name):10.4g}" for name in POWER_FIGURES]
    lines += [""] + check_lines(report, "power")
    write(os.path.join(args.out, "power.txt"), lines)

    drops = [item for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
    rails = sorted(item["name"].split("/", 1)[1] for item in drops)
    if rails != sorted(args.rail):
        sys.exit(f"the sign-off run gives the drop of {rails or 'no rail'}, not of {sorted(args.rail)}")
    lines = [f"Static IR drop of each rail in the sign-off run of {date}", ""]
    lines += [f"{name:24} {figure(report, name):10.4g}" for name in ("ir_drop_pct", "ir_drop_mv")]
    lines += [""] + check_lines(report, "ir")
    write(os.path.join(args.out, "ir_drop.txt"), lines)

    # Worst slack over the clocks: the committed SDC and the package's SDC of each corner, each read with one corner
    # in the session as in sign-off, and the run's own figure
    worst = {}
    for source, paths in (("committed", args.timing), ("package", args.readback)):
        for path in paths:
            mode = None
            if source == "package":
                mode, path = path.split("=")
            for row in slack_rows(path, 4 if mode else 5):
                corner, check, clock, slack = row[-4:]
                key = (mode or row[0], corner, check)
                if slack == "none":
                    sys.exit(f"{path}: {clock} has no {check} path")
                found = worst.setdefault(key, {})
                found[source] = min(float(slack), found.get(source, float(slack)))
    lines = [f"Worst slack (ns) over the clocks, from the package's reports and the sign-off run of {date}", "",
             f"{'mode':6} {'corner':13} {'check':6} {'committed SDC':>14} {'package SDC':>12} {'sign-off':>9}"]
    for (mode, corner, check), slack in worst.items():
        if len(slack) != 2:
            sys.exit(f"{mode} {corner} {check}: slack missing from the {' or '.join(set(('committed', 'package')) - set(slack))} reports")
        theirs = figure(report, f"{check}_slack_{mode}_{corner}_ns")
        lines.append(f"{mode:6} {corner:13} {check:6} {slack['committed']:14.3f} {slack['package']:12.3f} {theirs:9.3f}")
    if len(worst) != 2 * len(args.timing):
        sys.exit("the timing summaries and the read-back reports do not cover the same modes and corners")
    write(os.path.join(args.out, "timing", "summary.txt"), lines)
    return 0


def manifest(args):
    _, verdict, date = read_run(args.run, args.log)
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    state = "clean" if not changes else f"not clean, {len(changes)} paths changed or untracked"
    files = []
    for folder, _, names in os.walk(args.package):
        files += [os.path.relpath(os.path.join(folder, name), args.package) for name in names]
    files = sorted(name for name in files if name != os.path.basename(args.out))
    lines = [f"{args.top} hand-off package", "",
             f"commit    {commit} ({state})",
             f"sign-off  {verdict}",
             f"run date  {date}", ""]
    lines += [f"  {line[3:]} ({line[:2].strip()})" for line in changes]
    lines += [""] if changes else []
    lines += [f"{sha256(os.path.join(args.package, name))}  {name}" for name in files]
    write(args.out, lines)
    return 0


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("run", "signoff", "manifest"):
        command = commands.add_parser(name)
        command.add_argument("--run", required=True, help="the sign-off run's folder, with report.json")
        command.add_argument("--log", required=True, help="the sign-off run's printed output, ending on its verdict")
        command.add_argument("--top", default=os.environ.get("LEVEL") or "cid_top", help="the level in the package")
    judged = commands.choices["run"]
    judged.add_argument("--signed", action="append", required=True,
                        help="INPUT or INPUT=COPY: a file that the run judged, or it and its copy")
    judged.add_argument("--accept", action="append", required=True, help="a verdict that the run may have ended on")
    summaries = commands.choices["signoff"]
    summaries.add_argument("--config", required=True, help="the sign-off configuration, for the power workload")
    summaries.add_argument("--rail", action="append", required=True)
    summaries.add_argument("--timing", action="append", required=True, help="a timing session's summary.txt")
    summaries.add_argument("--readback", action="append", required=True, help="MODE=FILE: a read-back report")
    summaries.add_argument("--out", required=True, help="the package's reports folder")
    listing = commands.choices["manifest"]
    listing.add_argument("--package", required=True)
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"run": run, "signoff": signoff, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
