Release sign-off of release 2.2
===============================

We ran ``signoff run signoff/beq_adapt.toml --release -j 8`` in the working tree at commit c1b939b, on the ECO's layout of run 28 (final DEF sha256 05704459). It failed on the two goals that stand open with a ``tool:`` reason, since the release bars accept nothing open, and every other check passed with the figures within the record, in 21 minutes::

    PASS  frozen       10 of 10 items passed, 306 s
    PASS  drc          3 of 3 items passed, 974 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        6 of 8 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: the figure counts a cell only while one of its pins is on a net, ...]
            fail cells_removed: 2 (at most 0) [open: tool: as for cells_added, ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL beq_adapt (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Setup slack +0.0659 ns at the slow corner, hold +0.0693 ns at the fast corner, 33.53 mW on the workload, as recorded in run 28. The goals on cells resized and moved read 0, and nets rerouted 23. The cells added and removed read 2 and 2 for the two ``REVISION`` tie pairs whose nets moved, where no cell was added or removed (run 28). Release 2.2 is therefore not released by the command's bars. The kit's extra DRC rules were left out by the release check for a design of this size, and density was not checked.
