Release sign-off of release 1.1
===============================

The release bars were applied to the ECO's layout of run 16 in the same clean checkout, once that run had written the figures of ``beq_sat`` to ``runs/signoff.csv``. The layout was not rebuilt. We ran::

    signoff run signoff/beq_sat.toml --release -j 8 --out build/signoff/sat_release

The pending list is empty, so nothing could stand open. Every recorded figure lay within its band of the record (all equal), and the frozen check and the goals of the ECO passed again::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 8 changes
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_sat: 31 passed; not applicable: rebuilt, levels, faults

It took about 13 minutes. The own scripts of run 16 stand for the release, since nothing that the layout or the sign-off reads changed in between.

Not checked
-----------

The release run notes what it leaves out, as for release 1.0 (run 13):

- Density, which run 08 records for release 1.0. The ECO adds cells in place of fill and puts fill back beside them.
- The kit's extra DRC rules, which the sign-off leaves out for a release of over 10,000 cells. The SRAMs are black boxes in the deck and in LVS.
- 253 of 9,729 RTL compare points on random cycles, and the two surviving mutants of release 1.0.
- The crossing check does not search the shift mode, and takes the ``rst_n`` entry for that mode on its reason alone.
- Static IR with ideal supplies at the assumed TopMetal2 crossings, and power from an activity run without cell delays, so glitch power is left out.
