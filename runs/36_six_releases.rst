Clean-checkout sign-off of releases 1.0 to 3.0
==============================================

We cloned main at commit daf5565 into an empty folder, with no build folder, and ran ``make signoff THREADS=8`` there, without ``--record``, so that each sign-off compared its figures with runs/signoff.csv. It built and signed off release 1.0, the ECO of release 1.1, the grade of release 2.0, the ECO of release 2.1, the metal-only ECO of release 2.2 and the layout of release 3.0, each with its views from that run's parasitics and the own scripts on its layout. It took 220 minutes on 8 threads (12:04 to 15:44), with other work on four threads beside it for the first 45 minutes, and make returned 0::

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
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_lp: 30 passed; not applicable: lock, rebuilt, levels, faults

Every record check passed, so each release's figures are those of its recorded run. Release 2.2 is open only on the two goals that the command counts wrongly for a metal-only change (run 28). The lock check is not applicable in a clone outside the project's folder, and it passed in the working tree on the same configuration files (runs 28 and 35). The crossing check passed on each final netlist.

The sign-off's figures, as the run printed them:

.. list-table::
   :header-rows: 1

   * - Release
     - Cells after synthesis
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - 1.0 (``beq``)
     - 31,027
     - +0.343
     - +0.055
     - 26.92
   * - 1.1 (``beq_sat``)
     - 31,309
     - +0.342
     - +0.055
     - 26.99
   * - 2.0 (``beq_160``)
     - 32,632
     - +0.066
     - +0.069
     - 33.52
   * - 2.1 (``beq_rev``)
     - 32,422
     - +0.066
     - +0.069
     - 33.53
   * - 2.2 (``beq_adapt``)
     - 32,339
     - +0.066
     - +0.069
     - 33.53
   * - 3.0 (``beq_lp``)
     - 31,904
     - +0.090
     - +0.022
     - 27.96

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Own script
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
     - Release 3.0
   * - final DEF, sha256
     - 1e8334be, as in run 12
     - b873b2af, as in run 18
     - 7e34fd3b, as in run 21
     - 2302faac, as in run 25
     - 05704459, as in run 28
     - 24d85393, as in run 34
   * - clock report, slow corner
     - 1.873 to 2.578 ns, skew 0.468 ns
     - 1.873 to 2.582 ns, skew 0.472 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.476 to 2.173 ns, skew 0.496 ns
   * - clock report, fast corner
     - 0.769 to 1.130 ns, skew 0.255 ns
     - 0.769 to 1.130 ns, skew 0.256 ns
     - 0.659 to 1.067 ns, skew 0.309 ns
     - 0.659 to 1.067 ns, skew 0.308 ns
     - 0.659 to 1.067 ns, skew 0.308 ns
     - 0.645 to 0.994 ns, skew 0.257 ns
   * - utilization (band 50% to 62%)
     - 55.60%
     - 55.65%
     - 57.81%
     - 58.51%
     - 58.51%
     - 59.57%
   * - model check, worst difference (bar 10 ps), bad input
     - -5 ps, rejected
     - -5 ps, rejected
     - -2 ps, rejected
     - -2 ps, rejected
     - -2 ps, rejected
     - -3 ps, rejected
   * - scan flush
     - PASS, 9 chains, 2,731 flops
     - PASS, 9 chains, 2,739 flops
     - PASS, 9 chains, 2,914 flops
     - PASS, 9 chains, 2,914 flops
     - PASS, 9 chains, 2,914 flops
     - PASS, 9 chains, 2,914 flops
   * - four-state reset check
     - PASS, 2,209 samples known
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - spare check and its bad copies
     -
     -
     -
     - PASS, 57 clusters, largest 134.6 um (limit 150 um), both rejected
     - PASS with the used list, largest 134.6 um to a cluster and 235.2 um to an unused spare of one type (limit 280 um), all four rejected
     - PASS, 59 clusters, largest 134.1 um, both rejected
   * - revision field proof and its wrong-tie copy
     -
     -
     -
     - exit 0, and exit 1 on the copy
     - exit 0 on the final netlist, and exit 1 on the copy
     - exit 0 on 0x0030, and exit 1 with bit 4 on the wrong tie
   * - slack of the mode register and of the new path
     -
     -
     -
     -
     - +1.191 ns (+1.397 ns in 2.1), +0.919 ns (read of bit 9 +0.258 ns)
     -
   * - mask compare and its moved cell
     -
     -
     -
     -
     - 8 masks differ (Via1 to Metal5), no base layer; the moved copy rejected
     -
   * - slack of each unit, power by unit, LEF against release 2.1's
     -
     -
     -
     -
     -
     - worst unit ``u_fir`` +0.090 ns; 27.957 mW on the final DEF (clock network 7.00, flops 7.52, logic 12.52, macros 0.92); pins as in release 2.1, 697 lines of antenna figures differ

The LEF of release 2.2 from this run is byte for byte that of release 2.1 from the same run.

Not run: the release runs (runs 13, 19, 21, 27, 30 and 35 stand for them), the density deck, and the mutant proofs, which are outside ``make signoff``.
