Tonalite-UBC
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   verification
   models
   design_review
