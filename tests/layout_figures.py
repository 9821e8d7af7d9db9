#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from def_reader import LayoutError, core_box, outline, read_def, read_lefs, read_settings

# Hold repair names its buffers hold<N>. Delay cells serve only hold, so each one counts, the
# SRAM input delay cells among them.
HOLD_NAMES = ["hold*"]
HOLD_MASTERS = ["sg13g2_dlygate*"]


def is_physical_only(master):
    return master.kind is not None and master.kind.startswith("CORE SPACER")


def cell_area(component):
    return component.master.width * component.master.height


def hold_figure(layout, limit_percent):
    cells = [component for component in layout.components
             if component.master.kind and not component.master.kind.startswith("BLOCK")
             and not is_physical_only(component.master)]
    if not cells:
        raise LayoutError("the layout holds no standard cells")
    holds = [component for component in cells
             if any(fnmatch.fnmatch(component.name, pattern) for pattern in HOLD_NAMES)
             or any(fnmatch.fnmatch(component.master.name, pattern) for pattern in HOLD_MASTERS)]
    total = sum(cell_area(component) for component in cells)
    held = sum(cell_area(component) for component in holds)
    percent = 100 * held / total
    verdict = "PASS" if percent < limit_percent else "FAIL"
    print(f"{verdict} hold buffers of {layout.design}: {len(holds)} cells, {held:.0f} um2 of {total:.0f} um2 "
          f"standard-cell area, {percent:.2f}% (limit under {limit_percent:g}%)")
    return verdict == "PASS"


# Cells and macros over the core, as the floorplan check counts them, without fill and decap.
def utilization_figure(layout, target, tolerance):
    left, bottom, right, top = core_box(layout)
    core = (right - left) * (top - bottom)
    used = sum(cell_area(component) for component in layout.components if not is_physical_only(component.master))
    percent = 100 * used / core
    verdict = "PASS" if abs(percent - target) <= tolerance else "FAIL"
    print(f"{verdict} utilization of {layout.design}: {percent:.1f}% of {core:.0f} um2 core "
          f"(target {target:g}% within {tolerance:g})")
    return verdict == "PASS"


# Each west engine faces an east engine across the channel of its half. The spine height is
# reported with them.
def channel_figure(layout, block, limit):
    engines = [component for component in layout.components if component.master.name == block]
    if len(engines) != 4:
        raise LayoutError(f"{len(engines)} instances of {block}, expected 4")
    boxes = {engine.name: outline(engine) for engine in engines}
    by_height = sorted(boxes.items(), key=lambda item: item[1][1])
    halves = [sorted(by_height[:2], key=lambda item: item[1][0]), sorted(by_height[2:], key=lambda item: item[1][0])]
    passed = True
    for half, ((west, west_box), (east, east_box)) in zip(("south", "north"), halves):
        if west_box[1] >= east_box[3] or east_box[1] >= west_box[3]:
            raise LayoutError(f"{west} and {east} do not face each other")
        width = east_box[0] - west_box[2]
        verdict = "PASS" if 0 <= width <= limit else "FAIL"
        passed = passed and verdict == "PASS"
        print(f"{verdict} {half} channel between {west} and {east}: {width:.2f} um (limit {limit:g} um)")
    spine_bottom = max(box[3] for _, box in by_height[:2])
    spine_top = min(box[1] for _, box in by_height[2:])
    print(f"spine: y from {spine_bottom:.2f} to {spine_top:.2f} um, {spine_top - spine_bottom:.2f} um high")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figure", choices=["hold", "utilization", "channels"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", help="flow settings with target_utilization and utilization_tolerance")
    parser.add_argument("--limit", type=float, help="hold percentage or channel width")
    parser.add_argument("--block", default="tdec_engine")
    options = parser.parse_args()

    try:
        masters, sites = read_lefs(options.lef)
        layout = read_def(options.def_path, masters, sites)
        if options.figure == "hold":
            if options.limit is None:
                raise LayoutError("no hold limit given")
            passed = hold_figure(layout, options.limit)
        elif options.figure == "utilization":
            settings = read_settings(options.settings) if options.settings else {}
            for name in ("target_utilization", "utilization_tolerance"):
                if name not in settings:
                    raise LayoutError(f"the flow settings do not set {name}")
            passed = utilization_figure(layout, settings["target_utilization"], settings["utilization_tolerance"])
        else:
            if options.limit is None:
                raise LayoutError("no channel limit given")
            passed = channel_figure(layout, options.block, options.limit)
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL {options.figure} of {options.def_path}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
