"""Spare cells of a routed layout, and the rewiring of a metal-only change onto them."""

import itertools
import json
import re
import sys

CELL = "sky130_fd_sc_hd__"
SPARE = "spare_"
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "LO", "HI")


def fail(message):
    sys.exit("eco plan: " + message)


# DEF and LEF

def statements(text, section):
    start = text.find("\n%s " % section)
    end = text.find("\nEND %s" % section, start)
    if start < 0 or end < 0:
        fail("no %s section" % section)
    body = text[text.index(";", start) + 1:end]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            fail("component %s has no place" % name)
        components[name] = {
            "master": master,
            "x": int(place.group(2)) / units,
            "y": int(place.group(3)) / units,
        }
    nets = {}
    pin_net = {}
    for statement in statements(text, "NETS"):
        head = statement.split("+")[0]
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


def read_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def plain(name):
    return name.replace("\\", "")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def cheapest_assignment(costs):
    """Rows to distinct columns at the least total cost (Hungarian method, rows <= columns)."""
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while owner[column]:
            used[column] = True
            current = owner[column]
            delta, next_column = infinity, 0
            for candidate in range(1, columns + 1):
                if used[candidate]:
                    continue
                reduced = costs[current - 1][candidate - 1] - row_potential[current] - column_potential[candidate]
                if reduced < least[candidate]:
                    least[candidate], way[candidate] = reduced, column
                if least[candidate] < delta:
                    delta, next_column = least[candidate], candidate
            for candidate in range(columns + 1):
                if used[candidate]:
                    row_potential[owner[candidate]] += delta
                    column_potential[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    chosen = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            chosen[owner[column] - 1] = column - 1
    return chosen


class Design:
    def __init__(self, def_path, lef_path):
        self.def_path = def_path
        self.components, self.nets, self.pin_net = read_def(def_path)
        self.base_nets = set(self.nets)
        self.sizes = read_sizes(lef_path)
        self.new_nets = []
        self.connections = []
        self.touched = set()
        self.used = []
        self.roles = {}
        self.spares = {}
        self.inst_pins = {}
        for (inst, pin), net in self.pin_net.items():
            self.inst_pins.setdefault(inst, []).append((pin, net))
        self.tie_nets = {net for (inst, pin), net in self.pin_net.items()
                         if pin == "LO" and re.fullmatch(SPARE + r"\w+_tie_\d+", inst)}
        for name, component in self.components.items():
            kind = component["master"][len(CELL):]
            found = re.fullmatch(r"%s(\w+)_%s_(\d+)" % (SPARE, re.escape(kind)), name)
            if not found or kind == "conb_1":
                continue
            group = found.group(1)
            if self.spare_is_free(name):
                self.spares.setdefault((group, kind), []).append(name)
        if not self.spares:
            fail("the base has no free spare cells")
        self.free_before = {key: len(names) for key, names in self.spares.items()}
        self.free_before_names = {key: list(names) for key, names in self.spares.items()}
        self.functions = {}

    def spare_is_free(self, name):
        """Every logic input on a tie net of the spares, and no output on a net."""
        for pin, net in self.inst_pins.get(name, []):
            if pin in OUTPUT_PINS:
                if pin == "Q":
                    continue
                return False
            if pin in ("CLK", "RESET_B", "SCD", "SCE"):
                continue
            if net not in self.tie_nets:
                return False
        return True

    def find(self, pattern):
        matches = [name for name in self.components if re.fullmatch(pattern, plain(name))]
        if len(matches) != 1:
            fail("%d components match %s" % (len(matches), pattern))
        return matches[0]

    def net(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            fail("%s/%s is on no net" % (inst, pin))
        return net

    def center(self, inst):
        component = self.components[inst]
        width, height = self.sizes[component["master"]]
        return component["x"] + width / 2, component["y"] + height / 2

    def add_net(self, name):
        if name in self.nets:
            fail("net %s exists already" % name)
        self.new_nets.append(name)
        self.nets[name] = []
        return name

    def connect(self, inst, pin, net):
        old = self.pin_net.get((inst, pin))
        if old == net:
            return
        if old is not None:
            self.nets[old].remove((inst, pin))
            self.touched.add(old)
        self.nets[net].append((inst, pin))
        self.pin_net[(inst, pin)] = net
        self.touched.add(net)
        self.connections.append((inst, pin, net))

    # Spares

    def free(self, group, kind):
        return self.spares.get((group, kind), [])

    def take(self, group, kind, targets, role):
        """Free spares of a kind, one for each target, at the least total distance. The group is a
        name or a pattern of names."""
        pools = [names for (found, spare_kind), names in self.spares.items()
                 if spare_kind == kind and re.fullmatch(group, found)]
        free = [name for names in pools for name in names]
        if len(free) < len(targets):
            fail("group %s has %d free %s for %d gates (%s)" % (group, len(free), kind, len(targets), role))
        costs = [[distance(target, self.center(name)) for name in free] for target in targets]
        chosen = [free[column] for column in cheapest_assignment(costs)]
        for name in chosen:
            for names in pools:
                if name in names:
                    names.remove(name)
            self.used.append(name)
            self.roles[name] = role
        return chosen

    def group_of(self, spare):
        for (group, _), names in self.free_before_names.items():
            if spare in names:
                return group
        fail("%s is no spare" % spare)

    def gate(self, group, kind, role, inputs, output_pin, output, target=None):
        """One spare gate: inputs from copies of their nets beside it, output on a new net."""
        if target is None:
            points = [driver_point(self, net) for net in inputs.values()]
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spare = self.take(group, kind, [target], role)[0]
        place = self.center(spare)
        for pin, net in inputs.items():
            self.connect(spare, pin, tap(self, net, place) if net in self.base_nets else net)
        self.connect(spare, output_pin, self.add_net(output))
        return output, spare


def tap(design, net, target, inverted=False):
    """The copy of a signal, through the flow's buffers and inverters, that passes nearest a point."""
    best = None
    seen = {net: False}
    queue = [net]
    while queue:
        current = queue.pop(0)
        parity = seen[current]
        points = [design.center(inst) for inst, _ in design.nets[current] if inst in design.components]
        if parity == inverted and points and not current.startswith("sram_input") and current in design.base_nets:
            nearest = min(distance(point, target) for point in points)
            if best is None or nearest < best[0]:
                best = (nearest, current)
        for inst, pin in design.nets[current]:
            master = design.components.get(inst, {}).get("master", "")
            if pin != "A" or inst.startswith(SPARE) or not re.match(CELL + r"(buf|clkbuf|inv|clkinv)_\d+$", master):
                continue
            output = design.pin_net.get((inst, "Y" if "inv" in master else "X"))
            if output and output not in seen:
                seen[output] = parity != ("inv" in master)
                queue.append(output)
    if best is None:
        fail("no %s copy of %s" % ("inverted" if inverted else "true", net))
    return best[1]


def nearest_distance(design, net, target):
    return min(distance(design.center(inst), target) for inst, _ in design.nets[net] if inst in design.components)


def inverted_tap(design, net, target, group, name, role):
    """An inverted copy near a point, or a spare inverter of the group where the nearest copy is true."""
    true_copy = tap(design, net, target)
    try:
        inverted = tap(design, net, target, inverted=True)
    except SystemExit:
        inverted = None
    if inverted and nearest_distance(design, inverted, target) <= nearest_distance(design, true_copy, target) + 50.0:
        return inverted
    output, _ = design.gate(group, "inv_1", role, {"A": true_copy}, "Y", name, target)
    return output


def driver_point(design, net):
    for inst, pin in design.nets[net]:
        if inst in design.components and pin in OUTPUT_PINS:
            return design.center(inst)
    fail("net %s has no driver" % net)


def reset_root(design, flop):
    """The driver behind the buffers and inverters of a flop's reset, with the parity on the way."""
    net, inverted = design.net(flop, "RESET_B"), False
    while True:
        driver = next(((inst, pin) for inst, pin in design.nets[net]
                       if inst in design.components and pin in OUTPUT_PINS), None)
        if driver is None:
            return net, inverted
        master = design.components[driver[0]]["master"]
        if not re.match(CELL + r"(buf|clkbuf|inv|clkinv)_\d+$", master):
            return driver[0], inverted
        inverted = inverted != ("inv" in master)
        net = design.net(driver[0], "A")


# Functions of nets
# A net can be found by what it computes from a few registers, so that a change taps the flow's
# own gates rather than a net name that synthesis chose.

def group_body(text, start):
    """The text inside the braces that open at or after a position, and the position after them."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return text[opening + 1:position], position + 1
    fail("unbalanced braces in Liberty")


def top_level(body):
    """A group's own attributes, without the groups nested in it."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif not depth:
            kept.append(character)
    return "".join(kept)


def read_functions(path):
    """Output functions of the Liberty cells, as Python expressions of their input pins. A cell
    whose outputs hold state (flops, latches, clock gates) gets None."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        body, _ = group_body(text, cell.end())
        inputs = set()
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body):
            attributes = top_level(group_body(body, pin.end())[0])
            direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
            function = re.search(r'function\s*:\s*"([^"]*)"', attributes)
            if direction and direction.group(1) == "input":
                inputs.add(pin.group(1))
            elif direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        if not outputs or None in outputs.values():
            functions[cell.group(1)] = None
            continue
        for pin, expression in outputs.items():
            python = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
            python = python.replace("|", " or ").replace("+", " or ").replace("^", " != ")
            names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
            if not names <= inputs:
                outputs = None
                break
            outputs[pin] = python
        functions[cell.group(1)] = outputs
    return functions


def combinational(design, inst):
    return inst in design.components and design.functions.get(design.components[inst]["master"]) is not None


def driver_of(design, net):
    return next(((inst, pin) for inst, pin in design.nets[net] if inst in design.components and pin in OUTPUT_PINS),
                (None, None))


def support(design, net, limit, memo):
    if net in memo:
        return memo[net]
    inst, _ = driver_of(design, net)
    found = {net}
    if inst is not None and combinational(design, inst):
        found = set()
        for pin, input_net in design.inst_pins[inst]:
            if pin not in OUTPUT_PINS:
                found |= support(design, input_net, limit, memo)
                if len(found) > limit:
                    break
    memo[net] = found
    return found


def evaluate(design, net, values):
    if net in values:
        return values[net]
    inst, output = driver_of(design, net)
    inputs = {pin: evaluate(design, input_net, values) for pin, input_net in design.inst_pins[inst]
              if pin not in OUTPUT_PINS}
    values[net] = bool(eval(design.functions[design.components[inst]["master"]][output], {}, inputs))
    return values[net]


def function_net(design, sources, function, target, levels=4):
    """The net nearest a point that computes a function of the source nets, within a few cells of
    them. The function takes one truth value for each source."""
    reached = []
    frontier = list(sources)
    seen = set(frontier)
    for _ in range(levels):
        following = []
        for net in frontier:
            for inst, pin in design.nets[net]:
                if pin in OUTPUT_PINS or inst.startswith(SPARE) or not combinational(design, inst):
                    continue
                for output_pin, output in design.inst_pins[inst]:
                    if output_pin in OUTPUT_PINS and output not in seen:
                        seen.add(output)
                        following.append(output)
        reached += following
        frontier = following
    memo = {}
    matches = []
    for net in reached:
        if not support(design, net, len(sources), memo) <= set(sources):
            continue
        table = [evaluate(design, net, dict(zip(sources, values))) == bool(function(*values))
                 for values in itertools.product([False, True], repeat=len(sources))]
        if all(table):
            matches.append((distance(driver_point(design, net), target), net))
    if not matches:
        fail("no net within %d cells of %s computes the function sought" % (levels, ", ".join(sources)))
    return min(matches)[1]


def group_center(design, group):
    names = [name for (found, _), names in design.spares.items() if found == group for name in names]
    names += [name for name in design.used if name.startswith("%s%s_" % (SPARE, group))]
    if not names:
        fail("no spares in group %s" % group)
    points = [design.center(name) for name in names]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def repeated(design, net, near_group, far_group, far_point, name, kind="buf_8"):
    """A spare buffer at each end of a long new net."""
    near, _ = design.gate(near_group, kind, "repeater", {"A": net}, "X", name + "_repeated_0", driver_point(design, net))
    far, spare = design.gate(far_group, kind, "repeater", {"A": near}, "X", name + "_repeated_1", far_point)
    length = distance(driver_point(design, near), design.center(spare))
    return far, {"net": near, "length_um": round(length, 1), "from": near_group, "to": far_group}


def scan_successors(design, flop):
    """The scan inputs that a spare flop's Q, a chain net, already drives."""
    return [plain("%s/%s" % (inst, pin)) for inst, pin in design.nets[design.net(flop, "Q")] if pin == "SCD"]


# Layout commands and report

def wired_endpoints(design, flops):
    """The flop pins that the change wires, then the chain successors of the spare flops it uses."""
    endpoints = [(inst, pin) for inst, pin, _ in design.connections
                 if pin in ("D", "SCD") and design.components[inst]["master"].startswith(CELL + "sdf")]
    for flop in flops:
        endpoints += [tuple(successor.rsplit("/", 1)) for successor in scan_successors(design, flop)]
    return endpoints


def write_commands(design, path, endpoints, long_nets):
    with open(path, "w") as tcl:
        tcl.write("# Generated by eco/plan.py from %s\n" % design.def_path)
        for net in design.new_nets:
            tcl.write("eco_net {%s}\n" % net)
        for name in design.used:
            tcl.write("eco_spare {%s} {%s}\n" % (name, design.roles[name]))
        for inst, pin, net in design.connections:
            tcl.write("eco_connect {%s} %s {%s}\n" % (inst, pin, net))
        for net in sorted(design.touched):
            tcl.write("eco_touched {%s}\n" % net)
        for inst, pin in endpoints:
            tcl.write("eco_endpoint {%s} %s\n" % (inst, pin))
        for long_net in long_nets:
            tcl.write("eco_long_net {%s}\n" % long_net["net"])


def write_report(design, path, long_nets, extra):
    by_role = {}
    for name in design.used:
        by_role[design.roles[name]] = by_role.get(design.roles[name], 0) + 1
    by_group = {}
    for (group, kind), count in sorted(design.free_before.items()):
        left = len(design.free(group, kind))
        entry = by_group.setdefault(group, {})
        entry[kind] = {"used": count - left, "left": left}
    report = {
        "spares_used": len(design.used),
        "by_role": by_role,
        "by_group": by_group,
        "nets_added": len(design.new_nets),
        "nets_touched": len(design.touched),
        "pins_connected": len(design.connections),
        "long_nets": long_nets,
    }
    report.update(extra)
    with open(path, "w") as handle:
        json.dump(report, handle, indent=2)
    shown = ["spares_used", "by_role", "nets_added", "nets_touched", "pins_connected", "long_nets"] + list(extra)
    print(json.dumps({key: report[key] for key in shown}, indent=2))
