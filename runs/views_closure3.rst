Hand-off views of closure3
==========================

The views of run ``closure2`` were not fit for use. Each model session reported more than 1,000
SPEF names that it could not find, and went on. This run found the cause on the clock tree
database of run ``closure3`` (``base/4_cts.odb``, SHA-256 ``e9fb48194e661454...``), copied into a
build folder of its own, and built the views from it with the fix. The parasitics are placement
estimates (``VIEWS_PARASITICS=estimated``), at 4 threads. The views were then built from the final
database of the same run, with OpenROAD's extraction in place of the sign-off SPEF::

   make views-layout views-spef views-liberty views-sdc views-check views-check-fault \
     VIEWS_ODB=.../4_cts.odb VIEWS_PARASITICS=estimated VIEWS_DIR=build/views/cts_estimated
   make views-design VIEWS_ODB=.../6_final.odb VIEWS_GDS=.../6_final.gds \
     VIEWS_PARASITICS=openroad VIEWS_DIR=build/views/closure3_final

Cause
-----

The database keeps the module hierarchy of synthesis, so the flat name of a register is a path
(``u_save_mover/g_slot\[9\].r_reg``, below the module instance ``u_save_mover``). The clock tree
builder names each buffer and net after the net that it drives, and places it in the top module, so
2,635 buffers and 2,635 nets have a ``/`` in a name of the top level, which the database keeps
escaped (``clkbuf_0_u_save_mover\/g_slot\[9\].slot_clk``). OpenROAD writes its SPEF in the same
terms, with ``/`` as the divider. A SPEF in the terms of the flat netlist has ``|`` as its divider
and the slash of both kinds of name unescaped, as the sign-off SPEF has (see below). To reproduce
that reading, OpenROAD's SPEF of this database was turned into that form and read on the database as
the model sessions of ``closure2`` read theirs. The reader then looks for each buffer inside a
module instance ``clkbuf_0_u_save_mover`` that does not exist::

   [WARNING STA-1648] .../bernina_cse_SS.spef line 853237, instance clkbuf_0_u_drain_ctrl/g_gang\[0\].slice_clk:A not found.
   [WARNING STA-1650] .../bernina_cse_SS.spef line 853244, net clkbuf_0_u_drain_ctrl/g_gang\[0\].slice_clk not found.

The reader stops reporting each message after 1,000, and every clock tree net is left without
parasitics. The same SPEF read on the hand-off netlist, where every name is flat and whole, finds
every name.

.. list-table::
   :header-rows: 1

   * - Design read
     - SPEF
     - STA-1648 and STA-1650
     - Loaded nets without parasitics
     - Nets annotated in part
   * - database (model sessions of ``closure2``)
     - ``|`` divider, flat names
     - 1,000 each, then the message limit
     - 2,635 (every clock tree net)
     - 721 (every clock gate output)
   * - database
     - OpenROAD's own, ``/`` divider
     - 0
     - 0
     - 0
   * - hand-off netlist (this run)
     - ``|`` divider, flat names
     - 0
     - 0
     - 0

Fix
---

The timing sessions now run in ``sta`` on the hand-off netlist and SPEF, which are the files that
the die reads. OpenROAD's SPEF is written in the netlist's terms (escapes of ``/`` dropped, ``|``
as the divider). A warning while parasitics or constraints are read, or a loaded net without
parasitics, ends the session. Names made without ``/`` in the flow were not chosen, because every
hierarchical name holds a ``/`` in the flat netlist anyway, and because the final database of
``closure3`` already has the clock tree names.

Timing models on the clock tree database
----------------------------------------

Both models were written and read back, and each mode's SDC read back on the netlist without a
warning (func: setup -7.5 ps and hold +25.8 ps at SS). ``make views-check`` compared 13 input and
12 output ports, setup and hold, against flat timing of the netlist at the same corner, with the
same constraints from the clock pins and a 5 ps tolerance.

.. list-table::
   :header-rows: 1

   * - Slack, model less flat (ps)
     - SS
     - FF
   * - inputs, setup and hold
     - 0.0
     - 0.0
   * - outputs, setup
     - -11.3 to -9.7
     - -5.3 to -4.5
   * - outputs, hold
     - +24.8 to +32.8
     - +12.6 to +18.4

The check fails: 24 of 50 slacks at SS and 17 at FF lie outside the tolerance. The inputs match
because their setup and hold arcs are checks of their own. Each output has one clock-to-output
table, a little above the late delay, which also serves for hold, so the model reads hold at the
outputs too well. The flat timing here carries no derates, because ``write_timing_model`` leaves
them out. A model written with the SDC's derates removed gave the same 50 slacks. Against flat
timing with the block's 5% derates, the models read up to 64.2 ps too well at SS and 38.2 ps at FF.

``make views-check-fault`` failed each faulty input as it must: the slow model against fast timing
(45 of 50 slacks outside), a SPEF that declares ``/`` again, one with a renamed clock buffer (one
STA-1648), one without the first clock tree net, and constraints that name a missing port.

Final database
--------------

The final database of ``base`` (``base/6_final.odb``, SHA-256 ``2417ec18b6194fe1...``, with its
GDS) was copied when the run wrote it, and its views were built with ``VIEWS_PARASITICS=openroad``.
The extraction took about a minute at 4 threads (129,534 nets, 1,613,576 RC segments) and writes a
name map, through which the names are read as well. The other steps ran at 2 threads while a
router held the machine.

Every SPEF name was found and every loaded net was annotated at both corners. The models' sessions
read setup -50.4 ps (TNS -2,278 ps) and hold +1.6 ps at SS, and hold -8.1 ps at FF, with the
OpenROAD parasitics and without driving cells. The functional SDC read back on the netlist without a
warning. The model check gave the same picture as on the clock tree database:

.. list-table::
   :header-rows: 1

   * - Slack, model less flat (ps)
     - SS
     - FF
   * - inputs, setup and hold
     - 0.0
     - 0.0
   * - outputs, setup
     - -11.3 to -9.8
     - -5.3 to -4.6
   * - outputs, hold
     - +24.8 to +32.6
     - +12.7 to +18.5

24 of 50 slacks at SS and 17 at FF lie outside the 5 ps tolerance. Every faulty input failed as it
must. The renamed clock buffer was ``clkbuf_leaf_90_clk`` of the name map, which gave six
warnings.

The shift-mode SDC of this database was not written. Its session, which holds both corners, was
stopped at 4.0 GB of memory so as to leave the machine to the router, and a second build at 4
threads was stopped in the extraction (5.7 GB) for the same reason. The views' folder was removed
before that second build, so the figures above come from the make logs of the first
(``build/final_views2.log``, ``build/final_check_now.log``, ``build/final_fault.log``).

Sign-off SPEF
-------------

A sign-off run on the same final database wrote its SPEF while this work went on. Its SS and FF
files were copied by hand into a third views folder (``build/views/closure3_signoff``), without the
hash check of ``make views-spef``, since that run's ``report.json`` was not yet written. The file
declares ``|`` as its divider, has a name map, and writes the clock tree names with the slash
unescaped (``clkbuf_0_u_save_mover/g_slot\[9\]\.slot_clk``). The netlist was written again by the
step of ``make views-layout`` (``scripts/views.tcl``), and the models, the model check and its
faulty cases were run on it at 2 threads.

.. list-table::
   :header-rows: 1

   * - Design read with the sign-off SPEF
     - STA-1648 and STA-1650
     - Loaded nets without parasitics
     - Nets annotated in part
   * - final database, as the model sessions of ``closure2``
     - 1,000 each, then the message limit
     - 2,635
     - 721
   * - hand-off netlist, as now
     - 0
     - 0
     - 0

The models' sessions read the same slack as with OpenROAD's extraction (setup -50.4 ps and hold +1.6
ps at SS, hold -8.1 ps at FF), and the model check gave the same differences (output hold +32.6 ps
at SS and +18.5 ps at FF, inputs exact). Every faulty input failed as it must (the SS model against
FF timing with 47 of 50 slacks outside). The SDC of either mode was not written from the sign-off
SPEF, since its session takes about 4 GB, more than could be spared while a router ran.

Not run
-------

``make views-spef`` with a sign-off run's report (its hash check), both SDC files from the
sign-off SPEF, the shift-mode SDC of the final database, the repaired variant and every view of the
ECO.
