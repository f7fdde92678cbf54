Liberty models against the flat timing
======================================

We compared the block's Liberty models with the flat timing of the signed-off layout, port by port, at both corners in functional mode. The check times 27 ports of the five interfaces twice a corner: once on the routed layout with the sign-off's parasitics, and once on the model, placed in a wrapper whose ports carry the same names. Both sessions read one copy of the functional constraints without the driving cells, so input and output delays, loads, the 5% derates and the clock uncertainty are the same on both sides, and every figure is a slack with all of them in it. An input gets the setup and hold slack of the worst path from it, an output those of the worst path to it. The check fails on a difference over 30 ps, on a port missing from either side and on any report line that it cannot read.

The models are ``build/views/beq_slow.lib`` and ``beq_fast.lib`` as they stood, written by the router from its own extraction. They are of the layout of 117af4c (runs 04 and 05), because their netlist is identical to that of a clean rebuild of that layout, and they lack the capture-flop placement of 0f74d56. The flat side is the layout of run 06 at 0f74d56, as signed off. By the time of the check ``build/flow/final.def`` held a newer layout, which the check refused with over 100,000 pins that the sign-off's parasitics do not cover. We therefore pointed it at the sign-off's own copy of the layout, whose SHA-256 (cf77c074) is the one that the sign-off recorded for its input.

Commands
--------

::

    make model-check MODEL_CHECK_DEF=build/signoff/beq/layout/final.def
    make model-check-bad MODEL_CHECK_DEF=build/signoff/beq/layout/final.def

Each ran in about 19 s on 8 cores, two sessions of 4 threads at a time. A flat session takes 15 s, a model session under a second.

Results
-------

Every timed arc differs from the flat timing by more than 30 ps, 52 of 52 at each corner. The worst difference is +1946 ps at the slow corner and +824 ps at the fast one, both in the setup of ``dwl_beam[5]``, where the model is optimistic. ``scan_en`` is held at 0 by case analysis on both sides and has no arc. "Port latency" is the clock latency that the flat session adds to the port's external delay, and "Without latency" is the difference once that latency is taken out. The check writes these tables to ``build/model_check/table.rst`` on every run.

Mode func, slow corner
~~~~~~~~~~~~~~~~~~~~~~

Model build/views/beq_slow.lib against the flat layout build/signoff/beq/layout/final.def with build/signoff/beq/parasitics/slow_1p08V_125C.spef. Slacks in ns, differences in ps, model minus flat, positive where the model is optimistic.

=============  ============  =======  =======  ==========  ============  ===============
Port           Check         Flat     Model    Difference  Port latency  Without latency
=============  ============  =======  =======  ==========  ============  ===============
smp_valid      input setup   1.745    3.311    +1566       2.034         -468
smp_valid      input hold    0.550    -1.147   -1698       1.812         +114
smp_i[0]       input setup   2.879    4.765    +1887       2.034         -147
smp_i[0]       input hold    0.368    -1.279   -1646       1.812         +165
smp_q[9]       input setup   2.862    4.616    +1754       2.034         -280
smp_q[9]       input hold    0.390    -1.159   -1549       1.812         +263
smp_ready      output setup  2.425    1.318    -1107       2.034         +927
smp_ready      output hold   1.294    2.235    +941        1.812         -870
dwl_start      input setup   1.826    3.730    +1904       2.034         -130
dwl_start      input hold    0.416    -1.251   -1667       1.812         +145
dwl_beam[0]    input setup   1.759    3.694    +1935       2.034         -99
dwl_beam[0]    input hold    0.479    -1.222   -1702       1.812         +110
dwl_beam[5]    input setup   1.784    3.730    +1946       2.034         -88
dwl_beam[5]    input hold    0.452    -1.251   -1703       1.812         +109
sym_ready      input setup   1.215    2.953    +1738       2.034         -296
sym_ready      input hold    0.366    -1.211   -1577       1.812         +235
sym_valid      output setup  2.036    1.280    -756        2.034         +1279
sym_valid      output hold   1.374    2.021    +647        1.812         -1165
sym_i[0]       output setup  2.071    1.254    -817        2.034         +1217
sym_i[0]       output hold   1.344    2.043    +699        1.812         -1113
sym_q[11]      output setup  2.184    1.199    -985        2.034         +1049
sym_q[11]      output hold   1.243    2.092    +849        1.812         -962
sym_dwell      output setup  2.134    1.181    -953        2.034         +1081
sym_dwell      output hold   1.291    2.107    +816        1.812         -996
sym_beam[5]    output setup  2.147    1.196    -950        2.034         +1084
sym_beam[5]    output hold   1.281    2.094    +813        1.812         -998
reg_req        input setup   12.262   12.672   +410        0.249         +161
reg_req        input hold    0.397    0.108    -289        0.219         -71
reg_we         input setup   13.006   13.326   +321        0.249         +72
reg_we         input hold    0.363    0.065    -299        0.219         -80
reg_addr[0]    input setup   12.934   13.239   +304        0.249         +55
reg_addr[0]    input hold    0.440    0.156    -284        0.219         -66
reg_wdata[15]  input setup   12.939   13.250   +311        0.249         +62
reg_wdata[15]  input hold    0.429    0.146    -283        0.219         -64
reg_ack        output setup  12.987   12.643   -344        0.249         -95
reg_ack        output hold   0.536    0.837    +301        0.219         +82
reg_rdata[0]   output setup  12.975   12.671   -305        0.249         -56
reg_rdata[0]   output hold   0.548    0.819    +271        0.219         +52
reg_rdata[15]  output setup  12.963   12.636   -327        0.249         -78
reg_rdata[15]  output hold   0.557    0.846    +288        0.219         +70
scan_in[0]     input setup   4.520    6.427    +1907       2.034         -127
scan_in[0]     input hold    0.491    -1.149   -1641       1.812         +171
scan_in[7]     input setup   4.370    6.213    +1842       2.034         -192
scan_in[7]     input hold    0.634    -0.976   -1611       1.812         +201
scan_in[8]     input setup   25.721   26.205   +484        0.249         +235
scan_in[8]     input hold    0.549    0.125    -424        0.219         -206
scan_out[0]    output setup  4.089    2.967    -1122       2.034         +912
scan_out[0]    output hold   1.390    2.370    +980        1.812         -832
scan_out[7]    output setup  4.062    2.810    -1252       2.034         +783
scan_out[7]    output hold   1.433    2.467    +1034       1.812         -778
scan_out[8]    output setup  25.364   25.217   -147        0.249         +101
scan_out[8]    output hold   0.955    1.100    +145        0.219         -74
scan_en        constant 0    no path  no path
=============  ============  =======  =======  ==========  ============  ===============

Worst difference +1946 ps (dwl_beam[5] setup), without the port latency +1279 ps (sym_valid setup).
52 faults at a threshold of 30 ps.

Mode func, fast corner
~~~~~~~~~~~~~~~~~~~~~~

Model build/views/beq_fast.lib against the flat layout build/signoff/beq/layout/final.def with build/signoff/beq/parasitics/fast_1p32V_m40C.spef. Slacks in ns, differences in ps, model minus flat, positive where the model is optimistic.

=============  ============  =======  =======  ==========  ============  ===============
Port           Check         Flat     Model    Difference  Port latency  Without latency
=============  ============  =======  =======  ==========  ============  ===============
smp_valid      input setup   3.033    3.683    +650        0.878         -228
smp_valid      input hold    0.191    -0.529   -720        0.776         +55
smp_i[0]       input setup   3.489    4.307    +817        0.878         -61
smp_i[0]       input hold    0.122    -0.584   -706        0.776         +70
smp_q[9]       input setup   3.484    4.245    +761        0.878         -117
smp_q[9]       input hold    0.128    -0.531   -659        0.776         +117
smp_ready      output setup  3.331    2.824    -507        0.878         +372
smp_ready      output hold   0.480    0.916    +436        0.776         -340
dwl_start      input setup   2.487    3.299    +812        0.878         -66
dwl_start      input hold    0.122    -0.582   -704        0.776         +72
dwl_beam[0]    input setup   2.464    3.284    +819        0.878         -59
dwl_beam[0]    input hold    0.143    -0.570   -712        0.776         +64
dwl_beam[5]    input setup   2.475    3.299    +824        0.878         -54
dwl_beam[5]    input hold    0.133    -0.581   -714        0.776         +62
sym_ready      input setup   2.652    3.352    +700        0.878         -178
sym_ready      input hold    0.118    -0.563   -682        0.776         +94
sym_valid      output setup  2.993    2.626    -366        0.878         +512
sym_valid      output hold   0.516    0.831    +315        0.776         -461
sym_i[0]       output setup  3.020    2.615    -404        0.878         +474
sym_i[0]       output hold   0.497    0.840    +343        0.776         -433
sym_q[11]      output setup  3.055    2.592    -463        0.878         +415
sym_q[11]      output hold   0.467    0.862    +396        0.776         -380
sym_dwell      output setup  3.037    2.585    -452        0.878         +426
sym_dwell      output hold   0.480    0.868    +388        0.776         -388
sym_beam[5]    output setup  3.041    2.591    -450        0.878         +428
sym_beam[5]    output hold   0.478    0.863    +386        0.776         -390
reg_req        input setup   13.101   13.261   +160        0.116         +44
reg_req        input hold    0.132    0.003    -129        0.101         -28
reg_we         input setup   13.399   13.545   +146        0.116         +30
reg_we         input hold    0.122    -0.012   -134        0.101         -33
reg_addr[0]    input setup   13.378   13.511   +133        0.116         +16
reg_addr[0]    input hold    0.142    0.021    -121        0.101         -20
reg_wdata[15]  input setup   13.380   13.516   +136        0.116         +20
reg_wdata[15]  input hold    0.139    0.017    -123        0.101         -22
reg_ack        output setup  13.394   13.231   -164        0.116         -47
reg_ack        output hold   0.184    0.326    +142        0.101         +41
reg_rdata[0]   output setup  13.394   13.244   -150        0.116         -34
reg_rdata[0]   output hold   0.186    0.317    +131        0.101         +30
reg_rdata[15]  output setup  13.389   13.229   -160        0.116         -43
reg_rdata[15]  output hold   0.189    0.328    +139        0.101         +38
scan_in[0]     input setup   5.286    6.066    +780        0.878         -98
scan_in[0]     input hold    0.110    -0.553   -664        0.776         +112
scan_in[7]     input setup   5.231    5.982    +752        0.878         -127
scan_in[7]     input hold    0.159    -0.498   -656        0.776         +120
scan_in[8]     input setup   26.268   26.441   +173        0.116         +56
scan_in[8]     input hold    0.152    -0.001   -153        0.101         -52
scan_out[0]    output setup  5.094    4.559    -535        0.878         +343
scan_out[0]    output hold   0.504    0.973    +469        0.776         -307
scan_out[7]    output setup  5.078    4.482    -596        0.878         +283
scan_out[7]    output hold   0.530    1.018    +489        0.776         -287
scan_out[8]    output setup  26.120   25.998   -121        0.116         -5
scan_out[8]    output hold   0.326    0.431    +105        0.101         +4
scan_en        constant 0    no path  no path
=============  ============  =======  =======  ==========  ============  ===============

Worst difference +824 ps (dwl_beam[5] setup), without the port latency +512 ps (sym_valid setup).
52 faults at a threshold of 30 ps.

Causes
------

The reference of the budgets accounts for most of the difference at every port. The budgets count from the mean clock arrival at the block's registers (Integration of Neemuch-BEQ, section Port budgets). The constraints name the register nearest that mean as the reference pin of every port delay, and the flat timer adds its clock latency to each input and output delay: 2.034 ns late and 1.812 ns early for ``clk`` at the slow corner, 0.249 and 0.219 ns for ``cfg_clk``. In the wrapper the block has no register, so the same constraints count from the edge at the ``clk`` pin. The model's arcs count from that pin too and hold the clock latency inside the block, as a timing model must. On the model an input therefore gains the latency in setup and loses it in hold, and an output the other way round. Against its own layout and the router's extraction the model agrees within 7 ps on 102 of 104 arcs once the latency is taken out. ``smp_valid`` hold is 32 ps (slow) and 14 ps (fast) pessimistic there, which we did not trace. This cause remains when the views are rebuilt. It goes only if the budgets count from the ``clk`` pin, or if every use of the model adds the block's mean clock arrival to the port delays.

The views are of an older layout. Without the latency the model still differs by up to +1279 ps (``sym_valid`` setup, slow). Run 06 moved the SRAM capture flops, and its ECO added hold delay to the output paths: ``sym_i[0]`` now passes a ``sg13g2_dlygate4sd3_1`` ahead of its output buffer and two hold buffers behind it, 1.0 ns more than in the views' layout. The latency of the reference register rose as well, from 1.910 to 2.034 ns (late, slow, both with the sign-off's extraction). The models are thus optimistic in output setup and pessimistic in output hold by up to 1.3 ns at the slow corner.

The extraction differs too. The router's extraction has nominal wire capacitance at both corners. The sign-off's parasitics are one OpenRCX extraction whose capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one. We extracted the views' layout the same way (the kit's rules, the sign-off's via resistances and scale) and timed the model against it. Without the latency the model then differs by up to +121 ps (slow, ``smp_ready`` and ``scan_out[7]`` setup) and -63 ps (fast, ``scan_in[7]`` setup), so views rebuilt from the signed-off layout with the router's extraction would still miss the threshold. The first two rows below come from the same script, run by hand on a clean rebuild of the layout of 117af4c, with the views' own SPEF and with our extraction.

.. list-table::
   :header-rows: 1

   * - Flat side
     - ``clk`` latency, late, slow (ns)
     - Worst without latency, slow (ps)
     - Worst without latency, fast (ps)
   * - views' layout, router's extraction
     - 1.818
     - -32
     - -14
   * - views' layout, extracted as at sign-off
     - 1.910
     - +121
     - -63
   * - signed-off layout, sign-off's parasitics
     - 2.034
     - +1279
     - +512

The bad input of ``model-check-bad`` is the slow model against the flat timing at the fast corner. The check failed there with 52 faults, for example ``smp_i[0]`` hold at -1401 ps against -706 ps with the fast model, so the target passed. The flat session also refused the views' layout with the sign-off's parasitics, with 44,583 pins that they do not cover.

Not checked
-----------

- The shift mode, whose models (``beq_shift_slow.lib``, ``beq_shift_fast.lib``) do not exist yet. ``MODEL_CHECK_MODES="func shift"`` adds it. We ran both sessions on the shift constraints with the functional model only to see that they read them.
- The other 102 ports, among them ``rst_n``, ``cfg_rst_n``, ``test_mode`` and the clocks.
- Other input transitions and loads than those of the constraints (ideal transitions, 20 fF), and the model's pulse-width, period and clock-tree arcs, pin capacitances and limits.
- The typical corner. At the fast corner both sides time the SRAMs with their view at -55 C, against cells at -40 C.
