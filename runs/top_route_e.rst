Top rebuilt and routed on the bank's early views (top_cts_e to top_route_e)
=========================================================================

This pass rebuilt the top from its RTL (commit ``62fdabe``) with the flow of commit ``b0cee45``, whose hold repair takes the kit's delay cells as the bank's does. Placement read the bank's abstract after placement and the tree and global route its early views after global route, both of bank_grt_m. The final stage and the GDS read the bank's final views and GDS of bank_route_m. Synthesis to global route ran on 6 and 7 threads, the router on 7, beside the bank's stages.

.. image:: top_route_e.png

The picture shows the eight banks in grey, the top's cells in blue, its taps in green and the router's 50 markers in red.

Stages
------

.. code-block:: text

   cts: bank trunk of 24 buffers; bank latency 287.9 ps at SS and 182.1 ps at FF (early views)
   cts: top's registers at 666.2 ps at SS and 414.9 at FF, banks' registers at 656.2 and 419.0, without derates
   cts: 2,547 hold buffers (5,358 in top_cts_c)
   cts: setup WNS -11.6 ps, TNS -28.6 ps, hold WNS -20.8 ps, cell area 6749.8 um2
   grt: 0 overflow
   grt: setup WNS -110.4 ps, TNS -327.7 ps, hold WNS -148.3 ps, cell area 6820.7 um2
   route: 134,943 filler and decap cells; 70 min on 7 threads, peak 17.0 GB
   final, slow corner: setup WNS -67.9 ps, TNS -1983.3 ps, hold WNS -147.0 ps
   final, fast corner: setup WNS 219.1 ps, hold WNS -137.9 ps

The top's own logic has 41,725 standard cells after global route, 2,543 of them delay cells (43,887 in top_grt_c).

Detailed route
--------------

.. code-block:: text

   iteration   0       1      2      3    4   5
   markers     27,343  5,089  4,106  207  74  50

top_route_b had 8,555 markers in its second iteration. Of the 50 left, 34 are metal spacing, 8 end-of-line keep-outs, 4 end-of-line spacing and 4 cut spacing; most lie on M5 at the south edge (y = 0.5 um, x = 550 to 600 um), between the next-level request pins ``nl_req_wr_data`` and VSS.

Clock
-----

The trunk to the banks is slower routed than estimated. At FF it reaches the bank clock pins at about 410 ps against 225 ps estimated after the tree; its first branch, ``bank_clock_2_output``, again has M2 and M3 in its guides (M2 89 um, M3 74 um), and takes 86 ps where the other segments take 55 to 62. A global route of the tree stage's database without any repair (a probe, not kept) gave the same guides, so the incremental route after repair is not the cause. The net is a clock net that drives two trunk buffers only. So after routing the banks' registers are clocked 80 ps (SS) to 90 ps (FF) after the top's port registers (``report_bank_clocks`` in the final stage: banks at 847 to 876 ps at SS, their port registers at 765 to 796 ps).

Whole sign-off run without drc
------------------------------

``signoff run signoff/pool.toml --only`` every check but drc, ``-j 6 --out build/signoff/pool --record``, on the final database and GDS of this pass, 61 minutes (the clock audits of each mode took most of it). drc was left out for its time: the die has 2,034 windows of 10 um, of which the deck runs a fifth, and the bank's run took about 3.8 minutes a window for each worker.

.. code-block:: text

   PASS  lock, size, placement, grid, structure, crossings, design, equiv, parasitics, corners, coverage,
         bench, power, rtl, mutants, exceptions, constrained, sdc
   FAIL  macros, electrical, lvs, ir, gatesim, clocks
   OPEN  slack, routing, levels, goals
   N/A   frozen, rebuilt, antenna, faults, record; drc not run
   SIGNOFF FAIL pool

   macros      fail: the layout was made with the bank's abstract after placement, whose obstructions
               span x = 1.08 to 128.95 um; the final abstract's span 0.133 to 129.881 um
   lvs         fail: 6 shorts, rd_req_ready[0..5] to the inside of their banks, where the top's wires
               run in the edge strips that the early abstract left open
   electrical  fail: slew over 320 ps on 223 pins at SS, the worst the test enables of the clock gates that
               the tree stage cloned (892 ps at clone_1_g_bank[6].u_station.u_fill_gate.u_icg/SE);
               9,210 ports meet logic with no buffer
   slack       setup -67.9 ps at SS on 133 endpoints (g_bank[0].u_bank/up_valid into a station's clock-gate
               enable); hold -130.4 ps at SS, -124.3 ps at FF on 7,192 endpoints, the worst wr_req_data[570]
               straight into g_bank[1].u_bank/wr_req_data[58]; removal -107.6 ps in shift mode, rst_n into
               the reset synchronizer's clears
   clocks      fail: clock-pin slew 182.7 ps at TT against 60 on 94 of 10,233 pins (a station register of
               bank 4); port-register skew 68.2 ps at SS against 47.2 on 1 of 650 (g_bank[2].u_station.centre_inc[6])
   ir          fail: static drop 6.32% on VDD and 6.23% on VSS against 2%, in the banks (44.2 mV at g_bank[1])
   gatesim     fail: all 20 runs stop at time 0 on an assertion of bank_misses.sv (line 474): the bench started
               rst_n low, so the asynchronous clears waited for the first clock edge, and the assertion sampled
               random start values there. The bench now starts rst_n high and drives it low at time 0; with that,
               gatesim passed 20 of 20 on this layout (--only gatesim)
   routing     open: 50 router markers, in 7 rules (M5 spacing to VSS at the south-edge pins)
   levels      open: the bank has not passed its own whole run (bank_signoff_m)
   goals       open: 470 of 500 fills per kcycle in the copy workload
   power       906.6 mW at TT (eight banks and the top)

What it decided
---------------

- The top is built again on the bank's final abstract and views from the floorplan on (top_route_f), so that its routing keeps out of the banks' edge strips.
- The grt stage frees ``scan_en`` and ``test_mode`` for repair_design, as placement does, so that the cloned gates' test enables get buffers.
- The shift constraints give the top's reset synchronizer the exception that the bank's have.
- Open: the straight inputs' hold (the trunk is late, and the top's hold repair leaves inputs that run straight to bank pins to the banks), the port buffers, whose 9,210 buffers would take the top's own logic past the size check's 45,000 cells, and the trunk's layers.
