Run 20: the compact part's floorplan, from placement to sign-off
================================================================

Release 1.5's function, the saturating copy synthesized at 1,000 ps (35,618
cells, the same netlist as release 1.5's reference), was laid out on the
square outline of the specification's section Compact part (121.5 x 121.5
um) with ``make compact-layout``, checked with ``make compact-own-checks`` and
signed off with ``signoff run signoff/binner_compact.toml``. Every try was
judged at placement and global route before the first full layout. The
layout that stands is that of commit 99aaec2 (DEF digest 100cc403); it is the
same at 4 and at 8 threads.

Tries
-----

The floorplan is the one of the plan: three columns of banks against the east
core edge (three, three and two), the list and free-chunk pins in the band
between the eastern column's banks, the warp tables and keep-out at release
1.0's fractions of the die. A reading of the plan against its first placement
and global route (design review F4 to F16) changed the pins and the grid, and
the density was then chosen at global route.

.. list-table::
   :header-rows: 1

   * - try
     - what changed
     - global route
     - result
   * - 1
     - the plan: pins spread evenly over each edge in release 1.0's order,
       release 1.0's grid, density 0.62
     - 366,639 um of wire, 15 gcell edges over the derated capacity (104% at
       worst), setup +21.6 ps, 404 hold buffers at the tree
     - ``clk`` at 106.8 um and ``axi_clk`` at 92.7 um, in the bank channels'
       mouths, 75 ps of hold skew between banks 3 and 4; the last VSS strap
       9.7 um from the east and north core edges
   * - 2
     - pins at release 1.0's places scaled to the new edges, M7 to M9 straps
       centred on the core, density 0.62
     - 365,462 um, 5 edges, setup +13.5 ps, 296 hold buffers at the tree
     - full layout: 10.519 mW at full load, over the 10.508 mW target
   * - 3
     - as 2, density 0.70
     - 356,050 um, 13 edges, setup +18.0 ps, 290 hold buffers at the tree
     - full layout: 10.504 mW, kept

Release 1.4's global route had 360,528 um of wire and 17 edges over the
derated capacity, every one with free tracks, as in every try here. The
over-capacity edges of try 3 all lie on the pin edges of the middle banks
(x 81 to 96 um, y 52 to 68 um), none at the keep-out or in the gaps between
stacked banks.

.. image:: ../doc/images/binner_compact.png
   :width: 640
   :alt: routed layout of the compact part, run 20

Layout
------

.. code-block:: text

   [INFO FLW-0902] die 121.500 x 121.500 um (aspect 1.0000), core 119.340 x 119.340 um, utilization 62.26% (sized at 62%)
   [INFO FLW-0925] M7 straps from 5.126 um, M8 and M9 from 4.070 um into the core
   [INFO FLW-0963] 127 pins on the bottom edge within 0.000 to 121.500 um, scaled by 0.769
   [INFO FLW-0954] axi_clk arrives -7.0 ps before clk
   [INFO FLW-0955] slow corner: clk 229.2 ps, axi_clk 236.2 ps
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 265750 um.
   [INFO FLW-0960] after the eco: setup +28.42 ps at slow, hold +9.24 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

Sign-off
--------

``signoff run signoff/binner_compact.toml`` at commit 99aaec2 passed every
check but ``record``, which waits for the release run's row (29 passed;
frozen, antenna, levels and faults not applicable; 670 s).

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
   figures: die_area_um2=14762 core_area_um2=14242 cell_area_um2=6882 wire_length_um=2.6575e+05
     power_mw=57.996 setup_slack_ns=0.035251 hold_slack_ns=0.00912 bench_first_write_max=17

.. list-table:: Against release 1.4 (sign-off; release 1.4 from run 17)
   :header-rows: 1

   * - figure
     - release 1.4
     - compact part
   * - die area
     - 16,632 um2
     - 14,762 um2 (-11.2%)
   * - standard-cell area after routing
     - 6,845 um2
     - 6,882 um2 (+0.5%)
   * - routed wire
     - 272,026 um
     - 265,750 um (-2.3%)
   * - setup at SS
     - +30.9 ps
     - +35.3 ps (``u_tri_setup.partial_low[26]`` to ``u_tri_setup.zero``)
   * - hold at FF
     - +9.9 ps
     - +9.1 ps (``s_axi_wdata[8]`` to ``u_axi_slave.access_wdata[8]``)
   * - drop, VDD and VSS
     - 1.05% and 1.15%
     - 0.91% and 1.01% (both at a warp table)
   * - block power at TT, full-load window
     - 57.99 mW
     - 58.00 mW
   * - mean clock arrival at the port registers at SS, ``clk`` and ``axi_clk``
     - 220.4 and 222.7 ps
     - 220.9 and 233.2 ps

Own checks
----------

``make compact-own-checks`` passed every check: the floorplan check (outline,
aspect ratio 1.0000, utilization 62.26% with the 702 spare cells, keep-out,
pin sides and each edge's order against ``views/binner.lef``, macros, bank
channels, 39 spare groups tied and fixed, 8 scan chains covering 9,250
flops), SLVT 1.8%, the four-state reset runs, scan shift through all eight
chains, the test enables of all 433 clock gates, power, the views against the
routed block, the abstract against the committed one, and 48 random-start
runs of the bench on the copy.

.. list-table:: Standard-cell power at TT (mW), the own check's windows
   :header-rows: 1

   * - run
     - release 1.4 (run 17)
     - compact part
     - counted once (``make compact-power-one-rail``)
   * - full load
     - 10.508
     - 10.504 (target at most 10.508)
     - 7.638 (release 1.4: 7.635)
   * - quarter rate
     - 3.489
     - 3.435 (0.327 of full load, at most 0.40)
     - 2.511 (2.539)
   * - idle
     - 0.863
     - 0.794 (0.076 of full load, at most 0.15)
     - 0.610 (0.646)

By class (``make compact-power-split``), the tree above the gates draws
0.646 mW at full load against release 1.4's 0.720, the trees below the gates
0.901 against 0.864, the registers 3.755 against 3.768 and the logic 4.906
against 4.863 mW. The split was not traced further.

Checks seen to fail
-------------------

The floorplan check's new items were run on edited copies of the part's
placement (``3_place.def``), under the layout tool and OpenROAD alike:

.. code-block:: text

   FAIL  pin_order     349 signal pins against views/binner.lef, 1 edges out of order east pin 1 is lst_data[55] where the abstract has lst_data[127]
   FAIL  outline       die 121.500 x 121.716 um, frozen 121.500 121.500
   FAIL  aspect_ratio  die width over height 0.9982, sized at 1.000
   FAIL  outline       die 124.200 x 124.200 um, frozen 121.500 121.500
   FAIL  keepout_shapes 2 shapes on M1 to M4 inside, 0 signal nets routed {VDD on M3} {VDD on M4}

The first is two neighbouring east pins swapped, the next two a die 0.216 um
taller, the fourth a larger square, and the last two supply vias placed in the
keep-out, read under OpenROAD with the new via boxes (design review F2).

What was not run
----------------

Sign-off's ``record`` waits for the release run. The drop and the paths
through the SRAMs rest on their typical-only views, as in every part.
