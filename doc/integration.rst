===============================
einbeck-brs integration notes
===============================

einbeck-brs is one barrier reduction slice of the switch. It sits between the
ingress crossbar (west), the multicast replication (east) and the fabric's
AHB-Lite interconnect (south). The switch die carries eight of them. These notes
give what the switch top must provide and what it receives. Port timing and
behaviour are specified in "einbeck-brs interface".

Pins
====

Pins are on the die boundary. Within each list the first pin is nearest the
north end (west and east edges) or the west end (south edge), and the pins are
spread evenly over the stretch given.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - edge
     - layer
     - stretch
     - order
   * - west
     - M4
     - the whole edge, 2 um from each corner
     - for lane 0, then lanes 1, 2 and 3: ``arr_valid[l]``, ``arr_ready[l]``,
       ``arr_flit[64l]`` to ``arr_flit[64l+63]``, ``rsp_valid[l]``,
       ``rsp_status[16l]`` to ``rsp_status[16l+15]``
   * - east
     - M4
     - the whole edge, 2 um from each corner
     - for engine 0, then engines 1, 2 and 3: ``rel_valid[e]``,
       ``rel_credit[e]``, ``rel_msg[32e]`` to ``rel_msg[32e+31]``
   * - south
     - M5
     - under the west zone, from 2 um to the zone's east end
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``, ``hreadyout``,
       ``hresp``, ``htrans[0:1]``, ``hsize[0:2]``, ``haddr[0:14]``,
       ``hwdata[0:31]``, ``hrdata[0:31]``, ``scan_en``, then ``scan_in[c]``
       and ``scan_out[c]`` for c = 0 to 8
   * - north
     - M5
     - within 1 um of the centre of the bank channel nearest the die centre
     - ``core_clk``, ``core_rst_n``

The west edge carries 332 pins, the east edge 136 and the south edge 110.

Clocks and resets
=================

``core_clk`` runs at 1.1 GHz and ``hclk`` at 500 MHz. They are asynchronous to
each other, and both must run while either reset is asserted. Both resets are
synchronous to their own clocks and active low. One edge sampled low is a full
reset of the domain. ``hresetn`` may be released on any hclk edge, and the slave
takes a transfer in the first cycle after it.

After ``core_rst_n`` is released the block clears its group state, which takes
258 cycles, and then raises ``arr_ready``. Every group is then disabled, so the
masks and states must be written again (a MASK_HI or STATE write enables a
group). The masks themselves survive a core reset. After power-up they are
undefined, so every group needs a MASK_HI write before a STATE write enables
it.

Downstream multicast replication
================================

The downstream must be reset with ``core_rst_n``, because a core reset restarts
every engine with full credits. It must return no credit for a message it took
before the reset. A credit beyond the count sets a sticky error flag in STATUS.

The engines' credit counters start at the parameter ``RELEASE_CREDITS``, 8,
which must equal the downstream's buffer depth per engine. To keep one message
per cycle on an engine the downstream must return each credit within five
cycles of taking its message. A deeper downstream buffer can be used by raising
the parameter.

Arrival and response lanes
==========================

The status latency is fixed at 6 cycles, from the edge that accepts a flit to
the edge that loads its status, for every bank and every lane. The response
port has no ready, so the ingress crossbar must take a status in the cycle it
is presented. Statuses come back in order on each lane and carry the flit's
12-bit tag. The sources must keep each group's epochs inside the window given
in "einbeck-brs specification", section Barrier rules. The input and output
budgets are 45% of the core_clk period on the
arrival and response pins and 50% on the release pins, and every one of these
pins connects to a register inside the block behind at most a buffer.

AHB-Lite
========

The slave has no burst, protection or master lock signals and takes word
transfers only. Every access that reaches the group state inserts wait states
while it crosses to the core clock, at most 20 outside resets. The first such
access after ``hresetn`` waits at least 16 hclk cycles more. Accesses while the
core is in reset or clearing its state end in ERROR, STATUS accesses included. The input and output
budgets are 40% of the hclk period.

Scan
====

Nine chains run from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 7 shift on
``core_clk`` and chain 8 on ``hclk``, both at 10 ns with ``scan_en`` high. The
scan flops pass on their inverted output, so each chain inverts at every stage.
The chain lengths come with the netlist. ``scan_en`` must be low in functional
operation.

Power
=====

The block is fed on M9, where the VDD and VSS straps run vertically at the
bank-unit pitch. The IR analysis assumes a bump over every M9 strap every 40 um
(about 45.6 um by 40 um per rail) carrying about 10 mA. The block's static drop
is held within 3% of the supply from those bumps, which is its own share. The
die's drop down to the bumps belongs to the switch top.

Hand-off views
==============

``make views`` builds every view from a clean checkout, and none of them is
committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the routed layout, SRAM macros included
   * - LEF
     - outline, pins and routing obstructions (M1 to M7 and the M8 and M9 grid)
   * - Liberty
     - a timing model of the ports at the sign-off corners, whose SRAM figures
       rest on a typical-only model and are estimates
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the functional and shift mode constraints, by clock and interface
