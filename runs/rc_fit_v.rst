RC fit with vias (rc_fit_v)
===========================

The layer fit of ``scripts/rc_fit.tcl`` was made again on the bank of record, bank_eco_u (``build/bank/final.odb``), now with a fitted via resistance for the estimates. Flow commit ``d4e03a5``.

Cause
-----

On bank_route_u global route was 6.53% faster than extraction on 998 of the 1,000 worst paths, with a spread of 0.51%, although a new layer fit gave the same per-layer values. We timed the worst register path of that route both ways. Almost the whole gap sits on one net:

.. code-block:: text

   extracted:    place3755/Y (BUFx24, fanout 60, 65.2 fF) -> place3742/A   slew 424.8 ps, wire 141.2 ps
   global route: place3755/Y (BUFx24, fanout 60, 68.5 fF) -> place3742/A   slew 274.2 ps, wire  91.0 ps
   slack -89.0 ps extracted, -21.3 ps global route

The estimate's capacitance on the nets of the worst paths is 4.9% above extraction, and its length is longer than the router's (233.7 um against 186.4 um on this net), so neither length nor C explains it. The extracted net holds 351 vias on 186 um (11.3 kohm, 6.0 kohm of it in vias at the platform's 17.2 ohm), most of them at pin access, which global route does not hold. Scaling the estimate's vias moved this path's arrival by about 30 ps per multiple of the platform's values. Most of the 1,000 worst paths pass through a few such nets, so the error looked uniform.

Fix
---

The fit now also fits one factor on the platform's via resistances, on the wire delays of the wire arcs along the 1,000 worst extracted paths: two global-route estimates (factor 1 and 3) give a linear fit and a third checks it. The fitted file carries the scaled vias. The per-layer values stay within 2.5% of the previous table.

.. code-block:: text

   vias for estimates: factor 3.07 on the platform's values, fitted on 817 wire arcs of the 1,000 worst paths;
   wire delay on them 10566 ps extracted, 7361 ps estimated with the platform's vias, 10464 ps with the factor

Correlation on bank_eco_u (``scripts/rc_correlation.tcl``, its extraction):

.. list-table::
   :header-rows: 1

   * - table
     - mean
     - deviation
     - largest
     - beyond 5%
     - worst slack, extracted / global route (ps)
   * - previous (fitted on bank_eco_p2)
     - -3.97%
     - 0.62%
     - -7.97%
     - 35 of 1,000
     - -36.1 / -5.7
   * - with the via factor
     - +2.53%
     - 0.70%
     - +4.34%
     - 0 of 1,000
     - -36.1 / -66.0

Not yet shown
-------------

The factor was fitted on the database it is checked on. A bank built with the new table from placement is the real test: its global route must predict its own route within 5%.
