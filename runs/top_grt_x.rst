Top tree and global route on views with an input slew limit (top_grt_x)
=======================================================================

The placement of top_route_v was taken through the tree and global route at 10 threads with the flow of commit ``e58b496``: the tree stage frees scan_en and test_mode for its repair_design and checks their fanout, the top's table takes the fitted vias (rc_top_v), and the bank views are bank_eco_u's written again with a max_transition of 60 ps on every input (flat_v). No detailed route was run.

.. list-table::
   :header-rows: 1

   * - stage (setup WNS / TNS / hold WNS, ps)
     - top_route_v
     - top_grt_x
   * - cts
     - -9.0 / -16.9 / -18.7
     - -16.8 / -54.0 / -21.6
   * - grt before repair
     - -126.0 / -9,438.9 / -99.8
     - -217.1 / -53,670.0 / -110.6
   * - grt
     - -60.8 / -1,780.7 / -57.2
     - -160.3 / -11,031.4 / -80.6

The scan-enable fault is gone. The tree stage's repair found 1,700 slew violations, the scan_en net and the bank inputs over the new limit among them, and inserted 2,354 buffers, and the fanout check passed:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2354 buffers in 1700 nets.
   test_fanout: every net of scan_en and test_mode drives at most 100 loads

Global route is worse, and the worst endpoints are now operand inputs such as ``g_bank[5].u_bank/wr_req_mask[1]``. Its port ``wr_req_mask[81]`` sits 1.08 um above the bank pin, but the repair put two wire buffers on the net, which could only legalize into the band, so the net now runs down to the band and back:

.. code-block:: text

   wr_req_mask[81] (in)                  30.9 fF   250.4   150.8   530.8
   wire24271/Y (BUFx12f_ASAP7_75t_SL)               25.2    29.6   560.5
   wire24257/Y (BUFx24_ASAP7_75t_SL)     37.7 fF    17.8    29.0   589.5
   g_bank[5].u_bank/wr_req_mask[1]                 282.9    93.7   683.2

The straight operand nets must therefore be kept from repair, as the hold repair already keeps them (4,944 inputs), and the edge at their bank pins comes from the port's driver in the constraints. Whether that edge meets 60 ps at every operand pin was not checked. The worst path of the functional hold at global route (-80.6 ps) was not read. The run is not the top of record.

Straight nets kept from repair (top_grt_y)
------------------------------------------

The placement, tree and global-route repairs now set the nets that run from an input port to bank pins alone as dont_touch around repair_design (straight_input_nets in flow/top/setup.tcl). Run from the same placement, the tree stage's repair found 1,652 slew violations instead of 1,700 and inserted 2,306 buffers. The tree stage reads the same -16.8 ps setup and -21.6 ps hold. The operand pins whose edge from the port's driver exceeds 60 ps stay over the views' limit, and the sign-off will list them. Their count was not taken.

Its global route reads -160.6 ps before repair and -109.8 ps after it (TNS -6,618.3 ps), with hold at -87.8 ps and no overflow. top_grt_x had read -160.3 ps, and top_route_v -60.8 ps. The operand inputs are gone from the worst endpoints. The worst are now the arbiter's next-level registers (``u_arbiter.nl_req_drop`` at -109.8 ps, ``nl_req_valid``, ``skid_valid``) and ``u_response.fill_data``, and the worst hold is ``g_bank[0].u_station.u_slice.out_data[208]`` (-87.8 ps). Part of the loss against top_route_v comes from the fitted vias in the top's table, which make every estimate slower, and part from the 2,306 buffers of the tree stage. The paths were not read further.
