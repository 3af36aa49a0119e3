#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SIMULATOR = ROOT / "scripts" / "stuck_at_sim.cpp"
RUN_LIMIT = 1800
WORD = 64
MASK = (1 << WORD) - 1
RANDOM_COUNTS = (64, 256, 1024)

# Capture pins of the project's capture test, bit 0 first
CAPTURE_ROW = [f"link_data[{bit}]" for bit in range(32)] + [f"link_frame[{bit}]" for bit in range(8)] + [
    "scan_en", "trigger", "ts_reset", "spi_mosi", "ro_ready"]
TEST_PINS = {"core_clk": 0, "link_clk": 0, "spi_sclk": 0, "rst_n": 1, "test_mode": 1, "scan_en": 0}
CAPTURE_HELD = dict(TEST_PINS, spi_cs_n=0)
CLOCK_PORTS = ("core_clk", "link_clk", "spi_sclk")

OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO, OP_ONE = -1, -2, -3, -4, -5, -6


class CheckError(Exception):
    pass


# BOOLEAN FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'&*|+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            tree = expression()
            if peek() != ")":
                raise CheckError(f"function '{text}': unbalanced parentheses")
            take()
        elif token == "!":
            return ("not", atom())
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise CheckError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def xor_term():
        tree = atom()
        while peek() == "^":
            take()
            tree = ("xor", tree, atom())
        return tree

    def and_term():
        tree = xor_term()
        while peek() in ("&", "*", "!", "(", "0", "1") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() in ("&", "*"):
                take()
            tree = ("and", tree, xor_term())
        return tree

    def expression():
        tree = and_term()
        while peek() in ("|", "+"):
            take()
            tree = ("or", tree, and_term())
        return tree

    tree = expression()
    if position != len(tokens):
        raise CheckError(f"function '{text}': unread '{' '.join(tokens[position:])}'")
    return tree


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(tree_pins(branch) for branch in tree[1:]))


def compile_tree(tree, order):
    kind = tree[0]
    if kind == "pin":
        return [order.index(tree[1])]
    if kind == "const":
        return [OP_ONE if tree[1] else OP_ZERO]
    if kind == "not":
        return compile_tree(tree[1], order) + [OP_NOT]
    code = {"and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind]
    return compile_tree(tree[1], order) + compile_tree(tree[2], order) + [code]


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    left, right = evaluate_tree(tree[1], values), evaluate_tree(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# LIBERTY
def group_body(text, start):
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match[0] == "{" else -1
        if depth == 0:
            return text[start:match.start()]
    raise CheckError("Liberty: unbalanced braces")


def top_level(body):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", body)
        if stripped == body:
            return body
        body = stripped


def read_liberty(path, overrides):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"Liberty {path}: {error.strerror}")
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        body = group_body(text, match.end())
        cell = {"inputs": [], "outputs": {}, "roles": {}}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            attributes = top_level(group_body(body, pin.end()))
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            for role in re.findall(r"\bclock_gate_(\w+)_pin\s*:\s*true", attributes):
                cell["roles"][role] = pin[1]
            if direction and direction[1] == "input":
                cell["inputs"].append(pin[1])
            elif direction and direction[1] == "output":
                cell["outputs"][pin[1]] = function[1] if function else None
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if "clock_gating_integrated_cell" in top_level(body):
            cell["kind"] = "clock gate"
        elif flop:
            attributes = top_level(group_body(body, flop.end()))
            cell["kind"] = "flop"
            cell["state"] = (flop[1], flop[2])
            for key in ("clear", "preset", "clocked_on", "next_state"):
                value = re.search(rf"\b{key}\s*:\s*\"([^\"]*)\"", attributes)
                cell[key] = parse_function(value[1]) if value else None
        elif re.search(r"\b(latch|statetable)\s*\(", body):
            cell["kind"] = "latch"
        elif cell["outputs"]:
            cell["kind"] = "combinational"
        else:
            cell["kind"] = "passive"
        cells[match[1]] = cell
    if not cells:
        raise CheckError(f"Liberty {path}: no cells")
    for override in overrides:
        name, _, function = override.partition("=")
        if name not in cells or cells[name]["kind"] != "combinational" or len(cells[name]["outputs"]) != 1:
            raise CheckError(f"--function {override}: no single-output gate {name} in the Liberty file")
        pin = next(iter(cells[name]["outputs"]))
        cells[name]["outputs"][pin] = function
    for name, cell in cells.items():
        if cell["kind"] == "combinational":
            cell["trees"] = {}
            for pin, function in cell["outputs"].items():
                if function is None:
                    raise CheckError(f"Liberty: {name}/{pin} has no function")
                tree = parse_function(function)
                if tree_pins(tree) - set(cell["inputs"]):
                    raise CheckError(f"Liberty: {name}/{pin} reads unknown pins in '{function}'")
                cell["trees"][pin] = tree
    return cells


# NETLIST
def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1] if text.endswith("}") else None
        if inner is None:
            raise CheckError(f"unreadable concatenation {text[:60]}")
        items = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'b[01]", inner)
        if re.sub(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'b[01]|[\s,]", "", inner):
            raise CheckError(f"unreadable concatenation {text[:60]}")
        return [item.lstrip("\\").replace(" ", "") for item in items]
    if not text:
        return []
    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'b[01]", text):
        raise CheckError(f"unreadable connection '{text[:60]}'")
    return [text.lstrip("\\").replace(" ", "")]


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"netlist {path}: {error.strerror}")
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise CheckError(f"netlist {path}: {len(modules)} modules, one flat module expected")
    top, _, body = modules[0]
    if re.search(r"^\s*assign\b", body, re.M):
        raise CheckError(f"netlist {path}: assign statements are not read")
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        if kind == "inout":
            raise CheckError(f"netlist {path}: inout port {names.strip()}")
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[kind] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[kind].append(name)
    instances = []
    for kind, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if kind in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?=,|$)", pins.strip(), re.S):
            connections[pin] = net_names(net)
        if pins.strip() and not connections:
            raise CheckError(f"netlist {path}: unreadable pins of {name}")
        instances.append((kind, name.lstrip("\\"), connections))
    return top, ports, instances


def sram_outputs(kind):
    model = SRAM_MODELS / f"{kind}.v"
    if not model.is_file():
        raise CheckError(f"{kind} is no cell of the Liberty file and has no SRAM model ({model})")
    outputs = re.findall(r"^\s*output\s*(?:\[[^\]]+\])?\s*(\w+)\s*;", model.read_text(), re.M)
    if not outputs:
        raise CheckError(f"{model}: no outputs")
    return set(outputs)


# CIRCUIT
class Circuit:
    def __init__(self):
        self.ids = {}
        self.names = []
        self.gates = []        # (output, inputs, program, fault label or None)
        self.driver = {}

    def signal(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.names)
            self.names.append(name)
        return self.ids[name]

    def gate(self, output, inputs, tree, pins, label=None):
        output_id = self.signal(output)
        if output_id in self.driver:
            raise CheckError(f"net {output} has two drivers")
        self.driver[output_id] = len(self.gates)
        self.gates.append((output_id, [self.signal(net) for net in inputs], compile_tree(tree, pins), label))


def build(arguments, cells):
    top, ports, instances = read_netlist(arguments.netlist)
    circuit = Circuit()
    inputs = {}            # signal: ("port", name) | ("flop", name) | ("unknown", reason)
    for port in ports["input"]:
        inputs[circuit.signal(port)] = ("port", port)
    for value in (0, 1):
        circuit.gate(f"1'b{value}", [], ("const", value), [])

    flops = []
    clock_pins = []
    sinks = {net: 1 for net in ports["output"]}
    macros = 0
    for kind, name, connections in instances:
        cell = cells.get(kind)
        if kind.startswith("sg13g2_IOPad"):
            read = {"c2p"} if "c2p" in connections else {"pad"}
        elif cell:
            read = set(cell["inputs"])
        else:
            read = set(connections) - sram_outputs(kind)
        for pin in read & set(connections):
            for net in connections[pin]:
                sinks[net] = sinks.get(net, 0) + 1
        if kind.startswith("sg13g2_IOPad"):
            if "p2c" in connections and "c2p" not in connections:
                circuit.gate(connections["p2c"][0], connections["pad"], ("pin", "pad"), ["pad"])
            elif "c2p" in connections and "p2c" not in connections:
                circuit.gate(connections["pad"][0], connections["c2p"], ("pin", "c2p"), ["c2p"])
            elif connections:
                raise CheckError(f"pad {name} ({kind}) is neither an input nor an output pad")
            continue
        cell = cells.get(kind)
        if cell is None:
            outputs = sram_outputs(kind)
            macros += 1
            for pin, nets in connections.items():
                if pin in outputs:
                    for net in nets:
                        inputs[circuit.signal(net)] = ("unknown", f"output of macro {name}")
            continue
        if cell["kind"] == "passive":
            continue
        if cell["kind"] == "latch":
            raise CheckError(f"{name} ({kind}) is a latch, which the capture model does not cover")
        if cell["kind"] == "combinational":
            if len(cell["outputs"]) != 1:
                raise CheckError(f"{name} ({kind}) has {len(cell['outputs'])} outputs")
            pin, tree = next(iter(cell["trees"].items()))
            if pin not in connections or not connections[pin]:
                continue
            missing = [input_pin for input_pin in cell["inputs"] if input_pin not in connections]
            if missing:
                raise CheckError(f"{name} ({kind}) has no net on {', '.join(missing)}")
            circuit.gate(connections[pin][0], [connections[input_pin][0] for input_pin in cell["inputs"]],
                         tree, cell["inputs"], (name, kind, cell["inputs"], pin))
            continue
        if cell["kind"] == "clock gate":
            roles = cell["roles"]
            if not {"clock", "enable", "out"} <= set(roles):
                raise CheckError(f"{kind}: clock gate pins not marked in the Liberty file")
            pins = [roles["clock"], roles["enable"]] + ([roles["test"]] if "test" in roles else [])
            enable = ("or", ("pin", pins[1]), ("pin", pins[2])) if len(pins) == 3 else ("pin", pins[1])
            circuit.gate(connections[roles["out"]][0], [connections[pin][0] for pin in pins],
                         ("and", ("pin", pins[0]), enable), pins)
            clock_pins.append(connections[roles["clock"]][0])
            continue
        flops.append((kind, name, connections))
        for net in tree_pins(cell["clocked_on"]):
            clock_pins.append(connections[net][0])

    # FLOP STATE
    # Q is a pseudo-primary input. A flop off the chains is unknown after the load.
    loaded = set(arguments.loaded)
    for kind, name, connections in flops:
        cell = cells[kind]
        state, inverse = cell["state"]
        state_net = f"{name}/{state}"
        inputs[circuit.signal(state_net)] = ("flop", name) if name in loaded else ("unknown", f"flop {name} off the chains")
        for pin, function in cell["outputs"].items():
            if pin in connections and connections[pin]:
                if function not in (state, inverse):
                    raise CheckError(f"{kind}/{pin}: function '{function}' is not the flop state")
                tree = ("pin", "state") if function == state else ("not", ("pin", "state"))
                circuit.gate(connections[pin][0], [state_net], tree, ["state"])

    # CLOCK NETWORK
    # Cells between a clock port and a clock pin. A clock gate is followed
    # through its clock pin only, so its enable logic stays in the fault list.
    driver_inputs = {output: gate_inputs for output, gate_inputs, _, _ in circuit.gates}
    gate_clock_input = {}
    for kind, name, connections in instances:
        cell = cells.get(kind)
        if cell and cell["kind"] == "clock gate":
            roles = cell["roles"]
            gate_clock_input[circuit.ids[connections[roles["out"]][0]]] = circuit.ids[connections[roles["clock"]][0]]
    backward = set()
    stack = [circuit.ids[net] for net in clock_pins if net in circuit.ids]
    while stack:
        signal = stack.pop()
        if signal in backward:
            continue
        backward.add(signal)
        if signal in gate_clock_input:
            stack.append(gate_clock_input[signal])
        elif signal in driver_inputs:
            stack.extend(driver_inputs[signal])
    fanout = {}
    for output, gate_inputs in driver_inputs.items():
        for signal in gate_inputs:
            fanout.setdefault(signal, []).append(output)

    def forward(start):
        seen = set()
        stack = [circuit.ids[port] for port in start if port in circuit.ids]
        while stack:
            signal = stack.pop()
            if signal in seen or signal not in backward:
                continue
            seen.add(signal)
            for output in fanout.get(signal, []):
                if output in gate_clock_input and gate_clock_input[output] != signal:
                    continue
                stack.append(output)
        return seen

    clock_network = forward(arguments.clock)
    pulsed = forward([arguments.pulse])

    # PULSE COPY
    # The clock network again with the pulsed clock at 1. Enables and selects
    # come from the main copy, which holds every clock low before the edge.
    order = topological(circuit)
    copy_name = {signal: "pulse:" + circuit.names[signal] for signal in pulsed}
    pulse_port = circuit.ids.get(arguments.pulse)
    if pulse_port is None:
        raise CheckError(f"no clock port {arguments.pulse}")
    circuit.gate(copy_name[pulse_port], [], ("const", 1), [])
    for index in order:
        output, gate_inputs, program, _ = circuit.gates[index]
        if output in pulsed and output != pulse_port:
            copy = circuit.signal(copy_name[output])
            circuit.driver[copy] = len(circuit.gates)
            circuit.gates.append((copy, [circuit.ids[copy_name[signal]] if signal in copy_name else signal
                                         for signal in gate_inputs], program, None))

    # OBSERVATION
    # A flop shows its clear, else its next state where its clock rises, else its loaded state.
    observed = []
    for kind, name, connections in flops:
        cell = cells[kind]
        nets = {pin: connections[pin][0] for pin in cell["inputs"] if pin in connections and connections[pin]}
        for pin in set().union(*(tree_pins(cell[key]) for key in ("clear", "preset", "clocked_on", "next_state")
                                 if cell[key])):
            if pin not in nets:
                raise CheckError(f"{name} ({kind}) has no net on {pin}")
        pins = sorted(nets)
        signals = [nets[pin] for pin in pins]
        for pin in tree_pins(cell["clocked_on"]):
            pins.append("pulse:" + pin)
            signals.append(copy_name.get(circuit.ids[nets[pin]], circuit.names[circuit.ids[nets[pin]]]))
        pins.append("state:")
        signals.append(f"{name}/{cell['state'][0]}")
        edge = ("and", rename(cell["clocked_on"], "pulse:"), ("not", cell["clocked_on"]))
        captured = ("or", ("and", edge, cell["next_state"]), ("and", ("not", edge), ("pin", "state:")))
        if cell["preset"]:
            captured = ("or", cell["preset"], captured)
        if cell["clear"]:
            captured = ("and", ("not", cell["clear"]), captured)
        circuit.gate(f"capture:{name}", signals, captured, pins)
        observed.append((circuit.ids[f"capture:{name}"], name))
    for port in ports["output"]:
        if port not in circuit.ids or circuit.ids[port] not in circuit.driver:
            raise CheckError(f"output {port} has no driver")
        observed.append((circuit.ids[port], port))

    # FAULT LIST
    # Every input and output pin of a gate outside the clock network.
    faults = []
    excluded = 0
    for index, (output, gate_inputs, _, label) in enumerate(circuit.gates):
        if label is None:
            continue
        name, kind, pins, output_pin = label
        if output in clock_network:
            excluded += 2 * (len(pins) + 1)
            continue
        for position, pin in enumerate(pins):
            net = circuit.names[gate_inputs[position]]
            stem = gate_inputs[position] in circuit.driver and circuit.gates[circuit.driver[gate_inputs[position]]][3]
            for value in (0, 1):
                faults.append({"gate": index, "pin": position, "value": value, "name": f"{name}/{pin} sa{value}", "net": net,
                               "branch": bool(stem) and sinks.get(net, 0) == 1
                               and gate_inputs[position] not in clock_network})
        for value in (0, 1):
            faults.append({"gate": index, "pin": -1, "value": value, "name": f"{name}/{output_pin} sa{value}",
                           "net": circuit.names[output],
                           "branch": False})

    # Faults with no path to an observed point, such as logic that only feeds a macro
    reaching = {signal for signal, _ in observed}
    stack = list(reaching)
    while stack:
        signal = stack.pop()
        if signal in circuit.driver:
            for source in circuit.gates[circuit.driver[signal]][1]:
                if source not in reaching:
                    reaching.add(source)
                    stack.append(source)
    for fault in faults:
        fault["blind"] = circuit.gates[fault["gate"]][0] not in reaching

    undriven = [circuit.names[signal] for signal in range(len(circuit.names))
                if signal not in circuit.driver and signal not in inputs]
    read = {signal for _, gate_inputs, _, _ in circuit.gates for signal in gate_inputs}
    floating = [name for name in undriven if circuit.ids[name] in read]
    if floating:
        raise CheckError(f"{len(floating)} nets are read but have no driver, such as {floating[0]}")
    return {"circuit": circuit, "inputs": inputs, "observed": observed, "faults": faults, "flops": flops,
            "excluded": excluded, "clock network": clock_network, "macros": macros, "top": top, "ports": ports}


def rename(tree, prefix):
    if tree[0] == "pin":
        return ("pin", prefix + tree[1])
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(rename(branch, prefix) for branch in tree[1:])


def topological(circuit):
    levels = {}
    order = []
    pending = {}
    readers = {}
    for index, (output, gate_inputs, _, _) in enumerate(circuit.gates):
        waiting = {signal for signal in gate_inputs if signal in circuit.driver}
        pending[index] = len(waiting)
        for signal in waiting:
            readers.setdefault(signal, []).append(index)
    ready = [index for index, count in pending.items() if count == 0]
    while ready:
        index = ready.pop()
        order.append(index)
        for reader in readers.get(circuit.gates[index][0], []):
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    if len(order) != len(circuit.gates):
        stuck = next(index for index, count in pending.items() if count > 0)
        raise CheckError(f"combinational loop through {circuit.names[circuit.gates[stuck][0]]}")
    return order


def levelize(circuit):
    order = topological(circuit)
    level = {}
    for index in order:
        output, gate_inputs, _, _ = circuit.gates[index]
        level[index] = 1 + max([level[circuit.driver[signal]] for signal in gate_inputs if signal in circuit.driver],
                               default=0)
    return order, level


# SIMULATOR
def simulator(work):
    binary = work / "stuck_at_sim"
    if not binary.is_file() or binary.stat().st_mtime < SIMULATOR.stat().st_mtime:
        result = subprocess.run(["g++", "-O2", "-std=c++17", "-o", str(binary), str(SIMULATOR)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"g++ failed:\n{result.stderr[-2000:]}")
    return binary


def write_circuit(design, path):
    circuit = design["circuit"]
    order, level = levelize(circuit)
    position = {index: rank for rank, index in enumerate(order)}
    lines = [f"signals {len(circuit.names)}", f"gates {len(order)}"]
    for index in order:
        output, gate_inputs, program, _ = circuit.gates[index]
        lines.append(f"{output} {level[index]} {len(gate_inputs)} {' '.join(map(str, gate_inputs))} "
                     f"{len(program)} {' '.join(map(str, program))}")
    inputs = sorted(design["inputs"])
    lines.append(f"inputs {len(inputs)} " + " ".join(map(str, inputs)))
    lines.append(f"observe {len(design['observed'])} " + " ".join(str(signal) for signal, _ in design["observed"]))
    lines.append(f"faults {len(design['faults'])}")
    lines += [f"{position[fault['gate']]} {fault['pin']} {fault['value']}" for fault in design["faults"]]
    path.write_text("\n".join(lines) + "\n")
    return inputs


def write_patterns(path, inputs, words):
    # words: list of (valid mask, {signal: (one, zero)})
    lines = [f"words {len(words)}"]
    for valid, values in words:
        lines.append(f"{valid:x} " + " ".join(f"{values[signal][0]:x} {values[signal][1]:x}" for signal in inputs))
    path.write_text("\n".join(lines) + "\n")


def simulate(design, work, name, words):
    work.mkdir(parents=True, exist_ok=True)
    circuit_file = work / "circuit.txt"
    inputs = write_circuit(design, circuit_file)
    pattern_file = work / f"{name}_patterns.txt"
    write_patterns(pattern_file, inputs, words)
    result_file = work / f"{name}_result.txt"
    started = time.monotonic()
    try:
        result = subprocess.run([str(simulator(work)), str(circuit_file), str(pattern_file), str(result_file)],
                                capture_output=True, text=True, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the fault simulation of {name} stopped after {RUN_LIMIT} s")
    if result.returncode != 0:
        raise CheckError(f"the fault simulation of {name} failed: {result.stderr.strip()[-500:]}")
    rows = result_file.read_text().split("\n")[:-1]
    if len(rows) != len(design["faults"]):
        raise CheckError(f"{result_file}: {len(rows)} results for {len(design['faults'])} faults")
    outcome = []
    for row in rows:
        first, maybe, known, excited = map(int, row.split())
        outcome.append({"first word": first, "maybe": bool(maybe), "site known": bool(known), "excited": bool(excited)})
    good = {}
    for row in (work / f"{name}_result.txt.good").read_text().split("\n")[:-1]:
        signal, one, zero = row.split()
        good.setdefault(int(signal, 16), []).append((int(one, 16), int(zero, 16)))
    return outcome, good, time.monotonic() - started


def summary(design, outcome, words, count, final):
    faults = design["faults"]
    detected = [fault for fault, result in zip(faults, outcome) if 0 <= result["first word"] < words]
    missed = [(fault, result) for fault, result in zip(faults, outcome) if not 0 <= result["first word"] < words]
    figures = {"patterns": count, "faults": len(faults), "detected": len(detected),
               "coverage %": round(100.0 * len(detected) / len(faults), 2)}
    if final:
        figures["undetected, reached an output only as X"] = sum(result["maybe"] for _, result in missed)
        figures["undetected, site unknown in every pattern"] = sum(not result["site known"] for _, result in missed)
        figures["undetected, no path to an observed point"] = sum(fault["blind"] for fault, _ in missed)
        figures["undetected, never excited"] = sum(result["site known"] and not result["excited"] and not fault["blind"]
                                                   for fault, result in missed)
        figures["undetected, excited but not seen"] = sum(result["excited"] and not result["maybe"] and not fault["blind"]
                                                          for fault, result in missed)
    collapsed = [index for index, fault in enumerate(faults) if not fault["branch"]]
    hit = sum(0 <= outcome[index]["first word"] < words for index in collapsed)
    figures["collapsed faults"] = len(collapsed)
    figures["collapsed detected"] = hit
    figures["collapsed coverage %"] = round(100.0 * hit / len(collapsed), 2)
    return figures


# CROSS-CHECK
# A full re-evaluation of the first word for a sample of faults, with no
# event queue and no fault dropping, must agree with the simulator.
def full_evaluation(circuit, order, values, fault):
    one = {signal: pair[0] for signal, pair in values.items()}
    zero = {signal: pair[1] for signal, pair in values.items()}
    for index in order:
        output, gate_inputs, program, _ = circuit.gates[index]
        stack = []
        for position, op in enumerate(program):
            if op >= 0:
                if fault and fault["gate"] == index and fault["pin"] == op:
                    stack.append((MASK, 0) if fault["value"] else (0, MASK))
                else:
                    stack.append((one[gate_inputs[op]], zero[gate_inputs[op]]))
            elif op in (OP_ZERO, OP_ONE):
                stack.append((MASK, 0) if op == OP_ONE else (0, MASK))
            elif op == OP_NOT:
                a1, a0 = stack.pop()
                stack.append((a0, a1))
            else:
                b1, b0 = stack.pop()
                a1, a0 = stack.pop()
                if op == OP_AND:
                    stack.append((a1 & b1, a0 | b0))
                elif op == OP_OR:
                    stack.append((a1 | b1, a0 & b0))
                else:
                    stack.append(((a1 & b0) | (a0 & b1), (a1 & b1) | (a0 & b0)))
        one[output], zero[output] = stack[0]
        if fault and fault["gate"] == index and fault["pin"] < 0:
            one[output], zero[output] = (MASK, 0) if fault["value"] else (0, MASK)
    return one, zero


def cross_check(design, word, outcome, sample, seed):
    circuit = design["circuit"]
    order = topological(circuit)
    valid, values = word
    good_one, good_zero = full_evaluation(circuit, order, values, None)
    generator = random.Random(seed)
    chosen = generator.sample(range(len(design["faults"])), min(sample, len(design["faults"])))
    differ = []
    for index in chosen:
        one, zero = full_evaluation(circuit, order, values, design["faults"][index])
        detected = any(((good_one[signal] & zero[signal]) | (good_zero[signal] & one[signal])) & valid
                       for signal, _ in design["observed"])
        if detected != (outcome[index]["first word"] == 0):
            differ.append(design["faults"][index]["name"])
    hits = sum(outcome[index]["first word"] == 0 for index in chosen)
    text = f"cross-check: {len(chosen)} faults re-evaluated in full on the first random word ({hits} detected), " \
           f"{len(differ)} disagree"
    return text + (f", such as {differ[0]}" if differ else ""), len(differ)


def value_word(bits):
    one = zero = 0
    for position, bit in enumerate(bits):
        if bit == 1:
            one |= 1 << position
        elif bit == 0:
            zero |= 1 << position
    return one, zero


# CHIP PATTERNS
def chip_patterns(arguments):
    import annotated_sim
    import scan_shift
    try:
        chains = scan_shift.read_chains(arguments.chains)
        entries = annotated_sim.read_patterns(arguments.patterns)
        _, _, loads, capture_inputs, _ = annotated_sim.build_patterns(chains, entries)
    except (annotated_sim.CheckError, scan_shift.CheckError) as error:
        raise CheckError(str(error))
    flop_order = [name for chain in chains for name in chain["flops"]]
    return chains, flop_order, loads, capture_inputs


def chip_words(design, flop_order, loads, capture_inputs, count, seed, free=()):
    # Project patterns where given, random ones otherwise
    circuit = design["circuit"]
    generator = random.Random(seed)
    slot = {name: index for index, name in enumerate(flop_order)}
    held = CAPTURE_HELD if loads else {pin: value for pin, value in TEST_PINS.items() if pin not in free}
    states = [[bit for chain_state in state for bit in chain_state] for state in loads] if loads else []
    words = []
    for start in range(0, count, WORD):
        size = min(WORD, count - start)
        valid = (1 << size) - 1
        values = {}
        for signal, (kind, name) in design["inputs"].items():
            if kind == "unknown":
                values[signal] = (0, 0)
            elif kind == "port" and name in held:
                values[signal] = (valid, 0) if held[name] else (0, valid)
            elif loads is not None and kind == "port":
                if name not in CAPTURE_ROW:
                    raise CheckError(f"input {name} is neither held nor set by the capture patterns")
                bit = CAPTURE_ROW.index(name)
                values[signal] = value_word([int(capture_inputs[start + pattern][-1 - bit]) for pattern in range(size)])
            elif loads is not None:
                index = slot[name]
                values[signal] = value_word([states[start + pattern][index] for pattern in range(size)])
            else:
                one = generator.getrandbits(WORD) & valid
                values[signal] = (one, valid & ~one)
        words.append((valid, values))
    return words


def compare_reference(arguments, design, good, flop_order, count):
    # The reference captures come from the zero-delay Icarus run of the same netlist.
    path = arguments.reference
    if not path.is_file():
        raise CheckError(f"no reference captures {path}")
    rows = path.read_text().split()
    if len(rows) < count or any(len(row) != len(flop_order) for row in rows[:count]):
        raise CheckError(f"{path}: {len(rows)} rows, not {count} rows of {len(flop_order)} bits")
    ids = design["circuit"].ids
    agree = differ = unknown_here = unknown_there = 0
    examples = []
    for pattern in range(count):
        bits = rows[pattern][::-1]
        for position, name in enumerate(flop_order):
            one, zero = good[ids[f"capture:{name}"]][0]
            mine = 1 if one >> pattern & 1 else 0 if zero >> pattern & 1 else None
            theirs = None if bits[position] in "xz" else int(bits[position])
            if mine is None and theirs is None:
                agree += 1
            elif mine is None:
                unknown_here += 1
            elif theirs is None:
                unknown_there += 1
            elif mine == theirs:
                agree += 1
            else:
                differ += 1
                examples.append(f"pattern {pattern + 1} {name}: {mine}, reference {theirs}")
    text = (f"reference captures ({path}): {agree} of {count * len(flop_order)} bits agree, {differ} differ, "
            f"{unknown_here} unknown here only, {unknown_there} unknown in the reference only")
    return text + "".join(f"\n  {line}" for line in examples[:5]), differ


# SMALL CASE
def case_patterns(path, design):
    lines = [line.split("#")[0].split() for line in path.read_text().splitlines()]
    lines = [line for line in lines if line]
    if not lines or lines[0][0] != "signals":
        raise CheckError(f"{path}: first line must list the signals")
    names = lines[0][1:]
    circuit = design["circuit"]
    lookup = {}
    for signal, (kind, name) in design["inputs"].items():
        lookup[name] = signal
    for name in names:
        if name not in lookup:
            raise CheckError(f"{path}: {name} is no input or flop of the netlist")
    rows = lines[1:]
    for number, row in enumerate(rows, 2):
        if len(row) != len(names) or set(row) - {"0", "1", "x"}:
            raise CheckError(f"{path}: unreadable pattern {' '.join(row)}")
    unset = [name for signal, (kind, name) in design["inputs"].items() if kind != "unknown" and name not in names]
    if unset:
        raise CheckError(f"{path}: no value for {', '.join(unset)}")
    values = {signal: (0, 0) for signal in design["inputs"]}
    for column, name in enumerate(names):
        values[lookup[name]] = value_word([None if row[column] == "x" else int(row[column]) for row in rows])
    return [((1 << len(rows)) - 1, values)], len(rows)


def run_case(arguments, cells):
    folder = arguments.case
    arguments.netlist = folder / "netlist.v"
    arguments.clock = [arguments.pulse]
    text = (folder / "patterns.txt").read_text() if (folder / "patterns.txt").is_file() else ""
    arguments.loaded = re.findall(r"^\s*#\s*loaded\s+(.*)$", text, re.M)
    arguments.loaded = arguments.loaded[0].split() if arguments.loaded else []
    design = build(arguments, cells)
    words, count = case_patterns(folder / "patterns.txt", design)
    outcome, good, seconds = simulate(design, arguments.work, "case", words)
    detected = {fault["name"] for fault, result in zip(design["faults"], outcome) if result["first word"] == 0}
    x_only = {fault["name"] for fault, result in zip(design["faults"], outcome)
              if result["first word"] < 0 and result["maybe"]}
    total = len(design["faults"])
    expected_total = None
    expected_good = {}
    expected = set()
    expected_x = set()
    for line in (folder / "expected.txt").read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "total" and len(fields) == 2:
            expected_total = int(fields[1])
        elif fields[0] == "good" and len(fields) == count + 2:
            expected_good[fields[1]] = fields[2:]
        elif re.fullmatch(r"\S+/\w+ sa[01]", " ".join(fields)):
            expected.add(" ".join(fields))
        elif re.fullmatch(r"\S+/\w+ sa[01] x", " ".join(fields)):
            expected_x.add(" ".join(fields[:2]))
        else:
            raise CheckError(f"{folder / 'expected.txt'}: unreadable line '{line}'")
    print(f"case {folder.name}: {count} patterns, {len(detected)} of {total} faults detected "
          f"({100.0 * len(detected) / total:.1f} %), expected {len(expected)} of {expected_total}")

    problems = []
    observed = {name: signal for signal, name in design["observed"]}
    for name, values in expected_good.items():
        if name not in observed:
            problems.append(f"{name} is not observed")
            continue
        one, zero = good[observed[name]][0]
        seen = ["1" if one >> pattern & 1 else "0" if zero >> pattern & 1 else "x" for pattern in range(count)]
        if seen != values:
            problems.append(f"fault-free {name}: {' '.join(seen)}, expected {' '.join(values)}")
    missing = set(observed) - set(expected_good)
    if missing:
        problems.append(f"no expected fault-free values of {', '.join(sorted(missing))}")
    if expected_total != total:
        problems.append(f"fault list has {total} faults, expected {expected_total}")
    names = {fault["name"] for fault in design["faults"]}
    for name in sorted(expected - names):
        problems.append(f"expected fault {name} is not in the fault list")
    for name in sorted(detected - expected):
        problems.append(f"detected but not expected: {name}")
    for name in sorted(expected & names - detected):
        problems.append(f"expected but not detected: {name}")
    for name in sorted(x_only ^ expected_x):
        problems.append(f"{name}: {'seen' if name in x_only else 'not seen'} only as X, "
                        f"{'not ' if name not in expected_x else ''}expected so")
    for line in problems:
        print(f"  {line}")
    return len(problems)


# CHIP
def run_chip(arguments, cells):
    started = time.monotonic()
    chains, flop_order, loads, capture_inputs = chip_patterns(arguments)
    arguments.loaded = flop_order
    design = build(arguments, cells)
    circuit = design["circuit"]
    faults = design["faults"]
    kinds = {}
    for kind, name in design["inputs"].values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"netlist {arguments.netlist}: {sum(1 for gate in circuit.gates if gate[3])} gates, "
          f"{len(design['flops'])} flops ({len(flop_order)} on {len(chains)} chains), {design['macros']} macros; "
          f"inputs: {kinds.get('port', 0)} ports, {kinds.get('flop', 0)} loaded flops, "
          f"{kinds.get('unknown', 0)} unknown (macro outputs, flops off the chains); "
          f"{len(design['observed'])} observed points")
    print(f"faults: {len(faults)} on gate pins ({sum(not fault['branch'] for fault in faults)} after merging each "
          f"single-reader input with its driver output), {sum(fault['blind'] for fault in faults)} with no path to "
          f"an observed point; {design['excluded']} on the clock network left out; "
          f"built in {time.monotonic() - started:.0f} s")

    results = {}
    project = chip_words(design, flop_order, loads, capture_inputs, len(loads), None)
    outcome, good, seconds = simulate(design, arguments.work, "project", project)
    results["project"] = summary(design, outcome, 1, len(loads), True)
    results["project"]["seconds"] = round(seconds)
    reference_text, differ = compare_reference(arguments, design, good, flop_order, len(loads))
    write_misses(arguments.work / "project_faults.txt", faults, outcome, 1)

    largest = max(RANDOM_COUNTS)
    random_words = chip_words(design, flop_order, None, None, largest, arguments.seed, arguments.free)
    outcome, _, seconds = simulate(design, arguments.work, "random", random_words)
    checked_text, disagree = cross_check(design, random_words[0], outcome, arguments.cross_check, arguments.seed)
    for count in RANDOM_COUNTS:
        results[f"random {count}"] = summary(design, outcome, count // WORD, count, count == largest)
    results[f"random {largest}"]["seconds"] = round(seconds)
    write_misses(arguments.work / "random_faults.txt", faults, outcome, largest // WORD)

    print(f"{'patterns':<14}{'detected':>10}{'faults':>9}{'coverage':>10}{'collapsed':>11}"
          f"{'X only':>8}{'site X':>8}{'no path':>9}{'not excited':>13}{'not seen':>10}")
    for name, figures in results.items():
        print(f"{name:<14}{figures['detected']:>10}{figures['faults']:>9}{figures['coverage %']:>9.2f}%"
              f"{figures['collapsed coverage %']:>10.2f}%"
              f"{figures.get('undetected, reached an output only as X', ''):>8}"
              f"{figures.get('undetected, site unknown in every pattern', ''):>8}"
              f"{figures.get('undetected, no path to an observed point', ''):>9}"
              f"{figures.get('undetected, never excited', ''):>13}"
              f"{figures.get('undetected, excited but not seen', ''):>10}")
    print(reference_text)
    print(checked_text)
    (arguments.work / "summary.json").write_text(json.dumps(results, indent=1) + "\n")
    print(f"fault lists: {arguments.work / 'project_faults.txt'}, {arguments.work / 'random_faults.txt'}; "
          f"total {time.monotonic() - started:.0f} s")
    return 1 if differ or disagree else 0


def write_misses(path, faults, outcome, words):
    with open(path, "w") as output:
        for fault, result in zip(faults, outcome):
            if 0 <= result["first word"] < words:
                status = "detected"
            elif fault["blind"]:
                status = "unobservable"
            elif not result["site known"]:
                status = "unknown"
            elif result["maybe"]:
                status = "x"
            elif not result["excited"]:
                status = "unexcited"
            else:
                status = "unpropagated"
            output.write(f"{fault['name']} {fault['net']} {status}\n")


def main():
    build_folder = ROOT / "build" / "bield"
    parser = argparse.ArgumentParser(description="Stuck-at fault coverage of the scan capture cycle.")
    parser.add_argument("--netlist", type=Path, default=build_folder / "synth.v")
    parser.add_argument("--chains", type=Path, default=build_folder / "reports" / "scan_chains.txt")
    parser.add_argument("--patterns", type=Path, default=ROOT / "tests" / "cases" / "netlist_scan" / "patterns.txt")
    parser.add_argument("--reference", type=Path, default=build_folder / "annotated" / "scan_reference" / "captured.txt")
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--case", type=Path, help="a small case folder with netlist.v, patterns.txt and expected.txt")
    parser.add_argument("--clock", action="append", help="clock port (default: the chip clocks)")
    parser.add_argument("--pulse", default="core_clk", help="the clock port that the capture cycle pulses")
    parser.add_argument("--function", action="append", default=[], help="CELL=FUNCTION to replace a gate function")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cross-check", type=int, default=100, help="faults re-evaluated in full")
    parser.add_argument("--free", action="append", default=[], choices=["rst_n", "test_mode"],
                        help="give this pin random values in the random patterns")
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.clock = arguments.clock or list(CLOCK_PORTS)
    try:
        cells = read_liberty(arguments.liberty, arguments.function)
        if arguments.case:
            arguments.pulse = "clk"
            failures = run_case(arguments, cells)
        else:
            failures = run_chip(arguments, cells)
    except CheckError as error:
        print(f"stuck-at FAIL: {error}")
        return 1
    print(f"stuck-at {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
