Release sign-off of release 2.1
===============================

We ran ``signoff run signoff/beq_rev.toml --release -j 8`` in the working tree at commit effb2d0, on the ECO's layout of run 25, whose final DEF (sha256 2302faac) run 26 rebuilt byte for byte from a clean checkout. It passed with nothing open and the figures within the record, in 20 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 920 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_rev: 31 passed; not applicable: rebuilt, levels, faults

Setup slack +0.0659 ns at the slow corner, hold +0.0693 ns at the fast corner, 33.53 mW on the workload, as recorded in run 25. The pending list is empty. As for the earlier releases, the kit's extra DRC rules were left out by the release check for a design of this size, and density was not checked.
