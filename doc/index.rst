.. ---------------------------------------------------------------------------
.. index.rst : nvmc documentation contents
.. ---------------------------------------------------------------------------

====
nvmc
====

nvmc is the resistive-memory controller of the industrial microcontroller. It
reads and programs four external RRAM banks, corrects every line it reads and
tests the banks and its own SRAMs. It is built in IHP SG13G2 for a 115 MHz core
clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   gated_resets
