Top level
=========

The top level ``pool`` holds the eight banks and the logic that joins them to the south edge. A band along the south edge carries one station under each bank, the spill/fill arbiter and the next-level registers at its centre, and the register file and AHB bridge beside them. Banks 0 to 3 lie west of the centre and banks 4 to 7 east of it. Everything except the AHB bridge runs on ``clk``. The ports are those of the Ambanja-RF interface, and its bank ports are what a station sees.

The operand ports of the top go straight to the banks, so their timing and their readies belong to the banks. The top reads ``rd_req_ready`` of every bank for one purpose only, which is to learn when the walk after a ``clk`` reset has ended (see Resets). In the layout each ``rd_req_ready`` port stays on its bank pin, and the top's own load of it gets a buffer of its own in the band below the bank. With a port buffer in the band instead, the bank pin drove the wire down to the band and back up to its port, and the port missed setup by 94 ps at global route (top_grt_pa).

Stations
--------

Station ``k`` sits under bank ``k``. We call the banks between a station and the far end of its side the banks *beyond* it. Station 0 and station 7 have none, and station 3 and station 4 have three each. Every station passes its traffic to the next station towards the centre or, for stations 3 and 4, to the arbiter, and every hop between stations is register to register because stations are about 125 um apart.

Outbound messages
~~~~~~~~~~~~~~~~~

A station owns a two-entry register slice. It takes messages from the station beyond it and from its own bank, adds the bank index to a message of its own bank, and offers the oldest entry to the next station. Both readies (``up_ready`` to the bank, and the ready to the station beyond) come from registers.

- The readies for the next cycle are set from the occupancy that the slice will have after the current cycle. With both entries free both sources are ready and both may be taken in one cycle. With one entry free exactly one source is ready. With none free neither is.
- When one entry is free, a source whose valid is high in the current cycle is preferred, because under load it will still be valid in the next. If both are, a counter makes a station with ``k`` banks beyond it give its own bank one grant in every ``k+1`` and the station beyond it the other ``k``. Without credits, every bank would get a quarter of its chain under full load and, with the arbiter's turns, an eighth of the request channel. With two credits per bank the end stations rarely see both sources valid, so the shares are uneven: in the miss workload (testbench run ``misses``) banks 0, 1, 6 and 7 send 43 or 44 spill beats in 400 cycles and banks 2 to 5 send 56 to 58, against 50 for an equal share. None starves, and the testbench checks at least half an equal share.
- A slice passes one message every cycle when the next stage takes one every cycle.
- Messages of one bank never overtake each other, so a bank's order holds from the station to the next-level port. The two beats of a spill keep their order, and beats of other banks may come between them.
- A station takes a message from its own bank only while it holds a credit. It starts with two, spends one for every message of its bank, and gets it back when the arbiter takes that message out of its input slice. While the station has no credit, the bank's own source counts as empty.

The credits keep a bank's backlog in the bank, where a fill read still passes queued spills, instead of in the slices, where every later message of the side queues behind it. Without them the ten slots of a side stay full under a request channel saturated by spills, and a message of bank 0 waits about 20 cycles in them. Two credits are needed because the return trip is long. A message of bank 0 reaches the arbiter 5 cycles after its station took it, and the credit is back at station 0 4 cycles after the pop, so one credit would allow one message in about 10 cycles against the one in 8 that the bank's share needs.

The message is the request beat format of the bank ports (``up_wr*``, ``up_rd*``, ``up_done``) with a 3-bit bank index, 357 bits in all.

Inbound broadcast
~~~~~~~~~~~~~~~~~

Fill beats, threshold flags, release commands and release ends travel outwards through one register per station. Each station holds the fill beat (bank, entry, beat index and 256-bit data), the three threshold flags, the release command and the release end, and drives its own bank's ``dn_over`` and ``dn_release_*`` ports from that register.

- A fill beat for the station's own bank goes to the bank's ``dn_fill_*`` ports straight from the register before the station (the next station towards the centre, or the response register for stations 3 and 4), with ``dn_fill_valid`` formed by comparing the beat's bank field with the station's index. The bank registers the beat before it uses it. A fill beat for a bank beyond the station is registered in the station and passed on, and one for its own bank stops there.
- Fill beats have no back-pressure, because a bank reserves the buffer of every fill that it requests.
- Credit returns travel outwards the same way, one for each side per cycle, as a valid bit and the bank index of the message that left the input slice.
- ``dn_release_valid`` and ``dn_release_end`` are each high for exactly one cycle in each bank.

Occupancy deltas
~~~~~~~~~~~~~~~~

Each bank reports at most one newly valid line and at most four invalidated lines a cycle (``up_occ_*``). A station adds its own bank's events to the sums of the station beyond it and registers the result, for each space separately, as a count of increments (3 bits) and of decrements (5 bits). These sums have no back-pressure and are never dropped.

Spill/fill arbiter
------------------

The arbiter sits at the centre of the south edge. Each chain ends in an input slice of two entries with a registered ready, so the next-level ready reaches only the centre. Every cycle the arbiter looks at the two slice heads and at one hold register, which can keep one message that carries a fill read and no spill.

- A done message (``up_done``) is taken at once and marks its bank in an 8-bit mask. It is not sent.
- A fill-only message moves into the hold register when that is free. A held fill never waits behind anything of another bank. A later fill read of its own bank waits until it has left, and a later spill beat of its own bank may pass it or carry it, because that spill's line differs from the fill's.
- A spill beat is sent whenever the request register can take a beat. When both chains offer one they take turns. A spill beat that carries no fill read takes the held fill with it, or a fill-only message at the other chain's head, provided that fill belongs to another bank.
- A fill is sent alone only when no spill beat is waiting that could be sent.
- The fill id on the port is ``{bank, entry}``, formed from the message's bank index and ``up_rd_entry``.
- Every message that leaves an input slice, whether sent, held or absorbed, returns its station's credit.
- Once the mask holds all eight banks, the arbiter takes nothing from either chain. It sends a held fill if there is one, then the drop of the (space, owner) in the ``RELEASE`` register, and clears the mask as the drop is loaded.

Since a bank sends its done message behind its last spill, everything that a bank sent before its done has left before the drop.

Every spill has a beat 0 that carries no fill read, so a held fill soon finds a beat to ride on while spills keep coming. Copy traffic with clean victims can therefore keep spill data in every beat and carry a fill in every second one.

Next-level registers
--------------------

Both channels are registered at the centre of the south edge, so every ``nl_*`` port starts or ends at a flip-flop. The specification's port budget for the ``nl_*`` ports is 425 ps, which leaves about 490 ps of the 943 ps period inside.

- Request: every ``nl_req_*`` output leaves a flip-flop. Behind the request register stands a skid register of the same width. The arbiter may choose a beat whenever the skid register is empty, and the beat is written into both. When the request register cannot take it (``nl_req_valid`` high and ``nl_req_ready`` low), the beat waits in the skid register and moves on when ``nl_req_ready`` rises, and the arbiter chooses nothing meanwhile. ``nl_req_ready`` therefore drives only the request register's clock gate and valid bit, and not the pops of the input slices, which fanned out to several hundred enables and missed by 46.6 ps after global route (top_place). The skid register adds no cycle while ``nl_req_ready`` is high.
- Response: a fill beat is taken into a register when ``nl_rsp_valid`` and ``nl_rsp_ready`` are high, and enters stations 3 and 4 in the next cycle. ``nl_rsp_ready`` is a register that is high once the top is out of reset and every bank has ended its walk.

Occupancy counters
------------------

The centre holds one 11-bit counter of valid lines for each space. Each cycle it adds the increments and subtracts the decrements of both chains. A space is flagged when its counter is above its ``THRESHOLD`` register, and the flags are registered before they leave along the stations. The pool has 1,024 lines, so the counters cannot overflow.

Release
-------

A write to ``RELEASE`` while no release is in progress stores the (space, owner), sets ``BUSY`` and clears ``DONE``. The command is sent to every bank once the walk after a ``clk`` reset has ended, so a write that comes during the walk is held until then, with ``BUSY`` set. Each bank walks its tags and sends its done message. When all eight done messages have been taken, the arbiter sends the drop as described above. ``BUSY`` falls and ``DONE`` rises in the cycle after the drop beat is taken by the next level.

In that same cycle the register file raises a one-cycle release end, which the stations carry to every bank as ``dn_release_end``. A bank keeps both operand ports closed from its release command until this pulse. Until the drop has been taken the next level still holds the owner's old lines, and a request of that owner accepted after the bank's walk could refill one of them, or spill a line with one beat on each side of the drop. With the ports closed, every line of the owner reads zero once the ports open again.

Registers and AHB bridge
------------------------

All registers live in the ``clk`` domain, as listed in the Ambanja-RF interface, section Registers. The AHB-Lite slave in the ``hclk`` domain is a thin bridge that crosses each access with a four-phase request and acknowledge.

- The bridge registers the address phase, waits in the data phase until it may raise the request, and then loads the address, direction and ``hwdata`` into the registers that cross and raises the request. Those registers change at no other time. The ``clk`` side sees the request through a ``sync_bit`` synchronizer, performs the access, holds the read data in a register and raises the acknowledge. The bridge sees that through another ``sync_bit``, lowers the request and completes the transfer. The acknowledge then falls when the request has been seen low.
- ``hresetn`` is used directly as a synchronous reset, because AHB-Lite releases it on an ``hclk`` edge. An address phase in the first cycle after ``hresetn`` rises is captured.
- ``hreadyout`` and ``hresp`` leave flip-flops. ``hrdata`` holds the value of the last completed read.
- A transfer with ``hsize`` other than 2 gets the two-cycle ERROR response and never crosses.

Wait states
~~~~~~~~~~~

The crossing takes two ``clk`` synchronizer stages, one ``clk`` cycle for the access and two ``hclk`` synchronizer stages. A transfer whose address phase comes at least 5 ``hclk`` cycles after the previous transfer ended, and more than 3 ``hclk`` cycles after ``hresetn`` rose, therefore has 4 or 5 wait states, depending on the phase of the two clocks. A transfer can have up to 2 more in two cases:

- It follows another closely, and waits for the acknowledge of the previous one to fall.
- It comes within 3 ``hclk`` cycles after ``hresetn`` rises. The bridge raises no request in that time, so that an acknowledge still on its way from before the reset cannot end the new transfer.

A testbench should therefore expect at most 7 wait states for an OKAY transfer.

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` side keeps a flag that is low in reset and rises 8 cycles after its reset synchronizer releases. The stretch makes every ``clk`` reset, however short, visible to the bridge's synchronizer. The bridge sees the flag through a ``sync_bit``.

- A transfer whose address phase comes while the flag is seen low gets ERROR at once.
- A transfer that is waiting for its acknowledge when the flag is seen low gets ERROR, and the bridge lowers its request.
- After that, the bridge raises no new request until the acknowledge is seen low and the flag is seen high.
- After its reset, the ``clk`` side starts an access only on a request that it has first seen low while its flag was high. A transfer answered with ERROR therefore never takes effect, and the reset discards any that was performed before it.

Which accesses around a ``clk`` reset are answered ERROR is given in *Ambanja-RF interface*, section AHB-Lite slave. None of the three synchronizers has a reset, so that each shows the other side's level as soon as its own side leaves reset. The ``hclk`` reset changes nothing in the ``clk`` domain.

Resets
------

The top's ``clk`` logic is reset by its own ``reset_sync``, which asserts with ``rst_n`` and releases two ``clk`` edges after it. Functional registers take that reset synchronously, and datapath registers (message and fill data, addresses) have none. Each bank has its own synchronizer on the same ``rst_n``.

- While in reset, and until every bank's ``rd_req_ready`` has been high once, ``nl_rsp_ready`` is low and ``STATUS.READY`` reads 0. The banks keep their operand readies low over the same time, and ``nl_req_valid`` is low because no bank sends a message.
- The station slices, the input slices, the hold register, the done mask and the request register are emptied, and the occupancy counters and thresholds return to their reset values.
- An ``hclk`` reset resets only the bridge. The pool goes on.

Latencies
---------

The cycle in which a bank's message is accepted by its station is cycle ``c``. The chain is taken to be empty, and every hop takes one cycle. A fill beat is taken from ``nl_rsp`` in cycle ``r``.

.. list-table::
   :header-rows: 1

   * - path
     - bank 3 or 4
     - bank 0 or 7
   * - message accepted to ``nl_req_valid``
     - ``c+3``
     - ``c+6``
   * - fill beat taken to ``dn_fill_valid``
     - ``r+1``
     - ``r+4``
   * - ``RELEASE`` write to ``dn_release_valid``, after the walk
     - 2 cycles after the access
     - 5 cycles after the access
   * - drop taken to ``dn_release_end``
     - 2 cycles
     - 5 cycles
   * - ``up_occ_*`` event to ``OCCUPANCY``
     - 2 cycles
     - 5 cycles

For the far bank the top adds 6 cycles out and 5 cycles back. With a next level that answers ``L`` cycles after it takes the request beat, and sends the second beat one cycle after the first, the last fill beat reaches bank 0 ``L+12`` cycles after the request was accepted by station 0. For the testbench's next level (``L`` = 16) that is 28 cycles, to which the bank adds its own cycles from the miss to the message and from the fill to the freed entry.

Counted from a read miss with a clean victim in S2 in cycle ``m``, with empty queues, a fill entry of bank 0 is busy for 32 cycles. Its fill read leaves the bank's output register in ``m+2`` and is taken by the station in that cycle, the last fill beat reaches the bank's fill input register in ``m+30`` and goes into S1 at once, and the entry is free after the install's S2, from ``m+32``. Bank 3 needs 26 cycles. A fill read that travels with its victim's spill leaves one cycle later. At the specification's goal of 500 fills per kcycle every bank needs one fill every 16 cycles, so its three entries allow 48 cycles per fill, and bank 0 has 16 cycles left for queueing at the bank, the stations and the arbiter.

The specification, section Throughput, gives the fill and spill rates that the miss and copy workloads reach.

Size
----

The top's own flip-flops follow from the widths above. Each station holds two message slots of 357 bits, an inbound register of 279 bits and 6 bits for its credits and their return, and the arbiter holds four slots, the hold register, the 364-bit request register and the 364-bit skid register behind it.

.. list-table::
   :header-rows: 1

   * - part
     - flip-flops
     - cells at first synthesis
   * - stations 1 to 6, each
     - 1,029
     - 1,890
   * - stations 0 and 7, each
     - 1,019
     - 1,490
   * - arbiter and request register
     - 1,867
     - 3,140
   * - response register
     - 264
     - 270
   * - occupancy counters
     - 36
     - 500
   * - register file and bridge
     - 136
     - 460
   * - top, flattened
     - 10,395
     - 18,200

The cell counts come from a quick Yosys mapping to the RVT library at the slow corner, before scan, buffering and the clock tree, made before the release end and the credits were added. The flip-flop counts include them. Flattening removes the few registers that drive nothing, such as the outward fill valid of stations 0 and 7. A slot mux costs one AND-OR cell a bit only while its selects are never complements of each other, which the slice keeps on purpose.

Scan
----

``scan_in`` and ``scan_out`` have 40 bits. Bits ``4k`` to ``4k+3`` are bank ``k``'s four chains. Bits 32 to 38 are the top's own chains in the ``clk`` domain and bit 39 its chain in the ``hclk`` domain. The top's chains are stitched after synthesis, so the RTL ties their ``scan_out`` bits low.

Every clock gate of the top is an instance of ``clock_gate`` whose test enable is ``test_mode`` or ``scan_en``. Gates are placed on the station slots, the inbound fill registers, the input slices, the hold register and both next-level data registers. The reset and clock-domain synchronizers stay off the chains.
