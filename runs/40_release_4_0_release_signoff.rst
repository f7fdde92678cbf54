Release 4.0: release sign-off
=============================

The release bars of ``beq_t16`` were run on the layout of run 38 (final DEF sha256 d4334cda), which ``make signoff`` from a clean checkout rebuilt byte for byte (run 39), at commit c40f518 with nothing open for ``beq_t16`` in ``signoff/pending``::

    signoff run signoff/beq_t16.toml --release -j 4 --out build/signoff/t16_release

It ran beside the clean checkout's layout builds and sign-off chains and a CI run, so its times are long::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 2088 s
    PASS  drc          3 of 3 items passed, 2088 s
    PASS  power        4 of 4 items passed, 2279 s
    PASS  ir           2 of 2 items passed, 2404 s
    PASS  rtl          7 of 7 items passed, 2636 s
    PASS  mutants      2 of 2 items passed, 2695 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_t16: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure matched run 38's record: setup +0.2975 ns, hold +0.0775 ns, 27.825 mW, die 2,017,395 um2 within the goal of 2,017,396 um2. As a release of over 10,000 cells, the kit's extra DRC rules were not run, and density is not checked by the command (*Integration of Neemuch-BEQ*, section Release 4.0, gives the density deck's figures). The RTL check left 457 of 11,304 compare points on random cycles, as in run 38.
