Run closure11: global routing with the new ending, a capped hold repair and the delay cells last
==============================================================================================

The RTL of commit ``82352c6`` (the mends of design review rows DR-26 to DR-28) in the build folder
of runs ``closure9`` and ``closure10``: the stage records of synthesis, floorplan, placement and
the clock tree matched the content of their inputs and were kept, and global routing was redone,
since ``flow/post_global_route.tcl`` had changed. Each attempt ran ``make route-global`` at 8
threads in a clean clone of the commit named, followed by ``make route``, ``make final`` and
``make route-repair`` (detailed routing and the final steps at 14 threads).

First attempt: commit ``a06b18e``
---------------------------------

Commit ``7866bd6`` ends the stage with a third slew pass, a repeater on each net still over the slew
limit and a last setup repair (``runs/closure10.rst``). Commit ``a06b18e`` also caps the hold repair
of the stage at 0.2% of the instances, in place of the flow's 0.5%: in ``closure10`` that repair
reached its last worst and total slack by its iteration 300 with 153 buffers, then went on for about
2,400 iterations without a change until the cap stopped it with 723 buffers. The attempt started at
05:44 UTC and, up to that repair, repeated ``closure10``'s log apart from run times. From the stage
log (kept outside the repository, as the stage did not end)::

   Took 3471 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -hold -max_passes 2 -max_buffer_percent 0.2 -verbose
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         300 |       2 |     153 |            0 |    +0.1% | -15.211 | -30.667 | u_save_mover/g_slot[75].stored[18]$_DFF_P_/SI
       final |       2 |     289 |            0 |    +0.2% | -15.211 | -30.667 | u_save_mover/g_slot[75].stored[18]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 289 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO FLW-0977] global route after hold repair: setup 29.1 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 72 slew and 0 capacitance misses
   Took 109 seconds: repair_design -verbose -slew_margin 25
   [INFO FLW-0977] global route after the second slew pass: setup 29.1 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 0 slew and 0 capacitance misses
   Took 836 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO FLW-0987] 3 scan inputs that missed hold given a delay cell
   repair_design -verbose -slew_margin 25
   [ERROR EST-0104] inconsistent parasitics state

The hold repair ended with the same worst and total slack as in ``closure10`` and 434 fewer
buffers. The attempt reached the delay cells 138 minutes after it started, where ``closure10``
needed about 220 minutes up to the same point, though its global route, first slew pass and first
setup repair each took longer here (790, 1568 and 3471 seconds against 547, 1180 and 3326). With those buffers gone, the slew misses after it
fell from 102 to 72, and the second slew pass left setup at +29.1 ps with no slew miss (``closure10``:
-51.9 ps, 6 misses). The third slew pass, which followed the delay cells at the scan inputs, then
stopped at once with EST-0104, and the stage ended after 2 hours 18 minutes without a database.

A scratch OpenROAD session on ``closure10``'s global route database (``s1``) ran the delay cell step
as committed, forced onto one scan input, and then ``repair_design``: it stopped with the same
EST-0104. The step makes its cells and nets with OpenDB calls, outside the resizer; the estimate and
timing that followed it in ``closure10``'s stage ran, but a repair after it does not. Commit
``7db097a`` therefore moves the step to the end of the stage, after the last setup repair. A second
scratch session (``s2``) on the same database ran a setup repair and its incremental route, then the
stage's new ending as committed there (third slew pass, repeaters, setup repair, delay cells)::

   [INFO FLW-0977] global route after the third slew pass: setup 50.1 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 3 slew and 0 capacitance misses
   [INFO FLW-0989] 1 nets over the slew limit after the third slew pass, 1 given a repeater
   [INFO FLW-0977] global route after the repeaters: setup 50.1 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses
   [INFO FLW-0987] 0 scan inputs that missed hold given a delay cell
   [INFO FLW-0977] S2 end: setup 50.1 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses

On that database the scan inputs already carry ``closure10``'s delay cells, so the step found none
to mend there.

Second attempt: commit ``7db097a``
----------------------------------

The second attempt started at 08:05 UTC and ran at the same thread count. Up to the end of the
second setup repair its log repeated the first attempt's apart from run times; what follows is
new, from the stage log (``logs/asap7/bernina_cse/base/5_1_grt.log``)::

   Took 794 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   Took 46 seconds: repair_design -verbose -slew_margin 25
   [INFO FLW-0977] global route after the third slew pass: setup 47.2 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (4 endpoints), 0 slew and 0 capacitance misses
   [INFO FLW-0989] 0 nets over the slew limit after the third slew pass, 0 given a repeater
   [INFO FLW-0977] global route after the repeaters: setup 47.2 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (4 endpoints), 0 slew and 0 capacitance misses
   Took 52 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO FLW-0987] 4 scan inputs that missed hold given a delay cell
   [INFO FLW-0977] global route repaired: setup 50.2 ps at the slow corner (0 endpoints), hold 2.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses
   Took 7078 seconds: source /var/cache/bernina/wt/run/flow/post_global_route.tcl
   Elapsed time: 2:09:26[h:]min:sec. CPU time: user 18605.42 sys 2479.82 (271%). Peak memory: 5984988KB.

By the stage's estimate, setup is met with its 50 ps margin, hold is met (+2.6 ps, inside the 25 ps
margin of the repair; ``closure10``: +4.6 ps) and no pin is over the slew or capacitance limit
(``closure10``: 18). The repeater step found no net to mend on this database, so its code has run
within a stage only with nothing to do; it ran on ``closure10``'s database in the scratch session
above. After the third slew pass four scan inputs missed hold (worst -15.3 ps), one more than before it,
and each got a delay cell. The stage took 129.4 minutes (``closure10``: 221.9), its hook 118.0. The global route kept 9
overflowing edges, as in ``closure9`` and ``closure10``. ``make route-global`` recorded the stage.

Detailed routing
----------------

``make route`` started detailed routing at 10:15 UTC at 14 threads. Its first iteration took 22.0
minutes and left 64,549 violations, its second 34.4 minutes and 11,644 (``closure8``: 67,375 and
12,630, in 43.4 and 61.9 minutes), with the router at 45 to 47 GB resident and 20 to 28 GB of swap
in use (``DRT-0199`` and ``DRT-0267`` lines of the stage log). ``closure8`` needed nine iterations
and 2 h 44 min in all; this route could not end within the working session, which stopped it in
its third iteration, and nothing after global routing is kept. The next run starts from this
recorded global route.

What is open
------------

Detailed routing of this stage's database, the repair after routing, sign-off, the hand-off views
and the late remap ECO on the repaired database. Nothing of the mended design is signed off. The
hold repair at global route still stops at its cap on the scan inputs behind DR-25's split buffers,
whose cause stays in ``flow/clock_spread.tcl``.
