DUGITE-BIN interface
====================

This document gives what is seen at the ports and registers of ``binner``.
The function behind them (warp, setup, coverage and the list rules) is given
in *DUGITE-BIN specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - content
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - core clock (1.0 GHz), synchronous reset, active low
   * - ``axi_clk``, ``axi_rst_n``
     - in
     - 1
     - south
     - AXI4-Lite clock (500 MHz, edge-aligned with ``clk``), synchronous reset, active low
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - 1
     - west
     - vertex stream handshake
   * - ``vtx_data``
     - in
     - 64
     - west
     - [15:0] X, [31:16] Y (unsigned 12.4), [55:32] primitive ID, [56] eye, [63:57] ignored
   * - ``fc_valid``, ``fc_ready``
     - in, out
     - 1
     - east
     - free-chunk stream handshake
   * - ``fc_data``
     - in
     - 24
     - east
     - free chunk pointer
   * - ``lst_valid``, ``lst_ready``
     - out, in
     - 1
     - east
     - list write handshake
   * - ``lst_data``
     - out
     - 128
     - east
     - entry 0 in [63:0], entry 1 in [127:64]
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - south
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - south
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - south
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - south
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - south
     - read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - scan shift enable and chains. Chain 0 holds the ``axi_clk`` flops, chains 1 to 7 the ``clk`` flops.

The chains are stitched in layout. In the RTL, ``scan_out`` is driven with 0.
The data outputs ``lst_data`` and ``s_axi_rdata`` come from registers without
reset, so they are unknown in four-state simulation until the first beat or the
first read answer. Every stream handshake output and every AXI ready output is
known from the second clock edge of a reset, and ``s_axi_bvalid`` and
``s_axi_rvalid`` from the third edge of an ``axi_rst_n`` reset.

Streams
-------

The three streams use valid/ready handshakes. A transfer takes place on a
rising edge of ``clk`` at which valid and ready are both high. A source holds
valid and its data until the transfer, and valid never waits for ready. Only a
reset of the source's side may drop valid before the transfer.

Vertex stream
~~~~~~~~~~~~~

Three vertices make a triangle, and the first vertex after a core reset starts
one. ``vtx_ready`` comes from a flop. Once the first vertex of a triangle is
taken, ``vtx_ready`` stays high for its other two unless a core reset
intervenes. Between triangles it is low while the triangle queue has no room,
while a configuration access or command waits for the pipeline, and during a
clear. Accesses that are answered at once (section AXI4-Lite) do not stop the
stream.

Free-chunk stream
~~~~~~~~~~~~~~~~~

The block holds up to four pointers taken ahead of need, the one in the input
register included. Each pointer taken is used at most once, as the next chunk of
one bin. Which bin gets which pointer is free. The supplier must not offer a chunk in
the head range (2,048 chunks from the head base) of the head base in force or
of one that software writes while the offer stands. After a core reset the head
base is 0.

A clear or a core reset drops every held pointer, including one taken in the
last cycle before ``fc_ready`` falls for the clear. ``fc_ready`` stays low until
the cycle after the clear ends, for at least 130 cycles in each clear. After a
core reset it stays low until the automatic clear has ended. Every pointer taken
before a clear therefore belongs to the supplier again.

List writes
~~~~~~~~~~~

Each beat carries one or two entries. Entry 0 is present in every beat. An
absent entry 1 is all zeros.

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - [29:0]
     - entry address, ``{chunk pointer[23:0], slot[5:0]}``
   * - [53:30]
     - value: primitive ID, the next chunk's pointer, or 0 for an end entry
   * - [55:54]
     - kind: 1 primitive, 2 link, 3 end
   * - [62:56]
     - 0
   * - [63]
     - present, 1

The order of entries is free, except that the primitive entries of one bin
leave in triangle order. Each entry address is written at most once from a
clear to the end of the following flush, so L2 holds the same lists whatever
the order. The link into a new chunk and the first primitive in that chunk may
leave in either order and in the same beat. An end entry may sit in slot 63,
where a later append writes its link over it.

Clear drains the list port: a beat that is offered is never withdrawn and
never changes before it is taken, and no entry of the frame before a clear
leaves after the clear has been answered.

AXI4-Lite
---------

The slave takes one access at a time. It takes a write when both ``AWVALID``
and ``WVALID`` are high, and raises ``AWREADY`` and ``WREADY`` together for one
cycle. When a write and a read are both waiting, the write is taken first. A
lone ``AWVALID`` or ``WVALID`` does not hold back a read. The next access
is taken only after the response of the last one has been taken. An access is
answered with ``OKAY`` (0) or ``SLVERR`` (2). All handshake outputs come from
flops. Address bits [1:0] are ignored.

Register reads, refused writes, and writes of status, a counter or the command
register without either bit are answered at once. Writes of control, grid and head base, the flush command and every
breakpoint or table access are applied at a triangle boundary with the pipeline
empty. Vertex intake stops at the next boundary, the access waits until every
unit is idle, and only then is it applied and answered. When a chunk crossing
has waited for a free chunk throughout the drain time-out, counted from the
start of the drain (*DUGITE-BIN specification*, section Commands), the access ends with ``SLVERR``, is not
applied, and intake opens again. A write
of the command register with the clear bit is taken at a triangle boundary
without waiting for the pipeline, and is answered when the clear is complete, or
with both bits, when the flush that follows it is complete.

.. list-table:: Which accesses wait for the pipeline
   :header-rows: 1

   * - access
     - handling
     - response
   * - read of a register (0x000 to 0x010, 0x020 to 0x034; 0x034 added in release 1.1)
     - at once
     - ``OKAY``
   * - write of status or a counter
     - at once, ignored
     - ``OKAY``
   * - write of command without the clear or flush bit under strobe 0
     - at once, ignored
     - ``OKAY``
   * - write of grid with a field outside 1 to 32 after the strobes are merged
     - at once, ignored
     - ``SLVERR``
   * - write of a table word without all four strobes
     - at once, ignored
     - ``SLVERR``
   * - any access at 0x014 to 0x01C or 0x038 to 0x03C, or outside 0x000 to 0x03C, 0x400 to 0x5FC and 0x800 to 0x9FC (0x034 answered ``SLVERR`` up to release 1.0)
     - at once
     - ``SLVERR``, read data 0
   * - other writes of control, grid and head base, with or without strobes
     - after the drain
     - ``OKAY``
   * - write of command with the clear bit
     - at the next triangle boundary, without the drain
     - ``OKAY``
   * - write of command with the flush bit alone
     - after the drain
     - ``OKAY``
   * - read or write of a breakpoint, read of a table word, write of a table word with all strobes
     - after the drain
     - ``OKAY``

With the pipeline idle, the response follows the ``axi_clk`` edge that takes the
address by a fixed number of ``axi_clk`` cycles.

.. list-table:: Response time with the pipeline idle
   :header-rows: 1

   * - access
     - ``BVALID`` or ``RVALID`` rises after (``axi_clk`` cycles)
   * - answered at once
     - 1, in every state of the pipeline
   * - write of control or grid
     - 4
   * - write of head base
     - 4, plus the clear
   * - breakpoint or table access
     - 6

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - control
     - RW
     - 0
     - [0] ``cull_negative``, [1] ``cull_positive``
   * - 0x004
     - command
     - W
     -
     - [0] clear, [1] flush, both under strobe 0. With both bits, clear and then flush. Reads as 0.
   * - 0x008
     - status
     - R
     -
     - [0] busy (a unit is not idle), [1] clearing, [2] flushing, [3] intake open (no command holds the vertex stream), [4] a chunk crossing waits for a free chunk
   * - 0x00C
     - grid
     - RW
     - 0x2020
     - [5:0] columns, [13:8] rows, each 1 to 32
   * - 0x010
     - head base
     - RW
     - 0
     - [23:0] head base. A write runs a clear with the new value before it is answered.
   * - 0x020
     - triangles
     - R
     - 0
     - triangles accepted (third vertex taken)
   * - 0x024
     - culled
     - R
     - 0
     - triangles culled by area, cull mode or lying outside the grid
   * - 0x028
     - entries
     - R
     - 0
     - entries taken by the list port, of every kind
   * - 0x02C
     - links
     - R
     - 0
     - link entries taken by the list port
   * - 0x030
     - stall cycles
     - R
     - 0
     - core cycles with ``vtx_valid`` high and ``vtx_ready`` low; stops at 0xFFFF_FFFF from release 1.5
   * - 0x034
     - chunk waits (added in release 1.1)
     - R
     - 0
     - core cycles in which a chunk crossing waits for a free chunk, the condition of status bit 4; stops at 0xFFFF_FFFF from release 1.5
   * - 0x400 to 0x5FC
     - breakpoints
     - RW
     - none
     - word index [6] axis (0 X, 1 Y), [5] eye, [4:0] segment. Data [15:0], read back zero-extended.
   * - 0x800 to 0x9FC
     - segment tables
     - RW
     - none
     - word index [6] axis, [5] eye, [4:0] segment. Data [15:0] base, [27:16] slope, read back in [27:0].

Registers and breakpoints honour the write strobes, and unused bits read 0.
Bits [7:6] and [15:14] of a grid write are ignored. Breakpoints use strobes 0
and 1 only. A table write needs all four strobes. Breakpoints and tables are
not reset.

The status bits are read without waiting for the pipeline. Because the slave
takes one access at a time and a clear or flush holds its access until it ends,
bit 2 is never seen set, and bits 1 and 3 show a clear (bit 1 set, bit 3 clear)
only while the automatic clear after a core reset runs.

Counters are 32 bits. The four that count work (0x020 to 0x02C) wrap. From
release 1.5 the two that count time, stall cycles (0x030) and chunk waits
(0x034), saturate: an event at 0xFFFF_FFFF leaves 0xFFFF_FFFF, so a driver
that reads them across frames without a clear sees the top value, not a
wrapped one, after 4.29 s at 1.0 GHz. Up to release 1.4 they wrap too. A core
reset clears every counter, and so does every clear as it completes, so the entries that a clear drains and its stall cycles
do not count in the new frame. Stall cycles count in the new frame from the
cycle in which the clear ends, so after a clear alone only the last two before
``vtx_ready`` rises count, and with both bits the flush's count too.

Order rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI write (``AWVALID`` and ``WVALID``) and read in the same cycle
     - the write is taken and answered first
   * - ``AWVALID`` without ``WVALID``, or ``WVALID`` without ``AWVALID``, and a read
     - the read is taken
   * - configuration write during traffic
     - applied after the current triangle and every earlier one have left the block. Later triangles see the new value. A triangle whose first vertex is taken by the third ``clk`` edge after the ``axi_clk`` edge that takes the access comes before it, and every later triangle after it.
   * - flush with work queued
     - the queued work is written first, then the end entries
   * - clear with work queued
     - queued triangles and hits that have not updated a tail are discarded. Entries already formed leave first.
   * - two updates to one bin
     - applied in triangle order
   * - two updates to one tail word (bins ``col`` and ``col + 8``)
     - applied in order, the second sees the first's result
   * - two chunk crossings in one cycle
     - each takes its own pointer, and which gets which is free
   * - chunk crossing with no free chunk held
     - that bank waits and status bit 4 is set. Other banks go on with the hits already queued for them, and a new hit row enters only while every bank's 4-place hit queue has room.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - resets the core: vertex intake, pipelines, queues, held pointers, tails, registers and counters. The block then clears the tails by itself and raises ``vtx_ready``. Breakpoints and tables keep their contents.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - resets the AXI channels only. Nothing in the core is cancelled.

``vtx_ready``, ``fc_ready`` and ``lst_valid`` are low from the second rising
edge of ``clk`` at which ``rst_n`` is low, and the AXI ready outputs from the
second rising edge of ``axi_clk`` at which ``axi_rst_n`` or ``rst_n`` is low. No
port takes a transfer while the logic behind it is in reset. ``BVALID`` and
``RVALID`` follow ``axi_rst_n`` alone and are low from the third rising edge of
``axi_clk`` at which it is low, because AXI lets a valid fall before its
handshake only on a reset of its own interface.

.. list-table:: Latencies after a reset ends
   :header-rows: 1

   * - event
     - limit
     - measured
   * - ``vtx_ready`` rises, counted from the first ``clk`` edge at which ``rst_n`` is high
     - 200 ``clk`` cycles, when no access taken during the automatic clear waits for the pipeline
     - about 143
   * - first AXI access taken after ``axi_rst_n`` rises
     - at the 5th ``axi_clk`` edge at which ``axi_rst_n`` is high, for an access offered from the release
     - 5th
   * - first AXI access taken after ``rst_n`` rises
     - at the 11th ``clk`` edge at which ``rst_n`` is high, or the 12th when the 11th is not an ``axi_clk`` edge, for an access offered from the release
     - 11th, 12th

While the core is in reset the AXI side takes no access. When the core is reset
with an access waiting in it, the AXI side answers that access with ``SLVERR``,
and the access is not applied. After a reset of the AXI side alone, an access
that was waiting in the core still completes there, its response is dropped,
and the address channels stay not ready until it has completed.

An access that the core began to apply (a register write, or a breakpoint or
table access sent to the warp unit) no later than the first rising edge of
``clk`` at which ``rst_n`` is low is completed and answered with its own
response. A clear or flush that is running when ``rst_n`` falls may still end
and be answered ``OKAY``, or it is cut short and answered ``SLVERR``. End
entries that a cut flush has written stay written. Register reads are answered
while the automatic clear runs, and other accesses wait for it to end. From
release 1.7 (``binner_compact``), such an access is applied before ``vtx_ready``
first rises, so every triangle after the reset comes after it, and a head base
write or a clear taken while the automatic clear runs starts the clear again as
its own. This holds for an access whose address is taken by the third ``clk``
edge before the one at which a first vertex could be taken, and one taken at
the two edges after that meets the vertex stream as a configuration write
during traffic does (section Order rules). Up to release 1.6, ``vtx_ready`` rises for one cycle at the end of the
automatic clear and lets one triangle in ahead of such an access.

A response that is offered on ``BVALID`` or ``RVALID`` when the core is reset
stays offered, unchanged, until the master takes it, in the reset or after it.
It holds the result of the access as it was answered, so a read of a register
that the core reset clears (control, head base or a counter) returns the value
from before the reset. A response that is not yet offered when the core is
reset is offered once the core has left reset.

A core reset ends the current triangle. The vertex source shares ``rst_n`` and
starts again at a triangle boundary.
