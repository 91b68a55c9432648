Bernina-CSE
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   units/datapath
   units/tables
   units/control
   verification
   verification_gates
   floorplan
   design_review
   integration
