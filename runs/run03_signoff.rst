Run 3: whole sign-off from a clean checkout
===========================================

Run 3 took a clean clone of the project at the commit after 0b4707a, which
gates the 128 breakpoint byte gates of each warp unit behind one store gate and
the hit-queue pointers by their load condition, and ran ``make signoff``
(synthesis, the flow to GDS at 8 threads, the whole sign-off with its record
option, then the project's own checks).

The change came from run 2's power figures. At idle the clock pins of the 256
byte gates toggled in every cycle, and the eight hit queues' pointers were on
the free clock. The change was judged on a trial layout of the same RTL before
this run.

.. list-table:: Trial layout, standard-cell power at TT (project's power check)
   :header-rows: 1

   * - figure
     - run 2
     - store gate only
     - store gate and pointer gates
   * - full load (mW)
     - 12.288
     - 11.708
     - 11.574
   * - quarter rate, ratio
     - 0.410
     - 0.378
     - 0.365
   * - idle, ratio
     - 0.195
     - 0.1505
     - 0.132
   * - flow setup, hold (ps)
     - +14.4, +7.1
     - +17.3, +3.4
     - +13.6, +3.9

Lines of the sign-off report::

    PASS  slack        36 of 36 items passed, 338 s
            setup/func/SS 0.019566 ns, u_bin_update.g_bank[1].u_bank.u_sram.u_macro/rdata_out[35] to u_bin_update.g_bank[6].u_bank.u_sram.u_macro/wdata_in[44]
            hold/func/FF 0.002905 ns, scan_in[6] to u_bin_update.g_bank[2].u_hits.g_entry[2].stored_prim[23]/SI
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 788 s
            all 93.333 % (at least 85), 28 of 30 caught
            control 85 % (at least 70), 17 of 20 caught
    PASS  coverage     3 of 3 items passed, 83 s
            lines 99.043 %, branches 97.761 %
    PASS  drc          3 of 3 items passed, 794 s
    PASS  lvs          7 of 7 items passed, 406 s
    PASS  ir           2 of 2 items passed, 1078 s
            drop/VSS 1.1401 % (at most 2), 7.98 mV at u_warp_x.u_table.u_macro
    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is now the bank read-modify-write from one bank's read data
into another bank's write data through the shared write slots, and the worst hold
path a scan shift path into a hit-queue entry. Hold at 2.9 ps is thin. The record
check had nothing to compare in this first recorded run.

Own checks::

    PASS check-outline
    PASS check-slvt: SLVT 6.9% of cells, at most 28%
    PASS check-xprop: control outputs known from the second edge of reset on
    PASS check-scan: 8 chains shift through
    run         total mW  macro mW  cells mW  ratio  limit
    workload      61.386    49.812    11.574  1.000
    quarter       53.976    49.748     4.228  0.365    0.4
    idle          51.238    49.709     1.529  0.132   0.15
    PASS check-power
    PASS own-checks

The DRC deck ran on 36 of the die's 176 windows, and 38,015 markers in 13 rules
that stock blocks break too were not judged. The SRAM views are typical only, so
power, drop and paths through the SRAMs are estimates. The six-bin stream is
unchanged at 0.986 vertex per cycle and stays open.
