Top power grid sized for the banks' current (top_pdn_b)
=======================================================

The top's floorplan and grid stages ran again in build/top_pdn with the flow of commit ``3bdcfbb`` and the grid below, on the netlist of top_route_k and the bank abstract of bank_eco_p2 (the LEF that top_signoff_k read). The bank being rebuilt in this pass has the same 25 VDD and 25 VSS pins on M6, to the nanometre, in its placed database. Each grid was judged with OpenROAD's ``analyze_power_grid``, the analyzer of the sign-off ir check, set up as that check is: each bank at the 112.9 mW of bank_signoff_p2 on its instance, 0.7 V, the kit's sheet and cut resistances with M8 and M9 at M7's 0.401 ohm a square, and each net fed over its M9 pins alone. The floorplan has no top cells, so their 4.6 mW is left out there. The drop split by level comes from the heat map of each layer and from the path of largest current from the worst pin to an M9 pin.

The picture shows the drop on M6 over the whole die on VDD, with the first grid above (black at 0 mV, light yellow at 44.3 mV) and this grid below (light yellow at 14 mV, the 2% limit at 0.7 V). The scale bar is at the foot. It was drawn from the analyzer's heat map of M6 in 1 um bins by a run-time script in build/top_pdn/tools, which is not in the repository.

Cause
-----

The first grid reproduced the sign-off figures exactly::

   first grid, VDD: Worstcase IR drop: 4.43e-02 V   Percentage drop : 6.32 %
   first grid, VSS: Worstcase IR drop: 4.37e-02 V   Percentage drop : 6.24 %
   top_signoff_k:   drop/VDD 6.3257 % (at most 2), 44.3 mV at g_bank[1].u_bank (213.192, 103.037)

The analyzer joins each bank's current to one node at the bank's centre, tied to the middle of each M6 strap pin, so 161.3 mA a net enters the grid along the bank's centre line. From there it ran up to 5.4 um along a 0.288 um pin to the next M7 strap (10.8 um pitch), up to about 11 um along M7 to M8 and along M8 to M9 (21.6 um pitch). Along the path of largest current at ``g_bank[1]`` the pin lost 19.6 mV, M7 14.5 mV and M8 8.7 mV, and the three via levels 1.5 mV together. The vias were never the problem.

Fix
---

In ``flow/top/pdn.tcl``:

- The bank grid lays M7 straps of its own (0.544 um, a VDD and VSS pair every 2.16 um) over each bank and joins them to the pins and to M8. pdngen removes the core's M7 straps over the banks. The top's route of top_route_k has a single M7 wire over a bank, and about a third of the M7 tracks there stay free.
- M8 and M9 are 1.2 um straps every 5.4 um over the whole die, with 1.5 um between VDD and VSS (the deck wants 1 um between long edges of wide M8 and M9).

The M6 to M7 vias keep their pitched cuts (``-cut_pitch 0.078``), and the M8 to M9 vias theirs (0.114).

Results
-------

.. list-table::
   :header-rows: 1

   * - level, VDD at the worst pin
     - first grid (mV)
     - this grid (mV)
   * - bank pin (M6)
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
   * - VDD
     - 44.3 (6.32%), ``g_bank[1]`` centre
     - 8.2 (1.18%), ``g_bank[3]``, topmost VDD pin
   * - VSS
     - 43.7 (6.24%)
     - 5.1 (0.73%)
   * - with the bank's 0.68%
     - 7.0%
     - 1.86%

::

   this grid, VDD: Worstcase IR drop: 8.23e-03 V   Percentage drop : 1.18 %
   this grid, VSS: Worstcase IR drop: 5.10e-03 V   Percentage drop : 0.73 %

Trials on the way, VDD: the bank's M7 grid alone gave 3.78% (M8 then lost 17 mV), with M8 and M9 at 10.8 um as well 1.61%, and with 0.288 um bank straps every 1.08 um in place of 0.544 um every 2.16 um 0.94%, with about half as many M7 tracks left free. The drop depends on where the nearest strap of each net lies from the bank's centre line. With the banks' M7 straps shifted to put that line midway between two VDD straps the drop was 1.18% on VDD and 0.95% on VSS, and midway between two VSS straps 1.02% and 1.11%.

We then replaced the grid of top_route_k's routed layout with this one (build/top_pdn/full, the same pdngen commands on ``final.odb``) and ran the sign-off check on it, ``signoff run signoff/pool.toml --only ir -j 2 -D top=build/top_pdn/full -D bank_views=build/top_pdn/bank --out build/top_pdn/signoff_ir``, 11 minutes for ir after the workload's power::

   PASS  drop/VDD   1.1771 % (at most 2), 8.24 mV at g_bank[3].u_bank (493.128, 103.037)
   PASS  drop/VSS   0.72943 % (at most 2), 5.11 mV at g_bank[7].u_bank (1053, 102.653)
   FAIL  pending/*  nothing fails under the pending row pool:ir: remove the row

Our own analysis of that layout with its cells at their power in top_signoff_k (4.6 mW) gave the same 1.18% and 0.73%. The band's own worst drop is 4.9 mV (0.70%) on VDD and 3.5 mV on VSS, on the M1 rails between its M5 straps, about the 0.7% of top_signoff_h.

Not checked
-----------

- A top built and routed with this grid. The regridded top_route_k layout above is a trial for the drop alone, since the new straps were laid over its existing wires, and the row pool:ir stays until a top of record signs off.
- DRC in full. The platform's KLayout deck, run on M6 to M9 of the grid alone, finds 44 V6.M7.AUX.2 and 210 V7.M8.AUX.2 markers, all inside the via cells, and no spacing, width or enclosure marker. It finds the same two kinds on the first grid (28 and 147), which passed the sign-off DRC in top_signoff_h. The sign-off DRC of a routed top is the judge.
- Routing: the one top net with M7 over a bank (``rd_req_ready[6]`` in top_route_k) must find a free track between the straps. The band's M7 is as before.
- Current density, which the check does not judge. The largest current in one segment fell from 11.4 mA to 4.3 mA.
