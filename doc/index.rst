Tamale-BFC
==========

Tamale-BFC is the uplink beamspace combiner of one 30 kHz carrier, with its
zero-forcing weights computed on chip from SRS estimates, in ASAP7 at 1.1 GHz.
It is built as the top level ``bfc_top`` and one hardened partition,
``bfc_part``, placed four times.

.. toctree::
   :maxdepth: 2

   spec
   interface
   partition
   top_units
   gs_unit
   verification
   integration
   design_review
