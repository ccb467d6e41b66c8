=============================
einbeck-brs integration notes
=============================

einbeck-brs is one barrier reduction slice of the 64-port switch, delivered as
one flat hard macro, ``einbeck_brs``, in ASAP7 at 1.1 GHz. It takes arrivals
from the ingress crossbar on its west edge, sends release messages to the
multicast replication from its east edge, and is configured over the fabric's
AHB-Lite interconnect on its south edge. The switch top places eight copies,
each serving 2,048 barrier groups. These notes give what the top must provide
around each copy and what it receives. The behaviour at the ports is specified
in "einbeck-brs interface". Release 1.2 changes the release credits and is not a
drop-in replacement for release 1.1 (see `Release 1.2`_). Release 2.0 has
release 1.1's function in a smaller outline (see `Release 2.0`_).

Figures marked run 12 come from the database of release 1.1, made by the release
run (run 12) from an empty build folder, which passed sign-off. Its layout and
its views are those of the working run 11 to the last byte. Releases 1.1 and
2.0 were laid out again in run 22 with the core reset mends, and release 1.2 in
run 23, which also put a port buffer at release 1.1's ``scan_en`` pin. Their
pins, LEF and integration SDC are unchanged, but their boundary timing is new,
so a top must read the views in the hand-off folders rather than the run 12 and
run 17 timing figures below, which are of the layouts before the mends. Since release 1.0 the ports have cells of the block beside
their pins, each clock pin has a buffer of its own, and the block carries spare
cells. Every SRAM has a typical view only, so each figure that rests on SRAM
timing or SRAM power is marked as an estimate.

Outline
=======

The outline is frozen. Positions in these notes are in um from the lower left
corner of the die, with the block placed R0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 228.312 x 198.720 um (45,370.2 um²)
   * - top cell
     - ``einbeck_brs``
   * - core
     - 226.152 x 196.560 um, inset 1.08 um (four rows) on every side
   * - bank rows
     - 84.0 um tall, along the north and south core edges
   * - spine
     - 28.56 um, across the middle
   * - west and east zones
     - 24.08 um each
   * - bank-unit pitch
     - 44.496 um

The north bank row holds banks 0 to 3 and the south row banks 4 to 7, west to
east, and their SRAMs reach the core edge. The west zone holds the four ingress
lanes and, in its south-west corner, the AHB slave. The east zone holds the
completion queues and the release engines. Everything the block draws lies
inside the die outline, and the pins end on its boundary. The margin between
core and die keeps the outer rails and their vias inside.

Pins
====

Every signal pin is a rectangle on the die boundary. West and east pins are on
M4, 0.192 um deep and 0.024 um wide. North and south pins are on M7, 0.032 um
wide and 0.192 um deep. The pins of an edge are spaced evenly and centred on
their stretch. The pin list among the hand-off views gives the centre of every
pin and of every supply strap, and it is the reference. The positions below are
read from run 12's layout.

.. list-table::
   :header-rows: 1
   :widths: 9 8 7 22 14 40

   * - edge
     - layer
     - pins
     - first to last centre
     - spacing
     - order
   * - west
     - M4
     - 332
     - y = 194.700 to 4.044
     - 0.576 um
     - lanes 0 to 3 from the north end. For lane l, ``arr_valid[l]``,
       ``arr_ready[l]``, ``arr_flit[64l]`` to ``arr_flit[64l+63]``,
       ``rsp_valid[l]``, ``rsp_status[16l]`` to ``rsp_status[16l+15]``.
   * - east
     - M4
     - 136
     - y = 193.308 to 5.388
     - 1.392 um
     - engines 0 to 3 from the north end. For engine e, ``rel_valid[e]``,
       ``rel_credit[e]``, ``rel_msg[32e]`` to ``rel_msg[32e+31]``.
   * - south
     - M7
     - 110
     - x = 6.160 to 20.112
     - 0.128 um
     - from the west, ``hclk``, ``hresetn``, ``hsel``, ``hwrite``,
       ``hready``, ``hreadyout``, ``hresp``, ``htrans[0]`` to ``htrans[1]``,
       ``hsize[0]`` to ``hsize[2]``, ``haddr[0]`` to ``haddr[14]``,
       ``hwdata[0]`` to ``hwdata[31]``, ``hrdata[0]`` to ``hrdata[31]``,
       ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for c = 0 to 8
   * - north
     - M7
     - 2
     - x = 90.896 and 92.880
     - 1.984 um
     - ``core_clk``, ``core_rst_n``

Ingress lane l and release engine l take about the same quarter of the height
on their two edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - lane or engine
     - west pins (y)
     - east pins (y)
   * - 0
     - 194.700 to 147.468
     - 193.308 to 147.372
   * - 1
     - 146.892 to 99.660
     - 145.980 to 100.044
   * - 2
     - 99.084 to 51.852
     - 98.652 to 52.716
   * - 3
     - 51.276 to 4.044
     - 51.324 to 5.388

The south pins lie under the west zone, next to the AHB slave. ``core_clk`` and
``core_rst_n`` sit at the mouth of bank 1's channel (centre x = 91.908), because
the centre of the north edge lies between two abutting SRAMs.

The pins are on the kit's standard track grid counted from the block's origin,
with M4 tracks every 0.048 um from y = 0.012 and M7 tracks every 0.064 um from
x = 0.016. An origin on a multiple of 0.192 um in x and y therefore keeps every
pin on the top's tracks of the same grid.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - pin
     - functional period
     - shift period
   * - ``core_clk``
     - north
     - 909 ps (1.1 GHz)
     - 10 ns
   * - ``hclk``
     - south
     - 2,000 ps (500 MHz)
     - 10 ns

The two clocks are asynchronous to each other. The block crosses between them
only through its own handshake synchronizers (see "einbeck-brs specification",
section Clocks). ``core_clk`` may run at any period from 909 ps to 2.5 ns and
``hclk`` at 2 ns or slower, with no phase relation between them.
No clock is divided or generated inside. The block's constraints allow 30 ps
setup and 8 ps hold uncertainty on each clock, and the jitter of the top's
clocks must fit within them.

Both clocks must run while either reset is asserted. The wait of 16 hclk cycles
after a fabric reset (see Resets) holds for a ``core_clk`` period of up to
2.5 ns. The testbench runs its fabric reset case at 909 ps and at 2.5 ns, and
with the wait cut to one cycle the case fails at both.

Clock insertion
---------------

The block builds its own tree from each clock pin. Each clock pin drives a
``BUFx12_ASAP7_75t_L`` beside it (``port_buffer_core_clk``,
``port_buffer_hclk``), and that buffer drives the wire to the root buffer of the
tree. The root buffer of ``core_clk`` stands at the crossbar, about 115 um from
the pin, so its pin buffer drives 15.8 fF of wire, and at SS the edge reaches
the root buffer about 50 ps after the pin (run 12). The top sees only the pin
buffer's input at either clock pin.

The table gives the insertion from the pin to the registers for a rising edge.
Both Liberty views count their clock tree paths from the edge at the pin with no
driver. Sign-off's mean arrival includes a ``BUFx4_ASAP7_75t_L`` that drives the
pin, which gives the pin an edge of 13.1 ps rising and 14.1 ps falling at SS
(run 12).

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - clock
     - corner
     - clock tree paths in the Liberty, min to max (ps, run 12)
     - mean arrival at the registers in sign-off (ps, run 12)
   * - ``core_clk``
     - SS
     - 331.2 to 445.7
     - 400.5
   * - ``core_clk``
     - TT
     - 244.5 to 339.3
     - 300.8
   * - ``core_clk``
     - FF
     - 194.5 to 277.3
     - 243.2
   * - ``hclk``
     - SS
     - 83.8 to 101.8
     - 94.7
   * - ``hclk``
     - TT
     - 62.3 to 75.7
     - 70.3
   * - ``hclk``
     - FF
     - 50.1 to 61.2
     - 56.7

The clock tree paths are single values that do not follow the edge at the pin.
The top must therefore deliver each clock at its pin with a transition of at
most 30 ps at SS (see "einbeck-brs specification", section Block boundary). A
slower edge delays the pin buffer alike for every register and adds to the
insertion in the table.

Sign-off counts every port budget from the mean arrival at the block's
registers. The integration SDC counts the same budgets from the edge at the
block's clock pin, and every arc of the Liberty views already holds the
block's insertion. The two agree when the top's tree brings the clock to the
block's pin earlier than to the top's own registers on the port paths, by the
insertion that the views give. Sign-off split the budgets at the mean arrival
in the table. The top timed with the views and propagated
clocks then sees the block's registers clocked together with its own, as
sign-off assumed.

For example, take round figures at SS. The top's register that captures
``rel_msg[0]`` gets the core_clk edge 700 ps after the top's clock source, and
the block's registers get it 400 ps after their clock pin. The top's tree must
then reach the block's ``core_clk`` pin about 300 ps after the source. A tree
that reaches the pin at 700 ps instead makes the block launch ``rel_msg`` 400 ps
late, which the top loses from its 454.5 ps on every output path. On the inputs
the top gains those 400 ps for setup but needs them as extra hold delay,
because the block's registers then sample 400 ps after the top's registers
launch.

Port timing
===========

Every input except the clocks, the resets and ``scan_en`` is taken into a
register behind its port cells, and every output comes from a register through
its port buffer (see Port cells). The table splits each period between the top
and the block. The top's share is the input or output delay in the block's
constraints and in the integration SDC. Sign-off counts it from the mean clock
arrival at the block's registers (see Clock insertion). The block's share is the
rest of the period after the 30 ps setup uncertainty, and run 12 meets it at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 38 8 12 14 14 14

   * - ports
     - dir
     - clock
     - top's share
     - top (ps)
     - block (ps)
   * - ``arr_valid``, ``arr_flit``
     - in
     - core_clk
     - 45%
     - 409.05
     - 469.95
   * - ``arr_ready``, ``rsp_valid``, ``rsp_status``
     - out
     - core_clk
     - 45%
     - 409.05
     - 469.95
   * - ``rel_credit``
     - in
     - core_clk
     - 50%
     - 454.5
     - 424.5
   * - ``rel_valid``, ``rel_msg``
     - out
     - core_clk
     - 50%
     - 454.5
     - 424.5
   * - ``core_rst_n``, ``scan_in[0]`` to ``scan_in[7]``
     - in
     - core_clk
     - 40%
     - 363.6
     - 515.4
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - core_clk
     - 40%
     - 363.6
     - 515.4
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``scan_in[8]``
     - in
     - hclk
     - 40%
     - 800
     - 1,170
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``scan_out[8]``
     - out
     - hclk
     - 40%
     - 800
     - 1,170

In shift mode every port gives the top 40% of the 10 ns period (4,000 ps) and
the block 5,970 ps. The integration SDC also gives ``scan_en`` the 40% budget of
core_clk, which has no effect in functional mode, where the SDC holds it at 0.

The minimum delays are zero. With the clocks balanced as under Clock insertion,
an input may change from the edge at the top's registers on, and an output may
change from the same edge on, so the top meets hold on its own side of each
port. The early Liberty view gives the earliest change of every output (see
Liberty views), so the top's hold check on paths from the block needs no
margin beyond its own.

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving every input, clocks
included, and 5 fF on every output. The top must drive each input from a buffer
at least that strong next to the pin, and buffer each output at the pin when
its load is larger.

Port cells
----------

Every signal port but ``htrans[0]`` meets one cell of the block within 3.4 um of
its pin (run 12), so the top sees a small load at each input and a known driver
at each output. The block's own wire to and from the port lies behind that
cell. The port buffers are ``BUFx4_ASAP7_75t_L`` cells named after their ports,
with the brackets dropped (``port_buffer_rel_msg_12``).

Every output is driven by its port buffer, which drives nothing but the pin. The
transition at every output into 5 fF must be at most 40 ps at every corner (see
"einbeck-brs specification", section Block boundary). Both modes' constraints
set that limit, and sign-off's electrical check holds the outputs to it. The
largest transitions are given under Liberty views.

Every input but the clocks, ``scan_en`` and ``htrans[0]`` has a port buffer,
which drives the wire to the first register. On 45 inputs the pin drives the
port buffer itself. On the other 284 the hold repair has put one or two hold
buffers (``HB4xp67_ASAP7_75t_R``) between the pin and the port buffer, also
beside the pin, and the pin drives the first of them (run 12). ``scan_en``
drives one cell beside its pin: in releases 1.1 and 1.2 a port buffer
(``BUFx4_ASAP7_75t_L``) that the ECO puts 2.2 and 1.8 um from the pin (run 23),
and in release 2.0 a hold buffer within 5 um of it (run 22). ``htrans[0]`` is
connected to nothing.

Both Liberty views give the pin capacitances below. An output's capacitance is
the short wire from its port buffer to the pin, which the top's timer adds to
the load of that port.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - pins
     - capacitance, SS / TT / FF (fF, run 12)
     - note
   * - ``core_clk``
     - 1.38 / 1.47 / 1.61
     - the pin buffer
   * - ``hclk``
     - 1.34 / 1.43 / 1.57
     - the pin buffer
   * - ``scan_en``
     - 0.81 / 0.84 / 0.89 (release 1.1, run 23)
     - the ECO's port buffer
   * - other inputs
     - 0.61 to 1.39 over the corners
     - ``htrans[0]`` 0, since it is not used
   * - every output
     - 0.08 to 0.35 at every corner
     - the wire from the port buffer

Resets
======

Both resets are synchronous to their own clock and active low, and the block has
no reset synchronizer at its ports. The top must deliver each reset already
synchronous, within the port budgets above. One edge with a reset sampled low is
a full reset of its domain.

Start-up runs as follows.

1. Start both clocks and assert both resets. ``hresetn`` must be sampled low at
   one hclk edge or more. At power-up ``core_rst_n`` must be sampled low at two
   ``core_clk`` edges or more: with R the first edge at which it is sampled low,
   ``arr_ready``, ``rsp_valid``, ``rel_valid`` and ``rel_msg`` show up to R+1 the
   values that their flops powered up with, and a downstream out of reset at R+1
   would keep one as a release message of no barrier. The downstream multicast
   replication is reset with ``core_rst_n``.
2. Release the resets in either order. ``hresetn`` may be released on any hclk
   edge, and the slave takes a transfer in the first cycle after it.
3. Let E be the first edge at which ``core_rst_n`` is sampled high. The block
   clears its group state, and ``arr_ready`` is sampled high on all four lanes
   at edge E+259. An AHB access that needs the core is served when its address
   phase is sampled at or after the third hclk edge after ``arr_ready`` rises.
   One sampled earlier may end in ERROR.
4. After power-up the masks are undefined. Every group in use must get its mask
   (MASK_LO, then MASK_HI) before it takes arrivals. The MASK_HI write enables
   the group at epoch 0. An arrival to a disabled group is answered NON_MEMBER.

Core reset alone. Let R be the first edge at which ``core_rst_n`` is sampled
low and E the first at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edges
     - seen at the ports
   * - up to R+1
     - Arrivals can still be accepted and messages still sent. An arrival
       gets a status only if that status is sampled by R+1, which without a
       wait for its bank means accepted at R-6 or earlier. The ingress crossbar
       must not wait for any other.
   * - R+1 to E+1
     - Returned credits are ignored.
   * - from R+2
     - ``arr_ready``, ``rsp_valid`` and ``rel_valid`` low. Completions not yet
       sent are lost.
   * - from E+2
     - Returned credits are counted again.
   * - E+259
     - ``arr_ready`` high on all four lanes, as at start-up

``arr_ready`` stays low from R+2 through E+258, also after a reset of one edge.
A core reset leaves every group disabled, with empty slots and epoch 0. The
masks are kept, so a STATE write alone can enable a group again with its old
mask. The credit error flags are clear and the staged MASK_LO is zero.

The downstream must be reset with ``core_rst_n``, so that it drops every message
sampled before E and returns no credit for them. After a reset of one edge (E =
R+1) a message can still be sampled at E, and the downstream keeps it. Every
engine restarts with ``RELEASE_CREDITS`` credits (8 in release 1.1, 12 in
release 1.2), less one if its ``rel_valid`` was sampled high at E. The
downstream must return that message's credit at E+2 or later. A credit sampled
at E+1 is ignored, and the engine would then stay one credit short until the
next reset. While the core is in reset or clearing its
state, every AHB access that needs the core ends in ERROR, STATUS included. An
access in progress when ``core_rst_n`` falls ends in ERROR unless the core
answered first, and then a read ends OKAY with the register's value.

Fabric reset alone. It returns the AHB slave to idle and touches no arrival,
status, queue or message. While ``hresetn`` is low the slave shows
``hreadyout`` high, ``hresp`` OKAY and ``hrdata`` zero, ignores transfers, and
abandons a transfer in progress without a response. A core access that was in
progress may or may not be carried out, and a write reaches its group entirely
or not at all. With F the first edge at which ``hresetn`` is sampled high, a
transfer is taken at F, and one that needs the core is handed over at F+16 at
the earliest. It ends OKAY within 36 wait states if the core is ready.

Arrival and response lanes
==========================

The status latency is fixed at 6 cycles, from the edge that accepts a flit to
the edge that loads its status, for every bank and every lane. An arrival that
waits for its bank is answered later by the cycles it waited. The response port
has no ready, so the ingress crossbar must take a status in the cycle it is
presented. Statuses come back in order on each lane and carry the flit's 12-bit
tag. The sources must keep each group's epochs inside the window given in
"einbeck-brs specification", section Barrier rules.

Downstream multicast replication
================================

The engines' credit counters start at the parameter ``RELEASE_CREDITS``, which
must equal the downstream's buffer depth per engine. It is 8 in release 1.1 and
12 in release 1.2. To keep one message per cycle on an engine, the downstream
must return each credit within five cycles of taking its message in release 1.1
and within nine cycles in release 1.2. A downstream of another depth needs a
release of the block built for it. A credit beyond the count sets that engine's
sticky error flag in STATUS. The downstream must be reset with ``core_rst_n``,
because a core reset restarts every engine with full credits, less a message
kept over a reset of one edge (see Resets).

Release 1.2
===========

Release 1.2 is not a drop-in replacement for release 1.1. A top whose
replication stage holds 8 messages per engine overflows it after a core reset,
because every engine restarts with 12 credits and sends 12 messages before the
first credit returns. Such a top must keep release 1.1.

Release 1.2 is release 1.1's RTL with 12 credits and revision 1, laid out anew
in release 1.1's outline, for a replication stage that holds 12 messages per
engine. The top sees the differences below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - release 1.1
     - release 1.2
   * - downstream buffer depth per engine, and each engine's credits after a
       core reset
     - 8
     - 12
   * - cycles from the downstream taking a message to its credit pulse being
       sampled, at one message per cycle
     - 5
     - 9
   * - STATUS[15:12], revision
     - 0
     - 1

The return time follows from the credit loop (see "einbeck-brs specification",
section Release engines and credits). The message registered at edge m takes a
credit at m, and a pulse sampled at edge j can be spent by the message of edge
j+2. With 12 credits the message at m+12 needs the credit of the message at m,
so the pulse must be sampled by edge m+10. The downstream takes the message at
m+1, which leaves it nine cycles. A return that would take an engine above 12
credits sets its credit error flag. Software can tell the releases apart by
STATUS[15:12].

The pins, the outline, the power grid and its feed points and the clocks are
those of release 1.1; the cells and wires inside are release 1.2's own, since
its netlist is laid out anew.

Of the hand-off views, release 1.2's LEF abstract, pin order and port
constraints equal release 1.1's. Its Liberty views differ from release 1.1's at
most ports, because placement, clock tree and repair are its own: in run 23, 453
of 580 ports moved by more than 5 ps in the SS late view, the largest by 141 ps
(the setup constraint of ``rel_credit[2]``). A top that uses release 1.2 must
read its own Liberty views and time its paths to the block again.


Release 2.0
===========

Release 2.0 is release 1.1's function in a smaller outline: the same RTL
(8 credits, STATUS[15:12] reading 0), the same ports with the same names,
edges and order, and the same constraints. Every figure of these notes that
does not concern the layout holds for it unchanged. Its die is 10.0% smaller,
so eight slices save 36,433 um² on the switch die. The top sees the
differences below (run 17, the working run, whose layout the release run
repeats).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1
     - release 2.0
   * - die
     - 228.312 x 198.720 um (45,370 um²)
     - 208.224 x 196.020 um (40,816 um²)
   * - core, inset 1.08 um
     - 226.152 x 196.560 um
     - 206.064 x 193.860 um
   * - spine, west and east zones
     - 28.56 um, 24.08 um each
     - 25.86 um, 14.04 um each
   * - west pins, M4
     - y = 194.700 to 4.044, 0.576 um apart
     - y = 185.388 to 10.620, 0.528 um apart
   * - east pins, M4
     - y = 193.308 to 5.388, 1.392 um apart
     - y = 191.964 to 4.044, 1.392 um apart
   * - south pins, M7
     - x = 6.160 to 20.112, 0.128 um apart
     - x = 3.088 to 13.072, one or two M7 tracks (0.064 or 0.128 um) apart,
       with a gap over the M7 supply straps from 4.816 to 6.736
   * - north pins, M7
     - x = 90.896 and 92.880
     - x = 80.848 and 82.832, in the mouth of bank 1's channel
   * - M9 supply straps
     - ten per rail, VSS at 9.676 + 22.248k, VDD 3.2 um east
     - nine per rail, VSS at 21.880 + 22.248k for k = 0 to 8, VDD 3.2 um
       east, y = 1.071 to 194.949
   * - mean core_clk arrival at the registers in sign-off, SS / TT / FF
     - 400.5 / 300.8 / 243.2 ps
     - 403.3 / 301.6 / 242.8 ps
   * - mean hclk arrival, SS / TT / FF
     - 94.7 / 70.3 / 56.7 ps
     - 99.0 / 73.8 / 59.7 ps

The pin list among release 2.0's views gives every pin and strap, and it is
the reference. The pins stay on the kit's track grid counted from the block's
origin. Release 1.1's M9 straps stood 12.2 um further east relative to the
west edge, so a top's bump plan over the block must follow the new straps.

Boundary timing changes port by port, because the layout behind every port is
new. The port budgets and the 40 ps output transition hold as in release 1.1,
and the views agree with the flat block within 0.25 ps. Against release 1.1's
views, 511 of the 580 ports have an arc that moved by more than 5 ps at some
corner. The largest moves are setup constraints of ``arr_flit`` inputs (up to
221.7 ps at SS), which follow where the hold repair put its delay cells, and
clock-to-output arcs of ``scan_out``, ``hrdata``, ``rel_msg`` and
``rsp_status`` at the largest loads of their tables (up to 161.8 ps on
``scan_out[7]`` at 184 fF). The core_clk insertion arc moved by 10.8 ps. The
run record of release 2.0 names every port with its largest move. A top that
uses release 2.0 must read release 2.0's views and time its boundary again.

Release 3.0
===========

Release 3.0 is the speed grade of release 2.0: release 1.1's function (the same
RTL, 8 credits, STATUS[15:12] reading 0), release 2.0's die (208.224 x 196.02
um), macro sites, pin coordinates, pin order and supply straps, with
``core_clk`` at 800 ps (1.25 GHz). A top built for release 2.0's slot takes it
without a change to its floorplan, bump plan or routing over the block; only
its timing must be read again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.0
     - release 3.0
   * - core_clk period, functional mode
     - 909 ps
     - 800 ps
   * - hclk period; both clocks in scan shift
     - 2 ns; 10 ns
     - the same
   * - input and output budgets, arrival and response lanes (45%)
     - 409 ps
     - 360 ps
   * - input and output budgets, release lanes (50%)
     - 455 ps
     - 400 ps
   * - port register skew, within this of the mean
     - 45.5 ps
     - 40 ps
   * - hold at the block's own registers, worst of both modes and all corners
     - +1.9 ps (FF)
     - at least 6 ps (+7.0 ps at FF in run 20)
   * - power at TT, the bench's workload
     - 100.4 mW
     - 112.3 mW (run 20), leakage 3.17 mW in both
   * - static IR drop, VDD / VSS
     - 2.34% / 2.18%
     - 2.59% / 2.43% (run 20), with the SRAMs' activity scaled to 800 ps

The supply current goes in through the same nine M9 straps of each rail and
their feed points; power per rail is the block's whole power, since VDD and VSS
carry the same current, and it was not measured per feed point. The speed
grade's views go to ``handoff/release_3_0``, and its integration SDC reads
``-period 800`` with the 360 and 400 ps budgets. The views of the signed-off
layout, and their comparison with release 2.0's port by port, are given with
its run record once they are built; until then a top must not take the speed
grade's boundary timing from release 2.0's views, which are 909 ps views.

AHB-Lite
========

Each copy decodes ``haddr[14:0]``, so it takes a 32 KB window of the fabric's
address space, and the top decodes ``hsel`` for each copy. STATUS[11:8] reads
the number of banks (8) and STATUS[15:12] the revision (see
`Release 1.2`_). The slave has no burst, protection or master lock
signals and takes word transfers only. ``htrans[0]`` is not used, since NONSEQ
and SEQ are taken alike. Every taken transfer has at least one wait state.
Every access that reaches the group state inserts wait states while it crosses
to the core clock, outside resets at most 20 with ``core_clk`` at 909 ps and
``hclk`` at 2 ns, and at most 32 with ``core_clk`` at 2.5 ns.

Power
=====

The block has one supply, VDD and VSS, at 0.70 V typical (0.63 V at SS and
0.77 V at FF). Cells take it from M1 and M2 rails and the SRAMs from their M4
stripes, joined through straps on M5, M6 and M7 to a mesh of horizontal M8 pairs
(1.6 um straps, 10.8 um pitch) and vertical M9 pairs. The top connects to the
M9 straps, which are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 22

   * - rail
     - M9 strap centres (x)
     - width
     - length
   * - VSS
     - 9.676 + 22.248k for k = 0 to 9 (9.676 to 209.908)
     - 1.6 um
     - y = 1.071 to 198.280
   * - VDD
     - 12.876 + 22.248k for k = 0 to 9 (12.876 to 213.108)
     - 1.6 um
     - y = 1.071 to 197.649

The pairs repeat at half the bank-unit pitch (22.248 um), with VSS 3.2 um west of
VDD in each pair. The straps are given as run 12's LEF has them.

The IR analysis takes the supply at the bump sites over the block, given as 25
feed points per rail. They stand on every other pair, 44.496 um apart, every
40 um along the strap. The top must feed every one of them, or the block's drop
has to be analysed again with the top's own feed points.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - rail
     - x
     - y
   * - VDD
     - 12.876, 57.372, 101.868, 146.364, 190.860
     - 21.08, 61.08, 101.08, 141.08, 181.08
   * - VSS
     - 9.676, 54.172, 98.668, 143.164, 187.660
     - 21.08, 61.08, 101.08, 141.08, 181.08

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - VDD
     - VSS
   * - static IR drop of the block from the feed points, run 12 (estimate)
     - 2.20% (15.4 mV)
     - 2.05% (14.3 mV)
   * - left of the 3% for the top's grid and bumps, run 12 (estimate)
     - 0.80% (5.6 mV)
     - 0.95% (6.7 mV)

The block's analysis holds every feed point at the ideal supply, so the top's
drop down to each feed point adds to the block's own. The specification holds
the block to 3% from the feed points, and where the die as a whole is held to
3%, the top's share is the second row.

The block draws 100.4 mW at TT on the sustained workload, 87.7 mW of it in the
SRAMs (run 12, estimate). That is about 143 mA per rail, or about 5.7 mA per
feed point on average. The SRAM powers are stated figures on a typical-only
model, so the power and the IR drop are both estimates.

Both Liberty views give the block's leakage from the timer's power report,
taken with the timer's default activity, as 3,685, 3,155 and 3,128 uW at SS, TT
and FF (run 12, estimate). Its SRAM part comes from the typical-only model at
every corner. Sign-off's power on the workload holds 3.17 mW of leakage at TT
(run 12, estimate).

Routing over the block
======================

Signals inside the block use M1 to M7, and M8 and M9 carry only its power grid.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - layer
     - block
     - top over the block
   * - M1 to M7
     - signals, rails and straps, SRAM obstructions, pins on M4 and M7
     - nothing but the access to each signal pin on M4 and M7
   * - M8
     - horizontal VDD and VSS pairs, 10.8 um pitch
     - nothing
   * - M9
     - vertical pairs, 22.248 um pitch, the supply pins
     - the top's supply connection, and signals only in the 17.4 um gaps
       between pairs

The LEF's obstructions are the reference for what is open. They cover M1 to M8
over the whole block except a window round each signal pin on its own layer,
which is the pin grown by one spacing of that layer on every side. M9 carries
only the supply pins and is otherwise left open. The block's extraction has
nothing above its own grid, and its setup slack at SS is +1.07 ps (run 12). A
top wire over the block adds coupling that the block's sign-off did not see, so
the top should route over it only where it must.

Scan
====

Nine chains run from ``scan_in[c]`` to ``scan_out[c]``. Every scan flop passes
on its inverted output, so a chain of odd length shifts out the complement of
what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - chain
     - clock
     - flops (run 12)
     - shifts out
   * - 0 to 6
     - ``core_clk``
     - 1,142 each
     - its input
   * - 7
     - ``core_clk``
     - 1,141
     - the complement of its input
   * - 8
     - ``hclk``
     - 115
     - the complement of its input

The flow stitches the chains after placement, so their lengths and order belong
to one run. The flow's scan chain report of the release run lists each chain's
flops in shift order. The spare flip-flops are on no chain (see Spare cells).

In shift mode both clocks run at 10 ns and ``scan_en`` is held high. Every clock
gate is then open and no SRAM is enabled, so the SRAM contents are neither read
nor written. In functional operation ``scan_en`` must be held low, and
sign-off times the functional mode with it at 0. ``scan_en`` may change only
while both clocks are stopped, because it reaches every scan flop, every clock
gate and the 24 gates of the SRAM enables (9,374 loads on run 12) and neither
mode times its transitions. No settling time for it has been measured. Sign-off
covers the functional and shift modes only.

Spare cells
===========

The block carries 352 spare cells, so that a late functional fix can be made by
changing metal only. They stand in sixteen clusters of 22 cells: one in each
bank channel, four along the spine under the bank columns and two in each side
zone, level with the bank rows. A cluster holds inverters, buffers, NAND, NOR,
AOI, OAI and AO22 gates and two scan flip-flops, all LVT. Two ``TIELOx1`` cells
in each cluster hold every spare input low, and every spare output is left open.
"einbeck-brs specification", section Spare cells, gives the cells of a cluster,
their names and how a fix takes them.

The spares add nothing at the ports. The 32 spare flip-flops are clocked from
``core_clk`` as sinks of the tree and are on no scan chain. Both netlists and
the GDS hold the spare cells, and their leakage is part of the figures under
Power. A fix made with them leaves the outline, the pins and the LEF as they
are, but the Liberty views and the sign-off must then be made again from the
new database. Release 1.2 is such a fix.

Hand-off views
==============

Every view is made by ``make handoff`` from the flow's final database and
parasitics, under ``build/handoff``, and checked there (see Checks of the
views). ``make handoff-record`` copies the small views (LEF, the Liberty views,
SDC and pin order) into ``handoff/`` for commit. ``make signoff`` builds the
views before the sign-off checks, and sign-off's rebuilt check holds the
committed small views to the rebuild. The GDS, the netlists and the SPEF are
built only and are not committed. The views of record of release 1.1 are built
from run 12's database. The committed views name their generator in their first
line.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - view
     - file
     - content
   * - GDS
     - ``einbeck_brs.gds``, built only
     - the routed layout with fill under the top cell ``einbeck_brs``, with the
       standard cells as instances of the kit's layouts and the 24 SRAMs as the
       kit's abstract cells, which hold no layout
   * - LEF
     - ``handoff/einbeck_brs.lef``
     - outline, signal pins on M4 and M7, supply pins on M9, and the
       obstructions described under Routing over the block, with no antenna
       figures
   * - Liberty
     - ``handoff/einbeck_brs_SS_early.lib``,
       ``handoff/einbeck_brs_SS_late.lib``, and the same two for TT and FF
     - early and late timing views of the ports at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), each with the die's area as the
       cell's area, the leakage given under Power, and VDD and VSS as supply
       pins (see Liberty views)
   * - netlist
     - ``einbeck_brs.v`` and ``einbeck_brs_physical.v``, built only
     - the final Verilog netlist with the scan chains stitched, once without
       fill, tap and decap cells for simulation and timing, and once with every
       instance and the supply connections for LVS
   * - SPEF
     - ``einbeck_brs_SS.spef``, ``einbeck_brs_TT.spef``,
       ``einbeck_brs_FF.spef``, built only
     - extracted parasitics of the routed block. The kit has one set of RC
       rules, so the three files are the same extraction.
   * - integration SDC
     - ``handoff/einbeck_brs.sdc``
     - both clocks and their uncertainty, the derates for the top's own paths,
       ``scan_en`` held at 0, the drivers and loads, and the port budgets under
       Port timing, counted from the edge at the block's clock pin
   * - pin list
     - ``handoff/einbeck_brs_pins.txt``
     - every signal pin with its edge, layer, centre and lane in the order
       given under Pins, then the supply straps

The SPEF is the flow's own extraction, which uses sign-off's RC rules and via
resistances. On run 12 it equalled sign-off's SPEF at every corner but for the
date line.

Liberty views
-------------

The block's timing at each corner comes as a pair of Liberty files, an early
and a late view of the same black box of the ports. A Liberty arc has one delay
table, so a single library cannot give both the earliest and the latest change
of an output, and timers take a min and a max library for that purpose.
The two views have the same pins, pin capacitances, arcs, setup and hold checks,
clock tree paths, area and leakage. They differ only in the clock-to-output
arcs. The early view gives the earliest change of every output and the
transition at the port with it, and the late view the latest change and its
transition. The pair replaces the single file of each corner
(``einbeck_brs_SS.lib`` and so on), which gave the latest clock-to-output only.

Read both views of the one corner that a session times, the early one as the
min library and the late one as the max library. In OpenROAD or OpenSTA, for
SS:

.. code-block:: tcl

   read_liberty -min handoff/einbeck_brs_SS_early.lib
   read_liberty -max handoff/einbeck_brs_SS_late.lib

OpenSTA then takes the hold checks, the earliest clock-to-output with its
transition, and the pin capacitances on min paths from the early view, and the
setup checks, the latest clock-to-output with its transition, and the pin
capacitances on max paths from the late view. We confirmed this on OpenROAD
26Q2 with copies of the views whose values had been marked. Other timers read
such a pair as a min and a max library, or as the early and late library sets
of a delay corner, but only OpenSTA has been run on the views.
Either view read alone times both setup and hold, so a top that reads only the
late view is back to an optimistic hold check on the block's outputs.

Every arc counts from the clock edge at the block's pin with no driver and
holds the block's insertion (see Clock insertion). No port path passes through
an SRAM. The delays inside already carry sign-off's derates (5% on-chip
variation), so the integration SDC sets a derate of 1.0 on the views and
derates only the top's own cells and wires. Any SRAM or power figure in the
views rests on the typical-only SRAM model and is an estimate.

The views of a corner are written in a session of their own, with only that
corner's libraries loaded. ``write_timing_model`` gives the late view's
clock-to-output tables. The early view takes the same tables, each shifted by
the difference between the latest and the earliest arrival at its port. In both
views the transition tables give the transition at the port, behind the port
buffer and its wire to the pin, with the 5 fF of the constraints. At other loads
they follow the port buffer's table, with the wire's part added in quadrature.

The earliest change on an output comes sooner than the latest by the amounts
below, which a top timed with the late view alone would miss in its hold check.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - functional outputs, earlier by (ps, run 12)
     - scan outputs, earlier by (ps, run 12)
   * - SS
     - 32.9 to 79.7
     - 34.8 to 109.7
   * - TT
     - 22.9 to 57.6
     - 24.3 to 79.1
   * - FF
     - 17.2 to 45.3
     - 18.5 to 61.2

Every output is driven by its port buffer (see Port cells), so the transitions at
the ports are short and much alike. The views carry them, so the top times its
first cell behind each port with them.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - outputs, largest transition with 5 fF (ps, run 12)
     - SS
     - TT
     - FF
   * - ``rel_valid``, ``rel_msg``, ``rsp_valid``, ``rsp_status``
     - 31.9
     - 20.9
     - 15.6
   * - ``scan_out[0]`` to ``scan_out[8]``
     - 26.5
     - 17.8
     - 13.5
   * - other outputs
     - 27.5
     - 18.2
     - 13.5

Limits of the views
-------------------

The integrator must allow for the following, which the views do not show.

The views and their check cover the functional mode, with ``scan_en`` at 0.
The scan ports' arcs are timed there too, but the ports' timing in shift mode
rests on sign-off's shift-mode timing of the flat block. The flat block cannot
be timed port to port in shift, because a clock gate held in test enable passes
no edge in the timer and most chains start behind one.

The views were checked with 5 fF on every output. At another load the
clock-to-output comes from the port buffer's table, which takes the buffer's
wire to the pin as lumped, and the transition from that table with the wire's
part added in quadrature, so both are estimates there.

The GDS holds no layout for the SRAMs. The LEF has no antenna figures, so the
top's antenna check sees none for the block's pins.

Checks of the views
-------------------

``make handoff`` runs our own check of the views against the routed database
and the flat block's timing. It covers the following.

- Liberty pair. The early and late views of each corner hold the same pins,
  arcs, checks, clock tree paths and attributes, and no earliest
  clock-to-output table lies above the latest.
- Liberty timing. The two views of a corner, read with ``-min`` and ``-max`` as
  a black box with the integration SDC, give every timed port's setup and hold,
  every output's earliest and latest clock-to-output and its transition at
  either within 2 ps of the flat block at each corner in the functional mode,
  scan ports included. The flat block is timed from the database and the SPEF
  with the functional constraints and sign-off's derates. The worst differences
  are below.
- LEF. Size, pins, layers and shapes against the database, the pin list against
  the LEF, the pin sides given under Pins, and the obstructions.
- GDS. Top cell, size, and pin labels and shapes against the LEF.
- SDC. Clocks, uncertainty, derates, drivers, loads and every port budget
  against the functional constraints.
- Netlists and SPEF. Each equals its source, and the physical netlist holds
  every instance of the database.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 20 16

   * - worst difference to the flat block (ps, run 12)
     - setup
     - hold
     - earliest clock-to-output
     - latest clock-to-output
     - transition
   * - SS
     - 0.02
     - 0.02
     - 0.42
     - 0.41
     - below 0.01
   * - TT
     - 0.01
     - 0.01
     - 0.33
     - 0.32
     - below 0.01
   * - FF
     - 0.01
     - 0.01
     - 0.25
     - 0.25
     - below 0.01

``make handoff-check-broken`` breaks a copy of the views in six ways in turn: a
setup check in the late view at SS, the early views with their arcs replaced by
the late ones at every corner, the LEF, the pin list, the GDS and the SDC. The
check has been seen to reject each of them on run 11's views, which are run 12's byte for byte. It does not compare the
views' pin capacitances, area, leakage or clock tree paths with the database,
and it counts the physical netlist's instances without comparing them cell by
cell.
