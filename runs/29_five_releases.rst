Clean-checkout sign-off of releases 1.0 to 2.2
==============================================

We cloned main at commit 0849a09 into an empty folder, with no build folder, and ran ``make signoff THREADS=8`` there, without ``--record``, so that each sign-off compared its figures with runs/signoff.csv. It built and signed off release 1.0, the ECO of release 1.1, the grade of release 2.0, the ECO of release 2.1 and the metal-only ECO of release 2.2, each with its views from that run's parasitics and the own scripts on its layout. It took 182 minutes on 8 threads, beside CI and the release run of ``beq_adapt`` for part of the time, and make returned 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS beq_sat: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS beq_160: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS beq_rev: 30 passed; not applicable: lock, rebuilt, levels, faults
    OPEN  goals        6 of 8 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: ...]
            fail cells_removed: 2 (at most 0) [open: tool: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN beq_adapt (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Every record check passed. Release 2.2 is open only on the two goals that the command counts wrongly for a metal-only change (run 28). The lock check is not applicable in a clone outside the project's folder, and it passed in the working tree on the same configuration files (run 28).

.. list-table::
   :header-rows: 1

   * - Own script
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - final DEF, sha256
     - 1e8334be, as in run 12
     - b873b2af, as in run 18
     - 7e34fd3b, as in run 21
     - 2302faac, as in run 25
     - 05704459, as in run 28
   * - clock report, slow corner
     - 1.873 to 2.578 ns, skew 0.468 ns
     - 1.873 to 2.582 ns, skew 0.472 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
   * - clock report, fast corner
     - 0.769 to 1.130 ns, skew 0.255 ns
     - 0.769 to 1.130 ns, skew 0.256 ns
     - 0.659 to 1.067 ns, skew 0.309 ns
     - 0.659 to 1.067 ns, skew 0.308 ns
     - 0.659 to 1.067 ns, skew 0.308 ns
   * - utilization (band 50% to 62%)
     - 55.60%
     - 55.65%
     - 57.81%
     - 58.51%
     - 58.51%
   * - model check, worst difference (bar 10 ps), bad input
     - -5 ps, rejected
     - -5 ps, rejected
     - -2 ps, rejected
     - -2 ps, rejected
     - -2 ps, rejected
   * - scan flush
     - PASS, 9 chains, 2,731 flops
     - PASS, 9 chains, 2,739 flops
     - PASS, 9 chains, 2,914 flops
     - PASS, 9 chains, 2,914 flops
     - PASS, 9 chains, 2,914 flops
   * - four-state reset check
     - PASS, 2,209 samples known
     - PASS
     - PASS
     - PASS
     - PASS
   * - spare check and its bad copies
     -
     -
     -
     - PASS, both rejected
     - PASS with the used list, largest 235.2 um (limit 280 um), all four rejected
   * - revision field proof and its wrong-tie copy
     -
     -
     -
     - exit 0, and exit 1 on the copy
     - exit 0 on the final netlist, and exit 1 with bit 1 on the wrong tie
   * - slack of the mode register and of the new path
     -
     -
     -
     -
     - +1.191 ns (+1.397 ns in 2.1), +0.919 ns
   * - mask compare and its moved cell
     -
     -
     -
     -
     - 8 masks differ (Via1 to Metal5), no base layer; the moved copy rejected

The LEF of release 2.2 from this run is byte for byte that of release 2.1 from the same run.

CI
--

CI on a clean clone of commit 0849a09, with an empty HOME, passed in 18 minutes while this run went on beside it. It runs the function checks of the four patched copies side by side on four threads each, with those of ``beq_adapt`` added. The clone of commit 35105e5, which ran them one after the other, took 25 minutes beside a sign-off.
