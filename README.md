Ambanja-RF
==========

Ambanja-RF is the storage pool of one shader core: registers, threadgroup memory and tile memory share one tagged 64 KB pool of 64-byte lines, allocated on first use and backed by the next cache level. It is eight identical hardened banks (`pool_bank`, four 32x46 tag register files and eight 128x64 masked data register files each) in one row under a top level (`pool`) that holds the stations, the spill/fill arbiter, the next-level channels, the occupancy counters and an AHB-Lite register port. The kit is ASAP7 and the shader clock is 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed bank after its second ECO round, no router marker, run bank_eco_p2](runs/bank_eco_p2.png)

![Routed top with the eight banks in grey, no router marker, run top_route_h](runs/top_route_h.png)

The design is **not signed off**. The RTL is frozen (see RTL freeze). The bank of record is bank_eco_p2, the bank rebuilt on a new machine whose ECO now gives slow clock leaves a buffer of their own. Its whole sign-off run (bank_signoff_p2) passes 25 checks, clock-pin slew among them, and leaves setup (-37.9 ps), a hold miss of 0.05 ps and port-register skew open. The top of record is still top_route_h, built on the views of the earlier bank bank_eco_o2. Its whole sign-off run (top_signoff_h) passes 20 checks as well as routing, DRC and LVS, while slack, IR drop, clocks, electrical, levels and the copy-workload goal stay open with their rows in signoff/pending. A top built this pass on the new bank's early views, with the ECO in the chain (top_route_k), came out worse and was not adopted (see Status).

Targets and results
-------------------

The figures come from the RTL of commit `62fdabe`, which the RTL freeze names. The bank runs bank_eco_p2 and bank_signoff_p2 used the flow of commit `06da7fd` (the ECO's clock leaves as first written); the top runs top_route_h and top_signoff_h used the flow of commit `07ee1d0` on bank_eco_o2's views. Figures of earlier runs name their run; those runs used earlier flows (see their records). Bench, coverage and mutant figures come from the whole runs bank_signoff_p2 and top_signoff_h. Every figure that involves the register files rests on their typical-only timing view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| shader clock at SS, bank | 943 ps, setup met | WNS -37.9 ps on 116 endpoints, after two ECO rounds, routed and extracted (-138.6 ps without the ECO) | bank_signoff_p2 |
| shader clock at SS, top | 943 ps, setup met | WNS -34.7 ps on 23 endpoints, routed and extracted | top_signoff_h |
| hold at SS and FF, every mode | met | bank -0.05 ps at FF on 1 endpoint; top -92.2 ps at SS and -77.3 ps at FF on up to 5,943 endpoints (scan-in pins and inputs that run straight to the banks) | bank_signoff_p2, top_signoff_h |
| clock-pin slew at TT | at most 60 ps | bank 53.8 ps, met; top 261.0 ps on 74 pins | bank_signoff_p2, top_signoff_h |
| port-register skew at SS | at most 47.2 ps from the mean | bank 66.4 ps on 64 of 12,043 port registers; top 88.8 ps on 1 of 650 | bank_signoff_p2, top_signoff_h |
| read hit, port to port | at most 6 cycles | 5 cycles | bench `+test=workload` |
| line reads and writes on hits | 8 per cycle (8,000 per kcycle) | 8,000 per kcycle | bench `+test=workload` |
| fills and spills, miss workload | 500 each per kcycle | 502 fills, 500 spills (444 each at `LINE_BUFFERS` = 2) | bench `+test=misses`, line_buffers |
| fills and spills, copy workload with clean victims | 500 each per kcycle | 470 fills, 500 spills (open) | bench `+test=copy` |
| SLVT share | at most 35% at each level | bank 11.3% of 48,470 cells; top 6.9% routed | `make slvt-share`, bank_eco_p2, top_route_f |
| bank utilization at the floorplan | 54% | 54%: outline 130.032 x 133.92 um | bank_place_m |
| bank size | planned 23,000 cells (limit 46,000) | 43,262 cells synthesized; 48,470 standard cells after routing and the ECO, with the tree, the hold, tie and port cells, before fill | bank_signoff_p2, bank_eco_p2 |
| top's own logic | planned 15,000 cells (limit 30,000) | 34,787 cells synthesized; 44,134 standard cells after routing (4,937 hold delay cells), over the limit | top_signoff_h, top_route_h |
| static IR drop | 3% per rail (1% bank, 2% top) | bank 0.68% (4.8 mV); top 6.32% on VDD (44.3 mV) and 6.24% on VSS, at the banks' centres | bank_signoff_p2, top_signoff_h |
| power at TT | none | bank 112.9 mW; top with its eight banks as in its run | bank_signoff_p2, top_signoff_h |
| coverage | 90% of lines and branches | 100% of both at both levels | bank_signoff_p2, top_signoff_h |
| mutants caught | 26 of 30 and 14 of 20 at each level | bank and top as in their runs (all bars met) | bank_signoff_p2, top_signoff_h |
| stage margins | written margins | 5 of 5 missed on the routed bank (`make stage-margins`) | bank_eco_p2 |
| RC correlation | within 5% on the 1,000 worst paths | 16 of 1,000 beyond 5% between global route and extraction (global route faster by 2.15% on average, at most 11.88%; `make rc-correlation`) | bank_eco_p2 |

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

Other targets: `make bench`, `make mutants`, `make model` (the protocol models, outside CI; needs the Debian package rumur), `make bank-place`, `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-eco` (the bank's two ECO rounds, in the chain to the final stage), `make top-eco` (the top's ECO stage, outside the chain; `TOP_FINAL_FROM=9_eco` chains it), `make bank-count` (cells at two and three line buffers), `make bank-abstract` and `make bank-early-views` (a bank abstract after placement and timing views after global route; `TOP_EARLY=1` builds the top through its route on them, which clocked the banks late in top_route_k; the abstract's obstructions there also stopped about 1 um short of the routed bank's edges, and six top wires shorted into the banks), `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-image` (the routed top's pictures), `make top-views` (the top's own abstract and one timing view per corner, each written in its own session).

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
| runs/ | the runs table, run records and layout pictures; signoff.csv is written by `signoff run --record` (the figures of bank_signoff_m and top_signoff_f) |
| tests/cases/ | testbenches of our own checks |

Status
------

This pass (commits `07ee1d0` to this one): the bank's ECO now runs in two rounds in the chain to the final stage (bank_eco_o, bank_eco_o2; runs/bank_eco_o.rst), and its whole run bank_signoff_o2 closes bank routing, LVS, electrical and hold. The top was rebuilt with its south-edge pins clear of the M5 straps, a trunk of 50 um stages and 10-sink clusters (top_route_h; runs/top_route_h.rst); its whole run top_signoff_h closes top routing, DRC and LVS. The top's ECO stage was tried on top_route_f with bank-clock matching by delay buffers, which cannot match both corners (runs/top_eco_g.rst), and has not run in its present form. Where the older lines below disagree with this paragraph and with signoff/pending, those two are current; the bank's figures below from bank_signoff_m and the top's from top_signoff_f are superseded by bank_signoff_o2 and top_signoff_h. Own checks (scan shift, SLVT share, flat timing, RC correlation, stage margins) were not run again on these layouts.

Closed:

- Specification, interface, bank and top chapters, review table with the plan's ten findings and five cases of a second review.
- Full RTL of both levels at full size, with `LINE_BUFFERS` = 3, frozen at `62fdabe`. The bank registers its fill inputs, every 512-bit stage has a clock gate per lane pair (the S3 data stage a load enable), and the top has a skid register behind the next-level request register.
- Reference model, testbench with 100% line and branch coverage at both levels in CI, and both protocol models. The bench now drives `rst_n` low at time 0 as an event, so that the asynchronous clears act before the first clock edge; started low, gate-level runs of the top stopped at time 0 on an assertion that sampled random start values (top_route_e).
- Constraints by level and mode, technology setup with cell lists, synthesis, the bank's own stages from floorplan to GDS and views, an ECO stage for the routed bank (`make bank-eco`, not in the chain to the final stage), and the top's stages from floorplan to GDS.
- The bank rebuilt from its RTL through every stage (bank_route_m): a tie cell for each tie load, hold repair with the kit's delay cells, scan chains restitched by clock leaf after the tree, seven routing iterations that leave 16 markers (5,437 in bank_route_j), extraction, GDS and one timing view per corner, each in its own session.
- The bank's whole sign-off run on that layout (bank_signoff_m). Lock, placement, grid, size, structure, design, crossings, parasitics, corners, equivalence, macros, the final netlist against the RTL, bench, coverage, exceptions, constraints, SDC, power, gate-level simulation, IR drop (0.68%) and mutants pass; DRC finds nothing on the 40 windows that its deck ran on, so its pending row is gone; routing, LVS, slack, clocks and electrical stay open with their rows in signoff/pending. The port-register skew and the reset synchronizer's set-pin slew of bank_signoff_j are gone.
- The top routed for the first time (top_route_e: 50 markers after six iterations, 8,555 in the second iteration of top_route_b) and built again on the bank's final abstract and views (top_route_f).
- Own checks, each seen to fail on a bad input: floorplan and scan targets (CI), four-state simulation, scan shift through every chain, SLVT share, flat timing, RC fit and correlation, stage margins. On bank_route_m scan shift passes through its four chains of 3,010 and 3,011 flops (3,267 cycles) and the SLVT share is 10.3%; the four-state simulation passes (385 cycles). On top_route_f scan shift passes through the top's 40 chains (the longest of 1,455 flops, 1,711 cycles), the bank chains included through a stub of the bank, and the SLVT share is 6.9% of 42,666 cells.

Open (each miss stands in signoff/pending):

- Bank setup: -138.6 ps at SS on 1,650 endpoints (bank_signoff_m). The worst paths are captured or launched behind clock gates whose branches the tree stage balanced on placement estimates: after routing they sit 83 to 86 ps away from the register tree (the spill select into the message register, the tag compare into the S3 data registers). The ECO stage repaired setup to -12.2 ps and hold to 0.0 ps, but its detailed route failed three times (bank_eco_m): with only the changed nets unwired, the router found guides that reach no pin on about 9,600 nets, most of them untouched, and crashed. The stage now routes every net again along its guides: that run left no router marker, and extracted it gives setup -77.7 ps (TNS -4,690 ps against -104,935 ps) and hold -0.0 ps (bank_eco_m4). It is not yet in the chain to the final stage and has not been signed off.
- Bank hold: -4.2 ps at FF on 9 endpoints.
- Bank clocks: clock-pin slew of 99.7 ps at TT against 60 on 79 of 12,045 pins, on leaf nets whose registers lie up to 40 um apart. The tree stage estimates clock wires on M5, but the router routes leaf nets on the signal layers, M2 and M3 among them. A tree with a 20 um cluster diameter (bank_grt_n, a trial through global route, not kept) left 91 pins over 60 ps in the global route's estimate (92 without) and raised the worst to 208 ps, though setup at global route came out at -58.9 ps against -88.8 ps.
- Bank electrical: 39 pins over the slew limit at SS, the clock-gate enables of `u_misses.g_fill[2]` (341 ps against 320); five inputs meet logic without a buffer.
- Bank routing and LVS: 4 router violations at 2 places, one of them an M2 short that LVS counts.
- Top hold: -139.7 ps at SS and -138.6 ps at FF, at bank inputs fed straight from the top's ports (top_signoff_f). After routing the trunk clocks the banks' registers 12 to 114 ps after the top's port registers: its first branches take M2 and M3 in the global route although clock nets are given M4 to M7, and the tree stage's estimate of the trunk (225 ps to the bank pins at FF) is far below the routed delay (about 410 ps in top_route_e). The top's hold repair leaves inputs that run straight to bank pins to the banks.
- Top setup: -29.3 ps at SS on 96 endpoints, in the arbiter.
- Top electrical: 191 pins over the slew limit at SS; 9,209 ports meet logic with no buffer, and a buffer for each would take the top's own logic past the size check's 45,000 cells.
- Top IR drop: 6.32% on VDD and 6.23% on VSS against 2%, inside the banks; the banks' supply comes down to their M6 pins through M7 straps of 0.544 um on a 10.8 um pitch.
- Top routing, DRC and LVS: 55 router markers, 20 DRC violations on the deck's 407 windows and 3 LVS shorts, all but two markers at the next-level channel pins of the south edge, which stand closer than the router can reach them next to the lowest VSS rail and the M5 strap ends.
- The top's own logic has 42,666 standard cells after routing (3,882 of them hold delay cells), against the specification's planned 15,000 and its limit of 30,000.
- Top clocks: clock-pin slew of 169.8 ps at TT against 60 on 67 of 10,233 pins, and port-register skew of 57.1 ps at SS against 47.2 on 179 of 650 port registers, at the stations' fill-data registers.
- The top's whole sign-off run (top_signoff_f) also keeps the bank's failure (levels) and the copy workload's goal open.
- Flat timing across the hierarchy fails on top_route_f with bank_route_m, one corner a session: setup -193.2 ps and hold -99.6 ps at SS, hold -93.8 ps at FF; across a bank boundary, register to register, setup -193.2 ps at SS and hold -87.6 ps at FF (`make flat-timing`). RC correlation fails on bank_route_m: 18 of its 1,000 worst paths differ by more than 5% between global route and extraction (277 on bank_route_j). The stage margins fail on bank_route_m, since every stage's slack lies below its written margin.
- Copy workload with clean victims reaches 470 fills per kcycle against 500 (listed in signoff/pending).
