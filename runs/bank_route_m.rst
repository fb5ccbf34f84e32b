Bank rebuilt with a tie cell per load and delay cells for hold (bank_place_m to bank_route_m, bank_signoff_m)
============================================================================================================

This pass rebuilt the bank from the frozen RTL (commit ``62fdabe``) through every stage on a new machine, with the flow of commit ``646a925``: hold repair with the kit's delay cells (commit ``d2332ae``, tried on its own in bank_grt_k) and, new here, one tie cell per tie load (``repair_tie_fanout`` in the floorplan). Synthesis to global route ran on 8 threads in 16 minutes, the router on its pinned 10 in 36 minutes, beside the top's stages and its router on 7 threads.

.. image:: bank_route_m.png

The picture shows the cells in blue, the register files in grey, the taps in green and the router's 16 markers in red.

Tie cells
---------

Synthesis leaves one TIEHI for the reset synchronizer's set and data pins and the tag register files' 184 write-mask pins. Its net crossed the bank, and in bank_signoff_j the synchronizer's SETN saw 538.6 ps of slew at SS against 320. The floorplan now gives each load a tie cell of its own (it inserted 187 TIEHI and 4 TIELO), which placement puts beside it. The electrical check no longer lists a set pin.

Stages
------

.. code-block:: text

   place: setup WNS -73.7 ps, TNS -43700.9 ps, hold WNS -7.4 ps, cell area 7367.8 um2
   cts: 3,189 hold buffers
   cts: setup WNS -23.5 ps, TNS -2841.2 ps, hold WNS 6.4 ps, cell area 8229.6 um2
   grt before repair: setup WNS -122.6 ps, TNS -102272.0 ps, hold WNS -19.5 ps
   grt: 0 overflow; 82 hold buffers
   grt: setup WNS -88.8 ps, TNS -90278.4 ps, hold WNS 0.0 ps, cell area 8254.0 um2
   route: 48,779 filler and decap cells; 36 min on 10 threads, peak 20.9 GB
   route: setup WNS -138.6 ps, TNS -104934.5 ps, hold WNS -5.0 ps, cell area 8254.0 um2 (extracted)

The bank has 48,342 standard cells besides fill and taps, 3,390 of them hold delay cells; the north band above y = 120 um holds 7,241 cells, 1,487 of them for hold (bank_route_j: 55,349 cells, 9,975 in the band, 4,032 of them for hold).

The placement is worse than bank_place_j's (-73.7 ps against -34.1 ps): the tie cells changed the netlist that global placement starts from, and the worst paths are again the fill-entry select into the S3 data registers. After global route the worst path runs from the port register ``u_ports.read_address[6]`` through the tag compare and the fill-entry select into ``u_data.s3_data[131]``. Its launch clock, behind the read port's clock gate, arrives 86 ps after the capture clock of the register tree (455.6 ps against 369.5 ps at SS), which the tree stage had balanced on placement estimates.

Detailed route
--------------

.. code-block:: text

   iteration   0       1      2      3    4   5   6
   markers     27,951  6,681  5,225  293  64  17  16

bank_route_j had 5,437 markers left after the same seven iterations, all in the north band under the operand pins. Here 16 are left, at four places: a short on M2 at (55.4, 27.9) um between ``_02152_`` and ``_25966_``, an M3 end-of-line and spacing marker between VSS and ``scan_en_leaf_0_39`` at (2.8, 95.6) um, and two groups of recheck markers at (56.3, 35.7) um and (56.4, 128.5) um.

Whole sign-off run
------------------

``signoff run signoff/pool_bank.toml -j 6 --out build/signoff/pool_bank --record`` on the final database, GDS and views of this pass (bank_signoff_m), 32 minutes:

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings, parasitics, corners, equiv, macros,
         rtl, bench, coverage, exceptions, constrained, sdc, power, gatesim, ir, mutants
   OPEN  lvs, electrical, slack, clocks, routing
   FAIL  drc (only because nothing fails under its pending row any more: the row is removed)
   N/A   frozen, rebuilt, antenna, levels, goals, faults, record
   SIGNOFF FAIL pool_bank

.. code-block:: text

   slack       setup -138.6 ps at SS on 1,650 of 37,752 endpoints (u_misses.spill_head[0] to u_misses.up_wr_data[150]);
               hold -4.2 ps at FF on 9 endpoints (10 in shift mode)
   clocks      clock-pin slew 99.7 ps at TT against 60 on 79 of 12,045 pins; the port-register skew now passes
   electrical  slew over the limit on 39 pins at SS (clock-gate enables of u_misses.g_fill[2], 341.2 ps against 320)
               and on one at FF (320.1 ps); five inputs meet logic without a buffer (dn_release_valid, rd_req_valid,
               rst_n, up_ready, wr_req_valid)
   routing     4 rules at 2 places: the M2 short and the M3 marker at VSS
   lvs         1 short (_02152_ to _25966_)
   drc         nothing on the 40 of 196 windows that the deck ran on
   power       112.8 mW at TT; IR drop passes

Own checks on this bank: scan shift passes through the four chains (3,010 and 3,011 flops, 3,267 cycles); the SLVT share is 10.3% of 48,342 cells; RC correlation fails on 18 of the 1,000 worst paths (global route faster than extraction by 2.75% on average, at most 6.86%; 277 in bank_route_j); the stage margins fail on all five.

The clock-pin slew comes from leaf nets whose registers lie far apart: ``clknet_3_7__leaf_u_misses.g_fill[1].g_pair[2].low_clock`` drives 10 registers over 22 by 40 um. The tree stage estimates such a net on M5 (``set_wire_rc -clock -layer M5``), where it measured at most 58.7 ps at TT, but a net that ends on register clock pins is a leaf, and the global router gives leaves the signal layers, so it is routed on M2 and M3.

What it decided
---------------

- The tie cells and the delay cells together leave a route with 16 markers, and the DRC deck finds nothing on its windows.
- The ECO stage is run on this route next (bank_eco_m), for setup, hold and the five unbuffered inputs.
