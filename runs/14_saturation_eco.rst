Tap-saturation status by ECO, first rounds
==========================================

Release 1.1 adds the status register ``SATURATED`` (*Plan of Neemuch-BEQ*, section Release 1.1) as an ECO on the final database of release 1.0, rebuilt by ``make gds`` with the same layout as run 12 (the final DEF's checksum starts 1e8334be). ``make eco`` applied the RTL patch to a copy, synthesized it (31,316 cells, 2,739 registers, eight more than release 1.0), found the nets that the new logic reads on the final netlist, and ran the ECO script. The whole ECO, from the routed database to the merged GDS, takes about 15 s on 8 threads, 1 s of it in detailed routing.

Nets found
----------

The simulation of the final netlist over 4,096 random vectors found every clamp decision of the accumulate as an existing net, in one to four copies::

    clamp_0_r: 3 nets, 0 inverted: ['_11110_', '_11194_', 'net10032'] []
    clamp_1_r: 1 nets, 0 inverted: ['_12485_'] []
    clamp_2_i: 2 nets, 0 inverted: ['_13049_', 'net8022'] []

The drivers lie along the south of the core under the tap register, from x = 595 to 1,160 um.

First round: a clock leaf that feeds clock gates
-------------------------------------------------

The first script joined each new flop to the nearest leaf of the ungated ``clk`` tree with room for a load. For ``u_lms.overflow`` that was ``clknet_leaf_2_clk``, which also clocks the updater's clock gates and arrives at 1.11 ns at the slow corner, where the flops beside it see about 2.0 ns. The overflow path, which starts at the step register behind the updater's gate (2.14 ns) and runs through the whole accumulate, then missed setup with the router's extraction::

    -0.35    7.54   library setup time
             7.97   data arrival time
            -0.42   slack (VIOLATED)

The flop would also have lowered the block's minimum insertion delay from 1.873 to about 1.1 ns and broken the 0.6 ns skew limit. The script now takes only leaves that clock flops alone. The overflow flop went to ``clknet_leaf_47_clk`` and its path had +0.58 ns.

The first script also removed every fill cell of the row gap that it used, 150 of them. It now removes only those under the new cell and fills the two gaps beside it again: 103 removed and 42 put back for 40 cells. The sign-off's frozen check does not count fill cells.

Sign-off of the ECO
-------------------

``signoff run signoff/beq_sat.toml`` on this layout (commit d6a021b, with the bench of release 1.0, as the saturation bench was not yet in) passed every check but the record, which had no row for ``beq_sat`` yet. Equivalence with the synthesized patched RTL was proved, so every chosen net is right::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  frozen       7 of 7 items passed, 203 s
            note: clock_tree: frozen.except allows 8 changes
    SIGNOFF FAIL beq_sat (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - ECO, first sign-off
   * - setup slack, slow
     - +0.343 ns
     - +0.342 ns
   * - hold slack, slow and fast
     - +0.269 ns, +0.055 ns
     - +0.267 ns, +0.055 ns
   * - clk insertion, slow (clock report)
     - 1.873 to 2.578 ns, skew 0.468 ns
     - 1.873 to 2.582 ns, skew 0.472 ns
   * - clk insertion, fast
     - 0.769 to 1.130 ns, skew 0.255 ns
     - 0.769 to 1.130 ns, skew 0.256 ns
   * - power on the workload
     - 26.92 mW
     - 26.99 mW
   * - placed cells
     - 36,914
     - 36,954
   * - utilization
     - 55.60%
     - 55.65%
   * - frozen figures
     -
     - 40 cells added, none removed, resized or moved, 140 nets rerouted
   * - IR drop, worst rail
     - 0.0736%
     - 0.0737%

The mutant draw of this run put one mutant into the new logic (``u_regs.sat_beam_q`` bit 1 stuck at 0 under the clear), which survived the bench of release 1.0. The saturation bench that followed catches it.

The views of the ECO, built from this run's parasitics, gave a LEF byte for byte equal to that of release 1.0 and the same SDC of both modes. The clock report, utilization, scan flush (chains 4 and 5 now 336 and 343 flops) and four-state check passed on the ECO's layout.
