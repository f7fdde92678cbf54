Thinnest setup path and the ECO stage
=====================================

Run 06 signed off with +0.072 ns of setup slack at the slow corner, on the path from the tap bank's write-word select into the DIN pins of tap bank 0. We read that path, tried a fix at its cause in the RTL, and kept a fix in the flow instead. In the same round the ECO stage lost its one call of the router's own repair command, which now stands with the tool command lines.

ECO stage
---------

The routed repair of the ECO stage moved into a script of the tool folder, which the stage sources (commits a1d6a4b and 80b3a5b). The stage script keeps to OpenROAD commands, and its hash now covers the sourced script. The flow was rebuilt from the floorplan, and ``11_eco.odb`` and ``final.def`` came out byte-identical to those of run 06, so every routed figure is unchanged.

The path of run 06
------------------

From the sign-off's setup report of run 06 (slow corner, ``u_bank.word_q[1]`` to ``u_bank.u_bank0.u_sram/A_DIN[40]``)::

     3   22.2429    0.1416    0.4241    2.5551 v u_bank.word_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    9.3184    0.0607    0.3267    2.8818 v hold13825/X (sg13g2_dlygate4sd1_1)
     ...   eleven buffers, inverters and a NAND of the select tree ...
     5   58.5853    0.3066    0.4359    7.0029 v rebuffer2412/X (sg13g2_buf_1)
     1    3.2301    0.0927    0.1510    7.1539 ^ _28916_/Y (sg13g2_nand2_1)
     1  138.0093    1.2817    1.0389    8.1928 v _28917_/Y (sg13g2_nand2_1)
     1    3.6083    0.0622    1.1571    9.3500 v rebuffer2743/X (sg13g2_dlygate4sd3_1)
     1    8.8919    0.0665    0.3699    9.7199 v hold13712/X (sg13g2_dlygate4sd2_1)
                                        0.0717   slack (MET)

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Share of the 7.17 ns after the clock
   * - fanout of the 2-bit select over 192 multiplexer bits
     - 4.12
     - 57%
   * - delay cells (one on the select, two at the pin)
     - 1.85
     - 26%
   * - wire from the multiplexer to the pin (138 fF on a NAND2_1)
     - 1.04
     - 15%
   * - the multiplexer and clock-to-output
     - 0.58
     - 8%

The select fanout is the largest part. The delay cells are hold repair at the SRAM inputs, and the slow edge of the long wire makes the first of them take 1.16 ns.

Fix at the cause, tried
-----------------------

Commit fc23f1f gave every 16-bit slice of each bank's DIN its own one-hot copy of the word select (twelve 4-bit registers in place of ``word_q``). The bench, coverage and mutant checks of the sign-off command passed on it without a change to the bench or the model (mutants 29 of 30, control 20 of 20), the equivalence check proved the placed netlist, and the scan flush and four-state checks passed. Synthesis gave 31,243 cells against 31,027.

At global route the worst DIN path rose from +0.59 to +2.03 ns (flow estimate), and its select part fell from 4.3 to about 1.0 ns. The layout as a whole did not gain, though. With the repair margins of run 06 the sign-off's slack run gave +0.070 ns, now on the tap update (``u_lms`` correction into ``u_taps``), and the clock tree built for the changed placement came out two levels deeper (16 against 14; 2.10 to 2.37 ns at the tree stage, against 1.82 to 2.06). With the sign-off's extraction the routed tree reached 2.211 to 2.843 ns at the slow corner, over the 2.7 ns limit on insertion delay. A wider sink cluster (100 um instead of 60) took the tree to 13 levels but only to 1.99 to 2.30 ns at the tree stage, so it was not pursued. The RTL change was reverted (afe1bfc), and the RTL stays as frozen.

Fix in the flow, kept
---------------------

Two readings explained why the ECO stage left the thin paths thin. Detailed routing read the broadcast nets of the tap update up to 0.55 ns worse than global routing, and sign-off times the slow corner at maximum RC, 1.12 times the extracted capacitance, while the router extracts nominal wires. On run 06 this put sign-off 0.11 to 0.19 ns below the flow's own figure on the worst paths. Commit e685273 raised the setup margin of the global-route repair from 0.05 to 0.3 ns and that of the routed ECO from 0.02 to 0.25 ns. Area did not move (56% in the flow's report).

Setup slack at the slow corner, from the sign-off command's slack check on each routed layout:

.. list-table::
   :header-rows: 1

   * - RTL
     - Global-route margin (ns)
     - ECO margin (ns)
     - Flow (ns)
     - Sign-off (ns)
     - Hold, fast (ns)
     - Insertion, slow (ns)
   * - frozen (run 06)
     - 0.05
     - 0.02
     - +0.182
     - +0.072
     - +0.077
     - 1.863 to 2.536
   * - select copies
     - 0.05
     - 0.02
     - +0.046
     - +0.070
     - +0.062
     - 2.208 to 2.863
   * - select copies
     - 0.3
     - 0.15
     - +0.176
     - +0.103
     - +0.071
     - 2.211 to 2.846
   * - select copies
     - 0.05
     - 0.25
     - +0.272
     - +0.175
     - +0.062
     - not measured
   * - select copies
     - 0.3
     - 0.25
     - +0.291
     - +0.266
     - +0.071
     - 2.211 to 2.843
   * - frozen, kept
     - 0.3
     - 0.25
     - +0.333
     - +0.334
     - +0.076
     - 1.873 to 2.578

Run 12 found that these sign-off figures came from the flow platform's older copy of the cell library, and with the kit's library the ECO margin went to 0.45 ns.

The kept layout's worst setup path is the tap update (``u_lms.tap_group[1]`` into ``u_taps``, +0.334 ns). Its clock tree is that of run 06, with skew 0.468 ns at the slow corner. The write-word select of the tap bank still fans out through the same buffer tree, and its path now lies above that slack. The whole sign-off of this layout from a clean checkout is run 10.

Not checked
-----------

The rows between run 06 and the kept layout come from the slack check alone, not from whole sign-off runs. The tree's depth under the changed placement was measured but its cause inside the tree builder was not traced.
