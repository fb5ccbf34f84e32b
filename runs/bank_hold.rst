Bank hold: scan order by clock leaf and repair in two stages
===========================================================

After global route, bank_grt_h missed hold by 142.1 ps at FF with no hold repair, and a repair after the tree had taken 16,748 buffers (bank_grt_hold). These runs found where the misses come from and changed the tree stage, on the placement of ``flow/bank/place.tcl`` with the ``scan_out`` fix (bank_place_h).

Where the misses come from
--------------------------

On the tree of bank_cts_f, 4,970 endpoints missed hold at FF with placement estimates. 3,628 of them were scan inputs, 897 were input registers and 642 were paths from the register files::

   reg->reg SI    3363   -43.4 ps
   port->reg D     893   -64.2 ps
   macro->reg D    381   -35.9 ps
   macro->reg SI   261   -41.1 ps

The mean clock of the gated registers and of the ungated ones agree within 6 ps at both corners (444.2 and 438.0 ps at SS, 217.2 and 220.9 ps at FF). The misses come from the tree's depth. The register tree and the gated branches part at the clock port, so a path between them gets no common-path credit, and the 5% derates of both branches cost about 22 ps at FF. The chains were stitched by location before the tree existed, so most shift steps cross from one branch to another. An LVT clock gate in place of the RVT one changed the means by less than 13 ps and made hold worse (-106.2 ps), so it was not kept.

Fixes
-----

- ``flow/bank/scan_order.tcl`` stitches each chain again after the tree, with the flops of each clock leaf in a row and the leaves in the snake order of their centres. The chains keep their flops and ports. On the tree of bank_cts_f this took the hold misses from 4,970 to 1,803, and those on scan inputs from 3,628 to 471, with no buffer.
- The tree stage repairs hold with a 10 ps margin at FF, and the global-route stage repairs it again with the router's parasitics.
- A tree built with ``-no_insertion_delay`` and the gates moved onto the register tree (bank_cts_nid) was tried and dropped. Connecting 237 gates to the register tree's nets slowed that tree by 120 ps, and hold missed at 11,815 endpoints (-220.7 ps).

Results
-------

.. code-block:: text

   scan: chain 0 of 3011 flops ordered over 420 clock leaves
   [INFO RSZ-0046] Found 2613 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7467 hold buffers.
   cts: setup WNS -43.3 ps, TNS -1937.3 ps, hold WNS 4.8 ps, cell area 8437.7 um2
   grt before repair: setup WNS -220.5 ps, TNS -161449.5 ps, hold WNS -90.6 ps, cell area 8437.7 um2
   [INFO RSZ-0046] Found 500 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 311 hold buffers.
   grt: setup WNS -192.8 ps, TNS -93363.3 ps, hold WNS -3.7 ps, cell area 8536.4 um2

The tree stage needed 7,467 buffers, against 16,748 before the new scan order. Global route ended with 42 overflows (30 on M5, 11 on M3).

The router's parasitics moved both setup and hold far from the placement estimate. The worst hold path at global route captures in ``u_data.s3_data[212]``, whose clock leaf arrives 120 ps after its parent buffer at FF. That parent, ``clkbuf_5_21__f_clk_regs``, drives five leaf buffers up to 75 um away, and the router takes its net in steps between M4 and M5 near the west edge. With the router's parasitics the ungated registers spread from 449.7 to 576.9 ps at SS. The setup misses end on the same S3 data registers, behind their load enable with a fan-out of 512. Setup repair brought them to -134.1 ps, and the hold buffers and the reroute after them took it back to -192.8 ps.

.. list-table::
   :header-rows: 1

   * - run
     - tree and repair
     - setup WNS (ps)
     - hold WNS at FF (ps)
     - hold buffers
     - overflow
   * - bank_grt_h
     - earlier tree, no hold repair
     - -36.0
     - -142.1
     - 0
     - 0
   * - bank_cts_nid
     - no insertion delay, gates on the register tree
     - -116.6
     - -220.7
     - 0
     - not routed
   * - bank_cts_g
     - scan order by leaf, hold repair at 10 ps
     - -43.3
     - +4.8
     - 7,467
     - not routed
   * - bank_grt_i
     - bank_cts_g, hold repair again after global route
     - -192.8
     - -3.7
     - 7,778
     - 42

Open: the long clock nets of the register tree, which the tree builder sizes against the placement estimate, and the S3 data registers' setup. The detailed route of bank_grt_i is the bank's first full pass.
