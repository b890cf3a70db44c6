Run 4: hold buffers at their cause
==================================

Run 4 is a layout of the RTL of commit 0b4707a, the RTL of run 3, at the frozen
outline (commit f77cea9), from the floorplan to GDS at 4 and 6 threads, with a
timing-only sign-off (``signoff run signoff/binner.toml --only timing``). It
decided the change of commit 5a26c5e.

Run 3 ended with 4,805 hold buffers, 10% of its standard cells, and a sign-off
hold slack of +2.9 ps at FF. Its final database holds 2,894 chains of hold
buffers (a chain is the buffers in series in front of one pin). Walked to their
ends, 1,879 of them end at a scan input (SI) and 165 at a flop's D pin, and the
rest at logic inputs or at the inputs of the bank register files.

The scan-input chains were nearly all a single BUFx2. A typical path (FF,
routed, before the change)::

    u_bin_update.u_list.g_buffer[7].stored[19]/CLK     106.4   (behind its own clock gate)
    ... QN                                              143.8
    hold7899/Y (BUFx2)                                  158.8
    u_bin_update.u_list.g_buffer[0].stored[19]/CLK     128.4   (another gate, one more level)
    library hold time                                     8.2
    slack with the buffer                               +20.4

The chain was stitched by location after global placement, before the tree
existed, so neighbours in a chain sat on different leaves of the tree 5,938
times. Between leaves behind different clock gates the capturing flop's clock
arrived up to 22 ps after the launching one, and a shift path has only the
clock-to-Q delay to cover that, the hold time and the 8 ps uncertainty. The
platform's ``*xp*`` dont-use pattern also bars the HB delay cells, so every
picosecond of hold came from BUFx2 and BUFx4 buffers.

Two changes followed. After the tree is built, ``flow/scan_restitch.tcl``
walks each chain in its stitched order and takes the flops of a leaf net
together the first time that leaf is met. Each chain keeps its flops, its first
flop and its ports, and the leaf changes along the chains fall to 841. The HB
delay cells (RVT) are freed for the hold repair after the tree alone, and are
barred again before any later step, so placement and setup repair never use
them as buffers. A trial that freed them for the whole flow placed 462 of them
as buffers and started the repair after the tree from 3,041 failing setup
endpoints, so it was not kept.

.. list-table:: Before and after (RTL of commit 0b4707a)
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - hold endpoints found after the tree
     - 1,972
     - 889
   * - hold buffers inserted after the tree
     - 3,942
     - 1,065 (all HB)
   * - hold buffers inserted after global routing
     - 868
     - 792
   * - hold buffers in the final database
     - 4,805
     - 1,855
   * - chains ending at scan inputs after the tree
     - 1,879 (at the end of the flow)
     - 155
   * - sign-off setup at SS (ps)
     - +19.6
     - +21.1
   * - sign-off hold at FF (ps)
     - +2.9
     - +9.6

The remaining hold buffers after the tree are mostly on the inputs of the bank
register files (464 chains on ``wdata_in``, 112 on the addresses), whose views
ask for 50 ps of hold at every corner. After global routing the repair still
adds 792 buffers, with the HB cells barred again, to lift shift paths that read
between +5 and +10 ps against the flow's 10 ps hold margin.

The timing-only sign-off passed (slack, electrical, parasitics, corners). The
other checks were not run on this layout. ``make check-scan`` passed on the
final netlist of run 4, whose chains the regrouping changed.
