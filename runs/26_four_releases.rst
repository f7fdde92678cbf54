Clean-checkout sign-off of releases 1.0, 1.1, 2.0 and 2.1
=========================================================

We cloned main at commit 5b65667 into an empty folder, with no build folder, and ran ``make signoff THREADS=8`` there, without ``--record``, so that each sign-off compared its figures with runs/signoff.csv. It built and signed off release 1.0, the ECO of release 1.1, the grade of release 2.0 and the ECO of release 2.1, each with its views from that run's parasitics and the own scripts on its layout. It took 148 minutes on 8 threads, beside CI and the mutant proofs for part of the time, and make returned 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_sat: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_160: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_rev: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder. It passed in the working tree on the same configuration files (run 25 and the function checks of run 24). The bench of this commit is the one with five core shifts in the set-and-clear sweep, so the bench, gatesim, coverage and mutant checks of every release ran on the final bench.

.. list-table::
   :header-rows: 1

   * - Own script
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
   * - final DEF, sha256
     - 1e8334be, as in run 12
     - b873b2af, as in run 18
     - 7e34fd3b, as in run 21
     - 2302faac, as in run 25
   * - clock report, slow corner
     - 1.873 to 2.578 ns, skew 0.468 ns
     - 1.873 to 2.582 ns, skew 0.472 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
   * - clock report, fast corner
     - 0.769 to 1.130 ns, skew 0.255 ns
     - 0.769 to 1.130 ns, skew 0.256 ns
     - 0.659 to 1.067 ns, skew 0.309 ns
     - 0.659 to 1.067 ns, skew 0.308 ns
   * - utilization (band 50% to 62%)
     - 55.60%
     - 55.65%
     - 57.81%
     - 58.51%
   * - model check, worst difference (bar 10 ps), bad input
     - -5 ps, rejected
     - -5 ps, rejected
     - -2 ps, rejected
     - -2 ps, rejected
   * - scan flush
     - PASS, 9 chains, 2,731 flops
     - PASS, 9 chains, 2,739 flops
     - PASS, 9 chains, 2,914 flops
     - PASS, 9 chains, 2,914 flops
   * - four-state reset check
     - PASS, 2,209 samples known
     - PASS
     - PASS
     - PASS
   * - spare check and its two bad copies
     -
     -
     -
     - PASS, both rejected
   * - revision field proof and its wrong-tie copy
     -
     -
     -
     - exit 0, and exit 1 on the copy

Coverage and mutants were those of run 24 in every release: 100% of lines and 99.43%, 99.72%, 99.73% and 99.73% of branches, and 28, 28, 29 and 29 of 30 mutants.

LEF of release 2.1
------------------

Against the LEF of release 2.0 from the same run, the LEF of release 2.1 has the same 129 pins in the same order, with the same direction, use, layers and shapes, the same size and the same obstructions. Two lines differ, the partial metal antenna area and side area of ``sym_q[6]`` on Metal3::

    <     ANTENNAPARTIALMETALAREA 2.103000 LAYER Metal3 ;
    >     ANTENNAPARTIALMETALAREA 1.911000 LAYER Metal3 ;

The ECO's incremental route rewired that output's net (its routing statement in the final DEF grew from six lines to eight), so the abstract's antenna figure moved with it. The chip reads the figure for its own antenna check. Nothing else of the abstract moved.

CI
--

CI on clean clones of commits a230ba7 and effb2d0, with an empty HOME, passed in 21 and 19 minutes, each while a sign-off ran beside it. It now runs the lock, design, bench, coverage and mutant checks of ``beq_rev`` and the saturation probe with its bad copy.
