#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

from power_split import GROUPS, KINDS, TOLERANCE, Level, SplitError, close, read_activity, read_instances, \
    read_report, split, table

TABLE_GROUPS = ["clock", "sequential", "combinational", "macro"]

# UNITS
# A capturing group goes to the first row whose pattern takes its name, and a group that no row
# takes stops the split. Resets, scan enable, scan data, the clock path and logic that reaches no
# capture are groups of their own.

UNITS = {
    "tdec_engine": [
        ("extrinsic: input delays", r"u_extrinsic\.(alpha_held|address_delay|exchange_delay|lambda_\w+_delay|symbol_delay"
                                    r"|(address|exchange|lambda_\w+|symbol)_(step|held)|g_gate\[[01]\]\.u_gate)"),
        ("extrinsic: level one", r"u_extrinsic\.(g_level_one\..*|first_address|first_exchange|first_symbol"
                                 r"|g_gate\[2\]\.u_gate)"),
        ("extrinsic: levels two and three", r"u_extrinsic\.(quarter_best|quarter_correction|second_address|second_exchange"
                                            r"|second_symbol|g_gate\[3\]\.u_gate)"),
        ("extrinsic: level four and differences", r"u_extrinsic\.(difference|third_symbol|third_address|third_exchange"
                                                  r"|g_gate\[4\]\.u_gate)"),
        ("extrinsic: write register", r"u_extrinsic\.(write_address|write_data|g_gate\[5\]\.u_gate)"),
        ("extrinsic: valid bits", r"u_extrinsic\.(step_valid|first_valid|second_valid|third_valid|write)"),
        ("recursion", r"u_recursion\..*"),
        ("normalization", r"u_normalize\..*"),
        ("branch metrics", r"u_branch_metric\..*"),
        ("step address", r"u_step_address\..*"),
        ("start metrics", r"u_start_metrics\..*"),
        ("input link", r"u_input_link\..*|port in_ready"),
        ("output pass", r"u_output_pass\..*|port out_(valid|data)"),
        ("control", r"u_control\..*|u_reset_sync\..*"),
        ("memories", r"u_(llr|ext|fwd)_ram\d?\..*"),
        ("clock tree", None),
        ("spares and fill", r"spare\w*"),
        ("other", r"scan_lockup_\w+|port scan_out|reset|scan enable|scan chain|clock path|no load"),
    ],
    "tdec": [
        ("staging", r"u_staging\..*"),
        ("staging memories", r"u_stage_ram\d\..*"),
        ("FIFOs", r"u_order_queue\..*|u_dispatcher\.u_beat_fifo\..*|u_collector\.g_link\.u_byte_fifo\..*"),
        ("dispatcher", r"u_dispatcher\..*"),
        ("collector", r"u_collector\..*|port dout_\w+"),
        ("depuncturer", r"u_depuncturer\..*|port cin_ready"),
        ("waveform table", r"u_waveform_table\..*"),
        ("AHB slave", r"u_ahb_slave\..*|port ahb_\w+"),
        ("counters", r"u_counters\..*"),
        ("engines", r"u_engine\d"),
        ("engine inputs", r"u_engine\d inputs"),
        ("clock tree", None),
        ("spares and fill", r"spare\w*"),
        ("other", r"u_(clk_|hclk_)?reset_sync\..*|hclk_running|port scan_out|reset|scan enable|scan chain|clock path"
                  r"|no load"),
    ],
}

# Generate-if blocks that only pick a register's width.
ALIASES = {"u_extrinsic.g_level_one.g_pair.g_narrow.held": "u_extrinsic.g_level_one.held",
           "u_extrinsic.g_level_one.g_pair.g_wide.held": "u_extrinsic.g_level_one.held"}

# Spares and scan lockups need no enable count.
UNMEASURED = re.compile(r"spare\w*|scan_lockup_\w+")


def register_group(name):
    key = re.sub(r"\$.*", "", name)
    key = re.sub(r"\[\d+\]", "", key)
    key = re.sub(r"\.u_cell$", "", key)
    if re.fullmatch(r"spare\d+_\w+", key):
        return "spares"
    return ALIASES.get(key, key)


# The extrinsic unit's stage gates differ only in their index, and each goes to the row of its stage.
STAGE_GATE = re.compile(r"u_extrinsic\.g_gate\[\d+\]\.u_gate")


def gate_group(name):
    key = re.sub(r"\.u_cell$", "", name)
    return key if STAGE_GATE.fullmatch(key) else register_group(name)


# PLANNED MEASURES
# A clock gate takes the group's flop power and its share of the tree for the cycles in which its
# enable is false. Logic behind a gated or isolated stage is taken as quiet in the cycles in which
# that stage's enable is false.
MEASURES = {
    "tdec_engine": [
        ("extrinsic pipeline gated stage by stage", "gate",
         [r"u_extrinsic\.(alpha_held|address_delay|exchange_delay|lambda_\w+_delay|symbol_delay|g_level_one\.held"
          r"|(address|exchange|lambda_\w+|symbol)_(step|held)"
          r"|first_(address|exchange|symbol)|quarter_\w+|second_(address|exchange|symbol)|difference"
          r"|third_(address|exchange|symbol)|write_address|write_data)"]),
        ("level one quiet: beta isolated, inputs gated", "quiet", [("extrinsic: level one", "u_extrinsic.g_level_one.held")]),
        ("levels two to four and write logic quiet", "quiet",
         [("extrinsic: levels two and three", "u_extrinsic.quarter_best"),
          ("extrinsic: level four and differences", "u_extrinsic.difference"),
          ("extrinsic: write register", "u_extrinsic.write_data")]),
        ("input link on in_ready", "gate", [r"u_input_link\.(word|couple_address|count|expected)"]),
        ("output pass while a decision is pending", "gate", [r"u_output_pass\..*"]),
        ("branch metrics on the load tag", "gate", [r"u_branch_metric\..*"]),
        ("step address on its loads", "gate", [r"u_step_address\..*"]),
    ],
}

# One added gate for every 128 flops of a group, each at the mean power of the level's own gates.
FLOPS_PER_GATE = 128


# HARDENED BLOCKS
# A level of its own that the power check did not count at the power of its own run would give
# the top a split without the block's power.
def check_blocks(level):
    counted = {block for block, _, _ in level.blocks}
    for block in sorted(set(UNITS) - {level.name} - counted):
        names = [name for name, cell, _ in level.instances if cell == block]
        if names:
            power = sum(power for name, cell, power in level.instances if cell == block)
            raise SplitError(f"the power check counts the {len(names)} instances of {block} at {power:.3f} mW, not at "
                             f"the power of a run of its own: report.json has no note \"each {block} counts with "
                             "the ... mW of its own run\"")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}      # port bit: direction
        self.ranges = {}     # bus: (high, low)
        self.cells = {}      # instance: (cell, {pin: [net or None]})
        self.aliases = []    # (output port bit, net)


def tokens_of(text):
    for found in TOKEN.finditer(text):
        escaped, word, number, mark = found.groups()
        if escaped is not None:
            yield "name", escaped, found.start()
        elif word is not None:
            yield "word", word, found.start()
        elif number is not None:
            yield "number", number, found.start()
        else:
            yield "mark", mark, found.start()


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = list(tokens_of(re.sub(r"//[^\n]*", "", text)))
        self.position = 0

    def fail(self, what):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise SplitError(f"{self.path} line {line} cannot be read: {what}")

    def peek(self):
        return self.tokens[self.position][:2] if self.position < len(self.tokens) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "word"):
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def net(self, netlist):
        kind, value = self.peek()
        if kind == "number":
            self.position += 1
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        name = self.identifier()
        if kind == "word" and self.peek() == ("mark", "["):
            self.take("mark", "[")
            bit = self.take("number")
            self.take("mark", "]")
            return [f"{name}[{bit}]"]
        if kind == "word" and name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self, netlist):
        if self.peek() == ("mark", ")"):
            return []
        if self.peek() != ("mark", "{"):
            return self.net(netlist)
        self.take("mark", "{")
        nets = self.net(netlist)
        while self.peek() == ("mark", ","):
            self.take("mark", ",")
            nets += self.net(netlist)
        self.take("mark", "}")
        return nets

    def declaration(self, netlist, kind):
        bus = None
        if self.peek() == ("mark", "["):
            self.take("mark", "[")
            high = int(self.take("number"))
            self.take("mark", ":")
            low = int(self.take("number"))
            self.take("mark", "]")
            bus = (high, low)
        while True:
            name = self.identifier()
            if bus:
                netlist.ranges[name] = bus
            if kind in ("input", "output"):
                step = -1 if bus and bus[0] >= bus[1] else 1
                bits = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)] if bus else [name]
                for bit in bits:
                    netlist.ports[bit] = kind
            if self.peek() != ("mark", ","):
                break
            self.take("mark", ",")
        self.take("mark", ";")

    def module(self, top):
        netlist = Netlist()
        self.take("word", "module")
        if self.identifier() != top:
            self.fail(f"the netlist's module is not {top}")
        self.take("mark", "(")
        while self.peek() != ("mark", ")"):
            self.position += 1
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            kind, value = self.peek()
            if (kind, value) == ("word", "endmodule"):
                break
            if kind == "word" and value in ("input", "output", "wire"):
                self.position += 1
                self.declaration(netlist, value)
            elif (kind, value) == ("word", "inout"):
                self.fail("inout ports are not expected")
            elif (kind, value) == ("word", "assign"):
                self.position += 1
                target = self.net(netlist)
                self.take("mark", "=")
                source = self.net(netlist)
                self.take("mark", ";")
                if len(target) != 1 or len(source) != 1 or netlist.ports.get(target[0]) != "output":
                    self.fail("an assign that does not drive one output port bit from one net")
                netlist.aliases.append((target[0], source[0]))
            else:
                cell = self.identifier()
                name = self.identifier()
                if name in netlist.cells:
                    self.fail(f"instance {name} twice")
                pins = {}
                self.take("mark", "(")
                while self.peek() != ("mark", ")"):
                    self.take("mark", ".")
                    pin = self.identifier()
                    self.take("mark", "(")
                    pins[pin] = self.expression(netlist)
                    self.take("mark", ")")
                    if self.peek() == ("mark", ","):
                        self.take("mark", ",")
                self.take("mark", ")")
                self.take("mark", ";")
                netlist.cells[name] = (cell, pins)
        self.take("word", "endmodule")
        if self.peek()[0] != "end":
            self.fail("text after endmodule")
        return netlist


def read_netlist(level):
    path = os.path.join(level.folder, "layout", "final.v")
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise SplitError(f"layout/final.v cannot be read: {error}")
    level.netlist = Parser(text, "layout/final.v").module(level.name)


# LIBERTY
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, wanted):
    try:
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    except OSError as error:
        raise SplitError(f"the Liberty file {path} cannot be read: {error}")
    cells = {}
    stack = []
    for found in LIBERTY_TOKEN.finditer(text):
        group, name, end, attribute, value = found.groups()
        if end:
            if stack:
                stack.pop()
            continue
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2 and name in wanted:
                cells[name] = {}
            elif group in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell" and stack[1][1] in cells:
                cells[stack[1][1]][name] = {"direction": None, "clock": False, "gate": False}
            continue
        if len(stack) == 3 and stack[1][0] == "cell" and stack[1][1] in cells and stack[2][0] in ("pin", "bus"):
            pin = cells[stack[1][1]][stack[2][1]]
            if attribute == "direction" and pin["direction"] is None:
                pin["direction"] = value
            elif attribute == "clock" and value == "true":
                pin["clock"] = True
            elif attribute == "clock_gate_enable_pin" and value == "true":
                pin["gate"] = True
    return cells


def read_libraries(level):
    path = os.path.join(level.folder, "power", "power.tcl")
    try:
        with open(path) as source:
            found = re.search(r"^set ::so::libs \[list (.*)\]$", source.read(), re.M)
    except OSError as error:
        raise SplitError(f"power/power.tcl cannot be read: {error}")
    if not found:
        raise SplitError("power/power.tcl names no Liberty files")
    # The macros' Liberty files are taken from the folder given, the cells' from where the check read them.
    paths = [path for path in re.findall(r'"([^"]+)"', found.group(1)) if "/power/macro" not in path]
    paths += sorted(glob.glob(os.path.join(level.folder, "power", "macro*.lib")))
    wanted = {cell for cell, _ in level.netlist.cells.values()} | {cell for _, cell, _ in level.instances}
    level.liberty = {}
    for path in paths:
        level.liberty.update(read_liberty(path, wanted))
    missing = sorted({cell for cell, _ in level.netlist.cells.values()} - set(level.liberty))
    if missing:
        raise SplitError(f"no Liberty file describes {', '.join(missing[:5])}")


# GROUPS OF THE POWER CHECK
def read_groups(level):
    path = os.path.join(level.folder, "power", "clocks.log")
    level.group_of = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                line = line.rstrip("\n")
                found = re.fullmatch(r"GROUP (clock|sequential) (\S+)", line)
                if found:
                    level.group_of[found.group(2)] = found.group(1)
                elif not re.fullmatch(r"CLOCK \S+ \S+ \d+|SCRIPT FINISHED", line):
                    raise SplitError(f"power/clocks.log line {number} cannot be read: {line[:80]!r}")
    except OSError as error:
        raise SplitError(f"power/clocks.log cannot be read: {error}")
    names = {name for name, _, _ in level.instances}
    unknown = sorted(set(level.group_of) - names)
    if unknown:
        raise SplitError(f"power/clocks.log names the unknown instance {unknown[0]}")
    for name, cell, _ in level.instances:
        if cell in level.macro_cells:
            level.group_of[name] = "macro"
        level.group_of.setdefault(name, "combinational")

    blocks = {name: power for _, names, power in level.blocks for name in names}
    level.power = {name: total + blocks.get(name, 0.0) for name, _, total in level.instances}
    for group in GROUPS:
        found = sum(power for name, power in level.power.items() if level.group_of[name] == group)
        if not close(found, level.figures[f"{group}_power_mw"]):
            raise SplitError(f"the {group} group's instances add up to {found:.3f} mW, the power check gives "
                             f"{level.figures[f'{group}_power_mw']:.3f} mW")


# ATTRIBUTION
def classify(level):
    netlist = level.netlist
    cells = {name: cell for name, cell, _ in level.instances}
    unknown = sorted(set(netlist.cells) - set(cells))
    if unknown:
        raise SplitError(f"layout/final.v holds the instance {unknown[0]}, which power/instances.tsv does not list")
    for name in sorted(set(cells) - set(netlist.cells)):
        pins = level.liberty.get(cells[name])
        if pins is None or any(pin["direction"] for pin in pins.values()):
            raise SplitError(f"power/instances.tsv lists {name} ({cells[name]}), which the netlist lacks and which "
                             "is not a cell without signal pins")
    level.physical = set(cells) - set(netlist.cells)

    level.sinkless = {name for name, (cell, pins) in netlist.cells.items()
                      if not any(level.liberty[cell].get(pin, {}).get("direction") == "output" for pin in pins)}
    level.drivers = {}
    level.loads = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            level.drivers[port] = ("port", port)
        else:
            level.loads[port].append(("port", port))
    for port, net in netlist.aliases:
        level.loads[net].append(("port", port))
    for name, (cell, pins) in netlist.cells.items():
        library = level.liberty[cell]
        for pin, nets in pins.items():
            if pin not in library:
                raise SplitError(f"layout/final.v connects {name}.{pin}, which {cell} does not have")
            direction = library[pin]["direction"]
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    if net in level.drivers:
                        raise SplitError(f"the net {net} has two drivers, {level.drivers[net]} and {name}.{pin}")
                    level.drivers[net] = (name, pin)
                elif direction == "input":
                    level.loads[net].append((name, pin))
                else:
                    raise SplitError(f"{cell}.{pin} has the direction {direction!r}")


def port_group(port):
    return "port " + re.sub(r"\[\d+\]$", "", port)


def endpoint(level, name, pin):
    """The capturing group of a load pin that ends the combinational trace, or None to go on."""
    if name == "port":
        return port_group(pin)
    if name.startswith("spare"):
        return "spares"
    cell, _ = level.netlist.cells[name]
    group = level.group_of[name]
    if group == "combinational":
        return None
    info = level.liberty[cell][pin]
    if pin in ("RESET_B", "rst_n"):
        return "reset"
    if pin in ("SCE", "scan_en"):
        return "scan enable"
    if pin == "SCD" or pin.startswith("scan_in"):
        return "scan chain"
    if info["clock"] or (group == "clock" and not info["gate"]):
        return "clock path"
    if group == "clock":
        return gate_group(name)
    if cell in level.block_cells:
        return f"{name} inputs"
    return register_group(name)


def reach(level):
    netlist = level.netlist
    memo = {}
    active = set()

    def of_net(net):
        groups = set()
        for name, pin in level.loads.get(net, []):
            if name in level.sinkless:
                continue
            captured = endpoint(level, name, pin)
            groups |= {captured} if captured else of_cell(name)
        return groups

    def of_cell(name):
        if name in memo:
            return memo[name]
        if name in active:
            raise SplitError(f"a combinational loop runs through {name}")
        active.add(name)
        cell, pins = netlist.cells[name]
        library = level.liberty[cell]
        outputs = [net for pin, nets in pins.items() if library[pin]["direction"] == "output" for net in nets if net]
        # A cell without an output (an antenna diode) counts with the net that it sits on.
        if not outputs:
            outputs = [net for nets in pins.values() for net in nets if net]
        groups = set()
        for net in outputs:
            groups |= of_net(net)
        active.discard(name)
        memo[name] = frozenset(groups) or frozenset(["no load"])
        return memo[name]

    sys.setrecursionlimit(100000)
    level.reach = {name: of_cell(name) for name in netlist.cells if level.group_of[name] == "combinational"}


def clock_sinks(level):
    netlist = level.netlist
    memo = {}

    def of_cell(name):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        cell, pins = netlist.cells[name]
        library = level.liberty[cell]
        sinks = collections.Counter()
        for pin, nets in pins.items():
            if library[pin]["direction"] != "output":
                continue
            for net in filter(None, nets):
                for load, load_pin in level.loads.get(net, []):
                    if load == "port":
                        sinks[port_group(load_pin)] += 1
                    elif level.group_of[load] == "clock":
                        sinks.update(of_cell(load))
                    elif level.group_of[load] == "combinational":
                        sinks.update(dict.fromkeys(level.reach[load], 1))
                    elif level.netlist.cells[load][0] in level.block_cells:
                        sinks[load] += 1
                    else:
                        sinks[register_group(load)] += 1
        memo[name] = sinks or collections.Counter({"no load": 1})
        return memo[name]

    level.sinks = {name: of_cell(name) for name in netlist.cells if level.group_of[name] == "clock"}


def gate_of(level, name):
    """The clock gate that the cell's clock comes through, or None."""
    cell, pins = level.netlist.cells[name]
    # A clock buffer is followed up from its input, a flop from its clock pin.
    if level.group_of[name] == "clock":
        nets = [net for pin, nets in pins.items() if level.liberty[cell][pin]["direction"] == "input" for net in nets if net]
    else:
        nets = [net for pin, nets in pins.items() if level.liberty[cell][pin]["clock"] for net in nets if net]
    seen = set()
    while nets and nets[0] not in seen:
        seen.add(nets[0])
        driver, _ = level.drivers.get(nets[0], ("port", None))
        if driver == "port" or level.group_of[driver] != "clock":
            return None
        cell, pins = level.netlist.cells[driver]
        if any(pin["gate"] for pin in level.liberty[cell].values()):
            return driver
        nets = [net for pin, nets in pins.items() if level.liberty[cell][pin]["direction"] == "input" for net in nets if net]
    return None


def is_gate(level, name):
    return level.group_of[name] == "clock" and any(pin["gate"] for pin in level.liberty[level.netlist.cells[name][0]].values())


def row_of(level, group):
    for row, pattern in level.units:
        if pattern and re.fullmatch(pattern, group):
            return row
    raise SplitError(f"no row takes the group {group!r}")


def attribute(level):
    level.block_cells = {block for block, _, _ in level.blocks}
    classify(level)
    reach(level)
    clock_sinks(level)

    rows = [row for row, _ in level.units]
    level.rows = {row: {"groups": collections.Counter(), "kinds": collections.Counter(), "cells": 0, "flops": 0}
                  for row in rows}
    level.registers = collections.defaultdict(lambda: {"sequential": 0.0, "clock": 0.0, "flops": 0, "combinational": 0.0,
                                                       "gated": 0})
    level.clock_rows = collections.Counter()
    level.across = [0, 0.0]
    blocks = {name: power for _, names, power in level.blocks for name in names}
    level.gates = {}
    for name in level.netlist.cells:
        if is_gate(level, name):
            entry = level.gates.setdefault(gate_group(name), {"cells": 0, "flops": 0, "sequential": 0.0, "tree": 0.0})
            entry["cells"] += 1

    def add(row, group, name, fraction):
        entry = level.rows[row]
        entry["groups"][group] += fraction * level.power[name]
        if name in blocks:
            entry["kinds"]["blocks"] += fraction * blocks[name]
        for kind, value in zip(KINDS, level.kinds[name]):
            entry["kinds"][kind] += fraction * value

    for name, cell, _ in level.instances:
        group = level.group_of[name]
        if name in level.physical or (name.startswith("spare") and group == "combinational"):
            add("spares and fill", "combinational", name, 1.0)
            level.rows["spares and fill"]["cells"] += 1
        elif group == "clock":
            add("clock tree", "clock", name, 1.0)
            level.rows["clock tree"]["cells"] += 1
            # A gate and the buffers behind it make the gate's own tree.
            gate = None
            if name in level.netlist.cells:
                gate = name if is_gate(level, name) else gate_of(level, name)
            if gate:
                level.gates[gate_group(gate)]["tree"] += level.power[name]
            sinks = level.sinks[name]
            count = sum(sinks.values())
            for sink, number in sinks.items():
                level.clock_rows[row_of(level, sink)] += level.power[name] * number / count
                level.registers[sink]["clock"] += level.power[name] * number / count
        elif group in ("sequential", "macro"):
            key = register_group(name)
            row = row_of(level, key)
            add(row, group, name, 1.0)
            level.rows[row]["cells"] += 1
            if group == "sequential":
                level.rows[row]["flops"] += 1
                level.registers[key]["sequential"] += level.power[name]
                level.registers[key]["flops"] += 1
                gate = gate_of(level, name)
                level.registers[key]["gated"] += gate is not None
                if gate:
                    level.gates[gate_group(gate)]["flops"] += 1
                    level.gates[gate_group(gate)]["sequential"] += level.power[name]
        else:
            captured = sorted(level.reach[name])
            fraction = 1.0 / len(captured)
            for key in captured:
                add(row_of(level, key), group, name, fraction)
                level.registers[key]["combinational"] += fraction * level.power[name]
            # A cell split among rows is counted in the row that takes the largest part of it.
            counted = collections.Counter(row_of(level, key) for key in captured).most_common(1)[0][0]
            level.rows[counted]["cells"] += 1
            if len({row_of(level, key) for key in captured}) > 1:
                level.across[0] += 1
                level.across[1] += level.power[name]

    for group in GROUPS:
        found = sum(entry["groups"][group] for entry in level.rows.values())
        if not close(found, level.figures[f"{group}_power_mw"]):
            raise SplitError(f"the rows' {group} power adds up to {found:.3f} mW, not to {level.figures[f'{group}_power_mw']:.3f} mW")
    for kind in KINDS:
        found = sum(entry["kinds"][kind] for entry in level.rows.values())
        if not close(found, level.figures[f"{kind}_power_mw"]):
            raise SplitError(f"the rows' {kind} power adds up to {found:.3f} mW, not to {level.figures[f'{kind}_power_mw']:.3f} mW")
    total = sum(sum(entry["groups"].values()) for entry in level.rows.values())
    if not close(total, level.figures["power_mw"]):
        raise SplitError(f"the rows add up to {total:.3f} mW, not to {level.figures['power_mw']:.3f} mW")
    clock = sum(level.clock_rows.values())
    if not close(clock, level.figures["clock_power_mw"]):
        raise SplitError(f"the clock tree by sink adds up to {clock:.3f} mW, not to {level.figures['clock_power_mw']:.3f} mW")
    gates = [level.power[name] for name, cell, _ in level.instances
             if level.group_of[name] == "clock" and any(pin["gate"] for pin in level.liberty.get(cell, {}).values())]
    level.gate_power = sum(gates) / len(gates) if gates else None

    # The flops behind the level's own gates show what a gate leaves: the power of their data pins.
    gated = [entry for entry in level.registers.values() if entry["flops"] and entry["gated"] == entry["flops"]]
    level.residual = sum(entry["sequential"] for entry in gated) / sum(entry["flops"] for entry in gated) if gated else None


# ISOLATION
# The cells that take the isolating valid bit, through buffers and inverters, hold the stage's
# input at zero. They must all be counted in the row of that stage.
ISOLATION = {"tdec_engine": ("u_extrinsic.step_valid[1]", "extrinsic: level one")}


def isolation(level):
    if level.name not in ISOLATION:
        return
    net, row = ISOLATION[level.name]
    if net not in level.drivers:
        raise SplitError(f"the netlist has no net {net}, the isolating valid bit")
    nets, tree, cells = [net], set(), set()
    while nets:
        for name, _ in level.loads.get(nets.pop(), []):
            if name == "port" or level.group_of[name] != "combinational" or name in tree or name in cells:
                continue
            cell, pins = level.netlist.cells[name]
            outputs = [net for pin, nets_of in pins.items() if level.liberty[cell][pin]["direction"] == "output"
                       for net in nets_of if net]
            if re.fullmatch(r"sg13g2_(buf|inv|dlygate)\w*", cell):
                tree.add(name)
                nets += outputs
            else:
                cells.add(name)
    outside = sorted(name for name in cells if {row_of(level, key) for key in level.reach[name]} != {row})
    if outside:
        raise SplitError(f"{len(outside)} cells of the isolation on {net} reach other rows than {row}, such as {outside[0]}")
    level.isolation = (net, row, len(cells), sum(level.power[name] for name in cells))


# ENABLES
# A line of the counting module: its scope, the register group, the clock, the group's bits, the
# cycles counted, those with the enable true and those with any bit changed, the bits' changes and
# those that follow a cycle with the enable false, and the enable as the RTL gives it.
ENABLE_LINE = re.compile(r"ENABLE (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (.+)")


def read_enables(level, path):
    place = heading = None
    with open(os.path.join(level.folder, "activity", "run.log")) as source:
        for line in source:
            found = re.fullmatch(r"SIGNOFF place (\S+)\.signoff_place", line.strip())
            if found:
                place = found.group(1)
            if line.startswith("test ") and heading is None:
                heading = line.strip()
    if not place or not heading:
        raise SplitError("activity/run.log names no place of the design in the bench, or no test")
    cycles = {name: count for name, _, count in level.clocks}

    level.enables = {}
    level.gate_counts = {}
    bench = started = None
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                line = line.rstrip("\n")
                if line.startswith("BENCH"):
                    bench = line
                if line.startswith("test ") and started is None:
                    started = line.strip()
                if not line.startswith("ENABLE"):
                    continue
                found = ENABLE_LINE.fullmatch(line)
                if not found:
                    raise SplitError(f"{path} line {number} cannot be read: {line[:80]!r}")
                scope, name, clock = found.group(1), found.group(2), found.group(3)
                width, counted, enabled, changed, flips, idle = map(int, found.groups()[3:9])
                if not scope.startswith(place):
                    raise SplitError(f"{path} line {number}: {scope} is not inside the design at {place}")
                # Scopes named power_* are the counting modules' own.
                parts = scope[len(place):].lstrip(".").split(".")[:-1]
                while parts and parts[-1].startswith("power_"):
                    parts.pop()
                name = ".".join(parts + [name])
                key = gate_group(name) if gate_group(name) in level.gates else register_group(name)
                if clock not in cycles:
                    raise SplitError(f"{path} line {number}: the clock {clock} does not run in the power check's workload")
                if counted != cycles[clock]:
                    raise SplitError(f"{path} line {number}: {key} counts {counted:,} cycles of {clock}, the power "
                                     f"check's workload {cycles[clock]:,}")
                if key not in level.registers and key not in level.gates:
                    raise SplitError(f"{path} line {number}: the netlist has no register group or clock gate {key}")
                counts = level.gate_counts if key in level.gates else level.enables
                entry = counts.setdefault(key, {"bits": 0, "enabled": 0, "changed": 0, "flips": 0, "idle": 0,
                                                      "cycles": counted, "conditions": []})
                entry["bits"] += width
                entry["enabled"] += width * enabled
                entry["changed"] += width * changed
                entry["flips"] += flips
                entry["idle"] += idle
                if found.group(10) not in entry["conditions"]:
                    entry["conditions"].append(found.group(10))
    except OSError as error:
        raise SplitError(f"{path} cannot be read: {error}")
    if bench != "BENCH PASS":
        raise SplitError(f"{path}: the bench ended with {bench!r}")
    if started != heading:
        raise SplitError(f"{path} starts {started!r}, the power check's run {heading!r}")
    for entry in list(level.enables.values()) + list(level.gate_counts.values()):
        entry["share"] = entry["enabled"] / (entry["bits"] * entry["cycles"])
        entry["change"] = entry["changed"] / (entry["bits"] * entry["cycles"])


def check_complete(level):
    missing = sorted(key for key in level.registers if level.registers[key]["flops"]
                     and key not in level.enables and not UNMEASURED.fullmatch(key))
    if missing:
        raise SplitError(f"{len(missing)} register groups have no enable count, such as {', '.join(missing[:3])}")


def check_gates(level):
    missing = sorted(set(level.gates) - set(level.gate_counts))
    if missing:
        raise SplitError(f"{len(missing)} clock gates have no count of their enable, such as {', '.join(missing[:3])}")


# SAVINGS
def savings(level):
    level.savings = []
    for title, kind, items in MEASURES.get(level.name, []):
        if kind == "gate":
            keys = sorted(key for key in level.enables if any(re.fullmatch(pattern, key) for pattern in items))
            if not keys:
                raise SplitError(f"the measure {title!r} finds no measured register group")
            flops = sum(level.registers[key]["flops"] for key in keys)
            power = sum(level.registers[key]["sequential"] + level.registers[key]["clock"] for key in keys)
            # Groups behind a gate now save nothing more.
            keys_left = [key for key in keys if level.registers[key]["gated"] < level.registers[key]["flops"]]
            saved = sum((level.registers[key]["sequential"] + level.registers[key]["clock"])
                        * (1 - level.enables[key]["share"]) for key in keys_left)
            gates = sum(math.ceil(level.registers[key]["flops"] / FLOPS_PER_GATE) for key in keys_left)
            if level.gate_power is None or level.residual is None:
                raise SplitError("the level has no clock gate whose power and flops an added gate could take")
            cost = gates * level.gate_power
            left = sum(min(level.registers[key]["flops"] * level.residual, level.registers[key]["sequential"])
                       * (1 - level.enables[key]["share"]) for key in keys_left)
            takes = f"{flops:,} flops in {len(keys)} groups, {gates} gates"
            if not keys_left:
                takes = f"{flops:,} flops in {len(keys)} groups, all behind gates now"
            elif len(keys_left) < len(keys):
                gated = sum(level.registers[key]["flops"] for key in keys if key not in keys_left)
                takes = f"{flops:,} flops in {len(keys)} groups, {gated:,} gated now, {len(keys_left)} groups left for {gates} gates"
            level.savings.append((title, takes, power, saved, saved - left, cost))
        else:
            power = saved = 0.0
            for row, key in items:
                if key not in level.enables:
                    raise SplitError(f"the measure {title!r} needs the enable count of {key}")
                logic = level.rows[row]["groups"]["combinational"]
                power += logic
                saved += logic * (1 - level.enables[key]["share"])
            takes = "logic of " + ", ".join(row for row, _ in items)
            # Logic is quiet already once the stage that it feeds is gated.
            if all(level.registers[key]["flops"] and level.registers[key]["gated"] == level.registers[key]["flops"]
                   for _, key in items):
                level.savings.append((title, takes + ", behind gates now", power, 0.0, 0.0, 0.0))
            else:
                level.savings.append((title, takes, power, saved, saved, 0.0))


# TABLES
def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}%"


def unit_table(level):
    rows = [("row", "cells", "flops", *TABLE_GROUPS, *KINDS, *(["blocks"] if level.blocks else []), "total", "share")]
    total = level.figures["power_mw"]
    for row, _ in level.units:
        entry = level.rows[row]
        power = sum(entry["groups"].values())
        rows.append((row, f"{entry['cells']:,}", f"{entry['flops']:,}", *[mw(entry["groups"][group]) for group in TABLE_GROUPS],
                     *[mw(entry["kinds"][kind]) for kind in KINDS],
                     *([mw(entry["kinds"]["blocks"])] if level.blocks else []), mw(power), percent(power / total)))
    sums = [sum(entry["groups"][group] for entry in level.rows.values()) for group in TABLE_GROUPS]
    kinds = [sum(entry["kinds"][kind] for entry in level.rows.values()) for kind in KINDS + ["blocks"]]
    rows.append(("all rows", f"{sum(entry['cells'] for entry in level.rows.values()):,}",
                 f"{sum(entry['flops'] for entry in level.rows.values()):,}", *map(mw, sums), *map(mw, kinds[:3]),
                 *([mw(kinds[3])] if level.blocks else []), mw(sum(sums)), percent(sum(sums) / total)))
    rows.append(("power check", "", "", *[mw(level.figures[f"{group}_power_mw"]) for group in TABLE_GROUPS],
                 *[mw(level.figures[f"{kind}_power_mw"]) for kind in KINDS],
                 *([mw(sum(len(names) * power for _, names, power in level.blocks))] if level.blocks else []),
                 mw(total), ""))
    return table(rows, f"``{level.name}`` by row (mW)")


def clock_table(level):
    rows = [("row of the sinks", "clock tree (mW)", "share of the tree")]
    clock = level.figures["clock_power_mw"]
    for row, _ in level.units:
        if level.clock_rows[row] > 0:
            rows.append((row, mw(level.clock_rows[row]), percent(level.clock_rows[row] / clock)))
    return table(rows, f"``{level.name}`` clock tree by the rows of its sinks")


def register_table(level):
    rows = [("register group", "row", "flops", "flops (mW)", "tree (mW)", "logic (mW)", "enable", "enabled", "changed",
             "changes while off", "flops and tree while off (mW)")]
    for key in sorted(level.registers, key=lambda key: (-level.registers[key]["sequential"] - level.registers[key]["clock"], key)):
        entry = level.registers[key]
        if not entry["flops"]:
            continue
        count = level.enables.get(key)
        if count:
            condition = " / ".join(f"``{text}``" for text in count["conditions"])
            if entry["gated"]:
                condition += f", gated now ({entry['gated']:,} flops)"
            off = (entry["sequential"] + entry["clock"]) * (1 - count["share"])
            measured = (condition, percent(count["share"]), percent(count["change"]),
                        percent(count["idle"] / count["flips"]) if count["flips"] else "no change",
                        "gated now" if entry["gated"] else mw(off))
        else:
            measured = ("not counted", "", "", "", "")
        rows.append((f"``{key}``", row_of(level, key), f"{entry['flops']:,}", mw(entry["sequential"]), mw(entry["clock"]),
                     mw(entry["combinational"]), *measured))
    return table(rows, f"``{level.name}`` register groups, with the enable counts of the RTL run")


def savings_table(level, title="planned measures", total_now=False):
    rows = [("measure", "takes", "power now (mW)", "saved (mW)", "with data pins busy (mW)", "added gates (mW)",
             "net (mW)")]
    for title_of, takes, power, saved, busy, cost in level.savings:
        rows.append((title_of, takes, mw(power), mw(saved), mw(busy), mw(cost), f"{saved - cost:.3f} to {busy - cost:.3f}"))
    high = sum(saved - cost for _, _, _, saved, _, cost in level.savings)
    low = sum(busy - cost for _, _, _, _, busy, cost in level.savings)
    rows.append(("all measures", "", mw(sum(entry[2] for entry in level.savings)) if total_now else "",
                 mw(sum(entry[3] for entry in level.savings)), mw(sum(entry[4] for entry in level.savings)),
                 mw(sum(entry[5] for entry in level.savings)), f"{high:.3f} to {low:.3f}"))
    return table(rows, f"``{level.name}`` {title}"), high, low


def gate_table(level):
    rows = [("clock gate", "row", "gates", "flops behind", "flops (mW)", "gate and tree behind (mW)", "enable", "open",
             "flops and tree (mW)")]
    for key in sorted(level.gates, key=lambda key: (-level.gates[key]["sequential"] - level.gates[key]["tree"], key)):
        entry = level.gates[key]
        count = level.gate_counts[key]
        condition = " / ".join(f"``{text}``" for text in count["conditions"])
        rows.append((f"``{key}``", row_of(level, key), str(entry["cells"]), f"{entry['flops']:,}", mw(entry["sequential"]),
                     mw(entry["tree"]), condition, percent(count["share"]), mw(entry["sequential"] + entry["tree"])))
    rows.append(("all gates", "", str(sum(entry["cells"] for entry in level.gates.values())),
                 f"{sum(entry['flops'] for entry in level.gates.values()):,}",
                 mw(sum(entry["sequential"] for entry in level.gates.values())),
                 mw(sum(entry["tree"] for entry in level.gates.values())), "", "",
                 mw(sum(entry["sequential"] + entry["tree"] for entry in level.gates.values()))))
    return table(rows, f"``{level.name}`` clock gates, with the share of cycles in which each is open")


def candidates_table(level, limit=10):
    planned = set()
    for _, kind, items in MEASURES.get(level.name, []):
        if kind == "gate":
            planned |= {key for key in level.enables if any(re.fullmatch(pattern, key) for pattern in items)}
    rows = [("register group", "row", "flops", "enabled", "changed", "flops and tree while unchanged (mW)")]
    ranked = []
    for key, count in level.enables.items():
        if key in planned or level.registers[key]["gated"]:
            continue
        entry = level.registers[key]
        ranked.append(((entry["sequential"] + entry["clock"]) * (1 - count["change"]), key))
    for bound, key in sorted(ranked, reverse=True)[:limit]:
        count = level.enables[key]
        rows.append((f"``{key}``", row_of(level, key), f"{level.registers[key]['flops']:,}", percent(count["share"]),
                     percent(count["change"]), mw(bound)))
    return table(rows, f"``{level.name}`` register groups outside the plan and not gated now, by their power while "
                       "unchanged")


def document(levels, run, enables_run, gated=(), title="Power by unit"):
    source = f"run {run}" if run else "a run that was not named"
    parts = [
        f"{title}\n{'=' * len(title)}",
        "Generated by ``flow/scripts/power_units.py`` (``make power-units``) from the sign-off output folders of "
        f"{source}, with the enable counts of {'the RTL runs of ' + enables_run if enables_run else 'no RTL run'}. Do not edit. It reads each level's "
        "``report.json``, ``power/instances.tsv``, ``power/clocks.log``, ``power/power.tcl`` for the cells' "
        "Liberty file, ``power/macro*.lib``, ``activity/run.log`` and the netlist that the check read, "
        "``layout/final.v``.",
        "Every instance of the power check goes to one row or is split among rows:\n\n"
        "- A flop, latch or memory goes to the row of its register group, which is its instance name without "
        "bit indices.\n"
        "- A clock buffer or clock gate goes to the clock tree. Its power is also split among the register "
        "groups that its clock reaches, in proportion to their clock pins, which gives each group's share of "
        "the tree.\n"
        "- A combinational, tie or repair cell is traced through combinational cells to the pins that capture "
        "its output: a flop's data pin (its register group), a memory's or an engine's input pins (a group of "
        "their own), a clock gate's enable (the gate's group), an output port, or the special groups of "
        "asynchronous resets, scan enable, scan data and logic in the clock path. Its power is split in equal "
        "parts among the distinct groups that it reaches, and it is counted in the row of its largest part. "
        "An antenna diode counts with the net that it sits on.\n"
        "- A filler, decap or tap cell, which the netlist lacks, goes to spares and fill with the spare cells.",
        "The rows must add up to each group, each kind and the total of the power check within "
        f"{100 * TOLERANCE:g}%, or the generator fails.",
    ]
    for level in levels:
        parts.append(f"{level.name}\n{'-' * len(level.name)}")
        parts.append(unit_table(level))
        logic = level.figures["combinational_power_mw"]
        parts.append(f"{level.across[0]:,} combinational cells ({level.across[1]:.3f} mW, {100 * level.across[1] / logic:.1f}% "
                     "of the combinational group) reach groups of more than one row and are split among them.")
        if level.name in gated and getattr(level, "isolation", None):
            net, row, count, power = level.isolation
            parts.append(f"The isolation, the {count:,} cells that take ``{net}`` through buffers and inverters, "
                         f"takes {power:.3f} mW. Each of them reaches only {row}, where it is counted.")
        parts.append(clock_table(level))
        if level.enables:
            parts.append("The enable of a group is the condition under which its next value is used, as the RTL "
                         "gives it, counted at every rising edge of the power check's workload in an RTL run of the "
                         "same bench and seed. A group without one is counted as always enabled, and its changed "
                         "share is then the share of cycles in which any of its bits changes. \"Changes while off\" "
                         "is the share of the group's bit changes that follow a cycle with the enable false, which "
                         "a gate would remove. \"Flops and tree while off\" is the group's flop power and share of "
                         "the tree times the share of cycles with the enable false.")
        parts.append(register_table(level))
        if level.name in gated:
            parts.append("A clock gate's row is the row of the registers that it clocks. Its tree is the gate and "
                         "the clock buffers behind it, whose power is also in its registers' share of the tree. "
                         "\"Open\" is the share of the workload's rising edges at which its enable is true in the "
                         "RTL run, counted as the groups' enables are. Gates of one name that differ only in an "
                         "index are one line, except the extrinsic unit's stage gates.")
            parts.append(gate_table(level))
        if level.savings and level.name in gated:
            text, high, low = savings_table(level, "measures of the plan, with what is left of them", total_now=True)
            parts.append(text)
            parts.append("Power now is, for a gate, the flop power and share of the tree of the groups that the plan "
                         "gave it and, for quiet logic, the combinational power of its rows. What is saved is left "
                         "only in the groups that are not behind a gate now, and is reckoned as in the plan, with "
                         "the residual power and cost of the level's own gates "
                         f"({1000 * level.residual:.2f} and {1000 * level.gate_power:.2f} uW). Logic behind a gated "
                         "stage is quiet already.")
        elif level.savings:
            text, high, low = savings_table(level)
            total = level.figures["power_mw"]
            parts.append(text)
            parts.append(f"With every measure the level would take {total - high:.2f} to {total - low:.2f} mW in place "
                         f"of {total:.2f} mW ({100 * high / total:.1f} to {100 * low / total:.1f}% less). A gate's "
                         "saving assumes that a group's flop and tree power is spread evenly over the cycles. The "
                         "lower figure keeps, in every cycle with the enable false, the power that the flops behind "
                         f"the level's own gates still take with their clock stopped ({1000 * level.residual:.2f} uW "
                         "a flop, from their data pins), as a group's flops would if their data went on changing. "
                         "Each added gate costs the mean power of the level's own gates "
                         f"({1000 * level.gate_power:.2f} uW), one for every {FLOPS_PER_GATE} flops of a group. "
                         "Quiet logic is the row's combinational power times the share of cycles in which the "
                         "stage's enable is false.")
        if level.enables:
            parts.append(candidates_table(level))
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER, the block first")
    parser.add_argument("--enables", action="append", default=[], help="NAME=LOG, the enable counts of the RTL run")
    parser.add_argument("--complete", action="append", default=[], help="NAME, a level whose every group must be counted")
    parser.add_argument("--gates", action="append", default=[], help="NAME, a level whose every clock gate must be counted")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="the run and commit of the sign-off folders")
    parser.add_argument("--enables-run", help="the commit of the RTL run")
    parser.add_argument("--title", default="Power by unit")
    options = parser.parse_args()

    levels = {}
    for entry in options.level:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            print(f"FAIL power units: {entry!r} is not NAME=FOLDER")
            return 1
        if name not in UNITS:
            print(f"FAIL power units: no rows are set for {name}")
            return 1
        levels[name] = Level(name, folder)
        levels[name].units = UNITS[name]
        levels[name].enables = {}
        levels[name].gate_counts = {}
        levels[name].savings = []
    logs = {}
    for entry in options.enables:
        name, _, path = entry.partition("=")
        if name not in levels or not path:
            print(f"FAIL power units: {entry!r} is not NAME=LOG of a level")
            return 1
        logs[name] = path

    steps = [read_report, read_instances, read_activity, lambda level: split(level, levels), check_blocks, read_netlist,
             read_libraries, read_groups, attribute,
             lambda level: read_enables(level, logs[level.name]) if level.name in logs else None,
             lambda level: check_complete(level) if level.name in options.complete else None,
             lambda level: check_gates(level) if level.name in options.gates else None,
             lambda level: isolation(level) if level.name in options.gates else None,
             lambda level: savings(level) if level.name in logs else None]
    for step in steps:
        for level in levels.values():
            try:
                step(level)
            except SplitError as error:
                print(f"FAIL power units of {level.name}: {error}")
                return 1

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as out:
        out.write(document(list(levels.values()), options.run, options.enables_run, options.gates, options.title))
    for level in levels.values():
        counted = f", {len(level.enables)} register groups counted" if level.enables else ""
        print(f"PASS power units of {level.name}: {level.figures['power_mw']:.3f} mW in {len(level.units)} rows"
              f"{counted}, run {level.run}")
    print(f"power units: {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
