Release 3.0: release sign-off of ``beq_lp``
==========================================

We ran ``signoff run signoff/beq_lp.toml --release -j 8`` on the layout of run 34 (final DEF sha256 24d85393, commit 5ffc8f7 for everything that builds it). The release bars accept nothing open, and the run compared every recorded figure of run 34::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 296 s
    PASS  power        4 of 4 items passed, 702 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_lp: 31 passed; not applicable: rebuilt, levels, faults

The lock check compared the project with the locked limits, bench and workload and found them unchanged, and signoff/pending holds only release 2.2's two rows. The DRC ran the kit's deck without its extra rules, which the command leaves out for a release of over 10,000 cells.

Not run: ``make signoff`` of all six releases from a clean checkout.
