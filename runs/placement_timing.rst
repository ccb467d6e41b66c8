================
Placement timing
================

The first placed runs of the full design (flow stages ``synth`` to
``place``) were judged at the slow corner with scan flops, the RTL's 100 clock
gates, 5% OCV and 30 ps of setup uncertainty in. The goal at this stage was a
core_clk WNS no worse than -45 ps, 5% of the 909 ps period.

Floorplan
=========

The floorplan script sized the core from the synthesized cell area
(5,224 um2) and the SRAMs (19,663 um2) at 56% utilization and an aspect of
1.15. It reports::

    cells 5224 um2, SRAMs 19663 um2, utilization 56%
    die 228.31 x 198.72 um, core 226.15 x 196.56 um, aspect 1.151
    bank rows 84.00 um, spine 28.56 um, bank pitch 44.496 um, channel 11.056 um, zones 24.08 um, keep-out 2.0 um

Before and after
================

With ``repair_design`` alone (run 2) the worst path missed by 40.4 ps and the
register-to-register paths by up to 26.9 ps:

.. list-table::
   :header-rows: 1

   * - path
     - run 2 (ps)
     - run 3 (ps)
   * - ``scan_en`` port to the SE pins (40% input budget, five buffer levels)
     - -40.4
     - +2.1
   * - release engine credits to the queue's ``head_second`` bits (16 cells)
     - -26.9
     - above +40
   * - bank port select and mask through an OR5 chain into ``config_read_data``
     - -17.9
     - +39.8
   * - queue heads to ``head_done``
     - -17.8
     - above +40

Run 3 added a setup repair pass after legalisation, which resized 46 cells
(34 of them Vt swaps) and cloned 3, with no SLVT cell. Its summary::

    worst slack max 2.1 (core_clk), 51.6 (path delay), 914.0 (hclk)
    tns max 0.0
    worst slack min -8.1 (core_clk), -7.8 (hclk)
    Flavours of 38213 logic cells: LVT 99.7%, RVT 0.3%, SLVT 0.0%

The binding path is now ``scan_en``, a port budget rather than logic. It fans
out to about 9,400 SE pins and the clock gates' test enables, and the flow's
constraints leave it free so that the shift paths get hold repair. After the
clock tree its budget counts from the mean clock arrival. The engine-to-queue
path is the logic to watch, and registering the engine's take decision would
cut it roughly in half if the tree takes the margin.

Hold is not repaired yet. The -8.1 ps at the fast corner (TNS -1,292 ps) sits
mostly on short scan-in paths between neighbouring chain flops.

Not checked here: the clock tree, routing, IR drop and the grid's via spacing
on M6 to M9, which the first full pass covers.
