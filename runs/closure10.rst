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

What is open
------------

Detailed routing started at 14 threads straight after the stage above. Its first two iterations
left 65,265 and 11,798 violations (``closure8``: 67,375 and 12,630), with the router at 45 to 47 GB
resident and 28 GB of swap in use, from the part of its log written when this record was made
(``logs/asap7/bernina_cse/base/5_2_route.tmp.log``). Its end, the final steps, the repair after
routing (``make route-repair``) and sign-off have no result in this record. The stage records kept
in the build folder let ``make final`` and ``make route-repair`` go on from the recorded global
route. DR-25's cause, the split buffers on the first net below a clock gate, stays in
``flow/clock_spread.tcl``, and the hold repair at global route still runs to its buffer cap on the
scan inputs that it cannot change. Nothing of this run has been signed off.
