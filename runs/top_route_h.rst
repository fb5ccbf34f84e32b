Top rebuilt with pins clear of the straps and a 50 um trunk (top_route_h, top_signoff_h)
========================================================================================

The top built again from its synthesized netlist (RTL of commit ``62fdabe``) with the flow of commit ``07ee1d0``, on the bank's views and GDS of bank_eco_o2, the final stage reading the route (``TOP_FINAL_FROM=8_route``). Stages on 4 to 6 threads, the router on its pinned 10.

.. image:: top_route_h.png

Changes against top_route_f: the south-edge pins stand three M5 tracks apart and clear of the M5 strap pairs; the bank trunk has stages of 50 um (42 buffers, 24 before); the register trees' clusters hold 10 sinks. A first try gave the trunk's nets M6 and M7 alone; the global router had not removed its overflow after 50 extra iterations and began to drop clock rules one net at a time, so it was stopped and clocks keep M4 to M7.

.. code-block:: text

   cts: bank and top registers 2.7 ps apart at SS and 15.9 at FF (placement estimate); 5,011 hold buffers
   cts: setup WNS -140.0 ps, TNS -496.3 ps, hold WNS -15.8 ps, cell area 7050.5 um2
   grt before repair: setup WNS -407.4 ps, hold WNS -68.3 ps (top_route_f: -563.7 and -222.2)
   grt: 0 overflow; setup WNS -165.4 ps, TNS -409.7 ps, hold WNS -68.3 ps, cell area 7092.9 um2
   route: 26,567 / 4,706 / 3,675 / 160 / 9 / 0 markers, 68 min, peak 17.1 GB
   final: setup WNS -34.7 ps, TNS -462.3 ps, hold WNS -91.4 ps at SS, -77.3 ps at FF (extracted)
   banks' registers at SS 876.2 to 904.6 ps (812.3 to 902.6 in top_route_f); each bank 15 to 52 ps after
   its port registers at FF

The top has 44,134 standard cells besides fill and taps, 4,937 of them hold delay cells.

Whole sign-off run (top_signoff_h)
----------------------------------

``signoff run signoff/pool.toml -j 9 --out build/signoff/pool --record``, 58 minutes:

.. code-block:: text

   PASS   lock, size, structure, placement, grid, crossings, design, equiv, parasitics, corners, macros,
          power, coverage, bench, gatesim, rtl, mutants, exceptions, constrained, sdc (20)
   FAIL   routing, lvs, drc: only because nothing fails under their pending rows any more (DRC on the
          deck's 407 windows); the rows are removed
   OPEN   slack       setup -34.7 ps at SS on 23 endpoints; hold -92.2 ps at SS, -77.3 ps at FF on up to
                      5,943 endpoints (scan-in pins of the stations' registers, straight inputs to the banks)
   OPEN   ir          6.32% VDD, 6.24% VSS, at the banks' centres
   OPEN   clocks      clock-pin slew 261.0 ps at TT on 74 pins; port skew 88.8 ps on 1 port register
   OPEN   electrical  238 slew pins at SS (worst 680.9 ps); 9,209 ports without a buffer
   OPEN   levels, goals (the bank's open items; the copy workload's 470 fills)

What it decided
---------------

- This is the top's layout of record. Routing, DRC and LVS are closed at the top.
- Hold is now the top's largest miss. It needs a hold repair on the routed wires: the ECO stage (``make top-eco``) does that and routes again, but it was started too late in this pass to finish, and it has not run in its present form.
