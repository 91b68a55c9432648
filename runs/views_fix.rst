Late and early timing models
============================

In run ``views_closure3`` the model check failed on the final database of ``base`` of run
``closure3``. The Liberty models read hold at the output ports up to 32.6 ps better than flat timing
at SS and 18.5 ps at FF, and setup up to 11.3 ps worse at SS. That record put it down to one
clock-to-output table that serves setup and hold alike. This run traced one output through the
model and the flat path, found two causes, and built every view of the same database again with
the fix::

   make views-design VIEWS_ODB=.../closure3/base/6_final.odb VIEWS_GDS=.../closure3/base/6_final.gds \
     VIEWS_PARASITICS=extracted VIEWS_SIGNOFF=.../closure3/signoff/full VIEWS_DIR=build/views/closure3_fix \
     VIEWS_CORES=2

The SPEF is the sign-off run's own extraction of that database, taken through the hash check of
``make views-spef``. A router held the machine, so every session ran at 2 threads. The whole target
took 35 minutes and at most 3.0 GB (``build/fix_views.log``). The sessions that traced the cause
were run by hand on the netlist and sign-off SPEF of run ``views_closure3``, with the SS libraries
alone, and their logs are in ``build/diag``.

Cause
-----

The output ``se_sv_credit`` is driven from the register ``u_save_mover/se_sv_credit$_SDFF_PN0_``
through two gates and the output buffer. Flat timing at SS, with the check's constraints (clocks
from the pins, no driving cell, 4 fF, no derates), gives this late path::

   12.24    0.00    0.00    0.00 ^ clk (in)
          21.71    1.03  436.73 ^ u_save_mover/se_sv_credit$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   4.39   25.45   36.68  663.68 v output3738/Y (BUFx2_ASAP7_75t_L)
          25.49    0.58  664.25 v se_sv_credit (out)

and this early one::

   11.75    0.00    0.00    0.00 ^ clk (in)
          19.15    0.88  421.40 ^ u_save_mover/se_sv_credit$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   4.39   31.50   34.98  631.41 ^ output3738/Y (BUFx2_ASAP7_75t_L)
          31.51    0.58  631.99 ^ se_sv_credit (out)

The model of that run has a ``rising_edge`` arc from ``clk`` with ``cell_rise`` and ``cell_fall``
tables over the output load. In the check's wrapper the load is 4 fF plus the pin's own 0.39 fF,
where the tables read 664.6 ps (rise) and 674.1 ps (fall). Setup takes the fall, 9.8 ps above the
flat late arrival. Hold takes the rise, 32.6 ps above the flat early arrival.

Two known causes of such a gap were ruled out first. Each model session loads only its own
corner's libraries, without ``define_corners``. The functional SDC sets ``BUFx4_ASAP7_75t_R`` as
the driving cell of every input, the clock ports among them, and sets no input transition. The model
session replaced ``set_driving_cell`` with an empty command, so the models of run
``views_closure3`` carry no driving cell. A model written from the two clocks, the case analysis of
``scan_en`` and the 4 fF loads alone was the same file, table for table, apart from its library
name. Derates, clock uncertainty and port delays therefore do not enter the models. With the driving
cell put back on ``clk``, every clock-to-output table of ``clk`` rose by 25.6 to 26.1 ps and the
insertion delay of the clock pin by 25.5 ps.

The first cause is the output load. Each table of ``write_timing_model`` equals the late arrival at
the port, which already includes the SDC's 4 fF, plus the output buffer's delay at each load of the
table less its delay at the pin's own wire. The die's load is thus counted on top of the one in the
SDC. A model written without ``set_load`` reads 664.0 ps for the fall in the wrapper, against the
flat late arrival of 664.3 ps. This cause alone makes setup about 10 ps worse at SS and 5 ps at FF,
and hold as much better.

The second cause is that every clock-to-output table comes from the late arrivals. Without derates
the early path above still runs through the same cells faster than the late one, because the kit
gives every input pin a capacitance range and early paths are timed with its low end (11.75 against
12.24 fF at the clock port, 421.4 against 436.7 ps at the register). For each edge of
``se_sv_credit`` the early arrival lies 21.2 ps below the late one. Over the 1,238 outputs it lies
15.2 to 24.2 ps below at SS and 7.5 to 15.0 ps at FF. With the load removed, the late model alone
still reads hold 15.5 to 21.6 ps better than flat timing at SS (the faulty case below).

Fix
---

The models are written from constraints of their own (``constraints/model.sdc``): the two clocks,
propagated, and ``scan_en`` at 0, with no driving cell, input transition or load. The handed-off SDC
files of both modes are written from the complete mode constraints as before. After the late model,
the same session writes an early model (``bernina_cse_SS_early.lib``) in which each clock-to-output
table is moved down by the early less the late arrival of its port and edge, found with
``find_timing_paths`` on that session's timing. ``se_sv_credit`` moved by -21.2 ps on both edges.
The session stops if an output has no early or late path, if an early arrival lies above the late
one, or if a table was not moved.

The model check now reads the late model with ``read_liberty -max`` and the early model with
``read_liberty -min``, so that setup comes from the first and hold from the second, as at the die.
Its faulty cases gained the late model read for hold in place of the early one.

Results
-------

Slack of the 12 output ports, model less flat, in ps. The 13 inputs matched to 0.1 ps in both runs.

.. list-table::
   :header-rows: 1

   * - Models
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``views_closure3``, one model a corner
     - -11.3 to -9.8
     - +24.8 to +32.6
     - -5.3 to -4.6
     - +12.7 to +18.5
   * - this run, late model alone (faulty case)
     - +0.2 to +2.2
     - +15.5 to +21.6
     - +0.2 to +3.1
     - +6.4 to +13.0
   * - this run, late and early models
     - +0.2 to +2.2
     - -2.0 to -0.2
     - +0.2 to +3.1
     - -3.3 to -0.2

``make views-check`` passed with a largest difference of 3.3 ps (``check/model_SS.log``,
``check/model_FF.log``)::

   largest difference 3.3 ps, tolerance 5.0 ps
   PASS model: 50 slacks within the tolerance

The rest of 1 to 3 ps lies at the outputs with long wires (``mf_wr_valid``, ``qs_gang_ready`` and
``s_axi_rdata[31]``, with 7.3, 6.4 and 13.2 fF of wire). A table indexed by total load treats the
wire as lumped at the buffer, so the model misses the delay of the 4 fF through the wire's
resistance. It reads setup better and hold worse by that amount.

Both SDC files were written and read back on the netlist without a warning, the shift-mode file for
the first time on a routed database. The functional one reads setup -50.4 ps and hold +2.1 ps at SS,
the shift one +7,102.7 ps and +25.7 ps. Every faulty input failed as it must: the SS models against
FF timing (47 of 50 slacks outside), the late model alone (12 hold slacks outside, up to 21.6 ps),
the ``/`` divider, the renamed clock buffer (six warnings), the dropped clock tree net and the
unmatched port.

Not run
-------

The faulty case of the late model alone runs at SS. Its FF figures above come from the same check
run once by hand (``build/diag/late_only_FF.log``). Only 12 of the 1,238 outputs and 13 inputs are
compared with flat timing. The early model keeps the late model's transitions and load slopes, and
no load other than 4 fF was tried. No view of the repaired variant or of the ECO was built, since
neither has a final database yet.
