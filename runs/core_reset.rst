=================
Core reset mends
=================

Three faults of the RTL showed at the ports around a core reset, in every
release. We mended them at commit fcefe84 and laid out releases 1.1, 1.2 and 2.0
again from the mended RTL in run 22.

The faults and their mends
==========================

A core reset of one edge reopened ``arr_ready`` at E+2. In
``brs_ingress_lane`` only the reset port stage cleared the register, which
otherwise loads ``lane_open``, the clear sweep's done flag. After a single low
edge the port stage is high for one cycle, and the sweep's flag is cleared from
the spine's regional register one cycle later, so the register reloaded the old
flag. The arrival taken at E+2 was classified against the words that the sweep
was clearing. The register is now cleared by the lane's regional reset as well.

A register read acknowledged just before a core reset could end OKAY with
``hrdata`` zero. ``brs_config_port`` cleared ``read_data`` with the
acknowledge, while the acknowledge was still in the slave's synchronizer, and
the reset changed ``read_data`` under the slave's sampling, which the crossing's
constraint says cannot happen. ``read_data`` now has no reset. It changes only
at the edge where the acknowledge rises, so the constraint's reason holds.

A one-edge core reset while an engine sent set every engine to full credits,
although the downstream, reset with ``core_rst_n`` and out of reset at E, kept
the message sampled there. Its credit then set the error flag, or the engine
overfilled the downstream by one. Each engine now sets its counter at its last
reset edge, E+1, to ``RELEASE_CREDITS`` less one if ``rel_valid`` was sampled
high at E, from a register that follows ``rel_valid``.

A second version of the engine loaded the returned-credit register on every
edge, so that a credit sampled at E+1 would count. It changed no bank's RTL, but
Yosys mapped each of the eight banks about 14 um2 larger (their cell names, and
so the order of ABC's input, follow every module elaborated before them), and
release 1.1's netlist came to 56.52% of the frozen core, over the 56% at which
its floorplan starts. We kept the first version, which fills 56.27%, and the
documents ask the downstream to return that message's credit at E+2 or later.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesized area, SRAMs included (um2)
     - release 1.1 floorplan
   * - a44444f, before the mends
     - 24,515.0
     - 56.28%
   * - fcefe84, the mends
     - 24,513.6
     - 56.27%
   * - aae3abc, credit register without reset
     - 24,622.9
     - 56.52%, stopped by FLW-0004

Tests
=====

``test=core_reset`` goes on, after its long resets, with core resets of one, two
and three edges while every lane offers an arrival at every edge, and then with
a one-edge reset while engine 2 sends at every edge, once with the downstream
returning the message of E at E+2 and once holding it through the sweep.
``test=fabric_reset`` ends, at both clock setups, with MASK_LO, MASK_HI, STATE
and STATUS reads whose address phase lies 0 to 18 core cycles before a core
reset of one, two or three edges, in turn. Each case can also be run alone
(``+test=one_edge_reset``, ``+test=reset_credits`` with or without
``+downstream=hold``, ``+test=reset_read``). Sign-off's bench allows at most 12
runs, so the cases ride in the existing runs.

On the RTL before the mends, and on the mended RTL with one module put back, the
runs stop at these lines:

.. code-block:: text

   old lane:   BENCH FAIL: lane 0 arr_ready high at E+2 after a core reset of 1 edges, expected low until E+259
   old port:   BENCH FAIL: STATUS read of group 618 sampled 7 core cycles before a core reset of 2 edges ended OKAY with hrdata 00000000, expected 00000800 or ERROR
   old port, 2.5 ns: BENCH FAIL: STATUS read of group 622 sampled 3 core cycles before a core reset of 1 edges ended OKAY with hrdata 00000000, expected 00000800 or ERROR
   old engine: BENCH FAIL: STATUS reads 0000080f, expected 00000800
   old engine, downstream holding: BENCH FAIL: engine 2 sent a release message while the downstream held 8, its depth

With release 1.2's patch the last two read ``00001804`` and a depth of 12.

Run 22
======

Run 22 built the three layouts from an empty build folder at commit c176022,
whose RTL is fcefe84's: release 1.1 (``make gds``), release 1.2 from its own RTL
copy (``make gds LAYOUT=release_1_2``) and release 2.0 (``make gds
LAYOUT=compact``), side by side at 12 threads each, then the views, sign-off
with ``--record`` and our own checks. The detailed routes were meant to take
turns under the route lock. Release 2.0's came first and took 113 minutes, then
release 1.1's route was started beside release 1.2's to save time. Together the
two needed 47 GB of the machine's 48, so a 16 GB swap file was added and release
1.2's route was held, then killed after 73 minutes in its first optimization
pass, since it could not reach sign-off within the session. Release 1.2 has no
layout from this run.

Release 1.1's first sign-off failed ``lvs`` (one short, three opens) and
``parasitics`` (three nets) at one cell, ``_31799_``, which the ECO's setup
repair had sized from NAND3x1 to NAND3x2 on the routed placement. The ECO now
keeps footprints and undoes any change of width (commit 9ffd796), and release
1.1 was built again from its ECO stage on (12 threshold swaps, setup +5.6 ps and
hold +2.4 ps on the flow's extraction).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - utilization at the floorplan, routed
     - 56.27%, 60.6%
     - 62.62%, 67.4%
   * - route stage (global and detailed route)
     - 122 minutes (beside release 1.2's)
     - 113 minutes
   * - placed cells: logic, clock tree, hold, repair, port, spare
     - 36,534, 1,948, 1,336, 3,125, 579, 352
     - 36,555, 1,821, 1,363, 3,147, 579, 352
   * - setup WNS, func, SS / TT / FF (ps)
     - +5.55 / +167.6 / +248.0
     - +5.05 / +179.8 / +259.8
   * - hold WNS, func, SS / TT / FF (ps)
     - +9.0 / +12.4 / +2.39
     - +16.2 / +9.0 / +2.65
   * - setup WNS shift (SS), hold WNS shift (FF)
     - +5.49 ns, +3.3 ps
     - +5.50 ns, +4.6 ps
   * - static IR drop, VDD / VSS
     - 2.20% / 2.16%
     - 2.32% / 2.18%
   * - power at TT, leakage
     - 100.5 mW, 3.17 mW
     - 100.4 mW, 3.17 mW
   * - DRC markers; LVS shorts, opens
     - 0; 0, 0 of 44,858 nets
     - 0; 0, 0 of 44,776 nets
   * - clock pin slew at TT; port register skew at SS
     - 27.1 ps; 17.6 ps
     - 28.3 ps; 17.9 ps
   * - sign-off with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, ``record`` 25 of 25
     - SIGNOFF PASS, 30 checks, ``record`` 25 of 25

Release 2.0's worst setup path now runs from engine 3's credit counter to queue
0's ``head_done``, the credit loop into which the mend put the counter's new
reset value. Its worst hold path at FF is bank 0's ``result_bitmap`` into its
bitmap SRAM's write data.

Our own checks passed on release 2.0's netlist and views (scan shift through all
nine chains, the four-state reset check, design targets, the view check and the
floorplan check). On release 1.1's, scan shift, the four-state check and the view check
pass (views within 0.41 ps of the flat block), and ``make design-targets``
fails one rule: ``scan_en``'s port net holds a hold buffer 5.4 um from the pin
and the scan-enable pins of 12 AHB-slave scan flops up to 15.7 um from it,
against the specification's 5 um. The route stage's hold repair put the buffer
at the pin and left those loads on the port's side. Sign-off does not judge
this rule, and the miss stays open.

Release 1.1's worst setup path is bank 0's compute stage (``event_mask`` to
``result_bitmap``) and its worst hold path at FF bank 3's sweep address into its
bitmap SRAM.

The views' LEF, pin order and integration SDC equal those committed before the
mends for both releases. Every port's Liberty figures moved, because the
placement and the tree are new: 576 ports of release 1.1 and 527 of release 2.0
by more than 5 ps, the largest being the setup constraints of some
``arr_flit`` inputs (up to 137 ps smaller) and the clock-to-output of
``scan_out[2]`` (193 ps earlier at SS in release 2.0). ``runs/core_reset_views.txt``
holds the comparisons.

What was not run: release 1.2's layout, views and sign-off; the speed grade beyond CI's global placement; the Murphi
models, which the mends do not touch.

Run 23
======

Run 23 laid out release 1.2 for the first time from its own RTL (``make gds
LAYOUT=release_1_2``, from the clock-tree database that run 22 had left; its
route stage took 119 minutes) and rebuilt release 1.1 from its ECO stage, both
with a new ECO stage for the port cells (``flow/eco_ports.tcl``). Release 2.0 was
not touched: its stage hashes are run 22's.

*Port cells.* ``flow/scan.tcl`` connects every scan flop's SE pin to the
``scan_en`` port's own net, in front of the floorplan's port buffer, and repair
then buffers that net from the port. In release 1.1 (run 22) the route stage's
repair had left a hold buffer 5.4 um from the pin and 12 SE pins of AHB-slave
flops up to 15.7 um from it on the port's net; release 1.2's clock-tree database
had the same with 10 SE pins. The ECO stage puts a port buffer
(``port_buffer_scan_en_eco``, ``BUFx4_ASAP7_75t_L``) in the free site nearest the
pin, 2.2 um from it in release 1.1 and 1.8 um in release 1.2, and moves the
net's loads behind it.

Its first trial routed the change with the detailed router on the routed
database. The router visited the whole die, assigned every net's tracks anew,
had 625 markers after its first pass and 624 at 40% of its second after about
an hour, and was stopped. The changed nets are now routed alone as release
1.2's metal-only change was (``eco/route.tcl``, every other net held as special
wiring, rounds until no new corner comes within 20 nm of a held one), spliced
into the DEF (``eco/splice.py``) and read back (``flow/eco_ports_db.tcl``). A
first try shorted the new buffer's pin access against a held net on M2, so
nets whose M1 or M2 wiring crosses the new buffer are routed again too: 10 in
each release, among them ``scan_in[0]`` and ``hrdata[28]`` beside the south pins.
The step took 7 minutes for release 1.1 (two rounds) and 11 for release 1.2
(three rounds). The threshold swaps follow and are timed on the final wires.

Read back from the DEF, the database lost the layers' and cuts' resistance and
capacitance that the earlier stages keep in it, and the first build's own
extraction took every cut at 0 ohm: release 1.1's views of that build read the
clock 16 ps early at FF against run 22's. The stage now sets them again and
checks them against the route stage's database, and release 1.1's swaps and
timing then equalled run 22's (12 swaps; setup -21.6 to +5.6 ps, hold +2.4 ps on
the flow's extraction).

*Release 1.2's ECO.* Its hold rounds stopped the timer on an assertion while it
expanded a path whose pins were read after a pin's setup slack had been asked
for; ``flow/eco.tcl`` now reads every path's pins first. The swaps then mended
setup (-17.4 to +1.2 ps) and hold (-4.7 to +0.1 ps at FF) with 14 cells. Its clock
tree put bank 4's state SRAM 61.2 ps ahead of the registers' mean, over the
specification's window of 60 ps, and ``make design-targets`` failed on it. The ECO
now turns an SRAM's own clock gate from LVT to RVT where its pin stands more
than 58 ps ahead and 20 ps of setup and hold stay through the SRAM (here 30.8
ps): the SRAM pins then stood 13.3 to 51.5 ps ahead. Release 1.1 has no SRAM over
58 ps, and its final DEF and netlist did not change.

.. image:: release_1_2_run23_layout.png
   :width: 500

Release 1.2's layout in run 23, drawn as release 1.1's picture in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - utilization at the floorplan, routed
     - 56.27%, 60.6%
     - 56.27%, 60.5%
   * - placed cells: logic, clock tree, hold, repair, port, spare
     - 36,534, 1,948, 1,336, 3,125, 580, 352
     - 36,503, 1,920, 1,132, 3,062, 580, 352
   * - setup WNS, func, SS / TT / FF (ps)
     - +5.55 / +168.5 / +247.9
     - +1.18 / +184.0 / +256.4 ps
   * - hold WNS, func, SS / TT / FF (ps)
     - +9.1 / +12.1 / +2.39
     - +1.03 / +7.86 / +0.13 ps
   * - setup WNS shift (SS), hold WNS shift (FF)
     - +5.49 ns, +3.3 ps
     - +5.54 ns, +0.13 ps (FF)
   * - static IR drop, VDD / VSS
     - 2.20% / 2.16%
     - 2.20% / 2.05%
   * - power at TT, leakage
     - 100.5 mW, 3.17 mW
     - 100.5 mW, 3.17 mW
   * - DRC markers; LVS shorts, opens
     - 0; 0, 0 of 44,859 nets
     - 0 markers; 0 shorts, 0 opens of 44,542 nets
   * - clock pin slew at TT; port register skew at SS
     - 27.1 ps; 17.5 ps
     - 40.7 ps; 19.1 ps
   * - core_clk skew at SS; SRAM clock advance (``make design-targets``)
     - 48.9 ps; 11.6 to 49.6 ps
     - 56.6 ps; 13.3 to 51.5 ps
   * - cells on a port's net, farthest from its pin
     - 4.2 um
     - 4.0 um
   * - sign-off with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``faults`` 2 of 2 among them)
   * - sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, ``record`` 25 of 25
     - SIGNOFF PASS, 31 checks, ``record`` 25 of 25

Release 1.2's worst setup path at SS is bank 0's ``pending_bitmap`` (+1.2 ps on
the flow's extraction) and its worst hold path at FF bank 0's
``s4_epoch_previous[3]`` (+0.1 ps).

Our own checks passed on both netlists and sets of views: scan shift through all
nine chains, the four-state reset check, the design targets and the view check
(views within 0.41 ps of the flat block for release 1.1, within 0.43 ps for release 1.2).

The views' LEF, pin order and integration SDC equal run 22's for release 1.1,
and release 1.2's equal release 1.1's. Release 1.1's Liberty moved by more than
5 ps at 7 ports, all beside the rerouted nets at the south pins (``hrdata[13]``
21.7 ps earlier at SS, ``scan_in[2]``'s setup 14.6 ps smaller at TT), and
``scan_en``'s capacitance fell from 16.4 to 0.81 fF at SS. Release 1.2's Liberty
differs from release 1.1's at 453 of 580 ports by more than 5 ps (SS late), the
largest being ``rel_credit[2]``'s setup constraint, 141 ps. ``runs/port_eco_views.txt``
holds the comparisons.

``runs/run23_signoff.txt`` holds the check lines of run 23's sign-off runs.

What was not run: release 2.0, whose flow did not change; the speed grade beyond
CI's global placement; the Murphi models.

Power-up reset of one edge
==========================

The credit mend counts a message sampled at E as kept by the downstream. That
holds for a running block, whose engines send real messages up to R+1. At
power-up the port registers hold whatever they powered up with until the port
stage's reset clears them at R+1, so after a reset of one edge a downstream out
of reset at E = R+1 would keep a power-up value as a release message, and the
engine would count a credit for it. With two or more edges the downstream is
still in reset at R+1 and drops it.

This is an input limit in the cycles of leaving reset, so the RTL stays as it
is. The integration notes (Resets, start-up step 1) and the interface
description (Reset behaviour) now ask for ``core_rst_n`` to be sampled low at
two ``core_clk`` edges or more at power-up, and ``hresetn`` keeps its one edge.

No run was made for this. The bench starts every run with a core reset of many
edges, so a one-edge reset at power-up is not simulated, and nothing in the
layouts, views or sign-off figures above changed.
