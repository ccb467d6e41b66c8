============================
Closure runs and release 1.0
============================

Run 7
=====

Run 7 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a fresh clone of
commit f0aed26 with an empty build folder. It carries the RTL change of c278988
(index-only group path, ungated lane field), the balanced clock tree with the SRAMs
40 ps ahead and the scan chains ordered by clock gate (8558d72), the 10 ps hold
margin at global route with the ECO's hold swaps (1d758bc), and the frozen outline.
The flow took 58 minutes, 45 of them in routing. Detailed routing went from 15,630
markers after the first pass to none after the sixth stubborn-tile iteration.
Global routing had no overflow (M2 22%, M3 38%, M4 18%, M5 20%, M6 18%, M7 5%).

Sign-off gave SIGNOFF FAIL on one check::

    FAIL  clocks       14 of 16 items passed, 570 s
            fail slew/func/TT: 61.336 ps (at most 60), g_queue[0].u_queue.entry[274]_reg/CLK; 11 of 9250 pins over

Every other check passed, ``rtl`` among them (6 of 6 items; no register holds a
constant), and port register skew, which failed in run 6, passed (16.4 ps from the
mean, limit 45.5 ps). Our own checks did not all run: the scan-shift and four-state
simulations stopped in Icarus on the SRAM models' new write log (an unpacked
struct), and the design-targets script failed the skew budget at 178.5 ps.

Diagnosis. The slew miss is on two leaf nets of the completion queues
(``clkbuf_3_5_0_g_queue[0]...g_entry[3].entry_clk`` with 17 registers and
``clkbuf_3_3_0_g_queue[1]...g_entry[2].entry_clk`` with 16), whose BUFx12 stands
about 30 um from its registers, 10 fF of wire. They read 64.9 and 64.5 ps at SS.
The 178.5 ps figure counted the clock gates' own clock pins as registers; without
them the registers span 414.1 to 452.1 ps (38.0 ps) and the SRAM pins sit 24.2 to
49.0 ps ahead of the registers' mean, which is the planned advance. The SRAM
models' log was written for the Verilator bench.

Fixes, in 3325981 to 02d7e3c: the ECO turns each clock buffer whose register pins
exceed 60 ps at SS to its SLVT flavour (same footprint; on run 7's routed database
the two buffers, 62.6 ps at SS); the design-targets script leaves clock gates out of
the registers and bounds the SRAMs' advance by a window instead of counting it as
skew; the models leave the log out under Icarus.

Run 8
=====

Run 8 is ``make signoff`` again in run 7's build folder at commit 02d7e3c. Only
the ECO, final, GDS and hand-off stages were redone, since the content of every
earlier stage's inputs was unchanged. The ECO turned the two leaf buffers SLVT, and
sign-off then failed clocks by 0.114 ps::

    FAIL  clocks       14 of 16 items passed, 440 s
            fail slew/func/TT: 60.114 ps (at most 60), g_queue[0].u_queue.entry[274]_reg/CLK; 4 of 9250 pins over

The leaf nets are wire-bound (10 fF of wire on 17 pins), so the stronger buffer took
only 2.3 ps off at SS. Our own checks all passed on run 8: scan shift through all
nine chains, the four-state simulation, the design targets (register skew 38.0 ps,
SRAM advance 24.2 to 49.0 ps) and the hand-off views (port timing within 0.64 ps of
the flat block at every corner).

Fix, 2a71b55: for an over-limit leaf the ECO also turns the buffer above it SLVT and
the leaf's flip-flops RVT where they keep 30 ps of setup slack, since an RVT
flip-flop's clock pin loads 3% less. On run 8's routed database the two leaves then
read 61.8 ps at SS, against 62.6 with the leaf swap alone.

Run 9
=====

Run 9 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` again in the same
build folder at commit 2a71b55, which redid the ECO, final, GDS and hand-off stages.
The ECO turned 34 cells for clock pin slew, 30 of them flip-flops, and 3 more for
setup. Sign-off gave::

    PASS  clocks       16 of 16 items passed, 426 s
    SIGNOFF PASS einbeck_brs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty, and our own checks passed: scan shift through all
nine chains (``SCAN SHIFT PASS``), the four-state simulation (``FOUR STATE PASS``),
the design targets and the check of the hand-off views. ``runs/signoff.csv`` is
run 9's record.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 9
   * - setup WNS, func, SS / TT / FF (ps)
     - +0.07 / +182.4 / +266.8
     - +0.05 / +202.2 / +242.8
   * - hold WNS, func, SS / TT / FF (ps)
     - +22.7 / +15.5 / +3.4
     - +3.4 / +6.9 / +1.1
   * - setup and hold WNS, shift (SS setup, FF hold)
     - +5.53 ns, +4.0 ps
     - +5.62 ns, +1.1 ps
   * - clock pin slew at TT, worst (limit 60 ps)
     - 75.2 ps, 5 pins over
     - 59.2 ps, none over
   * - port register skew, SS (limit 45.5 ps)
     - 54.1 ps, 2 registers over
     - 16.6 ps
   * - core_clk registers at SS (flow SPEF)
     - 169 to 526 ps with the clock gates counted
     - 40.9 ps between registers; SRAMs 24.0 to 48.9 ps ahead of their mean
   * - ``rtl`` check
     - undecided on 48 queue entry bits
     - 6 of 6 items passed
   * - placed cells (taps and fill left out)
     - 49,628
     - 43,088
   * - hold buffers
     - 9,177
     - 1,184 (226 on scan links, 973 on functional paths)
   * - repair and port buffers
     - 3,774
     - 3,824
   * - clock tree cells (buffers, delay buffers, dummy loads)
     - 1,364
     - 1,787
   * - cell area (um2)
     - 7,559
     - 6,790
   * - routed utilization
     - 61.9%
     - 60.2%
   * - routing stage
     - 70 min
     - 45 min
   * - static IR drop, VDD / VSS
     - 2.19% / 2.07%
     - 2.19% / 2.07%
   * - DRC judged markers, LVS shorts and opens
     - 0, 0, 0
     - 0, 0, 0 of 44,408 nets
   * - power at TT
     - 99.9 mW
     - 100.1 mW (87.7 mW in the SRAMs, estimate)

The hold buffers fell by 87%. Of the 1,184, 793 came from the repair after the
tree and 391 from the repair at global route with its 10 ps margin, and the ECO
found no hold miss after extraction. Of the 973 on functional paths about 400 stand
behind the arrival ports, whose budget leaves the inputs no hold margin against
the registers' mean arrival.

Worst paths. Sign-off's reports give five paths a group; the flow's final reports
of run 9 give ten, on the same extraction, with the flow's constraints (scan enable
free). Setup at SS, core_clk::

    core_clk      0.0  g_bank[0].u_bank.event_mask[42]_reg -> g_bank[0].u_bank.result_bitmap[30]_reg
    core_clk      2.6  g_bank[0].u_bank.event_mask[42]_reg -> g_bank[0].u_bank.result_bitmap[12]_reg
    core_clk      2.8  g_bank[0].u_bank.event_mask[42]_reg -> g_bank[0].u_bank.result_bitmap[37]_reg
    core_clk      3.3  g_engine[0].u_engine.credits[2]_reg -> g_engine[0].u_engine.rel_msg[6]_reg
    core_clk      4.3  g_bank[2].u_bank.current_slot[11]_reg -> g_bank[2].u_bank.result_bitmap[50]_reg
    core_clk      4.9  g_bank[3].u_bank.event_mask[20]_reg -> g_bank[3].u_bank.config_read_data[10]_reg
    core_clk      5.7  g_bank[0].u_bank.event_mask[42]_reg -> g_bank[0].u_bank.result_bitmap[4]_reg
    core_clk      5.9  g_bank[2].u_bank.current_slot[11]_reg -> g_bank[2].u_bank.result_bitmap[40]_reg
    core_clk      6.1  g_bank[2].u_bank.current_slot[11]_reg -> g_bank[2].u_bank.result_bitmap[44]_reg
    core_clk      6.4  g_bank[2].u_bank.current_slot[11]_reg -> g_bank[2].u_bank.result_bitmap[61]_reg

The hclk group's worst setup path has 869.8 ps of slack (``hready`` to
``u_ahb_slave.hreadyout_reg``). Hold at FF::

    core_clk      1.6  core_rst_n -> u_reset_tree.reset_port_reg
    core_clk      3.6  scan_in[3] -> u_crossbar.request_port[47]_reg
    core_clk      4.3  g_bank[0].u_bank.s3_epoch[14]_reg -> g_bank[0].u_bank.s4_epoch_previous[14]_reg
    core_clk      4.3  g_bank[0].u_bank.s3_epoch[6]_reg -> g_bank[0].u_bank.s4_epoch_previous[6]_reg
    core_clk      4.3  g_bank[0].u_bank.s3_epoch[12]_reg -> g_bank[0].u_bank.s4_epoch_previous[12]_reg
    core_clk      4.4  g_lane[3].u_lane.parse_tag[1]_reg -> g_lane[3].u_lane.tag_entry[2][1]_reg
    core_clk      4.4  g_lane[0].u_lane.parse_tag[11]_reg -> g_lane[0].u_lane.tag_entry[2][11]_reg
    core_clk      4.5  g_lane[0].u_lane.parse_tag[11]_reg -> g_lane[0].u_lane.tag_entry[3][11]_reg
    core_clk      4.6  g_lane[0].u_lane.parse_tag[5]_reg -> g_lane[0].u_lane.tag_entry[1][5]_reg
    core_clk      4.6  g_lane[0].u_lane.parse_tag[4]_reg -> g_lane[0].u_lane.tag_entry[3][4]_reg
    hclk          8.4  hresetn -> u_ahb_slave.hold_count[4]_reg
    hclk          9.7  hresetn -> u_ahb_slave.hold_count[2]_reg
    hclk          9.8  hresetn -> u_ahb_slave.hold_count[3]_reg
    hclk          9.8  hwdata[2] -> u_ahb_slave.hold_data[2]_reg
    hclk          9.8  u_ahb_slave.state[1]_reg -> u_ahb_slave.hresp_reg
    hclk          9.9  hwdata[17] -> u_ahb_slave.hold_data[17]_reg
    hclk          9.9  hwdata[26] -> u_ahb_slave.hold_data[26]_reg
    hclk         10.0  u_ahb_slave.hold_group[6]_reg -> u_ahb_slave.address[4]_reg
    hclk         10.1  hwdata[31] -> u_ahb_slave.hold_data[31]_reg
    hclk         10.3  hwdata[1] -> u_ahb_slave.hold_data[1]_reg

Release 1.0
===========

The release run is ``signoff run signoff/einbeck_brs.toml --release -j 12`` on run
9's build folder at commit 2aa84e2, which adds the hand-off views of run 9 to
``handoff/`` and lists them under ``[[rebuilt]]``. It took 9 minutes::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 524 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS einbeck_brs: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of run 9 passed again, and ``rebuilt`` found the committed LEF, pin
order, integration SDC and the Liberty at SS, TT and FF equal to those that run 9
built. The LEF, pin order and SDC are equal to run 6's, since the outline and pins
did not move. GDS, netlists and SPEF were built by run 9's ``make signoff`` under
``build/handoff`` and are not committed. CI on commit 2aa84e2 (a clean clone, an
empty HOME) passed its four steps in 7 minutes 24 seconds.

Not run
=======

- Runs 8 and 9 were not made from an empty build folder: they reused run 7's stages
  up to routing, whose inputs had not changed by content. A run of commit 2a71b55
  from an empty folder was not made; the flow repeats exactly at its pinned 12
  threads, so it is expected to give run 9's database, but that was not shown.
- The hold comparison of ``runs/hold_margin.rst`` was not repeated on run 9.
- ``make congestion-map`` was not run on run 9; ``runs/congestion.png`` is run 6's.
- Mutants were run in the default draw only.


