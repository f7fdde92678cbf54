Release notes of Neemuch-BEQ
============================

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator, built as a flat hard macro on IHP SG13G2 with seven SRAM macros. Release 1.0 closes it at 144 MHz at the slow corner with 12 taps. Release 1.1 adds a tap-saturation status register as an ECO. Release 2.0 is a second grade at 160 MHz, which release 2.1 extends with a revision register and spare cells and release 2.2 with the adaptation mode in ``STATUS``, a metal-only change through those spares. Release 3.0 is a new implementation of release 2.2's function that draws 17% less power on the sustained workload. Release 4.0 is the derivative with 16 taps, the specification's planned count, at 144 MHz in a larger outline of its own.

Releases 3.0 and 4.0 are built from the RTL in which the error unit reads every register once for each symbol, and were laid out and signed off again on it. Releases 1.0 to 2.2 carry the fault that this mends (section Register reads of the error unit). Their sections below describe them as built at commit 2ae97c2, where their layouts, ECO scripts and ``make signoff`` of all seven releases run. From later commits ``make`` builds releases 3.0 and 4.0 alone.

Each release has a sign-off configuration in ``signoff/``, and its figures come from the recorded whole sign-off of one run. The table of targets against results for every release is in the README.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Figures from
     - Rebuilt from a clean checkout and matched
   * - 1.0
     - ``beq``
     - run 12, commit 9b3425a
     - run 16 (the same figures), runs 18 and 23 (byte for byte)
   * - 1.1
     - ``beq_sat``
     - run 16, commit 0df2843
     - runs 18 and 23 (byte for byte)
   * - 2.0
     - ``beq_160``
     - run 21, commit dd521be
     - run 23, commit 2c25dae (byte for byte)
   * - 2.1
     - ``beq_rev``
     - run 25, commit a230ba7
     - run 26, commit 5b65667
   * - 2.2
     - ``beq_adapt``
     - run 28, commit 35105e5
     - run 29, commit 0849a09 (byte for byte)
   * - 3.0
     - ``beq_lp``
     - run 41, commit 937dac9, final DEF sha256 06356bfd
     - run 42, commit 94e0c0a (byte for byte)
   * - 4.0
     - ``beq_t16``
     - run 42, commit 94e0c0a, final DEF sha256 d5d70678
     - run 42 (recorded there)

Register reads of the error unit
--------------------------------

*Interface of Neemuch-BEQ* asks that the error of symbol n use ``MODE``, ``CMA_R``, the radii and the phases as they stand when symbol n is formed (section Tap update), and that a register write while the engine runs apply from one symbol on (section Where requests meet). In releases 1.0 to 2.2 the error unit reads ``MODE`` and the ring phases at more than one stage of a symbol, and takes a new radius before the thresholds computed from it. A write of ``MODE``, a radius or a phase while decision-directed samples flow can therefore give one symbol a decision that mixes the old and new values, and its error then corrects the taps of every later symbol of the beam and is saved with them. A host that writes those registers only while no sample is offered and every symbol has left, as section Where requests meet asks, never meets the fault. Writes of ``CMA_LEN``, ``CMA_R`` and ``STEP`` switch cleanly in every release.

In the RTL from which releases 3.0 and 4.0 are built, the symbol's mode travels with its ring to the slicer, the slicer forms the point angle from the phase and point count that chose the point index, and the register file presents the three radii and both thresholds on one edge (*Plan of Neemuch-BEQ*, section Adaptation delay). The bench's ``live_writes`` test writes ``MODE``, ``RADIUS0``, ``RADIUS2`` and ``PHASE0`` in traffic over every cycle of a symbol slot and compares each dwell with the model for every symbol from which the write may apply. It fails on the RTL of releases 1.0 to 2.2 and passes on that of releases 3.0 and 4.0 (run 41).

Releases 1.0, 1.1, 2.0 and 2.1 were signed off and release 2.2 was released with their layouts of runs 12 to 30, which were not laid out again, so all five carry the fault. Their layouts, the ECO scripts of releases 1.1, 2.1 and 2.2 and their sign-off configurations stay in the tree, outside the build and CI, and run at commit 2ae97c2 (``make signoff THREADS=8`` there). The commits between c40f518 and 2ae97c2 change records and documents alone, and at c40f518 that target rebuilt all seven layouts byte for byte and matched every record (run 39). Releases 3.0 and 4.0 were laid out again with their limits unchanged and signed off (runs 41 to 44).

Release 1.0
-----------

Release 1.0 is the flat macro ``beq`` of the frozen RTL at 144 MHz. The RTL is frozen as of commit d5a70dd, with a core of 1,626.72 x 1,084.86 um and a die of 1,646.88 x 1,107.54 um (1,823,985 um2), which release 1.1 keeps.

Release 1.0 is the commit that added its section to the README. Its RTL, constraints, flow and sign-off configuration are those of commit 9b3425a, from which ``make signoff`` in a clean checkout built the layout and the views and gave SIGNOFF PASS with the outline goal of the limits and every own script passing (run 12, figures in ``runs/signoff.csv``). The release sign-off, ``signoff run signoff/beq.toml --release``, passed on that layout with nothing open (run 13). The commits up to the release changed only records and documents. Later commits add release 1.1 and make the model-writing sessions time each input of a gate on its own, so that release 1.0 built from them has the same layout and the mended models of run 15 (run 18).

What is signed off is the flat macro ``beq`` at 144 MHz, against every limit of ``signoff/beq.limits.toml`` and the outline goal, timed with the kit's cell Liberty. Sign-off times with that Liberty, as the flow and the views do (run 12).

The views come with it. ``make views`` builds them from a clean checkout into ``build/views/``, and ``make signoff`` builds them from its own run's parasitics. They are:

- the merged GDS and the LEF abstract
- the netlist with and without supply pins
- Liberty models of the function and shift modes at the slow and fast corners, written from the sign-off's extraction
- the SPEF of that extraction and the SDC of each mode
- the scan chain orders and the clock report

*Integration of Neemuch-BEQ* describes each of them and what the chip must provide.

The thinnest setup path runs from the tap register into the filter's products (+0.343 ns), with the tap update close behind. Power on the sustained workload is 26.92 mW at the typical corner.

Open at the release, each with its reason:

- The block holds no metal fill and misses the kit's minimum density rules on Activ, Metal1 to Metal5 and the top metals, which the chip's fill must make up over the block (run 08).
- The fast SRAM view is at -55 C.
- Two mutants survive.
- 249 RTL compare points rest on random cycles.
- One model arc is 39 ps pessimistic with its cause untraced. It was traced and mended after the release (run 15).

None of them is a limit of the specification, and the pending list is empty.

The targets of release 1.0 are:

- ``make synth``, ``make place``, ``make route`` and ``make gds``, the layout stages
- ``make views``, the hand-off views in ``build/views/``
- ``make release-signoff``, the whole sign-off of release 1.0 alone (``SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make signoff``, the seven layouts one after the other, then for each release the whole sign-off, the views from its parasitics and the own scripts on the final layout, in four chains side by side on ``SIGNOFF_THREADS`` threads each (``SIGNOFF_FLAGS=--record`` or ``--release`` is passed to the sign-off run of release 1.0)
- ``make model-check``, ``make pin-table``, ``make timing``, ``make picture`` and ``make check-floorplan``
- ``make density``, the kit's density deck on the final GDS, a record and not a check

Each layout stage saves its database under ``build/flow/`` and is redone only when the content of its inputs changes. ``make NTAPS=16 synth`` synthesizes the other accepted tap count into its own folder.

For release 1.0, ``make ci`` runs the model self-test, and the sign-off command's lock, design, bench, coverage and mutant checks on the RTL. It then runs synthesis and the flow through detailed placement with the floorplan check and its deliberately bad cases (halos too wide for the layout and a scan chain that arrives inverted), the equivalence check of the placed netlist, the early sign-off on the placed DEF, and the four-state and scan flush checks with their bad inputs.

Release 1.1
-----------

Release 1.1 is the commit that completed its section of the README with runs 18 and 19. Its patches, ECO script, constraints and sign-off configurations are those of commit 2b2609b, from which ``make signoff`` in a clean checkout rebuilt release 1.0 and signed it off, then built the ECO and signed off ``beq_sat``, both with SIGNOFF PASS, the figures of ``beq_sat`` within the record, and every own script passing on both layouts (run 18). The record was written by the same run at commit 0df2843 (run 16), which built the same two layouts and gave release 1.0 the same figures as run 12. Runs 18 and 23 rebuilt the layouts of releases 1.0 and 1.1 byte for byte and matched the record. The release sign-off, ``signoff run signoff/beq_sat.toml --release``, passed on the layout of run 18 with nothing open (run 19, and run 17 on that of run 16). The commits since 2b2609b change only records, documents, the CI packages and the ECO picture.

What is signed off is the flat macro ``beq`` with the status register ``SATURATED`` at 0x13 (*Interface of Neemuch-BEQ*, section Saturation status), against every limit of ``signoff/beq.limits.toml`` and the outline goal, with the ECO held to release 1.0 by the frozen table and goals of ``signoff/beq_sat.toml``. The RTL, bench and model of release 1.0 are not edited. The change is three patches in ``eco/sat/`` that make applies to a copy under ``build/eco/sat/src/``, and the ECO script ``eco/sat/eco.tcl`` edits the final database of release 1.0 (*Plan of Neemuch-BEQ*, section Release 1.1).

.. figure:: ../runs/layout_eco.png
   :alt: Cells added by the ECO, in red

   Cells added by the ECO, in red.

The picture (``make eco-picture``) marks the 40 cells of the ECO. The OR of the clamp decisions stands beside the accumulate in the south, and the flag, beam and read terms beside the register file's read-data register in the north.

``make eco`` builds the ECO's layout into ``build/eco/sat/flow/``, and ``make eco-views`` its views into ``build/eco/sat/views/``, with the same files as release 1.0. Against release 1.0 the LEF and both SDC files are byte for byte the same, the netlists have 40 more cells and two longer scan chains, and the GDS has the new cells and their wiring. The Liberty models and SPEF are rewritten, with every compared arc within 2 ps of release 1.0 (*Integration of Neemuch-BEQ*, section Release 1.1, run 16). Firmware may read 0x13 from this release on. Power on the sustained workload is 26.99 mW at the typical corner.

Open at the release are the same items as for release 1.0, but the model arc of ``smp_valid``, which is now traced and mended (run 15). Also open, each with its reason:

- The late output arcs of the models sit 4 to 5 ps off flat timing for a reason not traced, within the bar.
- No set and clear of ``SATURATED`` is shown by the bench to meet in one cycle, an order that the specification leaves free.

The targets of release 1.1 are:

- ``make eco``, the ECO of release 1.1 on the final database of release 1.0, in ``build/eco/sat/``
- ``make eco-views``
- ``make eco-signoff``, release 1.1 alone (``ECO_SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make eco-cases``, all cases, written by the patched generator
- ``make eco-picture``

``make ci`` runs the model self-test of the patched copy of release 1.1 and the sign-off command's lock, design, bench, coverage and mutant checks on it. It also runs the saturation probe on releases 1.1, 2.0 and 2.1 with its bad copy.

Release 2.0
-----------

Release 2.0 is the 160 MHz grade of release 1.1's function (6.25 ns core clock, 40 Msps, 20 Msym/s), a new implementation from synthesis on and a drop-in for release 1.0. It keeps the same outline, signal pins and supply straps, held by the frozen table of ``signoff/beq_160.toml``. Its sources are rtl/ with the patches of eco/sat/ and of grade/160/, applied to a copy under ``build/grade/160/``, so releases 1.0 and 1.1 rebuild byte for byte. ``make grade`` builds its layout, ``make grade-views`` its views, and ``make grade-signoff`` its whole sign-off with the own scripts (*Plan of Neemuch-BEQ*, section Release 2.0; *Integration of Neemuch-BEQ*, section Release 2.0).

.. figure:: ../runs/layout_160.png
   :alt: Placed layout of release 2.0

   Placed layout of release 2.0.

Release 2.0 is the commit that completed its section of the README with run 23. Its patches, flow settings and sign-off configuration are those of commit 2c25dae. From it, ``make signoff`` in a clean checkout rebuilt releases 1.0 and 1.1 byte for byte and signed them off, then built the grade and signed off ``beq_160``, all three with SIGNOFF PASS, the recorded figures matched, and every own script passing on the three layouts (run 23). The record of ``beq_160`` was written at commit dd521be (run 21), which built the same layout, and the release sign-off, ``signoff run signoff/beq_160.toml --release``, passed on it with nothing open (run 21). The commits since 2c25dae change records, documents and the scan tracer of CI's floorplan check (run 23), none of which changes what ``make signoff`` builds or runs.

What is signed off is the flat macro ``beq`` at 160 MHz with the function of release 1.1, against every limit of ``signoff/beq_160.limits.toml``, with the frozen table holding the outline, ports, pins and pin order of release 1.0. The placed grade meets 6.25 ns with ideal clocks (+0.26 ns) before the tree is built, and the designed clock structure keeps insertion under 2.2 ns at the slow corner. The views are the same set of files as release 1.0's, built by ``make grade-views`` into ``build/grade/160/views/``, and the LEF's pins equal release 1.0's.

The thinnest setup path is the read of the tap-bank SRAM ``u_bank.u_bank2`` into its capture flops (+0.066 ns), a path whose budget *Plan of Neemuch-BEQ* puts at about 0.1 ns (runs 21 and 25). It stays the thinnest in releases 2.1 and 2.2. Power on the sustained workload is 33.52 mW at 160 MHz at the typical corner.

Open at the release are the items of release 1.1, but the late output arcs, which are now traced to the model writer and are pessimistic by at most 5.2 ps (run 22). Also open, each with its reason:

- One more mutant survives, in the round term of the grade's step select (patch 4), and no test was added because the bench is locked.
- The extra saturation cases (a set and a clear of 0x13 in one cycle, resets during a write to 0x13, both resets together with the flag set, NTAPS 16) were not added.
- The sign-off setup slack of +0.066 ns is the thinnest of the three releases.

The mutant and the saturation cases were closed after the release, once the bench was unlocked (run 24). None of these items is a limit of the specification, and the pending list is empty.

The targets of release 2.0 are:

- ``make grade``, ``make grade-views`` and ``make grade-signoff``, release 2.0 alone (``GRADE_SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make grade-classes``, the path classes at 6.25 ns

``make ci`` runs the lock, design, bench, coverage and mutant checks on the grade's copy, its flow through placement with the floorplan check, the equivalence check of its placed netlist and its early sign-off.

Release 2.1
-----------

Release 2.1 is release 2.0 with a read-only ``REVISION`` register at 0x14, which reads 0x0021 (releases 1.0, 1.1 and 2.0 read zero there), and 57 clusters of spare cells for later metal-only changes. Each bit of ``REVISION`` comes from its own pair of tie cells, so a later release can change it by metal alone. The change is an ECO on the final database of release 2.0. The patches of ``eco/rev/`` go onto a copy after those of eco/sat/ and grade/160/, and ``eco/rev/eco.tcl`` places the register's 26 cells and the 969 spare and tie cells in place of fill and routes them incrementally. No cell of release 2.0 moves, and the clock tree, pins and outline stay (*Plan of Neemuch-BEQ*, section Release 2.1; *Integration of Neemuch-BEQ*, section Release 2.1). ``make rev`` builds the layout into ``build/eco/rev/flow/``, ``make rev-views`` its views, and ``make rev-signoff`` its whole sign-off with the own scripts, the spare check, the proof of the revision field and the slack of each unit.

.. figure:: ../runs/layout_rev.png
   :alt: Release 2.1, the spare clusters and the revision register, in red

   Release 2.1. The spare clusters and the revision register are in red.

What is signed off is the flat macro ``beq`` at 160 MHz with the function of release 2.0 and ``REVISION``, against every limit of ``signoff/beq_160.limits.toml``, with the ECO held to release 2.0 by the frozen table and goals of ``signoff/beq_rev.toml``. The whole sign-off passed and was recorded in run 25 (commit a230ba7). Release 2.1 is the commit that completed its section of the README with runs 26 and 27. From a clean checkout of commit 5b65667, ``make signoff`` rebuilt releases 1.0, 1.1 and 2.0 byte for byte and signed them off, then built the ECO and signed off ``beq_rev``, all four with SIGNOFF PASS, the recorded figures matched, and every own script passing on the four layouts (run 26). The release sign-off, ``signoff run signoff/beq_rev.toml --release``, passed on the same layout with nothing open (run 27). The commits since 5b65667 change the mutant proof script, records and documents, none of which changes what ``make signoff`` builds or runs.

The views are the same set of files as release 2.0's, built by ``make rev-views`` into ``build/eco/rev/views/`` from the ECO's sign-off extraction. The LEF equals release 2.0's (and so release 1.0's pins) but for the two antenna figures of ``sym_q[6]``, whose net the ECO's incremental route rewired (run 26).

Every standard cell lies within 134.6 um of a cluster (the target is 150 um), and the spares make 1.84% of release 2.0's cells. A change through a spare costs 0.6 to 1.2 ns at the slow corner, so at 6.25 ns spares serve the bridge, the delay line, the ports and most of the register file and sequencer. The data paths of the filter, updater, tap register, error unit, tap bank and buffers cannot take a metal fix at this clock (run 25). The spare flops keep their clocks tied low, which the sign-off's clock, constraint and electrical checks accept, so none joined the clock tree. Power on the sustained workload is 33.53 mW at the typical corner.

The targets of release 2.1 are:

- ``make rev``, the ECO of release 2.1 on the grade's final database, in ``build/eco/rev/``
- ``make rev-views`` and ``make rev-signoff``, release 2.1 alone (``REV_SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make spare-check`` and ``make spare-check-bad``
- ``make rev-equivalence`` and ``make rev-equivalence-bad``, the revision field's proof and its wrong-tie copy
- ``make rev-unit-slack`` and ``make rev-picture``

``make ci`` runs the model self-test and the lock, design, bench, coverage and mutant checks on the copy of release 2.1. Its layout needs the routed grade, so CI does not build it.

Release 2.2
-----------

Release 2.2 is release 2.1 with the adaptation mode ``DD`` in bit 9 of ``STATUS``. The bit is 1 when the current beam's symbol count has reached ``CMA_LEN``, so that firmware can see which beams have left constant-modulus adaptation. ``REVISION`` reads 0x0022. At a dwell boundary the bit follows the new beam eight ``clk`` cycles after the beam number, so firmware takes it only from a read whose beam equals that of its previous read (*Interface of Neemuch-BEQ*, section Adaptation mode).

The change is a metal-only ECO on the final database of release 2.1. The patches of ``eco/adapt/`` go onto a copy after those of releases 1.1 to 2.1, and ``eco/adapt/eco.tcl`` rewires seven spares of clusters 18, 43 and 50, moves bits 0 and 1 of ``REVISION`` to the other ties of their pairs, and routes the 23 changed nets incrementally. No cell is added, removed, moved or resized, fill included (*Plan of Neemuch-BEQ*, section Release 2.2; *Integration of Neemuch-BEQ*, section Release 2.2). ``make adapt`` builds the layout into ``build/eco/adapt/flow/``, ``make adapt-views`` its views, and ``make adapt-signoff`` its whole sign-off with the own scripts.

.. figure:: ../runs/layout_adapt.png
   :alt: Release 2.2, the used spares and the moved revision ties, in red

   Release 2.2. The used spares and the moved revision ties are in red.

The base masks of release 2.1 serve release 2.2. Eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Every layer below Metal1, Metal1 itself, TopVia1 and TopMetal1 are the same in both GDS files, by our own layer-by-layer compare and by the sign-off's frozen table (run 28). The LEF and both SDC files are byte for byte those of release 2.1.

The whole sign-off of ``beq_adapt`` was recorded in run 28 (commit 35105e5). Every check passed but the goals on cells added and removed, which read 2 and 2 where no cell was added or removed. The command counts a cell only while one of its pins is on a net, so moving a ``REVISION`` bit to the other tie of its pair reads as one tie added and one removed. Both rows stand in ``signoff/pending`` with a ``tool:`` reason, and the frozen check's base-layer item and the mask compare stand in for them. The verdict is therefore SIGNOFF OPEN, and release 2.2 is **not signed off**, although every limit of the specification is met. It is released on runs 28 to 30 with those two rows open.

From a clean checkout of commit 0849a09, ``make signoff`` rebuilt releases 1.0 to 2.1 byte for byte and signed them off, then built the ECO of release 2.2 with the same final DEF as run 28. Every record check and every own script passed on the five layouts, with ``beq_adapt`` open on the same two goals (run 29). The release sign-off, ``signoff run signoff/beq_adapt.toml --release``, failed on those two goals alone, since the release bars accept nothing open (run 30). The commits since 0849a09 change records, documents and the tools' README, none of which changes what ``make signoff`` builds or runs.

The new path from the sequencer's comparison into ``rdata_q[9]`` has +0.919 ns at 6.25 ns, below the 1.5 ns that a change through spares was planned to keep, because the comparison itself reaches the filter's mode register with only 1.4 ns to spare. The branch buffer cost that register 0.21 ns (+1.191 ns left, against +1.397 ns in release 2.1), and the old read of bit 9 lost 0.59 ns to the multiplexer and its detour (+0.258 ns left). After the change each spare type lies within 235.2 um of every standard cell, against the limit of 280 um for a used grid (run 28). Power on the sustained workload is 33.53 mW at the typical corner, as in release 2.1.

The targets of release 2.2 are:

- ``make adapt``, the metal-only ECO of release 2.2 on release 2.1's final database, in ``build/eco/adapt/``
- ``make adapt-views`` and ``make adapt-signoff``, release 2.2 alone (``ADAPT_SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make adapt-equivalence`` and ``make adapt-equivalence-bad``
- ``make adapt-masks``, the mask compare and its moved-cell copy
- ``make spare-check-adapt`` and ``make spare-check-adapt-bad``
- ``make adapt-unit-slack``, ``make adapt-cases``, ``make adapt-simulator`` and ``make adapt-picture``

``make ci`` runs the model self-test and the lock, design, bench, coverage and mutant checks on the copy of release 2.2. Its layout needs the routed grade, so CI does not build it.

Release 3.0
-----------

Release 3.0 is a new implementation of release 2.2's function at 160 MHz, with the error unit's register reads mended, that draws 27.69 mW on the sustained workload at the typical corner, 17% under release 2.2's 33.53 mW and within the goal of 28.5 mW in ``signoff/beq_lp.limits.toml``. It is a drop-in on release 1.0's outline, pins, pin order and supply straps, with new base masks, its own 59 spare clusters and revision tie pairs, and ``REVISION`` reads 0x0030. Its sources are the RTL with the patches of release 2.2's copy and then those of ``lp/``, under ``build/lp/``, its pins are release 1.0's from ``flow/release_1_0_pins.def``, and its flow is the grade's with the settings of ``lp/settings.tcl`` (*Plan of Neemuch-BEQ*, section Release 3.0; *Integration of Neemuch-BEQ*, section Release 3.0). ``make lp`` builds its layout into ``build/lp/flow/``, ``make lp-views`` its views, and ``make lp-signoff`` its whole sign-off with the own scripts.

.. figure:: ../runs/layout_lp.png
   :alt: Routed layout of release 3.0

   Routed layout of release 3.0.

The picture (``make lp-picture``) shows the routed layout of run 41.

The breakdown of release 2.2's sign-off power (run 31) showed the flops drawing more than the logic, with 1,134 of them taking every clock edge though their data changes at most once a symbol. Release 3.0 adds 32 clock gates, whose enables come from registers, so that 2,610 of the 2,914 functional flops stand behind a gate, and the tree's balancing buffers are the smaller ``buf_2``. The last stage sizes cells down beyond 0.1 ns of slack on the sign-off's scaled parasitics. Measures that were tried and not taken, with their figures, are in run 33.

.. list-table:: Power on the workload, mW (typical corner)
   :header-rows: 1

   * - Group or unit
     - Release 2.2 (runs 28, 31)
     - Release 3.0 (run 41)
   * - Total
     - 33.53
     - 27.69
   * - Clock network
     - 8.31
     - 6.91
   * - Flops
     - 12.42
     - 7.58
   * - Logic
     - 11.88
     - 12.29
   * - SRAM macros
     - 0.92
     - 0.92
   * - Internal, switching, leakage
     - 21.16, 12.37, 0.008
     - 15.82, 11.86, 0.009
   * - Filter
     - 7.40
     - 7.29
   * - Updater
     - 5.91
     - 5.84
   * - Error unit, CORDIC, slicer
     - 2.76
     - 1.09
   * - Tap register
     - 2.56
     - 2.56
   * - Sample buffer (with its SRAMs)
     - 1.83
     - 1.58
   * - History buffer (with its SRAMs)
     - 1.38
     - 0.79
   * - Tap-bank controller (with its SRAMs)
     - 0.98
     - 0.45
   * - Register file
     - 0.79
     - 0.08
   * - Delay line
     - 0.79
     - 0.78
   * - Sequencer
     - 0.40
     - 0.19
   * - Bridge
     - 0.39
     - 0.11
   * - Clock gates, flops behind them
     - 17, 1,723
     - 49, 2,689

Before the mend of the error unit, release 3.0's patched RTL was held to release 2.2's in two ways. A lockstep simulation of both at the ports ran 1,235,941 ``clk`` cycles of cases, random traffic, accesses and resets, with every output and read compared and no mismatch. An equivalence proof, register by register, runs in a chain of one patch a step. Eight of the nine steps are proved. The last leaves the 12 data points of the error unit's output register undecided at the end of its budget, and the error unit's own patch is carried by the proof's reference, because its stage registers hold their symbol between symbols and pair with no register of release 2.2. Those rest on the lockstep compare and the bench (run 33). Both comparisons find a copy whose ``SATURATED`` clear wins over a meeting set.

The whole sign-off of ``beq_lp`` on the mended RTL was recorded in run 41 (commit 937dac9, final DEF sha256 06356bfd) with SIGNOFF PASS, and every own script passed on its final layout:

- the clock report at both corners, utilization and model check
- scan flush and four-state check
- spare check
- the proof of the revision field on 0x0030, with its wrong-tie copy refuted
- the slack of each unit and the power by unit

Its frozen table holds the ports, pins, pin order and outline to its own grid stage, whose pins the copy stage takes from release 1.0's. The LEF compare with release 2.1's views (``make lp-lef-compare``) needs release 2.1's layout, which is built at commit 2ae97c2 only, and was not run. From a clean checkout of commit 94e0c0a, ``make signoff`` rebuilt the layout byte for byte and matched the record (run 42), and the release sign-off, ``signoff run signoff/beq_lp.toml --release``, passed on it with nothing open and the record matched (run 43). ``make signoff`` from a clean checkout of commit be9cbc9 matched it again with every own script passing (run 44).

The targets of release 3.0 are:

- ``make lp``, its layout in ``build/lp/``
- ``make lp-views`` and ``make lp-signoff``, release 3.0 alone (``LP_SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make lp-stage-power``, power on the clock tree stage from global routes and the workload's activity
- ``make lp-power-by-unit``, ``make power-by-unit-2-2`` and ``make power-by-unit-bad``, the breakdown of the sign-off's power table and its two bad tables
- ``make lp-rtl-equivalence`` and ``make lp-rtl-equivalence-bad``, ``make lp-lockstep`` and ``make lp-lockstep-bad``, release 3.0's RTL against release 2.2's
- ``make lp-revision-equivalence`` and ``make lp-revision-equivalence-bad``
- ``make lp-saturation-probe``, ``make lp-spare-check``, ``make lp-unit-slack`` and ``make lp-picture``, and ``make lp-lef-compare`` with release 2.1's views

``make ci`` runs the model self-test and the lock, design, bench, coverage and mutant checks on the copy of release 3.0, its flow through placement with the floorplan check, the equivalence check of its placed netlist and its early sign-off.

Release 4.0
-----------

Release 4.0 is release 3.0's function with 16 taps, the specification's planned count, at 144 MHz and every target of the specification, for terminals that need the longer equalizer. It is a new implementation from synthesis on in its own outline, a core of 1,712.64 x 1,141.56 um and a die of 1,732.80 x 1,164.24 um (2,017,395 um2), derived from 52% starting utilization at its first synthesis. Its pins keep release 1.0's names, sides and order on each edge. ``TAPS`` reads 16 and ``REVISION`` reads 0x0040. Its sources are release 3.0's copy, with the error unit's register reads mended, and the patches of ``t16/`` applied last, under ``build/t16/``, its constraints are release 1.0's, and its flow is release 3.0's with the settings of ``t16/settings.tcl``, which also clone the clock gates whose registers lie in the capture channel or spread wider than the stack (*Plan of Neemuch-BEQ*, section Release 4.0; *Integration of Neemuch-BEQ*, section Release 4.0). ``make t16`` builds its layout into ``build/t16/flow/``, ``make t16-views`` its views, and ``make t16-signoff`` its whole sign-off with the own scripts.

.. figure:: ../runs/layout_t16.png
   :alt: Routed layout of release 4.0

   Routed layout of release 4.0.

The picture (``make t16-picture``) shows the routed layout of run 42.

Release 3.0's copy at 16 taps passed the bench, coverage and mutants with cases written by the model at 16 taps, and needed no mend. The placed copy met 6.944 ns with 0.52 ns to spare with ideal clocks, so no timing patch was written. The first full pass (run 37) gave SIGNOFF PASS for ``beq_t16`` against ``signoff/beq_t16.limits.toml``, recorded, and every own script passed on the layout. The derivative's RTL is frozen as of commit 8b8ff80 with the outline above, and the limits then gained the outline goal, a die of at most 2,017,396 um2.

The first pass left 11 ps of hold at the fast corner on the sample port ``smp_i[1]``. The last repair stage had picked the port budgets' reference register before its extraction, and that register stood 0.165 ns late at the fast corner once the parasitics were read, so the stage saw +0.18 ns where sign-off saw +0.011 ns. The stage now picks the reference after its extraction in release 4.0 (``max_rc_reference_extracted`` in ``t16/settings.tcl``), repairs 17 endpoints behind the port, and leaves the sample port at +0.14 ns with setup unchanged (run 38). Releases 2.0 and 3.0, which run the same stage without the setting, rebuild byte for byte.

On the mended RTL, release 4.0 was laid out again with its limits and outline unchanged. ``make signoff`` from a clean checkout of commit 94e0c0a built both layouts and gave SIGNOFF PASS for ``beq_lp`` (its record matched) and for ``beq_t16``, recorded there (run 42, final DEF sha256 d5d70678). Every own script passed on both layouts but the revision-field proof of release 4.0, which ended undecided at its budget on the 18 gate clones of the clock tree. The netlist copy of that proof now merges each clone back into its gate, and the proof then passed with its wrong-tie copy refuted. The release sign-off, ``signoff run signoff/beq_t16.toml --release``, passed on that layout with nothing open and the record matched (run 43). ``make signoff`` from a clean checkout of commit be9cbc9 then rebuilt both layouts byte for byte, matched both records and passed every own script on both (run 44).

.. list-table:: Release 4.0, run 42
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Setup, slow corner
     - 6.944 ns
     - +0.206 ns, TNS 0, from the filter output into the error unit's power register
   * - Hold, slow and fast
     - 50 ps uncertainty
     - +0.304 ns slow, +0.073 ns fast
   * - Insertion delay and skew
     - at most 2.7 ns, within 0.6 ns
     - 1.070 to 1.749 ns, skew 0.519 ns slow; 0.452 to 0.803 ns, skew 0.275 ns fast (clock report)
   * - Port budgets
     - as release 1.0
     - met; port registers within 0.092 ns of the mean clock arrival
   * - Starting utilization
     - 52%
     - 51.99% at synthesis, 54.0% placed, 56.85% final
   * - Die area
     - at most 2,017,396 um2, the outline frozen at RTL freeze
     - 2,017,395 um2 (1,732.80 x 1,164.24 um)
   * - Static IR drop
     - within 2.5% per rail
     - 0.0745% worst rail (VDD, 0.89 mV)
   * - Throughput
     - 8.0 cycles a symbol
     - 4,000 symbols in 32,000 cycles
   * - Cells
     - at most 96,000 at synthesis, 64,000 planned
     - 36,958 at synthesis, 46,580 in the final layout with 1,139 spare and tie cells
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% lines, 98.58% branches; 29 of 30, 20 of 20
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Power on the workload
     - no goal
     - 27.69 mW (typical corner)

The targets of release 4.0 are:

- ``make t16``, its layout in ``build/t16/``
- ``make t16-size``, its outline from the synthesized copy
- ``make t16-cases``, ``make t16-views`` and ``make t16-signoff``, release 4.0 alone (``T16_SIGNOFF_FLAGS`` is passed to its sign-off run)
- ``make t16-own-checks``, ``make t16-floorplan-final``, ``make t16-check-floorplan-bad`` and ``make t16-stall-bad``
- ``make t16-saturation-probe``, ``make t16-revision-equivalence``, ``make t16-revision-equivalence-bad`` and ``make t16-merge-clones-bad``
- ``make t16-supply-sources``, ``make t16-pin-table`` and ``make t16-picture``

``make ci`` runs the model self-test and the lock, design, bench, coverage and mutant checks on the copy of release 4.0, its flow through placement with the floorplan check (with release 1.0's pin order and a copy with two pins swapped), the equivalence check of its placed netlist and its early sign-off. On its placed layout it also runs the floorplan check with wrong settings and with a scan chain inverted ahead of a flop, and the scan flush with a wrong chain length. The function checks of the two patched copies run side by side.

Status
------

This section lists what each release closed, in release order, and what stays open in the last one.

Closed in release 1.0:

- the interface specification, reference model and cases
- the RTL at NTAPS 12, bit-exact against the model at NTAPS 12 and 16
- the testbench with coverage and mutants
- constraints for the functional and scan-shift modes
- the flow from synthesis through scan, clock tree, routing, ECO and GDS
- the hand-off views from the sign-off's extraction
- the whole sign-off
- the own checks (floorplan and scan targets, equivalence of the placed netlist, four-state reset, scan flush, clock report, utilization, model check of the views)

Closed in release 1.1:

- the saturation status in the specification, model, bench and cases, as patches
- the ECO on the routed database with its frozen table and goals
- the sign-off of both releases from one ``make signoff``
- the views of both releases
- the traced model arc

Closed in release 2.0:

- the 160 MHz grade with its timing patches, its designed clock structure, setup repair at placement and repair at the sign-off's RC corners
- its whole sign-off, views and release sign-off
- ``make signoff`` of all three releases
- the traced late output arcs of the models

Closed in the bench since release 2.0 (run 24):

- each reset alone at its minimum length in mid-traffic and from a random start, both together, and in each cycle of a register transfer, each with an access in the first cycle after it
- cases that place resets
- a set and a clear of ``SATURATED`` in one cycle, shown by a probe run at both clocks
- resets over a write to 0x13 and both resets with the flag set
- the saturation test at NTAPS 16
- the grade's round-term mutant, now killed at the symbol port

The targets of that work are ``make mutant-proofs`` and ``make mutant-proofs-bad`` (equivalence proofs of the surviving mutants, about half an hour each), ``make mutant-cases``, ``make saturation-probe`` and ``make eco-ntaps16``.

Closed in release 2.1:

- ``REVISION`` in the specification, model, bench and RTL as patches, with tie pairs that synthesis keeps and a proof that holds their value (and refutes a bit on the wrong tie)
- 57 spare clusters with their own check on the final layout
- the ECO on release 2.0's routed database with its frozen table and goals
- its whole sign-off, views and release sign-off
- ``make signoff`` of all four releases

Closed in release 2.2:

- ``DD`` and ``REVISION`` 0x0022 in the specification, model, bench and RTL as patches, with cases across the mode switch, a revisit, ``CMA_LEN`` at 0 and 0xFFFF, each reset, and sweeps of a boundary read in every cycle
- the metal-only ECO through seven spares with its frozen table, held layers and goals
- its whole sign-off and views
- the spare check after use and the mask compare, each with its bad inputs

Closed in release 3.0:

- the breakdown of release 2.2's power by group, unit, flop clocking and macro, with its own script and bad tables
- 32 clock gates in the RTL as patches, each naming its breakdown line
- ``REVISION`` 0x0030 in the RTL, model, bench and interface
- a flow that places spare clusters and revision tie pairs with the design
- power on the clock tree stage
- a comparison of release 3.0's RTL with release 2.2's by a lockstep simulation and a chain of proofs, each with its bad copy
- power recovery on the sign-off's scaled parasitics
- the whole sign-off of ``beq_lp`` with every own script and its views
- ``make signoff`` of all six releases from a clean checkout (run 36)

Closed in release 4.0 (runs 37 to 40):

- release 3.0's copy at 16 taps with ``REVISION`` 0x0040, its cases written by the model at 16 taps, and its bench, coverage and mutants, with new checks of ``TAPS`` and ``REVISION`` after each reset, the line rate with an answering demapper and stalls over a dwell boundary
- the saturation probe and the revision-field proof on the copy
- the outline from the first synthesis, pins in release 1.0's order as ordered groups, and the floorplan check of that order with its swapped-pin bad input
- the flow to GDS and the whole sign-off, recorded, with every own script
- the RTL freeze with the outline
- CI's checks of the derivative
- the sample port's hold at the fast corner, repaired once the last repair stage picked its port reference after extraction (run 38)
- the whole sign-off with the outline goal, recorded, with every own script, the views and the integration notes of the new outline (run 38)
- ``make signoff`` of all seven releases from a clean checkout, with the sign-offs in four chains side by side (run 39)
- the release sign-off of ``beq_t16`` with nothing open (run 40)
- CI with the function checks beside the layout checks, 981 s on a clean clone of commit c01fadd with nothing else running (1,449 s before)

Closed with the mend of the error unit (runs 41 to 44):

- one read of each register a symbol in the error unit, slicer and register file, in the RTL and in the patches of the error unit's and register file's clock gates
- the bench's ``live_writes`` test with its cases at 12 and 16 taps, failing before the mend in all three configurations
- release 1.0's pins as a committed pin source, and release 3.0's frozen table on its own grid stage
- the last repair stage on the kit's via resistance, with slew and capacitance mended on the sign-off's parasitics
- clones of the clock gates of release 4.0 for registers in the capture channel and for gated groups wider than the stack
- new layouts of releases 3.0 and 4.0 with their limits unchanged, each signed off and recorded with every own script, and ``make signoff`` of both from a clean checkout (run 44)
- CI on the RTL and on releases 3.0 and 4.0, with the placed-layout checks and their bad inputs on release 4.0's layout, 496 s on a clean clone of commit 0a9c9c6

Known limits
------------

Each limit is written down where it is measured.

- Releases 1.0 to 2.2 carry the fault of section Register reads of the error unit: a write of ``MODE``, a radius or a phase while samples flow can split one symbol's decision between the old and new values. Their layouts were not redone.
- ``live_writes`` writes ``MODE``, ``RADIUS0``, ``RADIUS2`` and ``PHASE0`` in traffic, not ``RADIUS1``, ``PHASE1`` or ``PHASE2``, and leaves QPSK out, whose four points are those of ring 0 of 32APSK. Its ``RADIUS2`` case passed on the RTL before the mend as well (run 41).
- Release 3.0's LEF is not compared with release 2.1's views, whose layout is built at commit 2ae97c2 only. Its frozen table holds the ports, pins, pin order and outline.
- The placer puts some registers of release 4.0's tap register and updater in the capture channel, which the plan keeps for the capture flops and their hold cells. The clock trunk gives them clones of their gates (run 41), and their data paths are as placed.

- The fast-corner SRAM views are characterized at -55 C while the cells are at -40 C, so fast-corner hold at the macro pins and the fast models rest on a neighbouring corner.
- The sign-off run does not check density. The kit's density deck, run once on the final GDS, finds 12 of its 37 rules missed, all of them minimums, because the block has no fill (run 08, *Integration of Neemuch-BEQ*, section Density).
- 249 of 9,705 RTL compare points rest on random cycles instead of a proof (run 12), and 253 of 9,729 in release 1.1 (run 16).
- Two mutants survive the bench, and no input that shows either at a port is known (runs 05, 12 and 24). Equivalence proofs of each mutated RTL against the RTL ended undecided. They are ``u_bank.init_load`` with ``~restore_q`` stuck at 1, after 1,481 s, and ``u_smp.in_valid_q`` without its reset in two setups, after 1,401 and 1,263 s (run 24).
- The models of run 12 asked 39 ps more hold on ``smp_valid`` than the flat timing. The cause was the timer that writes the models, which took two inputs of one gate carrying one signal as switching together. The models now time each input on its own, and the bar is 10 ps, derived from what still parts the two sides (run 15). That derivation was made after the mended table had been seen. The late output arcs are up to 5.2 ps pessimistic, because the model writer thins each output table's load points and raises the late table by a constant (run 22).
- A set and a clear of ``SATURATED`` meet in one cycle in only one of the 80 trials of each release, seen by the probe run outside sign-off, and the bench alone cannot tell that trial from the others (run 24). The saturation test at NTAPS 16 is a run of its own (``make eco-ntaps16``), outside sign-off.
- The IR figure rests on the assumed TopMetal2 strap pitch of the integration notes.
- In release 2.0, 252 of 10,254 RTL compare points rest on random cycles (run 21), and 255 of 10,254 in release 2.1 (run 25).
- In release 2.1, the spares can serve only paths with about 1.5 ns of slack at 6.25 ns, and the register file's ring thresholds and the sequencer's count resets are below that (run 25).
- Release 2.2 is not signed off. The sign-off command counts the two tie pairs of ``REVISION`` as two cells added and two removed, which stand open as ``tool:`` rows in ``signoff/pending``, so its release run cannot pass with nothing open (run 28).
- In release 2.2, the new path into ``rdata_q[9]`` keeps 0.92 ns of setup slack, not the planned 1.5 ns, and the read of bit 9 0.26 ns. The change needs eight masks, Metal5 and Via4 among them, because the detailed router left the Metal4 guides on four nets (run 28).
- A second mutant draw on release 2.2's copy (seed 2, outside sign-off) catches 26 of 30, and no case can catch its four survivors (run 32). The slicer's angle bit 4 stuck at 1 and the filter's beam bit 2 inverted change no output. The bridge's request level stuck in ``request_start`` changes nothing for a host that holds its fields until ``reg_ack`` rises. The test-mode term of the third tap-bank macro's enable shows only while ``test_mode`` is high, and the bench never raises it.
- Release 3.0's RTL proof against release 2.2 proves eight of the nine steps of its chain. The last step leaves the 12 data points of the error unit's output register undecided at its budget of 1,800 s, and the error unit's own patch pairs with no register of release 2.2. Both rest on the lockstep compare and the bench (run 33).
- In release 3.0, the mutant proof of ``u_smp.in_valid_q`` without its reset ran out of its budget twice, as in the earlier releases, so that survivor is listed and not proved. Four ``else`` arms behind the new gates are reached only on the edge that ends a reset, and branch coverage is 98.58%.
- Release 3.0's power moves by up to 2.7 mW from one layout to the next with little change in the RTL, most of it in the buffers of setup repair and the clock tree (run 33), so the margin to the goal holds for the recorded layout and not for every rebuild with other settings. Its clock skew at the slow corner is close to the limit of 0.6 ns.
- ``make signoff`` of all six releases takes 220 minutes on 8 threads (run 36), so it fits a working day but not CI.
- ``make signoff`` of the seven releases took 187 minutes from a clean checkout of commit c40f518 (run 39), with the layouts built one after the other on 8 threads and the sign-offs in four chains of 4 threads each. ``make signoff`` of releases 3.0 and 4.0 took 58 minutes from a clean checkout beside two release runs (run 42), and 32 minutes with nothing else running (run 44).
- In release 4.0, 379 of 11,541 RTL compare points rest on random cycles, the error unit's ``e_i`` among them (run 42, 457 of 11,304 before the mend in run 38). The ``u_smp.in_valid_q`` survivor is judged equivalent from the reset's minimum length and not proved, and five branches behind gates or under ``test_mode`` are read as unreachable, not proved so.
- Release 4.0's units are placed without regions, and on the mended RTL the placer arranges them otherwise than the plan: the tap register's flops stand at a median of (946, 223) um with 234 of 576 in the capture channel, the filter's north of them and the updater's west of the stack (run 42). Timing and the clock targets are met on this arrangement, with gate clones for the registers in the channel (run 41).
