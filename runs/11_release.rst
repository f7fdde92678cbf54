Release sign-off
================

The release bars were applied to the layout of run 10 in the same clean checkout, once that run's figures stood in ``runs/signoff.csv`` (commit 9312811, whose RTL, constraints, flow and sign-off configuration are those of 3a861b3). The layout was not rebuilt. We ran::

    signoff run signoff/beq.toml --release -j 8 --out build/signoff/release

The pending list is empty, so nothing could stand open. The run compared every recorded figure with the record, and all 20 lay within their 2% band (all equal)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took about 9 minutes. Run 12 later found that this sign-off read the flow platform's older cell library, and run 13 repeats the release on the layout of run 12. ``make signoff`` of run 10 stands for the release's own scripts, since nothing that the layout or the sign-off reads has changed since.

Not checked
-----------

The release run notes what it leaves out, and these stand as in run 10:

- Density, which run 08 records for the same GDS.
- The kit's extra DRC rules, which the sign-off leaves out for a release of over 10,000 cells. The SRAMs are black boxes in the deck.
- 249 of 9,705 RTL compare points on random cycles, and the two surviving mutants of run 05.
- Static IR with ideal supplies at the assumed TopMetal2 crossings, and power from an activity run without cell delays, so glitch power is left out.
