Power grid over the bands, judged on the placed design
=====================================================

Run ``signoff_clean`` read 7.74% of static drop on VDD and 7.03% on VSS at the staging slices, where
the grid had M8 only in the band gaps and each slice was fed from there through 0.12 um M5 straps up
to 17 um long. The grid of ``flow/pdn.tcl`` was rebuilt from the current of each region (Floorplan and
flow, section Power grid): M8 pairs over the whole core, six of them over each row of slices,
M5 straps of 0.504 um over every macro with a pair straddling the middle of each slice, stacks of
one row of cuts from M5 to M8, and M9 at half the former pitch.

Both grids were judged on the placed database of the flow at commit ``fee9744`` (``3_place.odb``,
140,000 cells), before routing, with ``make grid-drop``. It removes the database's grid, builds the
one under test with ``pdngen`` and runs ``analyze_power_grid`` on each net, fed over the M9 pins as
the sign-off command feeds them, with the sign-off's resistances (M7's sheet resistance on M8 and
M9). The cells draw their typical Liberty power at the default activity, 73 mW, which is twice the
36.7 mW of the workload in run ``signoff_clean``, since the flow has no activity of its own. Each
macro draws its Liberty power plus its locked power from the limits file, given to the solver by
``set_pdnsim_inst_power``: 156.4 mW for the 21 macros, against 156.7 mW in sign-off.

.. code-block:: text

   [INFO FLW-0960] 16 x fakeregfile_128x64  4.72 mW Liberty, 7.72 mW with the locked power, 11.0 mA each
   [INFO FLW-0961] VDD worst drop 7.96 mV (1.14%) at u_save_mover/u_stage/u_slice6/u_macro (77.0260, 140.8800)
   [INFO FLW-0961] VSS worst drop 8.13 mV (1.16%) at u_save_mover/u_stage/u_slice5/u_macro (96.1960, 101.3760)

.. list-table::
   :header-rows: 1

   * - Worst drop (mV)
     - Grid before, VDD
     - Grid before, VSS
     - New grid, VDD
     - New grid, VSS
   * - staging slices
     - 86.7 (12.4%), ``u_restore_mover`` slice 4
     - 77.8 (11.1%), ``u_save_mover`` slice 6
     - 7.96 (1.14%), ``u_save_mover`` slice 6
     - 8.13 (1.16%), ``u_save_mover`` slice 5
   * - save-list banks
     - 54.6
     - 59.6
     - 3.2
     - 3.2
   * - descriptor table
     - 31.5
     - 33.7
     - 3.0
     - 3.0
   * - standard cells
     - 41.7
     - 49.1
     - 5.1, ``u_restore_ctx`` at (181, 123)
     - 5.2, ``u_restore_ctx`` at (177, 125)
   * - M6 and M7 tracks taken over a slice
     - 0 and 0
     - 0 and 0
     - 28 to 30 of 525, 49 or 50 of 130
     - same

The old grid reads 12.4% here against 7.74% in sign-off, with the same macro power. The cause of the
difference was not found. The cells' doubled power adds little at the slices, so this analysis is
taken as the more severe of the two.

The solver joins each macro's current to the middle of every M4 supply strip, so the slice's current
enters the grid mostly through the M5 straps beside its middle. With the VSS pair 0.25 um and 0.76 um
from the middle the worst drops were 7.71 mV on VDD and 8.30 mV on VSS; the pair was then placed
0.5 um each side of the middle, which gave the figures above. Two rows of cuts in each stack read
5.20 and 5.76 mV but took 42 or 43 M6 tracks a slice, and were not kept.

The flow's own grid step (``make do-2_4_floorplan_pdn``) builds the new grid in 23 s, and its
connection check passes on both nets. The trap on a slice cut off its supply still stops with
PSM-0069 on the new grid. Not run: routing and sign-off on the new grid, DRC of the new stacks and
straps, and the effect of the M6 and M7 tracks on global routing. The floorplan that is being
redrawn will move the slices, and the grid follows them by query.
