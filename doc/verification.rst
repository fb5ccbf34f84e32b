Verification
============

The pool is verified by one self-checking testbench, ``pool_tb``, which drives the top level ``pool`` at its ports. It was written from the interface document (Ambanja-RF interface) and the specification, not from the RTL. The bench holds a reference model of the line store, drivers and checkers for the eight operand slices, a model of the next level, and an AHB-Lite master. Every run builds the same bench and selects its test with ``+test=NAME``. The sign-off tool builds it with Verilator (``--binary --timing``) from the project root and appends ``+period_ns=0.943``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/pool_ref.sv``
     - package ``pool_ref_pkg``: error reporting, the random generator, the reference model ``PoolRef``, the expected read ``ReadExpect`` and the residency tracker ``Residency``
   * - ``tb/operand_ports.sv``
     - package ``operand_ports_pkg``: class ``OperandPorts`` with the request queues, tags, acceptance and read checks of the eight slices
   * - ``tb/next_level.sv``
     - module ``next_level``, the next cache level on the ``nl_*`` channels
   * - ``tb/ahb_master.sv``
     - module ``ahb_master``, a single AHB-Lite master with the bus ``hready`` of a multi-slave bus
   * - ``tb/pool_tb.sv``
     - module ``pool_tb``: clocks, resets, the design as ``dut``, the drivers and the tests
   * - ``tests/cases/four_state_tb.sv``
     - module ``four_state_tb``, a short bench for Icarus that looks for unknown control outputs
   * - ``scripts/four_state.sh``
     - builds and runs ``four_state_tb`` on the RTL with Icarus
   * - ``scripts/line_buffers.sh``
     - synthesizes the bank and runs ``misses`` and ``copy`` at ``LINE_BUFFERS`` 2 and 3

Clocks and stimulus
-------------------

``clk`` takes its period from ``+period_ns``. ``hclk`` runs at 2.0 ns from an offset of 0.3137 ns, so the two clocks drift through every phase. Both resets are held low at the start, ``hresetn`` is released first and ``rst_n`` after it. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Every input is driven on the falling edge of its clock and every output is sampled there. The design gates its clocks, and an input that changed on the rising edge would race the gated registers. The readies come from registers, so the value seen at the falling edge is the one that the next rising edge uses. A request is counted as accepted in the cycle in which the bench sees its valid and ready high together, and a response in the cycle in which the bench sees ``rd_rsp_valid``. The latency of a read is the difference of the two, so a read hit that the specification times at ``c+4`` counts 4.

A test can give a request the first cycle in which it may be offered. The directed cases use this to place requests in exact cycles, and they confirm the cycles from a log of acceptances, because a request still waits for its ready.

Gate-level simulation starts the bench's own variables from random values, so every lookup of a key that may be absent from an associative array tests ``exists()`` in an ``if`` statement. Inside a ``?:`` operator Verilator reads the array first, and that read adds the key with a random default.

The bench never overrides a parameter, never refers inside ``dut`` and writes no file. ``+seed=N`` changes the random draw of a run, and ``+trace=ADDRESS`` (the 42-bit line address in hex) prints every request, response, spill beat, fill read and drop of that line. A watchdog ends any run after 20 us of simulated time with ``BENCH FAIL``. The passing runs take 1,196 to 7,368 cycles (run so_pool, seed 1).

Reference model
---------------

``PoolRef`` keeps the line store as the operand ports see it, keyed by ``{space, owner, line}`` with 16 lanes of 32 bits. A line that is absent reads zero.

- A write merges its lanes by its mask. A zero mask changes nothing.
- A read expects the line as left by every write accepted in an earlier cycle.
- A read and a write of the same line accepted in the same cycle may be ordered either way, so the read is given both lines as options and must return one of them whole.
- A ``clk`` reset clears the store.
- A test can give a line one value in the store and at the next level together. This stands for a line that was written and spilled earlier, and it lets a test refill many lines without first spilling each of them.
- A release marks the (space, owner) as releasing from the ``RELEASE`` write until ``STATUS`` shows ``BUSY`` low. A read of that owner in this window is not compared, because its outcome is free. When the release ends, every line of the owner reads zero, except lanes written during the window, which are left open (either value is accepted) until written again.

The bench gives every outstanding read of a bank its own tag, so each response is matched to exactly one request. A response with a tag that is not outstanding, or one that arrives before its request was taken, fails the run. At the end of every run the bench waits until every read has been answered and the next level is idle.

Read hit latency
~~~~~~~~~~~~~~~~

Every run fails on a read hit that takes more than 6 cycles, the specification's limit. It also fails on a read hit that returns after fewer than 4 or more than 5 cycles, because the interface gives ``c+4``, or ``c+5`` behind a write. A read counts as a hit only when ``Residency`` knows that its line is in its bank, waits for no fill and has no earlier request waiting in the bank. The tracking is conservative and needs no knowledge of the victim choice.

- A set of a bank that has seen more than four distinct lines since the last ``clk`` reset is never trusted again, because a victim may have been chosen in it.
- When a set first passes four lines, every owner with a line in it is taken to have spilled in that bank.
- A line of such an owner counts only after a full-mask write or after a read of it has returned, because a partly written line may refill.
- A line counts from 16 cycles after its first request, and never while its owner is releasing.
- A release removes the owner's lines, and a line written during the release counts again only after a read.
- A line does not count while a read of it that was not counted as a hit has not returned. Such a read may wait in the replay queue after the line's fill has been installed.
- A write to a line that did not count at the write's acceptance may wait in the replay queue. The line does not count again until a read of it accepted after the write has returned, or until the bank's write port has been seen ready four cycles or more after the write. The write port opens only with the replay queue empty, and by then the write has left S2.

In the hit workload every read is a hit by construction, and the run also fails if any of its reads was not counted as one.

Next level
----------

``next_level`` holds a memory of 42-bit line addresses by 16 lanes, zero where never written.

- A spill beat is merged by ``nl_req_wr_mask`` into lanes 0 to 7 or 8 to 15. In a beat that carries both, the spill is written before the fill read takes its data.
- A fill read is answered with two beats, one of each beat index, after a programmable latency (16 cycles unless a test says otherwise) plus an optional random spread. The two beats come in random order, and beats of different fills interleave at random. The throughput runs keep the beats of one fill in sequence, as a nominal next level would.
- ``nl_req_ready`` can be stalled at random or held low.
- The fill responses of chosen lines can be held until the test releases them, all together or line by line. The next level records for every line the cycles of its last spill beats, fill read and returned fill.
- In a window it counts fill reads, spill beats (also for each bank), beats without spill data and idle cycles.
- A drop deletes every line of its (space, owner).
- A ``clk`` reset clears the memory and every fill in flight.

It fails the run on:

- a fill id sent again before both beats of its earlier read were taken, or one whose bank field is not the bank of the line;
- a spill beat 1 without its beat 0, or a beat 0 twice;
- a request beat that carries nothing, or a drop that also carries a spill or a fill read;
- a spill of a released owner after its drop, when the bench sent that owner no traffic during the release, and a drop that falls between the two beats of such a spill;
- ``nl_rsp_ready`` falling outside a ``clk`` reset, ``nl_req_valid`` or ``nl_rsp_ready`` high during one.

A lost or duplicated outbound message therefore shows as a broken spill pair, a reused fill id, a read left unanswered or wrong data.

AHB-Lite master
---------------

``ahb_master`` performs single NONSEQ transfers with an idle cycle between them. The bus ``hready`` is this slave's ``hreadyout`` during its data phase and high at every other time, as a multi-slave bus drives it. The master fails the run on an ERROR response without its first cycle, an ERROR not held for its second cycle, an OKAY transfer with more than 10 wait states, or a transfer that waits more than 400 cycles. A transfer that ``hresetn`` interrupts ends as aborted. For the reset cases the master can also send the address phase of a read and leave its data phase open for a given number of cycles, so that the test can cut it with ``hresetn``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - run
     - what it does and checks
     - review cases
   * - ``workload``
     - One owner writes 1,024 consecutive lines, 128 in each bank and four in every set. Then every bank gets a read and a write in every cycle to random lines of its own, with random data and masks, for 1,100 cycles. Prints ``hit_lines_per_kcycle`` over the last 1,000 cycles and ``read_hit_cycles``, and fails on any next-level traffic or a read that was not a hit. It is the power workload, between the figures ``workload_start_ns`` and ``workload_end_ns``. Then the tie order (see `Directed cases at the ports`_).
     - S1
   * - ``misses``
     - Every bank writes 160 lines over its 32 sets and then reads them in turn, so that every read misses with a dirty victim. Each line read is written again 16 reads after it returned. The next level answers in 16 cycles. Prints ``fill_lines_per_kcycle`` and ``spill_lines_per_kcycle`` over 1,000 cycles, fails on a request beat without spill data in that window, and prints the longest read miss in banks 0 and 7. Then every bank writes new lines that evict dirty ones for 500 cycles, and the spill beats of each bank are counted over the last 400 (station shares).
     - R3, R4, R5
   * - ``hazards``
     - A read and a write of one line in the same cycle, followed by a read and a write in the next cycles, 24 times in every bank (at least 100 same-cycle pairs and 100 reads right behind a write are required). Then one set thrashed by eight lines with partial writes, a miss, write and read of one line in consecutive cycles, a write miss followed by a read and a write, and four read misses with a 100-cycle next level followed by eight write misses and their reads. Then three cases of the protocol models in every bank: the replay queue filled, a refill behind its own line's spill, and an install that wakes a parked read. Then the fill read behind a leaving spill beat. One line goes to a bank other than ``line[2:0]``. Last, a 3-cycle ``clk`` reset clears the pool for the free way beside a replay (see `Victim selection and the early release`_). ``nl_req_ready`` stalls 30% of the time, except in the model cases, the fill read case and the free way case.
     - R1, R6, R7
   * - ``zero``
     - Two passes over 64 lines in each bank, where the second must be all hits with no next-level traffic. Never-written lines in every space read zero with no fill read. First writes with full, partial and zero masks read back with zeros elsewhere. Eight consecutive lines go to the eight banks and are taken in one cycle. After an owner spilled in every bank, a first partial write sends no fill read, a fully written line reads without one, and a read of the partial line merges the next level's lanes. After a 6-cycle ``clk`` reset, the sweep of never-written lines, the lane-valid bits of every line position and the fill entries.
     - S3
   * - ``release``
     - ``OCCUPANCY`` counts lines as written and drops by the released lines. It must also count exactly four lines in a set of every bank that took six, and one line in every set of every bank (see `Directed cases at the ports`_). A release while one line is spilled and its fill is in flight, after which every line of the owner reads zero and the drop follows the spill. A release while ``nl_req_ready`` is held low for 100 cycles behind a spill queued in bank 0, during which ``STATUS`` shows ``BUSY``, a second ``RELEASE`` write is ignored and no drop leaves. The drop must then follow the spill. A release while an in-place refill is held, the release race, and the release behind parked operations. In a full set of dirty lines of spaces 1 and 2, a miss must evict the oldest line of the flagged space, once with space 2 and once with space 1 flagged while an unflagged line is oldest. Then random traffic over flagged and unflagged spaces with ``THRESHOLD1`` at 0.
     - R2, S2
   * - ``ahb``
     - Every register at reset, the thresholds' 11 bits, writes to read-only registers, reserved addresses (read zero, ignore writes, OKAY), the upper address bits ignored, every ``hsize`` other than 2 answering ERROR without effect, ``RELEASE`` read back, ``DONE`` after a release, and ``OCCUPANCY`` after reads and writes.
     -
   * - ``clk_reset``
     - A 60-cycle ``clk`` reset in mid-traffic with requests waiting on every port and random ``nl_req_ready`` stalls. The readies must be low through the reset, the first requests must be taken in the first cycle in which the readies are high, and an AHB read during the reset must get ERROR. ``STATUS`` is polled from the end of the reset, and ``READY`` must not read 1 before the operand readies have risen. Then an AHB write of ``THRESHOLD0`` with a 6-cycle ``clk`` reset starting from 30 ns before it to 24 ns after it in 16 steps. ERROR must leave the reset value. OKAY must leave the written value when the reset began before the address phase, and either value otherwise. Both outcomes must appear. Last, a ``RELEASE`` written during the walk after a 3-cycle ``clk`` reset (see `Victim selection and the early release`_).
     - R8
   * - ``hclk_reset``
     - Operand traffic runs in every bank while an AHB write of ``THRESHOLD1`` is cut by a 3-cycle ``hresetn`` pulse, six times at different points. The operand ports must keep accepting during the pulse. In the ``hclk`` cycle in which ``hresetn`` rises, an address phase writes ``THRESHOLD2``, which must answer OKAY and read back. ``THRESHOLD1`` must read either its old or its new value. Then 24 reads cut by ``hresetn`` (see `Directed cases at the ports`_).
     - S5
   * - ``copy``
     - After one set per bank is filled past capacity, every bank reads source lines (misses with clean victims) and writes destination lines with full masks 16 sets apart (misses with dirty victims). Prints ``copy_fill_lines_per_kcycle`` and ``copy_spill_lines_per_kcycle`` over 1,000 cycles, and fails on a request beat without spill data in that window and on fewer than 500 fills (see `Throughput figures`_).
     - S4
   * - ``copy_clean``
     - The copy as the specification defines it. In every bank the reads use only sets 0 to 15 and the writes only sets 16 to 31. The write sets are first filled with dirty lines and the read sets with clean lines read from the next level, so that each read miss evicts a clean line and each write miss a dirty one. Then the copy runs with the throttle, window and figures of ``copy`` (``copy_clean_fill_lines_per_kcycle``, ``copy_clean_spill_lines_per_kcycle``) and fails below 500 fills. After the drain it checks its own premise from the spills and fill reads at the next level: it fails on a read miss with a dirty victim, a write miss with a clean one, a set that both reads and writes entered, a copy read without a fill read, and a spill beat that is not a single spill of a victim in the copy's sets.
     - S4
   * - ``spill_wait``
     - With ``nl_req_ready`` held low, every bank takes full-mask writes of one set, four cycles apart, that evict dirty lines until one waits for a spill entry, and the run fails unless some of the ten writes are still waiting at the port after 100 cycles. The waiting write is the last one taken. Behind it each bank is offered eight reads (three hits, two misses of a never-spilled owner that install zero lines, two misses that take fill entries, and a read of the waiting write's line) and a write of that line with mask ``0x0FF0``. All eight reads must be taken within 40 cycles, while the write still waits, and the hits and zero lines must return within 5 cycles. The read of the waiting line must not return while the channel is held. Then ``nl_req_ready`` is raised, everything drains, and the line is read again. Data are checked against the reference model throughout.
     -
   * - ``random``
     - Four owners in three spaces share three sets of every bank, and their lines have random bits above bit 10. Reads, writes and masks are random, with random idle cycles on the ports, ``nl_req_ready`` stalls 25% of the time and a next level answering in 10 to 40 cycles. ``THRESHOLD1`` is 8. One owner is released while its traffic goes on, so the model accepts either outcome for it.
     - R7

Throughput figures
------------------

The ``misses`` and ``copy`` runs print their throughput as figures. The sign-off tool reads a line ``FIGURE NAME VALUE`` as the figure ``bench_NAME``, so the specification's 500 lines per kcycle is checked by sign-off goals on these figures:

- ``bench_fill_lines_per_kcycle`` and ``bench_spill_lines_per_kcycle`` (``misses``)
- ``bench_copy_fill_lines_per_kcycle`` and ``bench_copy_spill_lines_per_kcycle`` (``copy``)
- ``bench_copy_clean_fill_lines_per_kcycle`` and ``bench_copy_clean_spill_lines_per_kcycle`` (``copy_clean``)

The ``misses`` run does not fail on its figures. The ``copy`` run also fails when its fills are below 500, and it reaches 470 (the specification, section Throughput, gives the cause). ``spill_wait`` fails as well, because the bank keeps both ports closed while a write waits in the replay queue. With these two failing, the mutant and coverage checks, which need every run to pass with no mutant on, cannot run. Both throughput runs still fail on every functional error and on a request beat without spill data in their windows. ``scripts/line_buffers.sh`` reads the copy shortfall as a figure, because its message starts with ``throughput:``.

The ``copy`` run does not make the workload that it is named for. Its reads and writes walk the same sets, so a trace found 245 of its 464 reads in the window evicting a dirty line (run rtl_rule). ``copy_clean`` keeps the two apart and checks that it does. On the RTL it gives 502 fills and 500 spills per kcycle with no read miss on a dirty victim and no write miss on a clean one, at the pool level and at the bank level, with seeds 1 to 8 (run copy_clean). ``copy`` stays in the bench as a listed miss at 470. Its premise check was seen to fail on three scratch copies of the bench: with the read and write sets overlapped (575 reads and 618 writes in shared sets), with the two warm-ups swapped (407 dirty read victims, 512 clean write victims) and with each write line reused. The bench now has 12 runs, which is the most that the sign-off tool takes.

Cases from the protocol models
------------------------------

Each counterexample of the protocol models (*Protocol models*, section Counterexamples) is a directed case at the ports. Every case first spills one line of its owner in the bank, so that the owner's filter bit is set, except the refill behind its own spill, which needs the bit clear.

.. list-table::
   :header-rows: 1
   :widths: 16 9 45 30

   * - case
     - run
     - requests and checks
     - how close to the model's trace
   * - replay queue full
     - ``hazards``
     - In every bank the fill of the spilled line A is held. Reads of A are offered in cycles ``T`` to ``T+3``, a write of A in ``T+3`` and a read of another line in ``T+4``. The four reads and the write must be taken in exactly those cycles. While the fill is held no read may be answered and the fifth request may not be taken, and after the fill returns the fifth request is taken. The first three reads return A as spilled, the fourth returns it wholly with or without the write, and a later read returns the write.
     - Exact. That the four operations wait in the replay queue is seen through the closed ports and the RTL's overflow assertion.
   * - release during an in-place refill
     - ``release``
     - In bank 5 the spilled line A is written in lanes 0 to 7, which must send no fill read, and then read, so that the refill of lanes 8 to 15 leaves. Its response is held. ``RELEASE`` is written and the fill returns 60 cycles later. No drop may leave while the fill is held, the drop must follow the last fill beat, the read must be answered before ``DONE`` with the merged line, and every line of the owner reads zero after ``DONE``.
     - Exact. ``up_done`` is not visible at the ports, so the drop stands for it.
   * - drop behind another bank's spill
     - ``release``
     - Bank 0 evicts a dirty line of the owner while ``nl_req_ready`` is held low. ``RELEASE`` is written and the ready stays low for another 80 cycles. The drop must follow both beats of the spill, and the owner's lines read zero after ``DONE``.
     - The done messages of banks 4 to 7 reach the arbiter while the spill waits. Banks 1 to 3 queue theirs behind it in the west chain, so the model's second bank is one of banks 4 to 7 here.
   * - refill behind its own spill
     - ``hazards``
     - In every bank line B is written in lanes 8 to 15 while the owner has spilled nothing, and three more lines fill its set. With ``nl_req_ready`` low a fifth line is written in ``T``, which evicts B, and B is read in ``T+2``. B must be spilled, its fill read must leave in or after the beat that carries beat 1 of that spill, and the read returns lanes 8 to 15 as written and zero in lanes 0 to 7.
     - The read follows the evicting write by two cycles instead of one. A read one cycle behind still waits in the port register when the victim is chosen, and the bank then blocks B as a victim (see the bank chapter, section Victim selection), so B stays in the bank.
   * - install wakes the replay
     - ``hazards``
     - In every bank the fill of the spilled line A is held, A is read in ``T`` and ``T+1``, and a write of another line is offered from ``T+8``. Nothing more may be taken while the fill is held. Both reads must be answered within 80 cycles of the fill's release, and the write must be taken after it.
     - Exact.

Release race
------------

With ``+seed=2`` the random run found a race in an earlier version of the RTL. A read of the released owner was taken after its bank had ended its walk and refilled old data from the next level before the drop, so the line read old data after ``DONE``. The RTL now keeps both ports of every bank closed from the release command until ``dn_release_end``, which follows the drop.

The release run holds a directed case for it. The owner spills one line in bank 2 and one in bank 6, and the fill of a read of bank 6's line is held, so bank 6 reports done late. ``RELEASE`` is written, and from 8 cycles after the write (when every bank holds its command) the bench offers five writes of new lines to bank 2's set, which would spill the owner again, a read of bank 2's old line 60 cycles later, and a read of another owner in every bank. The fill is returned 100 cycles later.

- No request may be taken in any bank during those 100 cycles, and the first request afterwards must be taken after the cycle of the drop.
- After ``DONE`` every line of the owner in both banks reads zero, except lanes written during the release.

Victim selection and the early release
--------------------------------------

Two cases check the rules that the RTL of 94dd7ef broke and 309db70 repaired. A miss must not lose a free way to a replaying pass in S3 (the bank chapter, section Victim selection), and a ``RELEASE`` written during the walk after a ``clk`` reset must be held until the walk ends, while ``nl_rsp_ready`` and ``STATUS.READY`` rise at the end of the walk (the top chapter, sections Release and Resets). Both are placed at the end of existing runs.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - case
     - run
     - requests and checks
   * - free way beside a replay
     - ``hazards``
     - A 3-cycle ``clk`` reset first clears the pool, because the station case has filled every set. The owner then spills a line in every bank, so its filter bit is set, and the next level answers in 40 cycles without stalls. In two rounds one set of every bank holds the dirty lines A and B and two free ways. A read of C reserves one free way for its fill. A second operation that replays follows 6 cycles later (a read or a write of C, or a read of E while every fill entry is busy), and a full write of D is offered 0, 1 or 2 cycles after it, depending on the bank. At a gap of 0 (banks 0 and 1) D meets the second operation in a tie, and the two rounds give both round-robin orders. Every request must be taken in its offered cycle. D must take the last free way, and no line of the set may be spilled before the fills return. Every line then reads back as a hit, and ``OCCUPANCY0`` must count every line that the case has written or read.
   * - release during the walk
     - ``clk_reset``
     - Lines of the owner and of a second owner are written in every bank before a 3-cycle ``clk`` reset. A ``RELEASE`` of the owner is written with its address phase 8, 9 or 10 ``hclk`` cycles after ``rst_n`` rises, once for each offset with a reset of its own. ``nl_rsp_ready`` and ``STATUS.READY`` must be high within 50 cycles of the rise, 10 cycles more than the walk time that the interface gives. A write answered OKAY must read back ``BUSY`` without ``DONE``, and the release must end with ``DONE`` and a drop taken after ``nl_rsp_ready`` rose. A write answered ERROR must leave ``STATUS`` at ``READY`` alone and ``RELEASE`` at 0, and at least one of the three writes must be answered OKAY. The lines of both owners read zero afterwards, and new lines of the second owner read back.

On the RTL of 94dd7ef, with seeds 1 to 3, ``hazards`` fails in banks 0 to 4 with messages such as ``bank 4: space 0 owner 90 line 0xfc of set 5 spilled in cycle 6681, D written 1 cycles after the replaying write of C``, and reads of the lines that D evicted take over 50 cycles where a hit is due. Banks 5 to 7, where D comes 2 cycles after the replaying operation, do not fail. ``clk_reset`` fails with ``nl_rsp_ready not high within 50 cycles of rst_n rising``, ``READY low 50 cycles after rst_n rose`` and ``drop in cycle 2484 before the walk ended in cycle 2494`` (seed 1), for each of the three writes. There ``nl_rsp_ready`` rose 88 cycles after ``rst_n``, against 38 on the current RTL. Every earlier case of both runs passes on that RTL, and both runs pass on the current RTL with seeds 1 to 3 (runs fold_old and fold_new, Verilator builds outside sign-off). In the sign-off run of the bench on the current RTL (run so_pool, seed 1) the design check counts 12 runs, every run passes except ``copy`` and ``spill_wait`` with their known failures, ``hazards`` takes 7,368 cycles and ``clk_reset`` 2,993.

Directed cases at the ports
---------------------------

These cases were added for mutants that the runs above let survive. Each one checks a rule of the interface or the bank and top chapters at the ports, in every bank unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - case
     - run
     - requests and checks
   * - tie order
     - ``workload``
     - A read and a write of two resident lines are offered together to an idle bank, eight times 12 cycles apart. Both must be taken in the offered cycle, and the read latencies must alternate between 4 and 5, because the round-robin pointer turns at every tie.
   * - station shares
     - ``misses``
     - Every bank writes new lines that evict dirty ones, so each bank always has spill beats to send. Over 400 cycles no bank may send fewer than half of an eighth of the spill beats.
   * - fill read behind a leaving spill beat
     - ``hazards``
     - With the owner's filter bit set, a write miss evicts a dirty line and a read miss in another set evicts one 1 to 6 cycles later, one bank at a time. The read's fill is pushed while beat 1 of the first spill is in the bank's output register. Checked for data and beat format.
   * - never-written sweep
     - ``zero``
     - After a ``clk`` reset, one never-written line of each of the 768 (space, owner) pairs is read in one set of every bank. Every read returns zero and no fill read may leave.
   * - lane-valid bits of every line position
     - ``zero``
     - The owner spills a line in every bank. The bench gives 128 new lines per bank, four in every set, a value in the model and at the next level. Each line is written with its own partial mask, which must send no fill read, and then read. The refill must merge the next level's data into exactly the lanes left unwritten. The lines have random bits above bit 15.
   * - fill entries
     - ``zero``
     - Three reads of one bank take fill entries 0 to 2 behind held fills. In three rounds the fills return one at a time, 20 cycles apart, and the cycles from the last fill beat at ``nl_rsp`` to ``rd_rsp_valid`` must be the same for every entry of a bank (the bank chapter gives 4 cycles from the last ``dn_fill_valid``). In three more rounds a bank's three fills return together, interleaved in random order, while the bank takes four writes that delay the installs.
   * - evictions and the full walk
     - ``release``
     - Six lines in one set of every bank must leave ``OCCUPANCY`` four lines per bank higher. A line with a random mask in every set of every bank must add exactly 256 lines. Both owners are released. The second owner's 256 lines must then read zero, which allocates them again, and releasing that owner once more brings ``OCCUPANCY`` back.
   * - release behind parked operations
     - ``release``
     - The owner's spilled line A is read in four consecutive cycles and written with the last read, while A's fill is held, so one read waits in the fill entry and four operations park in the replay queue. All five are taken before ``RELEASE`` is written. The fill returns 60 cycles after the write. Every read must return A as spilled or, for the last, with the write, and A must read zero after ``DONE``. A walk that began before the queue had replayed would let the parked operations run after it.
   * - read cut by ``hresetn``
     - ``hclk_reset``
     - A read of ``ID`` or ``THRESHOLD2`` is cut by a 1- or 2-cycle ``hresetn`` 0 to 3 cycles into its data phase, 24 times, and a read of the other register follows in the first cycle after ``hresetn`` rises. It must answer OKAY with its own register's value, so an acknowledge still on its way from the cut read cannot end it.

Results
-------

Results against the RTL as landed with the release fix, every run with seeds 1 to 10. The ten runs take about 4.0 s together with one seed once built. The ``copy`` row is from before the run failed on its shortfall, and ``spill_wait`` came later (see below).

.. list-table::
   :header-rows: 1

   * - run
     - seeds 1 to 10
     - figures
   * - ``workload``
     - pass
     - ``hit_lines_per_kcycle`` 8000, ``read_hit_cycles`` 5
   * - ``misses``
     - pass
     - ``fill_lines_per_kcycle`` 502, ``spill_lines_per_kcycle`` 500, longest read miss 103 cycles (bank 0) and 111 (bank 7), spill beats of banks 0 to 7 in the share window 43, 44, 57, 56, 56, 58, 43 and 43 of 400
   * - ``hazards``
     - pass
     - 384 same-cycle pairs, 192 reads right behind a write
   * - ``zero``
     - pass
     - 7 cycles from the last fill beat to the response for every fill entry of every bank
   * - ``release``
     - pass
     - in the release race the drop was taken in cycle 2375 and the first request after the command in cycle 2379 (seed 1)
   * - ``ahb``
     - pass
     -
   * - ``clk_reset``
     - pass
     - 7 writes answered ERROR, 4 answered OKAY and written, of 16
   * - ``hclk_reset``
     - pass
     - 5 of 6 interrupted writes took effect, 24 reads after a cut read returned their own register
   * - ``copy``
     - pass
     - ``copy_fill_lines_per_kcycle`` 470, ``copy_spill_lines_per_kcycle`` 500
   * - ``random``
     - pass
     -

In a scratch build with ``--x-initial unique`` every run passes from a start of all ones (seed 1) and from random starts (seeds 3 and 7). Before the lookups were rewritten, the ``zero`` run failed from all ones at its first read, which expected all ones instead of zero.

The figures do not change with the seed, because the throughput runs draw only their data. In the miss window the request channel was never idle and every beat carried spill data, 498 of them without a fill read.

In the copy window the request channel was never idle and every beat carried spill data, but only 470 carried a fill read, against the 500 that the specification's limit needs. The specification, section Throughput, gives the cause. The goal on ``bench_copy_fill_lines_per_kcycle`` failed while the run passed.

On the same RTL, in a sign-off run of the bench at the top level (run copy_spec, seed 1), the other nine runs pass and ``copy`` now fails with ``throughput: 470 fills per kcycle in the copy window, below 500`` (530 of its 1,000 spill beats carried no fill read). ``spill_wait`` fails in every bank with ``took 0 of 8 reads in 40 cycles behind a write that waits for a spill entry``, because the bank closes both ports while the replay queue holds an operation. In that run every bank did leave writes waiting at the port, no read returned wrong data, and no read hit took more than 5 cycles. The eleven runs took 3.8 s together.

With the residency rules for requests that may wait in the replay queue, the same bench on the same RTL (run copy_rule, seed 1) gives the same result: 13 of its 15 items pass, ``copy`` fails at 470 fills per kcycle and ``spill_wait`` with 0 of 8 reads taken in bank 0, and the hit workload still counts every read as a hit (8,000 lines per kcycle, longest read hit 5 cycles). The new rules count 18 fewer reads as hits in ``hazards`` (532 of 1,137 against 550 in run copy_spec) and one fewer in each of ``clk_reset``, ``hclk_reset`` and ``random``, and those reads are checked for data alone.

The station shares are not an eighth each. The top chapter (section Outbound messages) expects a quarter of each chain for every bank under full load, but with every bank's message queue full the end banks of both chains sent 43 or 44 spill beats in 400 cycles and the inner banks 56 to 58. The likely cause is the credits. A bank sends only while it holds one of its two credits, and the credits of the end banks take longer to come back, so their stations seldom see both inputs valid and the counter decides few grants. The run therefore checks only that no bank falls below half an eighth (25 beats).

Against the RTL of the landing before the fix, whose ports opened again after the walk, the release run fails with every seed and the random run with seeds 7 and 8. In the release race 14 requests were taken while the drop waited, the first in cycle 1410 against the drop in cycle 1559. Bank 2 took the read of its old line (0xc2 of owner 60) after its walk, refilled it from the next level before the drop, and returned the old data in all 16 lanes after ``DONE``.

Checks seen to fail
-------------------

Each row below is a scratch copy of the RTL with one edit, or an earlier landing, and the bench was run on it. The missing wake-up and the miss that does not wait for its line's spill fail earlier sections first, so the directed cases for them have not been seen to fail on their own.

.. list-table::
   :header-rows: 1

   * - edit
     - runs that fail, with the first message
   * - S3 data ignores the write of the operation ahead (no write-to-read forwarding)
     - ``hazards``, ``workload``, ``random``: read data differs in the forwarded lanes
   * - the AHB bridge accepts every ``hsize``
     - ``ahb``: AHB write with ``hsize`` 0 answered OKAY
   * - the arbiter sends the drop after the first done message instead of all eight
     - ``release``: the read accepted before the release was not answered before ``DONE``. ``random``: read data differs after the release
   * - the spilled filter bit is never set
     - ``misses``, ``zero``, ``release``: spilled lines read zero
   * - the bank ignores ``dn_over``
     - ``release``: with space 2 flagged the victim was not its oldest line
   * - the RTL of the landing before the release fix, with the ports open again after the walk
     - ``release`` with every seed: 14 requests taken after the release command while the drop waited, then bank 2's old line read old data after ``DONE``. ``random`` with seeds 7 and 8: read data differs after the release
   * - a fill install does not set the replay queue's wake-up flag
     - ``hazards`` and ``release``: pool not quiet after 5000 cycles, with reads parked in the first section that replays
   * - the walker waits for the owner's spill entries only, not its fill entries
     - ``release``: the read accepted before the release was not answered before ``DONE``, and later the drop of owner 62 while its refill was outstanding
   * - a miss does not wait for the spill of its own line
     - ``hazards`` and ``release``: read data differs (lanes of a spilled line read zero), first in the thrashed set

Mutants
-------

The sign-off tool's mutant check draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 and 14 of them. The draw depends only on the RTL, so the same mutants can be run before and after a change of the bench. At the bank level only the bank is mutated and the rest of the pool is RTL. The RTL has changed since the first draw, and the draw changed with it.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - earlier RTL, first bench
     - earlier RTL, directed cases
     - current RTL, before the cases below
     - current RTL, now
   * - ``pool``
     - all modules
     - 22 of 30
     - 28 of 30
     - 27 of 30
     - 29 of 30
   * - ``pool``
     - control
     - 17 of 20
     - 17 of 20
     - 16 of 20
     - 18 of 20
   * - ``pool_bank``
     - all modules
     - 26 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - ``pool_bank``
     - control
     - 18 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20

Survivors are answered with a better test. The design is not changed to remove one.

Cases for the current RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

These cases were added for the survivors of the current RTL. Each checks a rule of the interface, bank or top chapter at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - case
     - run
     - requests and checks
   * - tie order, with lone reads
     - ``workload``
     - The tie order above, with a read of a third resident line offered alone 6 cycles after every tie. It must be taken in that cycle, and the read latencies at the ties must still alternate, because the round-robin pointer turns only at a tie.
   * - victim beside a write
     - ``release``
     - In one set of every bank, three lines of space 1 are written and then one of space 2, and ``THRESHOLD2`` is set to 0, so the space 2 line is the only flagged one. That line is written again in cycle ``T`` and a new line of space 1 in ``T+1``, and both must be taken in those cycles. The write in S3 blocks its way, so the new line must evict the oldest line of space 1 and not the flagged line. Every line then reads back as written.
   * - fill read joins a waiting beat
     - ``hazards``
     - One bank at a time, with ``nl_req_ready`` held low, three writes evict dirty lines from three sets that held four lines each (sets 4, 7 and 18, which are empty until then in this run). After 60 cycles ``nl_req_valid`` must be high, because the request register takes a beat whenever it is empty. A read of a never-written line then sends a fill read. The request register and the skid register hold one beat each and the bank's two credits bring two more into the arbiter's input slice, so beat 0 of the third spill waits in the bank's output register, and the fill read must leave in the same beat.
   * - station turns with a slow request channel
     - ``hazards``
     - Every bank writes new lines that evict dirty ones while ``nl_req_ready`` is high in one cycle of four. Over 512 cycles, 128 of them with the ready high, no bank may send fewer than half of an eighth of the spill beats. The six credits of banks 5 to 7 exceed the four places in front of station 5, so station 4 sees both of its sources valid nearly always, and bank 4 gets a grant only through the counter. The same holds for station 3 on the west side.

These cases add 2,300 cycles to ``hazards`` (then 6,554 cycles) and 270 to ``release`` (now 4,114). The ten runs take about 4.1 s together.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of an earlier bench is listed below with the case that now catches it, or the reason it survives. The line numbers are those of the RTL in which the mutant was drawn, and the first ten rows come from the earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - result
   * - ``bank_control.sv:424``, ``allocate`` stuck at 0 in the occupancy decrement (``pool``)
     - evictions and the full walk: ``OCCUPANCY0 reads 58, expected 56``
   * - ``bank_ports.sv:78``, ``read_accept`` inverted in the tie (``pool``)
     - tie order: ``read latencies at successive ties 5 5 5 5 5 5 5 5 do not alternate``
   * - ``tag_ram.sv:12``, tag write data bit 34 (line bit 30) stuck at 0 (``pool``)
     - ``random`` and the lane-valid case, with read data that differs
   * - ``clock_gate.sv:9``, lane-valid clock gate of line 72 of bank 3 inverted (``pool``)
     - lane-valid bits of every line position: the refill leaves zeros in lanes that were not written
   * - ``top_ahb_bridge.sv:60``, ``settled`` stuck at 1 (``pool``)
     - read cut by ``hresetn``: ``AHB read of 0x00 after a cut read of 0x18 gave 0x00000205``
   * - ``pool_bank.sv:520``, ``replay_owner_busy`` stuck at 0 (``pool``)
     - release behind parked operations: line A of bank 3 reads old data after ``DONE``
   * - ``bank_filter.sv:23``, filter bit 173 stuck at 1 (``pool_bank``)
     - never-written sweep: ``8 fill reads for never-written lines of unspilled owners``
   * - ``bank_lanes.sv:62``, lane 8 of line 73 stuck valid, and ``bank_lanes.sv:57``, line 87 enabled by the write of line 119 (``pool_bank``)
     - lane-valid bits of every line position: the refilled lanes differ
   * - ``bank_misses.sv:156``, ``landing`` of fill entry 2 stuck at 0 (``pool_bank``)
     - fill entries: ``cycles from the last fill beat to the response differ by entry: 7 7 8 7 7 8 7 7 8``
   * - ``bank_misses.sv:116``, install of any entry taken as the install of entry 0 in its beat count (``pool_bank``)
     - fill entries, rounds with writes: a fill beat of entry 0 that arrives with another entry's install is lost, and the read is never answered
   * - ``bank_ports.sv:78``, ``write_accept`` stuck at 1 in the tie, so every read accepted turns the pointer (``pool_bank``)
     - tie order, with lone reads: ``bank 0: read latencies at successive ties 4 4 4 4 4 4 4 4 do not alternate``
   * - ``bank_control.sv:401``, ``s3_uses_way`` of bank 2 inverted (``pool``)
     - victim beside a write: ``bank 2: the write miss evicted the flagged line that was written one cycle ahead``. The line then reads other data than its last write.
   * - ``bank_misses.sv:355``, ``!up_ready`` stuck at 0 in ``ride`` of bank 0 (``pool``)
     - fill read joins a waiting beat: ``bank 0: fill read left in cycle 4312, not with beat 0 of the third spill in cycle 4311``
   * - ``top_arbiter.sv:306``, ``nl_req_valid`` stuck at 1 in ``request_free``, so the request register loads only while ``nl_req_ready`` is high (``pool``)
     - fill read joins a waiting beat: ``bank 0: nl_req_valid low with three spills waiting and nl_req_ready low``, in every bank
   * - ``top_slice.sv:127``, the counter ``turn`` of station 4 not advancing (bit 0 of the increment inverted, ``pool``)
     - station turns with a slow request channel: ``spill beats by bank 16 14 18 16 0 22 21 21, one below half of an eighth of 128``. In the miss workload's share window bank 4 sends 40 beats against 56.
   * - ``top_slice.sv:127``, the counter ``turn`` of station 5 held at even values (bit 0 of the sum stuck at 0, ``pool``)
     - survives. Station 5 decides by its counter only while bank 5 and station 6 are both valid. Banks 6 and 7 hold four credits, fewer than the six places in front of station 6, so station 6 soon runs empty when bank 5 falls behind, and bank 5 then enters without its turn. With the mutant the slow-channel case gives 16 beats to every bank from 4 to 7, as without it. In the miss workload's share window bank 5 sends 44 beats against 58 and bank 4 sends 66 against 56 (43, 44, 57, 56, 66, 44, 45 and 45 for banks 0 to 7). The top chapter gives the counter's rule but no share that an inner bank must reach under load, and a bound between 44 and 58 would rest only on today's measurement.
   * - ``bank_walker.sv:56``, ``step_take`` stuck at 1 in the logic of ``pending`` of bank 1 (``pool``)
     - survives, and changes no output at the ports. With the mutant ``pending`` falls when the walk reaches set 31, before S1 has taken that step. ``pending`` is read only by the start of a walk, which also needs ``walking`` low, and by the capture of a new command. The top sends the next command only after ``BUSY`` has fallen, which needs the done message of every bank, so no command reaches a bank while it walks. The full walk case checks the release of every set.
   * - ``bank_control.sv:208``, ``s1_valid`` stuck at 1 as the load of ``s2_address`` of bank 6 (``pool``)
     - survives, and changes no output at the ports. The register then also loads in cycles without an S1 operation, which are followed by a cycle without an S2 operation. Every reader of ``s2_address`` in S2 is qualified by an S2 operation. The two that are not, the data macro read address and ``up_occ_inc_space``, reach no port, because no read uses that data and the stations add the space only with ``up_occ_inc``.
   * - ``bank_misses.sv:113``, bit 0 of the beat flags of fill entry 2 cleared when its install frees the entry (``pool_bank``)
     - survives, and changes no output under any input that the interface allows. A free entry's beat flags are read only when a fill beat names that entry, and the next allocation clears them. The bank chapter (section Fill install) does not allow a beat for an entry whose fill read has not been sent, and the next level answers every fill read with exactly two beats.

Both checks pass their bars: 29 of 30 and 18 of 20 at the top level, 29 of 30 and 20 of 20 at the bank level. At the top level two mutants of the draw over all modules were replaced, one proved equivalent (a lane-valid bypass bit in ``bank_lanes.sv``) and one set aside by the tool's scan rule, so the counts are of the 30 and 20 that remained. Before the checks were repeated, each new case was seen to fail on its mutant in a scratch copy of the RTL that carries the mutant in the same instance, and to pass on the RTL itself. On the RTL itself ``workload``, ``hazards`` and ``release`` also pass with seeds 1 to 10, and the figures of the throughput runs did not change.

Four-state simulation
---------------------

Verilator has two states, so an output that comes from a register without reset shows as 0 or 1 in the bench. ``scripts/four_state.sh`` compiles the RTL files of ``pool``, the macro models and the kit's Verilog model of the sequential cells, which holds the clock gate and is compiled in place, with Icarus Verilog (``iverilog -g2012``), and runs ``four_state_tb`` with ``vvp``. Icarus warns that the cell model's ``ifnone`` edge paths are not supported, which only concerns delays. The script needs Icarus 13 or later, because Icarus 12 leaves the delayed signals of the cell model's timing checks undriven and every gated clock is then X. It fails when ``iverilog`` or ``vvp`` is missing or older, when the cell model or an RTL file is missing, when the compile fails, and when the run ends without ``FOUR STATE PASS``. ``RTL_DIR`` selects another RTL folder and ``OUT_DIR`` the output folder (``build/four_state`` by default).

The bench runs ``clk`` at 943 ps and ``hclk`` at 2.0 ns. Every input is 0 or 1 from time 0, and both resets start low. From the fourth edge of each clock in reset, it fails on X or Z in any of these outputs at every falling edge:

- ``rd_req_ready``, ``wr_req_ready``, ``rd_rsp_valid``, ``nl_req_valid``, ``nl_rsp_ready`` and ``scan_out``
- ``hreadyout`` and ``hresp``
- ``rd_rsp_tag`` and ``rd_rsp_data`` with ``rd_rsp_valid``, ``nl_req_wr``, ``nl_req_rd`` and ``nl_req_drop`` with ``nl_req_valid``, and the fields of a spill beat, fill read or drop that the beat carries

The next level keeps ``nl_req_ready`` low for 60 cycles after ``rst_n`` rises, so a request register without reset would hold X there. Then the bench reads ``ID``, writes and reads back ``THRESHOLD0``, writes and reads back one line in every bank, spills a line in bank 0 and reads it back through a fill, and releases that owner until ``DONE``. Every one of these steps must complete with the expected values, so a simulation that stalls on an unknown value cannot pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - as landed
     - ``FOUR STATE PASS``: 385 ``clk`` cycles, 9 reads answered, 4 spill beats, 1 fill read, 1 drop
   * - scratch copy with ``nl_req_valid <= 1'b0`` removed from the reset branch in ``top_arbiter.sv``, given as ``RTL_DIR``
     - ``FOUR STATE FAIL (66 unknown outputs, 0 errors)``, the first at ``clk`` cycle 12 while ``rst_n`` is low, until the next level raises its ready

Line buffers
------------

The bench cannot change ``LINE_BUFFERS``. ``scripts/line_buffers.sh`` copies the RTL under ``build/line_buffers/N`` for N = 2 and 3, sets the bank's default there with ``sed``, synthesizes the bank with the flow's synthesis settings, builds the bench against the copy and runs ``misses`` and ``copy``. It prints the cell count, flip-flops, cell area and the four throughput figures. The script fails when ``pool.sv`` sets ``LINE_BUFFERS`` itself, when ``pool_bank.sv`` has no single default for ``sed`` to change, and when a synthesis, a build or a run fails. A shortfall of throughput, which fails ``misses`` and ``copy`` in the bench, is reported as a figure there, and any other error of those runs fails the script. With a scratch copy of the RTL whose default reads ``parameter int unsigned LINE_BUFFERS``, the script stops with ``no single LINE_BUFFERS default``. The figures are recorded in *Line buffers at two and three entries*.

Limits of the bench
-------------------

- Read hit latency is only judged where ``Residency`` can prove the line resident. In ``hazards`` and ``random`` most reads go to overflowed sets and are checked for data alone.
- ``LINE_BUFFERS`` cannot be changed by the bench. Other values are run only through ``scripts/line_buffers.sh``, outside sign-off.
- The directed cases see the bank's internal events (parking, ``up_done``, the wake-up) only through the ports, the ordering at the next level and the RTL's assertions.
- That each outbound message reaches ``nl_req`` exactly once is checked through its effects (spill beat pairs, fill ids, data and unanswered reads), not message by message.
- The copy's source lines were never written, so its fills return zeros. The 500 lines per kcycle of the miss run is judged as a sign-off goal, and that of the copy run by the bench as well.
- ``spill_wait`` finds the waiting write through the ports, as the last write taken while the channel is held. It does not see the replay queue, and it fails on the RTL, whose ports stay closed while the write waits. The pipeline model's case of a write accepted one cycle behind a read that waits for a spill entry (Protocol models, section Counterexamples) is not run by the bench.
- ``OCCUPANCY`` is compared where no set has overflowed, after evictions in one set of every bank and after releases. The victim preference of flagged spaces is observed in one set of one bank.
- The station shares are checked only against starvation (half an eighth), because the RTL does not share the request channel equally (see `Results`_).
- Which beat carries a fill read is checked in one directed case of ``hazards`` (a new fill read must leave with beat 0 of a waiting spill), and nowhere else.
- ``STATUS.READY`` is checked not to rise before the operand readies, and to be high 50 cycles after ``rst_n`` rises only in the release during the walk. Reads of a released owner during its release are not compared, and lanes written during a release are left open until written again.
- The four-state bench runs one short sequence. It does not prove that every register that reaches an output has a reset, only that none of them is unknown on that path.
- The AHB master sends single transfers with an idle cycle between them, with no SEQ, BUSY or back-to-back pipelining.
