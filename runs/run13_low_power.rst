Run 13: the power-recovered part
================================

Run 13 built the power-recovered part ``binner_low_power`` (*DUGITE-BIN
specification*, section Power-recovered part) in the working build folder,
at 8 threads, and signed it off with ``signoff run
signoff/binner_low_power.toml``. The trial layouts went to the GDS at 4 to 6
threads from the same netlist, with their flow settings in a scratch folder,
each followed by the own power check and ``make power-split``. A layout took
about two minutes and the power check with its split about four. The same
run took ``signoff run --only power,ir`` on releases 1.0 and 1.1 at commit
131556f, with the stated SRAM figures added.

Cause
-----

Release 1.1's split (``make eco-power-split``) put 0.792 mW of its 1.357 mW at
idle in the tree above the clock gates, and 0.443 mW in the 369 registers that
no gate stops. A fresh layout with release 1.0's settings was worse at idle
(1.513 mW), since its tree above the gates took 0.942 mW, 163 buffers against
94. Its leaves aimed at 37.5 ps of slew, the platform's pace, and the tree
builder reported 226.3 to 252.2 ps of latency, 26.0 ps of skew, 45.6 ps of
slew at the worst register and 20,453 um of clock wire. The RVT registers and
gates draw almost the same clock-pin energy up to 80 ps of slew, so the tree
could afford fewer buffers.

Fix
---

Three measures were taken in turn: leaves at 80 ps of slew, synthesis with a
price on power (130 inferred gates, not kept), and power priced in placement,
the tree and repair from the workload's dump of the ports. The last lines up
each gate's registers and gives the tree above the gates its fewest buffers.
Each stage that prices power logs it::

    [INFO FLW-0980] power priced as /work/main/tools/power_test.tcl sets

The tree builder then reported 207.0 to 243.6 ps of latency, 36.7 ps of skew,
79.6 ps of slew at the worst register and 16,706 um of clock wire.

.. list-table:: Standard-cell power at TT by class, full load / idle (mW)
   :header-rows: 1

   * - class
     - release 1.1
     - fresh, release settings
     - slew 80 ps
     - priced, random inputs
     - priced, workload (as built)
   * - tree above the gates
     - 0.792 / 0.792
     - 0.942 / 0.942
     - 0.691 / 0.691
     - 0.697 / 0.697
     - 0.656 / 0.656
   * - clock gates
     - 0.235 / 0.053
     - 0.227 / 0.053
     - 0.242 / 0.053
     - 0.223 / 0.053
     - 0.225 / 0.053
   * - trees below the gates
     - 1.022 / 0.002
     - 0.981 / 0.002
     - 0.868 / 0.001
     - 0.789 / 0.001
     - 0.791 / 0.001
   * - registers, free
     - 0.527 / 0.443
     - 0.528 / 0.445
     - 0.525 / 0.443
     - 0.527 / 0.444
     - 0.526 / 0.443
   * - registers behind a gate
     - 3.481 / 0.007
     - 3.470 / 0.007
     - 3.467 / 0.007
     - 3.459 / 0.007
     - 3.455 / 0.007
   * - hold buffers
     - 0.071 / 0.000
     - 0.072 / 0.000
     - 0.051 / 0.000
     - 0.078 / 0.000
     - 0.046 / 0.000
   * - other logic
     - 4.886 / 0.061
     - 4.918 / 0.065
     - 4.951 / 0.064
     - 4.858 / 0.030
     - 4.878 / 0.018
   * - standard cells
     - 11.015 / 1.357
     - 11.138 / 1.513
     - 10.795 / 1.260
     - 10.631 / 1.232
     - 10.577 / 1.178

The trials that were not kept are in the specification's table and text:
leaves at 60 ps, synthesis with a price on power (10.719 / 1.256 mW at 60 ps),
downsizing by ``repair_timing -recover_power`` at a density of 0.70
(11.249 / 1.652 mW), a double-spaced rule on the whole tree (no change), trees
without ``BUFx12_ASAP7_75t_L`` (10.983 / 1.405 mW at the platform's slew) or
without ``BUFx4_ASAP7_75t_L`` (10.856 / 1.272 mW), a density of 0.72
(10.801 / 1.380 mW), leaves at 100 ps (10.693 / 1.207 mW) and a price of power
of 5% (10.677 / 1.195 mW). Global placement without timing stopped at the tree
(FLW-0960, a chain not ending at its scan-out buffer).

The design review of this layout (rows L1 to L10) asked for two changes. The
timing ECO stage had passed the database through at +6.13 ps of hold, below
the part's 6 ps goal plus the port paths' few ps, so its hold margin is now
8 ps for the part (L3). It then added one hold buffer::

    [INFO FLW-0960] before the eco: setup +24.99 ps at slow, hold +6.13 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO FLW-0960] after the eco: setup +24.99 ps at slow, hold +8.91 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

Leaves aimed at 75 ps (L7) gave a tree above the gates of 0.797 mW, 10.780 mW
at full load and 1.327 mW at idle, so the aim stayed at 80 ps. The layout as
built is the first one with the 8 ps margin; its power equals the first
layout's to the third decimal.

Timing
------

Setup moved from release 1.1's +37.2 ps to +30.7 ps at SS. The worst paths are
triangle setup and the coverage step, as in release 1.1 and the grade::

    +30.7  u_tri_setup.factor[14]/QN to u_tri_setup.partial_low[17]/D
    +31.9  u_tri_setup.factor[14]/QN to u_tri_setup.partial_high[24]/D
    +33.5  u_tri_setup.product_x[1]/QN to u_tri_setup.flip/D
    +34.3  u_coverage.group_factor[17]/QN to u_coverage.row_step[45]/D

Hold at FF is +8.1 ps, on the AXI write data inputs
(``s_axi_wdata[12]`` to ``u_axi_slave.access_wdata[12]``), against +9.6 ps in
release 1.1. The clock-pin slew at TT is 52.5 ps against the limit of 60.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 569 s
    PASS  power        4 of 4 items passed, 753 s
    PASS  ir           2 of 2 items passed, 827 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL binner_low_power (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

These lines are from the layout as built; the first layout gave the same
verdicts and figures.

``record`` failed only because ``runs/signoff.csv`` had no row for the part;
the release run writes them. Sign-off power is 60.53 mW with the SRAMs at
56.45 mW, and the drop 1.17% (8.16 mV on ``VSS``). The own checks passed but
for ``check-power``, which fails on both targets::

    workload      29.396    18.819    10.577      9.9  1.000
    quarter        9.423     5.751     3.671           0.347    0.4
    idle           2.467     1.289     1.178     1.15  0.111   0.15
    FAIL check-power: workload cells 10.577 mW > 9.9 mW, idle cells 1.178 mW > 1.15 mW

Releases 1.0 and 1.1 with the stated SRAM figures read 60.78 mW of sign-off
power, the SRAMs at 56.46 mW, and a drop of 1.06% on ``VDD`` (7.41 mV) and
1.17% on ``VSS`` (8.16 mV), against 0.34% and 0.36% on Liberty's SRAM power
alone.

.. image:: ../doc/images/binner_low_power.png

.. image:: ../doc/images/binner_low_power_clock.png

The second picture, redrawn from run 13's routed layout by ``make
low-power-clock-picture`` after release 1.3, draws the clock tree from
``axi_clk`` and ``clk`` above the clock gates in cyan, the 406 clock gates as
magenta squares and the gated trees below them in orange, over the cells,
macros and signal routing in grey.

Open
----

Both power targets stay missed, at 10.577 mW against 9.9 mW and 1.178 mW
against 1.15 mW, and stand in ``signoff/pending``. The RTL change that would
reach them is to gate the 369 free registers, 212 of them in ``u_bin_update``
(tail-bank look-ahead state, sequencer sweep counters, list-queue pointers),
by each unit's busy state from a flop, worth about 0.23 mW at idle and 0.2 mW
at full load, and to give the pipeline registers of ``u_tri_setup`` and
``u_coverage`` field enables for the remaining 0.5 mW at full load (estimates
from this run's split, section Power-recovered part).

Not checked
-----------

The trial settings were not committed, so only the kept setting can be rebuilt
from the repository. Each trial ran once, at one placement seed. The logic
outside the clock network is not split by unit, because the netlist is flat.
The RTL change that section Power-recovered part estimates was not built.
