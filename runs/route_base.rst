Global routing of the clocked design, not finished
==================================================

The flow's clock tree step of ``cts_base`` wrote no database, so global routing was tried in a
separate session instead. The tree was built again on ``3_place.odb`` of ``place_base`` with the
flow's commands and hooks, without timing repair, and ``global_route -allow_congestion`` was run on
the result. Neither try finished, so congestion and the use of M6 over the bands (design review
row DR-10) have not been read, and no congestion picture was made.

The router's resources after its blockages and adjustments:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1813642       1301552          28.24%
   M4         Horizontal    1899736       1412275          25.66%
   M6         Horizontal    1677415       1130337          32.61%
   M7         Vertical      1705822       1151004          32.52%

Both tries left overflow after the first pass:

- With the router's default of 50 overflow iterations, the run was still at iteration 17 after
  27 minutes of them and was stopped.
- With 5 iterations a pass (``-congestion_iterations 5``), the router dropped the non-default rule
  of clock nets to reduce congestion (``GRT-0273``, 105 nets, such as
  ``clknet_0_u_save_mover/g_buffer[1].g_entry[57]``) and began the iterations again. It was in its
  fourth pass after 17 minutes and was stopped.

A first try on the placed database before the tree stopped at once with ``GRT-0229`` (an edge usage
of 65535), on the unbuffered clock net of 13,120 pins, and says nothing about the design.

Open
----

- Congestion by layer, and M6 over the bands, after the clock tree and its hold repair have been
  completed, from the flow's own global route step (``make route-global``).
- ``make congestion-png`` (``scripts/congestion_png.py``) draws the use of one layer from the
  router's grid and prints the use of each layer over the whole core and over the bands. It has not
  yet run on a routed database.
- Whether the context fences, which raised the placer's congestion estimate from 1.048 to 1.164,
  cost routing. Global routing of the ``gang4`` placement, which had no fences, would give the
  comparison.
