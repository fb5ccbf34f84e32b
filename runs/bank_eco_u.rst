Bank of the fitted wire figures (bank_place_u to bank_eco_u)
============================================================

The bank was built from a clean build folder on a new machine, from the frozen RTL (commit ``62fdabe``) with the flow of commit ``005081c``: every estimate sources flow/rc/pool_bank.tcl (fitted on bank_eco_p2), and the ECO repairs with margins of 5 ps for setup and 3 ps for hold and then routes the whole bank again, in two rounds. ``make bank BANK_THREADS=8``. Placement reproduced bank_place_s to the picosecond.

.. code-block:: text

   place: setup WNS -32.2 ps, TNS -1068.0 ps, hold WNS -7.4 ps, cell area 7385.9 um2
   cts: macro clock arrival 352.3 ps slow (332.1 to 370.5), 176.8 ps fast, ahead by 61.1 ps slow, 27.3 ps fast
   cts: setup WNS 3.0 ps, TNS 0.0 ps, hold WNS 6.5 ps, cell area 8253.3 um2
   grt before repair: setup WNS -98.2 ps, TNS -78394.6 ps, hold WNS -12.5 ps, cell area 8253.3 um2
   grt: setup WNS -31.1 ps, TNS -6220.7 ps, hold WNS -0.1 ps, cell area 8256.4 um2
   route: 4 markers after seven iterations, 79 min, peak 20.9 GB
   route (extracted): setup WNS -89.0 ps, TNS -70457.0 ps, hold WNS -4.4 ps
   eco after repair: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 3.1 ps, cell area 8276.5 um2
   eco: 336 cells new, moved or changed; 781 nets changed; 49909 nets unwired
   eco round 1 route: 0 markers, 85 min
   eco round 2 before repair: setup WNS -93.9 ps, TNS -27080.8 ps, hold WNS -2.3 ps, cell area 8276.5 um2
   eco round 2 after repair: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 3.1 ps, cell area 8279.7 um2
   eco: 64 cells new, moved or changed; 177 nets changed; 50060 nets unwired
   eco round 2 route: 0 markers, 79 min
   route (final, extracted): setup WNS -36.1 ps, TNS -13428.0 ps, hold WNS 3.0 ps, cell area 8279.7 um2

The route and both ECO rounds ran beside other jobs: the route shared the machine with a CI run for its first 25 minutes and took 79 minutes, against 34 for the same stage in bank_route_s.

ECO
---

The first round repaired the extracted route from -89.0 ps to +5.4 ps on its own view, and the bank routed again from the guides read -93.9 ps, so that round gained nothing. The second round repaired the new route to +5.4 ps again, changing only 64 cells, and its reroute read -36.1 ps, against -37.9 ps for bank_eco_p2. Each round's repair works on wires that its own reroute then changes, so the result of a round cannot be told from its repair (as in bank_eco_p and bank_eco_r), and the 5 ps margin is far below what a reroute moves.

The worst paths of the final extraction run from ``u_control.s2_address[32]`` into ``u_data.s3_data[389]`` (-36.1 ps) and ``u_tags.s3_entries[24]`` (-35.7 ps), not from ``u_control.s2_bypass`` as in bank_eco_p2. The tree still clocks the data register files 61.1 ps at SS ahead of the registers (bank_cts_u).

.. image:: bank_eco_u.png

The final layout (klayout picture of ``make bank-image``): register files in grey, cells in blue, taps in green; the router left no marker.

Sign-off run (bank_signoff_u)
-----------------------------

``signoff run signoff/pool_bank.toml -j 8 --out build/signoff/pool_bank_u --record`` on the final database, GDS and views. 37 minutes. It ends ``SIGNOFF FAIL pool_bank (not signed off): 21 passed; failed: gatesim, electrical; open: bench, coverage, mutants, slack, clocks``, and its figures are in runs/signoff.csv.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 4 pins over; worst _59913_/C 0.3285 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.036149 ns, u_control.s2_address[32]$_DFFE_PP_/QN to u_data.s3_data[389]$_SDFFCE_PN0P_/D; 938 of 37752 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.053164 ns (at most 0.04715), u_data.rd_rsp_valid$_SDFF_PP0_/CLK at 0.4553, mean 0.4021; 28 of 12043 port registers over
   FAIL  gatesim      synth and final, test=copy and test=spill_wait, as in the bench
   OPEN  bench, coverage, mutants (copy and spill_wait)

Hold is met in every mode and corner. Lock, placement, size, grid, structure, design, LVS, parasitics, corners, crossings, equiv, rtl, macros, exceptions, constrained, sdc, routing, DRC, power (112.9 mW at TT), IR drop and goals pass. The slew misses are new against bank_signoff_p2, and port-register skew fell from 66.4 ps on 64 registers to 53.2 ps on 28. The gate-level failures now have pending rows of their own.

Own checks on the final database: scan shift passes through the four chains (3,011 flops, 3,267 cycles), SLVT share 11.5% of 48,475 cells. Stage margins derived on this run (``make stage-margins-derive``): setup 130, 80 and 45 ps at placement, tree and global route, hold 35 and 50 ps at the tree and global route; ``make stage-margins`` then finds all five missed by the run's own stages, with the routed slack inside each.

RC correlation on the route
---------------------------

``scripts/rc_correlation.tcl`` on the routed bank (the route's database, with its extraction) against global route with the committed fit:

.. code-block:: text

   worst setup slack -89.0 ps extracted, -31.1 ps global route
   delay error (global route - extracted) / extracted: mean -6.53%, deviation 0.51%, largest -8.17%
   FAIL 998 of 1000 paths differ by more than 5% between global route and extraction

On bank_eco_p2, where the fit was made, the same report gave a mean of -2.15%. A new fit on this route (``make rc-fit``, run rc_fit_u) gives per-layer figures within 4% of the committed ones (M3 31.6 ohm/um and 0.1743 fF/um against 31.6 and 0.1746, the signal average 25.0 ohm/um and 0.1842 fF/um against 25.0 and 0.1847). The error is the same on every path to half a percent, so it is not a layer's R or C. It is a systematic gap between the global-route estimate and extraction that the per-layer fit does not hold, and we have not found it. One possible link to the ECO result above, not checked: where the repair changes a net it may time that net on estimates, which are 6.5% fast, instead of on the extraction.

What was not done: the cause of the 6.5% gap, a fit that covers it, and an ECO that keeps the wires of the nets it does not change.
