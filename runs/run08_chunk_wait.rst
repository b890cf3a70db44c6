Run 8: the chunk-wait change on release 1.0's layout
====================================================

Run 8 built the change ``chunk_wait`` (*DUGITE-BIN specification*, section
Chunk-wait counter) in the working build folder at commit 2ae9ae8, with
``make eco-layout``, ``make eco-views`` and ``make eco-own-checks`` at 8
threads, and judged it with parts of the sign-off command. The start database
was release 1.0's, rebuilt by ``make`` with the digest that
``eco/chunk_wait/start.sha256`` records. The whole chain from the patched
copy to the GDS took about 2 minutes.

Patch
-----

The patch stage copied 473 cone cells, made 32 scan flops and a clock gate,
added one clock buffer and swept 221 cells of the old cones::

    [INFO FLW-0982] u_csr.u_chunk_waits.u_gate.u_icg hangs beside u_csr.u_config_gate.u_icg on clknet_leaf_14_clk
    [INFO FLW-0974] 32 new flops join the chain after u_csr.head_base\[2\]$_DFFE_PP_, before u_csr.head_base\[0\]$_DFFE_PP_
    [INFO FLW-0975] 473 cells copied from the patched netlist, 33 new registers and gates, 1 clock buffers, 221 cells swept
    [INFO FLW-0978] 908 nets touched by the patch, 41155 held
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0977] after the repair: clock arrival of the flops of u_csr.u_chunk_waits.u_gate.u_icg 755.5 to 756.8 ps, of u_csr.u_config_gate.u_icg 752.2 to 753.5 ps
    [INFO FLW-0979] 48173 fillers taken out, 47686 put back
    [INFO FLW-0966] eco routing check: no DRC or antenna violation, no open net
    [INFO FLW-0960] before the eco: setup +24.98 ps at slow, hold +10.17 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO FLW-0961] nothing violates the margins (setup 5 ps, hold 5 ps), so 5_route.odb is 5_3_fillcell.odb unchanged

A first version hung the new gate on the nearest clock leaf. Its flops were
then clocked 75 ps after those of the other counters (826 against 757 ps),
because the release's gates sit a level higher in the tree. The gate now hangs
where the nearest release gate on the same clock hangs.

The scan chains of the changed layout have 87, 1,304, 1,304, 1,305, 1,304,
1,337, 1,304 and 1,305 flops (``make eco-own-checks``, check-outline). The
chain that holds ``u_csr.head_base`` took the 32 new flops.

Sign-off, in parts
------------------

``signoff run signoff/binner_chunk_wait.toml --only frozen,equiv,goals``::

    PASS  equiv        6 of 6 items passed, 87 s
    PASS  frozen       5 of 5 items passed, 101 s
            pass cells_moved: 0 (at most 0)
            pass cells_added: 507 (at most 517)
            pass cells_removed: 221 (at most 221)
            pass nets_rerouted: 1145 (at most 1400)
    figures: cells_added=507 cells_removed=221 cells_resized=0 cells_moved=0 nets_rerouted=1145

The goals ``bench_vertex_rate`` and ``die_area_um2`` had no figure in that
partial run and were not judged. ``--only rtl`` on the first build of the
layout (scan chain after ``u_csr.wait_count``) passed, with 112 of 29,174
compare points resting on random runs.

``--only timing,layout,lock,rebuilt`` (-j 8) passed all 16 checks that ran::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  routing      6 of 6 items passed, 342 s
    PASS  power        4 of 4 items passed, 402 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    figures: die_area_um2=16632 core_area_um2=16068 cell_area_um2=6696.2 wire_length_um=2.662e+05 power_mw=16.788 period_ns=1 setup_slack_ns=0.037183 hold_slack_ns=0.009557

``--only design,bench,coverage,mutants`` on the patched copy passed (bench 16
of 16, lines 100%, branches 99.76%, mutants 30 of 30 and 20 of 20), before the
bench patch's last form was committed with the same content.

.. list-table:: Release 1.0 and the change, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0 (run 7)
     - chunk_wait (run 8)
   * - setup at SS, hold at FF (ps)
     - +40.1, +9.6
     - +37.2, +9.6
   * - block power, sign-off window (mW)
     - 16.783
     - 16.788
   * - own power check, full load, quarter, idle (mW)
     - 29.847, 9.660, 2.643
     - 29.852, 9.663, 2.647
   * - standard-cell ratios, quarter and idle
     - 0.355, 0.123
     - 0.355, 0.123
   * - SLVT share
     - 9.2%
     - 9.2%

Every own check passed on the changed layout: outline, SLVT share, four-state
reset, scan shift through every chain, power ratios, the views' check and the
compare of the abstract with the release's (``PASS eco-abstract``). CI
(``.ci/run`` with an empty environment in a clean clone of 2ae9ae8) passed in
14 min, with the patched copy's model and bench and both bench engines in it.

Not run
-------

No clean-checkout ``make signoff`` of both configurations ran, and neither did
``--release`` on the change. The sign-off checks gatesim, size, structure,
crossings, drc, lvs and faults have not run on the change, and the record has
no rows for it. The clean run was started on commit 2ae9ae8 and stopped
unfinished. Release 1.1 is therefore not made.
