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

The RTL was frozen at commit ``2630111`` with the outline above: a die of 211.572 um by 295.38 um
(62,494 um2), with a core of 209.412 um by 293.22 um (61,404 um2) at the 46% starting utilization.
The outline stays fixed. A later change to ``rtl/`` needs a reason from a timing or sign-off report,
a row of the design review or a failing test, and the run record that follows it names that reason.
Three such changes moved the freeze to commit ``94c9026``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``f7485b2``
     - The save mover stores one bit of the line error code, since a dropped line only gets code 6
       or 7.
     - The sign-off rtl check of run ``signoff_clean``: ``u_regs.first_code[2:1]`` did not pair,
       because synthesis held their sources constant.
   * - ``7b70f2f``
     - Every ready and credit return is a register that takes the reset pin and both stages of its
       pipe.
     - Design review row DR-19: ``qs_gang_ready`` stayed high for three cycles after ``rst_n`` fell.
   * - ``94c9026``
     - The drain controller's save decision is registered before it enters the save order, and the
       live-count and timer clock gates open on coarser conditions.
     - The worst setup path of run ``signoff_clean``, into a clock-gate enable of ``u_drain_ctrl``.
       The save-order and live-count enables went from 19 to 23 cells deep to 6 to 11 after
       synthesis.

The late remap change is the next planned change.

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

Band crossings
--------------

Every band carries bits 128b to 128b + 127 of both streams, and each bit crosses the whole core
width, either as write data on its way to a slice or as read data on its way to the far edge. At
any vertical cut through a band the stream traffic is therefore 128 save and 128 restore signals,
whatever the order of the slices. Over a slice only M6 runs east to west, since the slice blocks M1 to
M4 and M5 and M7 run north to south.

.. list-table::
   :header-rows: 1

   * - Item over one slice column of one band
     - Tracks or count
   * - M6 tracks over 33.6 um
     - 525 (0.064 um pitch)
   * - usable at the flow's stock 25% margin
     - 394
   * - stream signals
     - 256 (65% of the usable tracks)
   * - power via stacks (Power grid)
     - 28 to 30 M6 tracks, about 50 of 130 M7 tracks
   * - left for every other east-west net in the band's rows
     - about 108
   * - slice pins on the facing channel
     - 212 on M4 at 0.144 um pitch: 64 write data, 64 write mask (tied high), 64 read data,
       14 address, 2 enables, 2 clocks, read data in the lowest 9.2 um
   * - layer changes in the facing channel
     - one M4 to M5 change or more for each of the 148 pins that are not tied, 64 tie stubs on M4

The present arrangement (Datapath bands) meets the stream budget but not the rest. A global route of
its placed design without the clock tree at stock margins (run ``trial_base``, ``make route-trial``)
used 489 of the 525 M6 tracks over the outer save slice of band 0, against 331 to 380 over the other
slices, and ended with 308 overflowing routing cells (M6 213, M4 55, M2 36), 243 of them over the
outer save slices. The congestion report names the nets, and a count of the nets with pins on both
sides of a slice column gives their owners: 363 nets cross the outer save slice of band 0, of which
167 belong to ``u_drain_ctrl``, 125 to the restore mover and 65 to the save mover. Band 3, next to
the control region, is crossed by 830. The drain controller (4,870 um2) is spread over the west
region, the channels, the east region and the north, so its own nets run across the slice columns.
Cells in the 10.8 um channels fill 12% to 43% of them, much of it control logic.

Four other arrangements were placed and routed in the same way on the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Result
   * - ``trial_base``
     - present arrangement
     - 308 overflowing routing cells, 1,826,785 um of wire
   * - ``trial_spread``
     - slices spread over the core width, 30.24 um pin channels and a 15.12 um centre channel
     - placement only: the drain controller moved into the wider channels (2,336 um2), and band 3's
       outer save slice was crossed by 1,085 nets
   * - ``trial_fence``
     - as ``trial_spread``, with the control units fenced north of the bands
     - 1,388 overflowing routing cells, 2,346,823 um of wire
   * - ``trial_narrowfence``
     - present arrangement, with the control units fenced north of the bands
     - 960 overflowing routing cells, 2,057,515 um of wire
   * - ``trial_northmacros``
     - present arrangement, with the save-list banks and the descriptor table at the north edge
     - placement only: 431 nets across band 0's outer save slice and 989 across band 3's

Fencing the control units out of the bands removed their crossings but lengthened the wiring by 13%
to 28%, because both contexts, which sit in the band regions, read 256 bits from the descriptor
table in the east and 256 bits from the save-list banks west of the centre, and exchange loads and
grants with the drain controller. Those nets then crossed the slices at band 3 and over the banks
instead. Within the stock margin, about 108 further tracks over each slice and band are left for all
such traffic, which none of the arrangements kept to. The arrangement therefore stays as it was, and
the flow keeps the overflow (``CSE_ALLOW_OVERFLOW``). A band arrangement in which the contexts sit
beside the tables that they read, or in which the drain controller is split into a west and an east
part along the streams it serves, is the next step. Neither fits the outline without moving control
logic into the bands, so it needs the budget above worked per unit first.

With the M5 macro straps narrowed (Power grid), the whole flow of run ``closure2`` kept 414
overflowing routing cells at global routing with the clock tree (M5 226, M6 59), and detailed
routing left 20,488 violations after its two iterations. Only 12 of them lie over the staging
slices. Two thirds lie among the control cells in the north, in two dense clusters north-west and
north-east of the save-list banks and the descriptor table, and most of the rest in the fenced
context regions, nearly all on M2 to M4 (``runs/route_closure2_drc1.png``). The band crossings are
therefore no longer what limits routing. Pin access in the densest standard-cell regions is.

Every cell is therefore padded by two sites on each side in global placement and one in
legalization (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``, ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``).
With the padding, run ``closure3`` routed globally without overflow, and detailed routing left 795
violations after four iterations, none over the slices and 561 in the north control region
(``runs/route_closure3_drc3.png``). The repair after routing swaps threshold-voltage flavours, which
moves no cell; its optional rounds that add cells legalize them with the same padding.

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

The grid is sized from the current of each region at the typical supply of 0.7 V, so that the
static drop stays under 2% (14 mV) on each rail. The supply enters on the M9 straps, which are the
block's pins and are held at the supply over their length, as the sign-off command feeds them.

.. list-table::
   :header-rows: 1

   * - Region
     - Count
     - Power each (mW)
     - Current each (mA)
     - Area each (um2)
   * - staging slice (``fakeregfile_128x64``)
     - 16
     - 4.72 Liberty + 3.0 locked
     - 11.0
     - 281
   * - save-list bank (``fakeram_256x64``)
     - 4
     - 2.44 Liberty + 4.0 locked
     - 9.2
     - 702
   * - descriptor table (``fakeram7_64x256``)
     - 1
     - 2.43 Liberty + 5.0 locked
     - 10.6
     - 1,556
   * - standard cells
     - about 140,000
     - 36.7 in all (workload of run ``signoff_clean``), 73 at the default activity
     - 1.0 to 2.0 uA/um2
     - 52,500 in all

A slice draws 39 uA/um2, some forty times the density of the cells, and the slices sit in four
bands in the south 55% of the core. Nearly all of a macro's Liberty power is the energy of its clock
pins at 850 MHz, so it changes little with the workload.

The technology LEF states no resistance. Sheet resistances come from the platform's extraction
rules (resistance per micron at the minimum width), and cut resistances from the platform's RC
settings, since the rules give none. The sign-off command takes the RC settings for M1 to M7, which
are higher on M1 and M2, and M7's value for M8 and M9, which the platform leaves at zero. The budget
uses the higher figure of each layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Extraction rules (ohm/sq)
     - Sign-off (ohm/sq)
     - Cut below (ohm a cut)
   * - M1, M2
     - 0.563, 0.535
     - 1.268, 0.832
     - 17.2 (V1)
   * - M4, M5
     - 0.433, 0.456
     - 0.487, 0.463
     - 17.2 (V3), 11.8 (V4)
   * - M6, M7
     - 0.380, 0.400
     - 0.380, 0.401
     - 11.8 (V5), 8.2 (V6)
   * - M8, M9
     - 0.338, 0.356
     - 0.401, 0.401
     - 8.2 (V7), 6.3 (V8)

The sign-off's solver draws a macro's whole current from the middle of each of its M4 supply strips,
not from the whole array, so the current of a slice reaches the grid mostly through the M5 straps
nearest its middle. The grid below is built for that.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018, -, 0.54
   * - M5, cells
     - straps over the rows of cells
     - 0.12, 0.072, 4.32
   * - M5, macros
     - straps over each macro, a VDD and VSS pair straddling the middle of a slice
     - 0.312, 0.216, 2.784 (three pairs a slice)
   * - M8
     - pairs across the core width: six over each row of slices, one in each band gap, about one
       every 5.4 um in the control region
     - 1.71 over the slices (1.2 to 1.7 elsewhere), 1.0, 5.43 over the slices
   * - M9
     - straps over the whole core, with the block's supply pins
     - 1.6, 1.0, 10.8

M5 straps join M8 by stacks of one row of cuts (0.08 um pitch), with six cuts in a layer over a
macro strap and one over a cell strap. M8 joins M9 by arrays at 0.114 um pitch, some 200 cuts at a
crossing. The spacing of 1.0 um between M8 and between M9 straps follows the kit's rule for wide
metal with long edges.

The drop of a slice is budgeted layer by layer, for the worst case of a slice midway between two
VDD straps on M9.

- M4 supply strips and V4: 0.24 mA a strip from the middle of the slice to the strap 0.5 um away
  (2.6 ohm of strip and 1.5 ohm of eight V4 cuts), with a weaker path to the strap 2.3 um away on the
  other side, give 0.7 mV.
- M5 to M8 stacks: the middle strap takes about 4.3 mA of the 11 mA over six stacks of 4.7 ohm
  (11.8 + 8.2 + 8.2 ohm over six cuts), 3.4 mV. Its neighbours carry the rest.
- M5: 4.3 mA spread over 33.6 um of a 0.504 um strap (0.92 ohm/um) between stacks 5.4 um apart,
  and up to 3.2 um beyond the last stack at each end, 1.0 mV.
- M8: 1.8 mA a strap from one slice, reaching M9 5.4 um away on both sides through 1.71 um of M8
  (0.23 ohm/um), 1.2 mV.
- V8: at most 3.7 mA through some 200 cuts, 0.1 mV.

The figures above are those of the first version of the grid, with macro straps of 0.504 um. A
global route of the same placed design without the tree at stock margins kept 440 overflowing
routing cells with those straps and 318 with straps of 0.216 um (runs ``trial_grid`` and
``trial_gridnarrow``, floorplan trials record), so the straps are now 0.216 um. A narrower strap takes
fewer cuts in a stack and has 2.3 times the resistance, and the flow's analysis of the placed design
reads 12.13 mV (1.73%) on VDD and 12.15 mV (1.74%) on VSS at the slices, against 7.96 and 8.13 mV
before (``make grid-drop``). The layer budget above is not yet redone for the narrower straps.

At 0.216 um, the M7 pads that pdngen draws in the stacks on these straps are 0.192 um wide, six
times the M7 width, and the kit's rule M7.W.3 forbids an even multiple, which gave the 222 M7.W.3
markers of run ``closure3`` at the stacks (traced on its final database, for example the VDD stack
at x 112.8 um, y 125.8 um). The platform allows M5 widths of 0.024 um plus a multiple of 0.096 um.
Straps of 0.12 um have pads of 0.096 um, as the cell straps do, but the flow's analysis of
``closure3``'s placed design read 32.1 mV (4.59%) with them. The macro straps are therefore
0.312 um, with pads of 0.288 um, at the same spacing and pitch, which read 9.94 mV (1.42%) on VDD
and 10.22 mV (1.46%) on VSS on the same database. Their cost in M5 tracks over the slices is judged
at global route in the next whole run.

Cells draw their current through the rails, the M2 to M5 cuts (20 ohm a stack), the cell straps on
M5 and a single-cut stack of 28.2 ohm to M8, with 46 uA a stack at the default activity.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Slice, estimate (mV)
     - Slice, budget (mV)
     - Cells, estimate (mV)
     - Cells, budget (mV)
   * - M9 (pins, held by the die's grid)
     - 0
     - 0
     - 0
     - 0
   * - V8 and M8
     - 1.3
     - 2.0
     - 0.1 and M8 shared with the slices
     - 1.7
   * - M5 to M8 stacks (V5, V6, V7)
     - 3.4
     - 4.5
     - 1.3
     - 3.0
   * - M5
     - 1.0
     - 1.2
     - 0.1
     - 0.5
   * - M4 supply strips of the macros and V4
     - 0.7
     - 1.0
     - -
     - -
   * - M2 and M1 rails and their cuts to M5
     - -
     - -
     - 0.2
     - 0.5
   * - total
     - 6.4 (0.91%)
     - 8.7 (1.24%)
     - 1.7 (0.24%)
     - 5.7 (0.81%)

The estimates spread a slice's current evenly over the stacks of a strap and leave out the current
of the neighbouring slices on the same M8 straps, so the budget holds some 2 mV above them. It leaves
5 mV of the 14 mV for a floorplan that moves the slices or changes the band heights and for hot spots
of cells. The flow's drop analysis of the placed design (``make grid-drop``) reads 8.0 mV on VDD and
8.1 mV on VSS at the slices, 5.2 mV at cells and 3.2 mV at the banks.

Every strap over the macros is placed from the macros found in the database. The M8 pairs are
spread over each row of slices, found from the slices' height, and over the intervals between the
rows, so the grid follows the slices if they move across the core or the bands change height. The M5
straps of a macro count from its own edge.

Each stack takes one row of M6 and M7 pads about 0.05 um high, so a strap row takes two or three M6
tracks of the 525 that cross a slice. Over each slice the grid takes 28 to 30 M6 tracks (6%) and
49 or 50 of the 130 M7 tracks (38%), where the six M5 straps take 0.43 um of M7 each. The previous
grid took none, and its slices dropped 7.7% in sign-off. A second row of cuts in each stack took the
drop to 5.2 mV for 42 M6 tracks a slice and was not kept.

Scan
----

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive and
threshold voltage, with its scan enable on ``scan_en``. ``DFFHQx4``, which has no scan twin, is kept
out of synthesis. After global placement the flops are stitched by location into 16 chains. Chain 15
holds the ``axi_clk`` flops. The ``clk`` flops are split by x into 15 stripes of equal count, in the
order of the scan pins, and each chain runs north through the west half of its stripe and back
south through the east half. ``SDFH`` has only an inverted output, so every chain inverts at each
flop.

Once the clock tree is built, the chains are stitched again in the order of its leaves, ahead of
hold repair (``flow/scan_restitch.tcl``). A scan hop between two flops of one leaf sees no skew,
while a hop between two branches needs hold buffers for their skew. The flops are grouped by
their leaf net, and each leaf is placed at the mean of its flops. The leaves are split into the
same 15 stripes and two halves by that mean, whole leaves to a stripe, and each half is run north
or south leaf by leaf. Chain 15 takes the ``axi_clk`` leaves in the same way. The chains keep their
ports and the buffers at them. Both stitches end each chain on its last flop whose data input
does not come from an input port through buffers only, which also keeps chain ends off the first
stage of any synchronizer (``flow/scan_ends.tcl``). On the placed database
of the current floorplan, the hops between leaves fell from 21,567 to 2,559 of 28,585, and the
hold misses before repair from 11,232 endpoints (9,220 of them scan inputs) to 2,281 (285). The
chain order is written to ``scan_chains.txt`` in the flow's reports, after placement and again
after the tree.

Clock tree
----------

``clk`` drives 28,500 registers, 721 clock gates and the 37 SRAM clock pins, and ``axi_clk`` drives
101 registers. Of the ``clk`` registers, 12,361 are clocked directly and 16,139 sit behind the gates,
in gated nets of 5 to 63 registers (most of them 5, 21, 24 or 43). A register clock pin loads
0.49 fF, a gate 2.27 fF and an SRAM clock pin 25 fF.

The tree is built by the flow's tree builder with the settings of ``CTS_ARGS`` in
``flow/config.mk``. Its root buffer (``BUFx24``) stands at the ``clk`` pin at the north centre, and
the trunk runs straight down the centre line of the core to the root of the register tree in the
middle of the registers, about 150 um below the pin, where the tree branches out. Clock wires are
estimated on M5, where the trunk and branches run, instead of at the platform's mean clock
resistance, which is more than twice as high. The tree uses ``BUFx12``, ``BUFx16f`` and ``BUFx24`` of
the first threshold voltage (LVT), and keeps the builder's double-spacing rule on its nets.

The sign-off limit on clock pin slew is 60 ps at TT. A leaf holds at most 20 registers within a
diameter of 20 um. Its load is then about 20 fF: 9.8 fF of clock pins and about 60 um of M5 wire at
0.17 fF/um. The leaf buffer is inferred from its maximum capacitance derated to 0.2, which gives
``BUFx12`` (74 fF derated). With 20 ps at its input, a ``BUFx12`` drives 23 fF with 22 ps of slew
at TT and 32 ps at SS. The RC delay of 20 um of M5 is about 1 ps, so the leaf pins are expected at
about 25 ps at TT, and the margin of more than two to the limit is kept for routes that leave M5 or
detour. The stock settings gave leaves of up to 50 um under a ``BUFx24``, and the leaf of the
save-list holding registers came out at 419 ps after routing. The clock gates are clustered in
groups of at most 8 within 30 um (18 fF of pins), in place of the builder's 4 within 94 um.

Every gated net gets a tree of its own below its gate, and the builder balances each gated tree
against the free registers with delay buffers at the root. The skew target is 60 ps at SS over the
``clk`` registers, the sign-off bound on port registers being 5% of the period (58.8 ps). The
tree misses it so far: the free registers lie within 27 ps of each other, but the gated trees,
from one level for 5 registers to three for 43, spread over 67 ps, and the skew is 80 ps at SS
with clock wires on M5.

A gate sees the clock one gated level ahead of its registers, and so of the registers that drive
its enable, which leaves the enable the shortest time of any path. The tree builder moves every
gate to the middle of its registers, where the small gate that drives the enable then sees up to
50 um of wire. Each gate is therefore placed halfway between the driver of its enable and the mean
of its registers, legalized, and held there through the tree (``flow/pre_cts.tcl``). On the
placed database this took the worst enable slack before repair from -270.7 to -231.3 ps and the
failing enables from 83 to 80. The rest of those paths is logic depth in ``u_drain_ctrl``, which
timing repair takes up.

The builder puts each buffer at the centre of its loads. Each of the 128 entries of the save
mover's two buffers has a gate of its own and 24 registers, and since the entries are stored bit by
bit in columns, every entry's registers spread over most of its region (about 41 um by 72 um). The
builder gave each such entry a root and two leaf buffers at the same three centres, so 64 trees
stacked their ``BUFx24`` buffers on three spots in the north-west and three in the north-east. The
legalizer spread each stack into a column of up to 42 clock buffers in a 5 um square at 90% cell
area, beside which the router of run ``closure3`` left most of its violations, and the far
buffers gave their registers up to 113 ps of clock slew at SS on the placement estimate. After the
tree, every leaf buffer and every buffer driven by a gate is therefore moved beside the most central
of its loads, two buffers at most to a 2 um spot, with the builder's dummy loads, and legalized
again (``flow/clock_spread.tcl``). On the clock tree database of run ``closure4``, against that of
``closure3``, the 5 um squares over 75% of cell area went from 74 to 38, the clock buffers in one
square from 42 to 20, and the worst clock pin slew at SS on the placement estimate from 113.4 to
66.9 ps (91 pins over 60 ps to 5), with the hold buffers of both runs in place.

The routed entry leaves of run ``closure4`` still gave 249 clock pins over the 60 ps limit at TT
(worst 118.4 ps). The builder keeps each leaf to 20 registers but not to its 20 um diameter: on the
clock tree database of run ``closure6`` 1,019 of its leaf nets had registers spread wider, most of
them under the save mover's entry gates, and one leaf of a resume arbiter entry reached from x 72 to
x 206 um. Before the buffers are moved, each such leaf is therefore halved along its longer side
until every part spans at most 20 um, and each part gets a ``BUFx12`` of its own on the leaf's input
net, so that the tree keeps its depth (``flow/clock_spread.tcl``). In the trial ``closure6_split``
(the placed database of ``closure6``, clock tree at 4 threads) this split 1,020 leaves with 2,531
buffers. At TT on the placement estimate the worst register clock pin slew went from 130.9 to
22.9 ps and the pins over 30 ps from 869 to none; the hold buffers of the tree step went from 1,227
to 2,216 and the spread of the ``clk`` insertion delay at SS from 214.4 to 242.8 ps. Its global
route kept 20 overflowing edges where ``closure6`` kept 214, with 1.4% less wire.

An SRAM tree of its own would be clocked well ahead of the registers the SRAMs exchange data with,
so the SRAM clock pins (``clk``, and ``rclk`` and ``wclk`` on the staging slices) are taken off the
clock before the tree is built (``flow/pre_cts.tcl``). Afterwards each is driven by a buffer of its
own, a copy of the leaf buffer of the nearest register, fed from the branch that feeds that leaf
(``flow/sram_clocks.tcl``). An SRAM then shares the insertion delay of the registers around it,
and its 25 fF stay off the register leaf, where two of them gave 92 ps of slew at TT. The
constraints are then read again, so that the port budgets count from the mean register arrival,
and setup and hold are repaired at both corners with a hold margin of 10 ps
(``flow/post_cts.tcl``).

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
(``flow/pre_global_route.tcl``). The same hook keeps the clock tree's double-spacing rule on the
trunk and branches of each clock and takes it off the nets below the clock gates. With the rule on
every net and the margins either at the platform's 25% or with M6 at 10%, the global route of run
``closure3``'s tree still overflowed after its 15 iterations and then dropped the rule from one net at
a time (55 and 114 nets, GRT-0273), restarting its iterations, so both trials were stopped. On the tree of run ``closure4``,
with the rule kept on the 20 trunk nets only, the global route ended without overflow with M6 at
10%, and with the platform's 25% on M6 it kept 612 overflowing routing cells after its iterations
(M4 334, M6 243). The M6 margin, and ``CSE_ALLOW_OVERFLOW``, which lets the global route and the incremental routes of the
repairs end with overflow, stay until the bands route clean (Band crossings).

Slew, capacitance, setup and hold are repaired after global routing with the parasitics of the
global routes at both corners (``flow/post_global_route.tcl``). The repair here aims 50 ps of
setup, 25 ps of hold and 25% of the slew limit inside the limits, since the sign-off of the routed
databases of runs ``closure3`` and ``closure4`` read setup 48 and 58 ps worse, hold at FF 13 ps worse
and about 300 slew pins over where this repair had left none. As after the clock tree, hold repair
may use the HB delay cells. The flow's own repair at this step is left off, because it
would fix hold without the delay cells. The order is slew, capacitance and fanout, then setup, then
hold, then slew, capacitance and fanout once more on the global routes of the hold buffers: in run
``closure7``, which had no second pass, the hold repair left 43 slew misses at this step's
estimate, and sign-off read 59 at SS on the routed database, 41 of them on one scan enable net on
which a ``BUFx2`` hold buffer drove 40 loads. Repaired cells are legalized and their nets routed
again incrementally after each pass. Without ``CSE_ALLOW_OVERFLOW`` those routes stop on overflow,
so the global route itself must then end without it.

The routed database of ``base`` is repaired once more by ``make route-repair``, which ``make
signoff`` runs after the flow (``flow/route_repair.tcl``), with the parasitics extracted from the
routed database for both corners. It first swaps threshold-voltage flavours
(``flow/vt_repair.tcl``): every cell on the data path of a setup endpoint within
``VT_SETUP_MARGIN`` (20 ps) goes one flavour faster, every cell on the data path of a hold endpoint
within ``VT_HOLD_MARGIN`` (10 ps) one flavour slower, and a swap that then leaves a path within the
other check's margin is undone. A hold endpoint still below zero after that, whose data path has
no cell left to slow, gets the buffer that clocks its capturing register one flavour faster, or
else the buffer that clocks its launching register one flavour slower; since that moves the clock
of every register on the buffer, the swap is kept only if the hold slack below zero summed over the
endpoints rises, the worst hold slack does not fall, and the worst setup slack stays at or above the
smaller of ``VT_SETUP_MARGIN`` and its value before. In run ``closure8`` the data path swaps left
one endpoint at -0.9 ps, a store of save mover entry 41, whose gated leaf had 295 ps of slew at
its input at FF. The platform's R, L and SL flavours of a cell share outline, pins and routing
obstructions, so a swap moves no cell and changes no wire; other clock network cells, clock gates
and macros are left alone. A swap takes the parasitics off the swapped cell's nets, so the
extracted parasitics are read again after each set of swaps. ``REPAIR_ROUNDS`` (1 by default since run
``closure12``, whose routed database had 44 slew misses on one scan enable net) adds rounds of
repair with new cells after the swaps: slew and capacitance with a 25% slew margin, setup, then hold with the HB
delay cells and an ``HB1xp67`` ahead of each endpoint left where its setup slack is 80 ps or more,
and new and resized cells legalized with every other cell locked. The nets of changed pins are then
routed globally and incrementally, and every signal net's wires are removed and the design is routed
in detail from the global routes, which for the unchanged nets are those of the flow (checkpoint
``6_0_route_repair_grt.odb``). The round stops (FLW-0995, ``flow/check_guides.tcl``) if a signal net
with two or more pins has no global route. A global route of the whole design at this point assigns
layers anew and undoes routes that the flow's repairs were made on, which took a round's routed
database to -325 ps of setup in run ``closure12``. A router stop on a pin without an access point
(DRT-1231) removes the wires of the nets that its message names and runs it again. Each round takes
about as long as detailed routing. The result is the ``repaired``
variant, whose final database sign-off and the project's own checks judge.

The late remap ECO
------------------

``make eco`` applies the change to the repaired final database in two sessions. ``eco/eco.tcl``
copies the patched logic into the database, places the new and resized cells beside the save-list
banks with every other cell locked, repairs slew, setup and hold on the frozen extraction and the
placement estimates of the changed nets, counts the changed instances against the frozen database,
reports both translation points, and routes the changed nets globally and incrementally
(checkpoint ``6_0_eco_grt.odb``). ``eco/eco_route.tcl`` then removes every signal net's wires and
routes the whole design in detail from its global routes, which for the unchanged nets are those
of the frozen design (checkpoint ``6_0_eco_route.odb``), extracts it and makes the
threshold-voltage swaps of the repair above with the same margins, and places fill. The router run on the kept wires of the unchanged nets grew
to 63 GB within its first iteration in run ``closure7``, since that iteration works over the whole
die with the kept wires loaded, while routing from the global routes alone needed 47.7 GB in run
``closure8``; the repair rounds above route the same way for the pin access stops of run
``closure3``. ``eco/eco_route.tcl`` stops (FLW-0995, ``flow/check_guides.tcl``) if a signal net with
two or more pins has no global route, and ``make do-eco-route FLOW_VARIANT=eco`` runs it alone on the checkpoint.

Rebuilds
--------

The build folder usually outlives the checkout, so that every source is newer than every result and
the flow's own make would start again from synthesis. Each flow target of the ``Makefile`` therefore
compares a digest of the inputs of every stage with the one recorded beside its results
(``scripts/stage_inputs.py``), dates the results of matching stages after the sources in stage
order, and lets the flow redo the first stage that differs and every stage after it. A digest covers
the stage's hooks with the files that they source and the digest of the stage ahead of it, and that
of synthesis also covers the RTL, the constraints, ``flow/config.mk``, the flow's settings in the
``Makefile``, the tool versions and the flow's own scripts and platform. The repair after routing
and the ECO are skipped while their digests, which include the databases that they read, match.
A stage that a target builds in part, such as placement in ``make place-global``, is recorded up
to its last file, and the flow goes on from there.
Thread counts are left out of every digest, although results repeat exactly only at the same count.
Files that a hook reads other than by ``source`` are not followed, and results built before their
first record are taken as they are. The script has no test of its own, since tests of the build
scripts are outside the project. It was tried on a synthesis and floorplan: a fresh checkout kept
both, and a changed ``flow/pdn.tcl`` redid the floorplan alone.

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
     - the same check on a copy with a turned slice, a moved pin, a chain ending on a port
       register, a cut chain and a moved context, which must fail on each
   * - ``check-flow-traps``
     - the flow's stops on a constraint that matches nothing, a port without a delay, overlapping
       macros, a macro cut off its supply and a detailed route started from a database without
       global routes
   * - ``signoff-early``
     - the constraints in both modes and the tap distance, by the sign-off command

Global placement lets cells overlap the macros until legalization, so on that database the keep-out
check judges the rows, which must stay clear of every keep-out, and not the cells
(``PLACED_STAGE=global``). The cells are judged by ``make check-floorplan`` on ``3_place.odb``. The
supply connection of the standard cells is checked after detailed placement alone
(``flow/post_place.tcl``), so continuous integration checks the grid and the macros' supply pins
at the floorplan but not the cells' own.
