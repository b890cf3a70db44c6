Run 6: SIGNOFF PASS on the closure RTL from a clean checkout
============================================================

Run 6 took a clean clone of commit 47c3a8d, which moves the checkers of the
SRAM gate enables and of the operand isolation from the testbench into the RTL
as assertions, and ran ``make signoff`` at 8 threads with the record option
(synthesis, the flow to GDS with the timing ECO stage, the views, the whole
sign-off, then the project's own checks). It took 29 minutes.

The routed database is identical to that of run 5 (``6_final.def`` has the same
digest), since assertions do not reach the netlist, and the views that run 5's
layout committed were rebuilt equal. Lines of the sign-off report::

    PASS  rebuilt      views/binner.lef equals build/views/binner.lef;
                       0 entries differ in each of the three timing models
    PASS  design       14 of 14 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.040106 ns, u_tri_setup.factor[35]/QN to u_tri_setup.partial_low[73]/D
            hold/func/FF 0.009557 ns, u_warp_x.product_base[2]/QN to u_warp_x.product_base[7]/SI
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
    PASS  coverage     lines 100 %, 1058 of 1058; branches 99.757 %, 410 of 411
            not rtl/bin_scheduler.sv:118 (cond_then)
    PASS  drc          0 violations; the deck ran on 36 of the die's 176 windows
    PASS  lvs          7 of 7 items passed
    PASS  ir           drop/VDD 0.34443 % (2.41 mV), drop/VSS 0.36229 % (2.54 mV at u_warp_x.u_table.u_macro)
    PASS  power        total 16.78 mW on the run test=workload, mode func, corner TT
    PASS  goals        die_area_um2 16632 (at least 16620, at most 16645)
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check wrote the run's figures to ``runs/signoff.csv`` and compared
nothing, as the record option does. The two coverage exclusions took 4 of 585
points (the unreachable default arms of the ``csr`` sequencer and of the
``bin_command`` state). The exclusion text of ``csr`` also matches two
reached default arms, which the check counts as left out.

Own checks, all passed::

    PASS check-outline
    PASS check-slvt: SLVT 9.2% of cells, at most 28%
    PASS check-xprop: control outputs known from the second edge of reset on, response valids from the third
    PASS check-scan: 8 chains shift through
    run         total mW  macro mW  cells mW  ratio  limit
    workload      29.847    18.837    11.010  1.000
    quarter        9.660     5.756     3.904  0.355    0.4
    idle           2.643     1.289     1.354  0.123   0.15
    PASS check-power
    PASS check-views
    PASS own-checks

.. list-table:: Run 3 against run 6
   :header-rows: 1

   * - figure
     - run 3
     - run 6
   * - sign-off setup at SS, hold at FF (ps)
     - +19.6, +2.9
     - +40.1, +9.6
   * - block power at TT, full load, quarter rate, idle (mW)
     - 61.4, 54.0, 51.2
     - 29.8, 9.7, 2.6
   * - standard-cell power ratios, quarter rate and idle
     - 0.365, 0.132
     - 0.355, 0.123
   * - static drop, worst rail
     - 1.14%
     - 0.36%
   * - synthesized cells, placed cells
     - 34,891, 46,913
     - 34,710, 39,358
   * - hold buffers
     - 4,805
     - 1,151

Power, drop and paths through the SRAMs are estimates, since the SRAM views
are typical only. The DRC deck judged 36 of 176 windows, and 38,584 markers in
14 rules that stock blocks break too were not judged. The six-bin stream stays
at 0.986 vertex per cycle and is listed in ``signoff/pending``.

Release bars
------------

``signoff run signoff/binner.toml --release`` then ran in the same checkout on
the same build, and compared the figures with the record that the first run
had written::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, levels, faults
