Stage margins of the top (top_margins_v)
========================================

We derived the top's stage margins for the first time, from top_route_v (``make stage-margins-derive-top RC_TOP=build/rc_top_v``). Each stage's endpoint slacks are taken on that stage's own estimates, and the routed slacks on the final stage's extraction. For the 1,000 worst routed endpoints, the loss is the stage slack minus the routed slack.

.. code-block:: text

   stage   check  endpoints  missing  largest loss  mean loss  margin
   place   setup       1000        0        +413.8     +196.5     415
   cts     setup       1000        0        +249.1      +81.0     250
   cts     hold        1000        0         +72.7      +36.8      75
   grt     setup       1000        0         +62.4       +2.2      65
   grt     hold        1000        0         +13.0       +0.1      15

The margins are now in flow/margins.txt, and ``make stage-margins`` checks the top against them. top_route_v misses all five (place +124.0 ps against 415, tree -9.0 against 250, global route -60.8 against 65, hold -18.7 and -57.2 against 75 and 15).

The placement and tree margins are too large for any placement to meet. The top's placement is timed with ideal clocks, and the tree stage then sets every register's clock through the spine, the group matching and their delay buffers, so the mean loss from placement is 196.5 ps. The global-route margin is usable: its mean loss is 2.2 ps and a few paths set it. The top's estimates were made with the table of commit ``bc88181`` (platform vias); they will be derived again from a top built with the table fitted on top_route_v.
