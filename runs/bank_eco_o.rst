Bank ECO in the chain, in two rounds (bank_eco_o, bank_signoff_o, bank_eco_o2, bank_signoff_o2)
================================================================================================

The ECO stage now feeds the final stage. These runs start from the routed database of bank_route_m (flow of commit ``646a925``) and use the ECO stage of commit ``07ee1d0``; the router runs on its pinned 10 threads, the repairs on 8.

.. image:: bank_eco_o2.png

The picture shows the bank after the second round: cells in blue, register files in grey, taps in green; the router left no marker.

First round (bank_eco_o)
------------------------

The first round is bank_eco_m4's database (``runs/bank_eco_m.rst``): every net routed again along its guides after the repair, no router marker, extracted setup -77.7 ps, TNS -4,690 ps, hold -0.0 ps. Chained to the final stage, views and GDS, its whole sign-off run (bank_signoff_o, ``signoff run signoff/pool_bank.toml -j 6 --record``, 27 minutes) gave:

.. code-block:: text

   PASS   22 checks, routing and LVS among them (rows in signoff/pending no longer needed)
   OPEN   slack       setup -77.7 ps at SS on 534 endpoints (u_ports.write_address[3] to u_lanes.s2_lanes[20]);
                      hold -0.045 ps at FF on 1 endpoint
   OPEN   clocks      clock-pin slew 102.0 ps at TT on 78 of 12,045 pins
   OPEN   electrical  84 pins over the slew limit at SS, the worst _63613_/A2 at 404.9 ps against 320

The five inputs without a buffer are gone. The slew misses grew from 39 pins (bank_signoff_m) to 84: every net has new wires, and the round's repair had judged slews on the old ones. Most of them hang on one net, ``net3652``, where a placement buffer (``place3653``, BUFx10) drives 99 gates of the lane registers' read mux.

Second round (bank_eco_o2)
--------------------------

The stage runs again on the first round's database (``ECO_IN=9_eco ECO_OUT=10_eco``), so that its repair sees every net's own wires. Three tries:

.. code-block:: text

   try 1  plain repair_design, 7 router iterations
          repair: setup -15.6 ps, hold 0.2 ps; route: 28,037 ... 16, 5, 5 markers (M3 spacing between
          scan-enable leaf nets and VSS at three places); extracted setup -44.8 ps, slew 375.5 ps on net3652's loads
   try 2  set_max_fanout 32 for the repair: 665 fanout misses, 852 buffers in 669 nets, setup -238.2 ps on
          4,473 endpoints before setup repair; stopped
   try 3  repair_design -slew_margin 20, up to 20 router iterations (commit 07ee1d0)
          repair_design: 73 slew misses, 59 buffers in 63 nets, 11 cells resized
          setup repair: 509 endpoints, 107 cells resized (16 up, 91 by threshold), 31 pin swaps
          hold repair: 3 endpoints, 3 buffers
          eco after repair: setup WNS -15.6 ps, TNS -17.5 ps, hold WNS 0.2 ps, cell area 8269.9 um2
          175 cells new, moved or changed; 440 nets changed; 49,973 nets unwired and routed again
          iteration  0       1      2      3    4   5
          markers    28,650  6,582  5,447  263  16  0
          route: 43 min on 10 threads, peak 22.8 GB
          extracted: setup WNS -42.0 ps, TNS -1279.6 ps, hold WNS 0.0 ps

The bank has 48,435 standard cells besides fill and taps, 3,405 of them hold delay cells.

Whole sign-off run (bank_signoff_o2)
------------------------------------

``signoff run signoff/pool_bank.toml -j 5 --out build/signoff/pool_bank --record`` on the final database, GDS and views of the second round, 27 minutes:

.. code-block:: text

   PASS   lock, placement, size, grid, structure, design, equiv, crossings, macros, parasitics, corners,
          rtl, coverage, power, bench, ir, gatesim, drc, mutants, exceptions, constrained, sdc
   FAIL   routing, lvs, electrical: only because nothing fails under their pending rows any more;
          the rows are removed
   OPEN   slack   setup -42.0 ps at SS on 251 of 37,752 endpoints, u_tags.far_bypass to the read address
                  of u_data.g_slice[7].u_data.u_macro; hold and the shift mode pass
   OPEN   clocks  clock-pin slew 104.2 ps at TT against 60 on 74 of 12,045 pins
                  (u_misses.g_fill[1].g_pair[2].low_data_pair[32])
   figures  IR drop 0.68%, power 112.9 mW at TT

What it decided
---------------

- The bank of record is bank_eco_o2: routing, LVS, electrical and hold are closed at the bank's own level; setup (-42.0 ps) and clock-pin slew stay open.
- The ECO repairs slews to 80% of the limit and lets the router run up to 20 iterations; a fanout limit is not used.
- The leaf-net slew needs the tree stage to estimate leaf wires on the layers that the router gives them; the setup rest needs the gated branches balanced on routed wires. Neither was tried here.
