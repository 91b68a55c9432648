Remap ECO within the instance limit
===================================

The remap ECO (``eco/eco.tcl`` with ``eco/remap.patch``, commit ``3e1b382``) was run on two databases
of run ``closure3`` (RTL ``94c9026``), with that run's synthesized netlist as the frozen netlist: its
clock tree database (``base/4_cts.odb``) while the routed one was being built, then its final
database (``base/6_final.odb`` with its SPEF), at 4 threads. The repair after routing of ``closure3``
failed, so no ``repaired`` database exists, and the final database of ``base`` is the best start on
this machine. ``make eco-stage`` on it was stopped in its global routing, so the ECO database is placed
and repaired but not routed (see Not run).

The trial of ``eco_remap_trial`` changed 5.2% of the placed instances before its repair, because the
script copied whole cones of the ECO netlist wherever the frozen synthesis differed from it. The
changes below keep the frozen logic and add little more than the change itself.

Merged registers
----------------

With the identity translation, the frozen synthesis merged ``command_unit`` into ``command_raw_unit``
and ``row_unit`` into ``row_raw_unit``, and the merged registers kept the raw names. The ECO netlist
has all four, so its translated registers were new and every gate that reads them was copied: the
map row select, the allocation terms of the 1,280 ``free_map`` registers and the unit field of
``se_cmd_data``. The script now gives each merged register its translated name, in the frozen netlist
before the comparison and in the database. The merged register keeps all its loads and gets the
lookup at its input (6 pins). The raw registers are new (12 flops), and only the slot write-back moves
over to ``row_raw_unit`` (24 pins). The script counts a renamed register as removed and added.

Patch
-----

``eco/remap.patch`` keeps its function and changes in three places:

* The lookup is the module ``cse_unit_remap``, with one instance for each demand lane and each source
  of the command stage. Its cells keep their instance's name in the ECO netlist, 286 cells each after
  synthesis, of which 248 are copied (the copy leaves buffers out).
* The busy flag of the write rule is formed in ``cse_regs`` from the gang states and the live bits,
  which the register block already reads for its status registers, instead of in the drain controller
  from its gang totals. The drain controller then keeps its frozen RTL and is not compared gate by
  gate. Its changed RTL had synthesized differently in about 200 register pins that the patch does not
  touch, and copying their cones took 1,920 gates.
* ``+test=remap`` has a part in which a permutation of all 40 units translates one wave on every raw
  unit, from queues of all four banks, and reads every unit's free count and map. It catches the
  mutant in the added lookup that the earlier parts let survive (Verification, Late change).

Comparison, repair and placement
--------------------------------

A register pin whose logic reads no new register now keeps its frozen logic whenever its values over
the 2,048 patterns agree, also where the value is rarely 1 or 0, because the patch changes no function
of the frozen registers alone. The only pin that this decides is the grant of the resume arbiter, an
AND over 40 units that synthesis built from other gates. Its copy had taken 316 gates. Sign-off's
equivalence check is what proves the choice.

The repair works on the change alone. A violating endpoint whose worst path runs through no net that
the change touched gets a false path for the repair, which is removed after it, and the slew repair
runs with the untouched nets held. The frozen design's own misses therefore add no cells.

Gates of the change settle at the mean of what they connect to, and only the new registers and clock
gates are held within the area beside the banks. The first run on the clock tree database held every
new cell there, which drew the 1,024 live bits of the busy flag into the area: 939 of the drain
controller's inverters were resized and 1,695 slew buffers added. Now 567 of the 2,420 new cells lie in
the area, the table among them. The lookups stand between the table and the command and demand
registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - ``eco_remap_trial`` (``route_closure1``, clock tree)
     - ``closure3`` clock tree, all new cells in the area
     - ``closure3`` final database
   * - register, macro and output pins with new logic
     - 2,179
     - 687
     - 687
   * - new registers (with clock gates)
     - 293
     - 293
     - 293
   * - gates copied from the ECO netlist
     - 4,810
     - 2,122 (``cse_regs`` 610, lookups 1,488, resume arbiter 24)
     - 2,122, the same
   * - gates swept
     - 1,357
     - 4
     - 3
   * - repair
     - 357 slew buffers, 28 resized, setup repair stopped at -200.1 ps
     - 1,695 slew buffers, 952 resized, 7 setup and 21 hold buffers
     - 22 slew buffers, 19 resized, 1 setup buffer and 24 hold cells, 2 buffers removed
   * - translation points, setup at SS and hold at FF
     - not reached
     - ``demand_unit`` +328.1 ps, +82.3 ps; ``command_unit`` +167.9 ps, +101.2 ps
     - ``demand_unit`` +440.7 ps, +65.8 ps; ``command_unit`` +125.3 ps, +115.1 ps
   * - changed instances
     - 5.2% before repair
     - 4,155 added, 17 removed, 960 resized, 113 moved: 4.17%
     - 2,479 added, 17 removed, 16 resized, 1 moved: 2,513 of 126,639, 1.98%

On the final database the count by class against the 5% limit (6,332 cells) is:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - table registers, clock gates, busy flag and raw unit registers
     - 293
   * - gates copied (lookups 1,488, table write, read and busy flag 610, raw write-back 24)
     - 2,122
   * - leaf buffers for the new clock pins
     - 5
   * - repair buffers (slew 22, setup 1, hold 24)
     - 47
   * - renamed registers, counted as added and as removed
     - 12 and 12
   * - gates swept and buffers removed by the repair
     - 5
   * - resized by the setup repair, and moved
     - 16 and 1

A count by name, master and place of the written database against the start (a scratch script)
gave 2,467 added, 5 removed, 16 resized and 13 moved, 1.97%. It sees the twelve new raw registers,
which carry the old names, as moved, and the renamed ones as added. The hold repair reported 4
insertions (RSZ-0032), and the database holds 24 new cells named for it.

Lines of the ECO log (``build/flow/logs/asap7/bernina_cse/eco/6_0_eco.log``)::

  [INFO FLW-0977] frozen database: setup -50.4 ps at the slow corner (149 endpoints), hold -8.0 ps at the fast corner (21 endpoints), 327 slew and 0 capacitance misses
  [INFO FLW-1002] 687 register, macro and output pins with new logic, 293 new registers, 0 registers removed
  [INFO FLW-1004] 2122 gates copied from the ECO netlist
  [INFO FLW-0977] logic changed: setup -58.0 ps at the slow corner (196 endpoints), hold -51.6 ps at the fast corner (105 endpoints), 384 slew and 0 capacitance misses
  [INFO FLW-1020] 3797 nets touched by the change; 129 setup and 376 hold misses of the frozen design left out of the repair
  [INFO FLW-0977] change alone: setup -58.0 ps at the slow corner (69 endpoints), hold -13.9 ps at the fast corner (53 endpoints), 327 slew and 0 capacitance misses

After the repair the design reads as the start did, setup -50.4 ps (129 endpoints) and hold -8.0 ps
(21 endpoints), with 367 slew misses against 327. The changed nets carry placement estimates and the
rest the start's SPEF. The 40 added slew misses were not traced.

Not run
-------

``make eco-stage`` on the final database stopped in ``global_route -end_incremental``, which spent 48
minutes in maze routing on one thread (part of the process was swapped out while other jobs used
the memory) and was ended so that the run could be recorded. The count, the translation points and the
slack above come from a second run of the same script, copied into the build folder with the routing
steps left out (``eco_count`` variant, ``build/flow/logs/asap7/bernina_cse/eco_count/6_0_eco_count.log``,
whose FLW-1012 warning says so). No detailed routing, final report, GDS or full sign-off run
followed, so the routing, DRC, LVS and sign-off timing of the ECO are not known. 
Equivalence
-----------

``signoff run signoff/bernina_cse_eco.toml --only equiv`` on the placed database of the
``eco_count`` run (copied as the ECO's final database, ``build/signoff/eco_equiv``) fails::

  fail registers 246 of 28887 registers' next states differ from the synthesised netlist: u_regs.g_remap[0].physical[0], ...

Ports, the 1,253 outputs, clocks, resets and the 2,901 macro inputs pass, and so do the translated
``command_unit`` and ``row_unit``, the demand registers and the grant. The 240 table entries and
``rsp_rdata[5:0]`` differ. The copy had taken a net by its value where the new logic only adds a rare
term: the enable of every entry's clock gate, ``!local_rst_n`` or a table write, matched
``!local_rst_n`` over all 2,048 patterns, and the read data matched the read data without the table.
The 1.98% above is therefore the count of a database that is not equivalent.

The script now takes no net by its value when the net reads a new register. A second ``eco_count``
run with that rule copied 2,804 gates (``cse_regs`` 1,291) and swept 412, so the table's read path is
built anew, which would come to about 2.9%. Its setup repair stopped with GRT-0703 at -331.2 ps into
``u_regs/rsp_rdata[4]``, whose rebuilt read path runs from the area to the register block. That run
did not finish, and its count, slack and equivalence are not known.
