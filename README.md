# Neemuch-BEQ

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator. It takes T/2 complex samples from timing recovery, filters them with a complex FIR of NTAPS taps (12 as built), adapts the taps blindly by constant modulus and then decision-directed LMS with a QPSK, 8PSK, 16APSK or 32APSK slicer, and hands 12-bit soft symbols to the APSK demapper at one symbol every eight cycles. Each of 64 beams keeps its own tap set, which is saved to SRAM at the end of its dwell and restored at its next visit. The block is a flat hard macro on IHP SG13G2 with seven SRAM macros, closed at 144 MHz at the slow corner, and in a second grade at 160 MHz, which release 2.1 extends with a revision register and spare cells and release 2.2 with the adaptation mode in `STATUS`, a metal-only change through those spares. Release 3.0 is a new implementation of release 2.2's function that draws 17% less power on the sustained workload. Release 4.0 is the derivative with 16 taps, the specification's planned count, at 144 MHz in a larger outline of its own.

![Routed layout](runs/layout.png)

## Targets and results

Each column gives the figures of the recorded whole sign-off in its heading, unless the row says otherwise: run 12 (commit 9b3425a, from a clean checkout), run 16 (commit 0df2843, `make signoff` of releases 1.0 and 1.1 from a clean checkout, which gave release 1.0 the same figures as run 12), run 21 (commit dd521be), run 25 (commit a230ba7), run 28 (commit 35105e5), run 34 (commit 5ffc8f7) and run 38 (commit add2a10, final DEF sha256 d4334cda). Later runs of `make signoff` from a clean checkout rebuilt the layouts and matched the records (runs 18, 23, 26, 29, 36 and 39, listed in the release notes). Coverage and mutants of the first four columns changed with the bench of run 24, and the row gives both.

| Target | Specification | Release 1.0 (run 12) | Release 1.1, ECO (run 16) | Release 2.0, 160 MHz (run 21) | Release 2.1, ECO (run 25) | Release 2.2, metal ECO (run 28) | Release 3.0, low power (run 34) | Release 4.0, 16 taps (run 38) |
|---|---|---|---|---|---|---| --- | --- |
| Core clock, slow corner, 5% OCV | 6.944 ns, setup uncertainty 0.21 ns | setup slack +0.343 ns, TNS 0 | +0.342 ns, TNS 0 | 6.25 ns: +0.066 ns, TNS 0; placed with ideal clocks +0.26 ns | 6.25 ns: +0.066 ns, TNS 0 | 6.25 ns: +0.066 ns, TNS 0; new path into `rdata_q[9]` +0.919 ns, mode register +1.191 ns (+1.397 ns in 2.1) | 6.25 ns: +0.090 ns, TNS 0 | setup slack +0.298 ns, TNS 0; placed with ideal clocks +0.52 ns |
| Hold, slow and fast corners | 50 ps uncertainty | +0.269 ns slow, +0.055 ns fast | +0.267 ns slow, +0.055 ns fast | +0.262 ns slow, +0.069 ns fast | +0.262 ns slow, +0.069 ns fast | +0.262 ns slow, +0.069 ns fast | +0.287 ns slow, +0.022 ns fast | +0.316 ns slow, +0.078 ns fast; sample port +0.14 ns fast (+0.011 ns in run 37) |
| Clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | 1.873 to 2.578 ns slow, 0.769 to 1.130 ns fast (clock report) | 1.873 to 2.582 ns slow, 0.769 to 1.130 ns fast | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast (clock tree of release 2.0 kept) | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast (clock tree of release 2.1 kept) | 1.476 to 2.173 ns slow, 0.645 to 0.994 ns fast (clock report) | 1.451 to 2.152 ns slow, 0.613 to 0.995 ns fast (clock report) |
| Clock skew | within 0.6 ns | 0.468 ns slow, 0.255 ns fast (clock report) | 0.472 ns slow, 0.256 ns fast | 0.402 ns slow, 0.309 ns fast | 0.402 ns slow, 0.308 ns fast | 0.402 ns slow, 0.308 ns fast | 0.496 ns slow, 0.257 ns fast | 0.490 ns slow, 0.283 ns fast |
| Port budgets | samples 2.8 ns, dwell 3.8 ns, symbols 3.1 ns, register port 13.9 ns | met in both modes at every corner; port registers within 0.114 ns of the mean clock arrival | met; within 0.115 ns | met (sign-off slack and clocks) | met (sign-off slack and clocks) | met (sign-off slack and clocks) | met (sign-off slack and clocks); port registers within 0.078 ns of the mean clock arrival | met (sign-off slack and clocks); port registers within 0.073 ns of the mean clock arrival |
| Starting utilization | 52% | 53.6% placed (d5a70dd, run 02), 55.60% final (standard cells with scan flops and macros over the core) | 55.65% final | 57.81% final | 58.51% final, spares included | 58.51% final, no cell added | 59.57% final, spares included | 51.99% at synthesis by the rule, 53.7% placed, 56.56% final, spares included |
| Outline | 3:2, wide east-west; die area at most 1,823,986 um2 (frozen at RTL freeze) | core 1,626.72 x 1,084.86 um (1.499); die 1,823,985 um2 | the same (frozen check) | the same as release 1.0, with the same pins (frozen check) | the same as release 2.0 (frozen check) | the same as release 2.1 (frozen check) | the same as release 1.0, with the same pins and pin order (frozen check against release 2.1) | its own: core 1,712.64 x 1,141.56 um (1.500), die 2,017,395 um2 within its goal of at most 2,017,396 um2, with release 1.0's pin order (floorplan check) |
| Static IR drop | within 2.5% per rail | 0.0736% worst rail (VDD, 0.88 mV), with the chip's TopMetal2 straps assumed at 400 um | 0.0737% | 0.0998% worst rail (VSS, 1.20 mV) | 0.0998% worst rail (VSS, 1.20 mV) | 0.0998% worst rail (VSS, 1.20 mV) | 0.0738% worst rail (VDD, 0.89 mV) | 0.0636% worst rail (VDD, 0.76 mV) |
| Throughput | 8.0 cycles a symbol over at least 4,000 symbols | 4,000 symbols in 32,000 cycles (8.0), bench run test=workload | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0), at 16 taps |
| Cells | at most 64,000 (the ceiling of the limits); about 32,000 planned | 31,027 at synthesis, 36,914 placed with tree and repair | 31,309 at synthesis of the patched RTL; 36,954 placed (40 added by the ECO) | 32,632 at synthesis; 40,180 in the final DEF without fill and decap | 32,422 at synthesis of the patched RTL; 41,168 placed, of them 995 added by the ECO (741 spares, 228 spare ties, 26 of the register) | 32,339 at synthesis of the patched RTL; 41,168 placed, none added (7 spares rewired) | 31,904 at synthesis of the patched RTL; 42,845 placed, spares included | 36,713 at synthesis of the patched RTL at 16 taps; 45,371 in the final layout, spares included |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches; 99.43% with the bench of run 24 | 100% lines, 99.7% branches; 99.72% with run 24's bench | 100% lines, 99.7% branches; 99.73% with run 24's bench | 100% lines, 99.73% branches | 100% lines, 99.73% branches | 100% lines, 98.58% branches | 100% lines, 98.58% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the same with run 24's bench | 28 of 30, 20 of 20; the same with run 24's bench | 28 of 30, 20 of 20 (one survivor new, in the step select); 29 of 30 with run 24's bench, which kills it | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | the same | clean | clean | clean | clean | clean |
| Liberty models against flat timing | within a few tens of ps | every arc within 5 ps with the models rebuilt in run 16 (bar 10 ps, run 15); 39 ps on one hold arc in the views of run 12 | every arc within 5 ps | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 3 ps (bar 10 ps) |
| ECO held to release 1.0 (goals of `beq_sat`) | at most 60 cells added; none removed, resized or moved; at most 160 nets rerouted | | 40 added, 0 removed, resized or moved, 140 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 8 flops on its leaves | not an ECO | not an ECO of release 1.0 | not an ECO of release 1.0 | not an ECO | not an ECO |
| ECO held to release 2.0 (goals of `beq_rev`) | at most 1,000 cells added; none removed, resized or moved; at most 600 nets rerouted | | | | 987 added, 0 removed, resized or moved, 509 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 57 spare flops, whose clocks are tied low | not an ECO of release 2.0 | not an ECO | not an ECO |
| ECO held to release 2.1 (goals of `beq_adapt`) | no cell added, removed, resized or moved; at most 46 nets rerouted; base layers and TopVia1 to TopMetal2 unchanged | | | | | 0 resized or moved, 23 nets rerouted, base layers and held layers unchanged (frozen check, mask compare); the command counts 2 added and 2 removed, the two tie pairs of `REVISION` bits 0 and 1, open with a `tool:` reason | not an ECO; new base masks | not an ECO |

Power on the sustained workload at the typical corner is 26.92 mW in release 1.0, 26.99 mW in release 1.1, 33.52 mW at 160 MHz in release 2.0, 33.53 mW in releases 2.1 and 2.2, 27.96 mW in release 3.0, and 27.82 mW in release 4.0 at 144 MHz with 16 taps. The GDS holds no metal fill (run 08), which the chip's fill must make up.

## Status

Six releases are **signed off**, and a seventh is released and **not signed off**.

- Release 1.0 is the flat macro of the frozen RTL (commit d5a70dd). The whole sign-off from a clean checkout of commit 9b3425a gave SIGNOFF PASS with the outline goal of the limits (run 12, figures in `runs/signoff.csv`), and the project's own scripts pass on it.
- Also signed off are release 1.1 (`beq_sat`, the tap-saturation status register, runs 16 to 19), release 2.0 (`beq_160`, the 160 MHz grade, runs 21 and 23), release 2.1 (`beq_rev`, a revision register and spare cells, runs 25 to 27) and release 3.0 (`beq_lp`, 32 more clock gates, 27.96 mW against the goal of 28.5 mW, runs 33 to 36).
- Release 4.0 (`beq_t16`, 16 taps at 144 MHz in its own outline, runs 37 to 40) is **signed off**. Its whole sign-off with the outline goal (die 2,017,395 um2) gave SIGNOFF PASS and was recorded at commit add2a10 (run 38, final DEF sha256 d4334cda), every own script passed on that layout, and the release sign-off passed with nothing open (run 40). The fast-corner hold of the sample port went from 11 ps to +0.14 ns once the last repair stage picked its port reference after extraction (run 38).
- Release 2.2 (`beq_adapt`, the adaptation-mode bit `DD` in `STATUS` as a metal-only ECO, runs 28 to 30) is **not signed off**. Every check passes but two goals of its ECO, cells added and removed, which the sign-off command counts wrongly for a metal-only change. Both stand open in `signoff/pending` with a `tool:` reason, and the release went out with them open.
- `make signoff THREADS=8` from a clean checkout of commit c40f518 rebuilt all seven layouts byte for byte, matched every record and passed every own script, with `beq_adapt` open on its two goals alone. It took 187 minutes (run 39). The commits since c40f518 change records and documents, none of which changes what `make signoff` builds or runs.

The release notes (doc/, *Release notes of Neemuch-BEQ*) describe each release, what each one closed and left open, and the known limits.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model self-test and the sign-off command's lock, design, bench, coverage and mutant checks on the RTL of release 1.0 and on the patched copy of every later release. For releases 1.0, 2.0, 3.0 and 4.0 it also runs the flow through placement with the floorplan check, the equivalence check of the placed netlist and the early sign-off on the placed DEF. The four-state and scan flush checks and the saturation probe run with their bad inputs. The layouts of releases 2.1 and 2.2 need the routed grade, so CI does not build them.

`make signoff THREADS=8` builds the seven layouts one after the other and then runs, for each release, the whole sign-off, the views from its parasitics and the own scripts on the final layout, in four chains side by side on `SIGNOFF_THREADS` threads each (4 by default). `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run of release 1.0. The layouts were recorded with 8 threads. `make gds`, `make views` and `make release-signoff` build and sign off release 1.0 alone. Each later release has the same three targets under its own prefix (`eco`, `grade`, `rev`, `adapt`, `lp` and `t16`, as in `make t16`, `make t16-views` and `make t16-signoff`). The release notes list these, the other targets of each release and what CI runs for each. Each layout stage saves its database under `build/flow/` and is redone only when the content of its inputs changes. `make NTAPS=16 synth` synthesizes the other accepted tap count into its own folder.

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
| `signoff/` | the locked limits, the sign-off configurations of the seven releases (`beq`, `beq_sat`, `beq_160`, `beq_rev`, `beq_adapt`, `beq_lp` and `beq_t16`) and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the design review and the release notes |
| `runs/` | the table of runs and a record of each decisive one |
