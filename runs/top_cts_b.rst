Top clock tree matched to the banks at SS and FF
================================================

This run rebuilt the top's clock tree from top_place_c with ``flow/top/cts.tcl``, against the bank's early views of bank_grt_h (``BANK_VIEWS=build/bank/early_views``, abstract from bank_place_g), on 6 threads. It follows top_cts_a, whose tree was 763 ps deep, whose setup repair stopped at -594.7 ps and whose hold repair ran out of buffers.

Causes found in top_cts_a
-------------------------

We traced the clock paths of top_cts_a's tree and the worst paths into the banks.

- Depth. The bank trunk took 9 BUFx12 stages of 40 to 56 ps to reach the bank pins (451 ps at SS), and the banks' registers sat another 301 ps behind them. The register tree was about 578 ps deep, so the matching put 10 BUFx16f (185 ps) ahead of every register of the top. Inside the register tree, the tree builder hangs the 32 clock gates on its macro tree, six levels deep, and then balances the 451 ungated registers against the gated ones with 13 more delay buffers (260 ps).
- Corners. The banks' own latency grows from 191 ps at FF to 301 ps at SS, less than an LVT tree does. Matched at SS, the banks' registers were clocked 31 ps after the top's at FF.
- ``rst_n``. Its input delay counted from the register at the mean arrival, so the launch carried the tree's 763 ps, while ``set_max_delay -ignore_clock_latency`` drops the latency at the bank pin. The placement had also driven the 490 um to bank 7 through a BUFx5 and a BUFx3 (567 ps).
- ``dn_release_owner``. Synthesis merged the mirrored station registers of banks k and 7-k, so one flop drives both banks, 980 um apart. Placement ran with the banks as black boxes, so their pins were no loads and ``repair_design`` never buffered the net. It had 1.4 ns of wire delay and a slew of 4.2 ns at bank 7.
- Operand hold. The views' hold constraints at the operand pins reach 365 ps at SS and 226 ps at FF (``wr_req_data``), while the bank's own constraints give those pins a minimum input delay of 0 at its mean clock, which the view puts at 301 and 191 ps. The unrepaired bank misses its own input hold by up to 64 ps at SS and 35 ps at FF. The 5% derates add about 10% of the tree's depth, since an input's reference pin gets no reconvergence credit.

Changes
-------

- ``repair_design`` runs once the views are read, before the tree. It buffered 116 nets into the banks with 272 buffers.
- The register tree is built from SLVT buffers (BUFx12, BUFx16f root), the bank trunk from BUFx16f LVT every 100 um.
- The matching runs without derates and mixes SLVT, LVT and RVT delay buffers, which scale differently between the corners, so that both corners meet.
- Hold repair leaves out the 4,992 inputs that run straight to bank pins (operand ports and ``scan_in[0]`` to ``scan_in[31]``), and may add buffers up to 40% of the cells.
- ``rst_n`` takes its input delay from the clock edge itself (``constraints/pool.func.sdc``, with the reason).

Results
-------

.. code-block:: text

   cts: bank trunk of 24 buffers
   cts: bank and top registers, legalized 10.2 ps apart at SS and 15.0 at FF, -5.2 and 4.6 after 1 delay buffers
   cts: top's registers at 674.9 ps at SS and 423.5 at FF, banks' registers at 669.6 and 428.0, without derates
   cts: clk at the top's registers 708.7 ps slow, 402.3 ps fast; at the bank pins 386.7 ps slow, 225.1 ps fast
   cts before repair: setup WNS -846.9 ps, TNS -5350.1 ps, hold WNS -144.3 ps, cell area 6470.3 um2
   [INFO RSZ-0046] Found 3461 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7375 hold buffers.
   cts: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -144.3 ps, cell area 7019.0 um2

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_a
     - top_cts_b
   * - top's registers, SS and FF (ps, derated)
     - 763.0, 410.4
     - 708.7, 402.3
   * - bank pins, SS and FF (ps, derated)
     - 450.8, 249.4
     - 386.7, 225.1
   * - each bank's registers less its port registers, SS (ps, ``report_bank_clocks``)
     - -41 to +7
     - -29 to -11
   * - the same at FF (ps)
     - +19 to +34
     - +9 to +22
   * - banks' registers less the top's mean, without derates, SS and FF (ps)
     - not measured
     - -5.2, +4.6
   * - setup WNS after repair (ps)
     - -594.7
     - +1.1
   * - hold buffers
     - 8,345, stopped (RSZ-0060)
     - 7,375, met outside the bank inputs
   * - hold WNS (ps)
     - -161.4
     - -144.3, all of it at operand pins of the banks

The tree is 54 ps shorter at SS, not 300. The banks set its depth: their own 301 ps plus the trunk, which must carry the clock 525 um from the port to the outer banks. A trunk with 140 um segments was tried on the same tree and was only 3 ps faster, so it was not kept. What is left of the hold at the operand pins is the bank's input hold, which the bank now repairs itself.

Not checked: the tree with the bank's final views, and the timing of the ``rst_n`` bound at sign-off.
