===========
Release 1.2
===========

This record is of release 1.2 as it was made up to commit a44444f (runs 13 and
14). Since run 22 release 1.2 is laid out from its own RTL in release 1.1's
outline, with the core reset mends (`Core reset mends <core_reset.rst>`_), and
the metal change below runs only at that commit.

Release 1.2 changes two things in release 1.1's function, in metal only. The
release engines get 12 credits instead of 8, for a replication stage that holds
12 messages per engine, and STATUS[15:12] reads a metal revision of 1. The base
layers are release 1.1's: the flow rebuilds release 1.1's database unchanged,
and the ECO stage wires 25 of its 352 spare cells into the logic with new metal
on M1 to M4.

The RTL change is two constants, in a patch that make applies to a copy of the
RTL (``eco/rtl.patch``). Its synthesis by the unchanged script is the reference
netlist that sign-off's ``equiv`` check holds the changed layout to, and the
patched bench (``eco/bench.patch``) is the design description's bench. Release
1.1's RTL, bench and flow scripts are untouched, so that ``make`` still rebuilds
release 1.1.

The change
==========

The flip-flops are SDFHx1, which have only a QN output, so each register's D net
carries its next value and its QN net the complement. The change list
(``eco/change_list.tcl``) was derived by hand from release 1.1's final netlist.
Each entry names the pin, the net it leaves and the net it joins, with what the
connection implements.

Credits. The counter resets to 4'b1100 instead of 4'b1000, so bit 2 resets to
1, and the overflow compare looks for 12 instead of 8. Both sit in the one-cycle
credit loop, where run 12 left 76.6 to 165.2 ps of setup slack at SS, and the
nearest spares stand 40 to 56 um away. An earlier change list put an OR of the reset
after bit 2's next-state gate and loaded QN0 to QN2 with the far compare: setup
at SS fell to -103.6 ps, because the OR and two 40 um wires landed on the loop's
last stage and the far load slowed the counters' own QN. The change therefore acts only through
inputs that settle early:

* Bit 2's next value is AOI21(A1, A2, OAI21(A1, A2, ~reset)), which is
  A1 xor A2 out of reset. A1 carries the send through the arbiter and is
  critical; A2 = XNOR2(QN1, QN2) settles about 500 ps earlier. The AOI21 now
  takes A2 & ~reset, the OAI21 A2 | reset with its third input on the engine's
  own tie-high, so that D = (A1 xor A2) | reset. One inverter, one NOR2 and one
  NAND2 per engine.
* The OR4 that gives ~overflow also holds QN3, so its fourth input only counts
  when credits[3] is 1. There ~(credits[2:0] == 3'b100) equals
  c0 | A2 | (c3 xor c2), and A2 and the XOR2 of bit 3's next value both settle
  early. The inverter that fed the old compare into the OR4 stands beside the
  counter and is freed by the change, so it turns to invert QN0 there; a spare
  inverter restores QN0 beside the other spares, and a NOR2 and a NAND2 make the
  compare. The old compare's AND3 stays, since it also gives credits != 0.
  12 + 1 and 12 differ only in bit 0, as 8 + 1 and 8 do, so bits 1 to 3 need no
  change.

Revision. ``read_data[12]`` of the configuration port loads through an OA211
whose A2 input is the new value, AND2(state[4], bank read data bit 12), since
bit 12 of the status word was 0. Outside state[4] the port loads the status
word, so one AO22 makes that AND or the inverted state[4], as synthesis had done
for bit 11. The inverted state[4] comes from the register's own QN, wired on M2
and M3, rather than from its buffered copy, which runs on M5.

Spares taken
============

.. list-table::
   :header-rows: 1

   * - cluster
     - taken
     - function
     - left in the cluster
   * - spine3 (about 40 um west of the counters)
     - INVx2 0 to 2, NOR2x1 0 to 2, NAND2x1 0 to 2
     - engine 0: reset value and compare; engine 2: compare
     - 3 BUFx2, 2 AOI21, 2 OAI21, 2 AO22, 1 AOI22, 1 OAI22, 2 SDFHx1
   * - east0 (56 um north)
     - INVx2 0 and 1, NOR2x1 0 and 1, NAND2x1 0 and 1
     - engine 1: reset value and compare
     - 1 INVx2, 3 BUFx2, 1 NAND2, 1 NOR2, 2 AOI21, 2 OAI21, 2 AO22, 1 AOI22,
       1 OAI22, 2 SDFHx1
   * - east1 (50 um south of engine 3)
     - INVx2 0 to 2, NOR2x1 0 to 2, NAND2x1 0 to 2
     - engine 3: reset value and compare; engine 2: reset value
     - 3 BUFx2, 2 AOI21, 2 OAI21, 2 AO22, 1 AOI22, 1 OAI22, 2 SDFHx1
   * - bank4 (55 um north of the register)
     - AO22x1 0
     - revision bit
     - all but one AO22

spine3 holds three inverters, NOR2 and NAND2, which cover engine 0 and the
compare of engine 2, whose ``credit_error`` endpoint had the least slack
(78.5 ps). Engine 2's reset set comes from the next cluster, east1. The taken
cells and their tie nets are ``dont_touch``, which the database enforces by
refusing the change, so ``eco/edit.tcl`` clears it on those 25 cells and their
six tie nets alone. No pin of a taken cell stays on a tie.

Routing
=======

The change touches 62 nets: 25 new, 31 of release 1.1's logic nets that gain or
lose a pin, and the six tie nets of the taken spares. In release 1.1 the 37
existing ones lay on M1 to M4 only, with 234 um of wire. Every one of them is
routed again, on M2 to M4, and no other net is. The detailed router also moves
neighbours and clock trunks, whatever their wire type or ``dont_touch``, which
the layout cannot afford with 1.07 ps of setup slack at SS and 0.4 ps of hold
slack at FF. ``eco/route.tcl`` therefore reads the changed DEF in a scratch
session, makes each of the other 44,509 signal nets special with its wires as
special wiring (949,100 boxes and 77,292 patches), routes the 62 nets, and
``eco/splice.py`` puts only their wiring into the changed DEF. Sign-off's
``frozen`` check counts 62 nets rerouted against the goal of 62 and finds
placement, base layers, clock tree, pins and M5 to M9 with their vias unchanged.

The first attempt at this left 18 corner spacing violations on M2 and M3
(CONVEXCORNER, 20 nm, ``routing`` and the deck's M3.S.6): the router keeps the
rule between routed wires but not from special wiring, and a new via's or
patch's enclosure came to stand diagonally 18 to 19.7 nm from a held net's via
or line end. A second attempt with twice the spacing on the changed nets did not
converge (685 and then 767 violations). The stage now routes in rounds, each a
session of its own, since the router keeps what it read in its first run. After
each round it checks the new metal against the held metal round the changed nets
and puts a 20 nm keep-out square off every held corner that new metal came too
close to. Run 13 needed five rounds::

    [INFO FLW-0125] round 1: 60 held corners too close to new metal
    [INFO FLW-0125] round 2: 13 held corners too close to new metal
    [INFO FLW-0125] round 3: 2 held corners too close to new metal
    [INFO FLW-0125] round 4: 2 held corners too close to new metal
    [INFO FLW-0125] round 5: 0 held corners too close to new metal

The check flags more than sign-off does, since it takes every rectangle's corner
that no other rectangle of its net covers as convex. The last round left the
router no violation, and sign-off's ``routing`` and ``drc`` found none.

.. list-table:: Wire of the changed nets, um (from the final DEFs)
   :header-rows: 1

   * - layer
     - release 1.1
     - release 1.2
   * - M2
     - 113.8
     - 390.8
   * - M3
     - 113.5
     - 1,389.4
   * - M4
     - 6.7
     - 407.2
   * - total
     - 234.0
     - 2,187.4

Masks
=====

``make eco-masks`` compares the GDS of release 1.2 with release 1.1's, layer by
layer, on the flattened shapes (``scripts/mask_compare.py``), and fails if any
layer below M1, or V4 to M9, changes. The GDS carries the time it was written,
so a checksum cannot compare them. Run 13 gave:

.. list-table:: Shapes added and removed per layer (merged pieces of the XOR, um2)
   :header-rows: 1

   * - layer
     - added
     - removed
     - why it changes
   * - below M1 (16 layers)
     - 0
     - 0
     -
   * - M1
     - 39 (0.008)
     - 25 (0.005)
     - via enclosures beside the cell pins that gain or lose a connection
   * - V1
     - 128 (0.041)
     - 103 (0.033)
     - the connections to cell pins, which are on M1
   * - M2
     - 483 (6.350)
     - 184 (1.209)
     - pin access and horizontal runs
   * - V2
     - 842 (0.273)
     - 271 (0.088)
     - M2 to M3
   * - M3
     - 663 (24.518)
     - 120 (1.258)
     - vertical runs, most of the new wire
   * - V3
     - 500 (0.216)
     - 18 (0.008)
     - M3 to M4
   * - M4
     - 250 (9.973)
     - 8 (0.130)
     - the long horizontal runs between the counters and spine3, which M2
       alone cannot carry through the engines' logic
   * - V4 to M9
     - 0
     - 0
     -

Seven masks change: M1, V1, M2, V2, M3, V3 and M4. Every connection to a cell
pin needs V1 and the M1 enclosure of its via, and the changed nets of release
1.1 already had wire on M2 to M4 that has to come off. Staying below M5 keeps
V4 and M5 out of the set, which is why the revision bit takes the state
register's own QN rather than its buffered copy on M5. ``make eco-masks-broken``
runs the comparison on a copy of release 1.1's GDS with a shape added on M3 and
one removed on M2 and on Active: it names exactly those three layers and fails.

Timing, power and checks
========================

Sign-off's figures, release 1.1 (run 12) against release 1.2 (run 13; run 14 gave the same):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup WNS, func, SS / TT / FF (ps)
     - +1.07 / +191.7 / +270.7
     - +1.07 / +192.2 / +270.7
   * - hold WNS, func, SS / TT / FF (ps)
     - +10.3 / +9.9 / +0.4
     - +7.9 / +9.9 / +0.4
   * - setup and hold WNS, shift
     - +5.52 ns, +1.7 ps
     - +5.52 ns, +1.7 ps
   * - clock pin slew at TT, register skew, port register skew at SS
     - 34.7 ps, 42.0 ps, 21.1 ps
     - 34.7 ps, 42.0 ps, 21.1 ps
   * - static IR drop VDD / VSS
     - 2.20% / 2.05%
     - 2.20% / 2.05%
   * - power
     - 100.4 mW
     - 100.4 mW
   * - wire length
     - 551,517 um
     - 553,471 um
   * - DRC, LVS
     - clean, 0 opens of 44,548 nets
     - clean, 0 opens of 44,573 nets

The worst setup path at SS is still bank 0's compute stage and the worst hold
path at FF still bank 5's mask write data, both untouched. Hold at SS moved from
10.3 to 7.9 ps on the path from ``scan_in[1]`` to bank 6's
``event_mask[37]_reg``, which the change does not touch; the cause was not
traced. The paths through the new logic (``build/eco/reports/final_through_spares.txt``,
the flow's extraction) have 154.0 ps of setup slack at SS at worst, from the
configuration port's ``state[4]`` to ``read_data[12]`` (228.2 ps in release
1.1), and 85.5 ps of hold slack at FF at worst, from engine 3's ``credits[1]``
to ``credits[2]``. The counters lost at most 11.1 ps of setup slack at SS
(engine 0's ``credits[2]``, 111.0 to 99.9 ps) and gained up to 15.2 ps of hold
slack at FF.

``equiv`` proved the changed layout's netlist equal to the synthesis of the
changed RTL (9,274 registers, 238 outputs, 2,056 macro inputs) and ``rtl`` to
the changed RTL itself. The patched bench passed its eleven runs on the RTL and
in gate simulation, coverage reached 100% of lines and branches, mutants 30 of
30 and 20 of 20, and both fault entries made the bench fail. Our own checks
passed on the changed netlist: the scan shift through nine chains, the
four-state simulation and the design targets (port cells within 3.3 um, register
skew 44.8 ps, SRAM pins 12.3 to 51.2 ps ahead).

Hand-off views
==============

The views of release 1.2 stand in ``handoff/release_1_2`` and sign-off's
``rebuilt`` holds them to the rebuild, as it holds release 1.1's in ``handoff``.
The LEF abstract, the pin list and the port constraints are equal to release
1.1's, byte for byte. The DEF writer puts the supply pins first, so the splice
restores the database's pin order, without which the LEF listed VDD and VSS at
its head. The Liberty views differ in about 1,630 lines each. 1,226 of their
1,256 timing tables move by less than 0.7 ps, and the leakage by 0.001%. The
largest of those, 0.50 to 0.64 ps, are setup constraints of ``rel_credit[0]``
to ``rel_credit[2]`` and ``scan_in[3]``, which a first reading of the views put
under 0.5 ps; ``scripts/compare_views.py`` found them later. The
rest are clock-to-output arcs of ``rel_msg``, whose nets run beside the new wires
in the engines: ``rel_msg[103]`` is up to 27.8 ps later at SS (late view) and
``rel_msg[12]`` 20.9 ps, the others at most 4.2 ps. ``make eco-handoff-check``
holds the views to the flat block of release 1.2.

The two zones of the change, taken spares ringed in yellow and the changed nets
in magenta (``make eco-pictures``, ``eco/zone_pictures.tcl``, reduced to 256
colours by ``scripts/png_palette.py``):

.. image:: release_1_2_zone_engines.png
   :width: 600

.. image:: release_1_2_zone_config.png
   :width: 600

Working runs
============

Run 13 made release 1.2 in the working folder of run 11, whose database equals
run 12's byte for byte. A first change list turned the overflow compare's AND3
input to an inverted QN2 and failed ``equiv`` on 288 registers, because the same
AND3 also gives credits != 0. A second one left the AND3 alone, built the compare
from a NOR2 and a NAND2 and put an OR of the reset after bit 2's next-state gate.
It passed ``equiv`` but left setup at SS at -103.6 ps, on the loop's last stage
and the counters' loaded QN nets. The change list above passed ``equiv`` before
routing, and its first route passed
every check but ``routing`` and ``drc`` (18 corner spacing violations, and 6 of
the deck's M3.S.6). The routing rounds then cleared them, and sign-off gave
SIGNOFF PASS for ``einbeck_brs_eco`` with 31 checks passed, our own checks and
the view check passing on release 1.2.

Release run
===========

Run 14 is the release run: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on
a fresh clone of commit bca1b73 with an empty build folder. It took 119 minutes
(7,163 s): release 1.1's flow 57 minutes (routing 44), its views and sign-off,
then release 1.2's stage 16 minutes (five routing rounds, 13 minutes), its views
and sign-off. Release 1.1's final DEF and netlist matched run 12's checksums::

    PASS final.def: d2aef4656feae6bcd92ff1a088ee0f5b0b04638947c8216d3afd2b647544e28d
    PASS final.v: a4339117c48f3963ce37808410392b030f8e4d07069ea1d42841c4ea6b1fa9d3

The routing rounds found 60, 13, 2, 2 and 0 corners, as in run 13, and release
1.2's final DEF, netlist and every hand-off view equal run 13's byte for byte.
Sign-off gave::

    SIGNOFF PASS einbeck_brs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS einbeck_brs_eco: 31 passed; not applicable: antenna, levels, record

and the masks, the scan shift, the four-state simulation, the design targets and
the view check passed for both releases. With ``runs/signoff.csv`` from this
run committed (b151325), ``--release`` on the same folder gave::

    SIGNOFF PASS einbeck_brs: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS einbeck_brs_eco: 32 passed; not applicable: antenna, levels

Not run
=======

* The Murphi models were not run again: the RTL patch changes two constants and
  the models hold one credit per engine.
* The 6- and 7-bank benches were run on release 1.2's patched copy once, while
  the patch was written, not in sign-off or CI.
* No gate-level simulation with delays, as for release 1.1.
* ``eco/route.tcl``'s corner check has no make target that shows it failing on
  a broken layout; its rounds in run 13 found 60, 13, 2 and 2 corners before the
  clean round.
