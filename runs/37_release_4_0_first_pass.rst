Release 4.0: first full pass of the 16-tap derivative
=====================================================

Release 3.0's copy at NTAPS = 16 (commit 8b8ff80) was synthesized, given its own outline, placed, routed and written to GDS with release 3.0's flow and the settings of t16/settings.tcl, and then put through the whole sign-off of ``beq_t16`` and the own scripts. Nothing in it failed but the record, which had no row yet, so the pass left no RTL change to make and the derivative's RTL was frozen with its outline.

Function at 16 taps
-------------------

The bench, coverage and mutants ran on release 3.0's copy at 16 taps first, with every case written by the copy's model at 16 taps into tests/cases/t16/. The copy matched the model in every case, and the workload measured 4,000 symbols in exactly 32,000 cycles with boundaries of 11 cycles in and out. The first mutant run left one control survivor that the bench could kill: the history buffer's output load without its ``~out_valid_q`` term, which deadlocks a demapper that raises ``sym_ready`` only after ``sym_valid``. A phase at the line rate with such a demapper now kills it. Two more phases stall the demapper over a dwell boundary for 800 and 5,400 cycles, after which the engine catches up 266 and 1,802 cycles after the stall ends. ``make t16-stall-bad`` shows the case failing on a 7,000-cycle stall, which overflows the sample buffer, and on the long stall moved to the last boundary but one. ``TAPS`` and ``REVISION`` are read in the first access after every reset, and a bench copy that expects other values failed on all 12 reads. The saturation probe passed on the copy (80 trials, 3 meetings of a set and a clear).

The survivor left is ``u_smp.in_valid_q`` without its reset, as in every release. While ``rst_n`` is low the buffer's ready is held low, so the register loads 0 on the first ``clk`` edge of a reset, and the specification's minimum reset length covers it. Its mutant proof was not run again. Five branches are not covered: four hold arms of registers behind gates that open only with their load (register file lines 188, 200 and 208, sequencer line 139) and the test-mode arm of the reset synchronizer. They were read, not proved unreachable.

Outline and placement
---------------------

``make t16-size`` on the first synthesis gave::

    CELLS cells 477485 um2, scan flops 3264 adding 47378 um2, macros 477496 um2, 66 spare clusters 14010 um2
    set core_width 1712.64
    set core_height 1141.56
    utilization 51.99%

The pin stage placed every edge in release 1.0's order on the first run (``PINS order of build/flow/04_grid.def kept on the west, east and north edges``). The placed layout, with ideal clocks::

    func: worst slack max 0.52 tns max 0.00 worst slack min -0.37 tns min -24.76
    shift: worst slack max 2.32 tns max 0.00 worst slack min 0.34 tns min 0.00

The worst endpoints were the CORDIC's ``x4_q[14]`` and the filter's ``product_i[3][21]`` (+0.52 ns), then the updater's corrections (+0.55 ns). The filter's tap multiplexer, which failed at 16 taps on an early RTL (run 01), is no longer near the top, because release 2.0's one-hot selects already cut it. At 7.5% of the period no timing patch was called for.

We also tried placement regions that hold the filter's, tap register's and updater's registers in three boxes side by side above the tap-bank stack, as the plan draws them. The placer left the units outside their boxes (the filter's registers in the south-east, the updater's in the west) and the placed slack fell to +0.44 ns, so the trial was not taken and the layout places the units without regions.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - clock tree
     - +0.293
     - +0.200
     - +0.054
   * - global route
     - +0.050
     - +0.269
     - +0.087
   * - detailed route
     - +0.003
     - +0.238
     - +0.059
   * - ECO
     - +0.469
     - +0.289
     - +0.096
   * - repair at the sign-off's RC corners
     - +0.255
     - +0.317
     - +0.087

The router left no DRC violation. The spare check found 64 clusters and every standard cell within 147.2 um of one.

Sign-off
--------

The whole sign-off ran twice on the same layout (final DEF sha256 ee1b113f). The first run, on the sources of commit 24f4c51 before the bench's new phases, passed every check but the record, which had no row for ``beq_t16``, and its mutant run left the history buffer's control survivor (19 of 20). The second, ``make t16-signoff T16_SIGNOFF_FLAGS=--record THREADS=8`` at commit b137a1d with the bench above, wrote the record and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 9 s
            cells: 36225 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  bench        16 of 16 items passed, 274 s
    PASS  slack        39 of 39 items passed, 279 s
    PASS  clocks       16 of 16 items passed, 454 s
    PASS  coverage     3 of 3 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 773 s
    PASS  power        4 of 4 items passed, 812 s
            total: 27.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed, 909 s
            drop/VDD: 0.063583 % (at most 2.5), 0.763 mV
    PASS  mutants      2 of 2 items passed, 1075 s
            all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)
    PASS  rtl          7 of 7 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 2091 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beq_t16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, slow
     - +0.297
     - ``u_lms.taps_q[76]`` to ``u_taps.g_group[0].g_word[0].g_region.value[79]``, the tap accumulate
   * - hold, fast
     - +0.011
     - ``smp_i[1]`` to ``u_smp.in_data_q[1]``, a port with 0 ns minimum input delay
   * - hold, slow
     - +0.136
     - ``smp_i[6]`` to ``u_smp.in_data_q[6]``
   * - output setup, slow
     - +1.562
     - ``u_hist.out_data_q[26]`` to ``sym_beam[2]``

The RTL check proved 2,887 of 3,264 registers' next states and left 377 of 11,304 compare points, the error unit's ``e_i`` among them, on 20,000 random cycles (457 in the first run).

Own scripts
-----------

Every own script passed on the final layout (``make t16-own-checks``):

* clock report: ``clk`` 1.451 to 2.152 ns with a skew of 0.489 ns at the slow corner, 0.613 to 0.995 ns with 0.283 ns at the fast corner, 3,224 pins of them 7 SRAM; ``cfg_clk`` skew 0.013 and 0.005 ns
* utilization 56.52% (41,970 standard cells, 3,328 scan flops, 7 macros)
* model check: every arc within 2 ps (bar 10 ps), and the slow model rejected at the fast corner
* scan flush: 9 chains, 3,264 flops, 0 mismatches; four-state check: 2,209 output samples known
* floorplan check with release 1.0's final layout as the pin order (22, 33 and 72 pins on the west, east and north edges in order), and the final pins equal to the placed ones
* spare check with its two bad copies rejected
* revision-field proof on 0x0040, and its copy with bit 6 on the wrong tie refuted
* unit slack: the tap register +0.297 ns, the filter +0.313 ns, the error unit +0.408 ns and the updater +0.423 ns
* power by unit (in *Plan of Neemuch-BEQ*, section Release 4.0)

Power
-----

27.80 mW on the workload at the typical corner, against 27.96 mW for release 3.0 at 160 MHz and 12 taps: clock network 6.65, flops 8.05, logic 12.27 and SRAMs 0.83 mW. The filter drew 8.27 mW, the updater 5.83 mW and the tap register 2.31 mW. The updater's error queue, 108 flops behind four gates, drew 0.074 mW.

Not run or open
---------------

* ``make signoff`` of all seven releases from a clean checkout was not run. The seven layouts alone were built from a clean checkout of commit 9a07dc6 (``make gds eco grade rev adapt lp t16 THREADS=8``, 1,085 s), and every final DEF came out byte for byte as recorded: 1e8334be, b873b2af, 7e34fd3b, 2302faac, 05704459 and 24d85393 for releases 1.0 to 3.0 (run 36), and ee1b113f for release 4.0.
* The limits hold no outline goal yet. The die area that it should carry is 2,017,395 um2 (1,732.80 x 1,164.24 um).
* Hold at the fast corner is 11 ps on the sample port.
* CI (``.ci/run`` on a clean clone of commit 9a07dc6 with an empty HOME, nothing else running) passed in 1,449 s with the derivative's checks.
