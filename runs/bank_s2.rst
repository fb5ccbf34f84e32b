Bank on the frozen outline (bank_s, bank_s2)
=============================================

The bank floorplan holds the 488 rows of RTL freeze since commit ``a7823ea`` (bank_r had one row more, from 54% utilization). Two banks were built on it from the RTL of commit ``309db70``.

- bank_s: ``make bank BANK_THREADS=8`` at commit ``dbcf457``, from an empty bank folder. Stopped in its route, after global route.
- bank_s2: the flow of commit ``db57107``, continued from bank_s's placement (floorplan, grid, scan and placement are the same scripts), ``make BANK=build/bank_s2 BANK_THREADS=6``.

What stopped bank_s
-------------------

Stage figures (setup WNS / TNS / hold WNS in ps at SS):

.. code-block:: text

   place: setup WNS -32.5 ps, TNS -5515.4 ps, hold WNS -7.4 ps
   cts: setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 6.4 ps
   grt before repair: setup WNS -207.5 ps, TNS -132160.5 ps, hold WNS -317.8 ps
   grt: setup WNS -225.9 ps, TNS -160796.7 ps, hold WNS -92.1 ps

Both the worst setup and the worst hold path end at the clock pins of one data file, ``u_data.g_slice[2].u_data.u_macro``. Its clock comes through ``macro_clk_buffer_2``, whose net had 79.6 fF on the global route, 913 ps of slew at ``wclk`` and 403.6 ps of wire delay. The tree stage puts each file's BUFx12 at the driver of the nearest net of the register tree that arrives in the file's 40 ps window. With one row less that net stood 48 um south of the file's pins (buffer at y = 64.0 um, pins at y = 111.8 um); in bank_r every file's buffer stood within a few um of the pin row. The wire around the file ran about 400 um on M2 and M3.

The tree stage now adds a second BUFx12 beside the file's clock pins whenever the chosen net lies more than 20 um away, and then seeks the net among those that arrive 25 ps earlier, which is about the repeater's delay (``flow/bank/cts.tcl``, MACRO TAPS). The wire from the tree net to the repeater drives no register, so the global router keeps it on M4 to M6.

bank_s2
-------

All 12 files got a repeater. The files' mean clock is 32.4 ps ahead of the registers at SS (bank_r: 17.1 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - bank_s2
     - bank_r (489 rows)
   * - tree
     - -0.2 / -0.2 / +6.3
     - +1.0 / 0.0 / +6.4
   * - global route before repair
     - -164.3 / -173,333.4 / -29.3
     - -143.1 / -148,346.2 / -24.1
   * - after setup repair, useful skew, split
     - -58.6, -53.4, -53.4
     - -22.7, -22.7, -10.6
   * - global route
     - -2.6 / -14.1 / -19.4
     - -3.4 / -5.2 / -0.9
   * - route, extracted (2 markers)
     - -16.1 / -129.5 / -3.0
     - -11.6 / -82.8 / -2.0
   * - ECO round 1: repair, then full reroute (0 markers)
     - +5.4 / 0.0 / +3.1, then -9.0 / -23.9 / -3.1
     - +5.1 / 0.0 / +3.1, then +4.2 / 0.0 / +3.2
   * - ECO round 2: repair, then full reroute (0 markers)
     - +5.7 / 0.0 / +3.1, then final -1.4 / -1.4 / +3.4
     - +6.8 / 0.0 / +3.2, then final +1.0 / 0.0 / +2.5

.. image:: bank_s2.png

Sign-off
--------

``signoff run signoff/pool_bank.toml -j 6 -D bank=build/bank_s2 --out build/signoff/pool_bank_s2 --record`` (run bank_signoff_s2), about 27 minutes beside the top's sign-off:

.. code-block:: text

   FAIL  routing      5 of 8 items passed
           fail rules/Lef58EolKeepOut/M4: 5 ...: VDD and wr_req_data[404] at 101.412 132.009 um, ...
           fail rules/Lef58SpacingEndOfLine/M4: 1 ...: VDD and wr_req_data[404] at 101.412 132.021 um
           fail rules/Metal_Spacing/M4: 1 ...: VDD and wr_req_data[404] at 101.412 132.021 um
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.001353 ns (at least 0), fill_entry[1]$_DFF_P_/QN to u_data.g_s2[4].s2_data_pair[8]$_DFF_P_/D; 1 of 37749 endpoints miss
   OPEN  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.057205 ns (at most 0.04715), u_replay.g_data[0].g_pair[4].stored_pair[33]$_DFF_P_/CLK at 0.3199, mean 0.3771; 117 of 12042 port registers over
   FAIL  goals        1 of 2 items passed
           fail pending/die_area_um2: nothing fails under the pending row pool_bank:goals:die_area_um2: remove the row
   SIGNOFF FAIL pool_bank (not signed off): 20 passed; failed: routing, slack, goals; open: bench, coverage, mutants, gatesim, clocks

The die is 17,414 um2, the outline goal, and its pending row is removed. LVS, DRC, IR drop (4.17 mV on VDD, 4.76 mV on VSS, 0.68%), power (113.2 mW), every electrical limit and hold (+3.4 ps) pass. The routing markers lie at one operand pin on the north edge, beside a VDD shape, and the router's own check did not report them; they were not traced. Setup misses by 1.4 ps on one endpoint, which a third ECO round would be expected to mend; it was not run in this pass. Scan shift through the 4 chains (``make scan-shift-bank BANK_SCAN_DB=build/bank_s2/final.odb``) and SLVT share (9.2% of 49,223 cells) pass on the final database.
