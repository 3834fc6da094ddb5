Sparse FFN unit
===============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
