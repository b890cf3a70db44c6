Run 21: release 1.6 from a clean checkout
=========================================

Run 21 cloned commit 0ec192e into an empty folder, with ``build/`` a new link,
and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
``HOME``. It built all seven layouts from the committed sources, signed off
each configuration with the record written, and ran every own check on each
layout. It took 6,958 s. Then ``signoff run signoff/binner_compact.toml
--release`` (443 s) and ``make power-one-rail-all`` (110 s) ran in the same
checkout. The commits after 0ec192e change documents and run records only.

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
    PASS own-checks
    make status 2 after 6958 s

Every own check passed on the seven layouts except ``check-power`` of the
power-recovered part, the register-gated part and the saturating counters,
which fails on the targets listed in ``signoff/pending``. Their ratios pass.
The compact part's power check passed on its own target, 10.504 mW at full
load against at most 10.508 mW. The test-enable trace passed on every layout
(405, 406, 406, 406, 433, 433 and 433 gates), the floorplan check of the
compact part held its square outline, 62.26% utilization with its 702 spare
cells and each edge's pin order against ``views/binner.lef``, and its bench
passed 48 runs from random starts. The record kept the rows of the six earlier
configurations, whose figures did not move, and added those of
``binner_compact``.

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
compact part's equals run 20's::

    3e5d1527  build/flow/results/6_final.def
    a32e760f  build/eco/chunk_wait/flow/results/6_final.def
    4d54af83  build/binner_1100/flow/results/6_final.def
    b76acec0  build/binner_low_power/flow/results/6_final.def
    2676e1d7  build/binner_gated/flow/results/6_final.def
    2b9a0df1  build/binner_saturate/flow/results/6_final.def
    100cc403  build/binner_compact/flow/results/6_final.def

.. list-table:: Sign-off figures of run 21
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
     - +35.3, +9.1
   * - sign-off power on the full-load window (mW)
     - 58.50
     - 58.51
     - 65.10
     - 58.07
     - 57.99
     - 57.99
     - 58.00
   * - drop on ``VDD`` and ``VSS``
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 1.15%, 1.26%
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 0.91%, 1.01%
   * - standard-cell power at TT, both tables: full load, quarter rate, idle (mW)
     - 11.010, 3.904, 1.354
     - 11.015, 3.907, 1.357
     - 12.698, 4.623, 1.730
     - 10.577, 3.671, 1.178
     - 10.508, 3.489, 0.863
     - 10.509, 3.490, 0.864
     - 10.504, 3.435, 0.794
   * - the same with the ``VDD`` tables alone (``make power-one-rail-all``)
     - 7.942, 2.794, 0.951
     - 7.946, 2.797, 0.954
     - 9.149, 3.289, 1.195
     - 7.663, 2.639, 0.826
     - 7.635, 2.539, 0.646
     - 7.635, 2.539, 0.646
     - 7.638, 2.511, 0.610
   * - die area (um2)
     - 16,632
     - 16,632
     - 16,632
     - 16,632
     - 16,632
     - 16,632
     - 14,762
   * - mutants caught, with the configuration's extra bench where it names one
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The compact part's worst paths are those of run 20: setup on
``u_tri_setup.partial_low[26]`` to ``u_tri_setup.zero`` at SS and hold on
``s_axi_wdata[8]`` to ``u_axi_slave.access_wdata[8]`` at FF, and its global
route left the 13 gcell edges over the derated capacity of run 20, every one
with free tracks.

CI ran on clean clones with an empty ``HOME``: at commit 99aaec2, the
layout's inputs as released, 29 passed, 0 failed in 567 s, and at commit
96de7e3, this record's first commit, 29 passed, 0 failed in 293 s.
