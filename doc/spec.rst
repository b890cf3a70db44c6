DUGITE-BIN specification
========================

DUGITE-BIN is the warped-space tile binner of the headset GPU. It is one flat
ASAP7 hard macro, ``binner``, that takes triangles from primitive assembly at one
vertex per cycle, maps each vertex into warped space, sets up the triangle,
finds the 32 x 32 pixel bins that the triangle may touch, and appends its
primitive ID to the list of every such bin in L2 memory. One binner serves both
eyes. The core clock ``clk`` runs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), and the AXI4-Lite clock ``axi_clk`` at 500 MHz, derived from ``clk`` and
edge-aligned with it.

What is seen at the ports and registers, with the order rules and response
times, is given in *DUGITE-BIN interface*.

Function
--------

Vertices
~~~~~~~~

Vertices arrive on the vertex stream in triangle order, three to a triangle.
The first vertex accepted after a core reset starts a triangle. A triangle takes
its primitive ID and eye from its third vertex. Those fields of the first two
vertices are ignored, except that each vertex is warped with its own eye bit.
Coordinates are unsigned 12.4 fixed point (16 bits, in units of 1/16 pixel). All
arithmetic below works on these integer units.

Warp
~~~~

Each coordinate is warped on its own axis (X with the X breakpoints and table,
Y with the Y ones) and with the breakpoints and table half of the vertex's eye
``e``. For a coordinate ``c``:

1. The segment ``s`` is the highest index ``i`` in 0..31 with
   ``bp[e][i] <= c``. When no breakpoint is at most ``c``, ``s`` is 0. The
   breakpoints need not be sorted, and the rule holds as written for any
   contents.
2. The difference ``d = c - bp[e][s]`` is signed (17 bits). It is negative
   only when ``s`` is 0 and ``c`` lies below ``bp[e][0]``.
3. The table word ``T[e * 32 + s]`` holds the base in bits [15:0] (unsigned
   12.4) and the slope in bits [27:16] (unsigned 1.11).
4. The product ``p = slope * d`` is signed with 15 fraction bits.
5. The rounded step is ``r = floor((p + 1024) / 2048)``, which rounds to the
   nearest 1/16 pixel with ties toward plus infinity.
6. The warped coordinate is ``base + r`` saturated to [0, 65535].

Triangle setup
~~~~~~~~~~~~~~

The warped vertices ``v0``, ``v1``, ``v2`` are taken in arrival order. Edge
``i`` runs from ``va`` to ``vb`` with ``(a, b)`` equal to (0, 1), (1, 2) and
(2, 0):

* ``A_i = y_a - y_b`` and ``B_i = x_b - x_a`` (17-bit signed),
* ``E_i(x, y) = A_i * (x - x_a) + B_i * (y - y_a)``.

The signed area is ``area = E_0(x2, y2)``. A triangle is culled when
``area`` is 0, when ``area < 0`` and control bit ``cull_negative`` is set, or
when ``area > 0`` and control bit ``cull_positive`` is set. For a triangle with
negative area every edge function is negated (``A``, ``B`` and ``E``), so that
the inside of a kept triangle is where all three edge functions are at least 0.

The bin bounding box is ``col0 = xmin >> 9``, ``col1 = xmax >> 9``,
``row0 = ymin >> 9`` and ``row1 = ymax >> 9``, over the three warped vertices.
A triangle with ``col0 >= columns`` or ``row0 >= rows`` lies outside the grid
and is culled. Otherwise ``col1`` and ``row1`` are clamped to ``columns - 1``
and ``rows - 1``.

Coverage
~~~~~~~~

Bin ``(col, row)`` covers the closed square
``[512 col, 512 col + 512] x [512 row, 512 row + 512]``. A bin inside the
bounding box is hit when, for each of the three oriented edges, the edge
function at the square's corner where it is largest is at least 0. That corner
is ``x = 512 col + (A_i > 0 ? 512 : 0)`` and ``y = 512 row + (B_i > 0 ? 512 :
0)``. An edge that passes exactly through the corner counts as a hit, so the
test is conservative: within the bounding box, a bin whose closed square
shares a point with the triangle is hit. Note that the box itself is taken from
``min >> 9``, so a triangle whose ``xmin`` is exactly ``512 c`` does not hit bin
column ``c - 1``, although it touches that bin's square at its edge.

Hits of one triangle are produced row by row from ``row0`` to ``row1``, and
within a row in groups of ``LANES`` columns from ``col0``. Hits of a bin keep
triangle order.

Lists
~~~~~

Each bin ``(eye, row, col)`` owns a fixed head chunk

``H = (head_base + eye * 1024 + row * 32 + col) mod 2^24``

and its list starts in that chunk at the start slot

``S = (8 * row + col) mod 63``.

The start slot spreads the chunk crossings of neighbouring bins over time. With
the same start everywhere, a frame that adds one primitive to every bin in turn
makes every bin cross in the same pass, and each triangle then needs two entries
per bin.

A chunk has 64 entries. Slots 0 to 62 hold primitives, and slot 63 holds the
link to the next chunk or the list's end. A bin's tail is its chunk pointer
``P`` (24 bits) and fill ``f`` (6 bits, the next free slot). A clear sets every
tail to ``(H, S)``.

An append of primitive ``id`` to a bin with tail ``(P, f)``:

* with ``f < 63`` writes primitive ``id`` at ``{P, f}`` and sets the tail to
  ``(P, f + 1)``,
* with ``f = 63`` takes a pointer ``N`` from the free-chunk stream, writes a
  link to ``N`` at ``{P, 63}``, writes primitive ``id`` at ``{N, 0}`` and sets
  the tail to ``(N, 1)``.

A flush writes an end entry at ``{P, f}`` of every bin in the grid (both eyes,
rows below ``rows``, columns below ``columns``) and leaves the tails as they are.
A tail with ``f = 63`` takes its end entry in slot 63. A list is read from
``{H, S}`` upwards: a primitive entry is a member, a link continues at slot 0 of
the chunk it names, and an end entry ends the list.

Each entry address is written at most once from a clear to the end of the flush
that follows it. Appends after that flush and before the next clear write over
the end entries, and a second flush ends the longer lists.

The entry format is given in *DUGITE-BIN interface*, section List writes.

Commands
~~~~~~~~

Configuration writes (registers, breakpoints, table words), breakpoint and table
reads and the flush command are applied at a triangle boundary with the pipeline
empty. The block stops taking vertices at the next triangle boundary, waits
until every unit is idle, applies the access and only then responds. A partial
triangle therefore delays the access until its third vertex arrives. A write is
answered once every entry formed before it has left through the list port, and
a flush once its own end entries have left, so counters read after the answer
are final. Register reads, refused writes, and writes of status, a counter or the
command register without either bit are answered at once instead, without
stopping the vertex stream. They are listed in *DUGITE-BIN
interface*, section AXI4-Lite.

While the block waits, a chunk crossing may wait for a free chunk. When that
wait lasts ``DRAIN_TIMEOUT`` (1024) core cycles without a break, counted from
the start of the drain, the access ends
with SLVERR and is not applied, and vertex intake opens again, so that software
can send a clear. A read answered with SLVERR, whether refused, ended by the
time-out or cut by a core reset, returns 0 in ``s_axi_rdata``.

A clear is taken at a triangle boundary too, but discards work instead of
waiting for it:

1. Vertex intake stops at the next triangle boundary, and the triangles
   already accepted reach the triangle queue (the front pipeline never stalls).
2. Triangles in the triangle queue and in coverage, and hits that have not
   updated a tail, are discarded.
3. Every held free-chunk pointer is dropped, and ``fc_ready`` stays low until
   the clear completes. Every pointer accepted before the clear belongs to the
   supplier again.
4. Entries that were formed by a tail update leave through the list port. The
   clear waits for ``lst_ready`` to take them, so no beat that was offered is
   withdrawn and no write of the old frame follows the clear.
5. Every tail is set to ``(H, S)``, 128 words in each of the eight banks in
   parallel, and the event counters are cleared.

For each bin, the hits that updated its tail before a clear are a prefix of
its hits in triangle order. A write of the head base register waits for the
pipeline like any configuration write, and then runs a clear with the new head
base before it is answered. After a core reset the block runs a clear by itself
before ``vtx_ready`` rises.

Rates and latency
-----------------

The front pipeline takes one vertex per cycle. A triangle of at most ``LANES``
columns takes one coverage cycle for each bin row of its bounding box. With
``LANES`` of at least 5, a triangle that touches at most six bins in at most
three rows fits in three coverage cycles, since such a footprint in ``r`` rows is
at most ``7 - r`` columns wide. A wider box takes one cycle for each group of
``LANES`` columns in each row.

The bin update takes two hits a cycle, one a bank, and the list port carries two
entries a cycle. A stream of triangles that touch six bins each fills the port
exactly, and every 63 primitives of a bin add one link entry, so such a stream
runs at 63/64 (0.984) of one vertex per cycle. No change inside the block fits
the links into two entries a cycle, and the case stays open with its measured
rate. A stream in which every six consecutive triangles average at most 5.9 entries,
links included, runs at one vertex per cycle.

Latency is counted in ``clk`` cycles from cycle 0, in which the third vertex of
a triangle is in the input flops (the cycle after the edge that takes it), to
the cycle in which the list port takes the triangle's first primitive entry.
With nothing queued, the first entry leaves in cycle 16. Warp and setup never
stall and write the triangle into its queue at the end of cycle 10. Coverage
takes it and tests its first row in cycle 11, the bin update takes the hit row
in cycle 12, the scheduler grants the first update in cycle 13, the tail is read
in cycle 14 and written in cycle 15, when the entries are formed, and the output
register offers the first entry in cycle 16.

With work queued ahead, the first write leaves in cycle

``16 + (r - 12) + (g - r - 1) + w``

where ``r`` is the cycle in which the triangle's first hit row is taken, ``g``
the cycle in which its first update is granted, and ``w`` the cycles that its
first entry waits behind other entries after the earliest cycle ``g + 3``. Each
term is bounded by a rule of the bin update:

* The scheduler grants an update only while the entries in the output queue,
  two for the output register, two for each update granted in the previous
  cycle, the entries formed in this cycle and two for each update granted now
  fit in 14. At most 12 entries are therefore ahead of the first entry when its
  update is granted. They are all formed by cycle ``g + 2``, and the port takes
  two a cycle while ``lst_ready`` is high, so the first entry leaves by cycle
  ``g + 6`` and ``w`` is at most 3. Links are counted here as entries.
* A hit row is taken only while every bank's hit queue has room and at most 8
  hits wait for issue. The scheduler
  grants the oldest heads first, and the triangle's first hit is granted once
  at most one older hit waits. At two grants a cycle from cycle ``r + 1``, the
  8 older hits are granted within 4 cycles, so ``g - r - 1`` is at most 4.
* A triangle that touches at most six bins in at most three rows takes at most
  three coverage cycles, and triangles arrive at least three cycles apart. The
  row of a triangle behind such triangles is therefore offered in cycle 12,
  and ``r - 12`` is 0 when every row ahead of it was taken as it was offered.

The first list write of a triangle leaves within 26 cycles when ``lst_ready``
is high, a free chunk is offered whenever one is needed, every triangle ahead
of it touches at most six bins in at most three rows and makes at most six
entries, and no work is left queued ahead of it. The three rules give cycle 23
for a triangle whose hit row is taken when offered and whose older hits are
granted two a cycle. The remaining 3 cycles are a margin for cycles with fewer
than two grants before the triangle's own. A cycle is lost when fewer than two
older hits are eligible in distinct banks, when links among the older hits
have filled the output queue, when a crossing waits for a pointer and closes
its bank, or when a waiting crossing resumes alone in slot 0. A stream within
the conditions can offer two entries a cycle, the port's full rate, so it never
works off a lost cycle by itself, and a row that is not taken when offered
moves ``r`` beyond 12. The derivation does not bound these cases, and the limit
rests on the testbench for them.

The testbench asserts the limit on each triangle whose ten predecessors meet
the conditions and for which a running count shows no work queued ahead. The
count charges each triangle with its coverage cycles (rows times the column
groups of 5 lanes), its update cycles (half its bins, or the most bins in one
bank if that is more) and its port cycles (half its entries, links included),
and takes the arrival gaps off each. The measured maximum is 17 cycles in the
sustained mix, with 778 of its 800 triangles judged, and 16 in the six-bin
stream (32 of 400 judged) and in the tiled stream (4,096 of 4,096 judged).

Behind larger work the wait grows. Coverage takes triangles in order and the
bin update takes a row only while at most 8 hits wait, so a triangle's row
enters the hit queues only once nearly every hit ahead of it has been granted.
The added delay is therefore about half the hits ahead of the triangle, at two
updates a cycle. A 32 x 8-bin triangle makes about 150 hits, and a one-bin
triangle just behind one waits 72 cycles more. A triangle that shares a bin
with the larger one waits at most 3 cycles longer than one that does not,
because the row rule holds both before list order in the bin comes into play.

.. list-table:: Measured rates and latencies (testbench, ``LANES`` 8)
   :header-rows: 1

   * - figure (bench run)
     - limit or expected
     - measured
   * - vertex rate, sustained mix (``test=workload``)
     - 1.0
     - 1.000
   * - vertex rate, six-bin stream (``test=six_bin``)
     - 63/64 = 0.984, open
     - 0.986
   * - vertex rate, grid tiled with 2 x 2-bin triangles (``test=tiled``)
     - 1.0
     - 1.000
   * - worst first write, sustained mix (``test=workload``)
     - 26
     - 17
   * - worst first write, six-bin and tiled streams
     - 26
     - 16
   * - added first-write delay of a one-bin triangle behind a 32 x 8-bin triangle, with the stream stalled and a second 32 x 8-bin triangle queued ahead (``test=large_small``)
     - coverage and output cycles of the larger triangles
     - 143 (about 72 behind one large triangle)

The six-bin rate is measured over a finite run, so it need not match the
steady-state 63/64. The testbench fails the six-bin run below 0.96 vertex per
cycle.

Clocks and resets
-----------------

``axi_clk`` is made outside the block from ``clk`` and is edge-aligned with it
at the pins. Every path between the two domains is an ordinary single-cycle path
of 1.0 ns, and there is no synchronizer. The ``axi_clk`` tree is built to the
insertion delay of the ``clk`` tree.

Both resets are synchronous and active low. Each is registered at its pin and
fanned out through a pipeline of reset flops. The port handshake flops
(``vtx_ready``, ``fc_ready``, ``lst_valid`` and the AXI ready flops) take the
first reset stage, so they fall before the logic behind them is reset, and they
rise only after that logic has left reset. The AXI response valids take the AXI
logic reset alone, and a core reset does not withdraw an offered response. The
minimum reset lengths and the latencies from the pins are given in *DUGITE-BIN
interface*, section Resets.

Microarchitecture
-----------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit (module)
     - job
   * - ``vtx_in``
     - input register at the pins, vertex index within the triangle, credit count, ``vtx_ready``
   * - ``warp`` (X and Y)
     - breakpoint search, segment read from a 64x28 SRAM, multiply, round, saturate
   * - ``tri_setup``
     - triangle assembly, edge values at the bounding-box origin, signed area, cull, bin bounding box
   * - ``tri_queue``
     - triangles waiting for coverage, credit returns
   * - ``coverage``
     - ``LANES`` bin tests on one bin row a cycle
   * - ``bin_update``
     - per-bank hit queues, scheduler, eight tail banks (128x64 1R1W SRAMs), free-chunk queue, output queue, clear and flush sequencing
   * - ``axi_slave``
     - AXI4-Lite channels on ``axi_clk``
   * - ``csr``
     - registers, command sequencer (drain, clear, flush), event counters
   * - ``reset_pipe``, ``clock_gate``, ``sram_sp_64x28``, ``sram_1r1w_128x64``
     - reset pipelines and wrappers of the kit's clock gate and SRAM macros

Pipeline
~~~~~~~~

Cycle numbers count from cycle 0, in which the third vertex is in the input
flops.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - stage
   * - 0
     - ``vtx_in``
     - vertex in the input flops at the west pins, copied into each warp unit's vertex register
   * - 1
     - ``warp``
     - eye select and 32 compares against the breakpoints, registered
   * - 2
     - ``warp``
     - one-hot of the highest reached breakpoint, giving the SRAM address ``{eye, segment}`` and the segment's breakpoint, difference registered, table read
   * - 3
     - ``warp``
     - table word, slope rows reduced to a carry-save pair, registered
   * - 4
     - ``warp``
     - carry-propagate add with the rounding half, registered
   * - 5
     - ``warp``
     - add base, saturate, registered
   * - 6
     - ``tri_setup``
     - edge coefficients, bin box clamped to the grid and origin offsets registered
   * - 7
     - ``tri_setup``
     - partial products of ``A`` and the X offsets
   * - 8
     - ``tri_setup``
     - ``A`` products summed, partial products of ``B`` and the Y offsets
   * - 9
     - ``tri_setup``
     - edge values at the box origin and signed area
   * - 10
     - ``tri_setup``
     - edge values at the first bin's test corners, cull, kept triangle written into the queue
   * - 11
     - ``coverage``
     - triangle taken from the queue, first bin row tested
   * - 12
     - ``bin_update``
     - hit row taken into the per-bank hit queues
   * - 13
     - ``bin_update``
     - up to two updates issued, one a bank, oldest first
   * - 14
     - ``bin_update``
     - tail read
   * - 15
     - ``bin_update``
     - read data or bypass, new tail written, entries formed
   * - 16
     - ``bin_update``
     - output register, first ``lst_valid``

The warp pipeline and triangle setup never stall. The Y warp unit runs in step
with the X unit. Setup delays each vertex's position in the triangle by the warp
latency and keeps the third vertex's primitive ID and eye in a two-slot ring,
since triangles are at least three cycles apart. Deltas and origin offsets are
registered in cycle 6, so the next triangle's vertices can arrive while the
origin products still run.

Credits and the triangle queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vtx_ready`` comes from a flop and is high only while the triangle queue has
room for every triangle already in flight, so no stall signal fans out across
the front end. ``vtx_in`` holds one credit for each queue entry. A credit is
taken with a triangle's first vertex and returned when coverage takes the
triangle from the queue, or when setup culls it. Once a triangle has started,
``vtx_ready`` stays high for its other two vertices.

The credit loop is 15 cycles long. The first vertex is taken at the edge that
ends cycle -3, coverage takes the triangle in cycle 11, the queue registers the
return (``credit_take`` high in cycle 12), and the return reaches the
``vtx_ready`` flop at the edge that ends cycle 12. At one triangle every three
cycles, a loop of ``L`` cycles needs ``ceil(L / 3) + 1`` credits, so the queue
has 6 entries. With 5, the stream stalls at full rate.

Setup writes a kept triangle straight into its queue slot at the end of
cycle 10, and coverage tests the first row of the triangle at the head of the
queue in the cycle that it takes it. A cull returns its credit through a flop
(``credit_cull``, high in cycle 11).

Setup and coverage arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup forms the edge values at the bounding-box origin at 34 bits, from
17 x 16-bit products split into two 8-bit halves of the offset. The three edge
values at the origin add up to the signed area, so the area is summed from the
same partial products.

Coverage works in units of 512, rounded down, with 25-bit corner values. Every
step it adds is a multiple of 512, so the low nine bits never reach the sign. A
triangle with negative area is not negated. Setup stores the value at the
opposite corner minus one instead, and coverage tests for the sign bit set,
which is bit-exact to negating ``A``, ``B`` and ``E``. A lane holds its edge
values and steps them by one group (``LANES * A``) or back to the next row.
Lanes beyond the box width keep their values for the rest of the triangle, and
lanes beyond ``col1`` are masked. A tested row whose mask is empty is not
offered to the bin update (``hit_valid`` is the registered tested bit and the OR
of the registered mask).

Hit queues and scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``k`` of a hit row goes to bank ``(hit_col + k) mod 8``, so the hits of one
row fall in distinct banks. Each bank has a hit queue of 4 entries. An entry
stays until its update writes the tail, because the primitive ID is read from
the queue in the write stage rather than carried down the bank pipeline. A row
is taken only while all eight queues have room and at most 8 hits wait for
issue, so at most 8 hits are ahead of a new row. Two of the four places can be
held by the updates in the bank's read and write stages, which leaves room for
two waiting hits while the bank updates at full rate. ``hit_ready`` comes from
flops.

Each hit carries a 5-bit row stamp. The scheduler takes the oldest two queue
heads, equal stamps by bank number, one a bank, while the output queue has room
for them. A hit never passes an older hit of the same bin, so the entries of one
bin keep triangle order.

Tail update and bypass
~~~~~~~~~~~~~~~~~~~~~~

Bank ``col mod 8`` holds bin ``(eye, row, col)`` in word
``{eye, row, col[4]}``, and ``col[3]`` selects the half: bits [29:0] for
``col[3] = 0`` and bits [59:30] for ``col[3] = 1``, each as ``{P, f}`` with
``f`` in the low six bits. Bits [63:60] are 0.

An update reads its word in one cycle and writes the whole word, merged with
the half that it did not change, in the next. The macro's read data is undefined
when a word is read on the clock edge that writes it. When the update ahead in
the same bank writes the word that is being read, the read data is therefore
replaced by the word being written, kept in a register of the bank. The
comparison is on the word address, not the bin, because the two bins of a word
share it.

Write slots and chunk crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two updates write in a cycle, in write slots 0 and 1. Each slot forms a
primitive or end entry and, at a crossing, a link entry, so up to four entries
reach the output queue in a cycle. Slot 0 takes the oldest held pointer. Slot 1
takes a pointer only while two are free, which keeps its grant off the slot 0
path.

A crossing that finds no pointer stays in its write stage and waits, with its
word parked in the bank register, and the bank's read port keeps re-reading for
the update behind it. Other banks go on. A waiting crossing resumes alone in
slot 0 when the output queue has room for two updates and a pointer is free
beyond those taken by the writers of that cycle. The lowest waiting bank goes
first. Its pointer is set aside from the grant until it writes, and the update
stalled behind it in the same bank follows in slot 0 of the next cycle.

Free-chunk queue
~~~~~~~~~~~~~~~~

``fc_data`` is captured at the pins and moved into a queue of four pointers. The
capture register counts as held, so the block holds at most four pointers.
Four pointers serve two cycles in a row with two crossings each, while the
stream refills at most one a cycle. ``fc_ready`` comes from a flop, which is set
from the count held after the pointers taken in that cycle. Outside a core reset
and a clear, ``fc_ready`` is high in every cycle in which fewer than four
pointers are held.

Output queue
~~~~~~~~~~~~

The output queue takes up to four entries a cycle and sends two. It is a 12-entry
buffer followed by the 2-entry output register that drives ``lst_data``, so it
holds 14 entries. When the buffer is empty, new entries go straight to the
output register. The scheduler counts the entries present, two for each update
granted in the previous cycle and the entries formed in this cycle, and grants an
update only when two more entries fit, so a crossing's link always has room.

To keep two updates a cycle, the count must allow the 2 entries in the output
register, 4 for the updates granted in the previous cycle, 2 formed in this
cycle and 4 for the updates granted now, which is 12, and 2 more for a link, so
the queue needs 14 entries. The output register holds 2 of them. The buffer
writes its entries into rotating slots in groups of up to four, so its depth is
a multiple of four, and 12 is the smallest depth that keeps two updates a cycle.
With nothing queued, ``lst_valid`` rises 4 cycles after the hit row is taken.

Clear and flush
~~~~~~~~~~~~~~~

``csr`` starts a clear once intake has stopped and ``vtx_in``, the warp units and
``tri_setup`` are idle. In the ``clear_start`` cycle the queue and coverage drop
their triangles, and a triangle that setup writes into the queue in that cycle
is dropped too. ``tri_queue`` returns the credits of the dropped triangles as
extra ``credit_take`` pulses, one a cycle, and stays busy until they are out. In
the bin update, the hit queues and the read stages are emptied, but an update in
its write stage in the ``clear_start`` cycle still writes and forms its entries.
A waiting crossing is dropped, and so is a pointer accepted in the
``clear_start`` cycle.

The tail sweep starts once the list port has drained. It writes one word a
cycle in all eight banks, word ``{eye, row, col[4]}`` holding chunk
``(head_base + 16 * word + col mod 16) mod 2^24`` and slot
``(8 * row + 16 * col[4] + col mod 16) mod 63`` for each bank's column.
``clear_done`` rises one cycle after the last of the 128 writes, so a clear with
nothing to drain takes 130 cycles from ``clear_start``. ``fc_ready`` is low from
the cycle after ``clear_start`` until the cycle after ``clear_done``, and after a
core reset until the cycle after the first ``clear_done``. The counters are
cleared one cycle after ``clear_done``.

A flush starts with the pipeline idle. It issues two bins a cycle, columns ``c``
and ``c + 1`` of one row, which always fall in adjacent banks, eye 0 before
eye 1 and rows in order, and only while the output queue has room.
``flush_done`` rises when the banks and the output queue are empty.

Command sequencer
~~~~~~~~~~~~~~~~~

``csr`` takes one access at a time from ``axi_slave``. It answers at once the
accesses that need no drain. For the others it raises ``intake_hold``, which
stops ``vtx_in`` at the next triangle boundary, and looks at ``intake_stopped``
and the idle inputs only after the hold has been up for 3 cycles, so that a
stop seen before the hold went up is never taken for a drained pipeline. The
unit status inputs are registered in ``csr``. The drain time-out counts the
cycles in which ``chunk_wait`` is high without a break.

A core reset starts the sequencer in the automatic clear, and an access taken
meanwhile waits for it. In the compact part from release 1.7, ``intake_hold``
stays up at the end of the automatic clear while such an access is pending, or
is taken in its last cycle, so the access goes on to its drain with intake
still stopped. A head base write or a clear that is pending then starts the
sweep again as its own clear, with the new head base, and is answered when
that sweep ends. ``bin_command`` restarts the sweep from its first word on
every ``clear_start``, and ``csr`` ignores a ``clear_done`` that meets a new
``clear_start``. A head base write taken at the first edge after a reset, as
a driver's first access usually is, therefore ends a few cycles after the
automatic clear would have. Up to release 1.6 the sequencer passes through ``S_IDLE``
for one cycle with the hold down, and one triangle enters ahead of the access.

The event pulses reach the counters through a register, and so does the clear,
so a beat taken in the ``clear_done`` cycle is dropped with the counts it would
have joined. ``stall_cycle`` is registered in ``vtx_in`` too, so each stall
counts one cycle late. The stall cycles of the ``clear_done`` cycle and the one
after it, in which ``vtx_ready`` is still low, therefore count in the new
frame.

Warp configuration port
~~~~~~~~~~~~~~~~~~~~~~~

Each warp unit holds its 64 breakpoints in flops, with one clock gate per byte
(128 gates), so a strobed write needs no hold multiplexer. The byte gates are
clocked through one store gate, enabled by the registered write of the
configuration port, so their clock pins rest between configuration writes.
Without it the 256 byte gates of both units held idle standard-cell power at
0.195 of full load against the limit of 0.15. ``csr`` sends an
access to one unit with ``cfg_valid_x`` or ``cfg_valid_y``. The unit applies it
in the cycle after it accepts it, and a table access reaches the SRAM in the
cycle after that. ``cfg_done`` pulses 4 cycles after acceptance, with
``cfg_rdata`` registered, and ``cfg_valid`` is ignored until then. A read or
table access enters the search register as a one-hot segment, so the search
path gives the SRAM address and the breakpoint without a separate read
multiplexer. Breakpoint reads return bits [15:0] zero-extended, and table reads
bits [27:0]. ``cfg_wstrb[3:2]`` are unused. The SRAM's chip enable is high only
for a vertex read or a table access.

Reset pipelines
~~~~~~~~~~~~~~~

The core reset pipeline has 7 stages (``CORE_RESET_STAGES``). Stage 0 registers
the pin and drives the port handshake flops, and stage 6 resets the logic. No
access starts once stage 0 is low. The length is set by the last access that
can start: a warp access started in the cycle before stage 0 falls gets
``cfg_done`` 4 cycles after acceptance and raises the answer flag one cycle
later, and the AXI side needs the flag for 2 ``clk`` cycles (one ``axi_clk``
cycle) before the logic reset clears it.

The AXI reset pipeline has a port stage, which samples the AND of
``axi_rst_n`` and ``rst_n`` on ``axi_clk``, and 2 logic stages on
``axi_rst_n`` alone. The AXI logic and the response flops (``s_axi_bvalid``,
``s_axi_rvalid``) therefore keep their state through a core reset, while the
ready flops fall. A flop in ``csr`` (``core_up``) marks
the core as up one cycle after its logic leaves reset.

Some data registers have no reset: the held access fields, the read data
registers behind ``s_axi_rdata``, the output entry registers behind
``lst_data``, the warp configuration data and the breakpoints. They are unknown
in four-state simulation until first written. No control output is unknown
after reset.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit has ``clk`` and the synchronous active-low ``rst_n`` of its domain
from ``reset_pipe``. Units with port handshake flops also take ``port_rst_n``,
the first reset stage. Units with clock gates take ``test_en`` (``scan_en``),
which opens every gate.

.. list-table:: Vertex to warp and setup (from ``vtx_in``, cycle 0)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``vert_valid``
     - 1
     - a vertex is in the input flops
   * - ``vert_index``
     - 2
     - 0, 1 or 2 within its triangle
   * - ``vert_x``, ``vert_y``
     - 16
     - coordinates
   * - ``vert_prim``
     - 24
     - primitive ID
   * - ``vert_eye``
     - 1
     - eye

``warp`` takes ``in_valid``, ``in_coord[15:0]`` and ``in_eye`` and gives
``out_valid`` and ``out_coord[15:0]`` ``WARP_LATENCY`` cycles later (6, in
``binner_pkg``). Its configuration port from ``csr`` is ``cfg_valid``,
``cfg_write``, ``cfg_table`` (0 breakpoint, 1 table word), ``cfg_addr[5:0]``
(``{eye, segment}``), ``cfg_wdata[27:0]`` and ``cfg_wstrb[3:0]``, answered by
a one-cycle ``cfg_done`` with ``cfg_rdata[27:0]``. ``csr`` uses it only while
the pipeline is idle.

``tri_setup`` writes a kept triangle into ``tri_queue`` with ``tri_valid`` and
no handshake: three corner values (25 bits, in units of 512), ``A`` and ``B``
of each edge, the flip bit, the clamped box, the primitive ID and the eye. It
returns credits with ``credit_cull``, and ``tri_queue`` with ``credit_take``.

``coverage`` hands one bin row at a time to ``bin_update`` with ``hit_valid``,
``hit_ready``, ``hit_eye``, ``hit_row[4:0]``, ``hit_col[4:0]`` (the column of
lane 0), ``hit_mask[LANES-1:0]`` and ``hit_prim[23:0]``. Lane ``k`` tests
column ``hit_col + k``. The row is held until ``hit_ready``.

``csr`` drives ``intake_hold`` and reads ``intake_stopped`` (a flop in
``vtx_in``), ``front_idle`` (``vtx_in`` and ``tri_setup``), ``back_idle``
(``tri_queue``, ``coverage`` and ``bin_update``) and ``chunk_wait``. It starts a
clear with a one-cycle ``clear_start`` to ``tri_queue``, ``coverage`` and
``bin_update``, and a flush with ``flush_start`` to ``bin_update``. Each ends
with a one-cycle ``clear_done`` or ``flush_done`` from ``bin_update``. The
configuration values ``cull_mode[1:0]``, ``grid_cols[5:0]``, ``grid_rows[5:0]``
and ``head_base[23:0]`` change only while the pipeline is idle. The event
pulses are ``tri_accepted`` and ``stall_cycle`` from ``vtx_in``, ``tri_culled``
from ``tri_setup``, and ``beat_entries[1:0]`` and ``beat_links[1:0]`` from
``bin_update`` for each beat taken by the list port.

``axi_slave`` hands an access to ``csr`` with ``access_request`` and the
registered fields ``access_write``, ``access_address[11:2]``,
``access_wdata[31:0]`` and ``access_wstrb[3:0]``. ``csr`` answers with the
flags ``access_taken``, ``access_finished`` and ``access_error`` and with
``access_rdata[31:0]``, and keeps its flags until ``access_request`` falls.
``core_up`` from ``csr`` tells the AXI side that the core is out of reset.

Sizes and margins
-----------------

Cells
~~~~~

The figures below come from synthesis of the RTL at the slow corner. The flat
synthesis of the closure RTL (run 6) gives 34,710 cells, 9,218 flops and 405
clock gates in 5,602 um2, with 9.6% of the cells in SLVT. The table by unit
comes from a synthesis of the RTL of commit 0b4707a with the units kept as
hierarchy for the count. The closure added the ten SRAM clock gates, the queue's
``shown_slot`` with its gate and the look-ahead enables of the tail banks.

.. list-table:: Cells by unit (``LANES`` 8)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - macros
   * - ``vtx_in``
     - 163
     - 69
     - 1
     -
   * - ``warp``, each of two
     - 4,426 and 4,442
     - 1,312
     - 136
     - 1
   * - ``tri_setup``
     - 5,266
     - 862
     - 10
     -
   * - ``tri_queue``
     - 2,171
     - 1,358
     - 6
     -
   * - ``coverage``
     - 5,551
     - 831
     - 11
     -
   * - ``bin_update``
     - 11,653
     - 3,055
     - 74
     - 8
   * - ``csr``
     - 1,410
     - 311
     - 8
     -
   * - ``axi_slave``
     - 247
     - 84
     - 2
     -
   * - ``reset_pipe``, two
     - 21
     - 10
     -
     -
   * - top level
     - 63
     -
     -
     -
   * - total
     - 35,413
     - 9,204
     - 384
     - 10

Layout adds 3,360 tap cells and the scan enable tree by placement, and clock
buffers and timing repair cells with the clock tree. At commit 0b4707a the
layout had 46,740 cells at the end of routing, 4,805 of them hold buffers. With
the scan chains regrouped by clock leaf and the HB delay cells in the hold
repair, run 6 needs 1,151 hold buffers, and sign-off counts 39,358 placed
cells. The plan of about 50,000 placed cells therefore stands at about 39,000.

``LANES`` is 8. With 5 lanes the flat synthesis gives 32,901 cells, about 2,000
fewer, and no allowed value reaches 50,000 cells, so the largest is kept.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

The neighbouring blocks abut ``binner``, so a port sees about 10 um of M4 or M5
wire. At 0.18 fF/um that is 1.8 fF. Each data input is driven by the
neighbour's port buffer, taken as ``BUFx4_ASAP7_75t_L``, with the 1.8 fF wire on
it. Each output drives the same wire and one ``BUFx4_ASAP7_75t_L`` input of
0.53 fF, which is 2.4 fF when rounded up. Each clock is driven by a
``BUFx8_ASAP7_75t_L`` leaf buffer of the top's clock tree, taken as the
strongest that the tree uses at its leaves.

Port budgets
~~~~~~~~~~~~

A budget is the share of the period that lies outside the block. It counts from
the mean clock arrival at the registers, and the minimum delay outside is 0. The
time left inside is the period less the budget and the 30 ps setup uncertainty.
The stream and AXI budgets are the targets set for the block. The resets are
registered at their pins, so inside they need only a short wire and one
register's setup; their budgets are half of each clock's period at 1.0 GHz,
fixed in picoseconds from then on, so that the top times its reset tree once.
At a shorter period, as in the 1,100 MHz grade (909 ps), the outside takes more
than half and the register at the pin keeps what is left. Shift mode runs
both clocks at 10 ns and keeps the same budgets in picoseconds.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside (ps)
     - left inside (ps)
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data``
     - ``clk``
     - 400
     - 570
   * - ``fc_valid``, ``fc_ready``, ``fc_data``
     - ``clk``
     - 450
     - 520
   * - ``lst_valid``, ``lst_ready``, ``lst_data``
     - ``clk``
     - 500
     - 470
   * - ``s_axi_*``
     - ``axi_clk``
     - 900
     - 1,070
   * - ``rst_n``
     - ``clk``
     - 500
     - 470
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1,000
     - 970
   * - ``scan_en``, ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - 500
     - 470
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``axi_clk``
     - 500
     - 1,470

Floorplan and clocking
----------------------

Data flows from west to east. Vertices enter on the west edge into the warp
units. Setup, the triangle queue and coverage lie in the middle around the
monitor keep-out, and the tail banks with the output queue fill the east third,
next to the list and free-chunk pins. Only the pins and macros are placed by
script, and the timing-driven placer is left to pull the logic of each unit
towards the pins and macros that it talks to.

The figures below are from the layout of the flat netlist above.

Outline
~~~~~~~

The die is a 3:2 rectangle, wide over tall, of 157.950 x 105.300 um (16,632
um2), with the core 1.08 um (four rows) inside it on every side, 155.790 x
103.140 um (16,068 um2). The outline was sized at RTL freeze (commit 0b4707a)
so that the synthesized cells, counted with their scan flops, and the ten macros
filled 54% of the core. The core height ``h`` then solved
``(1.5 (h + 2.16) - 2.16) h = area / 0.54``, rounded to a pair of rows (0.54
um), with 6,258.7 um2 of cells and 2,422.7 um2 of macros (54.03%).

The floorplan takes this outline as fixed (``DIE_AREA`` and ``CORE_AREA``), so
later changes to the RTL move the utilization and not the die. The floorplan
step and the floorplan check both report the utilization against the 54% that
sized it, and the check fails on any other outline.

Keep-out
~~~~~~~~

The monitor keep-out is a 12 x 12 um placement blockage with routing blockages
on M1 to M4, centred at 35% of the die width and 40% of its height (49.283 to
61.283 um by 36.120 to 48.120 um). The rows are cut 0.1 um clear of it, so
their rails stay outside too. Signals on M5 to M7 pass over it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``vtx_*``
   * - east, between the two rows of tail banks, 1 um clear of them
     - ``lst_*``, ``fc_*``
   * - south
     - ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``

Signals route on M2 to M7, and clocks on M4 to M7. M8 and M9 carry power only.

Macros
~~~~~~

Every macro is placed unrotated (R0) and fixed. The two warp tables
(14.63 x 6.0 um) have their pins on the west edge on M4. Their east edges lie at
30% of the die width, just west of the keep-out, with the X table centred at 70%
of the height and the Y table at 25%.

The eight tail banks (8.36 x 33.6 um, every pin on the west edge on M4) stand in
two rows of four against the south and north core edges of the east third.
Banks 0 to 3 form the south row and banks 4 to 7 the north row, in that order
from west to east, with bank 3 and bank 7 at the east core edge. A channel of
6 um (``BANK_CHANNEL``, at least 5 um) lies west of each bank for its pins and
its read-modify-write logic. The list and free-chunk pins are held to the band
between the two rows, so that the output and free-chunk queues land there.

Each SRAM's x position is 0.135 um modulo 0.144 um and its y position a multiple
of 0.048 um, which puts its M4 pins on the routing tracks. Banks at 0.130 to
0.140 um modulo 0.144 um routed clean, and those at 0.141 um and beyond left
hundreds of faults each.

.. list-table:: Macro positions (lower left corner)
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
   * - X table, Y table
     - 32.679
     - 70.704, 23.328
   * - banks 0 to 3 (south)
     - 105.255, 119.655, 134.055, 148.455
     - 1.104
   * - banks 4 to 7 (north)
     - 105.255, 119.655, 134.055, 148.455
     - 70.608

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - job
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 2.7
     - straps
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - sparse straps that join M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - straps
   * - M9
     - vertical
     - 1.6
     - 10.8
     - straps and the block's supply pins

M6 and M8 both run horizontally, so M7 carries the straps between them. The M5
and M6 straps are twice as dense as the platform's, which brought the drop
estimate of the layout flow from 3.2% to 1.4% of the supply. The default via
arrays from M6 up break the cut spacing rules, so the cuts are spread to
0.078 um on V6 and V7 and 0.114 um on V8. Over each SRAM, M5 straps (0.12 um at
a 2.7 um pitch) join the macro's horizontal M4 supply stripes to the core M6
straps. The layout flow's estimate of the worst static drop is 8.5 mV on VDD and
7.7 mV on VSS (1.35% of 0.63 V) against the 2% limit. It rests on the abstract
SRAM model and is an estimate.

Sign-off reckons the drop on the workload's full-load window, from the first
vertex accepted to the last, with each SRAM at or above its stated figure at
the configuration's clock: 2 mW per 64x28 and 5 mW per 128x64 at 1.0 GHz, and
2.2 and 5.5 mW at the grade's 1,100 MHz. Liberty charges the warp tables more
than that on the window, 2.83 mW at 1.0 GHz and 3.11 mW at 1,100 MHz, so they
get nothing on top. The tail banks draw 1.42 to 1.80 mW and 1.55 to 1.97 mW,
so each bank gets 3.6 mW more, or 4.0 mW at the grade's clock, which lifts the
least of them to 5.0 and 5.55 mW. These shares were read by sign-off's
``power`` step on the layouts of release 1.3.

Clock gating
~~~~~~~~~~~~

Pipeline registers are gated by the valid bit of the stage before them, taken
from a flop, and configuration and queue entries by their write enables. At
idle only the tree to the gates, the valid bits and the command logic toggle.

The pointers of each hit queue (``bin_hit_fifo``) are an exception. They are
clocked through ``u_pointer_gate`` only in a cycle that loads them, and its
enable is the load condition itself, unregistered (``!rst_n``, ``discard``,
``push``, ``issue`` or ``commit``), because a flop would deliver that condition
a cycle after the pointers must move. The entry gates of the same queues take
``push`` and their bit of ``write_select`` in the same way.

A combinational enable is safe at these gates because the latch of the
integrated gate is open while ``clk`` is low and closes at the rising edge.
Only the value that has settled by that edge reaches the gated clock, and a
glitch before it does not. Every term of the enable comes from flops and SRAM
read data launched by ``clk`` at the previous rising edge, with no port in its
fan-in, so the path is single-cycle and is bounded by the cell's own setup and
hold checks at ``ENA``. Sign-off times these checks in the functional mode at
SS, TT and FF, as it does every register input.

.. list-table:: Worst enable slack of the hit-queue gates (run 7, routed layout of release 1.0)
   :header-rows: 1

   * - gates
     - enable
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_bin_update.g_bank[0..7].u_hits.u_pointer_gate``
     - ``!rst_n || discard || push || issue || commit``
     - +83.7
     - +126.4
   * - ``u_bin_update.g_bank[0..7].u_hits.g_entry[0..3].u_gate``
     - ``push && write_select[index]``
     - +215.1
     - +95.2

Run 7 is the clean-checkout sign-off of release 1.0 (commit 2c3a53f), and the
figures are those of the sign-off command with its own parasitics. Both
worst pointer paths end at bank 4. The setup path starts at the read data of
the tail SRAM of bank 7 and the hold path at ``read_valid`` of bank 4. The
layout tool's static timing of the same layout with the same parasitics gives
+77.2 ps and +126.2 ps, because it computes a 6 ps longer delay through one
``OA332x1_ASAP7_75t_SL`` on the setup path.

Every gate's enable, as built
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rule above describes the plan; the routed netlist of release 1.0 has 405
integrated clock gates, and the table below gives the enable of each, traced
in the final netlist, with sign-off's slack at its ``ENA`` pin in run 9 (a
clean-checkout sign-off of the same layout). ``make gate-enables`` writes the
table; a gate of the netlist without a slack at ``ENA`` in sign-off's tables
stops it.

- **One flop** (45 gates): ``ENA`` is a flop's output through an inverter,
  since the scan flops have only an inverted output. These are the valid bits
  of the warp and setup pipelines and the SRAM gates.
- **Logic of flops** (338 gates): the write enables of queue entries,
  breakpoint bytes, configuration and counters, and stage conditions such as
  the coverage stage's ``!busy && tri_valid``. The hit-queue entry gates above
  are among them.
- **Logic with SRAM data** (20 gates): the hit-queue pointer gates above, and
  the twelve list-buffer gates of ``list_queue``, whose write enables follow
  the entry counts of the cycle, which the tail SRAMs' read data decide.
- **Logic with a port** (2 gates): ``u_vtx_in.u_capture_gate`` takes
  ``vtx_valid`` and ``u_bin_update.u_list.u_output_gate`` takes ``lst_ready``.
  Their enable paths start at the input delays of the port budgets (vertex
  400 ps, list 500 ps, *DUGITE-BIN interface*) and are timed as any other
  input path.

The argument for the hit-queue gates holds for each of them: the latch of the
gate passes only the value that has settled by the rising edge, and sign-off
times every enable as a single-cycle path at ``ENA`` in both functional
corners. The worst enable slack is +83.7 ps setup at SS (the hit-queue pointer
gates) and +70.8 ps hold at FF (``u_warp_x.u_out_gate``). The gates of the
chunk-wait change (release 1.1) are not in the table; its one new gate takes
the counter's increment or clear, logic of flops, as the other counters' gates
do.

.. include:: gate_enables.rst

SRAM clock gating
^^^^^^^^^^^^^^^^^

The SRAM clocks are gated because run 3 showed the ungated macros taking 49.7
of the block's 51.2 mW at idle. Each SRAM wrapper (``sram_sp_64x28``, ``sram_1r1w_128x64``) clocks its macro
through a ``clock_gate`` of its own. The read and write clock pins of a tail
bank share one gate. Like every other gate, it opens with ``test_en``
(``scan_en``). The Liberty views of the macros charge power on every clock
edge whatever the enables, so an ungated macro draws its full clock power in
every cycle.

The gate latches its enable while ``clk`` is low, so the enable must have
settled before the rising edge of the access. It is therefore taken from a flop
in the unit that drives the SRAM. The flop is high in every cycle in which the
SRAM is read or written and may be high in others.

.. list-table:: SRAM clock enables
   :header-rows: 1

   * - unit
     - enable flop
     - set from
     - accesses covered
   * - ``warp``
     - ``memory_enable``
     - ``vertex_valid``, or ``request_valid`` with ``request_table``
     - every access, since the flop is also the macro's chip enable
   * - ``tail_bank``
     - ``memory_enable``
     - ``issue_pending``, ``read_valid``, ``resume`` or ``clearing``
     - every read, tail write and sweep write of the next cycle

The tail bank's write enable is formed late in the write cycle from the read
data, because a crossing that finds no pointer writes nothing. Its gate
takes a flop set one cycle ahead instead, which covers each kind of access
in the next cycle as follows.

* A read needs ``read_valid``. That flag is set by an issue or kept by a read
  that did not advance. An issue needs a queued hit or flush mode, which is
  ``issue_pending``.
* A tail write needs ``active``, which follows an update that leaves the read
  stage (``read_valid`` high) or a resume.
* A sweep write needs ``sweep``, which the command sequencer sets only from its
  clear states, in which ``clearing`` is already high.

Every term is a flop output or an OR of flop outputs, and none depends on the
read data, so the read-modify-write path through the SRAM is unchanged. A
reset clears the enable flop, and no access can follow a reset cycle either.
An assertion in each wrapper states, at every rising edge of ``clk``, that a
macro that is enabled (``ce_in``, ``ren_in`` or ``wen_in`` high) has its gate
enable high. It is evaluated in every run of the testbench, in two states and
in four, where a tail-bank enable without ``clearing`` was seen to fail it.

With the gates closed the macros draw leakage alone, 0.129 mW each. The
figures below come from the project's power check, which simulates the final
netlist of a layout on three bench runs and reports power at TT with the
layout's parasitics. The SRAM views are typical only, so every figure is an
estimate. The earlier figures are those of the last sign-off run (run 3, RTL
commit 0b4707a), which a layout of the same RTL with the new layout scripts
reproduced exactly. The trial figures are from a layout with the SRAM gates
alone, which is not a sign-off run, and run 5 is the closure layout of commit
a36388d with the operand isolation as well.

.. list-table:: Block power at TT, estimates
   :header-rows: 1

   * - bench run
     - run 3, total (mW)
     - run 3, SRAMs (mW)
     - trial, total (mW)
     - trial, SRAMs (mW)
     - run 5, total (mW)
     - run 5, SRAMs (mW)
   * - ``test=workload`` (full load)
     - 61.386
     - 49.812
     - 30.295
     - 18.833
     - 29.847
     - 18.837
   * - ``test=quarter`` (quarter rate)
     - 53.976
     - 49.748
     - 9.842
     - 5.755
     - 9.660
     - 5.756
   * - ``test=idle``
     - 51.238
     - 49.709
     - 2.665
     - 1.289
     - 2.643
     - 1.289

The SRAM share of the total falls from 97% to 48% at idle, from 92% to 58% at
quarter rate and from 81% to 62% at full load. Standard-cell power is
11.574, 4.228 and 1.529 mW in run 3 against 11.462, 4.087 and 1.376 mW in the
trial, which puts the ratios to full load at 0.357 for quarter rate and 0.120
for idle (limits 0.40 and 0.15).

Each vertex run is measured from the first vertex accepted to the last, found
at the rising edges of ``clk`` in the dump, and the idle run between the times
that the testbench prints as ``idle_start_ns`` and ``idle_end_ns``. The
sign-off command reports a lower figure for ``test=workload``, because the
``[power]`` table of the sign-off configuration sets no window. It therefore
averages over the whole run, reset, configuration loading and the drain after
the last vertex included.
Both figures are at TT on the gate-level simulation of the routed netlist.

.. list-table:: Power of ``test=workload`` at TT by window (run 7, estimates)
   :header-rows: 1

   * - figure
     - window (ns)
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
   * - project's power check, full load
     - 4,934.5 to 7,333.5
     - 29.847
     - 18.837
     - 11.010
   * - sign-off command, whole run
     - 0 to 8,764.5
     - 16.783
     - 12.460
     - 4.324

The project's power check over the whole run gives 16.830 mW, so the window
accounts for all but 0.05 mW of the difference. The full-load figure is the one
to budget with, because the block takes a vertex in every cycle for as long as
primitive assembly sends them. The whole-run figure averages that window with
6,365.5 ns of reset, configuration loading and drain, which draw less, and it
depends on how long the testbench spends in them.

Operand isolation
~~~~~~~~~~~~~~~~~

Operand isolation was added after RTL freeze, because the requirements ask for
it beside clock gating and the frozen RTL had none. Clock gating holds the
pipeline registers, but logic behind a register that
still changes goes on switching whether or not its result is used. The coverage
lanes are the largest such case. Each lane adds a step to three 25-bit edge
values in every cycle. Without isolation, the lanes beyond the box width kept
adding the group and row steps although their mask bits were clear, and every
lane switched back to the queue head whenever coverage went idle. The triangle
queue showed the stale entry behind the one just taken whenever it ran empty,
so coverage saw two changes of its inputs for each triangle. In these places
the operands are held at the values that the logic last used.

.. list-table:: Isolated operands
   :header-rows: 1

   * - unit
     - operands
     - condition
     - how held
   * - ``tri_queue``
     - queue head to coverage (edge values, ``A``, ``B``, box, flip, primitive ID, eye)
     - queue empty
     - the read multiplexer selects ``shown_slot``, which keeps the slot taken last and equals ``read_slot`` while the queue holds an entry
   * - ``coverage``, every lane
     - ``base`` and ``increment`` of the lane adders
     - no test (``busy`` low and the queue empty)
     - ``base`` is the lane's own value and ``increment`` is zero
   * - ``coverage``, lanes 1 to ``LANES`` - 1
     - ``base`` and ``increment`` of the lane adders
     - ``busy`` high and ``lane_used`` low (lane beyond the box width)
     - ``base`` is the lane's own value and ``increment`` is zero

Every select is a flop output (``busy``, ``lane_used``, the queue's empty flag
and ``shown_slot``), and each takes the place of a select that was already
there. No gate is therefore added to the take path from the queue head through
the lane adders to ``hit_mask``, or to the step path from ``hit_mask`` through
``advance``. ``shown_slot`` has its own clock gate, enabled by a push or a
queue that is not empty, so it rests at idle, and the late pop only selects its
next value, as it does for ``read_slot``.

The other datapaths are left as they are, for these reasons:

* ``warp``: every stage register loads only with its valid bit, and the table
  SRAM reads only for a vertex or a table access. The compare tree, the
  multiplier and the adders therefore switch only for a vertex, and a gate in
  front of the multiplier would lengthen the path from the SRAM read data for
  no gain.
* ``tri_setup``, cycle 6: the edge and box logic is used only while the third
  vertex arrives, but its operands change one vertex at a time. Forcing them to
  zero in the other cycles changes all three vertices twice per triangle, which
  costs about as much as it saves.
* ``tri_setup``, cycle 9 adder tree (origin values and area): the ``A``
  products meet the previous triangle's ``product_x`` in cycle 8. Holding them
  needs a second set of partial-product registers (150 flops), and forcing them
  to zero has the drawback of cycle 6.
* ``bin_update``: the write-slot multiplexers already AND each bank's tail and
  primitive ID with its ``active`` bit. The rest lies on the tail
  read-modify-write loop through the SRAM read data and on the scheduler's
  grant path, which are kept free of isolation logic.

The isolation cannot be seen at the ports. Assertions beside the logic in
``tri_queue`` and ``coverage`` state, in every cycle out of reset, that the
queue output is unchanged while the queue is empty, that ``shown_slot`` equals
``read_slot`` while it is not, and that every lane without a test has ``base``
equal to its value and a zero ``increment``. They are evaluated in every run of
the testbench, in two states and in four, where a lane adder left unisolated
was seen to fail them.

.. list-table:: Standard-cell power at TT and setup slack at SS
   :header-rows: 1

   * - figure
     - before (run 3, RTL commit 0b4707a)
     - after (trial layout of the isolation alone, not signed off)
     - run 5, closure layout with the SRAM gates (commit a36388d)
   * - full load, ``test=workload`` (mW)
     - 11.574
     - 11.181
     - 11.010
   * - quarter rate, ``test=quarter`` (mW, ratio to full load)
     - 4.228, 0.365
     - 4.112, 0.368
     - 3.904, 0.355
   * - idle, ``test=idle`` (mW, ratio to full load)
     - 1.529, 0.132
     - 1.576, 0.141
     - 1.354, 0.123
   * - setup, worst, sign-off timing (ps)
     - +19.6
     - +26.0
     - +40.1
   * - hold, worst, sign-off timing (ps)
     - +2.9
     - +4.0
     - +9.6
   * - breakpoint search to table address (ps)
     - +344.7
     - +320.6
     - not measured
   * - table read data to multiplier (ps)
     - +126.3
     - +38.3
     - not measured
   * - tail read data to bank write data (ps)
     - +13.6
     - +30.9
     - not measured
   * - tail read data to the bank register (ps)
     - +30.8
     - +19.9
     - not measured
   * - queue head through the lane adders (ps)
     - +46.4
     - +23.8
     - not measured
   * - cells synthesized, placed and routed
     - 34,891, 46,913
     - 34,656, 46,421
     - 34,710, 39,358

Power comes from the project's power check on the routed netlist with its
parasitics. Run 5 adds the SRAM clock gates, the scan regrouping and the ECO
stage to the isolation, so its column is the closure as a whole. The worst slacks are the sign-off command's, and the slacks of the
named paths come from the layout flow's parasitics at SS with the sign-off
constraints. The die outline is unchanged. Full load falls by 0.39 mW and the
quarter rate by 0.12 mW. Coverage alone falls by 0.41 and 0.15 mW, and the
clock tree of the trial layout gives part of that back. Full load falls by more
than the quarter rate, so the quarter ratio rises slightly although the power
falls. The idle logic and flops are unchanged, and the idle rise of 0.047 mW
comes from that clock tree, which has 519 buffers against 583, more of them
``BUFx12_ASAP7_75t_L``. The warp and tail paths are unchanged in the RTL and
move with placement. The worst path from the queue head through the lane adders
now ends in lane 7, through its multiple ``7 A``, with the same select cells.
In the sign-off timing it is the second path, at +29.4 ps.

Clock trees
~~~~~~~~~~~

Both clocks enter on the south edge. The trees are built from
``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L`` and ``BUFx12_ASAP7_75t_L``, with
clock wires estimated as M5. Each SRAM's clock gate is taken off the net
before the tree is built, with the SRAM's clock pins left on its output,
because the tree builder would give the SRAMs a tree of their own, clocked well
before the registers that talk to them. Afterwards each gate is placed beside
its macro's clock pins, and its output is a leaf net of the register tree. The ``ICGx2_ASAP7_75t_R`` of the
RTL needs about 80 ps at the fast corner to drive the two 25 fF clock pins of a
tail bank, so layout swaps it for ``ICGx8DC_ASAP7_75t_R``, which has the same
pins. That gate still takes about as long as the last two levels of the tree.
It is fed three levels above the leaf buffer of the nearest flop, through a
copy of the buffer at that level placed beside the original, which keeps the
long wire to the north banks' pins off the tree's own nets.

.. list-table:: Clock arrival at the SRAM clock pins, trial layout (late arrival)
   :header-rows: 1

   * - corner
     - tail banks (ps)
     - flops of the bank connected to its SRAM, mean (ps)
     - warp tables (ps)
     - flops of the warp unit connected to its SRAM, mean (ps)
   * - slow
     - 228.6 to 241.8
     - 237.8 to 253.4
     - 189.1 to 200.6
     - 235.6 to 237.6
   * - fast
     - 126.3 to 135.8
     - 133.2 to 146.7
     - 108.9 to 118.0
     - 135.1 to 136.6

The warp tables are clocked up to 49 ps ahead of their flops. Their paths
keep at least 270 ps of setup slack into the macro and 109 ps out of it at the
slow corner, so the difference is left. Hold into the SRAM pins, which need
50 ps, has at least 15.3 ps of slack at the fast corner.

``axi_clk`` is then delayed to the insertion delay of ``clk``. Buffers go in at
the ``axi_clk`` port until the mean arrival at its registers lies within 10 ps
of that of ``clk`` at the slow corner. The constraints are read again after the
tree, since the port budgets count from the mean arrival.

The scan chains are then regrouped along the tree. A shift path has only a
clock-to-Q delay, so skew between chain neighbours on different leaves comes
straight out of its hold slack. Each chain keeps its flops, its first flop and
its ports, and takes the flops of one leaf net together the first time that
leaf is met, which leaves about 850 leaf changes along the chains in place of
about 6,000. Timing repair follows, with a hold margin of 10 ps. The HB delay
cells, which the platform's dont-use list bars with every weak cell, are freed
for this repair alone, so placement and setup repair never use them as
buffers.

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - corner
     - ``clk`` (ps)
     - ``axi_clk`` (ps)
   * - slow
     - 233.2
     - 231.2
   * - fast
     - 136.8
     - 131.5

These are the flow's estimates after the tree in run 6. Three delay buffers
brought ``axi_clk`` from 76.9 ps to 2.0 ps before ``clk`` at the slow corner. Sign-off of run 6
reads the mean arrivals as 220.4 ps for ``clk`` and 225.2 ps for ``axi_clk`` at
SS, and 128.5 ps and 128.8 ps at FF.

The two mean arrivals must lie within 10 ps of each other at SS in sign-off.
The 1,100 MHz grade is the one known exception. Its delay buffers come in steps
of about 24 ps, and sign-off reads 227.5 ps for ``clk`` and 245.5 ps for
``axi_clk`` at SS, 18.0 ps apart (design review G7 and P2). The port budgets
count from each clock's own mean arrival, and the crossings between the clocks
keep 21.2 ps of hold at FF and 170.0 ps of setup at SS, so the grade stands as
laid out. The power-recovered part meets the rule with 218.0 and 223.9 ps at
SS (125.8 and 128.2 ps at FF).

Scan
~~~~

Every flop is a scan flop, and every clock gate opens with ``scan_en``.
Synthesis maps the flops to the ``DFFHQN`` family, and after the floorplan each
is rebuilt as the ``SDFH`` flop of the same drive, with ``SE`` on ``scan_en``.
The two masters differ in their pin count, so the flops are made again rather
than swapped in place. The die is sized from the netlist as it will be after
this swap.

There are 8 chains, stitched by location after the first global placement, when
the pins are fixed. Chain 0 holds the ``axi_clk`` flops and chains 1 to 7 share
the ``clk`` flops, so no chain mixes clocks and none needs a lockup latch. The
``clk`` flops are split by x into seven strips, which take the pins
``scan_in[1]`` to ``scan_in[7]`` in the west-to-east order of those pins. A
chain runs up the west half of its strip and down the east half, in serpentines
through bands of eight rows. ``SDFH`` has
only ``QN``, so the shifted data is inverted at each stage. ``scan_en`` drives a
tree with one ``BUFx4_ASAP7_75t_L`` for each 32 flops and one
``BUFx8_ASAP7_75t_L`` for each 16 of those.

.. list-table:: Scan chains in the layout
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``axi_clk``
     - 87
   * - 1 to 7
     - ``clk``
     - 1,302 or 1,303 each

The RTL drives ``scan_out`` with 0. The chains exist only in the netlist that
layout writes.

Changes after freeze
--------------------

The RTL of ``binner`` was first frozen at commit 0b4707a. The closure after it
changed the RTL for the reasons given with each change (review item S6, the SRAM
clock gates and the operand isolation), and the RTL is frozen again at the
commit named in the README as release 1.0. The frozen database is the
layout that ``make`` builds from that RTL with the constraints and flow
scripts that are frozen with it, the timing ECO stage below included. These
files are afterwards edited only where the frozen database stays as it is, so
that ``make`` at any later commit rebuilds the same database, and a change
after freeze checks the digest of its DEF before it starts. The timing ECO
stage took a hook for its hold repair in release 1.1, which the frozen layout
does not use. A change after freeze is a set of patches and stages that edit
the frozen database, with a sign-off configuration of its own.

Timing ECO stage
~~~~~~~~~~~~~~~~

Every build runs the stage ``eco`` between ``route`` and ``final``, so the
final report, the netlist and the GDS are made from its result. It reads the
routed and filled database ``5_3_fillcell.odb`` and writes ``5_route.odb`` and
``5_route.sdc``. It never reads its own output, so a rerun starts again from
the routed database.

The stage extracts the routed wires with the platform's extraction rules and
reads the result into each corner by itself. ASAP7 has one set of rules, so
one extraction serves both corners. The stage repairs only what is below the
margins in the table. When nothing is, the routed database is copied through
unchanged and the log says so (FLW-0961).

.. list-table:: Repair margins of the timing ECO
   :header-rows: 1

   * - figure
     - corner
     - margin
   * - setup slack
     - slow
     - 5 ps
   * - hold slack
     - fast
     - 5 ps
   * - slew, capacitance and fanout
     - slow and fast
     - no violation

Register to register, the stage reads hold at the fast corner within 0.5 ps of
sign-off. On paths from ports the two differ by a few ps in either direction,
because the flow picks the reference register of the port budgets for both
corners at once and sign-off picks it for each corner alone. The hold margin
covers that difference.

A repair runs in this order. The fillers are removed, and the limits, setup
and hold are repaired without the cells that the flow bars. The new and
resized cells are legalized while every other cell is locked in place. The
nets whose pins changed or moved lose their wires and are routed again,
globally and then in detail, and the fillers and supply connections are
restored. The result is then checked, and the stage fails on any DRC
violation, antenna violation or open net.

.. list-table:: Messages of the timing ECO stage (log ``5_4_eco.log``)
   :header-rows: 1

   * - code
     - meaning
   * - FLW-0960
     - worst setup slack at the slow corner, worst hold slack at the fast
       corner and the count of slew, capacitance and fanout violations, before
       and after the repair
   * - FLW-0961
     - nothing is below the margins, and the database passes through unchanged
   * - FLW-0962
     - cells added and resized, unchanged cells that the repair had moved and
       that were put back, and nets routed again
   * - FLW-0963
     - the router found no access to a pin, and that pin's net is routed again
   * - FLW-0964
     - setup or hold still fails after the repair. The stage goes on, and
       sign-off judges the result
   * - FLW-0965
     - the routed result has DRC or antenna violations or open nets, and the
       stage fails
   * - FLW-0966
     - the routed result is clean
   * - FLW-0967
     - the repair chose a barred cell, and the stage fails

Functional change
~~~~~~~~~~~~~~~~~

A change of function after freeze is kept apart from the frozen files, so that
``make`` still builds the frozen database exactly. Each change has a name
(here ``NAME``) and these parts:

- patches ``eco/NAME/*.patch`` of the RTL, the model, the testbench and the
  tests. ``make eco-src`` applies them to a copy of ``rtl/``, ``model/``,
  ``tb/``, ``tests/`` and ``design.json`` under ``build/eco/NAME/src``, never
  to the frozen files, and ``make eco-synth`` synthesizes the copy;
- ``eco/NAME/registers.txt``, the registers and clock gates whose next state
  the change alters or adds, and ``eco/NAME/start.sha256``, the digest of the
  frozen database's DEF, which the first stage checks before it starts;
- the stages of ``make eco-layout ECO=NAME`` (table below) on a copy of the
  frozen database under ``build/eco/NAME/flow``;
- a sign-off configuration ``signoff/binner_NAME.toml`` that includes the same
  locked limits as ``signoff/binner.toml``. Its ``design`` and ``files.synth``
  name the patched copy and its netlist, so that the logic checks compare the
  layout with the changed function. Its ``[frozen]`` table names the frozen
  DEF as ``start``, and its goals bound the frozen figures as derived below.
  ``make eco-frozen-commit`` writes the cells that the patch removes into
  ``signoff/binner_NAME.swept.toml``, which it includes as ``except``;
- views under ``views/NAME`` (``make eco-views``, ``make eco-views-commit``).

.. list-table:: Stages of a functional change
   :header-rows: 1

   * - stage
     - script
     - result
   * - start
     - (make)
     - the frozen ``6_final.odb`` as ``5_0_start.odb``, after its DEF digest
       is checked
   * - cones
     - ``scripts/eco_cones.py``
     - the fan-in cones of the listed registers in the patched netlist, back to
       other registers, clock gates, macros and ports
   * - patch
     - ``flow/eco_patch.tcl``
     - ``5_1_patch.odb``, globally routed
   * - route
     - ``flow/eco_route.tcl``
     - ``5_3_fillcell.odb``, routed in detail and checked
   * - timing
     - ``flow/eco.tcl``
     - ``5_route.odb``, the timing ECO stage as in every build
   * - final, gds
     - the flow's own
     - ``6_final.def``, ``6_final.v``, ``6_final.gds``

The patch stage works on the frozen database as follows:

#. The fillers are taken out. A listed register that the database holds keeps
   its place, clock and scan pins and loses its data inputs. A new register is
   made as the scan flop of its synthesized flop.
#. The cone cells are made under new names (``eco_NAME_`` and the synthesized
   name). Gate and net names differ between the two netlists, so a cone input
   is joined to the database net that the same register, gate, macro or port
   drives. A port's net is taken at the nearest register or gate that the port
   feeds in the patched netlist, behind the buffers that layout gave it.
#. A new clock gate hangs on the clock net of the nearest gate of the frozen
   database on the same clock. The tree builder balanced that gate against the
   plain flops, so the new flops are clocked like its flops. If that gate
   drives its flops through a buffer, the new gate gets one of the same kind.
#. The new flops join the scan chain of that gate's flops, as one run after
   the nearest of them and ahead of the scan input that followed it, so chains
   keep their ends.
#. Every cell of the old cones that now drives nothing is swept, with the nets
   left without pins.
#. The new cells start at the mean place of the cells they connect to and are
   legalized with every cell of the frozen database locked.
#. Timing is repaired with every frozen cell and every net whose pins did not
   change held, so only the touched paths can change, with the margins and
   hold options of the timing ECO stage.
#. The fillers are put back wherever no new cell stands, the gaps are filled,
   and the touched nets are routed globally.

The timing ECO stage that follows is the one of every build, with the hook
that keeps its hold repair to the ends below the margin (section Timing ECO
stage and the tools' notes). Release 1.0's own layout runs that stage without
the hook, because it was built so, and ``make`` rebuilds it exactly.

Chunk-wait counter (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the read-only register chunk waits at 0x034 (*DUGITE-BIN
interface*, section Registers), because driver bring-up needs the time that a
slow free-chunk supplier costs. It counts the cycles in which status bit 4 is
set, in a sixth ``event_counter`` of ``csr`` that takes ``chunk_wait_q`` as its
event, and it is cleared like the other counters. An access at 0x034, which
release 1.0 answered with ``SLVERR``, now reads the counter, and a write is
answered at once and ignored. Nothing else changes. The change is named
``chunk_wait``.

The change may add, remove and resize cells inside the die and route nets
again. It must keep the pins, their order, the outline, the place of every cell
of release 1.0, the scan ports and full scan. The ``[frozen]`` table keeps
``pins``, ``pin_order``, ``outline`` and ``placement``, and the project's scan
check shifts through every chain of the changed layout.

Its size follows from the synthesis of the patched copy (34,710 cells in
release 1.0, 35,587 patched, of which 9,250 flops and 406 clock gates). The
patch changes the next state of 66 registers and gates (table below), whose
fan-in cones in the patched netlist hold 473 cells, back to 319 nets that the
frozen database already has. In the frozen database the cones of the 33
registers that stay are replaced, and the cells of the old cones that feed
nothing else are swept: 221 cells, timing and hold buffers included.

.. list-table:: Registers and gates of the change
   :header-rows: 1

   * - registers
     - count
     - change
   * - ``u_csr.u_chunk_waits.count[31:0]``
     - 32
     - new counter
   * - ``u_csr.u_chunk_waits.u_gate.u_icg``
     - 1
     - its clock gate, new
   * - ``u_csr.access_rdata[31:0]``
     - 32
     - read data, which now selects the counter at 0x034
   * - ``u_csr.access_error``
     - 1
     - the error flag, since 0x034 is no longer refused

.. list-table:: Size of the change, derived and as built (``make eco-layout``, frozen figures of sign-off in runs 8 and 9)
   :header-rows: 1

   * - figure
     - derived
     - bound in the configuration
     - as built
   * - cells added
     - 473 cone cells, 32 flops, 1 clock gate, 1 clock buffer, and repair
       buffers up to 2% of the cone (10)
     - 517
     - 507
   * - cells removed
     - the old cones' 221 cells
     - 221
     - 221
   * - cells moved
     - none
     - 0
     - 0
   * - nets routed again
     - 908 nets whose pins change, and the neighbours that the router moves
       beside them, taken as up to half as many again
     - 1,400
     - 1,145

The new clock gate hangs beside ``u_csr.u_config_gate`` on
``clknet_leaf_14_clk``, with a ``BUFx8_ASAP7_75t_L`` behind it. By the patch
stage's own timing after its repair, the new flops are clocked at 755.5 to
756.8 ps at the slow corner against 752.2 to 753.5 ps for the flops of
``u_config_gate``, and the repair needed no buffer. The 32 flops join the
``clk`` chain that holds ``u_csr.head_base``, between ``head_base[2]`` and
``head_base[0]``, so that chain grows by 32 flops.


Speed grade of 1,100 MHz
------------------------

The GPU's upper bin runs its core clock at 1,100 MHz and needs a binner that
closes there and drops into the same slot. The grade ``binner_1100`` is a
second implementation of release 1.1's function, the patched copy of section
Functional change, with the same RTL, model, test cases and testbench. It is
synthesized and laid out afresh at the shorter period, in ``build/binner_1100``,
and keeps everything that the top sees except timing. Its abstract must equal
``views/binner.lef``, so the top swaps only the timing models, netlist, GDS and
parasitics. Its limits are ``signoff/binner_1100.limits.toml``.

.. list-table:: Release 1.1 and the grade
   :header-rows: 1

   * - item
     - release 1.1
     - grade
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1,000 MHz (1.000 ns)
     - 1,100 MHz (0.909 ns)
   * - ``axi_clk``, divided from ``clk`` and edge-aligned with it
     - 2.000 ns
     - 1.818 ns
   * - scan shift, uncertainty (setup, hold), derates
     - 10 ns, 30 and 8 ps, 5% (10% on the SRAMs)
     - the same
   * - port budgets
     - table of section Port budgets
     - the same in ps
   * - RTL, model, test cases, testbench
     - the patched copy
     - the same
   * - netlist
     - release 1.0's, changed by the functional ECO
     - the patched copy synthesized at 909 ps
   * - layout
     - an ECO on release 1.0's database
     - a new layout with release 1.0's floorplan scripts and its pins
   * - outline, pins, pin order and sides, keep-out, layers
     - release 1.0's
     - the same
   * - timing models
     - ``views/chunk_wait``
     - ``views/binner_1100``

Every other target stands. One vertex per cycle and the first list write
within 26 cycles are counted in cycles of the grade's clock. SLVT may take at
most 28% of the cells. Standard-cell power at TT is measured at the grade's
clock, with idle at most 15% and quarter rate at most 40% of full load. Static
drop is at most 2% on each rail, with the SRAMs at 2.2 mW per 64x28 and 5.5 mW
per 128x64, the stated figures scaled with the clock.

Constraints of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

There is one set of mode constraints. ``constraints/binner.sdc`` takes the
periods from the Tcl variables ``core_period`` and ``axi_period`` in ps, and
sets 1,000 and 2,000 where they are not given. The grade gives 909 and 1,818
in four places, each written once: synthesis (``SYNTH_SDC_VARS``), the layout
(a generated wrapper ``build/binner_1100/binner.sdc`` that sets them and
sources the constraints), the func mode of ``signoff/binner_1100.toml``
(``vars``), and the scripts of the views, power and gate checks (``SDC_VARS``).
Shift mode sets its own 10 ns. The grade's design description
(``build/binner_1100/design.json``) is the patched copy's with both clocks at
the grade's periods, so the testbench and the power workload run at 0.909 ns.

The neighbours and the wire to L2 are no faster at the higher clock, so the
port budgets stay in ps and every port path loses the whole 91 ps (182 ps on
``axi_clk``) inside the block. The resets and scan ports keep their budgets in
ps for the same reason.

.. list-table:: Time left inside for port paths (period less budget less 30 ps)
   :header-rows: 1

   * - ports
     - budget (ps)
     - release 1.1 (ps)
     - grade (ps)
   * - ``vtx_*``
     - 400
     - 570
     - 479
   * - ``fc_*``
     - 450
     - 520
     - 429
   * - ``lst_*``
     - 500
     - 470
     - 379
   * - ``s_axi_*``
     - 900
     - 1,070
     - 888
   * - ``rst_n``, ``scan_en``, ``scan_in[7:1]``, ``scan_out[7:1]``
     - 500
     - 470
     - 379
   * - ``axi_rst_n``
     - 1,000
     - 970
     - 788
   * - ``scan_in[0]``, ``scan_out[0]``
     - 500
     - 1,470
     - 1,288

What release 1.1 needs at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's own layout, read at 0.909 ns, misses at 252 of its 19,735 setup
endpoints at SS. The table takes sign-off's slack of run 10 less 91 ps
(``make grade-classes``). The classes are sorted by start and end point, the
first match winning.

.. include:: grade_classes.rst

.. list-table:: Cause of each class and what it needs
   :header-rows: 1

   * - class
     - cause
     - need
   * - tail SRAM read data
     - The SRAM's clock-to-output (a typical view with 10% on top) leaves
       about 500 ps for the merge into the write data, ``stored_word`` and the
       hit queues, across the bank array.
     - merge logic mapped for the shorter period, and the write-slot logic
       kept between the bank columns
   * - coverage
     - ``shown_slot`` and the hit counts fan out to all eight lanes and their
       edge compares.
     - compares mapped for delay, and the queue head beside the lanes
   * - triangle setup
     - the adder trees after the two-stage multipliers (``partial_low`` and
       ``partial_high`` from ``offset`` and ``factor``)
     - adders mapped for delay, at LVT or SLVT
   * - hit-queue issue
     - ``issue_select`` chooses the read word, slot and pointers of a bank.
     - as for the tail SRAM class
   * - warp search
     - the 32-way breakpoint compare into ``difference``
     - adders mapped for delay
   * - ports
     - ``fc_valid`` to ``fc_ready`` keeps its 450 ps budget.
     - the ready logic beside the east pins, with the whole 91 ps taken
       from the block's share
   * - other
     - the increment of release 1.1's chunk-wait counter, placed by the ECO
       in the room that release 1.0 left
     - an increment mapped for the period, placed with the other counters

Plan by cause
~~~~~~~~~~~~~

Every class is logic that synthesis mapped for 1,000 ps, and release 1.1's
netlist met that with 3 ps to spare by synthesis' own estimate. The first
measure is therefore synthesis of the patched copy at 909 ps, with the same
script, libraries, late derate of 10% and register policy, rather than repair
on release 1.1's database. Its estimate meets 909 ps with 1 ps to spare, for
36,886 cells in 5,795.8 um2 against 35,587 cells in 5,661.0 um2 at 1,000 ps.
The plan for each cause follows, and each measure after the first is taken
only if a class still misses at placement or global route.

Vt
  Synthesis picks among LVT, RVT and SLVT, and gives the grade 13.5% SLVT
  against 13.4% at 1,000 ps. The 28% limit leaves about 14 points, which go
  first to the adders of triangle setup and the lane compares of coverage,
  whose paths are the longest once the SRAM paths are mapped. The budget is
  also one of leakage, because the idle ratio breaks before the count does
  (design review G1). SLVT stays off the scan flops, the clock gates and the
  tree buffers, and the cells moved to SLVT may add at most 0.2 mW of leakage
  at TT. The idle ratio is measured by the power check on every layout of the
  grade, against the 15% limit.

Placement
  Release 1.0's floorplan scripts place the macros, the keep-out and the bank
  channels, and the timing-driven placer at a density of 0.62 pulls each
  unit's logic towards its macros and pins, as before. The pins go back to the
  places of ``views/binner.lef`` ahead of global placement, so the placer sees
  exactly the release pins. If the write-slot paths miss after placement, the
  next measure is a fence for the slot logic between the bank columns.

Clock
  The trees are built as for release 1.0. Useful skew is kept for a path that
  can't be shortened, and then only on capture flops whose hold slack at FF
  exceeds the skew by 10 ps on every data pin in both modes, the scan input
  included (design review G2), because hold at FF is the grade's smallest
  margin and the SRAM pins need 50 ps of hold. The scan chains are
  regrouped along the grade's own tree before repair, as for release 1.0.

Repair
  The settings are release 1.0's, with a hold margin of 10 ps after the tree
  and 5 ps for setup and hold in the timing ECO stage. Hold repair touches
  only the ends below the margin, as in release 1.1's change, so the grade
  carries no hold padding.

Margins
  The flow's last slack has been within 5 ps of sign-off's for setup and
  0.5 ps for hold on release 1.0 and 1.1. The grade must sign off with setup
  and hold at or above 0 at every corner, and the flow's margins of 5 ps cover
  that difference. Hold inside a block read 4 to 6 ps worse in flat timing at a
  top than alone, so the grade's hold at FF is reported for the top's budget.

Grade as built
~~~~~~~~~~~~~~

The first measure closed every class (run 11, ``runs/run11_grade.rst``), so
none of the later ones was taken: no Vt was forced, no fence or useful skew was
added, and the repair settings are release 1.0's. The table of the section
above gives each class's worst slack in the grade. The only change to release
1.0's flow configuration is the pins, which ``flow/binner_1100.mk`` puts back
at the places of ``views/binner.lef`` before global placement. Left to the pin
placer, the first layout met setup by 25.4 ps but its abstract differed from
the release's.

.. list-table:: The grade at sign-off (run 11)
   :header-rows: 1

   * - figure
     - grade
     - release 1.1
   * - setup at SS, worst path
     - +17.8 ps, ``u_coverage.group_factor`` to ``u_coverage.row_step``
     - +37.2 ps at 1.0 ns
   * - hold at FF
     - +8.5 ps
     - +9.6 ps
   * - synthesized and placed cells
     - 36,886 and 42,495
     - 35,587 and 39,644
   * - cell area, utilization after routing
     - 6,958.5 um2, 59.0%
     - 6,696.2 um2, 57.4%
   * - SLVT share
     - 11.4%
     - 9.2%
   * - clock latency, sign-off's figure
     - 245.5 ps
     - 225.3 ps
   * - standard-cell power at TT, full load
     - 12.698 mW
     - 11.015 mW
   * - quarter rate and idle, ratio to full load
     - 0.364 and 0.136
     - 0.355 and 0.123
   * - static drop, worst rail
     - 1.28% (SRAMs at the stated figures on top of Liberty's)
     - 0.36% (Liberty's alone)
   * - scan chains
     - 87 and seven of 1,309 flops
     - 87 and 1,304 to 1,337 flops

The idle ratio keeps 1.4 points to its limit. Idle power is mostly the clock
tree up to the gates and leakage, both of which grew with the extra cells and
the faster clock, while full load grew by 15%.

Power-recovered part
--------------------

The headset's thermal budget asks for a 1.0 GHz binner that draws less
standard-cell power than release 1.1. The power-recovered part
``binner_low_power`` is a third implementation of release 1.1's function, the
patched copy of section Functional change with the same RTL, model, test cases
and testbench. It is synthesized and laid out afresh at 1.0 ns in
``build/binner_low_power``, drops into release 1.0's slot with an abstract equal
to ``views/binner.lef``, and keeps every limit of ``binner``. Its limits are
``signoff/binner_low_power.limits.toml``.

.. list-table:: Power targets at TT, on the windows of the own power check
   :header-rows: 1

   * - figure
     - release 1.1
     - target
   * - standard-cell power, full load
     - 11.015 mW
     - at most 9.9 mW
   * - standard-cell power, idle
     - 1.357 mW
     - at most 1.15 mW
   * - idle and quarter-rate ratio to full load
     - 0.123 and 0.355
     - at most 0.15 and 0.40

Every other target of release 1.1 stands: 1.0 vertex per cycle, the first list
write within 26 cycles, at most 28% of the cells in SLVT, the drop at most 2%
with the SRAMs at their stated figures, the outline, the layers and the
keep-out. Power recovery spends slack and never the margins carried to
sign-off, which are setup of at least +5 ps at SS and hold of at least +6 ps
at FF for every mode. The hold margin covers the 4 to 6 ps by which hold inside
a block reads worse in flat timing at the top than alone. ``make
low-power-own-checks`` holds the power targets (``scripts/power_ratios.py``
with ``--max-cells``), and the sign-off configuration holds the margins and the
first-write latency as goals.

Standard-cell power is reckoned at TT by the timing tool's power engine from
the Liberty views, the extracted parasitics and the activity of the window.
Every arc of the kit's cells has an internal-power table on ``VDD`` and one on
``VSS``, and the engine adds the two. The tables of an arc carry the same
energy per cycle seen from either rail (for ``INVx1_ASAP7_75t_R`` at TT,
+0.120 fJ on ``VDD`` for a rising output and -0.023 fJ for a falling one, and
the reverse on ``VSS``), since the charge that the supply delivers returns
through ground, so each table alone gives the arc's internal energy and the
sum counts it twice. A trace by hand of two instances of the register-gated
part on its full-load window (an ``INVx1`` with 1,653 output transitions and
a ``BUFx4`` of the clock tree with 4,798) matched the engine's internal power
to the last printed digit with both tables summed, and either table alone gave
half of it. Every figure of the own power check, the targets above and the
release 1.1 figures that they were set from count both tables, and so do
sign-off's power and drop. The targets therefore compare like with like, and
none is changed. ``make power-one-rail`` (and ``make power-one-rail-all`` for
every layout) repeats the own check's runs on copies of the TT libraries that
keep the ``VDD`` tables only (``scripts/liberty_one_rail.py``), which is the
power that the supply delivers. On those copies the two traced instances read
the ``VDD``-table figures by hand exactly, and internal power falls to half, so
standard-cell power reads about 27% lower at full load. Counted that way,
release 1.1 reads 7.946 mW at full load and 0.954 mW at idle, so targets set at
the same fractions of it would be about 7.14 and 0.81 mW (0.70 mW at idle for
the register-gated part). The ratios move by at most 0.005 (run 19). Leakage is
counted once, since the kit's ``VSS`` leakage entries are 0, and the SRAM views
have no supply pins.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make eco-power-split`` runs the own power check's windows on release 1.1's
layout again, instance by instance, and sorts every standard cell by its place
in the clock network (``scripts/power_split.tcl``). The tree above the gates
runs from the clock ports to the clock pins of the gates and of the registers
that no gate stops. The trees below the gates run from the gates' outputs to
their registers. A register is free if no gate stops its clock.

.. list-table:: Release 1.1's standard-cell power by class at TT (mW)
   :header-rows: 1

   * - class
     - cells
     - full load
     - quarter rate
     - idle
   * - tree above the gates
     - 94
     - 0.792
     - 0.792
     - 0.792
   * - clock gates
     - 406
     - 0.235
     - 0.108
     - 0.053
   * - trees below the gates
     - 461
     - 1.022
     - 0.262
     - 0.002
   * - registers, free
     - 369
     - 0.527
     - 0.473
     - 0.443
   * - registers behind a gate
     - 8,881
     - 3.481
     - 0.916
     - 0.007
   * - hold buffers
     - 1,122
     - 0.071
     - 0.020
     - 0.000
   * - other logic
     - 28,311
     - 4.886
     - 1.336
     - 0.061
   * - standard cells
     - 39,644
     - 11.015
     - 3.907
     - 1.357

Idle is the tree above the gates (58%) and the free registers (33%), and
neither depends on the workload. Full load is the registers behind gates
(32%), whose clock pins are charged on every cycle in which their gate opens,
and the other logic (44%). Of the other logic, 1,992 cells are buffers that
timing repair put in, and they take 0.88 mW. Leakage of all standard cells is
about 0.05 mW, so Vt is a lever for timing here and not for power.

The free registers sit in ``u_bin_update`` (212, 0.258 mW at idle: the tail
banks' look-ahead and stored bits, the sweep counters of the command
sequencer, the list queue's pointers and write selects), ``u_csr`` (37),
``u_tri_setup`` (27), ``u_tri_queue`` (20), the two warp units (15 each),
``u_coverage`` (14), ``u_vtx_in`` (10), ``u_axi_slave`` (9) and the reset
pipes (10). Each takes about 1.2 uW at idle. Behind the gates, the registers of
``u_tri_setup`` (0.828 mW), ``u_bin_update`` (0.801 mW) and ``u_coverage``
(0.696 mW) take most at full load. The netlist is flat, so the other logic
is not split by unit.

The tree above the gates drives 406 gate clock pins of 2.19 fF, four and a
half times a register's 0.48 fF, and the clock pins of the free registers.
Its buffers' own power is about 40% of it. The clock-pin energy of the RVT
registers and gates is almost flat with slew: 0.72 fJ per cycle for
``SDFHx1_ASAP7_75t_R`` from 10 to 80 ps, 0.75 fJ at 160 ps, against 0.76 to
0.97 fJ for the LVT register and 0.82 to 1.51 fJ for the SLVT one. Of the
9,250 registers, 8,668 are RVT.

Plan by cause
~~~~~~~~~~~~~

Each measure is judged by the own power check and a split of a full layout
(the power needs extracted wires), with the flow's timing after routing, before
it is taken.

Clock tree slew
  The platform paces the leaves at 37.5 ps of slew. Because the RVT clock pins
  take the same energy up to 80 ps, the tree can aim at 80 ps with fewer and
  smaller buffers. Sign-off allows 60 ps at TT. Estimate: 0.2 mW off the tree
  above the gates at every load, 0.1 mW off the trees below at full load.
  Cost: a slower clock edge at the registers adds a few ps of clock-to-Q and
  setup time, and skew grows.

Registers lined up for their clock, power priced in placement and repair
  The layout tool can price power in global placement, repair and the clock
  tree, from a test that it plays through the netlist, and then places each
  gate's registers together. The test is the bench's workload on the RTL,
  dumped at the block's ports. Estimate: 0.2 to 0.3 mW off the trees below
  the gates and the logic. Cost: area for power at 3% for 1%, and period,
  which the price of period (twice that of power) holds.

Hold repair below the margin only
  Release 1.0's layout still carries the hold padding of its timing ECO stage.
  A fresh layout with the ECO stage's repair limited to ends below the margin,
  as in release 1.1's change and the grade, carries none. Estimate: 0.02 to
  0.03 mW, since the hold buffers sit on paths that seldom toggle. Cost: none
  beyond release 1.1's 5 ps hold margin in the ECO stage.

Synthesis with a price on power
  Synthesis can price switching and infer clock gates from register enables
  (a test of 130 inferred gates over 1,084 register bits). Estimate: 0.1 mW
  off the free registers. Cost: 130 more gate clock pins on the tree above the
  gates, combinational enables that section Clock gating allows only as listed
  exceptions, and the gates' test enables tied low, which layout would have to
  put on ``scan_en``.

Power recovery by downsizing
  ``repair_timing -recover_power`` gives spare setup slack to area and power.
  Estimate: up to 0.2 mW off the other logic. Cost: the slack it gives away,
  and Vt swaps, which the tool picks for leakage.

Placement density
  A placement density of 0.72 in place of 0.62 shortens the wires of the
  other logic. Estimate: 0.1 mW. Cost: crowding near the SRAM channels, and a
  longer tree above the gates where the registers pack.

The clock network's routing rule (double spacing on every level of the tree),
a tree without ``BUFx12_ASAP7_75t_L`` and one without ``BUFx4_ASAP7_75t_L`` are
weighed in the same way. None of the measures touches the registers' own clock
pins, which are 37% of full load and nearly all of the free registers' idle
power: only the RTL can stop those clocks.

Measures as tried
~~~~~~~~~~~~~~~~~

Run 13 (``runs/run13_low_power.rst``) laid out the part's netlist, the patched
copy synthesized at 1,000 ps, once for each setting, each time to the GDS with
the own power check. A fresh layout with release 1.0's settings and hold repair
below the margin only came to 11.138 mW at full load and 1.513 mW at idle,
above release 1.1, because its tree above the gates took 0.942 mW against
0.792 mW. The three measures below were taken in turn, each from the causes
above.

.. list-table:: Standard-cell power at TT by measure (mW, run 13)
   :header-rows: 1

   * - layout
     - full load
     - quarter rate
     - idle
     - tree above the gates
   * - release 1.1
     - 11.015
     - 3.907
     - 1.357
     - 0.792
   * - fresh layout, release 1.0's settings
     - 11.138
     - 4.058
     - 1.513
     - 0.942
   * - 1: leaves at 60 ps of slew
     - 10.802
     - 3.794
     - 1.275
     - 0.714
   * - 1: leaves at 80 ps of slew
     - 10.795
     - 3.781
     - 1.260
     - 0.691
   * - 2: synthesis with a price on power, leaves at 60 ps
     - 10.719
     - 3.760
     - 1.256
     - 0.718
   * - 3: power priced on random inputs, leaves at 80 ps
     - 10.631
     - 3.726
     - 1.232
     - 0.697
   * - 3: power priced on the workload, leaves at 80 ps (as built)
     - 10.577
     - 3.671
     - 1.178
     - 0.656

The second measure inferred 130 clock gates over 1,084 register bits, which
took 0.10 mW off the free registers at idle. The new gates and the logic they
leave cost most of it back, and their combinational enables and tied test
enables would have needed exceptions to section Clock gating and a change to
the scan flow, so it was not kept. Downsizing with spare slack made things
worse (11.249 mW at full load with a density of 0.70), because the repair
spent most of its moves on Vt swaps for leakage and the tree above the gates
grew. A double-spaced rule on every level of the tree changed nothing. Trees
without ``BUFx12_ASAP7_75t_L`` or without ``BUFx4_ASAP7_75t_L``, a density of
0.72, leaves at 100 ps, and a price of power of 5% of area each cost power
against the setting kept. With everything else as built, leaves aimed at
75 ps, which would keep a leaf that reaches its aim under 60 ps at TT, gave a
tree above the gates of 0.797 mW and 1.327 mW at idle, so the aim stays at
80 ps and sign-off's limit is held by its ``clocks`` check (design review L7). Global placement without timing stopped at the tree, where the
scan chains no longer ended at their scan-out buffers (FLW-0960); that was not
followed further.

Part as built
~~~~~~~~~~~~~

``flow/binner_low_power.mk`` states what differs from release 1.0's flow: the
release abstract's pins, the tree's leaves at 80 ps of slew, and the pricing of
power in global placement, repair after placement, the clock tree and global
routing, from the workload's dump of the ports on the RTL. Hold repair in the
timing ECO stage touches only the ends below its margin, which is 8 ps for
this part (5 ps elsewhere), so that sign-off keeps the 6 ps that the part
carries there (design review L3). The synthesis is release 1.1's at
1,000 ps.

.. list-table:: The part at sign-off (run 13)
   :header-rows: 1

   * - figure
     - power-recovered part
     - release 1.1
   * - setup at SS
     - +30.7 ps
     - +37.2 ps
   * - hold at FF
     - +8.1 ps
     - +9.6 ps
   * - synthesized and placed cells
     - 35,587 and 40,329
     - 35,587 and 39,644
   * - cell area, utilization
     - 6,714.1 um2, 57.5%
     - 6,696.2 um2, 57.4%
   * - clock latency, clock-pin slew at TT
     - 223.9 ps, 52.5 ps
     - 225.3 ps
   * - mean arrivals of ``clk`` and ``axi_clk`` at SS
     - 218.0 and 223.9 ps
     - within 3.8 ps
   * - SLVT share
     - 1.3%
     - 9.2%
   * - standard-cell power at TT, full load, quarter rate, idle
     - 10.577, 3.671 and 1.178 mW
     - 11.015, 3.907 and 1.357 mW
   * - idle and quarter ratios
     - 0.111 and 0.347
     - 0.123 and 0.355
   * - static drop, worst rail
     - 1.17%
     - 1.17%

Idle power fell by 13.2% and full load by 4.0%, so both power targets are
missed, idle by 0.028 mW and full load by 0.68 mW, and both stand in
``signoff/pending``. Of the idle power, 0.443 mW is the 369 free registers and
0.656 mW the tree above the gates, which must reach the 406 gates' clock
pins at every cycle.
Of full load, 3.98 mW is registers. No layout measure reaches the registers'
own clock pins.

The RTL change that would reach both targets is to gate the free registers.
The 212 in ``u_bin_update`` hold the tail banks' look-ahead state, the sweep
counters of the command sequencer and the list queue's pointers, all of which
stand still whenever the sequencer is idle and no bank is busy. A gate for
each group, enabled by the unit's busy state from a flop, would take about
0.23 mW off idle (0.258 mW less the new gates' 0.03 mW), giving about
0.95 mW. The same gates take about 0.2 mW off full load, where the sweep
counters and flush state are still. The rest of full load, about 0.5 mW, needs
field enables in the pipeline registers of ``u_tri_setup`` (0.83 mW) and
``u_coverage`` (0.70 mW), so that registers whose value does not change with
the next triangle keep their clock still. These are estimates from run 13's
split and have not been built.

Register-gated part
-------------------

The register-gated part ``binner_gated`` is a fourth implementation of release
1.1's function at 1.0 GHz, in release 1.0's slot. Its RTL is the patched copy
of section Functional change with ``eco/gated/rtl.patch`` applied on top, which
adds register clock gates and field enables and nothing else, so the part
behaves cycle for cycle as release 1.1 does. The model, test cases and bench
are release 1.1's. The part is laid out afresh in ``build/binner_gated`` with
the power-recovered part's flow configuration, keeps every limit of
``binner`` (its limits are ``signoff/binner_gated.limits.toml``), drops into
the slot with an abstract equal to ``views/binner.lef`` and carries spare cells
for a later change of function in the metal layers alone.

.. list-table:: Targets of the register-gated part at TT, on the windows of the own power check
   :header-rows: 1

   * - figure
     - power-recovered part
     - target
   * - standard-cell power, full load
     - 10.577 mW
     - at most 9.9 mW
   * - standard-cell power, idle
     - 1.178 mW
     - at most 1.0 mW
   * - idle and quarter-rate ratio to full load
     - 0.111 and 0.347
     - at most 0.15 and 0.40
   * - setup at SS and hold at FF at sign-off
     - +30.7 and +8.1 ps
     - at least +5 and +6 ps
   * - spare cells
     - none
     - as section Spare cells sets them

Every other target of the power-recovered part stands: 1.0 vertex per cycle,
the first list write within 26 cycles, at most 28% of the cells in SLVT, the
drop at most 2% with each SRAM at or above its stated figure on the full-load
window, the outline, the layers and the keep-out. ``make gated-own-checks``
holds the power targets, and the sign-off configuration holds the margins and
the first-write latency as goals.

Register gates
~~~~~~~~~~~~~~

Run 13's split put 0.443 mW of the power-recovered part's idle power in the
369 registers that no gate stops, each about 1.2 uW from its clock pin alone.
The patch puts 27 new gates, 13 in the RTL's text, in front of 321 of them,
and in front of the upper 24 bits of each of the six event counters. Every gate
is a ``clock_gate`` with ``test_en`` on its test enable, as in section Clock
gating. Its enable is a named signal ``<group>_enable``, an OR of flops
launched by the same clock, and holds ``!rst_n``. No enable takes a port of
the block or the read data of a tail SRAM, so the tail-pointer loop from the
SRAM read data and the breakpoint search keep their logic. ``bin_command`` and
``bin_scheduler`` gain a ``test_en`` input from ``bin_update``, and no other
port changes.

.. list-table:: New gates, with the saving estimated from run 13's split
   :header-rows: 1

   * - unit
     - group (bits)
     - enable, from flops of
     - idle (uW)
     - full load (uW)
   * - ``bin_command``
     - ``command``: state, modes, done flags, flush and sweep positions,
       sweep start (70)
     - a command in progress or starting, a done flag, or ``head_base`` of
       ``u_csr`` differing from the sweep start
     - 79
     - 79
   * - ``bin_update``
     - ``intake``: row stamp, queued count, popped mask (19)
     - a hit row of ``u_coverage``, a valid queue head, a pop, a clear
     - 18
     - -5
   * - ``bin_scheduler``
     - ``grant``: last issue and resume masks (18)
     - a valid queue head, flush, a waiting update, its own masks
     - 17
     - -4
   * - ``list_queue``
     - ``pointer``: indices, write selects, count (23)
     - an update in its write stage (``active`` of any bank), a count above 0
     - 23
     - 0
   * - ``tail_bank`` (8)
     - ``stage``: read, write, wait and slot flags, memory enable (9 each)
     - the pending issue flag, the stage flags, a resume, a clear
     - 43
     - 12
   * - ``tri_setup``
     - ``control``: vertex position pipe, ring slots, stage valids (27)
     - ``vert_valid`` of ``u_vtx_in``, any stage busy
     - 31
     - -2
   * - ``tri_queue``
     - ``control``: slots, count, credits owed (20)
     - a kept triangle, a clear, a queue not idle
     - 23
     - -1
   * - ``coverage``
     - ``control``: busy, row, column, wrap (14)
     - a queued triangle, busy, a tested row, a clear
     - 16
     - 0
   * - ``warp`` (2)
     - ``config``: configuration request and stages (7 each)
     - ``cfg_valid`` of ``u_csr``, configuration busy
     - 14
     - 14
   * - ``warp`` (2)
     - ``stage``: search and product valids, memory enables (8 each)
     - a vertex or configuration arriving, any stage valid
     - 16
     - -3
   * - ``csr``
     - ``sequencer``: state, settle and wait counters, start pulses (21)
     - sequencer not idle, an access pending, settle or wait running
     - 24
     - 24
   * - ``event_counter`` (6)
     - ``high``: ``count[31:8]`` (24 each), behind the counter's own gate
     - the counter's clear, ``count[7:2]`` all ones
     - -1
     - 17
   * - ``axi_slave``
     - ``channel``: request, answer and valid flags (7), on ``axi_clk``
     - not yet up, a request, an answer, a ready
     - 4
     - 4
   * - total
     - 321 free bits and 144 counter bits
     -
     - 307
     - 136

The estimates take each group's power in run 13's split, at idle and at full
load, times the share of cycles in which its gate stays shut, counted in dumps
of the gated RTL on the own power check's windows, less about 5.5 uW for each
new gate on ``clk`` (its 2.19 fF clock pin on the tree above the gates and its
own power). Every new gate stays shut through the whole idle window. A group
that changes in nearly every cycle at full load, such as the stage valids,
costs its gate there and is kept for its idle saving. The event counters'
upper bits are gated from the counter's own gated clock, as the breakpoint
bytes are, so that gate costs nothing while the counter rests.

Forty-eight registers stay on the free clock. The flops of ``u_vtx_in``, the
``beat_*`` flops of ``u_csr`` and the ready flags of ``u_axi_slave`` take
their next value from a port (``vtx_valid``, ``lst_ready`` or an AXI valid). The
access flags of ``u_csr`` follow a flop of ``axi_clk``. The status samplers,
``core_up`` and four single-bit event flops follow their inputs in every cycle
and would need a gate each. Ten flops of the free-chunk queue and the list
queue's ``lst_valid`` hold the handshake with the ports.

Field enables
^^^^^^^^^^^^^

A field enable pays where a gated register loads its present value in many of
the cycles in which its gate opens. Dumps of the full-load window counted
those cycles for every register behind the gates of ``u_tri_setup``,
``u_coverage`` and ``u_bin_update``. The setup, operand, product and final
fields of ``u_tri_setup`` and the lane values and steps of ``u_coverage`` load
a new value in at least 97% of their open cycles, because each stage carries a
new triangle or a new group of bins in every cycle that it is enabled, and the
coverage lanes never stall in this window. The best candidates were
``u_coverage.hit_prim`` (about 7 uW) and ``u_list.second_entry`` (about 6 uW,
and its narrower enable would need the tail read data). No candidate reached
10 uW, so no field enable was built, and run 13's estimate of 0.5 mW from
field enables does not hold. Full load falls mostly through the command unit,
the sequencer, the warp configuration and the counters, which stand still
while vertices stream.

Reset, scan and the enables' timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every gated register keeps its synchronous reset. Each enable holds
``!rst_n``, the output of the unit's reset pipe, so the gate is open in every
cycle of a reset and the register loads its reset value as before. An AXI
access in the first cycle after a reset finds the ``channel`` gate open,
because ``up`` is still low then. In scan shift ``scan_en`` opens every gate,
new ones included, so the chains shift as before. In capture the gates follow
their functional enables, as every gate of release 1.0 does. Each enable is a
single-cycle path from flops to the gate's ``ENA``, which sign-off times for
setup and hold in the functional mode at SS, TT and FF.

Each gate has beside it an assertion ``<group>_held``, on in every bench run,
that the registers behind it would load their present value in every cycle in
which ``<group>_enable`` is low. ``make gated-held`` shows each of them
failing once: it builds, for every gate that the patch adds, a copy whose
``<group>_enable`` is tied to 0, runs the bench on it and requires a failure of
that gate's own assertion (``scripts/gate_held.py``). Tying only the gate's
``ENA`` connection to 0 would leave the assertion's antecedent as it is, so the
assertion could not fire.

Spare cells
~~~~~~~~~~~

The part carries 39 groups of spare cells, 702 cells in all, so that a later
change of function can be made in the metal layers alone. A group holds three
plain ``DFFHQNx1_ASAP7_75t_R`` flops, two inverters, a buffer, two ``NAND2``,
two ``NOR2``, an ``AOI21``, an ``OAI21``, two ``AO22`` (a multiplexer with an
inverter on the select), an ``XOR2``, an ``AO21``, a ``TIELO`` and a
``TIEHI``, all RVT at x1 or x2. That is what a new register field (a flop, a
read multiplexer and a share of the write decode) or a small control fix needs.
The 624 logic cells are 1.6% of the function's placed cells and are counted
apart from them by their ``spare_`` prefix.

``flow/spare_cells.tcl`` runs before detailed placement. It finds each unit's
region from the placed cells whose names begin with the unit's path (the ten
units, and ``u_bin_update`` split into its list, command, scheduler and
free-chunk units and its eight banks, 21 regions), takes the box from the 10th
to the 90th percentile of their centres, and shares ``SPARE_GROUP_SHARE`` (36)
groups among the regions by their named cells. Every region gets at least one,
so 39 are built, and ``SPARE_GROUPS_BUILT`` (39) gives the count that the
floorplan check holds. Each group is centred
on the region's own cell nearest its aim, and that cell stands 3 um in x and
1 um in y clear of the core edge, the keep-out and every macro. The group's
two rows reach about half their width to either side of it, so in run 15 the
nearest spare ends 1.2 um from a macro, outside the 1 um halo that the
floorplan check holds. Every input is tied to the group's
``TIELO``, flop clocks included, every output is open, and the cells and tie
nets are ``dont_touch``. Detailed placement legalizes them and
``flow/spare_fixed.tcl`` then fixes them. The spare flops are placed after the
scan swap and the stitching, so they are never on a chain, and the floorplan
check holds them out of its scan count by name. The floorplan check also counts
the groups by region and fails on a region without one, on a built count other
than ``SPARE_GROUPS_BUILT``, on a spare cell in the
keep-out, a macro halo or outside the core, on one that is not fixed, and on an
input not tied within its group. A metal-only change rewires a spare's inputs
from the tie net to the new logic and connects its output, with the base
layers held by ``[frozen]`` against the released layout.

The spare flops are plain ``DFFHQNx1_ASAP7_75t_R`` flops on no chain, so a
register that a metal-only change builds from one stays outside full scan
unless the change also puts it on a chain, and the group holds what that
takes. One ``AO22`` serves as the scan multiplexer, with the register's
functional input on ``A1``, the inverse of ``scan_en`` from one of the
group's inverters on ``A2``, the chain's data on ``B1`` and ``scan_en`` on
``B2``. The chain is opened between two neighbouring flops of the same root
clock near the group. The upstream flop's ``QN`` then drives ``B1``, the spare
flop's ``QN`` drives the downstream flop's ``SI``, and ``scan_en`` is taken
from the downstream flop's ``SE`` net, a leaf of the ``scan_en`` tree. The
chain grows by one flop and its output polarity flips, since every stage
drives from ``QN``, and sign-off times the new link in its shift mode like
every other. A spare flop cannot become an ``SDFH`` flop, since the two
masters differ in their base layers. A register left off the chains is named
as unscanned in the change's record. With 9,250 flops on the 8 chains and
about 350,000 stuck-at faults before collapsing (two on each of 174,858
standard-cell pins), an unscanned one-bit field with its share of the write
decode and read multiplexer leaves some 50 to 100 faults to sequential
patterns, about 0.02% of the total, and a few bits that drive a control term
up to about 0.1%. These are estimates from pin counts, since no ATPG is run
for the block.

The own scan checks do not yet follow either case. ``check-scan`` counts only
``SDFH`` flops and traces each chain from ``scan_out`` back through ``SI``
pins, buffers and inverters, and the floorplan check's ``scan_coverage``
leaves out every cell named ``spare_``. On edited copies of the part's final
layout, a spare flop clocked as a register off the chains passed both, and a
spare flop spliced into chain 5 behind an ``AO22`` failed both (the chain
breaks 95 flops from ``scan_in`` and 1,214 from ``scan_out``). A change that
uses a spare flop must therefore extend both traces through the multiplexer
and flop that its used-spare list names. Release 1.5 adds no register.

Part as built
~~~~~~~~~~~~~

Run 15 is the part's first layout, the gated copy synthesized at 1,000 ps and
laid out with ``flow/binner_gated.mk``. Its own power split, against the
power-recovered part's (run 13), is below.

.. list-table:: Standard-cell power by class at TT (mW, run 15 against run 13)
   :header-rows: 1

   * - class
     - run 13 full load
     - run 13 idle
     - run 15 full load
     - run 15 idle
   * - tree above the gates
     - 0.656
     - 0.656
     - 0.720
     - 0.720
   * - clock gates
     - 0.225
     - 0.053
     - 0.251
     - 0.060
   * - trees below the gates
     - 0.791
     - 0.001
     - 0.864
     - 0.001
   * - registers, free
     - 0.526
     - 0.443
     - 0.065
     - 0.058
   * - registers behind a gate
     - 3.455
     - 0.007
     - 3.703
     - 0.007
   * - hold buffers
     - 0.046
     - 0.000
     - 0.042
     - 0.000
   * - other logic
     - 4.878
     - 0.018
     - 4.863
     - 0.018
   * - standard cells
     - 10.577
     - 1.178
     - 10.508
     - 0.863

Idle falls to 0.863 mW, within the 1.0 mW target, and quarter rate to
3.489 mW. Full load falls by only 0.07 mW, to 10.508 mW against the 9.9 mW
target, because the registers moved behind the new gates are clocked in most
full-load cycles and now load the trees below the gates. The flow's final
report gives setup of +25.9 ps. A trial layout of run 15 with the same flow and
spare cells and no patch (the chunk-wait RTL) read 10.802 mW and 1.338 mW, with a tree above the gates
of 0.804 mW, so the tree's share moves by about 0.15 mW between layouts that
differ only in placement.

Run 16 signed the layout off with every check but the record, at +30.9 ps of
setup at SS and +9.9 ps of hold at FF, and split its full-load power by unit
and cell type. The registers behind the gates draw 2.070 mW at their clock
pins, since the gates of ``u_tri_setup`` and ``u_coverage`` open in 44% of
full-load cycles and those of ``u_bin_update`` and the warp units in 16%. The
clock pin of a scan flop draws about the same at every drive strength, so no
choice of flop size helps. The third measure aimed at what the layout can
reach: the timing repair's buffers (at most 0.20 mW of their own power) and
the trees below the gates. Keeping placement's repair virtual stopped at the
scan check of the tree stage, and larger sink clusters left full load at
10.524 mW while taking idle to 0.730 mW. Full load therefore stays at run 15's
10.508 mW, open in ``signoff/pending``. What remains is in the RTL, in how
often the pipeline registers of ``u_tri_setup`` and ``u_coverage`` are clocked
and in their logic (2.62 mW).

The part passes all 12 bench runs and the lockstep bench against release 1.1,
so it behaves cycle for cycle as release 1.1 does at its ports.

Metal-only change
-----------------

Release 1.5, ``binner_saturate``, is the register-gated part with the stall
cycles (0x030) and chunk waits (0x034) counters made to saturate. Both count
time rather than work, so a driver that reads them across frames without a
clear saw a wrapped value after 4.29 s at 1.0 GHz. An event at 0xFFFF_FFFF
now leaves 0xFFFF_FFFF, a clear and a core reset still zero them, and the
other four counters keep wrapping (*DUGITE-BIN interface*, section Registers).
The change is made in release 1.4's routed database with its spare cells and
new wiring on M1 to M4 alone, so the base layers and the masks from V4 up are
release 1.4's.

Function
~~~~~~~~

``event_counter`` takes a parameter ``SATURATE``, set for ``u_stalls`` and
``u_chunk_waits`` (``eco/saturate/rtl.patch``, after the gating patch). At
all ones the counter's gate is held shut for an increment, and a sum past all
ones is clamped there, which matters only for increments above one. The upper
byte's gate and its ``high_held`` assertion are unchanged, since they sit
behind the counter's own gate. The patched copy is synthesized with release
1.4's settings as the reference netlist (``files.synth``, 35,618 cells) and is
never laid out. ``[frozen]`` in ``signoff/binner_saturate.toml`` holds ports,
base layers, clock tree, pins, pin order and outline against release 1.4's DEF
(digest 2676e1d7), and the wires, vias and fill of M5 to M9 and V4 to V8. Its
goals hold the cells added, removed, moved and resized at 0.

Logic from spares
~~~~~~~~~~~~~~~~~

Each counter's gate opens on ``clear | reset | increment`` through an ``OR2``.
The change moves that gate's increment input to

    increment & ~(c24 & count[31:24] all ones)

where ``c24``, the carry into bit 24 that the incrementer already forms, is
``increment & count[23:0] all ones``. The first form tried took the carry into
bit 31 from the incrementer, one spare cell a counter, but that carry ripples
through the whole count and arrives at 1.08 ns at SS against the gate's
1.04 ns, and sign-off read setup of -158.7 ps. ``c24`` arrives at 0.86 ns, and
the top byte is decoded beside it from the flops, which needs seven cells a
counter. Bits 30 and 31 of ``u_chunk_waits`` are taken from the inverters
after their flops, because the flop output of bit 31 has wiring on M5. The
``AO``, ``AOI`` and ``OAI`` cells that serve as ``OR2`` and ``NOR2`` take a
constant 1 from a spare inverter of their group whose input stays on the tie-low
net. The groups' ``TIEHI`` cells were used for it at first, but they have no
connected pin in release 1.4, so sign-off counted them as two cells added.

.. list-table:: Spare cells in use (``build/binner_saturate/flow/results/5_1_patch_spares.txt``)
   :header-rows: 1

   * - group
     - cells
     - function
   * - ``csr 0``
     - ``NOR2`` x2, ``OAI21`` and ``AOI21`` (as ``NOR2``), ``NAND2`` x2, ``AO21`` (as ``OR2``)
     - count[31:24] of ``u_stalls`` not all ones
   * - ``csr 0``
     - ``INV``
     - ``c24`` of ``u_stalls`` inverted
   * - ``csr 0``
     - ``AO22`` x2
     - each counter's new increment input of its gate
   * - ``axi_slave 0``
     - ``NOR2`` x2, ``NAND2`` x2, ``AO22`` x2 and ``AO21`` (as ``OR2``)
     - count[31:24] of ``u_chunk_waits`` not all ones
   * - both
     - ``INV`` (input on the tie-low net)
     - a constant 1 for the cells that serve as ``OR2`` and ``NOR2``

Group ``csr 0`` lies 3 um from both counters' upper bits and holds one
counter's decoder and both final gates. The other decoder takes the next
group, ``axi_slave 0``, 10 um from the counters. Its output is not on the
critical path, since the top byte is decoded at about 0.45 ns, and its wire to
``csr 0`` is 15.5 um. The unused inputs stay on their group's tie-low net.
``eco/saturate/metal.txt`` lists each pin that moves.

Wiring and masks
~~~~~~~~~~~~~~~~

The first stage (``flow/metal_patch.tcl``) applies the list to release 1.4's
database, checks that no cell changed in master, place, orientation or status,
and removes the wiring of the 41 nets whose pins changed: 19 new nets (the
two constant ones among them), the two groups' tie-low nets, and the 20 nets
of count bits, carries and increments that gained or lost a pin. It writes the list of
used spares with the function of each, which the floorplan check reads. The
second stage (``flow/metal_route.tcl``) reads that database as DEF into a
scratch session, turns every other signal net into a special net whose shapes
are copied as special wires, so that the router sees it as fixed, and routes
the 41 nets with M4 as the top layer. ``scripts/def_splice.py`` puts their
wiring into the first stage's DEF, and the third stage reads it, makes the
supply pins again after the signal pins so that the abstract keeps release
1.0's order, and runs the ECO routing check (no DRC or antenna violation, no
open net). The final report and GDS stages follow unchanged.

The 41 nets carry 391 um of wire, the longest the seven count bits that run to
group ``axi_slave 0`` (18 to 26 um) and that decoder's output to group ``csr 0``
(15.5 um). The masks that differ from release 1.4's are M1 to M4 and V1 to V3:

.. list-table:: GDS layers that differ from release 1.4's (``make metal-masks``, run 18)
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

The via cells that the router placed count on the layers that they draw, so
M1 differs by the landing pads of V1. No other layer differs, and sign-off's
``frozen`` finds no change on M5 to M9 and V4 to V8.

Timing and power
~~~~~~~~~~~~~~~~

Sign-off of run 18 passed every check but ``record``, which waits for the
release run's row. The enables' new paths keep +46.6 ps (``u_stalls``) and
+72.2 ps (``u_chunk_waits``) of setup at SS and +104 ps of hold at FF. The
added load on the increment and carry nets costs the counters' top bits about
26 ps at SS, so ``u_chunk_waits.count[31]`` is now the part's worst path.

.. list-table:: Against release 1.4 (sign-off; standard-cell power from the own check at TT)
   :header-rows: 1

   * - figure
     - release 1.4 (run 16)
     - release 1.5 (run 18)
   * - setup at SS
     - +30.9 ps (``u_tri_setup.product_x[65]``)
     - +26.7 ps (``u_chunk_waits.count[31]``)
   * - hold at FF
     - +9.9 ps
     - +9.9 ps (the same path)
   * - block power at TT, full-load window
     - 57.99 mW
     - 57.99 mW
   * - standard-cell power, full load, quarter rate, idle
     - 10.508, 3.489 and 0.863 mW
     - 10.509, 3.490 and 0.864 mW

The 19 cells switch only when a counter's upper byte moves, so power is
release 1.4's within 1 uW, and the full-load target stays listed in
``signoff/pending`` for the new configuration as for ``binner_gated``. With
each arc's internal energy counted once (``make saturate-power-one-rail``,
section Power-recovered part), the part reads 7.635, 2.539 and 0.646 mW.

Spares left
~~~~~~~~~~~

Of the 624 logic cells and flops in the 39 groups, 605 are left, all tied and
fixed as before, which the floorplan check counts by group and region. Group
``csr 0`` keeps its buffer, its ``XOR2`` and its three flops, and group
``axi_slave 0`` its ``OAI21``, ``AOI21``, an inverter, the buffer, the
``XOR2`` and its three flops. Both keep their ``TIELO`` and ``TIEHI``. A further
change in ``u_csr`` therefore draws on ``axi_slave 0`` and then on the groups
of ``bank0`` and ``command``, 20 to 25 um away. The floorplan check reads the
list of used spares that the first stage writes and fails if a used spare's
master, output net or function over its input nets differs from its line, if
its output drives no load or has a second driver, or if an input sits on
another group's tie net. It was seen to fail with one function inverted in the
list and with one used spare left out of it.

Compact part
------------

The compact part ``binner_compact`` is release 1.5's function, the
register-gated copy with the patches of ``eco/saturate`` applied after those
of ``eco/gated``, and from release 1.7 the patch of ``eco/compact``, which
keeps intake shut for an access that waits for the automatic clear (section
Command sequencer). It is synthesized with the register-gated part's settings at
1,000 ps and laid out afresh for a square slot, smaller than release 1.0's
3:2 one. It is a seventh configuration beside the released parts, which stay
as they are. Its limits (``signoff/binner_compact.limits.toml``) are release
1.0's without the outline, and its configuration
(``signoff/binner_compact.toml``) adds the die area and the margins and
first-write latency of the register-gated part as goals. The flow
configuration ``flow/binner_compact.mk`` is the register-gated part's with the
outline, macro placement and pins of this section. The part carries spare
groups as release 1.4 does, so it can take metal-only changes too, and has an
abstract and timing models of its own. Its constraints set ``sram_checks``,
which adds the SRAMs' 10% to their setup and hold checks as well as to their
delays. The released parts were laid out and signed off without it.

Outline
~~~~~~~

The die is square, with the core four rows (1.08 um) inside it on every side
as in release 1.0, and both on the placement grid. It was sized at the part's
first synthesis, so that the synthesized cells counted with their scan flops,
the spare groups and the ten macros fill 62% of the core. With 6,356.8 um2 of
cells, 39 spare groups of 2.231 um2 (87.0 um2) and 2,422.7 um2 of macros,
8,866.5 um2 in all, the core side ``s`` solves ``s^2 = 8,866.5 / 0.62``, or
119.59 um. Rounded to a whole number of row pairs (0.54 um), as release 1.0's
was, it is either 221 pairs (119.34 um, 62.26%) or 222 pairs (119.88 um,
61.70%), and the nearer to 62% is taken.

.. list-table:: Outline against release 1.0's
   :header-rows: 1

   * - figure
     - release 1.0
     - compact part
   * - die
     - 157.950 x 105.300 um, 16,632 um2
     - 121.500 x 121.500 um, 14,762 um2 (11.2% less)
   * - core
     - 155.790 x 103.140 um, 16,068 um2
     - 119.340 x 119.340 um, 14,242 um2
   * - utilization at sizing
     - 54.03%
     - 62.26%

The floorplan step reports the figure against the 62% and the aspect ratio,
and the floorplan check holds the outline to these numbers. Sign-off holds
the die area to 14,750 to 14,775 um2 as a goal.

Floorplan
~~~~~~~~~

Release 1.0 puts the eight tail banks in two rows of four in the east third.
At this size four banks side by side with a 6 um channel each take 57 um of a
119 um core, so the bank field would take half the width, and the warp units,
setup, the triangle queue and coverage would share the other half at about
three quarters of its free area. In release 1.4's layout 1,559 um2 of the
6,845 um2 of placed cells lie east of the banks' west edge, 23%, which at the
part's mean density needs a field of about 40 um.

A tail bank is 33.6 um tall, and three fit one above another in the 119.3 um
of the core with 9.2 um between them. The banks therefore stand in three
columns against the east core edge:

.. list-table:: Macro positions of the compact part (lower left corner)
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
   * - X table, Y table
     - 21.735
     - 82.032, 27.360
   * - banks 0 to 2 (western column, south to north)
     - 81.207
     - 1.104, 43.968, 86.784
   * - banks 3 to 5 (middle column, south to north)
     - 95.607
     - 1.104, 43.968, 86.784
   * - banks 6 and 7 (eastern column, south and north)
     - 112.023
     - 1.104, 86.784

.. image:: images/binner_compact_place.png
   :width: 480
   :alt: first placement of the compact part's floorplan, run 20

The picture shows the first placement of the floorplan (run 20, try 1), with
the pins still spread evenly over each edge.

The eastern column holds two banks, against the south and north core edges,
so that the list and free-chunk pins keep a band of 50 um between them, where
the output and free-chunk queues sit, as in release 1.0. The field takes the
east 39 um of the core, and the logic west of it 80 um. Every bank is unrotated
and has its pins on its west edge on M4, on the tracks as in section Macros.
The channel west of a bank holds its read-modify-write registers, about
95 um2 of cells for each bank, next to its pins. Rows stop 1 um short of
every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), so a 6 um channel keeps 4 um
of rows, 134 um2 beside a bank, which holds the registers at the placement
density of 0.70 (section Placement below). The channel west of the middle
column is therefore 6 um (``BANK_CHANNEL``), as in release 1.0. The one west
of the eastern column is 8 um (``EAST_CHANNEL``), because it also opens into
the band of the queues. The western column faces the logic field. The 9.2 um gaps between banks of a column let the rows and the M2 and M4
tracks through from the field to the band. The warp tables keep their places by
fractions of the die, with their east edges at 30% of its width and the X and Y
tables centred at 70% and 25% of its height. The monitor keep-out is centred at
35% of the width and 40% of the height, at 36.525 to 48.525 um by 42.600 to
54.600 um. Each SRAM's grid has a 0.5 um halo inside the rows' 1 um.

Pins
~~~~

Every pin keeps its side, layer and size from release 1.0's abstract, and each
edge keeps that abstract's order, so that the top's routes to the block keep
theirs. Each pin goes to its place on release 1.0's edge scaled to the new
one, onto the nearest track of its layer and at least two tracks (0.096 um)
after the pin before it. The west and south edges scale edge to edge, and the
east edge scales release 1.0's band between the bank rows (35.704 to
69.608 um) to the band between the eastern column's banks, 1 um clear of them.
Release 1.0's pins are bunched by interface, and scaling keeps the bunches, so
the clocks stay near the middle of the south edge. Spreading each edge evenly
in the same order, as first planned, put ``clk`` at 106.8 um and ``axi_clk``
at 92.7 um, in the mouths of the bank channels, where the ``clk`` tree grew
31 ps of skew and 75 ps of hold skew between two banks (design review F7).

.. list-table:: Pins by edge (run 20)
   :header-rows: 1

   * - edge
     - pins
     - scale
     - span (um)
     - pitch, least and mean (um)
   * - west (M4)
     - 66 ``vtx_*``
     - 1.154
     - 0.876 to 120.540
     - 0.096, 1.841
   * - east (M4)
     - 156 ``lst_*`` and ``fc_*``
     - 1.477
     - 37.452 to 85.644, in the band of 35.704 to 85.784
     - 0.096, 0.311
   * - south (M5)
     - 127 AXI4-Lite, clock, reset and scan pins, ``axi_clk`` at 64.764 and
       ``clk`` at 72.972
     - 0.769
     - 0.588 to 121.116
     - 0.096, 0.957
   * - north
     - none
     -
     -
     -

The south edge is the only one that shrinks. Its bunches keep release 1.0's
least pitch of two M5 tracks, and its mean pitch is 20 tracks.

Power grid
~~~~~~~~~~

The grid keeps release 1.0's layers, widths and pitches (section Power grid),
with the straps of M7 to M9 centred on the square core
(``flow/compact_pdn.tcl``). Release 1.0's offsets, counted from the core's
corner, would leave 11 straps of each rail with the east and north core edges
9.7 um from the last VSS strap, in the corner that holds bank 7 and the list
and free-chunk queues (design review F5). Centred, the first and last straps
of each rail end 3.3 um from their edges, and no point of the core lies more
than 7.3 um from a strap of either rail. VDD runs on M9 at 8.35 to 116.35 um
and VSS at 5.15 to 113.15 um, and M8 likewise in y.

The block draws release 1.4's power in 11% less area, so the current under
each strap rises by about the same fraction, while the distance from the
cells to the straps falls. Sign-off's drop on the workload's full-load window,
with each SRAM at its stated figure, is 0.91% on VDD and 1.01% on VSS (run 20),
against 1.05% and 1.15% in release 1.4, which leaves the top 1.09% and 0.99%
of the 2%. The worst instances are the two warp tables.

Clock trees
~~~~~~~~~~~

Both trees are built as in the register-gated part (section Clock trees): the
SRAM clock gates off the tree while it is built and hung on leaves after,
leaves aimed at 80 ps of slew, and ``axi_clk`` delayed at its port until its
mean arrival at the slow corner is no more than 10 ps ahead of that of
``clk``. In release 1.6 six delay buffers took ``axi_clk`` from 124.6 ps
ahead to 7.0 ps behind by the flow's estimate (229.2 ps for ``clk``, 236.2 ps
for ``axi_clk``), and in release 1.7 five took it from 125.0 ps ahead to
4.1 ps behind (226.6 and 230.7 ps), each step about 24 ps.

.. list-table:: Clock figures of sign-off against release 1.4
   :header-rows: 1

   * - figure
     - release 1.4 (run 17)
     - release 1.6 (run 20)
     - release 1.7 (run 22)
   * - mean arrival at the port registers at SS, ``clk`` and ``axi_clk``
     - 220.4 and 222.7 ps
     - 220.9 and 233.2 ps
     - 216.8 and 228.2 ps
   * - the same at FF
     - 127.1 and 127.2 ps
     - 127.9 and 133.6 ps
     - 126.1 and 130.5 ps
   * - port skew at SS, ``clk`` and ``axi_clk``
     - 18.9 and 8.4 ps
     - 18.5 and 3.1 ps
     - 18.0 and 2.9 ps
   * - worst clock slew at TT
     - 51.5 ps
     - 51.1 ps
     - 44.3 ps

The part's mean arrivals lie 11.4 ps apart at SS (12.3 ps in release 1.6),
over the 10 ps of section Clock trees and within the 20 ps that the design's
clocking plan allows, because the sign-off extraction puts ``axi_clk`` later
than the flow's estimate and the delay step is 24 ps (design review F8). The
port budgets count from each clock's own mean arrival.

Placement
~~~~~~~~~

Release 1.4 placed its cells at 54.6% utilization under a target density of
0.62. At 62.3% the same target left the placer no room, so it spread the cells
evenly over the core and lengthened the wires between them. The part places at
0.70, the same ratio to the utilization. At global route this took 2.6% off
the wire (356,050 against 365,462 um), and the full layout at 0.62 read
10.519 mW at full load against 10.504 mW.

.. list-table:: Global route and power by placement density (run 20)
   :header-rows: 1

   * - density
     - wire at global route
     - gcell edges over the derated capacity
     - setup at global route
     - standard-cell power, full load
   * - 0.62
     - 365,462 um
     - 5
     - +13.5 ps
     - 10.519 mW
   * - 0.70 (as built)
     - 356,050 um
     - 13
     - +18.0 ps
     - 10.504 mW
   * - release 1.4, 0.62 at 54.6%
     - 360,528 um
     - 17
     - +16.9 ps
     - 10.508 mW

Every over-capacity edge has free tracks, and detailed routing ends with no
violation.

Part as built
~~~~~~~~~~~~~

Run 20 (``runs/run20_compact.rst``) laid release 1.6's part out in the plan's
floorplan with the pins and grid that its review changed (design review F4 to
F7) and a placement density of 0.70, and run 21 released it from a clean
checkout. Run 22 (``runs/run22_compact17.rst``) laid release 1.7's part out
with the same flow, floorplan and settings, on the repaired RTL and with the
SRAMs' checks derated (design review H1 to H3), and release 1.8 wrote its
timing models again from the same layout (run 24). Sign-off passed every
check, and so did every own check.

.. list-table:: The compact part against releases 1.4 and 1.5 (sign-off; standard-cell power from the own check at TT)
   :header-rows: 1

   * - figure
     - release 1.4 (run 17)
     - release 1.5 (run 19)
     - release 1.6 (run 20)
     - release 1.7 (run 22)
   * - die, utilization of the cells after routing and the macros
     - 16,632 um2, 57.7%
     - 16,632 um2, 57.7%
     - 14,762 um2, 65.3%
     - 14,762 um2, 65.4%
   * - standard-cell area after routing
     - 6,845 um2
     - 6,845 um2
     - 6,882 um2
     - 6,888 um2
   * - routed wire
     - 272,026 um
     - 272,328 um
     - 265,750 um
     - 266,693 um
   * - gcell edges over the derated capacity at global route
     - 17
     - 17 (release 1.4's routing)
     - 13, every one with free tracks
     - 10, every one with free tracks
   * - setup at SS
     - +30.9 ps
     - +26.7 ps
     - +35.3 ps
     - +31.9 ps
   * - hold at FF
     - +9.9 ps
     - +9.9 ps
     - +9.1 ps
     - +9.5 ps
   * - drop on VDD and VSS
     - 1.05% and 1.15%
     - 1.05% and 1.15%
     - 0.91% and 1.01%
     - 0.91% and 1.01%
   * - standard-cell power, full load, quarter rate, idle
     - 10.508, 3.489, 0.863 mW
     - 10.509, 3.490, 0.864 mW
     - 10.504, 3.435, 0.794 mW
     - 10.502, 3.431, 0.787 mW
   * - the same with each arc's internal energy counted once
     - 7.635, 2.539, 0.646 mW
     - 7.635, 2.539, 0.646 mW
     - 7.638, 2.511, 0.610 mW
     - 7.638, 2.508, 0.604 mW
   * - SLVT share
     - 1.4%
     - 1.4%
     - 1.8%
     - 2.0%

.. image:: images/binner_compact.png
   :width: 480
   :alt: routed layout of the compact part, run 22

The density cost the part its placement freedom rather than area or timing.
At release 1.4's target density of 0.62 the placer had to spread the cells
evenly and the wire grew to 1.4% above release 1.4's at global route, which
put full-load power 11 uW over the target. At 0.70 the part keeps its units
together, its wire after routing is 2.3% shorter than release 1.4's in release
1.6 and 2.0% in release 1.7, and its power meets the target with 4 and 6 uW to
spare. In release 1.6, on the smaller die the tree above
the gates takes 0.646 mW against 0.720 mW, while the trees below the gates and
the logic take 0.037 and 0.043 mW more. Standard-cell area grew
by 0.5% and setup improved by 4.4 ps. The channels beside the banks fill with
logic at this density, and the gcell edges over the derated capacity (13 in
release 1.6, 10 in 1.7) lie on the pin edges of the middle banks, yet detailed
routing ends without a violation. The spare groups are placed by region as in release 1.4, 39 groups
with 702 cells, so the part can take a metal-only change as release 1.4 did.

The repairs of release 1.7 cost no timing that sign-off reports as failing.
Setup moved from +35.3 to +31.9 ps, on the same triangle setup path
(``u_tri_setup.zero``), and the check derate takes 5.0 ps from the worst setup
and hold at an SRAM pin, which keep +63.7 ps at SS and +22.3 ps at FF. The
worst rising path from ``fc_valid`` runs through a full adder's ``CON`` to
``SN`` arc to the ``fc_ready`` flop, and the model writer leaves out every
path through an arc between two outputs of one cell. The part's models
therefore take the setup and hold tables of ``fc_valid`` and ``vtx_valid``,
the two ports that reach such arcs, from the timer, point for point on the
writer's axes (*DUGITE-BIN integration notes*, section Hand-off views), and
agree with the routed block within the own check's tolerances on every arc.
The port keeps 85.8 ps of its 450 ps budget at SS.
