First synthesis and GANG_WIDTH
==============================

The first synthesis of the full RTL (``make synth``, flow variant ``base``, ``GANG_WIDTH`` 8, slow
corner, hierarchical, no ABC buffer removal) gave 187,612 standard cells and 21 macros, against the
48,000 cells of the plan and the ceiling of 96,000 in the limits. The standard-cell area is
25,212 um2 and the macros take 8,859 um2. About 39,100 cells are flops.

.. code-block:: text

   Chip area for top module '\bernina_cse': 34071.858560
        of which used for sequential elements: 11404.767600 (33.47%)

About 17,000 of the cells are buffers and 22,000 inverters that ABC left in the netlist. The
save mover carries the most flops (13,893), ahead of each context (6,111) and the drain
controller (5,726). ``make cell-count`` splits the cells by unit, as in the table below.

A second synthesis at ``GANG_WIDTH`` 4 (flow variant ``gang4``) gave 145,006 cells and 28,234 um2
of area, macros included. The two contexts fell from about 30,400 to 18,200 cells each, the drain
controller from 46,521 to 38,757 and the save mover from 33,452 to 24,202. Width 4 is the lowest
that the plan accepts and comes nearest 48,000 cells, so the flow sets it, and the outline was
derived from this run (``doc/floorplan.rst``). The count stays above the ceiling of 96,000 cells in
the limits at every accepted width, which is open.

After later RTL changes the same synthesis at width 4 gave 130,767 cells and 27,180 um2, which is
44.3% of the core.

.. list-table::
   :header-rows: 1

   * - Unit
     - Width 8
     - Width 4
     - Width 4, later RTL
   * - ``u_drain_ctrl``
     - 46,521
     - 38,757
     - 36,802
   * - ``u_save_mover``
     - 33,452
     - 24,202
     - 24,518
   * - ``u_save_ctx``
     - 30,467
     - 18,214
     - 13,074
   * - ``u_restore_ctx``
     - 30,361
     - 18,279
     - 13,043
   * - ``u_resume_arb``
     - 19,963
     - 19,453
     - 17,231
   * - ``u_regs``
     - 9,274
     - 9,090
     - 9,090
   * - ``u_qdt``
     - 6,218
     - 5,973
     - 5,973
   * - ``u_restore_mover``
     - 5,779
     - 5,779
     - 5,777
   * - ``u_save_lists``
     - 5,077
     - 4,759
     - 4,759
   * - ``u_axil_slave``
     - 476
     - 476
     - 476
   * - top level
     - 24
     - 24
     - 24
   * - total
     - 187,612
     - 145,006
     - 130,767
