Clean-checkout sign-off of releases 1.0 to 4.0
==============================================

We cloned main at commit c40f518 into an empty folder, with no build folder, and ran ``make signoff THREADS=8`` there, without ``--record``, so that each sign-off compared its figures with runs/signoff.csv. The target now builds the seven layouts one after the other on 8 threads and then runs the sign-offs in four chains side by side on 4 threads each: release 1.0 then 1.1, releases 2.0, 2.1 and 3.0, release 2.2, and release 4.0. Each release got its whole sign-off, its views from that run's parasitics and the own scripts on its layout. The release sign-off of release 4.0 (run 40) and a CI run shared the machine for the first hour, and a second CI run for 17 minutes near the end.

The layouts took 1,582 s (20:52 to 21:19), and every final DEF came out byte for byte as recorded:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, sha256
     - Recorded in
   * - 1.0
     - 1e8334be
     - run 12
   * - 1.1
     - b873b2af
     - run 18
   * - 2.0
     - 7e34fd3b
     - run 21
   * - 2.1
     - 2302faac
     - run 25
   * - 2.2
     - 05704459
     - run 28
   * - 3.0
     - 24d85393
     - run 34
   * - 4.0
     - d4334cda
     - run 38

The sign-off chains took 9,647 s (161 minutes, 21:19 to 23:59), so the whole target took 11,229 s (187 minutes), against 220 minutes for six releases one after the other in run 36. The longest chain was the second (releases 2.0, 2.1 and 3.0). make returned 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS beq_sat: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS beq_160: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS beq_rev: 30 passed; not applicable: lock, rebuilt, levels, faults
    OPEN  goals        6 of 8 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: ...]
            fail cells_removed: 2 (at most 0) [open: tool: ...]
    SIGNOFF OPEN beq_adapt (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS beq_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS beq_t16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every record check passed (22 of 22 items each), so each release's figures are those of its recorded run. Release 2.2 is open only on the two goals that the command counts wrongly for a metal-only change (run 28). The lock check is not applicable in a clone outside the project's folder, and it passed in the working tree on the same configuration files (runs 38 and 40).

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
   * - 4.0 (``beq_t16``)
     - 36,706
     - +0.2975
     - +0.0775
     - 27.82

Own scripts
-----------

Every own script passed on every layout:

* clock report at both corners, insertion delay within 2.7 ns and skew within 0.6 ns, for all seven
* utilization: 55.60% (1.0), 55.65% (1.1), 57.81% (2.0), 58.51% (2.1), 58.51% (2.2), 59.57% (3.0) and 56.56% (4.0)
* model check of the views within 10 ps, and the slow model rejected at the fast corner, for all seven
* scan flush with 0 mismatches and the four-state check with 2,209 output samples known, for all seven
* release 1.1: the net finder's bad limit rejected
* releases 2.1, 2.2, 3.0 and 4.0: the spare check with its bad copies rejected, and the proof of the revision field with its wrong-tie copy refuted
* release 2.2: the mask compare with its moved copy rejected
* release 3.0: the LEF against release 2.1's, with the same pins and 697 lines of antenna figures differing
* release 4.0: the floorplan check with release 1.0's pin order (22, 33 and 72 pins on the west, east and north edges), and the final pins equal to the placed ones

Not run or open
---------------

* The sign-offs ran in four chains side by side, the first time ``make signoff`` did so. Release 3.0 follows release 2.1 in its chain, because it compares its LEF with the views of release 2.1.
* Release 2.2 stays open on its two ``tool:`` goals.
