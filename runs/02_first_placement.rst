First placement
===============

The NTAPS 12 netlist was placed on the designed floorplan (1,626.72 x 1,084.86 um core, macros by query, 130 um tap-bank channel), with scan flops swapped in after the floorplan and nine chains stitched by location after global placement. The floorplan check passed every item, and its deliberately bad settings failed.

Timing is from ideal clocks and placement parasitics::

    worst slack max 0.16
    tns max 0.00
    worst slack min -0.47
    u_err.e_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)          6.38    6.22    0.16 (MET)
    u_fir.product_i[1][20]$_DFF_P_/D (sg13g2_sdfrbpq_1) 6.36    6.20    0.16 (MET)

The worst paths end at the error register (the CMA product, rounding and saturation of one cycle) and at the filter's product registers (tap multiplexer into a 12 x 10 multiplier). Both are within the 5% of the period that the trial netlist allows. The margin is thin for the clock tree, which can spend up to 0.6 ns of skew, so these two paths are the first candidates for repair after the tree. Hold is left to the tree and its repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed
     - 34,656 (348 buffers added, 101 resized)
   * - utilization
     - 53.6% (floorplan check), 54.1% after legalization
   * - scan chains
     - eight of 335 or 336 flops on clk, one of 47 on cfg_clk
   * - setup, shift mode
     - +2.58 ns
