Top rebuilt on bank_z's views (top_z)
=====================================

The old build folder was lost with the machine, and top_route_v's databases with it. The top was built again with ``make top-gds TOP_THREADS=8`` on the flow of commit ``4101034`` (the top's scripts unchanged since commit ``06986e6``) and the views of bank_z, one corner a session, with the 60 ps input limit.

Stages
------

Setup WNS / TNS / hold WNS at SS, in ps, from each stage's own closing report.

.. list-table::
   :header-rows: 1

   * - stage
     - top_z (bank_z's views)
     - top_grt_y (bank_eco_u's views, same flow)
     - top_route_v (bank_eco_u's views, flow of ``e88eb4d``)
   * - place
     - +81.7 / 0.0 / +28.0
     - +124.0 / 0.0 / +28.2
     - +124.0 / 0.0 / +28.2
   * - tree
     - -21.2 / -328.2 / -10.2
     - -16.8 / -54.0 / -21.6
     - -9.0 / -16.9 / -18.7
   * - global route before repair
     - -268.3 / -50,165.7 / -126.2
     - -160.6 / n.a. / n.a.
     - n.a.
   * - global route
     - -157.3 / -3,727.7 / -112.3
     - -109.8 / -6,618.3 / -87.8
     - -60.8 / -1,780.7 / -57.2
   * - route
     - stopped for time in its second iteration (29,191 markers after the first, about 25 min an iteration at 8 threads)
     - not routed
     - -77.7 (sign-off)

The tree stage matched its 45 groups to between 778.3 and 847.9 ps at SS (541.0 ps at FF at the latest), on a bank latency of 328.3 ps at SS and 223.1 ps at FF from the view.

At global route the ten worst setup endpoints are bank pins: ``g_bank[1].u_bank/dn_release_owner[5]`` (-157.3 ps) and ``[1]``, ``[2]``, the straight ``wr_req_mask[0]`` input of banks 0, 2, 3, 6 and 7 (-95.9 to -122.1 ps), and then the arbiter's ``nl_req_drop`` (-86.8 ps). The worst hold misses are the station registers of bank 4 (``g_bank[4].u_station.beyond_fill_data[*]``, -102.4 to -112.3 ps). The stage's report of the clock arrivals gives each bank's clock pin at 938.8 to 993.7 ps at SS and the means of its port registers at 1,000.5 to 1,066.4 ps, with bank 0's ranging up to 1,351.7 ps. These were read from the stage's own reports (reports/7_grt_setup.rpt, 7_grt_hold.rpt and the log); the paths were not read in full.

An early top (not a record)
---------------------------

Before bank_z's views existed, a top was built through global route on views written in sessions of their own from the bank's global-route database of trial A in runs/bank_grt_z.rst (register files 50 ps early, before the ECO). Its global route read -539.9 ps, all of it at the bank's ``rd_req_valid`` pins: before the bank's ECO gives each input a port buffer, the view gives that pin 20.3 fF and a hold constraint of 265.6 ps. Views written before the bank's ECO cannot stand in for the final ones at the bank pins.

What was not done
-----------------

- The route of top_z did not finish: it was stopped in its second iteration to land this pass. There is no routed top on bank_z, no sign-off run of top_z and no flat timing of bank_z with top_z.
- No change to the top's flow. The cause of the loss from the tree stage to global route, on bank pins and in bank 4's station hold, was not traced.
