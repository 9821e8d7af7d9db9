#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]
NUMBERS = ["no", "one", "two", "three", "four", "five", "six"]


class CheckError(Exception):
    pass


def read_report(path):
    fields = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"([a-z ]+): (.*)", line.rstrip("\n"))
            if found:
                fields[found.group(1)] = found.group(2)
    needed = ["gate", "flag register", "address bit", "spare", "tie net", "new net", "cells changed", "nets rerouted"]
    needed += [f"cells {kind}" for kind in ("added", "removed", "moved", "resized")]
    missing = [name for name in needed if name not in fields]
    if missing:
        raise CheckError(f"{path} has no line for {', '.join(missing)}")
    return fields


def first_word(text):
    return text.split()[0].rstrip(",")


# WHAT THE REPORT SAYS
def derived(report):
    cells = report["cells changed"].split()
    nets = report["nets rerouted"].split()
    gate = first_word(report["gate"])
    gate_cell = re.search(r"\((\S+?)[,)]", report["gate"]).group(1)
    flag = re.sub(r"\$_\w+$", "", first_word(report["flag register"]))
    address = re.search(r"net (\S+)", report["address bit"]).group(1)
    spare = first_word(report["spare"])
    count = NUMBERS[len(nets)] if len(nets) < len(NUMBERS) else str(len(nets))
    reason = (f"the exchange flag's gate {gate} ({gate_cell} into {flag}) takes address bit {address} through the "
              f"spare inverter {spare}, which leaves its island's tie net {report['tie net']} and drives the new net "
              f"{report['new net']}; these {count} nets alone are routed again")
    goals = {f"cells_{kind}": int(report[f"cells {kind}"]) for kind in ("added", "removed", "moved", "resized")}
    goals["nets_rerouted"] = len(nets)
    return {"except": cells + nets, "reason": reason, "goals": goals}


def include_text(report_path, expected):
    lines = [f"# Written by eco/eco_except.py from {report_path}", "[frozen]",
             f"except = [{', '.join(json.dumps(name) for name in expected['except'])}]",
             f"reason = {json.dumps(expected['reason'])}"]
    for figure in FIGURES:
        lines += ["", "[[goal]]", f'figure = "{figure}"', f"max = {expected['goals'][figure]}"]
    return "\n".join(lines) + "\n"


# CONFIGURATION
# Included files add up as in the sign-off: tables merge by key and arrays of tables join.
def load_config(path, seen=()):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    includes = config.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {"files": [str(path)], "frozen": {}, "frozen_from": {}, "goal": [], "includes": includes}
    for include in includes:
        if include in seen or not Path(include).is_file():
            raise CheckError(f"{path} includes {include}, which cannot be read")
        part = load_config(include, seen + (include,))
        merge(merged, part)
    own = {"files": [], "frozen": config.get("frozen", {}), "goal": config.get("goal", []), "includes": [],
           "frozen_from": {key: str(path) for key in config.get("frozen", {})}}
    merge(merged, own)
    return merged


def merge(merged, part):
    merged["files"] += part["files"]
    for key, value in part["frozen"].items():
        if key in merged["frozen"]:
            raise CheckError(f"frozen.{key} is set in {merged['frozen_from'][key]} and {part['frozen_from'][key]}")
        merged["frozen"][key] = value
        merged["frozen_from"][key] = part["frozen_from"][key]
    merged["goal"] += part["goal"]


def check_engine(config_path, report_path, include_path):
    report = read_report(report_path)
    expected = derived(report)
    failures = []
    config = load_config(config_path)
    if include_path not in config["includes"]:
        failures.append(f"{config_path} does not include {include_path}")
    elif Path(include_path).read_text() != include_text(report_path, expected):
        failures.append(f"{include_path} is stale, it differs from what {report_path} gives")
    frozen = config["frozen"]
    for key in ("except", "reason"):
        where = config["frozen_from"].get(key)
        if where is not None and where != include_path:
            failures.append(f"frozen.{key} is set in {where}, it must come from {include_path} alone")
    listed = frozen.get("except", [])
    missing = [name for name in expected["except"] if name not in listed]
    extra = [name for name in listed if name not in expected["except"]]
    failures += [f"{name} changed, not in [frozen] except" for name in missing]
    failures += [f"{name} is in [frozen] except, not changed" for name in extra]
    if frozen.get("reason") != expected["reason"]:
        failures.append(f"[frozen] reason is not the report's: {frozen.get('reason')}")
    for figure in FIGURES:
        goals = [goal for goal in config["goal"] if goal.get("figure") == figure]
        bound = expected["goals"][figure]
        if len(goals) != 1 or goals[0].get("max") != bound or set(goals[0]) != {"figure", "max"}:
            failures.append(f"goal {figure} must be exactly one max = {bound}, it is {goals}")
    return failures, len(expected["except"])


# The top takes the engine as a macro, so the ECO changes none of its own cells or nets.
def check_top(config_path):
    failures = []
    config = load_config(config_path)
    if "except" in config["frozen"]:
        failures.append(f"{config_path} lists [frozen] except, but the ECO changes no cell or net of the top")
    for figure in ("cells_added", "cells_removed", "cells_resized"):
        goals = [goal for goal in config["goal"] if goal.get("figure") == figure]
        if len(goals) != 1 or goals[0].get("max") != 0:
            failures.append(f"top goal {figure} must be exactly one max = 0, it is {goals}")
    return failures


# RECORD ROWS
# With no cell added, removed or resized, each ECO level keeps the release's areas, outline and
# clock, and its record lists the same figures as the release's.
FIXED_FIGURES = ["cell_area_um2", "core_area_um2", "die_area_um2", "outline_aspect", "period_ns", "max_delays_ns"]


def check_record(record_path, report_path, levels):
    report = read_report(report_path)
    expected = derived(report)
    rows = {}
    with open(record_path) as source:
        for row in csv.DictReader(source):
            rows.setdefault(row["name"], {})[row["figure"]] = row["value"]
    failures = []
    unchanged = all(expected["goals"][f"cells_{kind}"] == 0 for kind in ("added", "removed", "resized"))
    for release, eco in levels:
        if release not in rows or eco not in rows:
            failures.append(f"{record_path} has no rows of {release if release not in rows else eco}")
            continue
        for figure in sorted(set(rows[release]) ^ set(rows[eco])):
            failures.append(f"{figure} is recorded for only one of {release} and {eco}")
        if not unchanged:
            print(f"note: the report lists cells added, removed or resized, so the areas of {eco} are not compared")
            continue
        for figure in FIXED_FIGURES:
            if figure in rows[release] and rows[release][figure] != rows[eco].get(figure):
                failures.append(f"{eco} {figure} is {rows[eco].get(figure)}, {release} has {rows[release][figure]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="the [frozen] except, reason and goals from the edit report")
    write.add_argument("report")
    write.add_argument("out")
    engine = commands.add_parser("engine", help="the engine configuration against the edit report")
    engine.add_argument("config")
    engine.add_argument("report")
    engine.add_argument("included")
    top = commands.add_parser("top", help="the top configuration, which the ECO does not change")
    top.add_argument("config")
    record = commands.add_parser("record", help="the ECO levels' record rows against the release's")
    record.add_argument("record")
    record.add_argument("report")
    record.add_argument("--level", nargs=2, action="append", metavar=("RELEASE", "ECO"), required=True)
    args = parser.parse_args()

    try:
        if args.command == "write":
            text = include_text(args.report, derived(read_report(args.report)))
            Path(args.out).write_text(text)
            print(f"eco_except: {args.out} written from {args.report}")
            return 0
        if args.command == "engine":
            failures, count = check_engine(args.config, args.report, args.included)
            passed = f"[frozen] except, reason and goals of {args.config} are the report's, {count} cells and nets"
        elif args.command == "top":
            failures = check_top(args.config)
            passed = f"{args.config} lists no [frozen] except and bounds the cells added, removed and resized at 0"
        else:
            failures = check_record(args.record, args.report, args.level)
            passed = f"the record rows of {', '.join(eco for _, eco in args.level)} agree with the report"
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL eco_except: {failure}")
    if failures:
        return 1
    print(f"PASS eco_except: {passed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
