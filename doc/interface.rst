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
     - scan shift enable and chains; chain 0 holds the ``axi_clk`` flops, chains 1 to 7 the ``clk`` flops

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
clear.

Free-chunk stream
~~~~~~~~~~~~~~~~~

The block holds up to four pointers taken ahead of need. Each pointer taken is
used at most once, as the next chunk of one bin. Which bin gets which pointer is
free. A clear or a core reset drops every held pointer, and ``fc_ready`` is low
until the clear ends, so every pointer taken before a clear belongs to the
supplier again. The supplier must not offer a head chunk.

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
leave in either order and in the same beat.

Clear drains the list port: a beat that is offered is never withdrawn and
never changes before it is taken, and no entry of the frame before a clear
leaves after the clear has been answered.

AXI4-Lite
---------

The slave takes one access at a time. It takes a write when both ``AWVALID``
and ``WVALID`` are high, and raises ``AWREADY`` and ``WREADY`` together for one
cycle. When a write and a read are both waiting, the write is taken first. An
access is answered with ``OKAY`` (0) or ``SLVERR`` (2). All handshake outputs
come from flops.

Reads of the registers at 0x000 to 0x010 and 0x020 to 0x030 are answered at
once. Writes of any kind,
and reads of breakpoints and table words, are applied at a triangle boundary
with the pipeline empty: vertex intake stops at the next boundary, the access
waits until every unit is idle, and only then is it applied and answered. When
a chunk crossing has waited for a free chunk throughout 1024 core cycles of this
wait, the access ends with ``SLVERR`` and is not applied. A write of the command
register with the clear bit is taken at a triangle boundary without waiting for
the pipeline, and is answered when the clear is complete.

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
     - [0] clear, [1] flush; with both bits, clear and then flush. Reads as 0.
   * - 0x008
     - status
     - R
     - 
     - [0] busy (a unit is not idle), [1] clearing, [2] flushing, [3] intake open, [4] a chunk crossing waits for a free chunk
   * - 0x00C
     - grid
     - RW
     - 0x2020
     - [5:0] columns, [13:8] rows, each 1 to 32; a write with either field outside that range answers ``SLVERR`` and changes nothing
   * - 0x010
     - head base
     - RW
     - 0
     - [23:0] head base; a write runs a clear before it is answered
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
     - core cycles with ``vtx_valid`` high and ``vtx_ready`` low
   * - 0x400 to 0x5FC
     - breakpoints
     - RW
     - none
     - word index [6] axis (0 X, 1 Y), [5] eye, [4:0] segment; data [15:0]
   * - 0x800 to 0x9FC
     - segment tables
     - RW
     - none
     - word index [6] axis, [5] eye, [4:0] segment; data [15:0] base, [27:16] slope

Counters are 32 bits, wrap, and are cleared by a core reset and by every clear.
The range check of a grid write applies to the value after the strobes are
merged. The clear that a head-base write runs uses the new head base.
Unused bits read 0. Registers and breakpoints honour the write strobes. A table
write must have all four strobes, else it answers ``SLVERR`` and changes
nothing. Writes to read-only registers are ignored and answered ``OKAY``. Other
offsets answer ``SLVERR``, and reads of them return 0. Breakpoints and tables
are not reset.

Order rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI read and write in the same cycle
     - the write is taken and answered first
   * - configuration write during traffic
     - applied after the current triangle and every earlier one have left the block; later triangles see the new value
   * - flush with work queued
     - the queued work is written first, then the end entries
   * - clear with work queued
     - queued triangles and hits that have not updated a tail are discarded; entries already formed leave first
   * - two updates to one bin
     - applied in triangle order
   * - two updates to one tail word (bins ``col`` and ``col + 8``)
     - applied in order, the second sees the first's result
   * - two chunk crossings in one cycle
     - each takes its own pointer; which gets which is free
   * - chunk crossing with no free chunk held
     - that bank waits; other banks go on; status bit 4 is set

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - resets the core: vertex intake, pipelines, queues, held pointers, tails, registers and counters; the block then clears the tails by itself and raises ``vtx_ready`` within 200 ``clk`` cycles of ``rst_n`` rising. Breakpoints and tables keep their contents.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - resets the AXI channels only; nothing in the core is cancelled

``vtx_ready``, ``fc_ready`` and ``lst_valid`` are low from the second rising
edge of ``clk`` at which ``rst_n`` is low, and the AXI ready and valid outputs
from the second rising edge of ``axi_clk`` at which ``axi_rst_n`` or ``rst_n``
is low. No port takes a transfer while the logic behind it is in reset.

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
entries that a cut flush has written stay written. A response that is waiting
in ``BVALID`` or ``RVALID`` when the core is reset is withdrawn during the reset
and offered again, unchanged, once the core has left it. Register reads are
answered while the automatic clear runs, and other accesses wait for it to end.

A core reset ends the current triangle. The vertex source shares ``rst_n`` and
starts again at a triangle boundary.
