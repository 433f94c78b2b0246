"""Test description of keelung_bpu for the hand-off: scan chains traced through the final netlist, TAP and BIST.

    python3 scripts/handoff_test_description.py NETLIST.v CHAINS.json OUTPUT_DIR
"""

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRITER = "scripts/handoff_test_description.py"
CHAINS = 16
SHIFT_MHZ = 100
CORE_MHZ = 900
TCK_MHZ = 50
BIST_CYCLE_LIMIT = 5000

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PORTS = {"clk", "ring_clk", "tck"}


def fail(message):
    print(f"handoff_test_description: {message}")
    print("handoff_test_description: FAIL")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_netlist(path):
    """Cells by instance, and drivers and loads by net."""
    with open(path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[name] = cell
        for pin, net in CONNECTION.findall(match.group(3)):
            net = plain(net)
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M))
    port_names = set()
    for width, name in ports:
        port_names.update([f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name])
    return cells, drivers, loads, port_names


class Tracer:
    def __init__(self, cells, drivers, loads, ports):
        self.cells, self.drivers, self.loads, self.ports = cells, drivers, loads, ports

    def is_repeater(self, name):
        return re.match(r"(BUF|HB|INV|CKINV)", base_cell(self.cells[name])) is not None

    def is_inverter(self, name):
        return re.match(r"(INV|CKINV)", base_cell(self.cells[name])) is not None

    def clock(self, net):
        """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            if net not in self.drivers:
                return None
            name, _ = self.drivers[net]
            kind = base_cell(self.cells[name])
            if self.is_repeater(name):
                net = self.input_net(name, "A")
            elif kind.startswith("ICG"):
                net = self.input_net(name, "CLK")
            else:
                return None
        return None

    def input_net(self, name, pin):
        return self.pin_nets[(name, pin)]

    def index_pins(self):
        self.pin_nets = {}
        for net, loads in self.loads.items():
            for load in loads:
                self.pin_nets[load] = net
        for net, driver in self.drivers.items():
            self.pin_nets[driver] = net

    def next_element(self, net, polarity):
        """The scan elements that a net reaches through repeaters: (kind, name, polarity at the element)."""
        found = []
        stack = [(net, polarity)]
        while stack:
            net, polarity = stack.pop()
            if net in self.ports and net.startswith("scan_out["):
                found.append(("port", net, polarity))
            for name, pin in self.loads.get(net, []):
                kind = base_cell(self.cells[name])
                if kind.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, polarity))
                elif kind.startswith("DLL") and pin == "D":
                    found.append(("lockup", name, polarity))
                elif self.is_repeater(name) and pin == "A":
                    stack.append((self.pin_nets[(name, "Y")], polarity ^ self.is_inverter(name)))
        return found


def trace_chains(tracer):
    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        elements = []
        net, polarity = port, False
        seen = set()
        while True:
            reached = tracer.next_element(net, polarity)
            if len(reached) != 1:
                fail(f"chain {index}: after {elements[-1]['name'] if elements else port} the scan path reaches "
                     f"{len(reached)} elements ({', '.join(name for _, name, _ in reached) or 'none'})")
            kind, name, polarity = reached[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                break
            if name in seen:
                fail(f"chain {index}: {name} is reached twice")
            seen.add(name)
            clock = tracer.clock(tracer.pin_nets[(name, "CLK")])
            if clock is None:
                fail(f"chain {index}: the clock of {name} leads to no clock port")
            element = {"name": name, "type": kind, "clock": clock, "cell": tracer.cells[name]}
            if kind == "flop":
                element["bit"] = sum(item["type"] == "flop" for item in elements)
                element["inverted"] = polarity
                net, polarity = tracer.pin_nets[(name, "QN")], not polarity
            else:
                net = tracer.pin_nets[(name, "Q")]
            elements.append(element)
        chains.append((elements, polarity))
    return chains


def segments(elements):
    result = []
    for element in elements:
        if element["type"] != "flop":
            continue
        if result and result[-1]["clock"] == element["clock"]:
            result[-1]["last_bit"] = element["bit"]
            result[-1]["flops"] += 1
        else:
            result.append({"clock": element["clock"], "first_bit": element["bit"], "last_bit": element["bit"], "flops": 1})
    return result


def package_constants(path):
    constants = {}
    with open(path) as file:
        for match in re.finditer(r"localparam\s+(?:int|logic\s*\[(\d+):0\])\s+(\w+)\s*=\s*([^;]+);", file.read()):
            width, name, value = match.groups()
            value = value.strip()
            sized = re.match(r"(\d+)'([bhd])([0-9A-Fa-f_]+)", value)
            if sized:
                base = {"b": 2, "h": 16, "d": 10}[sized.group(2)]
                constants[name] = (int(sized.group(3).replace("_", ""), base), int(sized.group(1)))
            elif re.fullmatch(r"\d+", value):
                constants[name] = (int(value), None)
    return constants


def status_layout(tap_path, constants):
    """BIST_STATUS fields from the TAP's status assignments."""
    with open(tap_path) as file:
        text = file.read()
    fields = {}
    for high, low, expression in re.findall(r"assign status\[(\d+)(?::(\d+))?\]\s*=\s*([^;]+);", text):
        fields[expression.strip()] = (int(low or high), int(high))
    named = {"done": "done_seen", "pass": "done_seen & ~(|fail_held)", "fail": "done_seen ? fail_held : '0",
             "acknowledge": "acknowledge_sync"}
    layout = {}
    for field, expression in named.items():
        if expression not in fields:
            fail(f"the TAP sets no status field from {expression}")
        layout[field] = fields[expression]
    width = constants["TAP_STATUS_BITS"][0]
    covered = sorted(bit for low, high in layout.values() for bit in range(low, high + 1))
    if covered != list(range(width)):
        fail(f"the status fields cover bits {covered}, not 0 to {width - 1}")
    return layout, width


def macro_order(constants, cells):
    """Macro wrappers by BIST index, from the package's MEM_ names and the netlist's macro instances."""
    order = []
    for name, (value, _) in sorted(((name, value) for name, value in constants.items() if re.fullmatch(r"MEM_(LP|LHT|LCT|GCT|CHT)\d*", name)),
                                   key=lambda item: item[1][0]):
        kind = name[len("MEM_"):]
        wrapper = f"u_lp_bank{kind[2:]}" if kind.startswith("LP") else f"u_{kind.lower()}"
        if cells.get(f"{wrapper}.u_macro") != "fakeregfile_128x64":
            fail(f"the netlist has no macro {wrapper}.u_macro for {name}")
        order.append((value, wrapper))
    if [index for index, _ in order] != list(range(constants["MEM_COUNT"][0])):
        fail("the macro indices are not 0 to MEM_COUNT - 1")
    return [wrapper for _, wrapper in order]


def march_cycles(bist_path, rows):
    with open(bist_path) as file:
        text = file.read()
    last = re.search(r"localparam int LAST_ELEMENT = (\d+);", text)
    if not last:
        fail("no LAST_ELEMENT in the BIST controller")
    elements = int(last.group(1)) + 1
    return elements, elements * (rows + 1)


def write(path, document):
    with open(path, "w") as file:
        json.dump(document, file, indent=1)
        file.write("\n")


def main(arguments):
    if len(arguments) != 3:
        print(__doc__)
        return 2
    netlist, chains_path, output = arguments
    for path in (netlist, chains_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(output, exist_ok=True)
    header = (f"Written by {WRITER} from the final netlist {os.path.basename(netlist)} and the design's TAP and BIST "
              "sources. Do not edit; the prose is in Keelung-BPU test and control.")

    # Scan
    cells, drivers, loads, ports = read_netlist(netlist)
    tracer = Tracer(cells, drivers, loads, ports)
    tracer.index_pins()
    traced = trace_chains(tracer)
    with open(chains_path) as file:
        flow_chains = {chain["chain"]: chain for chain in json.load(file)["chains"]}
    chains = []
    for index, (elements, inverted) in enumerate(traced):
        flow_names = [element["name"] for element in flow_chains[index]["elements"]]
        if [element["name"] for element in elements] != flow_names:
            fail(f"chain {index} in the netlist differs from the flow's chain description")
        flops = sum(element["type"] == "flop" for element in elements)
        chains.append({
            "chain": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "flops": flops,
            "output_inverted": inverted,
            "segments": segments(elements),
            "lockups": [{"name": element["name"], "clock": element["clock"],
                         "after_bit": sum(item["type"] == "flop" for item in elements[:position]) - 1}
                        for position, element in enumerate(elements) if element["type"] == "lockup"],
            "elements": elements,
        })
    lengths = [chain["flops"] for chain in chains]
    scanned = {element["name"] for chain in chains for element in chain["elements"]}
    unscanned = sorted(name for name, cell in cells.items()
                       if re.match(r"(SDFH|DFF|DLL)", base_cell(cell)) and name not in scanned)
    scan = {
        "header": header,
        "design": "keelung_bpu",
        "note": "SDFH flops shift SI into their state and drive QN, so each flop inverts the bit it passes on. A flop "
                "with inverted true holds the complement of the bit that entered at scan_in. Lockup latches (DLLx1, "
                "transparent while their clock is low) do not invert. Bits count flops from scan_in.",
        "scan_enable": "scan_en",
        "test_mode": "test_mode",
        "shift": {
            "inputs": {"scan_en": 1, "test_mode": 1, "rst_n": 0, "ring_rst_n": 0, "trst_n": 0},
            "clocks": {"clk": SHIFT_MHZ, "ring_clk": SHIFT_MHZ, "tck": 0},
            "clock_source": "clk and ring_clk are one tester clock: both rise together, and the lockup latch at "
                            "each change of clock holds the launching segment's bit for half a period",
            "clock_order": "every chain shifts on the same rising edge; the segment order along each chain is "
                           "given in its segments list",
            "scan_in_changes": "falling edge",
            "scan_out_valid": "after the rising edge, until the next rising edge",
            "cycles_to_load": max(lengths),
            "frequency_mhz": SHIFT_MHZ,
        },
        "chain_count": CHAINS,
        "shortest": min(lengths),
        "longest": max(lengths),
        "chains": chains,
        "unscanned": [{"name": name, "cell": cells[name],
                       "clock": tracer.clock(tracer.pin_nets[(name, "CLK")])} for name in unscanned],
    }
    write(os.path.join(output, "keelung_bpu_scan.json"), scan)
    print(f"handoff_test_description: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(chain['lockups']) for chain in chains)} lockup latches, {len(unscanned)} storage cells unscanned")

    # TAP
    constants = package_constants(os.path.join(ROOT, "rtl/bpu_pkg.sv"))
    layout, status_bits = status_layout(os.path.join(ROOT, "rtl/bpu_tap.sv"), constants)
    macros = macro_order(constants, cells)
    tap_cells = sum(name.startswith("u_tap.") for name in cells)
    if not tap_cells:
        fail("the netlist has no u_tap cells")
    idcode, _ = constants["TAP_ID_VALUE"]
    ir_capture, ir_length = constants["TAP_IR_CAPTURE"]

    def code(name):
        return format(constants[name][0], f"0{ir_length}b")

    tap = {
        "header": header,
        "design": "keelung_bpu",
        "standard": "IEEE 1149.1",
        "ports": {"tck": "tck", "tms": "tms", "tdi": "tdi", "tdo": "tdo", "trst_n": "trst_n"},
        "tck_mhz": TCK_MHZ,
        "reset": "trst_n low for 20 ns, or five tck cycles with tms high; the TAP is then in Test-Logic-Reset "
                 "with IDCODE selected. trst_n rises while tms is high",
        "shift_order": "least significant bit first, tdi toward tdo",
        "tdo": "changes on the falling tck edge and is driven low outside Shift-IR and Shift-DR",
        "ir_length": ir_length,
        "ir_capture": format(ir_capture, f"0{ir_length}b"),
        "instructions": {
            "IDCODE": {"code": code("TAP_IDCODE"), "register": "IDCODE"},
            "BIST_START": {"code": code("TAP_BIST_START"), "register": "BIST_START"},
            "BIST_STATUS": {"code": code("TAP_BIST_STATUS"), "register": "BIST_STATUS"},
            "BYPASS": {"code": code("TAP_BYPASS"), "register": "BYPASS", "note": "every code not listed also selects BYPASS"},
        },
        "idcode": f"0x{idcode:08X}",
        "registers": {
            "IDCODE": {"length": 32, "capture": f"0x{idcode:08X}", "fields": {
                "version": [28, 31, idcode >> 28], "part": [12, 27, f"0x{(idcode >> 12) & 0xFFFF:04X}"],
                "manufacturer": [1, 11, (idcode >> 1) & 0x7FF], "one": [0, 0, idcode & 1]}},
            "BIST_START": {"length": 1, "capture": "the present request level",
                           "fields": {"request": [0, 0, "Update-DR sets the BIST request to this bit"]}},
            "BIST_STATUS": {"length": status_bits, "capture": "status, read only", "fields": {
                "done": list(layout["done"]), "pass": list(layout["pass"]),
                "fail": list(layout["fail"]), "acknowledge": list(layout["acknowledge"])}},
            "BYPASS": {"length": 1, "capture": "0"},
        },
    }
    write(os.path.join(output, "keelung_bpu_tap.json"), tap)
    print(f"handoff_test_description: TAP IR {ir_length} bits, IDCODE 0x{idcode:08X}, status {status_bits} bits")

    # BIST
    rows = constants["MEM_ROWS"][0]
    elements, run_cycles = march_cycles(os.path.join(ROOT, "rtl/bpu_bist.sv"), rows)
    fail_low, fail_high = layout["fail"]
    if fail_high - fail_low + 1 != len(macros):
        fail(f"the status has {fail_high - fail_low + 1} fail bits for {len(macros)} macros")
    start_cycles = 3
    bist = {
        "header": header,
        "design": "keelung_bpu",
        "algorithm": f"March C- ({elements} elements) on all {len(macros)} macros in parallel at the core clock",
        "core_mhz": CORE_MHZ,
        "sequence": [
            {"step": "reset", "action": "hold rst_n, ring_rst_n and trst_n low together until every clock has given "
                                        "eight rising edges, then release them"},
            {"step": "start", "instruction": "BIST_START", "shift": "1", "action": "Update-DR raises the request"},
            {"step": "poll", "instruction": "BIST_STATUS", "shift_bits": status_bits,
             "action": "repeat the data scan until done is 1"},
            {"step": "read", "action": "pass is 1 when no macro failed; each fail bit names one macro"},
            {"step": "release", "instruction": "BIST_START", "shift": "0",
             "action": "read BIST_STATUS until acknowledge is 0 before the next run"},
        ],
        "start_to_run_cycles": start_cycles,
        "run_cycles": run_cycles,
        "max_core_cycles_to_done": start_cycles + run_cycles,
        "done_to_status_tck_cycles": 3,
        "limit_core_cycles": BIST_CYCLE_LIMIT,
        "status_register": "BIST_STATUS",
        "done_bit": layout["done"][0],
        "pass_bit": layout["pass"][0],
        "acknowledge_bit": layout["acknowledge"][0],
        "macros": [{"index": index, "wrapper": wrapper, "instance": f"{wrapper}.u_macro", "fail_bit": fail_low + index}
                   for index, wrapper in enumerate(macros)],
    }
    write(os.path.join(output, "keelung_bpu_bist.json"), bist)
    print(f"handoff_test_description: BIST {run_cycles} cycles after a {start_cycles}-cycle start, "
          f"{len(macros)} macros from fail bit {fail_low}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
