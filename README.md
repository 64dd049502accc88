# Volute-RTX

Volute-RTX is an Avro-to-Arrow record transposer for ASAP7 at 900 MHz. A top level, `volute_rtx`, takes
Avro object-container blocks from a 256-bit AXI4-Stream input, deals whole blocks to four hardened lane
partitions (`volute_lane`, instances `u_lane0` to `u_lane3`, on the switchable rail VDD_LANE), and merges the
lanes' 64-byte Arrow column lines onto a 256-bit write stream. Every block becomes one Arrow record batch.
The host sets the block up over APB. The design has 24 SRAM macros (ASAP7 FakeRAM views).

![placed top level (run f8ae468f): four lanes in the long arm, the top's logic and SRAMs in the band](runs/volute_rtx_place.png)

## Status

The RTL, the testbench and both flows are at full size. The bench passes every run at both levels, and
signoff's mutants check passes. Both levels are placed on the designed floorplan and meet timing there. The
lane routes globally without overflow. Neither level has finished detailed routing, so no GDS and no whole
`signoff run` exists yet, and the design is not signed off. signoff/pending lists every open item with its
figure.

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table with four rounds of findings
(doc/design_review.rst), the reference model and its self-test, the testbench with 11 runs, the lane and top
RTL, both flows through placement with their checks, the clock tree and routing hooks, `signoff run --early`
on the lane's CI placement and the top's synthesized netlist, and `make signoff` with the project's own
scripts (doc/signoff.rst). The scan shift and four-state reset simulations pass on the current lane and top
netlists (lane 861336ff after its tree, top f8ae468f placed).

Open: detailed routing, GDS and views of both levels and their whole sign-off runs, so `make signoff` has
not yet run end to end; the top's global routing, which overflows where merger and APB logic fill the lower
column channel; the lane's timing after the clock tree (-56.4 ps at global routing, on the clock gates'
enables); the lane's size, twice the planned 24,000 instances; the power-down simulation, where unknowns
from the lanes' unreset registers reach `wr_valid` after the reload; coverage, which joins CI at RTL
freeze. RTL freeze is not declared.

Figures from commit 27d8084 unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| fields per cycle, workload (`bench_fields_per_cycle`) | at least 3.95 | 3.9647 | bench, commit 763d33f |
| bench runs passing | all 11, both levels | 11 of 11 (signoff bench 15 of 15 items) | bench, commit 763d33f |
| nullable records, cycles | at most 1.04 x least + 40 = 2,295 | 2,284 | bench, commit 763d33f |
| mutants caught, all modules and control logic | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | mutants, commit 763d33f |
| lane instances | about 24,000 (ceiling 48,000, synthesis up to 72,000) | 50,196 placed, 52,691 synthesized | lane 8fcc6deb |
| top instances, own logic | about 13,000 (ceiling 26,000, synthesis up to 39,000) | 36,967 placed, 35,866 synthesized | top f8ae468f |
| lane WNS at placement, SS | no worse than -55 ps | -23.5 ps | lane 8fcc6deb |
| lane WNS and hold at global routing, SS | 0 at sign-off | -56.4 ps, hold -4.4 ps | lane 861336ff |
| top WNS at placement, SS | no worse than -55 ps | +82.0 ps, on the lane's placed views | top f8ae468f |
| lane utilization and aspect | 54%, at most 1.6:1 | 107.46 x 165.51 um outline (1.54:1) | lane 861336ff |
| channels between lanes | at most 12 um | 11.77 and 11.88 um | top f8ae468f |
| global routing overflow, lane | 0 | 0 | lane 861336ff |
| SLVT share | at most 25% a level | lane 13.94%, top 12.83% (scripts/signoff/slvt_share.py) | lane and top databases of commit a198d5b |
| static IR drop at the workload's power | 2.1% top, 0.3% lane | early estimate on VSS 2.07%, before the clock tree | top run 4 |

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

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog (`make signoff` only) and
Python 3.11. Nothing else is installed.

## Running

The test command is `make ci` (scripts/ci.sh): the model's self-test, the check that tests/cases equal their
generator's output, `signoff run --only lock,design,bench` at both levels, signoff's mutants on the top
(beside the lane flow), the lane flow through global placement with its checks, and `signoff run --early` on
each level. It took 23.5 minutes on a clean clone at commit d25468a.

| command | what it does |
|---|---|
| `make cases` | regenerates tests/cases |
| `make bench-rtx` | signoff lock, design and bench of the top |
| `make lane-place`, `make lane-check` | lane flow through placement, and its checks |
| `make top-place`, `make top-check` | top flow through placement on the lane's abstract, and its checks |
| `make lane-cts`, `make lane-route`, `make lane-final`, `make lane-abstract` | lane clock tree, routing, GDS and views, each from the stage before |
| `make top-cts`, `make top-route`, `make top-final` | the same for the top |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own scripts (doc/signoff.rst) |

Build results go to build/. Keep build/ out of the repository.
