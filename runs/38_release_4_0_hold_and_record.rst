Release 4.0: hold at the sample port, and the recorded sign-off with the outline goal
=====================================================================================

Run 37 signed off ``beq_t16`` with 11 ps of hold at the fast corner, on ``smp_i[1]`` into ``u_smp.in_data_q[1]``, where release 1.0 keeps +0.055 ns on the same constraints. We read that path, found why the last repair stage left it so thin, changed the stage for release 4.0 alone, and recorded the whole sign-off again with the outline goal that the limits now carry.

What sets the figure
--------------------

The path at the fast corner in run 37 (sign-off's timing report, function mode)::

     0.6951   u_dline.line[335]$_DFF_P_/CLK      reference of the port budget
     0.0000   0.6951 ^ input external delay     the 0 ns minimum input delay
     0.0369   0.7350 ^ input14563/X (sg13g2_buf_1)
     0.0331   0.7680 v _64194_/Y (sg13g2_a22oi_1)
     0.0195   0.7875 ^ _64195_/Y (sg13g2_inv_1)
              0.7877   data arrival time
     0.8264   u_smp.in_data_q[1]$_DFFE_PP_/CLK   capture clock
     0.0500   0.8764   clock uncertainty
    -0.0998   0.7766   library hold time
              0.0111   slack (MET)

The port's minimum input delay of 0 ns counts from the clock arrival of a reference register, which the constraints pick as the register nearest the mean arrival (``at_mean_arrival``). At sign-off that is ``u_dline.line[335]`` at 0.695 ns. The capture register sits on the trunk branch behind seven delay buffers and sees the clock at 0.826 ns, 0.131 ns later, so the data path of three cells (0.093 ns) has to cover that gap, the uncertainty of 0.05 ns and the register's negative hold time. No repair cell stood in front of the register.

The last repair stage (repair at the sign-off's RC corners, hold margin 0.03 ns) read its constraints before its extraction. The reference was then picked from clock latencies without wire parasitics, and with the parasitics read in it stood at 0.86 ns at the fast corner, 0.165 ns later than sign-off's. The stage therefore saw +0.18 ns on the sample ports and had nothing to repair. A probe on run 37's final database with sign-off's SPEF gave +0.18 ns with the constraints read first and +0.01 ns with the SPEF read first, the latter matching sign-off.

Fix
---

The stage reads its constraints after its extraction when ``max_rc_reference_extracted`` is set, which release 4.0's settings do. Releases 2.0 and 3.0 also run the stage without the setting, and their stage was run again on the new script: the final DEFs came out byte for byte as recorded (7e34fd3b and 24d85393).

The stage now read the fast hold at -0.019 ns on 17 endpoints, and its first round repaired them. The input buffer of ``smp_i[1]`` became a delay gate (``sg13g2_dlygate4sd3_1``, 0.23 ns). Setup at the slow corner stayed at +0.255 ns in the stage. The worst setup slack of the sample ports at the slow corner went from +1.51 to +1.10 ns with sign-off's SPEF, far from the worst path of the block.

.. list-table::
   :header-rows: 1

   * - Repair at the sign-off's RC corners
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - run 37
     - +0.255
     - +0.317
     - +0.087
   * - run 38, before
     - +0.255
     - +0.135
     - -0.019
   * - run 38, after
     - +0.255
     - +0.320
     - +0.096

Sign-off
--------

``make t16-signoff T16_SIGNOFF_FLAGS=--record THREADS=8`` on the layout of commit add2a10 (final DEF sha256 d4334cda), with the lock's outline goal in the limits::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        16 of 16 items passed, 342 s
    PASS  slack        39 of 39 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 509 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  ir           2 of 2 items passed, 937 s
    PASS  mutants      2 of 2 items passed, 1328 s
    PASS  rtl          7 of 7 items passed, 1486 s
    PASS  drc          3 of 3 items passed, 2094 s
    PASS  goals        3 of 3 items passed, 0 s
            die_area_um2: 2.0174e+06 (at most 2.0174e+06)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beq_t16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - setup, slow (ns)
     - +0.297
     - +0.2975, the tap accumulate as before
   * - hold, fast (ns)
     - +0.011, ``smp_i[1]``
     - +0.0775, a scan path in the tap register (``value[20]`` to ``value[18]/SCD``)
   * - hold, slow (ns)
     - +0.136, ``smp_i[6]``
     - +0.316, ``u_lms.read_select[8]`` to ``u_lms.taps_q[57]/SCD``
   * - sample port hold, fast (ns)
     - +0.011
     - +0.14 worst (``u_smp.in_data_q[12]``), +0.21 on ``smp_i[1]``
   * - power (mW)
     - 27.80
     - 27.82
   * - IR drop, VDD
     - 0.0636%
     - 0.0636%
   * - cells, final layout
     - 45,298
     - 45,371
   * - utilization
     - 56.52%
     - 56.56%

The sample port figures come from the same probe on the new final database with sign-off's fast SPEF. The RTL check proved 2,807 of 3,264 registers' next states and left 457 of 11,304 compare points on 20,000 random cycles (377 in run 37), the error unit's ``e_i`` among them. The mutant run left ``u_smp.in_valid_q`` without its reset as its one survivor, as before.

Own scripts
-----------

Every own script passed on the final layout (``make t16-own-checks``, within the same target):

* clock report: ``clk`` 1.451 to 2.152 ns with a skew of 0.490 ns at the slow corner, 0.613 to 0.995 ns with 0.283 ns at the fast corner, 3,224 pins of them 7 SRAM
* utilization 56.56% (42,043 standard cells, 3,328 scan flops, 7 macros)
* model check: every arc within 3 ps (bar 10 ps), and the slow model rejected at the fast corner
* scan flush: 9 chains, 3,264 flops, 0 mismatches; four-state check: 2,209 output samples known
* floorplan check with release 1.0's final layout as the pin order, and the final pins equal to the placed ones
* spare check: 64 clusters, every standard cell within 147.2 um, and both bad copies rejected
* revision-field proof on 0x0040, and its copy with bit 6 on the wrong tie refuted
* unit slack: the tap register +0.298 ns, the filter +0.313 ns, the error unit +0.408 ns and the updater +0.422 ns
* power by unit: the filter 8.27 mW, the updater 5.83 mW and the tap register 2.31 mW

The kit's density deck on the final GDS (``make density FLOW_DIR=build/t16/flow DENSITY_DIR=build/t16/density``, outside sign-off) found 13 of 37 rules with markers, every one a minimum, because the block has no fill: the global minimums on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 um windows on Metal1 (24.95%) and Metal2 to Metal5 (*Integration of Neemuch-BEQ*, section Release 4.0).

The views of ``make t16-views`` were built from this run's extraction. Their LEF gives ``SIZE 1732.8 BY 1164.24`` with 129 pins.

Not run or open
---------------

* The change reads the reference after extraction in release 4.0 only. Releases 1.0 to 3.0 keep their stage as recorded.
* 457 compare points of the RTL check rest on random cycles.
