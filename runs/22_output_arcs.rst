The late output arcs of the models
==================================

Since run 15 the late output arcs of the Liberty models have sat 3 to 5 ps pessimistic against flat timing at the slow corner, even at the tables' own load points, while the router's flat timing agrees with the sign-off's within 0.4 ps. We traced one arc stage by stage on the views of release 2.0 as built in run 20 (``sym_i[0]`` falling, function mode, slow corner, 20 fF at the port) and checked the mechanism on the views of release 1.1. The models were rewritten for the trace in scratch sessions of flow/views.tcl, byte for byte the same as the views.

Cause
-----

The model writer (``write_timing_model``) keeps three to five of the driver cell's seven library load points on each output table. It then raises the whole late table by one constant, so that straight-line interpolation between the points it kept never falls below the true delay at the points it dropped. The early tables are not raised. That constant is the offset.

.. list-table::
   :header-rows: 1

   * - Stage of ``clk`` to ``sym_i[0]``
     - Flat, sign-off's timer (ns)
     - Flat, router (ns)
   * - clock latency to ``u_hist.out_data_q[0]``
     - 1.6266
     - 1.6269
   * - clock to Q, ``sg13g2_sdfrbpq_1``
     - 0.3898
     - 0.3899
   * - output driver ``sg13g2_dlygate4sd3_1`` at 21.2 fF, with its two wires
     - 0.7709
     - 0.7708
   * - total
     - 2.7873
     - 2.7876

The model gives 2.7902 ns. The 3.0 ps are the table's shift of 2.48 ps times the derate of 1.05 (2.60 ps), 0.30 ps between the two timers and 0.05 ps of interpolation. Against the router's flat timing at the model's own load points, the late fall table of this port reads:

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - 1.24
     - 23.4
     - 39, dropped
     - 64.8
     - 108, dropped
     - 180
     - 300
   * - late table minus flat (ps)
     - +2.48
     - +2.48
     - +0.08
     - +2.46
     - +1.44
     - +2.40
     - +2.48
   * - early table minus flat (ps)
     - 0.00
     - -0.01
     - -2.39
     - -0.02
     - -1.02
     - -0.09
     - 0.00

The shift is the same within 0.01 ps on all seven clock transition rows, and at the dropped 39 fF point the raised line sits 0.08 ps above flat timing. Two probes tie it to the thinning. A load of 6.0 fF instead of 5.5 fF on the net into the driver moved the kept inner point of the rise table from 64.8 to 108 fF, and the rise shift jumped from 1.78 to 2.55 ps while flat timing changed smoothly. Swapping the driver cell in the session changed the fall shift from 0.54 ps (``sg13g2_dlygate4sd1_1``) to 2.48 ps (``sg13g2_dlygate4sd3_1``), while swapping the launching flop or the clock leaf changed nothing.

Ruled out, each with a model or a flat run: the derate (a model written with all derates at 1.0 is byte for byte the same), the clock latency and the clock transition (the shift is constant over the rows), a lumped wire or a lost wire resistance (the pin capacitance is the net's total in the SPEF, 1.24 fF, and the output transitions equal flat timing), the port load of the session, case analysis of the scan controls and the reset arc.

Release 1.1
-----------

The mechanism is the same. The late shifts are 3.9 to 5.0 ps on ``sym_*``, ``smp_ready`` and most ``scan_out`` bits, about 1 ps on the ``cfg_clk`` outputs and 0.3 to 1.4 ps at the fast corner, and the early shifts are zero. The setup of ``scan_out[7]`` at -5.2 ps is almost all shift (+5.24 ps). On ``sym_*`` setup, 2.6 to 3.3 ps of interpolation at 21 fF take back part of a 4.5 to 5.0 ps shift. The 5.2 ps term of the model check's bar (run 15) is this shift.

What it means
-------------

The late output arcs are pessimistic by design of the writer, by at most 5.2 ps, so a chip timed with the models sees the block's outputs slightly late and never early. No change was made. The model check's bar keeps its 5.2 ps term for it.

Not checked
-----------

- The rule that sets the size of the shift. For the ``sg13g2_dlygate4sd3_1`` tables of release 2.0 it equals the worst shortfall of the straight line at the dropped points within 0.1 ps; for the ``cfg_clk`` outputs it is 0.5 ps larger, and in release 1.1 up to 1.6 ps larger.
- Whether the writer can keep every load point or leave out the shift. Its help names no such option.
- Shift mode, and the early table of ``scan_out[4]``, which reads 1.6 ps below flat timing on the rise.
- The layout of run 21. The trace used the views of run 20, whose layout run 21 replaced. On the views of run 21 the ``sym_*`` setup arcs read -2 ps at the slow corner in function mode, against -3 ps in run 20, and the shift was not measured there.
