Replay rule with an open read port, RTL trial (rtl_rule)
=========================================================

The specification's replay rule that keeps a bank's read port open while the head of its replay queue waits for a spill entry (sections Bank, Ordering and Throughput, with the decisions Q1 to Q5 of the review table) was written in the bank's RTL as a trial: a ``behind`` bit in the read port register, the S2 register and each queue entry, the ``spill_wait`` flag, the wake-up filter, and the room check on the read ready. The diff against the frozen RTL is runs/rtl_rule.patch (``git apply`` on commit ``4b42e29`` gives the trial).

Bench, seed 1, at the pool and at the bank level (same figures):

.. list-table::
   :header-rows: 1

   * - RTL
     - misses, fills / spills per kcycle
     - copy, fills / spills per kcycle
     - spill_wait run
   * - frozen (ports closed while the head waits)
     - 502 / 500
     - 470 / 500
     - fails, no read taken in 40 cycles
   * - trial (read port open)
     - 495 / 500
     - 463 / 500
     - passes

Every other bench run passes on the trial, and the trial's own assertions never fired; with the room check removed the queue-overflow assertion fires in copy, hazards, misses and random. The mutant run could not start, since it needs every bench run to pass. Synthesis gives 43,528 cells and 12,052 flip-flops at three line buffers (frozen RTL 43,274 and 12,045, reproduced with the same recipe). With ``LINE_BUFFERS`` at 4 the trial reached 480 fills in the copy and 497 in the misses.

A per-cycle trace of every bank in the copy window showed the cause. The request channel carries a spill beat in every cycle of the window, 126 of its 496 spills are of lines that the warm-up wrote, and 225 of the 459 copied reads evicted a dirty line, so each copied line needed 1.08 spills and the fills stop near 500 / 1.08. The trace of the frozen RTL shows the same mix (245 of 464 reads with a dirty victim). The closed ports were not the limit.

Decision: the trial is not adopted, since it takes the miss workload below the specification's 500. The RTL stays frozen, spill_wait and copy stay open in the pending list, and the next step is the copy workload's victims and the spill traffic, not the replay rule. Not run: static timing of the trial's new ready path, and the cases that the rule's notes list as not covered by the bench.

Second implementation (rtl_replay)
----------------------------------

The rule was written into the RTL a second time, from the specification, the bank chapter and the pipeline model alone, without this trial's patch. It gave the same figures to the fill on seeds 1 to 4 (misses 495 / 500, copy 463 / 500), and copy_clean, the copy as the specification defines it, 501 / 500 against 502 on the frozen RTL. spill_wait and every other run but copy pass at both levels, ``make -C model`` passes (29,404,460 states in the pipeline model), and synthesis gives 43,352 cells and 12,050 flip-flops.

One cycle differs from the model. When the last queue entry leaves, the model opens the ports one cycle sooner than the RTL does. Built as the model has it, copy_clean falls to 496 and fails, misses to 496 and copy to 465. The specified rule therefore meets neither the miss target nor the specified copy target, and the version that meets copy_clean does so by one cycle. It is not adopted either, and the RTL stays frozen. Not run: static timing of the new ready path.
