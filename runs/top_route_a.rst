First detailed route of the top
===============================

This run took the layout of top_grt_a (0 overflow, setup -231.8 ps at global route) into ``flow/top/route.tcl`` on 5 threads, with no cap on the router's iterations. Its timing was not nearly met, but the route's time and markers were needed to plan the next round, so it was started while the trunk was being looked at. The fill stage placed 134,986 filler and decap cells. Pin access and track assignment took 11 minutes, and the first iteration went on as follows:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 1584 violations.
       Completing 20% with 4639 violations.
       Completing 30% with 6394 violations.
       Completing 40% with 8258 violations.
       Completing 50% with 12187 violations.
       Completing 60% with 14397 violations.

That is the pace of an earlier trial of this floorplan, whose first iteration took 81 minutes on 4 threads and ended with 26,456 markers, most of them end-of-line keep-outs and shorts on M2.

``TOP_ROUTE_ITERATIONS`` gives the number of iterations the router runs. ``detailed_route -droute_end_iter N`` names the last iteration, counted from 0, and so runs N + 1 of them: on a small test block, 0 ran one iteration, 1 ran two and 2 ran three. ``flow/top/route.tcl`` therefore passes one less.

The first iteration reached 70% with 15,929 markers and was stopped there, about an hour in, so that the work could be landed. Not done: the end of the route, extraction, GDS and the whole sign-off run. The database under route carries the old names of the trunk's nets, which stop the Yosys-based checks, and needs them renamed (as in top_signoff_grt) before sign-off.
