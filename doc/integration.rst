Integration of Neemuch-BEQ
==========================

Neemuch-BEQ is delivered as one flat hard macro for the terminal chip, which places a single instance between timing recovery and the APSK demapper. The outline is a rectangle with a 3:2 aspect ratio, wide east-west, and it is fixed at RTL freeze. The LEF gives its final size. The block routes and carries its supply grid on Metal1 to Metal5 and TopMetal1, and its LEF obstructs those layers over the whole outline. TopMetal2 is left free for the chip everywhere over the block.

The function of each port, the registers and the resets are specified in *Interface of Neemuch-BEQ*. These notes cover what the chip must provide around the macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - north
     - Metal2
     - ``clk`` and ``rst_n`` at the centre, ``cfg_clk``, ``cfg_rst_n``, ``dwl_start`` and ``dwl_beam`` towards the west, ``reg_*`` towards the east, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - west
     - Metal3
     - ``smp_valid``, ``smp_ready``, ``smp_i``, ``smp_q``, in the middle of the edge
   * - east
     - Metal3
     - ``sym_valid``, ``sym_ready``, ``sym_i``, ``sym_q``, ``sym_dwell``, ``sym_beam``, in the middle of the edge

The dwell sideband enters on the north edge because the hop sequencer that drives it sits across the die, and it has its own budget for that reason.

Supply
------

The block's supply pins are its TopMetal1 straps (VDD and VSS), 4 um wide and 75.6 um apart for each net, running north-south over the full core height. The chip runs its TopMetal2 straps east-west over the block and connects them with TopVia2 at every crossing of the same net. The sign-off run measures 26.24 mW on the sustained workload at the typical corner, about 22 mA on each net.

The static drop inside the block is held to 2.5% of the supply on each rail, counted from those crossings. We assume TopMetal2 straps at a pitch of 400 um for each net, with the outermost strap of each net within 200 um of the north and south core edges. At that pitch no point of a TopMetal1 strap is more than 200 um from a crossing, and the estimated drop inside the block is below 1 mV. The strap term grows with the square of the pitch and would reach the limit only near 5 mm (derived in *Plan of Neemuch-BEQ*, section Power grid). We chose 400 um because it is sparser than a chip grid is likely to be, so the block's check also covers a chip that leaves gaps in its grid for its own wiring. Any denser pitch lowers the drop. The chip's own drop down to the crossings adds to the block's and must be kept within the chip's share.

Clocks
------

``clk`` enters at the centre of the north edge. The insertion delay from that pin is at most 2.7 ns to every flop and SRAM clock pin at the slow corner, and the skew over all of them is within 0.6 ns at both corners. Timing recovery and the demapper should be balanced against this insertion delay.

With the views the block hands over a clock report that gives, for ``clk`` and ``cfg_clk``, the minimum and maximum insertion delay at the slow and fast corners. ``make signoff`` writes it from the sign-off's extracted parasitics. The routed block of commit 0f74d56 (run 06) gives:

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
     - 1.863
     - 2.536
     - 0.437
   * - ``clk``
     - fast
     - 2,691 (7)
     - 0.764
     - 1.108
     - 0.240
   * - ``cfg_clk``
     - slow
     - 47
     - 0.354
     - 0.413
     - 0.006
   * - ``cfg_clk``
     - fast
     - 47
     - 0.145
     - 0.173
     - 0.003

The views' own SPEF files (slow and fast) come from the router's extraction with the kit's single rule set, so they carry the same wires. The report above uses the sign-off's extraction, with maximum RC at the slow corner and minimum at the fast one, and is the one to balance against. ``cfg_clk`` is asynchronous to ``clk`` and drives only the configuration side of the register bridge. No other clock enters the block, and no clock leaves it.

Port budgets
------------

The budgets are the specification's and give the time that the chip may use outside the block. They count from the mean clock arrival at the block's registers. The minimum delays are 0 ns, so an input may change right at that edge and an output does not change before it. Each input is assumed to be driven by ``sg13g2_buf_2`` and each output to see 20 fF.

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

``rst_n`` and ``cfg_rst_n`` are active low. The chip may assert and release them at any time, because the block asserts each reset asynchronously and releases it through its own synchronizers. Each reset must be held low for at least the minimum length given in *Interface of Neemuch-BEQ*, section Resets, with both clocks running, and the same section gives what each reset clears. The chip can reset either domain alone.

Scan
----

The block has full scan in nine chains. In shift mode ``test_mode`` and ``scan_en`` are high and both clock pins run at 25 MHz. In function mode both test pins must be held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``)
     - ``clk``
     - every ``clk`` flop, 335 or 336 a chain
   * - 8 (``scan_in[8]``, ``scan_out[8]``)
     - ``cfg_clk``
     - the configuration side of the register bridge, 47 flops

With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins reach the flops directly, and the SRAMs are disabled. The SRAMs' BIST pins are tied off inside the block and are not reachable from the chip. The chain orders come with the netlist, and make writes them to build/flow/reports/scan_chains.txt.

Views
-----

``make views`` builds every hand-off view from a clean checkout into build/views/.

.. list-table::
   :header-rows: 1

   * - View
     - Corners
     - Content
   * - GDS
     -
     - the routed block merged with the cell and SRAM layouts of the PDK
   * - LEF
     -
     - outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1
   * - Liberty
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - timing of the routed block with its clock tree
   * - netlist
     -
     - Verilog of the routed block, with the scan chains stitched
   * - SPEF
     - slow (maximum RC) and fast (minimum RC)
     - parasitics extracted from the routed block
   * - SDC
     - function and shift modes
     - the block's constraints
   * - clock report
     - slow and fast
     - minimum and maximum insertion delay for each clock

The SRAM's fast view is characterized at -55 C, so the block's fast Liberty rests on it for the macro paths where the cells are at -40 C.
