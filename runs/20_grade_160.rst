Release 2.0: the 160 MHz grade to sign-off
==========================================

The grade of *Plan of Neemuch-BEQ*, section Release 2.0, was built from the patched copy under build/grade/160/ and signed off as ``beq_160`` by ``make grade-signoff`` in the working tree (commit 2f9bbd1 with the record being written, final DEF checksum 1506a415), on 6 threads in 17 minutes::

    SIGNOFF PASS beq_160: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS insertion delay within 2.7 ns and skew within 0.6 ns      (slow and fast)
    utilization 58.31% (band 50% to 62%)
    MODEL CHECK PASS every arc within 10 ps
    scan flush check: PASS on final: 9 chains, 2914 flops
    four-state reset check: PASS on flow_final: 2209 output samples known

The release sign-off of ``beq_160`` then ran on the same layout at commit 0dcfe81, on 8 threads in 11 minutes, and passed with the record check matching all 22 recorded figures::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_160: 31 passed; not applicable: rebuilt, levels, faults

Static drop is 0.0747% on VSS (0.90 mV) and 0.0608% on VDD, coverage 100% of lines and 99.7% of branches, and 28 of 30 mutants and 20 of 20 control mutants are caught. RTL equivalence rests on random cycles for 250 of 10,254 compare points.

The first run wrote the figures of ``beq_160`` into runs/signoff.csv with ``--record``. In the same session releases 1.0 and 1.1 were rebuilt with the final DEF checksums of runs 12 and 18 (1e8334be and b873b2af). No clean-checkout ``make signoff`` of all three releases was run for this record.

Where the time went at 6.25 ns
------------------------------

``make grade-classes`` timed the final layout of release 1.1 with the grade's constraints and its own sign-off SPEF: 408 failing endpoints, worst -0.352 ns. The leading classes::

    count     worst  start group -> end group
    12       -0.352  u_taps...value[*] -> u_fir.product_r[*][*]
    62       -0.338  u_lms.tap_group[*] -> u_taps...value[*]
    65       -0.336  u_lms.step[*] -> u_taps...value[*]
    27       -0.331  u_fir.tap_group[*] -> u_fir.product_r[*][*]
    4        -0.316  u_bank.word_q[*] -> u_bank.u_bank#.u_sram
    11       -0.299  u_err.power_q[*] -> u_err.factor_q[*][*]
    42       -0.286  u_lms.g_tap[*].correction_i[*] -> u_taps...value[*]

The patches 1_tap_staging (G-1), 2_filter_select, 3_bank_select and 4_step_select remove the first five classes at their cause (the plan's table of classes). After them the placed layout with ideal clocks and the placement estimate still fails 150 endpoints, worst -1.213 ns from ``u_fir.summing_first`` into ``u_fir.y_i``, and the CORDIC input stages (-0.64 ns). The flow's repairs after the tree closed these, so the target of placed timing within 5% of the period before routing was not met, and that class was not fixed in the RTL. This report was made on a placement from before the pins were copied from release 1.0. The placement signed off here failed 116 endpoints with -2.83 ns, on the error unit's squarer (run 21).

Clock tree
----------

The stock tree on the grade reached 2.94 to 3.58 ns at the tree stage, so the designed structure was built. Balanced on placement estimates it left 0.854 ns of skew at sign-off (the estimate read the tree 0.2 to 0.36 ns late). Balanced on global routes, the tree stage reads 1.750 to 2.404 ns in 14 levels and 813 cells, and the clock report on the sign-off's extraction reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk pins (SRAM)
     - Insertion (ns)
     - Skew (ns)
   * - slow
     - 2,874 (7)
     - 1.406 to 2.036
     - 0.441
   * - fast
     - 2,874 (7)
     - 0.610 to 0.942
     - 0.242

The earliest pin is an SRAM clock pin, which leads by design. 0.66 ns is left under 2.7 ns.

Closure
-------

The first complete layouts met setup in the flow (+0.055 ns) and missed it at sign-off by 0.035 to 0.051 ns on ``u_lms.g_tap[0].correction_i[17]`` to ``u_lms.overflow``, where an inv_2 drives 146 fF into a nor3_1 at 0.8 ns slew. Sign-off scales every net's capacitance by 1.12 at the slow corner (its SPEF has ``*C_UNIT 1.12 PF``), while the router's extraction is nominal. Exact pricing and a larger area allowance for the routed repair changed nothing. The new stage 12_max_rc reads the nominal extraction back with the capacitance unit scaled as sign-off does and repairs in rounds: -0.112, +0.005 and +0.053 ns there, and +0.073 ns at sign-off.

The frozen check then failed on 96 pin places and 71 order changes, because the pin placer spread the pins by the new placement. The grade's pins stage now copies every signal pin of release 1.0 from its DEF, and the PINS section of the grade's final DEF equals release 1.0's. With the copied pins a repair hung the cfg_rst_n synchronizer on the port beside its buffer, which the port-buffer check failed; the port nets are now kept dont_touch after buffer_ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - Release 2.0 (this run)
   * - period
     - 6.944 ns
     - 6.25 ns
   * - setup slack, slow
     - +0.342 ns
     - +0.073 ns
   * - hold slack
     - +0.055 ns (fast)
     - +0.067 ns
   * - clk insertion and skew, slow
     - 1.873 to 2.582 ns, 0.472 ns
     - 1.406 to 2.036 ns, 0.441 ns
   * - clk insertion and skew, fast
     - 0.769 to 1.130 ns, 0.256 ns
     - 0.610 to 0.942 ns, 0.242 ns
   * - power on the workload, typical
     - 26.99 mW at 144 MHz
     - 34.29 mW at 160 MHz
   * - cells at synthesis
     - 31,309
     - 32,632
   * - cells in the final DEF, without fill and decap
     - 36,961
     - 41,383
   * - utilization, final
     - 55.65%
     - 58.31%
   * - throughput
     - 4,000 symbols in 32,000 cycles
     - the same

Views and models
----------------

The views were built from the grade's final database and the run's parasitics. Against the LEF of release 1.1 (byte for byte that of release 1.0, run 18), all 129 pins have the same direction, use, layers and shapes in the same order, and the size is the same; the antenna figures and obstructions differ. The model check passed with its bar of 10 ps, derived in run 15 before these figures were seen, and rejected the slow model at the fast corner. The late output arcs that sit 4 to 5 ps off in release 1.1 were not traced in this run.

Not run or not met
------------------

- ``make signoff`` of releases 1.0, 1.1 and 2.0 from a clean checkout was not run.
- Placed timing within 5% of the period before routing was not met (above).
- A new mutant survives on the grade's copy: the round term ``step_select[index] & extended_r[index+9]`` of ``u_lms.g_tap[0].round_r`` stuck at 0 (patch 4_step_select). The bench is locked, so no test was added, and the other survivor (``u_smp.in_valid_q`` never reset) is that of release 1.0.
- The saturation cases that the locked bench could run from new files (a set and a clear of 0x13 in one cycle, resets during a write to 0x13, both resets with the flag set, NTAPS 16) were not added.
