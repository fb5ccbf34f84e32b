Ambanja-RF
==========

Ambanja-RF is the storage pool of one shader core: registers, threadgroup memory and tile memory share one tagged 64 KB pool of 64-byte lines, allocated on first use and backed by the next cache level. It is eight identical hardened banks (`pool_bank`, four 32x46 tag register files and eight 128x64 masked data register files each) in one row under a top level (`pool`) that holds the stations, the spill/fill arbiter, the next-level channels, the occupancy counters and an AHB-Lite register port. The kit is ASAP7 and the shader clock is 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed top on the bank of record, 15 router markers, run top_route_v (flow of commit `e88eb4d`)](runs/top_route_v.png)

![Routed bank of record after its two ECO rounds, no router marker, run bank_r (flow of commit `c94f0e9`, RTL of `309db70`)](runs/bank_r.png)

**The design is not signed off.** The bank of record is bank_r (flow of commit `c94f0e9`, RTL of `309db70`, runs/bank_r.rst), built from an empty build folder. Its sign-off run bank_signoff_r meets setup (+1.0 ps at SS) and hold (+2.5 ps at FF), LVS, DRC, IR drop and every electrical limit, and misses port-register skew (68.5 ps against 47.2) and the outline goal: its die is one row taller than the outline of RTL freeze (17,449.0 against 17,413.9 um2), because its floorplan took the height from utilization of the repaired RTL's slightly larger netlist. The floorplan at the head holds the frozen outline (488 rows), and no bank has been built with it yet, so the head's bank flow differs from bank_r's in that one step. The top of record by its sign-off figures is still top_route_v (flow of commit `e88eb4d`, on bank_eco_u's views and the frozen RTL, top_signoff_v): setup -77.7 ps, hold -44.8 ps at FF, slew on an unbuffered scan-enable net; its databases were lost with an old build folder. The top on the repaired RTL and bank_r's views (top_r, runs/top_r.rst) reads -186.2 ps of setup and -139.3 ps of hold at global route, on bank pins and at a station's scan inputs, and was not routed in time. Flat timing of the pair was last run on flat_v and fails. Figures in this file come from the runs named beside them, recorded up to the commit that adds runs/top_r.rst. What is open stands in signoff/pending and below.

Targets and results
-------------------

Figures name their run; each run's record under runs/ gives its commit. The layouts of record (bank_z, top_route_v) and the runs before this pass are on the RTL of commit `62fdabe` (RTL freeze). The RTL at the head is that of `309db70`, which repairs two faults at the ports: a miss behind a replaying operation took a valid way while a free one was left, and a `RELEASE` written during the walk after a `clk` reset kept the banks closed until it ended. Runs named bench_r are `make bench` at commit `6d20b0c` on that RTL. Every figure that involves the register files rests on their typical-only timing view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| shader clock at SS, bank | 943 ps, setup met | met, WNS +1.0 ps after two ECO rounds (flow `c94f0e9`); -3.4 ps at global route, -11.6 ps routed before the ECO, +4.2 ps after its first round; -24.6 ps on the frozen RTL's bank_z | bank_signoff_r, bank_r |
| shader clock at SS, top | 943 ps, setup met | WNS -77.7 ps on 174 endpoints, on the views of bank_eco_u (flow `e88eb4d`); flat timing with the routed banks -280.8 ps, on a bank input edge that the views did not limit | top_signoff_v, flat_v |
| hold at SS and FF, every mode | met | bank met, +2.5 ps at worst (bank_signoff_r); top -34.2 ps at SS and -44.8 ps at FF on up to 1,605 endpoints, both modes (-92.2 and -77.3 ps in top_signoff_h) | bank_signoff_r, top_signoff_v |
| clock-pin slew at TT | at most 60 ps | bank met (44.2 ps, the run's clock-slew figure); top 168.2 ps on 20 of 10,233 pins (261.0 ps on 74 in top_signoff_h) | bank_signoff_r, top_audit_v |
| port-register skew at SS | at most 47.2 ps from the mean | bank 68.5 ps on 123 of 12,042 port registers (72.7 ps on 480 in bank_signoff_z); top met (88.8 ps on 1 of 650 in top_signoff_h) | bank_signoff_r, top_audit_v |
| read hit, port to port | at most 6 cycles | 5 cycles | bench `+test=workload`, bench_r at both levels (copy_clean on the frozen RTL, same figure) |
| line reads and writes on hits | 8 per cycle (8,000 per kcycle) | 8,000 per kcycle | bench `+test=workload`, bench_r |
| fills and spills, miss workload | 500 each per kcycle | 502 fills, 500 spills (444 each at `LINE_BUFFERS` = 2, frozen RTL) | bench `+test=misses`, bench_r; line_buffers |
| fills and spills, copy workload (clean read victims, dirty write victims) | 500 each per kcycle | 502 fills, 500 spills in `copy_clean`; the older `copy` run, whose reads also evict dirty lines, 470 fills (listed miss) | bench_r |
| SLVT share | at most 35% at each level | bank 9.6% of 49,183 cells; top 7.8% of 45,427 cells, both on the final databases | bank_r, top_route_v |
| slew at SS, TT and FF | at most 320 ps | bank met at every corner; top 10,766 pins over, nearly all on one unbuffered scan_en net (238 in top_signoff_h) | bank_signoff_r, top_signoff_v |
| bank utilization at the floorplan | 54% | 54%: outline 130.032 x 133.92 um; bank_r 130.032 x 134.19 um, one row over the outline goal (listed miss) | bank_place_m, bank_signoff_r |
| bank size | planned 43,000 cells (limit 86,000) | 43,530 cells synthesized; 49,183 standard cells after routing and the ECO, before fill | bank_signoff_r |
| top's own logic | planned 35,000 cells (limit 70,000) | 34,787 cells synthesized; 44,134 standard cells after routing | top_signoff_h, top_route_h |
| static IR drop | 3% per rail (1% bank, 2% top) | bank 0.68% on the worse rail (4.76 mV); top 1.18% on VDD and 0.80% on VSS, routed on the present grid (6.32% with the first grid) | bank_signoff_r, top_signoff_v |
| power at TT | none | bank 113.0 mW; pool 907.7 mW with its eight banks | bank_signoff_r, top_signoff_h |
| coverage | 90% of lines and branches | not measured since the `copy` and `spill_wait` runs fail (the tool reads coverage only from a passing bench); 100% of both at both levels before | top_signoff_h |
| mutants caught | 26 of 30 and 14 of 20 at each level | not run, for the same reason; all bars met before | top_signoff_h |
| stage margins | written margins | bank from bank_z (setup 140, 75 and 25 ps at placement, tree and global route; hold 25 and 15 ps), missed by its own stages, though its routed slack is better than every stage's but placement's; top from top_route_v (setup 415, 250 and 65 ps; hold 75 and 15 ps), missed by its own stages, and only the global-route margin is usable | bank_z, top_margins_v |
| RC correlation | within 5% on the 1,000 worst paths | bank_z, built with the table: 3 of 1,000 beyond 5%, all from scan_en into scan-enable pins (mean -1.33%, deviation 1.25%, largest +5.71%); 58 of 1,000 on bank_v | rc_bank_z, rc_bank_v |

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
- Full RTL of both levels at full size, frozen at `62fdabe` and repaired at `309db70`: a miss skips only the way that the operation in S3 writes, and the top holds a `RELEASE` until the walk has ended. Each repair has a case in the bench that fails on the frozen RTL (the free-way case of `hazards`, the early release of `clk_reset`), and the pipeline model follows the new victim rule (model_s3). The RTL meets every throughput target of the specification on the workloads as defined (copy_clean on `62fdabe`; the same figures in bench_r).
- Constraints by level and mode, technology setup with cell lists, synthesis, and both levels' own stages from floorplan to GDS with views one corner a session, the hand-off target (`make handoff`) and the generated tables.
- Bank (bank_signoff_r, on bank_r, the bank of record): 21 sign-off checks passed, among them LVS, DRC, routing, IR drop (0.68%), power and every electrical limit, and setup and hold are met (its slack check failed only on a pending row that no longer had a miss, now removed); port-register skew, the outline goal and the runs of `copy` and `spill_wait` are open. Scan shift through its 4 chains and SLVT share (9.6%) pass on its final database.
- Top (top_signoff_v, on top_route_v): 15 sign-off checks passed, among them LVS, DRC on 407 windows, macros, grid, equivalence, crossings, power and static IR drop (1.18% on VDD, 0.80% on VSS against 2%). Scan shift through all 40 chains and SLVT share (7.8%) pass on it.
- Own checks, each seen to fail once on a bad input: scan shift, SLVT share, four-state simulation, port buffers, the fanout of the top's test inputs.

Open (each miss stands in signoff/pending):

- Bank outline: bank_r is one row (0.27 um) taller than the outline of RTL freeze (17,449.0 against 17,413.9 um2). The floorplan now holds the frozen 488 rows (54.7% utilization on bank_r's netlist), but no bank has been built with it, so whether bank_r's timing holds on the frozen outline is unmeasured.
- Bank ECO: each round still reroutes every net; on bank_r the reroutes lost 0.9 and 5.8 ps of their repairs, where earlier banks lost 25 to 35 ps.
- Bank clock tree. The data register files are now clocked at the register mean and the tag files 50 ps ahead, each from a buffer at its tap's driver (bank_grt_z). The 6 delay buffers that hold the register tree back to the clock gates' tree, and the gates' taps chosen on placement estimates, are not changed.
- Bank port-register skew (68.5 ps on 123 registers, worst at u_data.rd_rsp_valid, bank_signoff_r; 72.7 ps on 480 in bank_signoff_z). Not traced on bank_r.
- Top (top_signoff_v, on top_route_v): setup -77.7 ps in the arbiter's skid select; hold -34.2 ps at SS and -44.8 ps at FF between groups of different taps; slew on the scan_en net, which the placement session's repair left with 10,234 loads (now repaired and checked in the tree stage); 9,192 ports without a buffer. IR drop passes. A trial that aligned the groups at the tree stage (straight inputs +14.9 ps) lost it at global route, where the spine's taps moved apart by up to 82 ps (top_grt_w, side branch top_fix), so the spine must be held or matched again on global-route wires.
- Top on the repaired RTL (top_r, on bank_r's views): -186.2 ps of setup at global route into bank pins (`dn_release_owner`, `wr_req_valid`, `dn_fill_valid`) and the arbiter's `out_data`, and -139.3 ps of hold at the scan inputs of bank 6's station; its route was not finished in this pass. A trial top routed on views of bank_r's global route shorted to the final bank at five pins, so a top layout needs the bank's final abstract (top_e, runs/top_r.rst).
- Top on bank_z's views (top_z): -157.3 ps of setup at global route on bank pins (`dn_release_owner`, the straight `wr_req_mask[0]`) and the arbiter's `nl_req_drop`, and -112.3 ps of hold in bank 4's station; its route was stopped unfinished, so there is no routed top on the bank of record.
- Flat timing fails (-280.8 ps at SS, -47.7 ps of hold at FF, flat_v). The setup miss was a 1,190 ps edge at a bank input that the views, with scalar setup and hold values, did not limit; the views now carry a 60 ps max_transition on every input. With it, the tree stage's repair also buffered straight operand nets into the band, and global route fell to -160.3 ps (top_grt_x); the repairs now keep those nets alone, and global route then reads -109.8 ps with hold at -87.8 ps (top_grt_y), still worse than the -60.8 ps of the top of record.
- RC correlation: 3 of 1,000 paths beyond 5% on bank_z, all from scan_en into scan-enable pins (rc_bank_z); 58 on bank_v.
- The `copy` run (470, on its mixed victims) and the `spill_wait` run fail, so coverage and mutants are not measured. The read port that opens while the head of the replay queue waits for a spill entry is not built: the documents give the RTL's rule (both ports closed while the queue holds an operation), the pipeline model still has the open port, and `spill_wait`, written for it, stays as a listed miss. A trial of that rule took the miss workload to 495 fills per kcycle (runs/rtl_rule.rst).
- Stage margins of both levels: the bank's are derived on bank_z and the top's on top_route_v, and both levels miss them (bank_z, top_margins_v).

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
