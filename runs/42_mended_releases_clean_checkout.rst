Clean-checkout sign-off of releases 3.0 and 4.0 on the mended RTL
==================================================================

We cloned main at commit 94e0c0a into an empty folder beside the lock and ran ``make signoff THREADS=8 T16_SIGNOFF_FLAGS=--record`` there. The target builds the two layouts one after the other on 8 threads and then runs the two sign-offs side by side on 7 threads each, each with its views and own scripts. Release 3.0 compared its figures with the record of run 41. Release 4.0, whose clock trunk now clones gates (run 41), was recorded.

Both layouts took 347 s. Release 3.0's final DEF came out byte for byte as in run 41 (sha256 06356bfd), and release 4.0's is d5d70678, the same as the layout that the probes of run 41 had read.

Sign-off
--------

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beq_lp: 31 passed; not applicable: rebuilt, levels, faults
    PASS  rtl          7 of 7 items passed, 850 s
            note: not a full proof: 379 of 11541 compare points rest on 20000 random cycles (u_err.e_i[0], ...)
    PASS  mutants      2 of 2 items passed, 1095 s
            note: survivor 19 (all): .../beq_smp.v:27: u_smp.in_valid_q is never reset
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beq_t16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Release 4.0
     - Run 38
     - Run 42
   * - setup, slow (ns)
     - +0.2975, the tap accumulate
     - +0.206, the filter output into the error unit's power register
   * - hold, slow and fast (ns)
     - +0.316, +0.0775
     - +0.304, +0.073
   * - clk, slow (ns)
     - 1.451 to 2.152, skew 0.490
     - 1.070 to 1.749, skew 0.519
   * - clk, fast (ns)
     - 0.613 to 0.995, skew 0.283
     - 0.452 to 0.803, skew 0.275
   * - power on the workload (mW)
     - 27.82
     - 27.69
   * - IR drop, VDD
     - 0.0636%
     - 0.0745% (0.89 mV)
   * - cells at synthesis, final
     - 36,713 (36,706 by the sign-off), 45,371
     - 36,958, 46,580
   * - utilization, final
     - 56.56%
     - 56.85%
   * - RTL compare points on random cycles
     - 457 of 11,304
     - 379 of 11,541

Own scripts
-----------

On release 3.0's layout every own script passed, as in run 41. On release 4.0's layout:

* clock report: as in the table, 3,303 pins of them 7 SRAM
* utilization 56.85%; model check with every arc within 2 ps (bar 10 ps), and the slow model rejected at the fast corner
* scan flush: 9 chains, 3,343 flops, 0 mismatches; four-state check: 2,209 output samples known
* floorplan check with release 1.0's pin order on every edge, and the final pins equal to the placed ones
* spare check: 67 clusters, every standard cell within 146.3 um, and both bad copies rejected
* revision-field proof: **undecided** at its budget of 1,500 s, with 107 compare points open and the 18 gate clones named as registers without partner. The copy with bit 6 on the wrong tie was refuted.
* unit slack and power by unit: the filter 8.29 mW, the updater 5.82 mW, the tap register 2.58 mW

The target therefore failed on the one proof. The proof pairs clock gates by name, so a clone's registers had no gated clock of the RTL. The netlist copy of the proof now moves every clone's loads to its gate's output and drops the clone, after checking that the clone has its gate's master and takes clock, enable and test enable from the same nets through buffers alone (commit 5cd4a29). On the same layout the proof then passed in about a minute, the wrong-tie copy was refuted, and ``make t16-merge-clones-bad`` showed the merge refusing a clone whose enable was tied to its clock. ``make signoff`` was run again from a clean checkout with that change (run 44).

The kit's density deck on release 4.0's final GDS (``make density``, outside sign-off) found 12 of its 37 rules with markers, all minimums: the global minimums of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 um windows of Metal2 to Metal5 (worst 12.57%). The Metal1 windows now pass (*Integration of Neemuch-BEQ*, section Release 4.0).

The whole target took 58 minutes (layouts 6, sign-offs side by side 52).
