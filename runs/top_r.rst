Top on the repaired RTL (top_r, top_e)
======================================

The RTL of commit ``309db70`` changes the top's register file (a ``RELEASE`` written during the walk waits for ``pool_ready``), so the top needs a new layout on the views of the new bank (bank_r). Two tops were built in this pass, both from the top's netlist synthesized at commit ``309db70``.

- top_r is the committed flow, ``make TOP_THREADS=4 build/top/7_grt.odb``, on bank_r's final views. It was stopped after global route, because its route would not have ended before the pass closed.
- top_e is a trial, never meant for the record, that was started while bank_r was still in its ECO rounds: the same flow on views written by a copy of ``flow/bank/views.tcl`` (under build/, not committed) from bank_r's global-route database with placement parasitics. It was routed, and its final stage and sign-off then read bank_r's final views and GDS.

Stage figures
-------------

Setup WNS / TNS / hold WNS in ps at SS, from each stage's closing report.

.. list-table::
   :header-rows: 1

   * - stage
     - top_r (bank_r's final views)
     - top_e (bank_r's global-route views)
     - top_p (frozen RTL, bank_z's views)
   * - place
     - +77.6 / 0.0 / +28.1
     - +120.0 / 0.0 / +28.0
     - not in its record
   * - tree
     - -21.5 / -629.8 / -8.3
     - -14.0 / -150.3 / -32.0
     - -13.6 / -183.9 / -9.9
   * - global route
     - -186.2 / -6,107.9 / -139.3
     - -130.4 / -16,410.4 / -103.3
     - -95.8 / -2,317.5 / -112.1
   * - route and final, on bank_r's final views
     - not run
     - -103.4 / -9,891.5 / -99.9 (hold at FF), 1 router marker
     - not routed

At global route top_r misses setup into bank pins (``g_bank[7].u_bank/dn_release_owner[1]`` at -186.2 ps, ``wr_req_valid`` of banks 1, 2, 6 and 7, ``dn_fill_valid``, ``dn_over``) and in the arbiter's ``out_data``, and misses hold at the scan inputs of bank 6's station (``beyond_fill_data[168]/SI`` at -139.3 ps). These are the classes of top_z and top_p; none was worked in this pass.

Sign-off of the trial
---------------------

The run was stopped after its first 14 checks, once LVS had failed, so that its record would not replace the top's figures of record in runs/signoff.csv.

``signoff run signoff/pool.toml -j 5 -D top=build/top_e --out build/signoff/pool_e --record``, with bank_r's final views and GDS:

.. code-block:: text

   FAIL  macros       6 of 7 items passed, 534 s
           fail lef/pool_bank: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
   FAIL  lvs          6 of 7 items passed, 586 s
           fail shorts: 5 shorts: rd_req_ready[0] to the inside of g_bank[0].u_bank, rd_req_ready[2] to the inside of g_bank[2].u_bank, ...
   OPEN  slack        28 of 36 items passed, 630 s
           fail setup/func/SS: -0.085864 ns (at least 0), u_arbiter.u_east.count[1]$_SDFF_PP0_/QN to u_arbiter.u_west.out_data[96]$_DFF_P_/D; 277 of 27698 endpoints miss
           fail hold/func/FF: -0.099867 ns (at least 0), u_response.fill_data[244]$_DFF_P_/QN to g_bank[3].u_station.beyond_fill_data[244]$_DFF_P_/D; 2161 of 27686 endpoints miss

The abstract written from the global-route database differs from the final one, and the top's wires that it allowed over the banks short to the banks' final routing at five operand pins. A top layout can only be made on the bank's final abstract, which is what the committed flow does; early views are useful for the top's timing classes at most. The trial's timing agrees with top_r's classes: setup in the arbiter and at bank pins, and hold between the response register and the stations' fill registers.

What was not done
-----------------

- top_r was not routed, and no top on the repaired RTL has passed LVS, so the top of record stays top_route_v on the frozen RTL and bank_eco_u's views.
- The top's setup and hold classes above were read but not worked.
- Flat timing, scan shift, SLVT share, IR drop and the rest of the sign-off were not run on a top of the repaired RTL, apart from the trial's run above.
