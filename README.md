# einbeck-brs

einbeck-brs is the barrier reduction slice of a 64-port scale-up accelerator switch. Four ingress lanes take arrival flits from the switch's ingress crossbar, a 4x8 request crossbar spreads them over eight banks of barrier state (three single-port SRAMs each, 256 groups a bank), every arrival is answered with a status on its lane's response port six cycles after it is taken, and completed barriers leave through four release engines toward multicast replication. Member masks and group state are written over AHB-Lite on the fabric clock. The block is one flat level, `einbeck_brs`, in ASAP7 at 1.1 GHz, with 24 SRAM macros laid out around the crossbar.

![Placed layout](runs/place.png)

The picture is the placed design of run 4 (`runs/runs.rst`): north bank row (banks 0 to 3), the spine with the lanes and crossbar, south bank row (banks 4 to 7), the west zone with the lanes and the AHB slave, and the east zone with the completion queues and release engines.

## Status

The design is **not signed off**. The RTL, its testbench, the Murphi models, the constraints of both modes and the flow through the clock tree are in place. The scripts for routing, fill and GDS are written, but no routed database, GDS or final netlist of the committed flow exists yet, so every layout, timing and deck check of `signoff` is open and listed in `signoff/pending`, and `make signoff` has not been run. The outline is not frozen yet.

| target | specification | measured | from |
|---|---|---|---|
| banks | 6 to 8 | 8 | bench `test=workload`, `FIGURE banks` |
| arrivals per cycle, sustained | BANKS/2 = 4, at least 0.995 of it | 4.000 | bench `test=workload` |
| release messages per cycle, sustained | 4, at least 0.995 of it | 4.000 | bench `test=workload` |
| status latency, farthest bank | at most 8 cycles | 6 | bench `test=latency` |
| status latency spread over banks | 0 | 0 (6 to 6) | bench `test=latency` |
| core_clk setup WNS, slow corner | 0 at sign-off (-45 ps at placement) | +5.7 ps placed with ideal clocks; -1.1 ps after the clock tree and repair | run 4 |
| hold WNS, fast corner | 0 | -12.0 ps after the clock tree and hold repair (TNS -128.5 ps) | run 4 |
| utilization at floorplan | 56% | 56.0% (61% after the clock tree) | run 4 |
| outline aspect | 1.0 to 1.3 | 1.151 (core 226.15 x 196.56 um, die 228.31 x 198.72 um) | run 4 |
| SLVT share of cells | at most 28% | 0.0% of logic cells placed | run 4 |
| cells | about 50,000 | 48,516 placed (38,231 logic), 54,019 after the clock tree | run 4 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

The figures come from the commit that adds this table and the runs recorded in `runs/`.

## Known weaknesses

- The committed flow is not routed yet, so no sign-off check beyond the function group and the early run has judged the design.
- One control mutant survives in some draws: the write-back flag of the state word held after its write (`brs_bank`) only repeats a write of the same word, which no port shows.
- The fabric-reset run (second-review case S1) passes, and it also passes with the counted wait after `hresetn` cut to one cycle, so it shows the case handled but not the wait to be needed (see "einbeck-brs design review").
- The bench runs at `BANKS = 8` only. Six and seven banks elaborate and passed a smoke test, but the sustained rate at those sizes has not been shown.

## Test

```
make ci
```

`.ci/run` installs what is missing and runs its four steps one by one, closing with a count of them. They are:

- `signoff run signoff/einbeck_brs.toml --only lock,design,bench,coverage,mutants`: the limits, the design description, every bench run on the RTL, line and branch coverage, and the mutants;
- the flow through global placement (`make flow-ci`), whose last script fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed database, for the constraints and taps in both modes;
- `scripts/check_floorplan.tcl`, our own check of the placed design against the floorplan and scan targets (utilization, keep-outs, pin sides and lane order, macro orientation, nine chains, routing layers).

`make model` runs the two Murphi models (outside CI, about three minutes). `make signoff` runs the whole sign-off.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The flow uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine, and the ASAP7 platform where it lies under `$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's `rumur`.

Our own checks cover what `signoff` does not: the scan shift simulation through every chain (`make scan-sim`) and the four-state simulation of the control outputs after reset (`make four-state-sim`), both on the final netlist and each shown failing on a broken netlist (`make scan-sim-broken`, `make four-state-sim-broken`), and the floorplan check above (`make check-floorplan-broken` shows it failing). The design is one flat level, so no flat timing across levels is needed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model of the barrier rules, SRAM models |
| `model/` | Murphi models of the barrier protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk` |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bench cases written from the models' counterexamples |
