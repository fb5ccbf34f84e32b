ECO that routes only its changed nets, second trial (bank_eco_y)
================================================================

The second trial of the bank's ECO on a copy of bank_route_u (-89.0 ps extracted), on the side branch eco_inc (commit ``da9a64f``) and not in the flow. It starts from bank_eco_x and mends its two faults: the route that stopped on DRT-1231, and a repair that timed its own new nets without wires. The fitted wire table with its via factor sets every estimate.

Pin access
----------

For a net that keeps its wires, the router collects each pin from the wire ends and vias that lie on the pin's shapes inside a routing window of 7 by 7 gcells. It stops on DRT-1231 when none of that pin's access points lie in the same window. The script now lists such nets before the incremental global route and unwires them with the changed ones:

- every wire end and via of a kept net that lies on a pin shape is checked against the windows of the pin's preferred access points (a point on a window's edge counts for both windows);
- a via that lands on M1 exactly at one of the pin's access points is the router's own access and is passed over.

On bank_route_u the list holds 2,139 nets, 299 of them scan-enable leaves, the net of the stopped pin among them. Checking against the preferred access point alone listed 3,574 nets, most of them M1 pins reached at another access point of the same pin, which the router accepts.

With those nets unwired, the route of the first repair (below) went through its first iteration without DRT-1231, where bank_eco_x had stopped at 20% of it. The retry on DRT-1231 in ``flow/bank/eco_route.tcl`` was therefore never exercised.

Estimates of the changed nets
-----------------------------

The repair now runs in rounds. Each round is legalized and globally routed, and its changed nets are then timed on their global routes, every other net on the extraction. The next round starts from that figure until setup and hold both hold (at least 0 ps, with the repair's margins of 5 ps and 3 ps). Three things had to be found on the way:

- ``read_spef`` replaces every parasitic of its corner. The extraction and the estimates are therefore merged into one file per corner, with the estimates scaled from fF and kohm to the extraction's pF and ohm.
- Once a SPEF is read, ``estimate_parasitics -global_routing`` estimates only the nets that the repair changed, and after an incremental route only those routed last. The estimates of earlier rounds are kept in the script. The 2,166 nets unwired only for pin access keep their extracted parasitics.
- Rounds that repaired on placement estimates did not converge. Each saw +5 to +7 ps, and its global routes read -79 to -99 ps. From the second round on, the repair runs on global-route estimates and routes its own changes, and the incremental global route is started only for legalization.

.. list-table::
   :header-rows: 1

   * - round
     - repair's own view, setup / hold (ps)
     - changed nets on global routes, setup / TNS / hold (ps)
   * - 1 (placement estimates)
     - +5.7 / +3.0
     - -98.8 / -51,739.8 / -17.4
   * - 2
     - +5.3 / +3.1
     - -14.3 / -203.7 / +3.1
   * - 3
     - +5.1 / +3.1
     - +0.2 / 0.0 / +3.1

A repair on global routes drops the wires of the nets it touches before the script can copy them, and 511 nets on cells that were only swapped in place were left without wires after the third round. The script now copies every wire before such a round and puts back those that the repair has not changed. Run again with the copies, the rounds gave the same figures and put back 508 and 9 wires. One net (_27101_) still lost its wires and is left to the router. The run took 17.1 min and 3.1 GB.

Route
-----

Only the first repair was routed (the repair with placement estimates in every round, whose closing figure was not valid). The first iteration took 26 min at 4 threads and left 17,258 violations, mostly shorts and spacing on M2 and M3. The next iterations rip up every net in their windows, so from there on the route no longer keeps the wires of the untouched nets. The second iteration took 30 min and left 2,222 violations (663 of them M3 spacing), and the route was stopped there for time. Peak memory was 18.2 GB.

Not done
--------

- The route of the converged repair and its measurement in a fresh session, so there is no routed figure to hold against +0.2 ps, and no marker or antenna result.
- The cause of the 17,258 violations after the first iteration. Until it is found, an ECO route cannot stop after that iteration and keep the untouched wires.
