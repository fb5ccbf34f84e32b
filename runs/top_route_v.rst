Top routed on the bank of record (top_route_v)
==============================================

The top was built from its synthesized netlist to GDS on the views of bank_eco_u (one corner a session), with the spine, group matching and bank-output taps of the flow at commit ``e88eb4d`` (``make top-gds``, stages at 10 threads). It is the first top routed on this flow. Its ECO stayed out of the chain, so the final stage reads the route. No sign-off run was made on it.

.. code-block:: text

   place: setup WNS 124.0 ps, TNS 0.0 ps, hold WNS 28.2 ps, cell area 6046.3 um2
   cts: spine of 54 buffers, 12 stages and 525.3 um from the port to each of 9 taps
   cts: groups, final: 47 groups from 757.0 to 863.9 ps at SS, latest 562.4 ps at FF
   cts: setup WNS -9.0 ps, TNS -16.9 ps, hold WNS -18.7 ps, cell area 7083.6 um2
   grt: setup WNS -60.8 ps, TNS -1780.7 ps, hold WNS -57.2 ps (0 overflow)
   route: 28,301 / 4,939 / 3,875 / 200 / 31 / 15 markers, 3 h 42 min beside other runs, peak 18.7 GB
   final, slow corner: setup WNS -77.7 ps, TNS -4414.1 ps, hold WNS -57.3 ps
   final, fast corner: setup WNS 200.2 ps, TNS 0.0 ps, hold WNS -59.4 ps

The picture shows the eight banks, the band and the router's 15 markers.

Setup
-----

The worst class runs from ``u_arbiter.u_west.count[1]`` through three placement buffers in series (fanouts 42, 54 and 84) into the arbiter's ``skid`` register, with a 125.8 ps hold cell (HB4xp67) on its last net. The launch is clocked at 916.5 ps and the capture at 787.3 ps, so the path also pays 129 ps of skew inside the centre's own tree.

Hold
----

The worst hold misses are the straight operand inputs into the banks, for example ``rd_req_line[9]`` into ``g_bank[0]`` (-57.3 ps at SS). The input delay counts from the mean register arrival (769.4 ps), while the bank's timing view asks for 245.2 ps of hold after its clock pin (579.7 ps). Bank 0's port registers arrive at 997.4 ps on average (891.7 to 1071.1), later than those of the other banks (882.7 to 941.0 ps).

Not done
--------

The top's sign-off run, flat timing, IR drop, electrical checks, scan shift and the top's stage margins on this layout were not run in this pass. The 15 markers were not read.
