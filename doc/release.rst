DUGITE-BIN release 1.0
======================

Release 1.0 of ``binner`` is the hand-off of the block to the GPU top level. It
is commit 2c3a53f, whose RTL is frozen since commit 47c3a8d, and its figures
come from run 7 (``runs/run07_release.rst``), a clean checkout of that commit.

Deliverables
------------

Every deliverable is rebuilt by ``make`` from a clean checkout. The abstract
and the timing models are also committed, and sign-off compares them with the
rebuilt ones.

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - GDS, merged
     - ``build/views/binner.gds``
     - ``make views``
   * - abstract
     - ``build/views/binner.lef``, committed as ``views/binner.lef``
     - ``make views``, ``make views-commit``
   * - timing models at SS, TT and FF
     - ``build/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/``
     - ``make views``, ``make views-commit``
   * - final netlist
     - ``build/views/binner.v``
     - ``make views``
   * - parasitics of each corner
     - ``build/views/binner_slow.spef``, ``binner_typical.spef``,
       ``binner_fast.spef``
     - ``make views``
   * - constraints of each mode
     - ``build/views/binner_func.sdc``, ``binner_shift.sdc``
     - ``make views``
   * - check of the models and the abstract against the routed block
     - ``build/views/check/``
     - ``make check-views``
   * - sign-off of the block
     - ``build/signoff/binner/report.json``
     - ``make signoff``
   * - release bars
     - ``build/signoff/binner/report.json``
     - ``signoff run signoff/binner.toml --release``
   * - layout picture
     - ``build/flow/pictures/6_final.png``, committed as
       ``doc/images/binner_final.png``
     - ``make picture PICTURE_DEF=build/flow/results/6_final.def``

``make signoff`` runs synthesis, the flow to GDS with the timing ECO stage, the
views, the sign-off command and the project's own checks, the check of the
views among them. The register-file and 64 x 28 SRAMs have no layout in the
kit, so their cells in the GDS are empty and the top must merge the foundry's
views of them.

Status
------

``make signoff`` on a clean checkout gave SIGNOFF PASS (30 checks passed, the
record among them, 4 not applicable), and every own check passed, the check of
the hand-off views among them. ``signoff run signoff/binner.toml --release``
then gave SIGNOFF PASS (30 checks passed). The figures are in the README and in
*DUGITE-BIN integration notes*.

One case stays open, in ``signoff/pending`` under a key of the project's own:
the stream in which every triangle touches six bins runs at 0.986 vertex per
cycle against the specification's 1.0, because each 63 primitives of a bin add
a link entry that does not fit the two-entry list port (design review item
R1). The block is therefore not fully signed off. Other weaknesses that the top
should know are listed in the design review and the integration notes.

Estimates
---------

The SRAM views are typical only. Power, the static drop and the timing of
paths that touch an SRAM are therefore estimates at every corner, and so are
the SRAM figures of the integration notes. The parasitics come from one set of
extraction rules, which serves every corner.
