swcore placement 2: 1,421.28 um square
======================================

The resized partition placed with rows 58.6% full after repair. The worst setup slack at the slow corner, with
5% derates, 0.25 ns uncertainty and ideal clocks, is -0.050 ns over three endpoints, all in the filter:

.. code-block:: text

   u_filter.result_fields[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.907    7.957   -0.050 (VIOLATED)
   u_filter.result_fields[3]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.904    7.926   -0.022 (VIOLATED)
   u_filter.result_hit$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.903    7.908   -0.005 (VIOLATED)

Each path starts at a way SRAM's read data (6.73 ns after the clock at the slow corner with derate) and runs
through the compare, hit and way select, 11 cell levels, into the result register. The compare logic sits in the
60 um channel between the two ways' pin edges. The clock tree is to feed the SRAM clock pins 0.5 to 0.8 ns ahead
of their register leaves, which covers these paths, so the RTL was left alone.

A run before the 1.0 ns slew limit on all nets failed on the deepest logic path, ``u_bufmgr.word_count[1]`` to
``u_xbar.data_q[23]`` (22 levels), by -0.307 ns. The slew limit buffers the long crossbar select nets, and that
path now meets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - side (um)
     - 1,180
     - 1,421.28
   * - worst setup slack (ns)
     - not reached
     - -0.050
   * - total negative slack (ns)
     - not reached
     - -0.077
   * - row fill after repair
     - 117% (global placement)
     - 58.6%

Not run: clock tree, hold, routing. The equivalence check of the placed netlist against the RTL passed.
