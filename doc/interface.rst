=====================
einbeck-brs interface
=====================

At its pins einbeck-brs takes barrier arrivals on four lanes, answers each one
with a status after a fixed six cycles, and sends release messages for every
completed barrier on four release lanes. An AHB-Lite slave on its own clock
gives access to the member mask and the state of each of the 256 x BANKS
groups. This document gives what a testbench sees at the ports. The barrier
rules that decide each status are in "einbeck-brs specification", section
Barrier rules. It covers releases 1.1 and 1.2, which differ only in the release
credits and in the revision that STATUS reads.

Conventions
===========

Every port is synchronous to the rising edge of its clock. A signal is sampled
at an edge, which means the value it holds just before that edge. Every output
comes straight from a register, and a register loaded at edge k drives its port
from edge k on, so a sampler sees it at edge k+1. Every input goes straight into
a register, except the clocks, the resets and ``scan_en``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 8 49

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north
     - core reset, synchronous, active low
   * - ``arr_valid``
     - in
     - 4
     - core_clk
     - west
     - arrival offered, bit l for lane l
   * - ``arr_ready``
     - out
     - 4
     - core_clk
     - west
     - lane can take an arrival
   * - ``arr_flit``
     - in
     - 256
     - core_clk
     - west
     - arrival flits, lane l on bits [64l+63:64l]
   * - ``rsp_valid``
     - out
     - 4
     - core_clk
     - west
     - status present, bit l for lane l
   * - ``rsp_status``
     - out
     - 64
     - core_clk
     - west
     - statuses, lane l on bits [16l+15:16l]
   * - ``rel_valid``
     - out
     - 4
     - core_clk
     - east
     - release message present, bit e for engine e
   * - ``rel_msg``
     - out
     - 128
     - core_clk
     - east
     - release messages, engine e on bits [32e+31:32e]
   * - ``rel_credit``
     - in
     - 4
     - core_clk
     - east
     - one credit returned per cycle high, bit e for engine e
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - fabric reset, synchronous, active low
   * - ``hsel``
     - in
     - 1
     - hclk
     - south
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 15
     - hclk
     - south
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - south
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - south
     - write when high
   * - ``hsize``
     - in
     - 3
     - hclk
     - south
     - transfer size, only 3'b010 (word) is legal
   * - ``hwdata``
     - in
     - 32
     - hclk
     - south
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - south
     - bus ready, the previous transfer ends
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - south
     - this slave's ready
   * - ``hresp``
     - out
     - 1
     - hclk
     - south
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - hclk
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - chain inputs, chains 0 to 7 on core_clk and chain 8 on hclk
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - chain outputs, in the same order

Formats
=======

.. list-table:: Arrival flit (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [10:0]
     - group
   * - [15:11]
     - reserved, must be zero
   * - [31:16]
     - epoch
   * - [37:32]
     - source port, 0 to 63
   * - [51:38]
     - reserved, must be zero
   * - [63:52]
     - tag, returned in the status

.. list-table:: Status (16 bits)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [1:0]
     - result: 0 ACK, 1 DUPLICATE, 2 RETRY, 3 NON_MEMBER
   * - [2]
     - completed, set when this arrival completed its epoch (also for a double
       completion)
   * - [3]
     - parked, set for an ACK into the next epoch's slot
   * - [15:4]
     - the flit's tag

.. list-table:: Release message (32 bits)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [15:0]
     - engine e's slice of the completed group's mask, bits 16e+15 to 16e
   * - [20:16]
     - epoch[4:0] of the completed epoch
   * - [31:21]
     - group

``rsp_status`` and ``rel_msg`` carry meaning only in a cycle whose valid bit is
high.

Arrival and response lanes
==========================

An arrival is accepted at an edge at which ``arr_valid`` and ``arr_ready`` are
both high on its lane. ``arr_ready`` comes from a register and never depends on
``arr_valid`` in the same cycle. While ``arr_ready`` is low the sender may hold,
change or withdraw its flit. Each lane has a two-entry buffer and can accept one
arrival per cycle.

The response port has no ready, because the ingress crossbar always takes a
status. An arrival accepted at edge k, with no earlier arrival waiting on its
lane and its bank free, is answered with ``rsp_valid`` high at edge k+7, sampled
as above. The response register is loaded at edge k+6, so the testbench counts
this latency as 6 cycles. It is the same for every bank and every lane. When an
arrival has to wait for its bank (see `Where requests meet`_), its status comes
later by the cycles it waited.

A lane's statuses appear in the order in which the lane accepted its arrivals,
at most one per cycle. Every status comes a fixed 4 cycles after its bank took
the arrival, and a bank takes at most one arrival every 2 cycles. Two statuses
from one bank therefore never appear in the same cycle, and the order in which
they appear is the order in which the bank applied the arrivals.

Release lanes
=============

A message is sent by one cycle of ``rel_valid`` high, and an engine sends at
most one message per cycle. There is no ready. The downstream returns one credit
per cycle of ``rel_credit`` high. Each engine starts with ``RELEASE_CREDITS``
credits, spends one per message and sends nothing while it has none. A credit
pulse sampled at edge j is counted together with a message sampled at edge j+2.

An engine keeps one message per cycle when the credit for a message sampled at
edge n is sampled by the edge given below. A credit that would take the count
above ``RELEASE_CREDITS`` sets that engine's sticky credit error flag
(STATUS[3:0]), and the count stays at ``RELEASE_CREDITS``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - release
     - ``RELEASE_CREDITS``
     - credit sampled by edge
   * - 1.1
     - 8
     - n+5
   * - 1.2
     - 12
     - n+9

Every completion makes one message on each engine whose 16 ports include a
member, and none on the other engines. A double completion (see "einbeck-brs
specification", section Barrier rules) makes two on each such engine, epoch E
and then epoch E+1 (low five bits, wrapping). The messages of a completion are
sampled one cycle after its status at the earliest, at edge k+8 for an arrival
accepted at edge k.

Order. On one engine, the completions of one bank are sent in the order in
which that bank made them, so the epochs of one group arrive in order. The order
between banks on one engine is free, and so is the order between engines.

AHB-Lite slave
==============

The slave follows AHB-Lite. A transfer is taken at an edge at which ``hsel``,
``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ, both treated alike). IDLE
and BUSY transfers, and edges without ``hsel``, get a zero-wait OKAY.

Every taken transfer starts its data phase with one wait state, ``hreadyout``
low and ``hresp`` OKAY, because ``hreadyout`` comes from a register.

* A transfer with ``hsize`` other than 3'b010, with haddr[1:0] other than 0, or
  with a group at or above 256 x BANKS in registers 0 to 2, ends in ERROR after
  that one wait state. So does every other transfer while the core is in reset
  or in its clear sweep, after two wait states or more, because each register
  is served by the core, STATUS and MASK_LO writes included. An ERROR is one
  cycle with ``hresp`` high and ``hreadyout`` low and one with both high.
* Every other transfer is handed to the core and inserts wait states until the
  core has answered. Outside resets it has at most 20 wait states with
  ``core_clk`` at 909 ps and ``hclk`` at 2 ns. A slower core clock adds its
  share of the 14 core cycles that one access can spend in the core, so at
  ``core_clk`` 2.5 ns, the slowest that the integration notes allow, the limit
  is 32 wait states. It ends with
  one cycle of ``hreadyout`` high and ``hresp`` low, and a read's data is on
  ``hrdata`` in that cycle.

``hwdata`` is taken during the wait states, so the master must hold it stable
until the transfer ends, as AHB-Lite asks. ``hrdata`` is meaningful only in the
last cycle of an OKAY read.

Register map
============

The address is haddr[14:4] group, haddr[3:2] register, haddr[1:0] zero, so
register r of group g is at byte address 16g + 4r.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - haddr[3:2]
     - name
     - write
     - read
   * - 0
     - MASK_LO
     - stages hwdata as mask[31:0] of the next MASK_HI write. One staging
       register serves all groups, and the group is checked but not used.
     - mask[31:0] of the group as committed
   * - 1
     - MASK_HI
     - mask := {hwdata, staged MASK_LO}, both slots cleared, epoch 0, enabled,
       both flags clear
     - mask[63:32] of the group
   * - 2
     - STATE
     - epoch := hwdata[15:0], enabled := hwdata[16], retry flag :=
       hwdata[17], non-member flag := hwdata[18], both slots cleared,
       hwdata[31:19] ignored
     - [15:0] epoch, [16] enabled, [17] retry flag, [18] non-member flag,
       [31:19] zero
   * - 3
     - STATUS
     - group field ignored. A one in bit e of hwdata[3:0] clears engine e's
       credit error flag, other bits are ignored.
     - [3:0] credit error flags of engines 0 to 3, [11:8] BANKS, [15:12]
       revision (0 in release 1.1, 1 in release 1.2), other bits zero

Mask bit p is set when port p is a member. A mask that was never written reads
undefined data, so a group must get its mask (MASK_LO, then MASK_HI) before a
STATE write enables it. Masks survive a core reset. A MASK_HI write to a live group abandons its open epochs. A new
credit error in the same cycle as its clear leaves the flag set.

Scan
====

In shift mode both clocks run at 10 ns and ``scan_en`` is held high. Chains 0
to 7 shift on ``core_clk`` and chain 8 on ``hclk``. Every scan flop passes on
its inverted output, so each stage inverts and a chain of odd length shifts out
the complement of its input. While ``scan_en`` is high every clock gate is open
and no SRAM is enabled. Chain lengths and order are fixed by the flow after
placement. A scan shift leaves the masks undefined, as at power-up.

Reset behaviour
===============

Both clocks must run while their resets are asserted. One edge with a reset
sampled low is a full reset of its domain. At power-up, though, ``core_rst_n``
must be sampled low at two edges or more, since until the edge after the first
one sampled low the ports show their flops' power-up values, and a downstream
out of reset at that edge would keep one as a release message. No port takes a
transfer while the logic behind it is in reset.

Core reset. Let R be the first edge at which ``core_rst_n`` is sampled low and E
the first edge at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edges
     - seen at the ports
   * - up to R+1
     - Arrivals can still be accepted and messages still sent. An arrival
       gets a status only if that status is sampled by R+1, which without a
       wait for its bank means accepted at R-6 or earlier.
   * - R+1 to E+1
     - Returned credits are ignored.
   * - from R+2
     - ``arr_ready``, ``rsp_valid`` and ``rel_valid`` sampled low. Completions
       not yet sent are lost.
   * - from E+2
     - Returned credits are counted again.
   * - E+259
     - ``arr_ready`` sampled high on all four lanes for the first time, and an
       arrival offered then is accepted

``arr_ready`` stays low from R+2 through E+258 whatever the length of the
reset, one edge included. After a core reset every group is disabled with empty
slots and epoch 0, and an arrival to it is answered NON_MEMBER until a MASK_HI
or STATE write enables it. Masks are kept, the credit error flags are clear and
the staged MASK_LO is zero.

The downstream must be reset with ``core_rst_n``. It then drops every message
sampled before E, and returns no credit for them. A message can be sampled at E
only after a reset of one edge (E = R+1), and the downstream keeps it. Each
engine therefore has ``RELEASE_CREDITS`` credits after the reset, less one if
its ``rel_valid`` was sampled high at E. The downstream must return that
message's credit at E+2 or later, since one sampled at E+1 is ignored.

Fabric reset. Let F be the first edge at which ``hresetn`` is sampled high after
a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edges
     - seen at the ports
   * - while low
     - ``hreadyout`` high, ``hresp`` OKAY, ``hrdata`` zero. Transfers are ignored,
       and a transfer in progress is abandoned without a response.
   * - F
     - a transfer is taken
   * - F+16
     - the earliest edge at which an access is handed to the core

A fabric reset alone touches no arrival, status, queue or message.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two lanes to one bank in one cycle
     - The bank takes one and the other waits at least 2 cycles, so its status
       comes at least 2 cycles later. Which lane goes first is free (the bank
       round-robins over the lanes). Each is applied as if alone, in the order
       in which their statuses appear. Two identical arrivals (group, port and
       epoch) give one ACK and one DUPLICATE.
   * - back-to-back arrivals to one group, 2, 3 or 4 cycles apart at the bank
     - Each sees the effect of the one before, exactly as if applied one after
       the other. For example, with mask {3, 7}, port 3 and then port 7 of the
       current epoch give ACK and then ACK with completed set, at every gap.
   * - a configuration access and an arrival to one group
     - They are applied one after the other, with the access first when both
       reach the bank in the same cycle. An arrival whose status appeared before
       the access was taken is applied before it, and an arrival accepted after
       the access ended is applied after it. Between these the order is free,
       but the outcome is always one of the two orders. A MASK_HI or STATE write
       after an arrival clears its bit, and a completion that the arrival made
       is still released.
   * - a double completion
     - One status with completed set. Two messages on every engine whose slice
       is non-zero, epoch E before epoch E+1.
   * - two engines on one completion
     - Each engine sends its own message, possibly in the same cycle, and
       neither waits for the other. A bank's next completion goes out on an
       engine only after every engine has sent or skipped the current one. Its
       first message can be sampled one edge after the last message of the
       completion before it.
   * - release credits at zero
     - The engine sends nothing until a credit returns, and nothing is lost.
       Its completions wait in their banks' queues, a bank whose queue entries
       are all taken or reserved takes no arrival, and a lane whose head arrival is for such a bank waits
       and lowers ``arr_ready`` once its buffer is full. Arrivals to other
       banks on other lanes go on.
   * - MASK_LO of one group, then MASK_HI of another
     - The second group's mask takes the staged low half.
   * - AHB access in the same cycle as a credit error
     - A STATUS read may return the flag set or clear. A clear in that cycle
       leaves it set.
   * - AHB access while ``hresetn`` is low
     - Ignored.
   * - core access in progress when ``hresetn`` falls
     - No response. The access may or may not be carried out. A write reaches
       its group entirely or not at all, before any later access. For its order
       against an arrival to the same group, F+16 counts as its end.
   * - first access after a fabric reset
     - Taken at F. An access needing the core is handed over at F+16 at the
       earliest and ends OKAY within 36 wait states if the core is ready then,
       or in ERROR if it is not. An access taken later, up to F+16, ends by the
       same edge, F+37. IDLE and the ERROR cases of size, alignment and
       group are answered at once.
   * - core access while the core is in reset or in its clear sweep
     - ERROR.
   * - core access in progress when ``core_rst_n`` falls
     - ERROR, unless the core answered first, in which case OKAY, and an OKAY
       read carries the register's value. A write that ended in ERROR may or
       may not have changed the mask. The sweep clears
       state and slots in either case.
   * - core access after a core reset
     - Served when its address phase is sampled at or after the third hclk
       edge after ``arr_ready`` rises. One sampled earlier may end in ERROR.
