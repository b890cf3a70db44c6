Runs
====

``signoff.csv`` holds the figures written by the sign-off command's record
option: those of ``binner`` from run 6 (run 9 wrote them again unchanged) and
those of ``binner_chunk_wait`` from run 9 and those of ``binner_1100`` from run 11, with those of every configuration written again by run 14, the release run of release 1.3, and by run 17, the release run of release 1.4, which added those of ``binner_gated``, and by run 19, the release run of release 1.5, which added those of ``binner_saturate``. Run 21, the release run of release 1.6, wrote them again and added those of ``binner_compact``, and run 23, the release run of release 1.7, wrote them again with those of the repaired ``binner_compact``. Run 24, the release run of release 1.8, wrote the same rows again. Each row is one run of the flow on the full design, at 8 threads. Setup and hold
are the sign-off command's figures at the slow and fast corners where a sign-off
run was made, else the flow's own. Overflow is global routing's, DRC the
detailed router's count. Area is the standard-cell area after routing, without
fill.

.. list-table::
   :header-rows: 1

   * - run
     - netlist from
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - 1
     - commit 526095e
     - GDS, sign-off of timing, layout and logic
     - +25.1
     - 0
     - +8.9
     - 0
     - 0
     - 7,080
     - ``run01_first_pass.rst``
   * - 2
     - commit 526095e
     - GDS, sign-off of timing, layout and logic
     - +21.7
     - 0
     - +9.0
     - 0
     - 0
     - 7,063
     - ``run02_port_buffers.rst``
   * - 3
     - commit 0b4707a, clean clone
     - GDS, whole sign-off and own checks
     - +19.6
     - 0
     - +2.9
     - 0
     - 0
     - 7,115
     - ``run03_signoff.rst``
   * - 4
     - RTL of commit 0b4707a, flow of commit 5a26c5e
     - GDS, sign-off of timing
     - +21.1
     - 0
     - +9.6
     - 5 gcells, one track each
     - 0
     - 6,830
     - ``run04_hold.rst``
   * - ECO trials
     - layouts of commit 526095e and of run 3's netlist
     - the timing ECO stage alone, timing and routing sign-off
     - +19.5
     - 0
     - +9.7
     - n/a
     - 0
     - 7,171
     - ``eco_trial.rst``
   * - 5
     - commit a36388d, clean clone
     - GDS, whole sign-off and own checks; FAIL on the bench reaching inside the design
     - +40.1
     - 0
     - +9.6
     - 14 gcells, one track each
     - 0
     - 6,665
     - ``run05_closure.rst``
   * - 6
     - commit 47c3a8d, clean clone
     - GDS, whole sign-off (PASS) and own checks
     - +40.1
     - 0
     - +9.6
     - 14 gcells, one track each
     - 0
     - 6,665
     - ``run06_signoff.rst``
   * - 7
     - commit 2c3a53f, clean clone
     - GDS, whole sign-off (PASS), own checks and release bars (PASS)
     - +40.1
     - 0
     - +9.6
     - 14 gcells, one track each
     - 0
     - 6,665
     - ``run07_release.rst``
   * - 8
     - commit 2ae9ae8, working build; the chunk-wait change on release 1.0
     - change to GDS, sign-off of frozen, equivalence, goals, timing and layout, own checks
     - +37.2
     - 0
     - +9.6
     - n/a
     - 0
     - 6,696
     - ``run08_chunk_wait.rst``
   * - 9
     - commit 5a824ba, clean clone; release 1.0 and the chunk-wait change
     - both to GDS, whole sign-off of both (PASS, PASS), own checks on both,
       release bars on the change (PASS)
     - +37.2 (1.0: +40.1)
     - 0
     - +9.6
     - 14 gcells, one track each (1.0's global route)
     - 0
     - 6,696 (1.0: 6,665)
     - ``run09_release11.rst``
   * - 10
     - commit 7952399, clean clone; releases 1.0 and 1.1
     - both to GDS, whole sign-off of both with the record compared (PASS,
       PASS), own checks on both, release bars on the change (PASS)
     - +37.2 (1.0: +40.1)
     - 0
     - +9.6
     - 14 gcells, one track each (1.0's global route)
     - 0
     - 6,696 (1.0: 6,665)
     - ``run10_release11_check.rst``
   * - 11
     - commit 0317c09, working build; the 1,100 MHz grade
     - grade to GDS at 0.909 ns, whole sign-off (FAIL on record alone, then
       PASS with the record written), own checks
     - +17.8
     - 0
     - +8.5
     - 16 gcells, one track each
     - 0
     - 6,959
     - ``run11_grade.rst``
   * - 12
     - commit c25c8cc, clean clone; releases 1.0, 1.1 and 1.2
     - all three to GDS, whole sign-off of each with the record compared
       (PASS, PASS, PASS), own checks on each, record and release bars on
       the grade (PASS, PASS)
     - +17.8 (1.1: +37.2, 1.0: +40.1)
     - 0
     - +8.5 (1.0 and 1.1: +9.6)
     - 16 gcells, one track each
     - 0
     - 6,959
     - ``run12_release12.rst``
   * - 13
     - commits 0a5fec4 to 5010771, working build; the power-recovered part
     - trial layouts to GDS with the own power check and split, the part to
       GDS with whole sign-off (FAIL on record alone), own checks
       (``check-power`` fails on both power targets); power and drop of
       releases 1.0 and 1.1 with the stated SRAM figures
     - +30.7
     - 0
     - +8.1
     - 4 gcells, one track each
     - 0
     - 6,714
     - ``run13_low_power.rst``
   * - 14
     - commit 3b8c0ba, clean clone; releases 1.0 to 1.3
     - all four to GDS, whole sign-off of each with the record written (PASS,
       PASS, PASS, PASS), own checks on each (the part's ``check-power``
       fails on its power targets), release bars on the part (PASS)
     - +30.7 (1.2: +17.8, 1.1: +37.2, 1.0: +40.1)
     - 0
     - +8.1 (1.2: +8.5, 1.0 and 1.1: +9.6)
     - 4 gcells, one track each
     - 0
     - 6,714
     - ``run14_release13.rst``
   * - 15
     - commit b6522a9
     - register-gated part to GDS, own power split (no sign-off)
     - +25.9 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - ``run15_gated.rst``
   * - 16
     - commits a6c9a81 to a8122ea
     - register-gated part: sign-off of run 15's layout (all but record),
       views, held assertions, split by unit, two layout trials (not kept)
     - +30.9
     - 0
     - +9.9
     - 17 gcells, one track each
     - 0
     - 6,845 (sign-off)
     - ``run16_gated_signoff.rst``
   * - 17
     - commit b2375f7, clean clone; releases 1.0 to 1.4
     - all five to GDS, whole sign-off of each with the record written (PASS
       on all five), own checks on each (``check-power`` of the two parts
       with power targets fails on them), release bars on the register-gated
       part (PASS)
     - +30.9 (1.3: +30.7, 1.2: +17.8, 1.1: +37.2, 1.0: +40.1)
     - 0
     - +9.9 (1.3: +8.1, 1.2: +8.5, 1.0 and 1.1: +9.6)
     - 17 gcells, one track each
     - 0
     - 6,845
     - ``run17_release14.rst``
   * - 18
     - commit 951adad (layout), sign-off at 951adad to ade2cd0
     - saturating counters: metal-only change of run 15's database with 19
       spare cells, 41 nets rerouted on M1 to M4 (three forms, one kept),
       whole sign-off (all but record), own checks, tests
     - +26.7
     - 0
     - +9.9
     - not run (routed nets only)
     - 0
     - 6,845 (sign-off)
     - ``run18_saturate.rst``
   * - 19
     - commit 6f6292b, clean clone; releases 1.0 to 1.5
     - all six to GDS (the sixth as the metal-only change), whole sign-off of
       each with the record written (PASS on all six), own checks on each
       (``check-power`` of the three parts with power targets fails on them),
       release bars on the saturating counters (PASS), single-count
       power of every layout
     - +26.7 (1.4: +30.9, 1.3: +30.7, 1.2: +17.8, 1.1: +37.2, 1.0: +40.1)
     - 0
     - +9.9 (1.3: +8.1, 1.2: +8.5, 1.0 and 1.1: +9.6)
     - not run (routed nets only)
     - 0
     - 6,845
     - ``run19_release15.rst``
   * - 20
     - commits cb1e612 to 99aaec2 (layout of 99aaec2)
     - compact part: three tries to global route (pins, grid, density), two
       full layouts (density 0.62 and 0.70), whole sign-off of the second
       (all but record), own checks
     - +35.3 (0.62: +18.2 by the flow)
     - 0
     - +9.1
     - 13 gcells over the derated capacity, all with free tracks
     - 0
     - 6,882 (sign-off)
     - ``run20_compact.rst``
   * - 21
     - commit 0ec192e, clean clone; releases 1.0 to 1.6
     - all seven to GDS, whole sign-off of each with the record written (PASS
       on all seven), own checks on each (``check-power`` of the three parts
       with 9.9 mW targets fails on them), release bars on the compact part
       (PASS), single-count power of every layout
     - +35.3 (1.5: +26.7, 1.4: +30.9, 1.3: +30.7, 1.2: +17.8, 1.1: +37.2, 1.0: +40.1)
     - 0
     - +9.1 (1.4 and 1.5: +9.9, 1.3: +8.1, 1.2: +8.5, 1.0 and 1.1: +9.6)
     - 13 gcells over the derated capacity, all with free tracks (compact)
     - 0
     - 6,882 (compact)
     - ``run21_release16.rst``
   * - 22
     - commits 729bfb1 to c4837eb (layout of c4837eb)
     - compact part repaired: synthesis, layout, whole sign-off (all but
       coverage, whose exclusion was then renamed; coverage, bench and
       mutants run again and passed), own checks (the timing models' check
       fails on one arc), the SRAM check derate measured on and off
     - +31.9
     - 0
     - +9.5
     - 10 gcells over the derated capacity, all with free tracks
     - 0
     - 6,888 (sign-off)
     - ``run22_compact17.rst``
   * - 23
     - commit c4837eb, clean clone; releases 1.0 to 1.7
     - all seven to GDS, whole sign-off of each with the record written (PASS
       on all seven), own checks on each (``check-power`` of the three parts
       with 9.9 mW targets fails on them, ``check-views`` of the compact part
       on one arc), release bars on the compact part (PASS), the SRAMs' check
       derate timed on three released layouts
     - +31.9 (1.5: +26.7, 1.4: +30.9, 1.3: +30.7, 1.2: +17.8, 1.1: +37.2, 1.0: +40.1)
     - 0
     - +9.5 (1.4 and 1.5: +9.9, 1.3: +8.1, 1.2: +8.5, 1.0 and 1.1: +9.6)
     - 10 gcells over the derated capacity, all with free tracks (compact)
     - 0
     - 6,888 (compact)
     - ``run23_release17.rst``
   * - 24
     - commit a7fcb6f, clean clone; releases 1.0 to 1.8
     - all seven to GDS with their views (the compact part's models with the
       timer's tables of ``fc_valid`` and ``vtx_valid``), whole sign-off of
       each with the record written (PASS on all seven, rows unchanged), own
       checks on each (``check-power`` of the three parts with 9.9 mW targets
       fails on them; ``check-views`` of the compact part passes), release
       bars on the compact part (PASS), the writer's tables of the released
       parts timed against the timer
     - +31.9 (1.5: +26.7, 1.4: +30.9, 1.3: +30.7, 1.2: +17.8, 1.1: +37.2, 1.0: +40.1)
     - 0
     - +9.5 (1.4 and 1.5: +9.9, 1.3: +8.1, 1.2: +8.5, 1.0 and 1.1: +9.6)
     - 10 gcells over the derated capacity, all with free tracks (compact)
     - 0
     - 6,888 (compact)
     - ``run24_release18.rst``
