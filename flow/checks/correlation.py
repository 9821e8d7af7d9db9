import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CHECKS = {"setup": ("max", "slow"), "hold": ("min", "fast")}
MAX_ROLES = {"setup", "latch setup", "output setup", "recovery"}
MIN_ROLES = {"hold", "output hold", "removal"}
LIMIT_NS = 0.050


class Refusal(Exception):
    pass


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def need(path, what):
    if not Path(path).is_file():
        raise Refusal(f"{what} {path} is missing")
    return Path(path)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Refusal(f"{where}: '{text}' is no number") from None


# SIGN-OFF OUTPUT
def corner_folder(signoff, name):
    folder = Path(signoff) / "timing" / "func" / name
    if not folder.is_dir():
        raise Refusal(f"no timing folder {folder}")
    return folder


def signoff_slacks(signoff, corners):
    """Every endpoint's worst slack as the sign-off lists it, keyed by check, start and end."""
    found = {}
    worst = {}
    for check, (side, role) in CHECKS.items():
        roles = MAX_ROLES if side == "max" else MIN_ROLES
        facts = need(corner_folder(signoff, corners[role]) / "sta.tsv", "sign-off facts")
        for index, line in enumerate(facts.read_text().splitlines(), 1):
            fields = line.split("\t")
            where = f"{facts}:{index}"
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Refusal(f"{where}: cannot read the slack line '{line}'")
                if fields[1] != side:
                    continue
                if fields[2] not in roles:
                    raise Refusal(f"{where}: unknown check '{fields[2]}'")
                found[(check, fields[6], fields[5])] = {"slack": number(fields[4], where), "role": fields[2]}
            elif fields[0] == "worst" and fields[1] == side:
                if len(fields) != 3:
                    raise Refusal(f"{where}: cannot read the worst line '{line}'")
                worst[check] = number(fields[2], where)
        if check not in worst:
            raise Refusal(f"{facts} gives no worst {side} slack")
    return found, worst


ROW_PIN = re.compile(r"^\s*(?:-?[0-9.]+\s+)*?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)$")
ROW_EXTERNAL = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+((?:input|output) external delay)$")
ROW_NAMED = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([a-z_][a-z_ ()]*[a-z)])$")
ROW_TIME = re.compile(r"^\s*(-?[0-9.]+)\s+(data arrival time|data required time)$")
ROW_SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$")
BORROW = re.compile(r"^[a-z][a-z ]+\s+-?[0-9.]+$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")


def report_paths(report):
    """The full paths of one sign-off report, with their figures. A line of no known form stops the run."""
    paths = []
    path = None
    section = None
    lines = need(report, "sign-off path report").read_text().splitlines()
    for index, line in enumerate(lines, 1):
        where = f"{report}:{index}"
        text = line.strip()
        header = HEADER.match(line)
        if header:
            key, value = header.groups()
            if key == "Startpoint":
                path = {"rows": [], "required_rows": [], "where": where}
                paths.append(path)
                section = "head"
            if path is None:
                raise Refusal(f"{where}: '{line}' before any Startpoint")
            path[key] = value.split(" (")[0]
            continue
        if re.match(r"^\[(WARNING|INFO) [A-Z]+-[0-9]+\] ", line):
            continue
        if not text or set(text) == {"-"} or text.startswith("Fanout") or text == "Time Borrowing Information":
            if text.startswith("Fanout") and path is not None:
                section = "data"
            continue
        if path is None:
            raise Refusal(f"{where}: cannot read '{line}'")
        if section == "head" and text.startswith("("):
            continue
        time_row = ROW_TIME.match(line)
        slack_row = ROW_SLACK.match(line)
        pin_row = ROW_PIN.match(line)
        named_row = ROW_EXTERNAL.match(line) or ROW_NAMED.match(line)
        if slack_row:
            path["slack"] = float(slack_row.group(1))
            section = "borrow"
        elif time_row:
            value = float(time_row.group(1))
            if time_row.group(2) == "data arrival time" and "arrival" not in path:
                path["arrival"] = value
                section = "required"
            elif time_row.group(2) == "data required time" and "required" not in path:
                path["required"] = value
                section = "summary"
        elif section == "borrow" and BORROW.match(text):
            continue
        elif pin_row and section in ("data", "required"):
            delay, time, _, name, cell = pin_row.groups()
            row = {"name": name, "cell": cell, "delay": float(delay), "time": float(time)}
            path["rows" if section == "data" else "required_rows"].append(row)
        elif named_row and section in ("data", "required"):
            delay, time, name = named_row.group(1), named_row.group(2), named_row.groups()[-1]
            row = {"name": name, "cell": None, "delay": float(delay), "time": float(time)}
            path["rows" if section == "data" else "required_rows"].append(row)
        else:
            raise Refusal(f"{where}: cannot read '{line}'")
    return [figures_of(path) for path in paths]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def figures_of(path):
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "arrival", "required", "slack"):
        if key not in path:
            raise Refusal(f"{path['where']}: the path has no {key}")
    start = path["Startpoint"]
    rows = path["rows"]
    edge = next((row["time"] for row in rows if row["cell"] is None and row["name"].startswith("clock ")
                 and row["name"].endswith("edge)")), 0.0)
    start_rows = [index for index, row in enumerate(rows) if row["cell"] is not None and instance_of(row["name"]) == start]
    external = [index for index, row in enumerate(rows) if row["name"] == "input external delay"]
    if external:
        start_pin = start
        before = rows[external[0] - 1] if external[0] > 0 else None
        launch = before["time"] - edge if before else None
    elif len(start_rows) >= 2:
        start_pin = rows[start_rows[1]]["name"]
        launch = rows[start_rows[0]]["time"] - edge
    else:
        raise Refusal(f"{path['where']}: cannot find the start pin of {start}")
    pins = [row for row in rows if row["cell"] is not None]
    end_pin = pins[-1]["name"]
    required_rows = path["required_rows"]
    capture_edge = next((row["time"] for row in required_rows if row["cell"] is None and row["name"].startswith("clock ")
                         and row["name"].endswith("edge)")), None)
    capture_pins = [row for row in required_rows if row["cell"] is not None]
    capture = capture_pins[-1]["time"] - capture_edge if capture_pins and capture_edge is not None else None

    def named(pattern):
        return next((row["delay"] for row in required_rows if row["cell"] is None and re.fullmatch(pattern, row["name"])), None)

    return {"group": path["Path Group"], "type": path["Path Type"], "start": start_pin, "end": end_pin,
            "slack": path["slack"], "arrival": path["arrival"], "required": path["required"],
            "launch": launch, "capture": capture, "uncertainty": named("clock uncertainty"),
            "pessimism": named("clock reconvergence pessimism"),
            "margin": named(r"library (setup|hold|recovery|removal) time")}


def signoff_script_list(script, variable):
    text = need(script, "sign-off timing script").read_text()
    match = re.search(r'^set ::so::%s (?:\[list (.*)\]|"(.*)")$' % re.escape(variable), text, re.M)
    if not match:
        raise Refusal(f"{script} sets no ::so::{variable}")
    if match.group(2) is not None:
        return [match.group(2)]
    return re.findall(r'"([^"]*)"', match.group(1))


# SESSIONS OF THE ROUTER'S TIMER
def session_rows(file):
    rows = {}
    worst = {}
    for index, line in enumerate(need(file, "session output").read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{file}:{index}"
        if fields[0] == "worst" and len(fields) == 4:
            worst[fields[1]] = number(fields[3], where)
        elif fields[0] == "path" and len(fields) == 14:
            values = [None if value == "-" else number(value, where) for value in fields[6:]]
            keys = ("slack", "arrival", "required", "launch", "capture", "uncertainty", "pessimism", "margin")
            row = dict(zip(keys, values), origin=fields[3])
            rows.setdefault((fields[1], fields[4], fields[5]), row)
        elif fields[0] == "missing" and len(fields) == 6:
            rows.setdefault((fields[1], fields[4], fields[5]), None)
        else:
            raise Refusal(f"{where}: cannot read '{line}'")
    return rows, worst


def own_paths(rows, check, count):
    own = [(row["slack"], key) for key, row in rows.items() if row and row["origin"] == "own" and key[0] == check]
    return [key for _, key in sorted(own)[:count]]


def write_paths(file, keys):
    lines = [f"{check}\t{CHECKS[check][1]}\t{start}\t{end}" for check, start, end in keys]
    Path(file).write_text("".join(line + "\n" for line in lines))


def corners_of(pairs):
    corners = dict(pair.split("=", 1) for pair in pairs)
    if set(corners) != {"slow", "fast"}:
        raise Refusal("give the sign-off corner names as slow=NAME and fast=NAME")
    return corners


# COMMANDS
def signoff_paths(arguments):
    corners = corners_of(arguments.corner)
    slacks, _ = signoff_slacks(arguments.signoff, corners)
    keys = []
    for check in CHECKS:
        ranked = sorted((value["slack"], key) for key, value in slacks.items() if key[0] == check)
        if len(ranked) < arguments.count:
            raise Refusal(f"the sign-off lists {len(ranked)} {check} paths, fewer than {arguments.count}")
        keys += [key for _, key in ranked[:arguments.count]]
    write_paths(arguments.out, keys)


def union(arguments):
    listed = [tuple(line.split("\t")) for line in need(arguments.paths, "path list").read_text().splitlines() if line]
    keys = [(check, start, end) for check, _, start, end in listed]
    rows, _ = session_rows(arguments.session)
    for check in CHECKS:
        keys += [key for key in own_paths(rows, check, arguments.count) if key not in keys]
    write_paths(arguments.out, keys)


def signoff_libraries(arguments):
    script = corner_folder(arguments.signoff, arguments.corner) / "sta.tcl"
    here = Path(signoff_script_list(script, "here")[0])
    root = signoff_script_list(script, "root")[0].rstrip("/")
    own_root = str(here.parents[2])
    inputs = json.loads(need(Path(arguments.signoff) / "report.json", "sign-off report").read_text())["inputs"]
    mapping = dict(pair.split("=", 1) for pair in arguments.map)
    found = []
    for library in signoff_script_list(script, "libs"):
        local = library
        if library.startswith(own_root + "/"):
            local = str(Path(arguments.signoff) / library[len(own_root) + 1:])
        elif library.startswith(root + "/"):
            relative = library[len(root) + 1:]
            prefix = next((key for key in mapping if relative.startswith(key + "/")), None)
            if prefix is None:
                raise Refusal(f"the sign-off read {relative} of its checkout, and no --map names it")
            local = mapping[prefix] + relative[len(prefix):]
            if relative in inputs and inputs[relative] != digest(need(local, "library")):
                raise Refusal(f"{local} differs from the {relative} that the sign-off read")
        found.append(str(need(local, "sign-off library")))
    Path(arguments.out).write_text(" ".join(found) + "\n")


def sdc_lines(file, pattern):
    lines = need(file, "constraints").read_text().splitlines()
    return sorted({re.sub(r"\s+", " ", line.strip()) for line in lines if re.match(pattern, line.strip())})


def table(arguments):
    corners = corners_of(arguments.corner)
    slacks, worst = signoff_slacks(arguments.signoff, corners)
    reported = {}
    for check, (side, role) in CHECKS.items():
        folder = corner_folder(arguments.signoff, corners[role])
        for path in report_paths(folder / f"{check}.rpt"):
            key = (check, path["start"], path["end"])
            listed = slacks.get(key)
            if listed is None or abs(listed["slack"] - path["slack"]) > 0.0001:
                raise Refusal(f"{folder / (check + '.rpt')}: {path['start']} to {path['end']} at {path['slack']} ns "
                              f"is not the endpoint's slack in sta.tsv")
            reported[key] = path

    # INPUTS AGAINST WHAT THE SIGN-OFF READ
    inputs = json.loads(need(Path(arguments.signoff) / "report.json", "sign-off report").read_text())["inputs"]
    checked = {}
    for name, file in (("layout", arguments.layout), ("constraints", arguments.signoff_sdc)):
        want = digest(need(file, name))
        keys = [key for key, value in inputs.items() if value == want]
        if not keys:
            raise Refusal(f"the sign-off read no {name} equal to {file}")
        checked[name] = {"key": keys[0], "digest": want[:12]}
    engine_views = {}
    for file in arguments.engine_view:
        key = next((key for key in inputs if key.endswith("/" + Path(file).name)), None)
        if key is None:
            raise Refusal(f"the sign-off read no view named {Path(file).name}")
        engine_views[Path(file).name] = {"same": inputs[key] == digest(need(file, "engine view")),
                                         "digest": digest(file)[:12]}

    sessions = {}
    session_worst = {}
    for pair in arguments.session:
        name, file = pair.split("=", 1)
        sessions[name], session_worst[name] = session_rows(file)
    steps = arguments.steps
    if steps[0] != "flow" or any(name not in sessions for name in steps + ["one_corner_slow", "one_corner_fast"]):
        raise Refusal("the steps must start with flow, and every step and both one-corner sessions need a session")

    listed = [tuple(line.split("\t")) for line in need(arguments.paths, "path list").read_text().splitlines() if line]
    signoff_ten = set()
    flow_ten = set()
    for check in CHECKS:
        ranked = sorted((value["slack"], key) for key, value in slacks.items() if key[0] == check)
        signoff_ten |= {key for _, key in ranked[:arguments.count]}
        flow_ten |= set(own_paths(sessions["flow"], check, arguments.count))
    paths = []
    for check, _, start, end in listed:
        key = (check, start, end)
        session_values = {}
        for name in sessions:
            rows = sessions[name]
            if key not in rows:
                if name.startswith("one_corner") and CHECKS[check][1] not in name:
                    continue
                raise Refusal(f"session {name} did not report {check} {start} to {end}")
            session_values[name] = rows[key]
        if session_values["flow"] is None:
            raise Refusal(f"the flow's session cannot time the sign-off's {check} path {start} to {end}")
        last = "one_corner_" + CHECKS[check][1]
        signoff_value = slacks.get(key)
        origin = ("S" if key in signoff_ten else "") + ("F" if key in flow_ten else "")
        paths.append({"check": check, "start": start, "end": end, "origin": origin, "role": signoff_value["role"] if signoff_value else None,
                      "signoff": signoff_value["slack"] if signoff_value else None,
                      "signoff_endpoint": min((value["slack"] for other, value in slacks.items()
                                               if other[0] == check and other[2] == end), default=None),
                      "reported": reported.get(key), "sessions": session_values, "last": last})

    # Port delays are compared without their reference pin, which each session picks for itself.
    written = {"flow": need(arguments.flow_sdc_written, "written constraints")}
    written.update({role: corner_folder(arguments.signoff, corners[role]) / "effective.sdc" for role in ("slow", "fast")})
    constraint_lines = {}
    references = {}
    folder = Path(arguments.flow_sdc_written).parent
    for role in ("slow", "fast"):
        written_alone = folder / f"one_corner_{role}.sdc"
        references[f"router, {role} alone"] = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]",
                                                                       need(written_alone, "constraints").read_text())))
    for name, file in written.items():
        references[name] = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", need(file, "constraints").read_text())))
    for label, pattern in (("uncertainty", r"set_clock_uncertainty"), ("derates", r"set_timing_derate"),
                           ("case analysis", r"set_case_analysis"), ("port delays", r"set_(input|output)_delay")):
        found = {name: [re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line) for line in sdc_lines(file, pattern)]
                 for name, file in written.items()}
        constraint_lines[label] = {"flow": found["flow"], "signoff": {role: found[role] for role in ("slow", "fast")}}

    result = {"level": arguments.level, "worst": worst, "session_worst": session_worst, "steps": steps,
              "paths": paths, "inputs": checked, "references": references, "engine_views": engine_views, "constraints": constraint_lines,
              "digests": {Path(file).name: digest(need(file, "input"))[:12] for file in arguments.digest}}
    Path(arguments.out).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")


# DOCUMENT
STEP_TITLES = {"vias": "vias", "extractor": "extractor", "rc": "RC corner", "library": "library",
               "constraints": "constraints", "session": "session", "timer": "timer"}


def ns(value):
    return "--" if value is None else f"{value:.3f}"


def ps(value):
    return "--" if value is None else f"{value * 1000:+.0f}"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def path_steps(path, steps):
    """Slack after each step, from the flow's session to the sign-off, and the step differences."""
    sessions = path["sessions"]
    chain = [("flow", sessions.get("flow"))]
    for name in steps[1:]:
        chain.append((name, sessions.get(name)))
    chain.append(("session", sessions.get(path["last"])))
    slacks = [(name, row["slack"] if row else None) for name, row in chain]
    differences = {}
    for (_, before), (name, after) in zip(slacks, slacks[1:]):
        differences[name] = None if before is None or after is None else after - before
    last = slacks[-1][1]
    differences["timer"] = None if path["signoff"] is None or last is None else path["signoff"] - last
    return slacks, differences


def signoff_figures(path):
    if path["reported"]:
        return path["reported"], ""
    row = path["sessions"].get(path["last"])
    return row, "*"


def level_section(result):
    level = result["level"]
    steps = result["steps"]
    lines = [level, "-" * len(level), ""]
    worst_rows = []
    for check, (_, corner) in CHECKS.items():
        worst_rows.append([check, corner, ns(result["session_worst"]["flow"].get(check)), ns(result["worst"][check])])
    lines += rst_table(f"Worst slack of {level} in func mode (ns)", ["check", "corner", "flow", "sign-off"], worst_rows)

    rows = []
    figure_rows = []
    step_rows = []
    causes = []
    for index, path in enumerate(result["paths"], 1):
        flow = path["sessions"]["flow"]
        signoff = path["signoff"]
        slacks, differences = path_steps(path, steps)
        reproduced = slacks[-1][1]
        shown = ns(signoff) if signoff is not None else (f"{ns(reproduced)}*" if reproduced is not None else "untimed")
        target = signoff if signoff is not None else reproduced
        total = None if target is None else target - flow["slack"]
        rows.append([index, path["check"], f"``{path['start']}``", f"``{path['end']}``", path["origin"],
                     ns(flow["slack"]), shown, ps(total)])
        figures, mark = signoff_figures(path)

        def pair(key):
            theirs = None if figures is None else figures.get(key)
            return f"{ns(flow.get(key))} / {ns(theirs)}{mark if theirs is not None else ''}"

        figure_rows.append([index, pair("arrival"), pair("required"), pair("launch"), pair("capture"),
                            pair("uncertainty")])
        step_rows.append([index] + [ps(differences.get(name)) for name in steps[1:] + ["session", "timer"]] + [ps(total)])
        if total is not None and abs(total) > LIMIT_NS:
            named = sorted(((value, name) for name, value in differences.items() if value is not None and abs(value) >= 0.010),
                           key=lambda item: -abs(item[0]))
            parts = ", ".join(f"{STEP_TITLES[name]} {ps(value)} ps" for value, name in named) or "no single step of 10 ps or more"
            launch = None if figures is None or figures.get("launch") is None or flow.get("launch") is None else figures["launch"] - flow["launch"]
            capture = None if figures is None or figures.get("capture") is None or flow.get("capture") is None else figures["capture"] - flow["capture"]
            kinder = "the flow is kinder" if total < 0 else "the sign-off is kinder"
            causes.append(f"- Path {index} ({path['check']}, {kinder}, {ps(total)} ps): {parts}. "
                          f"Launch clock {ps(launch)} ps and capture clock {ps(capture)} ps from the flow to the sign-off.")
        elif total is None:
            causes.append(f"- Path {index} ({path['check']}): the sign-off's session does not time it.")

    lines += rst_table(f"Ten worst paths of each timer, {level} (slack in ns, difference in ps)",
                       ["#", "check", "startpoint", "endpoint", "from", "flow", "sign-off", "difference"], rows)
    lines += rst_table(f"Path figures of {level}, flow / sign-off (ns)",
                       ["#", "data arrival", "required", "launch clock", "capture clock", "uncertainty"], figure_rows)
    lines += rst_table(f"Slack changes from the flow's session to the sign-off, {level} (ps)",
                       ["#"] + [STEP_TITLES[name] for name in steps[1:] + ["session", "timer"]] + ["total"], step_rows)
    if causes:
        lines += [f"Differences of more than {LIMIT_NS * 1000:.0f} ps, with every step of 10 ps or more:", ""] + causes + [""]
    else:
        lines += [f"No path differs by more than {LIMIT_NS * 1000:.0f} ps.", ""]

    constraint_rows = []
    for label, found in result["constraints"].items():
        for role in ("slow", "fast"):
            flow_only = sorted(set(found["flow"]) - set(found["signoff"][role]))
            signoff_only = sorted(set(found["signoff"][role]) - set(found["flow"]))
            constraint_rows.append([label, role, len(found["flow"]), len(found["signoff"][role]), len(flow_only), len(signoff_only)])
    lines += rst_table(f"Constraints as read by each timer, {level} (lines written back by each timer)",
                       ["kind", "corner", "flow", "sign-off", "flow only", "sign-off only"], constraint_rows)
    lines += ["Lines that only one timer holds, port delays without their reference pin:", ""]
    for label in ("uncertainty", "derates", "case analysis", "port delays"):
        found = result["constraints"][label]
        for role in ("slow", "fast"):
            for line in sorted(set(found["flow"]) ^ set(found["signoff"][role])):
                side = "flow" if line in found["flow"] else "sign-off"
                lines.append(f"- {label}, {role}, {side} only: ``{line}``")
    lines.append("")
    named = {"flow": "the flow's session (both corners)", "slow": "the sign-off at slow", "fast": "the sign-off at fast",
             "router, slow alone": "the router alone at slow", "router, fast alone": "the router alone at fast"}
    lines += ["The port delays count from these reference pins:", ""]
    lines += [f"- {named[name]}: " + ", ".join(f"``{pin}``" for pin in result["references"][name]) for name in named]
    lines.append("")
    if result["engine_views"]:
        same = all(view["same"] for view in result["engine_views"].values())
        names = ", ".join(f"``{name}`` ({view['digest']})" for name, view in sorted(result["engine_views"].items()))
        lines += [("Both timers read the same engine views: " if same else "The engine views differ between the timers: ") + names + ".", ""]
    return lines


def document(arguments):
    results = [json.loads(need(file, "level table").read_text()) for file in arguments.table]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "flow", "tests"], capture_output=True, text=True).stdout.strip()
    sources = "; ".join(f"{result['level']}: " + ", ".join(f"{name} {value}" for name, value in sorted(result["digests"].items()))
                        + f", sign-off of layout {result['inputs']['layout']['key']} ({result['inputs']['layout']['digest']})"
                        + f" and constraints {result['inputs']['constraints']['key']} ({result['inputs']['constraints']['digest']})"
                        for result in results)
    lines = [".. Generated by make correlation, which runs flow/checks/correlation.tcl in the router for each step and",
             f"   flow/checks/correlation.py, at commit {commit}{' with local changes' if dirty else ''}. Do not edit.",
             f"   Inputs by SHA-256 prefix: {sources}.", "",
             "Flow timing against sign-off", "============================", "",
             "Each level's final layout is timed in func mode by the flow's final stage and by the sign-off.",
             "The paths below are the ten worst setup paths at the slow corner and the ten worst hold paths at",
             "the fast corner of each timer, matched by startpoint and endpoint (from: S for the sign-off's ten,",
             "F for the flow's, SF for both). A slack marked * is the router's timing of the path with every",
             "input of the sign-off, because the sign-off's own report gives that path's figures only for its",
             "five worst paths of each group, or times another startpoint at that endpoint.", "",
             "The flow's session is timed again with one input changed at a time, in this order:", "",
             "- vias: the flow's extractor again, with each cut layer's resistance from the technology LEF",
             "  and the corner's capacitance scale (1.12 at slow, 0.88 at fast), as the flow's final stage does,",
             "- extractor: the sign-off's extraction of the corner, on the same RC,",
             "- library: the Liberty files that the sign-off read,",
             "- constraints: the sign-off's constraints, with scan_en tied low and every clock propagated,",
             "- session: one corner for each session and no wire settings, as the sign-off times,",
             "- timer: what remains between the router's timer and the sign-off's own figure.", "",
             "Each step's figure is the change of slack that it brings, positive where the sign-off is kinder.", ""]
    for result in results:
        lines += level_section(result)
    Path(arguments.out).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("signoff-paths")
    command.add_argument("--signoff", required=True)
    command.add_argument("--corner", action="append", required=True)
    command.add_argument("--count", type=int, default=10)
    command.add_argument("--out", required=True)
    command.set_defaults(run=signoff_paths)
    command = commands.add_parser("union")
    command.add_argument("--paths", required=True)
    command.add_argument("--session", required=True)
    command.add_argument("--count", type=int, default=10)
    command.add_argument("--out", required=True)
    command.set_defaults(run=union)
    command = commands.add_parser("libraries")
    command.add_argument("--signoff", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--map", action="append", default=[])
    command.add_argument("--out", required=True)
    command.set_defaults(run=signoff_libraries)
    command = commands.add_parser("table")
    command.add_argument("--level", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--corner", action="append", required=True)
    command.add_argument("--paths", required=True)
    command.add_argument("--session", action="append", required=True)
    command.add_argument("--steps", nargs="+", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--signoff-sdc", required=True)
    command.add_argument("--flow-sdc-written", required=True)
    command.add_argument("--engine-view", action="append", default=[])
    command.add_argument("--digest", action="append", default=[])
    command.add_argument("--count", type=int, default=10)
    command.add_argument("--out", required=True)
    command.set_defaults(run=table)
    command = commands.add_parser("document")
    command.add_argument("--table", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=document)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except Refusal as refusal:
        print(f"FAIL: {refusal}")
        sys.exit(1)


if __name__ == "__main__":
    main()
