"""Net entries and wire elements of a routed DEF, as the metal-only change edits them."""
import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Technology:
    """Routing layers by level with their default widths, and the routing layers of each via."""

    def __init__(self, lef_path, def_lines):
        with open(lef_path) as stream:
            lef = stream.read()
        units = next((line for line in def_lines[:100] if line.startswith("UNITS DISTANCE MICRONS ")), None)
        if units is None:
            raise SystemExit("hold: the DEF gives no units")
        self.scale = int(units.split()[3])
        self.levels = {}
        self.widths = {}
        for layer, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", lef, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if re.search(r"TYPE ROUTING\s*;", body) and width:
                self.levels[layer] = len(self.levels) + 1
                self.widths[layer] = round(float(width.group(1)) * self.scale)
        self.vias = {}
        for via, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", lef, re.S | re.M):
            self.vias[via] = [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M) if layer in self.levels]
        start = next((i for i, line in enumerate(def_lines) if re.match(r"VIAS \d+ ;", line)), None)
        for line in def_lines[start + 1:] if start is not None else []:
            if line.startswith("END VIAS"):
                break
            rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            layers = rule.groups() if rule else re.findall(r"\+ RECT (\S+)", line)
            self.vias[line.split()[1]] = [layer for layer in layers if layer in self.levels]


def read_nets(lines):
    """The NETS section's first and last line numbers, and each entry's name and lines in order."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise SystemExit(f"hold: no net entry at: {line.strip()}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"hold: the entry of {current[0]} has no end")
    return start, end, entries


def split_entry(name, lines):
    """Connections, properties and wire elements of one net entry."""
    text = " ".join(line.strip() for line in lines)
    text = text[len(f"- {name}"):].strip()
    if text.endswith(";"):
        text = text[:-1].strip()
    wiring = ""
    for keyword in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD"):
        if keyword in text:
            if keyword != "+ ROUTED":
                raise SystemExit(f"hold: {name} has {keyword} wiring, which the change does not edit")
            index = text.index(keyword)
            text, wiring = text[:index].strip(), text[index + len(keyword):].strip()
            break
    head, _, properties = text.partition("+")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    properties = ("+" + properties).strip() if properties else ""
    elements = [element.strip() for element in re.split(r"\s+NEW\s+", wiring)] if wiring else []
    return connections, properties, elements


def element_text(line):
    """The element on one wire line of an entry, without its + ROUTED or NEW and its end."""
    text = line.strip()
    if text.endswith(";"):
        text = text[:-1].strip()
    for prefix in ("+ ROUTED ", "NEW "):
        if text.startswith(prefix):
            return text[len(prefix):].strip()
    raise SystemExit(f"hold: a wire line that starts neither with + ROUTED nor NEW: {line.strip()}")


def parse_element(element, technology):
    """A segment as its layer, centre line ends and box; a via as its name and place; a patch as its box."""
    layer = element.split()[0]
    points = []
    for x, y, extension in POINT.findall(element):
        last = points[-1] if points else (None, None, None)
        points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1],
                       int(extension) if extension else None))
    rest = POINT.sub("", element[len(layer):]).split()
    if rest and rest[0] == "MASK":
        rest = rest[2:]
    if "RECT" in rest:
        numbers = [int(value) for value in re.findall(r"-?\d+", element.split("RECT", 1)[1])]
        x, y = points[0][:2]
        return {"kind": "patch", "layer": layer,
                "box": (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])}
    if len(points) == 1 and rest:
        if rest[0] not in technology.vias:
            raise SystemExit(f"hold: the via {rest[0]} is defined neither in the LEF nor in the base's DEF")
        return {"kind": "via", "via": rest[0], "layers": technology.vias[rest[0]], "point": points[0][:2]}
    if len(points) == 2 and not rest:
        half = technology.widths[layer] // 2
        (x1, y1, e1), (x2, y2, e2) = sorted(points, key=lambda point: point[:2])
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            box = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        else:
            box = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        return {"kind": "segment", "layer": layer, "ends": ((x1, y1), (x2, y2)), "box": box}
    raise SystemExit(f"hold: wire element not understood: {element}")


def element_key(element, technology):
    """The shape that an element draws, as the routing session names it: a box on a layer or a via."""
    shape = parse_element(element, technology)
    if shape["kind"] == "via":
        return ("via", shape["via"], *shape["point"])
    return ("box", shape["layer"], *shape["box"])
