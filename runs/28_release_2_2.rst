Release 2.2: sign-off of the metal-only ECO
==========================================

We ran the ECO of ``eco/adapt/eco.tcl`` on release 2.1's final database (final DEF sha256 2302faac, as in runs 25 and 26) and ran ``make adapt-signoff THREADS=8 ADAPT_SIGNOFF_FLAGS=--record`` at commit 35105e5. Every check of ``beq_adapt`` passed but two goals, which stand open with a ``tool:`` reason, and the figures went to runs/signoff.csv::

    PASS  frozen       10 of 10 items passed, 408 s
    OPEN  goals        6 of 8 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: ...]
            fail cells_removed: 2 (at most 0) [open: tool: ...]
    SIGNOFF OPEN beq_adapt (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline, base layers (every cell and fill cell of release 2.1 in its place) or clock tree, and none on TopVia1, TopMetal1, TopVia2 and TopMetal2. The goals gave 0 cells resized and moved and 23 nets rerouted (at most 46), exactly the nets that the change cuts and joins, since the router moved no neighbour. The sign-off's equivalence check proved the final netlist equal to the synthesized patched RTL, which covers the valid in the select (review finding M-3).

The ECO script reported::

    SPARE spare_43_mux2_0 at 1187.0 856.2 um, 113.4 um from the pins it joins
    SPARE spare_50_nand3_0 at 1042.8 988.5 um, 71.2 um from the pins it joins
    SPARE spare_50_nor2_0 at 1055.0 992.2 um, 58.4 um from the pins it joins
    SPARE spare_50_nor2_1 at 1044.5 992.2 um, 76.1 um from the pins it joins
    SPARE spare_50_nand2_0 at 1049.3 977.1 um, 15.6 um from the pins it joins
    SPARE spare_43_nor2_0 at 1173.1 863.7 um, 156.9 um from the pins it joins
    COMPARISON _04047_ from _33739_ (sg13g2_o21ai_1) at 1372.1 376.1 um, 1 load
    SPARE spare_18_buf4_0 at 1437.1 342.1 um, 99.1 um from the pins it joins
    REVISION bit 0 = 0 on u_regs.u_revision.g_bit\[0\].u_low
    REVISION bit 1 = 1 on u_regs.u_revision.g_bit\[1\].u_high
    ECO spares used: 7, nets changed: 23
    ECO routed slack: setup 0.021, hold 0.098

Added and removed cells
-----------------------

The frozen figures count two cells added and two removed although no component of the DEF changed. The figure counts a cell only while one of its pins is on a net. Bits 0 and 1 of ``REVISION`` move to the other tie of their pairs, so two ties gain a net and their partners lose theirs. On the DEF of an earlier trial of the script, the frozen check read 2 added and 2 removed, and a copy of that DEF with the two bit nets put back on their old ties read 0 and 0, and release 2.1's own count (987 added for 995 placed) left out its eight open ties the same way. The two goals stand in signoff/pending with a ``tool:`` reason. The frozen check's base-layer item and our own mask compare stand in for them.

Masks
-----

``make adapt-masks`` compared the GDS of releases 2.1 and 2.2 layer by layer::

    Differ: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0),
            Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
    Mask compare PASS: 34 layers, 8 differ, 0 failed
    FAIL base layer Activ.drawing (1/0) differs: XOR area 1.519 um2, 3 shapes, 0 texts
    mask compare passed the layout against itself and rejected the moved copy, as it must

Eight masks change. Metal1 stays, because the new Via1 cuts land inside the cells' pins, and so do TopVia1 and TopMetal1. The global routes of the changed nets were kept to Metal4, and four nets still reached Metal5 in the detailed route. A trial with the guides kept to Metal3 reached Metal5 too, and a trial with the detailed router's top layer at Metal4 began to route 4,656 nets anew and ended with 19,928 violations, so the change keeps the design's top layer.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 25)
     - Release 2.2 (this run)
   * - setup slack, slow corner
     - +0.0659 ns
     - +0.0659 ns (``u_bank.u_bank2`` read into ``capture2[2]``, as before)
   * - hold slack, slow and fast corners
     - +0.262 ns, +0.069 ns
     - +0.262 ns, +0.069 ns
   * - ``clk`` insertion and skew, slow corner
     - 1.538 to 2.141 ns, 0.402 ns
     - 1.538 to 2.141 ns, 0.402 ns (2,874 clock pins)
   * - ``clk`` insertion and skew, fast corner
     - 0.659 to 1.067 ns, 0.308 ns
     - 0.659 to 1.067 ns, 0.308 ns
   * - power on the workload, typical corner
     - 33.53 mW
     - 33.53 mW
   * - cells at synthesis, sign-off's count
     - 32,422
     - 32,339 (the patched RTL)
   * - placed cells without fill, decap and tap
     - 41,168
     - 41,168
   * - utilization
     - 58.51%
     - 58.51%
   * - static IR drop, worst rail
     - 0.0998% (VSS, 1.20 mV)
     - 0.0998% (VSS, 1.20 mV)
   * - slack into ``u_regs.rdata_q[9]``
     - +0.846 ns (the read of bit 9, from ``acc_addr_q[1]``)
     - +0.258 ns (the same read through the ``mux2``), +0.919 ns on the new path from ``u_seq.count[1]`` through ``eco_adapt_dd``
   * - slack into ``u_fir.mode_q``
     - +1.397 ns
     - +1.191 ns
   * - nets rerouted
     - 509 (against release 2.0)
     - 23
   * - masks changed
     - every layer (cells added)
     - 8: Via1 to Metal5

The slacks of the two endpoints are from ``make adapt-unit-slack``, which times both final layouts with their sign-off's slow extraction. The branch buffer cost the filter's mode register 0.206 ns, which leaves it 1.19 ns (review finding M-4). The new path has 0.92 ns, not the 1.5 ns that a change through spares was planned to keep, because the comparison itself reaches the mode register with only 1.4 ns to spare in release 2.1. The old read of bit 9 lost 0.59 ns to the multiplexer and the 113 um detour to cluster 43 and back, and it is now the register file's worst endpoint (+0.258 ns, against +0.518 ns on the ring thresholds before).

The patched RTL synthesizes to 32,339 cells, 83 fewer than release 2.1's copy. The ECO does not place this netlist, and the sign-off proves the final netlist equal to it.

Bench, coverage and mutants
---------------------------

The bench of the copy checks bit 9 on every ``STATUS`` read against its own count of each beam (one per symbol formed, kept per beam, cleared by ``rst_n``), exactly when the block is idle and within bounds in traffic. It reads ``REVISION`` as 0x0022 after power-up and after each reset. Two sweeps read ``STATUS`` in 24 consecutive ``clk`` cycles across a boundary, one from a decision-directed beam to a first-visit beam and one from a beam in constant-modulus mode to a decision-directed one, and each found exactly eight reads with the new beam and the old mode (3 before, 8 in the window, 13 after), as the interface states (review finding M-1). The cases also cross ``CMA_LEN`` in a dwell and on a revisit, raise ``CMA_LEN`` above a count and meet it exactly, set ``CMA_LEN`` to 0 before any dwell and to 0xFFFF, met only by the saturated count, and apply each reset alone and both. Bad copies of the RTL with bit 9 stuck at 0, stuck at 1, inverted, one cycle late, or ORed with bit 8 each failed the bench. These were runs outside sign-off, and they are not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 copy
     - Release 2.2 copy (this run)
   * - lines
     - 100%, 737 of 737
     - 100%, 738 of 738
   * - branches
     - 99.73%, 368 of 369
     - 99.73%, 368 of 369
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The missed branch is the ``test_mode`` arm of the reset synchronizer in both. The survivor is the same, ``u_smp.in_valid_q`` without its reset. No drawn mutant fell in the new logic, so the bad copies above stand in for that. A draw with a second seed, outside sign-off, left four survivors in older logic (the slicer's angle bit 4 stuck at 1, the bridge's request level stuck, the test-mode term of one SRAM's enable, and the filter's beam bit 2 inverted). They are listed and not yet answered by tests.

Own scripts on the final layout
-------------------------------

- Clock report: PASS at both corners, figures above.
- Utilization: 58.51% (band 50% to 62%).
- Model check: every arc within 10 ps, worst -2 ps (``scan_out[0]`` hold); the slow model at the fast corner is rejected, as it must be.
- Scan flush: PASS, 9 chains, 2,914 flops.
- Four-state reset check: PASS, 2,209 output samples known.
- Spare check with the list of used spares: PASS, the 7 used spares on their listed nets and every other spare as in release 2.1. Largest distance from a standard cell to the nearest unused spare of each type, limit 280 um: ``nand3`` 235.2 um, ``nor2`` 230.5, ``buf_4`` 226.5, ``mux2`` 221.5, the rest 135 to 166 um. Bad copies rejected: an input off its tie, cluster 25 removed, a listed input off its net (``FAIL spare_18_buf4_0 input A is on no net, _04047_ listed``) and a list naming a wrong net.
- Revision field: the ECO's final netlist equals the patched RTL (exit 0). With bit 1 on the wrong tie, exit 1, as it must be.
- Mask compare: 8 masks differ, no base layer (above).

Views
-----

``make adapt-views`` built the views from the sign-off's extraction. The LEF of release 2.2 is byte for byte that of release 2.1, and so are both SDC files.

Not checked
-----------

- The held layers are checked by the sign-off's frozen table; the scratch session that would hold them when the router moves a held wire was not needed and was not built.
- The read spacing that the firmware rule of ``DD`` needs (at least nine ``clk`` cycles) rests on the register port's stated timing, not on a measurement kept in the bench.
