DUGITE-BIN release notes
========================

Release 1.8
-----------

Release 1.8 is ``binner_compact`` with new timing models at SS, TT and FF
(``views/binner_compact/binner_*.lib``), written from release 1.7's layout
(DEF digest 00a03883). The abstract, layout, netlist, parasitics and mode
constraints are release 1.7's; the top replaces only the three models. The
model writer leaves out every path through an arc between two outputs of one
cell, the full adders' ``CON`` to ``SN``, so the setup and hold tables of the
two ports that reach such arcs, ``fc_valid`` and ``vtx_valid``, now come from
the timer (*DUGITE-BIN integration notes*, sections Hand-off views and Release
1.8). The released parts' models are unchanged. The deliverables are those of
release 1.7, built by the same commands, and the part's figures come from
runs 22 and 24 (``runs/run22_compact17.rst``, ``runs/run24_release18.rst``).

The table below gives the largest change against release 1.7's models
(``make release-model-changes``): the setup of ``fc_valid`` and ``vtx_valid``
grows, and nothing else moves. The largest rise, 10.75 ps at SS, is the
rising setup of ``fc_valid``, which release 1.7's model gave short of the
routed block.

.. include:: model_changes_18.rst

Status: in run 24, a clean checkout of commit a7fcb6f, ``make signoff`` gave
SIGNOFF PASS for all seven configurations (30, 30, 29, 29, 29, 30 and 29
checks passed, with the record written, whose rows did not change). Every own
check passed on the seven layouts but ``check-power`` of the three parts with
power targets of 9.9 mW, which fail on them; the compact part's models agree
with the routed block within the own check's 2 ps (port set) and 5 ps (edges
set) at every corner. The compact part's record and release bars then gave
SIGNOFF PASS (30 checks). The DEF digests of all seven layouts equal those of
their releases, the compact part's 00a03883. The six-bin stream (design review
R1) stands in ``signoff/pending`` for the part as for every other, and the mean
arrivals of the two clocks lie 11.4 ps apart at SS, over the specification's
10 ps (design review F8).

Release 1.7
-----------

Release 1.7 is ``binner_compact`` with two repairs, laid out afresh with
release 1.6's flow, floorplan and settings (*DUGITE-BIN specification*,
sections Command sequencer and Compact part):

- An access taken while the automatic clear after a core reset runs now comes
  before every triangle of the new frame. In releases 1.0 to 1.6 ``vtx_ready``
  rises for one cycle as that clear ends, and one triangle enters ahead of a
  waiting write of control, grid, head base, a breakpoint or a table word, a
  flush or a clear. That triangle is binned with the old configuration, left
  out of the flush, sent to head base 0's lists or discarded by the clear.
  Every released part has the fault (``binner``, ``binner_chunk_wait``,
  ``binner_1100``, ``binner_low_power``, ``binner_gated``,
  ``binner_saturate`` and release 1.6's ``binner_compact``), and their RTL
  stays as it is. The repair is ``eco/compact/rtl.patch``, applied to the part's
  copy after the patches of ``eco/gated`` and ``eco/saturate``.
- The SRAMs' setup and hold checks take the same 10% as their delays. The
  constraints of releases 1.0 to 1.6 derate the SRAMs' delays only, so their
  sign-off holds the address, data and enable pins of the ten SRAMs to the
  typical 50 ps at SS and FF. Those parts keep the constraints that they were
  laid out and signed off with.

The deliverables are those of release 1.6, built by the same commands. The
abstract is unchanged and the timing models are new. The part's figures come
from run 22 (``runs/run22_compact17.rst``).

.. list-table:: Release 1.7 against release 1.6 (sign-off; standard-cell power from the own check at TT)
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at SS, hold at FF
     - +35.3 ps, +9.1 ps
     - +31.9 ps, +9.5 ps
   * - worst setup at an SRAM pin at SS, worst hold at FF
     - not run
     - +63.7 ps, +22.3 ps (+68.7 and +27.3 ps without the check derate)
   * - drop on VDD and VSS
     - 0.91%, 1.01%
     - 0.91%, 1.01%
   * - standard-cell power, full load, quarter rate, idle
     - 10.504, 3.435, 0.794 mW
     - 10.502, 3.431, 0.787 mW
   * - the same counted once
     - 7.638, 2.511, 0.610 mW
     - 7.638, 2.508, 0.604 mW

The table below gives the largest change of setup, hold and clock-to-output
against release 1.6's models (``make release-model-changes``). The clock trees
were built again, so every group moves by tens of picoseconds, as between
releases 1.5 and 1.6. The slow model's rising setup of ``fc_valid`` lies
10.75 ps short of the routed block's (*DUGITE-BIN integration notes*, section
Release 1.7); release 1.8 replaces the models.

.. include:: model_changes_17.rst

Status: in run 23, a clean checkout of commit c4837eb, ``make signoff`` gave
SIGNOFF PASS for all seven configurations (30, 30, 29, 29, 29, 30 and 29
checks passed, with the record written). Every own check passed on the seven
layouts but ``check-power`` of the three parts with power targets of 9.9 mW,
which fail on them, and ``check-views`` of the compact part, on the rising
setup of ``fc_valid``. The compact part's record and release bars then gave
SIGNOFF PASS (30 checks). The DEF digests of releases 1.0 to 1.5 are
unchanged, and the compact part's is 00a03883, that of run 22. Timed with the
SRAMs' check derate, the layouts of releases 1.0, 1.2 and 1.4 lose 5.0 ps of
setup and hold at their worst SRAM pins and keep at least +36.4 ps and
+13.1 ps there. The six-bin stream (design review R1) stands in
``signoff/pending`` for the part as for every other, and the mean arrivals of
the two clocks lie 11.4 ps apart at SS, over the specification's 10 ps
(design review F8).


Release 1.6
-----------

Release 1.6 is ``binner_compact`` (*DUGITE-BIN specification*, section
Compact part): release 1.5's function, the register-gated copy with the
saturating counters, synthesized with the register-gated part's settings at
1,000 ps and laid out afresh for a square slot of 121.5 x 121.5 um, 11.2% less
die than release 1.0's. It is a part beside the released ones, with an
abstract of its own. Releases 1.0 to 1.5 are unchanged and are rebuilt by the
same ``make``. The part's figures come from runs 20 and 21
(``runs/run20_compact.rst``, ``runs/run21_release16.rst``).

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - abstract
     - ``build/binner_compact/views/binner.lef``, committed as
       ``views/binner_compact/binner.lef``
     - ``make compact-views``, ``make compact-views-commit``
   * - timing models at SS, TT and FF
     - ``build/binner_compact/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/binner_compact/``
     - ``make compact-views``, ``make compact-views-commit``
   * - layout, netlist, parasitics and mode constraints
     - ``build/binner_compact/views/binner.gds``, ``binner.v``,
       ``binner_*.spef``, ``binner_func.sdc``, ``binner_shift.sdc``
     - ``make compact-views``
   * - sign-off configuration
     - ``signoff/binner_compact.toml`` with ``binner_compact.limits.toml``
     - ``signoff run signoff/binner_compact.toml``

The outline was sized at the part's first synthesis so that the cells with
scan, the 39 spare groups and the ten macros fill 62% of the core (62.26%).
The eight tail banks stand in three columns against the east core edge, and
every pin keeps release 1.0's side, layer, size and order along its edge. The
grid keeps release 1.0's layers and pitches with its upper straps centred on
the core, and the clock trees are built as in the register-gated part. The
integration notes give the pins, the M9 stripes and the drop left to the top
(*DUGITE-BIN integration notes*, section Release 1.6).

.. list-table:: The compact part against releases 1.4 and 1.5 (sign-off; standard-cell power from the own check at TT)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - release 1.6
   * - die area
     - 16,632 um2
     - 16,632 um2
     - 14,762 um2
   * - setup at SS, hold at FF
     - +30.9 ps, +9.9 ps
     - +26.7 ps, +9.9 ps
     - +35.3 ps, +9.1 ps
   * - drop on VDD and VSS
     - 1.05%, 1.15%
     - 1.05%, 1.15%
     - 0.91%, 1.01%
   * - standard-cell power, full load, quarter rate, idle
     - 10.508, 3.489, 0.863 mW
     - 10.509, 3.490, 0.864 mW
     - 10.504, 3.435, 0.794 mW
   * - the same counted once
     - 7.635, 2.539, 0.646 mW
     - 7.635, 2.539, 0.646 mW
     - 7.638, 2.511, 0.610 mW

The table below gives the largest change of setup, hold and clock-to-output
against release 1.5's models (``make release-model-changes``). The ports moved
with the new outline and the trees were built again, so every group moves by
tens of picoseconds.

.. include:: model_changes_16.rst

Status: in run 21, a clean checkout of commit 0ec192e, ``make signoff`` gave
SIGNOFF PASS for all seven configurations (30, 30, 29, 29, 29, 30 and 29
checks passed, with the record written), and every own check passed on the
seven layouts but ``check-power`` of the three parts with power targets of
9.9 mW, which fail on them. The compact part's own power check passed on its
target. Its record and release bars then gave SIGNOFF PASS (30 checks). The
DEF digests of releases 1.0 to 1.5 are unchanged (3e5d1527, a32e760f,
4d54af83, b76acec0, 2676e1d7, 2b9a0df1), and the compact part's is 100cc403,
that of run 20. The six-bin stream (design review R1) stands in
``signoff/pending`` for the part as for every other, and the mean arrivals of
the two clocks lie 12.3 ps apart at SS, over the specification's 10 ps
(design review F8).


Release 1.5
-----------

Release 1.5 is ``binner_saturate`` (*DUGITE-BIN specification*, section
Metal-only change): the register-gated part of release 1.4 with the stall
cycles (0x030) and chunk waits (0x034) counters stopping at 0xFFFF_FFFF
instead of wrapping, made in release 1.4's routed database with 19 of its spare
cells and new wiring on M1 to M4. A clear and a core reset still zero them,
and the other four counters keep wrapping (*DUGITE-BIN interface*, section
Registers). Releases 1.0 to 1.4 are unchanged and are rebuilt by the same
``make``. The part's figures come from runs 18 and 19 (``runs/run18_saturate.rst``,
``runs/run19_release15.rst``).

The part drops into release 1.4's place. Its abstract equals
``views/binner.lef`` byte for byte, and its cells, fill, clock tree, pins and
outline are release 1.4's, so the top swaps only these:

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - timing models at SS, TT and FF
     - ``build/binner_saturate/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/binner_saturate/``
     - ``make saturate-views``, ``make saturate-views-commit``
   * - GDS, merged
     - ``build/binner_saturate/views/binner.gds``
     - ``make saturate-views``
   * - final netlist
     - ``build/binner_saturate/views/binner.v``
     - ``make saturate-views``
   * - parasitics of each corner
     - ``build/binner_saturate/views/binner_slow.spef``, ``binner_typical.spef``,
       ``binner_fast.spef``
     - ``make saturate-views``
   * - constraints of each mode
     - ``build/binner_saturate/views/binner_func.sdc``, ``binner_shift.sdc``
     - ``make saturate-views``
   * - used spares with their functions, and the changed nets
     - ``build/binner_saturate/flow/results/5_1_patch_spares.txt``,
       ``5_1_patch_nets.txt``
     - ``make metal-layout``
   * - mask table
     - ``build/binner_saturate/masks.rst``
     - ``make metal-masks``
   * - sign-off of the part
     - ``build/signoff/binner_saturate/report.json``
     - ``make signoff``
   * - picture of the change
     - ``doc/images/binner_saturate_change.png``
     - ``make metal-picture``

Only these masks differ from release 1.4's, read from the two GDS files. The
router's via cells count on each layer that they draw, and every other layer,
M5 to M9 and V4 to V8 among them, is unchanged.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
     - shapes removed
     - shapes added
   * - M1 drawing
     - 19/0
     - 65
     - 84
   * - M2 drawing
     - 20/0
     - 301
     - 392
   * - V1 drawing
     - 21/0
     - 65
     - 84
   * - V2 drawing
     - 25/0
     - 96
     - 145
   * - M3 drawing
     - 30/0
     - 208
     - 609
   * - V3 drawing
     - 35/0
     - 21
     - 229
   * - M4 drawing
     - 40/0
     - 35
     - 366

Setup at SS is +26.7 ps (release 1.4 +30.9 ps), now on the top bit of the
chunk-wait counter, and hold at FF +9.9 ps as before. Standard-cell power at
TT is 10.509, 3.490 and 0.864 mW at full load, quarter rate and idle, against
release 1.4's 10.508, 3.489 and 0.863 mW, and block power by sign-off 57.99 mW
as before. The full-load target stays listed in ``signoff/pending``. The
table below gives the largest change of setup, hold and clock-to-output against
release 1.4's models (``make release-model-changes``).

.. include:: model_changes_15.rst

Release 1.5 also states how the power figures count the two internal-power
tables of each cell arc (*DUGITE-BIN specification*, section Power-recovered
part). Every figure in these notes counts both, as the targets do. Counted
once, the supply delivers about 27% less standard-cell power at full load
than these figures say, 7.635 mW for this part (``make power-one-rail-all``
gives every layout's). The RTL assertions are now held off until a reset has
been seen, so a simulation from random initial values runs clean (``make
random-start``), and every netlist is unchanged by it.

Status: in run 19, a clean checkout of commit 6f6292b, ``make signoff`` gave
SIGNOFF PASS for all six configurations (30, 30, 29, 29, 29 and 30 checks
passed, with the record written), and every own check passed on the six
layouts but ``check-power`` of the three parts with power targets of their
own, which fail on them. The saturating counters' record and release bars then
gave SIGNOFF PASS (31 checks). The DEF digests of releases 1.0 to 1.4 are
unchanged (3e5d1527, a32e760f, 4d54af83, b76acec0, 2676e1d7). The part's
full-load target and the six-bin stream (design review R1) stand in
``signoff/pending``, so the part is signed off by the sign-off command but
does not meet its full-load target.

Release 1.4
-----------

Release 1.4 is the register-gated part ``binner_gated`` (*DUGITE-BIN
specification*, section Register-gated part): release 1.1's function at
1.0 GHz, with 27 more register clock gates in the RTL and spare cells for a
later change in the metal layers alone. It behaves cycle for cycle as release
1.1 does at its ports. Releases 1.0 to 1.3 are unchanged and are rebuilt by the
same ``make``. Every configuration now reckons sign-off power and drop on its
workload's full-load window (design review V1). The part's figures come from
runs 15 to 17 (``runs/run15_gated.rst``, ``runs/run16_gated_signoff.rst``,
``runs/run17_release14.rst``).

The part drops into release 1.0's slot. Its abstract equals
``views/binner.lef`` byte for byte (``make gated-abstract``), so pins, pin
order, outline, keep-out and supply pins are as before. The top swaps these:

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - timing models at SS, TT and FF
     - ``build/binner_gated/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/binner_gated/``
     - ``make gated-views``, ``make gated-views-commit``
   * - GDS, merged
     - ``build/binner_gated/views/binner.gds``
     - ``make gated-views``
   * - final netlist
     - ``build/binner_gated/views/binner.v``
     - ``make gated-views``
   * - parasitics of each corner
     - ``build/binner_gated/views/binner_slow.spef``, ``binner_typical.spef``,
       ``binner_fast.spef``
     - ``make gated-views``
   * - constraints of each mode
     - ``build/binner_gated/views/binner_func.sdc``, ``binner_shift.sdc``
     - ``make gated-views``
   * - check of the models and the abstract against the part's layout
     - ``build/binner_gated/checks/``
     - ``make gated-own-checks``
   * - sign-off of the part
     - ``build/signoff/binner_gated/report.json``
     - ``make signoff``
   * - layout and clock tree pictures
     - ``doc/images/binner_gated.png``, ``binner_gated_clock.png``
     - ``make gated-picture``, ``make gated-clock-picture``

The netlist and GDS hold 702 spare cells in 39 groups, named ``spare_*``,
with every input tied low and every output open. They draw leakage only and
are counted apart from the part's 40,643 placed cells. The scan chains are the
part's own: chain 0 has 87 flops and chains 1 to 7 have 1,309 each, and the
spare flops are on no chain. Sign-off reads the mean clock arrival at SS as
220.4 ps for ``clk`` and 222.7 ps for ``axi_clk`` (127.1 and 127.2 ps at FF),
and the clock-pin slew at TT as 51.5 ps.

Standard-cell power at TT by place in the clock network, from the project's
power check on the routed netlist (mW, run 13 for release 1.3, run 15 for the
part):

.. list-table::
   :header-rows: 1

   * - class
     - full load, 1.3
     - full load, 1.4
     - idle, 1.3
     - idle, 1.4
   * - tree above the gates
     - 0.656
     - 0.720
     - 0.656
     - 0.720
   * - clock gates
     - 0.225
     - 0.251
     - 0.053
     - 0.060
   * - trees below the gates
     - 0.791
     - 0.864
     - 0.001
     - 0.001
   * - registers, free
     - 0.526
     - 0.065
     - 0.443
     - 0.058
   * - registers behind a gate
     - 3.455
     - 3.703
     - 0.007
     - 0.007
   * - hold buffers
     - 0.046
     - 0.042
     - 0.000
     - 0.000
   * - other logic
     - 4.878
     - 4.863
     - 0.018
     - 0.018
   * - standard cells
     - 10.577
     - 10.508
     - 1.178
     - 0.863

Quarter rate is 3.489 mW, and the idle and quarter ratios are 0.082 and 0.332.
The part meets its idle target of 1.0 mW. It misses its full-load target of
9.9 mW after three measures, because the registers behind the new gates are
clocked in most full-load cycles (the pipeline registers of ``u_tri_setup``
and ``u_coverage`` in 44% of them). The target stands in ``signoff/pending``,
and the own power check fails on it. Block power at TT on the full-load window
is 29.3 mW by the own check and 57.99 mW by sign-off, which lifts each tail
bank to its stated figure. The drop is 1.05% on ``VDD`` and 1.15% on ``VSS``,
as for the other 1.0 GHz layouts.

For the top's timing, the table below gives the largest change of setup, hold
and clock-to-output against release 1.3's models (``make
release-model-changes``). The tree and the placement are new, so the changes
reach 85 ps. Every port still meets its budget in sign-off, and port hold at
FF is +15.0 ps or more (``axi_rst_n``), against release 1.3's +8.1 ps.

.. include:: model_changes_14.rst

Status: in run 17, a clean checkout of commit b2375f7, ``make signoff`` gave
SIGNOFF PASS for all five configurations (30, 30, 29, 29 and 29 checks
passed, with the record written), and every own check passed on the five
layouts but ``check-power`` of the power-recovered part and of the
register-gated part, which fail on their listed power targets. The part's
record and release bars then gave SIGNOFF PASS (30 checks). The DEF digests
of releases 1.0 to 1.3 are unchanged. The part's full-load target and the
six-bin stream (design review R1) stand in ``signoff/pending``, so the part is
signed off by the sign-off command but does not meet its full-load target.

Release 1.3
-----------

Release 1.3 is the power-recovered part ``binner_low_power`` (*DUGITE-BIN
specification*, section Power-recovered part): release 1.1's function,
synthesized and laid out afresh at 1.0 GHz with less standard-cell power.
Releases 1.0, 1.1 and 1.2 are unchanged and are rebuilt by the same ``make``.
Their sign-off now counts each SRAM at or above its stated figure, which
raises their reckoned drop (design review P1). The part's figures come from
run 13 (``runs/run13_low_power.rst``), and run 14
(``runs/run14_release13.rst``), a clean checkout, gave the release's
verdicts.

The part drops into release 1.0's slot. Its abstract equals
``views/binner.lef`` byte for byte (``make low-power-abstract``), so pins, pin
order, outline, keep-out and supply pins are as before. The top swaps these:

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - timing models at SS, TT and FF
     - ``build/binner_low_power/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/binner_low_power/``
     - ``make low-power-views``, ``make low-power-views-commit``
   * - GDS, merged
     - ``build/binner_low_power/views/binner.gds``
     - ``make low-power-views``
   * - final netlist
     - ``build/binner_low_power/views/binner.v``
     - ``make low-power-views``
   * - parasitics of each corner
     - ``build/binner_low_power/views/binner_slow.spef``,
       ``binner_typical.spef``, ``binner_fast.spef``
     - ``make low-power-views``
   * - constraints of each mode
     - ``build/binner_low_power/views/binner_func.sdc``, ``binner_shift.sdc``
     - ``make low-power-views``
   * - check of the models and the abstract against the part's layout
     - ``build/binner_low_power/checks/``
     - ``make low-power-own-checks``
   * - sign-off of the part
     - ``build/signoff/binner_low_power/report.json``
     - ``make signoff``
   * - layout and clock tree pictures
     - ``doc/images/binner_low_power.png``, ``binner_low_power_clock.png``
     - ``make low-power-picture``, ``make low-power-clock-picture``

The scan chains are the part's own: chain 0 has 87 flops and chains 1 to 7
have 1,309 each, so a full load takes 1,309 shift cycles. Every chain is odd
and returns its input inverted. The clock latency that sign-off reads at SS is
223.9 ps against release 1.1's 225.3 ps, and the clock-pin slew at TT is
52.5 ps, because the tree's leaves aim at 80 ps of slew at SS.

Power at TT, from the project's power check on the routed netlist, by the
groups of the power report (mW, estimates, on typical-only SRAM views):

.. list-table::
   :header-rows: 1

   * - group
     - full load, 1.1
     - full load, 1.3
     - quarter rate, 1.1
     - quarter rate, 1.3
     - idle, 1.1
     - idle, 1.3
   * - sequential
     - 4.008
     - 3.981
     - 1.389
     - 1.384
     - 0.449
     - 0.450
   * - combinational
     - 4.958
     - 4.924
     - 1.356
     - 1.324
     - 0.061
     - 0.018
   * - clock network
     - 2.050
     - 1.671
     - 1.161
     - 0.963
     - 0.847
     - 0.710
   * - standard cells
     - 11.015
     - 10.577
     - 3.907
     - 3.671
     - 1.357
     - 1.178
   * - SRAMs, Liberty
     - 18.837
     - 18.819
     - 5.756
     - 5.751
     - 1.289
     - 1.289

The part misses both of its power targets, at most 9.9 mW at full load and
1.15 mW at idle, after three measures. Both stand in ``signoff/pending``, and
the own power check fails on them. The idle and quarter ratios are 0.111 and
0.347. Nearly all of the saving is in the clock network; the registers' own
clock pins, 3.98 mW at full load and 0.45 mW at idle, need a change of the RTL
(specification, section Power-recovered part).

Sign-off's power figure, 60.53 mW at full load, adds the stated SRAM figures
(2 mW per 64x28, 5 mW per 128x64) to Liberty's, so that the static drop (1.17%
on the worst rail) is reckoned above the stated SRAM power. Releases 1.0 and
1.1 now read 1.06% on ``VDD`` and 1.17% on ``VSS`` the same way, against 0.34%
and 0.36% before, which leaves the top 0.94% and 0.83% for its own grid.

For the top's timing, the table below gives the largest change of setup, hold
and clock-to-output against release 1.1's models (``make
release-model-changes``). The tree and the placement are new, so the changes
reach 92 ps. Every port still meets its budget in sign-off, and the top must
time the part with its own models.

.. include:: model_changes_13.rst

Status: in run 14, a clean checkout of commit 3b8c0ba, ``make signoff`` gave
SIGNOFF PASS for all four configurations (30, 30, 29 and 29 checks passed,
with the record written), and every own check passed on the four layouts but
the part's ``check-power``, which fails on its two power targets. The part's
record and release bars then gave SIGNOFF PASS (30 checks). The part's power targets and the six-bin stream (design review R1) stand in
``signoff/pending``, so the part is signed off by the sign-off command but
does not meet its own power targets.

Release 1.2
-----------

Release 1.2 is the 1,100 MHz grade ``binner_1100`` (*DUGITE-BIN
specification*, section Speed grade of 1,100 MHz): release 1.1's function,
synthesized and laid out afresh with ``clk`` at 0.909 ns and ``axi_clk`` at
1.818 ns. Releases 1.0 and 1.1 are unchanged and are rebuilt by the same
``make``. The grade's figures come from run 11 (``runs/run11_grade.rst``), and
run 12 (``runs/run12_release12.rst``), a clean checkout, gave the release's
verdicts.

The grade drops into release 1.0's slot. Its abstract equals
``views/binner.lef`` byte for byte (``make grade-abstract``), so pins, pin
order, outline, keep-out and supply pins are as before. The top swaps these:

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - timing models at SS, TT and FF
     - ``build/binner_1100/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/binner_1100/``
     - ``make grade-views``, ``make grade-views-commit``
   * - GDS, merged
     - ``build/binner_1100/views/binner.gds``
     - ``make grade-views``
   * - final netlist
     - ``build/binner_1100/views/binner.v``
     - ``make grade-views``
   * - parasitics of each corner
     - ``build/binner_1100/views/binner_slow.spef``, ``binner_typical.spef``,
       ``binner_fast.spef``
     - ``make grade-views``
   * - constraints of each mode, at the grade's periods
     - ``build/binner_1100/views/binner_func.sdc``, ``binner_shift.sdc``
     - ``make grade-views``
   * - check of the models and the abstract against the grade's layout
     - ``build/binner_1100/checks/``
     - ``make grade-own-checks``
   * - sign-off of the grade
     - ``build/signoff/binner_1100/report.json``
     - ``make signoff``
   * - layout picture
     - ``doc/images/binner_1100.png``
     - ``make grade-picture``

The scan chains are the grade's own: chain 0 has 87 flops and chains 1 to 7
have 1,309 each, so a full load takes 1,309 shift cycles. Every chain is odd
and returns its input inverted. The clock latency that sign-off reads at SS is
245.5 ps against release 1.1's 225.3 ps, so the models' setup arcs at the pins
shrink and their hold arcs grow by about 20 ps before any change of the paths
themselves.

Block power at TT at 1,100 MHz, from the project's power check on the routed
netlist (estimates, on typical-only SRAM views):

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - SRAMs, Liberty (mW)
     - standard cells (mW)
     - ratio of standard cells to full load
   * - full load, ``test=workload``
     - 33.266
     - 20.568
     - 12.698
     - 1
   * - quarter rate, ``test=quarter``
     - 10.819
     - 6.196
     - 4.623
     - 0.364
   * - idle, ``test=idle``
     - 3.019
     - 1.289
     - 1.730
     - 0.136

Sign-off's power figure, 67.05 mW at full load, adds the stated SRAM figures
(2.2 mW per 64x28, 5.5 mW per 128x64) on top of Liberty's, so that the static
drop (1.28% on the worst rail) is reckoned above the stated SRAM power.

For the top's timing, the tables below give, for each port group and corner, the largest change of setup,
hold and clock-to-output between two sets of models (``make release-model-changes``).
The grade's changes come mostly from its later clock. Release 1.1's changes
against release 1.0 stay within 2 ps.

.. include:: model_changes_12.rst

.. include:: model_changes_11.rst

Status: in run 12, ``make signoff`` gave SIGNOFF PASS for the grade (30
checks passed, the record among them) and for releases 1.0 and 1.1, with every
own check on all three layouts, and the release bars on the grade gave
SIGNOFF PASS. The six-bin stream runs at 0.986
vertex per cycle at the grade's clock, as in release 1.0, and stays open.

Release 1.1
-----------

Release 1.1 adds one read-only register, **chunk waits** at 0x034 (*DUGITE-BIN
interface*, section Registers): the core cycles in which a chunk crossing waits
for a free chunk. It is a functional ECO on release 1.0's routed database, by
the rule of *DUGITE-BIN specification*, section Changes after freeze, and its
figures come from run 9 (``runs/run09_release11.rst``), a clean checkout of
commit 5a824ba. Release 1.1 is commit 7952399, the commit that records run
9; run 10 (``runs/run10_release11_check.rst``), a clean checkout of it, gave
the same verdicts and databases. Every other
behaviour is that of release 1.0.

For the top, the block stays pin-compatible: pins, pin order, outline,
keep-out and supply pins are unchanged, and the abstract built from the
changed layout equals ``views/binner.lef`` byte for byte (``make
eco-abstract``). No top-level floorplan or routing change is needed. What the
top takes anew:

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
   * - timing models at SS, TT and FF
     - ``build/eco/chunk_wait/views/binner_slow.lib``, ``binner_typical.lib``,
       ``binner_fast.lib``, committed under ``views/chunk_wait/``
     - ``make eco-views``, ``make eco-views-commit``
   * - GDS, merged
     - ``build/eco/chunk_wait/views/binner.gds``
     - ``make eco-views``
   * - final netlist
     - ``build/eco/chunk_wait/views/binner.v``
     - ``make eco-views``
   * - parasitics of each corner
     - ``build/eco/chunk_wait/views/binner_slow.spef``, ``binner_typical.spef``,
       ``binner_fast.spef``
     - ``make eco-views``
   * - constraints of each mode
     - ``build/eco/chunk_wait/views/binner_func.sdc``, ``binner_shift.sdc``
       (the same constraints; the resolved files name other reference
       registers)
     - ``make eco-views``
   * - register 0x034 and the narrowed address-error row
     - *DUGITE-BIN interface*, section Registers
     - documents
   * - check of the models and the abstract against the changed layout
     - ``build/eco/chunk_wait/checks/``
     - ``make eco-own-checks``
   * - sign-off of the change
     - ``build/signoff/binner_chunk_wait/report.json``
     - ``make signoff``
   * - layout pictures, the new cells highlighted
     - ``doc/images/binner_chunk_wait.png``, ``binner_chunk_wait_zoom.png``
     - ``make eco-picture``

The abstract ``views/binner.lef`` is not reissued. The timing models are
written from the changed layout, one corner a session, and the views' check
holds every port of each against that layout within 2 ps (port set) and 5 ps
(edge set), as for release 1.0; they were not compared arc by arc with release
1.0's models. Scan chain 5, which holds ``u_csr.head_base``, grew from 1,305 to
1,337 flops; the scan ports are unchanged, and a test program that counts
chain lengths takes the new length.

Status: in run 9, ``make signoff`` gave SIGNOFF PASS for release 1.1's
configuration (30 checks passed; ``frozen`` passed with no release 1.0 cell
moved, 507 added, 221 swept) and for release 1.0's in the same run, and every
own check passed on both layouts. The release bars on the change gave
SIGNOFF PASS (31 checks passed, the record among
them with 24 of 24 figures within their bounds; antenna, levels and faults not
applicable). Setup is +37.2 ps at SS (on the new counter) and hold +9.6 ps
at FF; power and the power ratios are within 0.01 mW of release 1.0's. The
six-bin stream stays open as in release 1.0.

Release 1.0
-----------

Release 1.0 of ``binner`` is the hand-off of the block to the GPU top level. It
is commit 2c3a53f, whose RTL is frozen since commit 47c3a8d, and its figures
come from run 7 (``runs/run07_release.rst``), a clean checkout of that commit.

Deliverables
~~~~~~~~~~~~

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
~~~~~~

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

Both releases rest on the same estimates.

The SRAM views are typical only. Power, the static drop and the timing of
paths that touch an SRAM are therefore estimates at every corner, and so are
the SRAM figures of the integration notes. The parasitics come from one set of
extraction rules, which serves every corner.
