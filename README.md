Ambanja-RF
==========

Ambanja-RF is the storage pool of one shader core: registers, threadgroup memory and tile memory share one tagged 64 KB pool of 64-byte lines, allocated on first use and backed by the next cache level. It is eight identical hardened banks (`pool_bank`, four 32x46 tag register files and eight 128x64 masked data register files each) in one row under a top level (`pool`) that holds the stations, the spill/fill arbiter, the next-level channels, the occupancy counters and an AHB-Lite register port. The kit is ASAP7 and the shader clock is 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed bank with its router markers in red, run bank_route_j](runs/bank_route_j.png)

The design is **not signed off**. The RTL is frozen (see RTL freeze). The bank was rebuilt from its RTL through every stage to GDS and timing views (bank_route_j), and its whole sign-off run was made on that routed and filled layout (bank_signoff_j, verdict FAIL). The top was rebuilt through global route against the bank's early views (top_grt_c); its detailed route was stopped in its second iteration (top_route_b), so no whole sign-off run of the top has been made (see Status).

Targets and results
-------------------

The figures come from the RTL of commit `62fdabe`, which the RTL freeze names. The bank runs bank_place_j to bank_route_j and the whole run bank_signoff_j used the flow of commit `b386648`, and so did the top runs top_place_d to top_route_b. Figures of earlier runs name their run; those runs used earlier flows (see their records). The bank's bench, coverage and mutant figures come from its whole run, and the top's from `make ci` on a clean clone of commit `8e4842f`. Every figure that involves the register files rests on their typical-only timing view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| shader clock at SS, bank | 943 ps, setup met | WNS -129.8 ps on 6,585 endpoints, routed and extracted; -40.1 ps after an ECO's repair, before its route | bank_signoff_j, bank_eco_j |
| shader clock at SS, top | 943 ps, setup met | -2.0 ps after the tree, -133.6 ps after global route; not routed | top_cts_d, top_grt_c |
| hold at SS and FF, every mode | met | bank -18.7 ps at FF on 181 endpoints (182 in shift mode) and -15.6 ps at SS on 13; top -165.2 ps after global route, not yet repaired there | bank_signoff_j, top_grt_c |
| read hit, port to port | at most 6 cycles | 5 cycles | bench `+test=workload` |
| line reads and writes on hits | 8 per cycle (8,000 per kcycle) | 8,000 per kcycle | bench `+test=workload` |
| fills and spills, miss workload | 500 each per kcycle | 502 fills, 500 spills (444 each at `LINE_BUFFERS` = 2) | bench `+test=misses`, line_buffers |
| fills and spills, copy workload with clean victims | 500 each per kcycle | 470 fills, 500 spills (open) | bench `+test=copy` |
| SLVT share | at most 35% at each level | bank 10.2% routed, top 7.1% after global route | `make slvt-share`, bank_route_j, top_grt_c |
| bank utilization at the floorplan | 54% | 54%: outline 130.032 x 133.92 um | bank_place_g |
| bank size | planned 23,000 cells (limit 46,000) | 43,262 cells synthesized; 55,349 standard cells after routing, with the tree, the hold and port buffers, before fill | bank_signoff_j, bank_route_j |
| top's own logic | planned 15,000 cells (limit 30,000) | 43,887 standard cells after global route, over the limit; 34,787 in top_signoff_grt | top_grt_c |
| static IR drop | 3% per rail (1% bank, 2% top) | bank 0.68% (4.8 mV); top not measured | bank_signoff_j |
| bank power at TT | none | 114.1 mW, 93.9 mW of it in the register files | bank_signoff_j |
| coverage | 90% of lines and branches | 100% of both at both levels | bank_signoff_j, `make ci` |
| mutants caught | 26 of 30 and 14 of 20 at each level | bank 29 and 20, top 29 and 18 | bank_signoff_j, `make ci` |
| stage margins | written margins | 5 of 5 missed on the routed bank (`make stage-margins`) | bank_route_j |
| RC correlation | within 5% on the 1,000 worst paths | 277 of 1,000 beyond 5% between global route and extraction (largest +8.06%, mean +2.46%; `make rc-correlation`) | bank_route_j |

RTL freeze
----------

The RTL is frozen at commit `62fdabe`. Later RTL changes need a reason from a report, a review or a failing test. The outlines that 54% bank utilization gives at that RTL are:

| level | width (um) | height (um) | area (um2) |
|---|---|---|---|
| `pool_bank` | 130.032 | 133.92 | 17,413.9 |
| `pool` | 1,126.224 | 171.18 | 192,787.0 |

The banks sit on a pitch of 139.968 um, so the channels between them are 9.936 um wide. The south band is 36.18 um high. The specification derives these sizes in its section Area.

How to build and test
---------------------

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and the mutants at both levels, the bank's flow through global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets) and `signoff run --early` on the placed bank, then synthesizes the top and runs `signoff run --early` on its netlist. `.ci/run` installs what it needs and calls it.

`make signoff` builds every level from a clean checkout: the bank to GDS and its views (`make bank`), its whole sign-off run, the top to GDS (`make top-gds`), the top's whole sign-off run, and our own checks: the four-state simulation (`scripts/four_state.sh`), scan shift through every chain (`make scan-shift-bank scan-shift-top`), SLVT share (`make slvt-share`), flat timing across the hierarchy (`make flat-timing`), RC correlation (`make rc-correlation`) and stage margins (`make stage-margins`). Each step runs even when an earlier one fails.

Other targets: `make bench`, `make mutants`, `make model` (the protocol models, outside CI; needs the Debian package rumur), `make bank-place`, `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-eco` (the ECO stage on the routed bank, outside the chain to the final stage), `make bank-count` (cells at two and three line buffers), `make bank-abstract` and `make bank-early-views` (a bank abstract after placement and timing views after global route, so that the top can start early), `make top-place`, `make top-cts`, `make top-grt`, `make top-route`.

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (synthesis only; the later stages are our own Tcl), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the models. The technology setup is generated at build time from the installed ASAP7 kit (`flow/platform.sh`) and only removes cells or tightens rules.

Repository
----------

| folder | contents |
|---|---|
| doc/ | specification, interface, bank and top chapters, protocol models, verification plan, integration notes, design review table |
| rtl/ | SystemVerilog, one module per file; wrappers for the register files, clock gates and synchronizers |
| macros/ | our own behavioural models of the register files, with the kit's pins |
| tb/ | reference model and the self-checking top-level testbench |
| model/ | Murphi models of the message protocol and of the bank pipeline |
| constraints/ | SDC by level and mode (`func`, `shift`), in ps |
| flow/ | technology setup, cell lists, synthesis settings and our own Tcl stages by level |
| scripts/ | our own checks: floorplan and scan targets, four-state simulation, scan shift, SLVT share, flat timing, RC fit and correlation, stage margins |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| runs/ | the runs table, run records and layout pictures; signoff.csv is written by `signoff run --record` (the bank's figures of bank_signoff_j) |
| tests/cases/ | testbenches of our own checks |

Status
------

Closed:

- Specification, interface, bank and top chapters, review table with the plan's ten findings and five cases of a second review.
- Full RTL of both levels at full size, with `LINE_BUFFERS` = 3, frozen at `62fdabe`. The bank registers its fill inputs, every 512-bit stage has a clock gate per lane pair (the S3 data stage a load enable), and the top has a skid register behind the next-level request register.
- Reference model, testbench with 100% line and branch coverage at both levels in CI, and both protocol models.
- Constraints by level and mode, technology setup with cell lists, synthesis, the bank's own stages from floorplan to GDS and views, an ECO stage for the routed bank (`make bank-eco`, not yet in the chain to the final stage), and the top's stages from floorplan to GDS.
- The bank rebuilt from its RTL through every stage (bank_route_j): scan chains restitched by clock leaf after the tree, `test_mode` buffered to the 237 clock gates, hold repaired after the tree and after global route, seven routing iterations, extraction, GDS and one timing view per corner, each in its own session.
- The bank's whole sign-off run on that routed and filled layout (bank_signoff_j). Lock, placement, grid, size, structure, design, macros, crossings, parasitics, corners, equivalence of the final netlist with the synthesized one, the final netlist against the RTL, bench, coverage, gate-level simulation, mutants, power, IR drop (0.68%), SDC, constraints, exceptions and the record (runs/signoff.csv) pass; routing, DRC, LVS, slack, clocks and electrical stay open with their rows in signoff/pending.
- The shift-mode removal miss at the reset synchronizer (-93.0 ps in bank_signoff_route) is gone: the shift constraints let `test_mode` deselect the synchronizer (commit `4465c56`), and the crossings, SDC, constraints and exceptions checks pass in both modes.
- The 237 clock-gate test enables no longer break the slew limit, and four of the five inputs that met logic without a buffer now have one (bank_signoff_j).
- The top rebuilt through global route (top_grt_c), with 0 overflow. The causes of top_cts_a's misses stay fixed.
- Own checks, each seen to fail on a bad input: floorplan and scan targets (CI), four-state simulation, scan shift through every chain, SLVT share, flat timing, RC fit and correlation, stage margins. On bank_route_j, scan shift passes through its four chains of 3,010 and 3,011 flops (3,267 cycles), the SLVT share is 10.2% (7.1% at the top after global route), and the stage margins and RC correlation ran and failed (see Open).

Open (each miss of the bank's run stands in signoff/pending):

- Bank routing: 5,437 router markers after seven iterations, all in the north band above y = 122.8 um, under the operand pins (bank_route_j; 1,080 in bank_route_i). The band holds 4,032 of the bank's hold buffers, which give the operand inputs their hold delay right beside the pins. Hold repair now takes the kit's HB4xp67 delay cells (commit `d2332ae`): on the same placement the global route had 0 overflow instead of 111, 3,931 hold buffers instead of 10,469 (1,538 in the band instead of 4,032), setup -49.9 ps instead of -95.5 ps and hold -2.9 ps (bank_grt_k). Its detailed route has not yet been signed off.
- Bank setup: -129.8 ps at SS on 6,585 endpoints, from the fill-entry select, whose buffered fan-out reaches the S2 data registers of every lane, and from the tag bypass into the register files' address (bank_signoff_j). An ECO trial on this route repaired it to -40.1 ps and hold to 0.0 ps by resizing 412 cells and adding 216 buffers (bank_eco_j); its route had not been signed off, so the final stage still reads the route.
- Bank hold: -18.7 ps at FF on 181 endpoints, and -15.6 ps at SS on 13.
- Bank electrical: 79 pins over the slew limit at SS, the worst the reset synchronizer's set pins (539 ps against 320); `rst_n` meets logic without a buffer.
- Bank clocks: port-register skew 157.7 ps at SS against 47.2 on 305 port registers, at the S3 data registers behind the register tree's long nets, and clock-pin slew of 102.6 ps at TT against 60 on 37 pins.
- Bank DRC and LVS: 358 DRC violations on the 40 windows the deck ran on and 151 shorts, all at the router's markers in the north band.
- The top's detailed route (top_route_b was stopped in its second iteration at 8,555 markers), extraction, GDS and whole sign-off run. After global route the top misses setup by 133.6 ps (`u_registers.ready_seen[0]`) and hold by 165.2 ps at FF (`wr_req_data` into bank 4). The trunk's first branches again took M2 and M3 in the global route, which puts bank 4's registers 128 ps behind the top's at SS. The top's tree was balanced to the bank's clock-tree-stage views (307.1 ps at SS), about 47 ps short of a routed bank's latency.
- Flat timing needs the routed top. RC correlation fails on bank_route_j: 277 of its 1,000 worst paths differ by more than 5% between global route and extraction, the global route's delay up to 8.06% higher (26 paths in bank_route_i). The stage margins fail on bank_route_j, since every stage's slack lies below its written margin.
- Copy workload with clean victims reaches 470 fills per kcycle against 500 (listed in signoff/pending).
- The top's own logic has 43,887 standard cells after global route, tree and hold buffers included, against the specification's planned 15,000 and its limit of 30,000.
