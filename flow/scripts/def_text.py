import re

ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)


def units(text):
    found = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    return int(found.group(1)) if found else None


def die_area(text):
    found = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    return tuple(int(value) for value in found.groups()) if found else None


def rows(text):
    """Each row as (site, x, y, columns, rows, x step, y step), in database units."""
    return [(found.group(1), *(int(value) for value in found.groups()[1:])) for found in ROW.finditer(text)]


def statements(text, section):
    """Each statement of a section such as NETS or SPECIALNETS, as (name, text after the dash)."""
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}", max(start, 0))
    if start < 0 or end < 0:
        return []
    return [(block.split()[0], block) for block in re.split(r"\n\s*- ", text[start:end])[1:]]
