Timing ECO on the routed database
=================================

``make eco`` ran ``flow/eco.tcl`` once on the final database of run ``route_clean`` (commit
``42d0ac5``, 14 threads), into the ``eco`` variant, then the flow's final report and GDS. It reads
the routed database with its own extracted SPEF for both corners, and its opening slack equalled
sign-off's (setup -415.5 ps, hold -132.9 ps). A first try was stopped by the kernel for lack of
memory when its router started beside the sign-off run of ``signoff_clean``; the run below ran
alone. It took 68 minutes, from 13:11 to 14:19.

.. list-table::
   :header-rows: 1

   * - Step
     - Result (from the ECO log)
   * - ``repair_design``
     - 354 nets over the slew limit, 127 buffers, 36 cells resized
   * - setup repair (12.1 min)
     - 802 endpoints; 862 cells resized (571 to another Vt), 3 buffers, 12 gates cloned, 88 pin
       swaps; the worst setup slack read +0.3 ps at its end, with global-route parasitics on the changed nets
   * - hold repair (1.8 min)
     - 2,420 endpoints, 482 hold buffers
   * - placement
     - 3,267 cells added or resized and legalized, the rest locked; largest move 18.6 um
   * - routing
     - the changed nets' wires removed, incremental global route, then two iterations of the
       router: 38,083 violations after the first, 15,442 after the second

Sign-off of the ECO database
----------------------------

``signoff run signoff/bernina_cse.toml -D variant=eco --only slack,electrical,clocks,drc,lvs``
(``build/signoff/eco``), a partial run, so no verdict:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_clean``
     - after the ECO
   * - setup at func SS
     - -415.6 ps, 910 endpoints, TNS -119.8 ns
     - -220.8 ps, 654 endpoints, TNS -39.7 ns
   * - setup at TT
     - -39.4 ps
     - +42.6 ps
   * - hold at FF
     - -132.9 ps, 681 endpoints
     - -3.8 ps, 2 endpoints (into a staging slice macro's write data)
   * - hold at SS, TT
     - -120.1 ps, -127.9 ps
     - +26.4 ps, +16.6 ps
   * - slew pins over 320 ps at SS
     - 1,600
     - 859 (worst 998 ps at ``u_regs/_7033_/B1``)
   * - clock pin slew at TT
     - 419.4 ps, 81 pins
     - 415.6 ps, 81 pins (clock nets are not repaired by the ECO)
   * - drc, markers of rules that stock blocks do not break
     - 859 in 17 rules
     - 847 in 16 rules
   * - lvs shorts
     - 832
     - 1,018

Setup read +0.3 ps in the ECO session before routing and -220.8 ps after it. The likely cause is
the router's detours on the overflowing bands (design review row DR-10), where the changed nets
were routed again; the paths were not compared wire by wire. The ECO database is not the one that ``make signoff`` judges; it stays
a separate stage until routing is clean.
