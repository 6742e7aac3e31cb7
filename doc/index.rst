Brail-IFU
=========

Brail-IFU is the clause fetch and prefetch unit of a mobile GPU shader core,
built on ASAP7 at 900 MHz from eight identical slices and a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
