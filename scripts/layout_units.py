"""Reads a placed or routed DEF with its LEFs and gives every cell the unit it belongs to."""
import collections
import re
import sys

# Cells that synthesis or the layout stages added outside any unit, by name
SPECIAL_CLASSES = [
    ("fill", re.compile(r"^(FILLER|TAP|PHY|ANTENNA|DECAP)")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts|clockgate\$)")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|\w+_port\d+)$")),
    ("repair", re.compile(r"^(rebuffer|max_cap|fanout|load_slew|hold|wire|split|max_length|gate_clone|place)\d")),
]

# Top-level instances and the unit names the pictures and reports use
UNIT_NAMES = {
    "u_dump_input": "dump input",
    "u_sequencer": "sequencer",
    "u_discriminator": "discriminator",
    "u_residual_buffer": "residual buffer",
    "u_geometry_predictor": "predictor",
    "u_nco_stage": "NCO stage",
    "u_state_output": "state output",
    "u_register_port": "register port",
    "u_predictor_bank": "predictor bank",
    "u_filter_bank": "filter bank",
    "u_channel_bank": "channel bank",
    "u_residual_bank": "residual bank",
    "u_mbist": "MBIST",
    "u_clock_control": "clock control",
    "u_core_reset": "resets",
    "u_host_reset": "resets",
}

# Port groups by name
PORT_GROUPS = [
    ("dump link", re.compile(r"^dump_")),
    ("NCO link", re.compile(r"^nco_")),
    ("state link", re.compile(r"^state_")),
    ("register link", re.compile(r"^(reg_|host_)")),
    ("scan ports", re.compile(r"^(scan_|test_mode)")),
]

# Scan and clock pins: a net reaching only these carries no data between units
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


def fail(message):
    sys.exit(f"layout_units: {message}")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.directions = {}


def read_lef(path, masters):
    """Size, class and pin centres (um) of every macro in a LEF."""
    master = None
    pin = None
    box = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                box = None
            elif key == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif key == "RECT" and pin is not None:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                if box is None:
                    box = [x1, y1, x2, y2]
                else:
                    box = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                if box is not None:
                    master.pins[pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None


def place_point(x, y, width, height, orient, point):
    """A point of a master in die coordinates, for a cell whose placed box starts at x, y."""
    px, py = point
    return {
        "N": (x + px, y + py),
        "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py),
        "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px),
        "E": (x + py, y + width - px),
        "FW": (x + py, y + px),
        "FE": (x + height - py, y + width - px),
    }[orient]


class Instance:
    __slots__ = ("name", "master", "x", "y", "orient", "group", "unit", "width", "height")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.group = None
        self.unit = None
        rotated = orient in ("W", "E", "FW", "FE")
        self.width = master.height if rotated else master.width
        self.height = master.width if rotated else master.height

    def pin_point(self, pin):
        point = self.master.pins.get(pin)
        if point is None:
            return (self.x + self.width / 2, self.y + self.height / 2)
        return place_point(self.x, self.y, self.master.width, self.master.height, self.orient, point)


class Net:
    __slots__ = ("name", "pins", "routed")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.routed = 0.0


class Design:
    def __init__(self):
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.instances = {}
        self.ports = {}
        self.port_directions = {}
        self.nets = []
        self.routed = False


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    """Die, rows, placed instances, port positions and signal nets of a DEF, in um."""
    design = Design()
    scale = 1000.0
    section = None
    port = None
    net = None
    point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def add_route(text):
        # Wire segments only: patches (RECT) and vias have no length
        if "RECT" in text:
            return
        points = point_pattern.findall(text)
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                net.routed += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)

    with open(path) as def_file:
        statement = []
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) / scale for value in re.findall(r"-?\d+", stripped)]
                    design.die = (values[0], values[1], values[2], values[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    count_x, step_x = int(words[7]), int(words[11])
                    x, y = int(words[3]) / scale, int(words[4]) / scale
                    design.rows.append((x, y, x + count_x * step_x / scale, y + 3.78))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END " + section.upper()):
                section = None
                continue

            if section == "components":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    continue
                name, master_name, x, y, orient = match.groups()
                master = masters.get(master_name)
                if master is None:
                    fail(f"{path}: master {master_name} of {name} is in no LEF")
                name = unescape(name)
                design.instances[name] = Instance(name, master, int(x) / scale, int(y) / scale, orient)

            elif section == "pins":
                if stripped.startswith("- "):
                    words = stripped.split()
                    port = unescape(words[1])
                    if "DIRECTION" in words:
                        design.port_directions[port] = words[words.index("DIRECTION") + 1]
                match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if match and port is not None and port not in design.ports:
                    design.ports[port] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
                if "DIRECTION" in stripped and port is not None:
                    words = stripped.split()
                    design.port_directions[port] = words[words.index("DIRECTION") + 1]

            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = Net(unescape(words[1]))
                    design.nets.append(net)
                    body = stripped[len(words[0]) + len(words[1]) + 2:]
                else:
                    body = stripped
                if net is None:
                    continue
                if "+ USE" in body and re.search(r"\+ USE (POWER|GROUND)", body):
                    design.nets.pop()
                    net = None
                    continue
                head, _, rest = body.partition("+")
                for instance, pin in pin_pattern.findall(head):
                    if instance == "PIN":
                        net.pins.append((None, unescape(pin)))
                    elif not re.match(r"-?\d+|\*", instance):
                        net.pins.append((unescape(instance), unescape(pin)))
                route = body if body.startswith(("NEW", "+ ROUTED", "ROUTED")) else ("+" + rest if rest else "")
                if "ROUTED" in route or route.startswith("NEW"):
                    design.routed = True
                    add_route(route.replace("+ ROUTED", "").replace("NEW", "").split("+ USE")[0])
                if stripped.endswith(";"):
                    net = None
    return design


def read_roles(floorplan):
    """RAM instance name to role (ACC0 ...) from the floorplan record."""
    roles = {}
    with open(floorplan) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "macro":
                roles[unescape(words[2])] = words[1]
    if not roles:
        fail(f"{floorplan} names no macro")
    return roles


def named_unit(name):
    """Unit of a cell from its hierarchical name, or None for a name synthesis made up."""
    top, _, rest = name.partition(".")
    match = re.match(r"g_acc\[(\d+)\]$", top)
    if match and rest:
        return f"accumulator {match.group(1)}"
    if top == "u_filter_engine":
        match = re.match(r"g_lane\[(\d+)\]\.", rest)
        if match:
            return f"lane {match.group(1)}"
        if rest.startswith("u_vector_registers."):
            return "vector registers"
        return "filter control"
    return UNIT_NAMES.get(top) if rest else None


def port_group(port):
    for group, pattern in PORT_GROUPS:
        if pattern.match(port):
            return group
    return "clocks and resets"


def assign_units(design, roles):
    """Group of every instance (unit, RAM role or a class of added cells) and the unit of
    every standard cell, the cells that synthesis named anew taking the unit of most of their
    neighbours."""
    for instance in design.instances.values():
        if instance.master.block:
            role = roles.get(instance.name)
            if role is None:
                fail(f"macro {instance.name} is not in the floorplan record")
            instance.group = "RAM " + role
            instance.unit = instance.group
            continue
        for group, pattern in SPECIAL_CLASSES:
            if pattern.match(instance.name):
                instance.group = group
                break
        instance.unit = named_unit(instance.name)
        if instance.group is None and instance.unit is not None:
            instance.group = instance.unit

    # Neighbours over the signal nets, each net weighted by its size; wide nets (resets,
    # enables, scan_en) say nothing about where a cell belongs
    neighbours = collections.defaultdict(list)
    for net in design.nets:
        cells = [name for name, pin in net.pins if name is not None and pin not in SCAN_PINS]
        if len(cells) < 2 or len(cells) > 32:
            continue
        weight = 1.0 / (len(cells) - 1)
        hint = named_unit(net.name)
        for name in cells:
            neighbours[name].append((cells, weight, hint))

    pending = [instance for instance in design.instances.values()
               if instance.unit is None and not instance.master.block and instance.group != "fill"]
    while pending:
        chosen = []
        for instance in pending:
            votes = collections.Counter()
            for cells, weight, hint in neighbours.get(instance.name, ()):
                if hint is not None:
                    votes[hint] += weight
                for name in cells:
                    other = design.instances.get(name)
                    if other is not None and other is not instance and other.unit is not None \
                            and not other.master.block:
                        votes[other.unit] += weight
            if votes:
                chosen.append((instance, votes.most_common(1)[0][0]))
        if not chosen:
            break
        for instance, unit in chosen:
            instance.unit = unit
            if instance.group is None:
                instance.group = unit
        pending = [instance for instance in pending if instance.unit is None]

    for instance in pending:
        if instance.group is None:
            instance.group = "unassigned"
        instance.unit = instance.group
    return len(pending)
