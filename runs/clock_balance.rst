=====================================
Clock tree balancing and scan order
=====================================

Run 6's tree left register arrival at the slow corner between 346 and 549 ps
(placement parasitics, after repair), 5 stage-3 lane registers over the clock slew
limit, and 4,675 hold buffers from the repair after the tree alone. These trials
started from run 6's placed database and ran the tree stage only, so each could be
judged from its arrivals by clock gate (``reports/cts_groups.txt``) and its hold
repair before any routing. Arrivals are at the slow corner with placement
parasitics, hold at the fast corner.

What the tree was
=================

Grouped by clock gate, the builder's tree held each gate's registers within about
10 to 20 ps, but the gates themselves were far apart. The builder delays the input
of each gate by its estimate of the trees below the gates, and overshot: the
stage 4 gates (211 registers) were reached at about 200 ps and their registers at
354 ps, while the SRAM gates (one clock pin each) were reached at up to 407 ps and
their SRAMs at up to 497 ps::

    GRP g_bank\[2\].u_bank.u_s4_gate.u_icg      n   211 min  345.9 mean  353.6 max  368.9 gateCLK  197.0
    GRP g_bank\[0\].u_bank.u_bitmap.u_clock_gate.u_icg n 1 min  496.6 mean  496.6 max  496.6 gateCLK  407.7
    GRP g_bank\[1\].u_bank.u_s3_gate.u_icg      n    40 min  502.6 mean  505.0 max  510.0 gateCLK  407.5
    GRP free                                  n  1339 min  380.7 mean  422.4 max  447.9

The lane registers of banks 2, 3, 6 and 7 were placed by the lanes, 100 to 158 um
from their bank's stage-3 gate, because the lane field only passes through the bank.
The RTL now clocks that field ungated, and the buffer that the flow used to add for
such far sinks after the tree is gone.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - arrival at registers and SRAM pins (ps)
     - delay buffers
     - hold buffers after the tree
     - remark
   * - run 6 tree
     - 346 to 549
     - none
     - 4,675 (2,134 on scan links, 2,555 functional, 336 at SRAM inputs)
     - builder's tree, far-sink buffers
   * - builder's tree alone
     - 349 to 514
     - none
     - not repaired; hold TNS -115,485 ps, setup TNS -1,080 ps
     - far-sink buffers left out
   * - without the builder's gate allowance (``-no_insertion_delay``)
     - 267 to 515
     - 2,106 to balance
     - not repaired
     - every gate reached at about 300 ps, the ungated registers 200 ps early; rejected for the buffer count
   * - builder's tree and balancing
     - 456 to 527
     - 672
     - 4,566; hold TNS before repair -53,552 ps, setup TNS -80 ps
     - balancing added at the highest shared point
   * - and SRAMs 40 ps ahead
     - 466 to 526
     - 713
     - 4,151 (3,408 on scan links, 1,037 functional, none at SRAM inputs)
     - scan links now the largest part
   * - and scan chains by clock gate
     - 465 to 526
     - 527
     - 1,143 (94 on scan links, 1,064 functional)
     - setup +2.8 ps and hold +3.0 ps after repair

Balancing removed the functional hold misses that the skew caused, and the SRAM
advance those at the SRAM inputs, but it raised the hold misses on scan links: a
chain ordered by location alone crossed from one gated branch to another every few
flops, and every such link saw the balancing buffers of both branches in its clock
paths, which the 5% variation turns into hold loss. With the chains ordered by
clock gate first, most links join two flops of one branch, and scan-link hold
buffers fell from 3,408 to 94.

The balancing adds about 95 ps to the mean arrival, which the variation charges
only on the part of two clock paths that differ. Setup after repair was +2.8 ps in
the last trial against +2.7 ps without the chain order.

Not done: the trials used run 6's netlist, with the lane registers still gated, so
the earliest registers in the table are those lane registers; no trial was routed.
