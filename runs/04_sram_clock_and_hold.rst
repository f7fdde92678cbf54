SRAM clocks balanced, hold ECO at the SRAM inputs
=================================================

After the tree, each SRAM clock pin now gets two buffers that bring it to the flops' median latency (about 2.04 ns at the slow corner). The hold margin at the SRAM inputs was found to be judged at the slow corner alone, because a pin property names no corner and takes the first one. Hold slack is now taken over both corners, and an ECO stage on the routed database adds delay cells at the SRAM inputs on the extracted wiring (21 cells in one round) and reroutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - setup slack, slow (ns)
     - +0.142
     - +0.203
   * - hold slack, fast (ns)
     - +0.051
     - +0.078
   * - worst SRAM-input hold, fast (ns)
     - +0.023
     - +0.067
   * - insertion, slow, min to max (ns)
     - 1.79 to 2.36
     - 1.762 to 2.426
   * - skew, slow (ns)
     - 0.565
     - 0.436
   * - skew, fast (ns)
     - 0.266
     - 0.242

The worst setup path now runs from ``u_lms.g_tap[2].correction_i[22]`` into the tap register, which is the one-cycle accumulate. The worst fast hold is ``u_smp.din_q[17]`` into ``u_smp.u_odd.u_sram/A_DIN[17]``. The whole sign-off then failed only ``record``, for want of a recorded row.

Not reached: the SRAM-input hold margin at the fast corner is +0.067 ns, not the 0.1 ns that the flow aims for, because the ECO judges it on the router's extraction while sign-off scales capacitance by 0.88 at the fast corner. It is positive and met.
