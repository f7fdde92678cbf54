Release 2.2: power breakdown
============================

Before any change for release 3.0 we broke down release 2.2's sign-off power. The figures are those of the whole sign-off of ``beq_adapt`` in run 29 (clean checkout of commit 0849a09, final DEF sha256 05704459, the layout of run 28). The power check reported::

    PASS  power        4 of 4 items passed, 539 s
            annotated: 100 % (at least 95), of 136223 pins
            total: 33.53 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 414212 to 614212 ns of the run's 816156

and its figures in report.json, in mW: ``internal_power_mw`` 21.160, ``switching_power_mw`` 12.365, ``leakage_power_mw`` 0.008, ``clock_power_mw`` 8.311, ``sequential_power_mw`` 12.415, ``combinational_power_mw`` 11.883, ``macro_power_mw`` 0.923.

``make power-by-unit-2-2`` read the check's per-instance table (91,270 instances) and its activity file against the final DEF with scripts/power_by_unit.py. The table fits the layout instance for instance and adds up to the check's 33.533 mW. The script's groups agree with the check's own split (clock network 8.311 against 8.311, flops 12.415 against 12.415, logic 11.883 against 11.883, macros 0.923 against 0.923)::

    group                    cells  internal switching   leakage  total mW
    clock network              802     4.992     3.318     0.001     8.311
    flops                     2971    11.655     0.759     0.002    12.415
    logic                    35302     3.596     8.283     0.005    11.883
    macros                       7     0.917     0.005     0.001     0.923

    unit       total mW   flops   logic  macros       gated n/clock/mW   hold mux n/mW   ungated n/mW
    fir           7.403   1.875   5.527   0.000         192/0.625/1.44         28/0.20        31/0.24
    lms           5.913   2.152   3.762   0.000         216/0.499/1.32        124/0.75         8/0.07
    err           2.760   2.234   0.525   0.000                      -         24/0.15       316/2.09
    taps          2.555   1.094   1.461   0.000         432/0.125/1.09               -              -
    smp           1.826   0.915   0.249   0.662         108/0.062/0.10        103/0.66        17/0.15
    hist          1.380   1.035   0.141   0.204          62/0.062/0.04        126/0.79        27/0.20
    bank          0.982   0.883   0.041   0.057         192/0.000/0.00         82/0.57        44/0.31
    regs          0.794   0.792   0.002   0.000         121/0.000/0.00        111/0.77         3/0.02
    dline         0.788   0.664   0.124   0.000         400/0.125/0.66               -              -
    seq           0.400   0.368   0.032   0.000                      -         43/0.29        10/0.08
    bridge        0.388   0.384   0.003   0.000                      -         81/0.34         9/0.04

    macro                         mW  enabled/symbol  reads/symbol  writes/symbol
    u_bank.u_bank0.u_sram      0.020           0.002         0.001          0.001
    u_hist.u_even.u_sram       0.102           1.000         0.500          0.500
    u_smp.u_even.u_sram        0.331           2.000         1.000          1.000

(The bank 1 and 2, odd history and odd sample macros read as their neighbours.) The ``unreached`` line of the full report holds the 57 spare flops, whose clocks are tied low, at 0 mW.

Diagnosis
---------

The flops draw more than the logic, and 1,134 of them (38%) take every clock edge without a gate: 412 reloaded on every edge, most of them the error unit's stage registers, and 722 holding their value through a multiplexer. Such a flop draws 6.0 to 7.0 uW. The 17 clock gates of release 2.2 cover 1,723 flops, and the tap-bank capture group and the register file's write group open in no cycle of the measured dwell. The SRAMs draw 0.92 mW, less than the 3.5 mW that the datasheet's access energies gave, and their accesses are set by the function.

The plan's section Release 3.0 derives the measures and their expected savings from these lines.

Checks
------

``make power-by-unit-bad`` fed the script two bad copies of the table, and both failed as they must::

    missing table: power by unit: the table does not fit the layout: 1 instances of the layout missing (first ['u_err.valid_q[1]$_DFF_PP0_']), 0 not in the layout (first [])
    cut table: power by unit: build/eco/adapt/reports/power_bad/cut.tsv:100: unparsed line

Not checked: the unit of an unnamed logic cell is that of the nearest named register that it feeds, which splits shared logic by a rule rather than by design intent. The clock network's share that follows the clocked sinks (70%) is an assumption of the plan, to be measured on release 3.0.
