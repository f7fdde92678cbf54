Whole sign-off from a clean checkout
====================================

We cloned main at commit 3a861b3 into an empty folder, with no build folder, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` there. It synthesized the RTL, ran every layout stage, merged the GDS, ran the whole sign-off with the outline goal of the limits, built the views from that run's parasitics and ran every own script on the final layout and netlist. The layout is byte-identical to the one built in the working tree (``final.def``). A first attempt with ``--release --record`` stopped at once, because the sign-off command writes the record only in a run of its own. The release run is run 11.

The sign-off gave::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took about 14 minutes and the whole target 15 min 33 s. The sign-off of this run read the flow platform's older copy of the cell library (revision 0.1.3), while the flow and the views read the kit's (0.1.4). Run 12 repeats it with the kit's library.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report (views, sign-off's extraction)
     - PASS: ``clk`` 1.873 to 2.578 ns and skew 0.468 ns at the slow corner, 0.769 to 1.130 ns and 0.255 ns at the fast one
   * - utilization
     - PASS: 55.59% in the band of 50 to 62%
   * - model check, both modes and corners
     - PASS: every arc within 50 ps, worst -39 ps (run 09); the bad input was rejected
   * - scan flush
     - PASS: 9 chains, 2,731 flops
   * - four-state reset check on the final netlist
     - PASS: 2,209 output samples known

``make views`` alone was run in a second clean clone (commit e041e30, whose flow is that of 3a861b3), where the sign-off command extracted the parasitics afresh. Its Liberty models, LEF and both netlists were byte-identical to those of this run, and its SPEF files differed only in their date line.

Against run 06
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (0f74d56)
     - Run 10 (3a861b3)
   * - setup slack, slow (ns)
     - +0.072
     - +0.334
   * - worst setup path
     - tap-bank write-word select into tap bank 0
     - tap update, ``u_lms.tap_group[1]`` into ``u_taps``
   * - hold slack, slow / fast (ns)
     - +0.269 / +0.077
     - +0.289 / +0.076
   * - ``clk`` insertion, slow (ns)
     - 1.863 to 2.536
     - 1.873 to 2.578
   * - ``clk`` skew, slow / fast (ns)
     - 0.437 / 0.240
     - 0.468 / 0.255
   * - cells placed (tree and repair included)
     - 36,549
     - 36,914
   * - utilization
     - 55.37%
     - 55.59%
   * - static IR drop, worst rail
     - 0.070%
     - 0.0725% (0.87 mV, VDD)
   * - power on the workload, typical
     - 26.24 mW
     - 26.36 mW
   * - die area (goal at most 1,823,986 um2)
     - 1,823,985 um2 (no goal then)
     - 1,823,985 um2, goal met
   * - DRC, LVS, antennas
     - clean
     - clean, 0 router violations
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - RTL compare points on random cycles
     - 256 of 9,705
     - 249 of 9,705

The slack moved by far more than 2%, so the run was recorded, and ``runs/signoff.csv`` holds its figures. The gain comes from the repair margins of run 07. Synthesis gave 31,027 cells in the sign-off's count (31,034 in the synthesis report), the same RTL as run 06.

Findings closed with this run
-----------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Outcome
   * - the router's own routed-repair command in the ECO stage script
     - fixed: the call stands in a tool script that the stage sources; the rebuilt ``11_eco.odb`` and ``final.def`` were byte-identical (run 07)
   * - the cells figure of the limits listed as pending
     - fixed: it is a ceiling that the design meets (31,027 of 64,000), the row is gone and the README gives the planned 32,000 beside it; the pending list is empty
   * - the pin table of the integration notes against the layout
     - fixed: the table is written from the LEF abstract of the views by ``make pin-table``, with every pin group's edge, layer and span, and fails on a pin off the die edge
   * - the thinnest setup path (+0.072 ns)
     - fixed in the flow: the select copies in the RTL were tried and reverted because the clock tree then broke the 2.7 ns insertion limit, and the repair margins took the block to +0.334 ns (run 07)
   * - metal density
     - recorded: the kit's density deck on the final GDS misses 12 of 37 rules, all minimums, and the notes state what the chip's fill must add (run 08)

Not checked
-----------

The sign-off does not judge density, which run 08 records for the same GDS. The RTL check proves 2,482 of the 2,731 registers' next states and covers the remaining 249 compare points by 64 random runs of 20,000 cycles. The two mutants that survive are those of run 05.
