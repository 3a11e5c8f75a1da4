# =============================================================================
# eco_metal_cones.py
# Changed logic cones between two syntheses, as spare gates
# =============================================================================

import argparse
import random
import re
import sys

# -----------------------------------------------------------------------------
# Spare gates
# -----------------------------------------------------------------------------

# Functions of the spare clusters, by the cell name without its drive, with
# their input pins and output pin
SPARE_PINS = {
    "inv":   (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2":  (["A", "B"], "Y"),
    "a21oi": (["A1", "A2", "B1"], "Y"),
    "o21ai": (["A1", "A2", "B1"], "Y"),
    "mux2":  (["A0", "A1", "S"], "X"),
    "buf":   (["A"], "X"),
}

# Common gates outside the spare mix, each as spare gates. An entry maps the
# gate's input pins into the first gate, and the last gate drives the output.
DECOMPOSED = {
    "and2":   [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "or2":    [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "a21o":   [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": 0})],
    "nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": 0, "B": "B"})],
    "nor2b":  [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": 0})],
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions and functions of every cell, and whether it stores state."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
                if match:
                    cell = {"pins": {}, "state": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{', stripped)
                    if match and pin is None:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        pin_depth = depth
                    elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                        cell["state"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            pin["function"] = match.group(1).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def split_bits(expression):
    """The nets of a port expression, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [bit.strip() for bit in re.findall(r"\\\S+\s|[^,\s]+", inner) if bit.strip()]
    return [expression] if expression else []


def read_netlist(path):
    """Instances of the top module (master, pin to net) and its ports."""
    with open(path) as text:
        source = text.read()
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", source, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].append(f"{name}[{bit}]")
            else:
                ports[direction].append(name)

    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(source):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0].strip()
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit.strip()
        instances[name.strip().lstrip("\\")] = (master, pins)
    if re.search(r"^\s*assign\s", source, re.M):
        sys.exit("eco_metal_cones: assign statements are not supported in " + path)
    return instances, ports


def net_name(expression):
    return expression.strip().lstrip("\\").strip()


def function_of(master):
    match = re.match(r"sg13g2_(\w+?)_(\d+)$", master)
    return match.group(1) if match else master


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Every register output, macro output and input port gets the same random
# word in both netlists, and each net is evaluated from them. Two nets with
# the same word are taken as the same function. ABC restructures logic far
# from the change between two syntheses, so a comparison of gate structure
# finds thousands of cones changed where their function is not.
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    python = []
    previous = None
    for token in tokens:
        starts = token not in ("*", "+", "^", ")")
        if previous is not None and starts and previous not in ("!", "*", "+", "^", "("):
            python.append("&")
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append("&")
        elif token == "+":
            python.append("|")
        elif token in ("^", "(", ")"):
            python.append(token)
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("MASK")
        else:
            python.append(f"pins[{token!r}]")
        previous = token
    return eval("lambda pins: (" + " ".join(python) + ") & MASK")


class Design:
    """One synthesized netlist, with a simulated word on every net."""

    def __init__(self, path, cells):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.endpoints = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"eco_metal_cones: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                view = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if view is None:
                    sys.exit(f"eco_metal_cones: {master} has no pin {pin}")
                if view["direction"] == "output":
                    self.driver[net_name(net)] = (name, pin)
                elif view["direction"] == "input" and self.is_black_box(master):
                    self.endpoints[(name, pin)] = net_name(net)
        for port in self.ports["output"]:
            self.endpoints[("port", port)] = port
        self.word = {}
        self.functions = {}

    def is_black_box(self, master):
        if master.startswith("sg13g2_IOPad"):
            return True
        cell = self.cells[master]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        return cell["state"] or len(outputs) != 1 or outputs[0]["function"] is None

    # Only plain buffers are looked through. Delay cells keep their place,
    # because a cone that reads past one would lose its delay.
    def is_buffer(self, master):
        return function_of(master) == "buf"

    def inputs_of(self, name):
        master, pins = self.instances[name]
        view = self.cells[master]["pins"]
        return sorted((pin, net_name(net)) for pin, net in pins.items() if view[pin]["direction"] == "input")

    def value(self, net):
        """Simulated word of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.word:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if current in ("1'h0", "1'b0"):
                self.word[current] = 0
            elif current in ("1'h1", "1'b1"):
                self.word[current] = MASK
            elif driver is None:
                self.word[current] = random.Random("port " + current).getrandbits(WIDTH)
            elif self.is_black_box(self.instances[driver[0]][0]):
                self.word[current] = random.Random("leaf " + " ".join(driver)).getrandbits(WIDTH)
            else:
                name, pin = driver
                master = self.instances[name][0]
                inputs = self.inputs_of(name)
                missing = [source for _, source in inputs if source not in self.word]
                if missing:
                    stack.extend(missing)
                    continue
                if master not in self.functions:
                    self.functions[master] = compile_function(self.cells[master]["pins"][pin]["function"])
                self.word[current] = self.functions[master]({p: self.word[s] for p, s in inputs})
            stack.pop()
        return self.word[net]


# -----------------------------------------------------------------------------
# Changed cones
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-endpoints", type=int, default=16)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)

    # Drivers in the old netlist of every word, registers and ports first.
    # A buffered net carries its source's word, so the driver found is the
    # gate or register that the buffers repeat.
    roots = {}
    for net in sorted(old.driver):
        name, pin = old.driver[net]
        master = old.instances[name][0]
        if not old.is_buffer(master):
            roots.setdefault(old.value(net), []).append((not old.is_black_box(master), name, pin, net))
    for port in old.ports["input"]:
        roots.setdefault(old.value(port), []).append((False, "port", port, port))

    removed = sorted(key for key in old.endpoints if key not in new.endpoints)
    added = sorted(key for key in new.endpoints if key not in old.endpoints)
    if added:
        sys.exit("eco_metal_cones: the new netlist has endpoints that the old one lacks, a change that "
                 "needs new registers or macros: " + ", ".join("/".join(key) for key in added[:10]))
    changed = sorted(key for key in new.endpoints
                     if key in old.endpoints and new.value(new.endpoints[key]) != old.value(old.endpoints[key]))
    print(f"Endpoints: {len(new.endpoints)} compared, {len(changed)} changed, {len(removed)} left unread")
    for key in removed:
        print(f"  unread in the new netlist: {'/'.join(key)}")
    if not changed:
        sys.exit("eco_metal_cones: the two netlists have the same logic at every endpoint")
    if len(changed) > arguments.max_endpoints:
        sys.exit(f"eco_metal_cones: {len(changed)} endpoints changed, more than the "
                 f"{arguments.max_endpoints} a spare-cell ECO takes: "
                 + ", ".join("/".join(key) for key in changed[:20]))

    # New gates, inputs first, and the source of each of their pins
    gates = []
    gate_of = {}

    def source(net):
        word = new.value(net)
        driver = new.driver.get(net)
        if word in (0, MASK):
            function = None
            if driver is not None and not new.is_black_box(new.instances[driver[0]][0]):
                function = new.cells[new.instances[driver[0]][0]]["pins"][driver[1]]["function"]
            if driver is None or function in ("0", "1"):
                return ["const", 1 if word else 0]
        elif word in roots:
            return ["net"] + [list(root[1:]) for root in sorted(roots[word])[:4]]
        name, pin = new.driver[net]
        master = new.instances[name][0]
        if new.is_buffer(master):
            return source(new.inputs_of(name)[0][1])
        if name not in gate_of:
            inputs = [(input_pin, source(input_net)) for input_pin, input_net in new.inputs_of(name)]
            gate_of[name] = len(gates)
            gates.append((name, function_of(master), pin, inputs))
        return ["gate", gate_of[name]]

    endpoints = [(key, source(new.endpoints[key])) for key in changed]

    # Each new gate as spare gates
    spares = []
    output_of = {}
    for index, (name, function, pin, inputs) in enumerate(gates):
        pins = dict(inputs)
        if function in SPARE_PINS:
            recipe = [(function, {input_pin: input_pin for input_pin in pins})]
        elif function in DECOMPOSED:
            recipe = DECOMPOSED[function]
        else:
            sys.exit(f"eco_metal_cones: new gate {name} is a {function}, which no spare cell or "
                     f"pair of spare cells provides")
        first = len(spares)
        for step, (spare_function, wiring) in enumerate(recipe):
            spare_inputs = []
            for spare_pin, origin in sorted(wiring.items()):
                if isinstance(origin, int):
                    spare_inputs.append((spare_pin, ["spare", first + origin]))
                else:
                    spare_inputs.append((spare_pin, pins[origin]))
            spares.append([spare_function, spare_inputs, name])
        output_of[index] = len(spares) - 1

    def resolve(origin):
        if origin[0] == "gate":
            return ["spare", output_of[origin[1]]]
        return origin

    for spare in spares:
        spare[1] = [(pin, resolve(origin)) for pin, origin in spare[1]]
    endpoints = [(key, resolve(origin)) for key, origin in endpoints]

    # Change file for eco_metal.tcl, one Tcl list a line
    def tcl(items):
        words = []
        for item in items:
            if isinstance(item, list):
                words.append("{" + tcl(item) + "}")
            elif re.search(r'[\s${}\[\]\\;"]', str(item)):
                words.append("{" + str(item) + "}")
            else:
                words.append(str(item))
        return " ".join(words)

    with open(arguments.out, "w") as out:
        for index, (function, inputs, origin) in enumerate(spares):
            out.write(tcl(["spare", index, function, SPARE_PINS[function][1],
                           [item for pin, source_of in inputs for item in (pin, source_of)], origin]) + "\n")
        for key, origin in endpoints:
            out.write(tcl(["endpoint", key[0], key[1], origin]) + "\n")

    print(f"New gates: {len(gates)}, as {len(spares)} spare gates")
    def describe(origin):
        if origin[0] == "net":
            name, pin, net = origin[1]
            return f"{name}/{pin} ({net})"
        return " ".join(str(item) for item in origin)

    for index, (function, inputs, origin) in enumerate(spares):
        print(f"  spare {index}: {function:6s} for {origin}: "
              + ", ".join(f"{pin} <- {describe(source_of)}" for pin, source_of in inputs))
    for key, origin in endpoints:
        print(f"  endpoint {'/'.join(key)} <- {describe(origin)}")


if __name__ == "__main__":
    main()
