Top clock alignment and hold repair at global route (top_grt_w)
===============================================================

The placement of top_route_v was taken through the tree and global route again (``make build/top/7_grt.odb``, 6 threads, placement kept) with three changes to the flow, kept on the side branch top_fix (commit ``d29b52f``) and not in the flow: the clock gates that the tree builder clones now hang on the tap of their own place, the arbiter and the response buffer take all their sinks to the centre tap, and the banks are matched to the top's registers at a port latency derived from the straight-input hold time of their views. Global route repairs hold in both modes with a setup margin. No detailed route was run.

.. code-block:: text

   cts: clone_1_g_bank\[6\].u_station.u_fill_gate.u_icg moves from tap bank7 to tap bank5
   cts: clone_1_g_bank\[1\].u_station.u_fill_gate.u_icg moves from tap bank0 to tap bank2
   cts: target 783.9 ps at SS and 516.0 at FF, the banks' mean
   cts: groups, final: 47 groups from 777.2 to 814.7 ps at SS, latest 524.9 ps at FF
   cts: setup WNS -29.4 ps, TNS -49.2 ps, hold WNS -7.8 ps, cell area 7267.4 um2
   grt before repair: setup WNS -144.7 ps, TNS -20982.6 ps, hold WNS -48.1 ps, cell area 7267.4 um2
   grt: setup WNS -128.8 ps, TNS -14410.4 ps, hold WNS -80.9 ps, cell area 7328.5 um2 (0 overflow)
   grt: slow corner, setup WNS -128.8 ps, hold WNS -80.9 ps
   grt: fast corner, setup WNS 110.6 ps, hold WNS -74.2 ps
   grt: shift mode, slow corner, hold WNS -10.4 ps
   grt: shift mode, fast corner, hold WNS -44.8 ps

The tree stage improved on top_route_v in hold (-7.8 against -18.7 ps) and lost 20 ps of setup. Global route is worse than top_route_v on every figure and misses the stage's targets (setup -20 ps, hold -10 ps). The cause is the spine, whose routes move the taps apart by up to 82 ps (ARRIVALS below).

Bank 0 and the clone gates
--------------------------

The tree builder cloned the fill gates of stations 1 and 6 for three registers each that the placer had left near the centre (x = 422 and 704 um), and connected each clone to its original's tap. The clone of station 1 thus stood on the bank 0 tap, and the delay buffers that matched it were placed beside it, so the bank 0 tap drove a 330 um wire. Every load of that tap came late, bank 0's pin and the two slot gates of station 0 among them, which the matching can only delay further:

.. code-block:: text

   clock: tap bank0   g_bank\[0\].u_station.u_slice.u_slot0_gate.u_icg/CLK           863.9 ps at SS,   562.4 ps at FF   (top_route_v)
   clock: tap bank0   g_bank\[0\].u_station.u_slice.u_slot0_gate.u_icg/CLK           802.8 ps at SS,   508.2 ps at FF   (this run)

After the tree the gates are moved to the tap nearest them. The groups now lie within 38 ps at SS (757 to 864 ps before), and bank 0's port registers are no longer late (839.2 ps against 840.5 to 851.5 for the other banks, where top_route_v had 874.2 against 801.0 to 811.2).

Straight inputs
---------------

The operand inputs count from the top's register nearest the mean, and their hold is checked at the bank's clock pin. The two clock paths part at the port, so the derates act on both of them whole and no reconvergence credit is given. With the banks matched at the midpoint of their views' clock tree paths (314.5 ps at SS, 206.7 ps at FF), the straight inputs missed hold right after the tree by 15.8 ps at SS and 21.9 ps at FF in top_route_v, before any wire had been routed. The largest hold time that the view asks of an operand input is 247.3 ps at SS and 165.0 ps at FF (``wr_req_mask``). The top's mean must lie after the bank's pin by that time, the 8 ps hold uncertainty and the 10% derate spread over the pin's arrival, which gives 318 ps at SS and 210 ps at FF. The matching now uses this port latency with a 15 ps margin (334.0 and 226.3 ps) wherever it exceeds the midpoint. After the tree the straight inputs meet hold at SS (+14.9 ps at ``g_bank[0].u_bank/rd_req_line[9]``) and miss by up to 6.2 ps at FF.

The FF residue comes from the matching itself. The top's tree grows by a factor of 1.75 from FF to SS and the banks' port latency by 1.48, and the fastest delay buffer (SLVT) grows by 1.5, so no mix of delay buffers reaches both targets. The groups end 10 to 30 ps above the SS target and up to 16 ps below the FF target.

Repairing the straight inputs at global route was tried first and failed. Their wires have no row nearby, so each delay cell legalized into the band, and the port then drove 55 fF down to the band and back up to its bank pin (``hold23116`` on ``rd_req_line[81]``, 429 ps). Global route then read -1,086.9 ps of setup. The straight inputs are again left out of the repair.

Arbiter skew
------------

The worst setup class of top_route_v ran from ``u_arbiter.u_west.count[1]``, an ungated register on the bank 3 tap, into ``u_arbiter.skid``, behind the skid gate on the centre tap. The two clock paths parted at the first spine buffer, so the derates on two separate 500 ps branches made most of the 129 ps between launch (916.5 ps) and capture (787.3 ps). Inside the skid gate's own tree the registers lay within 8 ps of each other. The arbiter's and the response buffer's sinks now all hang on the centre tap. The chain of three placement buffers on the skid select (fanouts 42, 54 and 84) was not changed.

Results
-------

Slack in ps, with the figures of top_route_v. Hold at global route is the worse of SS and FF in the functional mode.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - top_route_v setup WNS
     - top_route_v setup TNS
     - top_route_v hold WNS
   * - place (unchanged)
     - +124.0
     - 0.0
     - +28.2
     - +124.0
     - 0.0
     - +28.2
   * - cts
     - -29.4
     - -49.2
     - -7.8
     - -9.0
     - -16.9
     - -18.7
   * - grt, before repair
     - -144.7
     - -20,982.6
     - -48.1
     - -126.0
     - -9,438.9
     - -99.8
   * - grt
     - -128.8
     - -14,410.4
     - -80.9
     - -60.8
     - -1,780.7
     - -57.2

Hold at global route by mode and corner: functional -80.9 ps at SS and -74.2 ps at FF, shift -10.4 ps at SS and -44.8 ps at FF. Global route left no overflow. The first try, with delay cells on the straight inputs, read -1,086.9 ps of setup and -69.4 ps of hold.

Arrivals
--------

Tap arrival is the output of the spine buffer that drives each tap, in ps at SS and FF. The tree stage figures are on placement estimates, with top_route_v's tree measured again in the same way. top_route_v's taps were not measured at global route.

.. list-table::
   :header-rows: 1

   * - tap
     - cts, top_route_v
     - cts, this run
     - grt, first try
     - grt, this run
   * - bank 0
     - 479.7 / 275.6
     - 473.2 / 271.9
     - 577.1 / 346.9
     - 623.1 / 380.8
   * - bank 1
     - 472.7 / 271.4
     - 472.7 / 271.4
     - 581.6 / 350.5
     - 620.2 / 378.9
   * - bank 2
     - 474.6 / 272.2
     - 476.0 / 272.5
     - 600.0 / 363.1
     - 603.0 / 365.4
   * - bank 3
     - 471.8 / 270.4
     - 469.9 / 269.9
     - 602.6 / 365.3
     - 614.5 / 374.2
   * - bank 4
     - 470.5 / 269.9
     - 469.0 / 269.4
     - 598.5 / 362.0
     - 559.4 / 334.5
   * - bank 5
     - 471.1 / 269.7
     - 471.4 / 269.9
     - 596.6 / 360.2
     - 552.4 / 328.8
   * - bank 6
     - 470.6 / 269.2
     - 470.6 / 269.2
     - 590.7 / 356.4
     - 541.6 / 319.9
   * - bank 7
     - 475.5 / 272.2
     - 464.5 / 266.6
     - 589.7 / 356.4
     - 545.9 / 324.0
   * - centre
     - 424.7 / 245.8
     - 425.4 / 245.9
     - 527.7 / 318.4
     - 515.3 / 309.9

Each bank's clock (its pin plus the view's midpoint latency, as ``report_bank_clocks`` gives it) and the mean of the top's registers on its ports, in ps at SS and FF:

.. list-table::
   :header-rows: 1

   * - bank
     - cts, top_route_v
     - cts, this run
     - grt, top_route_v
     - grt, this run
   * - 0
     - 788.9 / 478.7, ports 874.2 / 508.0
     - 791.5 / 482.1, ports 839.2 / 479.0
     - 889.7 / 548.7, ports 1007.4 / 601.0
     - 946.8 / 595.2, ports 1030.5 / 620.2
   * - 1
     - 781.4 / 474.2, ports 806.1 / 456.6
     - 791.1 / 481.7, ports 844.7 / 480.6
     - 873.8 / 537.5, ports 925.7 / 539.9
     - 946.7 / 595.7, ports 1033.2 / 621.3
   * - 2
     - 783.6 / 475.2, ports 809.3 / 459.5
     - 795.2 / 483.5, ports 843.2 / 480.4
     - 881.0 / 542.5, ports 935.9 / 548.1
     - 928.2 / 581.0, ports 1022.8 / 614.8
   * - 3
     - 780.6 / 473.3, ports 801.0 / 454.5
     - 788.0 / 479.9, ports 846.7 / 483.3
     - 876.5 / 539.0, ports 903.2 / 524.4
     - 936.5 / 587.4, ports 1008.2 / 602.0
   * - 4
     - 779.2 / 472.7, ports 804.0 / 456.9
     - 787.0 / 479.4, ports 842.7 / 481.8
     - 860.4 / 526.0, ports 900.8 / 521.8
     - 882.3 / 548.5, ports 971.1 / 577.5
   * - 5
     - 780.3 / 472.9, ports 802.6 / 455.9
     - 790.5 / 480.7, ports 844.5 / 483.3
     - 863.6 / 527.9, ports 910.5 / 528.6
     - 877.2 / 544.1, ports 971.8 / 578.7
   * - 6
     - 779.6 / 472.3, ports 803.0 / 453.3
     - 789.2 / 479.7, ports 851.5 / 483.3
     - 822.2 / 497.4, ports 885.4 / 507.1
     - 865.4 / 534.5, ports 973.3 / 574.3
   * - 7
     - 786.4 / 476.7, ports 811.2 / 464.2
     - 782.5 / 476.5, ports 840.5 / 479.8
     - 831.3 / 504.9, ports 882.4 / 511.2
     - 867.8 / 537.1, ports 955.1 / 563.7

The tree is the same in both tries at global route. Between the two routes the west taps moved by up to 46 ps and the east taps by up to 49 ps in the other direction, so the spine's balance at global route depends on how the router lays its nets, and the matching at the tree stage cannot hold it.

Not done
--------

- The spine is not held at global route. Its nets should be routed first on fixed layers, or the groups matched again on global-route parasitics before repair. Neither was tried.
- The margin of the port latency moves the top's registers 50 to 60 ps after the banks at SS once the tree is built, and setup into the banks pays for it (``g_bank[1].u_bank/rd_req_valid`` at -29.3 ps after the setup repair, TNS -14,410 ps at global route).
- The hold cells that the tree stage's repair puts on ``nl_rsp_id[2]`` (261 ps) took it to -32.4 ps of setup at the tree stage. The tree stage still repairs hold without a setup margin.
- ``u_arbiter.nl_req_drop`` keeps -11.0 ps of hold, since its net feeds a gate's enable and is kept from repair.
- The buffer chain on the skid select was not rebuilt as a tree, and the top's own port buffers were only checked in the code (place.tcl buffers every port that meets the top's logic), not counted.
- The end-format hold and setup reports of the clk group came out empty in this run, so the worst endpoints at global route were not read.
