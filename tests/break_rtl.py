#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# Each fault is one line of the RTL replaced by another, which must match exactly once.
FAULTS = {
    "output-pass-gate-open": ("rtl/engine/tdec_output_pass.sv",
                              "assign pass_load = busy || start || !rst_n;",
                              "assign pass_load = 1'b1;"),
    "extrinsic-gate-open": ("rtl/engine/tdec_extrinsic.sv",
                            "assign stage_load = {third_valid, second_valid, first_valid, step_valid, step};",
                            "assign stage_load = {third_valid, second_valid, first_valid, 1'b1, step_valid[0], step};"),
    "offset-bit-stuck": ("rtl/engine/tdec_step_address.sv",
                         "offset[index] <= offset_wrapped[index][10] ? offset_sum[index][9:0] : offset_wrapped[index][9:0];",
                         "offset[index] <= (offset_wrapped[index][10] ? offset_sum[index][9:0] : offset_wrapped[index][9:0])"
                         " & ((index == 2) ? 10'h2FF : 10'h3FF);"),
    "distance-unclamped": ("rtl/engine/tdec_normalize.sv",
                           "stored[state] <= (distance[state][METRIC_BITS-1:STORED_BITS] != '0) ? '1 : distance[state][STORED_BITS-1:0];",
                           "stored[state] <= distance[state][STORED_BITS-1:0];"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", help="folder that receives rtl/ with the fault")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    options = parser.parse_args()

    path, line, faulty = FAULTS[options.fault]
    target = pathlib.Path(options.target)
    shutil.rmtree(target / "rtl", ignore_errors=True)
    shutil.copytree("rtl", target / "rtl")

    text = (target / path).read_text()
    if text.count(line) != 1:
        sys.exit(f"break_rtl: {path} holds '{line}' {text.count(line)} times, not once")
    (target / path).write_text(text.replace(line, faulty))
    print(f"break_rtl: {options.fault} in {target / path}")


if __name__ == "__main__":
    main()
