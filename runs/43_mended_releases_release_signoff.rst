Release sign-off of releases 3.0 and 4.0 on the mended RTL
==========================================================

On the layouts of run 42 (final DEFs 06356bfd and d5d70678), in the same clean checkout with the records of runs 41 and 42, we ran ``signoff run signoff/beq_lp.toml --release`` and ``signoff run signoff/beq_t16.toml --release`` side by side on 6 and 5 threads::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_lp: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_t16: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open in either run, and signoff/pending holds only the two ``tool:`` rows of release 2.2. As the command notes, a release run of over 10,000 cells leaves out the kit's extra DRC rules. The whole sign-offs of runs 41 and 42 ran them, with no marker.
