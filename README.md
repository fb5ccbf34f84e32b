Ambanja-RF
==========

Ambanja-RF is the storage pool of one shader core: registers, threadgroup memory and tile memory share one tagged 64 KB pool of 64-byte lines, allocated on first use and backed by the next cache level. It is eight identical hardened banks (`pool_bank`, four 32x46 tag register files and eight 128x64 masked data register files each) in one row under a top level (`pool`) that holds the stations, the spill/fill arbiter, the next-level channels, the occupancy counters and an AHB-Lite register port. The kit is ASAP7 and the shader clock is 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![Routed bank, run bank_route_i](runs/bank_route_i.png)

The design is **not signed off**. The RTL is frozen (see RTL freeze). The bank has been taken through every stage to GDS and timing views, and its whole sign-off run was made on the routed and filled layout (bank_signoff_route, verdict FAIL). The top has a clock tree and a global route against the bank's views, but its detailed route did not end, so no whole sign-off run of the top has been made (see Status).

Targets and results
-------------------

The figures come from the RTL of commit `62fdabe`, which the RTL freeze names, except where a run names an earlier RTL. The bank runs bank_place_h to bank_route_i and the whole run bank_signoff_route used the flow of commit `7c6fb35`; the top runs top_cts_b and top_grt_a used that of `868ac9e`. Commit `519249f` then changed the bank's placement repair (the `test_mode` net), so a rebuild from that commit on will differ from these runs there. The bank's bench, coverage and mutant figures come from its whole run, and the top's from `make ci` on a clean clone of commit `519249f`. Every figure that involves the register files rests on their typical-only timing view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| shader clock at SS, bank | 943 ps, setup met | WNS -143.5 ps on 1,586 endpoints, routed and extracted | bank_signoff_route |
| shader clock at SS, top | 943 ps, setup met | +1.1 ps after the tree, -231.8 ps after global route; not routed | top_cts_b, top_grt_a |
| hold at SS and FF, every mode | met | bank -17.3 ps at FF on 495 endpoints, and -93.0 ps removal at the reset synchronizer in shift mode; top -253.8 ps after global route | bank_signoff_route, top_grt_a |
| read hit, port to port | at most 6 cycles | 5 cycles | bench `+test=workload` |
| line reads and writes on hits | 8 per cycle (8,000 per kcycle) | 8,000 per kcycle | bench `+test=workload` |
| fills and spills, miss workload | 500 each per kcycle | 502 fills, 500 spills (444 each at `LINE_BUFFERS` = 2) | bench `+test=misses`, line_buffers |
| fills and spills, copy workload with clean victims | 500 each per kcycle | 470 fills, 500 spills (open) | bench `+test=copy` |
| SLVT share | at most 35% at each level | bank 10.8% routed, top 6.3% after global route | `make slvt-share`, bank_route_i, top_signoff_grt |
| bank utilization at the floorplan | 54% | 54%: outline 130.032 x 133.92 um; 67.1% of the core after routing | bank_place_g, bank_signoff_route |
| bank size | planned 23,000 cells (limit 46,000) | 43,262 cells | bank_signoff_route |
| top's own logic | planned 15,000 cells (limit 30,000) | 34,787 cells, over the limit | top_signoff_grt |
| static IR drop | 3% per rail (1% bank, 2% top) | bank 0.68% (4.8 mV); top not measured | bank_signoff_route |
| bank power at TT | none | 113.7 mW, 93.9 mW of it in the register files | bank_signoff_route |
| coverage | 90% of lines and branches | 100% of both at both levels | signoff coverage |
| mutants caught | 26 of 30 and 14 of 20 at each level | bank 29 and 20, top 29 and 18 | signoff mutants |
| stage margins | written margins | 5 of 5 missed on the routed bank (`make stage-margins`) | bank_route_i |
| RC correlation | within 5% on the 1,000 worst paths | 26 of 1,000 beyond 5% (largest -8.17%, mean -1.64%) between global route and extraction (`make rc-correlation`) | bank_route_i |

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

Other targets: `make bench`, `make mutants`, `make model` (the protocol models, outside CI; needs the Debian package rumur), `make bank-place`, `make bank-cts`, `make bank-grt`, `make bank-route`, `make bank-count` (cells at two and three line buffers), `make bank-abstract` and `make bank-early-views` (a bank abstract after placement and timing views after global route, so that the top can start early), `make top-place`, `make top-cts`, `make top-grt`, `make top-route`.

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
| runs/ | the runs table, run records and layout pictures |
| tests/cases/ | testbenches of our own checks |

Status
------

Closed:

- Specification, interface, bank and top chapters, review table with the plan's ten findings and five cases of a second review.
- Full RTL of both levels at full size, with `LINE_BUFFERS` = 3, frozen at `62fdabe`. The bank registers its fill inputs, every 512-bit stage has a clock gate per lane pair (the S3 data stage a load enable), and the top has a skid register behind the next-level request register.
- Reference model, testbench with 100% line and branch coverage at both levels in CI, and both protocol models.
- Constraints by level and mode, technology setup with cell lists, synthesis, the bank's own stages from floorplan to GDS and views, and the top's stages from floorplan to GDS.
- The bank through every stage on the frozen RTL: scan chains restitched by clock leaf after the tree, hold repaired after the tree and after global route, seven routing iterations, extraction, GDS and one timing view per corner, each in its own session (bank_route_i).
- The bank's whole sign-off run on the routed and filled layout (bank_signoff_route). Lock, placement, grid, size, design, macros, equivalence of the final netlist with the synthesized one, the final netlist against the RTL, bench, coverage, gate-level simulation and mutants pass, and so do the checks of crossings, structure, SDC, constraints, exceptions, corners, parasitics, power and IR drop (0.68%). The two drivers on `scan_out` and the unlisted reset crossings of the earlier run are fixed.
- The top's tree and global route against the bank's views (top_cts_b, top_grt_a). The causes of top_cts_a's misses were found: the bank trunk's depth, the `rst_n` input delay counted from the mean register clock, and an unbuffered station register that drives banks 0 and 7.
- Own checks, each seen to fail on a bad input: floorplan and scan targets (CI), four-state simulation, scan shift through every chain, SLVT share, flat timing, RC fit and correlation, stage margins. On the routed bank, scan shift passes through its four chains of 3,010 and 3,011 flops (3,267 cycles), the SLVT share is 10.8%, and the stage margins and RC correlation ran and failed (see Open).

Open (each miss of the bank's run stands in signoff/pending):

- Bank setup: -143.5 ps at SS on 1,586 endpoints, into the S3 data register behind its load enable with a fan-out of 512. The register tree has long nets (one level-5 buffer drives leaves 75 um apart), so the S3 data registers' clock arrives up to 120 ps late and the port-register skew is 119.3 ps against 47.2.
- Bank hold: -17.3 ps at FF on 495 endpoints, and -93.0 ps removal at the reset synchronizer in shift mode, where the constraints should say that `test_mode` bypasses it.
- Bank routing: 1,080 router markers, 219 shorts and 65 DRC violations, all in the north band among the operand pins, the input registers and their hold buffers (bank_route_i).
- Bank electrical: 237 clock-gate test enables see up to 4.1 ns of slew, because placement repair skipped the `test_mode` net under the functional case analysis. The flow is fixed (commit `519249f`), and the bank must be placed again.
- The record check needs a whole run with `--record`.
- The top's detailed route (top_route_a stopped at 70% of its first iteration with 15,929 markers), extraction, GDS and whole sign-off run. After global route the top misses setup by 231.8 ps on `rd_req_ready` from the outer banks to the centre, and the bank trunk's first branch went on M2, which puts the banks 20 to 106 ps late. Hold at global route is -253.8 ps and not yet repaired.
- Flat timing needs the routed top. RC correlation on the routed bank fails: 26 of its 1,000 worst paths differ by more than 5% between global route and extraction, the global route's delay up to 8.17% lower, on paths from the spill head into the spill data register (`up_wr_data`). The stage margins fail too, since every stage's slack lies below its written margin.
- Copy workload with clean victims reaches 470 fills per kcycle against 500 (listed in signoff/pending).
- The top's own logic has 34,787 cells against the specification's planned 15,000 and its limit of 30,000.
