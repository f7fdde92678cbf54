Error unit: one read of each register a symbol, and new layouts of releases 3.0 and 4.0
=======================================================================================

A write of ``MODE``, a radius or a phase while decision-directed samples flow could give one symbol a decision that mixed the old and new values. The error unit read the live registers at several pipeline stages of one symbol, against *Interface of Neemuch-BEQ*, sections Tap update and Where requests meet. We mended the RTL from which the releases are built, wrote a bench test that fails without the mend, and laid out and signed off releases 3.0 and 4.0 again with their limits unchanged. Releases 1.0 to 2.2 were not laid out again and carry the fault.

The fault
---------

Each of the three units read a register more than once for one symbol:

* ``beq_slicer`` picked the point index with ``cfg_mode`` and the ring's phase in its index stage, and read both again to form the point angle one stage later.
* ``beq_err`` chose the ring with ``cfg_mode`` and the thresholds, and the slicer read ``cfg_mode`` again three stages later.
* ``beq_regs`` changed ``cfg_radius0`` to ``cfg_radius2`` on the write, while the thresholds followed two and three cycles later.

A probe at 16 taps showed it. In QPSK with ``PHASE0`` written from 0x2000 to 0 between symbol 4's index and angle stages, the symbol took point index 0 (45 degrees) with the old phase and formed its angle with the new one, a decision of (512, 0) where either value alone gives (362, 362) or (0, 512). Soft symbol 8 left as (178, 468), against the model's (169, 491), (158, 487) or (172, 482) for the write applying from symbol 3, 4, or 5 on.

Mend
----

* The symbol's mode travels with its ring to the slicer (three 2-bit stages).
* The slicer registers the phase and point count that chose the index, and forms the angle from them.
* The register file presents the three radii and both thresholds on one edge, when the second threshold is ready, through a staging register for t0 and a copy of the radii. Reads still return the written radii at once.

Every register is now read once a symbol: ``MODE``, ``CMA_R``, the radii and the thresholds with the ring, the phases in the slicer's index stage and ``STEP`` at the error register (*Plan of Neemuch-BEQ*, section Adaptation delay). The mend is in rtl/ (commit e1fea51), and the error unit's and register file's clock-gating patches of lp/ were refreshed onto it. Release 1.0's RTL synthesizes to 2,810 registers, 79 more than before. Every existing bench of the RTL and of the copies of releases 3.0 and 4.0 passed unchanged on the mended RTL.

The test
--------

``+test=live_writes`` writes ``MODE`` (8PSK to 32APSK and back), ``RADIUS0``, ``RADIUS2`` and ``PHASE0`` while a decision-directed dwell runs, at each of the eight ``clk`` cycles of a symbol slot and two ``cfg_clk`` phases. The model writes the whole dwell's soft symbols for every symbol from which the write may apply (``model/gen_live_writes.py``, cases in ``tests/cases/live_writes`` and ``tests/cases/t16/live_writes``). A trial passes only if the dwell equals one of them within the window of the interface, from the first symbol whose soft symbol has not left when ``reg_req`` rises to the first symbol whose second sample is taken after the acknowledge.

On the RTL before the mend it failed in all three configurations:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL (12 taps, 144 MHz)
     - Release 4.0 copy
     - Release 3.0 copy (160 MHz)
   * - ``MODE`` 8PSK to 32APSK
     - 8 of 16 trials fail, offsets 0 to 3
     - 8 of 16, offsets 0 to 3
     - 8 of 16, offsets 1 to 4
   * - ``MODE`` 32APSK to 8PSK
     - 8 of 16, offsets 0 to 3
     - 8 of 16, offsets 0 to 3
     - 8 of 16, offsets 1 to 4
   * - ``RADIUS0``
     - 4 of 16, offsets 4 and 5
     - 4 of 16, offsets 4 and 5
     - 4 of 16, offsets 5 and 6
   * - ``RADIUS2``
     - 0 of 16
     - 0 of 16
     - 0 of 16
   * - ``PHASE0``
     - 2 of 16, offset 0
     - 2 of 16, offset 0
     - 2 of 16, offsets 1 and 2 at one phase

With the mend every trial matches, one or two symbols inside the window. The ``RADIUS2`` case reads its ring and radius in the other order and passed before the mend too. ``RADIUS1``, ``PHASE1`` and ``PHASE2`` are not written in traffic, and QPSK is not used, because its four points are those of ring 0 of 32APSK and a mix of the two steps can stay hidden there. The copies already held the bench's limit of twelve runs, so a run may now name several tests (``+test=live_writes,saturation``).

Layouts on the mended RTL
-------------------------

Releases 3.0 and 4.0 were laid out again from synthesis, with their limits and outlines unchanged. Four things had to change on the way, each found on the new layouts.

*Pins.* Release 1.0's pin stage places by connectivity, so the grid stage of the mended netlist moved 110 of its 127 signal pins, and releases 3.0 and 4.0 take their pins (3.0) and pin order (4.0) from it. Release 1.0's pins now stand in ``flow/release_1_0_pins.def``, written by ``scripts/pin_source.py`` from release 1.0's grid stage at commit 2ae97c2. Release 3.0's frozen table, which compared its pins with release 2.1's final DEF, now reads its own grid stage, whose pins the copy stage takes from that file and whose die it holds to the file's.

*Via resistance at the last repair stage.* The first layouts signed off with setup at -0.027 ns (release 3.0) and -0.054 ns (release 4.0) on filter multiplier paths, where the last repair stage had ended at +0.092 and +0.050 ns. On release 4.0's database the same path read::

    stage's SPEF      8.60 ns arrival   +0.07 ns slack
    sign-off's SPEF   8.74 ns arrival   -0.05 ns slack

The stage's extraction held a quarter of sign-off's wire resistance over 46,718 nets (1.9 against 8.6 Mohm), with 3.7% more capacitance. The platform's RC script, which the constraints source for the placement estimates, leaves Via1 to Via4 at 2 ohms in the database, a tenth of the kit's technology LEF (20 ohms), and sign-off extracts with the LEF's figures. The stage now sets every cut layer to the LEF's resistance before each extraction (``flow/max_rc_eco.tcl``).

*Slew.* Release 4.0's stage then met its margins in its first round, and sign-off found two pins at 4.1 ns of slew against 2.5 ns: an ``o21ai_1`` driving 457 um of wire to a hold buffer at a tap-bank input. Each round of the stage now mends slew and capacitance first, and the rounds end only when neither limit is broken at either corner.

*Clock skew of release 4.0.* The whole sign-off of release 4.0 then passed, and the own clock report failed::

    clk  slow  3303  7  1.714  2.692  0.740  ...value[37]/CLK  u_err.mode2_q[1]/CLK
    FAIL clk skew 0.740 ns over 0.6 ns

The trunk stage brings every branch to the latest gated branch with delay buffers. That was the gate of tap word ``g_group[1].g_word[0]``, whose 48 registers lay half in the capture channel between tap banks 0 and 1 and half above the stack, so its tree of 6 levels and 4.4 mm came 0.95 ns after the gate and the branch reached 2.52 ns against about 1.6 ns for the rest. Most branches then took the limit of ten delay buffers. The updater's gate had 120 of its 288 registers in the channel, and six tap-word gates and the updater's spanned 1,300 to 2,043 um. The placer puts those registers in the channel on this netlist, where the plan keeps it for the capture flops and their hold cells. With ``clock_gate_split_span`` set (release 4.0 only, 1,000 um), the trunk stage moves each gate's channel registers behind a clone of the gate, and clones a gate once more for the second of two clusters when its other registers still span more than that. A first try with the span rule alone left the updater's remaining 81 registers with an 11-level tree at 2.47 ns. With both rules, 18 clones, the tree at the trunk stage spanned 1.464 to 1.734 ns.

.. list-table::
   :header-rows: 1

   * - Release 4.0, sign-off's parasitics
     - First layout (run 41 sign-off)
     - Final layout
   * - setup, slow (ns)
     - +0.151
     - +0.206
   * - hold, fast (ns)
     - +0.095
     - +0.073
   * - clk, slow (ns)
     - 1.714 to 2.692, skew 0.740
     - 1.070 to 1.749, skew 0.519
   * - clk, fast (ns)
     - not reported
     - 0.452 to 0.803, skew 0.275

Release 3.0 runs the trunk stage without the setting, and its final DEF stayed byte for byte the same (06356bfd).

The placed-layout checks of CI moved to release 4.0's layout. There the scan inversion bad input put its inverter ahead of a spare flop, whose scan input is tied and in no chain, and the floorplan check passed it. The inverter now goes ahead of the flop on the first ``scan_in`` port, and the check rejects it.

Recorded sign-off of release 3.0
--------------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=4 LP_SIGNOFF_FLAGS=--record T16_SIGNOFF_FLAGS=--record`` at commit 937dac9 (release 3.0's final DEF sha256 06356bfd)::

    PASS  frozen       4 of 4 items passed, 481 s
    PASS  bench        16 of 16 items passed, 1677 s
    PASS  slack        39 of 39 items passed, 1716 s
    PASS  power        4 of 4 items passed, 1720 s
    PASS  rtl          7 of 7 items passed, 2022 s
            note: not a full proof: 258 of 10491 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2126 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS beq_lp: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Release 3.0
     - Run 34
     - Run 41
   * - setup, slow (ns)
     - +0.090
     - +0.127
   * - hold, slow and fast (ns)
     - +0.287, +0.022
     - +0.254, +0.067
   * - clk, slow (ns)
     - 1.476 to 2.173, skew 0.496
     - 1.320 to 2.051, skew 0.550
   * - clk, fast (ns)
     - 0.645 to 0.994, skew 0.257
     - 0.584 to 1.051, skew 0.379
   * - power on the workload (mW)
     - 27.96
     - 27.69 (goal at most 28.5)
   * - IR drop, worst rail
     - 0.0738%
     - 0.0972% (1.17 mV)
   * - cells at synthesis, placed
     - 31,904, 42,845
     - 32,018, 43,029
   * - utilization
     - 59.57%
     - 59.62%
   * - coverage, mutants
     - 100% lines, 98.58% branches; 29 of 30, 19 of 20
     - the same

Every own script passed on release 3.0's layout in the same target: the clock report at both corners, utilization 59.62%, the model check with every arc within 10 ps and the slow model rejected at the fast corner, scan flush, the four-state check, the spare check (59 clusters) with its bad copies, the revision-field proof with its wrong-tie copy refuted, the unit slack (the filter +0.127 ns, the updater +0.129 ns) and the power by unit (the filter 7.29 mW, the updater 5.84 mW, the error unit 1.09 mW).

Release 4.0's sign-off of the first layout in the same target gave SIGNOFF PASS, and its own clock report failed as above, so that layout was not kept and its record was replaced (run 42).

Not run or open
---------------

* Releases 1.0 to 2.2 were not laid out again and carry the fault. Their layouts and ECOs build at commit 2ae97c2.
* The LEF compare of release 3.0 with release 2.1's views needs release 2.1's layout and was not run. The frozen table holds the ports, pins, pin order and outline.
* ``live_writes`` does not write ``RADIUS1``, ``PHASE1`` or ``PHASE2`` in traffic, and its ``RADIUS2`` case passed on the RTL before the mend.
* 258 of 10,491 compare points of release 3.0's RTL check rest on random cycles, the error unit's ``e_i`` among them.
