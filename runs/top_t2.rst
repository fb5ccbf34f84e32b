Top on the repaired RTL: tree and global-route causes (top_t1, top_t2)
======================================================================

top_r (runs/top_r.rst) read -186.2 ps of setup and -139.3 ps of hold at global route. Its global-route database was read path by path, and three causes were found. All runs here start from top_r's placement (the committed flow, RTL of commit ``309db70``) and read bank_r's final views.

Causes found in top_r
---------------------

1. **Repair removed repeaters.** The worst setup path ran from ``g_bank[7].u_station.beyond_release_owner[1]``, which synthesis merged with bank 0's copy and the placer put at the centre (x = 553 um), to bank 7's ``dn_release_owner[1]`` at x = 1,047 um. Placement had buffered it with four BUFx3 about 120 um apart. The setup repair at global route removed two of them (``place21634``, ``place21635``) and upsized the rest, which left a BUFx4f driving 363 um; on the final global route that wire had 361.5 ps of delay and 1,081.6 ps of slew at its far end. The repair had counted -100.6 ps on its estimate of the new net. The repairs after the tree and at global route now keep their buffers (``-skip_buffer_removal``).
2. **Leaves of up to 353 um.** The tree builder's last cluster of each tree takes the loads that fit no other cluster. A leaf of station 6's fill clock reached 4 registers at x = 850 um, 3 at 710 um and 3 at 978 to 1,007 um (297 um); station 1's spanned 353 um. On global-route wires the far pins saw 429 ps of slew and 143 ps of wire delay at FF, and the worst hold path (-139.3 ps, into ``g_bank[6].u_station.beyond_fill_data[168]/SI``) ended there. The tree stage now gives each far run of a leaf's loads a buffer of its own, fed from the leaf buffer's input (``split_long_leaves``): 59 buffers in top_t1.
3. **Port budgets from a late register.** The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The stages read it before any wire estimate, and in top_r the register so picked (``g_bank[5].u_station.beyond_fill_bank[2]``, a far load of such a leaf) was 220 ps late on the global-route estimate, so every operand input read about -130 ps against a budget that sign-off, on the final wires, does not count that way (``wr_req_valid[7]`` at -130.4 ps). Each stage now reads the constraints again after each new estimate or extraction (``read_constraints``).

A fourth cause showed in top_t1, which had the first three fixes. The fill registers of a station stand along the chain between its bank and the next, and one fill gate's registers spanned up to 395 um (station 1: x = 41 to 436 um). Those gates' trees reached their registers at up to 907.2 ps at SS, against a matching target of 778.0 ps, and matching can only delay a group. The tree stage now copies a clock gate whose registers span more than 150 um, one copy per 100 um run, with the same clock, enable and test enable (``copy_wide_gates``). In top_t2 that gave 15 copies of 8 gates (the six fill gates of stations 1 to 6 and the first slice gates of stations 0 and 7), and the leaf split then found 12 far runs, where top_t1 had found 59. top_t1 itself stopped at the end of its tree stage, because ``flow/top/cts.tcl`` was edited while the run read it; later trial runs read a copy of the tree.

Stage figures
-------------

Setup WNS / TNS / hold WNS in ps at SS, from each stage's closing report.

.. list-table::
   :header-rows: 1

   * - stage
     - top_r
     - top_t1 (causes 1 to 3)
     - top_t2 (causes 1 to 4, flow of commit ``db57107``)
   * - tree: groups at SS
     - 772.0 to 883.6 ps
     - 771.0 to 907.2 ps
     - 771.0 to 806.1 ps (60 groups)
   * - tree
     - -21.5 / -629.8 / -8.3
     - -29.6 / -741.5 / -9.5
     - -18.3 / -482.3 / -9.2
   * - global route before repair
     - -200.3 / -68,608.2 / -104.7
     - not run
     - -218.7 / -88,011.7 / -74.9
   * - global route
     - -186.2 / -6,107.9 / -139.3
     - not run
     - -142.9 / -3,547.1 / -80.5
   * - route (0 markers) and final, extracted
     - not routed
     - not run
     - -137.2 / -2,199.8 / -79.6 (hold at FF; -66.2 at SS)

What is left at global route in top_t2
--------------------------------------

- Setup at bank inputs: ``g_bank[7].u_bank/dn_release_valid`` -142.9 ps, ``wr_req_valid`` of banks 2, 3, 6 and 7 -58.7 to -75.6 ps, ``dn_fill_valid`` of bank 1 -64.6 ps.
- Hold at FF between the response register at the centre and the stations' fill registers (``u_response.fill_data[10]`` into ``g_bank[4].u_station.beyond_fill_data[10]``, -74.9 ps before repair): the launch clock arrives at 551.0 ps and the capture clock at 695.2 ps.
- Both come from the spine. On the global-route estimate its nets are 10 to 60% heavier than on the placement estimate (``clock_spine_2_output`` 22.4 fF against 36.7 fF), and the taps arrive later at FF by 85 ps (the centre) to 141 ps (the bank taps) than the tree stage matched them on. The top's registers then come 30 to 90 ps after the banks' at SS (per-bank figures in the stage's ``clock:`` lines), and the centre before the stations. The spine must be held to its estimate, or its groups matched again on global-route wires.

top_t2 was routed with the committed flow (``make TOP_THREADS=8 build/top_t2/final.gds`` on bank_r's views and GDS, route pinned at 10 threads, about 1.5 hours beside a bank route). The router ended with no marker, and the final stage's extraction reads -137.2 ps of setup and -79.6 ps of hold at FF. The worst setup path is the release class again: ``g_bank[7].u_station.beyond_release_valid``, merged with bank 0's copy and placed at the centre, into bank 7's ``dn_release_valid``, with about 460 ps from the register to the pin over about 500 um of buffered wire. Until synthesis keeps the stations' copies apart, those registers sit between the two banks that they serve.

.. image:: top_t2.png

Trial: groups matched again on global-route wires (top_t3b)
-----------------------------------------------------------

Commit ``f6564fd`` added ``flow/top/rematch.tcl``: after the first global route, every group below a tap is brought to the latest group of at least 20 registers at SS and at FF with delay buffers, and the top is routed globally again. On top_t2's tree (run top_t3b, from top_t2's tree database):

.. code-block:: text

   rematch: 60 groups from 879.9 to 1013.4 ps at SS; target 1013.4 ps at SS, 686.6 ps at FF
   rematch: 241 delay buffers, largest planned miss 29.3 ps
   grt: setup WNS -155.9 ps, TNS -23985.0 ps, hold WNS -49.8 ps, cell area 7847.4 um2

The banks then met their port registers within 10 ps at SS and came about 20 ps after them at FF, and hold improved by 30.7 ps, but setup TNS grew from -3.5 to -24.0 ns, the worst paths now ending in the centre (``u_arbiter.u_west.out_data``, ``u_response.fill_data``, ``nl_req_rd``). It was taken out again (commit ``60183e7``) and not routed. Its first try (top_t3) had stopped with EST-0104 in the repair after the new global route, since the new nets stayed on the estimator's list; the placement estimate ahead of the global-route estimate cured that.

Also seen: the second global route of the stage (after the repairs) leaves routes that miss moved pins, and the global-route estimate warns about it (EST-0026, 1,000 messages in top_t2 and top_t3b). The figures at global route carry that error; the detailed router routed every net.

Sign-off (top_signoff_t2)
-------------------------

``signoff run signoff/pool.toml -j 5 -D top=build/top_t2 -D bank_views=build/bank_r/views -D bank_gds=build/bank_r/final.gds --out build/signoff/pool_t2 --record``, 74 minutes beside a bank route and the bank's sign-off:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 309 pins over; worst load_slew29481/A 0.5808 ns (at most 0.32), wire29495/A 0.5306 ns (at most 0.32)
           fail port_buffers: 9192 ports meet logic with no buffer or pad between: rd_req_line[0], ...
   OPEN  slack        27 of 36 items passed
           fail setup/func/SS: -0.13724 ns (at least 0), g_bank[7].u_station.beyond_release_valid$_SDFF_PP0_/QN to g_bank[7].u_bank/dn_release_valid; 112 of 27713 endpoints miss, by 2.215 ns in all
           fail hold/func/SS: -0.066005 ns (at least 0), scan_in[37] to g_bank[4].u_station.beyond_fill_data[240]$_DFF_P_/SI; 366 of 27701 endpoints miss
           fail hold/func/FF: -0.079554 ns (at least 0), u_response.fill_data[195]$_DFF_P_/QN to g_bank[3].u_station.beyond_fill_data[195]$_DFF_P_/D; 2389 of 27701 endpoints miss, by 31.52 ns in all
           fail output_hold/func/FF: -0.005369 ns (at least 0), g_bank[6].u_bank/rd_rsp_data[352] to rd_rsp_data[3424]; 59 of 4596 endpoints miss
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.050148 ns (at most 0.04715), u_arbiter.nl_req_wr_data[25]$_DFF_P_/CLK at 0.8363, mean 0.8865; 67 of 650 port registers over
   PASS  drc          3 of 3 items passed
   FAIL  goals        4 of 7 items passed
           fail die_area_um2: 1.9309e+05 (at most 1.9279e+05)
           error bench_copy_spill_lines_per_kcycle: this run measured no figure bench_copy_spill_lines_per_kcycle; ...
           error bench_copy_fill_lines_per_kcycle: this run measured no figure bench_copy_fill_lines_per_kcycle; ...
   SIGNOFF FAIL pool (not signed off): 20 passed; failed: goals; open: bench, coverage, mutants, gatesim, slack, clocks, electrical, levels

LVS, DRC on 407 windows, macros, grid, routing, equivalence, crossings, power (914.6 mW with the banks), static IR drop (8.24 mV on VDD, 1.18%; 5.22 mV on VSS, 0.75%), the timing audit (sdc, exceptions, constrained) and clock-pin slew pass; top_signoff_v had 168.2 ps of clock-pin slew on 20 pins and 10,766 slew misses. The die-area goal follows bank_r's one row too many, and the two copy figures are missing because the copy run fails (pending rows). Setup is worse than top_signoff_v's -77.7 ps and hold than its -44.8 ps, for the two causes under *What is left at global route*, which the route kept.

Own checks on the final database: scan shift through all 40 chains (``make scan-shift-top TOP_SCAN_DB=build/top_t2/final.odb``, longest chain 1,455 flops) and SLVT share (8.6% of 48,314 standard cells) pass. The top's views were written from the final database, one corner a session (``make top-views``): ``clk`` reaches its clock pins from 508.9 to 1,045.1 ps at SS and 354.3 to 761.3 ps at FF. Flat timing (run flat_t2: ``make flat-timing CHECKS_BUILD=build/checks_t2`` with ``FLAT_TOP_NETLIST``, ``FLAT_BANK_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_BANK_SPEF`` set to top_t2's and bank_r's final netlists and SPEF) fails: -167.3 ps of setup at SS, from ``g_bank[7].u_station.beyond_release_valid`` into ``g_bank[7].u_bank/u_walker.release_owner[6]``, and -79.4 ps of hold at FF, of which -35.5 ps register to register across a bank boundary; 64 drivers, the AHB inputs among them, have no parasitics. RC correlation and stage margins were not run on top_t2.
