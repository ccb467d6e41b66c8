===============================
Trial synthesis and bank count
===============================

The first synthesis of the full RTL at ``BANKS = 8`` (flow stage ``synth``,
Yosys with LVT as the base flavour, SRAMs as black boxes) gave a flat netlist
of 34,468 cells, the 24 SRAMs among them, and 5,224 um2 of standard-cell area
beside 19,663 um2 of SRAMs. Cells by unit, counted on the hierarchy before it
is flattened (``reports/synth_units.txt``, 34,290 in all):

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells each
     - cells
   * - bank (with its three SRAMs)
     - 8
     - 2,453 to 2,499
     - 19,823
   * - completion queue
     - 8
     - 884
     - 7,072
   * - ingress lane
     - 4
     - 599
     - 2,397
   * - release engine
     - 4
     - 433
     - 1,732
   * - request crossbar
     - 1
     - 1,752
     - 1,752
   * - configuration port
     - 1
     - 726
     - 726
   * - AHB-Lite slave
     - 1
     - 454
     - 454
   * - response path, clear sweep, reset tree, synchronizer
     - 1
     - 333
     - 333

Placement then adds the taps (10,227), port buffers and repair buffers, and
the run of record holds 48,464 cells, 38,213 of them logic. The clock tree, hold
repair on the scan chains (about 2,000 buffers expected) and fill will add
more. A bank is about 2,480 synthesized cells, so six or seven banks would
take the block further below the planned 50,000 cells, and ``BANKS`` stays at
8, the planned count.

Note that the bank rows are mostly SRAM. Each bank's own logic is about
308 um2 against 2,458 um2 of macros, which is why the floorplan is set by the
macro columns and the 56% utilization leaves the channels and the spine as the
only room for cells.
