=======================================
Clock tree and the first detailed route
=======================================

Development run
===============

The back end was first tried on a copy of the run 3 placement. After the clock
tree, setup and hold repair at both corners gave +0.7 ps of setup and +2.3 ps of
hold. Hold repair on the HB delay cells needed 2,617 buffers, half the 5,203 that
plain buffers took, so the script keeps them. Global routing with a flat
adjustment of 0.25 on M2 to M7 had no overflow (M3 50%, M5 45%, the vertical
layers carrying twice the horizontal ones along the bank channels). On global
route parasitics setup fell to -78.7 ps (TNS -16.5 ns), because the stage-4 gate
of bank 4 got three delay buffers from the tree's balancing and its launch
clock came 120 ps late, and repair brought it back to +0.4 ps.

Detailed routing went from 17,391 markers after the first pass to 8 after the
sixth, and stayed at 8. Each was one per bank, an M4 spacing marker at the
inner edge of a mask and state stack::

    violation type: Metal Spacing
      srcs: inst:g_bank\[1\].u_bank.u_mask.u_macro net:g_bank\[1\].u_bank.u_state.read_data\[0\]
      bbox = (97.4360, 155.5920) - (97.4600, 155.6400) on Layer M4

The pin rd_out[0] lies 0.048 um from the macro's edge, and the floorplan stacked
the two macros flush, so the pin's access wire met the other macro's
obstruction. The run was stopped, since the remaining iterations could not move
a macro. The floorplan now leaves ten M4 pitches (0.48 um) between the two
macros of each stack, moving the one nearer the spine.

Run 4
=====

The committed flow, with the stack gap, reached the clock tree:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 placed
     - run 4 placed
     - run 4 after the tree and repair
   * - core_clk setup WNS (ps)
     - +2.1
     - +5.7
     - -1.1
   * - hold WNS at the fast corner (ps)
     - -8.1
     - -9.1
     - -12.0 (TNS -128.5)
   * - cells
     - 48,464
     - 48,516
     - 54,019

Insertion delay at the slow corner runs from 180 ps at the SRAM clock pins to
491 ps at the latest flops, so the reported skew is 311 ps. The SRAMs hang on the
register tree behind their own clock gates and are clocked early, which the
compute and write-back paths into the macros absorb. The last 1.1 ps of setup
and 12 ps of hold are left to the repair after global routing, which recovered
80 ps on the development run.

Not run yet on the committed flow: global and detailed routing, fill, GDS and
the whole sign-off.
