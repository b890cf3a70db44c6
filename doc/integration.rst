DUGITE-BIN integration notes
============================

``binner`` is a flat ASAP7 hard macro of 157.950 x 105.300 um. Vertices enter
on its west edge, bin list entries and free chunks pass on its east edge, and
the AXI4-Lite slave, clocks, resets and scan ports sit on its south edge. It
runs at 1.0 GHz on ``clk`` and 500 MHz on ``axi_clk`` at the slow corner (SS,
0.63 V, 100 C). These notes give what the owner of the GPU top level needs to
place, clock, reset, time, test and supply the block. The function and the
registers are given in *DUGITE-BIN specification* and *DUGITE-BIN interface*.

Figures name the run that made them. Run 5 is the closure layout of commit
a36388d, built from the RTL as frozen again after the changes listed in
*DUGITE-BIN specification*, section Changes after freeze. Figures marked as
measured were taken from the routed database of run 5 with the layout flow's
parasitics. Run 6, the release run, changed only assertions and the testbench,
and its routed database (``6_final.def``) is identical to that of run 5.

Outline and pins
----------------

The core lies 1.08 um inside the die on every side (1.080 to 156.870 um by
1.080 to 104.220 um). Signals route on M2 to M7 and clocks on M4 to M7 inside
the block. M8 and M9 carry only the power grid. The north edge has no pins.

.. list-table:: Pins by edge and layer (measured on the routed database of run 5, commit a36388d)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span along the edge (um)
   * - west
     - M4
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[63:0]``
     - 66
     - y 0.780 to 104.460
   * - east
     - M4
     - ``lst_valid``, ``lst_ready``, ``lst_data[127:0]``, ``fc_valid``,
       ``fc_ready``, ``fc_data[23:0]``
     - 156
     - y 36.876 to 69.516
   * - south
     - M5
     - ``s_axi_*`` (106 pins), ``clk``, ``axi_clk``, ``rst_n``,
       ``axi_rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 127
     - x 0.780 to 157.164
   * - over the core
     - M9
     - ``VDD``, ``VSS``
     - 14 and 15 stripes
     - see Supplies

Every signal pin is a 0.084 x 0.024 um rectangle on M4 or a 0.024 x 0.084 um
rectangle on M5, at the die edge. ``clk`` lies at x 94.860 um and ``axi_clk``
at x 82.380 um. The east pins are held to the band between the two rows of
tail banks, and the scan inputs are grouped at the east end of the south edge
(x 156.492 to 157.164 um).

Clocks
------

``axi_clk`` must be made outside the block from ``clk``, at half its rate, and
reach its pin edge-aligned with ``clk``. Every path between the two domains is
timed as an ordinary single-cycle path of 1.0 ns, and the block has no
synchronizer. Both clock pins were timed as driven by a
``BUFx8_ASAP7_75t_L`` leaf buffer of the top's tree.

Inside the block the ``axi_clk`` tree is delayed to the insertion delay of the
``clk`` tree. The port budgets count from the mean clock arrival at the block's
registers, the mean taken midway between early and late arrival.

.. list-table:: Clock arrival at the registers, from the clock pin (measured on the routed database of run 5, commit a36388d)
   :header-rows: 1

   * - corner
     - ``clk`` mean (ps)
     - ``clk`` range (ps)
     - ``axi_clk`` mean (ps)
     - ``axi_clk`` range (ps)
     - ``axi_clk`` after ``clk`` (ps)
     - SRAM clock pins (ps)
   * - SS
     - 220.4
     - 178.0 to 237.4
     - 226.6
     - 225.9 to 227.8
     - 6.2
     - 165.0 to 236.3
   * - TT
     - 161.5
     - 130.2 to 175.5
     - 165.2
     - 164.3 to 166.8
     - 3.7
     - 120.6 to 173.7
   * - FF
     - 128.2
     - 102.9 to 140.1
     - 129.3
     - 128.4 to 131.1
     - 1.1
     - 95.4 to 138.5

The ``clk`` mean covers 9,131 flops and the ten SRAMs, and the ``axi_clk``
mean 87 flops. These figures include the derates of the block's constraints
and the ``BUFx8_ASAP7_75t_L`` driver. The SRAM column gives the earliest early
and the latest late arrival at the clock pins of the ten macros. Each SRAM is
clocked through a clock gate in its wrapper, and that gate is placed on the
register tree beside its macro. The gates lie inside the block, so the top
sees no difference at the ports.

The top must balance two things:

* ``clk`` and ``axi_clk`` at the block's pins, which must arrive together. The
  paths between the domains are single-cycle paths, and any offset between
  the pins adds to the one between the trees inside (6.2 ps at SS).
* the neighbours' registers on each stream against the block's registers. The
  top's tree must reach the block's clock pin one mean insertion delay (the
  measured table above) before it reaches the neighbours' registers, because the
  budgets count from that mean. Any skew left comes out of the port budgets.

The timing models state the insertion delay at each clock pin as the earliest
and the latest arrival at the registers and SRAMs, without derates, in a table
over the transition at the pin (``min_clock_tree_path`` and
``max_clock_tree_path``). The table below gives the rising edge at a 30 ps
transition. These figures differ from the measured ones above, which include
the derates and the driver and take each register midway between early and
late arrival. The budgets count from the measured mean.

.. list-table:: Clock insertion delay as the timing models state it, rising edge at a 30 ps transition (run 5, commit a36388d)
   :header-rows: 1

   * - model
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``axi_clk`` earliest (ps)
     - ``axi_clk`` latest (ps)
   * - ``binner_slow``
     - 163.2
     - 232.7
     - 226.7
     - 237.2
   * - ``binner_typical``
     - 122.1
     - 174.5
     - 166.7
     - 174.8
   * - ``binner_fast``
     - 97.8
     - 140.6
     - 131.2
     - 137.8

Resets
------

Both resets are synchronous and active low, and each is registered at its pin.
They need no order between them. The vertex source must share ``rst_n``, so
that it starts again at a triangle boundary.

.. list-table:: Resets (from the specification and the interface)
   :header-rows: 1

   * - reset
     - minimum length
     - alone it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - resets the core (vertex intake, pipelines, queues, held free-chunk
       pointers, tails, registers, counters) and drops the AXI ready
       outputs. The AXI logic keeps its state, and an access waiting in the
       core is answered ``SLVERR``. Breakpoints and tables keep their
       contents. The block then clears the tails by itself and raises
       ``vtx_ready`` within 200 ``clk`` cycles.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - resets the AXI channels only. An access already in the core completes
       there, its response is dropped, and the address channels stay not
       ready until it has completed.

``vtx_ready``, ``fc_ready`` and ``lst_valid`` fall at the second ``clk`` edge
with ``rst_n`` low, and the AXI ready outputs at the second ``axi_clk`` edge
with either reset low. ``BVALID`` and ``RVALID`` follow ``axi_rst_n`` alone
and fall from the third ``axi_clk`` edge with it low, because AXI lets a valid
fall before its handshake only on a reset of its own interface. A response
offered when the core is reset stays offered, unchanged, until the master
takes it, during the core reset or after it. A read of a register that the
core reset clears returns the value from before the reset. A response not yet
offered when the core is reset is offered once the core has left reset. The
top may therefore reset the core alone while an AXI response is outstanding
(*Design review*, item S6).

The first AXI access is taken at the 5th ``axi_clk`` edge after ``axi_rst_n``
rises and at the 11th ``clk`` edge after ``rst_n`` rises (the 12th when the
11th is not an ``axi_clk`` edge), for an access offered from the release. ``fc_ready`` stays low
until the automatic clear after a core reset has ended.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The minimum delay outside is 0 for every port, so
the block meets hold with no delay outside it. The clocks run at 1.0 ns
(``clk``) and 2.0 ns (``axi_clk``) in functional mode and both at 10 ns in
shift mode, with 30 ps setup and 8 ps hold uncertainty in both modes.

.. list-table:: Input and output delays outside the block (the specification's limits)
   :header-rows: 1

   * - ports
     - clock
     - functional, input and output (ns)
     - shift, input and output (ns)
   * - ``vtx_*``
     - ``clk``
     - 0 to 0.400
     - 0 to 0.400
   * - ``fc_*``
     - ``clk``
     - 0 to 0.450
     - 0 to 0.400
   * - ``lst_*``
     - ``clk``
     - 0 to 0.500
     - 0 to 0.400
   * - ``s_axi_*``
     - ``axi_clk``
     - 0 to 0.900
     - 0 to 0.400
   * - ``rst_n`` (input)
     - ``clk``
     - 0 to 0.500
     - 0 to 0.400
   * - ``axi_rst_n`` (input)
     - ``axi_clk``
     - 0 to 1.000
     - 0 to 0.400
   * - ``scan_en``, ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - 0 to 0.500
     - 0 to 0.400
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``axi_clk``
     - 0 to 0.500
     - 0 to 0.400

The block's constraints keep the functional budgets in shift mode too, which
are at least the shift ones. The budgets assume the neighbours abut the block.
Every data input is driven by a ``BUFx4_ASAP7_75t_L`` port buffer through
about 10 um of M4 or M5 wire (1.8 fF), and every output drives 2.4 fF, the
same wire and one ``BUFx4_ASAP7_75t_L`` input. Over all paths in both modes,
the sign-off of run 5 has a worst setup slack of +40.1 ps at SS and a worst
hold slack of +9.6 ps at FF.

Scan
----

Every flop is a scan flop (``SDFH``), and there is no separate test mode pin.
``scan_en`` high selects the scan input of every flop and opens every clock
gate. Low, every flop captures its functional data and every clock gate follows
its own enable. Shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` held
high, and capture is timed as functional mode. ``scan_en`` enters through one
buffer and fans out over 9 levels to the 9,218 flops and 405 clock gates. With
the functional budget of 500 ps it meets the 1.0 GHz clock with 68.4 ps of
setup and 51.4 ps of hold slack at SS (measured on the routed database of run
5 with the layout flow's parasitics).

The chains are stitched again once the clock tree is built, so that
neighbours in a chain share a clock leaf. A shift path has only a clock-to-Q
delay, and skew between two leaves would come straight out of its hold slack.
Each chain keeps its flops and its ports, and only their order changes.

.. list-table:: Scan chains (measured on the routed database of run 5, commit a36388d)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inversions from ``scan_in`` to ``scan_out``
     - flops lie at x (um)
   * - 0
     - ``axi_clk``
     - 87
     - 87 (odd)
     - 24.678 to 80.838
   * - 1
     - ``clk``
     - 1,304
     - 1,308 (even)
     - 1.188 to 21.438
   * - 2
     - ``clk``
     - 1,304
     - 1,318 (even)
     - 19.764 to 36.612
   * - 3
     - ``clk``
     - 1,305
     - 1,313 (odd)
     - 36.288 to 56.322
   * - 4
     - ``clk``
     - 1,304
     - 1,310 (even)
     - 54.756 to 73.602
   * - 5
     - ``clk``
     - 1,305
     - 1,311 (odd)
     - 71.874 to 89.748
   * - 6
     - ``clk``
     - 1,304
     - 1,304 (even)
     - 89.154 to 117.018
   * - 7
     - ``clk``
     - 1,305
     - 1,307 (odd)
     - 115.668 to 154.332

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes clocks,
so none has a lockup latch, and chain 0 shifts only while ``axi_clk`` runs.
``SDFH`` has only an inverted output, so a chain with an odd number of flops
returns its input inverted. The inverters that repair put into some chains
come in pairs and keep the polarity. A full load
takes 1,305 shift cycles, 13.05 us at 10 ns. The top connects the 16 scan ports
and ``scan_en`` to its own test access, driven and loaded as in Port budgets.
In the RTL ``scan_out`` is driven with 0, and the chains exist only in the
netlist that layout writes.

Supplies
--------

The block takes its supplies on M9, in vertical stripes 1.6 um wide and
103.158 um long at a pitch of 10.8 um, 14 for ``VDD`` (x 5.080 to 145.480 um)
and 15 for ``VSS`` (x 1.880 to 153.080 um), as measured on the routed database
of run 5. The top's M9 must meet these stripes. Below them the grid runs on M8
(horizontal), M7, M6 and M5 to the M1 and M2 rails.

The specification's limit on static IR drop is 2% of the supply on each
rail, with each SRAM at its stated figure (2 mW per 64x28 and 5 mW per 128x64
at full rate, 2.2 and 5.5 mW at the grade's 1,100 MHz). Sign-off reckons the
drop on the workload's full-load window, from the first vertex accepted to the
last. Liberty charges the warp tables 2.83 mW each there and the tail banks
1.42 to 1.80 mW, so sign-off adds 3.6 mW to each bank (4.0 mW for the grade)
and the macros count 47.6 mW at 1.0 GHz. With ideal supplies on the M9 pins,
the block's own grid then takes 1.05% on ``VDD`` (7.33 mV) and 1.15% on
``VSS`` (8.08 mV) in every 1.0 GHz layout, and 1.15% and 1.26% in the grade
(sign-off of ``power`` and ``ir`` in run 17, the release run of release 1.4).
That leaves the top 0.95% and 0.85% for its grid up to the block's pins, and
0.74% on ``VSS`` for the grade. Sign-off's power and drop count the
internal power of every standard-cell arc twice (section Power), which puts
the drop on the high side. Before release 1.4 these notes gave 1.06% and
1.17%, reckoned on the whole workload run, and before release 1.3 0.34% and
0.36%, on Liberty's SRAM power alone. The drop is an estimate, because the
SRAM power in it comes from their typical-only Liberty views.

Power
-----

Power is reckoned at TT by the timing tool's power engine on the final
netlist, with the layout flow's parasitics and the activity of a testbench
window. Every arc of the kit's standard cells has an internal-power table on
``VDD`` and one on ``VSS``. Each table holds the arc's whole internal energy,
and the engine adds the two, so the project's power check (``make
check-power``) counts standard-cell internal power twice. The check, its
targets and the share limits below stay on that count, because the targets
were set on it. ``make power-one-rail`` (``make power-one-rail-all`` for every
layout) repeats the same windows on copies of the TT libraries that keep the
``VDD`` tables only, which counts each arc's internal energy once. That is the
power that the supply delivers. Leakage is counted once either way, and the
SRAM figures do not depend on the count.

.. list-table:: Power at TT of release 1.0 (run 5, commit a36388d, the project's power check on the final netlist; counted once, run 19)
   :header-rows: 1

   * - activity (testbench run)
     - total, both tables (mW)
     - SRAMs (mW, estimate)
     - standard cells, both tables (mW)
     - standard cells, counted once (mW, run 19)
     - standard cells, share of full load (both tables)
     - the specification's limit on that share
   * - full load (``test=workload``)
     - 29.847
     - 18.837
     - 11.010
     - 7.942
     - 1.000
     -
   * - quarter rate (``test=quarter``)
     - 9.660
     - 5.756
     - 3.904
     - 2.794
     - 0.355
     - 0.40
   * - idle (``test=idle``)
     - 2.643
     - 1.289
     - 1.354
     - 0.951
     - 0.123
     - 0.15

The total is block power, the ten SRAMs and the standard cells, with the
standard cells on both tables. Run 5 was not repeated with one table. The
counted-once column comes from run 19, the release run of release 1.5
(commit 6f6292b), on release 1.0's layout, and run 19 recorded no total
counted once. That layout is run 5's. Runs 6 and 7 found its routed database
identical to run 5's, the clean-checkout runs since (9, 10, 12, 14, 17 and
19) rebuilt it with the same DEF digest (3e5d1527), and run 19's figures on
both tables equal run 5's. Run 7, the clean-checkout sign-off of release 1.0
(commit 2c3a53f), gave the same figures as run 5. Counted once, the shares of
full load move by at most 0.005 (run 19).

The SRAM figures rest on the typical-only SRAM views, which charge their
clock energy on every edge that reaches the macro, and so do the totals. Each
SRAM clock is gated in its wrapper, so a macro draws clock power only in the
cycles of its accesses. At idle the SRAM figure is the leakage of the ten
macros alone.

Each vertex run is measured from the first vertex accepted to the last, which
for full load is 4,934.5 to 7,333.5 ns of the run, with a vertex taken in every
cycle. The top should budget with the full-load row, because the block draws
that power for as long as primitive assembly sends one vertex per cycle, and
with the standard cells counted once, because that is what the supply
delivers. A block budget is then the SRAM figure plus the counted-once
standard-cell figure. On both tables standard-cell power reads about 39% above
the counted-once figure at full load (11.010 against 7.942 mW), and a budget
taken from that count would be too large by as much. The figures on both
tables remain those on which the power targets and share limits are held
(*DUGITE-BIN specification*, section Power-recovered part).

The sign-off command reports 16.783 mW (SRAMs 12.460 mW, standard cells
4.324 mW) for the same ``test=workload`` run of run 7, with both tables. It
sets no window and averages over the whole run (0 to 8,764.5 ns), in which
reset, configuration loading and the drain after the last vertex draw less
than binning does. That figure is therefore not a budget. Over the same whole
run the project's power check gives 16.830 mW.

The later releases' standard-cell power is given below by both counts, each
on its own layout, which run 19 found unchanged. Release 1.5's figures equal
those of run 18, and the figures on both tables equal those of the runs named
in each release's section.

.. list-table:: Standard-cell power at TT of releases 1.1 to 1.5 (mW, run 19, commit 6f6292b)
   :header-rows: 1

   * - release (configuration)
     - full load, both tables
     - full load, counted once
     - quarter rate, both tables
     - quarter rate, counted once
     - idle, both tables
     - idle, counted once
   * - 1.1 (``binner_chunk_wait``)
     - 11.015
     - 7.946
     - 3.907
     - 2.797
     - 1.357
     - 0.954
   * - 1.2 (``binner_1100``, at 1,100 MHz)
     - 12.698
     - 9.149
     - 4.623
     - 3.289
     - 1.730
     - 1.195
   * - 1.3 (``binner_low_power``)
     - 10.577
     - 7.663
     - 3.671
     - 2.639
     - 1.178
     - 0.826
   * - 1.4 (``binner_gated``)
     - 10.508
     - 7.635
     - 3.489
     - 2.539
     - 0.863
     - 0.646
   * - 1.5 (``binner_saturate``)
     - 10.509
     - 7.635
     - 3.490
     - 2.539
     - 0.864
     - 0.646

Monitor keep-out
----------------

The monitor keep-out is a 12 x 12 um square at 49.283 to 61.283 um by 36.120 to
48.120 um, centred at 35% of the die width and 40% of its height. It holds a
placement blockage and routing blockages on M1 to M4, and no cell of the
block lies in it. The rows, and with them the M1 and M2 rails, stop 0.1 um
outside it. In run 5 the block routes 23 signal nets over it on M5, 43 on M6
and 5 on M7, and its power grid crosses it on M5 to M9 (5 straps of each rail
on M5 and M6, one on M7 and M8, and three M9 stripes). A monitor placed there
can therefore use M1 to M4 only (measured on the routed database of run 5).

Lists
-----

The block writes bin lists into L2 through the list port, and the consumer
walks them after a flush has been answered. Each entry is 64 bits, and a beat
carries one or two.

.. list-table:: List entry (from the interface)
   :header-rows: 1

   * - bits
     - field
   * - [29:0]
     - entry address, ``{chunk pointer[23:0], slot[5:0]}``
   * - [53:30]
     - primitive ID, next chunk's pointer, or 0 for an end entry
   * - [55:54]
     - kind: 1 primitive, 2 link, 3 end
   * - [62:56]
     - 0
   * - [63]
     - present

Entry 0 of a beat is in ``lst_data[63:0]`` and is always present, and entry 1
is in ``lst_data[127:64]``, all zeros when absent. The entry address counts
entries, and the top maps it to L2 bytes.

A consumer must know these rules:

* Bin ``(eye, row, col)`` has the head chunk
  ``H = (head_base + eye * 1024 + row * 32 + col) mod 2^24`` and its list
  starts at slot ``S = (8 * row + col) mod 63`` of that chunk. Slots below
  ``S`` of a head chunk are never written.
* A chunk has 64 entries. Slots 0 to 62 hold primitives, and slot 63 holds a
  link or an end. A link continues at slot 0 of the chunk it names, and an end
  entry ends the list.
* End entries are written only by a flush, one for every bin of the grid.
  Until a flush has been answered, lists have no end. Appends after a flush
  write over the end entries, and a second flush ends the longer lists.
* The primitive entries of one bin leave in triangle order, and all other
  order is free. The link into a new chunk and the first primitive in it can
  leave in either order or in one beat. Each entry address is written at most
  once from a clear to the end of the flush after it, so L2 holds the same
  lists whatever the order of the writes.
* The head chunks take 2,048 chunks from ``head_base``. The free-chunk
  supplier must not offer a chunk in the head range of the head base in force
  or of one that software writes while the offer stands. After a core reset the
  head base is 0. The block holds up to four free
  pointers. A clear or a core reset drops every held pointer, which then
  belongs to the supplier again, and holds ``fc_ready`` low for at least 130
  cycles.
* A flush is answered once its end entries have left the list port. Writes
  between the port and L2 belong to the top, which must complete them before
  the consumer reads.

Rates
-----

The block takes one vertex per cycle from a stream in which every six
consecutive triangles average at most 5.9 list entries, links included (1.000
in the sustained mix of run 5).
The list port carries two entries a cycle. A stream in which every triangle
touches six bins fills it exactly with primitive entries, and each 63
primitives of a bin add a link, so such a stream is bounded at 63/64 (0.984)
vertex per cycle. Run 5 measured 0.986 over its finite run. The case is open
(*Design review*, item R1), and ``vtx_ready`` falls for about one cycle in 64
on such a stream.

With nothing queued, a triangle's first entry leaves 16 cycles after its third
vertex is taken, and behind triangles within the specification's limits it
leaves within 26 cycles (17 at most in run 5). Behind a larger triangle the
wait grows by about half the hits ahead of it. A one-bin triangle waits about 72
cycles more behind one 32 x 8-bin triangle. With the stream stalled and a second
32 x 8-bin triangle queued ahead, it waited 143 cycles more in run 5 (*Design
review*, item R4).

Hand-off views
--------------

The hand-off views are made from the final database of the layout. Every build
runs the timing ECO stage between route and final, so the views, the netlist
and the GDS include its repairs (*DUGITE-BIN specification*, section Changes
after freeze). In run 5 the stage added 64 cells and routed 127 nets again.

``make views`` writes the views into ``build/views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
   * - ``binner.lef``
     - abstract with the outline, the signal pins, the ``VDD`` and ``VSS``
       stripes on M9 and obstructions over every layer in use. The
       obstructions leave the monitor keep-out open on M1 to M4.
   * - ``binner_slow.lib``, ``binner_typical.lib``, ``binner_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - ``binner_slow.spef``, ``binner_typical.spef``, ``binner_fast.spef``
     - parasitics of the routed block
   * - ``binner_func.sdc``, ``binner_shift.sdc``
     - constraints of the functional and the shift mode, resolved against the
       layout
   * - ``binner.v``
     - netlist without fill, tap and other cells that have no signal pin
   * - ``binner.gds``
     - layout

``make views-commit`` copies the abstract and the three timing models into
``views/`` of the repository, and ``make check-views`` checks the committed
copies against the routed block.

Each timing model is written in a session of its own corner, because with
more than one corner loaded every model would take the slow corner's
clock-to-output. The models are written from the functional constraints
without their driving cells, which would otherwise be counted into every arc.
They state the clock insertion delay without derates (see Clocks).

The model writer leaves out every path that runs through an arc from one
output of a cell to another, the full adders' ``CON`` to ``SN``. In every part
the input ports ``fc_valid`` and ``vtx_valid`` reach such arcs, and no output
port is reached from one. The compact part's models from release 1.8 take the
setup and hold tables of those two ports from the timer, point for point on
the writer's axes (``VIEWS_PORT_TABLES`` in ``scripts/views.mk``,
``flow/views_timing.tcl``). The models of the other parts keep the writer's
tables, whose setup of the two ports reads 0.5 to 1.4 ps less than the timer's
on the layouts of releases 1.0 to 1.5 (run 24), within the check
below; their hold tables agree within 0.01 ps.

The kit has one set of RC rules, so the SPEF is a single extraction written
under the name of each corner. The register-file SRAMs and the 64 x 28 SRAMs
have no layout in the kit, so their cells in the GDS are empty.

``make check-views`` times every port at each corner twice under the same
boundary conditions, once through the routed block with its parasitics and
once through the committed model alone. It compares input setup and hold,
clock to output (early and late) and the clock insertion delay (early and
late). It also holds the abstract to the layout's outline, keep-out, pins and
supply stripes.

.. list-table:: Boundary conditions and tolerances of ``make check-views``
   :header-rows: 1

   * - set
     - data input transition (ps)
     - clock transition (ps)
     - output load (fF)
     - tolerance (ps)
     - largest difference in run 5 (ps)
   * - port
     - 16
     - 30
     - 2.4
     - 2
     - 1.7
   * - table edges
     - 50
     - 50
     - 8.0
     - 5
     - 4.2

The port set is what the neighbours' ``BUFx4_ASAP7_75t_L`` and the top's
``BUFx8_ASAP7_75t_L`` leaf give at the slow corner with the 2.4 fF port load.
The second set lies between the table points of the models, where their
linear interpolation departs most from the timer.

Release 1.1
-----------

Release 1.1 adds the chunk-wait register at 0x034 (*DUGITE-BIN interface*,
section Registers) as a functional ECO on release 1.0's layout (*DUGITE-BIN
specification*, section Chunk-wait counter). For the top it changes only the
following; every figure of these notes stands for both releases unless listed
here (run 9, ``runs/run09_release11.rst``).

- The abstract is unchanged: the one built from the changed layout equals
  ``views/binner.lef``. Pins, pin order, outline, keep-out and supply stripes
  are as above.
- The timing models are new, committed in ``views/chunk_wait/`` and built by
  ``make eco-views`` into ``build/eco/chunk_wait/views/`` with the GDS,
  netlist, parasitics and mode constraints of the changed layout. The top
  reads these in place of release 1.0's.
- Scan chain 5 takes the 32 new flops between ``u_csr.head_base[2]`` and
  ``u_csr.head_base[0]`` and has 1,337 flops (odd, so it still returns its
  input inverted). A full load takes 1,337 shift cycles, 13.37 us at 10 ns.
- The new counter's clock gate hangs beside ``u_csr.u_config_gate`` on the
  same clock leaf; its flops are clocked 755.5 to 756.8 ps after the layout
  tool's clock source, against 752.2 to 753.5 ps for the configuration flops.
- Setup at SS is +37.2 ps, on the new counter (release 1.0: +40.1 ps); hold at
  FF is +9.6 ps on the same path as in release 1.0. Block power at TT moves by
  under 0.01 mW (29.852, 9.663 and 2.647 mW at full load, quarter rate and
  idle, estimates, run 9), with the standard cells on both tables. Section
  Power gives standard-cell power by both counts.

Release 1.2
-----------

Release 1.2 is the 1,100 MHz grade ``binner_1100`` (*DUGITE-BIN
specification*, section Speed grade of 1,100 MHz), with release 1.1's
function. For the top it changes only the following (run 11,
``runs/run11_grade.rst``).

- ``clk`` runs at 0.909 ns and ``axi_clk`` at 1.818 ns, still divided from
  ``clk`` and edge-aligned with it at the pins. The port budgets are the same
  in ps, so the top's side of each port is unchanged.
- The abstract equals ``views/binner.lef``. The timing models are committed in
  ``views/binner_1100/`` and built by ``make grade-views`` into
  ``build/binner_1100/views/`` with the GDS, netlist, parasitics and mode
  constraints. *DUGITE-BIN release notes*, section Release 1.2, gives the
  change of every port group's arcs against release 1.1.
- Sign-off reads the clock latency as 245.5 ps at SS, 20 ps more than release
  1.1. The mean arrivals at SS are 227.5 ps for ``clk`` and 245.5 ps for
  ``axi_clk`` (131.3 and 141.1 ps at FF), so ``axi_clk`` lands 18.0 ps after
  ``clk`` inside the block (design review G7). The crossings keep 21.2 ps of
  hold at FF.
- Hold at FF is +8.5 ps, on ``s_axi_araddr[4]`` into the AXI slave. A top
  that reads hold 6 ps worse in flat timing keeps about 2.5 ps there.
- The scan chains are the grade's own: 87 flops on chain 0 and 1,309 on each
  of chains 1 to 7. A full load takes 1,309 shift cycles, 13.09 us at 10 ns.
- Block power at TT at 1,100 MHz is 33.3, 10.8 and 3.0 mW at full load,
  quarter rate and idle (estimates, run 11), against 29.9, 9.7 and 2.6 mW
  for release 1.1 at 1,000 MHz, with the standard cells on both tables.
  Section Power gives standard-cell power by both counts.

Release 1.3
-----------

Release 1.3 is the power-recovered part ``binner_low_power`` (*DUGITE-BIN
specification*, section Power-recovered part), with release 1.1's function at
1.0 GHz. For the top it changes only the following (run 13,
``runs/run13_low_power.rst``).

- The abstract equals ``views/binner.lef``. The timing models are committed in
  ``views/binner_low_power/`` and built by ``make low-power-views`` into
  ``build/binner_low_power/views/`` with the GDS, netlist, parasitics and mode
  constraints. Port timing moves by up to 92 ps against release 1.1
  (*DUGITE-BIN release notes*, section Release 1.3), within every budget.
- Sign-off reads the clock latency as 223.9 ps at SS. The mean arrivals at SS
  are 218.0 ps for ``clk`` and 223.9 ps for ``axi_clk`` (125.8 and 128.2 ps at
  FF). The clock-pin slew at TT is 52.5 ps, because the tree aims at 80 ps at
  SS.
- Hold at FF is +8.1 ps, on ``s_axi_wdata[12]`` into the AXI slave, and setup
  at SS +30.7 ps. A top that reads hold 6 ps worse in flat timing keeps about
  2 ps there.
- The scan chains are the part's own: 87 flops on chain 0 and 1,309 on each of
  chains 1 to 7. A full load takes 1,309 shift cycles, 13.09 us at 10 ns.
- Block power at TT is 29.4, 9.4 and 2.5 mW at full load, quarter rate and
  idle (estimates, run 13), with the standard cells on both tables. Section
  Power gives standard-cell power by both counts.
- The drop with the SRAMs at their stated figures is 1.15% on the worst rail
  on the full-load window, as for releases 1.0 and 1.1 (section Supplies).

Release 1.4
-----------

Release 1.4 is the register-gated part ``binner_gated`` (*DUGITE-BIN
specification*, section Register-gated part), with release 1.1's function at
1.0 GHz and the same behaviour at the ports in every cycle. For the top it
changes only the following (runs 15 and 16).

- The abstract equals ``views/binner.lef``. The timing models are committed in
  ``views/binner_gated/`` and built by ``make gated-views`` into
  ``build/binner_gated/views/`` with the GDS, netlist, parasitics and mode
  constraints. Port timing moves by up to 85 ps against release 1.3
  (*DUGITE-BIN release notes*, section Release 1.4), within every budget.
- The mean clock arrivals at SS are 220.4 ps for ``clk`` and 222.7 ps for
  ``axi_clk`` (127.1 and 127.2 ps at FF). The clock-pin slew at TT is
  51.5 ps.
- Hold at FF is +9.9 ps inside the block and +15.0 ps or more at the ports
  (``axi_rst_n``, ``s_axi_wdata[13]``), and setup at SS +30.9 ps. A top that
  reads hold 6 ps worse in flat timing keeps about 9 ps at the ports.
- The scan chains are the part's own: 87 flops on chain 0 and 1,309 on each of
  chains 1 to 7. The 117 spare flops are on no chain.
- The layout holds 702 spare cells in 39 groups (``spare_*``), inputs tied
  low and outputs open, for a later change in the metal layers alone. The top
  must keep them in its netlist and not optimize them away.
- Block power at TT on the full-load window is 29.3, 9.2 and 2.2 mW at full
  load, quarter rate and idle (estimates), with the standard cells on both
  tables. Section Power gives standard-cell power by both counts.
- The drop with the SRAMs at their stated figures is 1.05% on ``VDD`` and
  1.15% on ``VSS`` (section Supplies).

Release 1.5
-----------

Release 1.5 is ``binner_saturate``, the register-gated part of release 1.4
with the stall cycles (0x030) and chunk waits (0x034) counters made to stop at
0xFFFF_FFFF instead of wrapping (*DUGITE-BIN interface*, section Registers;
*DUGITE-BIN specification*, section Metal-only change). A driver that reads
them across frames without a clear now reads 0xFFFF_FFFF once a count would
have wrapped, after 4.29 s at 1.0 GHz. A clear and a core reset still zero
them, and the other four counters keep wrapping. For the top it changes only
the following (runs 18 and 19, ``runs/run18_saturate.rst`` and
``runs/run19_release15.rst``).

- The change is made in release 1.4's layout with 19 of its spare cells and
  new wiring. The base layers and the masks from V4 up are release 1.4's, so
  a top that holds release 1.4's masks takes new M1, V1, M2, V2, M3, V3 and M4
  masks for the block and nothing else. The mask table is in *DUGITE-BIN
  release notes*, section Release 1.5.
- The abstract equals ``views/binner.lef``. The timing models are committed
  in ``views/binner_saturate/`` and built by ``make saturate-views`` into
  ``build/binner_saturate/views/`` with the GDS, netlist, parasitics and mode
  constraints. Port timing moves by at most 0.9 ps against release 1.4
  (``scan_in[6]``), and by 0.4 ps or less on the functional ports.
- Setup at SS is +26.7 ps and hold at FF +9.9 ps inside the block. The clock
  tree, the scan chains and the mean clock arrivals are release 1.4's.
- The netlist holds 683 unused spare cells in the 39 groups, tied and fixed,
  and 19 in use, named in the same ``spare_*`` form. The top must keep all of
  them in its netlist.
- Block power and drop are release 1.4's within their precision, and so is
  standard-cell power by either count (section Power).

Release 1.6
-----------

Release 1.6 is ``binner_compact``, release 1.5's function laid out afresh for
a square slot (*DUGITE-BIN specification*, section Compact part). Its ports,
their function and timing budgets, its clocks, resets and scan are release
1.5's. It is a part beside the released ones and does not drop into their
slot. The figures below are from run 20 (``runs/run20_compact.rst``), and
run 21, the release run, built the same layout (DEF digest 100cc403).

- The die is 121.500 x 121.500 um with the core 1.08 um inside it on every
  side. The abstract is ``views/binner_compact/binner.lef`` and the timing
  models are in ``views/binner_compact/``, built by ``make compact-views``
  into ``build/binner_compact/views/`` with the GDS, netlist, parasitics and
  mode constraints. The port timing against release 1.5's models is in
  *DUGITE-BIN release notes*, section Release 1.6.
- Each edge carries the pins of release 1.0's edge in the same order, on the
  same layers and at the same size, each at its release 1.0 place scaled to
  the new edge, so a top's routes keep their order. No pin is on the north
  edge.
- The monitor keep-out lies at 36.525 to 48.525 um by 42.600 to 54.600 um,
  with routing blockages on M1 to M4, as before at 35% of the width and 40% of
  the height.

.. list-table:: Pins of the compact part by edge (run 20)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span along the edge (um)
   * - west
     - M4
     - ``vtx_valid`` and ``vtx_ready`` at y 27.276 and 27.132,
       ``vtx_data[63:0]``
     - 66
     - y 0.876 to 120.540
   * - east
     - M4
     - ``lst_data[127:0]`` (y 37.452 to 85.644), ``lst_valid`` and
       ``lst_ready`` at 44.940 and 45.084, ``fc_valid`` and ``fc_ready`` at
       62.124 and 62.268, ``fc_data[23:0]`` (62.412 to 73.740)
     - 156
     - y 37.452 to 85.644
   * - south
     - M5
     - ``s_axi_*`` (106 pins, x 0.588 to 120.348), ``axi_clk`` at 64.764,
       ``axi_rst_n`` at 65.148, ``rst_n`` at 65.436, ``clk`` at 72.972,
       ``scan_en`` at 53.484, ``scan_out[7:0]`` (46.476 to 58.812),
       ``scan_in[7:0]`` (120.444 to 121.116)
     - 127
     - x 0.588 to 121.116

The supplies are vertical M9 stripes 1.6 um wide, from y 1.071 to 120.429 um
at a pitch of 10.8 um, centred on the core: 11 for ``VDD`` with centres at
x 8.35 to 116.35 um and 11 for ``VSS`` at x 5.15 to 113.15 um. The top's M9
must meet these stripes. With each SRAM at its stated figure on the workload's
full-load window, sign-off reads the block's own drop as 0.91% on ``VDD``
(6.36 mV) and 1.01% on ``VSS`` (7.05 mV), which leaves the top 1.09% and
0.99% of the 2%.

.. list-table:: Power of the compact part at TT on the own check's windows (run 20)
   :header-rows: 1

   * - run
     - standard cells, both tables
     - standard cells, counted once
     - SRAMs, by Liberty
   * - full load
     - 10.504 mW
     - 7.638 mW
     - 18.819 mW
   * - quarter rate
     - 3.435 mW
     - 2.511 mW
     - 5.752 mW
   * - idle
     - 0.794 mW
     - 0.610 mW
     - 1.289 mW

A top budgets the standard cells counted once with the SRAMs' figure, as in
section Power. Sign-off's block power on the full-load window, with each SRAM
at its stated figure and both tables counted, is 58.00 mW.

- Setup at SS is +35.3 ps and hold at FF +9.1 ps inside the block. The mean
  clock arrivals at the port registers are 220.9 ps (``clk``) and 233.2 ps
  (``axi_clk``) at SS and 127.9 and 133.6 ps at FF, 12.3 ps apart at SS
  (release 1.5: 220.4 and 222.7 ps). The port budgets count from each clock's
  own mean arrival.
- The netlist holds 702 spare cells in 39 groups, tied and fixed, named in the
  ``spare_*`` form. The top must keep all of them in its netlist.

Release 1.7
-----------

Release 1.7 is ``binner_compact`` repaired (*DUGITE-BIN specification*,
sections Command sequencer and Compact part) and laid out afresh with release
1.6's flow, floorplan and settings. Its outline, pins, supplies and abstract
are release 1.6's, and ``views/binner_compact/binner.lef`` is unchanged. Its
timing models are new, and the port timing against release 1.6's models is in
*DUGITE-BIN release notes*, section Release 1.7. The figures below are from
run 22 (``runs/run22_compact17.rst``).

- An access taken while the automatic clear after a core reset runs is applied
  before ``vtx_ready`` first rises, and a head base write or a clear taken then
  starts the clear again as its own (*DUGITE-BIN interface*, section Resets).
  A driver that writes the head base as its first access after a reset sees
  ``vtx_ready`` rise as before, within 200 cycles. A flush, or a head base
  write or clear taken late in the automatic clear, delays it.
- The constraints add the SRAMs' 10% to their setup and hold checks. Inside
  the block this costs 5.0 ps at the worst SRAM pin.
- Release 1.7's slow model gives the rising setup of ``fc_valid`` 10.75 ps
  short of the routed block's figure (5.90 ps at TT, 2.46 ps at FF), since the
  model writer leaves out the path through a full adder's ``CON`` to ``SN``
  (section Hand-off views). Every other arc agrees within 2 ps. Release 1.8
  replaces the models (below).
- Sign-off reads the block's own drop as 0.91% on ``VDD`` and 1.01% on
  ``VSS``, as in release 1.6.
- Setup at SS is +31.9 ps and hold at FF +9.5 ps inside the block. The mean
  clock arrivals at the port registers are 216.8 ps (``clk``) and 228.2 ps
  (``axi_clk``) at SS and 126.1 and 130.5 ps at FF, 11.4 ps apart at SS.

.. list-table:: Power of the compact part at TT on the own check's windows (run 22)
   :header-rows: 1

   * - run
     - standard cells, both tables
     - standard cells, counted once
     - SRAMs, by Liberty
   * - full load
     - 10.502 mW
     - 7.638 mW
     - 18.818 mW
   * - quarter rate
     - 3.431 mW
     - 2.508 mW
     - 5.751 mW
   * - idle
     - 0.787 mW
     - 0.604 mW
     - 1.289 mW

Sign-off's block power on the full-load window, with each SRAM at its stated
figure and both tables counted, is 57.99 mW.

Release 1.8
-----------

Release 1.8 gives ``binner_compact`` new timing models and changes nothing
else: the layout, netlist, GDS, parasitics, mode constraints and abstract are
release 1.7's (layout DEF digest 00a03883). The models take the setup and hold
tables of ``fc_valid`` and ``vtx_valid`` from the timer (section Hand-off
views), so they include the paths through the full adders' ``CON`` to ``SN``
arcs. Against release 1.7's models, the rising setup of ``fc_valid`` grows by
up to 10.75 ps at SS, 5.90 ps at TT and 2.46 ps at FF, its falling setup by up
to 0.04 ps and the setup of ``vtx_valid`` by up to 0.92 ps; no other figure
changes (*DUGITE-BIN release notes*, section Release 1.8). The port keeps 85.8 ps of its 450 ps budget at
SS inside the block, so a top that met release 1.7's models with that margin
meets these. Every figure of section Release 1.7 stands.
