import csv
import re
import sys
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


# Liberty: groups and attributes; any other line fails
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
            stack.pop()
            continue
        following = take()
        if following == ":":
            value = take()
            # the writer ends some attributes with the line instead of a semicolon
            if index < len(tokens) and (tokens[index] == ";" or lines[index] == lines[index - 1]):
                take(";")
            if stack and stack[-1][0] == "pin" and word == "direction":
                pins[stack[-1][1]] = value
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
            stack.append((word, name))
        elif index < len(tokens) and tokens[index] == ";":
            take(";")
    if stack:
        fatal(f"{path}: unclosed group {stack[-1][0]}")
    return pins


lef_directions = {name: pin["direction"] for name, pin in lef["pins"].items()}
for mode in modes:
    for corner in corners:
        name = f"{cell}_{mode}_{corner}.lib"
        if not (views / name).is_file():
            continue
        liberty = read_liberty(views / name)
        liberty_directions = {pin: direction.upper() for pin, direction in liberty.items()}
        missing = set(lef_directions) - set(liberty_directions)
        extra = set(liberty_directions) - set(lef_directions)
        # the writer gives supply pins the direction input
        differ = [pin for pin in set(lef_directions) & set(liberty_directions)
                  if pin not in supply_pins and lef_directions[pin] != liberty_directions[pin]]
        ok = not missing and not extra and not differ
        report(ok, "liberty-pins", f"{name}: {len(liberty_directions)} pins, the LEF's {len(lef_directions)}" if ok
               else f"{name}: " + joined([(missing, "LEF pins missing"), (extra, "pins not in the LEF"),
                                          (differ, "directions differ from the LEF")]))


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


# scan chains: the table against the netlist
table_path = views / f"{cell}_scan_chains.csv"
netlist_path = views / f"{cell}.v"
cells_path = views / f"{cell}_scan_cells.csv"
if table_path.is_file() and netlist_path.is_file() and cells_path.is_file():
    with open(table_path) as handle:
        rows = list(csv.DictReader(handle))
    columns = ["chain", "scan_in", "scan_out", "flops", "clk_ctl_flops", "clk_core_flops", "lockup_latches",
               "inversions", "first_flop", "last_flop"]
    for number, row in enumerate(rows, 2):
        if list(row.keys()) != columns or None in row.values() or not row["chain"].isdigit() \
                or not row["flops"].isdigit():
            fatal(f"{table_path}:{number}: unparsed line")
    instances, connections, root = read_netlist(netlist_path)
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
