# Volute-RTX

Volute-RTX is an Avro-to-Arrow record transposer for ASAP7 at 900 MHz. A top level, `volute_rtx`, takes
Avro object-container blocks from a 256-bit AXI4-Stream input, deals whole blocks to four hardened lane
partitions (`volute_lane`, instances `u_lane0` to `u_lane3`, on the switchable rail VDD_LANE), and merges the
lanes' 64-byte Arrow column lines onto a 256-bit write stream. Every block becomes one Arrow record batch.
The host sets the block up over APB. The design has 24 SRAM macros (ASAP7 FakeRAM views).

![top level after its clock tree (run 1fc4f302): four lanes in the long arm with the channels clear, the top's logic and SRAMs in the band](runs/volute_rtx_cts.png)

## Status

RTL freeze is declared at commit bda0064. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit. One lane change followed: commit 793b92d makes the lane end a packet
that is shorter than its header says at the bytes that it holds (review row F1), after the bench's `short`
run failed on the frozen RTL. The top RTL is unchanged since the freeze. Coverage is in CI at both levels.

The design is not signed off. The lane of run 437cea2a (the lane RTL of commit 793b92d, with the SRAM
straps of commit af99198) went to GDS, and after the slew repair on its routed database (commit 93c2cbb:
nine copies of the drivers of four long nets, and those nets and the three nets of the last routing
violations routed again, to no violation) its whole `signoff run` with `--record` (runs/signoff.csv)
leaves one check open, the static IR drop (0.41% on VDD and 0.38% on VSS against the lane's 0.3%
share), a signoff/pending row. Every other check passes, among them routing, electrical slew, slack at
every corner and mode (+7.85 ps setup at SS and +3.30 ps hold at FF), DRC, LVS, equivalence, the RTL
comparison, gate-level simulation, structure, coverage and the lane-level mutants (90%). The drop
comes from the thin rails between M5 straps 5.4 um apart, at single clock buffers; `flow/lane/pdn.tcl`
now puts those straps 2.16 um apart, which an analysis of the routed lane with its grid made again put
at 0.18% and 0.23% (runs/lane_ir.rst). The lane of record was built with the 5.4 um grid; its netlist,
placed again with the new one, has reached global routing without overflow and is not yet routed in
detail.

The top (run 1fc4f302, the frozen top RTL, tree rebuilt with the scan order fix of commit 197fb42 on
the views of lane run 437cea2a) was routed in detail once, on twelve threads in 6 h 19 min, to 30
violations, and read -107.5 ps setup: the logic that the last flops of scan chains 8 and 10 drive was
reached through their port buffers at the die's edge, and 496 pins were over the slew limit on the
extracted wires, many of them on single-load links to the lanes (`in_data`). `port_buffers.tcl` now
gives each buffer its port alone, and the flow's repair on the global routes aims at 75% of the slew
limit (`SLEW_MARGIN`). Routed globally again with both (runs/top_routing.rst), the tree has no overflow
and reads, one corner at a time, -23.7 ps setup at SS (the input `s_axis_tvalid` into a register
clocked 232 ps before the registers' mean) and -5.2 ps hold at FF, with 5 pins over the slew limit.
The flow's own repair had read +0.07 ps there with both corners in one session, since the port
budgets then refer to a register clocked 24.9 ps earlier at SS than the one that sign-off's
one-corner timing takes; the timing swaps on the routed database (`eco_timing.tcl`) now run one
corner a session at both levels (on a copy of lane 437cea2a's routed database: +7.85 ps setup,
+3.28 ps hold, as before). Its detailed routing, on fourteen threads, was under way when these
figures were written, so the top has no GDS and no whole `signoff run` yet, and `make signoff` has
not run end to end.
The project's four-state reset and power-down simulations had found a fault on an earlier tree
database of the top: its scan re-chaining had moved the read path of `apb_prdata[4]` along with the
end of scan chain 10 (`ID` read 0x56545821); `scan_order.tcl` is fixed at both levels (commit
197fb42). On the rebuilt tree's netlist and the final lane's after its slew repair, the scan shift (2 lane chains, 11 top
chains), the four-state reset (3 of 3 orders) and the power-down simulation (473 of 473 lines after the
reload) pass. The lane's SLVT share is 16.55%. The flat timing, skew, slew and utilization scripts
need the top's sign-off run.

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst),
the reference model and its self-test, the testbench with 12 runs, both flows through global routing with
their checks, the clock tree and routing hooks, and `make signoff` with the project's own scripts
(doc/signoff.rst).

Each figure comes from the run or commit named in its last column.

| target | specification | measured | run |
|---|---|---|---|
| fields per cycle, workload (`bench_fields_per_cycle`) | at least 3.95 | 3.9647 | bench, commit be5c48e |
| bench runs passing | all, both levels | 12 of 12 (signoff bench 16 of 16 items) | bench, commit be5c48e |
| nullable records, cycles | at most 1.04 x least + 40 = 2,295 | 2,284 | bench, commit be5c48e |
| mutants caught at the top, all modules and control logic | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20) | mutants, commit 397920e |
| mutants caught at the lane level, all modules and control logic | 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | lane mutants, commit 7fe8ef9 |
| line and branch coverage | 90% each | lane 98.63% and 98.20%, top 99.10% and 98.52% | signoff coverage, commit 793b92d |
| lane instances | about 24,000 (ceiling 48,000, synthesis up to 72,000) | 54,391 in the final lane after the slew repair (54,382 before it; 48,060 logic cells by sign-off's count before it) | lane 437cea2a |
| top instances, own logic | about 13,000 (ceiling 26,000, synthesis up to 39,000) | 41,923 placed with 5,204 physical cells | top 1fc4f302 |
| lane WNS at placement, SS | no worse than -55 ps | -7.6 ps | lane 437cea2a, first floorplan |
| lane WNS and hold after the tree, SS | 0 at sign-off | +0.1 ps, hold +6.0 ps | lane 437cea2a, SRAM straps |
| lane WNS and hold at global routing, SS | 0 at sign-off | +0.4 ps, hold +6.0 ps | lane 437cea2a, SRAM straps |
| lane slack at sign-off, every corner and mode | 0 | passes (36 of 36 items), +7.85 ps setup, +3.30 ps hold after the slew repair and the threshold-voltage swaps (-6.4 ps and -1.5 ps before the swaps) | lane 437cea2a, slew repair of commit 93c2cbb |
| top WNS at placement, SS | no worse than -55 ps | +54.1 ps | top 1fc4f302 |
| top WNS and hold after the tree, SS | 0 at sign-off | +9.0 ps, hold +10.0 ps, on the views of the final lane 437cea2a, tree rebuilt with the scan order fix | top 1fc4f302 |
| global routing overflow, lane | 0 | 0 | lane cf80a464, lane 437cea2a |
| global routing overflow, top | 0 | 0 (with the port buffer fix and the 25% slew margin, read one corner at a time: setup -23.7 ps at SS, hold -5.2 ps at FF, 5 pins over the slew limit) | top 1fc4f302, global routing again |
| detailed routing violations, lane | 0 | 0 after the slew repair's routing (3 M3 spacings to supply via stacks before it); sign-off routing, DRC and LVS pass | lane 437cea2a, slew repair of commit 93c2cbb |
| slew at every pin, lane | at most 0.32 ns | none over at SS, TT and FF after the slew repair (41, 29 and 56 over before it) | lane 437cea2a, slew repair of commit 93c2cbb |
| detailed routing, top | finished | before the port buffer fix: finished with 30 violations after nine iterations (25,774 after iteration 0), 6 h 19 min on twelve threads, setup -107.5 ps and hold -31.5 ps read on the routed database; after it: under way | top 1fc4f302, tree rebuilt |
| lane utilization and aspect | 54%, at most 1.6:1 | core fixed at 105.30 x 163.35 um (1.55:1), 59% by the final stage | lane 437cea2a |
| channels between lanes | at most 12 um | 11.77 and 11.88 um | top 1fc4f302 |
| SLVT share | at most 25% a level | lane 16.55% (scripts/signoff/slvt_share.py), top 10.3% after the tree | lane 437cea2a after the slew repair, top 1fc4f302 |
| static IR drop at the workload's power | 2.1% top, 0.3% lane | lane 0.41% VDD and 0.38% VSS at sign-off (estimated 0.18% and 0.23% with the M5 straps 2.16 um apart, placed and routed globally, not yet in detail); top early estimate on VSS 2.07% | lane 437cea2a, runs/lane_ir.rst, top run 4 |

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
each level. It took 23.5 minutes on a clean clone at commit d25468a.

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
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own scripts (doc/signoff.rst) |

Build results go to build/. Keep build/ out of the repository.
