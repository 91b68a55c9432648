Floorplan and flow
==================

The block is built by OpenROAD-flow-scripts on the ASAP7 platform, driven by the top-level
``Makefile`` with ``flow/config.mk``. The scripts under ``flow/`` are hooks of that flow and find
every macro and port by its master and name, never by a fixed coordinate.

Outline
-------

The outline follows from the first synthesis at ``GANG_WIDTH`` 4, which gave 28,234 um2 of cell area
including 8,859 um2 of macros. At 46% starting utilization the core needs 61,378 um2, and at a height
of 1.4 times the width that is 209.4 um by 293.1 um. Rounded to whole sites (0.054 um) and rows
(0.27 um) the core is 209.412 um by 293.22 um, which gives 46.0%. The die adds 1.08 um on each side
for the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 211.572 x 295.38 um
   * - core
     - (1.08, 1.08) to (210.492, 294.30) um
   * - synthesized cell area
     - 19,375 um2 standard cells, 8,859 um2 macros
   * - starting utilization
     - 46.0%

RTL freeze
----------

The RTL is frozen at commit ``2630111``. Its outline is the one above: a die of 211.572 um by
295.38 um (62,494 um2), with a core of 209.412 um by 293.22 um (61,404 um2) at the 46% starting
utilization. A later change to ``rtl/`` needs a reason from a timing or sign-off report, a row of the
design review or a failing test, and the run record that follows it names that reason. The late
remap change is the first such change that is planned.

Datapath bands
--------------

A staging slice (``fakeregfile_128x64``) is 8.36 um wide and 33.6 um tall, which rounds up to 125
rows. With the 20-row gap the band pitch is 145 rows (39.15 um). Band 0 starts 20 rows above the
south edge of the core, so the four bands fill the core from 5.4 um to 156.45 um. The control
region begins one pitch above band 3, at 162.0 um. The datapath thus takes the south 55% of the core
rather than two thirds, because the control units hold more than half of the cells and need the
larger north region.

Each band is placed symmetrically about the centre line of the core. The channel between the two
save slices and the channel between the two restore slices face slice pins and are 10.8 um wide.
The centre channel between the inner save and restore slices carries the clock trunk and is also
10.8 um wide. A band is then 65.84 um wide, and 71.8 um remain on each side for the west and east
regions.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
   * - save slice 2b
     - R0
     - west region
   * - save slice 2b + 1
     - R0
     - save channel
   * - restore slice 2b + 1
     - MY
     - restore channel
   * - restore slice 2b
     - MY
     - east region

The keep-out around each macro is 1.08 um to the east and west and 0.54 um to the north and south
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), which leaves 18 rows of each band gap for cells.

Control region
--------------

The four save-list banks stand at the bottom of the control region, west of the centre, in two
facing pairs. Bank 0 (R0) faces the west edge across a 10.8 um channel, banks 1 (MY) and 2 (R0)
face each other across a 10.8 um channel, and bank 3 (MY) faces east into the free area that is
kept for the remap table. The banks of a pair stand 1.08 um apart back to back. The descriptor
table (MY) stands 10.8 um from the east edge, its pins toward the ``mf_*`` address pins.

Switch contexts
---------------

The save context (``u_save_ctx``) is placed in the west region of the bands, beside the save
ingress, and the restore context (``u_restore_ctx``) in the east region, beside the request walker
and below the descriptor table. ``flow/context_regions.tcl`` fences each context before global
placement. A fence keeps the 10.8 um channel along the core edge free for the port registers and
the one along the outer slice faces for the read registers and hold buffers. It reaches from the
top of band 3 down as far as the context needs at 40% of the fence area, so a context of
1,700 um2 gets about 85 um of the band height.

Both fences are removed right after global placement (``flow/post_global_place.tcl``). The
legalizer moves every cell that is not a member out of a fence, and the repair and clock buffers
of the later steps are members of none. Without a fence the contexts keep their places through
legalization, and the buffers stand where the resizer and the clock tree put them.

Pins
----

Band b holds the pins of bits 128b to 128b + 127 of both streams on each side, spread over the
band's pitch centred on its slices. The 256 pins of a side alternate between M4 (save data in,
restore read data in) and M6 (restore data out, save write data out), 0.153 um apart, so that pins
on one layer are 0.306 um apart (6.4 M4 tracks or 4.8 M6 tracks). The west control pins (tags,
credits, ``se_sf`` and ``se_cmd``) and the east control pins (credits and both addresses) share the
remaining height above band 3 in the same way.

On the north edge, on M5, ``clk`` stands at the centre, the queue-scheduler pins and ``rst_n`` west
of it and the AXI4-Lite pins, ``axi_clk``, ``axi_rst_n`` and ``irq`` east of it. The scan pins stand
on the south edge on M5, as pairs ``scan_in[k]``, ``scan_out[k]`` from west to east with
``scan_en`` in the middle.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018, -, 0.54
   * - M5
     - straps over the whole core, the macros too
     - 0.12, 0.072, 4.32
   * - M8
     - one pair in each band gap, below band 0 and every 10.8 um above the north macros
     - 1.6, 0.4, -
   * - M9
     - straps over the whole core, with the block's supply pins
     - 1.6, 0.4, 21.6

The macros' supply pins are M4 strips across their full width, so two M5 pairs cross each staging
slice and join it by M4 to M5 vias. An M8 pair needs 3.6 um and a band gap is 5.55 um, so the M8
straps and their M5 to M8 via stacks stay clear of the macros and of M6 over them. The M5 to M8
stacks use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, against the via spacing
rules of the kit.

Scan
----

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive and
threshold voltage, with its scan enable on ``scan_en``. ``DFFHQx4``, which has no scan twin, is kept
out of synthesis. After global placement the flops are stitched by location into 16 chains. Chain 15
holds the ``axi_clk`` flops. The ``clk`` flops are split by x into 15 stripes of equal count, in the
order of the scan pins, and each chain runs north through the west half of its stripe and back
south through the east half. ``SDFH`` has only an inverted output, so every chain inverts at each
flop. The chain order is written to ``scan_chains.txt`` in the flow's reports.

Clock tree
----------

The tree is built by the flow's tree builder from ``clk`` at the north centre. The trunk down the
centre channel that the plan describes is not built by hand, so the builder's own tree from the pin
is used. Clock wires are estimated on M5, where the trunk and branches run, instead of at the
platform's mean clock resistance, which is more than twice as high.

The tree builder would give the SRAMs a tree of their own, balanced apart from the registers they
exchange data with. Their 37 clock pins (``clk``, and ``rclk`` and ``wclk`` on the staging slices)
are therefore taken off the clock before the tree is built (``flow/pre_cts.tcl``). Afterwards each
is connected to the leaf net of the register nearest to it (``flow/sram_clocks.tcl``), so that an
SRAM is clocked together with the registers around it. The constraints are then read again, so that
the port budgets count from the mean register arrival, and setup and hold are repaired at both
corners with a hold margin of 10 ps (``flow/post_cts.tcl``).

The tree builder balances each clock on its own. The ``axi_clk`` tree of about a hundred registers
came out some 360 ps shorter than the ``clk`` tree, which the registers that cross between the clocks
cannot absorb. A chain of ``BUFx4`` buffers is therefore inserted at the ``axi_clk`` root
(``flow/axi_clock_balance.tcl``). Its length is found from a trial of eight stages, so that the mean
latency of the ``axi_clk`` registers that cross matches that of the ``clk`` registers they exchange
data with. The constraints are read once more after it, since the AXI port budgets follow that
tree. Hold repair may use the HB delay cells, which the platform otherwise bars.

Routing
-------

Signals are routed on M2 to M7. The staging slices block M2 to M4, so M6 is the only horizontal
layer over the bands, and the global router's margin on M6 is 10% instead of the usual 25%
(``flow/pre_global_route.tcl``). The same hook takes the clock tree's double-spacing rule off every
net, since the router otherwise drops it from one net at a time and restarts its iterations.

Slew, capacitance, setup and hold are repaired after global routing with the parasitics of the
global routes at both corners (``flow/post_global_route.tcl``). As after the clock tree, hold is
repaired with a 10 ps margin and may use the HB delay cells. The flow's own repair at this step is left off, because it
would fix hold without the delay cells. Repaired cells are legalized and their nets routed again
incrementally, which stops on overflow, so the global route itself must end without overflow.

The routed database of ``base`` is repaired once more by ``make route-repair``, which ``make
signoff`` runs after the flow (``flow/route_repair.tcl``). It reads the parasitics extracted from
the routed database for both corners and repairs slew and capacitance, then setup, then hold with
the HB delay cells. A hold endpoint that the repair leaves gets an ``HB1xp67`` cell ahead of it
where its setup slack is at least 80 ps. New and resized cells are legalized while every other cell
is locked. Every net on a pin whose connection changed loses its wires and is routed again, globally
and then in detail with the router's default iteration limit, and a checkpoint
(``6_0_route_repair_grt.odb``) is written ahead of the router. If the router stops on a pin without
an access point (DRT-1231), the wires of the nets that its message names are removed too and it
runs again. The new routes are then extracted and repaired again, for at most three rounds, or
until nothing misses. The result is the ``repaired`` variant, whose final database sign-off and the
project's own checks judge. The stage's run time on a route without overflow is not yet known.

Checks
------

``make ci`` takes the flow through global placement (``make place-global``, which ends with
``3_3_place_gp.odb``) and runs its checks on that database. Repair, legalization and detailed
placement are left to the full flow, because together they took 26 of the 68 minutes to a placed
database at ``GANG_WIDTH`` 4 and change nothing that the checks judge apart from the cells in the
macro keep-outs.

.. list-table::
   :header-rows: 1

   * - Target
     - Judges
   * - ``check-floorplan``
     - outline, utilization, macro count, orientation and bands, keep-outs, context regions, pin
       edges and layers, routing layers, scan flops, scan enable and chains
   * - ``check-floorplan-fault``
     - the same check on a copy with a turned slice, a moved pin, a cut chain and a moved context,
       which must fail on each
   * - ``check-flow-traps``
     - the flow's stops on a constraint that matches nothing, a port without a delay, overlapping
       macros and a macro cut off its supply
   * - ``signoff-early``
     - the constraints in both modes and the tap distance, by the sign-off command

Global placement lets cells overlap the macros until legalization, so on that database the keep-out
check judges the rows, which must stay clear of every keep-out, and not the cells
(``PLACED_STAGE=global``). The cells are judged by ``make check-floorplan`` on ``3_place.odb``. The
supply connection of the standard cells is checked after detailed placement alone
(``flow/post_place.tcl``), so continuous integration checks the grid and the macros' supply pins
at the floorplan but not the cells' own.
