# Neemuch-BEQ

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator. It takes T/2 complex samples from timing recovery, filters them with a complex FIR of NTAPS taps (12 as built), adapts the taps blindly by constant modulus and then decision-directed LMS with a QPSK, 8PSK, 16APSK or 32APSK slicer, and hands 12-bit soft symbols to the APSK demapper at one symbol every eight cycles. Each of 64 beams keeps its own tap set, which is saved to SRAM at the end of its dwell and restored at its next visit. The block is a flat hard macro on IHP SG13G2 with seven SRAM macros, closed at 144 MHz at the slow corner.

![Placed layout](runs/layout.png)

The design is **not signed off**. The full RTL, the testbench and the flow through detailed placement are in place and pass. Clock tree, routing and the first whole sign-off run are the open work.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner | 6.944 ns, setup uncertainty 0.21 ns | WNS +0.16 ns, TNS 0 (placed, ideal clocks) | d5a70dd, runs 02 |
| Hold, slow and fast corners | 50 ps uncertainty | not measured (no clock tree yet) | |
| Clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | not measured | |
| Clock skew | within 0.6 ns | not measured | |
| Port budgets | samples 2.8 ns, dwell 3.8 ns, symbols 3.1 ns, register port 13.9 ns | constrained; early sign-off passes sdc, constrained, exceptions | 3be1e29, early sign-off |
| Starting utilization | 52% | 53.6% placed (standard cells with scan flops and macros over the core) | d5a70dd, runs 02 |
| Outline | 3:2, wide east-west | core 1,626.72 x 1,084.86 um (1.499) | d5a70dd, runs 02 |
| Static IR drop | within 2.5% per rail | not measured | |
| Throughput | 8.0 cycles a symbol over at least 4,000 symbols | 4,000 symbols in 32,000 cycles (8.0) | 3be1e29, bench run test=workload |
| Cells | about 32,000 planned | 31,100 at synthesis | 458995b, runs 01 |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | 50bcdb2, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 50bcdb2, sign-off mutants |

## Status

Closed:

- the interface specification, reference model and generated test cases, with the model's own self-test;
- full RTL at NTAPS 12, bit-exact against the model on every case at NTAPS 12 and 16;
- the self-checking testbench (11 runs, about 40 s in all), with coverage and mutants;
- constraints for the functional and scan-shift modes, and the flow through scan stitching and detailed placement on the designed floorplan;
- the equivalence check of the placed netlist against the RTL, the floorplan check, the four-state reset check and the scan flush check.

Open (see `signoff/pending`):

- clock tree, timing repair at both corners, routing, GDS and the whole sign-off run;
- the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) and the clock insertion report.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, coverage and mutant checks on the RTL; synthesis and the flow through detailed placement with the floorplan check (and its deliberately bad case); the equivalence check of the placed netlist; the early sign-off on the placed DEF; and the four-state and scan flush checks with their bad inputs.

Other targets: `make synth`, `make place`, `make timing`, `make picture`, `make check-floorplan`. Each layout stage saves its database under `build/flow/` and is redone only when the content of its inputs changes. `make NTAPS=16 synth` synthesizes the other accepted tap count into its own folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the IHP SG13G2 kit under `PDK_ROOT`. Synthesis, layout, simulation and equivalence run on the tools that `tools/README.rst` lists, with their versions and the steps each one runs. Verilator and OpenROAD are also used (the bench, pictures and the floorplan check). Python 3 runs the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `beq` |
| `tb/` | the top-level testbench, the four-state bench and the scan flush bench |
| `model/` | the reference model, the case generator and the sine-table generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the functional and shift modes, and the flow's copy |
| `flow/` | the layout scripts, one per stage, and the flow settings |
| `scripts/` | the project's own checks and the layout picture |
| `tools/` | tool command lines, the synthesis script and their README |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the table of runs and a record of each decisive one |
