Bank ECO on the route of bank_route_m (bank_eco_m)
==================================================

Runs of ``flow/bank/eco.tcl`` on the routed database of bank_route_m, in its own build folder, on 8 threads with the router's pinned 10, beside the top's router. The first three failed in the detailed route and the fourth routed clean; the final stage still reads the route, and nothing of this stage is in sign-off yet.

Repair
------

.. code-block:: text

   eco before repair: setup WNS -138.6 ps, TNS -104934.5 ps, hold WNS -5.0 ps, cell area 8254.0 um2
   repair_design: 11 buffers in 10 nets
   port buffers: 6 inputs
   setup repair: 556 cells resized (114 up, 442 by threshold)
   hold repair: 14 endpoints, 14 buffers
   eco after repair: setup WNS -12.2 ps, TNS -32.6 ps, hold WNS 0.0 ps, cell area 8262.2 um2
   legalization: 47,881 unchanged cells locked; 492 cells new, moved or changed; 1,270 nets to route again

As in bank_eco_j, the setup figures are those that the repair sees: extracted wires on the nets it did not touch, none on the nets it changed.

The first run buffered 902 inputs, since the stage took only BUF cells as port buffers and most inputs now meet a delay cell of the hold repair first; sign-off counts those as buffers and lists five inputs without one. The stage now counts the HB delay cells too (commit ``36e6199``) and buffered six inputs in the second run.

Failures
--------

- First run: the operating system stopped the router for memory (22.5 GB) while the bank's sign-off run and the top's router ran beside it.
- Second run: the router reported 9,573 nets whose guides do not reach a pin ("pin not visited"), ``u_ports.u_write_gate.gated_clk`` and ``scan_out[3]`` among them, and ended with ``checkConnectivity break, net scan_out[3]`` and a segmentation fault. The stage destroyed the wires of the changed nets only after ``global_route -end_incremental``, and found none left to destroy (0 of 1,270).
- Third run, with the wires of the changed nets destroyed before ``-end_incremental`` (1,239 of 1,270 had wires then): the same failure, 9,633 nets whose guides reach no pin and broken nets such as ``scan_en_leaf_0_44`` and ``scan_out[1]``. Most of those nets were not touched by the ECO, so the order was not the cause.

The stage now destroys the wires of every signal net before ``-end_incremental`` and keeps all guides, so that the detailed router routes the whole bank again along them (the whole route took 36 minutes in bank_route_m). A fourth run with that change (bank_eco_m4) routed clean:

.. code-block:: text

   eco: 492 cells new, moved or changed; 1,270 nets changed; 49,942 nets unwired
   iteration   0       1      2      3    4   5
   markers     27,940  6,478  5,280  316  26  0
   route: 34 min on 10 threads, peak 22.6 GB
   extracted (final stage on a copy): setup WNS -77.7 ps, TNS -4690.2 ps, hold WNS -0.0 ps, cell area 8262.2 um2

Extracted, setup is -77.7 ps where the repair saw -12.2 ps, since the repair did not see wires on the nets it changed and every net has new wires now; the worst path runs from ``u_ports.write_address[3]`` into ``u_lanes.s2_lanes[20]``. Against bank_route_m it gains 60.9 ps of WNS, 100,245 ps of TNS and 5 ps of hold, with no router marker. It has not been through sign-off, GDS or views.

What it decided
---------------

- The ECO stays out of the chain to the final stage; bank_signoff_m stands for the bank.
- The stage routes every net again after the repair, as above, and runs with the machine's memory to itself.
