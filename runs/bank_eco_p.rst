Bank rebuilt on a new machine, clock leaves split in the ECO (bank_route_p, bank_eco_p, bank_eco_p2, bank_signoff_p2)
=====================================================================================================================

The machine was new and held no build, so the bank was built again from the frozen RTL (commit ``62fdabe``) through every stage with ``make bank`` on 8 threads, the routers on their pinned 10. The flow up to the route is that of bank_route_m, and its figures came out the same to the last digit (place -73.7 ps, tree -23.5 ps with 3,189 hold buffers, global route -88.8 ps, 16 router markers after seven iterations). The ECO rounds are those of commit ``06da7fd``, which adds one step to the stage of bank_eco_o2: register clock pins whose slew is over 60 ps at SS on the extracted wires get a buffer of their own.

.. image:: bank_eco_p2.png

The picture shows the bank after the second round: cells in blue, register files in grey, taps in green; the router left no marker.

Clock leaves
------------

The tree stage estimates clock wires on M5, but the router takes leaf nets down to M2 and M3. In bank_signoff_o2, 74 pins read up to 104.2 ps at TT against 60, all on gated branches whose registers stand in a row along the north band. The first ECO round found 11 such leaf nets on the extracted wires and moved their slow pins to a BUFx12 placed at the pins' centre and driven from the leaf net. The second round found none over the limit.

.. code-block:: text

   clock leaves: clknet_3_7__leaf_u_misses.g_fill[1].g_pair[2].low_clock, 10 pins up to 102.0 ps, buffered at (119.6, 119.9) um
   clock leaves: clknet_3_5_0_u_replay.g_data[0].g_pair[4].data_clock, 6 pins up to 91.4 ps, buffered at (60.1, 119.6) um
   clock leaves: clknet_3_7_0_u_data.g_s2[4].s2_clock, 11 pins up to 87.2 ps, buffered at (73.7, 121.3) um
   ...
   clock leaves: 11 leaf nets split at 60 ps

Rounds
------

.. code-block:: text

   round 1 (bank_eco_p)   before repair: setup WNS -138.6 ps, TNS -104,934.5 ps, hold WNS -5.0 ps
                          5 input ports buffered, 11 leaf nets split, 16 hold buffers
                          after repair: setup WNS -12.2 ps, TNS -31.2 ps, hold WNS 0.0 ps
                          route: 28,478 / 6,758 / 5,526 / 249 / 5 / 1 / 0 markers
   round 2 (bank_eco_p2)  before repair: setup WNS -71.1 ps, TNS -16,766.2 ps, hold WNS -8.2 ps
                          no leaf over the limit, 10 hold buffers
                          after repair: setup WNS -0.8 ps, TNS -0.8 ps, hold WNS 0.2 ps
                          route: 28,912 / 6,741 / 5,497 / 324 / 12 / 4 / 4 / 0 markers
   final (extracted)      setup WNS -37.9 ps, TNS -539.0 ps, hold WNS -0.0 ps, cell area 8,275.3 um2

Against bank_eco_o2 (setup -42.0 ps, TNS -1,279.6 ps) setup came out a little better. The bank has 48,470 standard cells besides fill and taps, and its SLVT share is 11.3% (``make slvt-share``).

Whole sign-off run (bank_signoff_p2)
------------------------------------

``signoff run signoff/pool_bank.toml -j 5 --out build/signoff/pool_bank --record`` on the final database, GDS and views, 28 minutes:

.. code-block:: text

   PASS   25 checks: lock, placement, size, grid, structure, design, lvs, equiv, crossings, electrical,
          parasitics, corners, macros, coverage, bench, exceptions, constrained, sdc, power, rtl, routing,
          ir, gatesim, drc, mutants
   OPEN   slack   setup -37.9 ps at SS on 116 of 37,752 endpoints (u_control.s2_bypass to the read
                  address of u_data.g_slice[7].u_data.u_macro); hold -0.05 ps at FF on 1 endpoint
                  (u_data.s3_data[181] to the write data of u_data.g_slice[2].u_data.u_macro), both modes
   OPEN   clocks  clock-pin slew passes: 53.8 ps at TT, 0 of 12,045 pins over 60;
                  port skew 66.4 ps at SS against 47.2 on 64 of 12,043 port registers
                  (u_replay.g_data[1].g_pair[4].stored_pair[38] at 473.9 ps, mean 407.5 ps)
   figures  IR drop 0.68% (VSS), 0.60% (VDD); power 112.9 mW at TT

Scan shift passes through the four chains (3,010 and 3,011 flops, 3,267 cycles, ``make scan-shift-bank``).

What it decided
---------------

- The clock-pin slew is closed at the bank's level. The buffer below each slow leaf costs the moved registers one buffer stage and the wire to it, which put 64 port registers of the replay data pairs 59 to 66 ps after the mean at SS, so port skew is open instead.
- The split now copies the leaf's own buffer beside the slow pins and feeds it from the leaf buffer's input net, so that those registers keep their depth in the tree (commit ``e033987``).

Copied leaf buffers (bank_eco_q, stopped)
-----------------------------------------

The ECO of commit ``e033987`` ran on the same route in build/bank_q. Its first round split the same 11 leaves, each beside its driver (BUFx12 or BUFx16f), repaired to setup -12.2 ps and hold 0.0 ps, and routed clean (28,643 / 6,711 / 5,585 / 348 / 31 / 1 / 1 / 0 markers). The second round found no leaf over the limit and repaired to setup +0.3 ps and hold 0.1 ps on the extracted wires (-69.1 ps and -3.9 ps before). Its route was stopped in the second iteration for lack of time, so this variant has no final database, views or sign-off run, and its effect on port skew is not known.
- The hold miss of 0.05 ps at FF is on a register-file write-data pin, which the ECO's hold repair had seen met.
