Top ECO trials on the route of top_route_f (top_eco_g)
======================================================

Two runs of the top's new ECO stage (``flow/top/eco.tcl``) on a copy of top_route_f's routed database, in build/top_g, with the bank's views of bank_signoff_o (the bank after its first ECO round). Both were stopped after the repair, before the detailed route, because the repair's result could not stand.

What the stage does
-------------------

It extracts the routed top and measures each bank's registers (its clock pin plus the latency in its view) against the mean clock of the top's registers, without derates, at SS and at FF. The banks can only be made later, so the top's register tree is delayed by the latest bank's lead and each bank by what it then lacks, with chains of BUFx16f of the three thresholds. It then repairs design rules, setup by cell changes, and hold, legalizes, and routes every net again along its guides.

Measured lateness
-----------------

.. code-block:: text

   eco before repair: setup WNS -39.6 ps, TNS -547.6 ps, hold WNS -155.4 ps (extracted)
   bank   late at SS   late at FF   (ps, bank registers after the top's)
   0      25.0         36.0
   1      25.4         36.3
   2      54.0         59.8
   3      63.1         67.5
   4      111.0        110.2
   5      92.7         94.8
   6      72.1         77.6
   7      60.5         67.7

The routed trunk makes the banks late by about the same amount at both corners. A probe of the trunk on the same route (placement estimate against extracted wires, at SS) found each 100 um stage 70 to 90 ps slow where 50 ps were estimated, and the branches to banks 4 and 5 the slowest: the excess is wire delay, which does not scale with the corner. A buffer is 1.5 to 1.8 times slower at SS than at FF, so no chain of them matches both corners: the least error for the root was 134.0 ps at SS and 86.0 ps at FF against a need of 111.0 and 110.2, leaving banks 23 ps early at SS and 24 ps late at FF.

Repair
------

.. code-block:: text

   first run, hold repair with the straight inputs:    8,002 endpoints, 8,740 hold buffers
                                                        setup WNS -87.1 ps, hold WNS -27.0 ps, cell area 7782.2 um2
   second run, straight inputs left to the banks:      4,311 endpoints, 5,055 hold buffers
                                                        setup WNS -87.1 ps, hold WNS -54.9 ps, cell area 7406.2 um2

Either way the top's cells would pass the size check's 45,000 (42,666 before the ECO), setup got worse and hold was not met.

What it decided
---------------

- Matching the banks after routing with delay buffers cannot work while the trunk's excess delay is wire delay. The trunk's stages are cut from 100 um to 50 um (``flow/top/cts.tcl``), so that buffers make most of its delay and its estimate errs less, and the next pass is judged before any ECO.
- The inputs that run straight to the banks stay out of the top's hold repair.
- The ECO stage is kept in the flow, with these results written into its comments.
