First routed layout and whole sign-off
======================================

The placed design was taken through the clock tree, repair at both corners, global and detailed routing, antenna repair, fill and the GDS merge, and the whole sign-off ran on it. Every check passed except two::

    FAIL  crossings    rst_n, u_bridge.u_core_rst_sync.stage1_q: matches no crossing that an earlier entry has not taken
    ERROR record       runs/signoff.csv has no row for beq: run once with --record, and commit it

Slow-corner setup slack was +0.142 ns and fast-corner hold +0.051 ns, with 0 router and 0 DRC markers and LVS clean.

- The crossing failure was the order of the entries. The reset entry came first and claimed the path from ``rst_n`` into the bridge's core-reset synchronizer, so the synchronizer entry for it matched nothing. The synchronizer entry now comes first, and a crossings-only run passes.
- The clock tree left the seven SRAM clock pins about 0.25 ns ahead of the flops, against the plan's rule that they are balanced with the register leaves. The skew over all flops and SRAM pins was 0.565 ns of the 0.6 ns allowed, which left no room.
- Two findings on the way to this run were fixed in the flow. Synthesis had left one tie cell driving about 2,700 constant pins through long buffer trees, which broke the slew limit at ``u_bank.u_bank2.u_sram/A_BM[49]`` (0.819 ns against 0.595). Every constant load now gets its own tie cell. Antenna repair had placed decap cells, which break rule M1.b, and the flow now bars them.
