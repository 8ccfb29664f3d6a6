import csv
import re
import sys
import tkinter
from pathlib import Path

# usage: check_views.py VIEWS_DIR RTL_PORTS M7_GRID CONSTRAINTS_DIR

views = Path(sys.argv[1])
ports_path, grid_path, constraints = Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
cell = "alnus_agg"
corners = ["SS", "TT", "FF"]
modes = ["func", "scan_shift"]
supply_pins = {"VDD": ("INOUT", "POWER"), "VSS": ("INOUT", "GROUND")}
supply_layers = {"M8", "M9"}
pin_layers = {"M4", "M5", "M7"}
edge_rules = [
    ("south", ("frag_in_", "rank_out_", "clk_core")),
    ("north", ("msg_out_", "msg_in_")),
    ("west", ("axil_", "ctl_phase", "scan_", "clk_scan", "rst_")),
]

failures = 0


class ViewError(Exception):
    pass


def report(ok, item, detail):
    global failures
    if not ok:
        failures += 1
    print(f"check-views: {'PASS' if ok else 'FAIL'} {item:<16} {detail}")


def fatal(message):
    print(f"check-views: ERROR {message}")
    sys.exit(1)


def sample(names):
    names = sorted(names)
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def joined(groups):
    return "; ".join(f"{len(names)} {label}: {sample(names)}" for names, label in groups if names)


# every name, with the bits of a bus in runs (frag_in_tdata[511:0])
def compact(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    parts = []
    for base, indices in sorted(buses.items()):
        if not indices:
            parts.append(base)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts += [f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]" for low, high in runs]
    return ", ".join(parts)


def expected_edge(port):
    for edge, prefixes in edge_rules:
        if port.startswith(prefixes):
            return edge
    return None


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# files
required = [f"{cell}.gds", f"{cell}.lef", f"{cell}.v", f"{cell}_pg.v", f"{cell}_scan_chains.csv",
            f"{cell}_scan_cells.csv", "func.sdc", "scan_shift.sdc"]
required += [f"{cell}_{corner}.spef" for corner in corners]
required += [f"{cell}_{mode}_{corner}.lib" for mode in modes for corner in corners]
missing = [name for name in required if not (views / name).is_file() or (views / name).stat().st_size == 0]
report(not missing, "files", f"{len(missing)} of {len(required)} views missing or empty: {sample(missing)}" if missing
       else f"{len(required)} views in {views}")
for name in ["func.sdc", "scan_shift.sdc"]:
    if name not in missing:
        same = (views / name).read_bytes() == (constraints / name).read_bytes()
        report(same, "sdc", f"{name} {'equals' if same else 'differs from'} the constraints of the mode")
for corner in corners:
    name = f"{cell}_{corner}.spef"
    if name not in missing:
        with open(views / name) as handle:
            head = [handle.readline() for _ in range(2)]
        ok = head[0].startswith("*SPEF") and head[1].strip() == f'*DESIGN "{cell}"'
        report(ok, "spef", f"{name} {'is' if ok else 'is not'} the SPEF of {cell}")

# RTL ports, from the listing that yosys prints
rtl = {}
lines = ports_path.read_text().splitlines()
if not lines or lines[0].strip() != f"module {cell}":
    fatal(f"{ports_path} does not list the ports of {cell}")
for line in lines[1:]:
    match = re.fullmatch(r"\s*(input|output|inout) \[(\d+):(\d+)\] (\w+)\s*", line)
    if not match:
        fatal(f"{ports_path}: unparsed line '{line}'")
    direction, high, low, name = match.groups()
    width = None if (high, low) == ("0", "0") else (int(high), int(low))
    for bit in bits(name, width):
        rtl[bit] = direction.upper()

# M7 track grid and die from the routed database
grid = {}
for line in grid_path.read_text().splitlines():
    match = re.fullmatch(r"(\w+) (-?\d+)", line.strip())
    if not match:
        fatal(f"{grid_path}: unparsed line '{line}'")
    grid[match.group(1)] = int(match.group(2))
for key in ["dbu", "die_x", "die_y", "first", "pitch", "count", "period", "width", "spacing"]:
    if key not in grid:
        fatal(f"{grid_path} gives no {key}")
dbu = grid["dbu"]
reserved = [grid["first"] + index * grid["pitch"] for index in range(0, grid["count"], grid["period"])]


# LEF: only the statements that an abstract of this block holds; any other line fails
def read_lef(path):
    if not path.is_file():
        fatal(f"cannot read {path}")
    macro = {"pins": {}, "obs": [], "size": None}
    state = []
    pin = None
    layer = None
    rule_width = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = state[-1] if state else "top"
        key = words[0]
        try:
            if where == "top" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if where == "top" and key == "UNITS":
                state.append("units")
            elif where == "units" and key == "DATABASE":
                continue
            elif where == "units" and line == "END UNITS":
                state.pop()
            elif where == "top" and key == "MACRO":
                if words[1] != cell:
                    raise ViewError(f"macro {words[1]}")
                state.append("macro")
            elif where == "macro" and key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
                continue
            elif where == "macro" and key == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif where == "macro" and key == "PIN":
                pin = {"direction": None, "use": None, "rects": []}
                if words[1] in macro["pins"]:
                    raise ViewError(f"pin {words[1]} twice")
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif where == "pin" and key == "DIRECTION":
                pin["direction"] = words[1]
            elif where == "pin" and key in ("USE", "SHAPE"):
                pin[key.lower()] = words[1]
            elif where == "pin" and key == "PORT":
                state.append("port")
            elif where in ("port", "obs") and key == "LAYER":
                layer = words[1]
                rule_width = None
                if len(words) == 4 and words[2] == "DESIGNRULEWIDTH":
                    rule_width = round(float(words[3]) * dbu)
                elif len(words) != 2:
                    raise ViewError("layer statement")
            elif where in ("port", "obs") and key == "RECT":
                if layer is None or len(words) != 5:
                    raise ViewError("rectangle")
                box = tuple(round(float(value) * dbu) for value in words[1:])
                if where == "port":
                    pin["rects"].append((layer, box))
                else:
                    macro["obs"].append((layer, rule_width, box))
            elif where in ("port", "obs") and line == "END":
                state.pop()
                layer = None
            elif where == "pin" and key == "END":
                state.pop()
            elif where == "macro" and key == "OBS":
                state.append("obs")
            elif where == "macro" and line == f"END {cell}":
                state.pop()
            elif where == "top" and line == "END LIBRARY":
                continue
            else:
                raise ViewError("statement")
        except (ViewError, IndexError, ValueError) as error:
            fatal(f"{path}:{number}: unparsed line '{raw.strip()}' ({error})")
    if state or macro["size"] is None:
        fatal(f"{path}: incomplete macro {cell}")
    return macro


lef = read_lef(views / f"{cell}.lef")
width, height = lef["size"]
report(lef["size"] == (grid["die_x"], grid["die_y"]), "lef-size",
       f"{width / dbu:.3f} x {height / dbu:.3f} um against the die of {grid['die_x'] / dbu:.3f} x {grid['die_y'] / dbu:.3f} um")

signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in supply_pins}
missing = set(rtl) - set(signal_pins)
extra = set(signal_pins) - set(rtl)
report(not missing and not extra, "lef-pins",
       joined([(missing, "RTL port bits without a LEF pin"), (extra, "LEF pins without a port")])
       if missing or extra else f"{len(signal_pins)} signal pins, one for each RTL port bit")

wrong_direction = [name for name, pin in signal_pins.items() if name in rtl and pin["direction"] != rtl[name]]
report(not wrong_direction, "lef-direction", f"{len(wrong_direction)} pins differ from the RTL: {sample(wrong_direction)}"
       if wrong_direction else "every pin has its RTL direction")


def edges_of(box):
    x0, y0, x1, y1 = box
    found = set()
    if y0 <= 0:
        found.add("south")
    if y1 >= height:
        found.add("north")
    if x0 <= 0:
        found.add("west")
    if x1 >= width:
        found.add("east")
    return found


misplaced = []
for name, pin in signal_pins.items():
    edge = expected_edge(name)
    if edge is None:
        misplaced.append(f"{name} (no edge rule)")
        continue
    found = set()
    for layer, box in pin["rects"]:
        if layer not in pin_layers:
            found.add(f"{layer}")
        found |= edges_of(box)
    if not pin["rects"] or found != {edge}:
        misplaced.append(f"{name} on {'/'.join(sorted(found)) or 'no edge'}")
report(not misplaced, "lef-edges", f"{len(misplaced)} pins off their edge or layer: {sample(misplaced)}" if misplaced
       else f"every signal pin on its edge ({', '.join(edge for edge, _ in edge_rules)}) on {'/'.join(sorted(pin_layers))}")

bad_supply = []
for name, (direction, use) in supply_pins.items():
    pin = lef["pins"].get(name)
    if pin is None or pin["direction"] != direction or pin["use"] != use or not pin["rects"] \
            or {layer for layer, _ in pin["rects"]} - supply_layers:
        bad_supply.append(name)
report(not bad_supply, "lef-supply", f"supply pins missing or off M8/M9: {sample(bad_supply)}" if bad_supply
       else "VDD and VSS on " + "/".join(sorted(supply_layers)))

# reserved M7 tracks: no obstruction or pin within one spacing of the wire on the track
obstructed = {layer for layer, _, _ in lef["obs"]}
needed = {f"M{level}" for level in range(1, 8)}
report(needed <= obstructed, "lef-obs-layers", f"obstructions on {', '.join(sorted(obstructed)) or 'no layer'}; "
       f"{'none missing' if needed <= obstructed else 'missing ' + ', '.join(sorted(needed - obstructed))} of M1 to M7")
half = grid["width"] // 2
blocked = {}
for layer, rule_width, box in lef["obs"] + [(layer, grid["width"], box) for pin in lef["pins"].values()
                                             for layer, box in pin["rects"]]:
    if layer != "M7":
        continue
    x0, _, x1, _ = box
    if rule_width != grid["width"] and x1 - x0 > grid["width"]:
        blocked.setdefault("unruled", []).append(x0)
        continue
    clearance = half + grid["spacing"]
    for x in reserved:
        if x0 < x + clearance and x1 > x - clearance:
            blocked.setdefault(x, []).append(x0)
unruled = blocked.pop("unruled", [])
report(not unruled, "m7-rule-width", f"{len(unruled)} wide M7 obstructions without the minimum width's rule"
       if unruled else "every wide M7 obstruction has the minimum width's spacing rule")
report(not blocked, "m7-reserved", f"{len(blocked)} of {len(reserved)} reserved M7 tracks blocked: "
       + sample(f"{x / dbu:.3f} um" for x in blocked) if blocked
       else f"{len(reserved)} of {grid['count']} M7 tracks free across the block")


# Liberty: groups and attributes, with the direction, clock flag and timing arcs of each pin;
# any other line fails
def read_liberty(path):
    text = path.read_text()
    token = re.compile(r'[ \t]*(?:(\\\n)|(\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    tokens = []
    lines = []
    line = 1
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fatal(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1) or match.group(2):
            line += 1
            continue
        tokens.append(next(group for group in match.groups()[2:] if group is not None))
        lines.append(line)
    pins = {}
    arc = {}
    stack = []
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fatal(f"{path}: ends inside a group")
        value = tokens[index]
        if expected is not None and value != expected:
            fatal(f"{path}:{lines[index]}: '{expected}' expected, '{value}' found")
        index += 1
        return value

    while index < len(tokens):
        word = take()
        if word == "}":
            if not stack:
                fatal(f"{path}:{lines[index - 1]}: unbalanced closing brace")
            if stack[-1][0] == "timing":
                if len(stack) < 2 or stack[-2][0] != "pin":
                    fatal(f"{path}:{lines[index - 1]}: timing group outside a pin")
                pins[stack[-2][1]]["arcs"].append(arc)
            stack.pop()
            continue
        following = take()
        if following == ":":
            value = take()
            # the writer ends some attributes with the line instead of a semicolon
            if index < len(tokens) and (tokens[index] == ";" or lines[index] == lines[index - 1]):
                take(";")
            if stack and stack[-1][0] == "pin" and word in ("direction", "clock"):
                pins[stack[-1][1]][word] = value
            elif stack and stack[-1][0] == "timing" and word in ("timing_type", "related_pin"):
                arc[word] = value.strip('"')
            continue
        if following != "(":
            fatal(f"{path}:{lines[index - 1]}: unparsed statement '{word} {following}'")
        arguments = []
        while index < len(tokens) and tokens[index] != ")":
            value = take()
            if value != ",":
                arguments.append(value.strip('"'))
        take(")")
        if index < len(tokens) and tokens[index] == "{":
            take("{")
            name = arguments[0] if arguments else ""
            if word == "cell" and name != cell:
                fatal(f"{path}: cell {name}")
            if word == "pin":
                pins[name] = {"direction": None, "clock": "false", "arcs": []}
            elif word == "timing":
                arc = {"timing_type": "combinational", "related_pin": ""}
            stack.append((word, name))
        elif index < len(tokens) and tokens[index] == ";":
            take(";")
    if stack:
        fatal(f"{path}: unclosed group {stack[-1][0]}")
    return pins


# gate-level netlist: the writer's plain structural Verilog, with escaped names
def read_netlist(path):
    text = path.read_text()
    token = re.compile(r'\s*(?:(\\\S+)\s|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|(\d+\'[bhd][0-9a-fA-FxzXZ_]+)|([().,;={}]))')
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fatal(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        position = match.end()
        value = next(group for group in match.groups() if group is not None)
        tokens.append(value[1:] if value.startswith("\\") else value)
    connections = {}
    instances = {}
    aliases = []
    index = 0

    def net_at():
        nonlocal index
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index].startswith("[") and not name.endswith("]"):
            name += tokens[index]
            index += 1
        return name

    if tokens[:1] != ["module"]:
        fatal(f"{path}: no module")
    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            while tokens[index] != ";":
                index += 1
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            while tokens[index] != ";":
                index += 1
            index += 1
        elif word == "assign":
            index += 1
            left = net_at()
            if tokens[index] != "=":
                fatal(f"{path}: unparsed assignment to {left}")
            index += 1
            right = net_at()
            if tokens[index] != ";":
                fatal(f"{path}: unparsed assignment to {left}")
            index += 1
            aliases.append((left, right))
        elif word == "endmodule":
            index += 1
        else:
            master, name = tokens[index], tokens[index + 1]
            index += 2
            if tokens[index] != "(":
                fatal(f"{path}: unparsed instance {master} {name}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fatal(f"{path}: unparsed connection in {name}")
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                if tokens[index] == "{":
                    index += 1
                    net = []
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net.append(net_at())
                    index += 1
                else:
                    net = net_at()
                if tokens[index] != ")":
                    fatal(f"{path}: unparsed connection {pin} in {name}")
                index += 1
                pins[pin] = net
            index += 1
            if tokens[index] != ";":
                fatal(f"{path}: unparsed instance {name}")
            index += 1
            instances[name] = (master, pins)
    # assignments join nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                connections.setdefault(root(net), []).append((name, pin))
    return instances, connections, root


def trace_chain(chain, instances, connections, root):
    net = root(f"scan_in[{chain}]")
    flops = []
    latches = []
    while True:
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current.startswith("scan_out["):
                found.append(("port", current))
            for name, pin in connections.get(current, []):
                master, pins = instances[name]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", name))
                elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and "Y" in pins:
                    pending.append(root(pins["Y"]))
        ports = [target for kind, target in found if kind == "port"]
        cells = [(kind, target) for kind, target in found if kind != "port"]
        if ports and not cells and len(ports) == 1:
            return flops, latches, ports[0]
        if len(cells) != 1 or ports:
            raise ViewError(f"{len(found)} successors after {len(flops)} flops")
        kind, name = cells[0]
        if kind == "flop":
            flops.append(name)
            net = root(instances[name][1].get("QN", ""))
        else:
            latches.append(name)
            net = root(instances[name][1].get("Q", ""))
        if len(flops) > 100000:
            raise ViewError("no end")


netlist_path = views / f"{cell}.v"
netlist = read_netlist(netlist_path) if netlist_path.is_file() else None


class ConstraintError(Exception):
    pass


def matching_ports(pattern):
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    return [port for port in rtl
            if expression.fullmatch(port) or ("[" not in pattern and expression.fullmatch(port.split("[")[0]))]


# constraints of a mode: the SDC runs in a Tcl interpreter whose SDC commands only note the
# clocks, port delays, case analysis and path bounds; any other command fails
def read_constraints(path):
    found = {"clocks": {}, "delays": {}, "held": set(), "bounded": set(), "unmatched": []}
    interp = tkinter.Tcl()
    problems = []

    def ports_of(value, only_ports):
        names = []
        for token in interp.splitlist(value):
            kind, _, name = token.partition(":")
            if kind == "port":
                names.append(name)
            elif only_ports or kind not in ("pin", "clock", "cell", "net", "lib_cell"):
                raise ConstraintError(f"'{token}' where ports are expected")
        return names

    def options(arguments, flags, valued):
        given = {}
        positional = []
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if word in valued and index + 1 < len(arguments):
                given[word] = arguments[index + 1]
                index += 1
            elif word in flags:
                given[word] = True
            elif re.fullmatch(r"-[A-Za-z_]\w*", word):
                raise ConstraintError(f"option {word}")
            else:
                positional.append(word)
            index += 1
        return given, positional

    def get_ports(*patterns):
        names = []
        for pattern in (value for argument in patterns for value in interp.splitlist(argument)):
            matched = matching_ports(pattern)
            if not matched:
                found["unmatched"].append(pattern)
            names += matched
        return tuple(f"port:{name}" for name in names)

    def objects(kind):
        return lambda *patterns: tuple(f"{kind}:{value}" for argument in patterns
                                       for value in interp.splitlist(argument))

    def all_ports(direction):
        return lambda: tuple(f"port:{name}" for name, given in rtl.items() if given == direction)

    def create_clock(*arguments):
        given, positional = options(arguments, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
        ports = ports_of(positional[0], True) if positional else []
        name = given.get("-name") or (ports[0] if ports else None)
        if name is None or len(positional) > 1:
            raise ConstraintError("create_clock without a name or with more than one object list")
        found["clocks"][name] = set(ports)

    def create_generated_clock(*arguments):
        given, _ = options(arguments, {"-add", "-invert", "-combinational", "-preinvert"},
                           {"-name", "-source", "-divide_by", "-multiply_by", "-edges", "-edge_shift",
                            "-duty_cycle", "-master_clock", "-comment"})
        if "-name" not in given:
            raise ConstraintError("create_generated_clock without -name")
        found["clocks"][given["-name"]] = set()

    def port_delay(*arguments):
        given, positional = options(arguments, {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall",
                                                "-level_sensitive", "-network_latency_included",
                                                "-source_latency_included"}, {"-clock", "-reference_pin"})
        clock = given.get("-clock")
        if clock is not None:
            clock = clock.removeprefix("clock:")
            if clock not in found["clocks"]:
                raise ConstraintError(f"port delay on clock {clock}, which is not defined")
        if len(positional) != 2:
            raise ConstraintError("port delay without one value and one object list")
        for port in ports_of(positional[1], True):
            found["delays"].setdefault(port, set()).add(clock)

    def set_case_analysis(*arguments):
        if len(arguments) != 2:
            raise ConstraintError("set_case_analysis without one value and one object list")
        found["held"] |= set(ports_of(arguments[1], False))

    def path_bound(*arguments):
        given, positional = options(arguments, {"-rise", "-fall", "-ignore_clock_latency", "-reset_path"},
                                    {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                                     "-rise_through", "-fall_through"})
        if len(positional) != 1:
            raise ConstraintError("path bound without one value")
        for option in ("-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
            if option in given:
                found["bounded"] |= set(ports_of(given[option], False))

    def all_clocks():
        return tuple(f"clock:{name}" for name in found["clocks"])

    def command(function):
        def call(*arguments):
            try:
                return function(*arguments)
            except (ConstraintError, tkinter.TclError) as error:
                problems.append(str(error))
                raise tkinter.TclError(str(error))
        return call

    # the sign-off procedures that the SDC sources need a timing graph; their at_mean_arrival
    # stands in here with the clock alone
    commands = {
        "get_ports": get_ports, "get_pins": objects("pin"), "get_cells": objects("cell"), "get_nets": objects("net"),
        "get_lib_cells": objects("lib_cell"), "get_clocks": objects("clock"), "all_clocks": all_clocks,
        "all_inputs": all_ports("INPUT"), "all_outputs": all_ports("OUTPUT"),
        "create_clock": create_clock, "create_generated_clock": create_generated_clock,
        "set_input_delay": port_delay, "set_output_delay": port_delay, "set_case_analysis": set_case_analysis,
        "set_max_delay": path_bound, "set_min_delay": path_bound,
        "at_mean_arrival": lambda clock: ("-clock", clock), "mean_clock_arrival": lambda *arguments: "0.0",
        "source": lambda *arguments: "",
    }
    for name in ["set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_load",
                 "set_false_path", "set_multicycle_path", "set_clock_groups", "set_clock_latency",
                 "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout"]:
        commands[name] = lambda *arguments: ""
    for name, function in commands.items():
        interp.createcommand(name, command(function))

    if not path.is_file():
        fatal(f"cannot read {path}")
    chunk = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not chunk:
            start = number
        chunk += line + "\n"
        if not interp.getboolean(interp.call("info", "complete", chunk)):
            continue
        problems.clear()
        try:
            interp.eval(chunk)
        except tkinter.TclError as error:
            fatal(f"{path}:{start}: {problems[-1] if problems else error}")
        chunk = ""
    if chunk.strip():
        fatal(f"{path}:{start}: unfinished command")
    return found


# inputs that no cell loads and outputs that only a tie cell drives, from the netlist
unused = set()
if netlist is not None:
    instances, connections, root = netlist
    for port, direction in rtl.items():
        masters = [instances[name][0] for name, _ in connections.get(root(port), [])]
        if not masters or (direction == "OUTPUT" and all(master.startswith(("TIEHI", "TIELO")) for master in masters)):
            unused.add(port)

# port classes of each mode: a port whose delays are all on clocks defined on ports is clocked,
# and its arcs in the models must be tied to those ports; the other classes need no arc. The
# writer ties an arc to the clock of the register, which the SDC does not name, so a port with
# any delay on a clock without a port (ctl_phase, launched on clk_ctl) is not held to one.
constraints_of = {mode: read_constraints(constraints / f"{mode}.sdc") for mode in modes}
clock_ports_of = {mode: set().union(*constraints_of[mode]["clocks"].values()) for mode in modes}
clocked_on = {}
for mode in modes:
    found = constraints_of[mode]
    classes = {}
    clocked_on[mode] = {}
    for port in rtl:
        port_clocks = found["delays"].get(port, set())
        clock_pins = set().union(*(found["clocks"][clock] for clock in port_clocks if clock is not None))
        if port in clock_ports_of[mode]:
            label = "clock ports"
        elif port in found["held"]:
            label = "held by case analysis"
        elif port in unused:
            label = "unloaded or tied in the netlist"
        elif any(clock is None or not found["clocks"][clock] for clock in port_clocks):
            label = "timed on a clock without a port"
        elif clock_pins:
            clocked_on[mode][port] = clock_pins
            label = f"clocked {rtl[port].lower()}s on {', '.join(sorted(clock_pins))}"
        elif port in found["bounded"]:
            label = "bounded by a path delay alone"
        else:
            label = next((f"clock ports of {other}" for other in modes if port in clock_ports_of[other]),
                         "unclassified")
        classes.setdefault(label, []).append(port)
    unclassified = classes.pop("unclassified", [])
    summary = "; ".join(f"{label} ({len(ports)})" + ("" if label.startswith("clocked") else f": {compact(ports)}")
                        for label, ports in sorted(classes.items()))
    report(not unclassified and not found["unmatched"], "sdc-ports", f"{mode}.sdc: {summary}")
    if unclassified:
        report(False, "sdc-ports", f"{mode}.sdc: {len(unclassified)} ports without a delay, clock, case analysis or "
               f"path bound: {compact(unclassified)}")
    if found["unmatched"]:
        report(False, "sdc-ports", f"{mode}.sdc: get_ports patterns that match no port: "
               f"{', '.join(sorted(set(found['unmatched'])))}")

input_arcs = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
output_arcs = {"rising_edge", "falling_edge"}
needed_arcs = {"INPUT": (input_arcs, "setup or hold arc"), "OUTPUT": (output_arcs, "clock-to-output arc"),
               "INOUT": (input_arcs | output_arcs, "setup, hold or clock-to-output arc")}


def has_arc(pin, kinds, clock_pins):
    return pin is not None and any(arc["timing_type"] in kinds and set(arc["related_pin"].split()) & clock_pins
                                   for arc in pin["arcs"])


lef_directions = {name: pin["direction"] for name, pin in lef["pins"].items()}
for mode in modes:
    for corner in corners:
        name = f"{cell}_{mode}_{corner}.lib"
        if not (views / name).is_file():
            report(False, "liberty-arcs", f"{name}: no model")
            continue
        liberty = read_liberty(views / name)

        # arcs of the clocked ports, each tied to its clock
        lacking = {}
        for port, clock_pins in clocked_on[mode].items():
            if not has_arc(liberty.get(port), needed_arcs[rtl[port]][0], clock_pins):
                lacking.setdefault(rtl[port], []).append(port)
        for direction, ports in sorted(lacking.items()):
            report(False, "liberty-arcs", f"{name}: {len(ports)} clocked {direction.lower()}s without a "
                   f"{needed_arcs[direction][1]} on their clock: {compact(ports)}")
        not_clocks = [port for port in clock_ports_of[mode] if liberty.get(port, {}).get("clock") != "true"]
        if not_clocks:
            report(False, "liberty-arcs", f"{name}: clock ports not marked as clocks: {compact(not_clocks)}")
        if not lacking and not not_clocks:
            inputs = sum(1 for port in clocked_on[mode] if rtl[port] == "INPUT")
            report(True, "liberty-arcs", f"{name}: {inputs} clocked inputs with a setup or hold arc and "
                   f"{len(clocked_on[mode]) - inputs} clocked outputs with a clock-to-output arc")

        # pins against the LEF
        liberty_directions = {pin: str(entry["direction"]).upper() for pin, entry in liberty.items()}
        missing = set(lef_directions) - set(liberty_directions)
        extra = set(liberty_directions) - set(lef_directions)
        # the writer gives supply pins the direction input
        differ = [pin for pin in set(lef_directions) & set(liberty_directions)
                  if pin not in supply_pins and lef_directions[pin] != liberty_directions[pin]]
        ok = not missing and not extra and not differ
        report(ok, "liberty-pins", f"{name}: {len(liberty_directions)} pins, the LEF's {len(lef_directions)}" if ok
               else f"{name}: " + joined([(missing, "LEF pins missing"), (extra, "pins not in the LEF"),
                                          (differ, "directions differ from the LEF")]))


# scan chains: the table against the netlist
table_path = views / f"{cell}_scan_chains.csv"
cells_path = views / f"{cell}_scan_cells.csv"
if table_path.is_file() and netlist is not None and cells_path.is_file():
    with open(table_path) as handle:
        rows = list(csv.DictReader(handle))
    columns = ["chain", "scan_in", "scan_out", "flops", "clk_ctl_flops", "clk_core_flops", "lockup_latches",
               "inversions", "first_flop", "last_flop"]
    for number, row in enumerate(rows, 2):
        if list(row.keys()) != columns or None in row.values() or not row["chain"].isdigit() \
                or not row["flops"].isdigit():
            fatal(f"{table_path}:{number}: unparsed line")
    instances, connections, root = netlist
    chains = sorted(int(row["chain"]) for row in rows)
    report(chains == list(range(16)), "chain-count", f"{len(rows)} chains in the table"
           + (f", numbered {chains[0]} to {chains[-1]}" if chains else ""))

    # the cell order against the table
    order = {}
    with open(cells_path) as handle:
        for number, entry in enumerate(csv.DictReader(handle), 2):
            if list(entry.keys()) != ["chain", "position", "cell", "kind", "clock"] or None in entry.values() \
                    or entry["kind"] not in ("flop", "latch") or entry["clock"] not in ("clk_core", "clk_ctl"):
                fatal(f"{cells_path}:{number}: unparsed line")
            order.setdefault(entry["chain"], []).append(entry)
    for row in rows:
        entries = order.get(row["chain"], [])
        flops = [entry["cell"] for entry in entries if entry["kind"] == "flop"]
        domains = [entry["clock"] for entry in entries if entry["kind"] == "flop"]
        ok = (len(flops) == int(row["flops"]) and flops[:1] == [row["first_flop"]] and flops[-1:] == [row["last_flop"]]
              and domains.count("clk_ctl") == int(row["clk_ctl_flops"]))
        if not ok:
            report(False, "chain-order", f"chain {row['chain']}: the cell order gives {len(flops)} flops, the table {row['flops']}")
    report(set(order) == {row["chain"] for row in rows}, "chain-order",
           f"cell order of {sum(len(entries) for entries in order.values())} cells in {len(order)} chains")
    for row in rows:
        chain = int(row["chain"])
        try:
            flops, latches, port_out = trace_chain(chain, instances, connections, root)
        except ViewError as error:
            report(False, "chain", f"chain {chain}: the netlist does not trace from scan_in[{chain}]: {error}")
            continue
        recorded_latches = [] if row["lockup_latches"] == "none" else row["lockup_latches"].split()
        ok = (row["scan_in"] == f"scan_in[{chain}]" and row["scan_out"] == port_out
              and int(row["flops"]) == len(flops) and row["first_flop"] == flops[0]
              and row["last_flop"] == flops[-1] and recorded_latches == latches)
        report(ok, "chain", f"chain {chain}: table {row['scan_in']} to {row['scan_out']}, {row['flops']} flops, "
               f"{len(recorded_latches)} latches; netlist scan_in[{chain}] to {port_out}, {len(flops)} flops, "
               f"{len(latches)} latches")

if failures:
    print(f"check-views: {failures} failed")
    sys.exit(1)
print("check-views: all passed")
