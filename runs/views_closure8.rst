Hand-off views of the signed-off frozen design
==============================================

``make views-frozen`` ran at commit ``13166bb`` on the repaired final database of run ``closure8``,
the database that passed sign-off (``runs/closure8.rst``), with the SPEF of that sign-off run
(``build/signoff/full``), at 4 threads, and ``make views-check VIEWS_NAME=frozen`` was run again
after it. Both ended without an error; the whole took 38 minutes. Into ``build/views/frozen``, none
of it committed: the GDS, the abstract LEF, the netlist with and without supply pins, the SPEF at SS
and FF, a late and an early Liberty model at SS and at FF, each corner written in a session of its
own, and the SDC of each mode.

Checks (``build/views/frozen/check``), as ``make views-check`` runs them:

- Each corner's late and early models against flat timing of the netlist and SPEF at that corner,
  over 50 port slacks: ``largest difference 3.1 ps, tolerance 5.0 ps`` at SS and ``4.3 ps`` at FF,
  ``PASS model: 50 slacks within the tolerance`` at both.
- Each mode's written SDC read back on the netlist with the SS SPEF: the functional mode's worst
  setup slack 23.49 ps and hold slack 19.30 ps at SS, the first equal to the sign-off's +23.5 ps;
  the shift mode's 7,093.94 ps and 30.62 ps.
- The faulty cases failed as they should: the slow models against fast timing (``FAIL model: 47 of
  50 slacks outside the tolerance``), the late model standing in for the early one (hold at the
  outputs 16 to 22 ps off), a SPEF whose divider splits the netlist's names, a renamed clock buffer
  and a dropped clock net, and constraints with an unmatched port.

The ECO's views are not made, since the ECO has no routed database (``runs/closure8.rst``), so
``make views`` as a whole has not run on this pair of designs.
