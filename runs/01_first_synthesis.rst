First synthesis at both tap counts
==================================

The full RTL was synthesized at the slow corner with every register kept under its RTL name, once at NTAPS 16 and once at NTAPS 12, to set the tap count that comes nearest the 32,000 cells of the plan.

.. list-table::
   :header-rows: 1

   * - NTAPS
     - Cells
     - Registers
     - Cell area (um2)
     - Core at 52% (um)
   * - 12
     - 31,100
     - 2,731
     - 399,775
     - 1,626.72 x 1,084.86
   * - 16
     - 36,767
     - 3,029
     - 466,317
     - 1,688.16 x 1,126.44

At NTAPS 16 the updater and the filter each hold 16 multipliers and make up about 60% of the logic. NTAPS 12 is 900 cells under the plan and NTAPS 16 is 4,767 over it, so the RTL default is now 12 and the test cases were regenerated for it. Both tap counts pass every bench run against the model. The NTAPS 16 placement of an earlier RTL missed setup by 0.31 ns on the filter's tap multiplexer into its multipliers, a path that NTAPS 12 shortens.
