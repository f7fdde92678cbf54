Clean-checkout sign-off of releases 3.0 and 4.0 with the clone merge
=====================================================================

We cloned main at commit be9cbc9, which holds the clone merge of the revision-field proof and the records of runs 41 and 42, into an empty folder beside the lock, and ran ``make signoff THREADS=8`` there without ``--record``, so that both sign-offs compared their figures with runs/signoff.csv. Nothing else ran on the machine.

The layouts took 298 s and came out byte for byte as recorded: release 3.0's final DEF sha256 06356bfd (run 41) and release 4.0's d5d70678 (run 42). The two sign-offs ran side by side on 7 threads each::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_lp: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_t16: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on both layouts, and each bad input was rejected:

* clock report at both corners, utilization (59.62% and 56.85%), model check with the slow model rejected at the fast corner, scan flush and four-state check
* release 4.0's floorplan check with release 1.0's pin order (86 of 86)
* spare check with its two bad copies (59 and 67 clusters)
* revision-field proof on both: equivalent, with the wrong-tie copy refuted. On release 4.0 the netlist copy merged its 18 gate clones, and the merge refused a clone whose enable was tied to its clock
* unit slack and power by unit

The target ended with exit status 0 in 32 minutes (layouts 5, sign-off chains 27). This is the run at which releases 3.0 and 4.0 are signed off on the mended RTL.

Not run or open
---------------

* The RTL checks leave 258 of 10,491 (release 3.0) and 379 of 11,541 (release 4.0) compare points on random cycles.
* Release 3.0's LEF is not compared with release 2.1's views, as in run 41.
