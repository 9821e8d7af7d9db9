#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Connectivity, NetlistError, pin_directions, read_netlists

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
LATCH = re.compile(r"sg13g2_dl(l|h)\w*")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)\w*")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {}
        self.child_chains = {}
        self.reached = {}

    def view(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.directions)
        return self.connectivity[name]

    def kind(self, view, instance):
        master = view.master(instance)
        if master in self.modules:
            return "module"
        if BUFFER.fullmatch(master):
            return "buffer"
        if INVERTER.fullmatch(master):
            return "inverter"
        if "SCD" in self.directions.get(master, {}):
            return "flop"
        if LATCH.fullmatch(master):
            return "latch"
        if CLOCK_GATE.fullmatch(master):
            return "clock gate"
        return "cell"

    # Every scan data sink that a net reaches through buffers and inverters.
    def sinks(self, view, net, inversions=0, depth=0):
        if depth > 64:
            raise ChainError(f"buffer loop at {net}")
        found = []
        if view.module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, None, inversions))
        for instance, pin in view.loads.get(net, []):
            if instance == "assign":
                found += self.sinks(view, pin, inversions, depth + 1)
                continue
            kind = self.kind(view, instance)
            if kind == "buffer" and pin == "A":
                found += self.sinks(view, view.net(instance, "X"), inversions, depth + 1)
            elif kind == "inverter" and pin == "A":
                found += self.sinks(view, view.net(instance, "Y"), inversions + 1, depth + 1)
            elif kind == "flop" and pin == "SCD":
                found.append(("flop", instance, pin, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif kind == "module" and pin.startswith("scan_in["):
                found.append(("module", instance, pin, inversions))
        return found

    # The port that a clock pin comes from, through buffers, inverters and clock gates.
    def clock_source(self, view, net):
        for _ in range(64):
            if view.module.ports.get(net) == "input":
                return net
            driver = view.driver.get(net)
            if driver is None:
                return "undriven"
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            kind = self.kind(view, instance)
            if kind in ("buffer", "inverter"):
                net = view.net(instance, "A")
            elif kind == "clock gate":
                net = view.net(instance, "CLK")
            else:
                return f"{view.master(instance)} {instance}"
        return "loop"

    def trace(self, module_name, start_bit, expected_end=None):
        view = self.view(module_name)
        reached = self.reached.setdefault(module_name, {})
        net = start_bit
        chain = {"flops": 0, "latches": 0, "inversions": 0, "clocks": set(), "through": [], "end": None}
        while True:
            sinks = self.sinks(view, net)
            if not sinks:
                raise ChainError(f"chain from {start_bit} breaks at net {net} after {chain['flops']} flops")
            if len(sinks) > 1:
                names = ", ".join(f"{sink[1]}/{sink[2]}" if sink[2] else sink[1] for sink in sinks[:4])
                raise ChainError(f"chain from {start_bit} forks at net {net} into {names}")
            kind, instance, pin, inversions = sinks[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = instance
                break
            if kind == "flop":
                if instance in reached:
                    raise ChainError(f"{instance} is reached from {reached[instance]} and from {start_bit}")
                reached[instance] = start_bit
                chain["flops"] += 1
                chain["clocks"].add(self.clock_source(view, view.net(instance, "CLK")))
                net = view.net(instance, "Q")
            elif kind == "latch":
                if instance in reached:
                    raise ChainError(f"latch {instance} is reached twice")
                reached[instance] = start_bit
                chain["latches"] += 1
                net = view.net(instance, "Q")
            elif kind == "module":
                master = view.master(instance)
                inner = self.child_chain(master, pin)
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                chain["inversions"] += inner["inversions"]
                chain["through"].append(f"{instance}.{pin}")
                chain["clocks"].add(self.clock_source(view, view.net(instance, "clk")))
                net = view.net(instance, inner["end"])
            if net is None:
                raise ChainError(f"chain from {start_bit} stops at an unconnected output of {instance}")
        if expected_end and chain["end"] != expected_end:
            raise ChainError(f"chain from {start_bit} ends at {chain['end']}, not {expected_end}")
        return chain

    def child_chain(self, master, pin):
        key = (master, pin)
        if key not in self.child_chains:
            self.child_chains[key] = self.trace(master, pin)
        return self.child_chains[key]

    def untraced_flops(self, module_name):
        view = self.view(module_name)
        reached = self.reached.get(module_name, {})
        return [name for name in view.module.instances if self.kind(view, name) == "flop" and name not in reached]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {options.netlist}")
        directions = pin_directions(options.lef)
        tracer = Tracer(modules, directions)
        ports = sorted(bit for bit in modules[options.top].port_order.get("scan_in", []))
        if len(ports) != options.chains:
            raise ChainError(f"{len(ports)} scan inputs, expected {options.chains}")
        lengths = []
        for index in range(options.chains):
            chain = tracer.trace(options.top, f"scan_in[{index}]", f"scan_out[{index}]")
            through = " through " + ", ".join(chain["through"]) if chain["through"] else ""
            print(f"trace: chain {index}: {chain['flops']} scan flops, {chain['latches']} lockup latches, "
                  f"{chain['inversions']} inversions, clocks {' '.join(sorted(chain['clocks']))}{through}")
            if chain["flops"] == 0:
                raise ChainError(f"chain {index} holds no scan flop")
            if chain["inversions"] % 2:
                raise ChainError(f"chain {index} inverts its data")
            lengths.append(chain["flops"])
        for name in [options.top] + sorted({master for master, _ in tracer.child_chains}):
            missed = tracer.untraced_flops(name)
            if missed:
                raise ChainError(f"{len(missed)} scan flops of {name} are in no chain, such as {missed[0]}")
    except (NetlistError, ChainError, OSError) as error:
        print(f"FAIL scan trace of {options.top}: {error}")
        return 1

    with open(options.plusargs, "w") as plusargs:
        plusargs.write(" ".join(f"+length{index}={length}" for index, length in enumerate(lengths)) + "\n")
    print(f"trace: {options.top} has {options.chains} chains of {', '.join(map(str, lengths))} scan flops, "
          f"{sum(lengths)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
