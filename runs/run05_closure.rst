Run 5: closure RTL, whole sign-off from a clean checkout
========================================================

Run 5 took a clean clone of commit a36388d and ran ``make signoff`` at 8
threads with the record option. The RTL is that of the closure: the SRAM clock
gates, the operand isolation and the AXI response fix of review item S6, with
the frozen outline, the scan regrouping, the HB delay cells for hold repair and
the timing ECO stage in the flow.

The verdict was ``SIGNOFF FAIL binner (not signed off): 28 passed; failed:
design``, on one item of the design check::

    FAIL  design       13 of 14 items passed, 98 s
            fail bench/inside: 4 places where the bench reaches inside the design:
            tb/binner_tb_sram_gate.svh:17 bind sram_sp_64x28, tb/binner_tb_sram_gate.svh:23 bind
            sram_1r1w_128x64, tb/binner_tb_isolation.svh:56 bind tri_queue, ...

The checkers of the SRAM gate enables and of the operand isolation had been
bound into the wrappers, ``tri_queue`` and ``coverage`` from the testbench. A
bench must not reach inside the design, so the same properties became
assertions in those modules (commit 47c3a8d), which the four-state simulator
evaluates in every bench run. Run 6 repeats the sign-off on that commit.

Every other check passed. The figures of this run::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.040106 ns, u_tri_setup.factor[35] to u_tri_setup.partial_low[73]/D
            hold/func/FF 0.009557 ns, u_warp_x.product_base[2]/QN to u_warp_x.product_base[7]/SI
    PASS  mutants      all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
    PASS  coverage     lines 100 %, 1058 of 1058; branches 99.757 %, 410 of 411
    PASS  ir           drop/VDD 0.34443 %, drop/VSS 0.36229 % (2.54 mV at u_warp_x.u_table.u_macro)
    PASS  drc          0 violations; the deck ran on 36 of the die's 176 windows
    PASS  goals        die_area_um2 16632.135

The timing ECO stage found hold at the fast corner at -0.4 ps by its own
extraction, added 64 hold buffers and routed 127 nets again, and left +10.2 ps.
Sign-off read +9.6 ps after it.

.. list-table:: Run 3 against run 5
   :header-rows: 1

   * - figure
     - run 3 (commit 0b4707a)
     - run 5 (commit a36388d)
   * - sign-off setup at SS (ps)
     - +19.6
     - +40.1
   * - sign-off hold at FF (ps)
     - +2.9
     - +9.6
   * - hold buffers in the final database
     - 4,805
     - 1,151 (1,087 before the ECO stage)
   * - synthesized cells, placed cells (sign-off)
     - 34,891, 46,913
     - 34,710, 39,358
   * - static drop, worst rail
     - 1.14% VSS
     - 0.36% VSS
   * - utilization of the core (sign-off)
     - 54.0% at the floorplan
     - 57.2% after routing
   * - mutants caught
     - 28 of 30, 17 of 20
     - 30 of 30, 20 of 20
   * - lines, branches covered
     - 99.0%, 97.8%
     - 100%, 99.76%

The project's own checks that ``make signoff`` runs after the sign-off command
all passed (outline, SLVT share 9.2%, four-state reset, scan shift, power and
the views). The run took 34 minutes. Power at TT from the power check,
estimates because the SRAM views are typical only::

    run         total mW  macro mW  cells mW  ratio  limit
    workload      29.847    18.837    11.010  1.000
    quarter        9.660     5.756     3.904  0.355    0.4
    idle           2.643     1.289     1.354  0.123   0.15

The record check wrote its figures and compared nothing, since the run wrote
the record. The DRC deck's window sample and the typical-only SRAM views are as
in run 3.
