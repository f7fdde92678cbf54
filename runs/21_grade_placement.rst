Release 2.0: setup repair at placement
======================================

Run 20 left the placed grade outside the target of timing within about 5% of the period before routing. Its record quoted -1.213 ns from ``u_fir.summing_first`` into ``u_fir.y_i``, but that report came from a placement made before the pins were copied from release 1.0. On the placement that run 20 signed off, ``make grade-classes`` reads 116 failing endpoints and a worst slack of -2.83 ns::

    count     worst  start group -> end group
    14       -2.818  u_fir.y_i[*] -> u_err.power_q[*]
    38       -0.532  u_lms.read_pointer[*] -> u_lms.g_tap[*].correction_i[*]
    2        -0.492  u_fir.summing_first -> u_fir.y_i[*]
    37       -0.443  u_lms.read_pointer[*] -> u_lms.g_tap[*].correction_r[*]
    12       -0.300  u_fir.tap_select[*] -> u_fir.product_r[*][*]

Cause
-----

The worst path is the squarer of the error unit, ``|y|^2`` into ``u_err.power_q``. Its cells stood on both sides of the odd history SRAM (y = 624 um below the macro, y = 839 um above it, at x = 1,400 to 1,490 um), and the path crossed the macro six times, each crossing a 210 um wire of 40 to 50 fF on a size-1 gate::

    rebuffer6217/X (sg13g2_buf_4)       0.650   (1103, 839)
    _56558_/Y (sg13g2_xnor2_1)          1.027   (1409, 624)
    _58519_/Y (sg13g2_a22oi_1)          2.212   (1421, 631)   0.050 pF, 0.684 ns slew
    _58542_/Y (sg13g2_a21oi_1)          2.570   (1432, 843)
    _58562_/Y (sg13g2_nor2b_1)          3.770   (1433, 624)   0.044 pF
    _58564_/Y (sg13g2_xnor2_1)          4.504   (1431, 839)
    u_err.power_q[23]/D                 8.504   required 5.686, slack -2.818

The logic itself meets 6.25 ns: the same class does not appear when the final layout of release 1.1 is timed at 6.25 ns. The other classes are fanout and depth that the tree stage's repair had closed in run 20.

Fix
---

The grade's placement stage now ends on a setup repair with ideal clocks (``place_setup_margin`` of 0 in flow/grade_160.tcl), run on the legal rows and followed by a second legalization. A first attempt repaired before legalization, and the legalizer then moved repair buffers up to 220 um, leaving -0.85 ns. On legal rows the repair sizes, buffers and moves cells along the late paths, and nothing moves in the second legalization. The squarer then stands below the macro, with one crossing from ``u_fir.y_q`` at the start of the path. Releases 1.0 and 1.1 set no margin, and their final DEFs keep checksums 1e8334be and b873b2af.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (final DEF 1506a415)
     - This run (commit dd521be, final DEF 7e34fd3b)
   * - placed, ideal clocks, slow corner
     - -2.83 ns, 116 failing endpoints
     - +0.26 ns, none failing
   * - tree stage, slow setup and fast hold
     - +0.075 ns, +0.055 ns
     - +0.089 ns, +0.059 ns
   * - detailed route, slow setup
     - -0.156 ns
     - -0.115 ns
   * - last stage, slow setup
     - +0.053 ns
     - +0.017 ns
   * - sign-off setup and hold
     - +0.073 ns, +0.067 ns
     - +0.066 ns, +0.069 ns
   * - clk insertion and skew, slow
     - 1.406 to 2.036 ns, 0.441 ns
     - 1.538 to 2.141 ns, 0.402 ns
   * - clk insertion and skew, fast
     - 0.610 to 0.942 ns, 0.242 ns
     - 0.659 to 1.067 ns, 0.309 ns
   * - power on the workload, typical
     - 34.29 mW
     - 33.52 mW
   * - cells in the final DEF, without fill and decap
     - 41,383
     - 40,180
   * - utilization, final
     - 58.31%
     - 57.81%
   * - static IR drop, worst rail
     - 0.0747% (VSS)
     - 0.0998% (VSS, 1.20 mV)

Sign-off
--------

``make grade-signoff THREADS=8 GRADE_SIGNOFF_FLAGS=--record`` in the working tree at commit dd521be rewrote the figures of ``beq_160`` in runs/signoff.csv. It took 20 minutes::

    SIGNOFF PASS beq_160: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: power_mw=33.524 setup_slack_ns=0.065557 hold_slack_ns=0.069364
    PASS insertion delay within 2.7 ns and skew within 0.6 ns      (slow and fast)
    utilization 57.81% (band 50% to 62%)
    MODEL CHECK PASS every arc within 10 ps
    model check rejected the slow model at the fast corner, as it must
    scan flush check: PASS on final: 9 chains, 2914 flops
    four-state reset check: PASS on flow_final: 2209 output samples known

Coverage is 100% of lines and 99.7% of branches, 28 of 30 mutants and 20 of 20 control mutants are caught, and 252 of 10,254 RTL compare points rest on random cycles. The worst model difference is -2 ps. The placed netlist is proven equal to the RTL in 46 s. The LEF of the views has the same 129 pins as that of release 1.1 (and 1.0), in the same order with the same direction, use, layers and shapes, and the same size; only the antenna figures differ.

The release sign-off, ``signoff run signoff/beq_160.toml --release``, then ran on the same layout at commit c52e99a, with the record written above, on 8 threads in 10 minutes::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_160: 31 passed; not applicable: rebuilt, levels, faults

Release 2.0 against release 1.1
--------------------------------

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
     - +0.066 ns
   * - hold slack
     - +0.055 ns (fast)
     - +0.069 ns
   * - clk insertion and skew, slow
     - 1.873 to 2.582 ns, 0.472 ns
     - 1.538 to 2.141 ns, 0.402 ns
   * - clk insertion and skew, fast
     - 0.769 to 1.130 ns, 0.256 ns
     - 0.659 to 1.067 ns, 0.309 ns
   * - power on the workload, typical
     - 26.99 mW at 144 MHz
     - 33.52 mW at 160 MHz
   * - cells at synthesis
     - 31,309
     - 32,632
   * - cells in the final DEF, without fill and decap
     - 36,961
     - 40,180
   * - utilization, final
     - 55.65%
     - 57.81%
   * - path classes at 6.25 ns
     - 408 failing endpoints, worst -0.352 ns (final layout, the grade's constraints)
     - none failing, placed (+0.26 ns) or signed off (+0.066 ns)

Not run or not met
------------------

- Sign-off setup slack is 7 ps thinner than in run 20, although every stage up to global route reads better. The thinnest path is now the read of ``u_bank.u_bank2.u_sram`` into ``u_bank.capture2[2]`` (+0.0656 ns at the slow corner), the SRAM read class whose budget at 6.25 ns is about 0.1 ns with balanced clocks. The thinnest path of run 20 was not kept, so the cause of the 7 ps was not traced.
- The survivor of patch 4 (``u_lms.g_tap[0].round_r``) stays, since the bench is locked.
