#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in port to its scan_out."""

import argparse
import gzip
import re
import sys
from pathlib import Path


class TraceError(Exception):
    pass


# Liberty

GROUP_OR_ATTRIBUTE = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


LIBERTY_ATTRIBUTE = re.compile(r"\s*(direction|function|next_state|clocked_on)\s*:")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_liberty(path, cells):
    """Pins, directions, functions and flop groups of every cell in a file."""
    # Only group lines and the few attributes needed are kept; tables go.
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = "\n".join(line for line in text.splitlines()
                     if "{" in line or "}" in line or LIBERTY_ATTRIBUTE.match(line))
    stack = []
    cell = None
    for match in GROUP_OR_ATTRIBUTE.finditer(text):
        group, argument, name, value = match.groups()
        if group is not None:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "flops": []}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3 and group in ("pin", "bus"):
                cell["pins"][argument] = {}
            elif cell is not None and len(stack) == 3 and group == "ff":
                names = [item.strip() for item in argument.split(",")]
                cell["flops"].append({"names": names})
            continue
        if name is None:
            if not stack:
                raise TraceError(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) < 2:
                cell = None
            continue
        if cell is None or len(stack) != 3:
            continue
        value = value.strip().strip('"')
        kind, argument = stack[2]
        if kind in ("pin", "bus") and name in ("direction", "function"):
            cell["pins"][argument][name] = value
        elif kind == "ff" and name in ("next_state", "clocked_on"):
            cell["flops"][-1][name] = value


BOOLEAN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^])")


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values."""
    tokens = []
    position = 0
    while position < len(expression):
        match = BOOLEAN_TOKEN.match(expression, position)
        if not match:
            if expression[position:].strip() == "":
                break
            raise TraceError(f"cannot read function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            result = not primary()
        elif token == "(":
            result = either()
            if take() != ")":
                raise TraceError(f"unbalanced function '{expression}'")
        elif token in ("0", "1"):
            result = token == "1"
        else:
            if token not in values:
                raise TraceError(f"function '{expression}' names {token}")
            result = values[token]
        while peek() == "'":
            take()
            result = not result
        return result

    def product():
        result = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = primary() and result
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = product() != result
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = exclusive() or result
        return result

    result = either()
    if index != len(tokens):
        raise TraceError(f"cannot read function '{expression}'")
    return result


def classify(name, cell):
    """Role of a library cell on a chain: pass (buffer or inverter), scan, plain flop, gate or other."""
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]

    if not cell["flops"] and len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]].get("function")
        if function is None:
            return {"role": "other"}
        low = evaluate(function, {inputs[0]: False})
        high = evaluate(function, {inputs[0]: True})
        if low != high:
            return {"role": "pass", "input": inputs[0], "output": outputs[0], "inverts": high is False}
        return {"role": "other"}

    if "SI" in inputs and "SE" in inputs and len(cell["flops"]) == 1:
        flop = cell["flops"][0]
        # In shift the next state follows SI whatever D and the other inputs hold.
        others = [pin for pin in inputs if pin not in ("SI", "SE") and pin != flop.get("clocked_on")]
        follows = set()
        for serial in (False, True):
            for pattern in range(2 ** len(others)):
                values = {pin: bool(pattern >> bit & 1) for bit, pin in enumerate(others)}
                values.update(SE=True, SI=serial)
                follows.add((serial, evaluate(flop["next_state"], values)))
        if len({state for serial, state in follows if serial}) != 1 or \
                len({state for serial, state in follows if not serial}) != 1 or len(follows) != 2:
            raise TraceError(f"{name}: shift state does not follow SI")
        state_inverts = (True, False) in follows
        return {"role": "scan", "outputs": state_outputs(name, cell, outputs, state_inverts)}

    # A plain flop takes its next state from one data input.
    if len(cell["flops"]) == 1 and "next_state" in cell["flops"][0]:
        flop = cell["flops"][0]
        clocks = set(re.findall(r"\w+", flop.get("clocked_on", "")))
        others = [pin for pin in inputs if pin not in clocks]
        data = [pin for pin in others if depends(flop["next_state"], pin, others)]
        if len(data) != 1:
            return {"role": "other"}
        values = {pin: pin == data[0] for pin in others}
        state_inverts = not evaluate(flop["next_state"], values)
        return {"role": "plain", "input": data[0],
                "outputs": state_outputs(name, cell, outputs, state_inverts)}

    if not cell["flops"] and len(outputs) == 1 and cell["pins"][outputs[0]].get("function"):
        return {"role": "gate", "inputs": inputs, "output": outputs[0],
                "function": cell["pins"][outputs[0]]["function"]}

    return {"role": "other"}


def depends(function, pin, pins):
    """Whether a function of the given pins changes with one of them."""
    others = [other for other in pins if other != pin]
    for pattern in range(2 ** len(others)):
        values = {other: bool(pattern >> bit & 1) for bit, other in enumerate(others)}
        if evaluate(function, {**values, pin: False}) != evaluate(function, {**values, pin: True}):
            return True
    return False


def state_outputs(name, cell, outputs, state_inverts):
    """Outputs that follow a flop's state, each with its inversion from the input."""
    flop = cell["flops"][0]
    state, state_bar = (flop["names"] + [None, None])[:2]
    chain_outputs = []
    for pin in outputs:
        function = cell["pins"][pin].get("function", "")
        variables = {state: False}
        if state_bar:
            variables[state_bar] = True
        try:
            low = evaluate(function, variables)
            variables = {state: True}
            if state_bar:
                variables[state_bar] = False
            high = evaluate(function, variables)
        except TraceError:
            continue
        if low != high:
            chain_outputs.append((pin, state_inverts != (high is False)))
    if not chain_outputs:
        raise TraceError(f"{name}: no output follows the flop state")
    return dict(chain_outputs)


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise TraceError(f"cannot read netlist near '{text[position:position + 40]}'")
        token = match.group(1)
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.nets = {}

    def bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, modules):
    tokens = tokenize(read_text(path))
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise TraceError(f"{path}: expected '{token}', found '{tokens[position]}'")
        position += 1

    def number():
        nonlocal position
        position += 1
        return int(tokens[position - 1])

    def expression():
        """List of bit net names, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        position += 1
        if "'" in token:
            width, value = token.split("'")
            digits = value.lstrip("sS")[1:]
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            if re.search("[xXzZ?]", digits):
                return ["1'bx"] * int(width)
            number_value = int(digits.replace("_", ""), base)
            return [f"1'b{number_value >> bit & 1}" for bit in reversed(range(int(width)))]
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = number()
            if tokens[position] == ":":
                position += 1
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{high}]"]
        module = current
        if token in module.ranges:
            return module.bits(token)
        return [token]

    current = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            current = Module(tokens[position + 1])
            modules[current.name] = current
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            current = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                position += 1
                high = number()
                expect(":")
                low = number()
                expect("]")
                bus = (high, low)
            while True:
                name = tokens[position]
                position += 1
                if bus is not None:
                    current.ranges[name] = bus
                if token != "wire":
                    current.directions[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise TraceError(f"{path}: assignment of unequal widths in {current.name}")
            current.aliases.extend(zip(right, left))
        elif current is not None and re.match(r"[A-Za-z_]", token):
            master = token
            position += 1
            if tokens[position] == "#":
                raise TraceError(f"{path}: parameterized instance of {master}")
            name = tokens[position]
            position += 1
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                connections[pin] = expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            current.instances[name] = (master, connections)
        else:
            raise TraceError(f"{path}: unexpected '{token}'")


# Chains

# A chain passes buffers and inverters, takes one stage and its inversion at
# each scan flop, and takes the whole chain of a block (a bank at the top) at
# the block's scan_in. A plain flop is a stage too where gates that shift mode
# turns into buffers or inverters (a scan mux) lead to its data input. A
# break, fork, loop or unchained scan flop is an error, and so is a plain flop
# off the chains, unless all its inputs are constant and its outputs unread
# (an unused spare).
class Tracer:
    def __init__(self, modules, cells, hold):
        self.modules = modules
        self.cells = cells
        self.hold = hold
        self.roles = {}
        self.chains = {}
        self.shift = {}
        self.passes = {}

    def role(self, master):
        if master not in self.roles:
            self.roles[master] = classify(master, self.cells[master])
        return self.roles[master]

    def prepare(self, module):
        """Net to (instance, pin bit) loads, with pin bits of blocks by name."""
        if module.nets:
            return
        loads = {}
        for instance, (master, connections) in module.instances.items():
            if master in self.modules:
                block = self.modules[master]
                for pin, nets in connections.items():
                    bits = block.bits(pin)
                    if len(bits) != len(nets):
                        raise TraceError(f"{module.name}: {instance}.{pin} has {len(nets)} bits, "
                                         f"{master} declares {len(bits)}")
                    for bit, net in zip(bits, nets):
                        loads.setdefault(net, []).append((instance, bit))
            elif master in self.cells:
                for pin, nets in connections.items():
                    for net in nets:
                        loads.setdefault(net, []).append((instance, pin))
            elif connections:
                raise TraceError(f"{module.name}: {instance} is a {master}, which no Liberty "
                                 "view or netlist module describes")
        for source, target in module.aliases:
            loads.setdefault(source, []).append((None, target))
        module.nets = loads

    def scan_flops(self, module):
        return [name for name, (master, _) in module.instances.items()
                if master in self.cells and self.role(master)["role"] == "scan"]

    def plain_flops(self, module):
        return [name for name, (master, _) in module.instances.items()
                if master in self.cells and self.role(master)["role"] == "plain"]

    def shift_values(self, module):
        """Nets held constant in shift mode: the held ports, ties and the logic they settle."""
        if module.name in self.shift:
            return self.shift[module.name]
        self.prepare(module)
        values = {}
        queue = []

        def settle(net, value):
            if net not in values:
                values[net] = value
                queue.append(net)

        for port, value in self.hold.items():
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    settle(bit, value)
        for net in module.nets:
            if net in ("1'b0", "1'b1"):
                settle(net, net == "1'b1")
        for instance, (master, connections) in module.instances.items():
            role = self.role(master) if master in self.cells else {}
            if role.get("role") == "gate" and not role["inputs"]:
                for net in connections.get(role["output"], []):
                    settle(net, evaluate(role["function"], {}))

        while queue:
            net = queue.pop()
            for instance, pin in module.nets.get(net, []):
                if instance is None:
                    settle(pin, values[net])
                    continue
                master, connections = module.instances[instance]
                if master not in self.cells:
                    continue
                role = self.role(master)
                if role["role"] == "pass" and pin == role["input"]:
                    for output in connections.get(role["output"], []):
                        settle(output, values[net] != role["inverts"])
                elif role["role"] == "gate":
                    known = {other: values[nets[0]] for other, nets in connections.items()
                             if other in role["inputs"] and nets and nets[0] in values}
                    free = [other for other in role["inputs"] if other not in known]
                    results = set()
                    for pattern in range(2 ** len(free)):
                        known.update({other: bool(pattern >> bit & 1) for bit, other in enumerate(free)})
                        results.add(evaluate(role["function"], known))
                    if len(results) == 1:
                        for output in connections.get(role["output"], []):
                            settle(output, results.pop())
        self.shift[module.name] = values
        return values

    def gate_passes(self, module, instance, pin):
        """Inversion of a gate from one input in shift mode, or None where the
        other inputs do not make it a buffer or an inverter of that input."""
        master, connections = module.instances[instance]
        role = self.role(master)
        values = self.shift_values(module)
        known = {other: values[nets[0]] for other, nets in connections.items()
                 if other in role["inputs"] and other != pin and nets and nets[0] in values}
        key = (master, pin, tuple(sorted(known.items())))
        if key not in self.passes:
            free = [other for other in role["inputs"] if other != pin and other not in known]
            highs = set()
            for pattern in range(2 ** len(free)):
                trial = {**known, **{other: bool(pattern >> bit & 1) for bit, other in enumerate(free)}}
                low = evaluate(role["function"], {**trial, pin: False})
                high = evaluate(role["function"], {**trial, pin: True})
                highs.add(high if low != high else None)
            self.passes[key] = None if highs != {True} and highs != {False} else highs == {False}
        return self.passes[key]

    def endpoints(self, module, net):
        """Chain stages, blocks and scan outputs reached from a net through buffers,
        and plain flops reached through a scan mux."""
        found = []
        # Past a gate only a plain flop's data input ends the search.
        queue = [(net, False, False)]
        seen = set()
        while queue:
            net, inverted, gated = queue.pop()
            if (net, gated) in seen:
                continue
            seen.add((net, gated))
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and module.directions.get("scan_out") == "output" and not gated:
                found.append(("port", int(match.group(1)), inverted))
            for instance, pin in module.nets.get(net, []):
                if instance is None:
                    queue.append((pin, inverted, gated))
                    continue
                master, connections = module.instances[instance]
                if master in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match and not gated:
                        found.append(("block", (instance, int(match.group(1))), inverted))
                    continue
                role = self.role(master)
                if role["role"] == "pass" and pin == role["input"]:
                    for output in connections.get(role["output"], []):
                        queue.append((output, inverted != role["inverts"], gated))
                elif role["role"] == "scan" and pin == "SI" and not gated:
                    found.append(("flop", instance, inverted))
                elif role["role"] == "plain" and pin == role["input"] and gated:
                    found.append(("flop", instance, inverted))
                elif role["role"] == "gate" and pin in role["inputs"]:
                    inverts = self.gate_passes(module, instance, pin)
                    if inverts is not None:
                        for output in connections.get(role["output"], []):
                            queue.append((output, inverted != inverts, True))
        return found

    def chain(self, module_name, number):
        """Length, inversion and stages of the chain from scan_in[number]."""
        key = (module_name, number)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        self.prepare(module)
        net = f"scan_in[{number}]"
        length = 0
        inverted = False
        stages = []
        visited = set()
        while True:
            found = self.endpoints(module, net)
            where = describe(stages[-1]) if stages else f"scan_in[{number}]"
            if not found:
                raise TraceError(f"{module_name} chain {number}: broken after {where} "
                                 f"({length} stages), net {net} reaches no scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(f"{kind} {item}" for kind, item, _ in found[:4])
                raise TraceError(f"{module_name} chain {number}: forks after {where}, net {net} reaches {names}")
            kind, item, through = found[0]
            inverted = inverted != through
            if kind == "port":
                if item != number:
                    raise TraceError(f"{module_name} chain {number}: ends at scan_out[{item}]")
                break
            if item in visited:
                raise TraceError(f"{module_name} chain {number}: loops back to {item}")
            visited.add(item)
            if kind == "flop":
                master, connections = module.instances[item]
                outputs = {pin: inverts for pin, inverts in self.role(master)["outputs"].items()
                           if connections.get(pin)}
                if len(outputs) != 1:
                    raise TraceError(f"{module_name} chain {number}: {item} has {len(outputs)} "
                                     "connected outputs that follow its state")
                pin, inverts = next(iter(outputs.items()))
                length += 1
                inverted = inverted != inverts
                stages.append(("flop", item))
                net = connections[pin][0]
            else:
                instance, bit = item
                master, connections = module.instances[instance]
                inner = self.chain(master, bit)
                length += inner["length"]
                inverted = inverted != inner["inverts"]
                stages.append(("block", item))
                block = self.modules[master]
                outputs = dict(zip(block.bits("scan_out"), connections.get("scan_out", [])))
                net = outputs.get(f"scan_out[{bit}]")
                if net is None:
                    raise TraceError(f"{module_name} chain {number}: {instance}.scan_out[{bit}] is open")
        result = {"length": length, "inverts": inverted, "stages": stages}
        self.chains[key] = result
        return result

    def level(self, module_name):
        module = self.modules[module_name]
        self.prepare(module)
        if module.directions.get("scan_in") != "input" or module.directions.get("scan_out") != "output":
            raise TraceError(f"{module_name} has no scan_in and scan_out ports")
        numbers = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in module.bits("scan_in"))
        if numbers != sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in module.bits("scan_out")):
            raise TraceError(f"{module_name}: scan_in and scan_out differ in width")
        chains = {number: self.chain(module_name, number) for number in numbers}

        # Every scan input of every block must be reached from a port.
        reached = {item for chain in chains.values() for kind, item in chain["stages"] if kind == "block"}
        for instance, (master, _) in module.instances.items():
            if master in self.modules:
                for bit in self.modules[master].bits("scan_in"):
                    number = int(re.search(r"\[(\d+)\]", bit).group(1))
                    if (instance, number) not in reached:
                        raise TraceError(f"{module_name}: no chain passes {instance} chain {number}")

        # Every scan flop of every module must stand on exactly one chain.
        for name in {module_name} | {master for master, _ in module.instances.values() if master in self.modules}:
            on_chains = [stage for (owner, _), chain in self.chains.items() if owner == name
                         for kind, stage in chain["stages"] if kind == "flop"]
            flops = self.scan_flops(self.modules[name])
            missing = set(flops) - set(on_chains)
            if missing or len(on_chains) != len(set(on_chains)):
                example = sorted(missing)[:3]
                raise TraceError(f"{name}: {len(missing)} of {len(flops)} scan flops are on no chain "
                                 f"(for example {', '.join(example)})")
            plain = self.plain_flops(self.modules[name])
            missing = sorted(set(plain) - set(on_chains) - set(self.unused_flops(self.modules[name], plain)))
            if missing:
                raise TraceError(f"{name}: {len(missing)} plain flops are in use and on no chain "
                                 f"(for example {', '.join(missing[:3])})")
        return chains

    def unused_flops(self, module, flops):
        """Flops with every input constant in shift mode and no output read."""
        values = self.shift_values(module)
        unused = []
        for name in flops:
            master, connections = module.instances[name]
            pins = self.cells[master]["pins"]
            inputs = [net for pin, nets in connections.items() if pins.get(pin, {}).get("direction") == "input"
                      for net in nets]
            outputs = [net for pin, nets in connections.items() if pins.get(pin, {}).get("direction") == "output"
                       for net in nets]
            if all(net in values for net in inputs) and not any(module.nets.get(net) for net in outputs):
                unused.append(name)
        return unused


def describe(stage):
    kind, item = stage
    return item if kind == "flop" else f"{item[0]} chain {item[1]}"


def write_table(path, module_name, chains, sources):
    numbers = sorted(chains)
    lengths = ", ".join(str(chains[number]["length"]) for number in numbers)
    inverts = ", ".join(f"1'b{int(chains[number]['inverts'])}" for number in numbers)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {module_name}, written by tb/scan/scan_chains.py from\n")
        handle.write(f"// {', '.join(sources)}\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(numbers)};\n")
        handle.write(f"localparam int SCAN_LONGEST = {max(chains[number]['length'] for number in numbers)};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")


def write_report(path, module_name, chains):
    with open(path, "w") as handle:
        handle.write(f"{'chain':>5} {'length':>7} {'inverts':>7} {'flops here':>10}  first and last stage\n")
        for number in sorted(chains):
            chain = chains[number]
            stages = [describe(stage) for stage in chain["stages"]]
            here = sum(1 for kind, _ in chain["stages"] if kind == "flop")
            ends = " ... ".join(stages[:1] + stages[-1:] if len(stages) > 1 else stages) or "(wire)"
            handle.write(f"{number:>5} {chain['length']:>7} {'yes' if chain['inverts'] else 'no':>7} {here:>10}  {ends}\n")
        total = sum(chain["length"] for chain in chains.values())
        handle.write(f"{module_name}: {len(chains)} chains, {total} stages\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once a file")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--table", required=True, help="SystemVerilog table for the testbench")
    parser.add_argument("--report", required=True, help="plain report")
    parser.add_argument("--hold", action="append", default=None, metavar="PORT=VALUE",
                        help="input held in shift mode, once a port (scan_en=1 and test_mode=1 when none is given)")
    arguments = parser.parse_args()
    hold = {}
    for item in arguments.hold or ["scan_en=1", "test_mode=1"]:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: the value is 0 or 1")
        hold[port] = value == "1"

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        chains = Tracer(modules, cells, hold).level(arguments.top)
    except (TraceError, OSError, IndexError, ValueError) as error:
        print(f"SCAN TRACE FAIL: {error}", file=sys.stderr)
        return 1

    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    write_table(arguments.table, arguments.top, chains, arguments.netlist)
    write_report(arguments.report, arguments.top, chains)
    print(Path(arguments.report).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
