Integration notes
=================

``bernina_cse`` is delivered as one hard block with its own power grid, for placement on the compute
die between the shader-engine column (west) and the memory fabric (east).

Placement and pins
------------------

The west and east edges are the long edges and carry the two 512-bit interfaces on M4 and M6. Line bits
128b to 128b + 127 of both streams stand at the height of datapath band b, counted from the south, so
the die-level routes of one byte group stay level. The north edge carries the queue scheduler,
AXI4-Lite, interrupt, clock and reset pins on M5, with ``clk`` at the centre. The south edge carries
the scan pins on M5. Signals use M1 to M7 inside the block, so M8 and M9 over the block are taken by
its supply mesh.

Supply
------

VDD and VSS are M9 straps of the block's mesh, 1.6 um wide and 1.0 um apart, a pair every 10.8 um
across the whole width. The static drop limit of 2% per rail is measured from
these pins and is taken by the block alone, so the drop of the die's grid up to the pins needs a budget
of its own at the die level. The SRAM powers used for analysis are 4 mW for each save-list bank, 3 mW for each
stage-buffer slice and 5 mW for the descriptor table.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` at half the frequency and its rising
edges within 50 ps of every second ``clk`` edge at the pins. The block has no synchronizer between them.
Both resets are synchronous to their own clock. Link partners on the west and east edges must share
``rst_n`` and count credits and transfers from the fourth rising edge after it is high at the pin.

Timing budgets
--------------

The block meets its timing with the port budgets of the specification chapter. A partner must deliver
inputs, and capture outputs, within the time outside the block that those budgets give: 530 ps west,
420 ps east, 470 ps north on ``clk``, and 1,050 ps on ``axi_clk`` for AXI4-Lite. In scan shift mode
both clocks run at 10 ns and ``scan_en`` is held at 1.

Views
-----

``make`` builds the block from its RTL with OpenROAD-flow-scripts. The flow's results folder holds the
synthesized netlist, the placed database, and, once routed, the GDS, DEF, SPEF and SDC. Which views
exist for the current release, and which checks they have passed, is stated in the README.
