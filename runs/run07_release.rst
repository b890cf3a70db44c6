Run 7: release 1.0 from a clean checkout
========================================

Run 7 took a clean clone of commit 2c3a53f, the commit that records run 6, and
ran ``make signoff`` at 8 threads without the record option, so the record
check compared the run with ``runs/signoff.csv`` from run 6. It then ran
``signoff run signoff/binner.toml --release`` on the same build. The commits
after 47c3a8d change no RTL or constraints, only the export of ``FLOW_HOME`` in
the Makefile, the documents and the records.

The routed database is identical to that of runs 5 and 6 (``6_final.def`` has
the same digest), and so are every figure and the committed views::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        setup/func/SS 0.040106 ns, hold/func/FF 0.009557 ns
    PASS  record       24 of 24 items passed (bench_cycles 8764, recorded as 8764)
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks::

    PASS check-outline
    PASS check-slvt: SLVT 9.2% of cells, at most 28%
    PASS check-xprop
    PASS check-scan: 8 chains shift through
    run         total mW  macro mW  cells mW  ratio  limit
    workload      29.847    18.837    11.010  1.000
    quarter        9.660     5.756     3.904  0.355    0.4
    idle           2.643     1.289     1.354  0.123   0.15
    PASS check-power
    PASS check-views
    PASS own-checks

Release bars::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, levels, faults

As in run 6, the DRC deck judged 36 of 176 windows, the SRAM views are typical
only, and the six-bin stream stays open at 0.986 vertex per cycle.
