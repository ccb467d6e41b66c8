===========
Release 1.1
===========

Release 1.1 respins the routed block of release 1.0 for a top level that has to
close hold and transition against it. Its changes are an early and a late
Liberty view per corner, a cell of ours beside every port, clock leaf buffers
placed among their registers, and 352 spare cells for metal-only fixes. The RTL
is that of commit c278988, unchanged, and so is the frozen outline.

Working runs
============

Runs 10 and 11 were made in one working build folder, where the stage hashes
redid only what had changed.

Run 10 redid every stage from the floorplan on. Sign-off failed only
``rebuilt``, since the committed views were still release 1.0's, and passed
every other check, with setup at SS +2.2 ps and hold at FF +0.8 ps. The worst
register clock pin slew at TT was 30.5 ps before the ECO, and the ECO turned no
cell for clock slew. Two of our own checks failed:

* ``make design-targets`` failed the SRAM advance window::

    FAIL sram_clock_advance     24 SRAM clock pins -7.9 to 51.9 ps ahead of the registers' mean, window 0 to 60.0 ps

  The late SRAM was bank 5's bitmap (443.1 ps against a register mean of 435.2
  ps). Its clock gate stood where the placer had pulled it toward its enable
  logic, and the gate's output wire made the SRAM late. The flow now places
  every SRAM clock gate beside its SRAM's clock pin before the tree is built.
* ``make scan-sim`` failed on the 32 spare flip-flops, which stay off the chains
  by design. The check now names them and still fails any other flop off a
  chain.

Run 11 redid the stages from the clock tree on. After routing and extraction
setup read -8.6 ps and hold -3.5 ps before the ECO, and the ECO left one hold
miss of 1.4 ps at FF::

    [INFO FLW-0084] eco hold round 1: 2 misses, 2 cells turned slower
    [INFO FLW-0084] eco hold round 2: 1 misses, 0 cells turned slower

The path ran from a configuration register through one RVT inverter into a mask
SRAM's write data. The ECO had no slower cell to choose, because it skipped
flip-flops and looked cells up by a name whose brackets it did not escape. With
the launching flop a candidate, found by its database name, the ECO turned two
configuration registers RVT in one round. Sign-off then gave SIGNOFF PASS with
30 checks passed, ``rebuilt`` (the new views copied in) and ``record`` among
them, and our own checks passed: scan shift through nine chains, the four-state
simulation, the design targets (register skew 44.8 ps, SRAM pins 12.3 to 51.2
ps ahead of the registers' mean) and the view check, whose black-box timing came
within 0.42 ps of the flat block at every corner.

Release run
===========

Run 12 is the release run: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on
a fresh clone of commit b7bd800 with an empty build folder. The flow took 47 minutes (routing 37), and
the whole command 67 minutes (4,027 s). Sign-off gave::

    SIGNOFF PASS einbeck_brs: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not judged in a run that renews ``runs/signoff.csv``. ``rebuilt``
passed: the views rebuilt from run 12 equal the committed ones, which were run
11's. Our own checks all passed: scan shift through the nine chains (the 32
spare flip-flops named and left out), the four-state simulation, the design
targets and the view check (``check_handoff: all passed``). Run 12's final DEF,
netlist and views equal run 11's byte for byte, and its ECO chose the same three
swaps, so every figure of run 11 is run 12's as well. ``signoff run
signoff/einbeck_brs.toml --release`` on run 12's build folder at commit 27da6e8 then gave
SIGNOFF PASS, 30 checks passed, ``rebuilt`` (9 of 9) and ``record`` (25 of 25) among them, not applicable frozen, antenna, levels and faults::

    SIGNOFF PASS einbeck_brs: 30 passed; not applicable: frozen, antenna, levels, faults


Before and after
================

Release 1.0 is run 9, release 1.1 run 12 (equal to run 11), both from sign-off on extracted
parasitics. The release 1.0 README gave FF setup as +242.8 ps; its sign-off
report reads +263.8 ps, which the table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run 9)
     - release 1.1 (run 12)
   * - setup WNS, func, SS / TT / FF
     - +0.05 / +202.2 / +263.8 ps
     - +1.07 / +191.7 / +270.7 ps
   * - hold WNS, func, SS / TT / FF
     - +3.4 / +6.9 / +1.1 ps
     - +10.3 / +9.9 / +0.4 ps
   * - setup and hold WNS, shift
     - +5.62 ns, +1.1 ps
     - +5.54 ns, +1.7 ps
   * - register clock pin slew at TT
     - 59.2 ps after the ECO's clock swaps (61.3 ps before, run 7)
     - 34.7 ps, no clock swap
   * - ECO threshold swaps
     - 32 of them for clock slew
     - 3 (one for setup, two for hold)
   * - port register skew, SS / TT / FF
     - 16.6 / 15.0 / 14.6 ps
     - 21.1 / 13.0 / 12.1 ps
   * - core_clk register skew at SS (flow SPEF)
     - 40.9 ps
     - 44.8 ps
   * - SRAM clock pins ahead of the registers' mean
     - 24.0 to 48.9 ps
     - 12.3 to 51.2 ps
   * - worst output port transition at SS, 5 fF
     - the driver's in the model; up to 684 ps at the port in the flat block
     - 31.9 ps (limit 40)
   * - Liberty
     - one view a corner, latest clock-to-out only
     - early and late view a corner, within 0.42 ps of the flat block
   * - hold buffers
     - 1,184
     - 1,234
   * - placed cells, taps and fill aside
     - 43,088
     - 43,592, with 578 port cells, 352 spare cells and 32 ties
   * - utilization at the floorplan / routed
     - 56.05% / 60.2%
     - 56.28% / 60.4%
   * - SLVT share
     - 0.6%
     - 0.5%
   * - static IR drop, VDD / VSS
     - 2.19% / 2.07%
     - 2.20% / 2.05%
   * - power at TT on the workload (SRAMs estimated)
     - 100.1 mW
     - 100.4 mW
   * - DRC, LVS, overflow
     - clean, 0 of 44,408 nets open
     - clean, 0 of 44,548 nets open

Worst paths
===========

From ``make worst-paths`` on run 12's final database with its extracted
parasitics, functional mode. Setup at SS::

  setup at SS, functional mode, worst ten endpoints of each path group, ps
  max_delay/setup group path delay

                                       Required Actual
  Endpoint                              Delay  Delay  Slack
  ---------------------------------------------------------
  u_ahb_slave.hrdata[7]_reg/D (SDFHx1_ASAP7_75t_L)  883.8  264.1  619.8 (MET)
  u_ahb_slave.u_core_ready_sync.meta_reg/D (SDFHx1_ASAP7_75t_L)  884.9  261.6  623.3 (MET)
  u_ahb_slave.hrdata[17]_reg/D (SDFHx1_ASAP7_75t_L)  883.9  223.5  660.4 (MET)
  u_ahb_slave.hrdata[31]_reg/D (SDFHx1_ASAP7_75t_L)  884.1  221.7  662.5 (MET)
  u_ahb_slave.hrdata[27]_reg/D (SDFHx1_ASAP7_75t_L)  884.1  218.7  665.4 (MET)
  u_ahb_slave.hrdata[25]_reg/D (SDFHx1_ASAP7_75t_L)  884.0  217.5  666.5 (MET)
  u_ahb_slave.hrdata[12]_reg/D (SDFHx1_ASAP7_75t_L)  884.1  211.3  672.8 (MET)
  u_config_port.group[6]_reg/D (SDFHx1_ASAP7_75t_L)  884.3  210.7  673.6 (MET)
  u_ahb_slave.hrdata[21]_reg/D (SDFHx1_ASAP7_75t_L)  883.8  209.5  674.3 (MET)
  u_ahb_slave.hrdata[2]_reg/D (SDFHx1_ASAP7_75t_L)  883.8  208.5  675.3 (MET)

  max_delay/setup group core_clk

                                       Required Actual
  Endpoint                              Delay  Delay  Slack
  ---------------------------------------------------------
  g_bank[0].u_bank.result_bitmap[12]_reg/D (SDFHx1_ASAP7_75t_L) 1265.2 1264.2    1.1 (MET)
  g_bank[0].u_bank.result_bitmap[5]_reg/D (SDFHx1_ASAP7_75t_L) 1265.3 1262.8    2.5 (MET)
  g_bank[0].u_bank.result_bitmap[4]_reg/D (SDFHx1_ASAP7_75t_L) 1265.5 1261.4    4.1 (MET)
  g_bank[0].u_bank.result_bitmap[8]_reg/D (SDFHx1_ASAP7_75t_L) 1266.0 1260.6    5.3 (MET)
  g_bank[0].u_bank.result_bitmap[6]_reg/D (SDFHx1_ASAP7_75t_L) 1266.2 1260.3    5.9 (MET)
  g_bank[5].u_bank.config_read_data[10]_reg/D (SDFHx1_ASAP7_75t_L) 1266.4 1260.2    6.2 (MET)
  g_bank[0].u_bank.result_bitmap[18]_reg/D (SDFHx1_ASAP7_75t_L) 1266.0 1259.0    6.9 (MET)
  g_bank[0].u_bank.result_bitmap[1]_reg/D (SDFHx1_ASAP7_75t_L) 1266.4 1258.1    8.4 (MET)
  g_bank[0].u_bank.result_bitmap[0]_reg/D (SDFHx1_ASAP7_75t_L) 1267.2 1257.0   10.2 (MET)
  g_bank[0].u_bank.result_bitmap[3]_reg/D (SDFHx1_ASAP7_75t_L) 1267.1 1256.1   11.0 (MET)

  max_delay/setup group hclk

                                       Required Actual
  Endpoint                              Delay  Delay  Slack
  ---------------------------------------------------------
  u_ahb_slave.state[3]_reg/D (SDFHx1_ASAP7_75t_L) 2036.2 1180.5  855.8 (MET)
  u_ahb_slave.hreadyout_reg/D (SDFHx1_ASAP7_75t_L) 2033.3 1159.3  874.1 (MET)
  u_ahb_slave.state[0]_reg/D (SDFHx1_ASAP7_75t_L) 2033.3 1143.1  890.2 (MET)
  u_ahb_slave.u_acknowledge_sync.meta_reg/D (SDFHx1_ASAP7_75t_L) 2032.4 1087.0  945.4 (MET)
  u_ahb_slave.u_core_ready_sync.meta_reg/D (SDFHx1_ASAP7_75t_L) 2032.5 1087.1  945.5 (MET)
  u_ahb_slave.address[5]_reg/D (SDFHx1_ASAP7_75t_L) 2037.6 1080.9  956.8 (MET)
  u_ahb_slave.address[4]_reg/D (SDFHx1_ASAP7_75t_L) 2037.7 1080.6  957.1 (MET)
  u_ahb_slave.address[10]_reg/D (SDFHx1_ASAP7_75t_L) 2037.5 1078.1  959.4 (MET)
  u_ahb_slave.address[13]_reg/D (SDFHx1_ASAP7_75t_L) 2037.9 1078.3  959.6 (MET)
  u_ahb_slave.address[9]_reg/D (SDFHx1_ASAP7_75t_L) 2037.4 1077.5  959.9 (MET)


Hold at FF::

  hold at FF, functional mode, worst ten endpoints of each path group, ps
  min_delay/hold group core_clk

                                       Required Actual
  Endpoint                              Delay  Delay  Slack
  ---------------------------------------------------------
  g_bank[5].u_bank.u_mask.u_macro/wd_in[52] (fakeram_256x64)  290.7  291.1    0.4 (MET)
  g_bank[0].u_bank.u_mask.u_macro/wd_in[22] (fakeram_256x64)  293.6  294.3    0.6 (MET)
  g_bank[5].u_bank.u_mask.u_macro/wd_in[51] (fakeram_256x64)  290.7  292.2    1.5 (MET)
  g_bank[5].u_bank.u_bitmap.u_macro/addr_in[7] (fakeram_256x128)  291.8  293.4    1.6 (MET)
  g_bank[1].u_bank.u_mask.u_macro/ce_in (fakeram_256x64)  302.3  303.9    1.6 (MET)
  g_bank[4].u_bank.s3_index[5]_reg/D (SDFHx1_ASAP7_75t_L)  270.9  272.6    1.7 (MET)
  g_bank[5].u_bank.u_mask.u_macro/wd_in[60] (fakeram_256x64)  290.7  292.8    2.1 (MET)
  g_bank[5].u_bank.u_mask.u_macro/wd_in[63] (fakeram_256x64)  290.7  293.2    2.4 (MET)
  g_bank[0].u_bank.u_mask.u_macro/wd_in[19] (fakeram_256x64)  293.6  296.5    2.8 (MET)
  g_lane[0].u_lane.entry[6]_reg/D (SDFHx1_ASAP7_75t_L)  283.8  286.8    3.0 (MET)

  min_delay/hold group hclk

                                       Required Actual
  Endpoint                              Delay  Delay  Slack
  ---------------------------------------------------------
  u_ahb_slave.hrdata[12]_reg/SI (SDFHx1_ASAP7_75t_L)   70.6   81.4   10.9 (MET)
  u_ahb_slave.hrdata[22]_reg/SI (SDFHx1_ASAP7_75t_L)   70.7   81.7   11.0 (MET)
  u_ahb_slave.hold_group[6]_reg/SI (SDFHx1_ASAP7_75t_L)   69.1   81.3   12.3 (MET)
  u_ahb_slave.address[9]_reg/SI (SDFHx1_ASAP7_75t_L)   69.0   81.4   12.4 (MET)
  u_ahb_slave.hold_count[1]_reg/SI (SDFHx1_ASAP7_75t_L)   68.2   80.7   12.4 (MET)
  u_ahb_slave.hold_group[9]_reg/SI (SDFHx1_ASAP7_75t_L)   69.3   81.9   12.6 (MET)
  u_ahb_slave.hrdata[28]_reg/SI (SDFHx1_ASAP7_75t_L)   70.5   83.2   12.7 (MET)
  u_ahb_slave.hold_data[5]_reg/SI (SDFHx1_ASAP7_75t_L)   68.2   81.0   12.8 (MET)
  u_ahb_slave.hold_data[1]_reg/SI (SDFHx1_ASAP7_75t_L)   68.4   81.4   13.0 (MET)
  u_ahb_slave.hrdata[7]_reg/SI (SDFHx1_ASAP7_75t_L)   68.9   82.0   13.1 (MET)



Cells by class
==============

From ``make design-targets`` on run 12's final database (the same as run 11's)::

  INFO placed cells           logic 36305, clock tree 1831, hold buffers 1234, repair buffers 3260, port cells 578, spare cells 352, spare ties 32, taps 10261, fill 434997, SRAM 24

The port cells are 576 ``BUFx4`` port buffers and the two ``BUFx12`` clock pin
buffers. The floorplan stage made 559 port buffers and the chain stitching 18,
and repair replaced the one on ``scan_en`` by a ``BUFx16f`` at the pin, which it
counts as a repair buffer. 284 inputs meet a hold buffer at the pin before their
port buffer (``make design-targets``: every cell on a port's net within 5 um of
its pin, worst 3.3 um).

Pictures and records
====================

``runs/release_1_1_layout.png`` (``make pictures``) shows run 12's placed cells with every
SRAM outlined and named by bank, spare cells in yellow and port cells in cyan;
``runs/release_1_1_clock_tree.png`` the clock nets and the tree's buffers and gates;
``runs/release_1_1_congestion.png`` (``make congestion-map``) the final netlist's global-route
congestion. ``runs/clock_leaves.rst`` has the clock leaf tables and
``runs/hold_margin.rst`` the hold comparison repeated on run 12's database.

Not run
=======

The Murphi models (``make model``) were not run for this release, since the RTL
did not change. The 6- and 7-bank benches are our own builds and are not part of
sign-off. The views were read by OpenSTA only.
