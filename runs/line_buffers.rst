Line buffers at two and three entries
=====================================

The bank has ``LINE_BUFFERS`` fill entries and as many spill entries, and the specification sets 3 because two entries cannot hold one fill every 16 cycles against a round trip of 33 cycles at the far bank. We checked that choice on the RTL with the release fix (ports closed until ``dn_release_end``) by running ``scripts/line_buffers.sh`` with ``THREADS=2``. For each count it copies the RTL under ``build/line_buffers/N``, changes the bank's default with ``sed``, synthesizes ``pool_bank`` with the flow's ORFS settings, builds the testbench against the copy and runs ``misses`` and ``copy`` with the next level at 16 cycles.

.. list-table::
   :header-rows: 1

   * - ``LINE_BUFFERS``
     - cells
     - flip-flops
     - cell area (um2)
     - misses fills / spills per kcycle
     - copy fills / spills per kcycle
   * - 2
     - 39,895
     - 10,615
     - 5,756.7
     - 444 / 444
     - 395 / 500
   * - 3
     - 42,212
     - 11,785
     - 6,292.9
     - 502 / 500
     - 470 / 500

Cells include the twelve register files, and the cell area leaves them out. Both counts come from synthesis at the slow corner, before scan and buffering. They are about 1,200 cells above the earlier count in *Bank size at two and three line buffers*, because the RTL grew between the two.

At two entries the miss workload reaches 444 fills and 444 spills per kcycle, and 3 request beats in its window carry a fill read without spill data, so the run fails. At three entries it reaches the specification's 500 with every beat carrying a spill. The third entry costs 2,317 cells, 1,170 flip-flops and 536 um2, and the bank stays under the specification's limit of 46,000 cells. This confirms the specification's choice of 3. Neither count was placed or timed.

The copy workload falls short of 500 fills at both counts, and its run fails at both. The third entry raises it from 395 to 470. The shortfall at three entries comes from the run's own spill traffic: its reads and writes walk the same sets, so many of its reads evict a dirty line as well (*Specification*, section Throughput); the copy as the specification defines it, with clean read victims, reaches 502 fills (run copy_clean). A fourth entry is outside the accepted range of 1 to 3 and was not run.
