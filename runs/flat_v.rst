Flat timing of top_route_v with bank_eco_u (flat_v)
===================================================

We timed the routed top and eight copies of the routed bank as one netlist (``make flat-timing CHECKS_BUILD=build/checks_v``, one sta session a corner, the flow's SPEF of each level). The 72 unannotated drivers are unused input ports. The check fails at both corners.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - across a bank boundary, register to register (setup / hold, ps)
   * - SS
     - -280.8
     - -55.7
     - -280.8 / -4.2
   * - FF
     - +41.6
     - -56.9
     - +54.9 / -47.7

Setup at SS
-----------

The worst path runs from ``g_bank[7].u_station.beyond_over[1]`` through a BUFx5 in the band and 407 um of wire into the bank's ``dn_over[1]`` pin, whose first cell inside the bank is a hold buffer:

.. code-block:: text

   place14566/Y (BUFx5_ASAP7_75t_L)         87.8 fF    47.0   54.4  1074.9
   g_bank[7].u_bank/dn_over[1]                      1189.9  397.9  1472.8
   top on the view:  library setup time 165.3, slack +108.2 ps
   flat:             hold6358 (HB4xp67) 464.5 ps at 1,190 ps input slew, slack -280.8 ps

The bank's timing view holds scalar setup and hold values, taken with an ideal edge at each pin, and its pins had no slew limit. Neither the top's repair nor its sign-off saw the 1,190 ps edge. The views now give every bank input a max_transition of 60 ps (flow/bank/views.tcl). On this layout 1,713 bank pins are over that limit, 1,494 of them ``dn_fill_data`` pins driven straight from the stations' registers, and 141 are over the 320 ps of the specification. The next top's repair buffers them. The limit keeps the view's error small but not zero, since each pin's first cell still sees up to 60 ps where the view assumed none.

Hold
----

At SS the worst hold is the straight operand input ``rd_req_line[9]`` into bank 0 (-55.7 ps flat), the class that top_route_v reported at -57.3 ps on the views. At FF the worst register-to-register hold runs from bank 0's ``u_misses.up_wr_data[176]`` into ``g_bank[0].u_station.u_slice.out_data[221]``. It reads -47.7 ps flat and -42.0 ps on the view, so the view is 5.7 ps optimistic here. The bank's register is clocked at 539.5 ps and the station's at 740.0 ps at FF, while the tree stage had matched every group to 562.4 ps at FF or earlier. Where the station's clock gained that delay after the tree stage was not traced.

Not done
--------

The shift mode was not timed flat. The view's error was read on the two paths above only, not over all the bank's ports.
