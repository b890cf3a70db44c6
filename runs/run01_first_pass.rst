Run 1: first full pass
======================

The full design (``LANES`` 8, RTL of commit 526095e) went from synthesis to GDS
at 8 threads in about 3 minutes after synthesis, and was then checked by
``signoff run signoff/binner.toml --only timing,layout,logic``. Before this run the
layout was brought up on the same netlist in trial runs that were not kept, and
three of their findings shaped the scripts.

Findings of the trial runs
--------------------------

The tree builder first hung the ten SRAM clock pins on the leaf nets of nearby
flops. The macros then saw their clock later than the flops that drive their
inputs, and hold repair needed 5,005 buffers. Each SRAM now gets its own copy of
the nearest leaf buffer (``flow/cts_post.tcl``).

With the banks' left edges at 0.141 um modulo the 0.144 um M4 pitch, the
detailed router left about 430 violations at each bank's pins. Offsets from
0.130 to 0.140 um routed clean, and the scripts place the SRAMs at 0.135 um.

At a 5.4 um pitch of the M5 and M6 straps the flow's drop estimate was 3.16%.
At 2.7 um it fell to 1.39%, and the final setup slack fell from +28 to +15 ps at
the flow's own corners.

.. list-table:: Trial runs, as measured by the flow
   :header-rows: 1

   * - change
     - before
     - after
   * - SRAM clock pins on their own leaf buffers
     - CTS setup -85 ps, SRAM hold -229 ps, 5,005 hold buffers
     - +17 ps, +10 ps
   * - SRAM x offset 0.135 um on the M4 grid
     - about 430 router violations a bank
     - 0
   * - straps at 2.7 um
     - 3.16% drop (flow estimate)
     - 1.39%

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 157.95 x 105.30 um, 155.79 x 103.14 um
   * - utilization at the floorplan
     - 54.0%
   * - standard cells after placement, after routing
     - 41,348, 46,740 (4,239 + 842 hold buffers)
   * - setup and hold at global route (flow)
     - +15.7 ps, +10.2 ps
   * - detailed router violations by iteration
     - 3,368, 673, 196, 61, 25, 0
   * - scan chains
     - 87 ``axi_clk`` flops in chain 0, 1,302 or 1,303 ``clk`` flops in chains 1 to 7

Lines of the sign-off report::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  ir           2 of 2 items passed, 594 s
            drop/VDD 1.034 % (at most 2), 7.24 mV at u_warp_x.u_table.u_macro
            drop/VSS 1.1393 % (at most 2), 7.97 mV at u_warp_x.u_table.u_macro
    FAIL  structure    4 of 6 items passed, 60 s
    FAIL  electrical   12 of 13 items passed, 214 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], ...
    figures: power_mw=55.061 setup_slack_ns=0.025138 hold_slack_ns=0.008928

Total power on the sustained run at TT is 55.06 mW, of which the SRAMs' Liberty
gives 49.74 mW. The SRAM views are typical only, so that part, and the drop, are
estimates.

Diagnosis and fix
-----------------

The last flop of each chain drove its ``scan_out`` port and its own logic from
one net, so the port had no buffer. The stitch script now puts a buffer between
the chain's last flop and its port. The constant outputs (reserved entry bits,
the always-set present bit of entry 0, bit 0 of the AXI responses) and the
unread inputs (the low AXI address bits, data bits 31 to 28 and the reserved
vertex bits) are real and are listed under ``[[allow]]`` with their reasons.

Not run here: function checks (bench, coverage, mutants, gate-level
simulation), DRC and LVS.
