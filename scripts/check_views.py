import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}

# The Liberty views and the flat timing come from the same timer, parasitics and conditions, so only rounding and
# the interpolation of the load tables separate them (under 0.01 ps on the base database). 2 ps is far above that
# and far below what a wrongly written view shows, such as the clock port's driving cell (about 25 ps on every arc)
# or another corner's figures (over 50 ps).
TOLERANCE_PS = 2.0
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s", re.M)

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_propagated_clock", "set_case_analysis",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_driving_cell",
    "set_load", "set_timing_derate", "set_clock_uncertainty", "set_input_delay", "set_output_delay",
    "set_input_transition",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL: {message}")


def note(message):
    print(f"check_views: {message}")


class Unparsed(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found = tokens[position] if position < len(tokens) else ("end of file", tokens[-1][1])
            raise Unparsed(f"line {found[1]}: expected {value!r}, found {found[0]!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position][0] != ")":
            if tokens[position][0] != ",":
                values.append(unquote(tokens[position][0]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position][0] != "}":
            name, line = tokens[position]
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise Unparsed(f"line {line}: unexpected {name!r}")
            position += 1
            if tokens[position][0] == ":":
                position += 1
                value = unquote(tokens[position][0])
                position += 1
                expect(";")
                group.attributes[name] = value
            elif tokens[position][0] == "(":
                values = arguments()
                if tokens[position][0] == "{":
                    position += 1
                    child = Group(name, values, line)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex[name] = values
            else:
                raise Unparsed(f"line {line}: {name!r} is neither an attribute nor a group")

    name, line = tokens[0]
    if name != "library":
        raise Unparsed(f"line {line}: the file does not begin with a library group")
    position = 1
    root = Group("library", arguments(), line)
    expect("{")
    body(root)
    expect("}")
    if position != len(tokens):
        raise Unparsed(f"line {tokens[position][1]}: text after the library group")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def table_value(group, load):
    values = numbers(group.complex.get("values", []))
    if group.args == ["scalar"] and len(values) == 1:
        return values[0]
    index = numbers(group.complex.get("index_1", []))
    if len(index) < 2 or len(index) != len(values):
        raise Unparsed(f"line {group.line}: table {group.kind} is neither a scalar nor a load table")
    low = 0 if load <= index[0] else min(len(index) - 2, max(i for i in range(len(index) - 1) if index[i] <= load))
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def liberty_view(path):
    root = parse_liberty(open(path).read())
    cells = [cell for cell in root.children("cell") if cell.args == ["fde"]]
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells named fde")
    pins = {}
    arcs = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            name = pin.args[0]
            direction = pin.attributes.get("direction", group.attributes.get("direction"))
            pins[name] = (direction, bool(pin.children("timing")))
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type")
                related = timing.attributes.get("related_pin")
                tables = {table.kind: table for table in timing.groups}
                if kind in ("setup_rising", "hold_rising"):
                    check = "setup" if kind == "setup_rising" else "hold"
                    for edge in ("rise", "fall"):
                        if f"{edge}_constraint" in tables:
                            arcs[(check, name, related, edge)] = tables[f"{edge}_constraint"]
                elif kind == "rising_edge":
                    for edge in ("rise", "fall"):
                        arcs[("output", name, related, edge)] = tables[f"cell_{edge}"]
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    inverted = timing.attributes.get("timing_sense") == "negative_unate"
                    for edge in ("rise", "fall"):
                        if f"cell_{edge}" in tables:
                            start = {"rise": "fall", "fall": "rise"}[edge] if inverted else edge
                            label = f"{start}_{edge}" if inverted else edge
                            arcs[("tree", name, label, kind[:3])] = tables[f"cell_{edge}"]
                else:
                    raise Unparsed(f"line {timing.line}: arc {kind} of {name} has no flat counterpart")
    return pins, arcs


# lef

def lef_view(path):
    macro = None
    pins = {}
    size = None
    stack = []
    pin = None
    layer = None
    obstructions = set()
    finished = False
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        context = stack[-1] if stack else "top"
        head = words[0]
        if head == "END":
            if not stack and words[1:] == ["LIBRARY"]:
                finished = True
                continue
            if not stack or finished or words[1:] not in ([], stack[-1].split(" ")[-1:]):
                raise Unparsed(f"line {number}: unexpected {raw.strip()!r}")
            stack.pop()
            continue
        if finished:
            raise Unparsed(f"line {number}: text after END LIBRARY")
        statement = words[-1] == ";"
        if context == "top" and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
            continue
        if context == "top" and head == "UNITS":
            stack.append("UNITS")
            continue
        if context == "UNITS" and head == "DATABASE" and statement:
            continue
        if context == "top" and head == "MACRO" and len(words) == 2:
            if macro is not None:
                raise Unparsed(f"line {number}: a second macro {words[1]}")
            macro = words[1]
            stack.append(f"MACRO {macro}")
            continue
        if context.startswith("MACRO") and head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and statement:
            continue
        if context.startswith("MACRO") and head == "SIZE" and statement and len(words) == 5 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
            continue
        if context.startswith("MACRO") and head == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": 0}
            stack.append(f"PIN {pin}")
            continue
        if context.startswith("MACRO") and head == "OBS" and len(words) == 1:
            stack.append("OBS")
            continue
        if context.startswith("PIN") and head in ("DIRECTION", "USE") and statement and len(words) == 3:
            pins[pin][head.lower()] = words[1]
            continue
        if context.startswith("PIN") and head == "SHAPE" and statement:
            continue
        if context.startswith("PIN") and head == "PORT" and len(words) == 1:
            stack.append("PORT")
            continue
        if context in ("PORT", "OBS") and head == "LAYER" and statement:
            layer = words[1]
            continue
        if context in ("PORT", "OBS") and head == "RECT" and statement and len(words) == 6:
            if context == "PORT":
                pins[pin]["shapes"] += 1
            else:
                obstructions.add(layer)
            continue
        raise Unparsed(f"line {number}: unexpected {raw.strip()!r}")
    if stack:
        raise Unparsed(f"{stack[-1]} is not closed")
    if macro != "fde" or size is None:
        raise Unparsed("no macro fde with a size")
    return pins, size, obstructions


# netlist header

def netlist_ports(path):
    ports = {}
    header = ""
    with open(path) as netlist:
        for raw in netlist:
            line = raw.strip()
            if not header.endswith(";"):
                header += " " + line
                continue
            if not line:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not match:
                break
            direction, msb, lsb, name = match.groups()
            ports[name] = (direction, msb, lsb)
    match = re.fullmatch(r"\s*module\s+fde\s*\(([^)]*)\)\s*;", header)
    if not match:
        raise Unparsed(f"{path} does not begin with module fde and its port list")
    listed = [name.strip() for name in match.group(1).split(",")]
    if sorted(listed) != sorted(ports):
        raise Unparsed(f"{path}: the port list and the declarations differ")
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
            continue
        for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


# sdc

def sdc_commands(path):
    words = []
    command = ""
    for number, raw in enumerate(open(path), 1):
        command += raw
        if raw.rstrip("\n").endswith("\\"):
            continue
        text = command.strip()
        command = ""
        if not text or text.startswith("#"):
            continue
        word = text.split()[0]
        if word not in SDC_COMMANDS:
            raise Unparsed(f"line {number}: unexpected command {word!r}")
        words.append(word)
    if command.strip():
        raise Unparsed("the file ends inside a command")
    return words


# tools

def run_openroad(step, log, **settings):
    environment = dict(os.environ, STEP=step, **settings)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_views.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    messages = re.findall(r"^(?:\[(?:ERROR|WARNING) [^\]]+\].*|Error: .*)$", text, re.M)
    if status != 0 or messages:
        fail(f"{step} step failed (status {status}), see {log}")
        for message in messages[:5]:
            print(f"    {message}")
        return False
    return True


def shifted_copy(path, folder, shift):
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    text = open(path).read()
    match = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)', text)
    if not match:
        raise SystemExit("check_views: no setup arc to shift")
    pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]
    value = float(match.group(1)) + shift
    text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
    open(copy, "w").write(text)
    note(f"the rising setup arc of {pin} in {copy} is moved by {shift:+.1f} ps to {value:.5f}")
    return copy


def main():
    parser = argparse.ArgumentParser(prog="check_views")
    parser.add_argument("views")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--shift-arc", type=float, metavar="PS",
                        help="check a copy of the slow Liberty view with its first setup arc moved by PS")
    args = parser.parse_args()
    views = args.views
    work = os.path.join(views, "work")
    os.makedirs(work, exist_ok=True)

    # files
    names = ["fde.gds", "fde.lef", "fde.v", "fde_physical.v"]
    names += [f"fde_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"fde_{mode}.sdc" for mode in MODES]
    paths = {name: os.path.join(views, name) for name in names}
    missing = [path for path in list(paths.values()) + [args.odb, args.netlist]
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        fail(f"{path} is missing or empty")
    if missing:
        return 1
    if args.shift_arc is not None:
        paths["fde_slow.lib"] = shifted_copy(paths["fde_slow.lib"], os.path.join(work, "shifted"), args.shift_arc)

    # stream and parasitics
    with open(paths["fde.gds"], "rb") as gds:
        start = gds.read(4)
        gds.seek(-4, os.SEEK_END)
        end = gds.read(4)
    if start != b"\x00\x06\x00\x02" or end != b"\x00\x04\x04\x00":
        fail(f"{paths['fde.gds']} does not run from a HEADER to an ENDLIB record")
    for corner in CORNERS:
        with open(paths[f"fde_{corner}.spef"]) as spef:
            head = spef.read(4096)
        if not head.startswith("*SPEF") or not re.search(r'^\*DESIGN\s+"?fde"?\s*$', head, re.M):
            fail(f"{paths[f'fde_{corner}.spef']} has no SPEF header for fde")

    # views parsed
    try:
        lef_pins, size, obstructions = lef_view(paths["fde.lef"])
        note(f"LEF: macro fde {size[0]} x {size[1]} um, {len(lef_pins)} pins, obstructions on "
             f"{' '.join(sorted(obstructions))}")
        if not SIGNAL_LAYERS <= obstructions:
            fail(f"the LEF leaves {' '.join(sorted(SIGNAL_LAYERS - obstructions))} unobstructed")
    except Unparsed as error:
        fail(f"{paths['fde.lef']}: {error}")
        lef_pins = {}
    libraries = {}
    for corner in CORNERS:
        path = paths[f"fde_{corner}.lib"]
        try:
            libraries[corner] = liberty_view(path)
            note(f"Liberty {corner}: {len(libraries[corner][0])} pins, {len(libraries[corner][1])} arcs")
        except (Unparsed, ValueError, KeyError, IndexError) as error:
            fail(f"{path}: {error}")
    netlists = {}
    for label, path in (("netlist", paths["fde.v"]), ("physical netlist", paths["fde_physical.v"]),
                        ("revision netlist", args.netlist)):
        try:
            netlists[label] = netlist_ports(path)
        except Unparsed as error:
            fail(str(error))
    kinds = {label: {match.group(1) for match in PHYSICAL_CELL.finditer(open(path).read())}
             for label, path in (("netlist", paths["fde.v"]), ("physical netlist", paths["fde_physical.v"]))}
    if kinds["netlist"]:
        fail(f"the netlist view holds physical cells ({' '.join(sorted(kinds['netlist']))})")
    if not {"FILLER", "TAPCELL"} <= kinds["physical netlist"]:
        fail("the physical netlist lacks fill or tap cells")
    for mode in MODES:
        try:
            commands = sdc_commands(paths[f"fde_{mode}.sdc"])
            if "create_clock" not in commands:
                fail(f"{paths[f'fde_{mode}.sdc']} creates no clock")
        except Unparsed as error:
            fail(f"{paths[f'fde_{mode}.sdc']}: {error}")

    # pins
    if "netlist" in netlists and lef_pins:
        signals = netlists["netlist"]
        supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        if {pin["use"] for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")} != {"POWER", "GROUND"}:
            fail("the LEF lacks a power or a ground pin")
        for name, pin in lef_pins.items():
            if pin["shapes"] == 0:
                fail(f"LEF pin {name} has no shape")
        lef_signals = {name: pin["direction"].lower() for name, pin in lef_pins.items() if name not in supplies}
        if lef_signals != signals:
            fail(f"LEF and netlist pins differ: {sorted(set(lef_signals.items()) ^ set(signals.items()))[:6]}")
        if netlists.get("revision netlist") != signals:
            fail("the revision's netlist and the netlist view have different ports")
        physical = netlists.get("physical netlist", {})
        if {name: physical[name] for name in physical if name not in supplies} != signals \
                or not supplies <= set(physical):
            fail("the physical netlist's ports are not the netlist's and the supplies")
        for corner, (pins, arcs) in libraries.items():
            liberty_signals = {name: direction for name, (direction, timed) in pins.items() if name not in supplies}
            if liberty_signals != signals:
                fail(f"Liberty {corner} and netlist pins differ: "
                     f"{sorted(set(liberty_signals.items()) ^ set(signals.items()))[:6]}")
            for name in supplies & set(pins):
                if pins[name][1]:
                    fail(f"Liberty {corner} times the supply pin {name}")
        note(f"pins: {len(signals)} signals and supplies {sorted(supplies)} in LEF, Liberty and netlists")

    # read back
    libs = " ".join(paths[f"fde_{corner}.lib"] for corner in CORNERS)
    if run_openroad("read", os.path.join(work, "read.log"), LEF=paths["fde.lef"], LIBS=libs):
        note("LEF and Liberty views read back")
    for mode in MODES:
        if run_openroad("sdc", os.path.join(work, f"sdc_{mode}.log"), ODB=args.odb, SDC=paths[f"fde_{mode}.sdc"]):
            note(f"{mode} SDC read back on the database")

    # timing against the flat database
    for corner in CORNERS:
        table = os.path.join(work, f"flat_{corner}.txt")
        if os.path.exists(table):
            os.remove(table)
        if not run_openroad("timing", os.path.join(work, f"flat_{corner}.log"), CORNER=corner, ODB=args.odb,
                            SPEF=paths[f"fde_{corner}.spef"], SDC=paths["fde_func.sdc"], OUT=table):
            continue
        if corner not in libraries:
            continue
        flat = {}
        for line in open(table):
            fields = line.split()
            if fields[0] == "tree":
                flat[tuple(fields[:4])] = (float(fields[4]), None)
            else:
                flat[tuple(fields[:4])] = (float(fields[4]), float(fields[5]) if len(fields) > 5 else None)
        arcs = libraries[corner][1]
        worst = (0.0, None)
        compared = 0
        for key in sorted(set(arcs) | set(flat)):
            if key not in flat:
                fail(f"{corner}: Liberty arc {' '.join(key)} has no flat timing")
                continue
            if key not in arcs:
                fail(f"{corner}: flat timing {' '.join(key)} = {flat[key][0]:.1f} ps has no Liberty arc")
                continue
            value, load = flat[key]
            model = table_value(arcs[key], load if load is not None else 0.0)
            difference = model - value
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > TOLERANCE_PS:
                fail(f"{corner}: {' '.join(key)} is {model:.2f} ps in Liberty and {value:.2f} ps flat")
        if worst[1]:
            note(f"{corner}: {compared} arcs compared, largest difference {worst[0]:+.3f} ps ({' '.join(worst[1])})")

    if failures:
        print(f"check_views: FAIL {views}: {len(failures)} failures")
        return 1
    print(f"check_views: PASS {views}: every view read back, pins agree, Liberty within {TOLERANCE_PS} ps of "
          f"flat timing at {', '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
