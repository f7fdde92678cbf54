Bench: resets, saturation and the surviving mutants
===================================================

Release 2.0 left the bench with three surviving mutants, no test of a set and a clear of ``SATURATED`` meeting in one cycle, no reset over a write to 0x13, and resets tested only as independent random points. The bench is no longer locked, so these tests were added to tb/ (every release) and to the bench patch of eco/sat/ (releases 1.1, 2.0 and 2.1), and the design was left as it is.

Tests added
-----------

- Power-up from a random start (``+verilator+rand+reset+2``) with each reset alone first (``+power_up=core_first`` in ``core_reset``, ``+power_up=cfg_first`` in ``cfg_reset``), each at its minimum length of 4 ``cfg_clk`` periods, and a read of ``TAPS`` in the first ``cfg_clk`` cycle after the second release.
- ``cfg_rst_n`` alone in each half cycle of a read (36 offsets), as it already was over a write (44), and both resets in each ``cfg_clk`` cycle of a write and of a read (18 each), each followed by an access in the first cycle after the release. ``rst_n`` cuts in traffic are followed by a read or a write in that first cycle.
- Case files can now place resets: control bits for ``cfg_rst_n`` alone at a phase start, both resets at a phase start, ``cfg_rst_n`` alone in traffic over a read, and both resets in traffic, at a sample count given in the case. The case ``resets`` uses each of them, in CMA and DD traffic, and the ``core_reset`` test plays it.
- The random test also plays every case named in tests/cases/extra_cases. The case ``mutant_step_rounding`` (written by ``model/gen_mutant_cases.py``) adapts beams at step 2^-10 in CMA and then in DD. A reference model without the round bit of the first tap of each group differs from the true one from soft symbol 9 of its first phase on, so the case shows the grade's lost round term at the symbol port.
- Saturation (eco/sat/): 80 trials in which a clear is swept across the clamp of a second beam, over five core shifts and 16 ``cfg_clk`` offsets. The flag must end clear or set with the second beam, never with the first. ``rst_n`` alone in each of 12 ``cfg_clk`` cycles of a write to 0x13, ``cfg_rst_n`` alone in each of 24 half cycles of one, and both resets with the flag set, idle and over a write.

Lines from the bench runs of CI at commit a230ba7, release 1.0::

    power-up with rst_n first: 0 registers written by a pending access
    cfg_rst_n over a register read: 26 of 36 reads acknowledged first
    both resets over a register write: 13 of 18 acknowledged first
    both resets over a register  read: 13 of 18 acknowledged first
    resets phase 2: both resets cut after 807 of 1400 samples and 401 of 700 symbols
    extra case mutant_step_rounding

and release 1.1::

    saturation_meet phase 1: 80 trials, 53 left the flag set with the second beam and 27 clear
    cfg_rst_n over a write to SATURATED: 23 of 24 writes landed
    saturation: 114844 samples accepted, 45009 soft symbols checked, 866 left unchecked by resets, 26 core resets, 0 errors

Every bench run passed on every release.

Set and clear in one cycle
--------------------------

The bench sees the flag only at the register port, so it cannot tell which trial met the set in the cycle in which it reached the flag. ``make saturation-probe`` therefore runs the saturation test with a probe bound to the register file's flag (``eco/sat/saturation_probe.sv``), outside sign-off, and fails unless some set and clear met in one cycle and each left the flag set with that set's beam. With four core shifts, release 1.1 met once and releases 2.0 and 2.1 never, because at 6.25 ns a ``cfg_clk`` period is 4.44 core cycles and four shifts leave gaps. With five shifts (commit 5b65667)::

    sat: PROBE PASS 1 set and clear meetings, each left the flag set with the set's beam
    grade: PROBE PASS 1 set and clear meetings, each left the flag set with the set's beam
    rev: PROBE PASS 1 set and clear meetings, each left the flag set with the set's beam

On a copy of release 1.1 whose flag keeps its old beam when a set meets a clear, the probe failed (``PROBE FAIL 1 set and clear meetings, 1 wrong``), and so did the bench itself (``SATURATED reads 0x0501, expected 0x0000 or 0x2c01``). One meeting in 80 trials is thin, and a design that got this one case right by chance would pass.

NTAPS 16
--------

Sign-off builds NTAPS 12. ``make eco-ntaps16`` copies release 1.1's patched sources with 16 taps as the default, writes the saturation cases for 16 taps and runs the saturation test on them::

    saturation: 146097 samples accepted, 56628 soft symbols checked, 920 left unchecked by resets, 26 core resets, 0 errors
    BENCH PASS

Coverage and mutants
--------------------

Before: the release runs (12, 16 and 21). After: CI at commits a230ba7 and effb2d0 and run 26 at commit 5b65667, which gave the same figures.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Coverage before
     - Coverage after
     - Mutants before
     - Mutants after
   * - ``beq`` (1.0)
     - 100% lines, 99.4% branches
     - 100%, 99.43%
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20
   * - ``beq_sat`` (1.1)
     - 100%, 99.7%
     - 100%, 99.72%
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``beq_160`` (2.0)
     - 100%, 99.7%
     - 100%, 99.73%
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``beq_rev`` (2.1)
     - 
     - 100%, 99.73%
     - 28 of 30 before the extra case
     - 29 of 30, 20 of 20

The round term of ``u_lms.g_tap[0].round_r`` is now killed in releases 2.0 and 2.1. Two survivors stay listed:

- ``u_bank.init_load`` with ``~restore_q`` stuck at 1 (drawn in releases 1.0 and 1.1). On a restore the initial set is loaded at step 6 and overwritten by the three restored words in steps 6 to 8, before the filter reads the taps.
- ``u_smp.in_valid_q`` without its reset (drawn in every release). The register loads the accept signal on every ``clk`` edge, and the specification asks for each reset to last 16 ``clk`` periods with the clock running, so it is cleared before the reset ends.

No case shows either at a port, and no proof holds either. ``make mutant-proofs`` compares the mutated RTL with the RTL of release 1.0 in the equivalence checker's reset mode: both start in one arbitrary state with their registers coupled, are held in both resets for 16 ``clk`` cycles with both clocks running, and must agree at every output afterwards.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``init_load``
     - ``in_valid_q``
   * - both versions as word-level references, the mutated one mapped to gates (commit a909e8f)
     - undecided, budget used up at 1,481 s
     - undecided at 1,401 s. The two references named their registers differently, so 3,084 registers had no partner and the coupling held nothing
   * - both versions synthesized by the project's script, which keeps every register's RTL name, and the SRAMs as boxes
     - not run
     - different at ``u_smp.u_odd.u_sram.A_DIN[26]``, a pin of a macro that is not enabled, which a box comparison counts and the function does not
   * - the same with functional models of the SRAMs (the script now in tools/)
     - not run
     - undecided, budget used up at 1,263 s, no relation between the registers found

The last setup was seen to find a real difference. The mutant of ``u_hist.out_valid_q`` stuck at 1, which the bench kills, came out not equal in ``make mutant-proofs-bad`` (exit 1, at ``sym_valid``).
