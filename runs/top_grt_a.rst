First global route of the top
=============================

This run took the tree of top_cts_b through ``flow/top/grt.tcl`` on 6 threads, with the bank's early views. The router cleared its overflow in 18 extra rounds and ended with none:

.. code-block:: text

   M2             1555633        491792           31.61%             0 /  0 /  0
   M4             1477506        513079           34.73%             0 /  0 /  0
   M6              905142        329843           36.44%             0 /  0 /  0
   Total          8177215       1767255           21.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1115589 um
   grt before repair: setup WNS -399.7 ps, TNS -42129.0 ps, hold WNS -253.8 ps, cell area 7019.0 um2
   grt: setup WNS -231.8 ps, TNS -770.0 ps, hold WNS -253.8 ps, cell area 7082.1 um2

What we found
-------------

The tree stage matched the banks to the top's registers within 5 ps on placement estimates, and the routes undid it. The trunk's first branch, from the node above the clk port to its two neighbours 93 um away, went on M2 for 129 of its 186 um where it crosses the crowded centre of the band. Its next stage took 122 ps against 46 estimated. The bank pins came out at 533 to 573 ps at SS instead of 387. Each bank's registers were then clocked 20 to 93 ps after the top's registers on its ports at SS, and 48 to 106 ps after them at FF (``report_bank_clocks``, where the tree stage had them up to 29 ps before at SS):

.. code-block:: text

   clock: g_bank[4].u_bank at 874.6 ps slow, 558.8 ps fast; its 1021 port registers at 781.7 (769.9 to 832.7) slow, 452.7 fast

Repair left five endpoints short:

- ``u_registers.ready_seen[0]`` (-231.8 ps) and ``ready_seen[7]`` (-104.3 ps). ``rd_req_ready`` leaves the outer banks on their north edge, runs down the 10 um channel, where no row can hold a buffer, and then 490 um to the centre. The bank's output arc takes 564 ps into the 49 fF of that wire.
- ``g_bank[0].u_bank/dn_release_owner[0]`` (-89.5 ps), the merged station register that drives banks 0 and 7. The CKINVDCx20 at its output drives 204 fF, 817 ps of wire to bank 0.
- The clock gate enables of the slices of bank 7 (-42.9 ps) and two of their data registers (-30.9 ps).

The hold figure is at the operand pins of bank 4, where the bank's clock is now late. Hold was not repaired at this stage. On global-route parasitics, 8,330 endpoints miss hold:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - inputs straight to bank pins
     - 4,992
     - -253.8
   * - top's registers to bank pins
     - 1,940
     - -124.8
   * - top's registers to top's registers, mostly scan hops
     - 1,389
     - -57.2
   * - inputs to top's registers
     - 9
     - -23.0

Matching again after global route
---------------------------------

A second run (top_grt_b, kept as ``build/top_h/scratch/grt_v2``) matched the branches again on global-route parasitics before repair, with the delay mix of the tree stage:

.. code-block:: text

   clock: bank and top registers, routed 66.6 ps apart at SS and 70.8 at FF, -17.7 and 22.2 after 4 delay buffers
   grt after matching: setup WNS -487.6 ps, TNS -14527.7 ps, hold WNS -170.3 ps, cell area 7020.3 um2
   [ERROR EST-0104] inconsistent parasitics state

The routed skew is almost the same at both corners, so it is wire delay, and no mix of buffers, which grow 1.5 to 1.75 times from FF to SS, can match it at both. Four buffers left the banks 17.7 ps early at SS and 22.2 ps late at FF, setup got worse, and repair then stopped on the parasitics left by the incremental routes.

Decision
--------

The matching after global route was taken out again. The trunk must be kept on the clock layers (M4 to M7) through the centre, as the M5 estimate of the tree stage assumes, and that is open. The database of top_grt_a went on to detailed route as it is.

Not checked: whether hold repair after global route or on the routed top can mend the top's own misses without crowding the band.
