Both releases from a clean checkout
===================================

``make signoff`` ran in a fresh clone of commit 0df2843 with an empty build folder, with ``ECO_SIGNOFF_FLAGS=--record`` so that the figures of ``beq_sat`` were written to ``runs/signoff.csv``. It rebuilt release 1.0 from synthesis to GDS and signed it off, built its views from that run's parasitics and ran the own scripts on its layout, then did the same for the ECO of release 1.1. It took 40 minutes on 8 threads, of which the two sign-off runs took about 14 minutes each. Every step passed and make returned 0::

    SIGNOFF PASS beq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    MODEL CHECK PASS every arc within 10 ps
    SIGNOFF PASS beq_sat: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 195 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        8 of 8 items passed, 0 s
    MODEL CHECK PASS every arc within 10 ps

Release 1.0 came out as in run 12: the final DEF has the same checksum (1e8334be), and its record check passed with every figure equal. Its views carry the mended models of run 15, and their other files equal those of run 12 but for the time stamps in the GDS and SPEF. The ECO's final DEF has the checksum b873b2af, as in the working tree of run 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12, and this run)
     - Release 1.1
   * - setup slack, slow
     - +0.343 ns
     - +0.342 ns
   * - hold slack, slow and fast
     - +0.269 ns, +0.055 ns
     - +0.267 ns, +0.055 ns
   * - clk insertion and skew, slow
     - 1.873 to 2.578 ns, 0.468 ns
     - 1.873 to 2.582 ns, 0.472 ns
   * - clk insertion and skew, fast
     - 0.769 to 1.130 ns, 0.255 ns
     - 0.769 to 1.130 ns, 0.256 ns
   * - clock pins of clk
     - 2,691
     - 2,699
   * - port registers from the mean clock arrival
     - 0.114 ns
     - 0.115 ns
   * - power on the workload
     - 26.92 mW
     - 26.99 mW
   * - IR drop, worst rail
     - 0.0736%
     - 0.0737%
   * - cells, synthesis and placed
     - 31,027 and 36,914
     - 31,309 (patched RTL) and 36,954
   * - utilization
     - 55.60%
     - 55.65%
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.7%
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - RTL compare points on random cycles
     - 249 of 9,705
     - 253 of 9,729
   * - model check, worst arc
     - 5 ps
     - 5 ps
   * - frozen figures
     -
     - 40 cells added, none removed, resized or moved, 140 nets rerouted

The two mutants that survive are those of release 1.0 (``u_bank.init_load`` with ``~restore_q`` stuck at 1, and ``u_smp.in_valid_q`` without reset). The draw of release 1.1 holds one mutant in the new logic (``u_regs.sat_beam_q`` bit 1 stuck at 0 under the clear), which survived the bench of release 1.0 in run 14 and is caught by the saturation run. A draw with another seed put a second one there (the imaginary part's negative limit of the third tap of a group), which only the cases at one step past each limit catch.

The views of release 1.1 have the same LEF as those of release 1.0, byte for byte, and the same SDC of both modes. Of the 208 arcs that the model check compares, none moved by more than 2 ps between the models of the two releases. The scan flush passed through all nine chains (chains 4 and 5 now 336 and 343 flops), and the four-state check found no unknown control output after reset on the ECO's netlist.

The views' manifest of both releases says "with uncommitted changes", because the recording run had already rewritten ``runs/signoff.csv`` when the views were built. No other file differed from the commit.

Not checked
-----------

- Density, as for release 1.0 (run 08). The ECO's fill cells are the kit's plain ones.
- No bench run shows a set and a clear of ``SATURATED`` meeting in one cycle. The specification leaves that order free at the ports, and the equivalence proof holds the netlist to the RTL's rule.
