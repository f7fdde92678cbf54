# Neemuch-BEQ

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator. It takes T/2 complex samples from timing recovery, filters them with a complex FIR of NTAPS taps (12 as built), adapts the taps blindly by constant modulus and then decision-directed LMS with a QPSK, 8PSK, 16APSK or 32APSK slicer, and hands 12-bit soft symbols to the APSK demapper at one symbol every eight cycles. Each of 64 beams keeps its own tap set, which is saved to SRAM at the end of its dwell and restored at its next visit. The block is a flat hard macro on IHP SG13G2 with seven SRAM macros, closed at 144 MHz at the slow corner, and in a second grade at 160 MHz, which release 2.1 extends with a revision register and spare cells and release 2.2 with the adaptation mode in `STATUS`, a metal-only change through those spares. Release 3.0 is a new implementation of release 2.2's function that draws 17% less power on the sustained workload. Release 4.0 is the derivative with 16 taps, the specification's planned count, at 144 MHz in a larger outline of its own. Releases 3.0 and 4.0 are built from the RTL as it stands, in which the error unit reads every register once for each symbol. Releases 1.0 to 2.2 carry a fault that this mends: a write of `MODE`, a radius or a phase while samples flow can give one symbol a decision that mixes the old and new values.

![Routed layout of release 4.0](runs/layout_t16.png)

## Targets and results

Each column gives the figures of the recorded whole sign-off in its heading, unless the row says otherwise: run 12 (commit 9b3425a, from a clean checkout), run 16 (commit 0df2843, `make signoff` of releases 1.0 and 1.1 from a clean checkout, which gave release 1.0 the same figures as run 12), run 21 (commit dd521be), run 25 (commit a230ba7), run 28 (commit 35105e5), run 41 (commit 937dac9, final DEF sha256 06356bfd) and run 42 (commit 94e0c0a, `make signoff` from a clean checkout, final DEF sha256 d5d70678). The first five columns are releases that carry the fault of the error unit's register reads, built at commit 2ae97c2, whose build is that of commit c40f518, where `make signoff` of all seven rebuilt them byte for byte and matched their records (run 39, with the earlier such runs in the release notes). Releases 3.0 and 4.0 were laid out again on the mended RTL with their limits unchanged. Coverage and mutants of the first four columns changed with the bench of run 24, and the row gives both.

| Target | Specification | Release 1.0 (run 12) | Release 1.1, ECO (run 16) | Release 2.0, 160 MHz (run 21) | Release 2.1, ECO (run 25) | Release 2.2, metal ECO (run 28) | Release 3.0, low power (run 41) | Release 4.0, 16 taps (run 42) |
|---|---|---|---|---|---|---| --- | --- |
| Core clock, slow corner, 5% OCV | 6.944 ns, setup uncertainty 0.21 ns | setup slack +0.343 ns, TNS 0 | +0.342 ns, TNS 0 | 6.25 ns: +0.066 ns, TNS 0; placed with ideal clocks +0.26 ns | 6.25 ns: +0.066 ns, TNS 0 | 6.25 ns: +0.066 ns, TNS 0; new path into `rdata_q[9]` +0.919 ns, mode register +1.191 ns (+1.397 ns in 2.1) | 6.25 ns: +0.127 ns, TNS 0 | setup slack +0.206 ns, TNS 0 |
| Hold, slow and fast corners | 50 ps uncertainty | +0.269 ns slow, +0.055 ns fast | +0.267 ns slow, +0.055 ns fast | +0.262 ns slow, +0.069 ns fast | +0.262 ns slow, +0.069 ns fast | +0.262 ns slow, +0.069 ns fast | +0.254 ns slow, +0.067 ns fast | +0.304 ns slow, +0.073 ns fast |
| Clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | 1.873 to 2.578 ns slow, 0.769 to 1.130 ns fast (clock report) | 1.873 to 2.582 ns slow, 0.769 to 1.130 ns fast | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast (clock tree of release 2.0 kept) | 1.538 to 2.141 ns slow, 0.659 to 1.067 ns fast (clock tree of release 2.1 kept) | 1.320 to 2.051 ns slow, 0.584 to 1.051 ns fast (clock report) | 1.070 to 1.749 ns slow, 0.452 to 0.803 ns fast (clock report) |
| Clock skew | within 0.6 ns | 0.468 ns slow, 0.255 ns fast (clock report) | 0.472 ns slow, 0.256 ns fast | 0.402 ns slow, 0.309 ns fast | 0.402 ns slow, 0.308 ns fast | 0.402 ns slow, 0.308 ns fast | 0.550 ns slow, 0.379 ns fast | 0.519 ns slow, 0.275 ns fast |
| Port budgets | samples 2.8 ns, dwell 3.8 ns, symbols 3.1 ns, register port 13.9 ns | met in both modes at every corner; port registers within 0.114 ns of the mean clock arrival | met; within 0.115 ns | met (sign-off slack and clocks) | met (sign-off slack and clocks) | met (sign-off slack and clocks) | met (sign-off slack and clocks); port registers within 0.061 ns of the mean clock arrival | met (sign-off slack and clocks); port registers within 0.092 ns of the mean clock arrival |
| Starting utilization | 52% | 53.6% placed (d5a70dd, run 02), 55.60% final (standard cells with scan flops and macros over the core) | 55.65% final | 57.81% final | 58.51% final, spares included | 58.51% final, no cell added | 59.62% final, spares included | 51.99% at synthesis by the rule, 54.0% placed, 56.85% final, spares included |
| Outline | 3:2, wide east-west; die area at most 1,823,986 um2 (frozen at RTL freeze) | core 1,626.72 x 1,084.86 um (1.499); die 1,823,985 um2 | the same (frozen check) | the same as release 1.0, with the same pins (frozen check) | the same as release 2.0 (frozen check) | the same as release 2.1 (frozen check) | the same as release 1.0, with release 1.0's pins and pin order (frozen check against its own grid stage, whose pins are copied from release 1.0's) | its own: core 1,712.64 x 1,141.56 um (1.500), die 2,017,395 um2 within its goal of at most 2,017,396 um2, with release 1.0's pin order (floorplan check) |
| Static IR drop | within 2.5% per rail | 0.0736% worst rail (VDD, 0.88 mV), with the chip's TopMetal2 straps assumed at 400 um | 0.0737% | 0.0998% worst rail (VSS, 1.20 mV) | 0.0998% worst rail (VSS, 1.20 mV) | 0.0998% worst rail (VSS, 1.20 mV) | 0.0972% worst rail (VDD, 1.17 mV) | 0.0745% worst rail (VDD, 0.89 mV) |
| Throughput | 8.0 cycles a symbol over at least 4,000 symbols | 4,000 symbols in 32,000 cycles (8.0), bench run test=workload | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0) | 4,000 in 32,000 (8.0), at 16 taps |
| Cells | at most 64,000 (the ceiling of the limits); about 32,000 planned | 31,027 at synthesis, 36,914 placed with tree and repair | 31,309 at synthesis of the patched RTL; 36,954 placed (40 added by the ECO) | 32,632 at synthesis; 40,180 in the final DEF without fill and decap | 32,422 at synthesis of the patched RTL; 41,168 placed, of them 995 added by the ECO (741 spares, 228 spare ties, 26 of the register) | 32,339 at synthesis of the patched RTL; 41,168 placed, none added (7 spares rewired) | 32,018 at synthesis of the patched RTL; 43,029 placed, spares included | 36,958 at synthesis of the patched RTL at 16 taps; 46,580 in the final layout, spares included |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches; 99.43% with the bench of run 24 | 100% lines, 99.7% branches; 99.72% with run 24's bench | 100% lines, 99.7% branches; 99.73% with run 24's bench | 100% lines, 99.73% branches | 100% lines, 99.73% branches | 100% lines, 98.58% branches | 100% lines, 98.58% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the same with run 24's bench | 28 of 30, 20 of 20; the same with run 24's bench | 28 of 30, 20 of 20 (one survivor new, in the step select); 29 of 30 with run 24's bench, which kills it | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | the same | clean | clean | clean | clean | clean |
| Liberty models against flat timing | within a few tens of ps | every arc within 5 ps with the models rebuilt in run 16 (bar 10 ps, run 15); 39 ps on one hold arc in the views of run 12 | every arc within 5 ps | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) | every arc within 3 ps (bar 10 ps) | every arc within 2 ps (bar 10 ps) |
| ECO held to release 1.0 (goals of `beq_sat`) | at most 60 cells added; none removed, resized or moved; at most 160 nets rerouted | | 40 added, 0 removed, resized or moved, 140 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 8 flops on its leaves | not an ECO | not an ECO of release 1.0 | not an ECO of release 1.0 | not an ECO | not an ECO |
| ECO held to release 2.0 (goals of `beq_rev`) | at most 1,000 cells added; none removed, resized or moved; at most 600 nets rerouted | | | | 987 added, 0 removed, resized or moved, 509 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 57 spare flops, whose clocks are tied low | not an ECO of release 2.0 | not an ECO | not an ECO |
| ECO held to release 2.1 (goals of `beq_adapt`) | no cell added, removed, resized or moved; at most 46 nets rerouted; base layers and TopVia1 to TopMetal2 unchanged | | | | | 0 resized or moved, 23 nets rerouted, base layers and held layers unchanged (frozen check, mask compare); the command counts 2 added and 2 removed, the two tie pairs of `REVISION` bits 0 and 1, open with a `tool:` reason | not an ECO; new base masks | not an ECO |

Power on the sustained workload at the typical corner is 26.92 mW in release 1.0, 26.99 mW in release 1.1, 33.52 mW at 160 MHz in release 2.0, 33.53 mW in releases 2.1 and 2.2, 27.69 mW in release 3.0 (goal at most 28.5 mW), and 27.69 mW in release 4.0 at 144 MHz with 16 taps. The GDS holds no metal fill (run 08), which the chip's fill must make up.

## Status

Releases 3.0 and 4.0 are **signed off** on their new layouts, and releases 1.0 to 2.2 **carry the fault** above.

- Release 3.0 (`beq_lp`) and release 4.0 (`beq_t16`) were laid out again from the mended RTL with their limits unchanged. The whole sign-off of release 3.0 gave SIGNOFF PASS and was recorded at commit 937dac9 (run 41). `make signoff` from a clean checkout of commit 94e0c0a rebuilt its layout byte for byte, matched its record, and gave SIGNOFF PASS for release 4.0, recorded there (run 42). The release sign-offs of both passed with nothing open and the records matched (run 43). `make signoff` from a clean checkout of commit be9cbc9 then rebuilt both layouts byte for byte, matched both records and passed every own script on both, in 32 minutes (run 44).
- The bench test `live_writes` writes `MODE`, a radius and a phase during decision-directed traffic over every cycle of a symbol slot and compares the soft symbols with the model for every symbol from which the write may apply. It fails on the RTL before the mend in all three configurations and passes after it (run 41).
- Releases 1.0 (`beq`), 1.1 (`beq_sat`), 2.0 (`beq_160`) and 2.1 (`beq_rev`) were signed off on their own layouts (runs 12, 16, 21 and 25), and release 2.2 (`beq_adapt`) was released not signed off, with two `tool:` goals open in `signoff/pending` (run 28). Their layouts were not redone, so **all five carry the fault**. A host that writes `MODE`, `CMA_LEN`, `CMA_R`, `STEP`, the radii and the phases only while no sample is offered and every symbol has left, as *Interface of Neemuch-BEQ* asks in section Where requests meet, never meets it.
- The layouts of releases 1.0 to 2.2, the ECO scripts of releases 1.1, 2.1 and 2.2 and their sign-off configurations stay in the tree outside the build and CI. They run at commit 2ae97c2, where `make signoff THREADS=8` builds all seven layouts and signs them off. The commits between c40f518 and 2ae97c2 change records and documents alone, and at c40f518 that target rebuilt every layout byte for byte and matched every record (run 39).

The release notes (doc/, *Release notes of Neemuch-BEQ*) describe each release, what each one closed and left open, and the known limits.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model self-test and the sign-off command's lock, design, bench, coverage and mutant checks on the RTL and on the patched copies of releases 3.0 and 4.0. For both releases it also runs the flow through placement with the floorplan check, the equivalence check of the placed netlist and the early sign-off on the placed DEF. The four-state check runs on the RTL with its bad input, and the floorplan check, the scan inversion check and the scan flush run with their bad inputs on release 4.0's placed layout. On a clean clone of commit 0a9c9c6 with an empty HOME, `.ci/run` passed in 496 s with nothing else running.

`make signoff THREADS=8` builds the layouts of releases 3.0 and 4.0 one after the other and then runs, for each, the whole sign-off, the views from its parasitics and the own scripts on the final layout, side by side on `SIGNOFF_THREADS` threads each (7 by default). `LP_SIGNOFF_FLAGS` and `T16_SIGNOFF_FLAGS` (`--record` or `--release`) are passed to the two sign-off runs. The layouts were recorded with 8 threads. `make lp`, `make lp-views` and `make lp-signoff` build and sign off release 3.0 alone, and `make t16`, `make t16-views` and `make t16-signoff` release 4.0. The release notes list these and the other targets of each release. Each layout stage saves its database under its release's `flow/` folder in `build/` and is redone only when the content of its inputs changes. `make NTAPS=16 synth` synthesizes the other accepted tap count of the RTL into its own folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the IHP SG13G2 kit under `PDK_ROOT`. Synthesis, layout, simulation and equivalence run on the tools that `tools/README.rst` lists, with their versions and the steps each one runs. Verilator, OpenROAD, KLayout and Yosys are also used (the bench, the floorplan check, clock report, model check, unit slack and pictures, the GDS merge and the density deck, and the gate mapping of a mutated copy in the mutant proofs). Python 3 runs the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `beq` |
| `tb/` | the top-level testbench, the four-state bench and the scan flush bench |
| `model/` | the reference model, the case generator and the sine-table generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py`, the saturation and adaptation-mode cases by its patched copies, the mutant case by `model/gen_mutant_cases.py`, the register writes in traffic by `model/gen_live_writes.py` |
| `constraints/` | SDC for the functional and shift modes, and the flow's copy |
| `flow/` | the layout scripts, one per stage, the flow settings, and release 1.0's pins (`release_1_0_pins.def`, written by `scripts/pin_source.py`) |
| `scripts/` | the project's own checks and the layout picture |
| `tools/` | tool command lines, the synthesis script and their README |
| `eco/sat/` | the patches of release 1.1, which releases 3.0 and 4.0 apply too, and its net finder, ECO script and saturation probe, which run at commit 2ae97c2 |
| `grade/160/` | the timing patches of release 2.0, the 160 MHz grade, which releases 3.0 and 4.0 apply too |
| `eco/rev/` | the patches of release 2.1 (revision register) and the netlist copier of its proofs, which releases 3.0 and 4.0 use too, and its ECO script with the spare grid, which runs at commit 2ae97c2 |
| `eco/adapt/` | the patches of release 2.2 (`DD` and `REVISION` 0x0022), which releases 3.0 and 4.0 apply too, and its metal-only ECO script, which runs at commit 2ae97c2 |
| `lp/` | the patches of release 3.0 (clock gates and `REVISION` 0x0030), its flow settings and its detailed placement with the spare clusters |
| `t16/` | the patches of release 4.0 (NTAPS = 16, `REVISION` 0x0040, its bench and model) and its flow settings |
| `tests/cases/t16/` | the cases of release 4.0, written by its copy's model at 16 taps (`make t16-cases`) |
| `signoff/` | the locked limits, the sign-off configurations of the seven releases (`beq`, `beq_sat`, `beq_160`, `beq_rev`, `beq_adapt`, `beq_lp` and `beq_t16`; the first five run at commit 2ae97c2, `beq` also for the RTL's function checks) and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the design review and the release notes |
| `runs/` | the table of runs and a record of each decisive one |
