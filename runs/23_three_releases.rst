Clean-checkout sign-off of releases 1.0, 1.1 and 2.0
====================================================

We cloned main at commit 2c25dae into an empty folder, with no build folder, and ran ``make signoff THREADS=8`` there, without ``--record``, so that each sign-off compared its figures with runs/signoff.csv. It synthesized release 1.0 and built it to GDS, signed it off, built its views from that run's parasitics and ran the own scripts on its layout; then did the same for the ECO of release 1.1 and for the grade of release 2.0. It took 54 minutes on 8 threads, and make returned 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_sat: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_160: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check reads the locked limits beside the checkout, and a clone outside the project's own folder has none, so it is not applicable there. It passed in the working tree in runs 21 (``beq_160``) and 18 (``beq``, ``beq_sat``), on the same configuration files.

.. list-table::
   :header-rows: 1

   * - Own script
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - final DEF, sha256
     - 1e8334be, as in run 12
     - b873b2af, as in run 18
     - 7e34fd3b, as in run 21
   * - clock report, slow corner
     - 1.873 to 2.578 ns, skew 0.468 ns
     - 1.873 to 2.582 ns, skew 0.472 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
   * - clock report, fast corner
     - 0.769 to 1.130 ns, skew 0.255 ns
     - 0.769 to 1.130 ns, skew 0.256 ns
     - 0.659 to 1.067 ns, skew 0.309 ns
   * - utilization (band 50% to 62%)
     - 55.60%
     - 55.65%
     - 57.81%
   * - model check, worst difference (bar 10 ps)
     - -5 ps, ``scan_out[7]`` setup
     - -5 ps, ``scan_out[7]`` setup
     - -2 ps, ``scan_out[0]`` hold
   * - model check, bad input
     - rejected
     - rejected
     - rejected
   * - scan flush
     - PASS, 9 chains, 2,731 flops
     - PASS, 9 chains, 2,739 flops
     - PASS, 9 chains, 2,914 flops
   * - four-state reset check
     - PASS, 2,209 samples known
     - PASS
     - PASS

Each clock report passed insertion within 2.7 ns and skew within 0.6 ns at both corners, and release 1.1's net finder rejected its wrong limit.

CI on the floorplan check
-------------------------

CI on a clean clone of commit 2867007, run beside this sign-off, failed the grade's placed floorplan check: eight chains stopped after 2 to 339 flops and 1,892 flops were left out::

    FAIL scan chain 2 runs from scan_in[2] to scan_out[2] through 2 flops
    FAIL every scan flop is on a chain (2914 flops, 1892 left out)

The setup repair at placement of run 21 had buffered flop outputs that also feed the next scan input with inverter pairs (``rebuffer7669`` and ``rebuffer7672`` between ``u_lms.g_tap[0].step_select[3]`` and the scan input of ``step_select[6]``), and the tracer refused every inverter. The scan flush on the final netlist had passed, so the chains were whole. The tracer now follows inverters with their parity and fails a chain whose data arrives inverted at a scan input or at ``scan_out`` (commit 596da6b). All nine chains of the grade pass, those of release 1.0 pass as before, and a new bad case, an inverter put ahead of one flop's scan input, is rejected::

    FAIL scan chain 2 is inverted ahead of u_bank.active$_DFFE_PP0P_
    floorplan check rejected the inverted scan chain, as it must

CI then passed on a clean clone of commit 596da6b in 8 minutes 41 seconds. The floorplan check is not part of ``make signoff``, so this sign-off stands for 596da6b as well.
