#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LIMITS = REPOSITORY / "signoff" / "upupa_rvb.limits.toml"

# Die of the outline fixed at RTL freeze
OUTLINE_UM = (352.998, 92.340)
TOLERANCE_UM = 0.0005

SIDES = ["north", "south", "east", "west"]
SIDE_RULE = [("rv_*", "north"), ("bev_*", "south"), ("clk", "west"), ("rst_n", "west"), ("scan_*", "west")]

# The views are written in func mode, where scan_en is held low by case analysis, so scan_en and scan_out have no arcs.
UNTIMED = {"scan_en", "scan_out"}

VIEW_CORNERS = [("slow", "ss"), ("fast", "ff")]
TABLE_KINDS = ["cell_rise", "cell_fall", "rise_constraint", "fall_constraint"]
LOAD = "total_output_net_capacitance"
DATA_SLEW = "constrained_pin_transition"
AXIS_UNITS = {LOAD: "load", "input_net_transition": "time", "related_pin_transition": "time", DATA_SLEW: "time"}
# Index variables that may appear in each kind of arc, with the one that holds the clock pin's transition
ARC_AXES = {"rising_edge": ({LOAD, "input_net_transition"}, "input_net_transition"),
            "setup_rising": ({DATA_SLEW, "related_pin_transition"}, "related_pin_transition"),
            "hold_rising": ({DATA_SLEW, "related_pin_transition"}, "related_pin_transition")}
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LOAD_UNITS_FF = {"ff": 1.0, "pf": 1e3}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def passed(self, text):
        self.lines.append("PASS " + text)

    def failed(self, text):
        self.lines.append("FAIL " + text)
        self.failures += 1


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value):
    return "%.1f" % value


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_text(path):
    if not path.is_file():
        raise ParseError("missing %s" % path)
    if path.suffix == ".gz":
        return gzip.decompress(path.read_bytes()).decode()
    return path.read_text()


# LEF

def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ParseError("%s: no SIZE" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, closing = match.groups()
        if closing != name:
            raise ParseError("%s: PIN %s closed by END %s" % (path, name, closing))
        pin = {"direction": None, "use": None, "rects": []}
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("PORT", "END", "SHAPE") or words[0].startswith("ANTENNA"):
                continue
            if words[0] in ("DIRECTION", "USE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT":
                corners = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if layer is None or len(corners) != 4:
                    raise ParseError("%s: pin %s: unparsed %s" % (path, name, line.strip()))
                pin["rects"].append((layer, *map(float, corners)))
            else:
                raise ParseError("%s: pin %s: unparsed %s" % (path, name, line.strip()))
        if not pin["rects"]:
            raise ParseError("%s: pin %s has no rectangle" % (path, name))
        pins[name] = pin
    listed = len(re.findall(r"^\s*PIN\s+\S+\s*$", text, re.M))
    if listed != len(pins):
        raise ParseError("%s: %d PIN statements, %d parsed" % (path, listed, len(pins)))
    return float(size.group(1)), float(size.group(2)), pins


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) != 2:
                    raise ParseError("%s: DIEAREA not a rectangle after UNITS: %s" % (path, line.strip()))
                return [(x / units, y / units) for x, y in points]
            if line.lstrip().startswith(("ROW", "COMPONENTS")):
                break
    raise ParseError("%s: no DIEAREA in the header" % path)


def pin_side(rects, width, height):
    touched = set()
    for layer, x1, y1, x2, y2 in rects:
        if x1 <= TOLERANCE_UM:
            touched.add("west")
        if x2 >= width - TOLERANCE_UM:
            touched.add("east")
        if y1 <= TOLERANCE_UM:
            touched.add("south")
        if y2 >= height - TOLERANCE_UM:
            touched.add("north")
    return touched


def rule_side(pin):
    for pattern, side in SIDE_RULE:
        if fnmatch.fnmatchcase(base_name(pin), pattern):
            return side
    return None


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_outline(build, report, limits):
    lef_path = build / "views" / "upupa_rvb.lef"
    def_path = build / "flow" / "6_final.def"
    rows = [["specification's outline", "%.3f" % OUTLINE_UM[0], "%.3f" % OUTLINE_UM[1]]]
    lef = None
    try:
        lef = read_lef(lef_path)
        rows.append(["LEF SIZE", "%.3f" % lef[0], "%.3f" % lef[1]])
        if abs(lef[0] - OUTLINE_UM[0]) > TOLERANCE_UM or abs(lef[1] - OUTLINE_UM[1]) > TOLERANCE_UM:
            report.failed("LEF SIZE %.3f x %.3f um is not the specification's outline" % lef[:2])
        else:
            report.passed("LEF SIZE %.3f x %.3f um is the specification's outline" % lef[:2])
    except ParseError as error:
        report.failed(str(error))
    try:
        (left, bottom), (right, top) = read_die(def_path)
        rows.append(["DEF DIEAREA", "%.3f" % (right - left), "%.3f" % (top - bottom)])
        if (left, bottom) != (0, 0) or abs(right - OUTLINE_UM[0]) > TOLERANCE_UM or abs(top - OUTLINE_UM[1]) > TOLERANCE_UM:
            report.failed("DEF die (%.3f %.3f) (%.3f %.3f) is not the specification's outline" % (left, bottom, right, top))
        else:
            report.passed("DEF die area %.3f x %.3f um from the origin is the specification's outline" % (right, top))
    except (ParseError, OSError) as error:
        report.failed("die area: %s" % error)
    print("Outline of the block (um), from %s/views/upupa_rvb.lef and %s/flow/6_final.def.\n" % (SOURCE, SOURCE))
    print(table(["Source", "Width", "Height"], rows))
    print()
    if lef is not None:
        check_pins(lef, report, limits)
    return lef


def check_pins(lef, report, limits):
    width, height, pins = lef
    top_layer = layer_index(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    by_side = {side: [] for side in SIDES}
    by_layer = {}
    misplaced = []
    layer_failures = 0
    for name, pin in sorted(pins.items()):
        layers = sorted({rect[0] for rect in pin["rects"]})
        if pin["use"] in ("POWER", "GROUND"):
            for layer in layers:
                by_layer.setdefault(layer, {"signal": 0, "supply": {}, "sides": set()})
                by_layer[layer]["supply"][name] = len(pin["rects"])
            if layers != [supply_layer]:
                report.failed("supply pin %s on %s, not %s alone" % (name, ", ".join(layers), supply_layer))
                layer_failures += 1
            continue
        touched = pin_side(pin["rects"], width, height)
        expected = rule_side(name)
        if len(touched) != 1:
            report.failed("pin %s: side unknown (touches %s)" % (name, ", ".join(sorted(touched)) or "no edge"))
            continue
        side = touched.pop()
        by_side[side].append((name, pin))
        if expected is None:
            report.failed("pin %s on the %s edge has no side rule" % (name, side))
        elif side != expected:
            misplaced.append("%s on the %s edge, %s by rule" % (name, side, expected))
        for layer in layers:
            entry = by_layer.setdefault(layer, {"signal": 0, "supply": {}, "sides": set()})
            entry["signal"] += 1
            entry["sides"].add(side)
            index = layer_index(layer)
            if index is None or index > top_layer:
                report.failed("signal pin %s on %s, above %s" % (name, layer, limits["routing"]["top_layer"]))
                layer_failures += 1
    if not layer_failures:
        signal_layers = sorted({rect[0] for pin in pins.values() if pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]})
        report.passed("pin layers: signal pins on %s (%s at most), supply pins on %s"
                      % (", ".join(signal_layers), limits["routing"]["top_layer"], supply_layer))
    for text in misplaced:
        report.failed("pin " + text)
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    if not misplaced and sum(len(listed) for listed in by_side.values()) == len(signal):
        report.passed("pin sides: %s, each as the floorplan rule puts it"
                      % ", ".join("%d %s" % (len(by_side[side]), side) for side in SIDES))

    rows = []
    for side in SIDES:
        listed = by_side[side]
        expected = sum(1 for name in signal if rule_side(name) == side)
        patterns = ", ".join(pattern for pattern, rule in SIDE_RULE if rule == side)
        layers = ", ".join(sorted({rect[0] for name, pin in listed for rect in pin["rects"]}))
        span = ""
        if listed:
            along = [(rect[1] + rect[3]) / 2 if side in ("north", "south") else (rect[2] + rect[4]) / 2
                     for name, pin in listed for rect in pin["rects"]]
            span = "%s %.3f to %.3f" % ("x" if side in ("north", "south") else "y", min(along), max(along))
        rows.append([side, str(len(listed)), str(expected), patterns, layers, span])
    print("Signal pins by side, judged from each pin's rectangle against the LEF SIZE, with the count that the floorplan rule gives (um).\n")
    print(table(["Side", "Pins", "By rule", "Ports by rule", "Layers", "Pin centres"], rows))
    print()

    rows = []
    for layer in sorted(by_layer, key=lambda name: (layer_index(name) or 99, name)):
        entry = by_layer[layer]
        supply = ", ".join("%s %d shapes" % item for item in sorted(entry["supply"].items()))
        rows.append([layer, str(entry["signal"]) if entry["signal"] else "", ", ".join(sorted(entry["sides"])), supply])
    print("Pins by layer.\n")
    print(table(["Layer", "Signal pins", "Sides", "Supply pins"], rows))
    print()


# LIBERTY

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def variables(self):
        return [variable for variable, index in self.axes]

    def at(self, point, extrapolate=False):
        brackets = []
        for variable, index in self.axes:
            value = point[variable]
            if len(index) == 1:
                brackets.append([(0, 1.0)])
                continue
            if not extrapolate and not index[0] - 1e-9 <= value <= index[-1] + 1e-9:
                raise ParseError("%s %.2f lies outside the table's %.2f to %.2f" % (variable, value, index[0], index[-1]))
            step = 1
            while step < len(index) - 1 and value > index[step]:
                step += 1
            fraction = (value - index[step - 1]) / (index[step] - index[step - 1])
            brackets.append([(step - 1, 1.0 - fraction), (step, fraction)])
        strides = []
        stride = 1
        for variable, index in reversed(self.axes):
            strides.insert(0, stride)
            stride *= len(index)
        total = 0.0
        for corner in itertools.product(*brackets):
            position = sum(entry * stride for (entry, weight), stride in zip(corner, strides))
            weight = 1.0
            for entry, factor in corner:
                weight *= factor
            total += weight * self.values[position]
        return total


class Library:
    def __init__(self, path):
        root = Group("root", [])
        parse_group(root, tokenize(read_text(path), path), 0, path)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ParseError("%s: %d library groups" % (path, len(libraries)))
        self.path = path
        self.group = libraries[0]
        unit = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(\w+)\s*", self.group.attributes.get("time_unit", ""))
        if not unit or unit.group(2).lower() not in TIME_UNITS_PS:
            raise ParseError("%s: time_unit %r not understood" % (path, self.group.attributes.get("time_unit")))
        load = self.group.attributes.get("capacitive_load_unit")
        if not isinstance(load, list) or len(load) != 2 or load[1].lower() not in LOAD_UNITS_FF:
            raise ParseError("%s: capacitive_load_unit %r not understood" % (path, load))
        self.scale = {"time": float(unit.group(1)) * TIME_UNITS_PS[unit.group(2).lower()],
                      "load": float(load[0]) * LOAD_UNITS_FF[load[1].lower()]}
        self.templates = {}
        for template in self.group.children("lu_table_template"):
            variables = []
            for number in (1, 2, 3):
                variable = template.attributes.get("variable_%d" % number)
                if variable is not None:
                    variables.append((variable, template.attributes.get("index_%d" % number)))
            self.templates[template.arguments[0]] = variables

    def cell(self, name):
        cells = [cell for cell in self.group.children("cell") if cell.arguments == [name]]
        if len(cells) != 1:
            raise ParseError("%s: no cell %s" % (self.path, name))
        return cells[0]

    def table(self, group, where):
        name = group.arguments[0] if group.arguments else "scalar"
        if name == "scalar":
            variables = []
        elif name in self.templates:
            variables = self.templates[name]
        else:
            raise ParseError("%s: %s %s uses template %s, which the library lacks" % (self.path, where, group.kind, name))
        axes = []
        try:
            for number, (variable, template_index) in enumerate(variables, 1):
                if variable not in AXIS_UNITS:
                    raise ParseError("%s: %s %s is indexed by %s" % (self.path, where, group.kind, variable))
                text = group.attributes.get("index_%d" % number, template_index) or []
                scale = self.scale[AXIS_UNITS[variable]]
                index = [float(item) * scale for line in text for item in line.split(",")]
                if not index:
                    raise ParseError("%s: %s %s has no index_%d" % (self.path, where, group.kind, number))
                axes.append((variable, index))
            values = [float(item) * self.scale["time"]
                      for line in group.attributes.get("values", []) for item in line.split(",") if item.strip()]
        except ValueError:
            raise ParseError("%s: %s %s values not numbers" % (self.path, where, group.kind))
        size = 1
        for variable, index in axes:
            size *= len(index)
        if not values or len(values) != size:
            raise ParseError("%s: %s %s has %d values for %d index points"
                             % (self.path, where, group.kind, len(values), size))
        return Table(axes, values)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError("%s: unreadable text at offset %d" % (path, position))
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        raise ParseError("%s: unreadable text at offset %d" % (path, position))
    return tokens


def parse_group(group, tokens, index, path):
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":" and index + 2 < len(tokens):
            group.attributes[name] = unquote(tokens[index + 2])
            index += 3
        elif following == "(":
            try:
                close = tokens.index(")", index + 2)
            except ValueError:
                raise ParseError("%s: %s ( is never closed" % (path, name))
            arguments = [unquote(token) for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                child = Group(name, arguments)
                index = parse_group(child, tokens, index + 1, path)
                group.groups.append(child)
                continue
            group.attributes[name] = arguments
        else:
            raise ParseError("%s: unparsed statement at %s %s" % (path, name, following))
        if index < len(tokens) and tokens[index] == ";":
            index += 1
    if group.kind != "root":
        raise ParseError("%s: group %s(%s) is never closed" % (path, group.kind, ",".join(group.arguments)))
    return index


def read_liberty(path):
    library = Library(path)
    cell = library.cell("upupa_rvb")
    pins = {}
    for owner in [cell] + cell.children("bus"):
        for pin in owner.children("pin"):
            name = pin.arguments[0]
            try:
                capacitance = float(pin.attributes["capacitance"]) * library.scale["load"]
            except (KeyError, ValueError):
                capacitance = None
            arcs = []
            for timing in pin.children("timing"):
                tables = {}
                for kind in TABLE_KINDS:
                    for group in timing.children(kind):
                        tables[kind] = library.table(group, "pin %s" % name)
                arcs.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), tables))
            pins[name] = {"direction": pin.attributes.get("direction", owner.attributes.get("direction")),
                          "clock": pin.attributes.get("clock") == "true",
                          "capacitance": capacitance,
                          "arcs": arcs}
    return pins


# SDC

# Only the commands that set a port's load or the slew at an input are read. Their values are in the kit's units, ps
# and fF, as the timer takes them from the first library it reads.
SDC_OPTIONS = {"set_input_transition": ({"-rise", "-fall"}, set()),
               "set_driving_cell": ({"-dont_scale", "-no_design_rule"},
                                    {"-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                                     "-input_transition_fall"}),
               "set_load": (set(), set())}


def tcl_words(line, where):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        while position < len(line) and (depth or not line[position].isspace()):
            if line[position] in "[{":
                depth += 1
            elif line[position] in "]}":
                depth -= 1
            position += 1
        if depth:
            raise ParseError("%s: unbalanced brackets" % where)
        words.append(line[start:position])
    return words


def sdc_ports(word, ports, where):
    match = re.fullmatch(r"\[\s*(all_inputs|all_outputs)(\s+-no_clocks)?\s*\]", word)
    if match:
        direction = "input" if match.group(1) == "all_inputs" else "output"
        return [name for name, pin in ports.items()
                if pin["direction"] == direction and not (match.group(2) and pin["clock"])]
    match = re.fullmatch(r"\[\s*get_ports\s+(\{[^{}]*\}|[^\s{}\[\]$]+(?:\[[^\s\]]*\])?)\s*\]", word)
    if not match or "$" in match.group(1):
        raise ParseError("%s: objects %s not understood" % (where, word))
    found = []
    for pattern in match.group(1).strip("{}").split():
        expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
        matched = [name for name in ports if re.fullmatch(expression, name)]
        if not matched:
            raise ParseError("%s: get_ports %s matches no port of the model" % (where, pattern))
        found += matched
    return found


def sdc_number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError("%s: %s is not a number" % (where, text))


def read_sdc(path, ports):
    settings = {name: {} for name in ports}
    for line_number, line in enumerate(read_text(path).replace("\\\n", " ").splitlines(), 1):
        if not line.split() or line.split()[0] not in SDC_OPTIONS:
            continue
        where = "%s:%d" % (path, line_number)
        words = tcl_words(line, where)
        flags, valued = SDC_OPTIONS[words[0]]
        options = {}
        positional = []
        rest = iter(words[1:])
        for word in rest:
            if word in flags:
                options[word] = True
            elif word in valued:
                options[word] = next(rest, None)
                if options[word] is None:
                    raise ParseError("%s: %s without a value" % (where, word))
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                raise ParseError("%s: %s option %s not understood" % (where, words[0], word))
            else:
                positional.append(word)

        if words[0] == "set_driving_cell":
            if len(positional) != 1 or "-lib_cell" not in options:
                raise ParseError("%s: set_driving_cell not understood" % where)
            drive = {"cell": options["-lib_cell"], "pin": options.get("-pin"), "from_pin": options.get("-from_pin"),
                     "rise": sdc_number(options.get("-input_transition_rise", "0"), where),
                     "fall": sdc_number(options.get("-input_transition_fall", "0"), where)}
            for name in sdc_ports(positional[0], ports, where):
                settings[name].pop("input_transition", None)
                settings[name]["driving_cell"] = drive
        elif len(positional) != 2:
            raise ParseError("%s: %s not understood" % (where, words[0]))
        elif words[0] == "set_input_transition":
            value = sdc_number(positional[0], where)
            edges = [edge for edge in ("rise", "fall") if options.get("-" + edge)] or ["rise", "fall"]
            for name in sdc_ports(positional[1], ports, where):
                settings[name].pop("driving_cell", None)
                transition = settings[name].setdefault("input_transition", {})
                transition.update({edge: value for edge in edges})
        else:
            value = sdc_number(positional[0], where)
            for name in sdc_ports(positional[1], ports, where):
                settings[name]["load"] = value
    return settings


# DRIVING CELL

def library_list(build, view):
    path = build / "flow" / "libraries.tcl"
    match = re.search(r"^set\s+%s_libraries\s+\{([^}]*)\}" % view, read_text(path), re.M)
    if not match:
        raise ParseError("%s: no %s_libraries" % (path, view))
    return [Path(name) for name in match.group(1).split()]


def find_driver(build, view, name, drivers):
    if (view, name) not in drivers:
        try:
            pattern = re.compile(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name))
            found = [path for path in library_list(build, view) if pattern.search(read_text(path))]
            if len(found) != 1:
                raise ParseError("%s is in %d of the %s libraries in flow/libraries.tcl" % (name, len(found), view))
            library = Library(found[0])
            drivers[(view, name)] = (library, library.cell(name))
        except ParseError as error:
            drivers[(view, name)] = error
    if isinstance(drivers[(view, name)], ParseError):
        raise drivers[(view, name)]
    return drivers[(view, name)]


# The driving cell's table is extrapolated below its first entries (0 ps at its input, about 1 fF of pin), as the timer
# does.
def driven_slew(build, view, drive, capacitance, drivers):
    library, cell = find_driver(build, view, drive["cell"], drivers)
    outputs = [pin for pin in cell.children("pin") if pin.attributes.get("direction") == "output"
               and (drive["pin"] is None or pin.arguments == [drive["pin"]])]
    if len(outputs) != 1:
        raise ParseError("%s has %d output pins %s" % (drive["cell"], len(outputs), drive["pin"] or ""))
    slews = {}
    for edge, other in (("rise", "fall"), ("fall", "rise")):
        values = []
        for timing in outputs[0].children("timing"):
            if drive["from_pin"] not in (None, timing.attributes.get("related_pin")):
                continue
            sense = timing.attributes.get("timing_sense")
            inputs = {"positive_unate": [drive[edge]],
                      "negative_unate": [drive[other]]}.get(sense, [drive[edge], drive[other]])
            for group in timing.children(edge + "_transition"):
                table = library.table(group, "%s %s" % (drive["cell"], outputs[0].arguments[0]))
                if set(table.variables()) - {"input_net_transition", LOAD}:
                    raise ParseError("%s: %s %s_transition is indexed by %s"
                                     % (library.path, drive["cell"], edge, ", ".join(table.variables())))
                values += [table.at({"input_net_transition": slew, LOAD: capacitance}, extrapolate=True) for slew in inputs]
        if not values:
            raise ParseError("%s %s has no %s_transition" % (drive["cell"], outputs[0].arguments[0], edge))
        slews[edge] = max(values)
    return slews


# What each data pin's slew is derived from, or why it is not
def data_slews(build, view, pins, settings, drivers):
    slews = {}
    for name, pin in pins.items():
        if pin["direction"] != "input" or pin["clock"]:
            continue
        setting = settings[name]
        transition = setting.get("input_transition", {})
        if "rise" in transition and "fall" in transition:
            slews[name] = (transition, "set_input_transition")
        elif "driving_cell" in setting:
            try:
                if pin["capacitance"] is None:
                    raise ParseError("the model gives %s no capacitance" % name)
                slews[name] = (driven_slew(build, view, setting["driving_cell"], pin["capacitance"], drivers),
                               setting["driving_cell"]["cell"])
            except ParseError as error:
                slews[name] = (None, str(error))
        else:
            slews[name] = (None, "the views SDC gives %s no driving cell or input transition" % name)
    return slews


# CLOCK REPORT

def read_insertion(path):
    scenes = {}
    for line in read_text(path).splitlines():
        match = re.match(r"((?:func|shift)_(?:ss|tt|ff))\s+" + r"\s+".join([r"(-?[\d.]+)"] * 6) + r"\s", line)
        if match:
            values = [float(value) for value in match.groups()[1:]]
            scenes[match.group(1)] = {"all": values[0:2], "ports": values[3:5]}
    if not scenes:
        raise ParseError("%s: no scene lines with port-register insertion" % path)
    return scenes


# PORT BUDGETS

def port_budget(limits, group, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for mode in ("func", "shift"):
        for entry in limits["timing"]["port"]:
            if mode in entry["modes"] and key in entry and fnmatch.fnmatchcase(group, entry["name"]):
                clocks = [clock for clock in limits["timing"]["clock"] if mode in clock["modes"]]
                if len(clocks) != 1:
                    raise ParseError("limits: %d clock entries for mode %s" % (len(clocks), mode))
                clock = clocks[0]
                return {"mode": mode,
                        "period": clock["period_ns"] * 1e3,
                        "hold_uncertainty": clock["uncertainty_ns"][0] * 1e3,
                        "setup_uncertainty": clock["uncertainty_ns"][1] * 1e3,
                        "minimum": entry[key][0] * 1e3,
                        "maximum": entry[key][1] * 1e3,
                        "load": entry.get("load_ff"),
                        "driver": entry.get("driver")}
    return None


def span(values):
    low, high = min(values), max(values)
    return number(low) if round(low, 1) == round(high, 1) else "%s to %s" % (number(low), number(high))


# The load, slews and fallbacks that a check's values were read at
class Basis:
    def __init__(self):
        self.loads = set()
        self.data_slews = []
        self.data_sources = set()
        self.data = set()
        self.reasons = set()
        self.clock = set()

    def merge(self, other):
        self.loads |= other.loads
        self.data_slews += other.data_slews
        self.data_sources |= other.data_sources
        self.data |= other.data
        self.reasons |= other.reasons
        self.clock |= other.clock

    def clock_slews(self):
        given = {value for how, value in self.clock if how != "first" and value is not None}
        firsts = [value for how, value in self.clock if how == "first"]
        return given, firsts, "unindexed" in {how for how, value in self.clock}

    def columns(self):
        load = ", ".join(number(load) for load in sorted(self.loads))
        data = ""
        if "worst" in self.data:
            data = "worst entry"
        elif self.data_slews or self.reasons:
            data = span(self.data_slews) if self.data_slews else "none"
            data += ", not indexed" if self.data == {"unindexed"} else ""
        given, firsts, unindexed = self.clock_slews()
        if given:
            clock = span(given) + (", not indexed" if unindexed and len(self.clock) == 1 else "")
        elif firsts:
            clock = span(firsts) + ", first index"
        else:
            clock = "not indexed" if unindexed else ""
        return load, data, clock

    def sentence(self):
        parts = []
        if self.loads:
            parts.append("at %s fF" % ", ".join(number(load) for load in sorted(self.loads)))
        if "worst" in self.data:
            parts.append("the table's worst entry, since %s" % ", ".join(sorted(self.reasons)))
        elif self.data_slews:
            text = "data slew %s ps from %s" % (span(self.data_slews), ", ".join(sorted(self.data_sources)))
            if "unindexed" in self.data:
                text += ", which %s tables do not index" % ("the" if self.data == {"unindexed"} else "some")
            parts.append(text)
        elif self.reasons:
            parts.append("no data slew, since %s, and the tables do not index it" % ", ".join(sorted(self.reasons)))
        given, firsts, unindexed = self.clock_slews()
        if given:
            text = "clk slew %s ps from the SDC" % span(given)
            if unindexed:
                text += ", which %s tables do not index" % ("the" if len(self.clock) == 1 else "some")
            parts.append(text)
        elif firsts:
            parts.append("clk slew %s ps, the table's first index, since neither SDC gives clk an input transition%s"
                         % (span(firsts), " (some tables do not index it)" if unindexed else ""))
        elif unindexed:
            parts.append("clk slew not a table index, and neither SDC gives clk an input transition")
        return ", ".join(parts)


def look_up(table, kind, load, data, clock, basis):
    allowed, clock_axis = ARC_AXES[kind]
    variables = table.variables()
    if set(variables) - allowed:
        raise ParseError("%s table indexed by %s" % (kind, ", ".join(variables)))
    if kind != "rising_edge":
        if DATA_SLEW not in variables:
            basis.data.add("unindexed")
        elif data is None:
            basis.data.add("worst")
            return max(table.values)
        else:
            basis.data.add("indexed")
    point = {}
    for variable, index in table.axes:
        if variable == LOAD:
            if load is None:
                raise ParseError("no load in the limits")
            point[variable] = load
            basis.loads.add(load)
        elif variable == DATA_SLEW:
            point[variable] = data
        elif clock is None:
            point[variable] = index[0]
            basis.clock.add(("first", index[0]))
        else:
            point[variable] = clock
            basis.clock.add(("sdc", clock))
    if clock_axis not in variables:
        basis.clock.add(("unindexed", clock))
    return table.at(point)


# Largest load at which the group's clock-to-output still meets the budget, linear between table entries
def load_limit(arcs, clock, earliest, allowed):
    def needed(load):
        return max(look_up(table, "rising_edge", load, None, clock, Basis()) for table in arcs) - earliest

    ranges = [index for table in arcs for variable, index in table.axes if variable == LOAD]
    if not ranges:
        return None, None, None
    first, last = max(index[0] for index in ranges), min(index[-1] for index in ranges)
    loads = sorted({value for index in ranges for value in index if first <= value <= last} | {first, last})
    spare = allowed - needed(last)
    if needed(first) > allowed:
        return last, spare, "below %s" % number(first)
    for below, above in zip(loads, loads[1:]):
        if needed(above) > allowed:
            for step in range(50):
                middle = (below + above) / 2
                below, above = (middle, above) if needed(middle) <= allowed else (below, middle)
            return last, spare, number(below)
    return last, spare, "beyond %s" % number(last)


def check_corner(build, view, code, lef_pins, insertion, limits, report, sdcs, drivers, over_load):
    path = build / "views" / ("upupa_rvb_%s.lib" % view)
    try:
        pins = read_liberty(path)
    except ParseError as error:
        report.failed(str(error))
        return None
    if set(pins) != set(lef_pins):
        only_lef = sorted(set(lef_pins) - set(pins))[:4]
        only_lib = sorted(set(pins) - set(lef_pins))[:4]
        report.failed("%s view and LEF differ in pins: LEF only %s, Liberty only %s" % (view, only_lef, only_lib))
    else:
        report.passed("%s view and LEF carry the same %d pins" % (view, len(pins)))

    # Slews and loads of the SDC
    try:
        views_sdc, func_sdc = [read_sdc(build / "views" / name, pins) for name in sdcs]
    except ParseError as error:
        report.failed("%s view: %s" % (view, error))
        return None
    clocks = [name for name, pin in pins.items() if pin["clock"]]
    if clocks != ["clk"]:
        report.failed("%s view: clock pins %s, not clk alone" % (view, ", ".join(clocks) or "none"))
        return None
    clock = None
    for settings in (views_sdc, func_sdc):
        if clock is None and "rise" in settings["clk"].get("input_transition", {}):
            clock = settings["clk"]["input_transition"]["rise"]
    slews = data_slews(build, view, pins, views_sdc, drivers)

    groups = {}
    for name, pin in pins.items():
        groups.setdefault(base_name(name), []).append((name, pin))

    rows = []
    least = {}
    tree = {}
    mismatches = []
    for group in sorted(groups, key=lambda name: (rule_side(name) or "", name)):
        members = groups[group]
        directions = {pin["direction"] for name, pin in members}
        if group in ("VDD", "VSS") or group in UNTIMED:
            continue
        if group == "clk":
            for name, pin in members:
                for related, kind, tables in pin["arcs"]:
                    if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                        tree[kind] = max(tables["cell_rise"].values)
            continue
        if len(directions) != 1 or directions.pop() not in ("input", "output"):
            report.failed("%s view: %s has no single direction" % (view, group))
            continue
        direction = members[0][1]["direction"]
        budget = port_budget(limits, group, direction)
        if budget is None:
            report.failed("%s view: no port budget for %s (%s) in the limits" % (view, group, direction))
            continue
        scene = "%s_%s" % (budget["mode"], code)
        if scene not in insertion:
            report.failed("%s view: no %s insertion in the clock report for %s" % (view, scene, group))
            continue
        earliest, latest = insertion[scene]["ports"]

        # SDC against the limits
        for name, pin in members:
            setting = views_sdc[name]
            if direction == "output" and setting.get("load") != budget["load"]:
                mismatches.append("%s has set_load %s, the limits %s fF"
                                  % (name, setting.get("load", "none"), budget["load"]))
            drive = setting.get("driving_cell", {}).get("cell")
            if direction == "input" and drive != budget["driver"]:
                mismatches.append("%s is driven by %s, the limits give %s" % (name, drive, budget["driver"]))

        wanted = ["setup_rising", "hold_rising"] if direction == "input" else ["rising_edge"]
        worst = {kind: None for kind in wanted}
        bases = {kind: Basis() for kind in wanted}
        output_tables = []
        missing = []
        unread = False
        for name, pin in members:
            found = set()
            slew, source = slews.get(name, (None, None))
            for related, kind, tables in pin["arcs"]:
                if related != "clk" or kind not in wanted:
                    report.failed("%s view: %s has a %s arc from %s" % (view, name, kind, related))
                    continue
                edges = ["cell_rise", "cell_fall"] if kind == "rising_edge" else ["rise_constraint", "fall_constraint"]
                if not any(edge in tables for edge in edges):
                    report.failed("%s view: %s %s arc has no table" % (view, name, kind))
                    continue
                found.add(kind)
                basis = Basis()
                try:
                    for edge in edges:
                        if edge not in tables:
                            continue
                        data = slew[edge.split("_")[0]] if slew else None
                        value = look_up(tables[edge], kind, budget["load"], data, clock, basis)
                        worst[kind] = value if worst[kind] is None else max(worst[kind], value)
                        if kind == "rising_edge":
                            output_tables.append(tables[edge])
                except ParseError as error:
                    report.failed("%s view: %s %s: %s" % (view, name, kind, error))
                    unread = True
                    continue
                if kind != "rising_edge":
                    if slew:
                        basis.data_slews += [slew["rise"], slew["fall"]]
                        basis.data_sources.add(source)
                    else:
                        basis.reasons.add(source)
                bases[kind].merge(basis)
            missing += ["%s %s" % (name, kind) for kind in wanted if kind not in found]
        if missing:
            report.failed("%s view: missing timing group for %s%s" % (view, ", ".join(missing[:3]), " and more" if len(missing) > 3 else ""))
            continue
        if unread:
            continue

        inside = budget["period"] - budget["setup_uncertainty"] - budget["maximum"]
        checks = []
        if direction == "input":
            checks.append(("setup", "setup_rising", worst["setup_rising"] + latest, inside))
            checks.append(("hold", "hold_rising", worst["hold_rising"] + budget["hold_uncertainty"],
                           earliest + budget["minimum"]))
        else:
            checks.append(("clock-to-output", "rising_edge", worst["rising_edge"] - earliest, inside))
            try:
                largest, spare, limit = load_limit(output_tables, clock, earliest, inside)
                if largest is not None:
                    over_load.append([view, group, number(largest), number(spare), limit])
            except ParseError as error:
                report.failed("%s view: %s clock-to-output against load: %s" % (view, group, error))
        for arc, kind, needed, allowed in checks:
            margin = allowed - needed
            load, data, clock_text = bases[kind].columns()
            rows.append([group, str(len(members)), budget["mode"], arc, load, data, clock_text, number(worst[kind]),
                         number(needed), number(allowed), number(margin)])
            counted = least.setdefault(arc, {"groups": 0, "smallest": None, "failed": False, "basis": Basis()})
            counted["groups"] += 1
            counted["basis"].merge(bases[kind])
            if margin < 0:
                report.failed("%s view: %s %s needs %.1f ps, %.1f allowed (%s)"
                              % (view, group, arc, needed, allowed, bases[kind].sentence()))
                counted["failed"] = True
            elif counted["smallest"] is None or margin < counted["smallest"][0]:
                counted["smallest"] = (margin, group)

    if mismatches:
        report.failed("%s view: the views SDC and the limits differ: %s%s"
                      % (view, ", ".join(mismatches[:3]), " and more" if len(mismatches) > 3 else ""))
    for arc, counted in sorted(least.items()):
        if not counted["failed"]:
            report.passed("%s view: %s of %d port groups within budget, least margin %.1f ps at %s (%s)"
                          % (view, arc, counted["groups"], *counted["smallest"], counted["basis"].sentence()))
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in tree:
            report.failed("%s view: clk has no %s" % (view, kind))

    print("Port timing of the %s view (%s/views/upupa_rvb_%s.lib, ps). Model is the group's worst value over its pins and "
          "both edges, with clock-to-output read at the budget's load (fF) and setup and hold at each pin's data slew. "
          "Data slew is the transition that the views SDC sets on the pin or that its driving cell gives at the pin's "
          "capacitance in the model, by the kit's Liberty of the view's corner, and clock slew is the input transition that "
          "the SDC gives clk. Not indexed marks a slew that the model's tables have no index for, so the value is the one "
          "the model was written at. The port registers' insertion is %.1f to %.1f ps (func_%s in %s/checks/clock_report.txt). "
          "Setup needs the constraint plus the latest insertion, and clock-to-output needs the arc less the earliest "
          "insertion. Both are allowed the period less setup uncertainty and the budget outside. Hold needs the constraint "
          "plus hold uncertainty, and is allowed the earliest insertion plus the minimum input delay.\n"
          % (view, SOURCE, view, *insertion["func_%s" % code]["ports"], code, SOURCE))
    print(table(["Group", "Pins", "Mode", "Check", "Load", "Data slew", "Clock slew", "Model", "Needed", "Allowed",
                 "Margin"], rows))
    print()
    return tree


def check_clock(insertion, trees):
    rows = []
    for view, code in VIEW_CORNERS:
        scene = "func_%s" % code
        if scene not in insertion or trees.get(view) is None:
            continue
        tree = trees[view]
        rows.append([scene, number(insertion[scene]["ports"][0]), number(insertion[scene]["ports"][1]),
                     number(insertion[scene]["all"][0]), number(insertion[scene]["all"][1]),
                     number(tree.get("min_clock_tree_path", float("nan"))), number(tree.get("max_clock_tree_path", float("nan")))])
    print("Clock insertion (ps): port registers and all sinks from %s/checks/clock_report.txt (midway between early and late), "
          "and the views' clock tree paths on the rising edge.\n" % SOURCE)
    print(table(["Scene", "Ports first", "Ports last", "Sinks first", "Sinks last", "View min", "View max"], rows))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build")
    build = Path(parser.parse_args().build)
    # Captions name the folder that the tables were read from.
    global SOURCE
    SOURCE = str(build)
    report = Report()
    try:
        limits = tomllib.loads(read_text(LIMITS))
    except (ParseError, tomllib.TOMLDecodeError) as error:
        print("FAIL limits: %s\nVIEWS FAIL 1 failed" % error)
        return 1

    lef = check_outline(build, report, limits)
    insertion = None
    try:
        insertion = read_insertion(build / "checks" / "clock_report.txt")
    except ParseError as error:
        report.failed(str(error))
    trees = {}
    if lef is not None and insertion is not None:
        drivers = {}
        over_load = []
        for view, code in VIEW_CORNERS:
            trees[view] = check_corner(build, view, code, lef[2], insertion, limits, report,
                                       ["upupa_rvb_views.sdc", "upupa_rvb.func.sdc"], drivers, over_load)
        check_clock(insertion, trees)
        print("Clock-to-output against load, for the SoC's egress and rv_tready loads (not a check). Margin is the "
              "budget's margin at the table's largest load, and Holds to is the largest load at which the group still "
              "meets the budget (fF, ps).\n")
        print(table(["View", "Group", "Largest load", "Margin", "Holds to"], over_load))
        print()
    else:
        report.failed("port timing not checked without the %s" % ("LEF" if lef is None else "clock report"))

    print("\n".join(report.lines))
    print("VIEWS FAIL %d failed" % report.failures if report.failures else "VIEWS PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
