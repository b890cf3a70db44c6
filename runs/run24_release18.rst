Run 24: release 1.8 from a clean checkout
=========================================

Run 24 cloned commit a7fcb6f into an empty folder, with ``build/`` a new link,
and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
``HOME``. It built all seven layouts from the committed sources, wrote every
part's views, signed off each configuration with the record written, and ran
every own check on each layout. It took 7,659 s, with CI running beside it
for its first 493 s. Then ``signoff run signoff/binner_compact.toml --release``
(571 s) ran in the same checkout. ``make power-one-rail-all`` was not
run again, since no layout changed. The commits after a7fcb6f change
documents, run records, the record rows and ``tools/README.rst`` only.

Release 1.8 changes the compact part's timing models alone. Commit 353643f
made ``flow/views_timing.tcl`` time the setup and hold tables of the input
ports that reach an arc between two outputs of one cell, where
``VIEWS_PORT_TABLES`` is 1 (the compact part only), and commit a7fcb6f
committed the compact part's models so written from run 22's layout, after
``make compact-views`` had rerun synthesis and found the netlist and the
routed database unchanged.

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
    make status 2 after 7659 s

Every own check passed on the seven layouts except ``check-power`` of the
power-recovered part, the register-gated part and the saturating counters,
which fails on the targets listed in ``signoff/pending``, as in run 23. The
compact part's own checks all passed, the comparison of its timing models with
the routed block among them (below).

The release bars of the compact part, with the record compared against the
rows just written and the project bench alone counting for coverage and
mutants (30 of 30 and 18 of 20 caught; the two survivors, a tail bank's
discard term and the command unit's flush-done register, are those of design
review K9, which release 1.4's extra bench catches)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS binner_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The record wrote the rows of all seven configurations again, and they equal
the committed ones, so ``runs/signoff.csv`` is unchanged.

Layouts
-------

The DEF digests of all seven layouts equal those of their releases; the
compact part's is release 1.7's::

    3e5d1527  build/flow/results/6_final.def
    a32e760f  build/eco/chunk_wait/flow/results/6_final.def
    4d54af83  build/binner_1100/flow/results/6_final.def
    b76acec0  build/binner_low_power/flow/results/6_final.def
    2676e1d7  build/binner_gated/flow/results/6_final.def
    2b9a0df1  build/binner_saturate/flow/results/6_final.def
    00a03883  build/binner_compact/flow/results/6_final.def

The sign-off figures of every configuration equal run 23's
(``runs/run23_release17.rst``). The built models of the six released parts
equal their committed models byte for byte (sign-off ``rebuilt``), and so do
the compact part's, which the views stage wrote with the timer's tables.

The compact part's models
-------------------------

The views stage of the compact part found the cell outputs that start an arc
to another output of their cell, and the ports that reach them, at each
corner (``build/binner_compact/views/timing_slow.log``)::

    [INFO FLW-0944] 1604 cell outputs start an arc to another output of their cell; input ports that reach them: fc_valid vtx_valid; output ports that they reach: none

and timed the eight tables of the two ports at 64 points each. Against the
model writer's own tables, the largest change of each (ps; a change is an
increase everywhere):

.. list-table::
   :header-rows: 1

   * - table
     - SS
     - TT
     - FF
   * - ``fc_valid`` setup, rising data
     - 10.75
     - 5.90
     - 2.46
   * - ``fc_valid`` setup, falling data
     - 0.03
     - 0.03
     - 0.04
   * - ``vtx_valid`` setup, rising and falling data
     - 0.90
     - 0.91
     - 0.92
   * - hold of both ports
     - 0.00
     - 0.00
     - 0.00

The own check of the models against the routed block now passes at every
corner (``build/binner_compact/views/check``)::

    PASS  slow_pins          349 model pins, missing or turned [], extra []
    PASS  slow_arcs          2536 figures, without a model arc [], without a block path []
    PASS  slow_timing        0 figures beyond 2 ps (port set) or 5 ps (edges set) []
    PASS  typical_pins       349 model pins, missing or turned [], extra []
    PASS  typical_arcs       2536 figures, without a model arc [], without a block path []
    PASS  typical_timing     0 figures beyond 2 ps (port set) or 5 ps (edges set) []
    PASS  fast_pins          349 model pins, missing or turned [], extra []
    PASS  fast_arcs          2536 figures, without a model arc [], without a block path []
    PASS  fast_timing        0 figures beyond 2 ps (port set) or 5 ps (edges set) []

``fc_valid``'s setup agrees with the block within 0.01 ps on the port set and
0.47 ps on the edges set at SS. The widest gaps left are those of
``scan_in``'s setup, which the writer gives 1.6 to 1.7 ps (port set) and 3.7
to 3.9 ps (edges set) below the block, within the check's 2 and 5 ps; they
were there in release 1.7 as well.

The cause
---------

On the compact part's routed database (DEF 00a03883, in the working tree
before this run), in one session at SS with the views' constraints:

- ``report_checks -rise_from fc_valid`` gave the worst path through
  ``_63200_`` (``FAx1_ASAP7_75t_R``) from ``A`` to ``CON`` and on through the
  cell's own ``CON`` to ``SN`` arc, to ``u_bin_update.u_chunks.fc_ready``;
- ``set_disable_timing -from CON -to SN`` on that one adder before
  ``write_timing_model`` left the written model byte for byte the same as
  without it;
- with that arc disabled, the block's rising setup of ``fc_valid`` at the
  port set was 201.52 ps against the model's 201.49 ps, where the block with
  the arc reads 212.24 ps.

So the writer follows no path through an arc whose start is a cell output.
The Liberty of ``FAx1`` gives ``SN`` arcs from ``CON`` as
``combinational_rise`` and ``combinational_fall`` under ``when`` conditions.

The released parts' tables
--------------------------

The released parts keep the writer's tables (``VIEWS_PORT_TABLES`` 0; the
views stage warns ``FLW-0949``). ``flow/views_timing.tcl`` was run once more
on each of run 24's routed databases with ``VIEWS_PORT_TABLES=1`` into a
scratch folder, to measure how far the writer's tables lie from the timer's.
Largest increase of a setup table at SS, TT and FF (ps); every hold table
moved by 0.01 ps or less:

.. list-table::
   :header-rows: 1

   * - part
     - ``fc_valid`` setup
     - ``vtx_valid`` setup
   * - ``binner`` (release 1.0)
     - 0.48, 0.49, 0.49
     - 0.70, 0.71, 0.72
   * - ``binner_chunk_wait`` (release 1.1)
     - 0.48, 0.49, 0.49
     - 0.70, 0.71, 0.72
   * - ``binner_1100`` (release 1.2)
     - 0.92, 0.92, 0.93
     - 1.34, 1.35, 1.37
   * - ``binner_low_power`` (release 1.3)
     - 0.75, 0.76, 0.76
     - 1.19, 1.20, 1.21
   * - ``binner_gated`` (release 1.4)
     - 0.95, 0.96, 0.96
     - 0.56, 0.56, 0.57
   * - ``binner_saturate`` (release 1.5)
     - 0.95, 0.96, 0.96
     - 0.56, 0.56, 0.57
   * - ``binner_compact`` (release 1.7's models)
     - 10.75, 5.90, 2.46
     - 0.90, 0.91, 0.92

With ``VIEWS_PORT_TABLES`` 0 the same script gave the committed models of
the six released parts byte for byte on run 23's layouts, at all three
corners, before commit 353643f landed.

Not run
-------

- The stop on an output port that such an arc reaches (``FLW-0943``): no
  layout has one, and no test makes one.
- Release 1.6's compact layout, whose models passed the check in run 21, was
  not built again, so its writer's tables were not timed.
- ``make power-one-rail-all``, since no layout changed.

CI
--

CI on a clean clone of a7fcb6f with an empty ``HOME``: 32 passed, 0 failed in
493 s.
