rx_lane_allocator
=================

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   exceptions
   model_checking
   design_review
   integration
