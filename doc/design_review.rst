Design review
=============

The plan was reviewed before design work by reading it against the requirements,
with the kit's LEF and Liberty files for figures. No flow or simulation was run
for the review. A second reading of the plan added cases S1 to S5. A reading of
the signed-off block before hand-off (run 3) added S6 and C1 to C6, and the
release review added C7. A reading of the speed grade's plan, against the
grade's first layout and sign-off, added G1 to G9. A reading of release 1.2 added P1 to P3, and a
reading of the power-recovered part's plan, against its layout and sign-off,
added L1 to L10, with the figures of the part's first layout (run 13), before
L3 was closed. A reading of release 1.3 added V1 to V4, and a reading of the
register-gated part's first layout (run 15) added W1 to W5. A reading of the
register-gated part's plan, against its first layout and sign-off, added K1 to
K9. The request for release 1.5 added E1 to E3, and a reading of its
metal-only change against run 18 added E4 to E10. The request for the
compact part added F1 to F3, and a reading of its plan against its first
placement and global route added F4 onwards. The repairs of release 1.7 added
H1 to H4, and the models of release 1.8 H5. Each row gives the
failing case, its severity, the change made or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1 six-bin stream
     - Triangles of 2 x 3 bins, one every three cycles, bring six primitive
       entries and 6/63 of a link entry in every three cycles against the list
       stream's two entries a cycle, so 189 input cycles need 192 output cycles
       (0.984 vertex per cycle).
     - high
     - None inside the block fits the links into two entries a cycle. The case
       stays open with its figure. Run 3 measured 0.986 vertex per cycle against
       the bound of 0.984. The rate is counted from the first to the last vertex
       taken, and the entries of the last triangles leave after that, so a
       finite run reads slightly above the steady state. The sustained run is a
       mix within the stated limits and must show 1.0.
     - ``test=six_bin`` prints ``six_bin_rate``; ``test=workload`` prints
       ``vertex_rate``
   * - R2 reset of one side
     - A write waits in the core for a drain, ``axi_rst_n`` pulses and a read
       arrives; the late write answer is taken as the read's.
     - high
     - The core keeps its own copy of the access and its taken and finished
       flags, reset by ``rst_n`` only. The AXI side stays not ready while the
       core holds an access, and drops the answer of an access from before its
       own reset. A core reset answers SLVERR.
     - ``test=resets``
   * - R3 empty free-chunk stream
     - Reserving a pointer for each issued update stops every append while no
       pointer is held, and a flush that waits for idle never answers.
     - high
     - No reservation. Only a crossing waits for a pointer, in its bank. Clear
       discards queued work. Status bit 4 shows a waiting crossing.
     - ``test=exhaust``
   * - R4 first write behind a large triangle
     - A one-bin triangle behind a 32 x 8-bin one first writes about 42 cycles
       after its third vertex.
     - high
     - The 26-cycle bound is stated for triangles behind triangles within the
       limits, and the added delay behind larger ones is stated. Coverage takes
       triangles in order and a hit row is taken only while at most 8 hits wait
       for issue, so a triangle's row enters the hit queues only after nearly
       every hit of the triangles ahead of it has been issued. The bin update
       issues two a cycle, so the added delay is about half the updates issued
       ahead. A 32 x 8-bin triangle of ``test=large_small`` makes 148 to 155
       hits, and a one-bin triangle just behind it waits 72 cycles more (144
       updates). Where the triangle queue has stalled the vertex stream, a
       one-bin triangle sharing a bin with a large one is taken with most of
       the large triangle before and all of its own large one ahead of it, and
       waits 143 cycles more (281 updates in 144 cycles), the figure of run 3.
       A one-bin triangle that misses the large one, taken 3 cycles later,
       waits 2 or 3 cycles less. The bench asserts the bound on every triangle
       within the limits that has no work queued ahead, and in
       ``test=large_small`` 26 cycles plus the coverage and port cycles queued
       ahead.
     - ``test=workload``, ``test=six_bin``, ``test=tiled``,
       ``test=large_small``
   * - R5 four lanes
     - A six-bin sliver two rows tall and five columns wide needs four coverage
       cycles at four lanes, so a stream of them runs at 0.75.
     - medium
     - ``LANES`` is 8, the largest of the allowed 5 to 8.
     - ``test=workload`` (its mix holds such slivers)
   * - R6 triangle-queue credits
     - A credit loop of 19 cycles with six entries gives 0.95 vertex per cycle.
     - medium
     - Depth at least ceil(L / 3) + 1 for a loop of L cycles. The built front
       end has a 15-cycle loop and the queue 6 entries, derived in the
       specification.
     - ``test=workload``
   * - R7 head base after the automatic clear
     - Tails still point at chunks from head base 0 while the consumer walks
       from the new base.
     - medium
     - A head-base write runs a clear before it is answered.
     - ``test=clear``
   * - R8 core reset mid-triangle
     - After two vertices and a core reset, the third vertex starts a new
       triangle and every later triangle is wrong.
     - medium
     - The vertex source shares ``rst_n`` and restarts at a triangle boundary.
     - ``test=clear``
   * - R9 port ready during reset
     - With ``fc_ready`` on the same reset stage as the queue, a pointer is
       taken in the cycle the queue is cleared and is lost.
     - medium
     - Handshake flops take the first reset stage and rise only after their
       logic has left reset.
     - ``test=resets`` (assertion that no transfer is taken in reset)
   * - R10 grid to the M9 pins
     - M6 and M8 both run horizontally, so without M7 straps the lower grid
       joins M8 only where straps happen to overlap.
     - medium
     - Sparse vertical M7 straps join M6 to M8 with the kit's cut pitches.
     - Unconnected-supply check in CI, ``check_power_grid`` at the floorplan,
       sign-off ``grid`` and ``ir``
   * - R11 SRAM power counted twice
     - The SRAM Liberty already charges 1.345 pJ per clock edge, and a stated
       macro power on top would give about 92 mW against the stated 44 mW.
     - medium
     - Corrected in release 1.3 (P1). The argument held only for ungated SRAM
       clocks. Since closure gates them, Liberty charges the ten macros
       12.46 mW on the workload, about a quarter of the stated 44 mW. Every
       configuration now adds to Liberty's share what lifts each SRAM to its
       figure on the full-load window (V1), where Liberty charges the ten
       18.8 mW and sign-off counts 47.6 mW, so the drop counts each SRAM at or
       above its figure.
     - Sign-off ``power`` and ``ir`` figures in the run record
   * - R12 setup multiplies
     - A 17 x 17 multiply with flop overhead, uncertainty and derates needs
       about 1.16 ns in LVT at SS.
     - low
     - Two-stage multipliers, coverage at cycle 11.
     - Placed timing at SS; the bench's latency assertion
   * - R13 vertex registers overwritten
     - The next triangle's vertices land in cycles 6 to 8 while the origin
       products still need the old ones.
     - low
     - Deltas and origin offsets are registered in cycle 6.
     - ``test=workload`` (back-to-back triangles checked against the model)
   * - S1 drain blocks the clear
     - A flush waits for idle while a crossing waits for a free chunk that
       software will only supply after a clear, and the clear cannot reach the
       core past the held access.
     - high
     - A drain that sees a crossing wait for 1024 cycles without a break ends
       its access with SLVERR, unapplied, and reopens intake.
     - ``test=exhaust``
   * - S2 held pointers after a clear
     - After a clear the supplier takes back its pool and offers a pointer the
       block still holds, so two bins link to one chunk.
     - high
     - A clear drops every held pointer and keeps ``fc_ready`` low until it
       completes.
     - ``test=exhaust``
   * - S3 aligned chunk crossings
     - Tiling the grid with 2 x 2-bin triangles brings every bin to fill 63 in
       the same layer, so each triangle then needs four output cycles, the rate
       drops and the first write leaves near cycle 36.
     - high
     - Each bin's list starts at slot (8 row + col) mod 63, known to the
       consumer, so neighbouring bins cross at different times.
     - ``test=tiled`` prints ``tiled_rate``
   * - S4 clear against an offered beat
     - Discarding the output queue withdraws an offered beat, and keeping it
       lets an old entry land after the clear over a new one.
     - high
     - A clear discards only triangles and hits that have not updated a tail,
       and drains the list port before it resets the tails.
     - ``test=clear``
   * - S5 bypass of a shared word
     - Bins in columns 0 and 8 of one row share a bank word. A read on the edge
       that writes the other half takes undefined macro data.
     - high
     - The bypass compares word addresses and forwards the whole written word.
       The SRAM model returns corrupted data on such a read.
     - ``test=random``, ``test=tiled`` and the unit test of the bin update
   * - S6 AXI response across a core reset
     - A write or read response that is offered on ``BVALID`` or ``RVALID``
       when ``rst_n`` falls is withdrawn for the length of the core reset and
       offered again afterwards, because the AXI handshake flops take a reset
       stage that follows both resets. AXI allows a valid to fall before its
       handshake only on a reset of the AXI interface itself.
     - medium
     - Closed. Found by reading the RTL after the bench passed. The response
       flops take the AXI logic reset alone and the ready flops keep both
       resets. An offered response stays offered, unchanged, through a core
       reset, and a read returns the value from when it was answered.
     - ``test=resets`` (responses held across a core reset and taken in it or
       after it); the bench's AXI monitor fails a withdrawal in every run. With
       the ``axi_slave`` of commit 0b4707a, ``test=resets`` fails with four
       withdrawals and two responses taken after the reset
   * - C1 outline follows the netlist
     - The floorplan sized the die from the netlist on every run, so an RTL
       change after freeze would also move the die that the top has planned
       for.
     - medium
     - Closed. The floorplan takes the outline at RTL freeze (157.95 x 105.30
       um) as fixed, and utilization moves instead (57.2% of the core after
       routing in run 5).
     - ``make check-floorplan`` fails on another outline; sign-off goal
       ``die_area_um2``
   * - C2 no operand isolation
     - The requirements ask for clock gating and operand isolation, and the
       RTL had only gating. The coverage lanes beyond a triangle's box went on
       adding their steps, and the queue head toggled whenever the queue ran
       empty.
     - medium
     - Closed. The queue shows the slot last taken while empty, and each lane
       holds its operands without a test. Every select is a flop that replaces
       an existing select, so no gate joins a tight path.
     - assertions in ``tri_queue`` and ``coverage``, evaluated in the
       four-state bench runs; ``make check-power``
   * - C3 SRAM clocks ungated
     - The ten SRAM clock pins sat on the free-running clock, and their views
       charge every edge, so the macros took 49.7 of the block's 51.2 mW at
       idle (run 3).
     - medium
     - Closed. Each wrapper gates its macro from a registered access condition
       that covers every access and is off the tail read-modify-write loop.
       Block power at idle fell to 2.6 mW (run 5, estimate).
     - assertion ``access_gated`` in each wrapper; ``make check-power``
   * - C4 hold buffers on scan paths
     - Run 3 needed 4,805 hold buffers, 1,879 chains of them in front of scan
       inputs, because chains stitched by location crossed clock leaves 5,938
       times and the platform barred the HB delay cells.
     - medium
     - Closed. The chains are regrouped by clock leaf after the tree is built,
       and the HB cells are freed for hold repair after the tree. Run 5 has
       1,151 hold buffers and a sign-off hold slack of +9.6 ps.
     - ``runs/run04_hold.rst``; ``make check-scan`` on the final netlist
   * - C5 assertions on an unknown reset
     - ``disable iff (!rst_n)`` does not disable on X, so four RTL assertions
       fired from an all-X start, and the four-state reset test held every
       assertion off for 8 cycles. ``tb/run.sh`` ignored the simulator's exit
       code.
     - low
     - Closed. The assertions disable on ``rst_n !== 1'b1``, the hold-off is
       gone, and a run fails on a non-zero exit as well.
     - ``make check-xprop``; ``tb/run.sh``
   * - C6 bench checks bound inside the design
     - The checkers of the SRAM gate enables and of the isolation were bound
       into RTL modules from the bench, which the sign-off design check fails
       (run 5).
     - low
     - Closed. The same properties are assertions in the modules themselves.
     - sign-off ``design`` (run 6)
   * - C7 assertions in no automatic run
     - The RTL assertions (operand isolation, SRAM gate enables, queue
       overflow, setup alignment and vertex credits) were taken to run only in
       the four-state bench runs, which are started by hand, because neither
       sign-off's bench nor ``tb/run.sh verilator`` passes ``--assert``.
     - low
     - Closed. Verilator 5.046 builds assertions unless it is given
       ``--no-assert``, so both builds evaluated them all along. With the
       isolation bug below, ``signoff run signoff/binner.toml --only bench``
       failed all 12 runs on ``held_without_test``. ``tb/run.sh verilator`` now
       passes ``--assert`` so as not to rest on that default, and a failed run
       prints its first failed assertion. CI runs every bench run with
       assertions in two states (step ``bench-assertions``) and in four states
       (step ``bench-four-state``), and three deliberate bugs are sign-off
       faults.
     - sign-off ``bench`` and ``faults``; ``tb/run.sh verilator``, ``tb/run.sh
       simulator``
   * - G1 SLVT leakage against the idle ratio
     - The grade's first layout has 4,833 SLVT cells of 42,495 (11.4%, own
       ``check-slvt``), and its own ``check-power`` reads 1.730 mW of standard
       cells at idle against 12.698 mW on the workload (0.136, quarter rate
       0.364). SLVT at 28% takes 7,065 more cells. Each cell's leakage at TT
       in sign-off ``power`` of the grade, scaled by the Liberty ratio of its
       master's SLVT leakage to its own, gives 0.10 mW more for the average
       cell (idle 0.143) but 0.22 mW for the 7,065 leakiest, 6,243 of them
       scan flops, and idle then reads 0.151. The idle bound breaks at 0.21 mW
       of added leakage.
     - medium
     - The Vt budget is set on leakage as well as on count. SLVT stays off the
       scan flops, the clock gates and the tree buffers, and the cells moved
       to SLVT may add at most 0.2 mW of leakage at TT over the first layout.
       A full adder (``FAx1``) adds about 11 nW in SLVT against 29 nW for a
       scan flop, so the adders and lane compares that the plan names fit in
       the 16 points left. The idle ratio stays the deciding check.
     - own ``check-slvt`` and ``check-power`` of the grade; sign-off ``power``
   * - G2 useful skew against hold at FF
     - At the 20 capture flops of the grade's worst setup endpoints (17.8 to
       35.8 ps at SS, sign-off timing/func/SS) the D pins keep 34.9 to
       110.8 ps of hold at FF, but the SI pins, fed by the chain neighbour,
       keep only 15.5 to 36.5 ps (timing/func/FF and timing/shift/FF). The
       next stage from these flops keeps 117.6 ps of setup or more (static
       timing of the sign-off database at SS). The SI pin therefore sets the
       room for skew. ``u_tri_setup.zero`` (24.8 ps of setup) can take
       10.5 ps before its SI hold falls to the 5 ps margin, and the other 19
       between 15.7 and 31.5 ps. A flop left at 5 ps reads about -1 ps in
       flat timing at a top, which reads hold 4 to 6 ps worse.
     - medium
     - The skew rule counts every data pin of the capture flop at FF in both
       modes, SI included, and takes a margin of 10 ps, the hold margin after
       the tree, which covers the top's difference. Skew is spent only where
       the SI hold allows it. At the SRAMs the least hold at FF is 20.1 ps
       (bank 0) and 24.5 ps at bank 7, whose write data holds the worst SRAM
       setup (41.4 ps).
     - sign-off ``slack`` (func and shift at FF) of the grade's first
       sign-off and of every layout that uses skew
   * - G3 port paths at the shorter period
     - Sign-off rows with a port at one end (timing/func/SS and FF of the
       grade, release 1.1's run 10 in parentheses) keep at least 57.7 ps of
       setup at SS (``fc_valid`` to ``fc_ready``, 86.0), 66.7 ps from
       ``lst_ready`` to the output gate's enable (154.0), 73.3 ps from
       ``vtx_valid`` to ``vtx_ready`` (110.2) and 118.8 ps on outputs
       (``lst_valid``). The AXI group keeps 684.0 ps. Hold at FF is 8.5 ps
       from ``s_axi_araddr[4]`` into ``access_address[4]`` (13.3), the
       block's worst hold, and 13.0 to 13.1 ps for ``axi_rst_n``,
       ``scan_in[0]`` and ``scan_in[6]`` (21.6 to 31.2).
     - low
     - None for setup, where no group comes within 10 ps. The AXI inputs'
       hold is within 10 ps but above the 5 ps margin of the timing ECO
       stage, and keeps about 2.5 ps if a top reads it 6 ps worse. It is
       reported with the FF hold for the top's budget.
     - sign-off ``slack`` of the grade's first sign-off
   * - G4 scan shift on the grade's tree
     - Shift-mode hold at FF between chain neighbours (SI pins, sign-off
       timing/shift/FF of the grade) is at least 9.9 ps
       (``u_tri_setup.factor[49]`` to ``factor[0]``), with 2 SI pins below
       10 ps, 96 below 15 ps and 473 below 20 ps, against 9.6 ps, 2, 65 and
       422 in release 1.1. The chains hold 87 flops and seven of 1,309, not
       the 1,302 or 1,303 of section Scan.
     - low
     - None. The plan holds. The grade's own ``check-scan`` shifts every chain
       through, with 1,478 bits compared on chain 0, 256 on each of chains 1
       to 7 and none wrong. The chain lengths of the grade go in its run
       record.
     - sign-off ``slack`` (shift mode) and own ``check-scan`` of the grade
   * - G5 static drop with more SLVT
     - Sign-off ``ir`` of the grade reads 8.94 mV on VSS (1.28%) and 8.12 mV
       on VDD (1.16%) at the X warp table, with 67.05 mW in the block, the
       stated SRAM figures included. Release 1.1 read 2.54 mV (0.36%). SLVT
       at 28% adds 0.10 to 0.22 mW (G1), under 0.4% of the block's power, so
       the drop would rise to about 8.97 mV (1.28%), an estimate by scaling
       that was not run. The layout flow's own estimate for the grade is
       12.53 mV on VSS at the slow corner (1.99%), against 9.46 mV for
       release 1.1.
     - low
     - None for sign-off, which keeps 3.7 mV to the limit of 12.6 mV with the
       SRAMs at their stated figures. The layout flow's estimate lies
       0.07 mV under 2% and cannot serve as an early check of the grade, so a
       layout with more SLVT is judged by sign-off ``ir``.
     - sign-off ``ir`` of the grade's first sign-off
   * - G6 SRAM power counted twice
     - For the grade, sign-off adds the stated 2.2 and 5.5 mW per macro
       (48.40 mW) to what the SRAM Liberty charges for each edge (13.56 mW on
       the workload), so the macros read 61.96 mW and the block 67.05 mW,
       against 16.79 mW for release 1.1 at 1 GHz. The grade's own
       ``check-power`` reads 20.57 mW of macros and 33.27 mW in all on the
       same test. Release 1.0 avoided this count by stating no macro power
       (R11).
     - low
     - The double count lies on the safe side for IR, and the limit still
       holds (G5). The power given to the top is the cells' and the Liberty
       macros' (33.27 mW on the workload by ``check-power``), and the
       67.05 mW of sign-off is named in the run record as the IR load only.
     - sign-off ``power`` and ``ir``, own ``check-power`` of the grade
   * - G7 ``axi_clk`` balance
     - The layout added delay buffers at the ``axi_clk`` port in steps of
       about 24 ps and stopped with ``axi_clk`` 11.4 ps after ``clk`` at the
       slow corner (249.2 against 237.8 ps in the grade's clock tree log),
       one buffer after it arrived 12.7 ps before it, so neither count meets
       the 10 ps of section Clock trees. Sign-off reads the mean arrivals as
       227.5 and 245.5 ps at SS (18.0 ps apart) and 131.3 and 141.1 ps at FF,
       against 3.8 ps and -0.3 ps in release 1.1. Hold at FF from ``clk``
       registers into ``axi_clk`` registers fell from 28.5 to 21.2 ps
       (``u_csr.access_rdata[10]`` to ``u_axi_slave.answer_rdata[10]``).
     - low
     - The last step takes a smaller delay cell, or the rule asks for the
       buffer count nearest to zero. The grade can stand as laid out, because
       the port budgets count from each clock's own mean arrival and the
       crossings keep 21.2 ps of hold at FF and 170.0 ps of setup at SS.
     - sign-off ``clocks`` and ``slack`` of the grade; the layout's clock tree
       log
   * - G8 synthesis after a change of constraints
     - The grade's synthesis (``build/binner_1100/synth.done``) depends on the
       design description and the generated wrapper
       ``build/binner_1100/binner.sdc``, but not on ``constraints/binner.sdc``,
       which it reads. The wrapper is rewritten only when its text changes,
       and it sources the constraints rather than holding them, so a budget
       changed in ``constraints/binner.sdc`` leaves the grade's netlist in
       place. A makefile with the same two rules ran no synthesis after such
       a change. The wrapper also sources the constraints by an absolute path
       into the checkout that wrote it.
     - low
     - Closed. ``synth.done`` takes ``constraints/binner.sdc`` and the
       synthesis script as prerequisites, as the layout stages do already
       through their extra inputs. The absolute path stays, since the wrapper
       is built in each checkout's own build folder and never committed.
     - ``make -n grade-synth`` after touching ``constraints/binner.sdc``
   * - G9 flow against sign-off, and latency
     - The layout's final report gives the grade 14.16 ps of setup and
       8.88 ps of hold, and sign-off gives 17.83 ps and 8.47 ps, so setup
       reads 3.7 ps better and hold 0.42 ps worse in sign-off, inside the 5
       and 0.5 ps of the plan. At 0.909 ns the bench gives the first list
       write within 17 cycles (16 for the six-bin and tiled runs) against 26,
       and 1.0 vertex per cycle.
     - low
     - None. The plan holds with these figures, though only 0.08 ps of the
       hold band is left. Every check of the grade's first sign-off passes
       except ``record``, because ``runs/signoff.csv`` has no row for the
       grade yet.
     - sign-off ``slack``, ``bench`` and ``goals`` of the grade's first
       sign-off
   * - P1 drop below the stated SRAM figures
     - Releases 1.0 and 1.1 reckoned the drop on Liberty's SRAM power alone,
       which the SRAM clock gates brought to 12.46 mW on the workload against
       the stated 44 mW. Their sign-off configurations stated no macro power,
       and the integration notes gave the top 1.66% and 1.64% on that basis.
     - high
     - Closed. ``signoff/binner.toml`` and ``binner_chunk_wait.toml`` add
       2 mW per 64x28 and 5 mW per 128x64 to Liberty's share, as the grade
       does at its clock, so each SRAM counts at or above its figure (the
       macros at 56.46 mW, 12.46 mW above the stated figures). The drop of
       both releases was 1.06% on ``VDD`` and 1.17% on ``VSS``. Since V1
       the drop is reckoned on the full-load window, where each bank is
       lifted to its figure, and reads 1.05% and 1.15%, which leaves the top
       0.95% and 0.85%. R11 and the integration notes say so.
     - sign-off ``power`` and ``ir`` of ``binner`` and ``binner_chunk_wait``
       (run 13, and the release run with ``--record``)
   * - P2 the grade's clocks 18 ps apart
     - Section Clock trees asks for the mean arrivals of ``clk`` and
       ``axi_clk`` within 10 ps. The grade's sign-off reads them 18.0 ps
       apart at SS (G7), and the row let that stand without the rule saying
       so.
     - low
     - Closed. The section keeps the rule and names the grade as its one
       known exception, with the crossings' 21.2 ps of hold at FF and
       170.0 ps of setup at SS. The power-recovered part meets the rule
       (5.9 ps at SS, 2.4 ps at FF), so no finer delay step was needed there.
       The grade's layout is not rebuilt.
     - sign-off ``clocks`` of ``binner_low_power`` (run 13); G7's figures
   * - P3 stale reason for the reset budgets
     - ``constraints/binner.sdc`` said the resets get half a period outside,
       which is more than half at the grade's 909 ps.
     - low
     - Closed. The comment and section Port budgets say that the budgets are
       half of each clock's period at 1.0 GHz, fixed in ps so that the top
       times its reset tree once. Only a comment changed, so every netlist
       and layout is the same.
     - DEF digests of releases 1.0 and 1.1 and the grade in the release run
   * - L1 power targets out of reach
     - On the first layout of the part, standard-cell power at TT was
       10.577 mW at full load and 1.178 mW at idle, against 9.9 and 1.15 mW.
       The measures taken gave 0.438 mW of the 1.115 mW needed, and all six
       of the plan's measures come to 0.92 to 1.03 mW at their own estimates,
       short of the need. The other logic (46% of full load) did not move.
     - high
     - Open, listed in ``signoff/pending``. Run 13 also laid out the three
       measures that were not kept (synthesis with a price on power,
       downsizing with spare slack, density 0.72), and none reached the
       targets. The specification names the RTL change that would: gates for
       the free registers and field enables in the pipeline registers.
     - own ``check-power`` with ``--max-cells``, ``make power-split``
   * - L2 ratios as full load falls
     - Idle and quarter rate fell more than full load, to 0.111 and 0.347.
       With full load at 9.9 mW they would be 0.119 and 0.371, and the
       quarter ratio reaches 0.40 only at 9.18 mW.
     - low
     - None.
     - own ``check-power``
   * - L3 hold margin of the timing ECO stage
     - The part carries +6 ps of hold at FF to sign-off as a goal, but the
       ECO stage repairs only below 5 ps. It read +6.13 ps and passed the
       database through, so a layout reading 5 to 6 ps there would be left
       as it is, and port paths can read a few ps worse in sign-off.
     - medium
     - Closed. The part's flow configuration sets ``ECO_HOLD_MARGIN`` to
       8 ps, which ``flow/eco.tcl`` takes in place of 5. Every other
       implementation keeps 5 ps.
     - sign-off ``slack`` and ``goals`` of the part, FLW-0960 in the ECO
       stage's log
   * - L4 hold at FF after the new tree
     - Worst hold fell from 9.6 to 8.1 ps and the ends under 15 ps rose from
       74 to 112, most of them SI pins (65 to 101). SRAM pins keep 19.8 ps
       beyond their 50 ps, register D pins 15.5 ps, gate enables 69.9 ps.
     - low
     - None beyond L3.
     - sign-off ``slack``, func and shift at FF
   * - L5 hold on port inputs
     - Port inputs became the worst hold ends: ``s_axi_wdata`` 8.1 ps,
       ``scan_in[5]`` 9.2 ps, ``vtx_valid`` 12.7 ps, ``rst_n`` 17.6 ps, each
       5 to 18 ps less than in release 1.1. Port setup keeps 64.5 ps or more.
     - medium
     - The integration notes give the top the part's hold at FF and what it
       keeps with a flat reading 6 ps worse. L3's margin covers these ends in
       the flow.
     - sign-off ``slack`` of the part
   * - L6 scan shift on the new tree
     - After regrouping, 723 leaf changes remain along the chains. Shift at
       FF keeps at least 10.5 ps between neighbours on different leaves and
       9.7 ps on one leaf. Repair after the tree and after global routing
       added 267 and 332 hold buffers.
     - low
     - None.
     - sign-off ``slack`` (shift at FF), own ``check-scan``
   * - L7 leaf slew against the 60 ps limit at TT
     - With leaves aimed at 80 ps at SS, sign-off read 52.5 ps at TT. TT slew
       at the registers runs 0.645 to 0.790 of SS slew, so a leaf that
       reached its aim would read up to 63 ps.
     - medium
     - Kept at 80 ps. A layout with the leaves aimed at 75 ps (at most
       59.3 ps at TT by the same ratios) took 0.14 mW more in the tree above
       the gates, 1.327 mW at idle in all (run 13). Sign-off's ``clocks``
       holds the 60 ps limit on every layout, and the part as built reads
       52.5 ps.
     - sign-off ``clocks`` (slew at TT) of the part
   * - L8 ``axi_clk`` balance and the crossings
     - The ``axi_clk`` tree came out at 67.5 to 83.5 ps before its delay, so
       seven delay buffers went in at its port. Sign-off reads the clocks
       5.9 ps apart at SS and 2.3 ps at FF. Hold at FF from ``clk`` into
       ``axi_clk`` fell from 28.5 to 15.5 ps, and setup at SS keeps
       160.5 ps.
     - low
     - None. The rule of section Clock trees holds.
     - sign-off ``clocks`` and ``slack`` of the part
   * - L9 drop
     - The drop is 1.165% on ``VSS`` and 1.058% on ``VDD``, as in release
       1.1, because the SRAMs at their stated figures dominate the load.
     - low
     - None.
     - sign-off ``power`` and ``ir`` of the part
   * - L10 what the measures cost
     - Cell area rose 0.3% for 4.0% less cell power. SLVT fell to 1.3% of
       cells. Clock buffers fell from 544 to 313 and hold buffers from 1,122
       to 599. Setup fell from +37.2 to +30.7 ps, and the flow read setup
       5.8 ps worse than sign-off.
     - low
     - None.
     - sign-off ``slack`` and ``goals``, the flow's final report
   * - V1 sign-off power on the whole run
     - No configuration's ``[power]`` table set a window, so sign-off
       averaged the workload from reset through configuration loading to the
       drain. The cells drew 4.1 to 4.3 mW there and the SRAMs' Liberty share
       was 12.46 mW, against 11.0 and 18.8 mW on the full-load window. The
       drop of 1.06% and 1.17% rested on that average.
     - medium
     - Closed. Every configuration reckons sign-off power and drop from the
       first vertex accepted to the last (4,934.5 to 7,333.5 ns, the grade
       4,490.395 to 6,673.485 ns), and adds to each tail bank only what
       lifts the least of them to its stated figure (3.6 mW, the grade
       4.0 mW). The warp tables get nothing, since Liberty charges them
       2.83 mW (the grade 3.11 mW) against 2.0 and 2.2 mW. The layouts did
       not change.
     - sign-off ``power`` and ``ir`` of all five configurations in the
       release run of release 1.4, with ``--record``
   * - V2 trials that can't be rebuilt
     - Run 13's trials gave their figures only. Their settings were not
       committed, so none of them could be built again.
     - low
     - Closed. Each trial of a run record gives the lines that it changed
       against the committed configuration and the commit it started from.
     - run records 15 and later
   * - V3 clock picture that can't be read
     - The clock picture of release 1.3 drew every clock net at one weight
       and colour, so the tree above the gates, the gates and the trees below
       them could not be told apart.
     - low
     - Closed. ``flow/picture.tcl`` traces the netlist from the clock ports
       and draws the three classes in cyan, magenta and orange over the
       dimmed layout, with a legend and a caption file. Release 1.3's picture
       was drawn again from its routed layout.
     - ``make low-power-clock-picture`` and ``make gated-clock-picture``
   * - V4 two spellings
     - "utilisation" stood in six places and "utilization" in fifteen.
     - low
     - Closed. The documents use "utilization" throughout.
     - reading of ``doc/`` and ``runs/``
   * - W1 drop figures that no configuration computes
     - After V1's change the README, the integration notes, R11 and P1 still
       gave the whole-run drop (1.06% and 1.17%, the grade 1.28%). The
       full-load-window figures came from a ``--only power,ir`` run on run
       14's layouts with no record, and the README named four configurations
       where ``make signoff`` builds five.
     - medium
     - Closed in two steps. The README names the fifth configuration, says
       which window its drop figures come from, and states at each landing
       what is closed and open. The drop figures and the top's share of the
       supply then come from the release run's records.
     - the release run's ``--record`` rows of all five configurations
   * - W2 the grade's SRAMs at its own rate
     - The grade's full rate is 10% more accesses a second, so its drop
       should assume 2.2 mW per 64x28 and 5.5 mW per 128x64.
     - low
     - None needed. On the grade's window Liberty charges the banks 1.55 to
       1.97 mW and the tables 3.11 mW (a ``--only power,ir`` run on run 14's
       grade layout). With 4.0 mW added per bank, the least bank stands at
       5.55 mW and every table above 2.2 mW. Section Power grid gives the
       figures of each configuration.
     - sign-off ``power`` of ``binner_1100`` in the release run (its macro
       lines)
   * - W3 typed power windows
     - Every configuration gives ``from_ns`` and ``to_ns`` by hand, while the
       own power check finds the window in the workload's dump. A change of
       the workload's reset or loading time would leave sign-off on the
       wrong window without a failure.
     - low
     - Closed. The own power check reads the configuration's window and fails
       when it differs from the dump's by more than half a time step. It
       failed on a copy of ``signoff/binner_gated.toml`` with ``from_ns``
       moved by 1 ns, and passes on all five configurations.
     - own ``check-power`` of every layout
   * - W4 spare setting against the built count
     - ``SPARE_GROUPS = 36`` was shared among the regions by their named
       cells with at least one group each, so 39 were built.
     - low
     - Closed. The setting is ``SPARE_GROUP_SHARE`` (36), and
       ``SPARE_GROUPS_BUILT`` (39) is the count that the floorplan check
       holds. The check failed on run 15's placement with the count set to
       40.
     - own floorplan check (``spare_groups``), CI's ``gated-floorplan``
   * - W5 held assertions never run to the end
     - ``make gated-held`` in its second form, which lets a run go on past
       its first failed assertion, was not run to its end, and it tied each
       gate's enable low in the text, so a gate that stands for several in
       the design was shown to fail for one instance only.
     - low
     - Closed. The check now also takes every gate that the patched
       synthesis adds against the power-recovered part's and requires its
       own assertion, by instance path, in a failing run. An instance that
       another instance keeps from opening runs again with the enable forced
       low in it alone (``u_warp_y.u_config_gate``, whose configuration waits
       on ``u_warp_x``). The block's bench never carries the culled-triangle
       counter out of its low byte, so ``u_csr.u_culled.u_high_gate`` is
       shown by the counters' unit bench. All 13 gates in the text and all 27
       in the design fail their own assertion, 26 in the block's bench.
     - ``make gated-held`` (run 16)
   * - K1 upper count bits through a clear
     - The ``high_held`` assertion of the event counters compared the upper
       bits with the count plus its increment and left the clear out. With
       ``clear`` dropped from ``high_enable``, a counter kept its upper bits
       through a clear and no held assertion fired. The bench failed on that
       copy through its register reads (``test=config``, ``exhaust`` and
       ``clear``).
     - low
     - Closed. The assertion takes the clear into the next value. The
       counters' unit bench fails on a copy without the term, on
       ``high_held`` at the first clear.
     - ``tests/unit/counter``, ``make gated-held``
   * - K2 AXI access in the first cycle after a reset
     - After an AXI reset the channel gate opens through ``~up``. After a
       core reset alone ``up`` stays high and a new access opens the gate
       through the ready flops. ``test=resets`` reads in that cycle but
       offers no write.
     - none
     - ``tests/lockstep`` runs the gated copy beside release 1.1's on random
       traffic with core, AXI and combined resets and compares every output
       in every cycle. Eight seeds of 200,000 cycles offered 597 writes and
       816 reads in the first cycle after a release, with no difference.
       With ``~up`` dropped from the enable it fails within 300 cycles.
     - ``make gated-lockstep`` (CI: two seeds of 50,000 cycles)
   * - K3 scan through the new gates
     - Every new gate must pass the clock in shift, so its test enable must
       come from ``scan_en``.
     - none for shift
     - All 433 gates of the routed netlist trace their test enable to
       ``scan_en``. The trace is now an own check of every layout, and it
       failed on a copy with one gate's test enable tied low. In capture the
       gates follow their functional enables, which scan flops drive; no
       capture simulation or ATPG was run.
     - own ``check-gate-scan`` and ``check-scan`` (shift through every
       chain), sign-off ``slack`` in mode ``shift``
   * - K4 timing of the new enables
     - A new enable on the breakpoint search or the tail-pointer loop would
       cost setup, and a short one hold at FF. ``warp`` now launches
       ``search_load`` and ``memory_enable`` from the stage clock.
     - none
     - At sign-off the worst new ``ENA`` keeps +189.5 ps of setup at SS and
       +76.4 ps of hold at FF. The warp enables lost 21 to 49 ps of setup
       and keep +470.7 ps or more; the breakpoint search reads +38.8 ps.
     - sign-off ``slack`` of the part
   * - K5 the tree above the gates
     - The 27 new gates added 31 buffers to the tree above the gates, which
       draws 0.720 mW in every window, 83% of the idle figure. The idle
       target keeps 0.137 mW, less than the 0.15 mW by which placement alone
       moved the tree between two layouts.
     - medium
     - None in the flow. Every layout's own power check holds idle at
       1.0 mW, and each run record gives the tree's figure.
     - own ``check-power`` with ``--max-cells idle=1.0``
   * - K6 spare groups near the macros
     - The plan put each group 3 um in x and 1 um in y clear of every macro,
       but the script applies the margin to the group's anchor only. The
       nearest spare ends 1.2 um from a macro, outside its 1 um halo. The
       floorplan check reads the placed layout only.
     - low
     - The specification now states the margin as built. The spares are
       fixed from detailed placement on, and a query of the final database
       found all 702 where the placed one has them, none in the keep-out or
       a halo, every input tied and every output open.
     - own floorplan check (``spare_placement``, ``spare_ties``)
   * - K7 drop on the new window
     - The part must be reckoned on its own full-load window.
     - none
     - The window found in the part's dump equals its configuration's
       (4,934.5 to 7,333.5 ns), and the drop reads 1.05% on ``VDD`` and
       1.15% on ``VSS``.
     - sign-off ``power`` and ``ir``, own ``check-power`` (W3)
   * - K8 enable terms that never decide
     - ``base_changed`` in the command gate's enable (a 24-bit compare) and
       ``wait_count != 0`` in the sequencer's were never the only term that
       held a gate open, in the bench or in 800,000 lockstep cycles.
     - low
     - None. Removing them would change the netlist of a part whose timing
       is met, for a few cells.
     - the bench and ``make gated-lockstep``
   * - K9 mutants that the bench let through
     - Sign-off's mutants on the gated copy left three survivors: bit 6 of
       the stall counter's next value inverted (the bench reads the counter
       only at 1,546 stalls, a count that the fault leaves right), the
       discard term of a tail bank's ``active_next`` stuck at 1 (a clear
       that meets the bank mid-update), and the command unit's
       ``flush_done`` register inverted (the sequencer then ends a flush a
       cycle after entering it).
     - medium
     - Closed by a bench of the part's own, ``tests/extra/gated_extra_tb.sv``,
       named under ``[[extra_bench]]``: the stall counter read after bursts of
       stalls past 64 and 256, four flushes with their end entries, answer
       and status in order and in release 1.1's cycles, and sixteen clears
       written while bank 7 has work queued. Each survivor, made by hand in
       a copy and in sign-off's own mutant netlist, fails one of its runs,
       and all runs pass on the gated copy and on release 1.1's. With it,
       sign-off's mutants catch 30 of 30 and 20 of 20. At a release only
       the project bench counts (29 of 30, 18 of 20, above the bars).
     - sign-off ``mutants`` and ``coverage`` of the part
   * - E1 internal power on both supply pins
     - Every arc of the kit's Liberty has an internal-power table on ``VDD``
       and one on ``VSS``. For a rising output of ``INVx1_ASAP7_75t_R`` at TT
       they give about +0.12 fJ on ``VDD`` and -0.03 fJ on ``VSS``, and the
       reverse for a falling one. It was not stated whether the power figures
       add both.
     - low
     - The own power check and sign-off add both. A hand trace of an
       ``INVx1`` (1,653 output transitions) and a ``BUFx4`` of the clock tree
       (4,798) on the register-gated part's full-load window matched the
       engine's internal power to the last digit with both tables summed, and
       either table alone gave half. The two carry the same energy per cycle,
       so each alone is the internal energy that the supply delivers. The
       targets were set on release 1.1's figures counted the same way, so
       they and the check stand, and no target changes. The specification
       (section Power-recovered part) states the count, ``make
       power-one-rail`` gives every layout's figures with the ``VDD`` tables
       alone (the part 7.635 mW at full load against 10.509 mW), and the
       targets that the same fractions of release 1.1 would give (about 7.14
       and 0.81 mW).
     - own ``check-power`` and ``power-one-rail`` of the saturating part (run
       18); the one-rail copies fail on a Liberty with an unclosed group
   * - E2 assertions before the first reset
     - From random two-state initial values the core reset pipeline can keep
       the logic's reset high, or low for one edge, in the first seven edges,
       so the RTL assertions were judged on random state. Release 1.0's RTL
       failed 62 of 64 starts of ``test=workload`` within 5 ns
       (``access_gated``, ``held_while_empty``, ``warp_aligned`` and others),
       and the gated copy also fired ``config_held`` and ``control_held``.
     - low
     - Closed. Each module with assertions holds a two-bit flag in
       simulation only, set a cycle after the first edge with its reset low,
       and every assertion's ``disable iff`` takes it; the SRAM wrappers take
       their parent's reset for it. The netlists of releases 1.0 to 1.5 are
       unchanged, so no layout stage reruns. With the flag set from the start
       the random starts fail again.
     - ``make random-start`` and ``make saturate-random-start`` (the twelve
       bench tests from random starts), the release run's DEF digests
   * - E3 spare flops off the chains
     - The spare flops are plain ``DFFHQNx1``, placed after the stitching, so
       a register that a metal-only change builds from one would sit off the
       scan chains, and no own check would see it: on a copy of the final
       layout with one clocked and listed as used, the floorplan check and
       ``check-scan``'s trace passed.
     - low
     - The specification (section Spare cells) states how a change brings a
       spare flop onto a chain with the group's ``AO22`` and an inverter, or
       names it unscanned at about 0.02% of the stuck-at faults, and that both
       scan traces must then follow it. With the multiplexer spliced into
       chain 5 of a copy, both failed. Release 1.5 adds no register.
     - own floorplan check (``scan_chains``, ``scan_coverage``) and
       ``check-scan`` on two edited copies of the final layout
   * - E4 the groups' tie-high cells
     - The first routed form took its constant ones from the groups'
       ``TIEHI`` cells, which have no connected pin in release 1.4, and
       sign-off counted them as two cells added.
     - high
     - Closed. The constant ones come from a spare inverter of each group
       whose input stays on the tie-low net, and ``cells_added`` reads 0.
     - sign-off ``frozen`` and ``goals`` of ``binner_saturate`` (run 18)
   * - E5 the counters' top bits
     - The new cells load the increment and carry nets, and each ``AO22``
       takes the increment on two pins, so the counters' top bits lost about
       26 ps at SS and the chunk-wait counter's bit 31 became the part's
       worst path.
     - medium
     - None. It keeps +26.7 ps of setup at SS against the goal of +5 ps, and
       the enables' new paths keep +46.6 and +72.2 ps.
     - sign-off ``slack`` and ``goals`` of ``binner_saturate``
   * - E6 the used-spare list against the intent
     - The floorplan check compares the layout with the list that the first
       stage writes from the same database, so a wrong line of
       ``eco/saturate/metal.txt`` passes it, and a spare left out of the list
       fails only as an untied spare.
     - low
     - None in the check. The function is held by sign-off's ``equiv``
       against the patched RTL's netlist and by ``rtl``. The check failed on
       a function inverted in the list and on a used spare left out.
     - sign-off ``equiv`` and ``rtl``, own floorplan check (``spare_used``,
       ``spare_ties``)
   * - E7 the proof of the changed netlist
     - A partial sign-off proved the layout only against the synthesized
       netlist, and a proof with spares that carry logic could leave points
       open.
     - low
     - Closed by the full run: ``equiv`` proved 9,260 of 9,260 registers'
       next states and 172 outputs, and ``rtl`` proved 9,148 with 112 of
       ``u_tri_setup`` on random runs, as for release 1.4. A separate proof
       of both gates' enables from the routed netlist held against
       ``clear | ~rst_n | increment & ~(count all ones)`` and failed against
       the wrapping enable.
     - sign-off ``equiv`` and ``rtl`` of ``binner_saturate``
   * - E8 the list's account of the logic
     - ``eco/saturate/metal.txt`` described the chunk-wait decoder as "all
       ones" where its net carries "not all ones", and did not say that the
       form holds only for increments of one.
     - low
     - Closed in the list's comments. Both counters take increments of one,
       and the RTL's clamp for larger sums has no counterpart in the metal.
     - sign-off ``equiv``
   * - E9 the floorplan check in OpenROAD
     - ``flow/check_floorplan.tcl`` reads special vias with ``getViaBoxes``,
       which the layout tool offers and OpenROAD's Tcl does not, so the check
       stops there when OpenROAD runs it.
     - low
     - Closed under F2. At release 1.5 the Makefile ran it in the layout tool,
       where it passed on every layout, so no verdict depended on it.
     - own floorplan check of every layout
   * - E10 the router and the held layers
     - The router moves neighbouring wires and clock trunks on an ordinary
       ECO route, and the held masks could change.
     - none
     - Every net not in the change's list, the clock nets among them, is held
       as special wiring while the changed nets are routed. A comparison of
       the two DEFs net by net found all 42,985 unchanged nets identical in
       wiring and pins, and no new wiring above M4.
     - sign-off ``frozen`` (layers M5 to M9 and V4 to V8, clock tree)
   * - F1 how the power figures count, for the integrator
     - The integration notes' Power section and the README's power rows count
       both internal-power tables of every arc, twice the internal energy that
       the supply delivers, and did not say so. A top that budgets from them
       budgets about a quarter too much standard-cell power.
     - low
     - Closed in the documents. The integration notes state the count, give
       run 19's figures with each arc's internal energy counted once beside
       run 5's table and every release's rows, and name the single count as
       the figure a top budgets with, because it is what the supply delivers.
       The targets and the own check stay on the count they were set on.
     - ``make power-one-rail-all`` (run 19)
   * - F2 the floorplan check needs the layout tool
     - ``flow/check_floorplan.tcl`` read special vias with ``getViaBoxes``
       (E9), which OpenROAD's Tcl lacks, so the check ran under one tool
       alone, against the requirements' paragraph on tools.
     - low
     - Closed. The check takes each special via's boxes from its tech or
       block via, offset by the shape's origin, and gives the same lines under
       OpenROAD and the layout tool on the compact part's placement and on
       the final layouts of releases 1.0, 1.4 and 1.5. The new boxes equal the
       old call's on every special via of two layouts (63,743 and 55,178).
       Under OpenROAD it failed on a placement with two supply vias put inside
       the keep-out, as the layout tool's run did.
     - own floorplan check under both tools
   * - F3 the picture of the change
     - In the picture of release 1.5's change, release 1.4's layers were drawn
       at full strength, so the used spares and the new wiring were hard to
       pick out.
     - low
     - Closed. ``make metal-picture`` draws release 1.4's wiring in grey with
       the cells hidden, the used spares in green and the changed nets in
       yellow, and labels each spare group with its count. Every other picture
       is unchanged pixel for pixel.
     - ``make metal-picture``, the picture in the Metal-only change section
   * - F4 the power target without headroom
     - The part must stay at or under release 1.4's 10.508 mW at full load on
       the same count, and release 1.5's function read 10.509 mW on release
       1.4's layout. At the first global route the part had 931 hold buffers
       against 705, 1.7% more wire than release 1.4 and a ``clk`` tree 16 ps
       later.
     - high
     - The pins were moved to release 1.0's places scaled to the new edges
       (F7) and the placement density raised to 0.70, the same ratio to the
       utilization as release 1.4's. Run 20 reads 10.504 mW at full load,
       4 uW under the target, and 0.794 mW at idle against 0.863. The same
       layout at a density of 0.62 read 10.519 mW and failed.
     - own ``check-power`` of the compact part (run 20)
   * - F5 the last VSS strap
     - With release 1.0's strap offsets the east and north core edges lay
       9.7 um from the last VSS strap on M8 and M9, in the corner with bank 7
       and the list and free-chunk queues, on the rail that already had the
       larger drop.
     - medium
     - Closed. The M7 to M9 straps are centred on the square core
       (``flow/compact_pdn.tcl``), so each rail's first and last straps end
       3.3 um from their edges. Sign-off's drop is 0.91% on VDD and 1.01% on
       VSS (release 1.4: 1.05% and 1.15%).
     - sign-off ``ir`` of the compact part (run 20)
   * - F6 congestion at the bank faces
     - At the first global route 15 gcell edges exceeded the derated capacity
       (104% at the worst), five of them on bank 1's pin edge and four over
       bank 3, and the channels beside the banks were 43 to 46% filled with
       cells, against 2 to 23% in release 1.4.
     - medium
     - With the pins and density of F4 and F7, global routing ends with 13
       edges over the derated capacity, all with free tracks (release 1.4:
       17), and detailed routing with no violation after four passes.
       No blockage was added in the channels.
     - global and detailed routing of run 20, sign-off ``routing`` and
       ``drc``
   * - F7 the clock pins at the bank channels
     - Spread evenly in release 1.0's order, ``clk`` landed at 106.8 um and
       ``axi_clk`` at 92.7 um, in the mouths of the bank channels, 16 um and
       more east of the AXI registers. The ``clk`` skew rose to 31 ps and
       the worst hold skew at FF to 75.5 ps between banks 3 and 4, which drove
       the hold buffers of F4.
     - medium
     - Closed. Each pin goes to its place on release 1.0's edge scaled to
       the new one, at least two tracks after the pin before it, in the same
       order: ``axi_clk`` at 64.764 um and ``clk`` at 72.972 um. The tree step
       inserted 290 hold buffers against 404, 678 in all against release
       1.4's 705, and sign-off reads port skews of
       18.5 ps (``clk``) and 3.1 ps (``axi_clk``) at SS.
     - sign-off ``clocks`` of run 20, the pin order item of the floorplan
       check
   * - F8 the step of the ``axi_clk`` delay
     - Each delay buffer at the ``axi_clk`` port moves its arrival by about
       24 ps, more than the window of 20 ps, and the loop stops once
       ``axi_clk`` is no more than 10 ps early, so it can end late by more
       than 10 ps without a message.
     - low
     - None in the flow, which all parts share. On run 20 the loop ended
       7.0 ps late at SS by the flow's estimate, and sign-off reads the mean
       arrivals at the port registers as 220.9 ps (``clk``) and 233.2 ps
       (``axi_clk``) at SS, 12.3 ps apart, over the specification's 10 ps by
       2.3 ps and within the 20 ps that the design's plan allows. The
       part's hold at FF, on an ``axi_clk`` port path, keeps +9.1 ps.
     - sign-off ``clocks`` and ``slack`` of run 20
   * - F9 hold at FF on shorter wires
     - The flow's hold margin of 8 ps leaves 2 ps over sign-off's 6 ps, and
       shorter wires give less delay to spend.
     - low
     - None needed. Sign-off reads +9.1 ps at FF (``s_axi_wdata[8]``).
     - sign-off ``slack`` and ``goals`` of run 20
   * - F10 setup at SS
     - The worst path at the first global route was bank 0's write data at
       +21.0 ps.
     - low
     - None needed. Sign-off reads +35.3 ps at SS, on ``u_tri_setup.zero``.
     - sign-off ``slack`` and ``goals`` of run 20
   * - F11 the banks' read-modify-write logic and hit queues
     - A bank's registers could be placed far from its pins, and its hit
       queue far from the bank.
     - none
     - Checked at the first global route. The banks' registers lie at a
       median of 2.3 to 3.7 um from their pin edges, and the hit queues 19 to
       74 um from their banks, no further than in release 1.4.
     - sign-off ``slack`` of run 20
   * - F12 the keep-out and the warp and setup path
     - The keep-out at 36.5 to 48.5 by 42.6 to 54.6 um lies beside the warp
       tables' east edges (36.365 um).
     - none
     - Checked at the first global route. The tables share no height with
       it, and the worst triangle setup path runs clear of it.
     - own floorplan check, sign-off ``slack``
   * - F13 the spare groups' reach to the counters
     - A later change in ``u_csr`` needs spares near the stall and
       chunk-wait counters.
     - none
     - Checked at the first global route. The counters lie 7.6 and 5.1 um
       from group ``csr 0``, against 4.5 and 5.2 um in release 1.4. More than
       three flops would come from ``vtx_in 0``, about 12 um away.
     - own floorplan check (``spare_groups``)
   * - F14 the vertex path from a longer west edge
     - The vertex pins are spread over 121.5 um of west edge against
       105.3 um.
     - none
     - Checked at the first global route. The vertex data inputs keep at
       least 360 ps of their 400 ps budget, ``vtx_valid`` +75.2 ps.
     - sign-off ``slack`` of run 20
   * - F15 the floorplan check on the compact part
     - The check held release 1.0's outline and failed on the compact part.
       It holds every bank's channel to 5 um, not the 8 um of the channel
       west of the eastern column.
     - low
     - Closed by a table of outlines by part (F2). The 8 um channel is not
       held by the check, only by the flow's setting.
     - own floorplan check, CI step ``compact-floorplan``
   * - F16 SLVT share and antennas
     - A denser layout could need more SLVT cells or break antenna rules.
     - none
     - Checked. SLVT is 2.0% by count at the first global route against the
       28% limit, and no antenna violation was found.
     - own ``check-slvt``, global route's antenna check
   * - H1 an access taken during the automatic clear
     - The sequencer leaves the automatic clear for ``S_IDLE`` with an access
       pending, and ``intake_hold`` follows the next state, so ``vtx_ready``
       rises for one cycle and one triangle of the new frame enters ahead of
       a control, grid, breakpoint, table, head base, flush or clear access.
     - high
     - Closed in the compact part. ``intake_hold`` stays up through that
       cycle when an access is pending or taken in the clear's last cycle
       (``eco/compact/rtl.patch``). Releases 1.0 to 1.6 keep the fault.
     - ``tests/extra/clear_access_tb.sv`` (``make compact-extra``, and under
       ``[[extra_bench]]``), which fails on release 1.6's copy
   * - H2 the reset latency with a head base write waiting
     - Holding intake alone makes a head base write or a clear taken during
       the automatic clear run a whole second clear after it, so
       ``vtx_ready`` first rises about 283 cycles after the reset. The
       project bench writes the head base at the first edge after a reset and
       holds ``vtx_ready`` to 200 cycles, and 8 of its 12 runs failed so.
     - high
     - Such an access starts the sweep again as its own clear with the new
       head base, and ``bin_command`` restarts the sweep on every
       ``clear_start``. In the part's extra bench a head base write or a
       clear taken at the 11th to 22nd edge after the reset is answered 134
       cycles after its address, and the project bench passes all 12 runs. A head base write, clear or flush taken late in the automatic
       clear still delays ``vtx_ready`` beyond 200 cycles, which the
       interface's limit now states.
     - ``tb/run.sh`` on the compact copy (``make compact-bench``),
       ``test=head`` and ``test=clear`` of the part's extra bench
   * - H3 the SRAMs' derate and their checks
     - The constraints derated the SRAMs' delays by 10% but not their setup
       and hold checks, which stayed at the typical 50 ps at SS and FF.
     - medium
     - The compact part's constraints derate both checks by 1.10
       (``sram_checks``), late for setup and early for hold, the directions
       in which OpenSTA lengthens each. On the part's layout the worst setup
       at an SRAM pin at SS falls from +68.7 to +63.7 ps and the worst hold
       at FF from +27.3 to +22.3 ps, so nothing fails. Releases 1.0 to 1.6
       were laid out and signed off without it and keep their constraints.
     - sign-off ``slack`` and ``sdc`` of run 22, a timing run of the routed
       part with and without the check derate
   * - H4 the coverage exclusion in ``csr``
     - The exclusion's text ``default: begin`` matched three arms of
       ``csr``, among them the ``SLVERR`` answer to an unmapped offset.
     - low
     - The compact part's next-state default is a named block,
       ``unused_state``, which the exclusion names alone. The released
       configurations drop the exclusion and pass coverage without it.
     - sign-off ``coverage`` of every configuration
   * - H5 the timing models and arcs between two outputs of a cell
     - The model writer leaves out every path through an arc from one output
       of a cell to another, the full adders' ``CON`` to ``SN``. Release
       1.7's compact part routes the worst rising path of ``fc_valid``
       through one, and its models gave that setup 10.75 ps short of the
       routed block at SS, 5.90 ps at TT and 2.46 ps at FF.
     - medium
     - Closed in the compact part from release 1.8: its models take the setup
       and hold tables of every input port that reaches such an arc
       (``fc_valid`` and ``vtx_valid``) from the timer, point for point on
       the writer's axes, and an output port reached from one stops the run.
       The released parts keep the writer's tables, whose setup of the two
       ports reads 0.5 to 1.4 ps low (run 24), within the check's 2 ps. The
       stop on an output port has never been reached on a real layout.
     - own ``check-views`` (failed on release 1.7's models in runs 22 and 23),
       CI step ``model-tables`` (``tests/scripts/test_model_tables.py``)

Assertion faults
----------------

Each patch in ``tests/faults/`` breaks one group of assertions in a copy of the
RTL. Sign-off's ``faults`` check applies it and runs ``tb/run.sh verilator
+test=large_small``, which passes on the clean copy and must print the
assertion that ``signoff/binner.toml`` names. The last column is the same
patched run with assertions switched off at run time (``+verilator+noassert``),
which shows what the bench alone sees.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - patch
     - change
     - first failed assertion of ``tb/run.sh verilator +test=large_small``
     - bench alone
   * - ``isolation_dropped``
     - an idle coverage lane takes its base from the queue head instead of
       its own values
     - ``[2031000] %Error: coverage.sv:266: Assertion failed in
       binner_tb.dut.u_coverage.g_lane[1].g_other_held.held_without_test``
     - BENCH PASS
   * - ``gate_enable_dropped``
     - the tail SRAM's enable flop loses ``issue_pending``
     - ``[1568000] %Error: sram_1r1w_128x64.sv:48: Assertion failed in
       binner_tb.dut.u_bin_update.g_bank[0].u_bank.u_sram.access_gated``
     - BENCH FAIL at cycle 1570, an entry address written twice
   * - ``queue_overflow``
     - the vertex intake holds ``QUEUE_DEPTH + 1`` credits
     - ``[1585000] %Error: tri_queue.sv:180: Assertion failed in
       binner_tb.dut.u_tri_queue.no_overflow``
     - BENCH FAIL at cycle 3446, a bin list one member short

``signoff run signoff/binner.toml --only faults -j 3`` passed all three faults
in 381 s, with each bench build on one job (``BENCH_JOBS=1``). On the clean
RTL, ``tb/run.sh verilator`` passed all 12 runs with assertions on after a
build of about 2 minutes on 3 jobs, each run taking under 0.5 s, and
``tb/run.sh simulator`` passed all 12 four-state runs in 8.5 s.
``warp_aligned``, ``credits_in_range``, ``credit_on_first_vertex``,
``held_while_empty`` and ``head_shown`` are evaluated in every run but have no
fault of their own.
