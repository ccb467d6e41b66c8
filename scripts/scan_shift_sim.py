#!/usr/bin/env python3
# Scan shift simulation of every chain in the gate netlist
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 9
CHAIN_CLOCKS = ["core_clk"] * 8 + ["hclk"]
BUFFER = re.compile(r"^(BUF|HB\d|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Barker code, then the chain number, then alternating bits. A chain that is one flop
# short or long, or crossed with another, shows a different stream.
MARKER = [1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1]
PATTERN_BITS = 64


def chain_pattern(chain):
    number = [(chain >> bit) & 1 for bit in (3, 2, 1, 0)]
    alternating = [(index + 1) % 2 for index in range(PATTERN_BITS - len(MARKER) - len(number))]
    return MARKER + number + alternating


def trace_chain(chain, drivers, scan_flops):
    """Walk from scan_out back to scan_in: flops tail first, inverters on the way, and a fault."""
    flops = []
    inverters = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        driver = drivers.get(net)
        if driver is None:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != f"scan_in[{chain}]":
                    return flops, inverters, f"starts at {net}"
                return flops, inverters, None
            return flops, inverters, f"net {net} has no driver"
        instance, pin = driver
        if instance.name in seen:
            return flops, inverters, f"loops at {instance.name}"
        seen.add(instance.name)
        if instance.name in scan_flops and pin == "QN":
            flops.append(instance)
            net = instance.pins["SI"][0] if instance.pins.get("SI") else f"(open SI of {instance.name})"
        elif BUFFER.match(instance.master):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.master):
            inverters += 1
            net = instance.pins["A"][0]
        else:
            return flops, inverters, f"passes {instance.master} {instance.name}"


def clock_root(net, drivers, cache):
    """The clock port behind a flop's clock pin, through buffers and clock gates."""
    start = net
    path = []
    while net not in cache:
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            cache[net] = net
            break
        instance, _ = driver
        if instance.master.startswith("ICG"):
            net = instance.pins["CLK"][0]
        elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = instance.pins["A"][0]
        else:
            cache[net] = f"{instance.master} output"
            break
    for step in path:
        cache[step] = cache[net]
    return cache[start]


def read_chain_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+)$", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif current is not None and line.startswith("  "):
                chains[current].append(line.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain-report", default="")
    parser.add_argument("--break-chain", type=int, default=None)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        gates.fail_to_run("FLOW_HOME is not set")
    os.makedirs(options.work, exist_ok=True)

    try:
        netlist = options.netlist
        ports, instances = gates.read_netlist(netlist)
        library = os.path.join(options.work, "cells.v")
        sram_models = gates.sram_outputs(ROOT)
        outputs = gates.write_cell_library(instances, flow_home, library, sram_models)
        outputs.update(sram_models)
        drivers, _ = gates.drivers_and_loads(instances, outputs)
        scan_flops = {instance.name: instance for instance in instances if instance.master.startswith("SDF")}

        srams = [instance for instance in instances if instance.master in sram_models]
        if not srams:
            raise gates.CheckError("the netlist has no SRAM")

        # Broken copy: the middle flop of one chain loses its scan input, and the first
        # SRAM its chip enable
        if options.break_chain is not None:
            flops, _, fault = trace_chain(options.break_chain, drivers, scan_flops)
            if fault or not flops:
                raise gates.CheckError(f"chain {options.break_chain} cannot be cut: {fault}")
            victim = flops[len(flops) // 2]
            netlist = os.path.join(options.work, "broken.v")
            gates.write_copy(netlist, options.netlist, [(victim, "SI"), (srams[0], "ce_in")])
            print(f"INFO chain {options.break_chain}: SI of {victim.name} left open in {netlist}")
            print(f"INFO ce_in of {srams[0].name} left open")
            ports, instances = gates.read_netlist(netlist)
            drivers, _ = gates.drivers_and_loads(instances, outputs)
            scan_flops = {instance.name: instance for instance in instances if instance.master.startswith("SDF")}

        report = read_chain_report(options.chain_report) if options.chain_report else None
        if options.chain_report and not report:
            raise gates.CheckError(f"no chains in {options.chain_report}")
    except (gates.CheckError, OSError) as error:
        gates.fail_to_run(error)

    # Chains traced in the netlist
    print(f"INFO {netlist}: {len(instances)} instances, {len(scan_flops)} scan flops")
    failures = 0
    chains = []
    chained = set()
    clock_cache = {}
    for chain in range(CHAINS):
        flops, inverters, fault = trace_chain(chain, drivers, scan_flops)
        flops.reverse()
        chained.update(flop.name for flop in flops)
        clocks = sorted({clock_root((flop.pins.get("CLK") or ["open"])[0], drivers, clock_cache) for flop in flops})
        inverted = (len(flops) + inverters) % 2 == 1
        if fault is None and clocks != [CHAIN_CLOCKS[chain]]:
            fault = f"runs on {', '.join(clocks) or 'no clock'}, not on {CHAIN_CLOCKS[chain]} alone"
        if fault is None and report is not None:
            names = [flop.name.lstrip("\\") for flop in flops]
            listed = report.get(chain, [])
            if names != listed:
                position = next((index for index, pair in enumerate(zip(names, listed)) if pair[0] != pair[1]),
                                min(len(names), len(listed)))
                fault = (f"differs from the chain report at flop {position} "
                         f"({len(names)} flops traced, {len(listed)} reported)")
        chains.append({"flops": flops, "inverted": inverted, "fault": fault, "clock": "/".join(clocks)})
        print(f"INFO chain {chain}: {len(flops)} flops on {'/'.join(clocks) or 'no clock'}, "
              f"{inverters} inverters, scan_out {'inverted' if inverted else 'true'}"
              + (f", broken: {fault}" if fault else ""))

    # The spare flip-flops (spare_*) stay off the chains by design; any other flop off a chain fails
    spares = sorted(name for name in set(scan_flops) - chained if name.lstrip("\\").startswith("spare_"))
    unchained = sorted(set(scan_flops) - chained - set(spares))
    if unchained:
        print(f"FAIL {len(unchained)} scan flops are on no chain, for example {unchained[0]}")
        failures += 1
    if spares:
        print(f"INFO {len(spares)} spare flip-flops off the chains, as specified")

    # Shift: every chain's pattern from the first cycle, then zeros
    patterns = [chain_pattern(chain) for chain in range(CHAINS)]
    shifts = max(len(chain["flops"]) for chain in chains) + PATTERN_BITS + 8
    stimulus = os.path.join(options.work, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(shifts):
            word = "".join(str(patterns[chain][cycle]) if cycle < PATTERN_BITS else "0"
                           for chain in reversed(range(CHAINS)))
            handle.write(word + "\n")
    # Every SRAM chip enable must read 0 at each falling edge of the shift
    monitor = os.path.join(options.work, "sram_enable_monitor.v")
    with open(monitor, "w") as handle:
        handle.write("`timescale 1ns/10ps\nmodule sram_enable_monitor;\n")
        handle.write(f"  integer enabled [0:{len(srams) - 1}];\n  integer index;\n")
        handle.write(f"  initial for (index = 0; index < {len(srams)}; index = index + 1) enabled[index] = 0;\n")
        handle.write("  always @(negedge scan_shift_tb.core_clk) begin\n")
        for index, sram in enumerate(srams):
            handle.write(f"    if (scan_shift_tb.dut.{sram.name} .ce_in !== 1'b0) "
                         f"enabled[{index}] = enabled[{index}] + 1;\n")
        handle.write("  end\n  final begin\n")
        for index, sram in enumerate(srams):
            handle.write(f'    $display("ENABLE {index} %0d", enabled[{index}]);\n')
        handle.write("  end\nendmodule\n")

    trace = os.path.join(options.work, "scan_out.txt")
    try:
        lines = gates.run_icarus(options.work, ["scan_shift_tb", "sram_enable_monitor"],
                                 [library, os.path.join(ROOT, "tests/scan_shift_tb.v"), monitor, netlist]
                                 + [os.path.join(ROOT, model) for model in gates.SRAM_MODELS],
                                 [f"+shifts={shifts}", f"+stimulus={stimulus}", f"+trace={trace}"],
                                 "scan_shift.log", options.timeout)
        if f"DONE {shifts} shifts" not in lines:
            raise gates.CheckError("the simulation did not finish its shifts")
        with open(trace) as handle:
            words = [line.strip() for line in handle if line.strip()]
        if len(words) != shifts:
            raise gates.CheckError(f"{len(words)} scan_out words for {shifts} shifts")
    except (gates.CheckError, OSError) as error:
        gates.fail_to_run(error)

    # Judge each chain. Line s - 1 of the trace is scan_out after s shifts. The flops start
    # unknown, so scan_out must be unknown up to the chain's length and then give the pattern.
    for chain in range(CHAINS):
        stream = [word[CHAINS - 1 - chain] for word in words]
        length = len(chains[chain]["flops"])
        inversion = int(chains[chain]["inverted"])
        expected = ["x"] * (length - 1) + [str(bit ^ inversion) for bit in patterns[chain]]
        observed = stream[:len(expected)]
        label = f"chain {chain} ({chains[chain]['clock']}, {length} flops)"
        if chains[chain]["fault"] is None and observed == expected:
            print(f"PASS {label}: pattern out {'inverted' if inversion else 'true'} after exactly {length} shifts")
            continue

        failures += 1
        found = None
        for start in range(1, shifts - PATTERN_BITS + 2):
            for polarity in (0, 1):
                window = [str(bit ^ polarity) for bit in patterns[chain]]
                if stream[start - 1:start - 1 + PATTERN_BITS] == window:
                    found = (start, polarity)
                    break
            if found:
                break
        known = next((index + 1 for index, value in enumerate(stream) if value in "01"), None)
        if found:
            seen = f"pattern out {'inverted' if found[1] else 'true'} after {found[0]} shifts"
        elif known is None:
            seen = f"scan_out unknown in all {shifts} shifts"
        else:
            seen = f"pattern never seen, scan_out first known after {known} shifts"
        fault = chains[chain]["fault"]
        print(f"FAIL {label}: {seen}, expected {'inverted' if inversion else 'true'} after {length}"
              + (f"; traced chain: {fault}" if fault else ""))

    enabled = {int(index): int(count) for index, count in re.findall(r"^ENABLE (\d+) (\d+)$", lines, re.M)}
    if len(enabled) != len(srams):
        gates.fail_to_run("the SRAM enable monitor did not report")
    for index, sram in enumerate(srams):
        if enabled[index]:
            failures += 1
            print(f"FAIL SRAM {sram.name}: chip enable not 0 in {enabled[index]} of {shifts} shift cycles")
    if not any(enabled.values()):
        print(f"PASS SRAM chip enables: all {len(srams)} held at 0 through {shifts} shift cycles")

    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
