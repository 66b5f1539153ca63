#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_patch.py  map a patch netlist onto placed spare cells
# ----------------------------------------------------------------------

"""Write the odb edits that build a patch netlist from spare cells.

The patch netlist is mapped onto the spare masters alone. Its ports are
tied to nets of the routed netlist by the port table, each of its cells
takes a free spare of its master near the pins it connects, and the
result is a Tcl script of connects and disconnects, with no cell added,
removed or moved.
"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")
REPEATERS = ("BUF", "INV", "HB")


def fail(message):
    print(f"spare_patch: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = text.index("module")
        header_end = text.index(");", start) + 2
        header = text[start:header_end]
        self.name = header.split()[1].split("(")[0]
        body = text[header_end:text.rindex("endmodule")]
        self.cells = {}
        self.ports = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [plain(n) for n in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
                continue
            if word == "wire":
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=")
                self.assigns.append((plain(left), plain(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: statement not understood: {statement[:80]}")
            master, name, pins = match.groups()
            connections = {}
            for pin in re.finditer(r"\.([\w\[\]]+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", pins):
                pin_name, value = pin.group(1), pin.group(2).strip()
                if value.startswith("{"):
                    items = [item.strip() for item in value[1:-1].split(",")]
                    for index, item in enumerate(items):
                        connections[f"{pin_name}[{len(items) - 1 - index}]"] = plain(item)
                elif value:
                    connections[pin_name] = plain(value)
            self.cells[plain(name)] = (master, connections)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, cell):
        master, connections = self.cells[cell]
        nets = [net for pin, net in connections.items() if is_output(pin)]
        if len(nets) != 1:
            fail(f"cell {cell} ({master}) has {len(nets)} outputs")
        return nets[0]


def read_placement(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[plain(match.group(1))] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units)
    return places


# ----------------------------------------------------------------------
# Load trees of the controller's flags
# ----------------------------------------------------------------------

def endpoints(netlist, net, seen):
    found = set()
    for cell, pin in netlist.loads.get(net, []):
        master = netlist.cells[cell][0]
        if master.startswith(SEQUENTIAL):
            found.add((cell, pin))
            continue
        if cell in seen:
            continue
        seen.add(cell)
        for pin, out in netlist.cells[cell][1].items():
            if is_output(pin):
                found |= endpoints(netlist, out, seen)
    if net in netlist.ports_out:
        found.add(("port", net))
    return found


def split_loads(netlist, root, inside):
    """Loads of a flag's tree: those that stay on the raw flag and the rest.

    A load whose fan-out reaches only registers of the controller stays on
    the raw flag, with the polarity it sees. A repeater whose fan-out is
    mixed is followed down, and any other mixed load stops the patch.
    """
    raw = []
    moved = []

    def walk(net, polarity, depth):
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.cells[cell][0]
            if master.startswith(SEQUENTIAL):
                if pin == "SI" or cell.startswith(inside):
                    raw.append((cell, pin, polarity, depth))
                elif depth == 0:
                    moved.append((cell, pin))
                continue
            ends = set()
            for out_pin, out in netlist.cells[cell][1].items():
                if is_output(out_pin):
                    ends |= endpoints(netlist, out, set())
            # Scan inputs stay on the raw flag, so that the chains shift
            # through no patch gate
            inner = [end for end in ends if end[0].startswith(inside) or end[1] == "SI"]
            outer = [end for end in ends if not (end[0].startswith(inside) or end[1] == "SI")]
            if inner and not outer:
                raw.append((cell, pin, polarity, depth))
            elif outer and not inner:
                if depth == 0:
                    moved.append((cell, pin))
            elif master.startswith(REPEATERS):
                if depth == 0:
                    moved.append((cell, pin))
                flip = 1 if master.startswith("INV") else 0
                walk(netlist.output_net(cell), polarity ^ flip, depth + 1)
            else:
                fail(f"{cell}/{pin} ({master}) feeds both {inside} and other logic")

    walk(root, 0, 0)
    return raw, moved


def repeater_tree(netlist, root):
    """Nets of a repeater tree below a net, with their polarity."""
    nets = [(root, 0)]
    index = 0
    while index < len(nets):
        net, polarity = nets[index]
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.cells[cell][0]
            if master.startswith(("BUF", "HB")):
                nets.append((netlist.output_net(cell), polarity))
            elif master.startswith("INV"):
                nets.append((netlist.output_net(cell), 1 - polarity))
        index += 1
    return nets


def flop_output(netlist, pattern):
    matches = [cell for cell in netlist.cells if re.fullmatch(pattern, cell)]
    if len(matches) != 1:
        fail(f"register {pattern} matches {len(matches)} cells")
    master, connections = netlist.cells[matches[0]]
    if "QN" not in connections:
        fail(f"register {matches[0]} ({master}) has no QN net")
    return matches[0], connections["QN"]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco13_")
    parser.add_argument("--clock-pattern", default=r"clkbuf_leaf_\d+_clk")
    parser.add_argument("--leaf-loads", type=int, default=4)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--after", action="append", default=[],
                        help="report of a patch applied before this one")
    args = parser.parse_args()

    # Spares taken and nets made by the patches applied before
    taken = set()
    imports = {}
    for path in args.after:
        earlier = json.load(open(path))
        taken.update(earlier["assigned"].values())
        imports.update(earlier.get("exports", {}))

    design = Netlist(args.netlist)
    design.ports_out = {name for name, kind in design.ports.items() if kind == "output"}
    patch = Netlist(args.patch)
    patch.ports_out = set()
    places = read_placement(args.def_file)
    if patch.assigns:
        fail(f"the patch netlist holds assignments: {patch.assigns[:3]}")

    # Port table: patch port, kind, argument. A region line bounds the
    # spares that the patch may take.
    table = []
    region = None
    places_of = []
    splits = []
    for line in open(args.ports):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "region":
            region = [float(word) for word in words[1:5]]
        elif words[0] == "place":
            places_of.append((words[1], [float(word) for word in words[2:6]]))
        elif words[0] == "split":
            splits.append((words[1], float(words[2])))
        else:
            table.append(words)

    # Nets of the release netlist that each patch port meets, the loads
    # that move to a patch output and the loads that stay raw
    port_net = {}
    fixed_points = collections.defaultdict(list)
    moves = []
    relinks_via = []
    raw_loads = {}
    anchor = {}
    for entry in table:
        port, kind = entry[0], entry[1]
        if kind == "flop":
            cell, net = flop_output(design, entry[2])
            port_net[port] = net
            anchor[port] = places[cell][1:]
        elif kind == "dnet":
            cell, net = flop_output(design, entry[2])
            port_net[port] = design.cells[cell][1]["D"]
            anchor[port] = places[cell][1:]
        elif kind == "import":
            if entry[2] not in imports:
                fail(f"no earlier patch made the net {entry[2]}")
            net, x, y = imports[entry[2]]
            port_net[port] = net
            anchor[port] = (x, y)
        elif kind == "export":
            anchor[port] = None
        elif kind == "gate":
            # gate SOURCE INSIDE [only PREFIX] [buffer]: the loads of the
            # source outside INSIDE move to this port, or with 'only' those
            # whose registers all start with PREFIX
            source = entry[2]
            inside = entry[3]
            only = entry[entry.index("only") + 1] if "only" in entry else None
            root = port_net[source]
            raw, moved = split_loads(design, root, inside)
            raw_loads[source] = raw
            others = [e[e.index("only") + 1] for e in table
                      if e[1] == "gate" and e[2] == source and "only" in e and e is not entry]
            mine = []
            for cell, pin in moved:
                ends = set()
                if design.cells[cell][0].startswith(SEQUENTIAL):
                    ends.add((cell, pin))
                else:
                    for out_pin, out in design.cells[cell][1].items():
                        if is_output(out_pin):
                            ends |= endpoints(design, out, set())
                if only is not None:
                    if ends and all(end[0].startswith(only) for end in ends):
                        mine.append((cell, pin))
                elif not any(ends and all(end[0].startswith(prefix) for end in ends) for prefix in others):
                    mine.append((cell, pin))
            # With 'via BUFFER' only that buffer moves to the gate, and the
            # other loads move behind it, so that the spare gate drives one
            # strong input
            via = entry[entry.index("via") + 1] if "via" in entry else None
            if via is not None:
                if (via, "A") not in mine or not design.cells[via][0].startswith("BUF"):
                    fail(f"{via} is not a buffer among the loads that move to {port}")
                behind = design.output_net(via)
                for cell, pin in mine:
                    if cell == via:
                        moves.append((cell, pin, root, port))
                    else:
                        relinks_via.append((cell, pin, root, ("net", behind)))
                mine = [(via, "A")]
            else:
                for cell, pin in mine:
                    moves.append((cell, pin, root, port))
            points = [places[cell][1:] for cell, pin in mine] or [anchor[source]]
            anchor[port] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        elif kind == "raw":
            source, polarity = entry[2], int(entry[3])
            anchor[port] = anchor[source]
        elif kind == "reset":
            anchor[port] = None
        elif kind == "clock":
            pass
        else:
            fail(f"port table: unknown kind {kind}")

    # Raw loads deeper in a tree go back to the raw flag of their polarity
    relinks = []
    for source, raw in raw_loads.items():
        for cell, pin, polarity, depth in raw:
            if depth == 0:
                continue
            targets = [entry[0] for entry in table
                       if entry[1] == "raw" and entry[2] == source and int(entry[3]) == polarity]
            if polarity == 0:
                relinks.append((cell, pin, design.cells[cell][1][pin], ("net", port_net[source])))
            elif targets:
                relinks.append((cell, pin, design.cells[cell][1][pin], ("port", targets[0])))
            else:
                fail(f"{cell}/{pin} needs {source} inverted and the patch has no such output")

    # Patch cells and the spares that can take them
    cells = dict(patch.cells)
    used_ports = {port for port, kind in patch.ports.items() if kind == "output"}
    needed_raw = {target for *_, (kind, target) in relinks if kind == "port"}
    for entry in table:
        if entry[1] == "raw" and entry[0] not in needed_raw:
            used_ports.discard(entry[0])

    # Cells whose outputs reach no used output or flop are left out
    live = set()
    stack = [port for port in used_ports]
    stack += [cell for cell, (master, _) in cells.items() if master.startswith(SEQUENTIAL)]
    while stack:
        item = stack.pop()
        if item in cells:
            if item in live:
                continue
            live.add(item)
            for pin, net in cells[item][1].items():
                if not is_output(pin) and net in patch.driver:
                    stack.append(patch.driver[net][0])
        elif item in patch.driver:
            stack.append(patch.driver[item][0])
    cells = {name: cells[name] for name in cells if name in live}

    # Synthesis may reuse a gated output inside the patch, which would
    # load the gate with a far wire. Such loads take a copy of the gate.
    for entry in table:
        port = entry[0]
        if entry[1] != "gate" or port not in patch.driver:
            continue
        inner_loads = patch.loads.get(port, [])
        if not inner_loads:
            continue
        driver, driver_pin = patch.driver[port]
        master, connections = cells[driver]
        copy = "copy_" + re.sub(r"\W", "_", port)
        inner = port + "_inner"
        copy_connections = {pin: (inner if pin == driver_pin else net) for pin, net in connections.items()}
        cells[copy] = (master, copy_connections)
        for cell, pin in inner_loads:
            cells[cell][1][pin] = inner
        patch.driver[inner] = (copy, driver_pin)
        patch.loads[inner] = list(inner_loads)
        patch.loads[port] = []

    # The cells that drive a gated output stand beside the loads they
    # take over, anywhere. The rest keep to the region.
    gate_ports = {entry[0] for entry in table if entry[1] == "gate"}
    beside = set()
    stack = [patch.driver[port][0] for port in gate_ports if port in patch.driver]
    while stack:
        cell = stack.pop()
        if cell in beside or cells[cell][0].startswith(SEQUENTIAL):
            continue
        beside.add(cell)
        for pin, net in cells[cell][1].items():
            if not is_output(pin) and net in patch.driver:
                stack.append(patch.driver[net][0])

    # A gated output whose loads lie far apart gets a spare buffer
    buffered = {entry[0] for entry in table if entry[1] == "gate" and "buffer" in entry[4:]}
    for port in sorted(buffered):
        driver, pin = patch.driver[port]
        inner = port + "_unbuffered"
        cells[driver][1][pin] = inner
        cells["buffer_" + port] = ("BUFx2_ASAP7_75t_R", {"A": inner, "Y": port})
        patch.driver[inner] = (driver, pin)
        patch.driver[port] = ("buffer_" + port, "Y")
        beside.add("buffer_" + port)
    spares = collections.defaultdict(list)
    anywhere = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if not name.startswith(args.prefix) or name.endswith("_tie") or name in taken:
            continue
        anywhere[master].append(name)
        if region and not (region[0] <= x <= region[2] and region[1] <= y <= region[3]):
            continue
        spares[master].append(name)

    # Cells named by a place line keep to its box instead of the region
    def inside(name, box):
        x, y = places[name][1:]
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    # A place line names cells by a pattern, or as cone:PORT the gates
    # between a patch output and the flops and ports behind it
    def cone(port):
        found = set()
        stack = [patch.driver[port][0]] if port in patch.driver else []
        while stack:
            cell = stack.pop()
            if cell in found or cells[cell][0].startswith(SEQUENTIAL):
                continue
            found.add(cell)
            for pin, net in cells[cell][1].items():
                if not is_output(pin) and net in patch.driver:
                    stack.append(patch.driver[net][0])
        return found

    def placed_by(pattern, cell):
        if pattern.startswith("cone:"):
            return cell in cone(pattern[5:])
        return re.fullmatch(pattern, cell) is not None

    allowed_of = {}
    for cell, (master, _) in cells.items():
        if cell in beside:
            allowed_of[cell] = anywhere[master]
        else:
            allowed_of[cell] = spares[master]
        for pattern, box in places_of:
            if placed_by(pattern, cell):
                allowed_of[cell] = [name for name in anywhere[master] if inside(name, box)]
    need = collections.Counter(master for master, _ in cells.values())
    for master, count in need.items():
        if count > len(anywhere[master]):
            fail(f"{count} cells of {master} needed, {len(anywhere[master])} spares")

    # Reset net: the copy of the reset of the wanted polarity nearest
    # the spares
    reset_root = None
    for entry in table:
        if entry[1] == "reset":
            cell = entry[2]
            if cell not in design.cells:
                fail(f"reset driver {cell} not found")
            reset_root = design.output_net(cell)
            reset_port = entry[0]
            reset_polarity = int(entry[3])

    # Places: fixed pins, then the cells, drawn to their nets' centres
    if region:
        centre = ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2)
    else:
        centre_points = [anchor[port] for port in anchor if anchor[port]]
        centre = (sum(p[0] for p in centre_points) / len(centre_points),
                  sum(p[1] for p in centre_points) / len(centre_points))
    if reset_root:
        best = None
        for net, polarity in repeater_tree(design, reset_root):
            if polarity != reset_polarity:
                continue
            cell = design.driver[net][0]
            x, y = places[cell][1:]
            distance = abs(x - centre[0]) + abs(y - centre[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        port_net[reset_port] = best[1]
        anchor[reset_port] = places[design.driver[best[1]][0]][1:]

    net_pins = collections.defaultdict(list)
    for cell, (master, connections) in cells.items():
        for pin, net in connections.items():
            net_pins[net].append(cell)
    position = {cell: centre for cell in cells}
    for port in gate_ports:
        if port in patch.driver and anchor.get(port):
            position[patch.driver[port][0]] = anchor[port]
    # Drivers of the gated outputs stand at the loads they take over
    fixed = {patch.driver[port][0] for port in gate_ports if port in patch.driver and anchor.get(port)}
    for cell in cells:
        for pattern, box in places_of:
            if placed_by(pattern, cell):
                position[cell] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                fixed.add(cell)
    for _ in range(30):
        update = {}
        for cell, (master, connections) in cells.items():
            if cell in fixed:
                continue
            points = []
            for pin, net in connections.items():
                if pin == "CLK":
                    continue
                if net in anchor and anchor[net]:
                    points.append(anchor[net])
                for other in net_pins[net]:
                    if other != cell:
                        points.append(position[other])
            if points:
                update[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        position.update(update)

    # Assignment: the closest pair of cell and free spare of its master
    # first, then swaps while the wire length falls
    free = {master: set(names) for master, names in anywhere.items()}
    assigned = {}
    pairs = []
    for cell, (master, _) in cells.items():
        for spare in allowed_of[cell]:
            x, y = places[spare][1:]
            pairs.append((abs(x - position[cell][0]) + abs(y - position[cell][1]), cell, spare))
    pairs.sort()
    for distance, cell, spare in pairs:
        master = cells[cell][0]
        if cell in assigned or spare not in free[master]:
            continue
        assigned[cell] = spare
        free[master].discard(spare)

    def spot(cell):
        return places[assigned[cell]][1:]

    def net_length(net):
        points = [spot(cell) for cell in net_pins[net]]
        if net in anchor and anchor[net]:
            points.append(anchor[net])
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cell_length(cell):
        return sum(net_length(net) for pin, net in cells[cell][1].items() if pin != "CLK")

    improved = True
    while improved:
        improved = False
        for cell in sorted(cells):
            if cell in beside:
                continue
            master = cells[cell][0]
            allowed = set(allowed_of[cell])
            for other in sorted(list(free[master] & allowed) + [c for c in cells if cells[c][0] == master and c != cell]):
                if other in cells and (other in beside or assigned[other] not in allowed
                                       or assigned[cell] not in set(allowed_of[other])):
                    continue
                before = cell_length(cell) + (cell_length(other) if other in cells else 0)
                mine = assigned[cell]
                if other in cells:
                    assigned[cell], assigned[other] = assigned[other], assigned[cell]
                    after = cell_length(cell) + cell_length(other)
                    if after + 1e-6 < before:
                        improved = True
                    else:
                        assigned[cell], assigned[other] = assigned[other], assigned[cell]
                else:
                    assigned[cell] = other
                    after = cell_length(cell)
                    if after + 1e-6 < before:
                        free[master].discard(other)
                        free[master].add(mine)
                        improved = True
                    else:
                        assigned[cell] = mine

    # Clock: each flop on the nearest leaf of the main clock, a few
    # new loads a leaf
    # A flop named by a split line keeps its near loads, and its far
    # loads take a spare buffer placed among them, so that the flop's
    # own output stays fast for the gate beside it.
    for pattern, reach in splits:
        for cell in sorted(c for c in list(cells) if placed_by(pattern, c)):
            master, connections = cells[cell]
            pin, net = next((p, n) for p, n in connections.items() if is_output(p))
            here = spot(cell)
            far = [other for other in net_pins[net] if other != cell and other not in beside
                   and abs(spot(other)[0] - here[0]) + abs(spot(other)[1] - here[1]) > reach]
            if not far:
                continue
            centre_x = sum(spot(c)[0] for c in far) / len(far)
            centre_y = sum(spot(c)[1] for c in far) / len(far)
            buffers = sorted(free["BUFx2_ASAP7_75t_R"],
                             key=lambda b: abs(places[b][1] - centre_x) + abs(places[b][2] - centre_y))
            if not buffers:
                fail(f"no spare buffer left to split the loads of {cell}")
            name = "split_" + re.sub(r"\W", "_", cell)
            far_net = net + "_far"
            cells[name] = ("BUFx2_ASAP7_75t_R", {"A": net, "Y": far_net})
            assigned[name] = buffers[0]
            free["BUFx2_ASAP7_75t_R"].discard(buffers[0])
            for other in far:
                for other_pin, other_net in list(cells[other][1].items()):
                    if other_net == net and not is_output(other_pin):
                        cells[other][1][other_pin] = far_net
            net_pins[net] = [c for c in net_pins[net] if c not in far] + [name]
            net_pins[far_net] = far + [name]
            need["BUFx2_ASAP7_75t_R"] += 1

    # Each leaf is placed by the centre of its sinks, so that a new sink
    # joins a leaf that already runs beside it, and the flops of one
    # patch share as few leaves as their loads allow, to keep their
    # skew small.
    leaves = []
    for cell, (master, connections) in design.cells.items():
        if re.fullmatch(args.clock_pattern, cell):
            net = design.output_net(cell)
            sinks = [places[load][1:] for load, pin in design.loads[net] if load in places]
            if sinks:
                leaves.append((net, sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks)))
    if not leaves:
        fail(f"no clock leaf matches {args.clock_pattern}")
    flops = [cell for cell in sorted(cells) if cells[cell][0].startswith(SEQUENTIAL)]
    clock_of = {}
    like = [entry[3] for entry in table if entry[1] == "clock" and len(entry) > 3 and entry[2] == "like"]
    if like:
        # The flops take the clock net of the register they compare
        # with, so that the compare's short paths see no skew
        register = flop_output(design, like[0])[0]
        clock_of = {cell: design.cells[register][1]["CLK"] for cell in flops}
        flops = []
    if flops:
        chosen = leaves
        leaf_use = collections.Counter()
        for cell in sorted(flops, key=lambda c: min(abs(l[1] - spot(c)[0]) + abs(l[2] - spot(c)[1]) for l in chosen)):
            x, y = spot(cell)
            for net, leaf_x, leaf_y in sorted(chosen, key=lambda leaf: abs(leaf[1] - x) + abs(leaf[2] - y)):
                if leaf_use[net] < args.leaf_loads:
                    leaf_use[net] += 1
                    clock_of[cell] = net
                    break

    # Nets: patch ports to release nets, patch wires to new nets
    def target_net(cell, pin, net):
        if pin == "CLK":
            return clock_of[cell]
        if net in port_net:
            return port_net[net]
        return args.net_prefix + re.sub(r"\W", "_", net).strip("_")

    touched = set()
    lines = [
        "# Generated by eco/spare_patch.py from the patch netlist and the",
        "# release netlist and DEF. Do not edit.",
        "",
    ]
    new_nets = set()
    for cell in sorted(cells):
        for pin, net in cells[cell][1].items():
            name = target_net(cell, pin, net)
            if name.startswith(args.net_prefix):
                new_nets.add(name)
    for name in sorted(new_nets):
        lines.append(f"eco_new_net {{{name}}}")
        touched.add(name)

    for cell in sorted(cells):
        spare = assigned[cell]
        group_tie = args.prefix + spare[len(args.prefix):].split("_")[0] + "_low"
        touched.add(group_tie)
        lines.append(f"eco_take_spare {{{spare}}} {{{cell}}}")
        for pin, net in sorted(cells[cell][1].items()):
            name = target_net(cell, pin, net)
            touched.add(name)
            lines.append(f"eco_connect {{{spare}}} {pin} {{{name}}}")

    # Loads of the flags that move to the patch's gated outputs
    for cell, pin, root, port in moves:
        name = target_net(None, None, port)
        lines.append(f"eco_move {{{cell}}} {pin} {{{root}}} {{{name}}}")
        touched.update([root, name])
    for cell, pin, old, (kind, target) in relinks + relinks_via:
        name = target if kind == "net" else target_net(None, None, target)
        lines.append(f"eco_move {{{cell}}} {pin} {{{old}}} {{{name}}}")
        touched.update([old, name])

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")

    report = {
        "cells": len(cells),
        "masters": dict(sorted(need.items())),
        "assigned": {cell: assigned[cell] for cell in sorted(cells)},
        "clock_leaves": {cell: clock_of[cell] for cell in sorted(clock_of)},
        "ports": {port: port_net.get(port) for port in sorted(port_net)},
        "moved_loads": len(moves),
        "relinked_loads": len(relinks),
        "nets_touched": len(touched),
        "wire_length_um": round(sum(net_length(net) for net in net_pins), 1),
        "exports": {entry[0]: [target_net(None, None, entry[0])] + list(spot(patch.driver[entry[0]][0]))
                    for entry in table if entry[1] == "export"},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
    print(f"spare_patch: {len(cells)} cells on spares, {len(moves)} loads moved, "
          f"{len(relinks)} relinked, {len(touched)} nets touched, "
          f"{report['wire_length_um']} um of patch wire")


if __name__ == "__main__":
    main()
