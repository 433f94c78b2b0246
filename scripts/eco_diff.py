"""Logic difference between two synthesized netlists of keelung_bpu, as a patch on the routed database.

    python3 scripts/eco_diff.py FROZEN.v PATCHED.v PATCH.tcl REPORT.json LIBERTY...

Both netlists come from the same synthesis script, which maps without ABC, so logic that the RTL change does
not reach comes out with the same structure. Every net is named by a hash of its cone back to registers,
macros, ports and constants. A net of the patched netlist whose hash the frozen netlist also has is an
existing net; the others are driven by new cells. A register, macro or output port pin whose hash differs
between the two netlists, and whose cone ABC's cec does not prove equal, is reconnected. PATCH.tcl holds the
edits for flow/stages/eco_freeze.tcl.

ECO_DIFF_SPOIL=1 leaves out the first register pin's reconnection before the script checks its own edits, so
that the check must fail (make eco-diff-bad).
"""

import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(100000)

# Random patterns on every register, macro and port output, the same in both netlists. Values only point
# at a candidate: two cones of different structure are the same function only when ABC's cec proves it (a
# difference can hide in cases that the patterns never set, as in run r14). A function that is true or
# false on fewer than RARE patterns is not even a candidate.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
RARE = 64


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)direction\s*:\s*(\w+)", body, re.S):
                pins[pin.group(1)] = pin.group(3)
                function = re.match(r"[^{}]*?\n\s*function\s*:\s*\"([^\"]+)\"", body[pin.end():])
                if pin.group(3) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            stateful = bool(re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell", body)) \
                or "rdata_out" in pins
            cells[match.group(1)] = {"pins": pins, "stateful": stateful, "functions": functions}
    return cells


def cell_kind(cell):
    """A cell's function without its drive strength and threshold voltage (AO21x2_ASAP7_75t_SL is AO21)."""
    return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_\w+$", "", cell)


def symmetric(kind, inputs):
    """Inputs in an order that does not depend on which of two interchangeable pins synthesis used: all pins of
    an AND, OR, XOR or majority cell, and the pins of one group (A1, A2) and groups of one size in AND-OR
    cells."""
    if re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)\d+|MAJ|MAJI", kind):
        return sorted(value for _, value in inputs)
    if re.fullmatch(r"(AO|OA|AOI|OAI)\d+", kind):
        groups = {}
        for pin, value in inputs:
            groups.setdefault(pin.rstrip("0123456789"), []).append(value)
        return sorted(tuple(sorted(values)) for values in groups.values())
    return inputs


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read_netlist(path, cells):
    """Instances with their pin connections (one net per bit) and the module's ports."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    ports = {}
    for kind, msb, lsb, name in re.findall(r"\n\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text):
        name = normal(name)
        if msb:
            widths[name] = (int(msb), int(lsb))
        if kind in ("input", "output"):
            bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)] if msb else [name]
            for bit in bits:
                ports[bit] = kind

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in bits(part)]
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
        if constant:
            width, base, value = int(constant.group(1)), constant.group(2), constant.group(3)
            number = int(value, 2 if base == "b" else 16)
            return [f"CONST{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = normal(expression)
        if name in widths:
            msb, lsb = widths[name]
            return [f"{name}[{bit}]" for bit in range(msb, lsb - 1, -1)]
        return [name]

    instances = {}
    body = text[text.index(");", text.index("module ")) + 2:]
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        cell, name, connections = match.group(1), normal(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in cells:
            raise SystemExit(f"eco_diff: {path}: cell {cell} of {name} is in no Liberty file")
        pins = {}
        for connection in split_top(connections):
            pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if not pin:
                raise SystemExit(f"eco_diff: {path}: cannot read connection {connection[:60]} of {name}")
            if not pin.group(2).strip():
                continue
            connected = bits(pin.group(2))
            if len(connected) == 1:
                pins[pin.group(1)] = connected[0]
            else:
                for index, bit in enumerate(reversed(connected)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        instances[name] = {"cell": cell, "pins": pins}
    if re.search(r"\n\s*assign\s", body):
        raise SystemExit(f"eco_diff: {path} has assign statements, which this script does not read")
    return instances, ports


class Netlist:
    def __init__(self, path, cells, instances=None, ports=None):
        self.cells = cells
        if instances is None:
            instances, ports = read_netlist(path, cells)
        self.instances, self.ports = instances, ports
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            directions = cells[instance["cell"]]["pins"]
            for pin, net in instance["pins"].items():
                if directions.get(pin.split("[")[0]) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_diff: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.hashes = {}
        self.identities = {}
        self.signatures = {}

    def stateful(self, name):
        return self.cells[self.instances[name]["cell"]]["stateful"]

    def identity(self, name):
        """A register's name. Synthesis leaves a few registers unnamed, numbered in the order that it made
        them, so those are matched by their rank, with the cell and clock checked against the other netlist."""
        if not re.fullmatch(r"_\d+_", name):
            return name
        if not self.identities:
            unnamed = sorted((int(other.strip("_")), other) for other in self.instances
                             if re.fullmatch(r"_\d+_", other) and self.stateful(other))
            for rank, (_, other) in enumerate(unnamed):
                instance = self.instances[other]
                clock = instance["pins"].get("CLK", "")
                self.identities[other] = f"unnamed {rank} {instance['cell']} {clock}"
        return self.identities[name]

    def hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        if net.startswith("CONST"):
            value = net
        elif net not in self.driver:
            if self.ports.get(net) != "input":
                raise SystemExit(f"eco_diff: net {net} has no driver")
            value = f"port {net}"
        else:
            name, pin = self.driver[net]
            instance = self.instances[name]
            if self.stateful(name):
                value = f"state {self.identity(name)} {pin}"
            elif cell_kind(instance["cell"]) == "BUF":
                value = self.hash(instance["pins"]["A"])
            else:
                directions = self.cells[instance["cell"]]["pins"]
                inputs = sorted((pin, self.hash(net)) for pin, net in instance["pins"].items()
                                if directions.get(pin.split("[")[0]) != "output")
                key = cell_kind(instance["cell"]) + repr(symmetric(cell_kind(instance["cell"]), inputs)) + pin
                value = hashlib.sha1(key.encode()).hexdigest()
        self.hashes[net] = value
        return value

    def signature(self, net, leaves):
        """The net's values over the random patterns of its leaves, as one integer with a bit per pattern."""
        if net in self.signatures:
            return self.signatures[net]
        if net.startswith("CONST"):
            value = MASK if net == "CONST1" else 0
        elif net not in self.driver:
            value = leaves(f"port {net}")
        else:
            name, pin = self.driver[net]
            instance = self.instances[name]
            if self.stateful(name):
                value = leaves(f"state {self.identity(name)} {pin}")
            else:
                function = self.cells[instance["cell"]]["functions"].get(pin)
                if function is None:
                    raise SystemExit(f"eco_diff: cell {instance['cell']} has no function for {pin}")
                inputs = {input_pin: self.signature(input_net, leaves) for input_pin, input_net in instance["pins"].items()
                          if input_pin != pin}
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"inputs[{word.group(1)!r}]", function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                value = eval(expression, {"inputs": inputs}) & MASK
        self.signatures[net] = value
        return value

    def compare_points(self):
        """Register, latch, macro and output port pins, with the hash of the net at each."""
        points = {}
        for name, instance in self.instances.items():
            if not self.stateful(name):
                continue
            directions = self.cells[instance["cell"]]["pins"]
            identity = self.identity(name)
            for pin, net in instance["pins"].items():
                if directions.get(pin.split("[")[0]) != "output":
                    if (identity, pin) in points:
                        raise SystemExit(f"eco_diff: two unnamed registers have the same inputs ({name})")
                    points[(identity, pin)] = (net, self.hash(net), name)
        for port, kind in self.ports.items():
            if kind == "output":
                points[("port", port)] = (port, self.hash(port), "port")
        return points


def truth_rows(function, pins):
    """The onset of a Liberty function as BLIF rows over the given pin order."""
    rows = []
    for row in range(1 << len(pins)):
        values = {pin: MASK if (row >> (len(pins) - 1 - index)) & 1 else 0 for index, pin in enumerate(pins)}
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"values[{word.group(1)!r}]", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        if eval(expression, {"values": values}) & 1:
            rows.append(format(row, f"0{len(pins)}b") + " 1")
    return rows


def write_cone(netlist, net, path, leaves):
    """The combinational cone of a net back to registers, macros, ports and constants, as BLIF."""
    lines = []
    done = set()

    def visit(net):
        if net in done:
            return f"n_{net}"
        done.add(net)
        if net.startswith("CONST"):
            lines.append(f".names n_{net}" + ("\n1" if net == "CONST1" else ""))
            return f"n_{net}"
        if net not in netlist.driver:
            leaves.add(f"port {net}")
            lines.append(f".names {blif_leaf(f'port {net}')} n_{net}\n1 1")
            return f"n_{net}"
        name, pin = netlist.driver[net]
        if netlist.stateful(name):
            leaf = f"state {netlist.identity(name)} {pin}"
            leaves.add(leaf)
            lines.append(f".names {blif_leaf(leaf)} n_{net}\n1 1")
            return f"n_{net}"
        instance = netlist.instances[name]
        function = netlist.cells[instance["cell"]]["functions"][pin]
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        inputs = [visit(instance["pins"][input_pin]) for input_pin in pins]
        lines.append(f".names {' '.join(inputs)} n_{net}\n" + "\n".join(truth_rows(function, pins)))
        return f"n_{net}"

    output = visit(net)
    return lines, output


def blif_leaf(leaf):
    return "l_" + hashlib.sha1(leaf.encode()).hexdigest()[:16]


def proved_equal(first, first_net, second, second_net, folder):
    """Whether two nets compute the same function of their leaves, by ABC's cec on the two cones."""
    leaves = set()
    first_lines, first_output = write_cone(first, first_net, None, leaves)
    second_lines, second_output = write_cone(second, second_net, None, leaves)
    inputs = " ".join(sorted(blif_leaf(leaf) for leaf in leaves))
    paths = []
    for tag, lines, output in (("frozen", first_lines, first_output), ("patched", second_lines, second_output)):
        path = f"{folder}/{tag}.blif"
        with open(path, "w") as file:
            file.write(f".model {tag}\n.inputs {inputs}\n.outputs point\n" + "\n".join(lines)
                       + f"\n.names {output} point\n1 1\n.end\n")
        paths.append(path)
    result = subprocess.run(["yosys-abc", "-c", f"cec {paths[0]} {paths[1]}"], capture_output=True, text=True, timeout=600)
    if "Networks are equivalent" in result.stdout:
        return True
    if "Verification failed" in result.stdout or "are NOT EQUIVALENT" in result.stdout:
        return False
    raise SystemExit(f"eco_diff: ABC's cec decided nothing on {first_net} against {second_net}: {result.stdout[-300:]}")


def tcl_word(text):
    return "{" + text + "}"


def main(arguments):
    if len(arguments) < 5:
        print(__doc__)
        return 2
    frozen_path, patched_path, patch_path, report_path = arguments[:4]
    cells = read_liberty(arguments[4:])
    frozen = Netlist(frozen_path, cells)
    patched = Netlist(patched_path, cells)

    frozen_points = frozen.compare_points()
    patched_points = patched.compare_points()
    missing = sorted(set(frozen_points) ^ set(patched_points))
    if missing:
        shown = ", ".join(f"{name}/{pin}" for name, pin in missing[:8])
        raise SystemExit(f"eco_diff: the netlists differ in registers, macros or ports ({len(missing)}): {shown}; "
                         "the ECO adds and removes none")

    generator = random.Random(1)
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(PATTERNS)
        return leaf_values[key]

    def rich(value):
        ones = bin(value).count("1")
        return RARE <= ones <= PATTERNS - RARE

    by_structure = {}
    same_structure = {}
    by_value = {}
    for net in sorted(set(frozen.driver) | {port for port, kind in frozen.ports.items() if kind == "input"}):
        by_structure.setdefault(frozen.hash(net), net)
        same_structure.setdefault(frozen.hash(net), []).append(net)
        value = frozen.signature(net, leaves)
        if rich(value):
            by_value.setdefault(value, net)

    def existing(net):
        """The frozen net with this patched net's function: the same structure, or the same values on patterns
        that show it both ways often enough."""
        if net in ("CONST0", "CONST1"):
            return net
        if patched.hash(net) in by_structure:
            return by_structure[patched.hash(net)]
        value = patched.signature(net, leaves)
        candidate = by_value.get(value) if rich(value) else None
        if candidate is None:
            return None
        # Equal values on the patterns are a hint, not a proof: in run r14, 84 register inputs whose values
        # matched on all 16,384 patterns were taken as unchanged, ABC's cec proves all 84 different, and the
        # ECO's netlist failed its equivalence check.
        if net not in reuse_proved:
            reuse_proved[net] = proved_equal(frozen, candidate, patched, net, work)
            proofs["reused" if reuse_proved[net] else "not reused"] += 1
        return candidate if reuse_proved[net] else None

    proofs = {"equal": 0, "different": 0, "reused": 0, "not reused": 0}
    reuse_proved = {}
    work = tempfile.mkdtemp(prefix="eco_diff_")

    def unchanged(point):
        (net, structure, _), (frozen_net, frozen_structure, _) = patched_points[point], frozen_points[point]
        if structure == frozen_structure:
            return True
        value = patched.signature(net, leaves)
        if value != frozen.signature(frozen_net, leaves):
            return False
        equal = proved_equal(frozen, frozen_net, patched, net, work)
        proofs["equal" if equal else "different"] += 1
        return equal

    changed = sorted(point for point in patched_points if not unchanged(point))

    # The edits: a patched cell whose inputs mostly match a frozen cell of the same kind becomes that cell with
    # the other inputs moved (a rewire), provided that every load of its output changes too; any other patched
    # cell that the frozen netlist lacks is added. A frozen cell that fails the load test is never rewired.
    forbidden = set()
    directions_of = lambda instance: cells[instance["cell"]]["pins"]

    def plan():
        new_cells = {}
        new_nets = {}
        rewires = {}

        def through_buffers(netlist, net):
            while net in netlist.driver:
                name, pin = netlist.driver[net]
                instance = netlist.instances[name]
                if netlist.stateful(name) or cell_kind(instance["cell"]) != "BUF":
                    break
                net = instance["pins"]["A"]
            return net

        def align(frozen_net, net):
            """Make the frozen net carry the patched net's function: the frozen cell in the same place of the
            cone, if it is of the same kind, keeps its place and gets the inputs that differ; otherwise the
            patched logic is copied."""
            found = existing(net)
            if found is not None:
                return ("frozen", found)
            if net in new_nets:
                return new_nets[net]
            frozen_net = through_buffers(frozen, frozen_net)
            net = through_buffers(patched, net)
            if existing(net) is not None or net in new_nets:
                return align(frozen_net, net)
            if frozen_net in frozen.driver and net in patched.driver:
                other, other_pin = frozen.driver[frozen_net]
                name, pin = patched.driver[net]
                if not frozen.stateful(other) and not patched.stateful(name) and other_pin == pin \
                        and cell_kind(frozen.instances[other]["cell"]) == cell_kind(patched.instances[name]["cell"]) \
                        and other not in forbidden and other not in rewires:
                    new_nets[net] = ("frozen", frozen_net)
                    rewires[other] = {}
                    instance = patched.instances[name]
                    directions = directions_of(instance)
                    for input_pin, input_net in instance["pins"].items():
                        if directions.get(input_pin.split("[")[0]) == "output":
                            continue
                        present = frozen.instances[other]["pins"][input_pin]
                        wanted = align(present, input_net)
                        if wanted[0] == "frozen" and frozen.hash(wanted[1]) == frozen.hash(present):
                            continue
                        rewires[other][input_pin] = wanted
                    return new_nets[net]
            return source(net)

        def source(net):
            """The frozen net or a new cell's net that carries this patched net's function."""
            found = existing(net)
            if found is not None:
                return ("frozen", found)
            if net in new_nets:
                return new_nets[net]
            name, pin = patched.driver[net]
            if patched.stateful(name):
                raise SystemExit(f"eco_diff: {net} comes from register {name}, which the frozen netlist lacks")
            instance = patched.instances[name]
            directions = directions_of(instance)
            new_nets[net] = ("new", f"eco_freeze_net_{sum(kind == 'new' for kind, _ in new_nets.values())}")
            connections = {}
            for input_pin, input_net in instance["pins"].items():
                if directions.get(input_pin.split("[")[0]) == "output":
                    connections[input_pin] = new_nets[net] if input_net == net else ("open", "")
                else:
                    connections[input_pin] = source(input_net)
            new_cells[name] = {"cell": instance["cell"], "name": f"eco_freeze_{len(new_cells)}", "pins": connections}
            return new_nets[net]

        reconnections = []
        for identity, pin in changed:
            net = patched_points[(identity, pin)][0]
            old_net, name = frozen_points[(identity, pin)][0], frozen_points[(identity, pin)][2]
            if name == "port":
                raise SystemExit(f"eco_diff: output port {pin} changes function; this script reconnects register and "
                                 "macro pins only")
            wanted = align(old_net, net)
            if wanted[0] != "frozen" or through_buffers(frozen, wanted[1]) != through_buffers(frozen, old_net):
                reconnections.append((name, pin, old_net, wanted))
        return new_cells, new_nets, rewires, reconnections

    changed_names = {frozen_points[point][2] + "/" + point[1] for point in changed}
    while True:
        new_cells, new_nets, rewires, reconnections = plan()
        unsafe = set()

        def safe(net):
            """Whether every load of a rewired cell's output changes as well, through buffers."""
            for load, load_pin in frozen.loads.get(net, []):
                instance = frozen.instances[load]
                if load in rewires or f"{load}/{load_pin}" in changed_names:
                    continue
                if not frozen.stateful(load) and cell_kind(instance["cell"]) == "BUF" and safe(instance["pins"]["Y"]):
                    continue
                return False
            return True

        for name in rewires:
            instance = frozen.instances[name]
            for pin, net in instance["pins"].items():
                if directions_of(instance).get(pin.split("[")[0]) == "output" and not safe(net):
                    unsafe.add(name)
        if not unsafe:
            break
        forbidden |= unsafe

    # The frozen netlist with the edits must equal the patched one at every register, macro and port pin.
    edited = {name: {"cell": instance["cell"], "pins": dict(instance["pins"])} for name, instance in frozen.instances.items()}
    for name, moves in rewires.items():
        for pin, (kind, net) in moves.items():
            edited[name]["pins"][pin] = net
    for cell in new_cells.values():
        edited[cell["name"]] = {"cell": cell["cell"], "pins": {pin: net for pin, (kind, net) in cell["pins"].items()
                                                                if kind != "open"}}
    spoiled = reconnections[1:] if os.environ.get("ECO_DIFF_SPOIL") == "1" else reconnections
    if spoiled is not reconnections:
        print(f"eco_diff: ECO_DIFF_SPOIL=1 leaves {reconnections[0][0]}/{reconnections[0][1]} on its frozen net")
    for name, pin, old_net, (kind, net) in spoiled:
        edited[name]["pins"][pin] = net
    result = Netlist(None, cells, edited, frozen.ports)
    result_points = result.compare_points()
    for point, (net, _, name) in patched_points.items():
        value = patched.signature(net, leaves)
        result_net = result_points[point][0]
        if result.signature(result_net, leaves) != value:
            raise SystemExit(f"eco_diff: the edited netlist differs from the patched one at {name}/{point[1]}")
        if result.hash(result_net) != patched.hash(net) and not proved_equal(result, result_net, patched, net, work):
            raise SystemExit(f"eco_diff: the edited netlist is not proved equal to the patched one at {name}/{point[1]}")

    lines = ["# Written by scripts/eco_diff.py: the logic difference as edits of the routed database",
             f"# frozen {frozen_path}", f"# patched {patched_path}", ""]
    lines.append("# Frozen nets that the edits use, each with its driver, and for a buffered net the buffer's input in turn,")
    lines.append("# since the layout can lose a synthesized net's name or its buffer")
    used = sorted({net for cell in new_cells.values() for kind, net in cell["pins"].values() if kind == "frozen"}
                  | {net for _, _, _, (kind, net) in reconnections if kind == "frozen"}
                  | {net for moves in rewires.values() for kind, net in moves.values() if kind == "frozen"})
    for net in used:
        chain = []
        current = net
        while current in frozen.driver:
            name, pin = frozen.driver[current]
            chain.append(f"{tcl_word(current)} {tcl_word(name)} {pin}")
            instance = frozen.instances[name]
            if cells[instance["cell"]]["functions"].get(pin) != "A" or "A" not in instance["pins"]:
                break
            current = instance["pins"]["A"]
        if current not in frozen.driver:
            chain.append(f"{tcl_word(current)} {{}} {{}}")
        lines.append(f"eco_frozen {tcl_word(net)} {{{' '.join('{' + link + '}' for link in chain)}}}")
    lines.append("")
    lines.append("# New nets")
    for net in sorted((net for kind, net in new_nets.values() if kind == "new"), key=lambda value: int(value.rsplit("_", 1)[1])):
        lines.append(f"eco_net {net}")
    lines.append("")
    lines.append("# New cells, connected to frozen nets by their synthesized names")
    for original, cell in sorted(new_cells.items(), key=lambda item: int(item[1]["name"].rsplit("_", 1)[1])):
        connections = " ".join(f"{pin} {kind} {tcl_word(net)}" for pin, (kind, net) in sorted(cell["pins"].items())
                               if kind != "open")
        lines.append(f"eco_cell {cell['name']} {cell['cell']} {{{connections}}}")
    lines.append("")
    rewires = {name: moves for name, moves in rewires.items() if moves}
    lines.append("# Frozen cells whose inputs move")
    for name, moves in sorted(rewires.items()):
        for pin, (kind, net) in sorted(moves.items()):
            lines.append(f"eco_reconnect {tcl_word(name)} {tcl_word(pin)} {{}} {kind} {tcl_word(net)}")
    lines.append("")
    lines.append("# Register and macro pins that change function")
    for name, pin, old_net, (kind, net) in reconnections:
        lines.append(f"eco_reconnect {tcl_word(name)} {tcl_word(pin)} {tcl_word(old_net)} {kind} {tcl_word(net)}")
    with open(patch_path, "w") as file:
        file.write("\n".join(lines) + "\n")

    report = {
        "frozen": frozen_path,
        "patched": patched_path,
        "frozen_cells": len(frozen.instances),
        "patched_cells": len(patched.instances),
        "changed_points": [f"{name}/{pin}" for name, pin, _, _ in reconnections],
        "new_cells": {cell["name"]: {"cell": cell["cell"], "synthesized_as": original} for original, cell in new_cells.items()},
        "new_nets": sum(kind == "new" for kind, _ in new_nets.values()),
        "rewired_cells": {name: sorted(moves) for name, moves in rewires.items()},
        "points_proved_equal": proofs["equal"],
        "points_proved_different": proofs["different"],
        "reconnections": len(reconnections),
    }
    with open(report_path, "w") as file:
        json.dump(report, file, indent=1)
    print(f"eco_diff: {len(changed)} register and macro pins change function, {len(new_cells)} new cells, "
          f"{len(rewires)} frozen cells rewired, {len(reconnections)} pins reconnected; frozen {len(frozen.instances)} cells, patched {len(patched.instances)}; "
          f"ABC proved {proofs['equal']} restructured pins equal and {proofs['different']} different, "
          f"{proofs['reused']} frozen nets fit for reuse by their values and {proofs['not reused']} not")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
