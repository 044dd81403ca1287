Bombarral-PBS
=============

Bombarral-PBS is an eight-port 100 Mb/s RMII switch for an IEC 61850 process bus, a padded chip in IHP SG13G2
with a 117.5 MHz core clock. The documents below specify it and record how it is built.

.. toctree::
   :maxdepth: 1

   specification
   interface
   buffer_budget
   switching_estimate
   pad_map
   floorplan_swcore
   floorplan_chip
   protocol_check
   integration
   handoff
   design_review
