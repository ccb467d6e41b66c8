===========
Release 2.0
===========

Release 2.0 lays out release 1.1's RTL and bench in a smaller outline, since
every square micron of the block is paid for eight times on the switch die.
Release 1.1's side zones were mostly empty, so the zones shrink to the 14 um
macro clearance and the spine to what its cells need at the channels' density.
The die goes from 228.312 x 198.72 um (45,370 um²) to 208.224 x 196.02 um
(40,816 um²), 4,554 um² or 10.0% less per slice and 36,433 um² per switch die.
Function, ports, pin edges and pin order are release 1.1's.

The compact layout is built by the same makefiles with ``LAYOUT=compact``. Its
floorplan, global placement, ECO, floorplan check and design-target scripts are
its own (``flow/compact``, ``scripts/compact``), with the outline's figures in
``flow/compact/outline.tcl``, and every other stage script is shared. Its
outputs go to ``build/compact`` and its feed points to
``signoff/power_sources_compact.toml``. Release 1.1's stage hashes are
unchanged, and ``make eco-base-check`` still finds its final DEF and netlist
equal to run 12's checksums.

Derivation
==========

``make outline-derivation`` measured run 12's routed layout by region
(``runs/release_2_0_derivation.txt``, generated). In cell area and density:

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 12 12 12 12

   * - region
     - rows (um²)
     - logic
     - clock tree
     - hold
     - repair
     - density
   * - west zone
     - 3,723
     - 634
     - 55
     - 46
     - 15
     - 22.4%
   * - bank channels
     - 766 to 849
     - 262 to 359
     - 18 to 27
     - 0 to 7
     - 14 to 24
     - 40.5% to 53.3%
   * - spine
     - 5,695
     - 2,483
     - 169
     - 51
     - 103
     - 50.0%
   * - east zone
     - 3,889
     - 354
     - 26
     - 1
     - 14
     - 11.4%

Port, spare and tap cells make up the rest of each density (the table file
lists them). The busiest cut across the spine carried 274 nets on M2, 308 on M4
and 226 on M6 at global route, against 628, 575 and 409 tracks clear of the
power wires. The spine needed 23.5 um between its macros for its cells at 60%,
and 19.7 um (M4) to 20.5 um (M6) for its routes on 75% of the clear tracks.

Two outlines
============

Run 15 took the ceiling: both side zones at 14.04 um, release 1.1's spine. It
was judged at global placement and global route and stopped in detailed
routing. Its figures after the clock tree (``make outline-derivation`` on its
database) set the spine: 2,730 um² of cells over 206.06 um, 53.1% density,
needing 24.84 um between the macros at 60%, against 27.58 um there. M4 and M6
at the worst cut carried 303 and 222 nets. Run 15's global route had no overflow
and met setup by 8.0 ps and hold by 9.6 ps after repair (flow parasitics), with
the worst setup paths at the lanes' input ports and in bank 2's compute stage.
So the spine was lowered by 10 rows (2.70 um), and the outline frozen.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - release 1.1 (run 12)
     - ceiling (run 15)
     - release 2.0 (run 17)
   * - die (um)
     - 228.312 x 198.72
     - 208.224 x 198.72
     - 208.224 x 196.02
   * - die area (um²)
     - 45,370
     - 41,378
     - 40,816
   * - core (um)
     - 226.152 x 196.56
     - 206.064 x 196.56
     - 206.064 x 193.86
   * - aspect
     - 1.151
     - 1.048
     - 1.063
   * - zones, spine (um)
     - 24.084, 28.56
     - 14.04, 28.56
     - 14.04, 25.86
   * - starting utilization
     - 56.28%
     - 61.76%
     - 62.62%
   * - routed utilization
     - 60.4%
     - not routed
     - 67.4%
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup / hold at global route, after repair
     - +9.1 / +7.2 ps
     - +8.0 / +9.6 ps
     - +8.2 / +9.8 ps

Run 16 took the frozen outline to sign-off and missed two things. Setup at SS
failed by 1.19 ps on two endpoints of bank 2's compute stage, which the flow's
own extraction had read as met by 1.5 ps after its ECO. And nine flip-flops of
the AHB slave, which now stands right above its pins, sat on ``scan_en``'s own
net up to 12.9 um from the pin, so the rule that every cell on a port's net
stands within 5 um of its pin failed (``make design-targets``). The placer's
buffering of the scan enable, which reaches every flip-flop, had left the nine
nearest loads on the driver's net. The compact layout's global placement now
moves every load of an input port's net behind the net's one buffer (nine
loads, all on ``scan_en``), and its ECO script swaps thresholds to a margin of
5 ps. Run 17 then passed every check but ``record``, which only the release run
can write.

Results
=======

Run 17 is the compact layout in the working folder, signed off with
``signoff run signoff/einbeck_brs_compact.toml``. Timing is sign-off's, on
extracted parasitics with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 12)
     - release 2.0 (run 17)
   * - setup WNS func, SS / TT / FF
     - +1.07 / +191.7 / +270.7 ps
     - +7.87 / +178.5 / +261.9 ps
   * - hold WNS func, SS / TT / FF
     - +10.3 / +9.9 / +0.4 ps
     - +4.6 / +11.7 / +1.9 ps
   * - setup WNS shift, SS
     - +5.54 ns
     - +5.52 ns
   * - hold WNS shift, SS / TT / FF
     - not kept
     - +4.6 / +11.7 / +1.9 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 2.20% / 2.05%
     - 2.34% / 2.18%
   * - power at TT, workload
     - 100.4 mW
     - 100.4 mW
   * - wire length
     - 551,517 um
     - 563,448 um
   * - DRC, judged markers
     - 0
     - 0 (84 of 420 windows)
   * - LVS
     - 0 shorts, 0 opens of 44,548 nets
     - 0 shorts, 0 opens of 44,764 nets
   * - clock pin slew at TT
     - 34.7 ps
     - 26.7 ps
   * - port register skew, SS / TT / FF
     - 21.1 / 13.0 / 12.1 ps
     - 14.4 / 13.4 / 15.1 ps
   * - core_clk register skew at SS, SRAM clock advance
     - 44.8 ps, 12.3 to 51.2 ps
     - 42.2 ps, 19.5 to 48.5 ps
   * - output transition into 5 fF, SS
     - 31.9 ps
     - 29.6 ps
   * - cells on a port's net, farthest from its pin
     - 3.3 um
     - 5.0 um
   * - SLVT share of logic cells
     - 0.5%
     - 0.6%

The wire is 2.2% longer in the smaller die. The spine is fuller, and the lanes,
queues and engines that release 1.1 spread into the wide zones now reach
further along it (see the unit table in ``runs/release_2_0_regions.txt``).

Worst paths. Run 12's worst setup paths were in bank 0's compute stage
(``event_mask`` to ``result_bitmap``) and its worst hold paths in bank 5's mask
write data. In run 17 the worst setup path is the same kind in bank 1 (+7.9 ps
at SS), followed by bank 2's configuration read data (+9.0 ps) and engine 1's
arbiter (+9.5 ps). The worst hold paths are bank 6's stage-3 to stage-4
registers (+1.9 ps at FF) and bank 2's bitmap write data (+2.3 ps). So the
compact layout moved both, within the same kinds of path, and left more setup
and less hold margin than release 1.1. The ECO made 7 threshold swaps for setup
and turned one cell slower for hold.

Transports (``make worst-paths``, flow parasitics, SS setup and FF hold, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - transport
     - release 1.1 (run 12)
     - release 2.0 (run 17)
   * - bank status to the response registers
     - +379.8 / +31.2
     - +306.3 / +24.7
   * - completion events to the queues
     - +212.7 / +3.8
     - +250.7 / +11.3
   * - crossbar grant to the SRAM addresses
     - +130.5 / +1.6
     - +137.9 / +10.4
   * - crossbar requests to the banks' stage 3
     - +404.8 / +1.7
     - +368.9 / +10.0

The farthest status now comes from bank 7 across the whole die to the response
registers in the west zone, 73 ps later than in release 1.1, where part of the
response path stood in the spine. Every transport keeps more than 130 ps.

Cells by class (``make design-targets``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - release 1.1 (run 12)
     - release 2.0 (run 17)
   * - logic
     - 36,305
     - 36,587
   * - clock tree
     - 1,831
     - 1,820
   * - hold buffers
     - 1,234
     - 1,233
   * - repair buffers
     - 3,260
     - 3,205
   * - port cells
     - 578
     - 579
   * - spare cells, their ties
     - 352, 32
     - 352, 32
   * - taps
     - 10,261
     - 9,996

Density by region at the end (``make outline-derivation``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - release 1.1 (run 12)
     - release 2.0 (run 17)
   * - west zone
     - 22.4%
     - 42.4%
   * - bank channels
     - 40.5% to 53.3%
     - 46.9% to 55.2%
   * - spine
     - 50.0%
     - 53.7%
   * - east zone
     - 11.4%
     - 31.6%

The IR drop's worst VDD point moved into the west zone (10.7, 133.1 um), 14.4 um
west of the first VDD strap with feed points (x = 25.08 um), where release 1.1
had a VDD strap at 12.88 um. It stays 0.66 points under the limit.

.. image:: release_2_0_layout.png
   :width: 100%

The layout of run 17, cells in grey, spare cells in yellow, port cells in cyan.

.. image:: release_2_0_clock_tree.png
   :width: 100%

The clock tree of run 17.

.. image:: release_2_0_congestion.png
   :width: 100%

Global-route congestion of run 17's final netlist (``make congestion-map``).
The SRAMs show as fully used, because they block M1 to M4. No layer
overflows.

Hand-off views
==============

The views stand in ``handoff/release_2_0``, held to the rebuild by the compact
configuration's ``rebuilt``. ``scripts/compare_views.py`` compared them with
release 1.1's (``runs/release_2_0_views.txt``, generated, one line a port). The
LEF abstract is 208.224 x 196.02 um, and 581 of 582 pins moved with the outline,
by up to 20.1 um (``rel_credit[0]``). The pin names, directions, layers and
order are equal. The pin list has nine M9 supply straps of each rail instead of
ten, and the port constraints are equal. In the Liberty views 511 of 580 ports
have an arc that moved by more than 5 ps, because the layout behind every port
is new. The largest moves are setup constraints of ``arr_flit`` inputs
(+221.7 ps at SS on ``arr_flit[8]``, -216.0 ps on ``arr_flit[178]``), where the
hold repair put its delay cells on other inputs than in release 1.1, and the
clock-to-output of ``scan_out[7]`` at the largest load (+161.8 ps at SS). The
input capacitance moves by up to 0.94 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - ports
     - over 5 ps
     - largest move
   * - ``arr_flit``
     - 248 of 256
     - +221.7 ps (``arr_flit[8]``, setup)
   * - ``arr_valid``, ``arr_ready``
     - 4, 4
     - -109.8 ps (``arr_valid[2]``), +46.0 ps (``arr_ready[2]``)
   * - ``rsp_valid``, ``rsp_status``
     - 3, 57
     - +43.6 ps, -85.7 ps (``rsp_status[2]``)
   * - ``rel_valid``, ``rel_msg``, ``rel_credit``
     - 4, 110, 3
     - +65.0 ps, +94.9 ps (``rel_msg[34]``), +89.4 ps (``rel_credit[0]``)
   * - ``hrdata``, ``hwdata``, ``haddr``
     - 30, 18, 9
     - +103.4 ps (``hrdata[19]``), -15.4 ps, -12.9 ps
   * - ``hready``, ``hreadyout``, ``hresetn``
     - 1, 1, 1
     - +6.1, -10.9, +11.4 ps
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - +69.0 ps (``scan_in[1]``), +161.8 ps (``scan_out[7]``)
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - +10.8 ps (clock insertion), +100.0 ps (setup)

``make handoff-check LAYOUT=compact`` holds the views to the flat block at
every corner.

Release run
===========

Run 18 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a fresh clone of
f6e9c1e with an empty build folder, 138 minutes. Release 1.1's flow ran first
and the compact flow after it. It gave SIGNOFF PASS for ``einbeck_brs`` (29
checks passed, its final DEF and netlist equal to run 12's checksums),
``einbeck_brs_eco`` (31) and ``einbeck_brs_compact`` (29), with ``record``
written for each. The compact layout's final DEF equals run 17's. Of our own
checks only the compact view check failed, because at that commit it was
release 1.1's, which wants evenly spread south pins. Commit 8f0d296 gave the
compact layout its own copy, and ``make handoff-check LAYOUT=compact`` on run
18's folder at 535b90d passed.

Run 18's build folder was not kept, so ``--release`` could not be run on it,
and the release run was made again. Run 19 is ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` on a fresh clone of 805ab5a with an empty build folder,
272 minutes: the compact layout's detailed route ran beside release 1.2's
sign-off and took 116 minutes of it. It gave SIGNOFF PASS for ``einbeck_brs``
(29 checks passed, its final DEF and netlist equal to run 12's checksums),
``einbeck_brs_eco`` (31) and ``einbeck_brs_compact`` (29). ``runs/signoff.csv``
was written again and equals run 18's, and the rebuilt hand-off views of the
three releases equal the committed ones, release 2.0's from run 17. All our own
checks passed: scan shift through the nine chains, the four-state simulation,
design targets and the view check on each of the three netlists and sets of
views, and the compact floorplan check (62.6% against 63%, no south pin under
an M7 strap). Then ``signoff run signoff/NAME.toml --release`` on run 19's
folder at the same commit gave SIGNOFF PASS for ``einbeck_brs`` (30 checks passed, ``rebuilt`` 9 of 9 and ``record`` 25 of 25 among them),
``einbeck_brs_eco`` (32 passed, ``faults`` 2 of 2 among them) and ``einbeck_brs_compact`` (30 passed, ``rebuilt`` 9 of 9, ``record`` 25 of 25 and ``goals`` 6 of 6 among them).
Their check lines are in ``runs/release_2_0_release_run.txt``.

What was not run
================
 The Murphi models were not run again,
because the RTL is release 1.1's. The detailed route of the ceiling outline
(run 15) was stopped, since the outline was changed on its global route. The
6- and 7-bank benches do not apply to a layout.
