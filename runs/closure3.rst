Run closure3: cell padding and four router iterations
=====================================================

The flow ran from an empty build folder at commit ``d32dca6`` (RTL ``94c9026``), at 12 threads up to
global routing and 14 from detailed routing on. Against run ``closure2`` it pads every cell by two
sites a side in global placement and one in legalization, and lets the first detailed route run
four iterations instead of two. The third change of that commit, ``-balance_levels`` for the clock
tree, had no effect: this OpenROAD reports it obsolete (CTS-0132) and ignores it, so it has since
been taken off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Notes
   * - synthesis
     - 6.3
     -
   * - floorplan and placement
     - 14.5
     - global placement 7.8 with the padding
   * - clock tree and repair after it
     - 15.0
     - setup -87.9 ps to +0.6 ps (9 min of repair), hold -85.0 ps (3,679 endpoints) met with
       4,675 hold buffers
   * - global routing and its repair
     - 43.7
     - no overflow
   * - detailed routing
     - 90.4
     - four iterations, peak 47.2 GB with up to 18 GB of swap in use
   * - filler, final report, GDS
     - 9.0
     -

Global routing
--------------

Global routing ended without overflow for the first time, with the M6 margin still at 10% and the
clock tree's non-default rule still taken off (design review row DR-10). The extra iterations
cleared what the first pass left. Use by layer from ``make congestion-png`` (picture
``runs/route_closure3_M6.png``)::

   layer   capacity     usage  use %  bands %  full gcells
   M2       2809583   2108715   75.1     79.9        50056
   M3       3044286   2171697   71.3     82.4        38173
   M4       2283502   1381380   60.5     73.0        35534
   M5       2283344   1281077   56.1     74.6        10133
   M6       1712165    712311   41.6     67.2         4349
   M7       1712508    648545   37.9     46.0          630

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - ``closure2``
     - ``closure3``
   * - overflowing routing cells
     - 414 (M5 226)
     - 0
   * - setup at SS before and after repair
     - -349.3 ps (3,921 endpoints) to -19.8 ps (12 endpoints)
     - -224.6 ps (3,658 endpoints) to -2.1 ps (6 endpoints)
   * - hold at FF before and after repair
     - -29.4 ps (193 endpoints) to -44.3 ps (1 endpoint)
     - -17.0 ps (105 endpoints) to +4.3 ps, 553 hold buffers
   * - slew misses before and after repair
     - 943, 402 buffers, 117 left
     - 433, 162 buffers, none left

Clock arrival behind the clock gates
------------------------------------

Run ``closure2`` gave the worst hold endpoint to a gated launch register clocked about 105 ps ahead
of a free capture register. The clock arrival at every ``clk`` register was read at the fast corner
in this run, split by whether a clock gate lies between the register and the root::

   database             registers          early arrival (ps)
                                      min      mean      max
   clock tree           gated 16,139  303.7    333.4    365.5
   (placement estimate) free  12,415  300.8    329.9    363.5
   global route         gated 16,139  251.8    284.3    314.5
   (route estimate)     free  12,415  256.1    290.4    318.0

The builder balances gated against free branches on average (3.5 ps and 6.1 ps apart in the mean),
and each group spreads over about 62 ps. The earlier statement that gated branches are balanced only
at the root is therefore wrong. A 105 ps pair is the worst single pair of two branches, not a
difference between the two trees, so such pairs are left to the hold repair.

Detailed routing
----------------

The four iterations left 68,747, 13,779, 11,594 and 795 violations (``closure2``: 80,552 and 20,488
after two), so the fourth iteration removed most of them. The 795 by layer and region, from ``make drc-png``
(``runs/route_closure3_drc3.png``)::

   layer       west    slices  channels      east     north     total
   M1             1         0         0         0        12        13
   M2            75         0        20        35       161       291
   M3            20         0        12        28       191       251
   M4             9         0         3         8       109       129
   M5             0         0         0         0        11        11
   M6             3         0        13         3        41        60
   M7             0         0         0         0         3         3
   V2 to V6       1         0         2         1        33        37
   total        109         0        50        75       561       795

None lies over the staging slices. 561 lie in the north control region, most of them in one column
in the north-west near x 24 um, and by type they are end-of-line keep-out (258), metal spacing
(241), shorts (126) and end-of-line spacing (55).

The routed database of ``base`` read with its own extraction::

   [INFO FLW-0977] routed database: setup -50.4 ps at the slow corner (149 endpoints), hold -8.0 ps at the fast corner (21 endpoints), 327 slew and 0 capacitance misses

against -90.4 ps (507 endpoints), -38.7 ps and 535 slew misses in ``closure2``.

Repair after routing
--------------------

``make route-repair`` ran on the final database of ``base`` three times and did not finish. Each time
it read the routed database as above, then repaired it in one round::

   [INFO RSZ-0038] Inserted 48 buffers in 71 nets.
   [INFO RSZ-0032] Inserted 210 hold buffers.
   [INFO FLW-0990] round 1: 307 cells added or resized, 2277 nets routed again

1. The router stopped in its first iteration with DRT-1231 on two flop pins that had no access point
   (``u_save_mover/g_buffer[0].g_entry[48].offset[3]`` SE and
   ``u_restore_ctx/g_member_entries[3].g_wave[10].unit[1]`` D). The stage's retry did not start,
   because the error message that Tcl catches names only ``DRT-1231``, not the pins.
2. The stage then read the pin names from its own log, and legalized the new cells with the flow's
   padding, which its session had not inherited. The names were first taken without the escaped
   brackets under which the database knows them, so no net was found and the stage stopped again.
3. With the names kept as the database writes them, the router stopped twice more with DRT-1231, on
   2 and then 5 flop pins, and each time the stage removed those nets' wires and ran it again. The
   third attempt went past the point where the others had stopped, and was at 60% of its first
   iteration with 13,294 violations after 26 minutes when it was stopped by hand to leave the machine
   to the sign-off run.

So the stage has still not run to its end on any routed database. The base flow's router met no
such pin, so the repair's new or moved cells are the likely cause, but whether the 7 pins lie beside
them was not checked.

Sign-off
--------

``make -k -j3 signoff-frozen FINAL_VARIANT=base SIGNOFF_ARGS=--record`` judged the final database of
``base`` with the command and the project's own checks, since the repaired database did not exist.
It took 104 minutes, most of it in the routing check, which shared the machine with the repair's
router. Its verdict::

   SIGNOFF OPEN bernina_cse (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. lock is not applicable in the checkout that the run used, which
had no locked copies beside it. The goals pass (outline 62,494 um2, height over width 1.396).

.. list-table::
   :header-rows: 1

   * - Check
     - ``closure2``
     - ``closure3``
   * - setup at SS
     - -90.4 ps, 507 endpoints
     - -50.4 ps, 146 endpoints (TNS -2.25 ns), worst ``u_save_mover/ingress_tag[13]`` to
       ``u_save_mover/line_address[17]``
   * - hold at FF
     - -38.7 ps, 13 endpoints
     - -8.0 ps, 21 endpoints (-1.6 ps, 1 endpoint at TT), worst ``u_drain_ctrl/table_lines[5]`` to
       ``u_save_mover/g_buffer[0].g_entry[34].lines[5]``
   * - slew at SS
     - 528 pins over 320 ps
     - 311 pins over, worst 398.7 ps
   * - clock pin slew at TT
     - 413 pins over 60 ps, worst 147.7 ps
     - 274 pins over, worst 138.2 ps
   * - port skew at SS
     - passes
     - 59.6 ps against 58.8 ps at one of 2,325 port registers (``core_reset_pipe[0]``)
   * - routing
     - 20,488 router violations
     - 716 router violations, 121 shorts; 408 of them west of x 50 um and north of y 200 um
   * - drc
     - 15 failing rules
     - 10 failing rules, M7.W.3 222 (not yet traced), the other nine 1 to 22 markers each
   * - lvs
     - 1,042 shorts
     - 69 shorts
   * - ir
     - 1.09% on each rail
     - 1.09% on each rail
   * - power at the workload
     - 186.5 mW
     - 186.7 mW

The project's own checks on the same database passed, and each failed on its faulty input: the
scan shift through all 16 chains (28,634 flops), the four-state simulation (no control output
unknown after reset), and the SLVT share (11.6% of 127,947 cells, utilization 49.9%). The clock
report at SS with extracted parasitics::

   registers  clock        count  slow min slow mean  slow max slow skew  slow off fast mean fast skew  fast off
   all        clk          28533     433.6     503.7     562.6     128.9      70.1     283.7      73.9      39.5
   port       clk           2324     462.9     504.6     529.9      67.0      41.7     289.7      47.9      28.6
   crossing   clk             58     478.3     499.9     503.8      25.5      21.6     280.0      11.5       9.1

The clock report reads 41.7 ps as the largest distance of a port register from its mean, where the
command reads 59.6 ps for ``core_reset_pipe[0]``. The two differ in which registers count as port
registers (the report traces data ports only, not the resets), which explains the gap for a reset
register but was not checked further.

Next
----

- The repair after routing: the DRT-1231 pins, then one whole run of ``make signoff``.
- The last router violations in the north-west control region, and the stock M6 margin with the
  clock rule kept.
- The 222 M7.W.3 markers, and the clock pin slew, where the clock nets are routed without their
  rule.
