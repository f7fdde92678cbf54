# Neemuch-BEQ

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator. It takes T/2 complex samples from timing recovery, filters them with a complex FIR of NTAPS taps (12 as built), adapts the taps blindly by constant modulus and then decision-directed LMS with a QPSK, 8PSK, 16APSK or 32APSK slicer, and hands 12-bit soft symbols to the APSK demapper at one symbol every eight cycles. Each of 64 beams keeps its own tap set, which is saved to SRAM at the end of its dwell and restored at its next visit. The block is a flat hard macro on IHP SG13G2 with seven SRAM macros, closed at 144 MHz at the slow corner.

![Routed layout](runs/layout.png)

The design is **signed off**: the whole sign-off run on the routed layout of commit 0f74d56 gave SIGNOFF PASS (runs 06, figures in `runs/signoff.csv`), and the project's own scripts pass on it. The RTL is frozen as of commit d5a70dd, with a core of 1,626.72 x 1,084.86 um and a die of 1,646.88 x 1,107.54 um (1,823,985 um2).

## Targets and results

Figures are from the recorded whole sign-off run (run 06, commit 0f74d56) unless the row says otherwise.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 6.944 ns, setup uncertainty 0.21 ns | setup slack +0.072 ns, TNS 0 | 0f74d56, run 06 |
| Hold, slow and fast corners | 50 ps uncertainty | +0.269 ns slow, +0.077 ns fast | 0f74d56, run 06 |
| Clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | 1.863 to 2.536 ns slow, 0.764 to 1.108 ns fast | 0f74d56, run 06, clock report |
| Clock skew | within 0.6 ns | 0.437 ns slow, 0.240 ns fast | 0f74d56, run 06, clock report |
| Port budgets | samples 2.8 ns, dwell 3.8 ns, symbols 3.1 ns, register port 13.9 ns | met in both modes at every corner; port registers within 0.10 ns of the mean clock arrival | 0f74d56, run 06 |
| Starting utilization | 52% | 53.6% placed, 55.37% final (standard cells with scan flops and macros over the core) | d5a70dd, run 02; 0f74d56, run 06 |
| Outline | 3:2, wide east-west | core 1,626.72 x 1,084.86 um (1.499) | d5a70dd, run 02 |
| Static IR drop | within 2.5% per rail | 0.070% worst rail, with the chip's TopMetal2 straps assumed at 400 um | 0f74d56, run 06 |
| Throughput | 8.0 cycles a symbol over at least 4,000 symbols | 4,000 symbols in 32,000 cycles (8.0) | 0f74d56, run 06, bench run test=workload |
| Cells | at most 64,000 (the ceiling of the limits); about 32,000 planned | 31,027 at synthesis, 36,549 placed with tree and repair | 0f74d56, run 06 |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | 0f74d56, run 06 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 0f74d56, run 06 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | 0f74d56, run 06 |

Power on the sustained workload is 26.24 mW at the typical corner. The thinnest setup path is the tap bank's write-word select into the DIN pins of tap bank 0, through the hold delay cells at the macro pins.

## Status

Closed: the interface specification, reference model and cases; the RTL at NTAPS 12, bit-exact against the model at NTAPS 12 and 16; the testbench with coverage and mutants; constraints for the functional and scan-shift modes; the flow from synthesis through scan, clock tree, routing, ECO and GDS; the hand-off views; the whole sign-off; and the own checks (floorplan and scan targets, equivalence of the placed netlist, four-state reset, scan flush, clock report, utilization).

Known limits, each written down where it is measured:

- The fast-corner SRAM views are characterized at -55 C while the cells are at -40 C, so fast-corner hold at the macro pins rests on a neighbouring corner.
- The views' own SPEF files carry the router's extraction with the kit's single rule set, so the slow and fast SPEF hold the same wires. The clock report to balance against is the one from the sign-off's extraction (*Integration of Neemuch-BEQ*, section Clocks).
- The sign-off run does not check density rules, and 256 of 9,705 RTL compare points rest on random cycles instead of a proof.
- Two mutants survive the bench, and no input that shows either at a port is known (runs 05).
- The IR figure rests on the assumed TopMetal2 strap pitch of the integration notes.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, coverage and mutant checks on the RTL; synthesis and the flow through detailed placement with the floorplan check (and its deliberately bad case); the equivalence check of the placed netlist; the early sign-off on the placed DEF; and the four-state and scan flush checks with their bad inputs.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views` (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and the clock report in `build/views/`), `make signoff` (the whole sign-off and the own scripts on the final layout), `make timing`, `make picture`, `make check-floorplan`. Each layout stage saves its database under `build/flow/` and is redone only when the content of its inputs changes. `make NTAPS=16 synth` synthesizes the other accepted tap count into its own folder.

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
