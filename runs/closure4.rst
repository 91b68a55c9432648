Run closure4: clock buffers spread, router to its limit
=======================================================

The run started from the placed database of run ``closure3`` (``3_place.odb``), since no input of
synthesis, floorplan or placement had changed since, and ran the clock tree, global and detailed
routing and the final steps at commit ``3950df6`` of its branch. It ran at 8 threads up to global
routing and 12 from detailed routing on. Against ``closure3`` it changes three things.

- After the tree, every leaf buffer and every buffer driven by a clock gate is moved beside the
  most central of its loads and legalized again (``flow/clock_spread.tcl``).
- The clock tree's double-spacing rule stays on the 20 trunk nets of the two clocks and comes off
  the 1,442 nets below the clock gates, where ``closure3`` took it off every net.
- Detailed routing runs to the flow's iteration limit (64) instead of stopping after four
  iterations.

Cause of the north-west violations
----------------------------------

Run ``closure3``'s router left 423 of its 795 violations west of x 50 um and north of y 200 um,
251 of them between signal nets on M2 to M4. Cell area and clock buffers were counted in 5 um
squares on its clock tree database (``make report-clock-spread``). The fullest squares held 90 to
94% of cell area, in a column near x 25 um and another near x 170 um, each with up to 42 clock
buffers. The save mover's two entry buffers have 64 entries each, every entry with a clock gate and
24 registers. The entries are stored bit by bit in columns, so the registers of one entry spread
over about 41 um by 72 um, and the tree builder's H-tree gave each entry a root and two leaf
``BUFx24`` at the same three centres for all 64 entries (its log: "Max number of sinks is 15" for
all 724 gated trees, "Leaf buffers 0"). The legalizer spread those stacks into columns, and buffers
pushed far from their registers gave clock pin slews of up to 113 ps at SS on the placement
estimate. Other settings of the tree builder (clusters of 10 within 12 um, a sink buffer derate
of 0.5) left the stacks as they were in a trial of the tree alone.

.. list-table::
   :header-rows: 1

   * - Clock tree database, ``make report-clock-spread``
     - ``closure3``
     - ``closure4``
   * - 5 um squares over 75% of cell area
     - 74
     - 38
   * - fullest square
     - 94.1%
     - 90.2%
   * - most clock buffers in one square
     - 42
     - 20
   * - worst clock pin slew at SS, placement estimate
     - 113.4 ps (91 pins over 60 ps)
     - 66.9 ps (5 pins over 60 ps)

Clock tree and global routing
-----------------------------

The tree step took 25 minutes. Setup went from -95.8 ps (2,359 endpoints) to +0.5 ps, and hold
from -109.0 ps (4,024 endpoints) to +10.0 ps with 4,761 hold buffers (``closure3``: 4,675).

Global routing ended without overflow, with M6 at 10% and the rule on the trunk::

   [INFO FLW-0975] non-default rule kept on 20 clock nets and taken off 1442 below the gates
   [INFO FLW-0977] global route: setup -192.5 ps at the slow corner (4363 endpoints), hold -25.2 ps at the fast corner (295 endpoints), 433 slew and 0 capacitance misses
   [INFO FLW-0977] global route repaired: setup -1.3 ps at the slow corner (5 endpoints), hold 6.2 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses

Three trials of the global route alone judged the clock rule and the M6 margin. On ``closure3``'s
tree, with the rule on every clock net, both the platform's margins and M6 at 10% still overflowed
after 15 iterations, and the router then began to drop the rule from one net at a time and start
its iterations again (114 and 55 nets by GRT-0273 when they were stopped). On ``closure4``'s tree,
with the rule on the trunk only and the platform's 25% on M6, 612 routing cells overflowed after
15 iterations (M4 334, M6 243, M2 21, M5 11, M7 3). The M6 margin therefore stays at 10%.

Repair after routing on closure3
--------------------------------

``make route-repair`` ran once more on the final database of ``closure3`` (commit ``c6cf690``, 14
threads, one round, the router limited to four iterations), with six router attempts allowed. Its
repair was the same as before (307 cells added or resized, 2,277 nets routed again). The router
stopped with DRT-1231 twice in its first iteration, as in the earlier tries, and its third attempt
ended its first two iterations (17,515 and 6,583 violations) and then stopped in the third on two
more flop pins::

   [ERROR DRT-1231] Pin u_drain_ctrl/live\[18\]\[5\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_resume_arb/free_map\[39\]\[3\]$_DFF_P_/SI does not have access point

The fourth attempt was stopped by hand after 1 hour 45 minutes of the stage, since the machine was
needed for this run's router. The seven flops named over the attempts were compared with the same
flops in the final database of ``closure3``. None of them had moved, and no cell in their row within 2 um of them
was new, moved or resized, so the repair's new cells are not the cause, as had been supposed. Each
flop still had its stored access point. The stage now removes every signal wire after the repair,
routes the design globally with the main flow's margins and clock rules, and runs the router on the
whole design, which the main flow's router has always finished. That version has not yet run.

Detailed routing
----------------

The router ran at 12 threads to the flow's limit and ended without a violation after eight
iterations, in 97 minutes, at a peak of 47.7 GB, of which up to about 25 GB stood in swap::

   iteration        0       1       2     3    4    5    6    7
   violations  52,136  12,467  10,531   548   22    2    2    0

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1825462 um.
   Total number of vias = 1868241.

``closure3`` had 68,747, 13,779, 11,594 and 795 violations after its four iterations, so
``closure4`` started its fourth iteration with fewer violations and the later iterations cleared
the rest. The clock spread and the longer router run changed together, and which of them cleared
the north-west region was not separated. The memory is over the target of about 40 GB without
swap.

Sign-off of the final database
------------------------------

``make -k -j3 signoff-frozen FINAL_VARIANT=base SIGNOFF_ARGS=--record`` started on the final
database of ``base`` at 16:00 UTC. The final steps had run as ``make do-final``, which in this
flow leaves out the GDS (``make final`` writes it), so the run's drc
and lvs checks failed on the missing file, and both were started again in a run of their own
(``--only drc,lvs``) once ``make do-gds`` had written it. The checks that had ended when this record
was written::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 288 pins over; worst u_save_mover/_23909_/B2 0.436 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.059652 ns (at least 0), u_save_mover/ingress_tag[13]$_DFF_P_/QN to u_save_mover/line_address[27]$_DFF_P_/D; 176 of 59814 endpoints miss, by 2.735 ns in all
         fail hold/func/TT: -0.003745 ns (at least 0), ... 1 of 59814 endpoints miss
         fail hold/func/FF: -0.007069 ns (at least 0), ... 9 of 59814 endpoints miss, by 0.02989 ns in all

Size, design, placement, structure, bench, coverage, crossings, equiv, grid, gatesim, mutants,
macros, rtl, parasitics and corners passed, and the scan shift passed through all 16 chains with
its faulty chains failing. Slack and slew are those of a database without the repair after
routing, close to ``closure3``'s (-50.4 ps, 146 endpoints; 311 slew misses). The ir check passed
(static, over the supply pins on M9). The separate drc and lvs run gave::

   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row bernina_cse:lvs: remove the row
   OPEN  drc          3 of 4 items passed
         fail rule/M7.W.3: 222 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (112.80, 125.77) ...

LVS thus found no short or open (``closure3``: 69 shorts), and the pending row was removed. DRC
failed on M7.W.3 alone, at the pads of the power stacks that the wider macro straps remove
(``closure3``: 10 failing rules). The deck ran on 132 of the die's 660 windows, as it does by
default. The clocks check of the whole run then gave::

   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.063199 ns (at most 0.0588), core_reset_pipe[0]$_DFF_P_/CLK at 0.3969, mean 0.4601; 1 of 2325 port registers over
         fail slew/func/TT: 118.4 ps (at most 60), u_save_mover/g_buffer[0].g_entry[19].lines[7]$_DFF_P_/CLK; 249 of 28634 pins over

The routed entry trees still give their far registers more than the limit (``closure3``: 274 pins,
worst 138.2 ps), so spreading the buffers was not enough for the clock pin slew. Exceptions,
constrained and sdc passed. The routing check had not ended when this record was written.

Global route of the wider macro straps
--------------------------------------

A run ``closure5`` took the current flow, with the 0.312 um macro straps (floorplan chapter, Power
grid), from synthesis to global routing at 2 threads while this run routed. Its global route kept
214 overflowing edges after its iterations (M4 132, M6 72, M2 3, M5 6, M7 1), which its congestion
report places in a handful of routing cells at x 80 to 100 um, y 140 to 180 um, beside save-list
bank 3 above band 3, and none over the slices. After repair it had setup +0.2 ps, hold -20.2 ps at
one endpoint and 86 slew misses. Its placement was made at 2 threads and so differs from
``closure4``'s, and the share of the straps in that overflow is not separated.

Repair after routing
--------------------

``make route-repair`` in its new form (every signal wire removed after the repair, the design routed
again globally and in detail) was started on this run's final database at 10 threads at 16:40 UTC,
beside the sign-off run, and had not ended when this record was written. Its reading of the routed
database equals the sign-off's, and its repair took the same course as on ``closure3``::

   [INFO FLW-0977] routed database: setup -59.7 ps at the slow corner (176 endpoints), hold -7.1 ps at the fast corner (9 endpoints), 296 slew and 0 capacitance misses
   [INFO FLW-0990] round 1: 294 cells added or resized, 2247 nets routed again
