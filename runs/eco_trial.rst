ECO trials: timing repair on the routed database
================================================

The trial ran the new stage ``eco`` three times, at 4 threads, each time on a
routed database with the margins of the specification's section on changes
after freeze (setup 5 ps at the slow corner, hold 5 ps at the fast corner).
The stage reads ``5_3_fillcell.odb``, extracts the routed wires and reads the
result into each corner, repairs, routes the touched nets again and writes
``5_route.odb``, from which ``make`` makes the final report and the GDS.

Routed database as it was
-------------------------

The first input was the routed database already in the build folder, which is
the layout of run 2 (netlist of commit 526095e). Nothing was below the
margins, so the stage passed the database through. ``5_route.odb`` was equal
byte for byte to ``5_3_fillcell.odb``, and the stage took 9 s::

    [INFO FLW-0960] before the eco: setup +14.36 ps at slow, hold +7.06 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO FLW-0961] nothing violates the margins (setup 5 ps, hold 5 ps), so 5_route.odb is 5_3_fillcell.odb unchanged

Sign-off on this layout (``--only timing,routing``, 15 min 30 s) gave setup
+21.66 ps and hold +9.04 ps, as in run 2. A second ``make eco gds`` did
nothing, and ``make gds`` after the first run of the stage redid only the
final report and the GDS.

Worsened copy
-------------

A copy of that database was made worse by swaps of threshold voltage, which
keep every footprint and so every wire: three cells of the worst core-clock
setup path from SLVT to RVT, and 58 cells of the ten worst hold paths to SLVT.
The copy had no DRC violation. The stage repaired it in 28 s::

    [INFO FLW-0960] before the eco: setup -38.42 ps at slow, hold -5.54 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 23 endpoints with hold violations.
    [INFO RSZ-0132] Resized 142 instances.
    [INFO RSZ-0032] Inserted 737 hold buffers.
    [INFO FLW-0962] 737 cells added, 143 resized, 0 moved back, 1708 nets to route again
    [INFO FLW-0966] eco routing check: no DRC or antenna violation, no open net
    [INFO FLW-0960] after the eco: setup +5.66 ps at slow, hold +9.29 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

The detailed router went from 27 violations to none in four iterations.

Rebuilt back end
----------------

After the second trial, the picture step of ``make all`` synthesized the RTL
again, because the RTL files were newer than the netlist in the build folder,
and floorplan and placement ran again on the new netlist (34,891 synthesized
cells, as in run 3). The rest of the back end was then rebuilt, so that the
build folder holds one layout again. ``make all`` ran the clock tree, global
and detailed route, the stage, the final report and the GDS in 3 min 30 s, and
the stage took 19 s of it. The route came out as in run 3, and one endpoint was
below the hold margin::

    [INFO FLW-0960] before the eco: setup +13.58 ps at slow, hold +3.90 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0132] Resized 117 instances.
    [INFO RSZ-0032] Inserted 736 hold buffers.
    [INFO FLW-0962] 736 cells added, 117 resized, 0 moved back, 1703 nets to route again
    [INFO FLW-0966] eco routing check: no DRC or antenna violation, no open net
    [INFO FLW-0960] after the eco: setup +13.56 ps at slow, hold +9.89 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

Sign-off (``--only timing,routing``) ran on the layout without the stage and
with it, 14 and 15 min. Before, the figures were those of run 3, with the
worst hold path from ``scan_in[6]``::

    figures: wire_length_um=2.4744e+05 period_ns=1 setup_slack_ns=0.019566 hold_slack_ns=0.002905 timed_endpoints=39262 exceptions=2 excepted_endpoints=0

After it, every check that ran passed again, and the worst hold path is
register to register::

    PASS  routing      6 of 6 items passed, 487 s
    PASS  slack        36 of 36 items passed, 475 s
    PASS  electrical   13 of 13 items passed, 470 s
    figures: wire_length_um=2.4813e+05 period_ns=1 setup_slack_ns=0.019537 hold_slack_ns=0.009706 timed_endpoints=39262 exceptions=2 excepted_endpoints=0

.. list-table:: Rebuilt back end, before and after the stage
   :header-rows: 1

   * - figure
     - before
     - after
   * - flow setup at slow, hold at fast (ps)
     - +13.58, +3.90
     - +13.56, +9.89
   * - sign-off setup at SS, hold at FF (ps)
     - +19.6, +2.9
     - +19.5, +9.7
   * - standard cells, taps included
     - 46,913
     - 47,649
   * - standard-cell area (um2)
     - 7,114
     - 7,171
   * - detailed route DRC, antenna violations, open nets
     - 0, 0, 0
     - 0, 0, 0

The repair does much more than the failing endpoints need. For one endpoint
1.1 ps below the margin it added 736 buffers and resized 117 cells, because
the repair also pads endpoints that meet the hold margin narrowly. The
detailed router and the sign-off checks took that in their stride, but a
change judged by a ``[frozen]`` table will list every one of those cells.

Checks seen to fail
-------------------

The stage's routing check failed on two damaged copies of the repaired
database, one with the wire of a net destroyed (``FLW-0965 ... open nets``)
and one with a routing blockage laid over routed M3 (``FLW-0965 ... 59 DRC
violations``). A first version of the stage loaded the database without the
flow's barred cells, and its repair took 1,351 of them, mostly ``HB1xp67`` and
``HB2xp67`` hold buffers. The stage now bars them before the repair and stops
with FLW-0967 when a new or resized cell is barred all the same, which it did
on that version. The sign-off run on that first result (setup +23.1 ps, hold
+8.6 ps) is void.

Not checked
-----------

The antenna branch of the routing check was not seen to fail, and the
recovery from DRT-1231 never ran, since no route stopped on a pin without
access. No whole sign-off and none of the project's own checks (power, scan
shift) ran on a layout of these trials after the stage, and the worsened copy
was not signed off.

On the closure RTL
------------------

In runs 5 and 6 the stage found hold at the fast corner at -0.40 ps by its own
extraction and repaired it with far less padding than in the trials::

    [INFO FLW-0960] before the eco: setup +33.23 ps at slow, hold -0.40 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO FLW-0962] 64 cells added, 0 resized, 0 moved back, 127 nets to route again
    [INFO FLW-0966] eco routing check: no DRC or antenna violation, no open net
    [INFO FLW-0960] after the eco: setup +33.23 ps at slow, hold +10.16 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

The whole sign-off of run 6 then read hold at +9.6 ps at FF and passed, with
every own check.
