Sign-off of the routed top on the bank of record (top_signoff_v)
================================================================

We ran the whole sign-off once on top_route_v (``signoff run signoff/pool.toml -j 6 --out build/signoff/pool_v --record``, flow of commit ``e88eb4d``, bank views of bank_eco_u), beside a bank route and other work. It ended in SIGNOFF FAIL after 2 h 14 min. Fifteen checks passed, among them LVS, DRC on 407 windows, macros, grid, equivalence, crossings, power and the parasitics check. The figures went to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result on top_route_v
     - cause
   * - ir
     - passed: 1.18% on VDD, 0.80% on VSS against 2%
     - the grid of top_pdn_b, now routed; the pending row is removed
   * - slack
     - setup -77.7 ps at SS on 174 endpoints; hold -34.2 ps at SS, -39.0 ps at TT, -44.8 ps at FF (1,605 endpoints), both modes; output hold -3.1 ps at FF
     - setup in the arbiter as in top_route_v; hold between groups of different taps (below)
   * - electrical
     - slew over 320 ps on 10,766 pins at SS; 9,192 ports without a buffer
     - the scan_en distribution was never buffered (below)
   * - routing
     - 3 M3 spacing errors between VSS and net15647
     - the same unbuffered scan_en net
   * - sdc, exceptions, clocks, constrained
     - error: the timing audit had not ended after 60 minutes
     - the audit alone took 99 minutes beside other runs; run again with patience = 6 (top_audit_v, below)
   * - bench, gatesim, coverage, mutants, goals
     - the copy and spill_wait runs fail as listed in the pending file
     - the replay rule, as before
   * - levels
     - the bank has no passing run
     - bank_signoff_u

Scan enable
-----------

Every SE pin of the top's scan flops hangs on one net. The flow buffers scan_en at its port in the placement stage and then frees the test inputs for repair_design, but in that session the repair left the buffer's net with all 10,234 loads:

.. code-block:: text

   g_bank[1].u_station.beyond_fill_data[0]$_DFF_P_/SE    0.320000  524.809875 -524.489929 (VIOLATED)
   net15647: driver scan_en_port_buffer15647 (BUFx4_ASAP7_75t_R), 10,234 loads

The placement stage run again from the same scan database reproduced it, with or without the test inputs freed before the port buffers. The same repair_design in a fresh session on the written placement buffers the net (192 buffers in 9 nets, largest 61 loads). We did not find why the placement session skips it. The tree stage now frees both test inputs for its own repair_design and stops if any net of scan_en or test_mode still drives more than 100 loads (flow/top/test_fanout.tcl). The check failed on top_route_v's placement and passed after the repair.

Hold between taps
-----------------

The worst hold runs from ``u_response.fill_data[208]`` (centre tap) into ``g_bank[3].u_station.beyond_fill_data[208]`` (bank 3's tap) through one inverter: 35.7 ps of data against clocks that arrive 45 ps apart at FF after group matching. The straight operand inputs, which the flow's own report had as the worst (-59.4 ps), are not among the ten worst hold paths that the sign-off reports, and we did not look into the difference.

Timing audit alone (top_audit_v)
--------------------------------

``signoff run signoff/pool.toml --only sdc,exceptions,clocks,constrained -j 4`` with patience 6 finished after 99 minutes. sdc, exceptions and constrained pass. Port-register skew passes. Clock-pin slew misses at TT on 20 of 10,233 pins:

.. code-block:: text

   fail slew/func/TT: 168.19 ps (at most 60), g_bank[4].u_station.beyond_fill_data[255]$_DFF_P_/CLK; 20 of 10233 pins over

Not done
--------

Apart from the SE pins, 530 pins are over 320 ps at SS, several of them on the scan_en net's own buffers and its OR gate. They were not sorted by class, and the 238 pins of top_signoff_h were not compared. The timing audit was not read, since it did not finish.
