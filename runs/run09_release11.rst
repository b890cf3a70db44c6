Run 9: release 1.0 and the chunk-wait change from a clean checkout
==================================================================

Run 9 took a clean clone of commit 5a824ba into an empty build folder and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``: synthesis and the flow of
release 1.0 to GDS with its views, the chunk-wait change (*DUGITE-BIN
specification*, section Chunk-wait counter) from the patched copy through its
ECO stages to GDS with its views, the sign-off command on both configurations
and the own checks on both layouts. The whole target took 63 minutes and ended
with status 0 (15:34 to 16:37 UTC). It then ran
``signoff run signoff/binner_chunk_wait.toml --release -j 8`` on the same
build, in a folder of its own.

The ECO's first stage checked the rebuilt release database against
``eco/chunk_wait/start.sha256`` (3e5d1527...), which matched, so the change
was built on release 1.0's routed database itself. The changed layout's
``6_final.def`` has the same digest (a32e760f...) as run 8's working build.

Verdicts::

    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, levels, record
    PASS own-checks
    SIGNOFF PASS binner_chunk_wait: 30 passed; not applicable: antenna, levels, faults, record
    PASS eco-abstract: build/eco/chunk_wait/views/binner.lef equals the release's views/binner.lef
    PASS own-checks

With the record option, the record check writes the run's figures to
``runs/signoff.csv`` and compares nothing (not applicable). The rows of
``binner`` came out equal to those of run 6; those of ``binner_chunk_wait``
are new. Release 1.0's configuration planted its three faults (``faults``, 3
of 3 passed: each assertion group failed on its bad input). The chunk-wait
configuration lists no ``[[fault]]``, so ``faults`` is not applicable there:
sign-off plants a fault in a copy of the project's own files, and the change's
RTL exists only as the patched copy under ``build/``.

The change
----------

The patch stage, in the run's log::

    [INFO FLW-0982] u_csr.u_chunk_waits.u_gate.u_icg hangs beside u_csr.u_config_gate.u_icg on clknet_leaf_14_clk
    [INFO FLW-0974] 32 new flops join the chain after u_csr.head_base\[2\]$_DFFE_PP_, before u_csr.head_base\[0\]$_DFFE_PP_
    [INFO FLW-0975] 473 cells copied from the patched netlist, 33 new registers and gates, 1 clock buffers, 221 cells swept
    [INFO FLW-0978] 908 nets touched by the patch, 41155 held
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0977] after the repair: clock arrival of the flops of u_csr.u_chunk_waits.u_gate.u_icg 755.5 to 756.8 ps, of u_csr.u_config_gate.u_icg 752.2 to 753.5 ps
    [INFO FLW-0966] eco routing check: no DRC or antenna violation, no open net
    [INFO FLW-0960] before the eco: setup +24.98 ps at slow, hold +10.17 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO FLW-0961] nothing violates the margins (setup 5 ps, hold 5 ps), so 5_route.odb is 5_3_fillcell.odb unchanged

Sign-off's ``frozen`` check and the goals on its figures::

    PASS  frozen       5 of 5 items passed
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 221 changes
    PASS  goals        7 of 7 items passed
            pass cells_moved: 0 (at most 0)
            pass cells_added: 507 (at most 517)
            pass cells_removed: 221 (at most 221)
            pass nets_rerouted: 1145 (at most 1400)

.. list-table:: Release 1.0 and release 1.1 in run 9
   :header-rows: 1

   * - figure
     - release 1.0 (``binner``)
     - release 1.1 (``binner_chunk_wait``)
   * - cells added, removed, moved, resized
     - n/a
     - 507, 221, 0, 0
   * - nets rerouted
     - n/a
     - 1,145
   * - scan chain lengths
     - 87, 1,304, 1,304, 1,305, 1,304, 1,305, 1,304, 1,305
     - 87, 1,304, 1,304, 1,305, 1,304, **1,337**, 1,304, 1,305
   * - setup at SS (ps), worst path
     - +40.1
     - +37.2, ``u_csr.chunk_wait_q`` to ``u_csr.u_chunk_waits.count[31]``
   * - hold at FF (ps), worst path
     - +9.6, ``u_warp_x.product_base[2]`` to ``product_base[7]/SI``
     - +9.6, the same path
   * - synthesized cells, logic cells placed
     - 34,710; 39,358
     - 35,587; 39,644
   * - standard-cell area (um2)
     - 6,664.7
     - 6,696.2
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
   * - abstract
     - ``views/binner.lef``
     - equal to ``views/binner.lef``
   * - timing models
     - ``views/binner_*.lib``, equal to the rebuilt ones
     - ``views/chunk_wait/binner_*.lib``, equal to the rebuilt ones

The scan shift check compared every chain of both layouts bit for bit (chain
5 of the change: 1,337 flops, 256 bits compared, 0 wrong). Both views' checks
passed: every port of the models against the routed block at SS, TT and FF
within 2 ps (port set) and 5 ps (edge set).

Release bars
------------

``signoff run signoff/binner_chunk_wait.toml --release -j 8 --out
build/so_release`` on the same build took 19 minutes. The record check now
compared the run with the rows that the first run had written::

    PASS  frozen       5 of 5 items passed, 234 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS binner_chunk_wait: 31 passed; not applicable: antenna, levels, faults

Not run
-------

Sign-off's ``--release`` ran on the change's configuration only; release 1.0's
configuration had its release run in run 7, on the same routed database. As in
release 1.0, the DRC deck judged 36 of the die's 176 windows, the SRAM views
are typical only (power, drop and paths through the SRAMs are estimates), and
the six-bin stream stays open at 0.986 vertex per cycle.
