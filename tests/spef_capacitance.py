import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
import def_text

UNITS = {"PF": 1.0, "FF": 1e-3}


def plain(name):
    return name.replace("\\", "")


def net_totals(path):
    """Every net's total capacitance in pF, with the header's unit applied."""
    scale, names, totals, in_map = None, {}, {}, False
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise ValueError(f"unparsed line '{line.strip()}' in {path}")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"unparsed line '{line.strip()}' in {path}")
                totals[plain(names.get(fields[1], fields[1]))] = float(fields[2])
            elif in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
    if scale is None or not totals:
        raise ValueError(f"no *C_UNIT or no *D_NET in {path}")
    return {name: value * scale for name, value in totals.items()}, scale


def clock_nets(path):
    with open(path) as source:
        text = source.read()
    return {plain(name) for name, statement in def_text.statements(text, "NETS")
            if re.search(r"\+\s*USE\s+CLOCK\b", statement)}


def main():
    parser = argparse.ArgumentParser(description="Compares the net capacitance of parasitics without and with fill.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF, for its clock nets")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "WITHOUT", "WITH"))
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    failures, figures = [], {"name": args.name, "pairs": {}}
    clocks = clock_nets(args.def_path)
    if not clocks:
        failures.append(f"no net marked USE CLOCK in {args.def_path}")
    for label, without_path, with_path in args.pair:
        try:
            without, without_scale = net_totals(without_path)
            filled, with_scale = net_totals(with_path)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        if set(without) != set(filled):
            failures.append(f"{label}: the two files hold different nets ({len(set(without) ^ set(filled))} apart)")
            continue
        if without_scale != with_scale:
            failures.append(f"{label}: capacitance units differ, {without_scale} and {with_scale} pF")

        # figures
        gains = sorted((filled[name] - without[name], name) for name in without)
        largest_gain, largest_net = gains[-1]
        share = max(((filled[name] - without[name]) / without[name], name) for name in without if without[name] > 1e-3)
        entry = {"nets": len(without), "unit_pf": with_scale,
                 "without_pf": sum(without.values()), "with_pf": sum(filled.values()),
                 "clock_nets": len(clocks & set(without)),
                 "clock_without_pf": sum(without[name] for name in clocks & set(without)),
                 "clock_with_pf": sum(filled[name] for name in clocks & set(without)),
                 "nets_gaining": sum(1 for gain, _ in gains if gain > 0),
                 "largest_gain_pf": largest_gain, "largest_gain_net": largest_net,
                 "largest_gain_without_pf": without[largest_net],
                 "largest_share": share[0], "largest_share_net": share[1]}
        entry["gain_pf"] = entry["with_pf"] - entry["without_pf"]
        entry["gain_percent"] = 100 * entry["gain_pf"] / entry["without_pf"]
        clock_gain = entry["clock_with_pf"] - entry["clock_without_pf"]
        entry["clock_gain_percent"] = 100 * clock_gain / entry["clock_without_pf"] if entry["clock_without_pf"] else 0.0
        figures["pairs"][label] = entry
        print(f"fill capacitance {args.name} {label}: {entry['nets']} nets, {entry['without_pf']:.3f} pF without fill, "
              f"{entry['with_pf']:.3f} pF with, {entry['gain_pf']:+.3f} pF ({entry['gain_percent']:+.2f}%); "
              f"{entry['clock_nets']} clock nets {entry['clock_without_pf']:.3f} to {entry['clock_with_pf']:.3f} pF "
              f"({entry['clock_gain_percent']:+.2f}%); largest gain {1000 * largest_gain:.2f} fF on {largest_net}")
        if entry["with_pf"] <= entry["without_pf"]:
            failures.append(f"{label}: {entry['with_pf']:.3f} pF with fill, no more than {entry['without_pf']:.3f} pF "
                            f"without, so the extraction did not count the fill")

    with open(args.figures, "w") as target:
        json.dump(figures, target, indent=1)
    for failure in failures:
        print(f"FAIL fill capacitance {args.name} {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS fill capacitance {args.name}: " + ", ".join(
        f"{label} {entry['gain_pf']:+.3f} pF ({entry['gain_percent']:+.2f}%)" for label, entry in figures["pairs"].items()))


main()
