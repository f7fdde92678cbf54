Runs
====

One row for each run that decided something. Slack is at the slow corner with 5% derates and 0.21 ns of setup uncertainty. Before the clock tree, clocks are ideal and hold is not meaningful.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - `01 <01_first_synthesis.rst>`_ first synthesis at both tap counts
     - 458995b
     - synthesis
     -
     -
     -
     -
     -
     - 31,100 cells (NTAPS 12), 36,767 (NTAPS 16)
   * - `02 <02_first_placement.rst>`_ first placement at NTAPS 12
     - d5a70dd
     - detailed placement
     - +0.16
     - 0.00
     - -0.47 (ideal clocks)
     - not routed
     - not routed
     - 946,640 um2 of cells and macros, 54% of the core
