# einbeck-brs

einbeck-brs is the barrier reduction slice of a 64-port scale-up accelerator switch. Four ingress lanes take arrival flits from the switch's ingress crossbar, a 4x8 request crossbar spreads them over eight banks of barrier state (three single-port SRAMs each, 256 groups a bank), every arrival is answered with a status on its lane's response port six cycles after it is taken, and completed barriers leave through four release engines toward multicast replication. Member masks and group state are written over AHB-Lite on the fabric clock. The block is one flat level, `einbeck_brs`, in ASAP7 at 1.1 GHz, with 24 SRAM macros laid out around the crossbar.

![Routed layout](runs/final.png)

The picture is the routed design of run 9 (`runs/release_1_0.rst`): north bank row (banks 0 to 3), the spine with the lanes and crossbar, south bank row (banks 4 to 7), the west zone with the lanes and the AHB slave, and the east zone with the completion queues and release engines.

## Status

The design is **signed off** at commit 2a71b55: `make signoff` (run 9) gave SIGNOFF PASS with `signoff/pending` empty, and our own checks passed on its netlist and views. Run 7, on an empty build folder at commit f0aed26, missed only the clock pin slew limit by 1.3 ps on 11 queue-entry registers; runs 8 and 9 mended it by ECO on the same routed database (`runs/release_1_0.rst`). Release 1.0 is signed off: `signoff run signoff/einbeck_brs.toml --release` on run 9's build folder at commit 2aa84e2 gave SIGNOFF PASS, 30 checks passed, among them `rebuilt`, which holds the committed hand-off views in `handoff/` to run 9's rebuild, and `record`. The hand-off views are listed in "einbeck-brs integration notes".

| target | specification | measured | from |
|---|---|---|---|
| banks | 6 to 8 | 8 | bench `test=workload`, `FIGURE banks` |
| arrivals per cycle, sustained | BANKS/2 = 4, at least 0.995 of it | 4.000 | bench `test=workload` |
| release messages per cycle, sustained | 4, at least 0.995 of it | 4.000 | bench `test=workload` |
| status latency, farthest bank | at most 8 cycles | 6 | bench `test=latency` |
| status latency spread over banks | 0 | 0 (6 to 6) | bench `test=latency` |
| setup WNS, func, SS / TT / FF | at least 0 | +0.05 / +202.2 / +242.8 ps, TNS 0 | run 9 |
| hold WNS, func, SS / TT / FF | at least 0 | +3.4 / +6.9 / +1.1 ps, TNS 0 | run 9 |
| setup and hold WNS, shift | at least 0 | +5.62 ns setup, +1.1 ps hold (FF) | run 9 |
| static IR drop, VDD / VSS | at most 3% | 2.19% (15.4 mV) / 2.07% (14.5 mV) | run 9 |
| DRC, LVS | clean | 0 judged markers, 0 shorts, 0 opens of 44,408 nets | run 9 |
| global route overflow | 0 | 0 on every layer | run 9 |
| clock pin slew at TT | at most 60 ps | 59.2 ps at worst, 0 of 9,250 pins over | run 9 |
| port register skew | within 5% of the period (45.5 ps) of the mean, every corner | 16.6 ps at SS, 15.0 at TT, 14.6 at FF | run 9 |
| core_clk skew at SS (specification, clock tree) | registers within 60 ps; SRAM clock pins 0 to 60 ps ahead of the registers' mean | registers 40.9 ps; SRAM pins 24.0 to 48.9 ps ahead of the registers' mean, window 0 to 60 ps | run 9, `make design-targets` |
| utilization | 56% at floorplan | 56.05% at the floorplan (56% to the whole percent), 60.2% routed | run 9 |
| outline | aspect 1.0 to 1.3, die area at most 45,371 um2 | die 228.31 x 198.72 um (45,370 um2), aspect 1.151 | run 9 |
| SLVT share of logic cells | at most 28% | 0.6% | run 9 |
| cells | about 50,000 planned, an estimate; corrected to the synthesized netlist at eight banks | 35,458 after synthesis at eight banks, the corrected planned size; placed: 36,293 logic, 1,787 clock tree, 1,184 hold buffers (226 on scan links, 973 on functional paths, about 400 of those behind the arrival ports), 3,824 repair and port buffers, 10,261 taps, 24 SRAMs, and fill | run 9 |

The figures come from run 9 (`make signoff THREADS=12`, commit 2a71b55), which redid the ECO, final and GDS stages of run 7's build folder; every stage up to routing is run 7's, made from an empty build folder at commit f0aed26, and unchanged since by content.

## RTL freeze

The RTL was frozen at commit 574e1f7, with the outline (die 228.31 x 198.72 um, core 226.15 x 196.56 um, 56% utilization at the floorplan, aspect 1.151). The first whole sign-off (run 6) then gave two reasons for a change, and the RTL was changed once after freeze, at commit c278988:

- the `rtl` check could not decide the completion-queue entries behind 24 group bits that synthesis made constant, because a bank formed the group number itself. Banks and queues now carry only the index, and the release engine forms the group number;
- the `clocks` check failed on clock pin slew at the bank's stage-3 lane registers, which the placer puts by the lanes because the lane field only passes through the bank. The lane stages now load on every edge.

The outline did not move. The new netlist fills 56.05% of the frozen core, which the floorplan stage reads as 56%.

## Known weaknesses

- Setup at SS is met by 0.05 ps. The worst paths are in the compute stage (`event_mask` and `current_slot` to `result_bitmap`), and the ECO's threshold swaps closed the last 10.5 ps.
- The clock pin slew limit is met on two queue-entry leaf nets only through the ECO (their buffers SLVT, the flip-flops RVT), because the tree builder placed their leaf buffers about 30 um from the registers. The leaf placement itself was not corrected.
- Balancing raises the mean core_clk arrival by about 90 ps, which the 5% variation charges on the part of two clock paths that differ.
- The Liberty model has one clock-to-output per arc, the latest, so a hold check at the top against it is optimistic by up to 48 ps on functional outputs at FF and up to 93 ps on scan outputs (integration notes, Limits of the views).
- The skew budget's window for the SRAMs' planned advance was set after run 7 showed that counting the advance as skew mixed the two (`runs/release_1_0.rst`).
- The ECO mends setup, hold and clock slew by threshold swaps only. A miss that needs new cells would stay for the next run of the flow.
- In other draws of the mutants check the all-module score can fall below its bar: with seed 3 it was 25 of 30 (bar 26), with survivors in the round-robin priority mask, the configuration port's `previous_request`, a synchronous reset and a queue's `push_skip`. The default draw, which CI runs, catches 30 of 30 and 20 of 20.
- The fabric-reset run (second-review case S1) passes, and it also passes with the counted wait after `hresetn` cut to one cycle, so it shows the case handled but not the wait to be needed (see "einbeck-brs design review").
- The bench runs at `BANKS = 8` only. A trial copy of the bench at six banks failed in its own set-up, on the frozen RTL as well, so neither the bench nor the sustained rate has been shown below eight banks.
- The netlist after the RTL change fills 56.05% of the frozen core, which the floorplan stage reads to the whole percent as the specification's 56%.

## Test

```
make ci
```

`.ci/run` installs what is missing and runs its four steps one by one, closing with a count of them (about 7 minutes on this machine). They are:

- `signoff run signoff/einbeck_brs.toml --only lock,design,bench,coverage,mutants`: the limits, the design description, every bench run on the RTL, line and branch coverage, and the mutants;
- the flow through global placement (`make flow-ci`), whose last script fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed database, for the constraints and taps in both modes;
- `scripts/check_floorplan.tcl`, our own check of the placed design against the floorplan and scan targets (utilization, keep-outs, pin sides and lane order, macro orientation, nine chains, routing layers).

`make model` runs the two Murphi models (outside CI, about three minutes). `make signoff` rebuilds the design to GDS, builds the hand-off views, runs the whole sign-off, then our own checks on the final netlist and on the views (about two and a half hours at 12 threads; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make handoff` builds and checks the hand-off views alone. `make congestion-map` draws the final netlist's global-route congestion.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. `make signoff` also needs, on the path: GNU make, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (`iverilog`, `vvp`), KLayout with its Python module (`$PYTHON_EXE`), Python 3, `xvfb-run` (Debian's `xvfb`, for the layout pictures that the flow saves, which stop without a display), and `gzip`, `sha256sum` and `awk` from the base system, with the ASAP7 platform where it lies under `$FLOW_HOME/platforms/asap7`. `.ci/run` installs `make`, `python3` and `xvfb` when they are missing. The Murphi models need Debian's `rumur`.

Our own checks cover what `signoff` does not: the scan shift simulation through every chain (`make scan-sim`) and the four-state simulation of the control outputs after reset (`make four-state-sim`), both on the final netlist and each shown failing on a broken netlist (`make scan-sim-broken`, `make four-state-sim-broken`); the SLVT share and the core_clk skew budget, with clock insertion at the registers, the SRAM clock pins and the port registers and the placed cells by class (`make design-targets`, shown failing on a broken copy by `make design-targets-broken`); the hand-off views against the database, the flat block's timing and each other (`make handoff`, shown failing on six broken copies by `make handoff-check-broken`); and the floorplan check above, which also holds the spare cells (`make check-floorplan-broken` shows it failing on a turned SRAM and on an unclocked spare flip-flop). The design is one flat level, so no flat timing across levels is needed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model of the barrier rules, SRAM models |
| `model/` | Murphi models of the barrier protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk`, and the hand-off views |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `handoff/` | the committed hand-off views (LEF, Liberty at SS, TT and FF, integration SDC, pin order), generated by `make handoff` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bench cases written from the models' counterexamples |
