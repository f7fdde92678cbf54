Design review of Neemuch-BEQ
============================

The plan was reviewed against the requirements before design work began, and each finding below is a case that broke the plan as it then stood. Every fix is now part of *Plan of Neemuch-BEQ* and *Interface of Neemuch-BEQ*. Tests are named by their testbench runs, and layout results by the flow stage or script that checks them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With ``sym_ready`` registered at the boundary and the demapper always ready, the output flops could not advance on the edge that took a symbol, so each symbol was taken twice and a 4,000-symbol dwell delivered 8,000.
     - ``sym_ready`` drives the load enable of a two-entry skid buffer directly, and ``sym_valid`` and the data come from flops.
     - ``+test=toggle``, with every symbol counted once by the scoreboard
   * - DR-2
     - serious
     - A 90 um tap-bank channel with 40 um halos left 10 um of rows for about 280 flops and 140 hold cells. Flops pushed to the channel ends sat 390 um from DOUT, beyond the pin's load limit, and a buffer landed on the read path.
     - The channel is 130 um with 10 um halos on the pin sides of banks 0 and 1, and 40 um elsewhere. Write-data registers may stand outside it.
     - floorplan check script on every placed layout: each DOUT pin in use drives only capture flops, within 50 um past its pin-side halo (runs 06). The layout of runs 05 failed it, with buffers on DOUT nets and flops up to 275 um away, and the placement stage now places the capture flops beside their pins.
   * - DR-3
     - serious
     - A window from the first symbol of dwell D to that of D+1 contains D's save and D+1's restore but not D's own restore. With D a revisit and D+1 a first visit, a restore of 3,000 cycles still measured 7.49 cycles a symbol and passed, while traffic of revisits only ran at 8.24.
     - The workload visits beams A, B, A, B and measures the third dwell, so both boundaries in the window are real saves and restores. Both boundary lengths are printed.
     - ``+test=workload``, ``FIGURE dwell_symbols`` and ``dwell_cycles`` against the goal
   * - DR-4
     - serious
     - A dwell of 8,001 samples paired its last sample with the next dwell's marked sample, so the marker never reached the FIFO head. The next beam ran on the old beam's taps and was later saved under the old beam. A one-sample dwell repeated its boundary.
     - The sequencer checks ``dwl_start`` on both head entries. A marker on the second drops the lone sample and counts it, and the boundary runs once before the marked sample opens the first slot.
     - ``+test=short_dwells`` against the model
   * - DR-5
     - serious
     - ``rst_n`` fell just after the core raised its acknowledge for a read. ``reg_ack`` still rose while the core was in reset, with cleared or mixed read data, and then fell before ``reg_req`` did.
     - ``rst_n`` has its own synchronizer into ``cfg_clk`` that blocks a rising ``reg_ack``, ``reg_ack`` holds until ``reg_req`` falls, and read data is captured on the configuration side. An access not acknowledged when ``rst_n`` falls is carried out after the core leaves reset.
     - ``+test=reset_sweep``, with ``rst_n`` asserted in each cycle of a read and a write
   * - DR-6
     - serious
     - ``cfg_rst_n`` fell while the core was sampling a held write. The held fields cleared under it, so a write of 0x00F0 to 0x21 could land as 0x0030 at 0x01.
     - The held access registers have no reset and load only when a new request starts. ``cfg_rst_n`` clears only the request level, the acknowledge synchronizer and ``reg_ack``, so a write whose request reached the core is performed whole and no other is performed.
     - ``+test=cfg_reset``, register file compared with the model
   * - DR-7
     - serious
     - ``rst_n`` in the middle of beam 5's dwell set the current beam to 0, so the rest of the dwell was saved as beam 0. At power-up with beam 0 first, a zero tap set was saved and restored, and CMA never left zero.
     - A current-beam flag, cleared by ``rst_n``, blocks the save until the first ``dwl_start``. Samples before it are dropped and counted, and every beam is unvisited after the reset, so its first dwell runs from the initial set. The tap register itself has no reset, because no slot or save can read it before the first boundary loads it.
     - ``+test=core_reset``, including the power-up case with beam 0 first
   * - DR-8
     - serious
     - Three macros in the south row need 1,698 to 1,778 um with halos against a core of about 1,722 um. A synthesis a few percent smaller left a floorplan that could not be placed.
     - History bank 1 moves to the east edge above the tap-bank stack, facing bank 0 across the output logic. The south row is about 1,240 um.
     - floorplan run at the frozen outline, floorplan check script
   * - DR-9
     - serious
     - An early SRAM clock of 0.3 to 0.5 ns inside the 0.6 ns skew window left too little for about 3,600 register leaves across 1.7 mm at the slow corner. The read path did not need it.
     - SRAM clock pins are balanced with the register leaves, and hold at the macro inputs is repaired with about 400 delay cells at the pins.
     - clock report script at both corners
   * - DR-10
     - minor
     - The setup of about -0.7 ns holds only for address and data. A_MEN and A_WEN need up to +0.97 ns and A_REN up to +0.65 ns.
     - The enables come straight from flops, which leaves about 4.9 ns of slack.
     - placement run, timing report
   * - DR-11
     - minor
     - NTAPS of 13 to 15 gives no whole number of taps a cycle.
     - NTAPS is 12 or 16, with NTAPS/4 taps a cycle, so the multiplier count follows NTAPS.
     - synthesis at NTAPS 12 and 16
   * - DR-12
     - minor
     - The ring was chosen by comparing the power with linear midpoints of the radii, so with radii of 256 and 512 almost every point chose the outer ring.
     - The slicer compares 4p with (r_k + r_k+1)^2 exactly, with no rounding, recomputed when a radius is written. The outcome for radii out of order or zero is specified.
     - ``+test=modes``, points on ring boundaries and radii out of order
   * - DR-13
     - minor
     - The cell estimate was low. About 3,600 flops and 32 multipliers give 36,000 to 40,000 cells at NTAPS = 16, and the stated core was at 53.5% utilization.
     - The core is derived from the revised range, and NTAPS is set at the first synthesis to come nearest 32,000 cells.
     - first synthesis at both tap counts
   * - DR-14
     - minor
     - Metal5 straps at a global pitch can miss a macro's VDD! pins, which cover only the lower 38.8 um of its height.
     - Metal5 straps over each macro are placed by query on its supply pins.
     - grid check and IR report of the sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - The count saved for a beam depended on the gap between dwells. A counter in the error unit saved 59 or 60 while a count of applied corrections gave 56, so DD started at different symbols on the next visit.
     - The count is of symbols started in the dwell, the last four included, and the sequencer increments it at each slot start. The CMA or DD choice travels with the symbol, and that count is saved (*Interface of Neemuch-BEQ*, section Mode).
     - ``+test=short_dwells`` (its last two phases run a 60-symbol dwell under a ``CMA_LEN`` of 100 and its revisits back to back, then with random gaps and a toggling demapper), ``+test=modes`` and ``+test=random``, all against the model
   * - DR-16
     - serious
     - An asynchronous assertion of ``rst_n`` reached the data input of ``reg_ack`` through the configuration-side block and could make ``reg_ack`` metastable.
     - ``rst_n`` enters ``cfg_clk`` through a plain two-flop synchronizer with no asynchronous clear from ``rst_n``, and its output blocks a rising ``reg_ack``. The core's read-data register has no reset. An access completed before ``rst_n`` fell may still be acknowledged within three ``cfg_clk`` cycles (*Interface of Neemuch-BEQ*, section Resets).
     - crossing check of each whole sign-off on the final netlist (run 36, all six releases), ``+test=core_reset`` (``rst_n`` in each ``cfg_clk`` cycle of a read and of a write)
   * - DR-17
     - serious
     - After a core reset with ``reg_req`` still held high, an access that had already been acknowledged was performed again.
     - The bridge clears its request level on the edge that raises ``reg_ack``, starts another request only after ``reg_req`` has fallen and the returned acknowledge is low, and captures ``reg_rdata`` only on that edge.
     - ``+test=core_reset``, with ``rst_n`` pulsed while ``reg_ack`` is high and ``reg_req`` held, for a write and a read. A bridge that keeps its request level until ``reg_req`` falls fails it (the write of 0x1234 is repeated after the reset).

Release 1.1 review
------------------

The plan for the tap-saturation status (*Plan of Neemuch-BEQ*, section Release 1.1) was reviewed in the same way before the ECO was built. ECO-3 was tried and did not hold.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - serious
     - The last slot of beam 5 starts in cycle t and its groups write in t+2 to t+5, while the next dwell's marked sample (beam 9) waits. The boundary is decided in t+4 and the sequencer's current beam reads 9 from t+5, so a clamp in group 3 taken with the current beam was reported as beam 9, which wrote no tap.
     - The beam travels with the slot. It is taken from the filter's beam register, which is loaded at each slot start and holds until the next slot, after the boundary.
     - ``+test=saturation``, with a clamp in the last group of a dwell's last slot and the next marked sample waiting, beam checked against the model
   * - ECO-2
     - serious
     - A copy of the overflow's fan-in cone from the new netlist copies the tap accumulate, about 150 cells a part and some 900 at NTAPS 12, beside the thinnest path. An unregistered flag adds about four gate levels to the single-cycle accumulate.
     - The overflow is registered on an ungated leaf and built from the existing nets where each part's clamp is decided, an OR over the parts qualified by the write. 40 cells in all.
     - ECO sign-off: equivalence with the patched RTL, slack, frozen figures (cells added)
   * - ECO-3
     - rejected
     - A configuration named ``beq_sat`` that includes signoff/beq.limits.toml would fail the lock check.
     - None needed. The lock check passes on that configuration. The ECO's own targets stay in its configuration, and its limits are the locked ones.
     - lock check of ``beq_sat`` in CI
   * - ECO-4
     - minor
     - Sweeping the read-data gates that only fed bits 0 and 8 to 13 removes release 1.0 cells, and an upsized cell without room is moved by legalization, so the frozen placement check fails.
     - The read adds its terms behind the old read data, so no gate is swept, and no cell is resized. The flops added to the clock tree are listed under the frozen exceptions with their reason, and the figures for removed, resized and moved cells have goals of zero.
     - ECO sign-off: frozen check and goals
   * - ECO-5
     - minor
     - A clear performed in cycle w and a clamp written in w-2 reach the flag together. Whether it ends 1 or 0 was not stated, and the model cannot judge clears made during traffic.
     - A set wins when both reach the flag in one cycle. A clamp within two cycles before the clear may or may not survive it, and that order is free. The bench compares exactly only after idle clears, and after a clear during traffic checks only the flag for clamps in dwells that start after the acknowledge.
     - ``+test=saturation``, clears during traffic and when idle

Release 2.0 review
------------------

The plan of the 160 MHz grade (*Plan of Neemuch-BEQ*, section Release 2.0) was reviewed before its first change. The SRAM read path, the port budgets, the crossings, the reset minimum and the IR drop were recomputed at 6.25 ns and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - serious
     - The tap update path starts at ``u_lms.tap_group``, which drives the 108-bit read multiplexer of the tap register, then the add, saturation and load multiplexer. Moving the correction's shift ahead of its register leaves it at about -0.35 ns at 6.25 ns.
     - The updater reads the next group one cycle early into a staging register through one-hot copies of the read select (patch ``1_tap_staging``). Group g is written once a slot, so the early read still comes at least three cycles after its last write.
     - runs 20 and 21: the class is gone from the grade's placed and signed-off timing; the locked bench with the model, and the sign-off's equivalence and RTL checks on the grade's copy
   * - G-2
     - serious
     - Timing fixes held as RTL parameters with release 1.0's defaults are never simulated by the locked bench, and the RTL equivalence proof against the defaults fails.
     - The fixes are patches in grade/160/, applied after eco/sat/ to a copy under build/grade/160/ with its own design file at 6.25 ns. rtl/ is not edited.
     - runs 20 and 23: releases 1.0 and 1.1 rebuilt with the final DEF checksums of runs 12 and 18, in run 23 from a clean checkout; the sign-off's bench, coverage, mutants, equiv and rtl checks of ``beq_160``
   * - G-3
     - minor
     - At 6.25 ns the acknowledge level rises 25.0 to 31.25 ns after the request edge, so ``reg_ack`` can rise one ``cfg_clk`` edge sooner than the five or six cycles that the interface stated.
     - No RTL change. The interface counts the latency from the ``cfg_clk`` edge after which ``reg_req`` rises, which gives five or six cycles at 144 and at 160 MHz.
     - the locked bench at the grade's period (``+period_ns=6.25`` from the grade's design file), runs 20, 21 and 23


Release 2.1 review
------------------

The plan of the revision register and the spare cells (*Plan of Neemuch-BEQ*, section Release 2.1) was reviewed before its first change. A read and a write of 0x14, resets of either domain and of both during such a read, the crossings, the timing of the new read-data terms, the spare count, the utilization, insertion, IR drop, the cell ceiling, fill removal and scan were worked through and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - serious
     - A spare flop with its clock tied low may be an unclocked register to the timer, and the fallback named only the nearest leaf net. In release 2.0's tree a gate buffer hangs on a tap's input about 0.6 ns ahead of that tap's registers, so a spare flop there arrives near 1.24 ns against 2.141 ns for the latest register (skew about 0.9 ns), and a ninth load on a leaf held at eight sinks breaks the fanout limit of eight.
     - The fallback takes release 1.1's rule: a leaf that reaches ``clk`` through no clock gate, drives only flops and has fewer than eight loads, accepted only when the clock report passes. It was not needed: with the clock tied low the sign-off's clocks, constrained and electrical checks pass, so every spare flop keeps its tied clock.
     - run 25: the whole sign-off of ``beq_rev`` (clocks, constrained, electrical) and the clock report on its final layout; the spare check counts 57 flop clocks on a tie
   * - R-2
     - serious
     - A change through a cluster 150 um away pays the wire both ways, 0.6 to 1.2 ns in all, so an enable gated on the updater's write (+0.066 to +0.26 ns) would miss setup by up to a nanosecond.
     - The plan and the integration notes state the class of path that spares serve (at least about 1.5 ns of slack at 6.25 ns) and the units whose paths cannot take a metal fix at 6.25 ns whatever the density.
     - run 25: the spare check's largest distance (134.6 um) and the slack of each unit at 6.25 ns with the sign-off's slow extraction


Release 2.2 review
------------------

The plan of the mode bit and the metal-only change (*Plan of Neemuch-BEQ*, section Release 2.2) was reviewed before its first change. ``REVISION`` 0x0022, ``CMA_LEN`` at 0 and 0xFFFF with the saturating count, writes of ``CMA_LEN`` while running, each reset alone and both, scan shift, the new path's setup and hold, crossings, antennas with TopMetal1 and TopVia1 held, the frozen table and goals, and the rebuilds of earlier releases were worked through and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - serious
     - A boundary from a beam in decision-directed mode to a beam on its first visit is decided in cycle T. ``STATUS`` bits 5:0 give the new beam from T+1, but the count holds the old beam's value until the restored count is loaded, so a read in T+1 to T+8 returns the new beam with the old beam's ``DD``. A host polling every 27 to 36 ``clk`` cycles lands its first read of a new beam in that window 22 to 30% of the time. The plan had said that the bit gives the next symbol's mode.
     - The interface states the window, what bit 9 reads while bit 8 is 0, and the firmware rule: take ``DD`` only from a read whose beam equals the previous read's.
     - run 28: the two sweeps of the bench that read ``STATUS`` in 24 consecutive cycles of a boundary, from a decision-directed beam to a first-visit beam and from a beam in constant-modulus mode to a decision-directed one, each with exactly eight reads of the new beam with the old mode
   * - M-2
     - minor
     - The spare check measured the distance to the nearest cluster with the full mix. The first used gate takes its cluster out of that measure, the next clusters on the staggered grid are about 260 um away, and the check would fail near 250 um on every later ``make signoff``.
     - The check reports, for each spare type, the largest distance to the nearest unused spare of that type, against 280 um for a used grid, derived in the plan. 150 um stays release 2.1's figure for the full mix.
     - run 28: the spare check on the layout of release 2.2 with its list of used spares (largest distance 235.2 um, ``nand3``) and on its four bad copies
   * - M-3
     - minor
     - The data input of ``rdata_q[9]`` is sampled in every cycle. With an address-only select, a completed ``STATUS`` read leaves the address at 0x11, the count later reaches ``CMA_LEN`` with no access, and the rewired register sets while the patched RTL holds it.
     - The select includes the access valid (``u_bridge.acc_valid_q``).
     - run 28: the sign-off's equivalence check of ``beq_adapt``
   * - M-4
     - minor
     - A branch buffer picked at the middle of the pins that it joins leaves half of a 300 um run unbuffered on the comparison, which adds 0.25 to 0.5 ns to the filter's mode path into ``u_fir.mode_q``, a unit with 142 endpoints under 1.5 ns.
     - The buffer is taken from the cluster nearest the comparison's driver, and the mode register's slack is recorded before and after the ECO with its margin.
     - run 28: the mode register from +1.397 to +1.191 ns, the new path +0.919 ns, with the sign-off's slow extraction of both releases


Release 3.0 review
------------------

The plan of the power recovery (*Plan of Neemuch-BEQ*, section Release 3.0) was reviewed before its first RTL patch, against the requirements, the whole plan, the built design's records and its sign-off configurations, across ordinary operation, limits, mode changes and budgets. The goal of 28.5 mW stands.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P-1
     - serious
     - A power patch that gates ``SATURATED``'s flag and beam and lets a clear win over a set that meets it loses the set, against the interface. The locked bench cannot tell that trial from the others, and sign-off proves the netlist only against release 3.0's own patched RTL, so nothing would fail. The locked bench has passed a lost rounding term before.
     - Release 3.0's patched RTL is compared with release 2.2's by an equivalence proof, register by register where the registers pair, and by a lockstep simulation of both at the ports with the cases, random traffic, resets and register accesses, every output and read compared in every cycle. The saturation probe runs on release 3.0's copy.
     - run 33: the proof of eight of the nine steps of a chain of patches (the last leaves the error unit's 12 output points undecided at its budget), the lockstep compare (1,235,941 ``clk`` cycles, 0 mismatches) and the saturation probe, each bad copy with the clear first found; the proof also found a difference at the edge on which a reset ends in two patches as first written, which were mended
   * - P-2
     - serious
     - The SRAM accesses are set by the function, so the rest must fall by about 17%, and release 1.1 scaled to 160 MHz is already over the goal. Glitches and idle-cycle operands are not in the sign-off's figure.
     - Both lines are struck. The plan's estimates reach more than 5.03 mW with a margin before the first RTL patch, with at least 1.5 mW from logic that release 1.1 already had.
     - runs 31 and 33: the breakdown, the plan's table (8.6 mW estimated, 7.3 mW from release 1.1's logic) and the measured saving of each measure
   * - P-3
     - serious
     - A placed database has no clock tree and no hold cells, so gating judged there credits only the flops' clock pins.
     - Gating and clock measures are judged on the tree balanced on global routes with the workload's activity, and sizing on the routed database.
     - run 33: each measure's figure on the clock tree stage (global-route parasitics, the workload's activity on that layout)
   * - P-4
     - serious
     - The flow times routed paths on nominal RC while sign-off scales capacitance by 1.12 at the slow corner, so downsizing on the flow's extraction lands below zero at sign-off.
     - Downsizing runs only in the last stage, on the same scaled extraction as the sign-off, and only beyond 0.1 ns of setup slack there, followed by that stage's repair of slew, capacitance and timing.
     - runs 33 and 34: the recovery resized 2,644 cells (2,368 down) and left setup at +0.090 ns and hold at +0.022 ns (fast) at sign-off; the whole sign-off of ``beq_lp`` (setup and hold at both corners)
   * - P-5
     - serious
     - A further lead of the SRAM clock saves few delay cells and spends the skew window that the re-balanced tree needs.
     - The SRAM pins keep release 2.0's lead of 0.2 ns.
     - run 34: the clock report at both corners on the final layout
   * - P-6
     - minor
     - A gate at the centre of flops on both sides of a macro lands inside it, and legalized off it leaves one row of leaves 330 um away on the worst setup path.
     - A gate stands at its flops' centre only where that point lies on rows, and flops on both sides of a macro get a gate on each side (the tap-bank capture flops in the channel and above bank 2).
     - run 34: the clock report and the setup report of the tap-bank read on the final layout
   * - P-7
     - minor
     - ``REVISION`` 0x0030 was patched only in the bench, while the interface, its rule for telling releases apart and the model still gave 0x0022.
     - lp/ patches the RTL, model and bench value, and the interface gives 0x0030 and the rule.
     - run 34: the locked bench with the lp/ bench patch, and the revision-field proof on 0x0030 with its wrong-tie copy refuted
   * - P-8
     - minor
     - A gate added on registers that run freely in release 2.2 has an enable whose stuck-at-1 mutant is release 2.2's logic, which no test can kill.
     - Such survivors are proved equivalent by the mutant proofs and listed with that proof.
     - run 34: the mutant run of the copy (no drawn mutant fell on a new enable) and the mutant proofs of the release 3.0 copy

Release 4.0 review
------------------

The plan of the 16-tap derivative (*Plan of Neemuch-BEQ*, section Release 4.0) was reviewed before its first patch, against the requirements, the whole plan, the locked limits and the built design's interface, RTL, patches and run records, across ordinary operation, limits, mode changes and budgets. No target is eased.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D-1
     - serious
     - The path expected to fail at 16 taps is the filter's tap multiplexer into its multipliers (0.31 ns short at 6.944 ns on an early RTL). A fix by one-hot select registers adds flops that the register-by-register RTL proof cannot pair, and a fix without new registers hands 32 multipliers to a prover that left 12 multiplier outputs undecided at 12 taps.
     - The record says how each timing patch is held: a register copy by a sequential proof with the copy stated as an invariant, a change of logic between equal registers by the proof with the multipliers cut at equal operands, and what no proof decides by the lockstep compare, the bench and the model at 16 taps, listed as unproved.
     - run 37: release 3.0's copy at 16 taps placed with +0.52 ns of setup slack (7.5% of the period) with ideal clocks, because release 2.0's one-hot selects and staged updater read already cut the path at 16 taps, so no timing patch was written and there is nothing to hold
   * - D-2
     - serious
     - A functional mend of release 3.0's copy at 16 taps would make the register proof and lockstep against that unmended copy fail by construction.
     - The reference is release 3.0's copy at 16 taps with each functional mend that the model at 16 taps calls for, named, and only timing patches are held to it.
     - run 37: the copy at 16 taps matches the model in every case, so no mend was needed and the reference is the copy itself; the one mend of t16/ is to the mutant cases' generator, not to the design
   * - D-3
     - serious
     - The pin script orders pins by cell placement, which kept sides but not order on the grade's placement, and the floorplan check tested sides only.
     - The order on each edge is read from release 1.0's layout and given to the pin placer as ordered groups, and the floorplan check compares the order with it.
     - run 37: the pin stage's own read-back and the floorplan check on the placed layout against release 1.0's grid and final layouts; the check rejects a copy with ``smp_valid`` and ``smp_ready`` swapped
   * - D-4
     - serious
     - A planned size above 64,000 would let synthesis reach three times the estimate, and the size check does not read the final layout's count.
     - The planned size stays 64,000 (bar 96,000), as in every release.
     - run 37: size check of ``beq_t16`` (36,713 cells at synthesis)
   * - D-5
     - serious
     - Slots can start every four cycles at either tap count and the error register reaches the queue read of slot n+4 with no slack at that spacing, so a six-cycle throttle or a patch that moves the error register by a cycle breaks the exact adaptation delay.
     - The hazard states the figures as built, and no patch may move the error register by a cycle.
     - run 37: the workload at 16 taps (4,000 symbols in exactly 32,000 cycles, boundaries of 11 cycles), the stall case over a dwell boundary with its two bad copies; no timing patch was written
   * - D-6
     - minor
     - The tap-bank capture flops and their hold cells were said to grow at 16 taps, but every bit of the three tap words is written at 12 taps already.
     - Struck.
     - run 37: the tap-bank controller has 318 registers at synthesis at both tap counts
   * - D-7
     - minor
     - The patches named as depending on NTAPS did not; those that do are release 2.0's staged updater read, one-hot selects and round-term staging register.
     - The hazard names those.
     - run 37: bench, coverage and mutants of release 3.0's copy at 16 taps
   * - D-8
     - minor
     - The committed cases were written at 12 taps, and releases 1.0 to 3.0 must rebuild byte for byte.
     - Cases at 16 taps go into tests/cases/t16/, written by the copy's model at 16 taps (``make t16-cases``).
     - run 37: the cases of releases 1.0 to 3.0 unchanged, and the final DEFs of releases 1.0 to 3.0 rebuilt byte for byte from a clean checkout after the changes to the common flow scripts
