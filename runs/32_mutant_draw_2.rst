Release 2.2: the four survivors of a second mutant draw
=======================================================

The sign-off of release 2.2 draws 30 mutants over all modules and catches 29. A draw with a second seed on the same copy, ``signoff run signoff/beq_adapt.toml --only lock,design,bench,mutants --seed 2 -j 4`` after ``make adapt-sources`` at commit 14f2a78, catches 26 and leaves four survivors in logic that release 2.2 did not change::

    PASS  mutants      2 of 2 items passed, 380 s
            note: survivor 7 (all): beq_slicer.v:111: bit 4 of 'phase_b + offset' stuck at 1, in the logic of u_err.u_slicer.angle (Yosys's $add, pin Y, bit 4 of 16)
            note: survivor 9 (all): beq_bridge.v:31: u_bridge.req_level_q stuck at 0 in '~req_level_q', in the logic of u_bridge.request_start
            note: survivor 15 (all): beq_sram_256x64.v:14: u_bank.u_bank0.test_mode stuck at 0 in '~test_mode', in the logic of u_bank.u_bank2.macro_enable
            note: survivor 32 (all): beq_fir.v:70: u_fir.y_beam[2] inverted (Yosys's $dff, pin Q, bit 2 of 6)

The same four stand as ``survived`` in that run's mutants.csv, so the draw is the one that run 28 reported. The sign-off's own proof of each (20 s of CPU on the whole design) ended with no answer.

We traced each survivor in the copy's RTL and in the mutated netlist that the sign-off simulates, to find a case that would show it through the locked bench. None exists. Two survivors change no output under any input, one changes only what a host that breaks the register port's rule would see, and one needs ``test_mode``, which the bench never raises. No case was added, so ``design.json`` and ``tests/cases/extra_cases`` are unchanged.

Slicer angle, bit 4 stuck at 1
------------------------------

The point angle is ``phase_b + offset + 32``, and only bits 15 to 6 of it reach the sine table (``table_angle``). The mutant sets bit 4 of the first sum. The second addend, 32, has no bit below bit 5, so no carry leaves bits 0 to 4 and bits 5 to 15 of the result cannot change. In the mutated netlist the sum feeds ``{sum[15:5], sum[4] | mutant, sum[3:0]} + 6'h20`` and the register takes bits 15 to 6 of that alone. Over all 65,536 values of the sum, bits 15 to 6 agree with and without the mutant. The same count with bit 5 stuck at 1 differs for 32,768 values, as it must.

Bridge request level in the request start
-----------------------------------------

``request_start`` is ``reg_req & ~ack_q & ~req_level_q & ~ack_synced``. With ``~req_level_q`` stuck at 1 it also rises while a request is waiting for its acknowledge (``reg_req`` high, ``req_level_q`` high, ``ack_q`` and ``ack_synced`` low). It then sets ``req_level_q``, which is already set, and loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` into the held access again. The host must hold those fields and ``reg_req`` until ``reg_ack`` rises (*Interface of Neemuch-BEQ*, section Register port), so the held access already equals them and the load changes nothing. The bench's host sets the fields before it raises ``reg_req`` and changes them only after ``reg_ack`` has fallen.

A proof on the bridge alone shows that the held access equals the port fields whenever the extra term is true, for a host that keeps the rule, with the acknowledge level from the core side left free. With the rule relaxed to ``reg_req`` held alone, the proof fails, as it must. Only a host that changes the fields during a request can tell the mutant apart, and the interface gives no outcome for that host.

Test-mode term of the third tap-bank macro
------------------------------------------

The wrapper enables its macro with ``men & ~test_mode``, and the mutant drops ``test_mode`` from the enable of ``u_bank.u_bank2``. The mutant shows only while ``test_mode`` is high. The bench declares ``test_mode`` and ``scan_en`` as variables initialised to 0 and never assigns them, and the control word of a case (reset, cut, ready pattern, gap and the reset placements, bits 0 to 11) has no field for either, so no case can raise them. The sign-off sets aside a mutant that shows only when a clock gate's test pin rises, but this term is an SRAM enable, so it stays a survivor.

Killing it needs a bench run that raises ``test_mode`` while the bank controller saves a beam into the third macro, lowers it, and then restores that beam and compares its soft symbols with a reference in which the save did not happen. That is a change of the locked bench and of its reference, and the interface states the behaviour only for scan shift (*Interface of Neemuch-BEQ*, section Test modes).

Filter beam, bit 2 inverted
---------------------------

``y_beam`` is loaded on the last tap-group read of a symbol and is read only by the history buffer, which captures ``{y_first, y_beam, y_q, y_i}`` while ``y_valid`` is high. The mutant inverts the register's output, and the hold path of the same register reads that output, so between loads the stored bit toggles on every ``clk`` edge. The load sets ``summing_last`` on the same edge, and ``y_valid`` follows one edge later. At that edge the stored bit toggles once, so the history sees the loaded value. The next load is at least four edges away, because a symbol reads four tap groups.

A proof of the filter against a copy with the mutant, both from one reset with every input free, holds that ``y_valid`` agrees and that ``y_beam`` agrees whenever ``y_valid`` is high (abc pdr, under a second). A copy whose output is inverted without the toggle fails the same proof at step 8, as it must.

Proofs
------

The three proofs ran outside the project on the copy's RTL, with SymbiYosys and ABC's property directed reachability, and are not kept. The filter proof replaced the clock gate by a wire, which only the product registers use. The bridge proof ran the configuration side alone with the core's acknowledge level as a free input, which admits every behaviour of the core.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor (seed 2)
     - Verdict before and after
     - Why no case shows it
   * - 7, slicer angle bit 4 stuck at 1
     - survived, survived
     - changes no output (exhaustive over the sum)
   * - 9, bridge request level in ``request_start``
     - survived, survived
     - changes nothing for a host that keeps the port's rule (proof)
   * - 15, test-mode term of ``u_bank2``'s enable
     - survived, survived
     - needs ``test_mode`` high, which the bench ties low
   * - 32, filter beam bit 2 inverted
     - survived, survived
     - changes no output (proof)

``make adapt-function THREADS=4`` passed with the sign-off's default draw, with the figures of run 28::

    PASS  coverage     3 of 3 items passed, 230 s
    PASS  mutants      2 of 2 items passed, 377 s
            note: survivor 19 (all): beq_smp.v:27: u_smp.in_valid_q is never reset

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - mutants, seed 2, all and control
     - 26 of 30, 20 of 20 (2 proved equivalent by the sign-off, 1 set aside)
   * - mutants, seed 1, all and control
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100% (738 of 738), 99.73% (368 of 369)
   * - bench, twelve runs in sequence
     - 10.2 s (``regs`` 3.4 s, ``saturation`` 2.2 s, ``workload`` 1.1 s)

The bench time is the sum of the copy's twelve runs, each started from its sign-off command line, against the sign-off's limit of 40 s.

Not checked
-----------

- The whole-design proofs of ``make mutant-proofs`` were not run for these four.
- The proofs above are not part of any make target, so CI does not repeat them.
