Bank ECO that routes only the changed nets (bank_eco_r1, bank_eco_r2, not adopted)
==================================================================================

The bank's ECO repairs on the extracted wires of the route and then destroys the wires of every signal net, so that the detailed router routes the whole bank again along the guides. That second route changes wires that the repair never saw. In bank_eco_p the repair reached -12.2 ps and the rerouted bank read -71.1 ps; in bank_eco_p2 the repair reached -0.8 ps and sign-off read -37.9 ps. We tried to route only the nets that the repair changes and keep the router's wires on all others.

Cause of the earlier failure
----------------------------

bank_eco_m had tried the same and stopped on 9,573 nets, most of them untouched, whose wires missed a pin. We read the route of bank_route_p in a scratch session and compared each net's wire before and after ``extract_parasitics``. Extraction rewrites the wire of every net (49,942 of 49,942): ``_00000_``, for one, went from 251 wire words to 119. This is the likely cause of bank_eco_m's broken nets, since the router then read those rewritten wires.

A copy of each wire taken before extraction (``odb::dbWire_create`` on the block, ``append``) and attached to its net after ``read_spef`` gave back all of them: in the same probe, none of the 49,942 differed in length or in shape count.

What was run
------------

The test stage copied the wires around extraction as above, repaired with a setup margin of 5 ps and a hold margin of 3 ps, destroyed the wires of the changed nets only, ran ``global_route -end_incremental`` and then ``detailed_route``. Where the router stopped on a pin without an access point (DRT-1231), the stage destroyed the wires of the net that the message names and ran the router again in the same session. The stage ran on 4 threads.

- bank_eco_r1 started from the route of bank_route_p, which bank_eco_p also used. It changed 558 cells and 1,384 nets and unwired 1,246. The router stopped on one scan-enable pin in its first try and on four in its second, and every try ran pin access again (7 minutes). We stopped it at the start of the third try, when 8 GB were left beside another route of the bank.
- bank_eco_r2 started from the route in build/bank_s (2 markers after seven iterations) and ran through make (``make -f flow/flow.mk BANK=build/bank_eco_x BANK_THREADS=4 -o ...upstream files... build/bank_eco_x/9_eco.odb``). Its later tries kept the first try's pin access (``-no_pin_access``).

.. code-block:: text

   eco before repair: setup WNS -64.1 ps, TNS -39912.4 ps, hold WNS -1.8 ps, cell area 8254.5 um2
   eco after repair: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 3.3 ps, cell area 8268.8 um2
   eco: 223 cells new, moved or changed; 527 nets changed; 427 nets unwired
   [ERROR DRT-1231] Pin u_lanes.g_line\[27\].stored\[10\]$_DFF_P_/SE does not have access point
   eco: route try 1 stopped (DRT-1231) on 1 nets, 1 of them unwired: scan_en_leaf_1_3
   eco: route try 2 stopped (DRT-1231) on 1 nets, 1 of them unwired: scan_en_leaf_4_2
   eco: route try 3 stopped (DRT-1231) on 2 nets, 2 of them unwired: scan_en_leaf_5_16 scan_en_leaf_6_18
   markers by iteration (try 4): 11,051 5,468 5,209 5,052 5,040 ... 5,040 (iteration 19)
   eco: route took 51.9 min in 4 tries

Each try stopped at a later point of the first iteration (20%, 50% and 70%), and try 4 ran through. The markers then stayed at 5,040 from the fifth to the twentieth iteration. We compared the result with the route: 49,408 nets kept their wires, 481 had other wires and 100 were new. Most markers lie between a changed or new net and an untouched net or a supply net:

.. code-block:: text

   Short            changed - untouched  1,097    new - untouched  632    changed - supply  287
   EOL keep-out     changed - untouched    843    new - untouched  315
   Metal spacing    changed - supply       225    changed - untouched  106

Beyond the 431 nets it was given, the router rerouted about 50 to clear them. The marker count also grew by about 1,786 each time the first iteration passed 30% (1,783 in try 2, 3,569 in try 3). Shapes left over from the stopped tries in the router's memory are one possible cause. The other is a router that treats the kept wires as fixed. These runs cannot tell the two apart.

Against the whole reroute
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_eco_p (round 1)
     - bank_eco_p2 (round 2)
     - bank_eco_r2 (one round)
   * - Repair's own setup / hold
     - -12.2 / 0.0 ps
     - -0.8 / 0.2 ps
     - +5.4 / +3.3 ps
   * - Extracted setup / hold after the round
     - -71.1 / -8.2 ps
     - -37.9 / -0.0 ps
     - -62.5 / -10.2 ps (with 5,040 markers)
   * - Nets unwired
     - 49,942
     - 50,052
     - 431
   * - Nets with other wires than before
     - 30,973
     - 30,025
     - 481, and 100 new
   * - Router markers at the end
     - 0
     - 0
     - 5,040
   * - Detailed route
     - 42.2 min, 10 threads
     - 33.6 min, 10 threads
     - 51.9 min, 4 threads, 4 tries
   * - Router's peak memory
     - 22.8 GB
     - 22.5 GB
     - 20.8 GB

The extracted figures of bank_eco_p are those that bank_eco_p2's repair saw before it started. Those of bank_eco_r2 come from the final stage run on its database (``final.tcl`` with ``BANK_BUILD`` at a folder where 10_eco.odb is the first round's result). With over two thousand shorts in the database, they measure nothing that sign-off would. The two columns on the left also start from another route.

What it decided
---------------

- The ECO keeps the whole reroute, and the chain keeps its two rounds. Whether one round would converge is not known, since no round routed clean.
- The stage runs on the thread count that make gives it (``BANK_THREADS``), repair and router alike, where the router had a fixed 10.
- The repair keeps 5 ps of setup margin and 3 ps of hold margin. In bank_eco_r1 the worst hold endpoint after repair was a register-file write-data pin (``u_data.g_slice[2].u_data.u_macro/wdata_in[43]``, 3.1 ps), the kind of pin on which sign-off had read -0.05 ps. In bank_eco_r2 it was a scan input at 3.3 ps.
- A next try should run the router again in a fresh session after a DRT-1231 stop, from a database written before the first try, so that nothing of a stopped try remains.

Not checked
-----------

- No sign-off run was made on either round, and the whole-reroute ECO has not run with the new margins or on 8 threads.
- bank_eco_r1 did not finish, so the route of bank_route_p has no incremental result.
- The router prints nets whose wires miss a pin only on standard output, not in its log. The test stage read them from a copy of that output, but no such stop occurred.
