Tonalite-UBC
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   top_floorplan
   verification
   integration
   release
   models
   design_review
