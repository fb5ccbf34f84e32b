Bank hold repair with delay cells (bank_cts_k, bank_grt_k)
==========================================================

This pass took the placement of bank_route_j (RTL ``62fdabe``, flow ``b386648``) through the tree and global-route stages again with one change: hold repair may now use the kit's delay cells HB1xp67 to HB4xp67 (``flow/cells/hold_delay.txt``, the ``repair_hold`` procedure of ``flow/bank/setup.tcl``). The kit's ``*xp*`` pattern bars them, and it still bars them from every other repair. The resizer takes the buffer with the most hold delay per area, so it took HB4xp67_ASAP7_75t_R, about 30 ps at FF for 0.102 um2, where BUFx2 gives about 12 ps for 0.073 um2.

Cause
-----

In bank_cts_j the operand inputs' registers sit behind the port clock gates and their clock comes from the register tree about 220 ps after the clock pin at FF. Their hold check counts the input's minimum delay of 0 from the mean register arrival with the early derate, against their own arrival with the late derate, and OpenSTA gives no reconvergence credit between the two. So each input needs about 50 ps at FF (``wr_req_data[400]`` into ``u_ports.g_write_data[6].write_data_pair[16]``: capture at 243.2 ps against a reference of 201.9 ps, 8 ps uncertainty and 3.8 ps hold time), and four or five BUFx2 stood on each of the 620 operand inputs, beside the pins.

Results
-------

.. code-block:: text

                                bank_grt_j (BUFx2)       bank_grt_k (HB4xp67)
   cts: hold buffers            7,922                    3,381
   cts                          -21.9 ps, hold +6.0      -21.9 ps, hold +7.0, area 8,476.5 -> 8,244.0 um2
   grt overflow                 111                      0
   grt before repair            -424.2 ps, hold -125.6   -92.6 ps, hold -65.6
   grt                          -95.5 ps, TNS -153,770   -49.9 ps, TNS -7,834
   grt hold                     -50.9 ps                 -2.9 ps
   grt cell area                8,681.1 um2              8,304.0 um2
   standard cells               55,349                   48,750
   hold buffers                 10,469                   3,931 (3,926 HB4xp67)
   north band (y > 120 um)      9,761 cells, 4,032 hold  7,263 cells, 1,538 hold

Stage lines from ``build/bank_k/6_cts.log`` and ``7_grt.log``; counts from the global-routed databases. Both runs ran on 8 threads beside the top's router.

The worst setup path after repair ends at ``u_data.g_slice[4].u_data.u_macro/raddr_in[5]``: the register files' address from the tag bypass, as in bank_route_j. The hold repair after global route left -2.9 ps.

What it decided
---------------

- Hold repair uses the delay cells at every bank stage (tree, global route, ECO). With them the global route has no overflow, and half the north band's hold buffers are gone.
- The setup gain comes with the smaller, less crowded netlist: global-route wires came out closer to the placement estimate (-92.6 ps before repair against -424.2 ps).
- bank_route_k routes this database.

A trial that also moved the register files' clock taps and the clock gates again after global route (bank_grt_l) failed: the gates' second balancing left setup at -760.3 ps and hold at -1115.0 ps, and the repair stopped on an inconsistent parasitics state (EST-0104). That code was not kept.
