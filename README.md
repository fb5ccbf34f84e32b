Ambanja-RF
==========

Ambanja-RF is the storage pool of one shader core: registers, threadgroup memory and tile memory share one tagged 64 KB pool of 64-byte lines, allocated on first use and backed by the next cache level. It is eight identical hardened banks (`pool_bank`, four 32x46 tag register files and eight 128x64 masked data register files each) in one row under a top level (`pool`) that holds the stations, the spill/fill arbiter, the next-level channels, the occupancy counters and an AHB-Lite register port. The kit is ASAP7 and the shader clock is 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed top on the bank of record, 15 router markers, run top_route_v (flow of commit `e88eb4d`)](runs/top_route_v.png)

![Routed bank of record after its two ECO rounds, no router marker, run bank_eco_u](runs/bank_eco_u.png)

**The design is not signed off.** The bank of record is bank_eco_u, rebuilt this pass from a clean checkout with the fitted wire figures (flow of commit `005081c`, runs/bank_eco_u.rst). Its sign-off run bank_signoff_u misses setup by 36.1 ps and slew on 4 pins at SS, and meets hold. Its ECO does not converge: each round repairs the extracted route to +5.4 ps, and the bank routed again read -93.9 ps after the first round and -36.1 ps after the second. The gap between global route and extraction is the router's pin-access vias, which global route does not hold; with a fitted via factor the estimate of the bank of record lies within 5% of extraction on all 1,000 worst paths (runs/rc_fit_v.rst), and a bank built with it reads -79.3 ps at global route (runs/bank_grt_v.rst). The last top sign-off run is top_signoff_h (flow of commit `07ee1d0`, on the views of bank_eco_o2), which fails on slack, clocks, electrical, IR drop, levels and the copy goal; its build folder is gone with the machine it ran on. The top was built through global route on trial views of that bank (runs/top_trial_p.rst), which led to the bank-output taps on `rd_req_ready`. The bench now makes the copy workload as defined (`copy_clean`), and the frozen RTL meets 500 fills per kcycle on it (runs/copy_clean.rst). What is open stands in signoff/pending and below.

Targets and results
-------------------

Figures name their run; each run's record under runs/ gives its commit. The RTL is that of commit `62fdabe` (RTL freeze) throughout, with the testbench of the commit named. Every figure that involves the register files rests on their typical-only timing view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| shader clock at SS, bank | 943 ps, setup met | WNS -36.1 ps on 938 of 37,752 endpoints after two ECO rounds, with the fitted wire figures (flow `005081c`); -89.0 ps routed before the ECO, -93.9 ps after its first round; -37.9 ps in bank_signoff_p2 | bank_signoff_u, bank_eco_u |
| shader clock at SS, top | 943 ps, setup met | WNS -77.7 ps on 174 endpoints, on the views of bank_eco_u (flow `e88eb4d`); flat timing with the routed banks -280.8 ps, on a bank input edge that the views did not limit | top_signoff_v, flat_v |
| hold at SS and FF, every mode | met | bank met (bank_signoff_u; -0.05 ps in bank_signoff_p2); top -34.2 ps at SS and -44.8 ps at FF on up to 1,605 endpoints, both modes (-92.2 and -77.3 ps in top_signoff_h) | bank_signoff_u, top_signoff_v |
| clock-pin slew at TT | at most 60 ps | bank 53.8 ps, met; top 261.0 ps on 74 pins | bank_signoff_p2, top_signoff_h |
| port-register skew at SS | at most 47.2 ps from the mean | bank 53.2 ps on 28 of 12,043 port registers (66.4 ps on 64 in bank_signoff_p2); top 88.8 ps on 1 of 650 | bank_signoff_u, top_signoff_h |
| read hit, port to port | at most 6 cycles | 5 cycles | bench `+test=workload`, copy_clean (commit `2fe5f36`) |
| line reads and writes on hits | 8 per cycle (8,000 per kcycle) | 8,000 per kcycle | bench `+test=workload`, copy_clean |
| fills and spills, miss workload | 500 each per kcycle | 502 fills, 500 spills (444 each at `LINE_BUFFERS` = 2) | bench `+test=misses`, copy_clean, line_buffers |
| fills and spills, copy workload (clean read victims, dirty write victims) | 500 each per kcycle | 502 fills, 500 spills in `copy_clean`; the older `copy` run, whose reads also evict dirty lines, 470 fills (listed miss) | copy_clean |
| SLVT share | at most 35% at each level | bank 11.5% of 48,475 cells; top 7.8% of 45,427 cells, both on the final databases | bank_eco_u, top_route_v |
| slew at SS, TT and FF | at most 320 ps | bank 328.5 ps on 4 pins at SS, 45 pins at FF up to 350.7 ps (passed in bank_signoff_p2); top 10,766 pins over, nearly all on one unbuffered scan_en net (238 in top_signoff_h) | bank_signoff_u, top_signoff_v |
| bank utilization at the floorplan | 54% | 54%: outline 130.032 x 133.92 um | bank_place_m |
| bank size | planned 43,000 cells (limit 86,000) | 43,262 cells synthesized; 48,470 standard cells after routing and the ECO, before fill | bank_signoff_p2, bank_eco_p2 |
| top's own logic | planned 35,000 cells (limit 70,000) | 34,787 cells synthesized; 44,134 standard cells after routing | top_signoff_h, top_route_h |
| static IR drop | 3% per rail (1% bank, 2% top) | bank 0.68% (4.8 mV); top 1.18% on VDD and 0.80% on VSS, routed on the present grid (6.32% with the first grid) | bank_signoff_p2, top_signoff_v |
| power at TT | none | bank 112.9 mW; pool 907.7 mW with its eight banks | bank_signoff_p2, top_signoff_h |
| coverage | 90% of lines and branches | not measured since the `copy` and `spill_wait` runs fail (the tool reads coverage only from a passing bench); 100% of both at both levels before | top_signoff_h |
| mutants caught | 26 of 30 and 14 of 20 at each level | not run, for the same reason; all bars met before | top_signoff_h |
| stage margins | written margins | bank margins derived again on bank_eco_u (setup 130, 80 and 45 ps at placement, tree and global route; hold 35 and 50 ps); its own stages miss all five, with the routed slack inside each; top not derived | bank_eco_u |
| RC correlation | within 5% on the 1,000 worst paths | bank_v, built and routed with the table: 58 of 1,000 beyond 5% (mean -3.07%, largest -7.47%); 0 of 1,000 on bank_eco_u, where the factor was fitted | rc_bank_v, rc_fit_v |

How to build and test
---------------------

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and the mutants at both levels, the bank's flow through global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets) and `signoff run --early` on the placed bank, then synthesizes the top and runs `signoff run --early` on its netlist. `.ci/run` installs what it needs and calls it. Items that stand in signoff/pending are reported as OPEN and do not fail it.

`make signoff` builds every level from a clean checkout: the bank to GDS and its views, one corner a session (`make bank`), its whole sign-off run, the top to GDS on those views (`make top-gds`), the top's whole sign-off run, and our own checks: the four-state simulation (`scripts/four_state.sh`), scan shift through every chain (`make scan-shift-bank scan-shift-top`), SLVT share (`make slvt-share`), flat timing across the hierarchy (`make flat-timing`), the straight operand ports (`make port-buffers`), RC correlation (`make rc-correlation`) and stage margins at both levels (`make stage-margins`). Each step runs even when an earlier one fails. `make handoff` then copies and writes every view for chip integration under build/handoff from the two final databases (doc/integration.rst).

Other targets: `make bench`, `make mutants`, `make model` (the protocol models, outside CI; needs the Debian package rumur), the bank's stages (`make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-eco` for its two ECO rounds, `bank-final`, `bank-views`), the top's stages (`make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views`, `top-image`), `make top-eco` (the top's routed ECO, outside the chain; `TOP_FINAL_FROM=9_eco` chains it), `make bank-count` (cells at two and three line buffers), `make rc-tables` (the fitted wire figures of flow/rc, generated and committed), `make stage-margins-derive` and `make stage-margins-derive-top` (margins from a routed run), `make tables` (doc/physical.rst, generated).

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (synthesis only; the later stages are our own Tcl), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the models. The technology setup is generated at build time from the installed ASAP7 kit (`flow/platform.sh`) and only removes cells or tightens rules.

Closed and open
---------------

Closed:

- Specification, interface, bank and top chapters, review table, protocol models, reference model and testbench (12 runs at each level).
- Full RTL of both levels at full size, frozen at `62fdabe`. The frozen RTL meets every throughput target of the specification on the workloads as defined (copy_clean).
- Constraints by level and mode, technology setup with cell lists, synthesis, and both levels' own stages from floorplan to GDS with views one corner a session, the hand-off target (`make handoff`) and the generated tables.
- Bank (bank_signoff_u, the bank of record): 21 sign-off checks passed, among them LVS, DRC, routing, IR drop and power; slack, port-register skew, slew on 4 pins and the runs of `copy` and `spill_wait` are open. The earlier bank_signoff_p2 passed 25, slew included.
- Own checks, each seen to fail once on a bad input: scan shift, SLVT share, four-state simulation, port buffers.

Open (each miss stands in signoff/pending):

- Bank setup and ECO convergence. With the full reroute of each round, the ECO does not converge (bank_eco_u), and the routed bank misses setup by about 90 ps before its ECO. An ECO that routes only its changed nets stopped on a scan-enable pin without an access point (DRT-1231). Global route now sees the loss (-79.3 ps, bank_grt_v), and its worst class pays 170 ps of clock skew into the register files, whose tree was balanced on placement estimates.
- Bank port-register skew (53.2 ps on 28 registers, bank_signoff_u) and the worst setup class from `u_control.s2_bypass` into the data register files, which the tree clocks about 61 ps early (bank_classes_p2, bank_cts_u).
- Top: setup, hold, clock-pin slew, port skew and electrical (top_signoff_h). On trial views the top's spine and group matching hold at the tree stage, and global route misses by 94 ps on the `rd_req_ready` outputs, now tapped (top_grt_pa, top_place_pc), and by 72 ps on `nl_req_ready` into the arbiter, whose registers are clocked 160 ps before the mean arrival that the port budget counts from. With the taps, global route reads -75.0 ps at the centre's registers and -107.9 ps of hold (top_grt_pc).
- The top is routed on the views of the bank of record with the new grid, spine and taps (top_route_v, 15 markers): setup -77.7 ps in the arbiter's skid select, hold -59.4 ps at the straight operand inputs. Its sign-off run, flat timing, IR drop and electrical checks have not been run on it.
- The `copy` run (470, on its mixed victims) and the `spill_wait` run (written for a replay rule that the RTL does not have) fail, so coverage and mutants are not measured. The specified replay rule was built into the RTL a second time and again took the miss workload to 495 fills per kcycle (runs/rtl_rule.rst), so the RTL stays frozen and whether the specification keeps the rule is open.
- Stage margins of both levels (the top's derivation is written and not yet run) and the RC correlation target.

Repository
----------

| folder | contents |
|---|---|
| doc/ | specification, interface, bank and top chapters, protocol models, verification plan, integration notes, physical tables (generated), design review table |
| rtl/ | SystemVerilog, one module per file; wrappers for the register files, clock gates and synchronizers |
| macros/ | our own behavioural models of the register files, with the kit's pins |
| tb/ | reference model and the self-checking top-level testbench |
| model/ | Murphi models of the message protocol and of the bank pipeline |
| constraints/ | SDC by level and mode (`func`, `shift`), in ps |
| flow/ | technology setup, cell lists, fitted wire figures (flow/rc, generated), stage margins, synthesis settings and our own Tcl stages by level |
| scripts/ | our own checks and generators: floorplan and scan targets, four-state simulation, scan shift, SLVT share, flat timing, port buffers, RC fit and correlation, stage margins, hand-off parasitics, physical tables |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| runs/ | the runs table (runs.csv), run records and layout pictures; signoff.csv is written by `signoff run --record` |
| tests/cases/ | testbenches of our own checks |
