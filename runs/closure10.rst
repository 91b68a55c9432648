Run closure10: global routing again, with the setup repair and scan input delay cells
=====================================================================================

The RTL of commit ``82352c6`` (the mends of design review rows DR-26 to DR-28), with the flow of
commit ``7ac0384``, whose global routing repair ends with a setup repair after the second slew pass
and an ``HB2xp67`` delay cell in front of each scan input that still misses hold. It runs in a clean
clone at commit ``f83891a`` on the build folder of run ``closure9``: the stage records of synthesis,
floorplan, placement and the clock tree matched the content of their inputs and were kept, and
global routing was redone since ``flow/post_global_route.tcl`` had changed. ``make route-global``
ran at 8 threads and recorded the stage, then ``make final`` (detailed routing and the final steps
at 14 threads) and ``make route-repair``.

Global routing
--------------

The stage took 221.9 minutes (``closure9``: 239.0). From its pin access step to the summary after
its second slew pass, its log repeated ``closure9``'s line for line apart from run times and that
summary's label: the same 9 overflowing edges (M4 3, M6 6) with the M6 margin at 10%, the first
estimate at -115.4 ps setup and -64.9 ps hold, the hold repair stopped at its buffer cap (RSZ-0060)
with the three scan inputs of save mover slot 75 at -15.3 ps, and the second slew pass (60 buffers
on 39 nets) taking setup from +28.0 to -51.9 ps. What follows is new, from the stage log
(``logs/asap7/bernina_cse/base/5_1_grt.log``)::

   [INFO FLW-0977] global route after the second slew pass: setup -51.9 ps at the slow corner (14 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 6 slew and 0 capacitance misses
   [INFO RSZ-0040] Inserted 48 buffers.
   [INFO RSZ-0051] Resized 140 instances: 55 up, 0 up match, 0 down, 85 VT
   [INFO RSZ-0049] Cloned 6 instances.
   Took 1099 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO FLW-0987] 3 scan inputs that missed hold given a delay cell
   [INFO FLW-0977] global route repaired: setup 37.6 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 18 slew and 0 capacitance misses

Setup and hold are met by the stage's estimate, setup 12.4 ps inside its 50 ps margin. The scratch
trial of the same ending on ``closure9``'s database, in a session of its own that read the database
back, had left +50.0 ps and 3 slew misses; within the stage, whose routes and estimate carry on from
the slew pass, the setup repair took 18 minutes and left 18 pins over the slew limit by the estimate.
Which pins they are was not read here, since a second OpenROAD session beside the detailed route
would have pushed it into swap; the repair after routing and sign-off read them on the routed
database. Of the hook's 211.7 minutes, the two slew passes and the two setup repairs took 96 (their
"Took" lines); the other 115 went to the hold repair, which again ran to its cap while it could not
change the three scan inputs that the delay cells then mended, and to the incremental routes and
placements between the repairs.

Detailed routing beside another run
-----------------------------------

A scratch session applied the same ending to ``closure9``'s global route database and started
detailed routing of the result at 8 threads beside this run's global routing, to learn early how it
routes. The router reached 44.7 GB within its first iteration (70% of it done after 22 minutes, with
28,607 violations), about what it needed at 14 threads in ``closure8`` (47.7 GB), and pushed this
run's repair session into swap (13 GB in use, 10 MB/s each way), so it was stopped. Detailed routing
therefore runs alone on this machine, whatever its thread count.

Slew on the repaired global routes
----------------------------------

The 18 slew misses were read afterwards in a scratch OpenROAD session on this stage's database,
with global routing parasitics (``report_check_types -max_slew -violators``). They lie on five nets,
fifteen of them in the register block's read. Seven are the inputs of one net, ``net43598``: ``wire43601``, a ``BUFx16f`` at (137.9, 40.8) um beside the register block's read
decode, drives seven inputs at x = 32.1 to 65.5 um and y = 64.3 to 70.7 um, about 100 um away, among
them ``clone40700`` and the four clones that the last setup repair added (``clone43653`` to
``clone43656``). The far end reads 490.9 ps at SS against the limit of 320 ps (53% over), and the
wire from ``wire43601`` to ``clone43655`` takes 250.5 ps on the worst setup path of the block's
status read, which still meets setup by 85.0 ps there. Eight more (up to 476.6 ps) lie on one
other net of the block's read logic, which was not traced further. The last three are
``u_restore_mover/wire43642/A`` (401.1 ps, fed over 57 um from another ``BUFx16f``),
``u_drain_ctrl/_53595_/B2`` (333.5 ps) and ``u_restore_mover/wire43629/A`` (327.0 ps). The repair
after routing swaps threshold voltages only and cannot mend such a net, and sign-off would read it
over the limit. Detailed routing, which could not have ended within the working session either,
was therefore stopped in its third iteration (65,265 and 11,798 violations after the first two,
against 67,375 and 12,630 in ``closure8``, with the router at 45 to 47 GB resident and 28 GB of swap
in use), and nothing after global routing was kept.

Two scratch OpenROAD sessions on this stage's database, with global routing parasitics and the
stage's margins, tried a further slew pass, each followed by a setup repair and incremental routes.
The flow's own ``repair_design`` (in 33 seconds) took slew misses from 18 to 3 and setup from +37.6
to +43.5 ps; the setup repair after it (4 minutes) took setup to +50.1 ps with hold at +4.6 ps,
and left the same 3 misses, all at the far end of ``net43598`` (331.9, 331.9 and 330.5 ps), which
resizing at the driver does not mend::

   [INFO FLW-0977] after third slew pass: setup 43.5 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 3 slew and 0 capacitance misses
   [INFO FLW-0977] after third setup repair: setup 50.1 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 3 slew and 0 capacitance misses

``repair_design`` with ``-max_wire_length 60`` in place of the third pass had not ended after 30
minutes and was stopped. A repeater, a ``BUFx12f`` placed halfway between the net's driver and the
centroid of its loads more than 50 um away and driving those seven loads, took the misses after the
third pass to none with setup at +43.5 ps and hold at +4.6 ps. Those steps, the third slew pass and
a repeater for each net still over the limit, then a last setup repair, now end
``flow/post_global_route.tcl``, and a scratch session ran that code as committed on this stage's
database::

   [INFO FLW-0977] global route after the third slew pass: setup 43.5 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 3 slew and 0 capacitance misses
   [INFO FLW-0989] 1 nets over the slew limit after the third slew pass, 1 given a repeater
   [INFO FLW-0977] global route after the repeaters: setup 43.5 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses
   Took 301 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO FLW-0977] end: setup 50.1 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses

That session ran the script before its report check was tightened: the committed script stops
with FLW-0988 unless it reads from the slew report as many pins as the timer counts over the limit.
On this stage's database that check read 18 pins on 5 nets, and with its pattern broken it stopped
with "18 slew misses, 0 read from the report", in two further scratch sessions.

The next run therefore starts again at global routing.

What is open
------------

The change to ``flow/post_global_route.tcl`` makes the next run redo global routing (about 3.7 hours
here) from the recorded clock tree, then detailed routing (about 2.75 hours), the repair after
routing, sign-off, the hand-off views and the late remap ECO on the repaired database. The new ending
was tried only in a session that read this stage's database back, and such a session can differ
from the stage: the previous ending, tried so on ``closure9``'s database, had left 12.4 ps more
setup and 15 fewer slew misses than it left within this stage. DR-25's cause,
the split buffers on the first net below a clock gate, stays in ``flow/clock_spread.tcl``, and the
hold repair at global route still runs to its buffer cap on the scan inputs that it cannot change.
Nothing of this run has been signed off.
