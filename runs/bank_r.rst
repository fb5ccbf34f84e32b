Bank on the repaired RTL (bank_r, bank_signoff_r)
=================================================

The RTL of commit ``309db70`` changes the bank's victim block (a miss skips only the way that the operation in S3 writes) and drops one flop, so the bank was built again from an empty build folder with ``make bank BANK_THREADS=8``, on the flow with bounded gate taps, useful skew and wide-net splitting. Its first global-route stage stopped in the repair after the split:

.. code-block:: text

   grt after splitting wide nets: setup WNS -10.6 ps, TNS -89.9 ps, hold WNS -24.1 ps, cell area 8322.4 um2
   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 64 EST-0104

The split makes its nets through odb, and the estimator keeps every new net on its list of nets to update. Only an incremental update or the placement estimate empties that list, and the global-route estimate does not, so the next repair refused to start. The stage now runs the placement estimate before the global-route estimate after the split (commit ``c94f0e9``), and the bank was continued from its tree stage. That is the run of record below, at the flow of commit ``c94f0e9``.

Stage figures
-------------

Setup WNS / TNS / hold WNS in ps at SS, from each stage's closing report; the route and ECO rows are on the OpenRCX extraction of their database.

.. list-table::
   :header-rows: 1

   * - stage
     - bank_r
     - bank_us (frozen RTL, same flow without the split)
   * - place
     - -30.6 / -7,280.4 / -7.4
     - -30.5 / -8,753.3 / -7.4
   * - tree
     - +1.0 / 0.0 / +6.4
     - -19.6 / -460.9 / +6.6
   * - global route before repair
     - -143.1 / -148,346.2 / -24.1
     - -172.5 / -197,226.2 / -17.8
   * - after setup repair, useful skew, split
     - -22.7, -22.7, -10.6 (29 nets split)
     - -35.6, -33.0, not run
   * - global route
     - -3.4 / -5.2 / -0.9
     - -28.5 / -1,352.3 / -1.5
   * - route, extracted
     - -11.6 / -82.8 / -2.0
     - -48.5 / -5,949.2 / +1.0
   * - ECO round 1: repair, then full reroute
     - +5.1 / 0.0 / +3.1, then +4.2 / 0.0 / +3.2
     - +6.0, then -40.6
   * - ECO round 2: repair, then full reroute
     - +6.8 / 0.0 / +3.2, then final +1.0 / 0.0 / +2.5
     - stopped

The useful skew moved no register this time, and the split took the stage from -22.7 to -10.6 ps before the last repair. The route lost 8 ps to extraction, where bank_1224 had lost 56 ps on one unsplit 72-load net, and the ECO reroutes lost 0.9 and 5.8 ps of their repairs. The router ended with no marker after each ECO round.

Sign-off
--------

``signoff run signoff/pool_bank.toml -j 6 --out build/signoff/pool_bank_r --record`` on the final database, 41 minutes beside a top run:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 1479 s
           fail pending/*: nothing fails under the pending row pool_bank:slack: remove the row
   OPEN  clocks       7 of 10 items passed, 2439 s
           fail port_skew/func/SS/clk: 0.06847 ns (at most 0.04715), u_data.rd_rsp_valid$_SDFF_PP0_/CLK at 0.4618, mean 0.3934; 123 of 12042 port registers over
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 17449 (at most 17414)
   SIGNOFF FAIL pool_bank (not signed off): 21 passed; failed: slack, goals; open: bench, coverage, mutants, gatesim, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - bank_signoff_z (bank_z, frozen RTL)
     - bank_signoff_r (bank_r)
   * - setup WNS at SS, func
     - -24.6 ps on 215 endpoints
     - +1.0 ps, met
   * - hold WNS (SS / TT / FF)
     - met, +2.3 ps at worst
     - +13.9 / +8.7 / +2.5 ps, met
   * - port-register skew at SS / TT / FF (limit 47.2)
     - 72.7 / 68.2 / 67.4 ps
     - 68.5 / 60.6 / 55.3 ps (123, 49 and 38 registers over)
   * - clock slew, the run's figure
     - not recorded
     - 44.2 ps
   * - static IR drop
     - 0.68%
     - 0.68% (4.76 mV)
   * - power at TT
     - 113.1 mW
     - 113.0 mW
   * - synthesized cells
     - 43,262
     - 43,530
   * - die
     - 130.032 x 133.92 um, 17,413.9 um2
     - 130.032 x 134.19 um, 17,449.0 um2
   * - router markers, DRC outside the stock rules
     - 0, 0
     - 0, 0

The slack check failed only on its pending row, which no longer has a miss and is removed. Electrical, LVS, DRC, IR drop, routing, equivalence and crossings pass.

The outline goal failed because the floorplan took the die height from 54% utilization of the synthesized cells, and the repaired RTL synthesized to 268 cells more, which gave 489 rows instead of 488. The floorplan now holds the outline of RTL freeze (488 rows) and reports the rows that utilization would give (the commit that adds this record). On bank_r's netlist that floorplan reads 54.7% utilization, inside the floorplan check's 53 to 55%. No bank has been routed with it.

What was not done
-----------------

- The port-register skew tail (u_data.rd_rsp_valid and the line registers) was not traced on bank_r.
- The bench's ``copy`` and ``spill_wait`` runs fail as listed, so coverage and mutants were not measured.
- Scan shift, SLVT share, RC correlation and stage margins were not run on bank_r.
