"""Writes a copy of a Liberty file with the delay tables of one pin's arcs scaled."""
import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def scale_values(table, factor):
    def scaled(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ",".join(f"{number:.5f}" for number in numbers) + '"'
    return re.sub(r'"([-0-9.eE,+ ]+)"', scaled, table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", default="rising_edge")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    pin = re.search(r'\bpin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
    if not pin:
        sys.exit(f"scale_liberty_arc: no pin {arguments.pin} in {arguments.source}")
    pin_end = group_end(text, pin.end() - 1)
    body = text[pin.end():pin_end]

    pieces = []
    position = 0
    arcs = 0
    for timing in re.finditer(r"\btiming\(\)\s*\{", body):
        if timing.start() < position:
            continue
        end = group_end(body, timing.end() - 1)
        group = body[timing.start():end]
        if re.search(r"timing_type\s*:\s*" + re.escape(arguments.timing_type) + r"\s*;", group):
            group = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{)([^}]*)(\})",
                           lambda match: match.group(1) + scale_values(match.group(2), arguments.factor) + match.group(3),
                           group)
            arcs += 1
        pieces.append(body[position:timing.start()])
        pieces.append(group)
        position = end
    pieces.append(body[position:])
    if not arcs:
        sys.exit(f"scale_liberty_arc: pin {arguments.pin} has no {arguments.timing_type} arc")

    with open(arguments.target, "w") as out:
        out.write(text[:pin.end()] + "".join(pieces) + text[pin_end:])
    print(f"scale_liberty_arc: {arcs} {arguments.timing_type} arcs of {arguments.pin} scaled by {arguments.factor}")


if __name__ == "__main__":
    main()
