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
| bank size | planned 43,000 cells (limit 86,000) | 43,262 cells synthesized; 48,470 standard cells after routing and the ECO, with the tree, the hold, tie and port cells, before fill | bank_signoff_p2, bank_eco_p2 |
| top's own logic | planned 35,000 cells (limit 70,000) | 34,787 cells synthesized; 44,134 standard cells after routing (4,937 hold delay cells) | top_signoff_h, top_route_h |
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
| runs/ | the runs table, run records and layout pictures; signoff.csv is written by `signoff run --record` (the figures of bank_signoff_p2 and top_signoff_h; the later run top_signoff_k wrote its own, which were set back since it is not the top of record) |
| tests/cases/ | testbenches of our own checks |

Status
------

This pass (commits `06da7fd` to this one) rebuilt both levels on a new machine. The bank's ECO now gives each clock leaf with pins over 60 ps at SS a buffer of its own, which closed the bank's clock-pin slew (bank_signoff_p2, runs/bank_eco_p.rst). The top, built on the new bank's early views with its ECO in the chain, came out worse than top_route_h and was not adopted (runs/top_route_k.rst). signoff/pending holds the current open items; where an older record disagrees with it, the pending list is current.

Closed:

- Specification, interface, bank and top chapters, review table with the plan's ten findings and five cases of a second review.
- Full RTL of both levels at full size, with `LINE_BUFFERS` = 3, frozen at `62fdabe`.
- Reference model, testbench with 100% line and branch coverage at both levels in CI, and both protocol models.
- Constraints by level and mode, technology setup with cell lists, synthesis, and both levels' own stages from floorplan to GDS, with the bank's two ECO rounds in the chain, its views one corner a session, and the top's own views (`make top-views`, one corner a session; written once on top_route_k's layout and not judged by sign-off).
- Bank (bank_signoff_p2): lock, placement, size, grid, structure, design, LVS, equivalence, crossings, electrical, parasitics, corners, macros, coverage, bench, exceptions, constraints, SDC, power, the final netlist against the RTL, routing, IR drop (0.68%), gate-level simulation, DRC and mutants pass, and so does the clock-pin slew (53.8 ps at TT).
- Top (top_signoff_h, on bank_eco_o2's views): 20 checks pass as well as routing, DRC and LVS.
- Own checks, each seen to fail once on a bad input. On bank_eco_p2: scan shift passes through its four chains (3,011 flops, 3,267 cycles) and the SLVT share is 11.3%. On top_route_k: scan shift passes through the top's 40 chains (the longest of 1,455 flops, 1,711 cycles), the bank chains through a stub of the bank.

Open (each miss stands in signoff/pending):

- Bank slack: setup -37.9 ps at SS on 116 endpoints, on paths between the register tree and the clock gates' branches, and a hold miss of 0.05 ps at FF on one register-file write-data pin (bank_signoff_p2).
- Bank port-register skew: 66.4 ps at SS on 64 port registers. The ECO's buffer below each slow leaf clocks the moved registers a stage late. The split now copies the leaf's own buffer instead (commit `e033987`); its run bank_eco_q routed its first round clean and was stopped in the second, so it has no sign-off run.
- Top slack: setup -34.7 ps and hold -92.2 ps at SS and -77.3 ps at FF (top_signoff_h). The hold misses are at scan-in pins and at inputs that run straight into the banks, whose clocks arrive after their port registers. The top's register tree spreads its arrivals over about 150 ps at SS, and its ECO's hold repair then breaks the setup of a clock gate's enable that shares an input's stem (top_route_k).
- Top IR drop 6.32% on VDD and 6.24% on VSS at the banks' centres, clock-pin slew of 261.0 ps at TT on 74 pins and port skew on one register, 238 slew pins and 9,209 ports without a buffer, the levels check, and the copy workload's 470 fills per kcycle against 500 (top_signoff_h).
- The top built this pass (top_signoff_k, runs/top_route_k.rst) fails macros, LVS and DRC over the banks, because it was routed on the bank's placement abstract, and misses setup by 222.9 ps. Its ECO took the slew misses from 238 pins to 9 and the slow clock pins from 74 to 34.
- RC correlation fails on bank_eco_p2 (16 of 1,000 paths beyond 5%), and the stage margins fail (5 of 5). Flat timing across the hierarchy fails on top_route_k with bank_eco_p2: setup -315.0 ps and hold -26.3 ps at SS, hold -50.3 ps at FF; across a bank boundary, register to register, setup -108.7 ps at SS and hold -22.6 ps at FF. The four-state simulation passes (385 cycles).
