=====================
Clock leaf placement
=====================

Release 1.0 met the clock pin slew limit at TT (60 ps) by 0.8 ps, and only
because the ECO turned two completion-queue leaf buffers and the buffer above
them SLVT and 30 of their flip-flops RVT. Those leaf buffers stood about 30 um
east of their 16 and 14 registers, where the tree builder had left them at their
branch points of the tree, and the wire from each buffer to its far registers
made the slew (run 7: 61.3 ps before the swaps).

Cause and fix
=============

The builder places a leaf buffer at its branch point, not among its sinks.
``flow/cts.tcl`` therefore moves every buffer that drives only register clock
pins, together with the builder's dummy loads on its net, to the centre of its
registers' bounding box, and legalizes. The wire from the buffer above takes up
the distance, which a stronger driver carries with a sharper edge. A first try
missed most leaves, because the builder's dummy loads (``clkload`` inverters)
sit on the leaf nets and the test took them for non-register loads. Counted as
dummies, 1,038 leaf buffers were moved in run 10.

Before and after
================

``make clock-leaves`` (``scripts/clock_leaves.tcl``) lists the leaf nets worst
first by register clock pin slew at TT, one corner a session, on the routed
database with its extracted parasitics. "box" is the half-perimeter of the
registers' bounding box and "reach" the farthest register from the buffer, both
in um; wire capacitance is at TT.

Release 1.0 (run 9, final database, after the ECO's swaps)::

  net                                                   driver               sinks  box  reach  wire fF  SS ps  TT ps
  clknet_3_5_0_g_queue[0].u_queue.g_entry[3].entry_clk  BUFx12_ASAP7_75t_SL     16  20.2   45.3    10.24   61.8   59.2
  clknet_3_3_0_g_queue[1].u_queue.g_entry[2].entry_clk  BUFx12_ASAP7_75t_SL     14  23.1   42.6    11.00   61.4   58.5
  clknet_3_5_0_g_queue[1].u_queue.g_entry[0].entry_clk  BUFx12_ASAP7_75t_L      15  20.0   41.0     8.83   49.7   45.7
  clknet_3_4_0_g_queue[0].u_queue.g_entry[2].entry_clk  BUFx12_ASAP7_75t_L      12  13.1   50.2    11.72   50.4   45.0
  clknet_3_7_0_g_queue[0].u_queue.g_entry[1].entry_clk  BUFx12_ASAP7_75t_L      11  20.9   37.7     7.60   44.6   40.1
  clknet_3_0_0_g_queue[0].u_queue.g_entry[3].entry_clk  BUFx12_ASAP7_75t_L      13  24.5   27.6     8.69   44.7   39.9
  clknet_3_5_0_g_queue[1].u_queue.g_entry[1].entry_clk  BUFx12_ASAP7_75t_L      15  20.1   41.0     9.49   42.7   37.5
  clknet_3_1_0_g_queue[0].u_queue.g_entry[2].entry_clk  BUFx12_ASAP7_75t_L      16  27.9   26.0     8.55   42.4   37.5
  clknet_3_5_0_g_queue[1].u_queue.g_entry[2].entry_clk  BUFx12_ASAP7_75t_L      15  22.9   39.1     8.58   41.7   36.9
  clknet_3_5_0_g_queue[1].u_queue.g_entry[3].entry_clk  BUFx12_ASAP7_75t_L      15  23.0   40.9     9.27   41.7   36.6
  leaf nets 1020, worst sink slew at TT 59.2 ps

Run 10 (leaf buffers moved, routed database before the ECO)::

  net                                                     driver              sinks  box  reach  wire fF  SS ps  TT ps
  clknet_3_7__leaf_g_queue[0].u_queue.g_entry[3].entry_clk  BUFx12_ASAP7_75t_L     11  57.7   28.6    12.67   38.2   30.5
  clknet_3_7_0_g_queue[0].u_queue.g_entry[1].entry_clk      BUFx12_ASAP7_75t_L     11  61.2   30.3    12.65   37.9   30.0
  clknet_3_7__leaf_g_queue[0].u_queue.g_entry[2].entry_clk  BUFx12_ASAP7_75t_L     11  57.5   28.4    12.08   35.6   27.7
  clknet_3_7_0_g_queue[0].u_queue.g_entry[0].entry_clk      BUFx12_ASAP7_75t_L     11  52.7   25.8    11.38   35.2   27.6
  clknet_3_5_0_g_queue[0].u_queue.g_entry[1].entry_clk      BUFx12_ASAP7_75t_L      8  50.8   25.6    10.67   34.1   26.7
  clknet_3_5__leaf_g_queue[0].u_queue.g_entry[2].entry_clk  BUFx12_ASAP7_75t_L      8  52.3   26.1    11.48   32.9   26.1
  clknet_4_6__leaf_g_bank[0].u_bank.result_clk              BUFx12_ASAP7_75t_L      8  49.6   26.4    10.33   32.4   26.1
  clknet_leaf_21_g_bank[6].u_bank.s4_clk                    BUFx8_ASAP7_75t_L       7  49.4   31.3     7.93   32.8   25.3
  clknet_leaf_23_g_bank[6].u_bank.s4_clk                    BUFx8_ASAP7_75t_L       4  42.9   21.5     9.55   33.1   24.1
  clknet_4_2__leaf_g_bank[0].u_bank.result_clk              BUFx12_ASAP7_75t_L      7  42.6   31.4     7.48   28.7   23.9
  leaf nets 1038, worst sink slew at TT 30.5 ps

Release run (run 12, the same before and after the ECO, equal to run 11's; SRAM
clock gates now stand beside their SRAMs, which moved the tree a little)::

  net                                                      driver              sinks  box  reach  wire fF  SS ps  TT ps
  clknet_3_7_0_g_queue[0].u_queue.g_entry[1].entry_clk BUFx12_ASAP7_75t_L      11    58.5     28.8    13.06    42.1    34.7
  clknet_3_7_0_g_queue[0].u_queue.g_entry[0].entry_clk BUFx12_ASAP7_75t_L      11    55.8     27.3    13.22    38.9    30.8
  clknet_3_5_0_g_queue[0].u_queue.g_entry[0].entry_clk BUFx12_ASAP7_75t_L       8    58.3     28.9    12.57    38.4    30.8
  clknet_3_7__leaf_g_queue[0].u_queue.g_entry[2].entry_clk BUFx12_ASAP7_75t_L      11    54.9     28.2    11.89    37.6    30.3
  clknet_3_5_0_g_queue[0].u_queue.g_entry[1].entry_clk BUFx12_ASAP7_75t_L       8    59.5     29.2    12.45    36.3    28.3
  clknet_3_7__leaf_g_queue[0].u_queue.g_entry[3].entry_clk BUFx12_ASAP7_75t_L      11    61.3     30.2    11.69    35.0    27.3
  clknet_3_5__leaf_g_queue[0].u_queue.g_entry[2].entry_clk BUFx12_ASAP7_75t_L       8    57.5     28.4    11.45    31.5    24.5
  clknet_4_6__leaf_g_bank[0].u_bank.result_clk   BUFx12_ASAP7_75t_L       9    51.5     27.7    10.14    30.6    24.4
  clknet_4_7__leaf_g_bank[0].u_bank.result_clk   BUFx12_ASAP7_75t_L      12    44.8     24.4     7.80    29.4    24.1
  clknet_3_6_0_g_queue[0].u_queue.g_entry[0].entry_clk BUFx12_ASAP7_75t_L      18    23.0     11.1     7.07    29.6    23.3
  leaf nets 1034, worst sink slew at TT 34.7 ps

The worst register clock pin slew at TT fell from 59.2 ps (61.3 ps before the
swaps) to 30.5 ps in run 10 and 34.7 ps in the release run, before the ECO, with
25.3 ps in hand against the limit, and the ECO turned no cell for clock slew
(``eco: 0 cells turned for clock pin slew``). The final database gives the same
table, since the ECO touched no clock net. Sign-off reads the same 34.7 ps.
The reach to the farthest register fell from up to 50 um to about 30 um. The
bounding boxes grew, because the builder's clusters in this run span up to 60 um;
the slew stays low because the buffer now stands in the middle of them.

Not checked: the leaves of the ``hclk`` tree are in the same tables but none is
among the worst; SRAM clock pins are not held to the register limit and are left
out of the tables.
