Density of the final GDS
========================

The block's GDS holds no fill, and the sign-off run does not judge density. We ran the kit's density deck once on the final GDS so that chip integration knows each rule's figure and what the fill must add. This is a record, not a check of the block's own: ``make density`` fails only when the deck or its results cannot be read, never because the block misses a rule.

The GDS is the copy of ``build/flow/final.gds`` taken at commit 9b3425a (SHA-256 cd3f97d6), the final layout of run 12, top cell ``beq``, die 1646.88 x 1107.54 um. It holds no prBoundary or EdgeSeal shape, so the deck takes the layout extent as the chip area. That extent is the die of the DEF, 1,823,985 um2.

Commands
--------

::

    make density
    make density-bad

The target copies the GDS and the head of the DEF into ``build/density/``, runs the kit's ``run_drc.py`` with ``--density_only`` on 4 threads, and then ``scripts/density_table.py``, which reads the deck's log and result database and writes ``build/density/density.txt``. On the final layout the deck took 206 s on 4 threads, and the table about a minute more, most of it in the project's own layer areas.

A first trial read the GDS in place. A layout run rewrote the file between the deck and the table, and the table refused the pair::

    density table: FAIL: Activ: the deck's log gives 29.46%, the GDS 29.421%

The target now copies the GDS before the deck starts and reads only the copy. It writes the commit and the copy's SHA-256 to ``build/density/source.txt``.

Figures
-------

The deck marks a global rule only where the block misses it, and the marker carries the figure. Its log also prints every layer's global density, rounded to two places::

    Activ      Density % = 29.50%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.07%  [Min = 15.00%]
    Metal1     Density % = 26.09%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 15.18%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 17.80%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The "Project" column is computed by the project, not by the deck. The table merges the layer's shapes from the GDS with KLayout's Python module, clips them to the die from the DEF and divides by the die area. It counts the purposes that the deck counts, with their numbers from the kit's layer properties (``sg13g2.lyp``):

- Activ: drawing, mask and filler (1/0, 1/20, 1/22)
- GatPoly: drawing and filler (5/0, 5/22)
- Metal1 to Metal5, TopMetal1 and TopMetal2: drawing and filler less slit (8, 10, 30, 50, 67, 126 and 134, datatypes 0 and 22 less 24)
- LBE: drawing (157/0)

The table fails if its figure and the deck's marker or log differ by more than 0.02 points, or if they disagree on which side of the limit the block lies. All ten layers agree. The requirements are those of the kit's rule table, and the table fails if a marker of the deck names another limit.

For a global rule, "Fill to add" is the area that brings the block alone up to the minimum over its die. For a window rule it is the shortfall of the worst 800 x 800 um window, as the deck reports it. Every one of the eight windows of the deck's grid misses the minimum on Metal2 to Metal5.

=========  ====================================  ============  =====================  ===========  =======  =================
Rule       Layer and extent                      Requirement   Deck (%)               Project (%)  Markers  Fill to add (um2)
=========  ====================================  ============  =====================  ===========  =======  =================
AFil.g     global Activ                          at least 35%  29.500                 29.500       1        100,319
AFil.g1    global Activ                          at most 55%   29.50 (log)            29.500       0
AFil.g2    Activ, any 800 um window              at least 25%  none beyond                         0
AFil.g3    Activ, any 800 um window              at most 65%   none beyond                         0
GFil.g     global GatPoly                        at least 15%  19.07 (log)            19.071       0
M1.j       global Metal1                         at least 35%  26.090                 26.090       1        162,516
M1.k       global Metal1                         at most 60%   26.09 (log)            26.090       0
M2.j       global Metal2                         at least 35%  15.185                 15.185       1        361,423
M2.k       global Metal2                         at most 60%   15.18 (log)            15.185       0
M3.j       global Metal3                         at least 35%  17.371                 17.371       1        321,543
M3.k       global Metal3                         at most 60%   17.37 (log)            17.371       0
M4.j       global Metal4                         at least 35%  18.173                 18.173       1        306,923
M4.k       global Metal4                         at most 60%   18.17 (log)            18.173       0
M5.j       global Metal5                         at least 35%  15.070                 15.070       1        363,529
M5.k       global Metal5                         at most 60%   15.07 (log)            15.070       0
M1Fil.h    Metal1, any 800 um window             at least 25%  none beyond                         0
M1Fil.k    Metal1, any 800 um window             at most 75%   none beyond                         0
M2Fil.h    Metal2, any 800 um window             at least 25%  13.048 (worst window)               8        76,492
M2Fil.k    Metal2, any 800 um window             at most 75%   none beyond                         0
M3Fil.h    Metal3, any 800 um window             at least 25%  13.954 (worst window)               8        70,692
M3Fil.k    Metal3, any 800 um window             at most 75%   none beyond                         0
M4Fil.h    Metal4, any 800 um window             at least 25%  16.082 (worst window)               8        57,076
M4Fil.k    Metal4, any 800 um window             at most 75%   none beyond                         0
M5Fil.h    Metal5, any 800 um window             at least 25%  13.086 (worst window)               8        76,252
M5Fil.k    Metal5, any 800 um window             at most 75%   none beyond                         0
TM1.c      global TopMetal1                      at least 25%  17.799                 17.799       1        131,352
TM1.d      global TopMetal1                      at most 70%   17.80 (log)            17.799       0
TM2.c      global TopMetal2                      at least 25%  0.000                  0.000        1        455,996
TM2.d      global TopMetal2                      at most 70%   0.00 (log)             0.000        0
LBE.i      global LBE                            at most 20%   0.00 (log)             0.000        0
Slt.i_M1   Metal1 slits in plates over 35 um     at least 6%   none                                0
Slt.i_M2   Metal2 slits in plates over 35 um     at least 6%   none                                0
Slt.i_M3   Metal3 slits in plates over 35 um     at least 6%   none                                0
Slt.i_M4   Metal4 slits in plates over 35 um     at least 6%   none                                0
Slt.i_M5   Metal5 slits in plates over 35 um     at least 6%   none                                0
Slt.i_TM1  TopMetal1 slits in plates over 35 um  at least 6%   none                                0
Slt.i_TM2  TopMetal2 slits in plates over 35 um  at least 6%   none                                0
=========  ====================================  ============  =====================  ===========  =======  =================

The block misses 12 of the 37 rules, all of them minimums, with 40 markers. It meets every maximum, the GatPoly minimum, the Activ and Metal1 windows and the slit rule.

Bad input
---------

``density-bad`` hands the table a result database cut in half, an empty one and a folder without one. It refused all three, and the target passed::

    density table: FAIL: build/density/bad/cut/beq.lyrdb: no element found: line 486, column 40
    density table: FAIL: build/density/bad/empty/beq.lyrdb: no element found: line 1, column 0
    density table: FAIL: no result database (.lyrdb) in build/density/bad/none
    density table refused all three bad inputs, as it must

Run by hand on edited copies, it also refused a marker whose ratio read ``n/a``, a marker value in an unknown form, a deck log without any rule and a deck log that does not reach the deck's last line.

Not checked
-----------

- Window figures where the deck placed no marker. The deck reports only windows beyond a limit, and the project computes no window figure, so for AFil.g2, AFil.g3, M1Fil.h and every window maximum we know only that each of the eight windows is within the limit. The grid steps by 400 um, with extra windows flush with the north and east edges.
- The chip's own windows, which will lie differently over the block.
- The widths and spaces of fill shapes, which belong to the kit's main deck. The block has no fill for them to judge.
- The deck's optional boundary markers (``--density_sanity``).
- Any later layout. Over the five layouts that we measured the global figures moved by up to 0.57 points (TopMetal1 17.60%, 18.17%, 18.00%, 17.79% and 17.80%), so ``make density`` must be run again on any GDS that replaces this one.
