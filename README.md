# einbeck-brs

einbeck-brs is the barrier reduction slice of a 64-port scale-up accelerator switch. Four ingress lanes take arrival flits from the switch's ingress crossbar, a 4x8 request crossbar spreads them over eight banks of barrier state (three single-port SRAMs each, 256 groups a bank), every arrival is answered with a status on its lane's response port six cycles after it is taken, and completed barriers leave through four release engines toward multicast replication. Member masks and group state are written over AHB-Lite on the fabric clock. The block is one flat level, `einbeck_brs`, in ASAP7 at 1.1 GHz, with 24 SRAM macros laid out around the crossbar.

![Placed and routed layout](runs/release_1_1_run22_layout.png)

The picture is release 1.1's layout of run 22 (run 23 added one port buffer at the south pins), cells in grey, spare cells in yellow and port cells in cyan, every SRAM named by its bank: north bank row (banks 0 to 3), the spine with the lanes and crossbar, south bank row (banks 4 to 7), the west zone with the lanes and the AHB slave, and the east zone with the completion queues and release engines.

## Status

All three delivered releases carry the core reset mends of commit fcefe84 (`runs/core_reset.rst`): after a core reset of one edge `arr_ready` stays low until E+259, a register read cut by a core reset ends in ERROR or OKAY with the register's value, and each engine's credits after a one-edge reset leave out the message that the downstream kept from E.

- **Release 1.1** (`einbeck_brs`, 8 credits). Laid out again from an empty build folder in run 22 and, in run 23, rebuilt from its ECO stage with the port-cell ECO (below). `signoff run signoff/einbeck_brs.toml --record` on run 23's folder gave SIGNOFF PASS (29 checks passed), and `--release` on the same folder then gave SIGNOFF PASS (30 checks passed, `rebuilt` 9 of 9 and `record` 25 of 25 among them).
- **Release 1.2** (`einbeck_brs_eco`, 12 credits, revision 1). Laid out for the first time from its own RTL (release 1.1's with `eco/rtl.patch`) in release 1.1's outline by release 1.1's stage scripts (`LAYOUT=release_1_2`), in run 23. `signoff run signoff/einbeck_brs_eco.toml --record` on run 23's folder gave SIGNOFF PASS (30 checks passed, `faults` 2 of 2 among them), and `--release` on the same folder then gave SIGNOFF PASS (31 passed, `rebuilt` 9 of 9, `record` 25 of 25 and `faults` 2 of 2 among them). Its views in `handoff/release_1_2` are run 23's. It replaces the metal-only change of release 1.1 that runs 13 and 14 made before the mends; that change's scripts stay in `eco/` and run at commit a44444f.
- **Release 2.0** (`einbeck_brs_compact`) is run 22's: `--record` and `--release` gave SIGNOFF PASS (29 and 30 checks passed, `rebuilt` 9 of 9, `record` 25 of 25 and `goals` 6 of 6 among them). Nothing of its flow changed in run 23: its stage hashes are run 22's.

Run 23 added a routed ECO stage to releases 1.1 and 1.2 (`flow/eco_ports.tcl`). The scan stage wires every scan enable to the `scan_en` port's own net, and in both layouts the route stage's repair had left 12 or 10 AHB-slave scan enables and a hold buffer on that net, up to 15.7 um from the pin. The stage puts a port buffer beside the pin and the far loads behind it, routes only the nets that change (the port's two and those that crossed the new buffer, 12 in each release) with every other net held, and then the threshold swaps follow on those wires. The same ECO now turns an SRAM's clock gate one flavour slower where its clock pin stands more than 58 ps ahead of the registers (release 1.2's bank 4 state SRAM, 61.2 ps). Our own checks pass on all three netlists and sets of views. The committed views in `handoff/` and `handoff/release_1_2` are run 23's and those in `handoff/release_2_0` run 22's, and `runs/signoff.csv` holds the sign-off figures of the runs above.

Release 2.0 (`runs/release_2_0.rst`) is release 1.1's RTL and bench in a smaller outline: die 208.224 x 196.02 um (40,816 um2) against release 1.1's 228.312 x 198.72 um (45,370 um2), 4,554 um2 or 10.0% less per slice. The side zones shrank to the 14 um macro clearance (14.04 um) and the spine by ten rows to 25.86 um, and the outline is frozen there; the compact configuration's goal holds `die_area_um2` to at most 40,817 um2. It starts at 63% utilization (62.62% in run 22, SRAMs included) where release 1.1 starts at 56% (56.27%). Function, pins, pin edges and pin order are release 1.1's, and its pin coordinates, supply straps (nine per rail) and boundary timing are its own ("einbeck-brs integration notes", section Release 2.0). Release 1.1 (`runs/release_1_1.rst`) gives the top an early and a late Liberty view per corner, a cell beside every port with outputs held to 40 ps, a buffer at each clock pin, clock leaf buffers among their registers, and 352 spare cells. Before the mends they were signed off with `--release` in runs 12 and 19; those runs' figures stay in their records. Release 1.0 (commit 2aa84e2, `runs/release_1_0.rst`) is superseded.

Release 3.0 (`runs/release_3_0.rst`), the 1.25 GHz speed grade of release 2.0 (`einbeck_brs_fast`, core_clk at 800 ps), is **not signed off**, and its work is paused. Its flow, own checks and sign-off configuration are in place (`LAYOUT=fast`), and CI builds it through global placement from the mended RTL. Its runs 20 and 21 were of the RTL before the mends: run 20 met 800 ps (setup +5.40 ps at SS, hold +7.0 ps at FF) but failed `routing`, `lvs` and `parasitics` at three cells that its ECO had widened, and run 21's incremental detailed route did not converge.

Figures of the delivered layouts, from sign-off on each run's folder (releases 1.1 and 1.2: run 23; release 2.0: run 22) and from `make design-targets` and the floorplan stage:

| figure | specification | release 1.1 | release 1.2 | release 2.0 |
|---|---|---|---|---|
| die area | at most 45,371 um2 (1.1, 1.2), 40,817 um2 (2.0) | 45,370 um2 (228.312 x 198.72 um) | 45,370 um2 (228.312 x 198.72 um) | 40,816 um2 (208.224 x 196.02 um) |
| utilization at the floorplan, routed | 56% (1.1, 1.2), 63% (2.0) | 56.27%, 60.6% | 56.27%, 60.5% | 62.62%, 67.4% |
| setup WNS, func, SS / TT / FF | at least 0 | +5.55 / +168.5 / +247.9 ps | +1.18 / +184.0 / +256.4 ps | +5.05 / +179.8 / +259.8 ps |
| hold WNS, func, SS / TT / FF | at least 0 | +9.1 / +12.1 / +2.39 ps | +1.03 / +7.86 / +0.13 ps | +16.2 / +9.0 / +2.65 ps |
| setup and hold WNS, shift | at least 0 | +5.49 ns, +3.3 ps (FF) | +5.54 ns, +0.13 ps (FF) | +5.50 ns, +4.6 ps (FF) |
| static IR drop, VDD / VSS | at most 3% | 2.20% / 2.16% | 2.20% / 2.05% | 2.32% / 2.18% |
| DRC, LVS | clean | 0 markers; 0 shorts, 0 opens of 44,859 nets | 0 markers; 0 shorts, 0 opens of 44,542 nets | 0 markers; 0 shorts, 0 opens of 44,776 nets |
| clock pin slew at TT | at most 60 ps | 27.1 ps | 40.7 ps | 28.3 ps |
| port register skew, core_clk, SS | within 45.5 ps | 17.5 ps | 19.1 ps | 17.9 ps |
| core_clk skew at SS; SRAM clock advance | 60 ps; 0 to 60 ps | 48.9 ps; 11.6 to 49.6 ps | 56.6 ps; 13.3 to 51.5 ps | 40.3 ps; 18.2 to 48.0 ps |
| output transition into 5 fF, SS | at most 40 ps | 31.5 ps | 30.7 ps | 30.9 ps |
| cells on a port's net | within 5 um of the pin | 4.2 um | 4.0 um | 4.5 um |
| SLVT share | at most 28% | 0.6% | 0.6% | 0.7% |
| power at TT, leakage | | 100.5 mW, 3.17 mW | 100.5 mW, 3.17 mW | 100.4 mW, 3.17 mW |
| hand-off views against the flat block | within 2 ps | within 0.41 ps | within 0.43 ps | within 0.29 ps |
| arrivals and release messages per cycle, 8 banks | at least 0.995 of 4 | 4.000, 4.000 | 4.000, 4.000 | 4.000, 4.000 |
| status latency, spread over banks | at most 8 cycles, 0 | 6, 0 | 6, 0 | 6, 0 |

## RTL freeze

The RTL was frozen at commit 574e1f7, with the outline (die 228.31 x 198.72 um, core 226.15 x 196.56 um, 56% utilization at the floorplan, aspect 1.151). The first whole sign-off (run 6) then gave two reasons for a change, and the RTL was changed once after freeze, at commit c278988:

- the `rtl` check could not decide the completion-queue entries behind 24 group bits that synthesis made constant, because a bank formed the group number itself. Banks and queues now carry only the index, and the release engine forms the group number;
- the `clocks` check failed on clock pin slew at the bank's stage-3 lane registers, which the placer puts by the lanes because the lane field only passes through the bank. The lane stages now load on every edge.

The outline did not move. The new netlist fills 56.05% of the frozen core, and 56.28% with the port buffers and spare cells of release 1.1, which the floorplan stage reads as 56%. Release 1.1 changed no RTL: every test of the bench at 6, 7 and 8 banks passed on it.

## Known weaknesses

- Setup at SS is met by 5.55 ps in release 1.1, 1.18 ps in release 1.2 and 5.05 ps in release 2.0, and hold at FF by 2.39, 0.13 and 2.65 ps (runs 23 and 22). Release 1.2's worst paths are bank 0's `pending_bitmap` at SS and bank 0's `s4_epoch_previous[3]` at FF, release 1.1's bank 0's compute stage (`event_mask` to `result_bitmap`), release 2.0's the credit loop from engine 3's counter to queue 0's `head_done`. The ECO closed the last picoseconds by threshold swaps: 12 in release 1.1 and 14 in release 1.2.
- The scan stage (`flow/scan.tcl`) still connects every scan enable to the `scan_en` port's own net. Releases 1.1 and 1.2 mend the result by the port ECO of run 23; release 2.0 meets the port-cell rule only because its repair left a hold buffer alone on that net, and a new layout of it could need the same ECO, which its own ECO script does not run.
- The port ECO routes its nets in a scratch session and reads the spliced DEF back into a database. It sets again what the DEF does not carry and the later stages use (supply rules, kept cells, the layers' resistance and capacitance, global routes) and checks the counts and the layers' figures; anything else that the earlier stages keep only in the database is lost there. Its routing keeps 20 nm from held corners on M2 and M3 only.
- Release 1.2's clock tree came out with bank 4's state SRAM 61.2 ps ahead of the registers, over the 60 ps window; the ECO turned that SRAM's clock gate to RVT (now 51.5 ps). Its core_clk skew is 56.6 ps of the 60 ps budget (release 1.1: 48.9 ps).
- The compact layout's ECO (`flow/compact/eco.tcl`) still runs the setup repair that widened a cell in release 1.1's run 22, and its hold rounds still ask for a pin's slack while found paths are held, which stopped release 1.2's ECO on a timer assertion in run 23 (mended in `flow/eco.tcl`). Neither fired in release 2.0's run 22, and the script is left as it is, so that run 22's release 2.0 rebuilds from the committed scripts.
- Balancing raises the mean core_clk arrival by about 90 ps, which the 5% variation charges on the part of two clock paths that differ.
- The skew budget's window for the SRAMs' planned advance was set after run 7 showed that counting the advance as skew mixed the two (`runs/release_1_0.rst`).
- The ECO mends setup and hold by threshold swaps only. A miss that needs new cells would stay for the next run of the flow.
- Hold repair puts a hold buffer in front of 284 input port buffers. It stands at the pin, so the boundary rule holds, but the input's capacitance is the hold buffer's (integration notes).
- Four mutants in the non-default draws survive and cannot be seen at the outputs. The request synchronizer's first stage without reset and `bitmap_was_read` resetting high change nothing that is used before it is reloaded, the sweep with one index bit inverted writes every index in another order, and holding registers that load every cycle differ only for a master that breaks the AHB rule on `hwdata`. Scores: default draw 30/30 and 20/20, seed 3 29/30 and 20/20, seed 5 28/30 and 20/20, seed 7 30/30 and 19/20 (bars 26 and 14).
- The sign-off bench and gatesim run at 8 banks only. The 6- and 7-bank benches are our own builds (`make bench-banks`) and are not part of sign-off.
- The per-bank queues in the bench have eight places at every bank count, because Verilator 5.046 mixes up queues in unpacked arrays whose size is not a power of two.
- The first register access after either reset, and the one-cycle grant delay of a bank turn under lane traffic, are not timed exactly by the bench.
- Shift-mode timing at the ports rests on sign-off's shift-mode timing of the flat block; the views are checked in the functional mode only (integration notes).
- The hand-off views have been read by OpenSTA only.
- A thirteenth credit that arrives in the same cycle as a message, with the counter at 12, must not set the flag. Dropping `~sending` from the overflow condition is not caught by the patched bench, nor by release 1.1's for the ninth credit, because the bench decides the expected flag when it drives the pulse.
- The patched bench checks the revision at the start of every run, so on release 1.1's RTL every run fails there first and the credit checks are not reached; the credits fault shows those checks on their own.
- Releases 1.1, 1.2 and 2.0 keep thin hold margins at FF (+2.39, +0.13 and +2.65 ps in runs 23 and 22). A top that times the block flat among its neighbours can read hold inside it some picoseconds worse than the block alone; the block has not been timed inside a top here, so these margins are only the block's own.
- Release 2.0's worst IR point lies in the west zone (2.34% on VDD at x = 10.7 um), which is 14.4 um from the first VDD strap with feed points; the grid keeps release 1.1's pattern relative to the bank units, so the narrower zone lost the strap it had.
- The compact layout's own scripts are copies of release 1.1's with their outline figures read from `flow/compact/outline.tcl` (floorplan, global placement, ECO, floorplan check, design targets, view check). A fix to one copy must be carried to the other by hand, because release 1.1's stay as they are.
- `flow/route_layers.tcl` says that M2 and M3 are derated harder at global route, but it holds no command, so the global router works at 0% adjustment in every layout (its log shows `GRT-0022 Global adjustment: 0%`). It is part of release 1.1's frozen route stage and stays as it is; the figures in the run records are those of the flow as it runs.
- `make outline-derivation` attributes only registers and clock gates to units, because the flat netlist's combinational cells carry synthesis numbers (26,082 of 35,432 logic cells are unassigned).
- Release 3.0 is not signed off (Status). Its hold at 6 ps rests on a route-stage margin of 16 ps and on the ECO; the margin was set from release 1.1's record of the global routes' optimism (`runs/hold_margin.rst`), and `make hold-compare` has not yet been run on the speed grade's own routes. The clock-tree stage keeps release 1.1's 5 ps, since its script is frozen. The margin costs cells: run 20 placed 3,825 hold buffers against release 2.0's 1,233.
- Setup read 35 ps worse after the detailed route and extraction than on the speed grade's global routes (run 20), where release 2.0 read 19 ps worse, so the speed grade leans on the ECO's threshold swaps for its last picoseconds (75 in run 20).
- The speed grade's ECO times three corners. With the parasitics extracted in the same session, and when a pin's setup slack was asked for while found paths were held, the timer stopped on an assertion while it expanded a path, so the extraction runs in a session of its own and each path's pins are read out at once. The swaps for hold choose from the SS and FF paths only; TT is read in the figures and by the delay-cell repair, which times all three. The delay-cell path with its incremental route was tried on a copy of release 2.0's routed database with the detailed route left out; in run 20 no endpoint needed a delay cell.
- The speed grade ECO's incremental detailed route (`flow/fast/eco_hold.tcl`, for delay cells and for cells moved nearer their port pins) came out of its first pass with 575 markers over the whole die in run 21, for three moved cells, and had not converged when the run was stopped. The port cells are now placed at the global route, so that route is needed only for delay cells, and no run has yet needed one.
- The speed grade's detailed route left one M7 spacing marker between `hclk` and `hresetn` at the south pins in run 20; sign-off's DRC and routing checks did not list it.
- `eco/base_release_2_0.sha256` holds run 22's checksums of release 2.0's final DEF and netlist. `make compact-base-check` passes on run 22's own folder and `make compact-base-check-broken` fails on a changed netlist, but the check has not yet been run on an independent rebuild, and no base check has yet been shown failing on a copy whose base period is changed.
- After a core reset of one edge, a credit that the downstream returns at E+1 for the message it kept from E is ignored, and that engine stays one credit short until the next reset. The documents ask the downstream to return it at E+2 or later. The bench returns it at E+2 and E+7 only, so neither the loss at E+1 nor the dropping of credits sampled from R+1 to E is tested, and only engine 2 sends in those cases.
- Synthesis maps a unit differently when an unrelated module changes, because Yosys's cell names, and so the order of ABC's input, follow every module elaborated before it: an edit of the release engine alone made each bank 14 um2 larger. Release 1.1's netlist fills 56.27% of its frozen core, 0.23 points below the 56.5% at which its floorplan stage stops.
- The design-target and floorplan checks count the logic cells as placed, repair buffers included, so the spare cells' share falls as the clock gets faster: release 2.0's 352 spares were 0.91% of its placed logic and would be 0.898% of the speed grade's, and the speed grade carries 384.

## Test

```
make ci
```

`.ci/run` installs what is missing and calls `make ci`, which runs nine steps in four chains side by side, each chain at a thread count of its own (`CI_THREADS`, 4, pinned, so that a chain repeats exactly), each step's output in `build/ci/STEP.log`; the logs are shown in order and a count of the steps that passed closes the log. The chains are:

- function: `signoff run signoff/einbeck_brs.toml --only lock,design,bench,coverage,mutants` (the limits, the design description, every bench run on the RTL, line and branch coverage, and the mutants); the bench at six banks with short runs (`make ci-banks`); `make ci-eco`, release 1.2's RTL and bench patched into a copy (`make eco-sources`), then `signoff run signoff/einbeck_brs_eco.toml --only lock,design,bench,coverage,mutants`; and `make ci-fast-function`, `signoff run signoff/einbeck_brs_fast.toml --only lock,design,bench`, the locked bench against the speed grade's design description;
- release 1.1's layout: the flow through global placement (`make flow-ci`), whose last script fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; `signoff run --early` on the placed database, for the constraints and taps in both modes; and `scripts/check_floorplan.tcl`, our own check of the placed design against the floorplan and scan targets (utilization, keep-outs, pin sides and lane order, macro orientation, nine chains, the spare cells, routing layers);
- `make ci-compact`: release 2.0's compact layout through global placement, its `signoff run --early` and its own floorplan check, which holds it to 63% and its south pins off the M7 straps;
- `make ci-fast`: the speed grade through global placement from its source copy at 800 ps, its `signoff run --early` and the compact floorplan check on it.

A clean clone of commit bad7dbc passed all nine steps under `.ci/run` with an empty HOME in under 25 minutes, beside a sign-off run of release 1.2. Before the chains ran side by side, seven steps took 26 to 34 minutes.

`make model` runs the two Murphi models (outside CI, about three minutes). `LAYOUT=compact` on any flow, view or check target works on release 2.0's layout in `build/compact` (`make gds LAYOUT=compact`, `make handoff LAYOUT=compact`, and so on), and `LAYOUT=release_1_2` on release 1.2's in `build/release_1_2`, which release 1.1's scripts build from a copy of the RTL with `eco/rtl.patch` applied. `make outline-derivation` measures a routed database by region for the outline's derivation. `make signoff` runs three chains side by side, one for each delivered release: each builds its layout to GDS, its hand-off views, its whole sign-off and our own checks on its netlist and views (release 2.0's with its floorplan check and `make compact-base-check`). The detailed routes and the sign-off runs take one lock in turn, so that no two routes and no route and sign-off run at once, and the sign-off runs also take turns among themselves; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` builds and checks the hand-off views alone. `make pictures` and `make congestion-map` draw the layout, the clock tree and the final netlist's global-route congestion, and `make clock-leaves`, `make worst-paths` and `make hold-compare` write the tables of the run records.

Release 1.2 was made up to commit a44444f as a metal-only change of release 1.1's layout, from spare cells (`eco/change_list.tcl`, `eco/edit.tcl`, `eco/route.tcl`, `eco/splice.py`, `eco/finish.tcl`, `eco/zone_pictures.tcl`, run 12's checksums in `eco/base_release_1_1.sha256`, and the make rules in `eco/metal_change.mk`). Its change list names cells and nets of release 1.1's netlist from before the core reset mends, so these files stay in the tree outside the build and CI, and they run at commit a44444f, where `make signoff` drives them. Of them, `eco/route.tcl` and `eco/splice.py` also route the port ECO of releases 1.1 and 1.2 in the build.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. `make signoff` also needs, on the path: GNU make, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (`iverilog`, `vvp`), KLayout with its Python module (`$PYTHON_EXE`), Python 3, `xvfb-run` (Debian's `xvfb`, for the layout pictures that the flow saves, which stop without a display), GNU `patch` (release 1.2's patched copy), `rsync` (the speed grade's source copy), `flock` from util-linux (the sign-off runs' turns in `make signoff`), and `gzip`, `sha256sum` and `awk` from the base system, with the ASAP7 platform where it lies under `$FLOW_HOME/platforms/asap7`. `.ci/run` installs `make`, `python3`, `xvfb`, `patch` and `rsync` when they are missing. The Murphi models need Debian's `rumur`.

Our own checks cover what `signoff` does not (with `LAYOUT=compact` or `LAYOUT=release_1_2` they run on that release's netlist and views, and `make compact-base-check-broken` shows release 2.0's base check failing on a changed netlist): the scan shift simulation through every chain (`make scan-sim`) and the four-state simulation of the control outputs after reset (`make four-state-sim`), both on the final netlist and each shown failing on a broken netlist (`make scan-sim-broken`, `make four-state-sim-broken`); the SLVT share, the core_clk skew budget and the distance of the port cells to their pins, with clock insertion at the registers, the SRAM clock pins and the port registers and the placed cells by class (`make design-targets`, shown failing on a broken copy by `make design-targets-broken`); the hand-off views against the database, the flat block's timing and each other (`make handoff`, shown failing on six broken copies by `make handoff-check-broken`); and the floorplan check above, which also holds the spare cells (`make check-floorplan-broken` shows it failing on a turned SRAM and on an unclocked spare flip-flop). The design is one flat level, so no flat timing across levels is needed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model of the barrier rules, SRAM models |
| `model/` | Murphi models of the barrier protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk`, and the hand-off views; `flow/layout.mk` chooses the layout |
| `flow/compact/` | release 2.0: the outline's figures and the compact layout's own floorplan, global placement and ECO scripts |
| `flow/fast/` | release 3.0: the variant file (period, margins), the source copy's generator, the layer file, and the speed grade's own global route, detailed route, extraction and ECO scripts |
| `scripts/` | our own checks; `scripts/compact/` holds the compact layout's copies of the floorplan check, design targets and view check, and `scripts/fast/` the speed grade's path survey |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `handoff/` | the committed hand-off views (LEF, early and late Liberty at SS, TT and FF, integration SDC, pin order), generated by `make handoff`; release 1.2's in `handoff/release_1_2`, by `make handoff-record LAYOUT=release_1_2`; release 2.0's in `handoff/release_2_0`, by `make handoff-record LAYOUT=compact`; release 3.0's go to `handoff/release_3_0`, by `make handoff-record LAYOUT=fast` |
| `eco/` | release 1.2: the RTL and bench patches and their fault patches; release 2.0's base check; release 1.2's former metal-only change (change list, stage scripts, `eco/metal_change.mk`), which runs at commit a44444f; of its scripts, `eco/route.tcl` and `eco/splice.py` also route the port ECO of releases 1.1 and 1.2 |
| `designs/` | the design descriptions of release 1.2, naming the patched copy, and of release 3.0, at 800 ps |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bench cases written from the models' counterexamples |
