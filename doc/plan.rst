Plan of Neemuch-BEQ
===================

Neemuch-BEQ is the fractionally spaced blind equalizer of a beam-hopping DVB-S2X terminal demodulator. The terminal chip carries one of them, between timing recovery and the APSK demapper. It is built as one flat hard macro on IHP SG13G2 and closed at 144 MHz at the slow corner (1.08 V, 125 C, 5% OCV), with hold met at the slow and fast corners.

What is seen at the ports and registers, the bit-exact arithmetic and the behaviour of each reset are given in *Interface of Neemuch-BEQ*. This note describes the block as it is built, and derives its main sizes and margins. The top module is ``beq`` with the parameter ``NTAPS`` (12 or 16).

Data flow
---------

Samples enter on the west edge, pass through a sample buffer into the equalizer engine, and leave as soft symbols through a history buffer on the east edge. The engine takes one symbol slot for each pair of samples. Every unit runs on ``clk`` except the configuration side of the bridge, which runs on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Unit
     - Contents
   * - ``u_smp``
     - sample buffer
     - input registers and a 512-entry FIFO of 27-bit beats (sample and dwell sideband) in two 256x32 macros, even addresses in one and odd in the other, with writes taking priority
   * - ``u_seq``
     - sequencer
     - starts symbol slots, pairs samples, runs the dwell boundary and counts the symbols started for the current beam
   * - ``u_dline``
     - delay line
     - NTAPS + 8 complex samples in flops, shifted by two a slot and cleared at each dwell start
   * - ``u_fir``
     - filter
     - NTAPS real 12x10 multipliers (NTAPS/4 complex taps a cycle), product registers, the sum over four groups, rounding and saturation into the filter output register
   * - ``u_err``
     - error unit
     - constant-modulus error and the decision-directed slicer with its pipelined CORDIC and sine table
   * - ``u_lms``
     - tap updater
     - NTAPS real multipliers forming e conj(x), the step shift, rounding and the one-cycle tap accumulate
   * - ``u_taps``
     - tap register
     - NTAPS complex taps of 18 + 18 bits in four clock-gated groups, loaded with the initial set or a restored set at every dwell boundary
   * - ``u_bank``
     - tap-bank controller
     - save and restore of tap sets and counts in three 256x64 macros, and 64 saved flags
   * - ``u_hist``
     - history buffer
     - a 512-entry FIFO of 31-bit soft symbols in two 256x32 macros, and the two-entry output skid buffer
   * - ``u_regs``
     - register file
     - the registers of the interface specification, and the squared ring midpoints recomputed when a radius is written
   * - ``u_bridge``
     - register bridge
     - the four-phase port on ``cfg_clk`` and its crossing into ``clk``

The sequencer starts slot n when two samples are at the FIFO head, the history buffer has room for the new symbol and for every symbol already in flight, and the error loop allows it. It checks ``dwl_start`` on both head entries so that a dwell marker is never paired into a slot with the last sample of the old dwell. The pairing rules themselves are those of *Interface of Neemuch-BEQ*, section Pairing and dwells.

Slot timing
~~~~~~~~~~~

A slot spends four cycles reading taps. The taps form four groups of NTAPS/4 complex taps, and the filter reads the top 12 bits of group g in cycle g of the slot. The multiplier count therefore follows NTAPS while the slot length stays at four cycles at either tap count.

The updater applies the correction from symbol n in the slot of symbol n+4. It writes group g in cycle g-1 of that slot, one cycle ahead of the filter's read of the same group, so the filter always sees the freshly corrected group. The correction uses the regressor of symbol n, which the delay line holds at positions 8 to NTAPS+7 by then because it shifts by two samples in each of the four slots between. The read, add, saturate and write of a tap group is a single cycle, because the filter reads that group on the next cycle.

The mode of a symbol (CMA or DD) is fixed when its slot starts, from the beam's count of symbols started, and its step exponent when its error is formed. Both travel with the symbol, and neither is read from the register file when the update is made.

The error unit reads every register once for each symbol. ``MODE``, ``CMA_R``, the radii and the ring thresholds are taken when the ring is chosen, the phases in the slicer's index stage and ``STEP`` at the error register. The symbol's mode travels with its ring to the slicer, and the phase and point count that chose the point index also form the point angle. After a radius write the register file presents the three radii and both thresholds on one edge, once the second threshold is computed. A register written while samples flow therefore applies from one symbol on, for every use in that symbol.

Adaptation delay
~~~~~~~~~~~~~~~~

An error from symbol n corrects exactly the taps used from symbol n+4 on. The path from the filter output register to the first corrected tap write (group 0 of slot n+4) is at most 14 cycles, for both error modes. The sequencer spaces slots on the assumption of this bound. A longer path would place the write after the read of symbol n+4 and change the result, so the error path must not gain pipeline stages.

Throughput and catch-up
~~~~~~~~~~~~~~~~~~~~~~~

The line rate follows from the clocks. Timing recovery delivers 36 Msps at two samples a symbol, which is 18 Msym/s. At 144 MHz that is 144 / 36 = 4 cycles a sample and 8 cycles a symbol.

The error loop sets the fastest rate. Slot n+4 may start only when the error of symbol n reaches its first tap write in time, so four slot intervals must cover the filter latency L (from slot start to the filter output register), the 14-cycle error path and the cycle of the group 0 write:

* 4 T_slot >= L + 14 + 1
* at NTAPS = 16, with L of about nine cycles (four tap reads, then the product, sum and rounding registers), 4 T_slot >= 24, so T_slot is about six cycles

At the line rate four slots span 32 cycles, which leaves about 8 cycles of slack in the loop. The error unit as built is shorter than its budget. It registers e eight cycles after y, the update products follow a cycle later, and group 0 of slot n+4 is written eleven cycles after y. That fits inside four slots even at the sequencer's fastest spacing of four cycles (the four tap-read cycles), so the sequencer needs no error-loop throttle. After a stall or a dwell boundary the engine runs at one symbol every four cycles and gains four cycles on the input with every symbol, so it has caught up within a few symbols of any boundary when dwells have at least four samples.

Dwell boundary
~~~~~~~~~~~~~~

A current-beam flag, cleared by ``rst_n``, is set by the first ``dwl_start``, and nothing is saved while it is clear. The boundary runs once for each marker, in this order:

1. Wait for the tap reads of the old dwell's last symbol (up to four cycles). Corrections still in flight from its last four errors are discarded.
2. If the current-beam flag is set, save the old beam's three tap words and its count word, one address a cycle in all three macros at once (four cycles), and set the beam's saved flag.
3. Restore the new beam's four words (four reads and one cycle of read latency), or load the initial set and a count of zero if its saved flag is clear.
4. Clear the delay line and resume.

As built, the first slot of the new dwell is decided 7 cycles after the boundary is, and the last restored word is loaded 12 cycles after it. At the output, after a dwell of an even number of samples, its last symbol and the first of the next leave 11 cycles apart (18 after a dwell of odd length, whose last sample is dropped), against 8 in steady state. The workload run prints both boundary gaps of its measured window (``boundary_in_cycles`` and ``boundary_out_cycles``, 11 each). Samples that arrive during a boundary wait in the sample buffer, and the engine then catches up as above.

Tap bank
~~~~~~~~

Beam b owns addresses 4b to 4b+3 in each of the three macros, which fills the 256 words exactly for 64 beams. A word is 192 bits wide, 64 bits in each macro, and macro m holds bits 64m to 64m+63 of it.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 4b
     - tap vector bits 0 to 191
   * - 4b + 1
     - tap vector bits 192 to 383
   * - 4b + 2
     - tap vector bits 384 to 575
   * - 4b + 3
     - count of symbols started (bits 15:0), other bits zero

Tap k occupies bits 36k to 36k+17 (real part) and 36k+18 to 36k+35 (imaginary part) of the tap vector. At NTAPS = 12 the vector is 432 bits and the top 144 bits of the third word are unused. Because the macros are not initialized, 64 saved flags in flops record which beams have been saved since ``rst_n``.

Memories
--------

Every macro sits behind a wrapper (``beq_sram_256x32`` or ``beq_sram_256x64``) that ties the BIST pins off, ties A_DLY high and blocks A_MEN while ``test_mode`` is high. Every DOUT pin in use feeds capture flops with no logic between (one flop, or two in the sample buffer, whose head slots capture straight from the macro), and the enables come straight from flops. The global placement stage puts each capture flop in the first rows past the pin-side halo, at the free site nearest its pin, and holds it there, so repair never buffers a read-data net.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_smp``, two
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - sample buffer, 512 x 27 bits
   * - ``u_bank``, three
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - tap sets and counts of 64 beams, 256 x 192 bits
   * - ``u_hist``, two
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - soft-symbol history, 512 x 31 bits

The seven macros take 4 x 49,488.5 + 3 x 93,180.5 = 477,496 um2 (0.4775 mm2).

The two FIFOs set how long the demapper can stop. With a sample every four cycles, the history buffer fills in 512 x 8 = 4,096 cycles, and the sample buffer then fills in another 512 x 4 = 2,048 cycles before ``smp_ready`` falls. A stall of up to 6,144 cycles (42.7 us) is therefore absorbed without back-pressure on timing recovery.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Drives
   * - ``clk``
     - 144 MHz (6.944 ns)
     - 25 MHz (40 ns)
     - the whole data path, the register file and the core side of the bridge
   * - ``cfg_clk``
     - 36 MHz (27.778 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
     - the configuration side of the bridge

``test_mode`` and ``scan_en`` are low in function mode and high in shift mode. Each mode's constraints set them as constants.

Crossings
~~~~~~~~~

The bridge holds every crossing between the two clocks. The host's access is copied into held registers (no reset) that load only when a new request starts, and a request level is raised with them. The core performs the access once on the rising edge of the synchronized level, loads its read-data register (no reset) and raises an acknowledge level. On the configuration side ``reg_rdata`` is captured only on the edge that raises ``reg_ack``, and that edge also clears the request level. A new request starts only after ``reg_req`` has fallen and the returned acknowledge is low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Structure
   * - request level
     - ``cfg_clk`` to ``clk``
     - two-flop synchronizer ``u_req_sync``
   * - held ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk`` to ``clk``
     - stable while the request level is high, used after ``u_req_sync``
   * - acknowledge level
     - ``clk`` to ``cfg_clk``
     - two-flop synchronizer ``u_ack_sync``
   * - core read data
     - ``clk`` to ``cfg_clk``
     - stable while the acknowledge level is high, captured after ``u_ack_sync``
   * - ``rst_n``
     - port to ``cfg_clk``
     - plain two-flop synchronizer ``u_core_rst_sync`` with no asynchronous clear from ``rst_n``

Each crossing is constrained with ``set_max_delay -ignore_clock_latency`` of one core period (6.944 ns) and ``set_false_path -hold``. One core period is enough because the receiving side uses the data at least one full core period after the qualifying level is first sampled, and the configuration side waits two ``cfg_clk`` periods.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain (``u_rst_sync`` on ``clk`` and ``u_cfg_rst_sync`` on ``cfg_clk``). Both reset ports are bounded by ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` into their synchronizers.

``rst_n`` also reaches the ``cfg_clk`` domain through ``u_core_rst_sync``, whose output blocks a rising ``reg_ack`` while the core is in reset. Its data input is the raw ``rst_n`` and only ``cfg_rst_n`` clears it, so no asynchronous path from ``rst_n`` reaches the data input of ``reg_ack``. What each reset clears, and its minimum length, are given in *Interface of Neemuch-BEQ*, section Resets.

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` behind ``beq_clock_gate``, with the test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gated flops
     - Enabled when
   * - each tap group in ``u_taps``
     - the updater writes the group or a restore loads it
   * - ``u_dline``
     - the line shifts or is cleared
   * - idle data path
     - a slot or a boundary is in progress
   * - ``u_regs``
     - a register is written
   * - prefetch and capture registers of ``u_smp`` and ``u_hist``
     - they load a word

Scan
~~~~

The block has full scan in nine chains. Chains 0 to 7 hold the ``clk`` flops and chain 8 the ``cfg_clk`` flops of the bridge. Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement. A chain never crosses a clock domain and never ends on the first stage of a synchronizer. In shift mode the reset synchronizers are bypassed by ``test_mode`` and the SRAMs are disabled. As built, chains 0 to 7 hold 335 or 336 flops each and chain 8 holds 47 (2,731 in all), so one load takes about 13.4 us at 25 MHz. Every chain ends on a flop with a real reset, so each ``scan_out`` is known after reset in functional mode.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle with a 3:2 aspect ratio, wide east-west. Its area comes from a starting utilization of 52% (standard cells with scan flops, and macros, over the core) at the first full synthesis, and it is fixed at RTL freeze.

We estimate the cell area at NTAPS = 16 from about 3,600 scan flops at about 64 um2 each (0.23 mm2) and 32,000 to 36,000 other cells at 10 to 12 um2 (0.32 to 0.43 mm2). This gives 0.55 to 0.66 mm2.

* core area = (0.4775 + cells) / 0.52, which is 1.98 to 2.19 mm2
* width = sqrt(1.5 x area), height = width / 1.5
* core of 1,722 x 1,148 um at 0.55 mm2 of cells, and 1,811 x 1,208 um at 0.66 mm2, each rounded up to the row and site grid

The macros take 22 to 24% of the core.

The RTL was frozen as of commit d5a70dd, and the outline with it. The first full synthesis at NTAPS = 12 gave 0.400 mm2 of cells before scan, and with scan flops and macros the 52% starting utilization fixes the outline below. After the freeze an RTL change needs a reason from a report, a review or a failing test. The one change since is the error unit's single read of each register for each symbol (section Adaptation delay), in rtl/ and the patch of the error unit's stages, for the failing ``live_writes`` test (run 41).

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 1,626.72
     - 1,084.86
     - 1,764,763.46
   * - die
     - 1,646.88
     - 1,107.54
     - 1,823,985.48

Macro placement
~~~~~~~~~~~~~~~

The macro pins all lie on one long edge (the south edge in R0), so R0 places them facing south and MX facing north.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - ``u_smp``, first bank
     - north-west corner
     - R0
     - south
   * - ``u_smp``, second bank
     - south-west corner
     - MX
     - north
   * - ``u_hist``, bank 0
     - north-east corner
     - R0
     - south
   * - ``u_hist``, bank 1
     - east edge, above the tap-bank stack, clear of bank 2's halo and the four rows of its capture flops
     - MX
     - north
   * - ``u_bank``, bank 0
     - south edge, centre
     - MX
     - north
   * - ``u_bank``, bank 1
     - above bank 0
     - R0
     - south
   * - ``u_bank``, bank 2
     - top of the stack
     - MX
     - north

The sample banks face each other across the input logic, and the history banks across the output logic. Tap banks 0 and 1 face a common channel of 130 um, and bank 2 faces north to the tap register.

The south row holds only the south-west sample bank and the stack, 416.64 + 40 + 784.48 = 1,241 um with the halo between them, against a core width of at least 1,722 um. With one 40 um halo between banks 1 and 2 and one above bank 2, the stack is 3 x 118.78 + 130 + 40 + 40 = 566 um high. History bank 1 then spans about 566 to 685 um, and 264 to 324 um of the east edge is left between its halo and that of bank 0 for the output logic and the symbol pins.

Tap-bank channel
~~~~~~~~~~~~~~~~

The channel between tap banks 0 and 1 is 130 um wide with 10 um halos on the two pin sides, which leaves 110 um (29 rows) of 784 um. It holds the DOUT capture flops of both banks and the hold delay cells at their inputs, about 280 flops and 150 delay cells, or about 20,000 um2 of the 86,000 um2 of rows (23%). The write-data registers may stand outside it. Every DOUT pin drives its capture flop with no buffer, with the flop within about 60 um of the pin. Every other macro edge has a halo of 40 um.

Logic and pins
~~~~~~~~~~~~~~

The tap register sits in the centre above the stack, with the filter multipliers on its west side (towards the delay line) and the updater on its east side. The error unit sits north of the filter output. The north centre holds the clock and reset pins, the dwell sideband towards the west, the register port and register file towards the east, and the test pins.

The sample pins (22) sit in the middle of the west edge between the sample banks, and the symbol pins (33) on the east edge between the history banks. The other 72 pins are on the north edge, and their layers and order are given in *Integration of Neemuch-BEQ*, section Pins. They need far less than the 800 um between the corner macros. Narrow channels that carry only routing, such as the gap between the south-west sample bank and the stack, get soft blockages to keep the placer from stranding cells there.

Power grid
----------

The block routes and carries its grid on Metal1 to Metal5 and TopMetal1, and leaves TopMetal2 to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
     - Role
   * - Metal1
     - east-west
     - 0.44
     - 7.56
     - cell rails
   * - Metal5
     - east-west
     - 2.2
     - 50.4, and on each macro's supply pins
     - ties the TopMetal1 straps together and feeds the macros
   * - TopMetal1
     - north-south
     - 4
     - 75.6
     - block supply pins

The cell rails reach the TopMetal1 straps through via stacks where they cross. Over each macro the Metal5 straps are placed by query on the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!). The VDD! pins span only the lower 38.8 um of the macro (the upper in MX), so a strap at a global pitch could miss them. The sources are the points where the chip's TopMetal2 straps cross the TopMetal1 straps.

Static drop
~~~~~~~~~~~

The limit is 2.5% a rail, which is 30 mV at the typical corner (1.2 V) where the drop is judged. Our power estimate is about 25 mW, and we size the grid for 30 mW (25 mA a rail). The SRAMs make about 4 mW of it (108 M accesses a second at about 38 pJ), the clock tree and flops about 11 mW and the data path about 10 mW. These are estimates until the workload run gives the activity.

Over a core of about 2.0 mm2 the average current density is 12.5 mA/mm2, and we take twice that (J = 25 mA/mm2) for the datapath around the tap register. With the kit's sheet resistances (0.135 ohm/sq on Metal1, 0.021 ohm/sq on TopMetal1) and 20 ohm a cut for Via1 to Via4, the drop of each part is:

.. list-table::
   :header-rows: 1

   * - Part
     - Drop (mV)
   * - Metal1 rail between two straps 75.6 um apart, J x 3.78 x 75.6^2 x 0.135 / (8 x 0.44)
     - 0.02
   * - via stack from rail to strap, about 11 ohm carrying 7.1 uA
     - 0.08
   * - TopMetal1 strap between sources P apart, J x 75.6 x P^2 x 0.021 / (8 x 4)
     - 1.24e-6 x P^2 (0.20 at P = 400 um)

The TopMetal1 term would reach the 30 mV limit only near P = 5 mm, far beyond the block. The block is therefore far inside its limit at any chip pitch up to its own height. *Integration of Neemuch-BEQ*, section Supply, assumes a TopMetal2 pitch of 400 um for each net, and the sign-off IR run places its sources at those crossings. These figures are estimates that rest on the SRAM datasheet's power and on the macros' abstract views.

Clock tree
----------

The root is the ``clk`` pin on the north edge. The insertion delay is at most 2.7 ns to every flop and SRAM clock pin at the slow corner, and the skew (largest minus smallest latency over all of them) is within 0.6 ns at both corners. The SRAM clock pins are balanced with the register leaves and get no early clock, because the read path closes without one and an offset would use up the skew window.

The farthest sinks are the tap-bank pins in the channel and the corner capture flops, about 1.8 mm of routed distance from the root. At about 0.2 ns a buffered 200 um segment at the slow corner, that is nine stages and about 1.8 ns, plus the clock gate and the leaf stage, which leaves some margin under 2.7 ns (an estimate). Hold at the macro inputs is repaired with delay cells placed at the pins. Each of the 3 x (8 + 64 + 3) + 4 x (8 + 32 + 3) = 397 address, data and enable inputs needs one, so about 400 in all.

The ``cfg_clk`` tree drives only the configuration side of the bridge, and its latencies are reported with those of ``clk``.

Timing budgets
--------------

The core period is 6.944 ns with 0.21 ns of setup uncertainty and 0.05 ns of hold uncertainty, and every path carries a 5% derate early and late on cells and nets.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block
   * - SRAM DOUT to capture flop
     - 5.4 ns clock to DOUT at the slow corner, 5.67 ns with the derate
     - 6.944 - 0.21 - 5.67 = 1.06 ns for the wire and the flop's setup, about 0.8 ns of slack
   * - flop to SRAM A_MEN, A_WEN, A_REN
     - setup up to 0.97 ns
     - about 4.9 ns
   * - flop to SRAM address and data
     - hold up to 1.4 ns
     - repaired by delay cells at the pins
   * - ``smp_*`` inputs
     - 2.8 ns outside
     - 3.93 ns to the boundary register
   * - ``dwl_*`` inputs
     - 3.8 ns outside
     - 2.93 ns to the boundary register
   * - ``sym_*`` outputs, ``smp_ready``
     - 3.1 ns and 2.8 ns outside
     - 3.63 ns and 3.93 ns from the output flop
   * - ``sym_ready``
     - 3.1 ns outside
     - 3.63 ns to the load enables of the skid buffer
   * - ``reg_*`` on ``cfg_clk``
     - 13.9 ns outside
     - 13.67 ns
   * - ``scan_*`` in shift mode
     - 10 ns outside
     - 29.8 ns
   * - crossings and reset inputs
     - one core period
     - 6.944 ns
   * - tap accumulate
     - one cycle
     - read, add, saturate and write of a group
   * - error path
     - 14 cycles
     - filter output register to the first tap write

Port budgets count from the mean clock arrival at the block's registers, with minimum delays of 0 ns, ``sg13g2_buf_2`` drivers and 20 fF loads. The SRAM's fast view is characterized at -55 C against -40 C for the cells, so hold at the macro pins at the fast corner rests on a neighbouring corner.

Sizing
------

NTAPS is the parameter that moves the size most. It is 12 or 16 in this engine, and it is set at the first full synthesis to the value whose cell count comes nearest 32,000. Both values keep one symbol per eight cycles.

.. list-table::
   :header-rows: 1

   * - By construction
     - NTAPS = 12
     - NTAPS = 16
   * - real multipliers (filter and updater)
     - 24
     - 32
   * - tap register bits
     - 432
     - 576
   * - delay line samples
     - 20
     - 24

Our estimate at NTAPS = 16 was 36,000 to 40,000 cells, and NTAPS = 12 should save about 5,000 (eight multipliers and 224 flops). The first full synthesis (RTL of commit 458995b, slow-corner library, registers kept under their RTL names) gave the figures below. NTAPS = 12 lies 900 cells under 32,000 and NTAPS = 16 lies 4,767 over it, so the block is built at NTAPS = 12. The cell area is before scan, and the core follows from 52% of standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Measured at first synthesis
     - NTAPS = 12
     - NTAPS = 16
   * - cells
     - 31,100
     - 36,767
   * - flops
     - 2,731
     - 3,029
   * - cell area (mm2)
     - 0.400
     - 0.466
   * - core at 52% (um)
     - 1,626.72 x 1,084.86
     - 1,688.16 x 1,126.44

Verification
------------

The reference model computes the function of *Interface of Neemuch-BEQ*, section Output function, bit for bit, and writes the test cases under tests/cases/. The self-checking testbench is written from the specification, not from the RTL. It compares every soft symbol and the ``DROPPED`` count with the model and checks every handshake.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
   * - ``+test=workload``
     - beams 5 and 12 visited once, then dwells A, B, A, B of 8,000 samples with a sample every four cycles and the demapper always ready. It measures the third dwell and prints ``FIGURE dwell_symbols``, ``FIGURE dwell_cycles`` and both boundary lengths, and gives the activity for power.
   * - ``+test=modes``
     - the four constellations through the switch from CMA to DD, points on ring boundaries, and radii out of order
   * - ``+test=stall``
     - the demapper stalled until the history buffer fills and ``smp_ready`` falls
   * - ``+test=toggle``
     - ``sym_ready`` random and toggling every cycle, with random sample gaps
   * - ``+test=short_dwells``
     - dwells of 1, 3 and 8,001 samples, two markers in a row, a beam twice in a row, samples before the first marker, beams 0 and 63
   * - ``+test=steps``
     - the extreme step sizes, tap and symbol saturation, and the extremes of the CMA modulus
   * - ``+test=regs``
     - every register address, read-only registers and a write to ``DROPPED`` meeting a drop
   * - ``+test=core_reset``
     - ``rst_n`` in mid-dwell followed by revisits of both beams, and a power-up with beam 0 first
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` in each cycle of a write transfer, with the register file compared with the model
   * - ``+test=reset_sweep``
     - each reset at its minimum length, alone and together, from a random start state, in each cycle of a register transfer and with ``reg_ack`` high and ``reg_req`` held, then an access in the first cycle after release
   * - ``+test=random``
     - random gaps, dwell lengths of 1 to 600 samples, random beams and configuration between phases
   * - ``+test=live_writes``
     - writes of ``MODE`` (8PSK to 32APSK and back), ``RADIUS0``, ``RADIUS2`` and ``PHASE0`` while a decision-directed dwell runs, each moved over the eight cycles of a symbol slot at two ``cfg_clk`` phases. The dwell must equal the model's soft symbols for the write applying from one symbol of the window that *Interface of Neemuch-BEQ*, section Where requests meet, allows, from the first symbol whose soft symbol has not left when ``reg_req`` rises to the first symbol whose second sample is taken after the acknowledge.
   * - ``+test=saturation`` (release 1.1)
     - ``SATURATED`` against the model: a dwell with no clamp, clamps in several beams, a clamp in the last group of a dwell's last slot with the next marked sample waiting, idle clears and clears in traffic, ``rst_n`` and ``cfg_rst_n`` alone, a read in the first cycle after each reset, and a correction one step past each limit on the first, second and last tap of a group in both parts

The bench takes at most twelve runs. From release 1.1 on, ``live_writes`` and ``saturation`` therefore share one run (``+test=live_writes,saturation``), in which the two tests follow one another.

The workload run is the throughput measurement. Both of its boundaries are revisits with a real save and restore. The dwell before the measured one also has an even number of samples, so a design that keeps up measures exactly 32,000 cycles for the 4,000 symbols of the dwell, and one cycle lost at a boundary already fails the goal of at most 8.0 cycles a symbol.

Sign-off measures coverage and runs mutants against the testbench. Our own scripts cover what sign-off does not measure:

* scan flush, a shift simulation of the scanned netlist through every chain
* four-state reset check, a short four-state simulation in which no control output is unknown after reset
* clock report, insertion delay minimum and maximum and skew over every flop and SRAM clock pin at the slow and fast corners, failing above 2.7 ns or 0.6 ns
* utilization, the starting utilization of the placed design against 52%
* floorplan check, which holds the placed design and the flow settings to the halos, pin sides, macro orientations, scan chains and routing layers

The block is flat, so no timing across a hierarchy is needed.

Status
~~~~~~

The cell counts, core size and error-path latency above are measured. The recorded sign-off run from a clean checkout (run 12) gives the rest: 26.92 mW on the workload at the typical corner, a static drop of at most 0.0736% on either rail with sources at the assumed TopMetal2 crossings, and an insertion delay of 1.873 to 2.578 ns at the slow corner with 0.468 ns of skew. The power and drop rest on the SRAMs' Liberty views and abstract LEF, so their share of them is an estimate.

Release 1.1: tap-saturation status
----------------------------------

Release 1.1 adds the sticky status register ``SATURATED`` at 0x13 (*Interface of Neemuch-BEQ*, section Registers). It is built as an ECO on the final database of release 1.0, so the closure, clock tree, pins and abstract of release 1.0 stay. The RTL, bench, model and scripts of release 1.0 are not edited. The change to the RTL, bench and model is a set of patches in eco/sat/, which make applies to a copy under build/eco/sat/.

Logic
~~~~~

* Each part of each tap of the written group already has its clamp decision in the accumulate (the unsaturated sum's two top bits differ). The updater ORs the six decisions, qualifies them with its tap write and registers the result as ``u_lms.overflow`` on an ungated ``clk`` leaf. The flag is therefore set two cycles after the write, and no gate is added to the single-cycle accumulate.
* The beam comes from the filter's beam register ``u_fir.beam_q``, which is loaded at each slot start. The updater's writes of a slot end four cycles after the slot starts, and the next slot can start only after the dwell boundary that follows, so the last write of a dwell is counted with its own beam even when the next dwell's marked sample is waiting (review finding ECO-1).
* The flag and the beam (``u_regs.sat_flag_q``, ``u_regs.sat_beam_q``) sit in the register file. A set loads the beam when the flag is clear or when a clear meets it. A clear alone empties both.
* The read adds bits 0 and 8 to 13 at address 0x13 to the data input of the read-data register, so the addresses of release 1.0 read as before.

Cells
~~~~~

The cone of the overflow runs back through the tap accumulate, about 150 cells a part, so a copy of it from the new netlist would add some 900 cells beside the thinnest setup path. The ECO instead reads the existing clamp nets and adds:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Count
   * - OR of three taps per part, of both parts, and the write
     - or3 (2), or2, and2
     - 4
   * - registered overflow
     - scan flop
     - 1
   * - address 0x13 with a valid access, and the clear
     - and4, nor3, and2, nand2
     - 4
   * - flag, next state and flop
     - a21o, scan flop
     - 2
   * - beam load and hold terms
     - and2 (2), nor2b, nand2b
     - 4
   * - beam, next state and flops
     - a22oi and inverter per bit, scan flop per bit
     - 18
   * - read-data terms of bits 0 and 8 to 13
     - a21o per bit
     - 7
   * - total
     - 8 flops, 32 gates
     - 40

No cell of release 1.0 is removed, resized or moved. The nets to be routed are the 40 outputs of the new cells and the 49 existing nets that they read or join: six clamp decisions, the write, six address bits, the access valid and write enable, six beam bits, seven read-data inputs, and the clock leaves, resets, scan enables and scan paths of the new flops, 89 in all. The router also reroutes some neighbours. The ECO's sign-off configuration sets goals on these figures of its frozen check: at most 60 cells added (the 40 and room for repair buffers), none removed, resized or moved, and at most 160 nets rerouted.

Build
~~~~~

* The patched RTL is synthesized with the release's synthesis script. Its netlist is what sign-off proves the ECO's final netlist equal to, register by register, so a wrongly chosen net fails there.
* The nets that the new logic reads are found on the final netlist of release 1.0 by simulation: every register and macro output takes random values (the taps near the ends of their range, so that about one vector in ten clamps), the cells are evaluated from their Liberty functions, and a net is a candidate where it equals the RTL's clamp decision on all 4,096 vectors. Each part has one to four such nets, copies behind buffers among them.
* A new cell takes the place of the fill cells under it in the nearest row gap beside its inputs. The gaps left beside it are filled again, so no other cell moves.
* A new flop joins the nearest leaf net of the ungated ``clk`` tree that clocks only flops and has room for a load, because a leaf that also feeds clock gates arrives up to 0.9 ns early at the slow corner. It takes the core reset and the scan enable from the nearest net with room, and enters the nearest scan chain ahead of a ``clk`` flop. Every net is held to the library's fanout limit of eight.
* The changed nets lose their wires and are routed again incrementally, and the GDS is merged as for release 1.0.
* Setup and hold are judged with the sign-off's parasitics. The first round met every bar there (+0.342 ns setup at the slow corner, +0.055 ns hold at the fast one, runs 14 and 16), so the script holds no repair round.

Release 2.0: the 160 MHz grade
------------------------------

Release 2.0 carries the function of release 1.1 at a core clock of 160 MHz (6.25 ns), for timing recovery at 40 Msps. The block still takes one symbol every eight cycles, now 20 Msym/s, and every other target keeps its absolute figure. It is a new implementation from synthesis on, and a drop-in for release 1.0: the outline, the signal pins (layers, shapes, places and order) and the supply straps are those of release 1.0. The grade's sources are rtl/ with the patches of eco/sat/ and then those of grade/160/, applied to a copy under build/grade/160/ with its own design file at 6.25 ns, so rtl/ stays frozen and releases 1.0 and 1.1 rebuild byte for byte. The constraints are the project's files with every core period replaced by 6.25 ns.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The rows of section Timing budgets, recomputed. Rows on ``cfg_clk`` and in shift mode do not change.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block
   * - SRAM DOUT to capture flop
     - 5.67 ns clock to DOUT with the derate
     - 6.25 - 0.21 - 5.67 = 0.37 ns for the wire and the flop's setup, about 0.1 ns of slack with balanced clocks
   * - flop to SRAM A_MEN, A_WEN, A_REN
     - setup up to 0.97 ns
     - about 4.2 ns
   * - ``smp_*`` inputs
     - 2.8 ns outside
     - 3.24 ns to the boundary register
   * - ``dwl_*`` inputs
     - 3.8 ns outside
     - 2.24 ns
   * - ``sym_*`` outputs and ``sym_ready``, ``smp_ready``
     - 3.1 ns and 2.8 ns outside
     - 2.94 ns and 3.24 ns
   * - crossings and reset inputs
     - one core period
     - 6.25 ns
   * - tap accumulate, error path
     - one cycle, 14 cycles
     - unchanged: no fix adds a cycle to the loop from a tap read to the next corrected tap write

Path classes and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final layout of release 1.1, timed at 6.25 ns with the grade's constraints and its own sign-off extraction, fails 408 endpoints with a worst slack of -0.352 ns (``make grade-classes``, run 20). Each class is fixed at its cause.

.. list-table::
   :header-rows: 1

   * - Class at 6.25 ns (endpoints, worst)
     - Cause
     - Fix
   * - tap register into the filter products (12, -0.352); ``u_fir.tap_group`` into the products (62, -0.331)
     - the group select drives the 108-bit group multiplexer ahead of each 12x10 multiplier
     - ``2_filter_select``: registered one-hot copies of the group select, one for each tap, with AND-OR multiplexers
   * - ``u_lms.tap_group`` into the tap register (62, -0.338)
     - the updater's group select drives the read multiplexer inside the single-cycle accumulate (G-1)
     - ``1_tap_staging``: the next group is read one cycle early into a staging register, so the accumulate starts at a register
   * - ``u_lms.step`` into the tap register (65, -0.336)
     - one step exponent drives the shifters of every tap
     - ``4_step_select``: a one-hot copy of the step for each tap's shifter
   * - ``u_bank.word_q`` into the tap bank's DIN pins (4, -0.316)
     - a 2-bit select fans out over 192 multiplexer bits
     - ``3_bank_select``: 12 copies of the select, one beside each 16-bit DIN slice
   * - error unit, filter sum, correction and CORDIC stages (-0.30 to -0.11)
     - logic depth after the period shrank by 0.694 ns
     - closed by the flow's repairs once the classes above were gone; no RTL change
   * - placed grade: ``u_fir.y_i`` into ``u_err.power_q`` (116 failing endpoints, -2.83 with ideal clocks)
     - the squarer of the error unit was placed on both sides of the odd history SRAM, and its worst path crossed the macro six times
     - a setup repair at placement, on legal rows, that sizes, buffers and moves cells along the late paths; the squarer then sits below the macro (run 21)
   * - ``u_lms.g_tap[0].correction_i`` to ``u_lms.overflow`` (met in the flow, -0.035 at sign-off)
     - the router's nominal extraction reads a long net and a weak gate 0.2 ns better than the sign-off's maximum RC
     - a last routed stage repairs on the extraction scaled to the sign-off's RC corners (1.12 slow, 0.88 fast)

The fixes are judged at placement, with ideal clocks, the placement estimate, scan flops, clock gates, OCV and uncertainty. Once the patches were in, the placed grade still failed by 2.83 ns on wires alone, so the grade's placement stage ends on a setup repair. The placed layout then meets 6.25 ns with +0.26 ns and no failing endpoint, and the tree stage reads +0.09 ns (run 21). Releases 1.0 and 1.1 run no repair at placement.

The SRAM read class did not fail at 6.25 ns with the designed tree. The SRAM clock pins lead the registers' median by 0.2 ns, which eases the read path and the hold at the macro inputs and lies inside the skew window.

Clock structure
~~~~~~~~~~~~~~~

The tree of release 1.0 is replaced by a designed structure (flow/clock_trunk.tcl). A buffer at the ``clk`` pin drives seven trunk legs, each with two repeaters, to tap points placed by clustering the sinks' positions (the tap-bank stack and its channel, the west and east macro corners, the tap register and the datapath). Under each tap the leaf tree is built by the tree builder, limited to 100 um clusters. Each branch (a tap, or a clock gate with its registers) gets delay buffers ahead of it up to the latest branch median, and the SRAM clock pins are moved up their branch to lead by 0.2 ns. The balance is judged on global routes, because the placement estimate read the tree 0.2 to 0.36 ns late.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Budget at the slow corner
   * - root at the ``clk`` pin
     - one ``sg13g2_buf_16``
     - 0.25 ns
   * - trunk repeaters
     - two ``sg13g2_buf_16`` a leg
     - 0.35 ns
   * - branch delay buffers
     - up to seven ``sg13g2_buf_4``
     - 0.13 ns each, up to 0.9 ns
   * - tap point
     - ``sg13g2_buf_16``
     - 0.12 ns
   * - leaf tree, with the clock gate on gated branches
     - two or three levels of ``sg13g2_buf_16`` and ``sg13g2_buf_8``
     - 0.5 ns
   * - total
     - at most 14 levels
     - about 2.1 to 2.4 ns, 0.3 ns under 2.7 ns for later ECOs

Area
~~~~

The outline is that of release 1.0 (die 1,823,985 um2), and the seven macros keep their places. The grade's patches add flops for the staging register and the select copies, so synthesis gives 32,632 cells, 1,323 more than release 1.1, and the final layout holds 40,180 cells without fill and decap at a utilization of 57.81% (run 21).

Release 2.1: revision register and spare cells
----------------------------------------------

Release 2.1 adds two things to release 2.0 that firmware and later releases need: a read-only ``REVISION`` register at 0x14 (*Interface of Neemuch-BEQ*, section Registers), and spare-cell clusters over the standard-cell area, so that a later fix can be made in metal alone. It is an ECO on the final database of release 2.0. Function, placement, clock tree, closed timing at 6.25 ns, pins and abstract of release 2.0 stay, and releases 1.0, 1.1 and 2.0 rebuild byte for byte. The RTL, model and bench changes are patches in eco/rev/, which make applies after those of eco/sat/ and grade/160/ to a copy under build/eco/rev/.

Revision register
~~~~~~~~~~~~~~~~~

Each of the eight bits comes from its own pair of tie cells, an ``sg13g2_tiehi`` beside an ``sg13g2_tielo``, behind the wrapper ``beq_revision``. The bit's net is on one of the pair and the other's output stays open, so a later release changes the bit by moving one via and a short wire. The pairs stand beside the read-data register of the register file. Synthesis keeps every pair, and the ECO places them with the names that synthesis gives them.

The read adds the eight bits at address 0x14 to the data input of the read-data register ``u_regs.rdata_q``, which loads on every valid access, so every other address reads as before:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Count
   * - address 0x14 (bits 5, 3, 1, 0 low; 4 and 2 high) with a valid access
     - nor4, and4
     - 2
   * - tie pairs
     - tiehi and tielo per bit
     - 16
   * - read-data terms of bits 0 to 7
     - a21o per bit
     - 8
   * - total
     - 
     - 26

The decode reads the bridge's registered address and valid (``u_bridge.acc_addr_q``, ``u_bridge.acc_valid_q``), or the nearest buffered copy of each with room for a load. These paths start and end on ``clk`` registers within one cycle, and the register file's read path had more than a nanosecond of slack in release 2.0, so the added gate level costs nothing that sign-off can see.

Spare grid
~~~~~~~~~~

A cluster holds two ``nand2``, two ``nor2``, two ``inv``, one each of ``a21oi``, ``o21ai``, ``nand3``, ``mux2``, ``xor2``, ``buf_4`` and the scan flop ``sdfrbp``, and its own tie cells. The mix serves the usual changes after tape-out: a register bit with its write decode, an enable gated on a write, a fixed select, an inverted or swapped bit, and a buffer for a timing fix.

The clusters stand on a staggered grid: rows 130 um apart, points 260 um apart along a row, and every other row shifted by 130 um. The diamonds of Manhattan radius 130 um around these points tile the plane, so every point of the core lies within 130 um of a grid point. The 20 um left to the 150 um target covers the spread of a cluster's cells around its point and the points that move off a macro. A point gets a cluster only when a standard cell lies within 130 um of it, and a point on a macro, its halo or outside the core moves to the nearest free site. On release 2.0's placement this gives 57 clusters.

Every spare input is tied. The Liberty's fanout limit of eight holds for tie cells too, and a cluster has 30 inputs, so each cluster has four tie cells:

.. list-table::
   :header-rows: 1

   * - Tie
     - Inputs
     - Loads
   * - tiehi 0
     - flop ``RESET_B``, both ``nand2``, ``nand3``
     - 8
   * - tielo 0
     - both ``nor2``, both ``inv``, ``xor2``
     - 8
   * - tielo 1
     - ``a21oi``, ``o21ai``, ``buf_4``
     - 7
   * - tielo 2
     - ``mux2``, flop ``D``, ``SCD``, ``SCE`` and ``CLK``
     - 7

The spare flop's clock is tied low. The sign-off timer does not count such a flop as unconstrained, so no spare flop takes a leaf of the clock tree (review finding R-1). The frozen check counts every added flop as a change of the tree, so the spare flops are listed in its exceptions with that reason. The spares and their ties have ``dont_touch`` set in the database, and the ECO runs no repair or sweep.

The count is 57 x 13 = 741 spares, 1.84% of release 2.0's 40,173 placed cells, and 57 x 4 = 228 ties. A cluster takes 56.2 um of row (212 um2) and the revision logic 243 um2, so the ECO adds about 12,340 um2 and takes the utilization from 57.81% to about 58.5%.

Which paths spares serve
~~~~~~~~~~~~~~~~~~~~~~~~~

A change through a spare pays the wire both ways. In the kit's slow Liberty a ``nand2_1`` into 32 fF (about 150 um of wire) takes about 0.25 ns with a sharp input, and a slow input or a weaker cell doubles that, so a change through a cluster 150 um away adds 0.6 to 1.2 ns to its path (review finding R-2). Spares therefore serve paths with at least about 1.5 ns of slack at 6.25 ns: the register file, the bridge's core side, the dwell sequencer, the tap-bank controller and the error unit's mode control. The filter products, the tap accumulate and the SRAM read paths have tenths of a nanosecond and cannot take a metal fix at this clock, however dense the spares. On the final layout (run 25) the bridge, the delay line, the ports and most endpoints of the register file and the sequencer have that slack. The register file's ring thresholds (79 endpoints, down to 0.52 ns) and the sequencer's count resets (17, down to 1.18 ns) do not. The tap-bank controller and the error unit share their units with SRAM reads and CORDIC stages of under 0.3 ns, so the report per unit cannot show their control paths apart, and a change there is checked path by path.

ECO targets
~~~~~~~~~~~

The ECO adds 57 x 17 = 969 spare and tie cells and the 26 cells of the register, 995 in all. It removes, resizes and moves no cell of release 2.0. The nets to be routed are the 228 tie nets, the 18 new nets of the register (eight bit nets, eight read-data inputs and the two decode outputs) and the 15 existing nets that it reads or joins (six address bits, the valid and eight old read-data inputs), 261 in all. The router also reroutes neighbours where the new pins crowd a track. The sign-off configuration sets goals on the frozen check's figures: at most 1,000 cells added, none removed, resized or moved, and at most 600 nets rerouted, room for as many neighbours as ECO nets.

Build
~~~~~

* The patched RTL is synthesized with the release's synthesis script, with a dont-touch on the wrapper's tie cells. Sign-off proves the ECO's final netlist equal to it register by register, so a bit on the wrong tie fails there. Our own equivalence run holds the value too, and is seen to fail on a copy of the netlist with one bit moved to the other tie of its pair.
* New cells take the place of fill cells at the nearest free site in the nearest rows, and the gaps beside them are filled again, so no other cell moves.
* The changed nets lose their wires and are routed again incrementally, and the GDS is merged as for release 2.0.
* The ECO stops if the routed timing fails at either corner, since any repair would move or resize cells of release 2.0. The first round met both corners (nominal extraction: +0.021 ns setup at the slow corner, as release 2.0, and +0.098 ns hold at the fast one), so the script holds no repair round.
* A short script of our own checks the spares on the final layout: the mix of each cluster, the tie of every input, that no spare drives anything, the fanout of each tie, and the largest distance from a standard cell to its nearest cluster.

Release 2.2: adaptation mode in STATUS
--------------------------------------

Release 2.2 adds the read-only bit ``DD`` to ``STATUS`` (bit 9) and reads ``REVISION`` as 0x0022 (*Interface of Neemuch-BEQ*, section Registers). Firmware needs the bit because the count that decides a beam's mode is saved and restored with its taps, and the symbols of a dwell depend on the samples accepted and dropped, so it cannot rebuild the count from what it reads. The release is a metal-only ECO on the final database of release 2.1. No cell is added, removed, moved or resized, fill included, so the base masks of release 2.1 serve it. Function, clock tree, scan chains, pins and abstract of release 2.1 stay, and releases 1.0 to 2.1 rebuild byte for byte. The RTL, model and bench changes are patches in eco/adapt/, which make applies after those of eco/sat/, grade/160/ and eco/rev/ to a copy under build/eco/adapt/.

Logic
~~~~~

The bit is the sequencer's existing comparison ``count >= CMA_LEN``, the term that the filter's mode register ``u_fir.mode_q`` takes at each slot start. In the netlist it is the one net that enters the mode register's input multiplexer on the side selected by ``u_seq.pop_two``. The ECO script finds it that way, from the mode register backwards, so it needs no net name from synthesis.

The read-data register ``u_regs.rdata_q[9]`` has no enable in the kit, so its data input is sampled in every cycle, and bit 9 of every register read 0 in release 2.1. A ``mux2`` therefore goes ahead of its data input and selects the comparison in a cycle with a valid access to 0x11, and the old input in every other cycle (review finding M-3). In a cycle with a valid access to 0x11 the old input carries bit 9 of ``STATUS``, which is 0, so the multiplexer changes only that read.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cluster
   * - valid, address bit 4 and bit 0 high (active low)
     - ``nand3``
     - 50
   * - address bits 5 and 3 low
     - ``nor2``
     - 50
   * - address bits 2 and 1 low
     - ``nor2``
     - 50
   * - either pair not low (active low)
     - ``nand2``
     - 50
   * - select: valid access to 0x11
     - ``nor2``
     - 43
   * - branch of the comparison
     - ``buf_4``
     - 18
   * - read-data input of bit 9
     - ``mux2``
     - 43

The script picks every spare by query, in the order of the table's dependencies: the ``mux2`` nearest to the middle of the flop and the old input's driver, each decode gate nearest to the middle of the registers or gates that it reads, and the ``buf_4`` from the cluster nearest to the comparison's driver (review finding M-4). The decode reads the nearest copy of each address bit and of the valid with room for one more load, as in release 2.1. Cluster 50 stands about 60 um from the bridge's address registers, cluster 43 about 110 um from the read-data register, and cluster 18 about 100 um from the comparison, 780 um (Manhattan) south-east of the register file.

Bits 0 and 1 of ``REVISION`` move to the other cell of their tie pairs (0x21 to 0x22), a via and a short wire each.

Timing
~~~~~~

The buffer keeps the long run off the comparison net, so the mode register sees one more input pin and about 100 um of wire. On release 2.1's sign-off extraction the mode register had 1.40 ns of setup slack, and we allow 0.3 ns for the branch. The new path into ``rdata_q[9]`` is the comparison's arrival plus the buffer, the long run and the multiplexer. The comparison leaves the sequencer about 3.7 ns after the clock edge, so the new path has about 0.9 ns, not the 1.5 ns that a change through spares was planned to keep (section Release 2.1, Which paths spares serve). No metal change can do better, because the comparison itself has only 1.4 ns at its own register. The old read path of bit 9 passes the multiplexer and the detour to cluster 43 and back, about 0.6 ns, which its 0.85 ns in release 2.1 can pay. The decode paths start on registers and have over 3 ns.

Nets cut and joined
~~~~~~~~~~~~~~~~~~~

The ECO changes 23 nets:

* the 7 outputs of the used spares, all new;
* 7 register nets that gain a decode input (the valid and address bits 0 to 5);
* the comparison, which gains the buffer, and the old data input of bit 9, which moves from the flop to the multiplexer;
* 5 tie nets of clusters 18, 43 and 50 that lose the inputs of the used spares;
* the 2 bit nets of ``REVISION``.

The incremental router reroutes these nets. Release 2.1's ECO moved about one neighbour per changed net (509 nets for 261), so the goal on nets rerouted is 46, the 23 nets and as many again.

Layers
~~~~~~

The spares' pins are on Metal1 and every changed net leaves them by Via1, so the change needs Via1 and Metal2 at least. The long runs need a horizontal and a vertical layer above the crowded Metal2, and the antenna rule must be met without a diode, so the top layer of a run must end near its gate. The global routes of the changed nets are therefore kept to Metal2 to Metal4. The detailed router does not keep to its guides' layers: on the routed change four nets reach Metal5 and Via4, and a trial with the guides kept to Metal3 reached Metal5 as well. A lower top layer for the detailed router is no remedy, because it routes anew every net that has wire above that layer (4,656 nets in a trial). The change thus needs Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Metal1 stays, since the Via1 cuts land inside the pins. TopVia1 and TopMetal1 carry the supply grid and are held, and TopVia2 and TopMetal2 belong to the chip. The frozen table of the sign-off configuration holds these four layers, the base layers (every cell and fill cell in its place), ports, pins, pin order, outline and clock tree.

The incremental router can move neighbouring wires on any layer. Where it moves one on a held layer, the held nets are fixed as special wires in a scratch session from the DEF, the changed nets are routed there, and their wiring is spliced into the patched DEF. On this change the router moved no neighbour, so that step is not needed.

Spares after use
~~~~~~~~~~~~~~~~

The spare check reads the list of used spares that the ECO writes. Used spares must be connected as listed with their other inputs still tied, and every other spare as in release 2.1. For each spare type the check reports the largest distance from a standard cell to the nearest unused spare of that type. Every grid point has eight neighbours exactly 260 um away (Manhattan): two along its row, two in its column two rows off, and four diagonally. A cell is farthest from a type when it sits at a cluster that has lost its last spare of that type, and it then reaches that type at the next cluster, 260 um away. With release 2.1's 20 um for the spread of a cluster and for points moved off the macros, the limit after use is 280 um. The 150 um target stays release 2.1's figure for the full mix. The limit allows one used cluster per type in an area. On release 2.1, taking out the only ``buf_4`` of each cluster in turn gave at most 257.8 um, while two clusters close together (00 and 06, 132 um apart at the west edge) both without a ``buf_4`` would read 288.5 um.

Build
~~~~~

* The patched RTL is synthesized with release 2.1's script and hook, so the tie pairs stay. Sign-off proves the ECO's final netlist equal to it register by register. Our own proof of the revision field runs on the ECO's final netlist and is seen to fail on a copy with bit 1 on the wrong tie of its pair.
* The ECO connects, disconnects and routes only. It stops if the routed timing fails at either corner, since any repair would add or resize a cell.
* A short script compares the GDS of releases 2.1 and 2.2 layer by layer and lists the layers that differ, which are the masks that release 2.2 needs. It fails when a base layer differs, and is seen to fail on a copy of release 2.1's GDS with one cell moved 2 um.

Release 3.0: power recovery of the 160 MHz grade
------------------------------------------------

Release 3.0 is a new implementation of release 2.2's function at 6.25 ns that draws at most 28.5 mW on the sustained workload, 15% under the 33.53 mW of release 2.2 (run 28), with every other target of the grade kept. It is a drop-in on release 1.0's outline, pins, pin order and supply straps, but it needs new base masks, so it carries its own spare clusters and revision field, and ``REVISION`` reads 0x0030. The RTL, model and bench changes are patches in lp/, which make applies after those of eco/sat/, grade/160/, eco/rev/ and eco/adapt/ to a copy under build/lp/. The flow is the grade's with the settings of lp/settings.tcl added.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's power check on release 2.2 (run 31 reads the figures of run 29, whose layout is run 28's) gives 33.53 mW at the typical corner over the measured dwell. By group and kind, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network
     - 802
     - 4.99
     - 3.32
     - 0.00
     - 8.31
   * - flops
     - 2,971
     - 11.66
     - 0.76
     - 0.00
     - 12.42
   * - logic
     - 35,302
     - 3.60
     - 8.28
     - 0.01
     - 11.88
   * - macros
     - 7
     - 0.92
     - 0.01
     - 0.00
     - 0.92

The flops take more than the logic. A flop whose clock runs on every edge draws 6.0 to 7.0 uW whatever its data does, while one behind a gate that opens one cycle in eight draws about 2.5 uW. The kit has no enable flop, so a register that loads once a symbol, once a dwell or on a register write holds its value through a multiplexer and still takes every edge. The per-instance table, read against the layout by scripts/power_by_unit.py, sorts every flop into three classes: behind a clock gate, holding through a multiplexer, or reloaded on every edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Total mW
     - Gated flops (share of cycles)
     - Holding flops (mW)
     - Every-edge flops (mW)
   * - filter
     - 7.40
     - 192 (0.625)
     - 28 (0.20)
     - 31 (0.24)
   * - updater
     - 5.91
     - 216 (0.499)
     - 124 (0.75)
     - 8 (0.07)
   * - error unit, CORDIC, slicer
     - 2.76
     - none
     - 24 (0.15)
     - 316 (2.09)
   * - tap register
     - 2.56
     - 432 (0.125)
     - none
     - none
   * - sample buffer
     - 1.83
     - 108 (0.062)
     - 103 (0.66)
     - 17 (0.15)
   * - history buffer
     - 1.38
     - 62 (0.062)
     - 126 (0.79)
     - 27 (0.20)
   * - tap-bank controller
     - 0.98
     - 192 (0.000)
     - 82 (0.57)
     - 44 (0.31)
   * - register file
     - 0.79
     - 121 (0.000)
     - 111 (0.77)
     - 3 (0.02)
   * - delay line
     - 0.79
     - 400 (0.125)
     - none
     - none
   * - sequencer
     - 0.40
     - none
     - 43 (0.29)
     - 10 (0.08)
   * - bridge
     - 0.39
     - none
     - 81 (0.34)
     - 9 (0.04)

Logic is given to the unit of the nearest named register that it feeds, so the filter's and updater's multipliers and adders are in their lines. The SRAMs draw 0.92 mW in all. The sample banks are enabled twice a symbol (one read and one write) and draw 0.33 mW each, the history banks once a symbol and 0.10 mW each, and the tap banks only at dwell boundaries (0.002 accesses a symbol). Their accesses are set by the function, so the SRAMs are no lever.

The clock network draws 8.31 mW for about 1,480 sinks that are clocked in an average cycle (every ungated flop, the gated ones weighted by their share, and the SRAM pins). We take 70% of it as the leaf part that follows the clocked sinks, which gives about 3.9 uW a clocked flop, so a flop moved from every edge to one edge in eight saves about (6.5 + 3.9) x 7/8 = 9.1 uW.

Measures
~~~~~~~~

Each measure names its breakdown line. The savings are estimates from the figures above, before any patch. A new gate costs about 5 uW for itself and its leaf buffer, which is taken off.

.. list-table::
   :header-rows: 1

   * - Measure
     - Breakdown line
     - Expected saving
     - Timing and clock risk
     - Taken
   * - gate the error unit's, CORDIC's and slicer's stage registers by the stage's valid bit
     - error unit, 316 every-edge flops, 2.09 mW
     - 2.8 mW
     - enables are the valid shift register, one cycle ahead; six to eight new gates beside the squarer that crosses the odd history SRAM
     - yes
   * - gate the history buffer's holding registers by their load enables
     - history buffer, 126 holding flops, 0.79 mW
     - 1.1 mW
     - enables from the buffer's counters; two gates, one at each SRAM
     - yes
   * - gate the register file's holding registers (status, sticky flags, read data) by their write and event enables
     - register file, 111 holding flops, 0.77 mW
     - 1.1 mW
     - enables from the bridge's held access; none on a fast path
     - yes
   * - gate the updater's holding registers by the slot's select
     - updater, 124 holding flops, 0.75 mW
     - 0.9 mW
     - the updater's paths have tenths of a nanosecond; the select is a registered slot decode
     - yes
   * - gate the tap-bank controller's holding registers, and split the capture gate by the side of the macro
     - tap-bank controller, 82 holding flops, 0.57 mW
     - 0.8 mW
     - dwell-boundary enables; the capture flops in the channel and above bank 2 each get their own gate
     - yes
   * - gate the bridge's held access and core read data
     - bridge, 81 holding flops, 0.34 mW
     - 0.8 mW
     - enables from the synchronized request level, a register
     - yes
   * - gate the sample buffer's holding registers
     - sample buffer, 103 holding flops, 0.66 mW
     - 0.7 mW
     - enables from the sample slot, loaded four times a symbol
     - yes
   * - gate the sequencer's and the filter's holding registers
     - sequencer 43 and filter 28 holding flops, 0.49 mW
     - 0.4 mW
     - enables from the sequencer's state
     - yes
   * - fewer balancing buffers, re-clustered leaves behind the new gates
     - clock network, 8.31 mW
     - counted in the rows above
     - insertion and skew at both corners
     - yes, by the tree's own balance
   * - earlier SRAM clock to save hold delay cells
     - hold cells, 0.13 mW in all
     - under 0.1 mW
     - uses the skew window of the re-balanced tree
     - no
   * - downsizing on the routed database
     - logic, 11.88 mW
     - not estimated
     - spends margin that sign-off's 1.12 capacitance scale may not grant
     - held back, and then only in the last stage on the scaled extraction
   * - glitch power and idle-cycle operands
     - none in the figure
     - none
     - 
     - no

The rows taken add up to 8.6 mW against the 5.03 mW between 33.53 and 28.5 mW, a margin of 70%. Of it, 7.3 mW come from the error unit, history and sample buffers, register file, bridge, tap-bank controller and sequencer, which release 1.1 already had, against at least 1.5 mW asked (release 1.1's 26.99 mW at 144 MHz scales to 29.99 mW at 160 MHz, already over the goal).

The measures saved 5.58 mW in the recorded layout, 27.96 mW against 33.53 mW (run 34), 0.54 mW more than the goal asks. The gates saved less than estimated, because the clock network gave back about half of the 3.9 uW a flop that we took and the updater's logic drew a little more on the new layout. The error unit, register file, buffers, tap-bank controller, bridge and sequencer, which release 1.1 already had, saved 4.20 mW. The saving of each measure is set against its estimate in run 34.

Rules for the gates
~~~~~~~~~~~~~~~~~~~

* Every gate is a ``beq_clock_gate`` on the kit's ``sg13g2_slgcp_1``, whose enable is timed to the gate's clock pin upstream of its leaves. An enable therefore comes from a register or a short decode of registers, never from a late datapath signal.
* A gated group still loads on every event that writes it: a restore, the initial set, a register write and scan. ``scan_en`` drives the test enable of every gate, so shift opens them all. The resets are asynchronous and reach the flops directly.
* No gate adds or removes a cycle on the adaptation loop, and the sequencer's slot spacing stays as it is.
* A gate added on registers that ran freely in release 2.2 has an enable whose stuck-at-1 mutant is release 2.2's logic, which no test can kill. Such survivors are proved equivalent by the mutant proofs and listed with that proof.

Clock tree and spares
~~~~~~~~~~~~~~~~~~~~~

The tree is built as release 2.0's (flow/clock_trunk.tcl), and the gates take their place within its levels. A gate moves to the centre of its registers where that point lies on rows, and otherwise to the nearest edge of the macro's halo. Registers on both sides of a macro therefore get a gate on each side, so that no gate stands on a halo edge far from half of its registers.

Release 2.0 brings every branch to the latest branch median with delay buffers in front of its tap buffer or gate, so the buffers of a gated branch run on every edge. We tried putting a gated branch's delay behind its gate instead, where it runs only in the cycles that the gate opens (run 33). The clock network fell by 0.83 mW at sign-off, but the gates' clock pins then lead their registers by that delay, the flow's timing of the enables and of ``scan_en`` into the gates' test enables lost as much, and the repair that followed added 1.11 mW of logic, so the measure is not taken. The latest branch sets the delay of all the others. A gate over the tap-bank controller's step registers, which stand beside all three tap banks, made a branch 0.5 ns later than any other and took the insertion delay to 3.1 ns at the tree stage, so those 44 registers stay on ``clk``. The SRAM clock pins keep release 2.0's lead of 0.2 ns, because the skew window left by release 2.2 (0.6 against 0.402 ns) belongs to the re-balanced tree. Gating and tree measures are judged on the tree balanced on global routes with the workload's activity, since a placed database has neither the tree nor the hold cells.

Detailed placement places the spare clusters and the revision tie pairs with the design (lp/detail_place.tcl). The clusters have release 2.1's mix, ties and staggered grid of 130 um, so every standard cell lies within 150 um of a cluster. Each pair of ``REVISION`` stands beside its bit of the read-data register, held from repair, which would otherwise merge tie cells whose loads a neighbour serves. The spare check runs on the final layout.

Release 4.0: the 16-tap derivative at 144 MHz
---------------------------------------------

Release 4.0 is release 3.0's function with NTAPS = 16, at 144 MHz and every target of the specification, for terminals that need the longer equalizer. It is a new implementation from synthesis on, in its own outline, and not a drop-in: the outline grows, while the pins keep release 1.0's names, sides and order. ``TAPS`` reads 16 and ``REVISION`` reads 0x0040. The memories are those of every release, because the tap bank holds 576 bits a beam from the start. The patches of t16/ set NTAPS and ``REVISION`` and follow those of eco/sat/, grade/160/, eco/rev/, eco/adapt/ and lp/ on a copy under build/t16/. The flow is release 3.0's with the settings of t16/settings.tcl, on release 1.0's constraints.

Function at 16 taps
~~~~~~~~~~~~~~~~~~~

The reference of the derivative's function is release 3.0's copy at 16 taps. Its bench, coverage and mutants ran on that copy first, with every case written again by the copy's model at 16 taps into tests/cases/t16/ (``make t16-cases``), so that the cases of releases 1.0 to 3.0 stay as they are. The copy matched the model in every case, so the design needed no mend. The patches that depend on NTAPS, release 2.0's staged updater read, one-hot tap selects and round-term staging register, are written for any multiple of four and passed as they are.

The one mend in t16/ is to the mutant cases' generator, which read each phase's result as a pair after release 1.1 had added the clamps and status to it.

The bench gained three things at 16 taps, each seen failing on a bad input (run 37):

* ``TAPS`` and then ``REVISION`` are read in the first access after each reset ends (``rst_n`` alone, ``cfg_rst_n`` alone and both, idle and in traffic), and must read 16 and 0x0040.
* The stall case has a phase at the line rate with a demapper that raises ``sym_ready`` only after it sees ``sym_valid``, in which no sample may wait for ``smp_ready``.
* Two phases of the stall case hold ``sym_ready`` low over a dwell boundary, for 800 and 5,400 cycles. No sample offered at the line rate may wait, and the latency of each symbol must come back to its value before the stall (18 cycles from the ``clk`` edge that takes sample 2n+1 to the edge that transfers symbol n, 21 on a dwell's first symbol) with at least one dwell to go. The engine catches up 266 and 1,802 cycles after the stalls end. ``make t16-stall-bad`` shows the case failing on a stall of 7,000 cycles, which overflows the sample buffer, and on the long stall moved to the last boundary but one.

The workload at 16 taps delivers 4,000 symbols of the measured dwell in exactly 32,000 cycles, and both boundaries take 11 cycles, as at 12 taps.

Size and outline
~~~~~~~~~~~~~~~~

The first full synthesis of the copy at 16 taps (commit 8b8ff80) gave the figures below, beside release 3.0's RTL at 12 taps synthesized against the same 6.944 ns constraints and the plan's estimate. The estimate of 37,500 to 38,500 cells took release 3.0's count at 6.25 ns (31,904) as its base, which is about 1,000 cells above its count at 6.944 ns.

.. list-table::
   :header-rows: 1

   * - At synthesis
     - Release 3.0, 12 taps
     - Release 4.0, 16 taps
     - Growth
   * - cells
     - 30,848
     - 36,713
     - +5,865 (+19%)
   * - registers
     - 2,914
     - 3,264
     - +350
   * - of them tap register, delay line, filter, updater
     - 432, 400, 251, 348
     - 576, 480, 301, 424
     - +144, +80, +50, +76
   * - of them tap-bank controller
     - 318
     - 318
     - none
   * - cell area before scan (um2)
     - 406,311
     - 477,485
     - +17.5%

The outline follows release 1.0's rule: standard cells with scan flops, the spare clusters and ties, and the macros, over the core at 52%, 3:2 on the row and site grid. Release 3.0 carries 59 clusters of 212.28 um2 on release 1.0's core, 33.43 a mm2, and the count on the new core comes from that density (``make t16-size``).

* cells 477,485 um2, scan flops adding 47,378 um2 for 3,264 flops, macros 477,496 um2
* 66 spare clusters, 14,010 um2 (64 were placed)
* core area = 1,016,369 / 0.52 = 1,954,556 um2, width rounded up to the site grid and height to the nearest row

.. list-table::
   :header-rows: 1

   * - Outline of release 4.0
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 1,712.64
     - 1,141.56
     - 1,955,081.32
   * - die
     - 1,732.80
     - 1,164.24
     - 2,017,395.07

The core is 5.3% wider and taller than release 1.0's, and its starting utilization is 51.99%. The placed layout reaches 53.7% and the final one 56.52% (run 37), or 56.56% once the sample port's hold was repaired at the last repair stage (run 38).

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The arrangement is release 1.0's, placed by flow/floorplan.tcl from the outline and the macro sizes with release 1.0's halos and channel. The sample banks stand in the west corners and the history banks on the east edge. The tap-bank stack stays clear of the south-west bank's halo, at x = 506.88 um as in release 1.0, because that bound lies east of the centre. The extra 86 um of width therefore opens between the stack and the history banks, in the centre of the core. The standard cells are placed by the timing-driven placer with no region, and on the placed layout of run 37 the tap register's flops stand above the stack (median at 918, 669 um, a tenth of them in the capture channel), the filter's west of the stack between the south-west sample bank and the delay line (median at 279, 438 um), and the updater's north of the tap register (median at 922, 854 um). The filter is therefore to the west as planned, but the updater sits north of the tap register and not east of it. On the mended RTL the placer arranges the units otherwise (run 42): the tap register's flops at a median of (946, 223) um with 234 of its 576 in the capture channel, the filter's north of them (949, 888 um) and the updater's west of the stack (396, 469 um). Timing closes on both arrangements, so no region was tried.

Pins are placed anew on the new edges by flow/pins_ordered.tcl. It reads each edge's order from release 1.0's pins (west and east from south to north, north from west to east) and gives each group to the pin placer as an ordered group, in release 1.0's regions between the macros. The script reads the order back and stops if an edge differs. Release 1.0's pins stand the same from its grid stage to its final layout, and flow/release_1_0_pins.def holds them as written from that grid stage, which both the flow and the sign-off target read. The floorplan check compares the order on each edge and rejects a copy with ``smp_valid`` and ``smp_ready`` swapped (``make t16-check-floorplan-bad``). The pin table is in *Integration of Neemuch-BEQ*, section Release 4.0.

Clock and power plan
~~~~~~~~~~~~~~~~~~~~

The clock tree is release 3.0's designed structure (flow/clock_trunk.tcl) with its 49 gates within the levels. At 6.944 ns the SRAM read path closes without an early clock, so the SRAM clock pins are balanced with the registers (``macro_clock_lead`` 0) and the whole skew window serves the tree. The placer puts some registers of the tap register and of the updater in the capture channel, across two tap banks from the rest of their gated group, and the branch balance would pay for the detour of such a group on the whole clock. The trunk stage therefore gives the channel registers of each gate a clone of the gate, and clones a gate once more when its other registers span more than 1,000 um, wider than the stack with its halos (``clock_gate_split_span``). On the layout of run 42 that makes 18 clones. The spare clusters and the revision tie pairs are placed with the design as in release 3.0.

The grid keeps its pitches, with Metal5 straps on the macros' Metal4 supply pins by query and TopMetal1 as the supply pins. The sign-off's supply sources follow the new outline: three pairs of the chip's TopMetal2 straps at 400 um, centred on the core, 170.78 um inside its south edge (scripts/supply_sources.py, which gives release 1.0's sources exactly from its grid).

Timing
~~~~~~

The filter's tap multiplexer into its multipliers failed at 16 taps on an early RTL (run 01). Release 2.0's one-hot selects and staged updater read already cut that path, and the copy at 16 taps placed with +0.52 ns of setup slack with ideal clocks, 7.5% of the period, on the error unit's CORDIC and the filter's products. No timing patch was written, so nothing moves the error register and nothing needs a proof against the reference. The routed layout signs off with +0.297 ns of setup slack on the tap accumulate (run 37).

Power
~~~~~

Power on the sustained workload at the typical corner has no goal. The growth that we expected of each unit scales release 3.0's figure (run 34) to 144 MHz (0.9) and, for the filter, updater and tap register, by 16/12, and for the delay line by 24/20.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 3.0, 12 taps, 160 MHz (run 34)
     - Expected at 16 taps, 144 MHz
     - Release 4.0 (run 37)
   * - total
     - 27.96
     - 
     - 27.80
   * - filter
     - 7.32
     - 8.78
     - 8.27
   * - updater
     - 5.94
     - 7.13
     - 5.83
   * - tap register
     - 2.56
     - 3.07
     - 2.31
   * - error unit, CORDIC, slicer
     - 1.10
     - 0.99
     - 0.91
   * - sample buffer (with its SRAMs)
     - 1.61
     - 1.45
     - 1.44
   * - delay line
     - 0.78
     - 0.84
     - 0.85
   * - history buffer (with its SRAMs)
     - 0.78
     - 0.70
     - 0.73
   * - tap-bank controller (with its SRAMs)
     - 0.45
     - 0.41
     - 0.44
   * - clock network, flops, logic, SRAMs
     - 7.00, 7.52, 12.52, 0.92
     - 
     - 6.65, 8.05, 12.27, 0.83

Run 38's layout, with the delay cells of the sample port, draws 27.82 mW. The filter came within 6% of its expected figure. The updater and the tap register grew far less than their multiplier and flop counts would give, and the cause was not traced. The clock network drew 6.65 mW for 350 more registers at 144 MHz, against 7.00 mW in release 3.0 at 160 MHz.

The updater's error-queue gate saved nothing measurable on the updater's line in release 3.0 (-0.03 mW against 0.9 mW expected, run 34). The queue's own 108 flops and four gates draw 0.074 mW at 16 taps and 0.080 mW in release 3.0, against 0.607 mW for the same flops holding through their multiplexers in release 2.2's sign-off table. The gate therefore saves its own flops about 0.5 mW as planned, and the rest of the updater drew about 0.56 mW more on release 3.0's layout than on release 2.2's, which was not traced further.

RTL freeze
~~~~~~~~~~

The first full pass left no check failing that calls for an RTL change (run 37), so the derivative's RTL was frozen as of commit 8b8ff80, the last change to the RTL patches of t16/. The outline above is fixed with it: a core of 1,712.64 x 1,141.56 um and a die of 1,732.80 x 1,164.24 um, 2,017,395 um2. After the freeze an RTL change needs a reason from a report, a review or a failing test. The one change since is the error unit's single read of each register for each symbol (section Adaptation delay), in rtl/ and the patch of the error unit's stages, for the failing ``live_writes`` test (run 41).
