Bank tree with smaller clusters (bank_cts_n, bank_grt_n)
=========================================================

A trial on the placement of bank_place_m: ``flow/bank/cts.tcl`` with ``-sink_clustering_max_diameter 20`` added to ``clock_tree_synthesis`` (a run-time copy of the script, not committed), then ``flow/bank/grt.tcl`` unchanged, in a build folder of its own on 3 threads. Its aim was the clock-pin slew of bank_signoff_m (99.7 ps at TT against 60 on 79 pins).

The clock-pin slews were read at TT by a probe of ours (every register clock pin's slew, not kept). On bank_route_m the probe gave 79 pins over 60 ps and 99.7 ps at worst, as sign-off did; on its global route, 92 and 108.0 ps; on its tree stage, with placement estimates, none and 58.7 ps.

.. code-block:: text

                                    bank_cts_m / bank_grt_m    bank_cts_n / bank_grt_n (20 um)
   cts                              -23.5 ps, TNS -2841.2      -15.5 ps, TNS -708.0, hold +6.5
   grt                              -88.8 ps, TNS -90278.4     -58.9 ps, TNS -36327.8, hold -0.0
   clock pins over 60 ps, grt       92, worst 108.0 ps         91, worst 208.4 ps
   clock pins over 60 ps, cts       0, worst 58.7 ps           0, worst 58.6 ps

What it decided
---------------

- Smaller clusters alone do not mend the slew: the tree stage's estimate, with clock wires on M5, sees no pin over 60 ps either way, while the router routes leaf nets on the signal layers. The tree has to be built against an estimate of the layers that leaf nets take, or the leaf nets kept on the upper layers.
- The setup gain at global route is noted for the next tree change; it was not routed.
