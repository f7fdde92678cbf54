Whole sign-off, recorded
========================

The layout of run 04 was signed off by a whole run of the sign-off command with ``--record``, which wrote runs/signoff.csv. The run took about 16 minutes on 8 cores::

    PASS  slack        39 of 39 items passed
    PASS  clocks       ...
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS beq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts then passed on the final layout and netlist: the clock report (slow 1.762 to 2.426 ns with 0.436 ns of skew, fast 0.721 to 1.064 ns with 0.242 ns), utilization (55.14%), the scan flush through all nine chains (2,731 flops) and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (ns)
     - +0.203 (func, slow)
   * - hold slack, worst mode and corner (ns)
     - +0.078 (func, fast)
   * - power on the workload (mW)
     - 25.49
   * - static IR drop, VDD and VSS
     - 0.074% and 0.046%
   * - router and DRC markers
     - 0 and 0
   * - cycles a symbol, measured dwell
     - 32,000 / 4,000 = 8.0

What the run left out, by its own notes: density rules (no fill shapes beyond fill cells), the inside of the SRAM macros (the kit's black boxes), glitch power, the shift mode's crossings, and 256 of 9,705 RTL compare points that rest on 20,000 random cycles instead of a proof. Two mutants survive the bench, and we found no input that shows either at a port. With ``~restore_q`` stuck at 1, ``u_bank.init_load`` also fires during a restore, but the words it loads wrongly are overwritten by the restored words in the next two cycles. Without its reset, ``u_smp.in_valid_q`` is cleared by the first clock edge of the reset, because ``smp_ready`` is low then, and the specification requires the clocks to run during a reset.
