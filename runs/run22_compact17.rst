Run 22: the compact part repaired, release 1.7
==============================================

The compact part's copy took ``eco/compact/rtl.patch`` after the saturating
patches, and its constraints the SRAMs' check derate (``sram_checks``). The
copy was synthesized at 1,000 ps (35,494 cells against release 1.6's 35,618),
laid out with ``make compact-layout NUM_CORES=8`` on release 1.6's flow,
floorplan and settings, checked with ``make compact-own-checks`` and signed
off with ``signoff run signoff/binner_compact.toml``. The layout is that of
commit c4837eb (DEF digest 00a03883). Giving the next-state default its
block name after the layout left the netlist byte for byte the same, so the
layout was not run again.

Cause and repair
----------------

After a core reset the sequencer runs the automatic clear, and an access taken
meanwhile waits for it. At the clear's end the sequencer went to ``S_IDLE``
for one cycle before the access's own state, and ``intake_hold``, registered
from the next state, fell for that cycle. With the source offering, a first
vertex was taken then and its triangle came ahead of the access. The repair
keeps ``intake_hold`` up through that cycle when an access is pending or is
taken in the clear's last cycle.

Holding intake alone was tried first. It closes the fault, but a head base
write or a clear that waits in the automatic clear then runs a whole second
clear after it, and ``vtx_ready`` first rose about 283 cycles after the reset.
The project bench writes the head base at the first edge after a reset and
holds ``vtx_ready`` to 200 cycles of the reset::

    test=workload          FAIL  BENCH FAIL cycle 218: vtx_ready did not rise within 200 cycles of the core reset
    ...
    test=exhaust           FAIL  BENCH FAIL cycle 6850: vtx_ready did not rise within 200 cycles of the core reset
    test=clear             pass
    test=resets            pass
    bench: 4 passed, 8 failed

So such an access starts the sweep again as its own clear, with the new head
base: ``bin_command`` restarts its sweep from the first word on every
``clear_start``, and ``csr`` ignores a ``clear_done`` that meets a new
``clear_start``. The project bench then passed all 12 runs on the copy, and the
workload ends 134 cycles sooner (8,630 cycles against 8,764), which moves the
full-load window to 4800.5 to 7199.5 ns.

The constraints had derated the SRAMs' delays by 10% but not their setup and
hold checks. OpenSTA lengthens a setup check by a ``-late`` check derate and a
hold check by an ``-early`` one (a one-flop test gave 55 ps for both at 1.10,
and 45 ps for hold at ``-early`` 0.90), so both are 1.10.

Tests
-----

``tests/extra/clear_access_tb.sv`` takes one access during the automatic clear
after a core reset, with whole triangles offered through the reset, for each of
a control write, a grid write, a flush, a clear and a head base write, and
checks that no first vertex is taken between the address and the answer and
that every list holds what the new value gives. ``make compact-extra`` runs it
at ``LANES`` 8 and 5:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - the repaired copy
     - 12 of 12 runs pass. ``BVALID`` rises 134 cycles after the address
       for the clear and the head base write, 136 for the control write, 138
       for the grid write and 1,166 for the flush, and the first vertex is
       taken at that edge or the next.
   * - release 1.6's copy (``COMPACT_EXTRA_SRC=build/eco/saturate/src``)
     - 12 of 12 runs fail, first on ``first vertex of a triangle taken 132
       cycles after the address, before the answer`` (122 to 133 cycles by
       test)

The bench takes its accesses at the 11th to 22nd edge after the reset. A sweep
of the offer on the repaired copy (``+offer=118`` to ``142``, each test) passed
every access whose address was taken by the 141st edge. At the 142nd and
143rd, two edges and one edge before the first vertex could be taken (the
144th), the first vertex came within three edges of the address, which the
order rule of the interface places before the access, and the bench's check,
which allows no vertex before the answer, fails there. Those late offers are
not among the bench's runs.

Under ``[[extra_bench]]`` the bench counts for sign-off's coverage and
mutants. Its first form set the block's ``LANES`` parameter, which the
mutants' flat build lacks, and the mutants check stopped on it; the lane count
is now set only where the build defines ``BENCH_LANES``.

Sign-off
--------

Sign-off passed every check but ``coverage`` on its first run, whose
exclusion named the comment text that the coverage report leaves out. With the
named block the coverage, bench and mutants checks were run again::

    PASS  coverage     5 of 5 items passed
            pass exclude/csr/default:_begin_:_unused_state: this exclusion matches 1 points
            pass lines: 100 % (at least 90), 1185 of 1185 covered
            pass branches: 99.524 % (at least 90), 418 of 420 covered
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

and from the whole run::

    slack setup/func/SS | 0.031916 ns (at least 0), u_tri_setup.partial_low[25]$_DFF_P_/QN to u_tri_setup.zero$_DFF_P_/D
    slack hold/func/FF | 0.009488 ns (at least 0), u_tri_setup.final_a[35]$_DFF_P_/QN to u_tri_setup.final_a[34]$_DFF_P_/SI
    ir drop/VDD | 0.90886 % (at most 2), 6.36 mV at u_warp_x.u_table.u_macro (29.05, 85.152)
    ir drop/VSS | 1.0066 % (at most 2), 7.05 mV at u_warp_y.u_table.u_macro (29.05, 30.096)
    routing rules | 0 violations
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

The check derate was measured on the routed layout with sign-off's
parasitics and constraints, once with ``sram_checks`` 1 and once with 0, over
every input pin of the ten SRAMs:

.. list-table::
   :header-rows: 1

   * - worst slack at an SRAM input pin
     - without the check derate
     - with it
   * - setup at SS
     - +68.7 ps (bank 1 ``wdata_in[19]``)
     - +63.7 ps
   * - hold at FF
     - +27.3 ps (warp X table ``addr_in[3]``)
     - +22.3 ps

.. list-table:: Release 1.6 (run 20) and release 1.7 (run 22)
   :header-rows: 1

   * - figure
     - run 20
     - run 22
   * - cells after synthesis
     - 35,618
     - 35,494
   * - standard-cell area after routing, routed wire
     - 6,882 um2, 265,750 um
     - 6,888 um2, 266,693 um
   * - global route: wire, gcell edges over the derated capacity
     - 356,050 um, 13
     - 356,489 um, 10
   * - setup at SS, hold at FF
     - +35.3 ps, +9.1 ps
     - +31.9 ps, +9.5 ps
   * - mean clock arrival at SS, ``clk`` and ``axi_clk``
     - 220.9 and 233.2 ps
     - 216.8 and 228.2 ps
   * - drop on ``VDD`` and ``VSS``
     - 0.91%, 1.01%
     - 0.91%, 1.01%
   * - standard-cell power at TT: full load, quarter rate, idle
     - 10.504, 3.435, 0.794 mW
     - 10.502, 3.431, 0.787 mW
   * - the same counted once
     - 7.638, 2.511, 0.610 mW
     - 7.638, 2.508, 0.604 mW
   * - SLVT share
     - 1.8%
     - 2.0%

.. image:: ../doc/images/binner_compact.png
   :width: 640
   :alt: routed layout of the compact part, run 22

Own checks
----------

``make compact-own-checks`` passed the floorplan check, SLVT, the four-state
reset runs, scan shift through all eight chains, the test enables of all 433
clock gates, power (10.502 mW at full load against at most 10.508 mW), the
abstract against the committed one and 48 random-start runs. It failed the
comparison of the timing models with the routed block on one arc::

    FAIL  slow_timing        2 figures beyond 2 ps (port set) or 5 ps (edges set) ['port input setup fc_valid rise by -10.75 ps', 'edges input setup fc_valid rise by -10.28 ps']
    FAIL  typical_timing     2 figures beyond 2 ps (port set) or 5 ps (edges set) ['port input setup fc_valid rise by -5.90 ps', 'edges input setup fc_valid rise by -5.53 ps']
    FAIL  fast_timing        1 figures beyond 2 ps (port set) or 5 ps (edges set) ['port input setup fc_valid rise by -2.46 ps']

The routed block's worst rising path from ``fc_valid`` runs through the sum
output of a full adder, whose arcs are non-unate, to the ``fc_ready`` flop, and
keeps 85.8 ps of its 450 ps budget at SS. The falling edge and every other arc
agree within 2 ps. The check derate plays no part, since the path ends at a
flop. Why the model writer gives the rising arc 10.75 ps less was not traced.
The miss stays listed, and the integration notes give the figure.

Not done
--------

The released parts' timing was not run with the check derate. The clocks'
mean arrivals lie 11.4 ps apart at SS, still over the specification's 10 ps
(design review F8).
