Top built on the bank's final views (top_place_f to top_route_f, top_signoff_f)
===============================================================================

This pass built the top again from its synthesized netlist of top_route_e, now with the bank's final abstract and views of bank_route_m from the floorplan on, so that the layout is made with the LEF that sign-off holds it to. The flow is that of commit ``7455a00``: its global-route stage frees the test inputs for repair_design. Placement to global route ran on 7 threads, the router on 7, beside the top_route_e sign-off run.

.. image:: top_route_f.png

The picture shows the eight banks in grey, the top's cells in blue, its taps in green and the router's 55 markers in red.

Stages
------

.. code-block:: text

   cts: bank latency 314.5 ps at SS and 200.0 ps at FF (final views; 287.9 and 182.1 in the early ones)
   cts: bank and top registers 207.0 ps apart at SS and 131.0 at FF, 0.4 and 14.6 after matching
   cts: 3,885 hold buffers
   cts: setup WNS -152.6 ps, TNS -277.2 ps, hold WNS -29.2 ps, cell area 6829.4 um2
   grt: setup WNS -317.0 ps, TNS -499.3 ps, hold WNS -222.2 ps, cell area 6875.7 um2 (0 overflow)
   route: 134,798 filler and decap cells; 59 min on 7 threads, peak 16.8 GB
   final, slow corner: setup WNS -37.3 ps, TNS -872.7 ps, hold WNS -176.9 ps
   final, fast corner: setup WNS 85.1 ps, hold WNS -165.2 ps

The top's own logic has 42,666 standard cells after routing, 3,882 of them delay cells. At global route the worst setup path was the bank's ``rd_req_ready[6]`` output to the top's port (-317.0 ps); extracted, the worst is -37.3 ps.

Detailed route
--------------

.. code-block:: text

   iteration   0       1      2      3    4   5
   markers     27,593  4,808  4,067  263  70  55

All 55 markers lie at the south edge (y = 0.43 to 0.71 um, x = 540 to 590 um), at the next-level channel pins: 35 metal spacing, 13 end-of-line keep-outs, 2 end-of-line spacing, 1 cut spacing and 4 shorts (``nl_rsp_data[59]`` to ``nl_rsp_data[60]`` on M4, two ``nl_req_wr_data`` pins to VSS on M5, ``nl_rsp_data[229]`` to a buffer net on M6). The pins stand closer together than the router can reach them next to the lowest rail and the ends of the M5 supply straps.

Clock
-----

After routing the banks' registers are clocked after the top's port registers, by 12 to 114 ps at SS (``report_bank_clocks`` in the final stage: bank 4 at 902.6 ps against its port registers at 789.0 ps). The trunk's first branches again have M2 and M3 in their guides (``bank_clock_2_output``: M2 27 um, M3 34 um; ``bank_clock_18_output``: M2 40 um, M3 11 um).

Whole sign-off run
------------------

``signoff run signoff/pool.toml -j 12 --out build/signoff/pool --record`` on the final database and GDS of this pass, with the bank's final views and GDS of bank_route_m (top_signoff_f), 60 minutes; the deck's 407 windows took 33 of them.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, crossings, design, equiv, macros, parasitics, corners,
         bench, coverage, power, gatesim, rtl, mutants, exceptions, constrained, sdc
   FAIL  ir, drc, lvs, clocks, electrical
   OPEN  routing, slack, levels, goals
   N/A   frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL pool

.. code-block:: text

   slack       setup -29.3 ps at SS on 96 of 27,698 endpoints (u_arbiter.u_east.count[0] into
               u_arbiter.u_west.out_data[190]); hold -139.7 ps at SS, -142.8 ps at TT, -138.6 ps at FF on up to
               8,845 endpoints, the worst wr_req_data[2106] straight into g_bank[4].u_bank/wr_req_data[58];
               the shift mode's removal miss of top_route_e is gone
   clocks      clock-pin slew 169.8 ps at TT against 60 on 67 of 10,233 pins; port-register skew 57.1 ps at SS
               against 47.2 on 179 of 650 port registers (the stations' beyond_fill_data registers)
   electrical  slew over 320 ps on 191 pins at SS (worst load_slew20220/A, 486.2 ps), none of them a cloned
               clock gate's test enable any more; 9,209 ports meet logic with no buffer
   ir          6.32% on VDD, 6.23% on VSS against 2%, inside the banks
   drc         20 violations in 4 rules (M4.S.2, M5.AUX.3, M5.S.2, V4.S.1-2-3) on 407 of 2,034 windows, all at
               the south-edge pins
   lvs         3 shorts at the south-edge pins
   routing     55 violations
   macros      passes: the layout now holds the final abstract
   gatesim     20 of 20 with the bench that drives rst_n low at time 0
   mutants     29 of 30 and 18 of 20
   power       906.7 mW at TT, each bank counted with the 112.8 mW of its own run

Own checks on this layout: scan shift passes through the top's 40 chains (the longest of 1,455 flops, 1,711 cycles); the SLVT share is 6.9% of 42,666 cells; flat timing across the hierarchy with bank_route_m fails, one corner a session: setup -193.2 ps and hold -99.6 ps at SS, hold -93.8 ps at FF, and register to register across a bank boundary setup -193.2 ps at SS and hold -87.6 ps at FF. The four-state simulation passes (385 cycles).

What it decided
---------------

- This is the top's layout of record; top_route_e stays as the first route.
- The top's next pass has to bring the trunk onto the upper layers or rebalance it after routing, repair hold on the straight inputs, give the south-edge pins room from the supply straps, thicken the supply to the banks, and decide the port buffers against the size limit.
