Ambanja-RF specification
========================

Ambanja-RF is the storage pool of one shader core. The core's registers, threadgroup memory and tile memory share one tagged pool of 64 KB, held as 1,024 lines of 64 bytes. A line is allocated when it is first used and is backed by the next cache level, so the three spaces share the capacity as the workload needs it and a space can hold more than fits in the pool. The execution lanes to the north read and write whole lines through eight operand slices. The L1 and load-store unit to the south hold the next level. Software sets occupancy thresholds and releases owners through an AHB-Lite register port.

The pool is eight identical banks (``pool_bank``) in one row, hardened once and placed eight times, and a top level (``pool``) that joins them to the next level and to the register port. A bank holds 128 lines in four ways of 32 sets. The kit is ASAP7, and the shader clock is 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

What is seen at the ports and registers is specified in the interface document (Ambanja-RF interface), and the testbench is written from it. These notes give the structure, clocking, floorplan and budgets behind it, with the figures measured so far. The chapters Bank microarchitecture and Top level hold the detail of each unit, and Protocol models and Verification hold the checks. Figures from the flow name the run that made them, as listed in the runs table.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``pool``
   * - bank, the hardened partition
     - ``pool_bank``
   * - shader clock and its reset
     - ``clk`` (943 ps), ``rst_n`` (active low)
   * - fabric clock and its reset
     - ``hclk`` (2.0 ns), ``hresetn`` (active low)
   * - modes
     - ``func``, ``shift``
   * - test inputs and outputs
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - operand ports
     - ``rd_*``, ``wr_*``
   * - next-level channels
     - ``nl_req_*``, ``nl_rsp_*``
   * - AHB-Lite slave
     - ``h*``, with the standard AHB-Lite signal names
   * - bank to station, station to bank
     - ``up_*``, ``dn_*``
   * - fill and spill entries per bank
     - ``LINE_BUFFERS``, accepted 1 to 3, set to 3
   * - tag and data macros
     - ``fakeregfile_32x46``, ``fakeregfile_128x64``
   * - wrappers
     - ``clock_gate`` (ICG with test enable), ``sync_bit`` (two-flop synchronizer), ``reset_sync`` (asynchronous assert, synchronous release)

Addresses and the tag entry
---------------------------

A request names a space (0 registers, 1 threadgroup memory, 2 tile memory), an owner (the wave, threadgroup or tile slot, 8 bits) and a line address (32 bits, in units of 64 bytes). Space 3 is reserved and is never sent. The requester chooses the bank and sends line ``L`` to bank ``L[2:0]``, so eight consecutive lines are served in one cycle. Banks keep no coherence between them, and every request for one (space, owner, line) must reach the same bank.

Inside a bank the set index is ``L[7:3] ^ owner[4:0]``. The bank-select bits are left out of it on purpose. With ``L[4:0]``, bits 2 to 0 are constant inside one bank, so one owner's consecutive lines fell into only four of the 32 sets and could use an eighth of the pool. With ``L[7:3]``, 256 consecutive lines of one owner spread over all 32 sets of all eight banks. The exclusive-or with the owner spreads equal line numbers of different owners (register ``r`` of every wave, for example) over the sets.

Each tag macro holds one way, and an entry is exactly 46 bits.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - space
     - 2
   * - owner
     - 8
   * - line
     - 32
   * - valid
     - 1
   * - dirty
     - 1
   * - age
     - 2

The tag keeps the whole line address, so a stored line is named correctly whichever bank holds it. The next-level address of a line is ``{space, owner, line}``, 42 bits. The 16 lane-valid bits of each line are not in the tag entry. They are flip-flops in the bank (128 x 16), because they change on every partial write.

Units
-----

Bank
~~~~

Each operand port has its own S0 register, and both readies come from registers only. A combinational valid-to-ready path would have 153 ps between the 380 ps input and output budgets (943 - 380 - 380 - 30). A read and a write can be accepted in the same cycle. S1 takes one operation per cycle: a read or a write from S0, or an internal operation (fill install, miss replay, release walk, tag clear). S0 goes ahead of internal operations. An internal operation first closes the ports and waits for S0 to empty, so an accepted read waits at most one cycle in S0.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - port registers for the request, the mask and the 512-bit write data
   * - S1
     - choice of the older port register or an internal operation (a round-robin pointer orders a read and a write accepted together), set index, tag macro read address, set matches against the operations in S2 and S3, lane-valid bits of the set
   * - S2
     - compare of the four ways with the newest copy of the set, hit way, victim choice, compare with the busy fill, spill and replay entries, outcome. The hit way steers the data macro read address in this cycle.
   * - S3
     - tag macro write, data macro read data, data macro write of a write or fill install with its registered way, forwarding of that write's lanes into the read one cycle behind, fill merge, zero forcing, spill capture and message push
   * - S4
     - output register at the north edge, from which ``rd_rsp_valid`` and the data leave

A read hit accepted in cycle ``c`` and taken by S1 at once leaves in cycle ``c+4``, or ``c+5`` when a write accepted with it goes first. The limit is 6 cycles. Only the two way bits of the data macro address ``{way, set}`` depend on the compare, because the set comes straight from the S2 register.

The tag macros are written from the S3 register at the end of S3, which keeps their write setup off the compare. Two operations ahead of S2 can then hold a newer set than the macro returns: the one in S3, which has not written yet, and the one in S4, which wrote at the edge at which S2 read. S2 takes the set from the S3 register or from an S4 copy of it, as the S1 matches select.

The memories are macros of the kit with our own behavioural models, because the shipped models have the wrong ports.

- Tag: four ``fakeregfile_32x46``, one per way, each with one read and one write port.
- Data: eight masked ``fakeregfile_128x64``. Macro ``k`` holds lanes ``2k`` and ``2k+1`` (bits ``64k`` to ``64k+63``) of every line, and one lane-mask bit drives 32 write-mask bits.

The other units are listed below.

- **Lane-valid bits.** 16 bits per line. They are all set when a line is installed complete, and only the written lanes are set when a write allocates a line without a refill.
- **Spilled filter.** 768 bits, one per (space, owner). A bit is set when the bank spills a line of that owner, and cleared by a release of the owner or by a reset. While it is clear, no line of that owner in this bank exists at the next level.
- **Fill and spill buffers.** ``LINE_BUFFERS`` entries of each, 512 bits, sliced per data macro. A fill entry holds the line's address and the way that it reserves. Outstanding misses per bank equal the fill entries.
- **Miss check.** S2 compares every operation's line with each busy fill, spill and replay entry, from the S2 register and off the steer path. A match, a miss with no free entry, or a set with no usable victim sends the operation to the replay queue.
- **Replay queue.** Four entries in acceptance order, with write data, since S0 to S2 can hold three more operations behind a miss before the registered readies fall. Both ports close in the cycle in which an operation enters the queue and stay closed until it has drained. Only the head passes again, after a wake-up: a fill install, a freed spill entry, the completion of the previous head or a replay for want of a victim. The wake-ups are kept in one flag, so one that falls in the same cycle as a failed pass is not lost. The queued operations need no port to pass, so the queue always drains. A replayed read returns later with its own ``rd_req_tag`` and takes a pipeline slot, so it never meets a hit on the output port.
- **Victim selection.** Ways reserved by a fill in flight (valid or not), the way that the operation in S3 writes when it is in the same set, and a way that may hold the line of a read waiting in the read port register are skipped. The operation in S3 writes its way when it is a write hit, an allocation (zero allocations included) or an install, and its data write reaches the macro at the edge at which the victim's data is read for its spill. A replaying pass writes nothing and blocks no way. Of the others, an invalid way is taken first, then a way of a space that the top flags over its threshold, then the oldest. A line in a spill buffer needs no blocking, because any access to it matches the busy spill entry. When every way is blocked the miss replays.
- **Message stream.** Spills and done messages wait in one queue in the order of their outcomes, and fill reads in a second queue. Each message is formed from the two heads in the request beat format and leaves through a one-entry output register, so every ``up_*`` output starts at a flip-flop. The oldest fill read rides on the next spill beat, or goes alone when no spill is queued. A fill read can therefore pass queued spill beats of other lines, which keeps its entry from waiting behind a backlog of dirty victims. It never passes a spill of its own line, because a miss on a line still in a spill buffer replays until that spill's second beat is in the output register. A done message waits for every message queued before it.
- **Fill install.** The bank registers every fill beat as it arrives, one cycle after the beat leaves the register before its station. The install enters S1 in the cycle in which the last beat is in that input register, and takes the beat from there. It writes only the lanes that were invalid when the fill was taken, so the written lanes of an incomplete line are kept, and it returns the read that waits for the fill.
- **Walker.** It clears the 128 tag entries after a reset in 32 cycles, writing all four tag macros at once. A release command closes both operand ports at once, and they stay closed until the top sends ``dn_release_end`` after the drop has been accepted. The walk runs inside that window. The walker waits 3 cycles after the command, so that every operation accepted before it holds its entries, and then until no fill, spill or replay entry holds a line of the owner. It then reads every set, invalidates the owner's lines without a spill, clears the filter bit and sends ``up_done``.
- **Occupancy events.** Lines that become valid and invalid, by space, are sent to the top every cycle.

Top
~~~

- **Stations.** One station under each bank carries its traffic along the south band. Outbound, each station merges its bank's messages into a chain towards the centre through a two-entry register slice with registered ready, which passes one message every cycle. A station with ``k`` banks beyond it gives its own bank one message in ``k+1`` when both of its sources wait, so that no bank starves. The credits below make the shares uneven under full load (the top chapter, section Outbound messages, gives the measured shares). A spill's two beats keep their order in the chain. A station takes a message from its own bank only while it holds one of its two credits, which the arbiter returns when that message leaves its input slice. The credits keep a bank's backlog in the bank, where fill reads can still pass queued spills. Occupancy deltas are summed station by station without back-pressure. Inbound, fill beats, threshold flags, release commands and release ends are broadcast outwards through one register per station. Fill beats need no back-pressure, because every fill has its buffer reserved.
- **Arbiter.** At the centre of the south band. Each chain ends in a two-entry input slice with a registered ready, so ``nl_req_ready`` reaches only the centre. The arbiter keeps each bank's order, forms the fill id ``{bank, entry}`` and drives the request channel. A message that carries a fill read and no spill may be moved into a hold register and sent in the same beat as a later spill-only beat of another bank. Spill beats of other banks may pass the held read, because their lines differ, but later messages of its own bank wait behind it. A fill goes alone only when no spill is waiting. Done messages are recorded in a mask and not sent.
- **Next-level interface.** A request beat carries an optional spill beat with its lane mask and an optional fill read, or a drop of one (space, owner). The response channel carries 256-bit fill beats with id and beat index. One fill and one spill every two cycles fill both channels.
- **Occupancy counters.** One 11-bit count of valid lines per space, each with a threshold register. A space above its threshold is flagged to every bank.
- **Release.** A write to ``RELEASE`` sends (space, owner) to every bank once the walk after a ``clk`` reset has ended. A write during the walk is held until then, with ``BUSY`` set. The arbiter sends the drop once it has taken all eight ``up_done`` messages, sent every message that was ahead of them and emptied its hold register. When the next level accepts the drop, ``STATUS.DONE`` is set and every bank receives ``dn_release_end``.
- **Registers and AHB bridge.** The AHB-Lite slave in the ``hclk`` domain is a thin bridge. All registers live in the ``clk`` domain, and each access crosses by a four-phase request and acknowledge with two-flop synchronizers and held data.

Life of a line
--------------

A line is installed only on its first use in the bank, and what that costs depends on the owner's filter bit. While the bit is clear the next level holds nothing of the owner for this bank, so a miss needs no fill. Once the bank has spilled a line of the owner, a read miss must refill, but a write still allocates at once. The lane-valid bits then record which lanes the bank holds, and spills carry them as a lane mask so that the next level merges only those lanes.

.. list-table::
   :header-rows: 1

   * - event
     - filter bit clear
     - filter bit set
   * - read miss
     - installs a clean zero line with all lanes valid and returns zero, with no fill read
     - fill read, then installed with all lanes valid and returned
   * - write miss, any mask
     - allocates, writes its lanes and zeroes the rest, so all lanes are valid
     - allocates without a refill, with only its lanes valid
   * - read hit, all lanes valid
     - returned in 4 or 5 cycles
     - returned in 4 or 5 cycles
   * - read hit, some lanes not valid
     - only after a request that raced a release of its owner, and handled as with the bit set
     - fill read, merged into the invalid lanes only, after which all lanes are valid and the read returns
   * - write hit
     - writes its lanes and sets their valid bits
     - writes its lanes and sets their valid bits
   * - dirty victim
     - two spill beats with the lane mask from the valid bits, and the bit is set
     - the same
   * - clean victim
     - dropped without traffic
     - dropped without traffic

A read of a present and complete line is not a hit while an earlier request to the line waits in the replay queue. Such a read joins the queue behind that request, and the request can stay there after the line's own fill has been installed, until it reaches the head.

The bit is cleared only by a release or a reset, which also remove every line of the owner, so apart from a request that races a release an incomplete line exists only while the bit is set. Note that a read that installs a zero line can still evict a dirty victim, and that spill is ordinary victim traffic.

A release discards the owner's lines in the bank and at the next level. The walker invalidates them without spilling and clears the filter bit. The drop then makes the next level read zero in every lane of the owner until it is written again. Every bank keeps both operand ports closed from the command until ``dn_release_end``, so no request can refill an old line of the owner between the walk and the drop, and after ``STATUS.DONE`` every line of the owner reads zero.

Ordering
--------

The outcomes at the operand ports are given in the interface document, section Outcome of requests to one line. Requests to one line take effect in acceptance order, and a read and a write to one line accepted in the same cycle have a free order. Both ports stay closed while the replay queue holds an operation. The port operations that were inside the bank when an operation entered the queue, at most three, pass S2 before the queued ones. One whose line matches a queued operation joins the queue behind it, so operations of one line pass S2 in acceptance order, while one of another line may complete first. The next level's part is in the sections Order of the pool's requests and Duties of the next level. In short:

- A bank's order is the order in which its messages leave ``up_*``, and the stations and the arbiter keep it. Spills and done messages leave in the order of their outcomes, and a fill read may pass queued spills of other lines.
- A fill read never overtakes an earlier spill of its own line. A miss on a line that is still in the spill buffer replays until the spill's second beat has been loaded into the output register, and when a spill and a fill read share a beat, the next level applies the spill write first.
- The arbiter's pairing of a held fill with another bank's spill, and the spill beats that pass a held fill, change no outcome, because lines of different banks never meet.
- A drop leaves after every spill of its owner that any bank sent before reporting its release as done.
- Between banks the order is free.

Resets
------

Each domain can be reset alone, and no port accepts a transfer while the logic behind it is in reset. Control registers of the ``clk`` domain take a synchronous reset from a ``reset_sync`` in each level, because no ASAP7 scan flop has an asynchronous reset. The bridge's ``hclk`` registers take ``hresetn`` directly, as described below. Datapath registers have no reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - ports closed
     - after release
   * - ``rst_n`` (``clk``)
     - the whole pool (tags, filters, counters, registers and any release in progress), and the next level with it
     - ``rd_req_ready``, ``wr_req_ready``, ``nl_req_valid`` and ``nl_rsp_ready`` low from assertion until the walk ends, about 40 cycles after ``rst_n`` rises
     - every line reads zero
   * - ``hresetn`` (``hclk``)
     - the AHB bridge only, while the pool goes on
     - the AHB slave, while ``hresetn`` is low
     - the first address phase after ``hresetn`` rises is captured

``rst_n`` is asserted asynchronously and released through two ``clk`` flops in each level. The bank's and the top's synchronizers may release one cycle apart. This is harmless because no bank sends or accepts anything before its walk ends.

The bridge uses ``hresetn`` directly as a synchronous reset, with no synchronizer. AHB-Lite releases it on an ``hclk`` edge, so it is timed as an ordinary AHB input, and an address phase in the first ``hclk`` cycle after it rises is captured and answered normally. A synchronizer here would lose that transfer and still answer OKAY.

An AHB access that reaches the ``clk`` side while that domain is in reset is answered with ERROR and never takes effect later. After answering ERROR the bridge raises no new request until the acknowledge is low and the ``clk`` domain is out of reset, and after its own reset the ``clk`` side starts an access only on a request that it has first seen low. An access in flight when ``hresetn`` falls may or may not take effect, and the bridge raises no new request until the old acknowledge has fallen.

In test mode ``reset_sync`` hands ``rst_n`` straight to the registers, so the tester controls reset in capture cycles.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - enters
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 30 / 8 ps
     - centre of the south edge
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 30 / 8 ps
     - south edge, beside the AHB ports
   * - both, mode ``shift``
     - 10 ns
     - 30 / 8 ps
     -

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, in every mode, with 5% on-chip variation. The macros have only a typical view, so they are derated by 10%, and every figure that rests on them is an estimate.

``hclk`` is asynchronous to ``clk``, and the AHB bridge holds the only crossings. Its request and acknowledge each pass a ``sync_bit``, and so does the ``clk`` domain's reset state on its way to the bridge. The data is held stable from the request until the acknowledge, and it must settle before the request has passed two flops, so each data path is bounded by a maximum delay of one period of the receiving clock, with no hold check.

``clk`` enters at the centre of the top's south edge. The top's tree drives a trunk along the south band to each station and to each bank's clock pin at the centre of its south edge. The bank's insertion delay comes from its timing abstract, and the station registers are balanced to it.

Inside a bank the macros' clock pins (``rclk`` and ``wclk``) take a tap of the tree through a buffer of their own. The tag files' tap is about 50 ps ahead of the registers: they need 50 ps of hold on every input, and the offset meets most of it by skew, while their read data and address paths are about equally tight. The data files are clocked at the register mean, because their read address comes late through the tag compare and the hit-way select and their read data has time to spare; their input hold is met with delay cells.

.. list-table::
   :header-rows: 1

   * - path
     - effect of the 50 ps offset
   * - register to macro input (tag read address, data write address, data and mask)
     - 50 ps less setup, and hold met by the offset
   * - macro output to register (S3 read data to S4, S2 compare results)
     - 50 ps more setup
   * - tag macro to data macro address (S2 steer)
     - none

Clock gates (``clock_gate``) gate each 512-bit register stage and each line-buffer entry, with one gate for each lane pair, so that the branch under a gate stays beside its data macro. Their test enable opens every gate while ``test_mode`` is high.

Budgets
-------

Throughput
~~~~~~~~~~

On hits every bank takes one operation per cycle, so the pool moves 8 lines per cycle (8,000 per 1,000 cycles). No hit sequence has a bubble, including a read in the cycle after a write to the same line.

On misses the pool must sustain 0.5 fills and 0.5 spills per cycle. A fill is two 256-bit response beats and a spill two request beats, so this fills both channels. Every fill read must therefore ride in a spill beat. A bank packs its own fill into the next spill beat that it sends, and the arbiter pairs fill-only messages (clean victims) with other banks' spill-only beats. Without the pairing, a copy whose read misses have clean victims needs three request beats per fill and spill, and reaches only 333 fills per 1,000 cycles.

Spread over eight banks, 0.5 fills per cycle is one fill every 16 cycles per bank. By Little's law each bank needs one fill entry for every 16 cycles that an entry is held, from the miss in S2 until the install frees it. The table counts that time for bank 0, the far end of the west chain, with empty queues and the testbench's next level, which answers 16 cycles after it takes the request beat. The steps are those of the chapters Bank microarchitecture and Top level, section Latencies in each.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - miss in S2 to the fill read taken by station 0 from the bank's output register
     - 2
   * - station 0 to ``nl_req_valid``
     - 6
   * - next level (testbench model)
     - 16
   * - second fill beat
     - 1
   * - response register to the fill input register of bank 0
     - 5
   * - last fill beat to the freed entry (the install's S1 and S2)
     - 2
   * - total, fill read alone
     - 32
   * - total, fill read on its victim's spill beat
     - 33

Bank 3 needs 26 cycles. Two entries cover 32 cycles, which leaves bank 0 no time for queueing on channels that run at 100%. Three cover 48, which leaves it 16 cycles (15 with a spill), and ``LINE_BUFFERS`` is 3. For another next level that answers in ``L`` cycles, bank 0 holds an entry for ``L`` + 16 cycles before queueing.

We ran the miss workload and the bench's ``copy`` run at both counts (run line_buffers). The miss workload reads lines with dirty victims.

.. list-table::
   :header-rows: 1

   * - ``LINE_BUFFERS``
     - misses, fills / spills per kcycle
     - ``copy`` run, fills / spills per kcycle
   * - 2
     - 444 / 444
     - 395 / 500
   * - 3
     - 502 / 500
     - 470 / 500

At two entries the miss workload fails, and 3 request beats in its window carry a fill read without spill data. At three it meets the 500 of this specification with spill data in every beat. This confirms 3.

The copy as this specification defines it has every read miss on a clean victim and every write miss on a dirty one. Its spills then need exactly the eighth of the request channel that each bank gets, and every fill read must ride on a spill beat. The bench run that makes this workload (``copy_clean``, Verification, section Throughput figures) reaches 502 fills and 500 spills per 1,000 cycles at three entries, with spill data in every beat of its window (run copy_clean). The channel holds the spills at 500, so the margin is small.

The bench's ``copy`` run falls short at 470 fills because of its own spill traffic. Its reads and writes walk the same sets, so its reads also evict dirty lines (245 of the 464 reads in its window, run rtl_rule) and lines of its warm-up are spilled inside the window. The request channel carries a spill beat in every cycle of the window, and these extra spills take beats that the fill reads would need.

On hits the workload run reaches 8,000 lines per 1,000 cycles with a longest read hit of 5 cycles (Verification, section Results).

Timing
~~~~~~

The constraints are in ps. The port budgets are the delays outside each level, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - left inside at SS
   * - ``rd_*``, ``wr_*``
     - 380 ps
     - 533 ps
   * - ``nl_*``
     - 425 ps
     - 488 ps
   * - ``h*``, ``hresetn`` included
     - 1,000 ps
     - 970 ps of 2,000
   * - bank ``up_*``, ``dn_*`` (the bank's own constraint)
     - 377 ps (40%)
     - 536 ps

The top adds no logic on the operand paths. A bank's north pins lie under the top's, so the bank carries the top's operand budgets.

The S2 steer path is the one to watch. It runs from the tag macro's clock through the S3 bypass mux, the compare of 42 address bits and valid, the way encode and the address mux, to the read address of eight data macros spread over the bank's width. Both ends are macros on the same tap, so the offset cancels.

.. list-table::
   :header-rows: 1

   * - S2 steer path at SS
     - ps
   * - clock period
     - 943
   * - setup uncertainty
     - -30
   * - tag macro clock to output, 218 x 1.1
     - -240
   * - data macro address setup
     - -50
   * - left for bypass, compare, encode, address mux and route
     - 623

The next paths to watch are the S3 read data to the S4 register at the north edge, which has about 720 ps less the flop's setup because the macro launches 50 ps early, and station to station along the band, one bank pitch (139.968 um) per cycle.

Measured timing
~~~~~~~~~~~~~~~

Both levels have been routed, extracted and read by whole sign-off runs at SS, TT and FF with the 30 ps uncertainty and the 5% derates of the functional constraints. The bank's figures rest on the register files' typical-only view and are estimates, and the top's rest on the bank's timing views.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup WNS (ps)
     - hold WNS (ps)
     - worst setup path
   * - bank_signoff_p2
     - ``pool_bank``, after two ECO rounds
     - -37.9 at SS, 116 endpoints
     - -0.05 at FF, 1 endpoint
     - ``u_control.s2_bypass`` into the read address of a data register file
   * - bank_signoff_u
     - ``pool_bank``
     - -36.1 at SS, 938 endpoints
     - met
     - ``u_control.s2_address`` into ``u_data.s3_data``
   * - bank_signoff_z
     - ``pool_bank``, RTL of freeze
     - -24.6 at SS, 215 endpoints
     - met
     - ``u_control.s2_bypass`` into ``u_data.s3_data``
   * - bank_signoff_r
     - ``pool_bank``, repaired RTL, bank of record
     - +1.0 at SS, met
     - +2.5 at FF, met
     - none failing
   * - top_signoff_h
     - ``pool`` on bank_eco_o2's views
     - -34.7 at SS, 23 endpoints
     - -92.2 at SS, -77.3 at FF
     - ``up_occ_dec_space`` of bank 7 into its station's ``centre_dec``
   * - top_signoff_v
     - ``pool`` on bank_eco_u's views, spine and group matching
     - -77.7 at SS, 174 endpoints
     - -34.2 at SS, -44.8 at FF
     - ``u_arbiter.u_west.count`` into ``u_arbiter.skid``

The bank's setup misses lie between the register tree and the clock gates' branches, which the tree stage balanced on placement estimates, and the ECO took them from -138.6 ps by cell changes only (bank_eco_p). The top's hold misses are at the scan-in pins of the stations' flops and at inputs that run straight into the banks, whose registers are clocked 15 to 52 ps after the top's port registers at FF. The open items and their causes stand in the pending list.

The bank rebuilt with the fitted wire figures (bank_place_u to bank_eco_u, flow of commit ``005081c``) reads -31.1 ps at global route and -89.0 ps routed and extracted. Each ECO round repairs the extraction to +5.4 ps on its own view. The bank routed again from its guides read -93.9 ps after the first round and -36.1 ps after the second (bank_signoff_u, with hold met), so the result of a round cannot be told from its repair while it routes every net again.

Flat timing of top_route_v with eight copies of bank_eco_u reads -280.8 ps of setup at SS where the top on the views read +108.2 ps on the same path (flat_v). The views hold scalar setup and hold values, taken with an ideal edge at each pin, and a 407 um net had reached a bank input with 1,190 ps of slew. Every input of the bank's views therefore carries a max_transition of 60 ps, which the top's repair and sign-off keep to. The views' remaining error is measured against flat timing on the final pair.

The bank of record, bank_r, splits nets of 48 loads or more on near-critical paths at global route and reads -3.4 ps there, -11.6 ps routed and extracted, and +1.0 ps after its two ECO rounds (runs/bank_r.rst). Its port-register skew (68.5 ps at SS against 47.2) is still open.

Area
~~~~

The bank outline is set for 54% utilization at the synthesis of the frozen RTL with ``LINE_BUFFERS`` at 3, and it is now fixed (see RTL freeze in the README of the repository). The platform bars the ``xp`` cells, so a logic cell averages about 0.09 um2 and a scan flop (``SDFHx1``) is 0.36 um2.

The first synthesis came out well above the first plan (23,000 bank cells and 15,000 to 18,000 for the top's own logic), because that plan had left out the lane-valid bits, the replay queue's write data and the flops' inverters. The planned sizes were then corrected to the synthesized counts, 43,000 cells for the bank at three line buffers and 35,000 for the top's own logic, and the specification's limits are twice these (86,000 and 70,000 cells).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flip-flops
     - cell area (um2)
     - specification's limit
     - run
   * - ``pool_bank``, ``LINE_BUFFERS`` 2
     -
     - 39,895
     - 10,615
     - 5,756.7
     -
     - line_buffers
   * - ``pool_bank``, ``LINE_BUFFERS`` 3
     - 43,000
     - 42,212
     - 11,785
     - 6,292.9
     - 86,000
     - line_buffers
   * - ``pool_bank``, frozen RTL
     - 43,000
     - 43,274
     -
     - 6,312.6
     - 86,000
     - bank_place_g
   * - ``pool``, own logic
     - 35,000
     - 35,079
     - 10,391
     - 4,976.4
     - 70,000
     - netlist of top_place

The bank's cells include the twelve register files, and the cell areas leave the macros out. A slightly earlier bank RTL gave 40,972 cells and 11,735 flip-flops (synth_lb3b). The third line buffer costs 2,317 cells, 1,170 flip-flops and 536 um2. The plan had left out the lane-valid bits and the replay queue's write data, and the bank chapter (section Size) counts 11,785 flip-flops by unit, which matches the synthesis. The frozen RTL, at 43,274 cells, is half the specification's limit.

The top's own logic is half the specification's limit of 70,000 cells. Its count includes the eight bank instances, which are black boxes there. The count is mostly flip-flops and the cells that they bring. Each station holds two 357-bit message slots, a 279-bit inbound register and its credits, and the arbiter holds two input slices of two entries, the hold register and the 364-bit request register. The kit's plain flop (``DFFHQNx1``) has only an inverted output, and 8,735 inverters in the same netlist take a flop's output, so flip-flops and their inverters are 19,126 of the 35,079 cells. Most of the rest are AND and AND-OR cells and buffers.

The bank outline follows from the frozen RTL (bank_place_g). Its 6,437.1 um2 of synthesized cells and 2,655.7 um2 of macros need about 16,840 um2 of core at 54%. The width is held at 130.032 um, so that the die stays near 7:1 (bank_118), and the height follows from utilization at 133.92 um (488 rows), 17,413.9 um2. The earlier RTL of bank_130c gave 129.33 um. The frozen top netlist has 34,795 cells of its own.

The die follows from the bank (top_place_c):

- width: eight banks of 130.032 um, seven channels of 9.936 um and 8.208 um at each end, 1,126.224 um. The bank pitch of 139.968 um is rounded down to the 0.432 um grid, so every channel stays under 10 um and every bank pin lands on a top-level track.
- height: the 36.18 um south band, the 133.92 um bank and 1.08 um above the banks for the north pins, 171.18 um.
- area 192,787.0 um2, aspect ratio 6.6:1.

The top's 6,341 um2 of placed cells fill 16.8% of the band's rows.

IR drop
~~~~~~~

The drop adds up across the levels, so the 3% per rail is divided between them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - at 0.7 V (TT)
   * - inside a bank
     - 1%
     - 6.3 mV
     - 7.0 mV
   * - top grid
     - 2%
     - 12.6 mV
     - 14.0 mV
   * - per rail in all
     - 3%
     - 18.9 mV
     - 21.0 mV

The sign-off analysis reads the static drop at TT, 0.7 V, at the power of the hit workload. In the bank's run each data macro counts 2.5 mW and each tag macro 0.8 mW (23.2 mW a bank). The bank's own run gives 113.0 mW, or 161.4 mA at 0.7 V, and 0.68% (4.76 mV) inside the bank, fed at its M6 pins (bank_signoff_r). At the top the eight banks draw 903.3 mW (1.29 A), and the top's own cells add 4.6 mW (top_signoff_k), so the banks set the top's drop.

The analysis feeds the top over its M9 pins and hangs each bank's whole current on the middle of its 25 VDD and 25 VSS strap pins (M6, 0.288 um wide, 128 um long). All of a bank's current therefore enters the top's grid along the bank's centre line, and the grid must carry it from there. The top's grid is:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - band, on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - band and channels
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - band and channels
   * - M7
     - vertical
     - 0.544
     - 10.8
     - band and channels
   * - M7
     - vertical
     - 0.544
     - 2.16
     - over each bank, from a grid of the bank's own
   * - M8
     - horizontal
     - 1.2
     - 5.4
     - whole die
   * - M9
     - vertical
     - 1.2
     - 5.4
     - whole die, the supply pins

Every pitch holds one VDD and one VSS strap. M8 and M9 keep 1.5 um between straps, because the deck wants 1 um between long edges of wide M8 and M9. The M7 straps over a bank cross every strap pin 2.16 um apart, so the current at a pin's middle runs at most about 1 um along it, and they leave about a third of the M7 tracks over the banks free. The top's route has one M7 wire over a bank (top_route_k).

The first grid had M7 straps every 10.8 um across the banks and M8 and M9 every 21.6 um, and it dropped 44.3 mV (6.32%) on VDD at the centre of ``g_bank[1]`` (top_signoff_k). We analysed both grids on the floorplan with the banks' power, which gives the sign-off figures to 0.1 mV, and split the drop at the worst pin along the path of largest current to an M9 pin (top_pdn_b).

.. list-table::
   :header-rows: 1

   * - level
     - first grid (mV)
     - this grid (mV)
   * - M6, along the bank's pin
     - 19.6
     - 3.9
   * - M6 to M7 vias
     - 0.5
     - 0.6
   * - M7
     - 14.5
     - 2.0
   * - M7 to M8 vias
     - 0.6
     - 0.3
   * - M8
     - 8.7
     - 1.4
   * - M8 to M9 vias
     - 0.4
     - 0.1
   * - total, VDD
     - 44.3 (6.32%)
     - 8.2 (1.18%)
   * - total, VSS
     - 43.7 (6.24%)
     - 5.1 (0.73%)

M9 carries no drop, since the analysis feeds the net over its M9 pins. The worst point of this grid is the topmost VDD pin of ``g_bank[3]``. With the bank's 0.68% the drop is 1.86% per rail at most, inside the 3%. The sign-off check itself, run on top_route_k's routed layout with its grid replaced by this one and its cells at their workload power, gives the same 1.18% on VDD and 0.73% on VSS (top_pdn_b). The first top routed on this grid, top_route_v, reads 1.18% on VDD and 0.80% on VSS in its sign-off run (top_signoff_v).

The drop at a pin's middle depends on how far the nearest M7 strap of its net lies from the bank's centre line. With the banks' M7 straps shifted to put the centre line midway between two VDD straps, and then midway between two VSS straps, the drop was 1.18% and 1.02% on VDD and 0.95% and 1.11% on VSS (top_pdn_b), so the top's share stays under 1.2% wherever the straps fall.

Vt
~~

SLVT cells are at most 35% of the cells at each level. LVT and RVT are not restricted. The placed bank has 9.6% (bank_130c). On the final databases the bank of record has 11.5% (bank_eco_u) and the top 7.8% (top_route_v), from ``make slvt-share``.

Floorplan
---------

Die
~~~

The die is a strip of 1,126.224 x 171.18 um (6.6:1) between the execution lanes (north) and the L1 and load-store unit (south), derived in the section Area. The eight banks sit in one row along the north edge, 1.08 um below it, bank 0 at the west end, with plain channels of 9.936 um between them. A south band of 36.18 um holds the stations, one under each bank, the arbiter and next-level registers at the centre, and the AHB bridge and registers beside them. Standard-cell rows exist only in the band. The ``nl_*`` and ``h*`` ports sit at the centre of the south edge, and ``clk`` enters there. The integration notes give every pin's side.

The band's height is set by its wiring, not its cells. Next to the centre, one cross-section carries an outbound chain (357 bits), the inbound broadcast (about 280 bits) and the occupancy sums (24 bits), about 660 wires in all. The band's horizontal layers have 750 tracks on M4 and 560 on M6 in 36 um, so the buses use about half of them and leave M2 to the cells. The first global route of the top had no overflow, with M2, M4 and M6 at 30 to 35% of their capacity (top_place), but the router needed extra iterations to clear its first overflow, so the centre has little to spare.

Placement is left free in the band. Inclusive regions for the stations were ignored by global placement and changed no slack (top_regions), and left free the placer puts each station between its own bank and the centre.

Inside a bank
~~~~~~~~~~~~~

From north to south:

- **Operand pins** on the north edge on M5 (M3 where needed), laid out by lane so that each lane's read and write bits sit above the data macro that holds them, lanes ascending from west to east. The 1,141 pins at every other M5 track (96 nm) need 110 um, under half of the tracks.
- **North band** with the S0 to S4 data registers, bit-sliced by lane pair above each macro.
- **Data macro row** of the eight data macros in four back-to-back pairs (MY and R0). A macro's pins are all on one edge (M4), so each pair faces one common vertical channel of about 10 um that carries the pins' wiring and the slice's muxes. The row is 107 um wide (8 x 8.36 um and four channels) and 33.6 um high. The macros block M1 to M4, and M5 and M6 cross them.
- **South band** with the four tag macros as two facing pairs at the centre, the request pipeline, compare and steering next to them, victim selection, filter and walker, the lane-valid bits, the replay queue, and the line buffers sliced under the macros that they feed. The ``up_*``, ``dn_*``, clock, reset and scan pins are on the south edge, ``clk`` at its centre.

Routing and power
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - ``pool_bank``
     - M1 to M6
     - straps on M5 (1.35 um pitch) and M6 (5.4 um pitch), supply pins on M6
   * - ``pool``
     - M1 to M7
     - M5 and M6 straps in the band, M7, M8 and M9 straps over the whole die, down to the banks' M6 pins through M7

The band needs M6 straps as well as M5, because without them ``pdngen`` could not repair the channels between the banks. The core starts two rows (0.54 um) above the die edge, so the lowest VSS rail lies inside the die and keeps its vias (top_pdn). The M5 straps of the bank block about 28% of its M5 tracks.

Scan
----

The design has full scan. Every chain stays within one clock domain and one level, and has its own ``scan_in`` and ``scan_out`` pair. A bank has four chains of about 2,930 flops (11,735 scan flops in bank_130c). The top has seven chains of its own in the ``clk`` domain and one in the ``hclk`` domain, over 10,383 flops (top_place). Flops are swapped to ``SDFHx1`` by our own database script, because the flow's ``scan_replace`` crashes on ASAP7, and chains are stitched by location. Once the bank's clock tree exists, each bank chain is stitched again so that the flops of one clock leaf follow each other, which keeps most shift steps on one clock path. ``SDFHx1`` has only QN, so each stage inverts, and a chain of odd length returns its data inverted. Reset synchronizers and clock-domain synchronizers stay off the chains.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 943 ps and 2.0 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so their delay is never timed. The flow frees them only for ``repair_design``, which then buffers them to the slew limit. Their settling between shift and capture is left to the tester. In a placement that timed ``scan_en`` as an input, the buffer string to the far station took 8.8 ns (top_scan_enable).

Stage margins
-------------

Each level has a written setup margin for placement, clock tree and global route, and a hold margin from the clock tree on. A stage passes when its worst slack is at least its margin. The margins are set from a routed run of the level. For the 1,000 worst endpoints we take each endpoint's slack at the end of the stage minus its extracted slack at sign-off, at SS for setup and at FF for hold. The margin is the largest loss, rounded up to 5 ps. The signed-off run must meet every margin, and its routed slack must land inside the margin of each earlier stage.

The bank's margins are set from bank_z, the first bank built and routed with the fitted wire figures and the via factor in every estimate, whose global route correlates with extraction within 5% on all but 3 of the 1,000 worst paths (``make stage-margins-derive``, runs/bank_z.rst): 140 ps of setup at placement, 75 ps at the clock tree and 25 ps at global route, and 25 and 15 ps of hold at the tree and global route. The mean losses are small (-2.8, 22.7 and 1.1 ps of setup), so a few paths set each margin, and bank_z's routed slack after its ECO (-24.6 ps) is better than that of every stage but placement. bank_z misses the margins of its own stages, which were built to none. Before, from bank_eco_u, they were 130, 80 and 45 ps of setup and 35 and 50 ps of hold, and from bank_eco_p2 with the platform's figures 185, 105 and 20 ps and 70 and 10 ps. The top's margins are set from top_route_v (``make stage-margins-derive-top``, top_margins_v): 415 ps of setup at placement, 250 ps at the clock tree and 65 ps at global route, and 75 and 15 ps of hold at the tree and global route. The top's placement is timed with ideal clocks and its tree stage then sets every register's clock, so the placement and tree margins cannot be met by any placement; the global-route margin, with a mean loss of 2.2 ps, is the one that guides the top. ``make stage-margins`` checks both levels. Both levels get theirs again from a routed run whose stages estimate with the fitted wires below and whose estimates correlate with extraction (see RC correlation).

RC correlation
--------------

Placement and global route estimate wires from a per-layer R and C. We fit these to OpenRCX extraction of the routed banks, layer by layer, from the nets whose length lies mostly on one layer, and clock wires separately, because the platform's clock estimate (51 ohm/um) is far above M5's 19. M7 is fitted on the routed top, since the banks do not use it. The target is a global-route delay within 5% of the extracted delay on each of the 1,000 worst paths. It must hold on the final run, and the correlation report goes with the RC table.

The first fit was made on the extracted bank bank_eco_p2 and, for the top's signal and clock averages, on top_route_k (``make rc-tables``, which writes the generated files of flow/rc). The top routes only 1.3 mm of its 977 mm of signal wire on M7, and no net lies mostly on it, so M7 keeps the platform's value. Against the platform, the fit lowers the resistance of M2 from 46.2 to 30.2 ohm/um and of the clock average from 51.4 to 25.6 ohm/um, and raises the capacitance of every layer by 2 to 13%. On bank_eco_p2, global route with the fitted values came within 5% of extraction on 984 of the 1,000 worst paths, 2.15% faster on average and at most 11.88% off. Every estimate of both levels uses the fitted files from commit ``bc88181`` on.

The first bank routed with them (bank_route_u) showed a gap that the layer fit did not hold. Global route was faster than extraction by 6.53% on average over the 1,000 worst paths, with a spread of only 0.51%, and 998 of them lay beyond 5%, while a new fit on that route gave per-layer values within 4% of the committed ones. The cause is the vias. Global route holds far fewer vias than the router puts down, most of them at pin access: net3754, a buffer's net of 61 pins on the worst path of bank_route_u, has 351 vias on 186 um of wire, which carry 6.0 of its 11.3 kohm, and its wire delay was 91.0 ps on the estimate against 141.2 ps extracted. The spread was small because most of the 1,000 paths share a few such nets. The fit therefore also gives the estimates an effective via resistance, the platform's values times one factor, fitted on the wire delays of the wire arcs on the 1,000 worst extracted paths. On the bank of record (bank_eco_u, fit run rc_fit_v) the factor is 3.07 (52.8 ohm for V1 to V3), and global route then lies +2.53% from extraction on average with none of the 1,000 paths beyond 5%, where the previous table gave -3.97% with 35 beyond. This is measured on the run that the factor was fitted on. The target holds only when a bank built with the new table meets it on its own final run.

The first bank built and routed with the factor (bank_v, rc_bank_v) first extracted three times the platform's via resistance, because ``set_layer_rc -via`` writes the scaled value into the database's technology and OpenRCX reads it from there. The platform's via resistances are now put back before every extraction and before every final database is written (flow/platform_vias.tcl). Extracted that way, bank_v lies -3.07% from global route on average (deviation 2.06%, largest -7.47%), and 58 of its 1,000 worst paths are beyond 5%, all from ``u_control.s2_bypass`` into ``u_data.s3_data``. Its worst setup reads -79.3 ps at global route and -93.3 ps extracted, where bank_u had read -31.1 and -89.0 ps. The 5% target is therefore not met on a run that the factor was not fitted on. The top's table was fitted again on top_route_v (rc_top_v): it takes the bank's layers and vias and its own signal and clock averages, and M7 still has too few nets to fit.

Technology setup
----------------

The technology setup is generated from the installed ASAP7 kit at build time, into the build folder (``make platform``, which runs ``flow/platform.sh``). Every file of the kit is linked, not copied, except ``config.mk``, which is the kit's own followed by a few lines of ours. The setup may only remove cells or tighten rules, so the kit's technology LEF, Liberty, GDS, rule decks and extraction rules apply as they are.

The cell lists are plain text in ``flow/cells``, one cell name or pattern a line. Synthesis reads them through ``config.mk``, and our own stages of both levels read the files directly.

.. list-table::
   :header-rows: 1

   * - list
     - contents
     - why
   * - don't-use
     - the kit's bars (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``), ``DFFHQx4`` and ``DFFLQx4``, the falling-edge flops ``DFFLQN*`` and the latches ``DHLx*`` and ``DLLx*``
     - The kit's bars are kept. ``SDF*`` and ``ICG*`` are placed only by our scan script and by ``clock_gate``. Yosys maps flops to ``DFFHQx4`` first, which has no scan twin, and the design has no falling-edge flop or latch.
   * - clock
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f``, LVT
     - the buffers that the clock trees may use
   * - hold-fix
     - ``BUFx2``, LVT
     - the buffer that synthesis uses as its minimum buffer and driver, and the kit's hold buffer
   * - hold delay
     - ``HB1xp67`` to ``HB4xp67``, every Vt
     - delay cells for hold repair only (about 30 ps at FF for ``HB4xp67``, against 12 ps for ``BUFx2``). The kit's ``*xp*`` bar keeps them out of every other step.
   * - tie
     - ``TIEHIx1`` and ``TIELOx1``, LVT, with their pins
     - one tie cell for each tied input
   * - tap
     - ``TAPCELL_ASAP7_75t_L``
     - well taps in the rows and at their ends
   * - fill
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10``, LVT
     - fill after routing. The top inserts the same cells in RVT and SLVT as well.

Against the kit, ``config.mk`` changes only these settings:

- ``DONT_USE_CELLS`` holds the kit's patterns and five more.
- ``CTS_BUF_LIST``, which the kit leaves open, names the four clock buffers.
- ``FILL_CELLS`` names the LVT fill cells only, where the kit would add the RVT and SLVT ones.
- The tie, tap, minimum-buffer, hold-buffer and driver cells are named from the lists. With LVT as the first Vt they are the kit's own defaults.

Wire estimates are not part of the setup. Placement and global route take the platform's per-layer values and then our fitted ones (RC correlation), which change no rule.

``flow/platform.sh`` checks the lists before it writes anything, so a list that fails leaves the previous setup in place. It stops when

- a list is missing or empty,
- the kit bars a pattern that the don't-use list does not hold word for word,
- a listed name or pattern matches no standard cell of the kit's LEF (LVT, RVT and SLVT), or
- a listed cell with timing (every list but tap and fill) matches no cell of the kit's Liberty at SS, TT or FF.

We saw each stop once on a copy of the lists with one bad line (a clock buffer renamed, an unknown filler, a mistyped latch pattern, ``ICG*`` commented out, an unknown delay cell, and the tap cell named as a clock buffer).

No step enforces the rest of the rule:

- Hold repair frees the hold delay cells, which the kit's ``*xp*`` bar removes, for its own pass at both levels (``repair_hold``). This loosens one of the kit's bars on purpose, and nothing checks that no other step uses them.
- Nothing checks that a clock, hold-fix or tie cell is clear of the don't-use list.
- Our stages read the lists themselves, and nothing checks that every stage that inserts cells applies the don't-use list.
- The RVT and SLVT fill cells that the top derives from the fill list are not checked against the kit.
- Only ``DONT_USE_CELLS`` is compared with the kit. A setting added to the lines that the script appends would not be checked.

Model checking
--------------

The next-level protocol and the bank's pipeline were checked in two small Murphi models before the bank's miss path was written. ``make model`` runs both with Rumur, outside CI. The chapter Protocol models gives their sizes, their properties and what each leaves out.

- The message model holds two banks with one way, one fill entry and one spill entry each, their spill and fill queues, the arbiter with its hold register, pairing, done count and drop, a next level with stalls, lane merges and fill beats in either order, and one release. It checks ownership of lines, the data of every read, the order at the next level, unexpected messages and that traffic always drains.
- The pipeline model holds one bank cycle by cycle: one set of two ways with lane-valid bits and ages, both port registers with registered readies, S1 to S3 with forwarding and the install merge, one fill and one spill entry, the replay queue of four, and a release step. Runs take up to four port operations from four start states. It checks one way per line, that a read returns the last write, that no posted write is lost, acceptance order, ages and deadlock. Its replay queue does not follow the RTL's rule (the chapter Protocol models gives the model's), so the RTL's replay rule is checked by the testbench alone.

Both pass (run model_s3). The message model reached 1,585,574 states and the pipeline model 28,059,299, each with no error and no deadlock. Ten variants with one fault each have been run, nine in run copy_rule and the one that lets the way written in S3 be a victim in run model_s3, and every fault was found (Protocol models, section What was found).

Writing the models fixed these points, which this specification now states:

- Acceptance order is the order in which operations enter S2 from S1. A read and a write accepted together are ordered by the round-robin pointer, and replays keep their first place.
- S2 decides an outcome with the filter bit as read in that cycle. When an operation's own dirty victim sets the bit, that affects only later operations.
- Among several invalid ways that are not blocked, the oldest is taken, so the choice is unique.
- The replay queue of four is exactly enough because S1 has no register of its own. A retiming register between the port registers and S2 would need a fifth entry.
- A fill install and a spill leaving both set the replay queue's wake-up flag in the cycle in which they happen, whatever the outcome of a pass in that cycle. Without it the bank deadlocks.
- While the arbiter holds a bank's fill read, that bank's later messages wait. The held read pairs only with another bank's spill beat that carries no fill read.
- The drop waits until every bank's done has been taken and the hold register is empty.
- A miss on a line whose spill is still in the bank replays until the spill's second beat has left. This is needed because fill reads pass queued spills.
- A fill entry is freed by its install and never earlier, so a fill id is used again only after both of its beats have returned.

The message model keeps a bank's ports open to other owners while the walker waits and finds no fault, so closing them from the command until ``dn_release_end`` only removes cases. That window was added for a race that the random testbench run found and the models do not cover, because they stop the released owner's traffic until the drop.

Each counterexample of the fault variants is a directed case at the ports, listed in the chapter Verification, section Cases from the protocol models. All five pass with seeds 1 to 10.

.. list-table::
   :header-rows: 1

   * - counterexample
     - testbench run
   * - replay queue full
     - ``hazards``
   * - release during an in-place refill
     - ``release``
   * - drop behind another bank's spill
     - ``release``
   * - refill behind its own spill
     - ``hazards``
   * - install wakes the replay
     - ``hazards``
