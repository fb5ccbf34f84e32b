Bank of record rebuilt with data files at the register mean (bank_z)
====================================================================

bank_z is the bank built from an empty build folder by ``make bank BANK_THREADS=8`` on the flow of commit ``4101034`` (frozen RTL of commit ``62fdabe``): the global-route repair with 200 passes and the tree that clocks the data register files at the register mean from a buffer at the tap's driver (runs/bank_grt_z.rst). It is the first bank of record built with the fitted wire table in every estimate, the platform's vias restored before every extraction, and views with the 60 ps input limit.

Stages
------

Setup WNS / TNS / hold WNS at SS, in ps, each from the stage's own closing report; the route and the ECO rounds are timed on the OpenRCX extraction of their database.

.. list-table::
   :header-rows: 1

   * - stage
     - bank_z
     - bank of record before (bank_eco_u)
   * - place
     - -30.5 / -8,753.3 / -7.4
     - -32.2 / n.a. / -7.4
   * - tree
     - -23.2 / -213.5 / +6.6
     - +3.0 / n.a. / +6.5
   * - global route
     - -38.5 / -2,449.3 / -14.4
     - -31.1 / n.a. / -0.1
   * - route, extracted (5 markers, 32 min, peak 21.1 GB)
     - -49.2 / -3,226.8 / -5.8
     - -89.0 / n.a. / -4.4
   * - ECO round 1: repair's own view, then its reroute (0 markers, 37 min)
     - +5.4 / 0.0 / +3.2, then -24.1 / -515.1 / +2.7
     - then -93.9
   * - ECO round 2
     - +5.1 / 0.0 / +3.3, then -24.6 / -1,965.6 / +1.2 (0 markers, 38 min)
     - then -36.1

The final stage reads the second round's database and extracts it again (-24.6 / -1,965.6 / +1.2). The whole chain from the tree stage to the views took 2 h 10 min at 8 threads, beside other runs; each ECO round is a full reroute of about 37 minutes at a peak of 21.8 GB.

The gap from global route to the extracted route is 10.7 ps, where bank_v (the first bank with the via factor) had 14.0 ps and bank_u 57.9 ps.
