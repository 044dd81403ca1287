Chip placement 1: registers block and reset nets
================================================

The first chip placement, with a stand-in view of the partition, had a worst setup slack of -5.29 ns at the
slow corner (total -468 ns):

.. code-block:: text

   u_regs.latency_all[1]$_DFF_PP0_/D (sg13g2_dfrbpq_1)    8.055   13.343   -5.288 (VIOLATED)
   u_regs.bus_rdata[22]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)    8.061   12.095   -4.033 (VIOLATED)
   u_port3.u_rx_fifo.u_fifo.u_read_sees_write.stage2$_DFF_PP0_/RESET_B (sg13g2_dfrbpq_1)    8.228   13.102   -4.874 (VIOLATED)

Three causes were found. Timing repair ran before legalization, which then moved cells by up to 1.9 mm. The
control logic outside the port fences spread over the whole ring, so the register read multiplexer and the
largest-latency compare gathered inputs from all four sides in one cycle. The reset nets were buffered as one
chain along the ring.

The fixes: fences within each side's span of the partition, each port's counters and stamp records placed in its
fence, a region for the registers, SPI slave and time base in the north ring and one for the reset logic in the
east ring, reset nets buffered per 250 um tile before repair, and legalization before and after setup repair.
The registers block reads over two cycles, each port's word registered in its fence first, and compares the
largest latency by side pairs, then sides. The bench passed 12 of 12 runs after the change.
