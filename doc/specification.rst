Specification
=============

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang to memory, and restores it, as one operation, so that the queue scheduler can time-slice
gangs of co-scheduled compute queues over the die's 40 compute units. The block is one flat level,
``bernina_cse``, in ASAP7 at 850 MHz, with 21 SRAM macros.

The ports and registers are specified in the interface chapter, and the units and their connections in
the microarchitecture chapter.

Function
--------

Software describes each of 64 queues in the descriptor table (save-area base and size, wave count,
gang, priority, enable) and each of its up to 16 waves in the save lists (compute unit, state size).
A resume request from the queue scheduler loads the gang's members into the restore context, waits
until every compute unit has free slots for all of the gang's waves, and then launches the waves, or
restores them from memory if the gang was saved. When the gang's time slice expires, each queue is
either drained, when the gang's and the queue's outstanding waves are within the drain limits, or
saved: the block sends save commands to the live waves, and writes the returned state lines to memory.

Data flow
---------

Save lines enter on the west edge and leave to the memory fabric on the east edge. Restore lines flow
the other way. Each direction passes through a stage buffer of eight two-port 128x64 macros, which
decouples the shader-engine and fabric credit loops. Both directions carry one 64-byte line a cycle at
once.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
   * - save, ``se_sv`` to ``mf_wr``
     - ingress register, buffer write, buffer read, read register at the macro face, egress register
     - 5 (7 at most)
   * - restore, ``mf_rd`` to ``se_rs``
     - the mirror of the save path
     - 5 (7 at most)
   * - drain-or-save decision
     - timer compare and decision in the expiry cycle
     - 1
   * - resume grant
     - 40 compares, their AND, and the counter update
     - 1

A line is written and read at least one cycle apart, so a read never meets a write to the same word.
The save line address is formed at ingress from the line-address table and travels with the line in a
128-entry address array, so the table can be reloaded for the next gang while lines of the previous
one are still buffered. On the restore side the request walker runs ahead of the memory latency and
hands each wave's handle and line count to the output walker through a FIFO.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns
     - every unit except the AXI4-Lite slave
   * - ``axi_clk``
     - 2.352 ns
     - the AXI4-Lite slave

``axi_clk`` is divided from the same source outside the block. Its edges coincide with every second
edge of ``clk`` within 50 ps either way at the pins, and the constraints add that window to the setup
and hold uncertainty of the paths between the two clocks, not to paths within one clock. The two clocks are timed together as synchronous clocks, with no synchronizer and
no exception between them, and the ``axi_clk`` tree is balanced to the ``clk`` tree at the registers
that cross.

Both resets are synchronous and active low. Each is registered on entry and fanned out from local
copies, and every control register leaves reset within 3 cycles of the pin. Datapath registers that a
valid bit qualifies take no reset. A reset of either domain alone is specified in the interface chapter.

In scan shift mode both clock ports are driven at 10 ns. Full scan covers every flop, in 16 chains, 15
on ``clk`` and one on ``axi_clk``, so no chain crosses a clock domain. Clock gates are ICG cells behind
``cse_clock_gate``, with the test enable on ``scan_en``.

Timing targets
--------------

Setup is closed at the SS corner (0.63 V, 100 C) and hold is checked at SS and FF, with 5% on-chip
variation on cells and nets, 35 ps setup and 8 ps hold uncertainty. The SRAM views are typical only,
so they carry a 10% derate and the paths through them are estimates. SLVT cells are at most 32% of the
cells.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Of the period of
   * - ``se_*`` (west)
     - 530 ps
     - ``clk``
   * - ``mf_*`` (east)
     - 420 ps
     - ``clk``
   * - ``qs_*``, ``irq``, ``rst_n`` (north)
     - 470 ps
     - ``clk``
   * - ``s_axi_*``, ``axi_rst_n``
     - 1,050 ps
     - ``axi_clk``

Every port is registered at the edge, so the 646 ps left inside the block on the west edge and 756 ps
on the east edge cover the pin-to-register wire and the input buffer.

Floorplan
---------

The outline is a rectangle about 1.4 times as tall as it is wide, with west and east as the long edges
to carry the two 512-bit interfaces. Starting utilization is 46%, since the block is wire-bound by two
crossing 512-bit streams.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64`` (stage buffers)
     - 8.36 x 33.6
     - 16
     - 4,494
   * - ``fakeram_256x64`` (save-list banks)
     - 16.72 x 42.0
     - 4
     - 2,809
   * - ``fakeram7_64x256`` (descriptor table)
     - 33.25 x 46.8
     - 1
     - 1,556

The datapath fills the south two thirds in four bands. Band b carries bits 128b to 128b + 127 of both
streams, and the west and east pins of those bits stand at the band's height. A band holds, west to
east, save slice 2b (R0, pins west), save slice 2b + 1 (R0), restore slice 2b + 1 (MY, pins east) and
restore slice 2b (MY). Channels are at least 10 um wide where pins face, for the read registers and
hold buffers, and the bands are 20 rows (5.4 um) apart. Four bands of 33.6 um with three gaps of 5.4 um
take 150.6 um of height.

The north third holds the control: the save-list banks west of centre near ``se_cmd`` and ``se_sf``,
with free area beside them for the late remap table, the descriptor table east of centre near the
``mf_*`` address pins, and the arbiter, timers and register file along the north pins. The save context
stands in the west region of the bands beside the save ingress, and the restore context in the east
region beside the request walker.

M6 is the only horizontal layer that crosses the macros, since they block M1 to M4 and M5 and M7 run
north to south. Both streams cross on M6 over the macros and on M4 and M6 in the band gaps. Signals use
M1 to M7. West and east pins are on M4 and M6, north and south pins on M5.

The power grid has M1 and M2 rails, M5 straps over the macros to reach their M4 pins, and an M8 and M9
mesh with the supply pins on M9. The M8 straps cross the bands too, and their via stacks to M5 have a
single row of cuts, so that they take few of the M6 tracks over the macros. ``clk`` enters at the north centre and runs down a trunk in the
centre channel to each band, and the SRAM clock pins hang on the register tree.

Sizing
------

``GANG_WIDTH`` is the number of queues one gang may hold. It sizes the two switch contexts, the
line-address table and the per-gang logic, but not the line datapath. It is set from the first
synthesis, between 4 and 12, to come nearest 48,000 cells. The count and the choice are recorded in the
run records.
