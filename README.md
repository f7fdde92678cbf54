# Neemuch-BEQ

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator. It takes T/2 complex samples from timing recovery, filters them with a complex FIR of NTAPS taps (12 as built), adapts the taps blindly by constant modulus and then decision-directed LMS with a QPSK, 8PSK, 16APSK or 32APSK slicer, and hands 12-bit soft symbols to the APSK demapper at one symbol every eight cycles. Each of 64 beams keeps its own tap set, which is saved to SRAM at the end of its dwell and restored at its next visit. The block is a flat hard macro on IHP SG13G2 with seven SRAM macros, closed at 144 MHz at the slow corner, and in a second grade at 160 MHz, which release 2.1 extends with a revision register and spare cells and release 2.2 with the adaptation mode in `STATUS`, a metal-only change through those spares. Release 3.0 is a new implementation of release 2.2's function that draws 17% less power on the sustained workload. Release 4.0 is the derivative with 16 taps, the specification's planned count, at 144 MHz in a larger outline of its own.

![Routed layout](runs/layout.png)

The design is **signed off** in five releases, and a sixth is released and not signed off. Release 1.0 is the flat macro of the frozen RTL: the whole sign-off run from a clean checkout of commit 9b3425a gave SIGNOFF PASS with the outline goal of the limits (run 12, figures in `runs/signoff.csv`), and the project's own scripts pass on it. Release 1.1 adds the tap-saturation status register as an ECO on the final database of release 1.0, signed off as `beq_sat` (runs 16 to 19). Release 2.0 is the 160 MHz grade of release 1.1's function, a new implementation from synthesis on in the same outline and pins, signed off as `beq_160` (runs 21 and 23). Release 2.1 adds a revision register and spare-cell clusters to release 2.0 as an ECO on its final database, signed off as `beq_rev` (runs 25 to 27). Release 2.2 adds the adaptation-mode bit `DD` to `STATUS` as a metal-only ECO on release 2.1's final database, `beq_adapt` (runs 28 to 30). Every check of `beq_adapt` passes but two goals of its ECO, cells added and removed, which the sign-off command counts wrongly for a metal-only change and which stand open in `signoff/pending` with a `tool:` reason, so release 2.2 is **not signed off**. It is released on runs 28 to 30 with those two rows open. Release 3.0 is release 2.2's function with 32 more clock gates, a new implementation from synthesis on in the same outline and pins, signed off as `beq_lp` at 27.96 mW against the goal of 28.5 mW (runs 33 to 36). Release 4.0's first full pass gave SIGNOFF PASS as `beq_t16` against its limits, which do not yet hold its outline goal, so it is frozen and not released (run 37). The RTL of release 1.0 is frozen as of commit d5a70dd, with a core of 1,626.72 x 1,084.86 um and a die of 1,646.88 x 1,107.54 um (1,823,985 um2), which release 1.1 keeps.

## Targets and results

Release 1.0 figures are from the recorded whole sign-off run from a clean checkout (run 12, commit 9b3425a), and release 1.1 figures from the recorded `make signoff` of both releases from a clean checkout (run 16, commit 0df2843), unless the row says otherwise. Release 2.0 figures are from the recorded whole sign-off of run 21 (commit dd521be), whose layout `make signoff` of all three releases from a clean checkout rebuilt byte for byte and matched (run 23, commit 2c25dae). Run 16 gave release 1.0 the same figures as run 12, and runs 18 and 23 rebuilt the layouts of releases 1.0 and 1.1 byte for byte and matched the record. Release 2.1 figures are from the recorded whole sign-off of run 25 (commit a230ba7), and run 26 (`make signoff` of all four releases from a clean checkout of commit 5b65667) rebuilt the same four layouts and matched the record. Coverage and mutants of the first four columns changed with the bench of run 24, and the row gives both. Release 2.2 figures are from its recorded whole sign-off (run 28, commit 35105e5), and run 29 (`make signoff` of all five releases from a clean checkout of commit 0849a09) rebuilt the five layouts byte for byte and matched the record of each. Release 3.0 figures are from its recorded whole sign-off (run 34, commit 5ffc8f7), and run 36 (`make signoff` of all six releases from a clean checkout of commit daf5565) rebuilt the six layouts byte for byte and matched the record of each. Release 4.0 figures are from its recorded whole sign-off of run 37 (commit b137a1d, final DEF sha256 ee1b113f).

| Target | Specification | Release 1.0 (run 12) | Release 1.1, ECO (run 16) | Release 2.0, 160 MHz (run 21) | Release 2.1, ECO (run 25) | Release 2.2, metal ECO (run 28) | Release 3.0, low power (run 34) | Release 4.0, 16 taps (run 37) |
|---|---|---|---|---|---|---| --- | --- |
| Core clock, slow corner, 5% OCV | 6.944 ns, setup uncertainty 0.21 ns | setup slack +0.343 ns, TNS 0 | +0.342 ns, TNS 0 | 6.25 ns: +0.066 ns, TNS 0; placed with ideal clocks +0.26 ns | 6.25 ns: +0.066 ns, TNS 0 | 6.25 ns: +0.066 ns, TNS 0; new path into `rdata_q[9]` +0.919 ns, mode register +1.191 ns (+1.397 ns in 2.1) | 6.25 ns: +0.090 ns, TNS 0 | setup slack +0.297 ns, TNS 0; placed with ideal clocks +0.52 ns |
| Hold, slow and fast corners | 50 ps uncertainty | +0.269 ns slow, +0.055 ns fast | +0.267 ns slow, +0.055 ns fast | +0.262 ns slow, +0.069 ns fast | +0.262 ns slow, +0.069 ns fast | +0.262 ns slow, +0.069 ns fast | +0.287 ns slow, +0.022 ns fast | +0.136 ns slow, +0.011 ns fast |
| Clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | 1.873 to 2.578 ns slow, 0.769 to 1.130 ns fast (clock report) | 1.873 to 2.582 ns slow, 0.769 to 1.130 ns fast | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast (clock tree of release 2.0 kept) | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast (clock tree of release 2.1 kept) | 1.476 to 2.173 ns slow, 0.645 to 0.994 ns fast (clock report) | 1.451 to 2.152 ns slow, 0.613 to 0.995 ns fast (clock report) |
| Clock skew | within 0.6 ns | 0.468 ns slow, 0.255 ns fast (clock report) | 0.472 ns slow, 0.256 ns fast | 0.402 ns slow, 0.309 ns fast | 0.402 ns slow, 0.308 ns fast | 0.402 ns slow, 0.308 ns fast | 0.496 ns slow, 0.257 ns fast | 0.489 ns slow, 0.283 ns fast |
| Port budgets | samples 2.8 ns, dwell 3.8 ns, symbols 3.1 ns, register port 13.9 ns | met in both modes at every corner; port registers within 0.114 ns of the mean clock arrival | met; within 0.115 ns | met (sign-off slack and clocks) | met (sign-off slack and clocks) | met (sign-off slack and clocks) | met (sign-off slack and clocks); port registers within 0.078 ns of the mean clock arrival | met (sign-off slack and clocks); port registers within 0.073 ns of the mean clock arrival |
| Starting utilization | 52% | 53.6% placed (d5a70dd, run 02), 55.60% final (standard cells with scan flops and macros over the core) | 55.65% final | 57.81% final | 58.51% final, spares included | 58.51% final, no cell added | 59.57% final, spares included | 51.99% at synthesis by the rule, 53.7% placed, 56.52% final, spares included |
| Outline | 3:2, wide east-west; die area at most 1,823,986 um2 (frozen at RTL freeze) | core 1,626.72 x 1,084.86 um (1.499); die 1,823,985 um2 | the same (frozen check) | the same as release 1.0, with the same pins (frozen check) | the same as release 2.0 (frozen check) | the same as release 2.1 (frozen check) | the same as release 1.0, with the same pins and pin order (frozen check against release 2.1) | its own: core 1,712.64 x 1,141.56 um (1.500), die 2,017,395 um2, with release 1.0's pin order (floorplan check); no goal in the limits yet |
| Static IR drop | within 2.5% per rail | 0.0736% worst rail (VDD, 0.88 mV), with the chip's TopMetal2 straps assumed at 400 um | 0.0737% | 0.0998% worst rail (VSS, 1.20 mV) | 0.0998% worst rail (VSS, 1.20 mV) | 0.0998% worst rail (VSS, 1.20 mV) | 0.0738% worst rail (VDD, 0.89 mV) | 0.0636% worst rail (VDD, 0.76 mV) |
| Throughput | 8.0 cycles a symbol over at least 4,000 symbols | 4,000 symbols in 32,000 cycles (8.0), bench run test=workload | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0), at 16 taps |
| Cells | at most 64,000 (the ceiling of the limits); about 32,000 planned | 31,027 at synthesis, 36,914 placed with tree and repair | 31,309 at synthesis of the patched RTL; 36,954 placed (40 added by the ECO) | 32,632 at synthesis; 40,180 in the final DEF without fill and decap | 32,422 at synthesis of the patched RTL; 41,168 placed, of them 995 added by the ECO (741 spares, 228 spare ties, 26 of the register) | 32,339 at synthesis of the patched RTL; 41,168 placed, none added (7 spares rewired) | 31,904 at synthesis of the patched RTL; 42,845 placed, spares included | 36,713 at synthesis of the patched RTL at 16 taps; 45,298 in the final layout, spares included |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches; 99.43% with the bench of run 24 | 100% lines, 99.7% branches; 99.72% with run 24's bench | 100% lines, 99.7% branches; 99.73% with run 24's bench | 100% lines, 99.73% branches | 100% lines, 99.73% branches | 100% lines, 98.58% branches | 100% lines, 98.58% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the same with run 24's bench | 28 of 30, 20 of 20; the same with run 24's bench | 28 of 30, 20 of 20 (one survivor new, in the step select); 29 of 30 with run 24's bench, which kills it | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | the same | clean | clean | clean | clean | clean |
| Liberty models against flat timing | within a few tens of ps | every arc within 5 ps with the models rebuilt in run 16 (bar 10 ps, run 15); 39 ps on one hold arc in the views of run 12 | every arc within 5 ps | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) |
| ECO held to release 1.0 (goals of `beq_sat`) | at most 60 cells added; none removed, resized or moved; at most 160 nets rerouted | | 40 added, 0 removed, resized or moved, 140 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 8 flops on its leaves | not an ECO | not an ECO of release 1.0 | not an ECO of release 1.0 | not an ECO | not an ECO |
| ECO held to release 2.0 (goals of `beq_rev`) | at most 1,000 cells added; none removed, resized or moved; at most 600 nets rerouted | | | | 987 added, 0 removed, resized or moved, 509 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 57 spare flops, whose clocks are tied low | not an ECO of release 2.0 | not an ECO | not an ECO |
| ECO held to release 2.1 (goals of `beq_adapt`) | no cell added, removed, resized or moved; at most 46 nets rerouted; base layers and TopVia1 to TopMetal2 unchanged | | | | | 0 resized or moved, 23 nets rerouted, base layers and held layers unchanged (frozen check, mask compare); the command counts 2 added and 2 removed, the two tie pairs of `REVISION` bits 0 and 1, open with a `tool:` reason | not an ECO; new base masks | not an ECO |

Power on the sustained workload is 26.92 mW at the typical corner in release 1.0, 26.99 mW in release 1.1, 33.52 mW at 160 MHz in release 2.0, 33.53 mW in releases 2.1 and 2.2, and 27.96 mW in release 3.0, and 27.80 mW in release 4.0 at 144 MHz with 16 taps. The thinnest setup path runs from the tap register into the filter's products (+0.343 ns), with the tap update close behind. In releases 2.0 to 2.2 it is the read of the tap-bank SRAM `u_bank.u_bank2` into its capture flops (+0.066 ns), a path whose budget the plan puts at about 0.1 ns (runs 21 and 25). Sign-off times with the kit's cell Liberty, as the flow and the views do (run 12). The GDS holds no metal fill and misses the kit's minimum density on Activ, Metal1 to Metal5 and the top metals (run 08), which the chip's fill must make up.

## Release 1.0

Release 1.0 is the commit that adds this section. Its RTL, constraints, flow and sign-off configuration are those of commit 9b3425a, from which `make signoff` in a clean checkout built the layout and the views and gave SIGNOFF PASS with every own script passing (run 12). The release sign-off, `signoff run signoff/beq.toml --release`, passed on that layout with nothing open (run 13). The commits up to the release changed only records and documents. Later commits add release 1.1 and make the model-writing sessions time each input of a gate on its own, so that release 1.0 built from them has the same layout and the mended models of run 15 (run 18).

What is signed off is the flat macro `beq` at 144 MHz, against every limit of `signoff/beq.limits.toml` and the outline goal, timed with the kit's cell Liberty. The views come with it: `make views` builds them from a clean checkout into `build/views/`, and `make signoff` builds them from its own run's parasitics. They are the merged GDS, the LEF abstract, the netlist with and without supply pins, Liberty models of the function and shift modes at the slow and fast corners written from the sign-off's extraction, the SPEF of that extraction, the SDC of each mode, the scan chain orders and the clock report. *Integration of Neemuch-BEQ* describes each of them and what the chip must provide.

Open at the release, each with its reason: the block holds no metal fill and misses the kit's minimum density rules, which the chip's fill must make up over the block (run 08); the fast SRAM view is at -55 C; two mutants survive; 249 RTL compare points rest on random cycles; one model arc is 39 ps pessimistic with its cause untraced (traced and mended after the release, run 15). None of them is a limit of the specification, and the pending list is empty.

## Release 1.1

Release 1.1 is the commit that completes this section with runs 18 and 19. Its patches, ECO script, constraints and sign-off configurations are those of commit 2b2609b, from which `make signoff` in a clean checkout rebuilt release 1.0 and signed it off, then built the ECO and signed off `beq_sat`, both with SIGNOFF PASS, the figures of `beq_sat` within the record, and every own script passing on both layouts (run 18). The record was written by the same run at commit 0df2843 (run 16), which built the same two layouts. The release sign-off, `signoff run signoff/beq_sat.toml --release`, passed on the layout of run 18 with nothing open (run 19, and run 17 on that of run 16). The commits since 2b2609b change only records, documents, the CI packages and the ECO picture.

What is signed off is the flat macro `beq` with the status register `SATURATED` at 0x13 (*Interface of Neemuch-BEQ*, section Saturation status), against every limit of `signoff/beq.limits.toml` and the outline goal, with the ECO held to release 1.0 by the frozen table and goals of `signoff/beq_sat.toml`. The RTL, bench and model of release 1.0 are not edited: the change is three patches in `eco/sat/` that make applies to a copy under `build/eco/sat/src/`, and the ECO script `eco/sat/eco.tcl` edits the final database of release 1.0 (*Plan of Neemuch-BEQ*, section Release 1.1).

![Cells added by the ECO, in red](runs/layout_eco.png)

The picture (`make eco-picture`) marks the 40 cells of the ECO: the OR of the clamp decisions beside the accumulate in the south, and the flag, beam and read terms beside the register file's read-data register in the north.

`make eco` builds the ECO's layout into `build/eco/sat/flow/`, and `make eco-views` its views into `build/eco/sat/views/`, with the same files as release 1.0. Against release 1.0 the LEF and both SDC files are byte for byte the same, the netlists have 40 more cells and two longer scan chains, the GDS has the new cells and their wiring, and the Liberty models and SPEF are rewritten, with every compared arc within 2 ps of release 1.0 (*Integration of Neemuch-BEQ*, section Release 1.1, run 16). Firmware may read 0x13 from this release on.

Open at the release, each with its reason: the same items as for release 1.0, but the model arc of `smp_valid`, which is now traced and mended (run 15). Also, the late output arcs of the models sit 4 to 5 ps off flat timing for a reason not traced, within the bar. No set and clear of `SATURATED` is shown by the bench to meet in one cycle, an order that the specification leaves free.

## Release 2.0

Release 2.0 is the 160 MHz grade of release 1.1's function (6.25 ns core clock, 40 Msps, 20 Msym/s), a new implementation from synthesis on and a drop-in for release 1.0: the same outline, signal pins and supply straps, held by the frozen table of `signoff/beq_160.toml`. Its sources are rtl/ with the patches of eco/sat/ and of grade/160/, applied to a copy under `build/grade/160/`, so releases 1.0 and 1.1 rebuild byte for byte. `make grade` builds its layout, `make grade-views` its views, and `make grade-signoff` its whole sign-off with the own scripts (*Plan of Neemuch-BEQ*, section Release 2.0; *Integration of Neemuch-BEQ*, section Release 2.0).

![Placed layout of release 2.0](runs/layout_160.png)

Release 2.0 is the commit that completes this section with run 23. Its patches, flow settings and sign-off configuration are those of commit 2c25dae, from which `make signoff` in a clean checkout rebuilt releases 1.0 and 1.1 byte for byte and signed them off, then built the grade and signed off `beq_160`, all three with SIGNOFF PASS, the recorded figures matched, and every own script passing on the three layouts (run 23). The record of `beq_160` was written at commit dd521be (run 21), which built the same layout, and the release sign-off, `signoff run signoff/beq_160.toml --release`, passed on it with nothing open (run 21). The commits since 2c25dae change records, documents and the scan tracer of CI's floorplan check (run 23), none of which changes what `make signoff` builds or runs.

What is signed off is the flat macro `beq` at 160 MHz with the function of release 1.1, against every limit of `signoff/beq_160.limits.toml`, with the frozen table holding the outline, ports, pins and pin order of release 1.0. The placed grade meets 6.25 ns with ideal clocks (+0.26 ns) before the tree is built, and the designed clock structure keeps insertion under 2.2 ns at the slow corner. The views are the same set of files as release 1.0's, built by `make grade-views` into `build/grade/160/views/`, and the LEF's pins equal release 1.0's.

Open at the release, each with its reason: the items of release 1.1, but the late output arcs, which are now traced to the model writer and are pessimistic by at most 5.2 ps (run 22). One more mutant survives, in the round term of the grade's step select (patch 4), and no test was added because the bench is locked. The extra saturation cases (a set and a clear of 0x13 in one cycle, resets during a write to 0x13, both resets together with the flag set, NTAPS 16) were not added. Both were closed after the release, once the bench was unlocked (run 24). The sign-off setup slack of +0.066 ns is the thinnest of the three releases. None of them is a limit of the specification, and the pending list is empty.

## Release 2.1

Release 2.1 is release 2.0 with a read-only `REVISION` register at 0x14, which reads 0x0021 (releases 1.0, 1.1 and 2.0 read zero there), and 57 clusters of spare cells for later metal-only changes. Each bit of `REVISION` comes from its own pair of tie cells, so a later release can change it by metal alone. The change is an ECO on the final database of release 2.0: the patches of `eco/rev/` go onto a copy after those of eco/sat/ and grade/160/, and `eco/rev/eco.tcl` places the register's 26 cells and the 969 spare and tie cells in place of fill and routes them incrementally. No cell of release 2.0 moves, and the clock tree, pins and outline stay (*Plan of Neemuch-BEQ*, section Release 2.1; *Integration of Neemuch-BEQ*, section Release 2.1). `make rev` builds the layout into `build/eco/rev/flow/`, `make rev-views` its views, and `make rev-signoff` its whole sign-off with the own scripts, the spare check, the proof of the revision field and the slack of each unit.

![Release 2.1: the spare clusters and the revision register, in red](runs/layout_rev.png)

What is signed off is the flat macro `beq` at 160 MHz with the function of release 2.0 and `REVISION`, against every limit of `signoff/beq_160.limits.toml`, with the ECO held to release 2.0 by the frozen table and goals of `signoff/beq_rev.toml`. The whole sign-off passed and was recorded in run 25 (commit a230ba7). Release 2.1 is the commit that completes this section with runs 26 and 27. From a clean checkout of commit 5b65667, `make signoff` rebuilt releases 1.0, 1.1 and 2.0 byte for byte and signed them off, then built the ECO and signed off `beq_rev`, all four with SIGNOFF PASS, the recorded figures matched, and every own script passing on the four layouts (run 26). The release sign-off, `signoff run signoff/beq_rev.toml --release`, passed on the same layout with nothing open (run 27). The commits since 5b65667 change the mutant proof script, records and documents, none of which changes what `make signoff` builds or runs.

The views are the same set of files as release 2.0's, built by `make rev-views` into `build/eco/rev/views/` from the ECO's sign-off extraction. The LEF equals release 2.0's (and so release 1.0's pins) but for the two antenna figures of `sym_q[6]`, whose net the ECO's incremental route rewired (run 26).

Every standard cell lies within 134.6 um of a cluster (the target is 150 um), and the spares make 1.84% of release 2.0's cells. A change through a spare costs 0.6 to 1.2 ns at the slow corner, so at 6.25 ns spares serve the bridge, the delay line, the ports and most of the register file and sequencer. The data paths of the filter, updater, tap register, error unit, tap bank and buffers cannot take a metal fix at this clock (run 25). The spare flops keep their clocks tied low, which the sign-off's clock, constraint and electrical checks accept, so none joined the clock tree.

## Release 2.2

Release 2.2 is release 2.1 with the adaptation mode `DD` in bit 9 of `STATUS`: 1 when the current beam's symbol count has reached `CMA_LEN`, so that firmware can see which beams have left constant-modulus adaptation. `REVISION` reads 0x0022. At a dwell boundary the bit follows the new beam eight `clk` cycles after the beam number, so firmware takes it only from a read whose beam equals that of its previous read (*Interface of Neemuch-BEQ*, section Adaptation mode). The change is a metal-only ECO on the final database of release 2.1: the patches of `eco/adapt/` go onto a copy after those of releases 1.1 to 2.1, and `eco/adapt/eco.tcl` rewires seven spares of clusters 18, 43 and 50, moves bits 0 and 1 of `REVISION` to the other ties of their pairs, and routes the 23 changed nets incrementally. No cell is added, removed, moved or resized, fill included (*Plan of Neemuch-BEQ*, section Release 2.2; *Integration of Neemuch-BEQ*, section Release 2.2). `make adapt` builds the layout into `build/eco/adapt/flow/`, `make adapt-views` its views, and `make adapt-signoff` its whole sign-off with the own scripts.

![Release 2.2: the used spares and the moved revision ties, in red](runs/layout_adapt.png)

The base masks of release 2.1 serve release 2.2. Eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Every layer below Metal1, Metal1 itself, TopVia1 and TopMetal1 are the same in both GDS files, by our own layer-by-layer compare and by the sign-off's frozen table (run 28). The LEF and both SDC files are byte for byte those of release 2.1.

The whole sign-off of `beq_adapt` was recorded in run 28 (commit 35105e5). Every check passed but the goals on cells added and removed, which read 2 and 2 where no cell was added or removed: the command counts a cell only while one of its pins is on a net, so moving a `REVISION` bit to the other tie of its pair reads as one tie added and one removed. Both rows stand in `signoff/pending` with a `tool:` reason, and the frozen check's base-layer item and the mask compare stand in for them. The verdict is therefore SIGNOFF OPEN, and release 2.2 is not signed off, although every limit of the specification is met. From a clean checkout of commit 0849a09, `make signoff` rebuilt releases 1.0 to 2.1 byte for byte and signed them off, then built the ECO of release 2.2 with the same final DEF as run 28, and every record check and every own script passed on the five layouts, with `beq_adapt` open on the same two goals (run 29). The release sign-off, `signoff run signoff/beq_adapt.toml --release`, failed on those two goals alone, since the release bars accept nothing open (run 30). The commits since 0849a09 change records, documents and the tools' README, none of which changes what `make signoff` builds or runs.

The new path from the sequencer's comparison into `rdata_q[9]` has +0.919 ns at 6.25 ns, below the 1.5 ns that a change through spares was planned to keep, because the comparison itself reaches the filter's mode register with only 1.4 ns to spare. The branch buffer cost that register 0.21 ns (+1.191 ns left), and the old read of bit 9 lost 0.59 ns to the multiplexer and its detour (+0.258 ns left). After the change each spare type lies within 235.2 um of every standard cell, against the limit of 280 um for a used grid (run 28).

## Release 3.0

Release 3.0 is a new implementation of release 2.2's function at 160 MHz that draws 27.96 mW on the sustained workload at the typical corner, 17% under release 2.2's 33.53 mW and within the goal of 28.5 mW in `signoff/beq_lp.limits.toml`. It is a drop-in on release 1.0's outline, pins, pin order and supply straps, with new base masks, its own 59 spare clusters and revision tie pairs, and `REVISION` reads 0x0030. Its sources are release 2.2's copy with the patches of `lp/` applied last, under `build/lp/`, and its flow is the grade's with the settings of `lp/settings.tcl`, so releases 1.0 to 2.2 rebuild byte for byte (*Plan of Neemuch-BEQ*, section Release 3.0; *Integration of Neemuch-BEQ*, section Release 3.0). `make lp` builds its layout into `build/lp/flow/`, `make lp-views` its views, and `make lp-signoff` its whole sign-off with the own scripts.

![Routed layout of release 3.0](runs/layout_lp.png)

The picture (`make lp-picture`) shows the routed layout of run 34.

The breakdown of release 2.2's sign-off power (run 31) showed the flops drawing more than the logic, with 1,134 of them taking every clock edge though their data changes at most once a symbol. Release 3.0 adds 32 clock gates, whose enables come from registers, so that 2,610 of the 2,914 functional flops stand behind a gate, and the tree's balancing buffers are the smaller `buf_2`. The last stage sizes cells down beyond 0.1 ns of slack on the sign-off's scaled parasitics. Measures that were tried and not taken, with their figures, are in run 33.

| Power on the workload, mW (typical corner) | Release 2.2 (runs 28, 31) | Release 3.0 (run 34) |
|---|---|---|
| Total | 33.53 | 27.96 |
| Clock network | 8.31 | 7.00 |
| Flops | 12.42 | 7.52 |
| Logic | 11.88 | 12.52 |
| SRAM macros | 0.92 | 0.92 |
| Internal, switching, leakage | 21.16, 12.37, 0.008 | 16.05, 11.90, 0.009 |
| Filter | 7.40 | 7.32 |
| Updater | 5.91 | 5.94 |
| Error unit, CORDIC, slicer | 2.76 | 1.10 |
| Tap register | 2.56 | 2.56 |
| Sample buffer (with its SRAMs) | 1.83 | 1.61 |
| History buffer (with its SRAMs) | 1.38 | 0.78 |
| Tap-bank controller (with its SRAMs) | 0.98 | 0.45 |
| Register file | 0.79 | 0.07 |
| Delay line | 0.79 | 0.78 |
| Sequencer | 0.40 | 0.19 |
| Bridge | 0.39 | 0.11 |
| Clock gates, flops behind them | 17, 1,723 | 49, 2,610 |

Release 3.0's patched RTL is held to release 2.2's by a lockstep simulation of both at the ports (1,235,941 `clk` cycles of cases, random traffic, accesses and resets, every output and read compared, no mismatch) and by an equivalence proof, register by register, in a chain of one patch a step. Eight of the nine steps are proved. The last leaves the 12 data points of the error unit's output register undecided at the end of its budget, and the error unit's own patch is carried by the proof's reference, because its stage registers hold their symbol between symbols and pair with no register of release 2.2. Those rest on the lockstep compare and the bench (run 33). Both comparisons find a copy whose `SATURATED` clear wins over a meeting set.

The whole sign-off of `beq_lp` was recorded in run 34 (commit 5ffc8f7) with SIGNOFF PASS, and every own script passed on its final layout: the clock report at both corners, utilization, model check, scan flush, four-state check, spare check, the proof of the revision field on 0x0030 with its wrong-tie copy refuted, the slack of each unit, the power by unit and the LEF against release 2.1's. The release sign-off, `signoff run signoff/beq_lp.toml --release`, passed on that layout with nothing open and the record matched (run 35). Release 3.0 is the commit that completes this section with run 36. From a clean checkout of commit daf5565, `make signoff` rebuilt releases 1.0 to 2.2 byte for byte and signed them off, then built release 3.0 with the final DEF of run 34 and signed off `beq_lp`, with every record check and every own script passing on the six layouts and `beq_adapt` open on its two `tool:` goals alone. It took 220 minutes on 8 threads (run 36). The commits since daf5565 change records and documents, none of which changes what `make signoff` builds or runs.

## Release 4.0

Release 4.0 is release 3.0's function with 16 taps, the specification's planned count, at 144 MHz and every target of the specification, for terminals that need the longer equalizer. It is a new implementation from synthesis on in its own outline, a core of 1,712.64 x 1,141.56 um and a die of 1,732.80 x 1,164.24 um (2,017,395 um2), derived from 52% starting utilization at its first synthesis. Its pins keep release 1.0's names, sides and order on each edge. `TAPS` reads 16 and `REVISION` reads 0x0040. Its sources are release 3.0's copy with the patches of `t16/` applied last, under `build/t16/`, its constraints are release 1.0's, and its flow is release 3.0's with the settings of `t16/settings.tcl`, so releases 1.0 to 3.0 rebuild byte for byte (*Plan of Neemuch-BEQ*, section Release 4.0; *Integration of Neemuch-BEQ*, section Release 4.0). `make t16` builds its layout into `build/t16/flow/`, `make t16-views` its views, and `make t16-signoff` its whole sign-off with the own scripts.

![Routed layout of release 4.0](runs/layout_t16.png)

The picture (`make t16-picture`) shows the routed layout of run 37.

Release 3.0's copy at 16 taps passed the bench, coverage and mutants with cases written by the model at 16 taps, and needed no mend. The placed copy met 6.944 ns with 0.52 ns to spare with ideal clocks, so no timing patch was written. The first full pass (run 37) gave SIGNOFF PASS for `beq_t16` against `signoff/beq_t16.limits.toml`, recorded, and every own script passed on the layout. The derivative's RTL is frozen as of commit 8b8ff80 with the outline above. The limits do not hold the outline goal yet, so release 4.0 is not released: its closure and release sign-off follow once the die area of 2,017,395 um2 joins them.

| Release 4.0, run 37 | Specification | Measured |
|---|---|---|
| Setup, slow corner | 6.944 ns | +0.297 ns, TNS 0, on the tap accumulate |
| Hold, slow and fast | 50 ps uncertainty | +0.136 ns slow, +0.011 ns fast (`smp_i[1]` into its port register) |
| Insertion delay and skew | at most 2.7 ns, within 0.6 ns | 1.451 to 2.152 ns, skew 0.489 ns slow; 0.613 to 0.995 ns, skew 0.283 ns fast (clock report) |
| Port budgets | as release 1.0 | met; port registers within 0.073 ns of the mean clock arrival |
| Starting utilization | 52% | 51.99% at synthesis, 53.7% placed, 56.52% final |
| Static IR drop | within 2.5% per rail | 0.0636% worst rail (VDD, 0.76 mV) |
| Throughput | 8.0 cycles a symbol | 4,000 symbols in 32,000 cycles |
| Cells | at most 96,000 at synthesis, 64,000 planned | 36,713 at synthesis, 45,298 in the final layout with 1,088 spare and tie cells |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 98.58% branches; 29 of 30, 20 of 20 |
| DRC, LVS, antennas | clean | clean |
| Power on the workload | no goal | 27.80 mW (typical corner) |

## Status

Closed in release 4.0 (run 37): release 3.0's copy at 16 taps with `REVISION` 0x0040, its cases written by the model at 16 taps, and its bench, coverage and mutants, with new checks of `TAPS` and `REVISION` after each reset, the line rate with an answering demapper and stalls over a dwell boundary; the saturation probe and the revision-field proof on the copy; the outline from the first synthesis, pins in release 1.0's order as ordered groups, and the floorplan check of that order with its swapped-pin bad input; the flow to GDS and the whole sign-off, recorded, with every own script; the RTL freeze with the outline; CI's checks of the derivative. Open in release 4.0: the die-area goal is not in the limits yet, so the closure and the release sign-off wait for it; `make signoff` of all seven releases from a clean checkout has not been run; the hold margin at the fast corner is 11 ps on the sample port.

Closed in release 3.0: the breakdown of release 2.2's power by group, unit, flop clocking and macro, with its own script and bad tables; 32 clock gates in the RTL as patches, each naming its breakdown line; `REVISION` 0x0030 in the RTL, model, bench and interface; a flow that places spare clusters and revision tie pairs with the design; power on the clock tree stage; a comparison of release 3.0's RTL with release 2.2's by a lockstep simulation and a chain of proofs, each with its bad copy; power recovery on the sign-off's scaled parasitics; the whole sign-off of `beq_lp` with every own script and its views; `make signoff` of all six releases from a clean checkout (run 36). Closed in release 2.2: `DD` and `REVISION` 0x0022 in the specification, model, bench and RTL as patches, with cases across the mode switch, a revisit, `CMA_LEN` at 0 and 0xFFFF, each reset, and sweeps of a boundary read in every cycle; the metal-only ECO through seven spares with its frozen table, held layers and goals; its whole sign-off and views; the spare check after use and the mask compare, each with its bad inputs. Closed in release 2.1: `REVISION` in the specification, model, bench and RTL as patches, with tie pairs that synthesis keeps and a proof that holds their value (and refutes a bit on the wrong tie); 57 spare clusters with their own check on the final layout; the ECO on release 2.0's routed database with its frozen table and goals; its whole sign-off, views and release sign-off; `make signoff` of all four releases. Closed in the bench since release 2.0 (run 24): each reset alone at its minimum length in mid-traffic and from a random start, both together, in each cycle of a register transfer, each with an access in the first cycle after it; cases that place resets; a set and a clear of `SATURATED` in one cycle, shown by a probe run at both clocks; resets over a write to 0x13 and both resets with the flag set; the saturation test at NTAPS 16; the grade's round-term mutant, now killed at the symbol port. Closed in release 2.0: the 160 MHz grade with its timing patches, its designed clock structure, setup repair at placement and repair at the sign-off's RC corners; its whole sign-off, views and release sign-off; `make signoff` of all three releases; the traced late output arcs of the models. Closed in release 1.1: the saturation status in the specification, model, bench and cases, as patches; the ECO on the routed database with its frozen table and goals; the sign-off of both releases from one `make signoff`; the views of both releases; the traced model arc. Closed in release 1.0: the interface specification, reference model and cases; the RTL at NTAPS 12, bit-exact against the model at NTAPS 12 and 16; the testbench with coverage and mutants; constraints for the functional and scan-shift modes; the flow from synthesis through scan, clock tree, routing, ECO and GDS; the hand-off views from the sign-off's extraction; the whole sign-off; and the own checks (floorplan and scan targets, equivalence of the placed netlist, four-state reset, scan flush, clock report, utilization, model check of the views).

Known limits, each written down where it is measured:

- The fast-corner SRAM views are characterized at -55 C while the cells are at -40 C, so fast-corner hold at the macro pins and the fast models rest on a neighbouring corner.
- The sign-off run does not check density. The kit's density deck, run once on the final GDS, finds 12 of its 37 rules missed, all of them minimums, because the block has no fill (run 08, *Integration of Neemuch-BEQ*, section Density).
- 249 of 9,705 RTL compare points rest on random cycles instead of a proof (run 12), and 253 of 9,729 in release 1.1 (run 16).
- Two mutants survive the bench, and no input that shows either at a port is known (runs 05, 12 and 24). Equivalence proofs of each mutated RTL against the RTL ended undecided, `u_bank.init_load` with `~restore_q` stuck at 1 after 1,481 s and `u_smp.in_valid_q` without its reset in two setups after 1,401 and 1,263 s (run 24).
- The models of run 12 asked 39 ps more hold on `smp_valid` than the flat timing. The cause was the timer that writes the models, which took two inputs of one gate carrying one signal as switching together. The models now time each input on its own, and the bar is 10 ps, derived from what still parts the two sides (run 15). That derivation was made after the mended table had been seen. The late output arcs are up to 5.2 ps pessimistic, because the model writer thins each output table's load points and raises the late table by a constant (run 22).
- A set and a clear of `SATURATED` meet in one cycle in only one of the 80 trials of each release, seen by the probe run outside sign-off, and the bench alone cannot tell that trial from the others (run 24). The saturation test at NTAPS 16 is a run of its own (`make eco-ntaps16`), outside sign-off.
- The IR figure rests on the assumed TopMetal2 strap pitch of the integration notes.
- In release 2.0, 252 of 10,254 RTL compare points rest on random cycles (run 21), and 255 of 10,254 in release 2.1 (run 25).
- In release 2.1, the spares can serve only paths with about 1.5 ns of slack at 6.25 ns, and the register file's ring thresholds and the sequencer's count resets are below that (run 25).
- Release 2.2 is not signed off: the sign-off command counts the two tie pairs of `REVISION` as two cells added and two removed, which stand open as `tool:` rows in `signoff/pending`, so its release run cannot pass with nothing open (run 28).
- In release 2.2, the new path into `rdata_q[9]` keeps 0.92 ns of setup slack, not the planned 1.5 ns, and the read of bit 9 0.26 ns. The change needs eight masks, Metal5 and Via4 among them, because the detailed router left the Metal4 guides on four nets (run 28).
- A second mutant draw on release 2.2's copy (seed 2, outside sign-off) catches 26 of 30, and no case can catch its four survivors (run 32). The slicer's angle bit 4 stuck at 1 and the filter's beam bit 2 inverted change no output. The bridge's request level stuck in `request_start` changes nothing for a host that holds its fields until `reg_ack` rises. The test-mode term of the third tap-bank macro's enable shows only while `test_mode` is high, and the bench never raises it.

- Release 3.0's RTL proof against release 2.2 proves eight of the nine steps of its chain. The last step leaves the 12 data points of the error unit's output register undecided at its budget of 1,800 s, and the error unit's own patch pairs with no register of release 2.2. Both rest on the lockstep compare and the bench (run 33).
- In release 3.0, the mutant proof of `u_smp.in_valid_q` without its reset ran out of its budget twice, as in the earlier releases, so that survivor is listed and not proved. Four `else` arms behind the new gates are reached only on the edge that ends a reset, and branch coverage is 98.58%.
- Release 3.0's power moves by up to 2.7 mW from one layout to the next with little change in the RTL, most of it in the buffers of setup repair and the clock tree (run 33), so the margin to the goal holds for the recorded layout and not for every rebuild with other settings. Its clock skew at the slow corner is close to the limit of 0.6 ns.
- `make signoff` of all six releases takes 220 minutes on 8 threads (run 36), so it fits a working day but not CI.
- `make signoff` now runs seven releases. The six of run 36 took 220 minutes and release 4.0's whole sign-off with its own scripts takes about an hour more on 8 threads (run 37), and the seven have not been run together from a clean checkout. The seven layouts alone rebuild from a clean checkout in 18 minutes, byte for byte as recorded (run 37).
- Release 4.0's hold slack at the fast corner is 11 ps, on the sample port `smp_i[1]` into its register (run 37).
- In release 4.0, 377 of 11,304 RTL compare points rest on random cycles, the error unit's `e_i` among them (run 37). The `u_smp.in_valid_q` survivor is judged equivalent from the reset's minimum length and not proved, and five branches behind gates or under `test_mode` are read as unreachable, not proved so.
- Release 4.0's units are placed without regions. The filter stands west of the tap-bank stack and the tap register above it as planned, but the updater stands north of the tap register, not east. Regions that held the three units side by side above the stack were not kept by the placer and cost 0.08 ns of placed slack (run 37).

## Using it

The test command, which CI runs, is:

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, for release 1.0 and for the patched copy of release 1.1 (with its model self-test); synthesis and the flow through detailed placement with the floorplan check (and its deliberately bad cases, halos too wide for the layout and a scan chain that arrives inverted); the equivalence check of the placed netlist; the early sign-off on the placed DEF; the four-state and scan flush checks with their bad inputs; and for the grade of release 2.0 the lock, design, bench, coverage and mutant checks on its copy, its flow through placement with the floorplan check, the equivalence check of its placed netlist and its early sign-off; for releases 2.1 and 2.2 the model self-test and the lock, design, bench, coverage and mutant checks on their copies; for releases 3.0 and 4.0 the same on their copies, their flows through placement with the floorplan check (for release 4.0 with release 1.0's pin order and a copy with two pins swapped), the equivalence check of their placed netlists and their early sign-off (the six patched copies' function checks side by side); and the saturation probe on releases 1.1, 2.0 and 2.1 with its bad copy. The layouts of releases 2.1 and 2.2 need the routed grade, so CI does not build them.

Other targets: `make eco` (the ECO of release 1.1 on the final database of release 1.0, in `build/eco/sat/`), `make eco-views`, `make eco-signoff` (release 1.1 alone; `ECO_SIGNOFF_FLAGS` is passed to its sign-off run), `make release-signoff` (release 1.0 alone), `make eco-cases` (all cases, written by the patched generator), `make synth`, `make place`, `make route`, `make gds`, `make views` (the hand-off views in `build/views/`), `make grade`, `make grade-views`, `make grade-signoff` (release 2.0 alone; `GRADE_SIGNOFF_FLAGS` is passed to its sign-off run), `make grade-classes` (path classes at 6.25 ns), `make rev` (the ECO of release 2.1 on the grade's final database, in `build/eco/rev/`), `make rev-views`, `make rev-signoff` (release 2.1 alone; `REV_SIGNOFF_FLAGS` is passed to its sign-off run), `make spare-check` and `make spare-check-bad`, `make rev-equivalence` and `make rev-equivalence-bad` (the revision field's proof and its wrong-tie copy), `make rev-unit-slack`, `make rev-picture`, `make adapt` (the metal-only ECO of release 2.2 on release 2.1's final database, in `build/eco/adapt/`), `make adapt-views`, `make adapt-signoff` (release 2.2 alone; `ADAPT_SIGNOFF_FLAGS` is passed to its sign-off run), `make adapt-equivalence` and `make adapt-equivalence-bad`, `make adapt-unit-slack`, `make adapt-masks` (the mask compare and its moved-cell copy), `make spare-check-adapt` and `make spare-check-adapt-bad`, `make adapt-cases`, `make adapt-simulator`, `make adapt-picture`, `make mutant-proofs` and `make mutant-proofs-bad` (equivalence proofs of the surviving mutants, about half an hour each), `make mutant-cases`, `make saturation-probe`, `make eco-ntaps16`, `make lp` (release 3.0's layout, in `build/lp/`), `make lp-views`, `make lp-signoff` (release 3.0 alone; `LP_SIGNOFF_FLAGS` is passed to its sign-off run), `make lp-stage-power` (power on the clock tree stage from global routes and the workload's activity), `make lp-power-by-unit`, `make power-by-unit-2-2` and `make power-by-unit-bad` (the breakdown of the sign-off's power table and its two bad tables), `make lp-rtl-equivalence` and `make lp-rtl-equivalence-bad`, `make lp-lockstep` and `make lp-lockstep-bad` (release 3.0's RTL against release 2.2's), `make lp-saturation-probe`, `make lp-revision-equivalence` and `make lp-revision-equivalence-bad`, `make lp-spare-check`, `make lp-unit-slack`, `make lp-lef-compare`, `make lp-picture`, `make t16` (release 4.0's layout, in `build/t16/`), `make t16-size` (its outline from the synthesized copy), `make t16-cases`, `make t16-views`, `make t16-signoff` (release 4.0 alone; `T16_SIGNOFF_FLAGS` is passed to its sign-off run), `make t16-own-checks`, `make t16-floorplan-final`, `make t16-check-floorplan-bad`, `make t16-stall-bad`, `make t16-saturation-probe`, `make t16-revision-equivalence` and `make t16-revision-equivalence-bad`, `make t16-supply-sources`, `make t16-pin-table`, `make t16-picture`, `make signoff` (for each of the seven releases the whole sign-off, then the views from its parasitics and the own scripts on the final layout; `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run of release 1.0), `make model-check`, `make density` (the kit's density deck on the final GDS, a record and not a check), `make pin-table`, `make timing`, `make picture`, `make check-floorplan`. Each layout stage saves its database under `build/flow/` and is redone only when the content of its inputs changes. `make NTAPS=16 synth` synthesizes the other accepted tap count into its own folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the IHP SG13G2 kit under `PDK_ROOT`. Synthesis, layout, simulation and equivalence run on the tools that `tools/README.rst` lists, with their versions and the steps each one runs. Verilator, OpenROAD, KLayout and Yosys are also used (the bench, the floorplan check, clock report, model check, unit slack and pictures, the GDS merge and the density deck, and the gate mapping of a mutated copy in the mutant proofs). Python 3 runs the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `beq` |
| `tb/` | the top-level testbench, the four-state bench and the scan flush bench |
| `model/` | the reference model, the case generator and the sine-table generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py`, the saturation and adaptation-mode cases by its patched copies, the mutant case by `model/gen_mutant_cases.py` |
| `constraints/` | SDC for the functional and shift modes, and the flow's copy |
| `flow/` | the layout scripts, one per stage, and the flow settings |
| `scripts/` | the project's own checks and the layout picture |
| `tools/` | tool command lines, the synthesis script and their README |
| `eco/sat/` | the patches of release 1.1, the net finder, the ECO script and the probe on the saturation flag |
| `grade/160/` | the timing patches of release 2.0, the 160 MHz grade |
| `eco/rev/` | the patches of release 2.1 (revision register), the netlist copier of its proofs and the ECO script with the spare grid |
| `eco/adapt/` | the patches of release 2.2 (`DD` and `REVISION` 0x0022) and its metal-only ECO script |
| `lp/` | the patches of release 3.0 (clock gates and `REVISION` 0x0030), its flow settings and its detailed placement with the spare clusters |
| `t16/` | the patches of release 4.0 (NTAPS = 16, `REVISION` 0x0040, its bench and model) and its flow settings |
| `tests/cases/t16/` | the cases of release 4.0, written by its copy's model at 16 taps (`make t16-cases`) |
| `signoff/` | the locked limits, the sign-off configurations of the seven releases and the pending list |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the table of runs and a record of each decisive one |
