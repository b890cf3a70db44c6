Run 12: release 1.2 from a clean checkout
=========================================

Run 12 built a clean checkout of commit c25c8cc, with ``build`` a link to an
empty folder, and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8"``, then
``signoff run signoff/binner_1100.toml --record`` and ``--release`` on the
grade, each with its own output folder. ``make signoff`` took 117 minutes,
the record run 17 and the release run 19.

The three routed databases equal the earlier ones: release 1.0's DEF digest
(3e5d1527...) matches ``eco/chunk_wait/start.sha256`` and run 9, release 1.1's
(a32e760f...) equals run 9's, and the grade's (4d54af83...) equals run 11's.
The record run wrote the grade's 22 figures unchanged.

Verdicts::

    SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, levels
    PASS own-checks
    SIGNOFF PASS binner_chunk_wait: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks
    SIGNOFF PASS binner_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks
    make signoff status 0
    SIGNOFF PASS binner_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS binner_1100: 30 passed; not applicable: frozen, antenna, levels, faults    (--release)
    PASS  record       24 of 24 items passed, 0 s

The grade's figures are run 11's (``runs/run11_grade.rst``): setup +17.8 ps at
SS, hold +8.5 ps at FF, SLVT 11.4%, idle and quarter ratios 0.136 and 0.364,
drop 1.28%, abstract equal to ``views/binner.lef``.

Not run or not met: the six-bin stream at 0.986 vertex per cycle (listed in
``signoff/pending`` for every release); ``faults`` has nothing to plant in the
grade's or the change's configuration; the drc deck ran on 36 of 176 windows.
