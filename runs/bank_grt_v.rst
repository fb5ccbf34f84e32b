Bank to global route with the via factor (bank_grt_v, bank_grt_w)
=================================================================

Two banks were built from the floorplan of bank_eco_u (frozen RTL, commit ``62fdabe``) through global route, to see what the via factor of rc_fit_v changes before routing. bank_v uses the committed table of commit ``d4e03a5`` at 8 threads. bank_w is a trial at 4 threads with one more change, not committed: the signal and clock averages that placement and the clock tree estimate with kept the vias (47.6 and 50.8 ohm/um against 25.0 and 25.9), since those estimates hold no vias at all.

.. list-table::
   :header-rows: 1

   * - stage (setup WNS / hold WNS, ps)
     - bank_u (previous table)
     - bank_v (via factor)
     - bank_w (via factor, averages with vias)
   * - place
     - -32.2 / -7.4
     - -30.5 / -7.4
     - -60.8 / -7.4
   * - cts
     - +3.0 / +6.5
     - -30.1 / +8.5
     - -63.4 / +7.4
   * - grt before repair
     - -98.2 / -12.5
     - -161.4 / -26.6
     - -128.5 / -54.2
   * - grt
     - -31.1 / -0.1
     - -79.3 / 0.0
     - -100.0 / -9.0
   * - route, extracted
     - -89.0 / -4.4
     - not routed
     - not routed

With the via factor, global route now reads -79.3 ps where bank_u's read -31.1 ps and routed to -89.0 ps, which is what the correlation of rc_fit_v predicts. The route of bank_v was started and killed by the kernel's out-of-memory handler at 10% of its first iteration, while an ECO trial's route and the top's route shared the machine. It was not run again, so the correlation on a bank built with the table is still not measured.

bank_w was worse at every stage. Its register tree came out 55 ps later (475.0 ps against 419.5 ps at SS) and its placement repair had more to fix, and the global-route repair left -100.0 ps. The averages with vias were therefore not committed.

Worst path at global route (bank_v)
-----------------------------------

The repair at global route cannot mend the worst class. It runs from ``u_control.s2_address[18]`` through the tag compare and the hit-way select into ``u_data.g_slice[3].u_data.u_macro/raddr_in[6]``. The launching register is clocked at 479.9 ps, 60 ps after the register mean, and the register file at 309.3 ps, so the path pays 170 ps of skew:

.. code-block:: text

   479.9 ^ u_control.s2_address[18]$_DFFE_PP_/CLK   (leaf clkbuf_leaf_218_clk_regs, 5 levels under 6 delay buffers)
  1251.6 v u_data.g_slice[3].u_data.u_macro/raddr_in[6]
  1252.3 ^ u_data.g_slice[3].u_data.u_macro/rclk      (macro_clk_buffer_3 under its own tap)
   -79.3   slack (VIOLATED)

The tree was balanced on placement estimates, on which the register file taps came 61.3 ps ahead of the register mean as intended. On the global-route estimates the register tree's levels cost 40 to 60 ps each, and the gap grows to about 110 ps at the mean. This is the class of item 3 (the tree built and balanced on wires it does not get), and it is not fixed.
