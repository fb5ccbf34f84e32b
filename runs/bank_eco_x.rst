ECO that routes only its changed nets (bank_eco_x, trial)
=========================================================

A trial of the bank's ECO on a copy of bank_route_u (-89.0 ps extracted), kept on a side branch and not in the flow. It changes three things against ``flow/bank/eco.tcl``:

- Extraction runs in a session of its own that writes only the SPEF, so the repair session reads the router's wires untouched.
- Only the nets that the repair changes are unwired. A cell whose threshold swap keeps its layout stays locked, and its wires are put back after the incremental global route, which drops them (158 of 158 in the run).
- Before the closing figure, the nets that the repair changed are estimated on placement wires, and the extraction is read again over every other net.

.. list-table::
   :header-rows: 1

   * - 
     - setup WNS (ps)
     - hold WNS (ps)
     - cells changed
     - nets unwired
   * - bank_eco_u round 1 (flow)
     - +5.4 repair, -93.9 rerouted
     - +3.1
     - 336
     - 49,909
   * - trial, first run, repair's own view
     - +5.4, and -36.3 with the changed nets estimated
     - +3.1
     - 167 and 169 swaps
     - 209
   * - trial, second run, after legalization
     - +3.4
     - -0.2
     - 155 and 59 swaps
     - 169

The first run shows why the flow's rounds do not converge. The repair saw no wire on the nets it made, and the worst path then ran through a BUFx2 that ``repair_design`` had inserted, driving 30.9 fF at 205 ps of slew. On estimated wires the same database read -36.3 ps.

The route of the second run stopped after 51 minutes, 20% into its first iteration, on an untouched scan-enable pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_misses.g_spill\[0\].g_pair\[3\].data_pair\[57\]$_DFF_P_/SE does not have access point

For a net that keeps its wires, the router finds each pin from the wire's end inside a routing window and stops when none of the pin's access points lie in that window. The SE and SI pins of SDFHx1 carry a long M2 strap, and the original route joined some wires to it away from the access points. A probe of the routed bank before the route listed 475 nets whose wire ends on a pin shape in another window than the pin's access point, 298 of them scan-enable leaves, the stopped net among them. The router's memory does not fall with the number of nets to route (17.3 GB at 4 threads against 21.8 GB for the whole bank at 8).

Not done: unwiring those 475 nets before the route, the route itself, and a fresh extraction of its result. The hold margin of 3 ps did not cover the cells that legalization moved.
