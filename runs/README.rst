Runs
====

``signoff.csv`` holds the figures of run 3, written by the sign-off command's
record option. Each row is one run of the flow on the full design, at 8 threads. Setup and hold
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
