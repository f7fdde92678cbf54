Sign-off on the kit's cell library
==================================

A fresh timing session on the views of run 10 (OpenSTA with the views' netlist, SPEF and SDC and the kit's Liberty) read +0.14 ns of setup on the path that the sign-off of run 10 had passed at +0.334 ns. The wires, constraints and endpoint were the same, and the data path was 0.17 ns longer in our session. The sign-off's timing script showed the cause: with no corner entries in its configuration it reads the cell Liberty of the flow platform, which is revision 0.1.3 of the library, while synthesis, every layout stage, the views and the own scripts read the kit's Liberty, revision 0.1.4. The two differ in their timing tables throughout.

The timing that the views carry and the timing that was signed off therefore rested on different libraries. We gave the sign-off configuration a corner entry for each of its three corners that names the kit's Liberty (commit f3fd26b), so that sign-off, the flow and the views read the same files. The slack check of the sign-off on the layout of run 10 then gave::

    figures: period_ns=6.944 setup_slack_ns=0.13545 hold_slack_ns=0.053957

This equals our own session's reading, so the library was the whole difference.

Fix
---

With both sides on one library, the gap between the flow's figure and the sign-off's is the sign-off's maximum RC at the slow corner (1.12 times the extracted capacitance), about 0.2 ns on the worst paths. The ECO margin was raised from 0.25 to 0.45 ns to cover it (commit 9b3425a). The flow then read +0.480 ns, and the sign-off +0.343 ns. The clock tree did not change, and fast-corner hold stayed at +0.055 ns.

.. list-table::
   :header-rows: 1

   * - Layout and library at sign-off
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst setup path
   * - run 10, flow platform's 0.1.3
     - +0.334
     - +0.076
     - tap update, ``u_lms.tap_group[1]`` into ``u_taps``
   * - run 10, kit's 0.1.4
     - +0.135
     - +0.054
     - tap update, ``u_lms.tap_group[1]`` into ``u_taps``
   * - ECO margin 0.45 ns, kit's 0.1.4
     - +0.343
     - +0.055
     - tap register into the filter products, ``u_taps`` into ``u_fir.product_r``

Whole sign-off from a clean checkout
------------------------------------

We cloned main at commit 9b3425a into an empty folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It rebuilt synthesis through GDS, ran the whole sign-off with the outline goal, built the views from that run's parasitics and ran every own script. It took 15 min 39 s::

    SIGNOFF PASS beq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    MODEL CHECK PASS every arc within 50 ps
    model check rejected the slow model at the fast corner, as it must
    scan flush check: PASS on final: 9 chains, 2731 flops (1.5 s)
    four-state reset check: PASS on flow_final: 2209 output samples known (0.5 s)

The clock report gave the same figures as run 10 (``clk`` 1.873 to 2.578 ns and skew 0.468 ns at the slow corner, 0.769 to 1.130 ns and 0.255 ns at the fast one), utilization was 55.60%, and the model check found every arc within 1 ps but the hold of ``smp_valid``, 39 ps pessimistic at the slow corner and 16 ps at the fast one, as in run 09. The figures moved beyond 2% from run 10, so the run was recorded in ``runs/signoff.csv``. Every figure of the README's table comes from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (0f74d56)
     - Run 10 (3a861b3)
     - Run 12 (9b3425a)
   * - cell library at sign-off
     - platform's 0.1.3
     - platform's 0.1.3
     - kit's 0.1.4
   * - setup slack, slow (ns)
     - +0.072
     - +0.334
     - +0.343
   * - hold slack, slow / fast (ns)
     - +0.269 / +0.077
     - +0.289 / +0.076
     - +0.269 / +0.055
   * - ``clk`` insertion, slow (ns)
     - 1.863 to 2.536
     - 1.873 to 2.578
     - 1.873 to 2.578
   * - ``clk`` skew, slow / fast (ns)
     - 0.437 / 0.240
     - 0.468 / 0.255
     - 0.468 / 0.255
   * - cells placed, utilization
     - 36,549, 55.37%
     - 36,914, 55.59%
     - 36,914, 55.60%
   * - static IR drop, worst rail
     - 0.070%
     - 0.0725%
     - 0.0736% (0.88 mV, VDD)
   * - power on the workload, typical
     - 26.24 mW
     - 26.36 mW
     - 26.92 mW
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
     - 100% / 99.4%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

Not checked
-----------

As in run 10: density (run 08 records the GDS of this run), 249 of 9,705 RTL compare points on random cycles, and the two surviving mutants of run 05. Runs 06 to 11 were signed off on the platform's older library, and their timing figures are not comparable with this run's.
