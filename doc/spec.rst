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

What is seen at the ports and registers, with the order rules, is given in
*DUGITE-BIN interface*. This document gives the function bit-exactly, the
pipeline, the sizes that follow from it, and the floorplan and clocking.

Function
--------

Vertices
~~~~~~~~

Vertices arrive on the vertex stream in triangle order, three to a triangle.
The first vertex accepted after a core reset starts a triangle. A triangle takes
its primitive ID and eye from its third vertex; those fields of the first two
vertices are ignored, except that each vertex is warped with its own eye bit. Coordinates are
unsigned 12.4 fixed point (16 bits, in units of 1/16 pixel). All arithmetic below
works on these integer units.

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
the inside of every kept triangle is where all three edge functions are at
least 0.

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
test is conservative: within the bounding box, every bin whose closed square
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
  ``(P, f + 1)``;
* with ``f = 63`` takes a pointer ``N`` from the free-chunk stream, writes a
  link to ``N`` at ``{P, 63}``, writes primitive ``id`` at ``{N, 0}`` and sets
  the tail to ``(N, 1)``.

A flush writes an end entry at ``{P, f}`` of every bin in the grid (both eyes,
rows below ``rows``, columns below ``columns``) and leaves the tails as they are.
A list is read from ``{H, S}`` upwards: a primitive entry is a member, a link
continues at slot 0 of the chunk it names, and an end entry ends the list.

Each entry address is written at most once from a clear to the end of the flush
that follows it. Appends after that flush and before the next clear write over
the end entries, and a second flush ends the longer lists.

The entry format is given in *DUGITE-BIN interface*, section List writes.

Commands
~~~~~~~~

Configuration writes (registers, breakpoints, table words), table reads and the
flush command are applied at a triangle boundary with the pipeline empty. The
block stops taking vertices at the next triangle boundary, waits until every
unit is idle, applies the access and only then responds. A partial triangle
therefore delays the access until its third vertex arrives. A write is
answered once every entry formed before it has left through the list port, and
a flush once its own end entries have left, so counters read after the answer
are final. While the block
waits, a chunk crossing may wait for a free chunk. When that wait lasts
``DRAIN_TIMEOUT`` (1024) core cycles without a break, the access ends with
SLVERR and is not applied, and vertex intake opens again, so that software can
send a clear.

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
its hits in triangle order. A write of the head base register runs a clear
before it is answered. After a core reset the block runs a clear by itself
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
runs at 63/64 of one vertex per cycle. No change inside the block fits the
links into two entries a cycle, and the case stays open with its measured rate.
A stream that averages at most 5.9 entries a triangle, links included, runs at
one vertex per cycle.

The first list write of a triangle leaves at most 26 cycles after its third
vertex is accepted when ``lst_ready`` is high, a free chunk is offered whenever
one is needed, and every triangle ahead of it touches at most six bins in at most
three rows and makes at most six entries. Behind a larger triangle, the wait
grows by the larger triangle's extra coverage cycles and extra output cycles,
since a triangle that shares a bin with it must keep list order.

Clocks and resets
-----------------

``axi_clk`` is made outside the block from ``clk`` and is edge-aligned with it
at the pins. Every path between the two domains is an ordinary single-cycle path
of 1.0 ns, and there is no synchronizer. The ``axi_clk`` tree is built to the
insertion delay of the ``clk`` tree.

Both resets are synchronous and active low. Each is registered at its pin and
fanned out through a pipeline of reset flops. The port handshake flops
(``vtx_ready``, ``fc_ready``, ``lst_valid`` and the AXI ready and valid flops)
take the first reset stage, so they fall before the logic behind them is reset,
and they rise only after that logic has left reset. The minimum reset lengths and
the latencies from the pins are given in *DUGITE-BIN interface*, section Resets.

Microarchitecture
-----------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit (module)
     - job
     - region
   * - ``vtx_in``
     - input register at the pins, vertex index within the triangle, credit count, ``vtx_ready``
     - west edge
   * - ``warp`` (X and Y)
     - breakpoint search, segment read from a 64x28 SRAM, multiply, round, saturate
     - west
   * - ``tri_setup``
     - triangle assembly, edge values at the bounding-box origin, signed area, cull, bin bounding box
     - centre west
   * - ``tri_queue``
     - triangles waiting for coverage
     - centre
   * - ``coverage``
     - ``LANES`` bin tests on one bin row a cycle
     - centre
   * - ``bin_update``
     - hit queues, bank scheduler, eight tail banks (128x64 1R1W SRAMs), free-chunk queue, output queue
     - east
   * - ``axi_slave``
     - AXI4-Lite channels on ``axi_clk``
     - south
   * - ``csr``
     - registers, command sequencer (drain, clear, flush), event counters
     - south centre
   * - ``reset_pipe``, ``clock_gate``, ``sram_sp_64x28``, ``sram_1r1w_128x64``
     - reset pipeline and wrappers of the kit's cells and macros
     -

Pipeline
~~~~~~~~

Cycle numbers count from the cycle in which the third vertex is accepted
(cycle 0, the vertex in the input flops).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - vertex in the input flops at the west pins
   * - 1
     - eye select and 32 compares against the breakpoints, registered
   * - 2
     - priority encode to the SRAM address, segment breakpoint select, difference registered
   * - 3
     - SRAM read data registered with the first partial products
   * - 4
     - product completed
   * - 5
     - round, add base, saturate, registered
   * - 6
     - bin bounding box clamped, edge coefficients and origin offsets registered
   * - 7 to 10
     - edge values at the origin corner and signed area through two-stage multipliers, cull
   * - 11
     - first bin row tested
   * - 12
     - hits queued, up to two updates scheduled, one a bank
   * - 13
     - tail read issued
   * - 14
     - tail read data, bypass, new tail written, entries formed
   * - 15
     - output queue, first ``lst_valid``

The warp pipeline and triangle setup never stall. ``vtx_ready`` comes from a
flop and is high only while the triangle queue has room for every triangle
already in flight, so no stall signal fans out across the front end. A credit is
held from a triangle's first vertex until coverage takes the triangle from the
queue, or until setup culls it.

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
replaced by the word being written. The comparison is on the word address, not
the bin, because the two bins of a word share it.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit has ``clk`` and the synchronous active-low ``rst_n`` of its domain
from ``reset_pipe``; units with port handshake flops also take ``port_rst_n``,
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
``out_valid`` and ``out_coord[15:0]`` exactly ``WARP_LATENCY`` cycles later (6,
in ``binner_pkg``). Its configuration port from ``csr`` is ``cfg_valid``,
``cfg_write``, ``cfg_table`` (0 breakpoint, 1 table word), ``cfg_addr[5:0]``
(``{eye, segment}``), ``cfg_wdata[27:0]`` and ``cfg_wstrb[3:0]``, answered by
a one-cycle ``cfg_done`` with ``cfg_rdata[27:0]``. ``csr`` uses it only while
the pipeline is idle.

``coverage`` hands one bin row at a time to ``bin_update`` with ``hit_valid``,
``hit_ready``, ``hit_eye``, ``hit_row[4:0]``, ``hit_col[4:0]`` (the column of
lane 0), ``hit_mask[LANES-1:0]`` and ``hit_prim[23:0]``. Lane ``k`` tests
column ``hit_col + k``, so the lanes of one row fall in distinct banks. The row
is held until ``hit_ready``.

``csr`` drives ``intake_hold`` (stop at the next triangle boundary), and reads
``intake_stopped``, the units' ``idle`` outputs and ``chunk_wait``. It starts a
clear with a one-cycle ``clear_start`` to ``tri_queue``, ``coverage`` and
``bin_update``, and a flush with ``flush_start`` to ``bin_update``; each ends
with a one-cycle ``clear_done`` or ``flush_done`` from ``bin_update``. The
configuration values ``cull_mode[1:0]``, ``grid_cols[5:0]``, ``grid_rows[5:0]``
and ``head_base[23:0]`` change only while the pipeline is idle. The event
pulses are ``tri_accepted`` and ``stall_cycle`` from ``vtx_in``, ``tri_culled``
from ``tri_setup``, and ``beat_entries[1:0]`` and ``beat_links[1:0]`` from
``bin_update`` for each beat taken by the list port.
