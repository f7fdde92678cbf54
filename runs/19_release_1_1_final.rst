Release sign-off of release 1.1, on the layout of run 18
========================================================

The release bars were applied again to the ECO's layout of run 18, in its clean checkout of commit 2b2609b, with the record of run 16 committed. The layout was not rebuilt::

    signoff run signoff/beq_sat.toml --release -j 8 --out build/signoff/sat_release

Nothing stood open, every recorded figure equalled the record, and the frozen check and the goals passed::

    PASS  frozen       7 of 7 items passed, 196 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_sat: 31 passed; not applicable: rebuilt, levels, faults

It took about 14 minutes. It leaves out what run 17 lists: density, the kit's extra DRC rules, the inside of the SRAMs, the shift mode in the crossing search, 253 RTL compare points on random cycles and glitch power.

CI
--

``make ci`` from a clean clone of commit 64d3fa3, run as ``.ci/run`` with an empty HOME, passed in 5 minutes. It now runs the lock, design, bench, coverage and mutant checks on the patched copy of release 1.1 and its model self-test, beside those of release 1.0.
