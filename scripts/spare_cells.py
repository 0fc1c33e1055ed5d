"""Spare cells of a routed DEF"""

import re
from dataclasses import dataclass, field

KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "xnor2", "aoi21", "oai21", "aoi22", "oai22", "mux2",
         "flop")
TIES = ("tie_gates", "tie_flop")
SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9_]+?)(?:_(\d+))?$")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    clocks: list = field(default_factory=list)


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Spare:
    component: Component
    cluster: str
    kind: str


@dataclass
class Layout:
    path: str
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)


def read_lefs(paths):
    """Masters and sites of the LEF files, sizes in um"""
    masters = {}
    sites = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        with stream:
            macro = None
            site = None
            pin = None
            direction = use = ""
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0]

                # Read sites and macros
                if head == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif head == "MACRO" and len(words) == 2:
                    macro = Master(words[1])
                elif head == "END" and len(words) == 2 and site and words[1] == site:
                    site = None
                elif head == "END" and len(words) == 2 and macro and words[1] == macro.name:
                    masters[macro.name] = macro
                    macro = None
                elif head == "SIZE" and len(words) >= 4 and pin is None:
                    width, height = float(words[1]), float(words[3])
                    if site:
                        sites[site] = (width, height)
                    elif macro:
                        macro.width, macro.height = width, height
                elif macro is None:
                    continue

                # Read the class and pins of a macro
                elif head == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif head == "PIN" and len(words) == 2:
                    pin = words[1]
                    direction = use = ""
                elif head == "DIRECTION" and pin:
                    direction = words[1]
                elif head == "USE" and pin:
                    use = words[1]
                elif head == "END" and len(words) == 2 and pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            macro.inputs.append(pin)
                        elif direction == "OUTPUT":
                            macro.outputs.append(pin)
                        if use == "CLOCK":
                            macro.clocks.append(pin)
                    pin = None
    if not masters:
        raise LayoutError("no MACRO in the LEF files")
    return masters, sites


class Lines:
    """Lines of a file with their numbers"""

    def __init__(self, stream):
        self.stream = stream
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.stream)
        self.number += 1
        return line


def statements(lines, section):
    """Statements of one DEF section, as (line number, text) up to its END"""
    text = []
    start = lines.number
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not text and stripped == f"END {section}":
            return
        if not text:
            start = lines.number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise LayoutError(f"no END {section}")


def skip_section(lines, section):
    for line in lines:
        if line.split() == ["END", section]:
            return
    raise LayoutError(f"no END {section}")


def read_def(path):
    """Rows, components and signal nets of a DEF"""
    layout = Layout(path)
    try:
        stream = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    sections = set()
    with stream:
        lines = Lines(stream)
        try:
            for line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                where = f"{path} line {lines.number}"

                # Read the header lines
                if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise LayoutError(f"{where}: cannot read DIEAREA")
                    layout.die = tuple(values)
                elif head == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        raise LayoutError(f"{where}: cannot read ROW")
                    name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                    layout.rows.append((name, site, int(x), int(y), orient, int(count_x or 1), int(count_y or 1),
                                        int(step_x or 0), int(step_y or 0)))

                # Read the components
                elif head == "COMPONENTS" and len(words) == 3:
                    sections.add(head)
                    read_components(lines, layout, int(words[1]))

                # Read the signal nets' connections
                elif head == "NETS" and len(words) == 3:
                    sections.add(head)
                    read_nets(lines, layout)
                    if len(layout.nets) != int(words[1]):
                        raise LayoutError(f"{path}: NETS declares {words[1]} and holds {len(layout.nets)}")
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    skip_section(lines, head)
        except UnicodeDecodeError as error:
            raise LayoutError(f"{path} line {lines.number + 1}: not ASCII ({error.reason})")
        except (ValueError, IndexError):
            raise LayoutError(f"{path} line {lines.number}: cannot read the line")
    missing = {"COMPONENTS", "NETS"} - sections
    if missing:
        raise LayoutError(f"{path}: no {' or '.join(sorted(missing))} section")
    if not layout.units or not layout.die or not layout.rows:
        raise LayoutError(f"{path}: UNITS, DIEAREA or ROW missing")
    return layout


def read_components(lines, layout, declared):
    for start, text in statements(lines, "COMPONENTS"):
        where = f"{layout.path} line {start}"
        match = COMPONENT.match(text)
        if not match:
            raise LayoutError(f"{where}: cannot read component")
        name, master, rest = match.groups()
        component = Component(name, master)
        place = PLACEMENT.search(rest)
        if place:
            component.status = place.group(1)
            component.x, component.y = int(place.group(2)), int(place.group(3))
            component.orient = place.group(4)
        elif "UNPLACED" not in rest.split():
            raise LayoutError(f"{where}: cannot read the placement of {name}")
        if name in layout.components:
            raise LayoutError(f"{where}: component {name} twice")
        layout.components[name] = component
    if len(layout.components) != declared:
        raise LayoutError(f"{layout.path}: COMPONENTS declares {declared} and holds {len(layout.components)}")


def read_nets(lines, layout):
    """Connections of every net, up to the first option of its statement"""
    name = None
    pins = []
    open_statement = False
    connecting = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not open_statement:
            if words[:2] == ["END", "NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                raise LayoutError(f"{layout.path} line {lines.number}: cannot read net statement")
            name = words[1]
            pins = []
            connecting = True
            open_statement = True
            text = line.split(None, 2)[2] if len(words) > 2 else ""
        else:
            text = line

        # Take the connections up to the first option
        if connecting:
            cut = re.search(r"(^|\s)[+;]", text)
            head = text[:cut.start()] if cut else text
            pins.extend(CONNECTION.findall(head))
            if cut:
                connecting = False
        if line.rstrip().endswith(";"):
            if name in layout.nets:
                raise LayoutError(f"{layout.path} line {lines.number}: net {name} twice")
            layout.nets[name] = pins
            for component, pin in pins:
                if component != "PIN":
                    layout.pin_net[(component, pin)] = name
            open_statement = False
    raise LayoutError(f"{layout.path}: no END NETS")


def spares(layout, kinds):
    """Spare instances by cluster, and the names that fit no cluster"""
    clusters = {}
    strays = []
    for component in layout.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        kind = match.group(2) if match else None
        if kind not in kinds and kind not in TIES:
            strays.append(component.name)
            continue
        clusters.setdefault(match.group(1), []).append(Spare(component, match.group(1), kind))
    return dict(sorted(clusters.items())), strays


def extent(component, master, units):
    """Lower left and upper right corners of a placed cell, in DEF units"""
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def cluster_box(members, masters, units):
    """Bounding box of a cluster's gates and flop, without its ties"""
    boxes = [extent(spare.component, masters[spare.component.master], units)
             for spare in members if spare.kind not in TIES and spare.component.master in masters]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
