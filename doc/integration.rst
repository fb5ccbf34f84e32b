Ambanja-RF integration notes
============================

The pool is delivered as one hard block, ``pool``, with its eight ``pool_bank`` partitions inside. It sits in a strip between the execution lanes to the north and the L1 and load-store unit to the south, and it has pins on those two edges only. Every port is specified in the interface document (Ambanja-RF interface). These notes collect what the chip around the pool must do, and what we hand over.

Outline
-------

The block is 1,126.224 um wide and 171.18 um high (6.6:1), as placed in run top_place_c. The eight banks (130.032 x 133.92 um each) sit in one row at the north edge, bank 0 at the west end, on a pitch of 139.968 um with 9.936 um channels between them. A band of 36.18 um along the south edge holds the top's own logic. The specification derives these sizes in its section Area. The outline is fixed with the RTL freeze that the README states.

Duties of the next level
------------------------

The next level is part of the pool's function. It must behave as the interface document's section Duties of the next level states, which in practice means the following.

- A spill write and a later fill read of the same line take effect in request order. When both are in one beat, the spill write comes first.
- A spill beat is merged by its lane mask (``nl_req_wr_mask``). Lanes outside the mask keep what the next level holds, because the bank may spill a line of which it holds only some lanes.
- A lane that was never written reads as zero.
- After a drop of (space, owner) every lane of that owner reads zero until it is written again. The drop is applied after every spill that was ahead of it in the request stream.
- The next level is reset together with the ``clk`` domain, so that after ``rst_n`` every line reads zero. The pool clears only its own copy.
- Each fill read gets exactly two response beats, one with each ``nl_rsp_beat``, in either order. Beats of different fills may interleave. A fill id is not reused by the pool before both its beats have been taken.
- ``nl_rsp_ready`` is low from the assertion of ``rst_n`` until the walk ends, and high at all other times.

The drop ends a release for the operand ports as well. Every bank keeps both operand ports closed from its release command until ``dn_release_end`` reaches it, 2 to 5 cycles after the next level takes the drop. While ``nl_req_ready`` holds back the spills ahead of a drop, or the drop itself, operand requests of every owner wait.

The pool's throughput target assumes that the next level can take one request beat and give one response beat every cycle. A next level that answers ``L`` cycles after it takes a fill read keeps a fill entry of the far bank busy for ``L`` + 16 cycles before any queueing, and ``LINE_BUFFERS`` = 3 allows 48 cycles per entry at the full fill rate. Our testbench's next level answers in 16 cycles and keeps that rate. Every cycle of latency beyond 16 takes one cycle from the 16 that the far bank has left for queueing.

Duties of the requester
-----------------------

- Send line ``L`` to bank ``L[2:0]``. Banks keep no coherence between them, so every request of one (space, owner, line) must reach the same bank, and this choice also spreads consecutive lines over all eight banks.
- Never send space 3.
- Take every read response in the cycle it is valid. ``rd_rsp_valid`` has no ready, and responses may leave out of order, matched by ``rd_rsp_tag``. The tag is only carried, so reuse of tags is the requester's decision.
- Stop all traffic of an owner before writing its release to ``RELEASE``, and send none until ``STATUS.BUSY`` is low. A request of that owner accepted during the release has a free outcome.
- Expect both readies of every bank to stay low during a release, from the cycle after the bank takes the command until ``dn_release_end`` reaches it after the drop. Other owners see only latency.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 943 ps (1.06 GHz), entering at the centre of the south edge
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
   * - ``rst_n``
     - active low, asserted asynchronously, and released through a synchronizer in each level
   * - ``hresetn``
     - active low, released synchronously to ``hclk`` as AHB-Lite requires, and timed as an ordinary AHB input

The bridge uses ``hresetn`` directly as a synchronous reset. It must therefore see at least one rising edge of ``hclk`` while ``hresetn`` is low, and a release that is not synchronous to ``hclk`` is outside the specification's timing. In return, an address phase in the first ``hclk`` cycle after ``hresetn`` rises is captured and answered normally.

Each domain can be reset alone. A ``clk`` reset clears the pool, and the operand readies, ``nl_req_valid`` and ``nl_rsp_ready`` stay low until about 40 cycles after ``rst_n`` rises, while the tags are cleared. Software can poll ``STATUS.READY``. An ``hclk`` reset resets only the bridge, and the pool goes on working.

The bridge learns of a ``clk`` reset through a synchronizer, so AHB accesses see an ERROR window that is a few ``hclk`` cycles late at both ends. The window starts up to 3 ``hclk`` cycles after ``rst_n`` falls and ends up to 10 ``hclk`` cycles after it rises. An access inside it answers ERROR and has no effect. Near either end an access may get either answer, and its effect always agrees with its answer, so software that sees ERROR can retry.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable
   * - ``test_mode``
     - opens every clock gate and hands ``rst_n`` straight to the registers, bypassing the synchronizers
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - one pair for each chain, on the south edge

The design has full scan with muxed flops. Every chain stays within one clock domain and one level. Bits ``4k`` to ``4k+3`` are the four chains of bank ``k``, bits 32 to 38 the top's own chains in the ``clk`` domain, and bit 39 its chain in the ``hclk`` domain. Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high. In functional use both must be tied low.

The scan flop (``SDFHx1``) has only an inverted output, so every stage inverts. A chain of odd length returns its data inverted, and the pattern tool must be given each chain's length. Reset synchronizers and clock-domain synchronizers are not on the chains. The tag and data macros have no scan access and no built-in self-test.

``scan_en`` is not timed in either mode, because both hold it by case analysis. It fans out to every top flop along the 1.1 mm band through a buffer string that only meets the slew limit. In a placement that timed it, the string to the far station took 8.8 ns (run top_scan_enable), so the tester must leave at least that long after changing ``scan_en`` before the next clock edge. The figure for the routed top is still to be measured.

Pin placement
-------------

Every port that connects to exactly one bank pin is placed on the die edge straight above or below that pin, on the same layer and track, so the operand slices and the banks' scan chains line up with their banks. The other ports are grouped at the centre of the south edge, from the ``clk`` pin outwards. Every south-edge port that is not on a bank pin is on M5.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``rd_*``, ``wr_*`` slice ``k``
     - north
     - above bank ``k``, on its pins, by lane with lanes ascending from west to east, on M5 (M3 where needed)
   * - ``scan_in``, ``scan_out`` bits ``4k`` to ``4k+3``
     - south
     - below bank ``k``, on its scan pins
   * - ``clk``
     - south
     - centre of the edge
   * - ``rst_n``
     - south
     - 0.384 um west of ``clk``
   * - ``nl_rsp_*``, then ``hclk``, ``hresetn`` and the other ``h*``
     - south
     - west of the centre, in that order outwards
   * - ``nl_req_*``, then ``scan_en``, ``test_mode`` and the pairs ``scan_in[35]``, ``scan_out[35]`` and ``scan_in[39]``, ``scan_out[39]``
     - south
     - east of the centre, in that order outwards
   * - ``scan_in[32+c]``, ``scan_out[32+c]`` for ``c`` = 0, 1, 2, 4, 5, 6
     - south
     - below channel ``c``, between banks ``c`` and ``c+1``

The operand slices hold 1,141 pins per bank (9,128 in all) at every other M5 track. With the banks' 64 scan pins, 9,192 ports sit on bank pins (top_place). The LEF gives every pin's exact place and layer. The pool routes signals on M1 to M7, and its supply grid is on M8 and M9. Its 3% static drop is counted from that grid, so the chip's drop down to it comes on top.

Hand-off views
--------------

The project builds every view from its own checkout and the installed tools. Both levels have now been routed (bank_route_m, top_route_f): ``make bank`` writes the bank's GDS, abstract LEF, netlist, SPEF and one Liberty view per corner, and ``make top-gds`` the top's GDS, netlist and SPEF. The top's own LEF and Liberty views have no flow step yet, and no view is signed off.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - ``pool``, ``pool_bank``
     - the signed-off layout
   * - LEF
     - ``pool``, ``pool_bank``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``pool``, ``pool_bank``
     - one per corner (SS, TT, FF), from extracted parasitics
   * - Verilog netlist
     - ``pool``, ``pool_bank``
     - the final netlist with scan
   * - SPEF
     - ``pool``, ``pool_bank``
     - one per corner
   * - SDC
     - ``pool``, ``pool_bank``
     - one per mode (``func``, ``shift``), in ps

At chip level the pool is timed by its own Liberty. For a flat check across its boundary, the netlists and SPEF of both levels can be linked.

The bank's timing abstract
--------------------------

The bank's ports are the station ports of the interface document, section Bank ports towards the top. They include ``dn_release_end``, a one-cycle input from the station that ends the release window and reopens both operand ports. Every ``up_*`` output of the bank leaves a flip-flop.

The bank's Liberty views are written from the routed bank, one corner in each tool session, because with several corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top. They are written from a constraint without ``set_driving_cell``, which would add the clock port's driver (about 25 ps) to every arc. The views carry the port arcs and the bank's clock insertion delay, to which the top's station registers are balanced. They do not cover paths inside the bank, so we check timing across the hierarchy flat as well.

Open items
----------

These figures need the routed levels and are to be measured.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - so far
   * - ``clk`` insertion delay at the ``clk`` pin, per corner
     - from the routed top
     - to be measured
   * - power at the hit workload
     - macros 186 mW, cells from the workload's activity
     - 906.7 mW at TT for the pool with its eight banks, 112.8 mW of it in each bank (top_signoff_f, bank_signoff_m)
   * - static IR drop at sign-off, per rail
     - at most 3% (1% in a bank, 2% in the top's grid)
     - 6.32% on VDD and 6.23% on VSS with ideal supplies at the top's M9 pins (top_signoff_f), inside the banks, against the bank's own 0.68% (bank_signoff_m); open
   * - ``scan_en`` settling time on the routed top
     - set by the tester
     - to be measured, 8.8 ns in an earlier placement
