# Volute-RTX

Volute-RTX is an Avro-to-Arrow record transposer for ASAP7 at 900 MHz. A top level, `volute_rtx`, takes
Avro object-container blocks from a 256-bit AXI4-Stream input, deals whole blocks to four hardened lane
partitions (`volute_lane`, instances `u_lane0` to `u_lane3`, on the switchable rail VDD_LANE), and merges the
lanes' 64-byte Arrow column lines onto a 256-bit write stream. Every block becomes one Arrow record batch.
The host sets the block up over APB. The design has 24 SRAM macros (ASAP7 FakeRAM views).

![top level routed (run 1fc4f302 with the threshold-voltage swaps alone): four lanes in the long arm, the top's logic and SRAMs in the band](runs/volute_rtx_final.png)

## Status

The design is not signed off. The top's layout of the present RTL has not finished: no top layout of the
top RTL of commit 1e935f8 has reached GDS, and no top has ever given SIGNOFF PASS. The last top layout
that finished is run f0a3039e, of the frozen top RTL (unchanged since commit bda0064): routed in detail
with 3,137 violations, filled, written to GDS and judged by a whole `signoff run` (SIGNOFF FAIL). The
lane is laid out for the present RTL and its whole `signoff run` gives SIGNOFF PASS. No ECO script or
metal-change patch has been retired: each script of the repairs on the routed database
(`flow/common/eco_*.tcl`, `flow/common/access_retry.tcl`) is a stage of the present flow
(`flow/stages.toml`). Since commit 7d831a7 the top flow clocks the clamp enable register 280 ps early
(150 ps before), and no top of that flow has been laid out on the lane's final views. The last top
that reached detailed routing, run 43a5415e on the flow before it, left 1,145 violations after nine
iterations, and its stages from the repair on the routed database on have not run. A trial of the
present flow on the lane's tree views stopped in its repair on the global routes with `DPL-0036` (a
long-wire buffer that the legalizer could not place), and wrote no database (runs/top_routing.rst).
A reroute of the lane's routed database with nothing changed stops with `DRT-1231`, the error that
stopped the top's repairs before (runs/lane_routing.rst). The figures below come from commit 1e935f8 (RTL), commit c9575b8 (bench and cases) and, for the lane's
layout, commit c6a5957, unless their row names another run.

RTL freeze was declared at commit bda0064. Two sets of RTL changes followed, each for a fault that a
testbench run found and each with that run: commit 793b92d (the lane ends a packet that is shorter than
its header says at the bytes that it holds, run `short`), and the change set of commits 16106b3 to
1e935f8, whose runs all failed on the RTL before it.

| fault | run that shows it | mended in |
|---|---|---|
| a status line's line counts were wrong after `pm_pgood` fell with lines in the top | `status_counts` | 16106b3, counts taken at staging in fd8f43e |
| `s_axis_tready` was 1 for a cycle with `pm_ack` at 1 after `pm_pgood` fell | `status_counts` | 00f518a |
| an APB read raced by a core reset completed without `apb_pslverr` and returned 0 | `reset_read_race` | 5a4dc19 |
| a core reset alone, from an access left in the APB side, made the core carry it out | `reset_start` | 5a4dc19 |
| a lane streamed strings at about half the rate table | `string_rate` | 9a8c3c4 (lane) |
| the top held a lane's strings through `out_ready` (5% to 10% over the rate table at 32 bytes or more) | `string_rate` | fd8f43e, 49996a5, 76a7144 |
| the write path kept 0.8 of its capacity for 64-byte lines | `write_capacity` | da157c3, 0eb0a21 |
| the copy arbiter did not serve a requesting lane within four grants | `copy_fairness` and the grant assertions | 4728622 |

The checks that had been eased are restored: the interface no longer asks the resets to overlap at
power-on, the four-state reset simulation applies `core_rst_n` alone in its core-first order, the
crossing waiver of `u_apb.core_rdata` and `u_apb.core_error` states a reason that holds under a core
reset, and the grant properties of both arbiters are asserted on the lanes' requests. The properties
are assertions in `rtx_merge`, evaluated in every run of the testbench, and not assertions of the
testbench, which cannot reach inside the design. Every bench run passes at both levels, and coverage
and the mutants pass at the top (doc/verification.rst). Known weaknesses of the tests are listed there,
among them the thin margins of `string_rate` (1 and 2 cycles at 255 bytes) and the dependence of
`status_counts` on how much the top buffers. The `straddle` case (commit c9575b8, in the third run) moves
the lane's byte window by two beats onto a fetched-ahead beat that is itself a block's last, which no run
did before; a copy of the lane whose window keeps the wrong last flag in that move passed every run before
and fails it (doc/verification.rst, Window moves of two beats). No RTL changed for it.

The lane, run 179ae00e (the lane RTL of commit 9a8c3c4), was built again from synthesis by the stage
runner with the part of each row under a macro's halo blocked (commit c6a5957): the core's M5 straps stop
at the halo's lower edge, so the rail there reached no strap across the halo's width, and the run before
had put a clock leaf buffer on it (0.306% static drop on VSS against 0.3%). It routed with no violation in
1 h 29 min on eight threads and ended at +8.4 ps setup at SS and +3.0 ps hold at FF (runs/lane_routing.rst). Its slew repair on the
routed database aims at 300 ps, which `make signoff` gives that stage (`STAGE_VARS_lane-eco-slew` in
flow/signoff.mk), since the router of the repair at the script's own target of 288 ps had stopped three times on scan enable pins without an access point (one net
at 288.22 ps, under the 320 ps limit, needed it). Its whole `signoff run signoff/volute_lane.toml --record` gives SIGNOFF PASS (27 checks pass, 7 not applicable): static drop 0.189% on VDD and 0.227% on VSS against 0.3%, setup +8.415 ps at SS, hold +3.026 ps, worst slew 0.2882 ns against 0.32 ns. The lane of record before these two runs,
run 437cea2a (the lane RTL of commit 793b92d), had SIGNOFF PASS (runs/lane_signoff.rst).

The top is not laid out for this change set, and no top has been signed off. Trial tops of the top RTL of
commit 1e935f8 (run 43a5415e), placed on the final views of the lane run before this one (runs/top_routing.rst):

- On the flow of commit baa3d21 the tree missed setup by 56.2 ps after its repair, at the clock gates of
  `u_ingest`'s port queue fed from `u_power.clamp_open` through lane 0's clamp, and by 32.1 ps at the
  `pm_req` synchronizer, whose port net ran 500 um to a buffer that placement had put in the band. Global
  routing then converged in its last extra iteration, and the repair after it stopped with `GRT-0183` on a
  gated tree's root net.
- The flow now takes placement's buffers off the `pm_req`, `pm_pgood` and `pm_ack` nets before the
  repair (`flow/top/pm_unbuffer.tcl`), clocks `u_power.clamp_open` from a buffer of its own about 150 ps up
  its tree (`flow/top/cts_clamp.tcl`), and routes the nets of gated trees without the non-default rule.
  From the same global placement the tree then met setup (+1.72 ps) and hold (+10.00 ps) after its repair,
  and global routing converged after 15 extra iterations with no overflow (872,192 um); the repair after
  it started from -853 ps at u_merge's beat registers, fed from `u_power.clamp_open` through the lanes'
  clamps, and was stopped at -330.7 ps.
- Moving the handshake registers to their north ports as well drew the ungated registers' tree to them,
  and hold missed by 88.1 ps after the repair; that move was dropped.

Earlier, the top RTL of commit 37f2fde placed at +2.2 ps and, with the final lane, passed the four-state
reset simulation in 3 of 3 orders and the power-down simulation (473 of 473 lines) on its placed netlist.
The stage runner then took the same top RTL through placement, the tree and global routing on the views
of the lane above (runs/top_routing.rst, run 43a5415e on the views of lane run 179ae00e). On the flow
of commit e4a6b25 the repair after global routing started from -455.0 ps and stopped with signal 11 in
the detailed router's pin access. Commit 18e7b39 builds the clamp gates' enable net as a tree of group
and lane buffers before placement's repair: placement +5.66 ps, the tree +0.64 ps setup and +10.01 ps
hold, global routing with no overflow after 17 extra iterations (859,175 um), and the repair after it
ended at -121.4 ps setup on 19 endpoints (TNS -376.8 ps), all at the clock gates of `u_ingest`'s port
queue fed from `u_power.clamp_open` through an upper lane's `in_ready` clamp, and +7.29 ps hold at FF.
Its detailed routing ended with 1,145 violations after nine iterations (1 h 24 min on fourteen threads);
the stages after it (repairs on the routed database, fill, GDS) and the top's `signoff run` have not
run.

The last tops taken through the layout carry the frozen top RTL. Run 1fc4f302 was routed in detail to
23 violations and had the top's first whole `signoff run` (SIGNOFF FAIL, 20 checks passing), and run
f0a3039e, with flat synthesis, was routed on the tree builder's one tree to 3,137 violations (SIGNOFF
FAIL, 23 checks passing: slack, clock-pin slew, signal slew, routing, DRC, LVS and record fail). Their
build folders were lost with a build machine. runs/top_routing.rst gives both in full, and
signoff/pending lists what stays open at the top.

`make signoff` runs each flow stage only when its inputs' content has changed (`flow/common/stage.py`,
`flow/stages.toml`), and builds both levels and their checks from committed files. It has not yet run
end to end.

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst),
the reference model and its self-test, the testbench with 12 runs, the lane flow to GDS and its whole
sign-off run, the top flow through its clock tree with its checks, and `make signoff` with the project's
own scripts (doc/signoff.rst). Open: the lane's starting utilization (55.32% against 54%, since the fill
mend added cells to a core kept at its size), the top's layout and sign-off for this change set, and the
rows of signoff/pending.

Each figure comes from the run or commit named in its last column.

| target | specification | measured | run |
|---|---|---|---|
| fields per cycle, workload (`bench_fields_per_cycle`) | at least 3.95 | 3.9659 | bench, commit c9575b8 |
| bench runs passing | all, both levels | 12 of 12 (signoff bench 16 of 16 items at the top, 15 of 15 at the lane level) | bench, commit c9575b8 |
| nullable records, cycles | at most 1.04 x least + 40 = 2,295 | 2,234 | bench, commit c9575b8 |
| mutants caught at the top, all modules and control logic | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20) | mutants, commit c9575b8 |
| mutants caught at the lane level, all modules and control logic | 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | lane mutants, commit c9575b8 |
| line and branch coverage | 90% each | lane 98.66% and 98.37%, top 99.10% and 98.69% | signoff coverage, commit c9575b8 |
| lane instances | about 24,000 (ceiling 48,000, synthesis up to 72,000) | 54,624 logic cells by sign-off's count | lane 179ae00e, commit c6a5957 |
| top instances, own logic | about 13,000 (ceiling 26,000, synthesis up to 39,000) | 41,694 placed with the top RTL of commit 1e935f8 (41,773 with 5,084 physical cells in run f0a3039e, the frozen top RTL) | top 43a5415e; f0a3039e (flat synthesis) |
| lane WNS at placement, SS | no worse than -55 ps | -41.67 ps | lane 179ae00e, commit c6a5957 |
| lane WNS and hold after the tree, SS | 0 at sign-off | +0.37 ps, hold +6.00 ps | lane 179ae00e, commit c6a5957 |
| lane WNS at global routing, SS | 0 at sign-off | +1.07 ps after the repair | lane 179ae00e, commit c6a5957 |
| lane slack at sign-off, every corner and mode | 0 | passes (36 of 36 items), +8.415 ps setup at SS, +3.026 ps hold | lane 179ae00e, commit c6a5957 (runs/lane_routing.rst) |
| top WNS at placement, SS | no worse than -55 ps | +0.57 ps with the top RTL of commit 1e935f8 on a trial lane's views (+2.2 ps at commit 37f2fde, +54.1 ps in run 1fc4f302 on the frozen top RTL) | top 43a5415e; b5da62b2; 1fc4f302 |
| top WNS and hold after the tree, SS | 0 at sign-off | +3.34 ps, hold +10.00 ps (margin) by the flow with 2,205 hold buffers, on the east's own tree (+0.04 ps with 4,043 on the tree builder's one tree) | top f0a3039e, commit 8f58d24 |
| global routing overflow, lane | 0 | 0 (518,145 um) | lane 179ae00e, commit c6a5957 |
| global routing overflow, top | 0 | 0 after 12 extra iterations (792,607 um), on the east's own tree (7 gcells over after 25 before commit 98b612d) | top f0a3039e, commit a256782 |
| top WNS and hold at global routing, SS and FF | 0 at sign-off | -34.8 ps setup on 7 endpoints after the repair (from -310.8 ps on 998), +6.4 ps hold at FF, 55 minutes; on the tree builder's one tree +0.311 ps setup and -68.9 ps hold (RSZ-0064) in 4 h 30 min | top f0a3039e, commit a256782 (the one tree: commit 98b612d) |
| detailed routing violations, lane | 0 | 0 after five iterations (1 h 29 min on eight threads); sign-off routing, DRC and LVS pass | lane 179ae00e, commit c6a5957 |
| slew at every pin, lane | at most 0.32 ns | none over at SS, TT and FF (worst 0.2882 ns at SS) | lane 179ae00e, commit c6a5957 |
| detailed routing, top | finished | 1,145 violations after nine iterations (34,073 after iteration 0), 1 h 24 min on fourteen threads; timing on the extracted wires not yet read. The run before on the frozen RTL's flat netlist (f0a3039e, commit 98b612d) had 3,137 | top 43a5415e with the clamp enable tree, commit 18e7b39 |
| whole sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 7 not applicable; the run before, with the rows under the halos open, read 0.306% drop on VSS | lane 179ae00e, commit c6a5957 (runs/signoff.csv) |
| whole sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass (equivalence, RTL comparison, gate-level simulation, power, drop, parasitics, macros, port skew); setup -33.9 ps at SS, hold -38.4 ps at FF, clock-pin slew 155.5 ps at TT (78 pins), 104 slew pins, 101 LVS shorts and the routing and DRC markers of an unfinished detailed routing, no record row (signoff/pending) | top f0a3039e on the one tree, routed with 3,137 violations and swaps alone, commit a256782's final stage |
| lane utilization and aspect | 54%, at most 1.6:1 | 55.32% at the floorplan (over the 1.0 point that scripts/check_floorplan.py allows, a listed miss in signoff/pending), core fixed at 105.30 x 163.35 um (1.55:1), 60% by the flow | lane 179ae00e; CI placement, commit 1e935f8 |
| channels between lanes | at most 12 um | 11.77 and 11.88 um (scripts/signoff/utilization.py: lane 59.1%, L 84.9%) | top 1fc4f302 |
| SLVT share | at most 25% a level | lane 15.30%, top 11.18% (scripts/signoff/slvt_share.py) | lane 179ae00e (commit 91b9849), top 1fc4f302 with the swaps alone (top-p1) |
| static IR drop at the workload's power | 2.1% top, 0.3% lane | lane 0.189% VDD and 0.227% VSS at sign-off; top 1.96% VSS, 1.46% VDD_LANE, 1.40% VDD at sign-off | lane 179ae00e (commit c6a5957); top 1fc4f302 with the swaps alone (top-p1) |

Runs and their records are in runs/, with runs/README.md as the table. All timing rests on typical-only
SRAM views and is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: lane/, top/, common/ (synchronizers, clock gate), mem/ (SRAM wrappers), models/ (macro models) |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and schema assembler |
| tests/ | tests/gen_cases.py and the cases it writes in tests/cases/ |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts settings and hooks: lane/, top/, common/ |
| scripts/ | the floorplan checks, the layout picture, and signoff/ with the project's own sign-off scripts |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | the plan, the interface, the design review, the model and verification guides |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` verdict counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with
the asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog (`make signoff` only) and
Python 3.11. Nothing else is installed.

## Running

The test command is `make ci` (scripts/ci.sh): the model's self-test, the check that tests/cases equal their
generator's output, `signoff run --only lock,design,bench,coverage` at both levels, signoff's mutants on the top
(beside the lane flow), the lane flow through global placement with its checks, and `signoff run --early` on
each level. It took 14.9 minutes on a clean clone at commit 1413c46.

| command | what it does |
|---|---|
| `make cases` | regenerates tests/cases |
| `make bench-rtx` | signoff lock, design and bench of the top |
| `make lane-place`, `make lane-check` | lane flow through placement, and its checks |
| `make top-place`, `make top-check` | top flow through placement on the lane's abstract, and its checks |
| `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-abstract` | lane clock tree, routing, GDS and views, each from the stage before |
| `make lane-grt`, `make lane-droute`, `make lane-eco`, `make lane-eco-slew`, `make lane-eco-timing`, `make lane-fill` | lane routing step by step: global routing, detailed routing stopped after a set number of iterations, the scripted repair of what it left, the slew repair on the routed database (a second driver for a long net's far loads, and its nets and the violations' nets routed again), threshold-voltage swaps for timing on the routed database, and fill |
| `make lane-abstract-cts`, `make lane-abstract-grt` | early views from the lane's tree or its global routes, with the register latency that the top's tree balances to |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the same for the top (`top-droute`, `top-eco`, `top-eco-slew`, `top-eco-timing`, `top-fill` step by step) |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own scripts (doc/signoff.rst); a flow stage runs only when the content of its inputs has changed since it last ended (flow/stages.toml) |
| `make signoff-stages` | which flow stages of `make signoff` are up to date |

Build results go to build/. Keep build/ out of the repository.
