Bank setup misses by class (bank_eco_p2)
========================================

We read the 100 worst setup endpoints of the routed and extracted bank bank_eco_p2 at SS (its final database and SPEF, one path per endpoint) and grouped them by start and end register. Logic depth counts cell arcs, cell and wire are the path's cell and wire delay, fanout is the largest on the path, and launch and capture are the clock arrivals at the start and end registers.

.. list-table::
   :header-rows: 1

   * - paths
     - worst (ps)
     - start
     - end
     - depth
     - cell (ps)
     - wire (ps)
     - fanout
     - launch / capture (ps)
   * - 11
     - -37.9
     - ``u_control.s2_bypass``
     - ``u_data.g_slice[*].u_data.u_macro/raddr_in``
     - 15
     - 554
     - 120
     - 71
     - 435 / 373
   * - 36
     - -9.8
     - ``u_ports.read_address``
     - ``u_data.s3_data``
     - 18
     - 643
     - 97
     - 31
     - 455 / 446
   * - 25
     - -7.1
     - ``u_control.s2_address``
     - ``u_replay.address``
     - 18
     - 700
     - 98
     - 38
     - 437 / 436
   * - 15
     - -5.4
     - ``fill_entry``
     - ``u_data.g_s2[*].s2_data_pair``
     - 13
     - 565
     - 175
     - 58
     - 444 / 421
   * - 13
     - -6.3 to -2.1
     - ``u_ports`` and ``u_control`` addresses
     - ``u_lanes.s2_lanes``, ``u_replay.tag`` and ``u_replay.mask``
     - 13 to 17
     - 610 to 700
     - 99 to 118
     - 36 to 59
     - 437 to 455 / 422 to 430

The worst class pays 62 ps of clock skew: the data register files are clocked that much before ``s2_bypass``, because the tree stage pulled them early for their input hold, and the bypass select fans out to 71 loads across the 107 um macro row. The other classes have no skew to speak of and miss by under 10 ps on deep logic (13 to 18 cells).

What was not done: the fixes. The two ways to the worst class are a copy of the bypass register for each pair of register files, and a tree that balances the register files against their logic on routed wires. The bank rebuilt with the fitted wire figures (bank_s, global route -29.4 ps against -88.8 ps in bank_grt_m) had not been read by class when this was written.
