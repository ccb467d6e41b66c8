===============================================
Hold margin: global-route estimate and extraction
===============================================

The routing stage repairs hold on the global router's parasitics, and run 5 read
hold up to 18 ps worse after extraction than the flow had estimated. Run 6 therefore
repaired hold with 18 ps in hand, which met hold at sign-off (+3.4 ps at FF) but cost
buffers on every path that the estimate read pessimistically as well. This record
compares the two on one database to find where the difference lies.

Method
======

Run 6's final database was timed twice at the fast corner with the flow's
functional constraints (scan enable free). Once with the global-route estimate,
made as the routing stage makes it (routed wires set aside in memory, the same layers
and adjustments, ``estimate_parasitics -global_routing``), and once with sign-off's
extracted SPEF of that corner. ``scripts/hold_compare.tcl`` writes the worst hold path
of every endpoint within 60 ps of a miss and the clock arrival at every register, and
``scripts/hold_compare.py`` compares the two endpoint by endpoint. Net capacitances
were compared on a sample of one net in twenty with ``report_net``. The sign-off
slack in this session is +3.41 ps, equal to run 6's sign-off figure; the estimate
reads +7.17 ps.

Result
======

Differences are the estimate minus the extraction, in ps, so that a positive figure
is the estimate's optimism for hold::

  slack, endpoints within 10 ps of a miss:  n    25  median   9.7  p90  17.0  p95  17.3  p99  18.7  max  18.7
  slack, endpoints within 20 ps of a miss:  n  1137  median   1.0  p90   6.7  p95   9.1  p99  16.3  max  21.9
  slack, endpoints within 30 ps of a miss:  n  4371  median   0.5  p90   5.3  p95   7.5  p99  13.2  max  23.9
  slack, endpoints within 60 ps of a miss:  n 15118  median   0.5  p90   5.0  p95   6.8  p99  11.3  max  28.7
  launch clock arrival:                     n 13151  median  19.7  p90  24.7  p95  26.1  p99  27.5  max  28.1
  capture clock arrival:                    n 13151  median  19.6  p90  22.8  p95  24.9  p99  27.1  max  28.1
  data path delay:                          n 13151  median   0.3  p90   2.4  p95   3.6  p99   7.5  max  19.8
  every clock pin's arrival:                n  9471  median  19.5  p90  23.5  p95  25.7  p99  27.2  max  28.1  mean 19.7

The clock wires carry the largest difference. The estimate clocks every register
about 20 ps later than the extraction does, but it does so at launch and capture
alike, and the two move together to within a few ps, so the clock accounts for
little of the hold difference. The data paths differ by 0.3 ps at the median and
7.5 ps at the 99th percentile. The largest differences, 15 to 20 ps, are on the long
nets from the banks' event registers to the completion queues, where the global
route gives the same capacitance as the extraction but more delay. Short nets
carry the systematic part. Nets of under 1 fF of wire have 1.58 times their
extracted capacitance in the estimate (median of 547 nets), while nets of 1 to
30 fF are within 5% at the median.

.. list-table::
   :header-rows: 1

   * - extracted wire capacitance
     - nets
     - estimate over extraction, median
     - 10th to 90th percentile
   * - under 1 fF
     - 547
     - 1.58
     - 1.02 to 2.93
   * - 1 to 3 fF
     - 115
     - 1.04
     - 0.86 to 1.29
   * - 3 to 10 fF
     - 166
     - 1.01
     - 0.87 to 1.51
   * - 10 to 30 fF
     - 50
     - 0.99
     - 0.75 to 1.17

Margin
======

The 18 ps margin covered the tail, the last 1% of endpoints near a miss, on every
path. The estimate is kept, since its error is mostly spread per net rather than a
layer figure that could be corrected, and the margin is taken from the residual: at
global route hold is now repaired with 10 ps in hand, which covers 95% of the
endpoints within 20 ps of a miss (9.1 ps). The few paths beyond it are left to
the ECO, which times the routed database on extracted parasitics, as sign-off does,
and turns one cell of each missing path a flavour slower where setup allows
(``flow/eco.tcl``). On run 6's routed database with the hold uncertainty raised by
6 ps to make misses, the ECO found 3 missing endpoints and turned 2 cells slower,
and one miss of 1.4 ps had no cell with 40 ps of setup slack to spare. The setup
slack needed for a swap was then lowered to 25 ps.

Release 1.1
===========

The comparison was repeated on the release run's final database (run 12) with
``make hold-compare``, which times it at FF from the global-route estimate and
from the extracted SPEF, as above::

  slack, endpoints within 10 ps of a miss:  n   392  median   3.2  p90  12.2  p95  14.1  p99  17.9  max  29.0
  slack, endpoints within 20 ps of a miss:  n  6762  median   0.5  p90   2.8  p95   5.9  p99  12.4  max  29.0
  slack, endpoints within 30 ps of a miss:  n 10505  median   0.5  p90   3.7  p95   6.5  p99  12.3  max  29.0
  slack, endpoints within 60 ps of a miss:  n 16712  median   0.5  p90   4.8  p95   7.5  p99  12.8  max  29.0
  launch clock arrival:                     n 14412  median  15.9  p90  20.1  p95  21.4  p99  25.3  max  29.0
  capture clock arrival:                    n 14412  median  15.9  p90  20.2  p95  21.4  p99  24.7  max  29.0
  data path delay:                          n 14412  median   0.3  p90   1.9  p95   3.1  p99   6.5  max  18.6
  every clock pin's arrival:                n  9406  median  15.9  p90  20.0  p95  21.2  p99  24.5  max  29.0  mean 15.2

The tail near a miss is smaller than on run 6 (95th percentile 5.9 ps against
9.1 ps within 20 ps of a miss), and the clock arrival differs by 15.9 ps at the
median, against 19.7 ps, since the clock pin buffer now drives the root wire.
The largest slack difference, 29.0 ps, equals the largest clock arrival
difference, and launch and capture differ alike at the median, as before. The 10 ps margin at global route left two hold misses
after extraction on the release database, which the ECO mended by turning two
configuration registers RVT (``runs/release_1_1.rst``).

Not done: the global router's estimate itself was not changed.
