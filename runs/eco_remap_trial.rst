Remap ECO on the clock tree database
====================================

The remap ECO (``eco/eco.tcl``) was tried on base's clock tree database
(``base/4_cts.odb``, 136,275 instances, no routes) with base's synthesized netlist as the frozen
netlist, at 4 threads, while the routed frozen database was still being built. The start has no
routes, so the script skipped every routing step, and neither the final report, the GDS nor a
whole sign-off run followed. The figures show what the change costs in cells and where its logic
lands, not a result that can be signed off.

The script ran twice. The first run used a trial patch kept outside the repository (the table in
the register block, the lookup in ``unit_translate``, writes refused while any queue was live). The
second used ``eco/remap.patch``, with ``make eco-source`` and ``make eco-synth`` (6 min 46 s).

How the script finds the change
-------------------------------

Registers, ports, macros and clock gates keep their names in both netlists, gates and nets do not.
Matching the cones by structure alone failed: in the first try 10,658 register pins differed from
the frozen netlist, 1,024 of them in ``u_drain_ctrl``, whose RTL the patch did not touch, because
synthesis picks other threshold voltages, pin orders and AND trees for the same logic. Ignoring the
threshold voltage and sorting the inputs of symmetric gates brought it to 6,329, and keeping the
modules whose RTL is unchanged to 2,623. Copying their cones then took 15,727 gates. Each net now
also gets its value over 2,048 simulated patterns, and a net of the ECO netlist reuses the
frozen net with the same value, which took the copy to 5,403 gates for the trial patch.

A value that is rarely 1 or rarely 0 matches too easily. In the trial patch only 73 of the 1,280
``free_map`` registers came out changed, although each now reads the translated ``row_unit``. A
pin whose logic reads a new register therefore counts as changed whatever its value, and values
with fewer than 32 ones or zeros are never matched.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Trial patch
     - ``eco/remap.patch``
   * - pins with new logic
     - 1,854
     - 2,179
   * - new registers (with clock gates)
     - 252
     - 293
   * - gates copied from the ECO netlist
     - 5,403
     - 4,810
   * - gates swept
     - 1,149
     - 1,357
   * - new leaf buffers
     - 13
     - 77 (5 after the change below)
   * - slack after the logic change (setup at SS, hold at FF)
     - -1,701.0 ps (636 endpoints), -66.6 ps
     - -456.5 ps (633 endpoints), -123.5 ps
   * - slew and capacitance misses after the logic change
     - 8,957 and 45
     - 2,865 and 20
   * - repair
     - 1,769 slew buffers, 796 cells resized, 12 setup buffers, 713 hold buffers (the hold repair
       stopped at its cap, RSZ-0060)
     - 357 slew buffers, 28 cells resized; the setup repair was stopped after 45 minutes at
       -200.1 ps (TNS -41.3 ns), its worst endpoint ``u_drain_ctrl/late_set[0]`` for 470 iterations
   * - slack after repair
     - +1.1 ps, -5.3 ps (2 endpoints), 36 slew misses
     - not reached
   * - translation points after repair (setup at SS, hold at FF)
     - ``demand_unit`` +7.0 ps, +73.1 ps; ``command_unit`` +27.3 ps, +41.7 ps
     - not reached
   * - changed instances
     - 8,708 added, 1,149 removed, 830 resized, 337 moved: 8.74% (sign-off's ``frozen`` and
       ``goals`` checks) against the 5% limit
     - not reached; the logic change alone adds 5,108 cells and removes 1,357, 5.2% of the
       124,786 placed cells

The start itself misses hold at 987 endpoints with placement parasitics (-66.6 ps), so most of the
713 hold buffers of the first run repair the frozen design, not the change. On the repaired routed
database they should mostly be absent.

The patch clocks each table entry through a clock gate of its own. In the second run each gate's
six flops got a leaf buffer of their own below it, so the script now lets a new clock gate drive up
to 20 pins itself: 5 new leaf buffers and 43 scan runs instead of 77 and 75 (checked through the
scan step only).

The setup repair of the second run worked on ``u_drain_ctrl/late_set[0]``. The script places every
copied gate in the area beside the banks, also those of ``u_drain_ctrl``, whose RTL the patch
changes for the busy flag, so gates that the drain controller's own paths run through can end up
far from it. That is likely the cause, but it was not analysed.

Of the 5,668 new cells of the trial patch, 3,650 lie in the area east of save-list bank 3 (33.4 by
42 um); the legalizer put the rest around it, since the area already holds cells.

Why the change is expensive
---------------------------

The frozen RTL keeps the translated unit in its own registers (``command_unit``, ``row_unit``), but
with the identity translation synthesis merged them into ``command_raw_unit`` and
``row_raw_unit``. The ECO therefore adds them back, and every gate that reads the translated unit
is built again from the ECO netlist: the map row selection (40 rows of 32 bits), the allocation
terms of the 1,280 ``free_map`` registers and the unit field of ``se_cmd_data``, on top of the five
40-entry lookups and the table. Moving the readers of the merged registers over to the new ones,
where no raw reader shares their gates, would keep most of those gates. Run ``eco_fit`` does that
and records what followed.

Not run
-------

No global or detailed routing, final report, GDS or sign-off timing ran on these databases. A
global route of the whole start, to route the changed nets against, was stopped after 55 minutes.
The path through ``global_route -start_incremental``, the removal of the changed nets' wires,
``detailed_route`` with the retry after DRT-1231 and the fill step follow ``flow/route_repair.tcl``
and have not run in this script.
