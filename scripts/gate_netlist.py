# Flat netlist reader and Icarus set-up shared by the gate-level checks
import os
import re
import subprocess
import sys
import time

KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
               "tb/models/fakeram7_256x32.sv"]
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")

# Flop and latch outputs change 100 ps after the clock edge. The cells are otherwise free
# of delay, so without it a flop behind a deeper branch of the clock tree would take the
# new value of its neighbour in the same edge.
CLOCK_TO_OUTPUT_NS = 0.1


class CheckError(Exception):
    """The check cannot run: missing tool or file, or a netlist it does not understand."""


def fail_to_run(message):
    print(f"ERROR {message}")
    sys.exit(2)


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def split_nets(expression):
    """The nets of one port connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [part for part in (item.strip() for item in expression[1:-1].split(",")) if part]
    return [expression]


def parse_connections(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 1
        index = open_paren + 1
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[pin] = split_nets(" ".join(text[open_paren + 1:index - 1].split()))
        position = index


def read_netlist(path):
    """Ports and instances of the one flat module that write_verilog gives."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        raise CheckError(f"{path} does not hold exactly one module")

    ports = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        alias = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if alias:
            instances.append(Instance("assign", f"assign {alias.group(1)}",
                                      {"Y": [alias.group(1)], "A": [alias.group(2)]}))
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high else 0
            ports[name] = (direction, width)
            continue
        header = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not header:
            raise CheckError(f"cannot read statement: {statement[:80]}")
        master, name, body = header.groups()
        instances.append(Instance(master, name, parse_connections(body)))
    return ports, instances


def port_bits(ports, direction):
    bits = []
    for name, (port_direction, width) in ports.items():
        if port_direction != direction:
            continue
        bits.extend([f"{name}[{bit}]" for bit in range(width)] if width else [name])
    return bits


def kit_modules(flow_home):
    """Module and primitive texts of the kit's RVT models, by name."""
    modules = {}
    primitives = {}
    for file_name in KIT_FILES:
        path = os.path.join(flow_home, KIT_CELLS, file_name)
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} not found")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+) .*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def output_pins(module_text):
    return set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", module_text, re.M))


def write_cell_library(instances, flow_home, path, own_models=()):
    """A run-time copy of the kit models for every cell the netlist uses.

    The kit ships RVT models only, so each LVT and SLVT cell gets the RVT model under its
    own name. Timing checks are dropped, and the delayed_ nets that they would drive are
    joined to the pins. Returns the output pins of every master.
    """
    modules, primitives = kit_modules(flow_home)
    own = set(own_models)
    masters = {}
    for instance in instances:
        masters.setdefault(instance.master, []).append(instance)

    texts = []
    outputs = {"assign": {"Y"}}
    for master, users in sorted(masters.items()):
        if master in own or master == "assign":
            continue
        flavour = FLAVOUR.match(master)
        model = modules.get(f"{flavour.group(1)}_R") if flavour else None
        if model is None:
            # Tap and filler cells have no model and no pins
            if all(not instance.pins for instance in users):
                texts.append(f"module {master} ();\nendmodule\n")
                outputs[master] = set()
                continue
            raise CheckError(f"no simulation model for {master} ({len(users)} instances)")
        model = re.sub(r"^module \w+", f"module {master}", model)
        model = re.sub(r"^\s*specify\b.*?^\s*endspecify\n", "", model, flags=re.S | re.M)
        inputs = re.findall(r"^\s*input\s+([\w\s,]+);", model, re.M)
        joins = [f"\tassign delayed_{pin} = {pin};\n" for line in inputs for pin in re.split(r"[\s,]+", line.strip())
                 if re.search(rf"\bdelayed_{pin}\b", model)]
        model = model.replace("\nendmodule", "\n" + "".join(joins) + "endmodule")
        model = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                       rf"\1buf #{CLOCK_TO_OUTPUT_NS} (\2, \3);", model, flags=re.M)
        texts.append(model + "\n")
        outputs[master] = output_pins(model)

    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        handle.write("\n".join(texts))
    return outputs


def sram_outputs(root):
    outputs = {}
    for relative in SRAM_MODELS:
        path = os.path.join(root, relative)
        if not os.path.isfile(path):
            raise CheckError(f"SRAM model {path} not found")
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^module (\w+)", text, re.M).group(1)
        outputs[name] = output_pins(text)
    return outputs


def drivers_and_loads(instances, outputs):
    """Net to (instance, pin) of its driver, and net to its load pins."""
    drivers = {}
    loads = {}
    for instance in instances:
        cell_outputs = outputs.get(instance.master)
        if cell_outputs is None:
            raise CheckError(f"no pin directions for {instance.master}")
        for pin, nets in instance.pins.items():
            for bit, net in enumerate(reversed(nets)):
                pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                if pin in cell_outputs:
                    if net in drivers:
                        raise CheckError(f"net {net} has two drivers")
                    drivers[net] = (instance, pin_bit)
                else:
                    loads.setdefault(net, []).append((instance, pin_bit))
    return drivers, loads


def write_copy(path, source, cuts):
    """A copy of the netlist in which each (instance, pin) of cuts is left unconnected."""
    with open(source) as handle:
        text = handle.read()
    for instance, pin in cuts:
        header = f" {instance.master} {instance.name} "
        start = text.find(header)
        if start < 0 or text.find(header, start + 1) >= 0:
            raise CheckError(f"cannot find {instance.name} once in {source}")
        end = text.index(";", start)
        statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", text[start:end])
        if count != 1:
            raise CheckError(f"cannot find pin {pin} of {instance.name}")
        text = text[:start] + statement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def run_icarus(work, tops, sources, arguments, log_name, timeout):
    """Compile and run with Icarus; the simulation's own lines go to its log."""
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode:
            raise CheckError(f"{tool} not found")
    program = os.path.join(work, f"{tops[0]}.vvp")
    log = os.path.join(work, log_name)
    start = time.time()
    roots = [option for top in tops for option in ("-s", top)]
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", program] + roots + sources,
                                 capture_output=True, text=True, timeout=timeout)
    compiled = time.time()
    if compile_run.returncode:
        with open(log, "w") as handle:
            handle.write(compile_run.stdout + compile_run.stderr)
        raise CheckError(f"iverilog failed, see {log}: {compile_run.stderr.strip()[:300]}")
    try:
        simulation = subprocess.run(["vvp", "-n", program] + arguments, capture_output=True,
                                    text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    if simulation.returncode:
        raise CheckError(f"vvp stopped with status {simulation.returncode}, see {log}")
    print(f"INFO icarus compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s")
    return simulation.stdout
