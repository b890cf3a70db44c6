Run 2: scan output buffers and power ratios
===========================================

Run 2 repeats run 1 with a buffer between each chain's last flop and its
``scan_out`` port, and with the constant outputs and unread inputs listed. The
netlist is the same. ``signoff run signoff/binner.toml --only
timing,layout,logic`` passed every check it ran::

    PASS  structure    7 of 7 items passed, 51 s
    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        36 of 36 items passed, 230 s
            setup/func/SS 0.021664 ns, u_tri_setup.product_x[33] to u_tri_setup.zero
            hold/func/FF 0.009042 ns, u_bin_update.u_list.g_buffer[4].stored[8] to u_bin_update.u_list.first_entry[10]/SI
    PASS  ir           2 of 2 items passed, 605 s
            drop/VSS 1.1394 % (at most 2), 7.98 mV at u_warp_x.u_table.u_macro
    figures: power_mw=55.141 setup_slack_ns=0.021664 hold_slack_ns=0.009042

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - sign-off setup at SS, hold at FF
     - +25.1 ps, +8.9 ps
     - +21.7 ps, +9.0 ps
   * - ports without a buffer
     - 6
     - 0
   * - standard cells after routing
     - 46,740
     - 46,474

The worst setup path is the zero test of the signed area in triangle setup, and
the worst hold path a scan input of the list queue.

Power ratios
------------

The project's power check (``make check-power``) simulated the final netlist of
this run on the three bench runs and reported power at TT with the flow's
parasitics. The windows run from the first to the last vertex accepted, and for
idle over the bench's idle figures.

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - ratio to full load
     - limit
   * - ``test=workload``
     - 62.09
     - 49.81
     - 12.29
     - 1.000
     -
   * - ``test=quarter``
     - 54.78
     - 49.75
     - 5.04
     - 0.410
     - 0.40
   * - ``test=idle``
     - 52.10
     - 49.71
     - 2.39
     - 0.195
     - 0.15

Both ratios miss. At idle 1.72 of the 2.39 mW is clock power: only 505 of the
9,204 flops are clocked, and the floor is the tree that feeds the 384 clock
gates. 256 of those gates are the breakpoint byte gates of the two warp units,
whose clock pins toggle in every cycle although breakpoints change only by
configuration. The next step is a coarse gate ahead of each unit's breakpoint
gates, enabled only while a breakpoint write is pending. The SRAM views are
typical only, so the SRAM figures are estimates, and the activity has no
glitches.

Not run here: DRC, LVS, gate-level simulation of the bench, coverage and
mutants under this layout.
