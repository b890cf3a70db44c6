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

Padding of ends that meet the margin
------------------------------------

The trial database was built again from commit bf66af1 (run 3's RTL and
flow) at 5 threads, up to ``5_3_fillcell.odb``. It has 34,891 synthesized
cells and 46,913 standard cells, as in run 3. The stage of commit 653695f
repeated the result of the rebuilt back end above line for line (1 endpoint,
117 resized, 736 hold buffers, hold +3.90 to +9.89 ps).

The repair's own table shows that the one end below the margin was repaired
in the first pass, with 7 buffers. The other 729 buffers came in the 17 passes
after it, while the worst hold slack stayed above 5 ps::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   3.904 |   0.000 | u_bin_update.g_bank\[2\].u_hits.g_entry\[2\].stored_prim\[23\]$_DFF_P_/SI
            1 |       0 |       7 |            0 |    +0.0% |   8.876 |   0.000 | u_tri_queue.entries\[357\]$_DFF_P_/SI
           18 |     117 |     736 |            0 |    +0.6% |   9.888 |   0.000 | u_tri_setup.origin_low_zero\[2\]$_DFF_P_/SI

Before the repair only 1 end was below 5 ps and 11 below 10 ps at the fast
corner. By the repair's estimate, about 880 ends that stood between 10 and
30 ps gained about 11 ps each, most of them scan inputs (549 of the new
buffers drive an SI pin), and most of the 117 resized cells are hold buffers of
the clock tree stage.

The layout tool's hold repair pads ends that meet the margin, for coupling and
variation, up to 0.6% of the cell area, and the trial's repair ended at that
budget (+0.6% in its table). It reports those ends only when no end is below the margin. On this
database it named 464 of them with a margin of 0 and 1,040 with 2 ps, so the
padding is laid on top of the stage's margin, which already allows for the
difference to sign-off. Release 1.0's database shows the same. Its end at
-0.40 ps took 2 buffers, and the other 62 went to 62 ends between 10 and 30 ps.

The other suspects were ruled out on the same database. With the HB delay
cells freed for the repair it took 934 ``HB1xp67`` cells and resized 1,190
(62 delay cells on release 1.0), so the barred cells are not the cause.
Without the setup margin the repair gave the same 736 buffers, and setup at the
slow corner moved by 0.02 ps. Hold at the slow corner was +22.6 ps (+12.9 ps
on release 1.0), so only the fast corner was repaired.

The stage now sources the hook ``tools/eco_hold.tcl`` when ``ECO_HOLD_TCL``
names it, and its option keeps the hold repair to the ends below the margin. On the trial
database the stage resized one cell, the first hold buffer behind
``scan_in[6]`` (``BUFx2`` to ``BUFx4``)::

    [INFO FLW-0960] before the eco: setup +13.58 ps at slow, hold +3.90 ps at fast, 0 slew, 0 capacitance, 0 fanout violations
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0132] Resized 1 instances.
    [INFO FLW-0962] 0 cells added, 1 resized, 0 moved back, 2 nets to route again
    [INFO FLW-0966] eco routing check: no DRC or antenna violation, no open net
    [INFO FLW-0960] after the eco: setup +13.58 ps at slow, hold +7.12 ps at fast, 0 slew, 0 capacitance, 0 fanout violations

Sign-off (``--only slack``) on the result passed, with the worst hold path from
``scan_in[1]``, which the stage's extraction read at +6.7 ps before the
repair::

    PASS  slack        36 of 36 items passed, 295 s
    figures: period_ns=1 setup_slack_ns=0.019566 hold_slack_ns=0.004607

.. list-table:: Trial database, stage of commit 653695f and fixed stage
   :header-rows: 1

   * - figure
     - before
     - stage of 653695f
     - fixed stage
   * - flow setup at slow, hold at fast (ps)
     - +13.58, +3.90
     - +13.56, +9.89
     - +13.58, +7.12
   * - cells added, resized
     -
     - 736, 117
     - 0, 1
   * - nets routed again
     -
     - 1,703
     - 2
   * - standard cells, taps included
     - 46,913
     - 47,649
     - 46,913
   * - standard-cell area (um2)
     - 7,114.6
     - 7,171.7
     - 7,114.6
   * - sign-off setup at SS, hold at FF (ps)
     - +19.6, +2.9
     - +19.5, +9.7
     - +19.6, +4.6

The sign-off figures before and with the stage of 653695f are those of the
rebuilt back end above. On release 1.0's routed database the fixed stage added
1 hold buffer where the release has 64. Flow hold went from -0.40 to +10.16 ps
as before, and sign-off (``--only slack``) read setup +40.12 ps and hold
+9.56 ps, against +40.11 and +9.56 ps for the release in run 7. The database is not
the release's. The DEF has 63 fewer cells and 63 fewer nets, 64 nets are
routed differently, and the failing end has one ``BUFx2`` where the release
has a ``BUFx4`` and a ``BUFx2``.
Without the hook the stage wrote ``5_route.odb`` equal byte for byte to the
release's. No form of the fix can leave release 1.0 as it is, since 63 of its
64 buffers are this padding. The release's own layout therefore still runs the
stage without the hook and is rebuilt exactly, while every change after freeze
runs it with the hook.

Only the slack check of sign-off ran on the two fixed results. Their routing
and electrical checks were not run, though the stage's own routing check passed
on both, and no GDS was made from them.
