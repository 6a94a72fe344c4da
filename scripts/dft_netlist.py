"""Structural netlist reading and scan chain tracing for the test scripts."""

import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = "build"
# levels of the product that make selects, the release's when a check is run by hand
PARTITION = os.environ.get("PART_LEVEL", "wdec_partition")
TOP = os.environ.get("TOP_LEVEL", "auklet_wdec")
LEVELS = (PARTITION, TOP)
LANES = int(os.environ.get("LANES", "4"))
SCAN_MAP = os.environ.get("SCAN_MAP", "doc/scan_map.rst")
PARTITIONS = 8
PARTITION_CHAINS = 5
TOP_CHAINS = 8
KIT_VERILOG = "verilog/stdcell"
MACRO = "fakeram7_256x32"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run_main(main):
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)


# netlist choice

def stage_key(path):
    name = os.path.basename(path)
    if name == "final.v":
        return (99,)
    numbers = re.match(r"^(\d+)_(\d+)_", name)
    return tuple(int(n) for n in numbers.groups()) if numbers else (-1,)


def latest_netlist(level):
    candidates = [path for path in glob.glob(os.path.join(BUILD, level, "*.v"))
                  if os.path.basename(path) == "final.v" or re.match(r"^\d+_\d+_\w+\.v$", os.path.basename(path))]
    if not candidates:
        fail(f"no placed or final netlist of {level} in {BUILD}/{level}")
    return max(candidates, key=stage_key)


def choose_netlist(level, given):
    path = given or latest_netlist(level)
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")
    print(f"{level}: netlist {path}")
    return path


# cell models

def platform_dir():
    kit = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(os.path.join(kit, KIT_VERILOG)):
        fail(f"no ASAP7 cell models under {kit}; set PLATFORM_DIR")
    return kit


def macro_model():
    path = os.path.join(platform_dir(), "verilog", f"{MACRO}.v")
    if not os.path.isfile(path):
        fail(f"no model of {MACRO} at {path}")
    return path


def cell_models(work):
    # the kit models the regular threshold only, so the other thresholds get renamed copies at run time
    kit_files = sorted(glob.glob(os.path.join(platform_dir(), KIT_VERILOG, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(kit_files) < 5:
        fail("the kit's cell models are incomplete")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    files = list(kit_files)
    for vt, suffix in (("LVT", "L"), ("SLVT", "SL")):
        for source in kit_files:
            with open(source) as handle:
                text = handle.read()
            target = os.path.join(folder, os.path.basename(source).replace("RVT", vt))
            write_atomic(target, re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(target)
    physical = os.path.join(folder, "physical.v")
    kinds = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
    write_atomic(physical, "".join(f"module {kind}_ASAP7_75t_{suffix};\nendmodule\n"
                                   for kind in kinds for suffix in ("R", "L", "SL")))
    files.append(physical)
    return files


def write_atomic(path, text):
    # checks that run side by side share these files
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


_output_pins = None


def output_pins():
    """Output pin names of every kit cell, read from the kit's models."""
    global _output_pins
    if _output_pins is None:
        _output_pins = {}
        for path in glob.glob(os.path.join(platform_dir(), KIT_VERILOG, "asap7sc7p5t_*_RVT_TT_*.v")):
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule\b", text, re.S):
                outputs = set()
                for declaration in re.finditer(r"^\s*output\s+([^;]*);", match.group(2), re.M):
                    outputs.update(name.strip() for name in declaration.group(1).split(","))
                _output_pins[match.group(1)] = outputs
        _output_pins[MACRO] = {"rd_out"}
    return _output_pins


def cell_base(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def bit(self, pin, index=0):
        bits = self.pins.get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - index]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, port):
        msb, lsb = self.width.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"\bendmodule\s*$", text):
        fail(f"{path} is cut short (no endmodule at its end)")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            fail(f"{path}: unexpected '{tokens[position]}' outside a module")
        module, position = _read_module(tokens, position + 1, path)
        modules[module.name] = module
    return modules


def _read_module(tokens, position, path):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        end = tokens.index(")", position)
        module.ports = [t for t in tokens[position + 1:end] if t != ","]
        position = end + 1
    position = _expect(tokens, position, ";", path)
    while tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            _read_declaration(module, statement)
        elif keyword == "assign":
            equal = statement.index("=")
            left = _bits(module, statement[1:equal])
            right = _bits(module, statement[equal + 1:])
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.aliases[target] = source
        else:
            _read_instance(module, statement, path)
    return module, position + 1


def _expect(tokens, position, token, path):
    if tokens[position] != token:
        fail(f"{path}: expected '{token}', found '{tokens[position]}'")
    return position + 1


def _read_declaration(module, statement):
    names = statement[1:]
    msb = lsb = None
    if names and names[0] == "[":
        msb, lsb = int(names[1]), int(names[3])
        names = names[5:]
    for name in names:
        if name == ",":
            continue
        if statement[0] != "wire":
            module.direction[name] = statement[0]
        if msb is not None:
            module.width[name] = (msb, lsb)


def _bits(module, tokens):
    """Flattens a connection expression into single-bit names, most significant first."""
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits.extend(f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1))
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{i}]" for i in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            continue
        bits.extend(module.port_bits(token) if token in module.width else [token])
        position += 1
    return bits


def _read_instance(module, statement, path):
    if len(statement) < 3 or statement[2] != "(":
        fail(f"{path}: cannot read the statement '{' '.join(statement[:6])} ...' in {module.name}")
    instance = Instance(statement[0], statement[1])
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            fail(f"{path}: instance {instance.name} is not connected by name")
        pin = statement[position + 1]
        depth = 0
        start = position + 2
        for end in range(start, len(statement)):
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        instance.pins[pin] = _bits(module, statement[start + 1:end])
        position = end + 1
    module.instances[instance.name] = instance


# connectivity

class Level:
    """One level's netlist with its drivers; a hard block is read from its own netlist."""

    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.driver = {}
        outputs = output_pins()
        for instance in module.instances.values():
            if instance.cell in self.blocks:
                block = self.blocks[instance.cell]
                driven = {pin for pin, direction in block.direction.items() if direction == "output"}
            elif PHYSICAL_CELLS.match(instance.cell):
                continue
            else:
                base = cell_base(instance.cell)
                if base not in outputs:
                    fail(f"{module.name}: no model of cell {instance.cell} ({instance.name})")
                driven = outputs[base]
            for pin in driven:
                bits = instance.pins.get(pin, [])
                for index, net in enumerate(reversed(bits)):
                    self.driver[net] = (instance, pin, index)

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases:
            if net in seen:
                fail(f"{self.module.name}: assign loop at {net}")
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def scan_flops(self):
        return [i for i in self.module.instances.values() if cell_base(i.cell).startswith("SDFH")]

    def macros(self):
        return [i for i in self.module.instances.values() if i.cell == MACRO]

    def hard_blocks(self):
        return [i for i in self.module.instances.values() if i.cell in self.blocks]


INVERTERS = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx[\dp]+)$")
BUFFERS = re.compile(r"^(BUFx\d+f?|HB\dxp\d+)$")


def trace_chain(level, chain, block_chains=None):
    """Follows scan_out[chain] back to its scan input.

    Gives the scan flops from scan_in to scan_out, whether the chain inverts,
    and the scan_in bit that it starts from. A hard block's chain is taken
    from block_chains, keyed by (block cell, block chain).
    """
    module = level.module
    net = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    buffers = 0
    passed = []
    visited = set()
    while True:
        net = level.resolve(net)
        if net in visited:
            fail(f"{module.name} chain {chain} loops back on itself at {net}")
        visited.add(net)
        if module.direction.get(net.split("[")[0]) == "input":
            if not net.startswith("scan_in["):
                fail(f"{module.name} chain {chain} starts from the input {net}, not a scan input")
            break
        if net not in level.driver:
            fail(f"{module.name} chain {chain} is broken: {net} has no driver")
        instance, pin, index = level.driver[net]
        base = cell_base(instance.cell)
        if base.startswith("SDFH") and pin == "QN":
            flops.append(instance.name)
            inverted ^= 1
            net = instance.bit("SI")
        elif INVERTERS.match(base):
            inverted ^= 1
            buffers += 1
            net = instance.bit("A")
        elif BUFFERS.match(base):
            buffers += 1
            net = instance.bit("A")
        elif instance.cell in level.blocks and pin == "scan_out":
            if block_chains is None or (instance.cell, index) not in block_chains:
                fail(f"{module.name} chain {chain} passes {instance.name} chain {index}, which is unknown")
            inner = block_chains[(instance.cell, index)]
            flops.extend(f"{instance.name}/{name}" for name in reversed(inner["flops"]))
            inverted ^= inner["inverted"]
            passed.append((instance.name, index))
            net = instance.bit("scan_in", index)
        else:
            fail(f"{module.name} chain {chain} is broken: {net} is driven by {instance.cell} {instance.name} pin {pin}")
        if net is None:
            fail(f"{module.name} chain {chain} is broken at an unconnected pin")
    flops.reverse()
    passed.reverse()
    return {"chain": chain, "flops": flops, "inverted": inverted, "scan_in": net, "buffers": buffers, "blocks": passed}


def trace_level(level, count, block_chains=None):
    chains = [trace_chain(level, chain, block_chains) for chain in range(count)]
    for chain in chains:
        if chain["scan_in"] != f"scan_in[{chain['chain']}]":
            fail(f"{level.module.name} chain {chain['chain']} starts from {chain['scan_in']}")
    owned = [name for chain in chains for name in chain["flops"] if "/" not in name]
    if len(set(owned)) != len(owned):
        fail(f"{level.module.name}: a scan flop is on two chains")
    missing = {flop.name for flop in level.scan_flops()} - set(owned)
    if missing:
        fail(f"{level.module.name}: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return chains


def driving_register(level, port):
    """The scan flop behind an output port, through buffers and inverters."""
    net = level.resolve(port)
    for _ in range(64):
        if net not in level.driver:
            fail(f"{port} has no driver")
        instance, pin, _ = level.driver[net]
        base = cell_base(instance.cell)
        if base.startswith("SDFH"):
            return instance
        if not (INVERTERS.match(base) or BUFFERS.match(base)):
            fail(f"{port} comes from {instance.cell} {instance.name}, not straight from a register")
        net = level.resolve(instance.bit("A"))
    fail(f"{port} passes too many buffers")


def read_levels(partition_path, top_path=None):
    """Reads the partition and, if given, the top with the partition as a hard block."""
    partition_modules = read_netlist(partition_path)
    if PARTITION not in partition_modules:
        fail(f"{partition_path} holds no module {PARTITION}")
    partition = Level(partition_modules[PARTITION])
    top = None
    if top_path:
        top_modules = read_netlist(top_path)
        if TOP not in top_modules:
            fail(f"{top_path} holds no module {TOP}")
        top = Level(top_modules[TOP], {PARTITION: partition.module})
    return partition, top


def partition_number(instance_name):
    match = re.fullmatch(r"u_part(\d+)", instance_name)
    if not match:
        fail(f"cannot take a partition number from the instance {instance_name}")
    return int(match.group(1))


def chain_table(partition, top=None):
    """Every chain of the level, numbered as at the top's scan_in and scan_out."""
    partition_chains = trace_level(partition, PARTITION_CHAINS)
    if top is None:
        return partition_chains
    known = {(PARTITION, c["chain"]): c for c in partition_chains}
    chains = trace_level(top, TOP_CHAINS + PARTITIONS * PARTITION_CHAINS, known)
    for block in top.hard_blocks():
        p = partition_number(block.name)
        for k in range(PARTITION_CHAINS):
            number = TOP_CHAINS + PARTITION_CHAINS * p + k
            chain = chains[number]
            if chain["blocks"] != [(block.name, k)] or any("/" not in name for name in chain["flops"]):
                fail(f"top chain {number} is not chain {k} of {block.name} alone")
    for number in range(TOP_CHAINS):
        if chains[number]["blocks"]:
            fail(f"top chain {number} passes through a partition")
    return chains


# simulation

def simulate(work, top, sources, timeout):
    """Runs the simulator on the sources and gives its output; a failed or silent run fails."""
    command = os.environ.get("SIMULATOR") or os.path.join(ROOT, "tools", "simulate.sh")
    listing = os.path.join(work, "sources.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    log = os.path.join(work, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command) + [top, listing], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s (log {log})")
    except OSError as error:
        fail(f"the simulator could not be started ({command}): {error}")
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        fail(f"the simulation exited with {result.returncode} (log {log}):\n{tail}")
    if "TESTBENCH END" not in output:
        fail(f"the testbench did not reach its end (log {log})")
    return output
