#!/usr/bin/env python3
"""Trace the status and read-data logic of a routed netlist by function, and list the spare clusters near it.

Run as: python3 scripts/eco_trace.py NETLIST DEF OUTDIR (FLOW_HOME selects the ASAP7 Liberty and LEF)."""

import argparse
import glob
import gzip
import os
import random
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VECTORS = 4096
MASK = (1 << VECTORS) - 1
EXHAUSTIVE_LIMIT = 20
CUBE_LIMIT = 16


# liberty functions

def read_liberty():
    cells = {}
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "*TT*.lib*")))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    # Liberty precedence (! then * then ^ then +) is the same as Python's ~ & ^ |.
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s+\(", ") & (", text)
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONE", text)
    return text.strip()


# netlist

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = ["%s[%d]" % (match.group(5), bit) for bit in range(min(high, low), max(high, low) + 1)]
            for name in names:
                ports[name] = match.group(1)
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                raise SystemExit("assign statements are not handled: " + statement[:80])
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net:
                pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, ports


# placement from the DEF components and the LEF sizes

def read_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def_components(path, sizes):
    units = 1000.0
    centres = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            width, height = sizes.get(master, (0.0, 0.0))
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(4)) / units + width / 2
            y = int(match.group(5)) / units + height / 2
            centres[name] = (x, y)
    return centres


# simulation

class Circuit:
    def __init__(self, instances, ports, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.free = set(name for name, direction in ports.items() if direction == "input")
        for name, (cell, pins) in instances.items():
            info = library.get(cell)
            for pin, net in pins.items():
                if info and pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.compiled = {}

    def combinational(self, net):
        if net not in self.driver:
            return False
        name, pin = self.driver[net]
        info = self.library.get(self.instances[name][0])
        return bool(info) and not info["sequential"] and info["outputs"].get(pin) is not None

    def fanin(self, net):
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        return [pins[input_pin] for input_pin in self.library[cell]["inputs"] if input_pin in pins]

    def cone(self, roots, cuts=()):
        order = []
        seen = set()
        support = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if net in cuts or not self.combinational(net):
                    support.add(net)
                    continue
                stack.append((net, True))
                for source in self.fanin(net):
                    if source not in seen:
                        stack.append((source, False))
        return order, support

    def function_of(self, net):
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        key = (cell, pin)
        if key not in self.compiled:
            expression = python_expression(self.library[cell]["outputs"][pin])
            self.compiled[key] = compile(expression, cell + "." + pin, "eval")
        return self.compiled[key], pins

    def evaluate(self, order, values, mask):
        for net in order:
            code, pins = self.function_of(net)
            scope = {pin: values[source] for pin, source in pins.items() if source in values}
            scope["ZERO"] = 0
            scope["ONE"] = mask
            values[net] = eval(code, {}, scope) & mask
        return values


def exhaustive_patterns(variables):
    count = len(variables)
    size = 1 << count
    mask = (1 << size) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        repeat = unit
        span = block * 2
        while span < size:
            repeat |= repeat << span
            span *= 2
        pattern = repeat & mask
        patterns[variable] = pattern
    return patterns, mask


# target functions

def targets(flop):
    """Each function as (name, support, evaluator over a dict of free-net values, mask)."""
    return {
        "status_capture": (
            [flop["core_reset"], flop["core_bus_reset"], flop["status_request"], flop["status_acknowledge_core"]],
            lambda v, m: ~v[flop["core_reset"]] & ~v[flop["core_bus_reset"]]
            & v[flop["status_request"]] & v[flop["status_acknowledge_core"]] & m),
        "core_handshake_reset": (
            [flop["core_reset"], flop["core_bus_reset"]],
            lambda v, m: (v[flop["core_reset"]] | v[flop["core_bus_reset"]]) & m),
        "status_arrival": (
            [flop["status_request_bus"], flop["status_acknowledge"]],
            lambda v, m: ~v[flop["status_request_bus"]] & v[flop["status_acknowledge"]] & m),
        "handshake_reset": (
            ["hresetn", flop["bus_core_reset"]],
            lambda v, m: (~v["hresetn"] | v[flop["bus_core_reset"]]) & m),
        "status_arrival_not_reset": (
            ["hresetn", flop["bus_core_reset"], flop["status_request_bus"], flop["status_acknowledge"]],
            lambda v, m: v["hresetn"] & ~v[flop["bus_core_reset"]]
            & ~v[flop["status_request_bus"]] & v[flop["status_acknowledge"]] & m),
        "status_load": (
            ["hresetn", flop["bus_core_reset"], flop["status_request_bus"], flop["status_acknowledge"]],
            lambda v, m: (~v["hresetn"] | v[flop["bus_core_reset"]]
                          | (~v[flop["status_request_bus"]] & v[flop["status_acknowledge"]])) & m),
        "read_load": (
            ["hsel", "hready", "htrans[1]", "hwrite"],
            lambda v, m: v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"] & m),
        "read_load_not_reset": (
            ["hsel", "hready", "htrans[1]", "hwrite", "hresetn"],
            lambda v, m: v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"] & v["hresetn"] & m),
        "hrdata_update": (
            ["hsel", "hready", "htrans[1]", "hwrite", "hresetn"],
            lambda v, m: ((v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"]) | ~v["hresetn"]) & m),
        "word_id": (
            ["haddr[%d]" % bit for bit in range(2, 12)],
            lambda v, m: ~or_bits(v, range(2, 12)) & m),
        "word_status": (
            ["haddr[%d]" % bit for bit in range(2, 12)],
            lambda v, m: ~or_bits(v, [2] + list(range(4, 12))) & v["haddr[3]"] & m),
        "word_id_read": (
            ["haddr[%d]" % bit for bit in range(2, 12)] + ["hsel", "hready", "htrans[1]", "hwrite"],
            lambda v, m: ~or_bits(v, range(2, 12)) & v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"] & m),
        "word_status_read": (
            ["haddr[%d]" % bit for bit in range(2, 12)] + ["hsel", "hready", "htrans[1]", "hwrite"],
            lambda v, m: ~or_bits(v, [2] + list(range(4, 12))) & v["haddr[3]"]
            & v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"] & m),
    }


def or_bits(values, bits):
    result = 0
    for bit in bits:
        result |= values["haddr[%d]" % bit]
    return result


def hold_mux_check(circuit, register, controls, reset, enable):
    """Check that a register's D is reset ? 0 : (enable ? F : Q), with F free of Q.

    The data side is cut where its nets no longer depend on a control, so that the check stays exhaustive."""
    cell, pins = circuit.instances[register]
    data = pins["D"]
    own = pins["QN"]
    controls = set(controls) | {own}
    order, _ = circuit.cone([data])
    support = {}
    for net in order:
        support[net] = frozenset().union(*[support.get(source, frozenset([source])) for source in circuit.fanin(net)])
    cuts = set()
    stack = [data]
    while stack:
        net = stack.pop()
        if not circuit.combinational(net):
            continue
        if not support[net] & controls:
            cuts.add(net)
            continue
        stack.extend(circuit.fanin(net))
    order, variables = circuit.cone([data], cuts)
    variables = sorted(variables | (controls - {own}) | {own})
    if len(variables) > EXHAUSTIVE_LIMIT:
        return "not checked (%d inputs)" % len(variables)
    patterns, mask = exhaustive_patterns(variables)
    table = circuit.evaluate(order, dict(patterns), mask)[data]
    flipped = dict(patterns)
    flipped[own] = ~patterns[own] & mask
    table_flipped = circuit.evaluate(order, flipped, mask)[data]
    held = ~patterns[own] & mask
    active = ~reset(patterns, mask) & mask
    failures = []
    if reset(patterns, mask) & table:
        failures.append("D is not 0 in reset")
    if active & ~enable(patterns, mask) & (table ^ held):
        failures.append("D does not hold Q when the enable is low")
    if active & enable(patterns, mask) & (table ^ table_flipped):
        failures.append("D depends on Q when the enable is high")
    if failures:
        return "FAILED: " + ", ".join(failures)
    return "exhaustive over %d inputs (%d data nets cut: %s)" % (len(variables), len(cuts), " ".join(sorted(cuts)))


# Register outputs are free variables taken at the QN net, so a register's Q is the complement of its variable.
# The target lambdas above are written against QN values: core_reset and the other reset_sync outputs are
# QN of their synchronizer flop, while status_request, status_acknowledge and the synchronizer outputs are Q.
REGISTERS = {
    "core_reset": "u_core_reset.u_sync.out$_DFF_P_",
    "core_bus_reset": "u_core_bus_reset.u_sync.out$_DFF_P_",
    "bus_core_reset": "u_bus_core_reset.u_sync.out$_DFF_P_",
    "status_request": "u_regs.status_request$_SDFFE_PP0P_",
    "status_acknowledge": "u_regs.status_acknowledge$_SDFF_PP0_",
    "status_request_bus": "u_regs.u_status_request_sync.out$_DFF_P_",
    "status_acknowledge_core": "u_regs.u_status_acknowledge_sync.out$_DFF_P_",
}


def cube_of(table, variables):
    """The literals of a truth table that is one product term, else None."""
    size = 1 << len(variables)
    ones = [index for index in range(size) if (table >> index) & 1]
    if not ones or len(ones) == size:
        return None
    fixed = {}
    for position, variable in enumerate(variables):
        values = set((index >> position) & 1 for index in ones)
        if len(values) == 1:
            fixed[variable] = values.pop()
    if len(ones) != 1 << (len(variables) - len(fixed)):
        return None
    return fixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.outdir, exist_ok=True)

    library = read_liberty()
    instances, ports = read_netlist(arguments.netlist)
    circuit = Circuit(instances, ports, library)
    centres = read_def_components(arguments.def_file, read_sizes())
    print("netlist: %d instances, %d ports; DEF: %d placed cells" % (len(instances), len(ports), len(centres)))

    # register variables
    flop = {}
    for key, name in REGISTERS.items():
        if name not in instances:
            raise SystemExit("no register " + name)
        flop[key] = instances[name][1]["QN"]

    # cones of the status and read-data registers
    watched = [name for name in instances
               if (name.startswith("u_regs.") or name.startswith("u_detect.spare_valid"))
               and library.get(instances[name][0], {}).get("sequential")]
    roots = [instances[name][1]["D"] for name in watched if "D" in instances[name][1]]
    order, support = circuit.cone(roots)
    print("cone: %d registers, %d gate nets, %d free inputs" % (len(watched), len(order), len(support)))

    randomizer = random.Random(arguments.seed)
    values = {name: randomizer.getrandbits(VECTORS) for name in sorted(support)}
    for key in flop.values():
        values.setdefault(key, randomizer.getrandbits(VECTORS))
    for port in ("hresetn", "hsel", "hready", "htrans[1]", "hwrite"):
        values.setdefault(port, randomizer.getrandbits(VECTORS))
    # The address decodes are sparse, so address bits are drawn as 1 with probability 1/8 to give them ones.
    for bit in range(12):
        values["haddr[%d]" % bit] = (randomizer.getrandbits(VECTORS) & randomizer.getrandbits(VECTORS)
                                     & randomizer.getrandbits(VECTORS))
    circuit.evaluate(order, values, MASK)

    functions = targets(flop)
    signatures = {name: evaluator(values, MASK) for name, (_, evaluator) in functions.items()}
    by_signature = defaultdict(list)
    for net in order:
        by_signature[values[net]].append(net)

    # matches, confirmed over the support or by SAT
    supports = {}
    rows = []
    for name, (target_support, evaluator) in functions.items():
        for polarity, signature in (("true", signatures[name]), ("inverted", ~signatures[name] & MASK)):
            for net in by_signature.get(signature, []):
                if net not in supports:
                    supports[net] = circuit.cone([net])
                net_order, net_support = supports[net]
                variables = sorted(set(net_support) | set(target_support))
                if len(variables) <= EXHAUSTIVE_LIMIT:
                    patterns, mask = exhaustive_patterns(variables)
                    local = circuit.evaluate(net_order, dict(patterns), mask)
                    expected = evaluator(patterns, mask)
                    if polarity == "inverted":
                        expected = ~expected & mask
                    confirmed = "exhaustive over %d inputs" % len(variables) if local[net] == expected else "REFUTED"
                else:
                    confirmed = "unconfirmed (%d inputs)" % len(variables)
                rows.append((name, net, polarity, confirmed))

    # product terms over the AHB and handshake inputs
    interesting = set(["hresetn", "hsel", "hready", "htrans[1]", "hwrite"] + ["haddr[%d]" % bit for bit in range(12)]
                      + list(flop.values()))
    labels = {value: key for key, value in flop.items()}
    small_support = {name: frozenset([name]) for name in interesting}
    for net in order:
        sources = circuit.fanin(net)
        if all(small_support.get(source) is not None for source in sources):
            union = frozenset().union(*[small_support[source] for source in sources])
            small_support[net] = union if len(union) <= CUBE_LIMIT else None
        else:
            small_support[net] = None
    cubes = []
    for net in order:
        if not small_support[net]:
            continue
        net_order, net_support = circuit.cone([net])
        variables = sorted(net_support)
        patterns, mask = exhaustive_patterns(variables)
        table = circuit.evaluate(net_order, dict(patterns), mask)[net]
        for polarity, truth in (("true", table), ("inverted", ~table & mask)):
            literals = cube_of(truth, variables)
            if literals:
                cubes.append((net, polarity, literals))
                break

    # report tables
    def driver_of(net):
        if net in circuit.driver:
            instance, pin = circuit.driver[net]
            return "%s/%s" % (instance, pin), instances[instance][0], centres.get(instance, (None, None))
        return "port " + net, "", (None, None)

    with open(os.path.join(arguments.outdir, "matches.tsv"), "w") as handle:
        handle.write("function\tnet\tpolarity\tdriver\tcell\tx_um\ty_um\tconfirmed\tloads\n")
        for name, net, polarity, confirmed in rows:
            driver, cell, (x, y) = driver_of(net)
            loads = ",".join("%s/%s" % load for load in circuit.loads.get(net, [])[:6])
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (name, net, polarity, driver, cell,
                         "" if x is None else "%.3f" % x, "" if y is None else "%.3f" % y, confirmed, loads))

    def literal_text(variable, value):
        label = labels.get(variable)
        if label and not label.endswith("reset"):
            # a register variable is its QN, and only the reset synchronizers give the reset itself there
            value = 1 - value
        return ("" if value else "~") + (label or variable)

    with open(os.path.join(arguments.outdir, "cubes.tsv"), "w") as handle:
        handle.write("net\tpolarity\tproduct\tdriver\tcell\tx_um\ty_um\tloads\n")
        for net, polarity, literals in cubes:
            driver, cell, (x, y) = driver_of(net)
            product = " & ".join(literal_text(variable, value) for variable, value in sorted(literals.items()))
            loads = ",".join("%s/%s" % load for load in circuit.loads.get(net, [])[:6])
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (net, polarity, product, driver, cell,
                         "" if x is None else "%.3f" % x, "" if y is None else "%.3f" % y, loads))

    # register pins and gates
    with open(os.path.join(arguments.outdir, "registers.tsv"), "w") as handle:
        handle.write("register\tcell\tclock\tD\tD_driver\tD_cell\tD_inputs\tQN\tx_um\ty_um\n")
        for name in sorted(watched):
            cell, pins = instances[name]
            data = pins.get("D", "")
            driver, driver_cell, _ = driver_of(data) if data else ("", "", None)
            inputs = ""
            if data in circuit.driver:
                gate, _ = circuit.driver[data]
                inputs = " ".join("%s=%s" % item for item in sorted(instances[gate][1].items()))
            x, y = centres.get(name, (float("nan"), float("nan")))
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\n" % (name, cell, pins.get("CLK", ""), data, driver,
                         driver_cell, inputs, pins.get("QN", ""), x, y))

    # spare clusters
    spares = defaultdict(list)
    for name, (cell, pins) in instances.items():
        match = re.match(r"spare_cell_(\d+)_", name)
        if match:
            spares[int(match.group(1))].append(name)
    with open(os.path.join(arguments.outdir, "spares.tsv"), "w") as handle:
        handle.write("cluster\tname\tkind\tcell\tfree\tclock\tx_um\ty_um\n")
        for cluster in sorted(spares):
            tie = "spare_cell_%d_tie_net" % cluster
            for name in sorted(spares[cluster]):
                cell, pins = instances[name]
                kind = re.sub(r"^spare_cell_\d+_|_\d+$", "", name)
                info = library.get(cell, {"inputs": [], "outputs": {}})
                if cell.startswith("SDFH"):
                    free = pins.get("D") == tie
                elif kind == "tie":
                    free = False
                else:
                    inputs_tied = all(pins.get(pin) == tie for pin in info["inputs"])
                    outputs_open = all(not pins.get(pin) or not circuit.loads.get(pins[pin])
                                       for pin in info["outputs"])
                    free = inputs_tied and outputs_open
                x, y = centres.get(name, (float("nan"), float("nan")))
                handle.write("%d\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\n" % (cluster, name, kind, cell, "yes" if free else "no",
                             pins.get("CLK", ""), x, y))

    # D gates of the registers the change joins
    described = {net: "%s (%s)" % (name, polarity) for name, net, polarity, confirmed in rows
                 if confirmed.startswith("exhaustive")}
    for net, polarity, literals in cubes:
        product = " & ".join(literal_text(variable, value) for variable, value in sorted(literals.items()))
        described.setdefault(net, ("~(%s)" if polarity == "inverted" else "%s") % product)
    qn_of = {pins["QN"]: name for name, (cell, pins) in instances.items() if "QN" in pins}
    chosen = ["u_regs.hrdata[0]$_SDFFE_PN0P_", "u_regs.hrdata[4]$_SDFFE_PN0P_", "u_detect.spare_valid$_SDFF_PN0_",
              "u_regs.status_snapshot[196]$_DFFE_PP_", "u_regs.status_snapshot[195]$_DFFE_PP_",
              "u_regs.status_registers[196]$_SDFFE_PP0P_", "u_regs.status_registers[195]$_SDFFE_PP0P_"]
    with open(os.path.join(arguments.outdir, "d_gates.txt"), "w") as handle:
        for name in chosen:
            cell, pins = instances[name]
            data = pins["D"]
            x, y = centres.get(name, (float("nan"), float("nan")))
            handle.write("%s %s at %.3f %.3f um, CLK %s, QN %s, D %s\n" % (name, cell, x, y, pins["CLK"], pins["QN"], data))
            if data not in circuit.driver:
                continue
            gate, pin = circuit.driver[data]
            gate_cell, gate_pins = instances[gate]
            handle.write("  D driver %s %s: %s\n" % (gate, gate_cell, library[gate_cell]["outputs"][pin]))
            for input_pin in library[gate_cell]["inputs"]:
                net = gate_pins.get(input_pin)
                source = circuit.driver.get(net)
                origin = "%s/%s %s" % (source[0], source[1], instances[source[0]][0]) if source else "port"
                if net in qn_of:
                    origin = "QN of " + qn_of[net]
                elif source and instances[source[0]][0].startswith(("BUF", "INV")):
                    inner = instances[source[0]][1].get("A")
                    origin += ", A=%s%s" % (inner, " (QN of %s)" % qn_of[inner] if inner in qn_of else "")
                handle.write("    %s = %s <- %s; %s\n" % (input_pin, net, origin, described.get(net, "")))

    # hold muxes of the registers the change joins
    read_ports = ["hresetn", "hsel", "hready", "htrans[1]", "hwrite"]
    read_load = lambda v, m: v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"] & m
    bus_controls = ["hresetn", flop["bus_core_reset"], flop["status_request_bus"], flop["status_acknowledge"]]
    core_controls = [flop["core_reset"], flop["core_bus_reset"], flop["status_request"], flop["status_acknowledge_core"]]
    capture_function = functions["status_capture"][1]
    arrival_function = functions["status_arrival"][1]
    reset_function = functions["handshake_reset"][1]
    checks = [
        (chosen[0], read_ports, lambda v, m: ~v["hresetn"] & m, read_load),
        (chosen[1], read_ports, lambda v, m: ~v["hresetn"] & m, read_load),
        (chosen[3], core_controls, lambda v, m: 0, capture_function),
        (chosen[4], core_controls, lambda v, m: 0, capture_function),
        (chosen[5], bus_controls, reset_function, arrival_function),
        (chosen[6], bus_controls, reset_function, arrival_function),
    ]
    with open(os.path.join(arguments.outdir, "d_gates.txt"), "a") as handle:
        handle.write("\nhold mux check, D = reset ? 0 : (enable ? data : Q)\n")
        for register, controls, reset, enable in checks:
            handle.write("  %s: %s\n" % (register, hold_mux_check(circuit, register, controls, reset, enable)))

    # cluster table
    places = {
        "spare_valid": centres["u_detect.spare_valid$_SDFF_PN0_"],
        "hrdata[0]": centres["u_regs.hrdata[0]$_SDFFE_PN0P_"],
        "hrdata[4]": centres["u_regs.hrdata[4]$_SDFFE_PN0P_"],
    }
    for group in ("status_snapshot", "status_registers"):
        points = [centres[name] for name in watched if name.startswith("u_regs.%s[" % group)]
        places[group] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    for name, net, polarity, confirmed in rows:
        if confirmed.startswith("exhaustive") and net in circuit.driver:
            instance = circuit.driver[net][0]
            if not instance.startswith(("place", "wire", "load_slew")) and instance in centres:
                places.setdefault("%s:%s" % (name, net), centres[instance])
    # partial address decodes that the new read decodes can share
    partial = {
        "haddr_11_4_zero": {"haddr[%d]" % bit: 0 for bit in range(4, 12)},
        "haddr_3_2_is_2": {"haddr[2]": 0, "haddr[3]": 1},
    }
    for net, polarity, literals in cubes:
        for name, wanted in partial.items():
            if literals == wanted:
                rows.append((name, net, polarity, "exhaustive over %d inputs" % len(wanted)))
                instance = circuit.driver[net][0]
                if not instance.startswith(("place", "wire", "load_slew")):
                    places.setdefault("%s:%s" % (name, net), centres[instance])

    with open(os.path.join(arguments.outdir, "nets.tsv"), "w") as handle:
        handle.write("function\tnet\tpolarity\tdriver\tx_um\ty_um\tconfirmed\n")
        for name, net, polarity, confirmed in rows:
            if confirmed.startswith("exhaustive"):
                driver, cell, (x, y) = driver_of(net)
                handle.write("%s\t%s\t%s\t%s %s\t%.3f\t%.3f\t%s\n" % (name, net, polarity, driver, cell, x, y, confirmed))
        for label, name in (("hrdata[0]_D", chosen[0]), ("hrdata[4]_D", chosen[1])):
            driver, cell, (x, y) = driver_of(instances[name][1]["D"])
            handle.write("%s\t%s\ttrue\t%s %s\t%.3f\t%.3f\tgate functions read two levels deep\n"
                         % (label, instances[name][1]["D"], driver, cell, x, y))
        x, y = centres[chosen[2]]
        handle.write("spare_valid_QN\t%s\tinverted\t%s/QN SDFHx1_ASAP7_75t_L\t%.3f\t%.3f\tregister name kept by synthesis\n"
                     % (instances[chosen[2]][1]["QN"], chosen[2], x, y))

    with open(os.path.join(arguments.outdir, "clusters.tsv"), "w") as handle:
        handle.write("cluster\tx_um\ty_um\tfree_by_kind\tflops\t" + "\t".join(places) + "\n")
        for cluster in sorted(spares):
            members = spares[cluster]
            points = [centres[name] for name in members if name in centres]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            free = defaultdict(int)
            flops = []
            for name in members:
                cell, pins = instances[name]
                kind = re.sub(r"^spare_cell_\d+_|_\d+$", "", name)
                if cell.startswith("SDFH"):
                    if pins.get("D") == "spare_cell_%d_tie_net" % cluster:
                        free[kind] += 1
                    flops.append("%s@%s" % (kind, pins.get("CLK")))
                elif kind != "tie":
                    info = library[cell]
                    if all(pins.get(pin) == "spare_cell_%d_tie_net" % cluster for pin in info["inputs"]) and \
                            all(not circuit.loads.get(pins.get(pin)) for pin in info["outputs"]):
                        free[kind] += 1
            distances = ["%.1f" % (abs(x - px) + abs(y - py)) for px, py in places.values()]
            handle.write("%d\t%.1f\t%.1f\t%s\t%s\t%s\n" % (cluster, x, y,
                         " ".join("%s=%d" % item for item in sorted(free.items())), " ".join(flops), "\t".join(distances)))

    print("matches: %d, product terms: %d, spare clusters: %d" % (len(rows), len(cubes), len(spares)))


if __name__ == "__main__":
    main()
