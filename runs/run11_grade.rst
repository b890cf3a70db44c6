Run 11: the 1,100 MHz grade
===========================

Run 11 built the speed grade ``binner_1100`` (*DUGITE-BIN specification*,
section Speed grade of 1,100 MHz) in the working build folder at commit
0317c09, with ``make grade-views-commit`` and ``make grade-signoff`` at 8
threads, and then ``signoff run signoff/binner_1100.toml --record``. Synthesis
of the patched copy at 909 ps took 18 s and each layout from the netlist to the
GDS about 5 minutes.

Failing paths
-------------

Release 1.1's own layout, read at 0.909 ns, misses at 252 of 19,735 setup
endpoints at SS (sign-off of run 10 less 91 ps). The worst are triangle setup,
the coverage lanes and the chunk-wait counter's increment::

    -53.8  u_csr.chunk_wait_q/QN to u_csr.u_chunk_waits.count[31]/D
    -50.8  u_tri_setup.factor[35]/QN to u_tri_setup.partial_low[73]/D
    -47.0  u_coverage.group_factor[1]/QN to u_coverage.row_step[24]/D
    -45.6  u_tri_queue.shown_slot[0]/QN to u_coverage.g_lane[7].value[23]/D
    -39.3  u_bin_update.g_bank[7].u_bank.u_sram.u_macro/rdata_out[34]
           to u_bin_update.g_bank[5].u_bank.u_sram.u_macro/wdata_in[16]

The last is the write-slot path across the bank array, from one bank's read
data to another bank's write data.

Fix
---

Every class is logic that synthesis mapped for 1,000 ps, so the grade starts
from a synthesis of the patched copy at 909 ps with the same script. Its
estimate met 909 ps with 1 ps to spare (36,886 cells, 5,795.8 um2, 13.5% SLVT,
against 35,587 cells and 5,661.0 um2 at 1,000 ps). The flow then ran with
release 1.0's settings, the hold repair of the ECO stage limited to ends below
the margin. After the tree, repair started from 9,019 failing endpoints, the
worst on the scan enable (free in the flow's constraints, with 379 ps inside),
and ended with none::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -103.760 |  -480837.0 |   9019 | ...stored[3]/SE
    final |    1695 |   28032 |     2270 |      0 |    39 |    +0.5% |   10.154 |        0.0 |      0 | u_tri_setup.flip/D
    [INFO RSZ-0032] Inserted 619 hold buffers.
    [INFO FLW-0960] before the eco: setup +14.16 ps at slow, hold +8.88 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

The first layout left the pins to the pin placer. Sign-off's ``slack`` passed
on it (setup +25.4 ps at SS, hold +9.2 ps at FF), but its abstract differed
from ``views/binner.lef`` in the places of most pins, so the grade could not
drop into release 1.0's slot. The grade's flow configuration now puts every
signal pin back at the release abstract's place before global placement
(``flow/pins_release.tcl``), and the abstract then equalled
``views/binner.lef`` byte for byte. Setup fell to +17.8 ps, because the pin
placer had put the pins where the grade's own placement wanted them.

.. include:: ../doc/grade_classes.rst

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.1 (run 10)
     - grade, pins by the pin placer
     - grade, release pins (run 11)
   * - period
     - 1.000 ns
     - 0.909 ns
     - 0.909 ns
   * - setup at SS
     - +37.2 ps (-53.8 at 0.909 ns)
     - +25.4 ps
     - +17.8 ps
   * - hold at FF
     - +9.6 ps
     - +9.2 ps
     - +8.5 ps
   * - synthesized, placed cells
     - 35,587, 39,644
     - 36,886, 43,376
     - 36,886, 42,495
   * - SLVT share
     - 9.2%
     - 12.6%
     - 11.4%
   * - cell area, utilization
     - 6,696.2 um2, 57.4%
     - not read
     - 6,958.5 um2, 59.0%
   * - abstract
     - equal to ``views/binner.lef``
     - pins differ
     - equal to ``views/binner.lef``

Sign-off
--------

``make grade-signoff`` ran the whole sign-off and the own checks. Every check
passed except ``record``, since ``runs/signoff.csv`` had no row of the new
level yet::

    PASS  slack        36 of 36 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 924 s
    PASS  power        4 of 4 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1099 s
            pass drop/VDD: 1.1596 % (at most 2), 8.12 mV at u_warp_x.u_table.u_macro (39.994, 73.824)
            pass drop/VSS: 1.2774 % (at most 2), 8.94 mV at u_warp_x.u_table.u_macro (39.994, 73.44)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL binner_1100 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The worst setup path at SS runs from ``u_coverage.group_factor[17]`` to
``u_coverage.row_step[48]`` (+17.8 ps) and the worst hold at FF is
+8.5 ps. Port paths keep +57.7 ps or more of setup at SS. Clock slew at TT is
30.5 ps and the port registers lie within 10.5 ps of the mean arrival.

The own checks all passed. The scan chains hold 87 and seven times 1,309
flops, every chain shifts through, and SLVT takes 11.4% of the cells::

    run         total mW  macro mW  cells mW  ratio  limit
    workload      33.266    20.568    12.698  1.000
    quarter       10.819     6.196     4.623  0.364    0.4
    idle           3.019     1.289     1.730  0.136   0.15
    PASS check-power
    PASS fast_timing        0 figures beyond 2 ps (port set) or 5 ps (edges set) []
    PASS grade-abstract: build/binner_1100/views/binner.lef equals release 1.0's views/binner.lef

The idle ratio rose from 0.123 to 0.136, against 0.15. Idle standard-cell
power rose by 27% (1.357 to 1.730 mW) and full load by 15%, since idle power
is mostly the tree up to the gates and leakage, and the grade has 2,851 more
cells than release 1.1's layout.

.. image:: ../doc/images/binner_1100.png
   :width: 640
   :alt: routed layout of the 1,100 MHz grade

Not run or not met
------------------

The six-bin stream runs at 0.986 vertex per cycle at the grade's clock too, as
in release 1.0. ``faults`` has nothing to plant, since the grade's RTL exists
only as the patched copy under ``build/``. The drc deck ran on 36 of 176
windows. Power, drop and SRAM paths rest on typical-only SRAM views.
