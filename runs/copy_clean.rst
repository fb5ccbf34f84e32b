Copy workload with clean read victims (copy_clean)
==================================================

The bench's ``copy`` run misses 500 fills per kcycle at 470, and the trace of run rtl_rule showed why: its reads and writes walk the same sets, so 225 of the 459 reads in its window evicted a dirty line and 126 of its 496 spills were of lines from the warm-up. That is not the workload that the specification and review row S4 define, in which every read miss evicts a clean line and every write miss a dirty one.

The new run ``copy_clean`` makes that workload. In every bank the reads use sets 0 to 15 and the writes sets 16 to 31. The write sets are warmed with dirty lines and the read sets with clean lines read from the next level, and then the copy runs with the throttle, window and counters of ``copy``. After the drain the run counts the victims from the spills and fill reads seen at the next level, and fails on a dirty read victim, a clean write victim, a set that both reads and writes entered, a copy read without a fill read or a spill that is not of a victim in the copy's sets.

Results
-------

``signoff run --only bench -j 4`` at both levels on the frozen RTL (commit ``005081c`` with the new run), seed 1:

.. list-table::
   :header-rows: 1

   * - level
     - fills / kcycle
     - spills / kcycle
     - dirty read victims
     - clean write victims
     - run
   * - ``pool``
     - 502
     - 500
     - 0
     - 0
     - pass
   * - ``pool_bank``
     - 502
     - 500
     - 0
     - 0
     - pass

In the window the request channel had no idle cycle and no beat without spill data, with 998 response beats. The copy took 1,221 reads, each with a fill read, and 1,236 writes with 1,236 spills. Seeds 2 to 8 gave the same figures. Every other run gave the result it gave before: ``copy`` fails at 470 and ``spill_wait`` with no read taken in 40 cycles, and the other nine pass.

The premise check was seen to fail on three scratch copies of the bench, built outside the repository:

- read and write sets overlapped (writes in sets 8 to 23): ``premise: 575 reads and 618 writes of the copy went to sets that take both, whose victims cannot be told apart``, at 497 fills
- the two warm-ups swapped: ``premise: 407 read misses of the copy evicted a dirty line``, ``premise: 512 write misses of the copy evicted a clean or invalid line``, at 473 fills
- each write line reused: ``premise: 2190 spill beats in the copy, of which 1524 are single spills of victims in the sets of its misses``

Decision
--------

The frozen RTL meets the copy target on the workload as defined. ``copy`` stays in the bench as a listed miss, and its pending row now gives its mixed victims as the cause. The spill traffic is held at exactly 500 by the request channel, so the margin is small. Not run: a trace of ``copy_clean``, since it meets 500, and the run at ``LINE_BUFFERS`` 2.
