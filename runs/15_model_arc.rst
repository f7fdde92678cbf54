The smp_valid hold arc of the models
====================================

Run 09 left one arc of the models unexplained: the hold of ``smp_valid``, 39 ps pessimistic at the slow corner and 16 ps at the fast one, against every other arc within a few picoseconds. The model check's bar had been raised from 30 to 50 ps to let it pass. We traced it on the views of release 1.0.

Causes ruled out
----------------

- The lookup point. Both sides see an ideal transition at the port, and the check reads the model's hold table at its first point (input and clock transition 0), with no interpolation: 1.260 ns, the library hold time in the model's report.
- The port's load. ``smp_valid`` drives one ``sg13g2_buf_1`` of 3.5 fF. The fanout of eight on each of its two select nets lies inside the block and is the same on both sides.
- The bit chosen. Both sides take the same bit of ``u_smp.in_data_q`` as the worst hold (bit 10 slow, bit 6 fast), and the five worst bits of the flat side lie within 13 ps.
- Corner and derates. The two timers agree on the clock latency (1.957 ns) and the library hold of that flop within 0.1 ps.

Cause
-----

In each bit of the sample input register an AOI gate (``sg13g2_a22oi_1``) takes the load enable from ``smp_valid`` on one input and its complement on another. The router's timer, which writes the models, by default takes two inputs of one gate that carry one signal as switching together, and its early arc through that gate then comes out faster. The sign-off's timer, and the flat side of the check, time each input on its own. On the same path at the slow corner:

.. list-table::
   :header-rows: 1

   * - Timer
     - Gate delay B2 to Y (ns)
     - Output slew (ns)
     - Hold slack (ns)
   * - router, joint inputs (default)
     - 0.0831
     - 0.0838
     - -1.3099, as in the model
   * - router, each input on its own
     - 0.1162
     - 0.0977
     - -1.2708
   * - sign-off's timer (flat side)
     - 0.1162
     - 0.0977
     - -1.2711

That is 33 ps at the gate and about 6 ps more down the path from the sharper slew. ``smp_i[0]`` agrees exactly because its signal reaches only one input of its gate.

Fix
---

The model-writing sessions now time each input on its own (tools/README.rst holds the setting, as it is the router's own). The layout stages keep the default, and on this layout the block's worst setup and hold slacks and its TNS are the same with either setting. With the fix the hold of ``smp_valid`` agrees within 0 ps at both corners in both modes. The holds of ``dwl_start``, ``dwl_beam[0]``, ``dwl_beam[5]``, ``reg_addr[0]`` and ``smp_q[9]``, which were 1 to 6 ps pessimistic, also agree now. The record of run 09 had read these as within 1 ps, and at the slow corner ``dwl_start`` was 6 ps and ``reg_addr[0]`` 5 ps off.

Bar
---

The bar now adds up what still parts the two sides, each source taken at its worst on its own at the slow corner over the 27 checked ports: the output tables read at 20 fF between their load points (2.9 ps), the model's own values at those load points against flat timing (5.2 ps, whose cause in the written model was not traced), the two timers on one flat path (0.4 ps) and rounding (0.1 ps). Both sides read one SPEF, and the input checks are read at the tables' first point. The sum is 8.6 ps, and the bar is 10 ps. This derivation was made after the check's table with the fix had been seen, so it is not independent of the figure. It would have failed the old arc at both corners. The load sweeps were run in function mode only.

Result
------

On the views of release 1.0 rebuilt with the fix (``make views``, layout of run 12) and on those of the ECO::

    Worst difference -2 ps (smp_valid setup)            release 1.0, func slow
    Worst difference -5 ps (scan_out[7] setup)          release 1.1, func slow
    MODEL CHECK PASS every arc within 10 ps

The late output arcs of the models sit 4 to 5 ps off flat timing at the slow corner even at the tables' own load points. The router's own flat timing agrees with the sign-off's within 0.4 ps there, so the offset lies in the written model. Its cause was not traced here, and run 22 found it in the model writer's thinned load tables.
