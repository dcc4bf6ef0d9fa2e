import re
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
NUMBER = r"-?[\d.]+"


def units(value):
    return round(float(value) * 1000)


def plain(name):
    return name.replace("\\", "")


def routing_layers(path):
    """routing layers of a technology LEF, in order, with their least spacing in database units"""
    text = re.sub(r"#.*", "", Path(path).read_text())
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?WIDTH\s+0\s+([\d.]+)", body)
        layers[name] = units((spacing or table).group(1))
    return layers


class Abstract:
    """a block's LEF: size, pins with their use and shapes, and obstructions by layer"""

    def __init__(self, path):
        self.text = Path(path).read_text()
        macro = re.search(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", self.text, re.S | re.M)
        if not macro:
            raise ValueError(f"{path}: no MACRO")
        self.name, body = macro.groups()
        size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", body, re.M)
        self.size = (units(size.group(1)), units(size.group(2)))
        self.pins = {}
        for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
            use = re.search(r"^\s*USE\s+(\S+)\s*;", pin, re.M)
            shapes = []
            for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", pin, re.S | re.M):
                shapes.extend(self.shapes(port))
            self.pins[name] = (use.group(1) if use else "SIGNAL", shapes)
        obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
        self.obstructions = {}
        for layer, rect in self.shapes(obstructions.group(1) if obstructions else ""):
            self.obstructions.setdefault(layer, []).append(rect)

    @staticmethod
    def shapes(text):
        found, layer = [], None
        for line in text.splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)", line)
            if named:
                layer = named.group(1)
            rect = re.match(rf"\s*RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;", line)
            if rect:
                x0, y0, x1, y1 = (units(value) for value in rect.groups())
                found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        return found


def section(text, name):
    found = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


class Placed:
    """a DEF's die, pins with their shapes in database units, and routing blockages"""

    def __init__(self, path):
        text = Path(path).read_text()
        scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) / 1000
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        self.die = tuple(round(int(value) / scale) for value in die.groups())
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not head:
                continue
            name, rest = plain(head.group(1)), head.group(2)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            ports = re.split(r"\+\s+PORT\b", rest)
            shapes = []
            for port in ports[1:] if len(ports) > 1 else ports:
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not place:
                    continue
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    box = [int(value) for value in box]
                    corners = [ORIENTATIONS[orient](px, py) for px, py in ((box[0], box[1]), (box[2], box[3]))]
                    rect = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                            x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                    shapes.append((layer, tuple(round(value / scale) for value in rect)))
            self.pins[name] = (use.group(1) if use else "SIGNAL", shapes)
        self.blockages = []
        for layer, *box in re.findall(r"-\s+LAYER\s+(\S+)(?:\s+\+\s+\S+(?:\s+\d+)?)*\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
            self.blockages.append((layer, tuple(round(int(value) / scale) for value in box)))

    def notch(self, layers):
        """the box of the routing blockages that hold a corner of the die, or None"""
        x0, y0, x1, y1 = self.die
        found = None
        for layer, box in self.blockages:
            if layer not in layers or box == self.die:
                continue
            if (box[0] == x0 or box[2] == x1) and (box[1] == y0 or box[3] == y1):
                found = box if found is None else (min(found[0], box[0]), min(found[1], box[1]),
                                                   max(found[2], box[2]), max(found[3], box[3]))
        return found


def sides(die, notch):
    """edges of the L as (name, axis, position, start, end, outward sign)"""
    x0, y0, x1, y1 = die
    nx0, ny0, nx1, ny1 = notch
    east, south = nx1 == x1, ny0 == y0
    notch_x = (nx0, x1) if east else (x0, nx1)
    notch_y = (y0, ny1) if south else (ny0, y1)
    free_y = (ny1, y1) if south else (y0, ny0)
    free_x = (x0, nx0) if east else (nx1, x1)
    return [
        ("west", "x", x0, *((y0, y1) if east else free_y), -1),
        ("east", "x", x1, *(free_y if east else (y0, y1)), 1),
        ("south", "y", y0, *(free_x if south else (x0, x1)), -1),
        ("north", "y", y1, *((x0, x1) if south else free_x), 1),
        (f"notch's {'west' if east else 'east'} edge", "x", nx0 if east else nx1, *notch_y, 1 if east else -1),
        (f"notch's {'north' if south else 'south'} edge", "y", ny1 if south else ny0, *notch_x,
         -1 if south else 1),
    ]


def side(rect, edges):
    for name, axis, position, start, end, sign in edges:
        low, high = (rect[0], rect[2]) if axis == "x" else (rect[1], rect[3])
        along = (rect[1], rect[3]) if axis == "x" else (rect[0], rect[2])
        touches = high == position if sign > 0 else low == position
        if touches and start <= along[0] and along[1] <= end:
            return name
    return "inside"
