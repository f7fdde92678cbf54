Release 2.1: sign-off of the revision and spare ECO
=================================================

We built release 2.0's final database again (final DEF sha256 7e34fd3b, as in run 21), ran the ECO of ``eco/rev/eco.tcl`` on it, and ran ``make rev-signoff THREADS=8 REV_SIGNOFF_FLAGS=--record`` at commit a230ba7. The whole sign-off of ``beq_rev`` passed and wrote its figures to runs/signoff.csv::

    PASS  frozen       7 of 7 items passed, 312 s
            note: clock_tree: frozen.except allows 57 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS beq_rev: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline, placement or clock tree beyond the 57 spare flops that its exceptions name. The goals held: 987 cells added (at most 1,000), none removed, resized or moved, 509 nets rerouted (at most 600). The ECO script reported 57 clusters, 969 spare and tie cells and the 26 cells of the register, 1,952 fill cells removed and 1,079 put back, 261 nets routed, and nominal routed slack of +0.021 ns setup at the slow corner and +0.098 ns hold at the fast one, so it ran no repair.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 21)
     - Release 2.1 (this run)
   * - setup slack, slow corner
     - +0.0656 ns
     - +0.0659 ns (``u_bank.u_bank2`` read into ``capture2[2]``, as before)
   * - hold slack, slow and fast corners
     - +0.262 ns, +0.069 ns
     - +0.262 ns, +0.069 ns
   * - ``clk`` insertion and skew, slow corner
     - 1.538 to 2.141 ns, 0.402 ns
     - 1.538 to 2.141 ns, 0.402 ns (2,874 clock pins, as before)
   * - ``clk`` insertion and skew, fast corner
     - 0.659 to 1.067 ns, 0.309 ns
     - 0.659 to 1.067 ns, 0.308 ns
   * - power on the workload, typical corner
     - 33.52 mW
     - 33.53 mW
   * - cells at synthesis, sign-off's count
     - 32,632
     - 32,422
   * - placed cells without fill, decap and tap
     - 40,173
     - 41,168 (995 added by the ECO)
   * - utilization
     - 57.81%
     - 58.51%
   * - static IR drop, worst rail
     - 0.0998% (VSS, 1.20 mV)
     - 0.0998% (VSS, 1.20 mV)

The patched RTL synthesizes to 210 fewer cells than the grade's copy, with the same 2,914 registers and a different latest path (the error unit's CORDIC instead of the filter's tap select). We did not trace why. The ECO does not place this netlist. It edits release 2.0's database, and the sign-off proves the result equal to the patched RTL.

Clock tree and spare flops
--------------------------

Every spare flop keeps its clock pin tied low. The clocks, constrained and electrical checks passed with them (2,921 clock pins in the tree, the 2,874 of ``clk`` and 47 of ``cfg_clk``, none of them a spare), and the clock report of the views gives release 2.0's insertion and skew. The leaf fallback of review finding R-1 was therefore not needed.

Own scripts on the final layout
-------------------------------

- Clock report: PASS at both corners, figures above.
- Utilization: 58.51% (band 50% to 62%), 38,197 standard cells and 2,971 scan flops, spares included.
- Model check: every arc within 10 ps, worst -1 ps (``sym_i[0]`` setup); the slow model at the fast corner is rejected, as it must be.
- Scan flush: PASS, 9 chains, 2,914 flops (spare flops are on no chain).
- Four-state reset check: PASS, 2,209 output samples known.
- Spare check: PASS, 57 clusters with the full mix, 1,710 inputs on their own cluster's ties, 57 flop clocks on a tie-low, 798 outputs open, largest tie load 8, largest spread of a cluster 75.0 um, and every one of 40,199 standard cells within 134.6 um of a cluster (limit 150 um). The bad copies were rejected: an input taken off its tie (``FAIL spare_00_nand2_0 input A is on no net``) and cluster 25 removed (``FAIL largest distance 251.6 um``).
- Equivalence of the synthesized netlist with the patched RTL: exit 0. With bit 0 moved to the tie-low of its pair, exit 1 (a difference), as it must be.

Units that spares serve
-----------------------

Worst setup slack of each unit at 6.25 ns with the sign-off's slow extraction (``make rev-unit-slack``), and the endpoints under 1.5 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ns)
     - Under 1.5 ns
   * - ``u_bridge``
     - 231
     - 3.095
     - 0
   * - ``u_dline``
     - 801
     - 1.910
     - 0
   * - ports
     - 61
     - 1.783
     - 0
   * - ``u_seq``
     - 159
     - 1.177
     - 17 (the reset pins of ``count``)
   * - ``u_regs``
     - 690
     - 0.518
     - 79 (the ring thresholds ``thresh1_q`` and ``thresh2_q``)
   * - ``u_hist``
     - 560
     - 0.263
     - 173
   * - ``u_taps``
     - 870
     - 0.196
     - 435
   * - ``u_smp``
     - 586
     - 0.159
     - 169
   * - ``u_lms``
     - 721
     - 0.117
     - 123
   * - ``u_err``
     - 688
     - 0.114
     - 200
   * - ``u_fir``
     - 522
     - 0.070
     - 142
   * - ``u_bank``
     - 942
     - 0.066
     - 240

The bridge, the delay line, the ports and most of the register file and the sequencer have the 1.5 ns that a change through a cluster needs. The register file's ring thresholds, the sequencer's count resets and the data paths of the filter, updater, tap register, error unit, tap bank and both buffers do not.

Not run here
------------

The LEF of release 2.1 was compared with release 2.0's in run 26, where both sets of views were built. Density was not checked (as in run 08). The bench of this run still swept the set-and-clear trials over four core shifts. Run 26 signs off the commit with five.
