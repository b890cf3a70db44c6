Run 23: release 1.7 from a clean checkout
=========================================

Run 23 cloned commit c4837eb into an empty folder, with ``build/`` a new link,
and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
``HOME``. It built all seven layouts from the committed sources, signed off
each configuration with the record written, and ran every own check on each
layout. It took 9,492 s, with CI running beside it for its first 728 s. Then
``signoff run signoff/binner_compact.toml --release`` (644 s) ran in the same
checkout. ``make power-one-rail-all`` was not run again, since only the
compact part's layout changed and run 22 gives its single-count figures. The
commits after c4837eb change documents, run records and the record rows only.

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
    SIGNOFF PASS binner_gated: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL check-power: workload cells 10.508 mW > 9.9 mW
    FAIL own-checks: check-power
    SIGNOFF PASS binner_saturate: 30 passed; not applicable: antenna, levels, faults, record
    FAIL check-power: workload cells 10.509 mW > 9.9 mW
    FAIL own-checks: check-power
    SIGNOFF PASS binner_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL check-views: 3 failed
    FAIL own-checks: check-views
    make status 2 after 9492 s

Every own check passed on the seven layouts except ``check-power`` of the
power-recovered part, the register-gated part and the saturating counters,
which fails on the targets listed in ``signoff/pending``, and ``check-views``
of the compact part, which fails on one arc as in run 22::

    FAIL  slow_timing        2 figures beyond 2 ps (port set) or 5 ps (edges set) ['port input setup fc_valid rise by -10.75 ps', 'edges input setup fc_valid rise by -10.28 ps']

The compact part's power check passed on its own target (10.502 mW at full
load against at most 10.508 mW), the test-enable trace passed on all 433 of its
gates, and its bench passed 48 runs from random starts. The record kept the
rows of the six earlier configurations, whose figures did not move, and wrote
those of ``binner_compact`` again.

The release bars of the compact part, with the record compared against the
rows just written and the project bench alone counting for coverage and
mutants (30 of 30 and 18 of 20 caught; the two survivors, a tail bank's
discard term and the command unit's flush-done register, are those of design
review K9, which release 1.4's extra bench catches)::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS binner_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Layouts
-------

The DEF digests of releases 1.0 to 1.5 equal those of their releases, and the
compact part's equals run 22's::

    3e5d1527  build/flow/results/6_final.def
    a32e760f  build/eco/chunk_wait/flow/results/6_final.def
    4d54af83  build/binner_1100/flow/results/6_final.def
    b76acec0  build/binner_low_power/flow/results/6_final.def
    2676e1d7  build/binner_gated/flow/results/6_final.def
    2b9a0df1  build/binner_saturate/flow/results/6_final.def
    00a03883  build/binner_compact/flow/results/6_final.def

.. list-table:: Sign-off figures of run 23
   :header-rows: 1

   * - figure
     - ``binner``
     - ``binner_chunk_wait``
     - ``binner_1100``
     - ``binner_low_power``
     - ``binner_gated``
     - ``binner_saturate``
     - ``binner_compact``
   * - setup at SS, hold at FF (ps)
     - +40.1, +9.6
     - +37.2, +9.6
     - +17.8, +8.5
     - +30.7, +8.1
     - +30.9, +9.9
     - +26.7, +9.9
     - +31.9, +9.5
   * - sign-off power on the full-load window (mW)
     - 58.50
     - 58.51
     - 65.10
     - 58.07
     - 57.99
     - 57.99
     - 57.99
   * - drop on ``VDD`` and ``VSS``
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 1.15%, 1.26%
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 0.91%, 1.01%
   * - standard-cell area after routing (um2)
     - 6,665
     - 6,696
     - 6,959
     - 6,714
     - 6,845
     - 6,845
     - 6,888

The SRAMs' check derate on the released layouts
-----------------------------------------------

The released parts keep constraints without the SRAMs' check derate. On three
of run 23's routed layouts, timed with sign-off's parasitics and constraints
once without the derate and once with ``sram_checks`` 1, over every input pin
of the ten SRAMs, it takes 5.0 ps from the worst setup and hold, and nothing
fails:

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup at an SRAM pin at SS
     - worst hold at an SRAM pin at FF
   * - ``binner`` (release 1.0)
     - +51.7 to +46.7 ps
     - +18.1 to +13.1 ps
   * - ``binner_1100`` (release 1.2)
     - +41.4 to +36.4 ps
     - +20.1 to +15.1 ps
   * - ``binner_gated`` (release 1.4)
     - +49.1 to +44.1 ps
     - +19.2 to +14.2 ps

The layouts of releases 1.1, 1.3 and 1.5 were not timed so.

CI ran on a clean clone of c4837eb with an empty ``HOME``: 31 passed, 0 failed
in 728 s.
