Bank clock tree on global-route wires (bank_tree_d)
====================================================

The bank was built from the placement of bank_v (runs/bank_grt_v.rst) through the tree and global route, at 4 threads. The tree stage gained two changes, kept on the side branch bank_tree (commit ``e479b17``) and not in the flow, the split of slow leaves and a limit on the clock gates a tap takes. Global route reads -77.4 ps after repair (TNS -29.5 ns) against -79.3 ps (TNS -47.7 ns) for bank_v, with hold at -2.7 ps. Neither target is met: the register files are still clocked about 80 ps ahead of the registers, and the register clocks spread by 93 ps above their mean at SS. A trial that retapped the register files on the global route (bank_tree_c) was worse and is not kept.

Causes in bank_v
----------------

We measured the clock arrivals of bank_v at the tree stage (placement estimates) and at global route. The figures are the mean late arrival at SS and the mean early arrival at FF.

.. list-table::
   :header-rows: 1

   * - bank_v
     - cts, SS
     - grt, SS
     - cts, FF
     - grt, FF
   * - register mean (12,045 clock pins)
     - 435.9
     - 465.3
     - 216.7
     - 237.0
   * - register-file clock pins, mean (range)
     - 352.7 (330.7 to 414.7)
     - 372.4 (343.0 to 443.1)
     - 179.1
     - 192.6
   * - register-tree levels 2 to 5, driver output
     - 311, 365, 401, 438
     - 330, 387, 426, 471
     - 
     - 
   * - leaf delay, mean and worst
     - 29.7, 54.2
     - 32.7, 68.9
     - 
     - 
   * - registers beyond 47.2 ps of the mean (midway arrival)
     - 258
     - 384
     - 0
     - 330

- The register files hang on nets of the gate tree, not of the register tree. The taps were searched from ``clk`` through every buffer, and the gate tree's nets were nearer. The tree builder parts the two trees at the clock port, so the worst path of bank_v gets no reconvergence credit (``clock reconvergence pessimism 0.0``) and pays the derate on its whole launch and capture latency, about 40 ps of its 170 ps of skew.
- The six delay buffers at the register tree's root (``delaybuf_38_clk`` to ``delaybuf_43_clk``) come from the tree builder. It counts every clock gate as a macro sink, builds a tree for the gates with the gated branches as their insertion delay, and holds the register tree back to that latency. The register tree starts at 241 ps (SS, placement) and the gate tree's root at 125 ps. The balance is then undone by the gate taps, which move 150 of the 237 gates.
- The late leaf of the worst path (``clkbuf_leaf_218_clk_regs``, 35 ps of leaf delay) is late because of its branch: the level-5 drivers of the register tree spread from 449 to 500 ps at global route.
- The late tail of the register clocks is 2,048 line registers (``u_lanes.g_line[*]``), 62 to 66 ps after the mean at global route. The second pass of the gate taps put 44 line gates on one delay net (``delaynet_23_clk``), whose wire then costs 52 ps on placement estimates and 85 ps on the global route.
- The slow leaves are the gated trees of the replay and S2 pairs in column 4 (``clknet_3_*_u_replay.g_data[*].g_pair[4].data_clock``), whose registers stand in long rows: up to 68.9 ps of leaf delay at global route.

Port skew is counted over every register here, since every scan flop is on a port path through ``scan_en``. The sign-off figure of bank_signoff_u (28 of 12,043 port registers) agrees.

Changes
-------

- Tree stage: the slow pins of every leaf above 30 ps of slew on placement estimates move to a copy of their leaf buffer beside them (``split_clock_leaves``). It split 26 leaves, and the worst leaf delay at the tree stage fell from 54.2 to 43.2 ps.
- Gate taps: a tap net takes at most twelve clock gates, and no gate goes on a register file's own clock net.
- ``setup.tcl`` takes its thread count from ``BANK_THREADS``, which it had ignored.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (setup WNS / TNS / hold WNS)
     - bank_v
     - bank_tree_d
     - bank_tree_c (not kept)
   * - cts
     - -30.1 / -1,586 / +8.5
     - -23.4 / -423 / +8.6
     - -19.2 / -2,461 / +8.6
   * - grt before repair
     - -161.4 / -171,485 / -26.6
     - -342.1 / -219,472 / -77.5
     - -150.8 / -112,579 / -73.8
   * - grt
     - -79.3 / -47,725 / 0.0
     - -77.4 / -29,515 / -2.7
     - -91.0 / -51,814 / -3.2
   * - cell area at grt (um2)
     - 8,297.5
     - 8,308.8
     - 8,376.4

.. list-table::
   :header-rows: 1

   * - clock arrivals at grt (ps)
     - bank_v SS
     - bank_tree_d SS
     - bank_v FF
     - bank_tree_d FF
   * - register mean (late SS, early FF)
     - 465.3
     - 462.9
     - 237.0
     - 236.2
   * - register-file pins, mean (range)
     - 372.4 (343.0 to 443.1)
     - 386.7 (358.1 to 431.2)
     - 192.6
     - 201.8
   * - register spread about the mean (midway arrival)
     - -43.2 / +66.5
     - -49.1 / +93.0
     - -33.3 / +61.6
     - -31.8 / +78.7
   * - registers beyond 47.2 ps of the mean
     - 384
     - 167
     - 330
     - 155

At the tree stage every register lies within 47.2 ps of the mean at SS (-38.1 / +44.2 ps), and 33 lie beyond it at FF. At global route the late tail is again made by clock gates whose taps were chosen on placement estimates: the S2 data pairs (``u_data.g_s2[*].s2_clock``) at up to +93.0 ps and some lines at up to +72.0 ps. The worst path is still the raddr class with no shared clock path:

.. code-block:: text

   Startpoint: u_control.s2_address[40]$_DFFE_PP_
   Endpoint: u_data.g_slice[0].u_data.u_macro
    313.0 1256.0   clock network delay (propagated)
     0.0 1226.0   clock reconvergence pessimism

Register-file taps on the register tree (bank_tree_c)
-----------------------------------------------------

This trial fed each register file's buffer from a net of the register tree below its first two levels, at most two files a net, chosen to clock the file 50 ps ahead of the mean of its own feeding registers. Global route chose again on its own estimate, routed the moved nets incrementally and estimated again. The reconvergence credit came (37.3 ps on the worst path), but the data files 0 to 3 came out 25 to 47 ps after their feeding registers at global route:

.. code-block:: text

   grt taps: u_data.g_slice\[0\].u_data.u_macro clocked 532.2 ps slow, 304.6 fast, ahead of its feeding registers by -47.1 slow, -51.1 fast
   grt taps: u_tags.g_way\[0\].u_tag.u_macro clocked 471.9 ps slow, 245.7 fast, ahead of its feeding registers by 5.3 slow, 2.9 fast

Their buffers stand beside the files at the bank's edge, and the wire from a level-2 net to them costs about 100 ps on the global route against 50 ps on placement estimates. No earlier tap was left within the rules, so the second choice moved only 4 of 12 files. The worst path then ran from a tag file into ``u_data.s3_data[487]`` (-91.0 ps). Two tool points from this trial:

- A global-route estimate does not clear the pending edits of a netlist change, and the next repair stops on EST-0104 (inconsistent parasitics state). An ``estimate_parasitics -placement`` ahead of ``estimate_parasitics -global_routing`` clears them.
- Register-file buffers hung with their wires on the register tree's root net slowed the whole register tree by 77 ps at global route (trial bank_tree_a). That trial also hung the register tree from the gate tree's root net in place of the first delay buffer, and the tree stage read -56.0 ps.

Next steps
----------

- Give each register file a buffer near its tap that drives the long wire, so that the tap's net stays short, and set the advance per file from both its input and its output paths, since the tag reads into ``s3_data`` bound the late side.
- Choose the gate taps again on the global route, which would take the S2 pairs and the late lines back to the mean.

Unchecked
---------

No detailed route was run, and nothing was timed at sign-off. The changes were judged at global route only, on one run each. Hold at global route misses by 2.7 ps.
