Bank route and whole sign-off run
=================================

This run took the bank of bank_grt_i (scan order by clock leaf, 7,778 hold buffers, 42 overflows after global route) through fill, detailed route, extraction, GDS and the three timing views, and then made the bank's whole sign-off run on it (bank_signoff_route). The flow is that of commit ``7c6fb35``.

.. image:: bank_route_i.png

Detailed route
--------------

The router ran its seven iterations on 10 threads in 121 minutes, with a peak of 22.3 GB::

   iteration   0       1       2       3      4      5      6
   markers     38,093  11,829  10,208  3,276  1,650  1,227  1,080

Every one of the 1,080 markers lies in the north band, above y = 120 um, where the operand pins, the input registers and their hold buffers are. 417 are on M3, 226 on M4 and 162 on M5. The kinds are end-of-line keep-out (392), shorts (233), metal spacing (208) and cut spacing (114). The first route of the bank, without hold buffers, had 5,238 markers after its third iteration and spread them over the bank.

Timing after extraction
-----------------------

.. code-block:: text

   route: setup WNS -143.5 ps, TNS -56112.5 ps, hold WNS -17.3 ps, cell area 8536.4 um2

Setup is better than the global route's estimate (-192.8 ps), and the worst paths are the same: the S2 address and the S2 hit decision into the S3 data register behind its load enable of 512. Hold misses by 17.3 ps at FF on 495 endpoints.

Whole sign-off run
------------------

.. code-block:: text

   PASS  lock, placement, grid, size, design, macros, equiv, rtl, bench, coverage, gatesim, mutants
   FAIL  structure, crossings, power, ir, corners, parasitics, sdc, constrained, exceptions
         (each only because its pending row no longer fails)
   FAIL  drc, record
   OPEN  routing, lvs, slack, clocks, electrical
   N/A   frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL pool_bank

The ``scan_out`` drivers and the reset crossings of bank_signoff_grt are fixed, and extraction, power and IR drop ran for the first time. The rows that no longer fail have been removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup at SS
     - -143.5 ps, 1,586 endpoints
     - 0
   * - hold at FF (func)
     - -17.3 ps, 495 endpoints
     - 0
   * - removal at SS (shift), ``rst_n`` to the reset synchronizer
     - -93.0 ps
     - 0
   * - clock latency at SS
     - 431.8 ps
     -
   * - port-register skew at SS
     - 119.3 ps
     - 47.2 ps
   * - clock-pin slew at TT
     - 82.4 ps
     - 60 ps
   * - power at TT
     - 113.7 mW (93.9 mW in the register files)
     -
   * - static IR drop
     - 0.68% (4.8 mV)
     - 1%
   * - utilization
     - 67.1%
     -
   * - DRC
     - 65 (spacing on M4, M5, V4 and V5; M4 bends)
     - 0

Causes and fixes
----------------

- 237 clock-gate test enables see up to 4.1 ns of slew, because ``test_mode`` drives them unbuffered. The functional constraints now hold ``test_mode`` at 0, and placement repair skips a constant net. ``flow/bank/place.tcl`` now frees it for the repair. This layout predates that fix.
- The north band holds the operand pins with their input registers, and now their hold buffers too. Its routing has to be relieved before the bank can route clean, with lower placement density there or pins spread over more layers.
- The port-register skew and the setup misses come from the register tree's long nets (see bank_hold), which leave the S3 data registers up to 120 ps late.
- ``rst_n`` has an input delay in the shift mode, and the synchronizer's clears then miss removal by 93 ps. In that mode ``test_mode`` bypasses the synchronizer, and the constraints must say so.
- The record check needs a row in ``runs/signoff.csv``, which only a whole run with ``--record`` writes.

Own checks on this layout
-------------------------

.. code-block:: text

   scan_shift: 4 chains, longest 3011 flops, 3267 cycles shifted
   SCAN SHIFT PASS
   slvt_share: SLVT 10.8% of 53484 standard cells, limit 35%
   delay error (global route - extracted) / extracted: mean -1.64%, deviation 1.82%, largest -8.17%
   FAIL 26 of 1000 paths differ by more than 5% between global route and extraction
   FAIL 5 stage margins missed for pool_bank

Every stage's slack lies below its written margin. The 26 paths beyond 5% in the RC correlation start at the spill head and end in the spill data register (``up_wr_data``), and the global route's delay is the lower one on them.

Not done: an ECO round on the routed bank and flat timing with the top.
