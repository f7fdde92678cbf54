Integration of Neemuch-BEQ
==========================

Neemuch-BEQ is delivered as one flat hard macro for the terminal chip, which places a single instance between timing recovery and the APSK demapper. The outline is a rectangle with a 3:2 aspect ratio, wide east-west, and it is fixed at RTL freeze. The LEF gives its final size. The block routes and carries its supply grid on Metal1 to Metal5 and TopMetal1, and its LEF obstructs those layers over the whole outline. TopMetal2 is left free for the chip everywhere over the block.

The function of each port, the registers and the resets are specified in *Interface of Neemuch-BEQ*. These notes cover what the chip must provide around the macro.

Pins
----

The table is written from the LEF abstract of the views by ``make pin-table``. Spans are the pin centres along the edge in um from the die origin at the south-west corner, x on the north edge and y on the east and west edges. Every signal pin is 0.2 um wide and reaches 0.72 um into the die from the edge.

.. include:: pins.rst

The dwell sideband, the test pins and the register port enter on the north edge because the hop sequencer and the configuration bus sit across the die from timing recovery. ``clk`` and ``rst_n`` stand 10 um apart at the centre of the north edge, and ``cfg_clk`` and ``cfg_rst_n`` east of them.

Supply
------

The block's supply pins are its TopMetal1 straps, VDD and VSS, 4 um wide at a pitch of 75.6 um for each net and running north-south over the full core height (see the pin table). The chip runs its TopMetal2 straps east-west over the block and joins them to the straps of the same net with TopVia2 at every crossing. The block draws no TopMetal2.

The static drop inside the block is held to 2.5% of the supply on each rail, counted from those crossings. We assume TopMetal2 straps at a pitch of 400 um for each net, with the outermost strap of each net within 200 um of the north and south core edges. We chose 400 um because it is sparser than a chip grid is likely to be, so the block's figure also covers a chip that leaves gaps in its grid for its own wiring. Any denser pitch lowers the drop, and the strap term grows with the square of the pitch (derived in *Plan of Neemuch-BEQ*, section Power grid). The sign-off of run 12 places its sources at those crossings and measures 0.0736% (0.88 mV) on the worst rail, VDD, with 26.92 mW on the sustained workload at the typical corner. The chip's own drop down to the crossings adds to the block's and must be kept within the chip's share.

Clocks
------

``clk`` enters at the centre of the north edge. The insertion delay from that pin is at most 2.7 ns to every flop and SRAM clock pin at the slow corner, and the skew over all of them is within 0.6 ns at both corners. Timing recovery and the demapper should be balanced against the insertion delay below.

The views carry a clock report (``clock_report.txt``) that gives, for ``clk`` and ``cfg_clk``, the minimum and maximum insertion delay and the skew over every flop and SRAM clock pin at the slow and fast corners. It is timed on the sign-off's extraction of each corner, maximum RC at the slow corner and minimum RC at the fast one. The report of run 12 (commit 9b3425a, the layout signed off there) gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks (of them SRAM)
     - Minimum (ns)
     - Maximum (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 2,691 (7)
     - 1.873
     - 2.578
     - 0.468
   * - ``clk``
     - fast
     - 2,691 (7)
     - 0.769
     - 1.130
     - 0.255
   * - ``cfg_clk``
     - slow
     - 47
     - 0.355
     - 0.414
     - 0.006
   * - ``cfg_clk``
     - fast
     - 47
     - 0.145
     - 0.173
     - 0.003

``cfg_clk`` is asynchronous to ``clk`` and drives only the configuration side of the register bridge. No other clock enters the block, and no clock leaves it. The Liberty models hold the same latencies inside their arcs, so a chip that times the block by its models needs no extra clock latency for it.

Port budgets
------------

The budgets are the specification's and give the time that the chip may use outside the block. They count from the mean clock arrival at the block's registers, which is 2.16 ns after the edge at the ``clk`` pin at the slow corner and 0.91 ns at the fast one (0.38 and 0.16 ns for ``cfg_clk``). The Liberty models count every arc from the clock pin, so the chip meets a budget when the model's arc and its own path fit within the period together. The minimum delays are 0 ns, so an input may change right at that edge and an output does not change before it. Each input is assumed to be driven by ``sg13g2_buf_2`` and each output to see 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - function
     - ``clk``
     - 2.8 ns input
   * - ``smp_ready``
     - function
     - ``clk``
     - 2.8 ns output
   * - ``dwl_start``, ``dwl_beam``
     - function
     - ``clk``
     - 3.8 ns input
   * - ``sym_ready``
     - function
     - ``clk``
     - 3.1 ns input
   * - ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_dwell``, ``sym_beam``
     - function
     - ``clk``
     - 3.1 ns output
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - function
     - ``cfg_clk``
     - 13.9 ns input
   * - ``reg_ack``, ``reg_rdata``
     - function
     - ``cfg_clk``
     - 13.9 ns output
   * - ``scan_in``, ``scan_out``
     - shift
     - both, 25 MHz
     - 10 ns input and output

Every input is registered at the boundary and every output comes from a flop, with one exception. ``sym_ready`` drives the load enable of the output skid buffer directly, so the demapper's ready must arrive within its budget like any other input. ``rst_n`` and ``cfg_rst_n`` are asynchronous to both clocks, and the block bounds their paths to its synchronizers itself. ``test_mode`` and ``scan_en`` are constant within each mode.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. The chip may assert and release them at any time, because the block asserts each reset asynchronously and releases it through its own two-flop synchronizer. Each reset must be held low for at least 4 ``cfg_clk`` periods (111.2 ns, 16 ``clk`` periods) with both clocks running. *Interface of Neemuch-BEQ*, section Resets, gives what each reset clears. The chip can reset either domain alone.

Scan
----

The block has full scan in nine chains, stitched by location after placement. In shift mode ``test_mode`` and ``scan_en`` are high and both clock pins run at 25 MHz. In function mode both test pins must be held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Contents
   * - 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``)
     - ``clk``
     - 335 or 336
     - every ``clk`` flop
   * - 8 (``scan_in[8]``, ``scan_out[8]``)
     - ``cfg_clk``
     - 47
     - the configuration side of the register bridge

In shift mode the chip may use 10 ns of the 40 ns period outside the block on each scan input and output, counted from the mean clock arrival of the chain's clock, with minimum delays of 0 ns and the same driver and load as in function mode (the shift SDC of the views). In function mode the scan ports are idle. ``scan_en`` is a constant in either mode, so neither model times it. Its buffer tree must have settled before the first shift edge and before the capture edge. The chain orders are in ``beq_scan_chains.txt`` of the views, and each chain was flushed through the final netlist (scan flush check of run 12).

With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins reach the flops directly, and the SRAMs are disabled. The SRAMs' BIST pins are tied off inside the block and are not reachable from the chip.

Density
-------

The block's GDS holds no density fill, and its sign-off does not judge density. We ran the kit's density deck on the final GDS of commit 9b3425a, and ``make density`` repeats the run (run record *Density of the final GDS*). The block is under the kit's minimum global density on seven metal layers and on Activ:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block (%)
     - Minimum (%)
     - Short by (points)
     - Area to add over the block (um2)
   * - Activ
     - 29.50
     - 35
     - 5.50
     - 100,319
   * - Metal1
     - 26.09
     - 35
     - 8.91
     - 162,516
   * - Metal2
     - 15.18
     - 35
     - 19.82
     - 361,423
   * - Metal3
     - 17.37
     - 35
     - 17.63
     - 321,543
   * - Metal4
     - 18.17
     - 35
     - 16.83
     - 306,923
   * - Metal5
     - 15.07
     - 35
     - 19.93
     - 363,529
   * - TopMetal1
     - 17.80
     - 25
     - 7.20
     - 131,352
   * - TopMetal2
     - 0.00
     - 25
     - 25.00
     - 455,996

The area to add is what brings the block alone up to the minimum over its die of 1,823,985 um2. GatPoly (19.07%) is above its minimum, every maximum is met, and no metal plate needs slits.

The global rules judge the whole chip, so in principle the chip could make up the block's shortfall elsewhere. The window rules cannot be made up that way. They ask for at least 25% in any 800 x 800 um window, and such windows fit inside the block. On Metal2 to Metal5 every window of the block misses that minimum:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst window (%)
     - Short by (points)
     - Area to add in that window (um2)
   * - Metal2
     - 13.05
     - 11.95
     - 76,492
   * - Metal3
     - 13.95
     - 11.05
     - 70,692
   * - Metal4
     - 16.08
     - 8.92
     - 57,076
   * - Metal5
     - 13.09
     - 11.91
     - 76,252

The Activ and Metal1 windows are above 25%.

The fill must therefore go over the block itself, on Activ, Metal1 to Metal5 and TopMetal1, by at least the areas above. We see two ways to place it:

- The chip fills on the merged GDS, with the block's real shapes. A fill run that works from the block's LEF puts nothing there, because the LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline.
- The block is filled before tape-out, with the kit's fill rules, and delivered with its fill.

The block draws no TopMetal2, which is the chip's layer over it, so all of that layer's density over the block comes from the chip's straps and fill. Fill adds coupling that the block's sign-off extraction did not contain, so the block's timing must be checked again with the fill in place. The figures move with the layout by a few tenths of a point, so ``make density`` must be run again on the GDS that is handed over.

Views
-----

``make views`` builds every hand-off view from a clean checkout into ``build/views/``, and ``make signoff`` builds them from the parasitics of its own whole sign-off run. The views of release 1.0 come from run 12 (commit 9b3425a), and ``manifest.txt`` in the folder names the commit, the layout and the parasitics and holds a checksum of each file. Views of release 1.0 built from a later commit, as in run 16, have the mended timing models of run 15. Their other files equal those of run 12 but for the time stamps in the GDS and SPEF.

.. list-table::
   :header-rows: 1

   * - File
     - Corners and modes
     - Content
   * - ``beq.gds``
     -
     - the routed block merged with the cell and SRAM layouts of the PDK, without fill
   * - ``beq.lef``
     -
     - outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1, TopMetal2 free
   * - ``beq_func_slow.lib``, ``beq_func_fast.lib``
     - function mode, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - timing model with ``test_mode`` and ``scan_en`` held low
   * - ``beq_shift_slow.lib``, ``beq_shift_fast.lib``
     - shift mode, slow and fast
     - timing model with both test pins held high, which carries the scan ports' arcs
   * - ``beq_slow.spef``, ``beq_fast.spef``
     - slow (maximum RC) and fast (minimum RC)
     - the sign-off's extraction of the routed block, from which each model was written
   * - ``beq.v``
     -
     - Verilog of the routed block with the scan chains stitched, for timing and simulation
   * - ``beq_pg.v``
     -
     - the same netlist with ``VDD`` and ``VSS`` on every cell, which the chip's LVS needs for its source netlist
   * - ``beq_func.sdc``, ``beq_shift.sdc``
     - function and shift modes
     - the block's constraints, resolved into plain SDC that loads beside the netlist and SPEF without any other file
   * - ``beq_scan_chains.txt``
     -
     - the order and length of each chain
   * - ``clock_report.txt``
     - slow and fast
     - minimum and maximum insertion delay and skew for each clock

Each timing model is written in a session of its own corner and mode, from the constraints without driving cells, so that no driver is counted into its arcs. The model check compares the arcs of both models at both corners with the flat timing of the routed block for ports of every interface (run 09). Since the models time each input of a gate on its own, as the sign-off's timer does, every arc agrees within 5 ps on the views of both releases, against a bar of 10 ps (runs 15 and 16). Views of release 1.0 built before that fix put the hold of ``smp_valid`` 39 ps above the flat timing at the slow corner.

The resolved SDC names its port-delay references by register pins of the netlist, so it serves with ``beq.v`` and not with the models. A chip that times the block by its models takes the budgets from the table above instead.

Release 1.1
-----------

Release 1.1 adds the status register ``SATURATED`` at 0x13, which firmware may read to learn that the LMS updater clamped a tap and in which beam it first did so (*Interface of Neemuch-BEQ*, section Registers). Release 1.0 reads the address as zero. The register was added as an ECO on the final database of release 1.0, with no cell of release 1.0 moved, removed or resized and the clock tree's buffers kept (*Plan of Neemuch-BEQ*, section Release 1.1). ``make eco-views`` builds the views of release 1.1 into ``build/eco/sat/views/`` from the ECO's final database and its sign-off's extraction, and ``make signoff`` builds both sets. For the chip:

.. list-table::
   :header-rows: 1

   * - View
     - Between 1.0 and 1.1
   * - ``beq.lef``
     - byte for byte the same (compared on the views of run 16): the same pins, supply pins and obstructions
   * - ``beq_func.sdc``, ``beq_shift.sdc``
     - the same
   * - ``beq.v``, ``beq_pg.v``
     - 40 cells added, among them eight scan flops, with chains 4 and 5 one and seven flops longer
   * - ``beq_scan_chains.txt``
     - the new lengths of chains 4 and 5 and their end flops
   * - ``beq.gds``
     - the new cells, their wiring and the fill put back beside them
   * - ``beq_*.lib``, ``beq_*.spef``
     - rewritten from the new extraction; the slacks of the 208 arcs that the model check compares moved by at most 2 ps
   * - ``clock_report.txt``
     - the eight flops join the ``clk`` tree, with 2,699 clock pins. Insertion delay 1.873 to 2.582 ns and skew 0.472 ns at the slow corner, 0.769 to 1.130 ns and 0.256 ns at the fast one (run 16)

Release 2.0
-----------

Release 2.0 is the 160 MHz grade of release 1.1's function, for timing recovery at 40 Msps: ``clk`` at 160 MHz (6.25 ns), four times the sample rate, and one symbol every eight cycles (20 Msym/s). ``cfg_clk`` and scan shift are unchanged. ``make grade-views`` builds its views into ``build/grade/160/views/`` from the grade's final database and its sign-off's extraction, with the same files as release 1.0.

The same for the chip: the outline, the signal pins (layers, shapes, places and order, copied from release 1.0's layout and held by the sign-off's frozen check), the supply pins and straps, the port budgets in absolute figures, and the register map of release 1.1. A floorplan built for release 1.0 takes either grade.

Different for the chip: the Liberty models (written at 6.25 ns), the SPEF, the SDC (the core period of 6.25 ns in the clock and in every crossing bound), the netlists, the GDS, the scan chain orders, the power at 160 MHz and the clock insertion delay. The register port takes five or six ``cfg_clk`` cycles from request to acknowledge (*Interface of Neemuch-BEQ*, section Register port). The figures below are from the layout of run 21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
   * - ``clk`` insertion delay and skew, slow corner
     - 1.538 to 2.141 ns, 0.402 ns (2,874 clock pins, 7 of them SRAM)
   * - ``clk`` insertion delay and skew, fast corner
     - 0.659 to 1.067 ns, 0.309 ns
   * - ``cfg_clk`` insertion delay, slow and fast
     - 0.390 to 0.455 ns, 0.159 to 0.190 ns
   * - power on the sustained workload, typical corner, 160 MHz
     - 33.52 mW
   * - static IR drop, worst rail
     - 0.0998% (VSS, 1.20 mV)

The LEF has the same 129 pins as that of release 1.0, in the same order with the same direction, use, layers and shapes, and the same size. Only the antenna figures and the obstructions differ.

Release 2.1
-----------

Release 2.1 is release 2.0 with a read-only ``REVISION`` register at 0x14, which reads 0x0021, and spare cells for later metal-only changes (*Interface of Neemuch-BEQ*, section Revision). It was made as an ECO on the final database of release 2.0, with no cell of release 2.0 moved, removed or resized and the clock tree kept (*Plan of Neemuch-BEQ*, section Release 2.1). ``make rev-views`` builds its views into ``build/eco/rev/views/`` from the ECO's final database and its sign-off's extraction.

The same for the chip: the outline, pins, supply pins and straps, the port budgets, the SDC, the clock insertion delay and skew, and the register map of release 2.0 with 0x14 added. A floorplan built for release 1.0 or 2.0 takes release 2.1 at 160 MHz.

Different for the chip: the netlists (995 cells more, no flop added to a chain), the GDS, the Liberty models and the SPEF. Power on the workload is 33.53 mW (run 25).

The LEF has release 2.0's 129 pins in the same order, with the same direction, use, layers and shapes, the same size and the same obstructions. It differs from release 2.0's in two lines only, the partial metal antenna figures of ``sym_q[6]`` on Metal3 (2.103 to 1.911 um2 of area), whose net the incremental route of the ECO rewired (run 26).

Spare clusters
~~~~~~~~~~~~~~

57 clusters stand on a staggered grid over the standard-cell area, rows 130 um apart and points 260 um apart along a row, every other row shifted by half a step. Every standard cell lies within 134.6 um (Manhattan) of a cluster's centre, and a cluster's cells lie within 75 um of it (run 25). Each cluster ``NN`` holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
   * - two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``
     - ``spare_NN_nand2_0`` and ``_1``, ``spare_NN_nor2_0`` and ``_1``, ``spare_NN_inv_0`` and ``_1``
   * - one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - ``spare_NN_a21oi_0`` and so on
   * - one scan flop ``sg13g2_sdfrbp_1``
     - ``spare_NN_sdfrbp_0``
   * - one ``sg13g2_tiehi`` and three ``sg13g2_tielo``
     - ``spare_NN_tiehi_0`` on net ``spare_NN_hi_0``, ``spare_NN_tielo_0`` to ``_2`` on nets ``spare_NN_lo_0`` to ``_2``

Every spare input is on one of its cluster's tie nets (reset inactive, scan enable low, clock low), and every spare output is open. A metal change takes a spare by cutting the input wires it needs from the tie net, wiring those inputs and the output to the changed logic, and leaving the rest tied. A used flop takes its clock from a leaf net that reaches ``clk`` through no clock gate, drives only flops and has fewer than eight loads, so that it arrives with the other flops and the leaf stays within the fanout limit of eight. It takes its ``RESET_B`` from the synchronized core reset if it needs one. It can join a scan chain through its ``SCD`` and ``SCE`` pins. A bit of ``REVISION`` changes by moving the bit net's via from ``u_regs.u_revision.g_bit[B].u_high`` to ``u_low`` or back.

A change through a cluster costs 0.6 to 1.2 ns at the slow corner, the wire both ways and the spare's own delay. At 6.25 ns this serves paths with at least about 1.5 ns of slack: the bridge's core side, the delay line, the ports, and most of the register file and the dwell sequencer (run 25 gives each unit's worst slack). The data paths of the filter, the updater, the tap register, the error unit, the tap bank and both buffers, the register file's ring thresholds and the sequencer's count resets have less, and cannot take a metal fix at 160 MHz, however close a cluster is.

Release 2.2
-----------

Release 2.2 is release 2.1 with the adaptation mode ``DD`` in bit 9 of ``STATUS`` and ``REVISION`` reading 0x0022 (*Interface of Neemuch-BEQ*, section Adaptation mode). ``DD`` reads 1 when the count of the current beam has reached ``CMA_LEN``, so that a symbol started now would use decision-directed error. At a dwell boundary the beam number changes eight ``clk`` cycles before the bit follows the new beam, so firmware takes ``DD`` only from a read whose beam equals that of its previous read.

The release was made as a metal-only ECO on the final database of release 2.1 (*Plan of Neemuch-BEQ*, section Release 2.2). It rewires seven spare cells of clusters 18, 43 and 50 and moves bits 0 and 1 of ``REVISION`` to the other tie of their pairs. No cell is added, removed, moved or resized, fill included. ``make adapt-views`` builds its views into ``build/eco/adapt/views/`` from the ECO's final database and its sign-off's extraction.

Masks
~~~~~

The base layers of release 2.1 serve release 2.2 unchanged: every layer below Metal1, Metal1 itself, TopVia1 and TopMetal1 are the same, layer for layer, in both GDS files. Eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (run 28).

The same for the chip: the outline, pins, supply pins and straps, the port budgets, the SDC, the clock tree with its insertion delay and skew, the scan chains, and the register map of release 2.1 with bit 9 of ``STATUS`` added. A floorplan built for release 2.1 takes release 2.2 at 160 MHz.

Different for the chip: the netlists (the same cells, 23 nets changed), the GDS in the eight metal and via masks above, the Liberty models and the SPEF. Power on the workload is 33.53 mW, as in release 2.1 (run 28).

The LEF and both SDC files are byte for byte those of release 2.1 (run 28), so an abstract or a floorplan made for release 2.1 serves unchanged.

Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~

The used spares are listed, with the nets that each one joins, in ``build/eco/adapt/flow/reports/spares_used.txt``, and every other spare stays as in release 2.1. Clusters 43 and 50 lose their full mix, so a later change finds each spare type within 280 um (Manhattan) of every standard cell rather than 150 um. A change through such a spare pays up to twice the wire of one through a full cluster nearby.

Release 3.0
-----------

Release 3.0 is a new implementation of release 2.2's function at 160 MHz that draws 27.69 mW on the sustained workload at the typical corner, against 33.53 mW for release 2.2 (run 41). ``REVISION`` reads 0x0030, and every other register and every port are those of release 2.2 (*Interface of Neemuch-BEQ*, section Revision). The cycles at the ports are those of release 2.2 but for a register write while samples flow, which release 3.0 applies from one symbol on for every use in that symbol, as the interface asks (*Release notes of Neemuch-BEQ*, section Register reads of the error unit). The power comes down because 49 clock gates, 32 of them new, stop the clock of 2,610 of the 2,914 functional flops in the cycles in which they hold (*Plan of Neemuch-BEQ*, section Release 3.0). ``make lp-views`` builds its views into ``build/lp/views/`` from the final database and the sign-off's extraction.

The same for the chip: the outline, pins, pin order, supply pins and straps, the port budgets, the SDC and the register map of release 2.2. A floorplan built for release 1.0 to 2.2 takes release 3.0 at 160 MHz.

The views of releases 2.0 to 2.2 made before this release carried release 1.0's constraints (the 6.944 ns core period) in their SDC files and in the constraints that the models were written from. ``make`` now writes every release's views from its own constraints, so those of releases 2.0 to 3.0 carry 6.25 ns.

Different for the chip: every mask, since the cells are placed anew, the netlists, the scan chain orders, the Liberty models and the SPEF. The clock insertion delay is 1.320 to 2.051 ns at the slow corner and 0.584 to 1.051 ns at the fast corner, with a skew of 0.550 and 0.379 ns (run 41). Release 3.0 carries its own 59 spare clusters, with release 2.1's mix, ties and grid, and its own revision tie pairs beside the read-data register. Every standard cell lies within 136.9 um (Manhattan) of a cluster.

The signal pins are release 1.0's, copied with their layers, shapes and places from the pin source of release 1.0's layout, and the sign-off's frozen table holds the ports, pins, pin order and outline of the final layout to them (run 41). The LEF keeps the size and the 129 pins of releases 1.0 to 2.2, so an abstract or a floorplan made for them serves. It was not compared line by line with release 2.1's this time, because release 2.1's layout is built at commit 2ae97c2 only.

Release 4.0
-----------

Release 4.0 is release 3.0's function with 16 taps at 144 MHz, in an outline of its own, with the error unit's register reads mended as in release 3.0. ``TAPS`` reads 16 and ``REVISION`` reads 0x0040 (*Interface of Neemuch-BEQ*, section Revision), and the soft symbols follow the output function with NTAPS = 16. ``make t16-views`` builds its views into ``build/t16/views/`` from the final database and the sign-off's extraction, with the same files as release 1.0. The LEF abstract gives the macro ``beq`` a size of 1,732.8 x 1,164.24 um with release 1.0's 129 pins.

The same for the chip: the port names and widths, the sides of the pins and their order along each edge, the clocks and port budgets of release 1.0 (``clk`` at 144 MHz), the SDC, the register map but for ``TAPS`` and ``REVISION``, the layers, the supply pins on TopMetal1 at a pitch of 75.6 um, and TopMetal2 left free. The LEF macro keeps the name ``beq``, so a chip uses one release or the other.

Different for the chip: the outline, a die of 1,732.80 x 1,164.24 um (2,017,395 um2) against release 1.0's 1,646.88 x 1,107.54 um, and with it every pin position and the span of the supply straps. Every mask, netlist, scan chain order, Liberty model and SPEF is its own. The clock insertion delay is 1.070 to 1.749 ns at the slow corner and 0.452 to 0.803 ns at the fast corner, with a skew of 0.519 and 0.275 ns (run 42). The block draws 27.69 mW on the sustained workload at the typical corner (run 42). Release 4.0 carries its own 67 spare clusters with release 2.1's mix and ties, and every standard cell lies within 146.3 um (Manhattan) of a cluster.

The sign-off places the supply sources where three TopMetal2 straps of each net cross the TopMetal1 straps, 400 um apart and centred on the core (VDD at y = 182.12, 582.12 and 982.12 um, VSS 20 um north of each), and measures 0.0745% on the worst rail, VDD (0.89 mV, run 42). As for release 1.0, the figure assumes the chip's TopMetal2 straps at a pitch of 400 um, which puts three of each net across the taller outline. A chip with a coarser pitch feeds the block from fewer points and must compute the drop again.

Release 4.0's GDS holds no fill either. The kit's density deck on its final GDS (``make density FLOW_DIR=build/t16/flow DENSITY_DIR=build/t16/density``, on the layout of run 42) finds it under the same minimum global densities as release 1.0, on a die of 2,017,395 um2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block (%)
     - Minimum (%)
     - Area to add over the block (um2)
   * - Activ
     - 30.27
     - 35
     - 95,531
   * - Metal1
     - 26.55
     - 35
     - 170,547
   * - Metal2
     - 14.95
     - 35
     - 404,492
   * - Metal3
     - 17.82
     - 35
     - 346,520
   * - Metal4
     - 18.00
     - 35
     - 343,066
   * - Metal5
     - 16.28
     - 35
     - 377,736
   * - TopMetal1
     - 18.26
     - 25
     - 135,968
   * - TopMetal2
     - 0.00
     - 25
     - 504,349

The 800 x 800 um windows miss 25% on Metal2 to Metal5 (worst 12.57, 14.44, 14.59 and 14.99%), and those on Metal1 pass. The fill of release 4.0 therefore goes over the block as described above for release 1.0, and its timing must be checked again with the fill in place.

The pins of release 4.0, written from its LEF abstract by ``make t16-pin-table``:

.. include:: pins_t16.rst

Known limits
------------

- Releases 1.0 to 2.2 carry a fault of the error unit: a write of ``MODE``, a radius or a phase while samples flow can give one symbol a decision that mixes the old and new values. A host that writes those registers only while no sample is offered and every symbol has left, as *Interface of Neemuch-BEQ* asks in section Where requests meet, never meets it. Releases 3.0 and 4.0 are free of it.
- The fast-corner SRAM views are characterized at -55 C while the cells are at -40 C, so the fast model and fast hold at the macro pins rest on a neighbouring corner.
- The IR figure rests on the assumed TopMetal2 pitch of 400 um.
- The GDS holds no fill, and the block misses the minimum density rules listed above.
- The late output arcs of the models are up to 5.2 ps pessimistic at the slow corner, within the bar of 10 ps. The model writer keeps three to five load points of each output table and raises the late table by a constant, so that interpolation between the kept points never reads below the true delay (run 22). A chip timed with the models sees the outputs slightly late, never early.
- Two mutants survive the bench, and no input that shows either at a port is known (run 05).
- 256 of the 9,705 compare points of the sign-off's RTL check rest on random cycles instead of a proof.
