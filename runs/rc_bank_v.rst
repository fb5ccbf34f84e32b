RC correlation on a bank built with the via factor (rc_bank_v)
==============================================================

bank_v was built from the floorplan of bank_eco_u with the table of rc_fit_v (via factor 3.07) through global route (bank_grt_v) and then routed at 8 threads (``make build/bank_v/8_route.odb``). The route took 1 h 31 min, peaked at 21 GB and left 8 markers. It is the first bank routed with the factor in its estimates, so its correlation is measured on a database that the factor was not fitted on.

Extraction read the scaled vias
-------------------------------

The first fit on bank_v's route gave a via factor of 6.79 and every layer twice the resistance of rc_fit_v (M2 70.5 ohm/um), and the correlation put global route 21.65% faster than extraction. The cause is in the database, not the wires. ``set_layer_rc -via`` writes the via resistance into the database's technology, every stage writes that technology with its database, and OpenRCX takes the via resistances from it:

.. code-block:: text

   build/bank/final.odb     (bank_eco_u)  V1 17.2   V4 11.8    ohm, the platform's values
   build/bank_v/5_place.odb               V1 52.76  V4 36.19   ohm, 3.07 times the platform's
   build/bank_v/8_route.odb               V1 52.76  V4 36.19

The fitted layer values only looked wrong because the fit takes the platform's vias out of each net's resistance. flow/platform_vias.tcl now puts the platform's via resistances back before every extraction (final stages, ECOs, the fit and the hand-off SPEF) and before each final database is written, and the ECOs then read the fitted table again for their estimates. The bank and top of record (bank_eco_u, top_route_v) were built before the factor and carry the platform's values, so their sign-off figures stand. No sign-off run had read a database with the scaled vias.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - rc_fit_v on bank_eco_u (fitted there)
     - rc_bank_v on bank_v (not fitted there)
   * - mean error, global route against extraction
     - +2.53%
     - -3.07%
   * - deviation
     - 0.70%
     - 2.06%
   * - largest
     - +4.34%
     - -7.47%
   * - paths beyond 5% (of 1,000)
     - 0
     - 58
   * - via factor fitted on the run
     - 3.07
     - 3.71
   * - worst setup, global route and extracted
     - 
     - -79.3 ps and -93.3 ps

The layers fitted on bank_v lie within 0.1 ohm/um of rc_fit_v's. The gap between global route and the routed bank fell from 57.9 ps (bank_u, -31.1 against -89.0 ps) to 14.0 ps. The 58 paths beyond 5% all start at ``u_control.s2_bypass`` and end in ``u_data.s3_data``. Their nets carry more vias per um than the average that the factor was fitted on, so the factor of 3.07 falls short on them. The target of 5% on the 1,000 worst paths is not met on an independent run. The table was not fitted again, because a fit on bank_v would again be judged on its own run.
