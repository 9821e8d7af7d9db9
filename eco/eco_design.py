import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN_JSON OUT_JSON COPY_DIR")
source, target, copy = sys.argv[1:]

with open(source) as file:
    design = json.load(file)


# The flow's configuration and constraints are not copied and keep the project's paths.
def in_copy(path):
    moved = os.path.join(copy, path)
    if not os.path.isfile(moved):
        sys.exit(f"eco_design.py: {path} of {source} is not in {copy}")
    return moved


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])
design["spec"] = in_copy(design["spec"])

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"{target}: {len(design['files'])} RTL files, bench {design['bench']['top']}, from {copy}")
