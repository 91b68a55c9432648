Remap ECO within the instance limit
===================================

The remap ECO (``eco/eco.tcl`` with ``eco/remap.patch``) was run on databases of run ``closure3``
(RTL ``94c9026``), with that run's synthesized netlist as the frozen netlist. The repair after routing
of ``closure3`` was stopped before it wrote a database, so no ``repaired`` database exists, and the
final database of ``base`` (``base/6_final.odb`` with its SPEF) is the start. Three rounds ran:

.. list-table::
   :header-rows: 1

   * - Round
     - Script
     - Start
     - Outcome
   * - first
     - ``3e1b382``
     - clock tree database, then final database
     - 1.98% changed, but 246 registers not equivalent; global routing stopped after 48 minutes
   * - second
     - ``0b4f6a3``
     - final database
     - setup repair stopped with GRT-0703 at -331.2 ps into ``u_regs/rsp_rdata[4]``
   * - third
     - ``80c895c``, then ``228a6ee``
     - final database (``make eco``), then clock tree database
     - 2.95% changed, repaired, globally routed; 2 registers not equivalent, fixed in ``228a6ee``,
       which passes the equivalence check on the clock tree database; not detailed routed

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

``signoff run signoff/bernina_cse_eco.toml --only design,bench -j 2`` passed with the patch as it
stands (``build/signoff/eco_bench``): all twelve runs, 1,000 lines per 1,000 cycles and a latency of
5 cycles in each direction.

Comparison and copy
-------------------

A register pin whose logic reads no new register keeps its frozen logic whenever its values over the
2,048 patterns agree, because the patch changes no function of the frozen registers alone. The only
pin that this decides is the grant of the resume arbiter, an AND over 40 units that synthesis built
from other gates. Its copy had taken 316 gates. Sign-off's equivalence check proves the choice, and
it passed for the grant in every round.

Inside the copied cones, a net was first reused wherever a frozen net had the same value over the
patterns. The first round's database failed the equivalence check in the 240 table entries and
``rsp_rdata[5:0]``: each entry's clock-gate enable, ``!local_rst_n`` or a table write, had matched
``!local_rst_n``. The second round kept that reuse only for nets that read no new register, and the
third round's database still failed in two registers::

  fail registers: 2 of 28887 registers' next states differ from the synthesised netlist: u_regs.rsp_rdata[2], u_regs.rsp_rdata[5]

A simulation of the layout netlist of that check against the synthesized netlist over 65,536 patterns
(a scratch script) found ``rsp_rdata[2]`` different in 16 patterns, all with ``held_addr`` between
0x0100 and 0x012c (the gang status words), and ``rsp_rdata[5]`` in 3 patterns, all at 0x0010. The copy
had taken terms that differ only at those addresses, which the 2,048 patterns never reached. Since
commit ``228a6ee`` the copy reuses a frozen net only where its logic matches gate by gate. On the
clock tree database that copies 3,178 gates instead of 2,804 and sweeps 780 instead of 412.

Placement of the new cells
--------------------------

In the second round the setup repair started from -369.6 ps at ``u_regs/rsp_rdata[4]``. The same
script on the clock tree database, stopped after legalization with placement estimates, showed the
path (coordinates in um)::

  held_addr[4] (121.7, 270.7) ... u_regs/_7892_ OR4x1 (27.4, 67.6)   net u_regs/_3858_
  eco_gate_1209 AO21x1 (93.2, 167.8)      net eco_net_1209  69.3 um
  eco_gate_1211 OA21x2 (113.2, 217.2)     net eco_net_1211  70.3 um
  u_regs/rsp_rdata[4] (128.5, 272.6)      slack -780.5 ps

The copied gate that merges the remap word into the read data took the frozen term ``_3858_`` at
its source, an OR tree in the south-west, ahead of the two buffers that repair had placed to carry it
150 um north. It was also drawn toward the table flops in the area beside the banks, and settled at
the corner of the area. The read data thus crossed the gap between the register block and the area
three times. On the same database the frozen path into that register ends in one buffer and meets
setup by +70.7 ps.

Two rules now place the new cells:

* Copied gates that feed only frozen registers and ports, which are the table's read path and the
  lookups, are not drawn by the new registers and settle beside their loads (2,336 of 2,804 gates).
* An input that reads a frozen signal that repair buffered is moved, while the cells settle, to the
  net of the buffer tree with the nearest pin (532 to 575 inputs).

With both, the worst path into ``rsp_rdata[4]`` on the clock tree database was -193.6 ps after the
logic change and -192.4 ps after ``repair_design``, with the translation points at +143.2 ps
(``demand_unit``) and +18.6 ps (``command_unit``) before the repair. A third rule was tried and
dropped: placing each gate at its loads' mean and each input at the nearest pin of its net let copied
OR chains follow their sources south, and the worst path became -396.1 ps, with both translation
points negative. The new registers and clock gates still stay within the area, and other gates settle
at the mean of what they connect to.

Incremental global routing
--------------------------

The second round's setup repair stopped in its third group of ten iterations::

        20* |       0 |       5 |       26 |      0 |     1 |    +0.0% | -331.156 | ... | u_regs/rsp_rdata\[4\]$_DFF_P_/D
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The script had started ``global_route -start_incremental`` after removing the fillers and before
the edits, as the ECO round in ``signoff help closing`` does. The global router then held the routes
that it had read from the frozen database while the edits created nets and moved pins, and the repair
inserted buffers on those nets while the routes were still open. The repair after routing of the
frozen design starts the session on an unchanged database and did not meet GRT-0703. The message
was not reproduced on the platform's ``gcd`` design, where edits and buffers in an open session
repaired without error.

The session now starts after the edits, the repair and the legalization. The router only takes up nets
that change after it has started: on ``gcd``, 22 nets created before the start got no route guide, and
the detailed router stopped with DRT-0206. Each changed net is therefore built again inside the session,
with its pins moved over and its old wires removed, and every net of ``gcd`` then routed. The
incremental route is also given 15 congestion iterations, as the flow's global route.

In the third round the setup repair ran without GRT-0703 and the incremental global route of the
5,531 changed nets ended in about ten minutes, with congestion left (GRT-0115). The first round's
route of 4,040 nets had been stopped after 48 minutes, partly swapped out.

Repair
------

The repair works on the change alone. A violating endpoint whose worst path runs through no net that
the change touched gets a false path for the repair, which is removed after it, and the slew repair
runs with the untouched nets held. The frozen design's own misses therefore add no cells. New cells
are legalized with the flow's padding of one site.

Lines of the third round's log (``build/flow/logs/asap7/bernina_cse/eco/6_0_eco.log``, commit
``80c895c``)::

  [INFO FLW-0977] frozen database: setup -50.4 ps at the slow corner (149 endpoints), hold -8.0 ps at the fast corner (21 endpoints), 327 slew and 0 capacitance misses
  [INFO FLW-1004] 2804 gates copied from the ECO netlist
  [INFO FLW-0977] change alone: setup -206.6 ps at the slow corner (58 endpoints), hold -11.2 ps at the fast corner (43 endpoints), 324 slew and 0 capacitance misses
      final |       3 |     130 |       11 |      0 |     8 |    +0.0% |   -5.026 | ... |      1 | u_regs/rsp_rdata\[4\]$_DFF_P_/D
  [INFO FLW-1013] 3196 added, 427 removed, 95 resized, 15 moved: 3733 of 126655 placed cells (2.95%, limit 5%)
  [INFO FLW-0977] ECO: setup -50.4 ps at the slow corner (130 endpoints), hold -8.0 ps at the fast corner (21 endpoints), 407 slew and 0 capacitance misses

After the repair the worst setup and hold slack are the start's, and only ``rsp_rdata[4]`` is left
of the change's endpoints, at -5.0 ps with placement estimates on its changed nets. The 80 added slew
misses were not traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - first round, final database
     - second round, final database
     - third round, final database (``80c895c``)
     - ``228a6ee``, clock tree database
   * - gates copied, gates swept
     - 2,122, 3
     - 2,804, 412
     - 2,804, 412
     - 3,178, 780
   * - new registers with clock gates, leaf buffers
     - 293, 5
     - 293, not reached
     - 293, 7
     - 293, 5
   * - change alone before the setup repair (setup at SS)
     - -58.0 ps
     - -369.6 ps
     - -206.6 ps
     - -221.3 ps
   * - after the repair
     - start's slack
     - GRT-0703 at -331.2 ps
     - -5.0 ps at ``rsp_rdata[4]``, the rest as the start
     - +0.05 ps, the rest as the start
   * - ``demand_unit`` setup at SS, hold at FF
     - +440.7 ps, +65.8 ps
     - not reached
     - +378.9 ps, +62.9 ps
     - +392.0 ps, +98.8 ps
   * - ``command_unit`` setup at SS, hold at FF
     - +125.3 ps, +115.1 ps
     - not reached
     - +208.7 ps, +96.2 ps
     - +94.3 ps, +101.5 ps
   * - changed instances
     - 2,513 of 126,639, 1.98%
     - not reached
     - 3,733 of 126,655, 2.95%
     - 5,160 of 125,790, 4.10%
   * - equivalence (sign-off ``equiv``)
     - 246 registers differ
     - not reached
     - 2 registers differ
     - passes
   * - routing
     - global route stopped
     - none
     - global route done, detailed route stopped
     - none (the start has no routes)

Slack at the translation points is the script's own report with placement estimates on the changed
nets and the start's SPEF elsewhere. The clock tree database has no repair at global routing, so its
slew repair added 533 buffers that the final database does not need (50 there).

Changed instances
-----------------

The limit is 5% of the frozen design's placed cells, 6,332 cells. The third round's count by class,
from the script and from a count by name, master and place of its globally routed database against
the start (a scratch script):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - table registers, clock gates, busy flag and raw unit registers
     - 293
   * - gates copied (lookups 1,488, ``cse_regs`` 1,291, raw write-back 24, drain controller 1)
     - 2,804
   * - leaf buffers for the new clock pins
     - 7
   * - repair buffers: slew 50, setup 11, hold 19 (the hold repair reported 5 insertions)
     - 80
   * - renamed registers, counted as added and as removed
     - 12 and 12
   * - gates swept and buffers removed by the repair
     - 415
   * - resized by the repair, and moved
     - 95 and 15
   * - total
     - 3,196 added, 427 removed, 95 resized, 15 moved: 3,733, 2.95%

The count by name gave 3,183 added, 399 removed, 95 resized and 27 moved, 2.92%. It sees the twelve
new raw registers, which carry the old names, as moved, and the renamed ones as added. It finds 19
cells named for the hold repair, which reported 5 insertions (RSZ-0032), and 2,803 copied gates. With the copy
of ``228a6ee`` the final database would take about 374 more copied and 368 more swept cells, about
4,475 or 3.5%. That figure is an estimate from the two copies. The clock tree database count of
``228a6ee``, 4.10%, includes its 533 slew buffers.

Equivalence
-----------

``signoff run signoff/bernina_cse_eco.toml --only equiv`` was run on the third round's globally
routed database, copied as the ECO's final database (``build/signoff/eco_equiv3``), and failed in
``u_regs.rsp_rdata[2]`` and ``u_regs.rsp_rdata[5]`` as shown above. Ports, outputs, clocks, resets,
macro inputs and the other 28,885 registers passed, the 240 table entries among them. The same check
on the clock tree database ECO of ``228a6ee`` (``build/signoff/eco_equiv_cts``) passes::

  PASS  equiv        6 of 6 items passed, 57 s

Not run
-------

The third round's ``make eco`` reached the detailed router, whose first attempt stopped with
DRT-1231 on two pins of untouched frozen registers
(``u_save_mover/g_buffer[0].g_entry[48].offset[3]`` and a ``u_restore_ctx`` unit register). The
script removed those nets' wires and started a second attempt, which was stopped after a few minutes,
so that the corrected copy could run. The router's memory was then taken by another route, so the
ECO of ``228a6ee`` was not run on the final database. No ECO database is detailed routed, and no
final report, GDS or whole sign-off run exists for it. Routing, DRC, LVS, sign-off timing, IR drop
and the ``frozen`` and ``goals`` checks of the ECO are not known. The ``goals`` check names the
``repaired`` database as the frozen start, which does not exist.

On the final database of closure4
---------------------------------

The corrected script (main at ``245394d``, which holds ``228a6ee``) ran once more, on the final
database of run ``closure4``, without routing the changed nets (``CSE_ECO_ROUTE=0``, 4 threads)::

   [INFO FLW-1013] 3661 added, 794 removed, 22 resized, 7 moved: 4484 of 126927 placed cells (3.53%, limit 5%)
   [INFO FLW-1014] demand_unit, 24 bits: worst setup slack at the slow corner 415.2 ps
   [INFO FLW-1014] demand_unit, 24 bits: worst hold slack at the fast corner 82.4 ps
   [INFO FLW-1014] command_unit, 6 bits: worst setup slack at the slow corner 165.8 ps
   [INFO FLW-1014] command_unit, 6 bits: worst hold slack at the fast corner 119.3 ps
   [INFO FLW-0977] ECO: setup -59.7 ps at the slow corner (167 endpoints), hold -7.1 ps at the fast corner (9 endpoints), 368 slew and 1 capacitance misses

The worst setup and hold are the frozen design's own. ``signoff run signoff/bernina_cse_eco.toml
--only equiv`` on the database that the script wrote passed::

   PASS  equiv        6 of 6 items passed, 68 s

The final report then stopped on a syntax error in the SPEF that the extraction wrote for the
unrouted nets (STA-1670), so neither report nor GDS exists. The change is not routed, and the other
checks of the ECO's configuration have not run on it.
