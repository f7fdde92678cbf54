Release 3.0: sign-off of ``beq_lp``
===================================

We ran ``make lp-signoff THREADS=8 LP_SIGNOFF_FLAGS=--record`` at commit 5ffc8f7 on the layout of version H of run 33 (final DEF sha256 24d85393). The same run on version G (commit baaa48e, 27.11 mW) had passed every sign-off check but failed the own spare check by one port buffer, 182 um from its nearest cluster. The whole sign-off gave SIGNOFF PASS with the power goal met, and wrote its figures to runs/signoff.csv::

    PASS  frozen       4 of 4 items passed, 206 s
    PASS  power        4 of 4 items passed, 645 s
            total: 27.96 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  goals        4 of 4 items passed, 0 s
            power_mw: 27.96 (at most 28.5)
    PASS  mutants      2 of 2 items passed, 1065 s
            all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)
    SIGNOFF PASS beq_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held ports, pins, pin order and outline against release 2.1's final DEF. The sign-off's equivalence check proved the final netlist against the synthesized patched RTL (2,914 of 2,914 registers), and its RTL check proved 2,660 of 2,914 registers' next states, with 254 of 10,254 compare points (the error unit's output register among them) on 20,000 random cycles.

Against release 2.2
-------------------

Release 2.2's figures are those of run 28 (power broken down in run 31); release 3.0's are this run's, broken down by ``make lp-power-by-unit``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 28)
     - Release 3.0 (run 34)
   * - power on the workload, typical corner
     - 33.53 mW
     - 27.96 mW (-5.58 mW, -16.6%)
   * - clock network, flops, logic, macros
     - 8.31, 12.42, 11.88, 0.92 mW
     - 7.00, 7.52, 12.52, 0.92 mW
   * - internal, switching, leakage
     - 21.16, 12.37, 0.008 mW
     - 16.05, 11.90, 0.009 mW
   * - setup, slow corner
     - +0.066 ns
     - +0.090 ns
   * - hold, slow and fast corners
     - +0.262 ns, +0.069 ns
     - +0.287 ns, +0.022 ns
   * - insertion delay, slow corner (clock report)
     - 1.538 to 2.141 ns, skew 0.402 ns
     - 1.476 to 2.173 ns, skew 0.496 ns
   * - insertion delay, fast corner
     - 0.659 to 1.067 ns, skew 0.308 ns
     - 0.645 to 0.994 ns, skew 0.257 ns
   * - static IR drop, worst rail
     - 0.0998% (VSS)
     - 0.0738% (VDD, 0.89 mV)
   * - utilization
     - 58.51%
     - 59.57%
   * - cells at synthesis, placed
     - 32,339, 41,168
     - 31,904, 42,845
   * - clock gates, flops behind them
     - 17, 1,723 of 2,914 (59%)
     - 49, 2,610 of 2,914 (90%)
   * - clock tree
     - 813 cells in 14 levels (release 2.0)
     - 1,145 cells in 16 levels

By unit, in mW, with the plan's expected saving of each measure:

.. list-table::
   :header-rows: 1

   * - Unit and measure
     - Release 2.2
     - Release 3.0
     - Measured saving
     - Expected
   * - error unit, CORDIC, slicer: stage registers gated by their valid bits
     - 2.760
     - 1.100
     - 1.66
     - 2.8
   * - register file: holding registers gated by their loads
     - 0.794
     - 0.073
     - 0.72
     - 1.1
   * - history buffer: holding registers gated
     - 1.380
     - 0.781
     - 0.60
     - 1.1
   * - tap-bank controller: flags and beams gated, capture gate split
     - 0.982
     - 0.448
     - 0.53
     - 0.8
   * - bridge: core-side copies gated
     - 0.388
     - 0.114
     - 0.27
     - 0.8
   * - updater: error queue gated
     - 5.913
     - 5.939
     - -0.03
     - 0.9
   * - sample buffer: input and addresses gated
     - 1.826
     - 1.612
     - 0.21
     - 0.7
   * - sequencer and filter outputs gated
     - 7.803
     - 7.511
     - 0.29
     - 0.4
   * - tap register and delay line (no measure)
     - 3.343
     - 3.342
     - 0.00
     - 
   * - clock network, with ``buf_2`` balancing buffers
     - 8.311
     - 6.997
     - 1.31
     - counted in the rows above

The unit lines hold each unit's flops and the logic that feeds them, and the clock network is a line of its own, so a gate's saving in the leaf buffers behind it appears there and not in its unit. The measures together saved 5.58 mW against 8.6 mW estimated, 0.54 mW more than the 5.03 mW to the goal. The error unit, register file, history and sample buffers, tap-bank controller, bridge and sequencer, which release 1.1 already had, saved 4.20 mW of it in their own lines. The updater's queue saved nothing measurable, because the updater's logic, which the unit line also holds, drew 0.28 mW more on this layout, and the plan's clock share of 3.9 uW a flop was about twice what the clock network gave back.

Own scripts
-----------

``make lp-signoff`` then built the views from this run's parasitics and ran the own scripts on the final layout:

* Clock report at both corners on the sign-off's extraction: ``clk`` 1.476 to 2.173 ns, skew 0.496 ns at the slow corner and 0.645 to 0.994 ns, skew 0.257 ns at the fast one (PASS, limits 2.7 and 0.6 ns).
* Utilization 59.57% (band 50% to 62%).
* Model check of the views against flat timing: every arc within 2 ps (worst -2 ps, ``sym_beam[5]`` setup), and its bad input rejected.
* Scan flush through 9 chains and 2,914 flops, and the four-state reset check on the final netlist: PASS.
* Spare check: 59 clusters of the full mix, 767 spares and 236 ties, every standard cell within 134.1 um of a cluster (limit 150 um), and both bad copies rejected.
* Revision field on the final netlist against the patched RTL (0x0030): equivalent, and the copy with bit 4 on the wrong tie refuted.
* Unit slack on the slow extraction: the filter's products are the thinnest unit (+0.090 ns), and the error unit's output register has +0.179 ns.
* Power by unit: the tables above, from the sign-off's per-instance table (the table fits the layout instance for instance).
* LEF against release 2.1's: the pins match line for line; 697 lines of antenna figures and no other line differ.

After the last change to the shared flow scripts, ``make gds eco adapt`` rebuilt the layouts of releases 1.0 to 2.2 in the working build with the final DEFs of run 29 (1e8334be, b873b2af, 7e34fd3b, 2302faac, 05704459).

Not checked: the six-release ``make signoff`` from a clean checkout was not run, so its time is not known. The five earlier releases took 182 min in run 29 and this sign-off about 55 min, so about 240 min are expected.
