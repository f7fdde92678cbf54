Both releases again, against the record
=======================================

After run 16 the ECO script was changed to trace its scan chains before it saves the database, and the net finder gained its bad input (commit 20439a5). ``make signoff`` then ran again in a fresh clone of commit 2b2609b, with an empty build folder and without ``--record``, so that the sign-off of ``beq_sat`` compared its figures with those that run 16 had recorded. It took 40 minutes on 8 threads, and every step passed::

    SIGNOFF PASS beq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_sat: 31 passed; not applicable: rebuilt, levels, faults
    net finder rejected the wrong limit, as it must
    MODEL CHECK PASS every arc within 10 ps
    model check rejected the slow model at the fast corner, as it must
    FLUSH PASS
    FOURSTATE PASS

Both final DEF files have the checksums of run 16 (1e8334be for release 1.0, b873b2af for release 1.1), so every figure of run 16 stands for this run. The views of both releases were built from a clean tree, and their manifests name commit 2b2609b with no uncommitted change. The LEF of release 1.1 again equals that of release 1.0, byte for byte.
