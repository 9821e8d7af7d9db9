import re
import sys


def read_nets(path):
    """The changed nets, one name a line, without the DEF's escapes."""
    with open(path) as source:
        names = [line.strip() for line in source if line.strip()]
    if not names:
        sys.exit(f"no changed net in {path}")
    return names


def net_entries(text):
    """Each regular net's statement in the NETS section by its name without escapes, and the section."""
    section = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("no NETS section")
    entries = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?;\s*$", section.group(2), re.M | re.S):
        entries[match.group(1).replace("\\", "")] = match.group(0)
    return entries, section
