Top on the bank's early views, ECO on the final ones (top_route_k, top_eco_k, top_eco_kb, top_signoff_k)
========================================================================================================

The top was built again from its synthesized netlist (RTL of commit ``62fdabe``) beside the rebuilt bank of bank_eco_p2. To run beside the bank's detailed route and ECO, its stages from the floorplan to the route read the bank's abstract from placement and its timing views from global route (``TOP_EARLY = 1``, commit ``3bd7ef5``). The ECO stage (commit ``6334028``, its clock-leaf split that of ``06da7fd``) and every later stage read the bank's final views. Stages on 4 threads, the route on its pinned 10 and the ECO's router on 7.

Stages
------

.. code-block:: text

   cts: bank and top registers 8.8 ps apart at SS and 11.6 at FF after legalizing (early views); 2,827 hold buffers
   cts: setup WNS -165.2 ps, TNS -298.6 ps, hold WNS -25.5 ps, cell area 6848.3 um2
   grt before repair: setup WNS -206.0 ps, hold WNS -88.3 ps
   grt: setup WNS -187.8 ps, TNS -190.9 ps, hold WNS -88.3 ps, cell area 6914.9 um2 (overflow removed in extra iterations)
   route: 26,608 / 4,838 / 4,035 / 152 / 3 / 3 markers in the six iterations, 68 min, peak 17.8 GB

Early views against final views
-------------------------------

The bank's latency grew from the early views to the final ones by 40 ps at SS and 19 ps at FF (mean of the earliest and latest register clock):

.. code-block:: text

   view              SS min / max       FF min / max
   early (7_grt)     226.9 / 348.8 ps   142.2 / 222.0 ps
   final             250.3 / 406.3 ps   157.9 / 243.5 ps

The trunk, matched to the early views, therefore clocks every bank's registers late. On the extracted route with the final views, the banks' registers sit 31 to 88 ps after their port registers at SS and 41 to 77 ps at FF (15 to 52 ps at FF in top_route_h), which is hold margin taken from every input that runs straight into a bank.

ECO
---

The ECO on the extracted route found 624 slew misses (568 buffers), split 15 clock leaves at 60 ps, and repaired setup to +0.25 ps by cell changes. The worst leaf, ``clknet_leaf_27_clk_regs``, spans 182 um of one row of station registers and read 224.1 ps at SS.

.. code-block:: text

   eco before repair: setup WNS -76.0 ps, TNS -1,696.6 ps, hold WNS -115.7 ps
   hold: 4,992 inputs run straight to bank pins and are left to the banks
   hold repair: 1,322 endpoints, 1,243 hold buffers, -19.8 ps left (a scan-in pin of the stations)
   eco after repair: setup WNS -169.5 ps, TNS -329.4 ps, hold WNS -98.7 ps (straight inputs counted again)

The hold repair took setup from +0.25 to -169.5 ps. Its buffers went on the stem of ``nl_req_ready``, whose fanout holds both the arbiter's request registers, clocked 148 ps after the top's mean register clock at SS and missing hold by 80.5 ps, and the enable of the arbiter's output clock gate, clocked 233 ps before the mean. The repair does not see the clock gate's setup check. The top's register tree spreads its arrivals over about 150 ps (745 to 909 ps at SS at the port registers), which sets both sides of this conflict.

A second ECO with the straight inputs repaired as well (top_eco_kb, ``TOP_ECO_STRAIGHT = 1``) inserted 10,023 hold buffers, left hold at -57.6 ps and setup at -169.5 ps, and was stopped before its route.

Final stage
-----------

.. code-block:: text

   eco route: 27,241 / 4,708 / 3,778 / 151 / 4 / 2 / 2 / 0 markers on 7 threads, 79 min, peak 19.2 GB
   final, slow corner: setup WNS -202.4 ps, TNS -3,156.2 ps, hold WNS -107.4 ps
   final, fast corner: setup WNS 53.0 ps, TNS 0.0 ps, hold WNS -100.3 ps
   worst setup paths: nl_req_ready to u_arbiter.u_out_gate.u_icg/ENA -202.4 ps;
                      g_bank[6].u_bank to rd_req_ready[6] -152.4 ps; nl_req_ready to u_arbiter.nl_req_wr -75.2 ps

The top has 44,069 standard cells besides fill and taps, 8.3% of them SLVT (``make slvt-share``). Scan shift passes through the top's 40 chains (``make scan-shift-top``). The top's own views (``make top-views``, one session a corner) were written on this layout for the first time.

Flat timing across the hierarchy (``make flat-timing``, top_route_k with bank_eco_p2, one sta session a corner):

.. code-block:: text

   slow: setup WNS -315.0 ps, hold WNS -26.3 ps; across a bank boundary, register to register,
         setup WNS -108.7 ps, hold WNS 20.4 ps
   fast: setup WNS 37.8 ps, hold WNS -50.3 ps; across a bank boundary, register to register,
         setup WNS 222.8 ps, hold WNS -22.6 ps
   56 unannotated drivers, all of them input ports that no cell reads (haddr, hburst and the like)

Whole sign-off run (top_signoff_k)
----------------------------------

``signoff run signoff/pool.toml -j 10 --out build/signoff/pool --record`` on the final database and GDS of this layout with bank_eco_p2's views and GDS, 58 minutes:

.. code-block:: text

   PASS   20 checks: lock, size, placement, structure, grid, crossings, design, equiv, bench, parasitics,
          corners, coverage, power, routing, gatesim, rtl, mutants, exceptions, constrained, sdc
   FAIL   macros      the bank's LEF that the layout was made with (the placement abstract) differs from the
                      final one: its obstructions on M1 to M6 and the Vt layers span 1.08 to 128.95 um, the
                      final ones 0.18 to 129.92 um
   FAIL   lvs         6 shorts, rd_req_ready[0] to [5] into their banks
   FAIL   drc         5 markers on 407 windows: M5 and M6 bends and a V5 spacing at (837.2, 165.3),
                      (848.4, 77.9) and (988.7, 168.7) um, over the banks
   OPEN   slack       setup -222.9 ps at SS on 89 endpoints (nl_req_ready to the arbiter's output clock gate);
                      output setup -132.0 ps (rd_req_ready[6]); hold -89.8 ps at SS, -90.5 ps at TT and
                      -87.9 ps at FF on up to 5,191 endpoints, the inputs that run straight into the banks
   OPEN   clocks      clock-pin slew 220.8 ps at TT on 34 of 10,233 pins (g_bank[6].u_station.u_slice.near_ready);
                      port skew 71.7 ps at SS on 17 of 650 port registers
   OPEN   electrical  9 slew pins at SS (the worst a clock gate's SE, 433 ps); 9,213 ports without a buffer
   OPEN   ir          6.33% on VDD, 6.24% on VSS, at the banks' centres
   OPEN   levels, goals

Against top_signoff_h the ECO took the slew misses from 238 pins to 9 and the slow clock pins from 74 to 34, but the early abstract broke LVS and DRC over the banks, the late bank clocks and the ECO's hold buffers took setup from -34.7 to -222.9 ps, and hold is about as before.

What it decided
---------------

- top_route_h stays the top of record. The chain builds the top on the bank's final views again (``TOP_EARLY = 0``) and keeps the ECO out of it (``TOP_FINAL_FROM = 8_route``).
- An early start needs an abstract whose obstructions reach the bank's edges and a trunk that allows for the latency the bank gains after global route (40 ps at SS, 19 ps at FF here).
- The top's hold repair must put its delay on the branch to the late register, not on a stem it shares with a clock gate's enable, and the top's register tree needs its arrivals brought closer than about 150 ps.
- One buffer below a slow leaf is not enough where the leaf's registers stand in a row of 180 um: near_ready still read 220.8 ps at TT.
- This layout is reproduced by ``make top-gds TOP_EARLY=1 TOP_FINAL_FROM=9_eco`` at commit ``6334028``.
