Runs
====

One row for each run that decided something. Slack is at the slow corner with 5% derates and 0.21 ns of setup uncertainty. Before the clock tree, clocks are ideal and hold is not meaningful.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - `01 <01_first_synthesis.rst>`_ first synthesis at both tap counts
     - 458995b
     - synthesis
     -
     -
     -
     -
     -
     - 31,100 cells (NTAPS 12), 36,767 (NTAPS 16)
   * - `02 <02_first_placement.rst>`_ first placement at NTAPS 12
     - d5a70dd
     - detailed placement
     - +0.16
     - 0.00
     - -0.47 (ideal clocks)
     - not routed
     - not routed
     - 946,640 um2 of cells and macros, 54% of the core
   * - `03 <03_first_route.rst>`_ first routed layout and whole sign-off
     - uncommitted flow, before the SRAM clock and hold fixes of 117af4c
     - GDS, whole sign-off
     - +0.142
     - 0.00
     - +0.051 (fast)
     - 0
     - 0
     - 36,711 cells, 55.2%
   * - `04 <04_sram_clock_and_hold.rst>`_ SRAM clocks balanced, hold ECO at SRAM inputs
     - 117af4c
     - GDS, whole sign-off
     - +0.203
     - 0.00
     - +0.078 (fast)
     - 0
     - 0
     - 36,332 cells, 55.1%
   * - `05 <05_signoff_pass.rst>`_ whole sign-off, recorded
     - 117af4c
     - SIGNOFF PASS
     - +0.203
     - 0.00
     - +0.078 (fast)
     - 0
     - 0
     - 36,332 cells, 55.1%
   * - `06 <06_capture_flops.rst>`_ capture flops beside DOUT, whole sign-off, recorded
     - 0f74d56
     - SIGNOFF PASS
     - +0.072
     - 0.00
     - +0.077 (fast)
     - 0
     - 0
     - 36,549 cells, 55.4%
   * - `07 <07_setup_path.rst>`_ thinnest setup path: select copies tried and reverted, repair margins kept
     - e685273, afe1bfc
     - GDS, slack check
     - +0.334
     - 0.00
     - +0.076 (fast)
     - 0
     - not run
     - 36,914 cells, 55.6%
   * - `08 <08_density.rst>`_ density of the final GDS, kit's deck
     - 3a861b3
     - density record
     -
     -
     -
     -
     - 12 of 37 density rules missed (no fill)
     -
   * - `09 <09_model_check.rst>`_ Liberty models against flat timing
     - 3a861b3
     - model check
     -
     -
     -
     -
     -
     - worst arc -39 ps
   * - `10 <10_clean_checkout.rst>`_ whole sign-off from a clean checkout, recorded
     - 3a861b3
     - SIGNOFF PASS
     - +0.334
     - 0.00
     - +0.076 (fast)
     - 0
     - 0
     - 36,914 cells, 55.6%
   * - `11 <11_release.rst>`_ release sign-off of the layout of run 10
     - 9312811 (design of 3a861b3)
     - SIGNOFF PASS, release bars
     - +0.334
     - 0.00
     - +0.076 (fast)
     - 0
     - 0
     - 36,914 cells, 55.6%
   * - `12 <12_kit_library.rst>`_ sign-off on the kit's cell library, ECO margin 0.45 ns, whole sign-off from a clean checkout, recorded
     - 9b3425a
     - SIGNOFF PASS
     - +0.343
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 36,914 cells, 55.6%
   * - `13 <13_release.rst>`_ release sign-off of the layout of run 12
     - 5b53739 (design of 9b3425a)
     - SIGNOFF PASS, release bars
     - +0.343
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 36,914 cells, 55.6%
   * - `14 <14_saturation_eco.rst>`_ tap-saturation ECO on the final database of release 1.0, first rounds
     - d6a021b
     - ECO to GDS, whole sign-off of ``beq_sat``
     - +0.342
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 36,954 cells (40 added), 55.65%
   * - `15 <15_model_arc.rst>`_ the smp_valid hold arc of the models traced and mended
     - 13a982a, 4a5e05b
     - views and model check
     -
     -
     -
     -
     -
     - worst arc 5 ps, bar 10 ps
   * - `16 <16_release_1_1_signoff.rst>`_ ``make signoff`` of both releases from a clean checkout, ``beq_sat`` recorded
     - 0df2843
     - SIGNOFF PASS, both releases
     - +0.343, +0.342
     - 0.00
     - +0.055, +0.055 (fast)
     - 0
     - 0
     - 36,914 and 36,954 cells, 55.60% and 55.65%
   * - `17 <17_release_1_1.rst>`_ release sign-off of ``beq_sat``
     - 0df2843 with the record of run 16
     - SIGNOFF PASS, release bars
     - +0.342
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 36,954 cells
   * - `18 <18_release_1_1_confirm.rst>`_ ``make signoff`` of both releases again, against the record
     - 2b2609b
     - SIGNOFF PASS, both releases
     - +0.343, +0.342
     - 0.00
     - +0.055, +0.055 (fast)
     - 0
     - 0
     - layouts of run 16, byte for byte
   * - `19 <19_release_1_1_final.rst>`_ release sign-off of ``beq_sat`` on the layout of run 18, and CI
     - 2b2609b; CI at 64d3fa3
     - SIGNOFF PASS, release bars
     - +0.342
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 36,954 cells
   * - `20 <20_grade_160.rst>`_ release 2.0, the 160 MHz grade: path classes of release 1.1 at 6.25 ns, grade patches, designed tree, max-RC stage, copied pins, whole sign-off of ``beq_160``
     - 2f9bbd1 (final DEF 1506a415)
     - SIGNOFF PASS
     - +0.073
     - 0.00
     - +0.067
     - 0
     - 0
     - 41,383 cells
   * - `21 <21_grade_placement.rst>`_ release 2.0: setup repair at the grade's placement, whole sign-off of ``beq_160`` recorded again, release sign-off
     - dd521be (final DEF 7e34fd3b); record c52e99a
     - SIGNOFF PASS, release bars
     - +0.26 placed, +0.066 signed off
     - 0.00
     - +0.069
     - 0
     - 0
     - 40,180 cells, 57.81%
   * - `22 <22_output_arcs.rst>`_ late output arcs of the models against flat timing
     - views of runs 20 and 16
     - views
     -
     -
     -
     -
     -
     -
   * - `23 <23_three_releases.rst>`_ ``make signoff`` of releases 1.0, 1.1 and 2.0 from a clean checkout, against the record; CI with the floorplan check's scan tracer mended
     - 2c25dae; CI at 596da6b
     - SIGNOFF PASS, three releases
     - +0.343, +0.342, +0.066
     - 0.00
     - +0.055 (fast), +0.055 (fast), +0.069
     - 0
     - 0
     - layouts of runs 12, 18 and 21, byte for byte
   * - `24 <24_bench_items.rst>`_ bench: resets alone, together and in each cycle of a transfer, cases that place resets, set and clear of ``SATURATED`` in one cycle with a probe, the grade's round-term mutant killed, mutant proofs, NTAPS 16
     - c3023d7 to 5b65667
     - bench, coverage, mutants of four releases
     -
     -
     -
     -
     -
     -
   * - `25 <25_release_2_1.rst>`_ release 2.1: ECO of the revision register and 57 spare clusters on release 2.0's routed database, whole sign-off of ``beq_rev`` recorded
     - a230ba7 (on final DEF 7e34fd3b)
     - SIGNOFF PASS
     - +0.066 signed off
     - 0.00
     - +0.069 (fast), +0.262 (slow)
     - 0
     - 0
     - 41,168 cells, 58.51%
   * - `26 <26_four_releases.rst>`_ ``make signoff`` of releases 1.0, 1.1, 2.0 and 2.1 from a clean checkout, against the record; LEF of release 2.1 against 2.0; CI
     - 5b65667; CI at a230ba7 and effb2d0
     - SIGNOFF PASS, four releases
     - +0.343, +0.342, +0.066, +0.066
     - 0.00
     - +0.055 (fast), +0.055 (fast), +0.069, +0.069
     - 0
     - 0
     - layouts of runs 12, 18, 21 and 25, byte for byte
   * - `27 <27_release_2_1.rst>`_ release sign-off of ``beq_rev`` with the release bars
     - effb2d0 (final DEF 2302faac)
     - SIGNOFF PASS, release bars
     - +0.066
     - 0.00
     - +0.069
     - 0
     - 0
     - 41,168 cells, 58.51%
   * - `28 <28_release_2_2.rst>`_ release 2.2: metal-only ECO of the mode bit through seven spares on release 2.1's routed database, whole sign-off of ``beq_adapt`` recorded, bench, coverage and mutants of its copy, masks
     - 35105e5 (on final DEF 2302faac)
     - SIGNOFF OPEN (two goals, ``tool:``)
     - +0.066 signed off
     - 0.00
     - +0.069 (fast), +0.262 (slow)
     - 0
     - 0
     - 41,168 cells, 58.51%, 23 nets rerouted, 8 masks
   * - `29 <29_five_releases.rst>`_ ``make signoff`` of releases 1.0 to 2.2 from a clean checkout, against the record; CI with the copies side by side
     - 0849a09; CI at 35105e5 and 0849a09
     - SIGNOFF PASS four releases, OPEN ``beq_adapt`` (two goals, ``tool:``)
     - +0.343, +0.342, +0.066, +0.066, +0.066
     - 0.00
     - +0.055 (fast), +0.055 (fast), +0.069, +0.069, +0.069
     - 0
     - 0
     - layouts of runs 12, 18, 21, 25 and 28, byte for byte
   * - `30 <30_release_2_2.rst>`_ release sign-off of ``beq_adapt`` with the release bars
     - c1b939b (final DEF 05704459)
     - SIGNOFF FAIL, release bars (two goals, ``tool:``)
     - +0.066
     - 0.00
     - +0.069
     - 0
     - 0
     - 41,168 cells, 58.51%
   * - `31 <31_power_breakdown.rst>`_ power breakdown of release 2.2 by group, unit and macro
     - 0849a09 (final DEF 05704459)
     - sign-off power check (run 29)
     -
     -
     -
     -
     -
     - 33.53 mW: clock network 8.31, flops 12.42, logic 11.88, macros 0.92
   * - `32 <32_mutant_draw_2.rst>`_ the four survivors of release 2.2's second mutant draw (seed 2): two change no output, one needs a host that breaks the port's rule, one needs ``test_mode``
     - 14f2a78
     - bench, coverage, mutants of ``beq_adapt`` (seeds 1 and 2)
     -
     -
     -
     -
     -
     -
   * - `33 <33_release_3_0_measures.rst>`_ release 3.0's gating and clock measures judged on the tree stage and at sign-off, and its RTL against release 2.2's
     - 9b987bf to 5ffc8f7
     - final layout and sign-off power, eight versions
     - +0.090 (version H)
     - 0.00
     - +0.022
     - 0
     - 0
     - 27.96 mW (33.45 mW for release 2.2's function)
   * - `34 <34_release_3_0_signoff.rst>`_ whole sign-off of ``beq_lp`` with the own scripts, recorded
     - 5ffc8f7 (final DEF 24d85393)
     - SIGNOFF PASS
     - +0.090
     - 0.00
     - +0.022
     - 0
     - 0
     - 42,845 cells, 59.57%, 27.96 mW
   * - `35 <35_release_3_0.rst>`_ release sign-off of ``beq_lp`` with the release bars
     - 5ffc8f7 (final DEF 24d85393)
     - SIGNOFF PASS, release bars, record matched
     - +0.090
     - 0.00
     - +0.022
     - 0
     - 0
     - 42,845 cells, 59.57%, 27.96 mW
   * - `36 <36_six_releases.rst>`_ ``make signoff`` of releases 1.0 to 3.0 from a clean checkout, against the record, in 220 minutes
     - daf5565
     - SIGNOFF PASS five releases, OPEN ``beq_adapt`` (two goals, ``tool:``)
     - +0.343, +0.342, +0.066, +0.066, +0.066, +0.090
     - 0.00
     - +0.055, +0.055, +0.069, +0.069, +0.069, +0.022 (fast)
     - 0
     - 0
     - layouts of runs 12, 18, 21, 25, 28 and 34, byte for byte
   * - `37 <37_release_4_0_first_pass.rst>`_ first full pass of release 4.0 at 16 taps, whole sign-off of ``beq_t16`` recorded
     - b137a1d (final DEF ee1b113f)
     - SIGNOFF PASS
     - +0.297
     - 0.00
     - +0.011 (fast)
     - 0
     - 0
     - 36,713 cells at synthesis, 45,298 final, 56.52%, 27.80 mW
   * - `38 <38_release_4_0_hold_and_record.rst>`_ release 4.0: the last repair stage picks its port reference after extraction, whole sign-off of ``beq_t16`` with the outline goal recorded
     - add2a10 (final DEF d4334cda)
     - SIGNOFF PASS
     - +0.2975
     - 0.00
     - +0.0775 (fast)
     - 0
     - 0
     - 36,713 cells at synthesis, 45,371 final, 56.56%, 27.82 mW
   * - `39 <39_seven_releases.rst>`_ ``make signoff`` of all seven releases from a clean checkout, sign-offs in four chains side by side
     - c40f518
     - SIGNOFF PASS for six releases, ``beq_adapt`` open on its two ``tool:`` goals; every record matched, every layout byte for byte
     - as recorded
     -
     - as recorded
     - 0
     - 0
     - 187 minutes (layouts 26, sign-off chains 161)
   * - `40 <40_release_4_0_release_signoff.rst>`_ release sign-off of ``beq_t16`` (``--release``) on run 38's layout
     - c40f518 (final DEF d4334cda)
     - SIGNOFF PASS, record matched
     - +0.2975
     - 0.00
     - +0.0775 (fast)
     - 0
     - 0
     - as run 38
   * - `41 <41_register_reads_and_relayout.rst>`_ error unit reads each register once a symbol; bench test ``live_writes``; releases 3.0 and 4.0 laid out again; release 1.0's pins committed; last repair stage on the kit's via resistance and slew; gate clones in release 4.0's trunk; whole sign-off of ``beq_lp`` recorded
     - 937dac9 (3.0 final DEF 06356bfd), 895803c
     - SIGNOFF PASS for both; release 4.0's first layout failed the own clock report (skew 0.740 ns) and was replaced
     - 3.0: +0.127; 4.0: -0.054, then +0.151, then +0.206
     - 0.00
     - 3.0: +0.067 (fast); 4.0: +0.073 (fast)
     - 0
     - 0
     - 3.0: 32,018 cells at synthesis, 43,029 placed, 59.62%, 27.69 mW
   * - `42 <42_mended_releases_clean_checkout.rst>`_ ``make signoff`` of releases 3.0 and 4.0 from a clean checkout, ``beq_t16`` recorded
     - 94e0c0a (4.0 final DEF d5d70678)
     - SIGNOFF PASS for both, 3.0's record matched and its layout byte for byte; 4.0's revision-field proof undecided on the gate clones
     - 3.0: +0.127; 4.0: +0.206
     - 0.00
     - 3.0: +0.067; 4.0: +0.073 (fast)
     - 0
     - 0
     - 4.0: 36,958 cells at synthesis, 46,580 final, 56.85%, 27.69 mW; 58 minutes
   * - `43 <43_mended_releases_release_signoff.rst>`_ release sign-offs (``--release``) of ``beq_lp`` and ``beq_t16`` on run 42's layouts
     - 94e0c0a
     - SIGNOFF PASS for both, nothing open, records matched
     - as run 42
     - 0.00
     - as run 42
     - 0
     - 0
     - as run 42
   * - `44 <44_mended_releases_confirm.rst>`_ ``make signoff`` of releases 3.0 and 4.0 from a clean checkout with the clone merge in the revision-field proof
     - be9cbc9
     - SIGNOFF PASS for both, both records matched, both layouts byte for byte, every own script passing
     - 3.0: +0.127; 4.0: +0.206
     - 0.00
     - 3.0: +0.067; 4.0: +0.073 (fast)
     - 0
     - 0
     - 32 minutes (layouts 5, sign-off chains 27)
