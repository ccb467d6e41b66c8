#!/usr/bin/env python3
# Four-state reset simulation of the gate netlist: no control output may stay unknown
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = [("arr_ready", 4), ("rsp_valid", 4), ("rel_valid", 4), ("hreadyout", 1), ("hresp", 1)]
SWEEP_CYCLES = 256


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut-reset", default=None, help="reset port whose loads are left open in a copy")
    parser.add_argument("--reset-cycles", type=int, default=40)
    parser.add_argument("--run-cycles", type=int, default=SWEEP_CYCLES + 200)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        gates.fail_to_run("FLOW_HOME is not set")
    os.makedirs(options.work, exist_ok=True)

    trace = os.path.join(options.work, "control_outputs.txt")
    try:
        netlist = options.netlist
        ports, instances = gates.read_netlist(netlist)
        library = os.path.join(options.work, "cells.v")
        srams = gates.sram_outputs(ROOT)
        outputs = gates.write_cell_library(instances, flow_home, library, srams)
        outputs.update(srams)
        for name, width in OUTPUTS:
            if ports.get(name) != ("output", width if width > 1 else 0):
                raise gates.CheckError(f"the netlist has no output {name} of {width} bits")

        # Broken copy: every load of one reset port is left open
        if options.cut_reset:
            _, loads = gates.drivers_and_loads(instances, outputs)
            cuts = [(instance, pin) for instance, pin in loads.get(options.cut_reset, [])]
            if not cuts:
                raise gates.CheckError(f"{options.cut_reset} has no loads to cut")
            netlist = os.path.join(options.work, "broken.v")
            gates.write_copy(netlist, options.netlist, cuts)
            print(f"INFO {options.cut_reset} cut from {len(cuts)} pins in {netlist}")

        lines = gates.run_icarus(options.work, ["four_state_tb"],
                                 [library, os.path.join(ROOT, "tests/four_state_tb.v"), netlist]
                                 + [os.path.join(ROOT, model) for model in gates.SRAM_MODELS],
                                 [f"+reset_cycles={options.reset_cycles}", f"+run_cycles={options.run_cycles}",
                                  f"+trace={trace}"],
                                 "four_state.log", options.timeout)
        total = options.reset_cycles + options.run_cycles
        if f"DONE {total} cycles" not in lines:
            raise gates.CheckError("the simulation did not finish its cycles")
        with open(trace) as handle:
            rows = [line.split() for line in handle if line.strip()]
        if len(rows) != total:
            raise gates.CheckError(f"{len(rows)} trace lines for {total} cycles")
    except (gates.CheckError, OSError) as error:
        gates.fail_to_run(error)

    # The window starts in the first cycle with both resets released and runs to the end
    start = next((index for index, row in enumerate(rows) if row[1] == "1" and row[2] == "1"), None)
    if start is None or len(rows) - start < SWEEP_CYCLES + 64:
        gates.fail_to_run("the run leaves too few cycles after reset")
    window = rows[start:]
    print(f"INFO {netlist}: resets held {options.reset_cycles} core cycles, "
          f"outputs checked in the {len(window)} cycles after both are released")
    opened = next((index for index, row in enumerate(window) if row[3] == "1111"), None)
    print(f"INFO arr_ready " + (f"opens {opened} cycles after reset" if opened is not None else "never opens"))

    failures = 0
    for column, (name, width) in enumerate(OUTPUTS, start=3):
        for bit in range(width):
            label = f"{name}[{bit}]" if width > 1 else name
            values = [row[column][width - 1 - bit] for row in window]
            unknown = [index for index, value in enumerate(values) if value not in "01"]
            if unknown:
                failures += 1
                print(f"FAIL {label}: unknown in {len(unknown)} of {len(values)} cycles, "
                      f"first at cycle {unknown[0]} after release")
            else:
                print(f"PASS {label}: known in all {len(values)} cycles, last {values[-1]}")

    print(f"FOUR STATE {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
