Top on trial bank views: global route and the bank-output taps (top_grt_pa, top_grt_pb, top_place_pc)
=====================================================================================================

The top's global-route stage of commit ``005081c`` had never run to its end, and the bank of record was still in its ECO. To find the top's faults early, the top was built on trial views of the routed bank before its ECO (bank_route_u: its route database taken as final, extracted, and views written one corner a session by ``make bank-views`` with ``BANK=build/bank_pre``). These views differ from the final ones by the ECO, so none of the figures below is of record. Stages on 6 threads, placement of pc on 4. Synthesis, floorplan, grid and scan were shared.

.. list-table::
   :header-rows: 1

   * - stage
     - top_*_pa (port buffer on rd_req_ready)
     - top_*_pb (tap on 6 of 8)
     - top_*_pc (tap on 8 of 8, ahead of global placement)
   * - placement, setup / hold (ps)
     - +34.0 / +28.1
     - +42.7 / +28.1
     - +130.1 / +28.0
   * - tree, setup / hold (ps)
     - -15.7 / -23.6
     - -15.7 / -23.6
     - -19.2 / -17.8
   * - global route before repair, setup / hold (ps)
     - -290.7 / -109.6
     - -207.0 / -116.5
     - -143.4 / -120.3
   * - global route after repair, setup / hold (ps)
     - -94.0 / -79.2
     - stopped
     - -75.0 / -107.9

Tree
----

.. code-block:: text

   cts: spine of 54 buffers, 12 stages and 525.3 um from the port to each of 9 taps
   cts: groups, as built: 47 groups from 491.9 to 764.6 ps at SS, latest 519.5 ps at FF
   cts: target 758.8 ps at SS and 487.8 at FF, the banks' mean
   cts: groups, final: 47 groups from 751.0 to 814.9 ps at SS, latest 533.6 ps at FF
   hold: 21 scan inputs given a delay cell of their own
   hold: shift mode WNS -1.9 ps after repair

The spine and the matching of every group to the banks' clock hold at the tree stage. At global route the clocks read about 100 ps later than at the tree stage on both sides (banks' registers 857 to 893 ps at SS, the top's registers beside each bank 905 to 951 ps), so the top's port registers lie 30 to 60 ps after their bank's.

rd_req_ready
------------

In pa the worst paths after repair were the eight ``rd_req_ready`` outputs (-94.0 ps at ``rd_req_ready[2]``):

.. code-block:: text

     1   70.0  298.3  584.3 1147.1 ^ g_bank[2].u_bank/rd_req_ready (pool_bank)
     1    8.9   36.1  131.4 1278.5 ^ wire21174/Y (BUFx6f_ASAP7_75t_SL)
     2   23.0   24.8   29.1 1307.6 ^ wire21173/Y (BUFx12f_ASAP7_75t_SL)
     1   53.9   43.2   57.2 1364.9 ^ rd_req_ready_2__port_buffer15418/Y (BUFx6f_ASAP7_75t_SL)
               545.5  181.8 1546.7 ^ rd_req_ready[2] (out)

The top reads each bank's ready in its register file (the end of the walk after reset), so the port's net also reached the centre of the band. Its port buffer, placed at the port on the north edge, legalized into the band, so the bank pin drove 70 fF down to the band and the buffer drove the wire back up to the port. The flow now leaves such an output straight on its bank pin and gives the top's own load a buffer of its own below the bank (flow/top/place.tcl, BANK OUTPUT TAPS). In pb the taps were placed after global placement, which had already put a buffer of its own on two of the eight nets, so those two still got a port buffer. In pc the taps go in first, all eight are tapped, and placement slack rose from +34.0 to +130.1 ps.

In pc no ``rd_req_ready`` output is among the worst paths after repair. The worst are now registers at the centre of the band that the next-level inputs feed:

.. code-block:: text

   _49748_/D (SDFHx1_ASAP7_75t_L)       1659.7 1734.7  -75.0 (VIOLATED)
   u_registers.busy$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1690.8 1758.6  -67.8 (VIOLATED)
   u_response.fill_data[233]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1653.8 1706.6  -52.8 (VIOLATED)

Hold after repair is worse in pc than in pa (-107.9 against -79.2 ps); its paths were not read.

.. image:: top_place_pc.png

The centre of the band after placement in pc (the placement stage's own picture, reduced with ImageMagick ``convert -resize 800x -colors 16``): cells in grey, the two banks beside the centre in green.

Other paths
-----------

The next class in pa is ``nl_req_ready`` into the arbiter's ``nl_req_drop`` and ``nl_req_valid`` (-71.6 ps). The input is timed from the mean register arrival (917.5 ps at SS at global route), while the arbiter's registers are clocked at 755 ps, and the path carries two hold delay cells (216 ps) from the tree stage's repair. Hold after repair is -79.2 ps at global route. Neither was worked on here.

Not run: the routes of these trials, and any sign-off check. The port-buffers check passes on pb's tree database (9,190 straight ports, 6 of them tapped outputs) and fails on a copy with one tap renamed (``rd_req_ready[7] reaches 1 bank pins, 1 cells and 1 ports``).
