"""Readers for the layout files that the project's own checks use."""

import gzip
import os
import re
import subprocess
from dataclasses import dataclass, field


class FileError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise FileError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF

@dataclass
class Macro:
    name: str
    cell_class: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name -> (direction, use)
    pin_boxes: dict = field(default_factory=dict)  # name -> (x0, y0, x1, y1) in um

    def inputs(self):
        return [p for p, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [p for p, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def physical_only(self):
        return self.cell_class.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"))


@dataclass
class Layer:
    name: str
    kind: str = ""
    direction: str = ""
    pitch: float = 0.0
    offset: float = 0.0
    width: float = 0.0
    spacing: float = 0.0
    spacing_table: list = field(default_factory=list)  # (width, spacing), widest last


class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.layer_order = []
        self.sites = {}

    def read(self, path):
        with open_text(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[:1] == ["MACRO"] and len(words) > 1:
                index = self._read_macro(lines, index, words[1])
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self._read_layer(lines, index, words[1])
            elif words[:1] == ["SITE"] and len(words) > 1:
                index = self._read_site(lines, index, words[1])
            else:
                index += 1

    def _read_site(self, lines, index, name):
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].split()
            if words[:1] == ["SIZE"]:
                self.sites[name] = (float(words[1]), float(words[3]))
            index += 1
        return index + 1

    def _read_layer(self, lines, index, name):
        layer = Layer(name)
        index += 1
        in_table = False
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ; ").split()
            key = words[0] if words else ""
            if key == "TYPE":
                layer.kind = words[1]
            elif key == "DIRECTION":
                layer.direction = words[1]
            elif key == "PITCH":
                layer.pitch = float(words[1])
            elif key == "OFFSET":
                layer.offset = float(words[1])
            elif key == "WIDTH" and not in_table and words[2:] == [";"]:
                layer.width = float(words[1])
            elif key == "SPACING" and not in_table and words[2:] == [";"]:
                layer.spacing = float(words[1])
            elif key == "SPACINGTABLE":
                in_table = True
            elif key == "WIDTH" and in_table:
                layer.spacing_table.append((float(words[1]), float(words[-2] if words[-1] == ";" else words[-1])))
                if ";" in words:
                    in_table = False
            index += 1
        self.layers[name] = layer
        self.layer_order.append(name)
        return index + 1

    def _read_macro(self, lines, index, name):
        macro = Macro(name)
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].split()
            if words[:1] == ["CLASS"]:
                macro.cell_class = " ".join(w for w in words[1:] if w != ";")
            elif words[:1] == ["SIZE"]:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
                direction = ""
                use = "SIGNAL"
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", pin]:
                    pin_words = lines[index].split()
                    if pin_words[:1] == ["DIRECTION"]:
                        direction = pin_words[1]
                    elif pin_words[:1] == ["USE"]:
                        use = pin_words[1]
                    elif pin_words[:1] == ["RECT"]:
                        values = [float(v) for v in pin_words[1:5]]
                        box = macro.pin_boxes.get(pin)
                        if box is not None:
                            values = [min(box[0], values[0]), min(box[1], values[1]),
                                      max(box[2], values[2]), max(box[3], values[3])]
                        macro.pin_boxes[pin] = tuple(values)
                    index += 1
                macro.pins[pin] = (direction, use)
            elif words[:1] == ["OBS"]:
                while index < len(lines) and lines[index].split()[:1] != ["END"]:
                    index += 1
            index += 1
        self.macros[name] = macro
        return index + 1

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name].kind == "ROUTING"]

    def wide_spacing(self, name, width):
        layer = self.layers[name]
        spacing = layer.spacing
        for table_width, table_spacing in layer.spacing_table:
            if width >= table_width:
                spacing = max(spacing, table_spacing)
        return spacing


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


def platform_lefs(platform_dir):
    """Technology LEF first, then every cell and macro LEF of the platform."""
    lef_dir = os.path.join(platform_dir, "lef")
    if not os.path.isdir(lef_dir):
        raise FileError(f"no platform LEF folder {lef_dir}")
    names = sorted(os.listdir(lef_dir))
    tech = [n for n in names if "_tech_" in n]
    if len(tech) != 1:
        raise FileError(f"expected one technology LEF in {lef_dir}, found {tech}")
    cells = [n for n in names if n.endswith(".lef") and n not in tech]
    return [os.path.join(lef_dir, n) for n in tech + cells]


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Port:
    layer: str
    rect: tuple  # absolute, dbu
    status: str
    x: int
    y: int


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)


def transform(rect, orient, x, y):
    """A rectangle relative to a pin's placement point, in absolute coordinates."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }
    if orient not in mapping:
        raise FileError(f"unknown orientation {orient}")
    points = [mapping[orient](a, b) for a, b in corners]
    xs = [p[0] + x for p in points]
    ys = [p[1] + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Def:
    """DEF as the checks need it. Routing is read only when asked for."""

    SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                "STYLES", "SCANCHAINS", "PINPROPERTIES")

    def __init__(self, path, nets=True, routing=False, special=False):
        self.path = path
        self.units = None
        self.design = ""
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.special = {}
        self.blockages = []
        self.via_layers = {}
        self._want_nets = nets
        self._want_routing = routing
        self._want_special = special
        self._read()
        if self.units is None or self.die is None:
            raise FileError(f"{path} has no UNITS or DIEAREA: not a DEF")

    def um(self, value):
        return value / self.units

    def _read(self):
        section = None
        statement = []
        with open_text(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    words = stripped.split()
                    if words[0] in self.SECTIONS:
                        section = words[0]
                        statement = []
                        continue
                    self._header(stripped)
                    continue
                if stripped.startswith("END ") and stripped.split()[1] == section and not statement:
                    section = None
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    self._statement(section, text)
        if section is not None:
            raise FileError(f"{self.path}: section {section} has no END")

    def _header(self, text):
        words = text.replace(";", " ").split()
        key = words[0]
        if key == "UNITS":
            self.units = int(words[3])
        elif key == "DESIGN":
            self.design = words[1]
        elif key == "DIEAREA":
            points = [int(v) for v in re.findall(r"-?\d+", text)]
            self.die = list(zip(points[0::2], points[1::2]))
        elif key == "ROW":
            _, name, site, x, y, orient = words[:6]
            count_x = count_y = 1
            step_x = step_y = 0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = int(words[at + 1]), int(words[at + 2])
            self.rows.append((name, site, int(x), int(y), orient, count_x, count_y, step_x, step_y))
        elif key == "TRACKS":
            layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
            self.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))

    def _statement(self, section, text):
        if section == "COMPONENTS":
            self._component(text)
        elif section == "PINS":
            self._pin(text)
        elif section == "NETS" and self._want_nets:
            self._net(text)
        elif section == "SPECIALNETS" and self._want_special:
            self._special_net(text)
        elif section == "BLOCKAGES":
            self.blockages.append(text)
        elif section == "VIAS":
            match = re.match(r"-\s+(\S+)", text)
            if match:
                layers = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text))
                names = {name for group in layers for name in group}
                names |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text))
                self.via_layers[match.group(1)] = names

    def _component(self, text):
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise FileError(f"{self.path}: unreadable component: {text[:80]}")
        component = Component(match.group(1), match.group(2))
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
        if placed:
            component.status = placed.group(1)
            if placed.group(2) is not None:
                component.x = int(placed.group(2))
                component.y = int(placed.group(3))
                component.orient = placed.group(4)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
        if halo:
            component.halo = tuple(int(v) for v in halo.groups())
        self.components[component.name] = component

    def _pin(self, text):
        match = re.match(r"-\s+(\S+)", text)
        pin = Pin(match.group(1))
        net = re.search(r"\+\s*NET\s+(\S+)", text)
        pin.net = net.group(1) if net else ""
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
        pin.direction = direction.group(1) if direction else ""
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        pin.use = use.group(1) if use else "SIGNAL"
        parts = re.split(r"\+\s*PORT\b", text)
        port_texts = parts[1:] if len(parts) > 1 else parts
        for part in port_texts:
            layers = re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", part)
            for layer, x0, y0, x1, y1 in layers:
                if place:
                    status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
                    rect = transform((int(x0), int(y0), int(x1), int(y1)), orient, x, y)
                    pin.ports.append(Port(layer, rect, status, x, y))
                else:
                    pin.ports.append(Port(layer, None, "UNPLACED", 0, 0))
        self.pins[pin.name] = pin

    def _net(self, text):
        match = re.match(r"-\s+(\S+)", text)
        name = match.group(1)
        head, _, tail = text[match.end():].partition("+")
        self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if self._want_routing and tail:
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", tail))
            vias = set(re.findall(r"\)\s+([A-Za-z]\S*)", tail))
            self.net_layers[name] = (layers, vias)

    def _special_net(self, text):
        match = re.match(r"-\s+(\S+)", text)
        name = match.group(1)
        shapes = []
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        for kind, layer, width, body in re.findall(
                r"(ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|MASK|STYLE)\s+\S+)*"
                r"(?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", text):
            points = []
            last = [0, 0]
            for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", body):
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                points.append((x, y))
                last = [x, y]
            shape_match = re.search(r"SHAPE\s+(\S+)", body)
            shape = shape_match.group(1) if shape_match else ""
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = int(width) // 2
                if ay == by:
                    rect = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                else:
                    rect = (ax - half, min(ay, by), ax + half, max(ay, by))
                shapes.append((layer, rect, shape))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            shapes.append((layer, (int(x0), int(y0), int(x1), int(y1)), "RECT"))
        self.special[name] = {"use": use.group(1) if use else "", "shapes": shapes}

    # derived figures

    def die_box(self):
        xs = [p[0] for p in self.die]
        ys = [p[1] for p in self.die]
        return (min(xs), min(ys), max(xs), max(ys))

    def die_is_rectangle(self):
        if len(self.die) == 2:
            return True
        x0, y0, x1, y1 = self.die_box()
        corners = {(x0, y0), (x0, y1), (x1, y0), (x1, y1)}
        return len(self.die) == 4 and set(self.die) == corners

    def row_boxes(self, sites):
        boxes = []
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise FileError(f"row {name} uses site {site}, which no LEF defines")
            width, height = sites[site]
            width = round(width * self.units)
            height = round(height * self.units)
            span_x = (count_x - 1) * step_x + width if count_x > 1 else width
            span_y = (count_y - 1) * step_y + height if count_y > 1 else height
            boxes.append((x, y, x + span_x, y + span_y))
        return boxes

    def core_box(self, sites):
        boxes = self.row_boxes(sites)
        if not boxes:
            raise FileError(f"{self.path} has no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def instance_box(component, macro, units):
    """Placed outline of an instance (rotations by 90 degrees swap the sides)."""
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# connectivity

class Connectivity:
    """Drivers and readers of each net, from a DEF's or a netlist's connections."""

    def __init__(self, nets, instances, lef, port_directions):
        self.nets = nets                     # net -> [(instance or "PIN", pin)]
        self.instances = instances           # instance -> master
        self.lef = lef
        self.port_directions = port_directions
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def master(self, instance):
        name = self.instances.get(instance)
        if name is None:
            raise FileError(f"net names instance {instance}, which is not in the design")
        if name not in self.lef.macros:
            raise FileError(f"no LEF for {name} ({instance})")
        return self.lef.macros[name]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.port_directions.get(pin) == "INPUT" else "INPUT"
        macro = self.master(instance)
        if pin not in macro.pins:
            raise FileError(f"{macro.name} has no pin {pin}")
        return macro.pins[pin][0]

    def driver(self, net):
        drivers = [(i, p) for i, p in self.nets.get(net, []) if self.direction(i, p) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def readers(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if self.direction(i, p) == "INPUT"]

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))


BUFFER_PATTERN = re.compile(r"^(BUF|HB|CKBUF|CLKBUF)")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)")


def repeater(master_name):
    """+1 for a buffer, -1 for an inverter, 0 for anything else."""
    if BUFFER_PATTERN.match(master_name):
        return 1
    if INVERTER_PATTERN.match(master_name):
        return -1
    return 0


# flow settings

def make_settings(config, names, extra=None):
    """Values of make variables as the flow's settings file defines them."""
    if not os.path.isfile(config):
        raise FileError(f"no settings file {config}")
    printer = "trc_print_settings: ; " + " ".join(f"$(info {n}=$({n}))" for n in names)
    command = ["make", "-s", "--no-print-directory", "-f", config, "--eval", printer, "trc_print_settings"]
    command += list(extra or [])
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise FileError(f"make could not read {config}: {result.stderr.strip()[:300]}")
    values = {}
    for line in result.stdout.splitlines():
        key, sep, value = line.partition("=")
        if sep and key in names:
            values[key] = value.strip()
    return values
