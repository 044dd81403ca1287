swcore sign-off 2: after the sign-off ECO, with scan declared
================================================================

The whole sign-off (``signoff run signoff/swcore.toml -j 6 --record``) was run again on the partition's final
layout after the sign-off ECO of run ``swcore_signoff_01`` (7 buffers, 3 resized cells), with an ``[[inserted]]``
entry that holds ``scan_en`` at 0 and names the scan ports.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 285 s
   PASS  electrical   28 of 28 items passed, 357 s
   PASS  slack        63 of 63 items passed, 384 s
   PASS  lvs          12 of 12 items passed, 936 s
   PASS  rtl          6 of 6 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 1481 s
   PASS  gatesim      24 of 24 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 1861 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN swcore (not signed off): 27 passed; open: mutants

Every check but the mutant draw of the partition's own RTL passes. That draw differs from the chip's, which the
same bench passes (26 of 30 and 19 of 20); its survivors lie in the memory BIST, the filter's table port and the
buffer manager's walker and need tests of their own. The figures were recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, all modes and corners (ns)
     - +0.411
     - +0.405
   * - hold slack (ns)
     - +0.065
     - +0.064
   * - electrical items passed
     - 22 of 28
     - 28 of 28
   * - equiv, rtl
     - fail (scan not declared)
     - pass
   * - clock latency, skew (ns)
     - -
     - 1.672, 0.262
   * - static IR drop
     - pass
     - 0.076% (0.91 mV), fed over the partition's TopMetal1 pins
   * - power (mW)
     - 27.3
     - 27.3

Not checked: the DRC density rules (the partition carries no fill of Activ or GatPoly), and the partition's share
of IR drop with the chip's grid in front of it.
