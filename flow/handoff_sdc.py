"""Interface constraints for integration, from the functional constraints as the timer holds them."""

import re
import sys
from collections import defaultdict

INTERFACES = [
    ("clocks", ["core_clk", "hclk"]),
    ("arrival lanes", ["arr_valid", "arr_flit", "arr_ready"]),
    ("response lanes", ["rsp_valid", "rsp_status"]),
    ("release lanes", ["rel_valid", "rel_credit", "rel_msg"]),
    ("reset", ["core_rst_n"]),
    ("AHB-Lite", ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
                  "hreadyout", "hresp", "hrdata"]),
    ("scan chains", ["scan_in", "scan_out", "scan_en"]),
]
INTERNAL = ("set_max_delay", "set_false_path", "set_multicycle_path", "set_min_delay")


def number(text):
    value = float(text)
    return f"{value:.4f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def ports_in(line):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", line)


def split_port(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_list(names, widths):
    """Ports as bus patterns where a whole bus shares the setting, in a stable order."""
    buses = defaultdict(list)
    for name in names:
        base, bit = split_port(name)
        buses[base].append(bit)
    terms = []
    for base in sorted(buses, key=interface_rank):
        bits = buses[base]
        if bits == [None]:
            terms.append(base)
        elif len(bits) == widths[base]:
            terms.append(f"{base}[*]")
        else:
            terms.extend(f"{base}[{bit}]" for bit in sorted(bits))
    return "[get_ports {" + " ".join(terms) + "}]"


def interface_rank(base):
    for rank, (_, members) in enumerate(INTERFACES):
        if base in members:
            return (rank, members.index(base))
    raise SystemExit(f"error: port {base} belongs to no interface")


def main(plain, output):
    clocks, uncertainty, derates, cases, drivers, loads = [], [], [], [], defaultdict(list), defaultdict(list)
    delays = defaultdict(list)
    internal = 0
    limits = 0
    widths = defaultdict(int)
    for line in commands(plain):
        word = line.split()[0]
        if word == "current_design":
            continue
        if word == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise SystemExit(f"error: clock not understood: {line}")
            clocks.append((match.group(1), number(match.group(2)), match.group(3)))
        elif word == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
            uncertainty.append((match.group(3), match.group(1), number(match.group(2))))
        elif word == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line)
            if match:
                derates.append((match.group(1), number(match.group(2))))
            elif "[get_lib_cells" not in line:
                raise SystemExit(f"error: derate not understood: {line}")
        elif word == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
            cases.append((match.group(2), match.group(1)))
        elif word == "set_driving_cell":
            match = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise (\S+) "
                                 r"-input_transition_fall (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match or number(match.group(3)) != "0" or number(match.group(4)) != "0":
                raise SystemExit(f"error: driver not understood: {line}")
            drivers[(match.group(1), match.group(2))].append(match.group(5))
        elif word == "set_load":
            match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            loads[number(match.group(1))].append(match.group(2))
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(rf"{word} (\S+) -clock \[get_clocks \{{(\S+)\}}\] -(min|max) -add_delay "
                                 r"\[get_ports \{(\S+)\}\]", line)
            if not match:
                raise SystemExit(f"error: port delay not understood: {line}")
            delays[(match.group(4), word)].append((match.group(2), match.group(3), number(match.group(1))))
        elif word == "set_max_transition":
            # The block's own bound on its output transitions, which its model's tables already meet
            limits += 1
        elif word in INTERNAL:
            if ports_in(line):
                raise SystemExit(f"error: exception on a port: {line}")
            internal += 1
        else:
            raise SystemExit(f"error: command not handled: {line}")
        for name in ports_in(line):
            base, bit = split_port(name)
            if bit is not None:
                widths[base] = max(widths[base], bit + 1)

    text = [
        "# einbeck_brs interface constraints, generated by flow/handoff_sdc.py from constraints/func.sdc",
        "# Times in ps and capacitances in fF. Each port budget counts from its clock's edge at the",
        "# block's clock pin. The timing model's arcs hold the block's clock insertion, so the top's",
        "# tree must bring the clock to that pin early by the insertion the model gives, as the",
        "# sign-off budgets count from the mean clock arrival at the block's registers.",
        "",
        "# Clocks",
    ]
    for name, period, port in clocks:
        text.append(f"create_clock -name {name} -period {period} [get_ports {port}]")
    for name, kind, value in uncertainty:
        text.append(f"set_clock_uncertainty -{kind} {value} [get_clocks {name}]")

    text += ["", "# On-chip variation, outside the block only, since the model carries the block's own"]
    for side, value in derates:
        text.append(f"set_timing_derate -{side} {value}")
    for side in ("early", "late"):
        text.append(f"set_timing_derate -cell_delay -{side} 1.0 [get_lib_cells */einbeck_brs]")

    text += ["", "# Functional mode"]
    for port, value in cases:
        text.append(f"set_case_analysis {value} [get_ports {port}]")

    text += ["", "# Port drivers and loads"]
    inputs = {name for names in drivers.values() for name in names}
    inputs |= {port for port, word in delays if word == "set_input_delay"}
    outputs = {name for names in loads.values() for name in names}
    outputs |= {port for port, word in delays if word == "set_output_delay"}
    for (cell, pin), names in drivers.items():
        ports = "[all_inputs]" if set(names) == inputs else port_list(names, widths)
        text.append(f"set_driving_cell -lib_cell {cell} -pin {pin} {ports}")
    for value, names in loads.items():
        ports = "[all_outputs]" if set(names) == outputs else port_list(names, widths)
        text.append(f"set_load {value} {ports}")

    # Budgets by clock and interface, each setting once for the ports that share it
    for clock, _, _ in clocks:
        for title, members in INTERFACES:
            groups = defaultdict(list)
            for (port, word), settings in delays.items():
                base, _ = split_port(port)
                if base not in members:
                    continue
                for setting in settings:
                    if setting[0] == clock:
                        groups[(word, setting[1], setting[2])].append(port)
            if not groups:
                continue
            text += ["", f"# {clock}: {title}"]
            for word, side in (("set_input_delay", "max"), ("set_input_delay", "min"),
                               ("set_output_delay", "max"), ("set_output_delay", "min")):
                for (command, kind, value), names in sorted(groups.items()):
                    if (command, kind) == (word, side):
                        text.append(f"{word} -clock {clock} -{side} {value} {port_list(names, widths)}")

    covered = {port for port, _ in delays}
    for base in widths:
        interface_rank(base)
    with open(output, "w") as sdc:
        sdc.write("\n".join(text) + "\n")
    print(f"{output}: {len(clocks)} clocks, {len(covered)} ports with budgets, "
          f"{internal} exceptions inside the block and {limits} transition limits of its own left out")


if __name__ == "__main__":
    main(*sys.argv[1:])
