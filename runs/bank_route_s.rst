Bank with the fitted wire figures (bank_place_s to bank_route_s)
================================================================

The bank was built again from the frozen RTL (commit ``62fdabe``) with the flow of commit ``bc88181``, in which every estimate of the bank sources flow/rc/pool_bank.tcl, fitted to the extraction of bank_eco_p2. Before it, placement, the tree, global route and every repair estimated wires with the platform's figures (51.4 ohm/um for every clock wire, 46.2 ohm/um on M2). Stages on 8 threads, as bank_place_m to bank_route_m, which is the same flow with the platform's figures.

.. code-block:: text

   place: setup WNS -32.2 ps, TNS -1068.0 ps, hold WNS -7.4 ps, cell area 7385.9 um2
   cts: setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 6.1 ps, cell area 8249.8 um2
   grt before repair: setup WNS -170.3 ps, TNS -37258.8 ps, hold WNS -8.2 ps
   grt: setup WNS -29.4 ps, TNS -6431.1 ps, hold WNS -1.4 ps, cell area 8254.5 um2
   route: 2 markers after the capped iterations, 34 min, peak 20.9 GB
   route extracted (OpenRCX, both corners): setup WNS -64.1 ps, TNS -39912.4 ps, hold WNS -1.8 ps

.. list-table::
   :header-rows: 1

   * - stage
     - platform figures (bank_*_m), WNS / TNS (ps)
     - fitted figures (bank_*_s), WNS / TNS (ps)
   * - placement
     - -73.7 / -43,700.9
     - -32.2 / -1,068.0
   * - clock tree
     - -23.5 / -2,841.2
     - -1.2 / -1.2
   * - global route
     - -88.8 / -90,278.4
     - -29.4 / -6,431.1
   * - route, extracted
     - -138.6 / -104,934.5
     - -64.1 / -39,912.4
   * - router markers
     - 16
     - 2

With the platform's figures the repairs worked on wires slower than those that the router gives, so they spent their effort on the wrong paths and global route lost 50 ps to extraction. With the fitted figures the routed bank starts its ECO 74.5 ps better, and the loss from global route to extraction is 34.7 ps. The extracted figure above comes from a probe on the routed database (OpenRCX with the kit's rules, the functional constraints, both corners), not from a sign-off run.

Not done here: the ECO, the final stage and a sign-off run of this bank. The stage margins have not been derived again from it.
