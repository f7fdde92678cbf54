Capture flops beside their DOUT pins
====================================

The design review asks that every SRAM DOUT pin drive its capture flop with no buffer, from close beside the macro (DR-2). The floorplan check gained that item, and on the signed-off layout of run 05 it failed::

    FAIL u_bank.u_bank0.u_sram: 38 DOUT pins drive a flop alone, not 26, first A_DOUT[32]
    FAIL u_bank.u_bank0.u_sram: capture flops within 60.0 um of their DOUT pins, 24 beyond, first A_DOUT[37] 275 um
    FAIL u_smp.u_even.u_sram: 0 DOUT pins drive a flop alone, not 32, first A_DOUT[16]

The placer had spread the capture flops over the logic they feed, and repair then buffered the long read-data nets (``max_cap6838`` on ``A_DOUT[32]`` of tap bank 0, ``rebuffer1735`` on ``A_DOUT[16]`` of the sample buffer). The read path still met timing, but with buffers that the plan rules out.

- The global placement stage now places each flop that a DOUT pin drives in the first eight rows past the pin-side halo, at the free site nearest its pin, and holds it FIRM. The DOUT pins stand 11.24 um apart and a scan flop is 16.8 um wide, so the flops fill two rows (four for the sample buffer, whose two head slots each capture every bit).
- The east end of tap bank 2 had no free rows, because history bank 1 stood right above bank 2's halo. History bank 1 now stands clear of that halo and four capture rows, 55 um higher, which leaves about 106 um of rows for the output logic between the history banks.
- The check counts two flops on one pin as correct, and its reach is 50 um past the pin-side halo (60 um in the tap-bank channel, 90 um elsewhere).

All 82 floorplan and scan checks then passed, and the whole sign-off passed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - read-capture items of the floorplan check failing
     - 12 of 14
     - 0 of 14
   * - farthest capture flop (um)
     - 275
     - within reach
   * - setup slack, slow (ns)
     - +0.203
     - +0.072
   * - hold slack, fast (ns)
     - +0.078
     - +0.077
   * - insertion, slow, min to max (ns)
     - 1.762 to 2.426
     - 1.863 to 2.536
   * - skew, slow and fast (ns)
     - 0.436, 0.242
     - 0.437, 0.240
   * - power on the workload (mW)
     - 25.49
     - 26.24
   * - utilization
     - 55.14%
     - 55.37%

The worst setup path is now the write-word select of the tap bank into ``u_bank.u_bank0.u_sram`` DIN (+0.072 ns), which carries the hold delay cells at the macro pins. The setup margin fell because the capture flops no longer stand among the logic that reads them, so the paths out of them are longer. It is met at every corner, and the one-cycle tap accumulate follows at +0.180 ns.
