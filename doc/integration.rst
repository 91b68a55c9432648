Integration notes
=================

``bernina_cse`` is delivered as one hard block for the compute die, placed between the shader-engine
column to the west and the memory fabric to the east. The die is 211.572 um wide and 295.38 um tall in
ASAP7. It holds its own 21 SRAM macros and its own power grid. Signals use M1 to M7 inside the block,
and M8 and M9 over the block carry its supply mesh, so the die routes nothing across it.

The pin positions below are read from the clock tree database of the frozen RTL
(``build/flow/results/asap7/bernina_cse/base/4_cts.odb``). ``flow/pins.tcl`` places them at the
floorplan, and no later step moves them. The other figures name the run or database they come from.

Pins
----

Every signal pin is a rectangle 0.24 um deep from the die edge and as wide as its layer's minimum
width (0.024 um on M4 and M5, 0.032 um on M6). Positions are the pin centres, in um from the south
west corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west (x = 0)
     - ``se_sv_data[511:0]``
     - M4
     - y 3.852 to 160.140
   * - west
     - ``se_rs_data[511:0]``
     - M6
     - y 3.984 to 160.336
   * - west
     - ``se_sv_valid``, ``se_sv_tag``, ``se_sv_credit``, ``se_rs_valid``, ``se_rs_tag``,
       ``se_rs_credit``, ``se_sf_valid``, ``se_sf_data``, ``se_cmd_valid``, ``se_cmd_data``,
       ``se_cmd_credit``
     - M4 and M6 in turn
     - y 160.428 to 215.676, in that order
   * - east (x = 211.572)
     - ``mf_rd_data[511:0]``
     - M4
     - y 3.852 to 160.140
   * - east
     - ``mf_wr_data[511:0]``
     - M6
     - y 3.984 to 160.336
   * - east
     - ``mf_wr_valid``, ``mf_wr_credit``, ``mf_rd_valid``, ``mf_rd_credit``, ``mf_rq_valid``,
       ``mf_rq_addr``, ``mf_rq_credit``, ``mf_wr_addr``
     - M4 and M6 in turn
     - y 160.524 to 220.368, in that order
   * - north (y = 295.38)
     - ``qs_gang_valid``, ``qs_gang_ready``, ``qs_gang_data``, ``rst_n``
     - M5
     - x 12.588 to 104.076
   * - north
     - ``clk``
     - M5
     - x 105.804
   * - north
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*`` (AW, W, B, AR, R), ``irq``
     - M5
     - x 107.196 to 199.308
   * - south (y = 0)
     - ``scan_in[k]``, ``scan_out[k]`` in pairs from k = 0 in the west, ``scan_en`` between pairs 7
       and 8
     - M5
     - x 14.748 to 196.860, ``scan_en`` at 105.804

The two 512-bit streams of each long edge are interleaved bit by bit, so pins on one layer are
0.306 um apart. Bits 128b to 128b + 127 of every stream stand at the height of datapath band b, the
same on both edges, so a byte lane of the die-level route runs level across the block.

.. list-table::
   :header-rows: 1

   * - Band
     - Bits
     - M4 pins, y (um)
     - M6 pins, y (um)
   * - 0
     - 0 to 127
     - 3.852 to 42.684
     - 3.984 to 42.832
   * - 1
     - 128 to 255
     - 43.020 to 81.852
     - 43.152 to 82.000
   * - 2
     - 256 to 383
     - 82.140 to 121.020
     - 82.320 to 121.168
   * - 3
     - 384 to 511
     - 121.308 to 160.140
     - 121.488 to 160.336

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, running the height of the core from
y 1.071 to 294.309 um. ``VSS`` has 20 straps from x 2.98 um and ``VDD`` 19 from x 5.58 um, each at a
10.8 um pitch, 1.0 um apart within a pair. The die's supply must land on these straps on M9 over
their length, as the sign-off analysis feeds them.

The specification limits the static drop to 2% of the supply on each rail (Specification, Timing
targets), 14 mV at the typical 0.7 V. The block's sign-off limits hold that whole 2% for the block
alone, measured from its M9 straps with the straps held at the supply. The drop of the die's grid
from the bumps to the straps adds to it, so the die level needs a share of its own. If the chip is
held to 2% at the cells, the die's share is 2% less the block's own drop. The SRAM powers used in the
analysis are 4 mW for each save-list bank, 3 mW for each staging slice and 5 mW for the descriptor
table (Floorplan and flow, Power grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Source
   * - limit of the block
     - 2% (14 mV)
     - 2% (14 mV)
     - sign-off limits
   * - drop of the block, routed design with 0.312 um macro straps
     - 0.89% (6.2 mV)
     - 0.92% (6.4 mV)
     - sign-off, run ``closure8``
   * - left for the die under a 2% chip limit
     - 1.11% (7.8 mV)
     - 1.08% (7.6 mV)
     - 2% less the row above

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Drives
   * - ``clk``
     - 1.176 ns (850 MHz)
     - every unit except the AXI4-Lite slave, and the 21 SRAMs
   * - ``axi_clk``
     - 2.352 ns (425 MHz)
     - the AXI4-Lite slave, about a hundred registers

``axi_clk`` is divided synchronously from ``clk`` outside the block. Each of its rising edges must
reach the pin within 50 ps of every second rising edge of ``clk``. The block has no synchronizer
between the two clocks, and their crossings are timed as synchronous paths. The constraints add the
50 ps window to the uncertainty between the clocks only, which is then 85 ps for setup and 58 ps for
hold. A divider that cannot hold the window at the pins breaks these paths in silicon although the
block's own sign-off passes.

Inside the block each clock has its own tree, and the ``axi_clk`` tree starts with a buffer chain
that delays it to the mean arrival of the ``clk`` registers it exchanges data with (Floorplan and
flow, Clock tree). The Liberty models give the insertion delay from each pin to the registers. The
figures below are those of a rising edge in the late models of the signed-off repaired database
of run ``closure8``, built with its sign-off SPEF (run ``views_closure8``).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - ``clk``
     - 345
     - 541
     - 230
     - 376
   * - ``axi_clk``
     - 454
     - 467
     - 267
     - 275

In scan shift mode both clock ports are driven at 10 ns by the tester.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite slave. Both are active low and
synchronous to their own clock, registered on entry, and timed as data inputs. ``rst_n`` has the
north budget on ``clk`` and ``axi_rst_n`` the AXI4-Lite budget on ``axi_clk``. Link partners on the
west and east edges must share ``rst_n`` and count credits and transfers from the fourth rising edge
at which it is sampled high. What each reset does alone, and what the ports show while it is
asserted, is given in Interface, Clocks and resets.

Scan
----

Every flop is a scan flop (``SDFH``), stitched into 16 chains between ``scan_in[k]`` and
``scan_out[k]``. Chains 0 to 14 hold the ``clk`` flops, in 15 stripes of the core from west to east,
and chain 15 holds the ``axi_clk`` flops, so no chain crosses a clock. ``SDFH`` has only an inverted
output, so a chain inverts at every flop, and the table gives the polarity from ``scan_in`` to
``scan_out``. ``scan_en`` at 1 selects shift and opens every clock gate through its test enable. It
must be held at 0 in functional operation.

The chains below are traced on the clock tree database named above (28,634 scan flops). The
repair after routing swaps threshold-voltage flavours and, in its optional rounds, adds buffers,
but no flops; a rebuilt database is stitched afresh, so the
lengths must be taken from the routed database that is handed off.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Polarity
   * - 0, 1, 2, 3, 4
     - ``clk``
     - 1,907, 1,895, 1,899, 1,907, 1,905
     - inverting
   * - 5
     - ``clk``
     - 1,892
     - true
   * - 6, 7, 8, 9
     - ``clk``
     - 1,901, 1,911, 1,911, 1,897
     - inverting
   * - 10, 11, 12
     - ``clk``
     - 1,896, 1,902, 1,904
     - true
   * - 13, 14
     - ``clk``
     - 1,903, 1,903
     - inverting
   * - 15
     - ``axi_clk``
     - 101
     - inverting

Port budgets
------------

Each budget is the time outside the block, from the clock edge to the input pin or from the output
pin to the capturing edge (Specification, Timing targets). It counts from the mean arrival of the
clock at the block's registers, not from the clock pin, so the die's tree must clock each partner's
registers at about the insertion delay given above. Every port is registered inside the block. The
minimum delay is 0 on every port. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs
with a load of 4 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output delay (ps)
     - Left inside the block, less the setup uncertainty (ps)
   * - west
     - ``se_*``
     - ``clk``
     - 530
     - 611
   * - east
     - ``mf_*``
     - ``clk``
     - 420
     - 721
   * - north
     - ``qs_*``, ``irq``, ``rst_n``
     - ``clk``
     - 470
     - 671
   * - north
     - ``s_axi_*``, ``axi_rst_n``
     - ``axi_clk``
     - 1,050
     - 1,267
   * - south
     - ``scan_in[0:14]``, ``scan_out[0:14]``, ``scan_en``
     - ``clk``
     - 294
     - 847
   * - south
     - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 294
     - 2,023

The scan budget is a quarter of the ``clk`` period, because the flow times ``scan_en`` at the
functional period. In scan shift mode the other ports keep their delays, and the scan ports get a
quarter of the 10 ns shift period (2,500 ps).

Views
-----

``make views`` builds the views of the frozen design into ``build/views/frozen`` and those of the
ECO into ``build/views/eco``, and checks them. None of them is kept in the repository. Each step
reads the final database of its flow variant, or files that an earlier step wrote, and stops with
an error when one of them is missing. The steps call OpenROAD and OpenSTA directly and run no stage
of the flow.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Command
     - Built by
   * - GDS
     - ``bernina_cse.gds``
     - ``make views-gds``
     - a copy of the variant's ``6_final.gds``, which must be newer than its database
   * - abstract
     - ``bernina_cse.lef``
     - ``make views-layout``
     - ``write_abstract_lef -bloat_occupied_layers``, so M1 to M7 are blocked over the whole block
   * - netlist
     - ``bernina_cse.v``, ``bernina_cse.pg.v``
     - ``make views-layout``
     - ``write_verilog``, without supply pins and without taps, fill and decaps, then with
       ``-include_pwr_gnd`` and every cell
   * - parasitics
     - ``bernina_cse_SS.spef``, ``bernina_cse_FF.spef``
     - ``make views-spef``
     - a copy of the sign-off run's extraction at each corner
   * - timing model
     - ``bernina_cse_SS.lib``, ``bernina_cse_FF.lib`` (late), ``bernina_cse_SS_early.lib``,
       ``bernina_cse_FF_early.lib`` (early)
     - ``make views-liberty``
     - ``write_timing_model`` on the netlist and SPEF with the model constraints
       (``constraints/model.sdc``), one session of ``sta`` for each corner, and the early model
       from the late one in the same session
   * - constraints
     - ``bernina_cse_func.sdc``, ``bernina_cse_shift.sdc``
     - ``make views-sdc``
     - ``write_sdc`` after each mode's constraints (``constraints/func.sdc``,
       ``constraints/shift.sdc``) are read on the netlist and SPEF with both corners loaded

``make views-frozen`` and ``make views-eco`` build one design each. The variables below select the
inputs, and ``VIEWS_ODB`` runs the steps on any other database.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``VIEWS_FROZEN_VARIANT``
     - ``FINAL_VARIANT`` (``repaired``)
   * - ``VIEWS_ECO_VARIANT``
     - ``eco``
   * - ``VIEWS_ODB``
     - the variant's ``6_final.odb`` under ``build/flow/results/asap7/bernina_cse``
   * - ``VIEWS_FROZEN_SIGNOFF``, ``VIEWS_ECO_SIGNOFF``
     - ``build/signoff/full``, ``build/signoff/eco``
   * - ``VIEWS_PARASITICS``
     - ``extracted`` (the sign-off run's), ``openroad`` (OpenROAD's extraction of a routed
       database) or ``estimated`` (placement estimates on a database that is not routed)
   * - ``VIEWS_DIR``
     - ``build/views/frozen`` or ``build/views/eco``
   * - ``VIEWS_CORES``
     - 4 threads

Names and parasitics
~~~~~~~~~~~~~~~~~~~~

The netlist is flat, so a ``/`` in it is part of a name. Every hierarchical name has one
(``u_save_mover/g_slot[9].r_reg``), and so do the clock tree buffers and nets, which are named
after the hierarchical net that they drive (``clkbuf_0_u_save_mover/g_slot[9].slot_clk``). The
SPEF uses the same whole names and declares ``|`` as its divider. A reader must take each name whole
and never split it at a ``/``.

The platform ships one set of extraction rules, with no via resistance. The sign-off command
extracts the routed database itself at each corner, adds the kit's cut resistances, and times the
block with the result. The views take that extraction instead of a second one, so the SPEF, the
timing models and the sign-off slack rest on the same parasitics. ``make views-spef`` copies
``parasitics/SS.spef`` and ``parasitics/FF.spef`` from the sign-off run's folder, and only after
checking that the run's ``report.json`` lists the SHA-256 of the database being handed off. A whole
sign-off run on that database must therefore come first (``make signoff-command`` for the frozen
design). With one set of rules the SS and FF files carry the same resistance and capacitance, and the
corners differ only in the cell libraries.

With ``VIEWS_PARASITICS=openroad`` or ``estimated`` the SPEF is written by OpenROAD, from its
extraction of a routed database or from placement estimates, and stands in for the sign-off SPEF. The
database keeps the module hierarchy of synthesis, so OpenROAD writes hierarchical names with ``/``
as the divider and escapes the ``/`` in a name of the top level. The file is rewritten in the
netlist's terms: the escapes are removed and ``|`` is declared as the divider.

Every session that reads parasitics or constraints stops on any warning while it reads them (a name
that is not found, an object that matches nothing) and on any loaded net that the SPEF leaves
without parasitics in whole or in part. Drivers without a net, such as the tree's ``clkload``
cells, and inputs without a load are not counted.

Timing models
~~~~~~~~~~~~~

Each corner has a late model (``bernina_cse_SS.lib``) and an early model
(``bernina_cse_SS_early.lib``), which differ only in their clock-to-output tables. The die reads the
late model for setup and the early model for hold, in OpenSTA with ``read_liberty -max`` and
``read_liberty -min``. Each corner's pair is written in a session of ``sta`` that has only that
corner's libraries loaded, because with both corners loaded the fast model takes the slow corner's
clock-to-output delays.

The models are written from the model constraints (``constraints/model.sdc``), which hold the two
clocks, propagated, and ``scan_en`` at 0. The ports have no driving cell, input transition or load
there. ``write_timing_model`` builds every arc from the session's arrivals, so a driving cell on a
clock port is added to every arc (26 ps at SS on the final database of ``closure3``), and the
functional SDC's 4 fF load on an output is counted into its table and then again by the die (about
10 ps at SS). The handed-off SDC of each mode stays complete, with its driving cells and loads,
because the die times the block's ports with it when it times the block flat. Derates, clock
uncertainty and port delays do not change the models, so the model constraints leave them out.

The arcs count from the clock pins and include the insertion delay, so the die must time the block
with propagated clocks. They carry no derates and no uncertainty, and the die applies its own OCV
and margins to the block's instance. Each input has its own setup and hold arcs, which match flat
timing. ``write_timing_model`` takes each clock-to-output table from the late arrivals alone. Even
without derates the early arrival at an output lies 15 to 24 ps below the late one at SS and 7.5 to
15 ps below at FF on the final database of ``closure3``, mostly because the kit gives each input pin
a range of capacitance and early paths take its low end. The early model is the late one with each
clock-to-output table moved down by that difference, measured for each output and edge in the same
session. The tables keep their late slopes and transitions, and they treat the output's wire as a
lumped load, so setup at a port with a long output wire reads up to 3 ps better from the model than
from flat timing with 4 fF, and hold up to 3 ps worse. A die load much larger than 4 fF widens that
difference.

The models cover functional mode alone. With ``scan_en`` held at 1, OpenSTA passes no rising edge
through an ICG cell of the stock Liberty, and a shift-mode model left 17,913 endpoints unconstrained
on the clock tree database. Scan shift at the die level is timed flat, with the netlist, the SPEF and
the shift constraints of the block.

Checks
~~~~~~

``make views-check`` reads each mode's written SDC back on the netlist and the SS SPEF, and fails on
any warning and on ``check_setup``'s findings. Unconstrained endpoints are counted in functional mode
only, for the reason given above. It then times 13 input and 12 output ports, one or more on every
edge and interface, for setup and hold, once flat on the netlist and SPEF and once on the models of
the same corner inside a wrapper with the block's ports. Both sides get the same clocks, case
analysis, 4 fF loads and port delays from the clock pins, and no derates. The wrapper reads the late
model for setup and the early model for hold. Every model slack must lie within 5 ps of the flat
slack. ``make views-check-fault`` runs the same checks on faulty inputs, each of which must fail: the
SS models against FF timing, the SS late model read for hold in place of the early one, a SPEF that
declares ``/`` as its divider, one in which a clock buffer is renamed
(``tests/cases/spef_faults.py``), one without a clock tree net, and constraints that name a missing
port. ``make views`` runs both after building the views.

Status
~~~~~~

The views were last built by ``make views-frozen`` from the repaired final database of run
``closure8``, which passed sign-off, with the SPEF of that sign-off run (run ``views_closure8``):
every view of the list above was written, both SDC files read back on the netlist (functional mode
at SS: setup +23.49 ps and hold +19.30 ps), the late and early models lie within 3.1 ps of flat
timing at SS and 4.3 ps at FF over 50 port slacks, and every faulty input of ``make
views-check-fault`` failed as it must. No view of the ECO exists, since the ECO has no routed
database. Before that, the views were built from the final database of ``base`` of run
``closure3``, with the SPEF of the sign-off run of that database taken through the hash check of
``make views-spef`` (run ``views_fix``). Every view of the list above was written: the GDS, LEF, both netlists, the SPEF of
both corners, the late and early models of both corners and the SDC of both modes. Every SPEF name
was found, every loaded net was annotated, and both SDC files read back on the netlist without a
warning (functional mode at SS: setup -50.4 ps and hold +2.1 ps). ``make views-check`` passes. The
inputs match flat timing to 0.1 ps, and the outputs lie within 3.3 ps at both corners, where the
models of run ``views_closure3`` read hold up to 32.6 ps better at SS and setup up to 11.3 ps worse.
Every faulty input of ``make views-check-fault`` failed as it must.

The models of run ``closure2`` lacked the parasitics of every clock tree net. Their sessions read the
sign-off SPEF on the database, whose modules split the clock tree names at the ``/``, and reported
more than 1,000 names that they could not find. Read the same way, the sign-off SPEF of ``closure3``
left all 2,635 clock tree nets without parasitics.
