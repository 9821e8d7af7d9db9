import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
import def_text


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    site = None
                elif words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and (master and words[1] == master.name or words[1] == site):
                    master = None
                    site = None
                elif words[0] == "CLASS" and master and master.kind is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    width, height = float(words[1]), float(words[3])
                    if master:
                        master.width, master.height = width, height
                    elif site:
                        sites[site] = (width, height)
    for master in masters.values():
        if master.width is None:
            raise LayoutError(f"LEF macro {master.name} has no SIZE")
    return masters, sites


class Component:
    def __init__(self, name, master, x, y, orientation, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.status = status


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []


def read_def(path, masters, sites):
    layout = Layout()
    with open(path) as source:
        text = source.read()
    found = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    layout.design = found.group(1) if found else None
    layout.units = def_text.units(text)
    if layout.units is None:
        raise LayoutError(f"{path} has no UNITS line")
    die = def_text.die_area(text)
    if die is None:
        raise LayoutError(f"{path} has no rectangular DIEAREA")
    layout.die = tuple(value / layout.units for value in die)

    for site, x, y, across, up, step_x, step_y in def_text.rows(text):
        if site not in sites:
            raise LayoutError(f"row site {site} is in no LEF")
        width, height = sites[site]
        x, y = x / layout.units, y / layout.units
        right = x + (across - 1) * step_x / layout.units + width
        top = y + (up - 1) * step_y / layout.units + height
        layout.rows.append((x, y, right, top))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path} has no COMPONENTS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"unread component line: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        if master not in masters:
            raise LayoutError(f"component {name} has master {master}, which no LEF holds")
        x = y = orientation = status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                status = word
                x = int(words[index + 2]) / layout.units
                y = int(words[index + 3]) / layout.units
                orientation = words[index + 5]
        layout.components.append(Component(name, masters[master], x, y, orientation, status))
    if len(layout.components) != int(section.group(1)):
        raise LayoutError(f"{path} announces {section.group(1)} components and holds {len(layout.components)}")
    return layout


def core_box(layout):
    if not layout.rows:
        raise LayoutError("the layout has no rows")
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))


def outline(component):
    if component.x is None:
        raise LayoutError(f"{component.name} is not placed")
    width, height = component.master.width, component.master.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def read_settings(path):
    """The numbers that a flow settings file sets with plain 'set NAME VALUE' lines."""
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"^\s*set\s+(\w+)\s+([-+0-9.]+)\s*(;.*)?$", line)
            if found:
                settings[found.group(1)] = float(found.group(2))
    return settings
