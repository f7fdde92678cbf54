Release 3.0: measures, judged on the tree and at sign-off
=========================================================

We built release 3.0's layout with the flow of lp/ (``make lp``) in four versions of the RTL and the clock tree, and judged each on the layout of the clock tree stage, whose tree is balanced on global routes, with the workload's activity on that layout's netlist (``make lp-stage-power``, scripts/stage_power.tcl). The sign-off's power check on the final layout followed each one (``signoff run signoff/beq_lp.toml --only power``), with the same table, workload, window and corner as release 2.2.

The stage figure rests on global-route parasitics and reads every version about 2 to 2.5 mW above the sign-off, but it ranks them as the sign-off does.

.. list-table::
   :header-rows: 1

   * - Version
     - Tree stage (mW)
     - Sign-off (mW)
     - Clock network
     - Flops
     - Logic
     - Setup at sign-off (ns)
   * - A: release 2.2's function, spares placed with the design, no new gate
     - 35.85
     - 33.45
     - 8.05
     - 12.33
     - 12.14
     - not run
   * - B: A with the revision value and the gates of the error unit, the updater's queue and the history buffer (lp/0 to lp/3 as first written)
     - 32.09
     - 30.02
     - 
     - 
     - 
     - not run
   * - C: every gate of lp/ as first written (50 gates), delay buffers in front of each gate
     - 29.51
     - 27.02
     - 7.49
     - 7.30
     - 11.31
     - +0.125
   * - D: reset edge mended, buffer pointers gated, step registers on ``clk``, delay behind each gate
     - 29.07
     - 27.43
     - 6.66
     - 7.43
     - 12.42
     - -0.007 (2 endpoints)
   * - E: D with the delay in front of each gate again
     - 30.80
     - 29.67
     - 8.35
     - 7.44
     - 12.96
     - +0.062
   * - F: E with the buffer pointers on ``clk`` and ``buf_2`` balancing buffers
     - 29.63
     - 27.32
     - 6.70
     - 7.53
     - 12.17
     - +0.112, one pin at 304 fF (limit 300)
   * - G: F with power recovery and repair of slew and capacitance in the last stage
     - 29.63
     - 27.11
     - 6.70
     - 7.52
     - 11.97
     - +0.087 (hold +0.078 fast)
   * - H: G with the signal pins counted as cells for the spare grid (59 clusters)
     - 30.01
     - 27.96
     - 7.00
     - 7.52
     - 12.52
     - +0.090 (hold +0.022 fast)

The implementation alone, with release 2.2's function and the spares placed with the design, draws 33.45 mW against release 2.2's 33.53 mW, so the savings below are the RTL's and the tree's.

Clock tree
----------

Release 2.0's balance brings every branch to the latest branch median with delay buffers (about seven a branch) in front of each gate or tap, and those run on every edge. With 50 gates the tree grew from 748 to 1,189 cells (C). Putting a gated branch's delay behind its gate cut the clock network by 0.83 mW (C to D), but it moved every gate's clock pin about 0.9 ns ahead of its registers, which the flow's timing of the enables and of ``scan_en`` into the gates' test enables had to pay. The first repair after the tree started at -0.665 ns (worst endpoint a gate's test enable), resized 2,995 cells and added 898 buffers, the logic rose by 1.11 mW, and two endpoints missed setup at sign-off by 0.007 ns. That measure is not taken.

A gate over the tap-bank controller's step registers (word select copies, address and restore word, 34 flops beside all three tap banks) made a branch whose median was 2.56 ns, 0.5 ns after the next, and the balance took every other branch there: insertion 2.31 to 3.11 ns at the tree stage, over the 2.7 ns limit. Those registers stay on ``clk`` (lp/6). Gates on the sample and history buffers' pointers (ten flops each) cost their branches' delay buffers about as much as they save, and E drew 2.24 mW more than D with the same RTL, so the pointers stay on ``clk`` too (F). The balancing buffers drive one buffer input each, and ``buf_2`` serves there in place of the grade's ``buf_4`` (F: clock network 6.70 mW against 8.35 mW in E, tree of 1,079 cells).

The last stage then sizes down every cell on a path with more than 0.1 ns of slack on the sign-off's scaled parasitics and repairs slew and capacitance there (G). It resized 1,962 cells (1,753 down, 209 up) and saved 0.21 mW, and it mended the capacitance miss of F. The spare check on G found a port buffer that the tree stage adds at the north edge 182 um from the nearest cluster, so H counts the signal pins as cells for the grid. H is release 3.0 (run 34): its last stage resized 2,644 cells (2,368 down), and its tree has 1,145 cells in 16 levels.

The run-to-run spread is large: the logic of C, D and E differs by up to 1.65 mW with little change in the RTL, most of it in the buffers that setup repair adds (``rebuffer`` cells, 2.84 mW in C against 4.03 mW in E), and H draws 0.85 mW more than G for one more cluster and the placement that follows it.

Function against release 2.2
----------------------------

``make lp-lockstep`` ran release 2.2's and release 3.0's patched RTL side by side in the project's simulator: every case folder, 90 rounds of random traffic with stalls on both streams, accesses to all 64 addresses and resets of each domain alone and together, with every output compared in every cycle of both clocks and every register read compared::

    LOCKSTEP 1235941 clk cycles and 278084 cfg_clk cycles compared, 21209 register reads compared (64 of 64 addresses), 11893 writes
    LOCKSTEP 21 cases in 98 phases, 420227 samples accepted, 194844 soft symbols taken, 40 SATURATED set and clear meetings
    LOCKSTEP resets: 62 rst_n alone, 35 cfg_rst_n alone, 34 both, 131 accesses raised as a reset ended
    LOCKSTEP mismatches: 0 clk cycles, 0 cfg_clk cycles, 0 reads
    LOCKSTEP PASS

``make lp-lockstep-bad`` found the copy whose ``SATURATED`` clear wins over a meeting set (9 differing reads of 0x13 in 6,052).

The equivalence proof of the two patched RTL copies (``make lp-rtl-equivalence``) pairs the registers by name and reads each clock gate as the enable of its flops. As first written it reported a difference at ``u_bank.u_bank0.u_sram.A_MEN`` in frame 50 from reset, and the proofs of the patches one at a time traced it to the register file's and the sequencer's patches. Their gates opened on ``~rst_n`` without the old load selects, so the edge on which a reset ends could load a different value. The lockstep compare had not shown it. The patches were mended to keep their load selects behind the gates.

The error unit's stage registers (lp/1) hold their symbol between symbols, where release 2.2 reloads them from free-running inputs, so they pair with no register of release 2.2. The proof therefore carries that patch in its reference and proves the other nine one at a time, each copy against the one before it, up to a copy whose RTL equals release 3.0's. With the final patches (commit baaa48e, with the chain order of commit db9b817) the first eight steps were proved::

    step 1, lp/0_revision.patch ... Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
    step 2, lp/9_fir_outputs.patch ... EQUIVALENT (exit 0)
    ...
    step 8, lp/7_seq_count.patch ... EQUIVALENT (exit 0)
    2914 registers paired, clock gates read as enables 45 (golden) and 47 (candidate), 59 outputs and 1462 SRAM pins compared

The last step, the bridge's patch, whose candidate is release 3.0's whole RTL, ended undecided::

    step 9, lp/8_bridge_copies.patch: equivalence of build/compare/step_9 with build/compare/step_8
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 12 compare points are not decided: u_err.e_i[0]$_DFF_P_:data, ...

Every other point of that step was decided equal. The same step, run again outside make with a budget of 4,800 s and four threads, ended undecided on the same 12 points. The 12 points are the error unit's output register, which the bridge's patch does not reach. The error unit's multipliers come out of synthesis in a different shape in the two netlists of that step, and whichever patch went last left the same points open (the filter's outputs in an earlier order, lp/9 last). So ``make lp-rtl-equivalence`` fails, and release 3.0 is held to release 2.2 by the proof of eight steps, the lockstep compare and the bench.

``make lp-rtl-equivalence-bad`` refuted the copy with the clear first against release 3.0's own copy (``u_regs.sat_flag_q``). Against release 2.2's copy the prover finds that difference but certifies no answer while release 3.0 has gates that release 2.2 lacks.

``make lp-saturation-probe`` passed on release 3.0's copy (``PROBE PASS 1 set and clear meetings``).

Not checked: the error unit's patch, and the error unit's outputs in the last step of the chain, rest on the lockstep compare and the bench, not on a proof. The lockstep starts from reset, not from a random state, and covers neither scan nor test mode.
