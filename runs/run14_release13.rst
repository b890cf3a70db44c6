Run 14: release 1.3 from a clean checkout
=========================================

Run 14 cloned commit 3b8c0ba into an empty folder, with ``build/`` a new link,
and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It built all four
layouts from the committed sources, signed off each configuration with the
record written, and ran every own check on each layout. It took 4,577 s. Then
``signoff run signoff/binner_low_power.toml --release`` ran in the same
checkout.

Verdicts
--------

::

    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, levels, record
    PASS own-checks
    SIGNOFF PASS binner_chunk_wait: 30 passed; not applicable: antenna, levels, faults, record
    PASS own-checks
    SIGNOFF PASS binner_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS own-checks
    SIGNOFF PASS binner_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL check-power: workload cells 10.577 mW > 9.9 mW, idle cells 1.178 mW > 1.15 mW
    FAIL own-checks: check-power
    make signoff status 2, 4577 s

``record`` is not applicable in a run that writes the record. Every own check
passed on the four layouts except the power-recovered part's ``check-power``,
which fails on its two power targets as in run 13 and stays in as a listed
miss (``signoff/pending``). Its ratios pass (0.111 and 0.347). Make's status
is therefore 2.

The release bars, with the record compared against the rows just written::

    SIGNOFF PASS binner_low_power: 30 passed; not applicable: frozen, antenna, levels, faults

Layouts
-------

The DEF digests of releases 1.0, 1.1 and 1.2 equal those of their releases, so
the comment change of the constraints (design review P3) and the rules shared
by the grade and the part left them as they were. The part's equals run 13's
working build::

    3e5d1527  build/flow/results/6_final.def
    a32e760f  build/eco/chunk_wait/flow/results/6_final.def
    4d54af83  build/binner_1100/flow/results/6_final.def
    b76acec0  build/binner_low_power/flow/results/6_final.def

.. list-table:: Sign-off figures of run 14
   :header-rows: 1

   * - figure
     - ``binner``
     - ``binner_chunk_wait``
     - ``binner_1100``
     - ``binner_low_power``
   * - setup at SS, hold at FF (ps)
     - +40.1, +9.6
     - +37.2, +9.6
     - +17.8, +8.5
     - +30.7, +8.1
   * - placed cells
     - 39,358
     - 39,644
     - 42,495
     - 40,329
   * - sign-off power, SRAMs in it (mW)
     - 60.78, 56.46
     - 60.79, 56.46
     - 67.05, 61.96
     - 60.53, 56.45
   * - static drop, worst rail
     - 1.17%
     - 1.17%
     - 1.28%
     - 1.17%

Releases 1.0 and 1.1 now count the SRAMs at 56.46 mW, the stated 44 mW over
Liberty's 12.46 mW, and the record's ``power_mw`` of both rose from 16.78 and
16.79 mW to 60.78 and 60.79 mW. Their drop is 1.06% on ``VDD`` and 1.17% on
``VSS``, as run 13 read at commit 131556f. The record rows of
``binner_low_power`` are new, and those of the grade are unchanged.

Not checked
-----------

``--release`` ran on the power-recovered part alone; releases 1.0, 1.1 and 1.2
ran it in runs 7, 10 and 12, and their record rows changed only in
``power_mw``. The part has no deliberate fault to plant, since its RTL exists
only as the patched copy under ``build/``. The drc deck ran on 36 of the die's
176 windows, as for every release.
