Ambanja-RF interface
====================

The pool is seen through four interfaces: eight operand slices on the north edge, one per bank, the next-level request and response channels and the AHB-Lite slave on the south edge, and the clock, reset and test inputs. Each bank (``pool_bank``) is a hardened partition, so its own ports towards the top's stations are specified here too. All signals are active high unless their name ends in ``_n`` or ``n``. Every port of the ``clk`` domain is sampled and launched on the rising edge of ``clk``. The AHB-Lite ports are in the ``hclk`` domain.

Addresses
---------

A line is named by its space, owner and line address.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - space
     - 2
     - 0 registers, 1 threadgroup memory, 2 tile memory; 3 is reserved and is never sent
   * - owner
     - 8
     - wave, threadgroup or tile slot
   * - line
     - 32
     - line address in units of 64 bytes

The requester sends line ``L`` to bank ``L[2:0]``, so eight consecutive lines are served by the eight banks in one cycle. Inside a bank the set index is ``L[7:3] ^ owner[4:0]``. The bank keeps the whole line address in its tag, so a line sent to another bank is still stored and read correctly, but it then competes for sets with the lines that belong there. The next-level address of a line is ``{space, owner, line}``, 42 bits.

A line holds 16 lanes of 32 bits. Lane ``i`` is bits ``32*i+31`` to ``32*i`` of the 512-bit data, and bit ``i`` of a lane mask selects it.

Operand ports
-------------

The top carries eight copies of each operand port, packed by bank: slice ``k`` of a bus of width ``W`` per bank is bits ``W*k+W-1`` to ``W*k`` of the top's bus of width ``8*W``, and the one-bit signals are 8-bit buses. The table gives the bank's ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``rd_req_valid``
     - in
     - 1
     - read request
   * - ``rd_req_ready``
     - out
     - 1
     - read request accepted when high together with valid; driven from a register
   * - ``rd_req_space``
     - in
     - 2
     - space
   * - ``rd_req_owner``
     - in
     - 8
     - owner
   * - ``rd_req_line``
     - in
     - 32
     - line address
   * - ``rd_req_tag``
     - in
     - 6
     - requester's tag, returned with the data
   * - ``rd_rsp_valid``
     - out
     - 1
     - read response; it has no ready and must be taken in the cycle it is valid
   * - ``rd_rsp_tag``
     - out
     - 6
     - tag of the request
   * - ``rd_rsp_data``
     - out
     - 512
     - line data
   * - ``wr_req_valid``
     - in
     - 1
     - write request; writes are posted and have no response
   * - ``wr_req_ready``
     - out
     - 1
     - write request accepted when high together with valid; driven from a register
   * - ``wr_req_space``
     - in
     - 2
     - space
   * - ``wr_req_owner``
     - in
     - 8
     - owner
   * - ``wr_req_line``
     - in
     - 32
     - line address
   * - ``wr_req_mask``
     - in
     - 16
     - lane mask; a zero mask is a write of no lanes that still allocates the line
   * - ``wr_req_data``
     - in
     - 512
     - write data

A request is accepted in the cycle in which its valid and ready are both high. Until it is accepted, a request may change or be withdrawn. The readies depend on no input in the same cycle. A read and a write can be accepted in the same cycle.

Read responses can leave out of order, because a miss returns later than a hit accepted after it. The tag is only carried, so the requester decides whether tags are reused. A read hit accepted in cycle ``c`` returns in cycle ``c+4``, or ``c+5`` when an operation of the write port goes first. The specification's limit is 6 cycles for every read hit. A hit is a read whose line, at the end of its acceptance cycle, is in the bank with all 16 lanes valid, is not waiting for a fill or spill, and has no earlier request waiting in the bank. A request can wait in the bank for as long as the next level takes to free a spill entry, so a read of a line with an earlier request still waiting is not a hit, even when the line itself is present and complete.

Outcome of requests to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one (space, owner, line) take effect in the order in which they are accepted.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read accepted in a later cycle than a write to the same line
     - the read returns the write's lanes; back to back cycles included (write-to-read forwarding)
   * - read and write to the same line accepted in the same cycle
     - the order is free: the read returns the line either wholly without or wholly with the write
   * - two writes to the same line in consecutive cycles
     - the later write's lanes win where the masks overlap
   * - read of a line that was never written, or not written since its owner's release or since a ``clk`` reset
     - returns zero in every lane
   * - read of a line whose lanes were only partly written
     - returns the written lanes and zero in the others (the next level supplies zeros for lanes never written)
   * - read or write to a line whose fill or spill is in flight, or with an earlier request still waiting in the bank
     - waits inside the bank and then takes effect in acceptance order; only its latency changes
   * - read and write to different lines
     - independent; responses to reads may leave in any order

Next-level channels
-------------------

One request beat carries an optional spill beat and an optional fill read, or a drop. The response channel carries fill beats.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``nl_req_valid``
     - out
     - 1
     - request beat
   * - ``nl_req_ready``
     - in
     - 1
     - beat taken when high together with valid
   * - ``nl_req_wr``
     - out
     - 1
     - the beat carries a spill write
   * - ``nl_req_wr_addr``
     - out
     - 42
     - line of the spill
   * - ``nl_req_wr_beat``
     - out
     - 1
     - 0 for lanes 0 to 7, 1 for lanes 8 to 15
   * - ``nl_req_wr_mask``
     - out
     - 8
     - lanes of this beat to write; the others keep their next-level contents
   * - ``nl_req_wr_data``
     - out
     - 256
     - spill data, lane ``8*beat+i`` in bits ``32*i+31`` to ``32*i``
   * - ``nl_req_rd``
     - out
     - 1
     - the beat carries a fill read
   * - ``nl_req_rd_addr``
     - out
     - 42
     - line to read
   * - ``nl_req_rd_id``
     - out
     - 5
     - fill id, ``{bank, entry}``
   * - ``nl_req_drop``
     - out
     - 1
     - the beat is a drop of one (space, owner); it carries no spill or fill
   * - ``nl_req_drop_space``
     - out
     - 2
     - space of the drop
   * - ``nl_req_drop_owner``
     - out
     - 8
     - owner of the drop
   * - ``nl_rsp_valid``
     - in
     - 1
     - fill beat
   * - ``nl_rsp_ready``
     - out
     - 1
     - high whenever the ``clk`` domain is out of reset and its walk has ended
   * - ``nl_rsp_id``
     - in
     - 5
     - fill id of the read
   * - ``nl_rsp_beat``
     - in
     - 1
     - 0 for lanes 0 to 7, 1 for lanes 8 to 15
   * - ``nl_rsp_data``
     - in
     - 256
     - fill data

Each fill read gets exactly two response beats, one with each beat index, in either order. Beats of different fills may interleave. The pool sends a fill id again only after both beats of its previous read have been taken.

Duties of the next level
~~~~~~~~~~~~~~~~~~~~~~~~

- Keep the order of a spill write and a later fill read of the same line. Within one beat the spill write comes before the fill read.
- Merge a spill beat by its lane mask. Lanes outside the mask keep what the next level holds.
- Read zero in every lane that was never written, and in every lane of a dropped (space, owner) until it is written again.
- Accept a drop only once every earlier spill of that (space, owner) has been ordered before it.
- Be reset together with the ``clk`` domain, so that after a ``clk`` reset every line reads as zero.

Order of the pool's requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Requests of one line leave in the order in which the bank made them. A fill read never overtakes an earlier spill of its own line, and a spill of a line never overtakes the fill read that brought it in.
- Requests of different lines of one bank may leave in another order: a fill read may pass queued spill beats of other lines, and a spill beat may pass a held fill read of another line. A line whose fill is in flight cannot be spilled, so this changes no outcome.
- The two beats of one spill leave in order, beat 0 first. Beats of other spills may come between them.
- A fill read that travels without a spill may be held at the arbiter and sent in the same beat as a later spill beat of any bank, its own included.
- A drop leaves after every spill of its (space, owner) that any bank sent before it reported its release as done.
- Between banks the order is free.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``hclk``
     - in
     - 1
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, asserted low; released synchronously to ``hclk``
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 32
     - byte address; bits 7 to 2 select the register
   * - ``htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - write
   * - ``hsize``
     - in
     - 3
     - only 2 (word) is supported
   * - ``hburst``
     - in
     - 3
     - accepted and not used
   * - ``hprot``
     - in
     - 4
     - accepted and not used
   * - ``hmastlock``
     - in
     - 1
     - accepted and not used
   * - ``hwdata``
     - in
     - 32
     - write data
   * - ``hready``
     - in
     - 1
     - bus ready, the end of the previous data phase
   * - ``hreadyout``
     - out
     - 1
     - this slave's ready
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``hrdata``
     - out
     - 32
     - read data

Every access is answered with wait states while it crosses into the ``clk`` domain and back. Reserved addresses read zero, ignore writes and answer OKAY. An access with ``hsize`` other than 2 answers ERROR and has no effect.

A ``clk`` reset reaches the bridge through a synchronizer, so the accesses that it refuses lag ``rst_n`` by a few ``hclk`` cycles. An access whose address phase comes from 3 ``hclk`` cycles after ``rst_n`` falls until 5 ``hclk`` cycles after it rises is answered ERROR. One whose address phase comes 10 or more ``hclk`` cycles after the rise is answered normally. Between these bounds an access can get either answer. Its effect always agrees with the answer: an access answered ERROR has no effect and never takes effect later, and one answered OKAY takes effect.

The bridge uses ``hresetn`` directly as a synchronous reset, because AHB-Lite releases it on an ``hclk`` edge. An address phase in the first ``hclk`` cycle after ``hresetn`` rises is therefore captured and answered normally.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41524601
     - identification
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``: a release is in progress; bit 1 ``DONE``: the last release has ended (its drop was accepted by the next level); bit 2 ``READY``: the ``clk`` domain is out of reset and its walk has ended
   * - 0x08
     - ``RELEASE``
     - RW
     - 0
     - bits 7 to 0 owner, bits 9 to 8 space; a write starts a release of that (space, owner) and clears ``DONE``, and a write while ``BUSY`` is ignored; a read returns the space and owner of the last release started, in bits 9 to 0
   * - 0x10, 0x14, 0x18
     - ``THRESHOLD0`` to ``THRESHOLD2``
     - RW
     - 1024
     - bits 10 to 0: the space is flagged when its occupancy is above this value
   * - 0x20, 0x24, 0x28
     - ``OCCUPANCY0`` to ``OCCUPANCY2``
     - RO
     - 0
     - bits 10 to 0: valid lines of the space in the whole pool

Bits outside the listed fields read zero and ignore writes, and writes to the RO registers have no effect.

A space that is flagged is preferred when a bank chooses a victim. Thresholds change only the choice of victims, never an outcome at the operand ports.

Release
~~~~~~~

A release discards every line of one (space, owner) in the pool and at the next level. Software stops that owner's traffic, writes ``RELEASE`` and polls ``STATUS`` until ``BUSY`` is low. Every bank closes both of its operand ports from the release command until the drop has been accepted by the next level, and walks its tags inside that window, so other owners see only latency. A request of the released owner therefore cannot refill a line from the next level before the drop. After ``DONE`` every line of the released owner reads zero until written again. A request of the released owner that is accepted while the release is in progress has a free outcome: it may be discarded by the release or kept.

A release of space 3 finds no line, because space 3 is never sent, and ends as any other release, with its drop and ``DONE``.

Bank ports towards the top
--------------------------

Each bank's south edge carries its station ports. The outbound message has the request beat format without the bank index, which the station adds.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``up_valid``, ``up_ready``
     - out, in
     - 1, 1
     - message handshake; ``up_ready`` comes from a station register, and is low while the station holds no credit for the bank
   * - ``up_wr``, ``up_wr_addr``, ``up_wr_beat``, ``up_wr_mask``, ``up_wr_data``
     - out
     - 1, 42, 1, 8, 256
     - spill beat, as on ``nl_req_wr*``
   * - ``up_rd``, ``up_rd_addr``, ``up_rd_entry``
     - out
     - 1, 42, 2
     - fill read; the fill id is ``{bank, entry}``
   * - ``up_done``
     - out
     - 1
     - the bank has finished the current release; sent behind all its earlier messages
   * - ``up_occ_inc``, ``up_occ_inc_space``
     - out
     - 1, 2
     - one line of that space became valid this cycle
   * - ``up_occ_dec``, ``up_occ_dec_space``
     - out
     - 3, 2
     - this many lines (0 to 4) of that space became invalid this cycle
   * - ``dn_fill_valid``, ``dn_fill_entry``, ``dn_fill_beat``, ``dn_fill_data``
     - in
     - 1, 2, 1, 256
     - fill beat for this bank; no back-pressure; the bank registers it, so the top drives these ports without a register of its own
   * - ``dn_over``
     - in
     - 3
     - spaces over their threshold
   * - ``dn_release_valid``, ``dn_release_space``, ``dn_release_owner``
     - in
     - 1, 2, 8
     - release command, valid for one cycle
   * - ``dn_release_end``
     - in
     - 1
     - end of the release, high for one cycle once the drop has been taken by the next level; both readies are low from the cycle after ``dn_release_valid`` through the cycle after ``dn_release_end``
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - shader clock and its raw reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan shift enable, test mode, four chains

A bank accepts a fill beat in every cycle. It raises ``up_done`` once after each release command, and never before every spill of that owner that it holds has been sent as a message.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``clk``
     - in
     - 1
     - shader clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, asserted low asynchronously, released through a synchronizer in each level
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, resets held by the tester
   * - ``scan_in``, ``scan_out``
     - in, out
     - N
     - one port pair for each scan chain

A ``clk`` reset clears the whole pool. While ``rst_n`` is low, and afterwards until every bank has cleared its tags (about 40 cycles), ``rd_req_ready``, ``wr_req_ready``, ``nl_req_valid`` and ``nl_rsp_ready`` are low. AHB accesses around the reset answer as given in section AHB-Lite slave, and ``STATUS.READY`` reads 0 during the walk that follows. A ``RELEASE`` write during the walk is held, with ``BUSY`` set, until the walk has ended. After the reset every line reads zero. The next level must be reset with it.

``hclk`` must run while ``hresetn`` is low, because the bridge takes it as a synchronous reset. At other times ``hclk`` may stop while no AHB transfer is in progress. The bridge then holds no request into the ``clk`` domain and needs no ``hclk`` edge. An ``hclk`` reset alone resets the AHB bridge. The pool goes on, and an access that was in flight may or may not have taken effect. The bridge raises no new request into the ``clk`` domain until the acknowledge of the old one has fallen.
