#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
KINDS = ["internal", "switching", "leakage"]
OTHER_FIGURES = ["power_mw", "workload_ns", "workload_energy_nj"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The groups and the kinds are two splits of the same total, so each must add up to it.
TOLERANCE = 0.001


class SplitError(Exception):
    pass


class Level:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder


# REPORT
def read_report(level):
    path = os.path.join(level.folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise SplitError(f"report.json cannot be read: {error}")
    if report.get("name") != level.name:
        raise SplitError(f"report.json is the report of {report.get('name')!r}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise SplitError("report.json holds no power check")
    level.status = power.get("status")

    figures = power.get("figures", {})
    level.figures = {}
    wanted = [f"{name}_power_mw" for name in GROUPS + KINDS] + OTHER_FIGURES
    for name in wanted:
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise SplitError(f"the power check gives no figure {name}")
        level.figures[name] = float(value)
    unknown = sorted(set(figures) - set(wanted))
    if unknown:
        raise SplitError(f"the power check gives figures that the split does not know: {', '.join(unknown)}")

    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    found = re.fullmatch(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not found:
        raise SplitError(f"the power check's total item cannot be read: {items.get('total')!r}")
    level.run, level.mode, level.corner = found.groups()
    found = re.fullmatch(r"([\d.]+) % \(at least [\d.]+\), of (\d+) pins", items.get("annotated", ""))
    if not found:
        raise SplitError(f"the power check's annotated item cannot be read: {items.get('annotated')!r}")
    level.annotated = (float(found.group(1)), int(found.group(2)))
    level.notes = power.get("notes", [])

    definitions = [(path, digest) for path, digest in report.get("inputs", {}).items()
                   if path.endswith(".def") and f"/{level.name}/" in path]
    if len(definitions) != 1:
        raise SplitError(f"report.json names {len(definitions)} final DEFs of {level.name}, expected 1")
    level.def_path, level.def_digest = definitions[0]


# INSTANCES
def read_instances(level):
    path = os.path.join(level.folder, "power", "instances.tsv")
    level.instances = []
    level.kinds = {}
    try:
        with open(path) as source:
            header = source.readline().rstrip("\n").split("\t")
            if header != INSTANCE_HEADER:
                raise SplitError(f"power/instances.tsv has the header {header}")
            for number, line in enumerate(source, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(INSTANCE_HEADER):
                        raise ValueError
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise SplitError(f"power/instances.tsv line {number} cannot be read: {line.strip()[:80]!r}")
                level.instances.append((fields[0], fields[1], values[3] * 1000))
                level.kinds[fields[0]] = [value * 1000 for value in values[:3]]
    except OSError as error:
        raise SplitError(f"power/instances.tsv cannot be read: {error}")
    if not level.instances:
        raise SplitError("power/instances.tsv lists no instance")

    level.macro_cells = set()
    libraries = sorted(glob.glob(os.path.join(level.folder, "power", "macro*.lib")))
    for library in libraries:
        with open(library) as source:
            found = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', source.read(), re.M)
        if not found:
            raise SplitError(f"power/{os.path.basename(library)} names no cell")
        level.macro_cells.add(found.group(1))
    if not level.macro_cells:
        raise SplitError("power/ holds no macro Liberty file")


# ACTIVITY
def read_activity(level):
    path = os.path.join(level.folder, "activity", "run.log")
    level.clocks = []
    try:
        with open(path) as source:
            for line in source:
                if not line.startswith("SIGNOFF clock"):
                    continue
                found = re.fullmatch(r"SIGNOFF clock (\S+) ([\d.]+) (\d+)", line.strip())
                if not found:
                    raise SplitError(f"activity/run.log line cannot be read: {line.strip()!r}")
                level.clocks.append((found.group(1), float(found.group(2)), int(found.group(3))))
    except OSError as error:
        raise SplitError(f"activity/run.log cannot be read: {error}")
    if not level.clocks:
        raise SplitError("activity/run.log gives no clock of the workload")


# SPLIT
def close(value, total):
    return abs(value - total) <= TOLERANCE * max(abs(total), 1e-9)


def split(level, levels):
    figures = level.figures
    total = figures["power_mw"]
    groups = sum(figures[f"{name}_power_mw"] for name in GROUPS)
    if not close(groups, total):
        raise SplitError(f"the groups add up to {groups:.3f} mW, not to the total of {total:.3f} mW")

    # A hardened block counts at the top with the power of its own run, and its instances carry none.
    level.blocks = []
    for note in level.notes:
        found = re.fullmatch(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if not found:
            continue
        block, stated = found.group(1), float(found.group(2))
        names = [name for name, cell, _ in level.instances if cell == block]
        if not names:
            raise SplitError(f"the power check counts {block}, and power/instances.tsv holds no instance of it")
        own = levels.get(block)
        power = own.figures["power_mw"] if own else stated
        if own and round(power, 2) != stated:
            raise SplitError(f"the top's run counted {block} at {stated} mW, and its own folder gives {power:.3f} mW")
        level.blocks.append((block, names, power))
    block_power = sum(len(names) * power for _, names, power in level.blocks)
    kinds = sum(figures[f"{name}_power_mw"] for name in KINDS) + block_power
    if not close(kinds, total):
        raise SplitError(f"internal, switching, leakage and blocks add up to {kinds:.3f} mW, not to {total:.3f} mW")

    block_cells = {block for block, _, _ in level.blocks}
    level.memories = [(name, cell, power) for name, cell, power in level.instances
                      if cell in level.macro_cells and cell not in block_cells]
    macro = sum(power for _, _, power in level.memories) + block_power
    if not close(macro, figures["macro_power_mw"]):
        raise SplitError(f"the memories and blocks add up to {macro:.3f} mW, not to the macro group's "
                         f"{figures['macro_power_mw']:.3f} mW")


# ENGINES AT THE TOP'S ACTIVITY
# A sign-off run of the block with the top's bench (make engine-power-in-top) gives one instance's
# power at the activity that it has in the top's workload. It must be the block's own layout and
# that workload: the top's bench run and the cycles of each of the top's clocks that the block has.
def names_of(top):
    return [name for _, names, _ in top.blocks for name in names]


def check_in_top(level, block, top):
    if level.def_digest != block.def_digest:
        raise SplitError(f"the run read {level.def_path} {level.def_digest[:12]}, the block's own run "
                         f"{block.def_digest[:12]}: not the same layout")
    if level.run != top.run:
        raise SplitError(f"the bench run is {level.run}, the top's is {top.run}")
    top_clocks = {name: (period, cycles) for name, period, cycles in top.clocks}
    for name, period, cycles in level.clocks:
        if top_clocks.get(name) != (period, cycles):
            raise SplitError(f"clock {name} runs {cycles:,} cycles of {period:g} ns, the top's workload "
                             f"{top_clocks.get(name)}: this is not the top's workload")
    if level.instance not in names_of(top):
        raise SplitError(f"the top holds no hardened block {level.instance}")


# TABLES
def table(rows, title):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for index, row in enumerate(rows):
        lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def share(value, total):
    return f"{value:.3f} ({100 * value / total:.1f}%)"


def document(levels, run, in_top):
    inputs = ", ".join(f"``{level.def_path}`` {level.def_digest[:12]}" for level in levels)
    source = f"run {run}" if run else "a run that was not named"
    parts = [
        "Power split\n===========",
        "Generated by ``flow/scripts/power_split.py`` (``make power-split``) from the sign-off output folders "
        f"of {source}. It reads each level's ``report.json`` (the power check's figures, items and notes), "
        "``power/instances.tsv``, ``power/macro*.lib`` and ``activity/run.log``. Do not edit. The sign-off "
        f"read the final DEFs with these digests: {inputs}.",
    ]

    rows = [("level", "bench run", "mode", "corner", "clocks", "simulated", "energy", "annotated pins")]
    for level in levels:
        clocks = ", ".join(f"{name} {period:g} ns, {cycles:,} cycles" for name, period, cycles in level.clocks)
        rows.append((f"``{level.name}``", f"``{level.run}``", level.mode, level.corner, clocks,
                     f"{level.figures['workload_ns'] / 1000:,.1f} us",
                     f"{level.figures['workload_energy_nj'] / 1000:,.2f} uJ",
                     f"{level.annotated[0]:g}% of {level.annotated[1]:,}"))
    parts.append(table(rows, "Workload of the power check"))

    rows = [("level", *GROUPS, "total")]
    for level in levels:
        total = level.figures["power_mw"]
        rows.append((f"``{level.name}``", *[share(level.figures[f"{name}_power_mw"], total) for name in GROUPS],
                     f"{total:.3f}"))
    parts.append(table(rows, "Power by group (mW, share of the level's total)"))

    rows = [("level", *KINDS, "hardened blocks", "total")]
    for level in levels:
        total = level.figures["power_mw"]
        blocks = sum(len(names) * power for _, names, power in level.blocks)
        blocks = " + ".join(f"{len(names)} x {power:.3f}" for _, names, power in level.blocks) + \
            f" = {share(blocks, total)}" if level.blocks else "none"
        rows.append((f"``{level.name}``", *[share(level.figures[f"{name}_power_mw"], total) for name in KINDS],
                     blocks, f"{total:.3f}"))
    parts.append(table(rows, "Power by kind (mW, share of the level's total)"))

    rows = [("level", "instance", "cell", "power (mW)")]
    for level in levels:
        for block, names, power in level.blocks:
            rows += [(f"``{level.name}``", f"``{name}``", f"``{block}``", f"{power:.3f}, its own run") for name in names]
        rows += [(f"``{level.name}``", f"``{name}``", f"``{cell}``", f"{power:.3f}")
                 for name, cell, power in sorted(level.memories)]
    parts.append(table(rows, "Macro group by instance"))

    if in_top:
        parts.append(in_top_section(levels, in_top))

    notes = [f"- ``{level.name}``: {note}" for level in levels for note in level.notes]
    parts.append("Notes of the power check:\n\n" + "\n".join(notes) if notes else "The power check gives no notes.")
    return "\n\n".join(parts) + "\n"


def in_top_section(levels, in_top):
    block, top = levels[0], levels[-1]
    own = block.figures["power_mw"]
    rows = [("instance", "bench run", "clocks", *GROUPS, "total", "against its own run")]
    for level in in_top:
        total = level.figures["power_mw"]
        # The bench places every copy of the block, and the activity log gives the clock of each.
        clocks = ", ".join(dict.fromkeys(f"{name} {cycles:,} cycles" for name, _, cycles in level.clocks))
        rows.append((f"``{level.instance}``", f"``{level.run}``", clocks,
                     *[f"{level.figures[f'{name}_power_mw']:.3f}" for name in GROUPS],
                     f"{total:.3f}", f"{100 * (total - own) / own:+.1f}%"))
    counted = sum(len(names) * power for _, names, power in top.blocks)
    measured = sum(level.figures["power_mw"] for level in in_top)
    text = [
        "Engines at the top's activity\n-----------------------------",
        f"The top's power check counts each ``{block.name}`` with the {own:.3f} mW of its own bench. "
        f"A sign-off run of ``{block.name}``'s power check with the top's bench, one for each "
        "instance that it names (``make engine-power-in-top``), gives each engine's power at the activity that it has in the top's "
        f"workload, on the same layout (``{block.def_path}`` {block.def_digest[:12]} in every run), "
        "extraction and corner.",
        table(rows, f"{block.name} at the top's activity (mW)"),
    ]
    if len(in_top) == len(names_of(top)):
        text.append(f"Together the {len(in_top)} instances take {measured:.3f} mW at the top's activity, against the "
                    f"{counted:.3f} mW that the top's check counts; the top at its own workload is then "
                    f"{top.figures['power_mw'] - counted + measured:.3f} mW in place of "
                    f"{top.figures['power_mw']:.3f} mW.")
    return "\n\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER, the block first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="the run and commit, as the run records name them")
    parser.add_argument("--in-top", action="append", default=[],
                        help="INSTANCE=FOLDER, a run of the block with the top's bench at that instance")
    options = parser.parse_args()

    levels = {}
    for entry in options.level:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            print(f"FAIL power split: {entry!r} is not NAME=FOLDER")
            return 1
        levels[name] = Level(name, folder)

    # Every level is read before any is split, since the top's split needs the block's total.
    for step in (read_report, read_instances, read_activity, lambda level: split(level, levels)):
        for level in levels.values():
            try:
                step(level)
            except SplitError as error:
                print(f"FAIL power split of {level.name}: {error}")
                return 1

    ordered = list(levels.values())
    in_top = []
    for entry in options.in_top:
        instance, _, folder = entry.partition("=")
        if not instance or not folder:
            print(f"FAIL power split: {entry!r} is not INSTANCE=FOLDER")
            return 1
        level = Level(ordered[0].name, folder)
        level.instance = instance
        try:
            for step in (read_report, read_instances, read_activity, lambda level: split(level, {})):
                step(level)
            check_in_top(level, ordered[0], ordered[-1])
        except SplitError as error:
            print(f"FAIL power split of {ordered[0].name} at {instance}: {error}")
            return 1
        in_top.append(level)

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as out:
        out.write(document(ordered, options.run, in_top))
    for level in levels.values():
        print(f"PASS power split of {level.name}: {level.figures['power_mw']:.3f} mW in {len(GROUPS)} groups, "
              f"run {level.run}")
    for level in in_top:
        print(f"PASS power split of {level.name} at {level.instance}: {level.figures['power_mw']:.3f} mW "
              f"at the top's activity, run {level.run}")
    print(f"power split: {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
