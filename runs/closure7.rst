Run closure7: the leaf split routed, and threshold-voltage swaps after routing
==============================================================================

The machine that held run ``closure6`` was replaced, so this run again built the design from an
empty build folder, at commit ``581a6a3`` (RTL ``94c9026``): synthesis, floorplan, placement and
the clock tree at 8 threads, and global routing with its repair, detailed routing and the final
steps at 14 (``ROUTE_CORES``). Against ``closure6`` it changes one thing: the clock tree step
halves every leaf clock net whose registers span more than 20 um (``flow/clock_spread.tcl``),
which trial ``closure6_split`` had judged only up to global routing. The repair after routing is
new in this run: threshold-voltage swaps on the routed database (``flow/vt_repair.tcl``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Notes
   * - synthesis
     - 5.6
     -
   * - floorplan and placement
     - 13.4
     - global placement 7.0
   * - clock tree and repair after it
     - 25.6
     - 1,020 leaves split with 2,531 buffers; 2,216 hold buffers (``closure6``: 1,227)
   * - global routing and its repair
     - 104.1
     - routing 9.6, repair of slew 12.9, of setup 25.1, then hold until its buffer cap
   * - detailed routing
     - 89.7
     - eight iterations to no violation, peak 47.7 GB with swap in use
   * - filler, final report, GDS
     - 11
     -

Global routing
--------------

The global route kept 20 overflowing edges after its 15 iterations (M6 13, M4 5, M2 1, M7 1),
against 214 in ``closure6``; the figures equal those of trial ``closure6_split``, which ran the
same flow from the same placement at other thread counts::

   [INFO FLW-0977] global route: setup -212.8 ps at the slow corner (1403 endpoints), hold -36.3 ps at the fast corner (315 endpoints), 486 slew and 0 capacitance misses
   [INFO FLW-0976] margins at global route: setup 50 ps, hold 25 ps, slew 25%
   [INFO RSZ-0038] Inserted 711 buffers in 403 nets.
   Took 772 seconds: repair_design -verbose -slew_margin 25
   [INFO RSZ-0051] Resized 804 instances: 113 up, 0 up match, 0 down, 691 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 1505 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 22499 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 714 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0978] hold repair stopped: RSZ-0060
   [INFO FLW-0977] global route repaired: setup 14.8 ps at the slow corner (0 endpoints), hold 2.6 ps at the fast corner (0 endpoints), 43 slew and 0 capacitance misses

Detailed routing
----------------

Detailed routing ran at 14 threads and ended without a violation after eight iterations, as in
``closure6``::

   iteration   0       1       2      3    4   5  6  7
   violations  66,723  12,619  10,632 368  16  1  1  0

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1804617 um.
   Total number of vias = 1922525.
   Elapsed time: 1:29:40[h:]min:sec. CPU time: user 52166.72 sys 3590.40 (1036%). Peak memory: 48831252KB.

The router's own peak was 47.7 GB (DRT-0267), in its first iteration, again over the target of about
40 GB; the later iterations held 38 to 42 GB. A run of the project's CI and trials of the swap
repair ran beside it at low priority, and up to 25 GB of swap were in use. The wire is 1.805 m
against 1.848 m in ``closure6``.

Repair after routing: threshold-voltage swaps
---------------------------------------------

The platform's R, L and SL flavours of a cell have the same outline, pins and routing obstructions
in their LEF and differ only in their implant layers, so a swap moves no cell and changes no wire.
``flow/vt_repair.tcl`` takes every cell on the data path of a setup endpoint within 20 ps one
flavour faster, then every cell on the data path of a hold endpoint within 10 ps one flavour
slower, and undoes every swap that then lies on a path within the other check's margin. Clock
network cells, clock gates and macros are left alone. ``make route-repair`` ran it on the final
database of ``base`` with that database's extracted parasitics, without a round that routes again
(``REPAIR_ROUNDS`` 0), in 23 minutes with its final report and GDS.

A trial on this run's clock tree database, with placement estimates, first showed the scan
enable's hold endpoints 130 ps early after the setup swaps of their flops, and estimating the
parasitics again put them back: a swap takes the parasitics off the nets of the swapped cell,
through ``replace_cell`` and through the database's ``swapMaster`` alike. The script therefore
reads the extracted parasitics again after each set of swaps and each set of undone swaps. With
that, the trial took setup from -44.6 ps (80 endpoints) to +2.2 ps against a 40 ps aim and left
hold unchanged before its hold swaps.

On the routed database::

   [INFO FLW-0977] routed database: setup -5.1 ps at the slow corner (2 endpoints), hold -5.2 ps at the fast corner (5 endpoints), 63 slew and 0 capacitance misses
   [INFO FLW-1030] threshold-voltage swaps for setup, round 1: 93 cells faster, 0 undone for hold
   [INFO FLW-1030] threshold-voltage swaps for setup, round 2: 6 cells faster, 0 undone for hold
   [INFO FLW-1031] threshold-voltage swaps for hold, round 1: 36 cells slower, 0 undone for setup
   [INFO FLW-1031] threshold-voltage swaps for hold, round 2: 3 cells slower, 0 undone for setup
   [INFO FLW-1033] 138 threshold-voltage swaps kept, 0 undone; SLVT 43206 of 410330 standard cells (10.5%)
   [INFO FLW-0977] threshold-voltage swaps: setup 22.4 ps at the slow corner (0 endpoints), hold -1.7 ps at the fast corner (2 endpoints), 63 slew and 0 capacitance misses

Of the 138 swaps, 56 went from R to L and 43 from L to SL for setup, and 32 from L to R and 7
from SL to L for hold (``reports/.../repaired/vt_repair.rpt``). The count of the last line takes
in filler and tap cells, which have flavours too; the project's SLVT check counts its own way.

The flow's figures on the routed database agree with sign-off's. ``signoff run ... -D variant=base
--only slack,electrical,clocks`` on the final database of ``base`` (``build/signoff/base_timing``)::

   fail setup/func/SS: -0.005066 ns (at least 0), u_save_mover/read_slot1[5]$_DFF_P_/QN to u_save_mover/read_address2[6]$_DFF_P_/D; 2 of 59814 endpoints miss, by 0.008195 ns in all
   fail hold/func/FF: -0.005213 ns (at least 0), u_save_mover/line_address[35]$_DFF_P_/QN to u_save_mover/g_slot[41].stored[35]$_DFF_P_/D; 5 of 59814 endpoints miss, by 0.009586 ns in all
   fail slew/func/SS: 61 pins over; worst u_restore_mover/_3837_/A 0.4004 ns (at most 0.32)
   fail slew/func/TT: 13 pins over; worst u_save_ctx/_14809_/B 0.3771 ns (at most 0.32)
   fail slew/func/FF: 16 pins over; worst u_save_ctx/_14809_/B 0.3731 ns (at most 0.32)

Its worst hold path is a clock skew of 135 ps between two registers of the save mover: the
capture register's clock goes through the clock gate of slot 41 and a last buffer,
``clkbuf_2_2_0_u_save_mover/g_slot[41].slot_clk``, that takes 128.4 ps for three sinks, against
about 25 ps for the other leaf buffers on the path. On the data path, the hold buffer and the
inverter are already of the slowest flavour (R); the launching register and a buffer of 60 loads
are L. The swaps took the flow's hold figure from -5.2 ps to -1.7 ps (2 endpoints); what is left
needs a delay cell and a route, or that leaf built again.

A second try of the stage let a hold swap leave 5 ps of setup instead of 20 ps, since the flow's
figures matched sign-off's. It kept the same 138 swaps and the same hold of -1.7 ps at 2
endpoints, so the setup room was not what held the last misses; it was stopped before its final
report, and the change was not kept. The launching register of the worst remaining hold path,
``u_save_mover/g_slot[85].stored[3]``, was still L after the swaps although R would slow it. The
cause was in the script: it took each path pin to the database by its printed name, which escapes
the brackets of register names (``g_slot\[85\]``), and the database's lookup by name found no
such pin, so no register was ever a candidate, for setup or for hold. Commit ``bc70da9`` takes
each pin to the database by the timing graph's own map. Run again on the same routed database of
``base`` (variant ``repaired2``)::

   [INFO FLW-1030] threshold-voltage swaps for setup, round 1: 102 cells faster, 0 undone for hold
   [INFO FLW-1030] threshold-voltage swaps for setup, round 2: 7 cells faster, 0 undone for hold
   [INFO FLW-1031] threshold-voltage swaps for hold, round 1: 108 cells slower, 0 undone for setup
   [INFO FLW-1031] threshold-voltage swaps for hold, round 2: 2 cells slower, 0 undone for setup
   [INFO FLW-1033] 219 threshold-voltage swaps kept, 0 undone; SLVT 43216 of 410330 standard cells (10.5%)
   [INFO FLW-0977] threshold-voltage swaps: setup 22.4 ps at the slow corner (0 endpoints), hold 5.2 ps at the fast corner (0 endpoints), 63 slew and 0 capacitance misses

Sign-off of the repaired database
---------------------------------

``make -k -j3 signoff-frozen SIGNOFF_ARGS='--record -j 10'`` ran on the final database of
``repaired`` (``build/signoff/full``) from 03:54 UTC, with the ECO beside it until its memory was
needed (see below). Its last lines::

   OPEN  electrical   7 of 13 items passed, 1765 s
         fail slew/func/SS: 59 pins over; worst u_restore_mover/_3837_/A 0.4004 ns (at most 0.32)
         fail slew/func/TT: 12 pins over; worst u_save_ctx/_14809_/B 0.3771 ns (at most 0.32)
         fail slew/func/FF: 16 pins over; worst u_save_ctx/_14809_/B 0.3731 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1774 s
         fail hold/func/FF: -0.001661 ns (at least 0), u_save_mover/g_slot[85].stored[3]$_DFF_P_/QN to u_save_mover/g_slot[6].stored[16]$_DFF_P_/SI; 2 of 59814 endpoints miss, by 0.003204 ns in all
   PASS  ir           2 of 2 items passed, 1880 s
   FAIL  clocks       16 of 17 items passed, 4272 s
         fail pending/*: nothing fails under the pending row bernina_cse:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 4581 s
         fail pending/*: nothing fails under the pending row bernina_cse:routing: remove the row
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF FAIL bernina_cse (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the shift mode's slew and hold items fail alike). Lock, size, placement, structure, design, bench,
coverage, equiv, crossings, grid, gatesim, lvs, mutants, rtl, drc, power, macros, parasitics,
corners, ir, exceptions, constrained, sdc and goals passed, and the project's own checks passed:
the scan shift through all 16 chains, the four-state run, and the SLVT share of 11.2% of 136,375
cells at 51.6% utilization, each with its failing case failing.

- Setup is met: +22.4 ps at SS (``closure6``: -19.5 ps), from the swaps after routing.
- Hold is -1.7 ps at FF at two scan inputs of the save mover, both behind gated leaves whose last
  buffer is slow (above).
- Clocks pass with their pending row removed: the worst register clock pin at TT is 32.7 ps
  (``closure6``: 219.4 ps and 168 pins over 60 ps), and the port registers of ``clk`` lie within
  41.2 ps of their mean at SS against 58.8 ps. The flow's clock report gives ``clk`` an insertion
  delay spread of 190.5 ps at SS over all 28,533 registers.
- Routing passes with its pending row removed: 0 opens, 0 shorts and 0 rule violations over
  137,971 nets. LVS and DRC pass.
- 59 pins miss the slew limit at SS (``closure6``: 61). 41 are one scan enable net in the restore
  mover, ``u_restore_mover/net41154``: the hold buffer ``u_restore_mover/hold41157``, a BUFx2,
  drives 40 scan enable pins of the stage registers at 378 to 388 ps.
- IR drop: 0.89% on VDD and 0.92% on VSS. Power 187.0 mW. Wire 1.805 m and 1,922,525 vias.

``--record`` wrote ``runs/signoff.csv`` from this run.

The late remap ECO on the repaired database
-------------------------------------------

``make eco ROUTE_CORES=4`` started at 03:56 UTC on the repaired final database, beside the
sign-off, with the patched RTL synthesized earlier in the session::

   [INFO FLW-1002] 687 register, macro and output pins with new logic, 293 new registers, 0 registers removed
   [INFO FLW-1004] 3178 gates copied from the ECO netlist
   [INFO FLW-1022] 1820 of 3477 new cells lie in the area beside the banks
   [INFO FLW-1013] 3649 added, 796 removed, 7 resized, 1 moved: 4453 of 135115 placed cells (3.30%, limit 5%)
   [INFO FLW-1014] demand_unit, 24 bits: worst setup slack at the slow corner 402.4 ps
   [INFO FLW-1014] demand_unit, 24 bits: worst hold slack at the fast corner 62.7 ps
   [INFO FLW-1014] command_unit, 6 bits: worst setup slack at the slow corner 136.9 ps
   [INFO FLW-1014] command_unit, 6 bits: worst hold slack at the fast corner 75.4 ps
   [INFO FLW-0977] ECO: setup -42.0 ps at the slow corner (154 endpoints), hold -5.2 ps at the fast corner (3 endpoints), 237 slew and 0 capacitance misses

The last line times the changed nets on placement estimates and the others on the frozen
extraction, before any of them is routed. The incremental global route of the 5,957 changed nets
ended, and detailed routing at 4 threads then grew to 63 GB (39 GB resident and 23.5 GB in swap)
within its first iteration, while the sign-off's routing check needed memory too. The ECO was
stopped at 04:48 and ended at 05:10 without a database, so its changed nets are still not routed,
and no check of its configuration ran on this run.

Sign-off of the repair with the fixed swaps (``repaired2``)
------------------------------------------------------------

``signoff run signoff/bernina_cse.toml -D variant=repaired2 --only slack,electrical,lvs -j 12``
(``build/signoff/repaired2``) on the final database of ``repaired2``, whose swaps were made by the
script of commit ``bc70da9``::

   OPEN  electrical   7 of 13 items passed, 966 s
         fail slew/func/SS: 59 pins over; worst u_restore_mover/_3837_/A 0.4004 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 968 s
         fail pending/*: nothing fails under the pending row bernina_cse:slack: remove the row
   PASS  lvs          7 of 7 items passed, 1040 s

Setup is +22.4 ps at SS (``u_regs/held_addr[5]`` to ``u_regs/rsp_rdata[12]``) and hold +7.2 ps at
FF (the same scan hop of the save mover that missed by 1.7 ps before), in both modes, so the slack
pending row is removed. The swaps change no wire, and LVS passes on the swapped netlist; the other
checks were not run on this database, and ``runs/signoff.csv`` keeps the whole run on
``repaired``.
