# Runs

Each row is a run that decided something. Runs are named by the first digits of the synthesized database's
checksum, and the first top runs by their number in runs/top_placement.rst. Timing is at the SS corner with
scan flops, clock gates, OCV derates and 35 ps setup uncertainty. Placement rows use ideal clocks and
parasitics estimated from placement, and routing rows the built tree and parasitics estimated from global
routing. Every figure rests on typical-only SRAM views and is an estimate. Lane runs cf80a464 and 437cea2a have finished detailed routing. Top run 1fc4f302 finished it twice, the second time after the port buffer fix, and a copy of that routing went to GDS and a whole sign-off run with threshold-voltage swaps alone.

| level | run | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC | cells | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|
| lane | 404dee52 | placement | -298.1 | not kept | not kept | not routed | not run | not kept | core 104.6 x 162.3 um | lane_placement.rst |
| lane | b130d041 | placement | -120.9 | -104,765 | -7.3 | not routed | not run | 48,564 placed (no taps) | 7,720 cells, core 102.5 x 159.0 um, 53.91% | lane_placement.rst |
| lane | b130d041 | clock tree; global routing stops at DRT-0073 | +0.1 by the flow, -25.8 re-read | not kept | -6.75 | no route | not run | 62,109 | 10,462 | lane_placement.rst |
| top | 1 | placement | -154 | -925 | n/a | not routed | not run | 40,957 | | top_placement.rst |
| top | 2 | placement | -106 | -273 | n/a | not routed | not run | 42,392 | | top_placement.rst |
| top | 3 | placement | +44.2 | 0 | 21 misses | not routed | not run | 38,049 | | top_placement.rst |
| top | 4 | placement, early IR | +19.6 | 0 | 27 misses | not routed | not run | 38,686 | IR VSS 2.07% | top_placement.rst |
| top | 5 | placement | +49.4 | 0 | 34 misses | not routed | not run | 42,374 | L 347.5 x 402.3 um bounding box | top_placement.rst |
| top | 6 | placement; clock tree with the lanes on the macro tree, stopped | +35.1, +3.3 after the tree | not kept | stopped | not routed | not run | 37,882 | 6,687 um2 cells | top_cts.rst |
| top | 7 | clock tree on an own lane trunk; global routing stopped | +2.2 | not kept | -92.6 | 13,170 to 17,011 gcells over | not run | | | top_cts.rst |
| top | 8 | clock tree with chains by leaf; global routing stopped | +2.8 | 0 | +9.8 | 12,980 gcells over | not run | 44,678 | 7,480 um2 cells | top_cts.rst |
| top | 9, 10 | placement with channels blocked, DPL-0036 | | | | | | | | top_cts.rst |
| lane | 8fcc6deb | placement | -23.5 | -414 | -2.9 | not routed | not run | 50,196 placed (no taps) | 9,589 um2 design, 56% | lane_placement.rst |
| lane | 861336ff | global routing, detailed routing under way | -56.4 | -5,725 | -4.4 | 0 | not run | not kept | core 107.46 x 165.51 um outline | lane_routing.rst |
| top | f8ae468f | placement | +82.0 | 0 | not kept | not routed | not run | 36,967 | L 349.1 x 404.5 um bounding box | top_placement.rst |
| lane | 4cbd0928 | clock tree; stopped in global routing for an RTL fix | -15.2 placed, +0.7 after the tree | -605 placed | +6.0 | not judged | not run | 53,809 placed with taps | core 105.30 x 163.35 um, 55.0% | lane_routing.rst |
| lane | cf80a464 | GDS and a whole sign-off run (18 checks pass, 10 fail, signoff/pending) | -21.8 placed, +0.2 after the tree, +3.9 final | 0 final | +8.2 SS, +2.6 FF final | 0 | 14 by the router; sign-off routing 13 and one LVS short, sign-off DRC passes | 54,731 final | 10,206 um2, 59% of the core | lane_routing.rst |
| lane | 437cea2a | GDS and a whole sign-off run with --record (24 checks pass; routing, ir, electrical open) | -7.6 placed (first floorplan), +0.1 after the tree, +0.4 routed globally, -15.7 routed, +8.6 after the swaps | 0 final | +6.0 routed globally, +3.3 FF final | 0 | 3 by the router, in sign-off routing; sign-off DRC and LVS pass | 54,382 final | 8,613 um2 cells, 59% of the core | lane_routing.rst |
| lane | 437cea2a, slew repair | GDS after the slew repair on the routed database (9 driver copies, 4 nets and 3 violations' nets routed again) and a whole sign-off run with --record (26 checks pass; ir open) | -6.4 routed again, +7.85 after the swaps | 0 final | +3.30 FF final | 0 | 0 by the router; sign-off routing, DRC and LVS pass | 54,391 final | 8,616 um2 cells, 59% of the core | lane_routing.rst |
| lane | 437cea2a, M5 straps 2.16 um apart | detailed routing (5 violations by the router, 2 h 42 min on eight threads); a copy without the slew repair to GDS (build folder lane-g2x) passes sign-off's ir (0.183% VDD, 0.233% VSS), routing, drc and lvs run on their own; the slew repair was still routing at the end of the session | +0.25 after the tree, +2.0 routed globally, +3.23 routed after the swaps (flow's reading) | 0 | +6.02 after the tree, +6.06 routed globally, +3.55 routed at FF | 0 | 5 by the router; sign-off routing 0 | 57,364 at global routing | | lane_ir.rst |
| lane | 437cea2a of record (clean build, commit cd1cff1) | GDS, views and a whole sign-off run with --record: SIGNOFF PASS (27 checks pass, 7 not applicable) | +0.25 after the tree, +2.37 routed globally, +5.30 at sign-off | 0 | +6.02 after the tree, +3.82 FF at sign-off | 0 | 0 by the router (six iterations, 1 h 05 min); sign-off routing, DRC and LVS pass | 55,037 final | 8,670 um2 cells, 59.37% of the core, IR 0.233% VSS | lane_signoff.rst |
| lane | 179ae00e (lane RTL of commit 9a8c3c4) | GDS; the abstract stopped with FLW 935 (net8970 routed 76 um up M5 at x 0.49 um, in the west margin) | -46.1 placed | -7,286 placed | not kept | 0 | 0 by the router | not kept | not kept | lane_routing.rst |
| lane | 179ae00e, margins obstructed before global routing (commit 91b9849) | GDS, views and a whole sign-off run with --record: SIGNOFF OPEN, 26 checks pass, ir open (0.306% on VSS against 0.3%, signoff/pending) | +0.50 after the tree, -0.87 routed globally, +4.6 final | 0 final | +6.04 after the tree, +3.2 FF final | 0 | 0 by the router (five iterations, 1 h 23 min on eight threads); sign-off routing, DRC and LVS pass | 56,349 after global routing (54,624 logic cells by sign-off's count) | 10,382 um2 design, 60% | lane_routing.rst |
| lane | 179ae00e, rows under the halos blocked (commit c6a5957) | GDS, views and two whole sign-off runs with --record (the first failed ir on its stale pending row alone; the second: SIGNOFF PASS, 27 checks pass, drop 0.227% on VSS) | -41.67 placed, +0.37 after the tree, +1.07 routed globally, +8.4 final | -8,410 placed, 0 final | +6.00 after the tree, +3.0 FF final | 0 | 0 by the router (five iterations, 1 h 29 min on eight threads); sign-off routing, DRC and LVS pass | 54,624 logic cells by sign-off's count | 8,838.5 um2 cells | lane_routing.rst |
| top | 43a5415e on the views of lane 179ae00e (margins obstructed), flow of commit baa3d21 | global routing (no overflow after 30 extra iterations); its repair stopped with GRT-0183 | +13.0 placed, -56.2 after the tree | not kept | +10.00 after the tree | 0 | not routed | not kept | | top_routing.rst |
| top | the same placement, flow of commit e4a6b25 | global routing (no overflow after 15 extra iterations, 872,192 um); its setup repair started from -853.1 and was stopped at -330.7 | +13.05 placed, +1.72 after the tree | 0 after the tree | +10.00 after the tree | 0 | not routed | not kept | | top_routing.rst |
| top | 43a5415e on the views of lane 179ae00e (rows under the halos blocked, commit c6a5957), flow of commit e4a6b25, stage runner | global routing (no overflow after 26 extra iterations, 888,928 um); its setup repair stopped with signal 11 in the detailed router's pin access | +5.66 placed, -7.28 after the tree, -455.0 on the global routes before the setup repair, -116.9 at its 160th iteration | -66,328 before the setup repair | +10.00 after the tree | 0 | not routed | not kept | | top_routing.rst |
| top | the same, clamp enable tree (commit 18e7b39), stage runner | global routing (no overflow after 17 extra iterations, 859,175 um) and detailed routing stamped: 1,145 violations after nine iterations, 1 h 24 min on fourteen threads | +5.66 placed, +0.64 after the tree, -275.1 on the global routes before the setup repair, -121.4 after it (19 endpoints, all at u_ingest's port queue clock gates) | -376.8 routed globally | +10.01 after the tree, +7.29 routed globally | 0 | 1,145 by the router | not kept | | top_routing.rst |
| top | 222674a0 | clock tree; global routing stopped with 34 to 68 gcells over | +72.4 placed, +2.2 after the tree | 0 | +10.0 | 34 to 68 gcells | not run | 43,850 after the tree | 7,581 um2 cells | top_routing.rst |
| top | 1fc4f302 | global routing; detailed routing stopped in iteration 1; tree built again after a scan fault | +54.1 placed, +9.0 after the tree, +1.8 routed globally | 0 | +10.0 | 0 (1,722 gcells with the staging SRAMs low, reverted) | 26,497 after iteration 0 | 53,007 at global routing | 8,084 um2 cells | top_routing.rst |
| top | 1fc4f302, rebuilt tree | detailed routing finished (30 violations, 6 h 19 min); routed setup -107.5 through the scan port buffers; then global routing again with the port buffer fix and a 25% slew margin, detailed routing under way | -28.7 routed globally, -107.5 routed; -23.7 routed globally again, one corner a session | -237.5 routed globally again | -31.5 routed (both corners in a session); -5.2 FF routed globally again | 0 | 30 | 52,033 at global routing again | | top_routing.rst |
| top | 1fc4f302, port buffer fix | detailed routing finished (23 violations, 5 h 38 min on fourteen threads); read at SS alone on the extracted wires | -91.2 routed (-23.7 on the global routes' estimate of the same database) | -10,509 routed | -6.7 SS routed | 0 | 23 | 52,033 | | top_routing.rst |
| top | 1fc4f302, swaps alone (build folder top-p1) | GDS and the first whole sign-off run of the top: SIGNOFF FAIL, 20 checks pass; rtl, macros, routing, drc, lvs, slack (hold), clocks (port skew), electrical (slew) and record fail, levels open | +1.57 by the flow, +28.6 at sign-off | 0 | -32.2 FF at sign-off | 0 | 23 by the router; sign-off routing 21 markers, LVS 2 shorts, DRC 55 V7.AUX.1 | 52,033 | 7,936 um2 cells, IR 1.96% VSS | top_routing.rst |
| top | 1fc4f302, buffering repair | repair on the routed database (429 buffers, 483 cells changed); its detailed routing stopped in iteration 0 twice (DRT-1231, then by hand) | +5.1 by the resizer | 0 by the resizer | +5.1 by the resizer | 0 | not routed | 52,465 | | top_routing.rst |
| top | c9960184 (flat synthesis) | tree twice, global routing stopped unconverged twice: once on a placement with every buffer removed (261 gcells over after 60 extra iterations), once with the slew margin at placement (197 gcells over after 25); placement repaired without the margin under way (build folder top-g) | +5.4 placed, +6.71 after the tree | 0 | +10.0 after the tree (2,306 endpoints repaired) | not converged | not routed | 42,291 placed | 6,954 um2 cells | top_routing.rst |
| top | 2b1880e3 (flat, lane views from the lane's placement) | tree, global routing stopped unconverged twice: 354 gcells over after 20 extra iterations on a pile of clock gates and tree buffers at (70, 24) um; with the clock gate split, 164 after 20, most at capacity 0 at the upper lanes' top edge | +1.50 after the tree, +0.06 with the split | 0 | +10.0 after the tree | not converged | not routed | 977 buffers in the placement's repair | | top_routing.rst |
| top | 0222f0d1 (flat, final lane views) | tree with the clock gate split (455 copies); global routing down to 14 gcells over after 25 extra iterations, then 17 to 67 in a second round, stopped | +1.04 after the tree | 0 | +10.01 after the tree | not converged | not routed | 962 buffers in the placement's repair | | top_routing.rst |
| top | f0a3039e (flat, lanes' west margin free) | tree (balance loop fix); global routing 119 gcells over after 25 extra iterations, in the band among the count registers (87-91% cells after the tree), stopped | +0.04 after the tree | 0 | +10.00 after the tree | not converged | not routed | 41,773 placed, 51,033 after the tree | | top_routing.rst |
| top | f0a3039e, small gated trees unbuffered | tree with cts_unbuffer.tcl (1,821 buffers and dummy loads removed); global routing 13 gcells over after 15 extra iterations, 7 after 25 (5 at capacity 0 beside the lower column channel), stopped in the router's second round | +0.04 after the tree | 0 | +10.00 after the tree (4,043 hold buffers) | not converged | not routed | | | top_routing.rst |
| top | f0a3039e, M7 whole and gate nets without the tree's rule | global routing converged after 12 extra iterations (800,107 um); repairs on the global routes: 1,333 slew buffers, setup repair, hold repair stopped (RSZ-0064); 4 h 30 min in all; then routed in detail as it stood (2 h 45 min, fourteen threads), swaps, fill and GDS, and two whole sign-off runs | -336.5 after the slew repair, +0.311 after the setup repair; routed and extracted -65.2, -7.88 after the swaps | -66,723 before, 0 after; -18.7 after the swaps | -138.1 before the repair, -68.9 after (TNS -3.26 ns); -71.5 on a fresh global routing (2,266 endpoints); routed and extracted -51.8, -38.42 after the swaps | 0 | 3,137 routing violations after nine iterations | 53,660 in the placement after the hold repair (58,752 with taps, lanes and SRAMs; 12,344 hold buffers) | | top_routing.rst |
| top | f0a3039e, the east's own clock tree | placement rebuilt by the stage runner (same SHA-256 as before); tree with the clock gates at their registers' centroid and the east built as a tree of its own (2,205 hold buffers); global routing converged after 12 extra iterations (792,607 um); repairs on the global routes without gate cloning and buffer removal (both in: signal 11), 55 minutes in all; not detail-routed | -310.8 after the slew repair, -34.8 after the setup repair (7 endpoints) | -74,288 before, -172.6 after | +6.4 at FF after the hold repair (452 endpoints before it); 178 endpoints, -42.5 ps on a fresh global routing without the stage's repairs | 0 | not routed | | | top_routing.rst |
| top | f0a3039e on a trial lane's tree views (flow of commit 37684c3) | tree; global routing ended with congestion (GRT-0116) after the repair's incremental routing, in 59 minutes | +4.2 placed, +1.01 after the tree | 0 | +10.00 after the tree, 2,511 hold buffers | GRT-0116 | not run | 44,935 | | top_routing.rst |
| top | b5da62b2 (top RTL of commit 37f2fde), same views | tree; not routed | +2.2 placed, -520.4 after the tree on the pm_req and pm_pgood synchronizers (2 endpoints; input delay changed in commit a64e23f) | -525.3 after the tree | +10.01 after the tree, 3,478 hold buffers | not routed | not run | | | top_routing.rst |
| top | 43a5415e (top RTL of commit 1e935f8), same views | tree; not routed | +0.57 placed, -317.9 after the tree on the pm_req and pm_pgood synchronizers (2 endpoints; input delay changed in commit a64e23f) | -609.3 after the tree | +10.01 after the tree, 3,477 hold buffers | not routed | not run | 41,694 placed | | top_routing.rst |
| top | 43a5415e on the tree views of lane run 179ae00e, flow of commit 7d831a7 (clamp register 280 ps early) | tree; global routing; its slew repair stopped with DPL-0036, no database | -16.39 placed, +0.46 after the tree | -28.3 placed | +10.01 after the tree, 2,396 hold buffers | 0 (15 extra iterations, 864,378 um) | not routed | 51,242 legalized after the slew repair | | top_routing.rst |

Top runs 3 to 5 read a lane LEF written from the lane's placed database and a Liberty view of the lane's
port budgets, both in the build folder, so their slack leaves out paths inside the lanes.

The layout pictures are runs/volute_rtx_place.png (top run f8ae468f; grey: SRAMs, green: the four lanes,
blue: logic, orange: flops), runs/volute_rtx_43a5415e_grt.png (top run 43a5415e with the clamp enable tree after global routing and its repair, on the views of lane run 179ae00e), runs/volute_rtx_cts.png (top run 1fc4f302 after its tree), runs/volute_rtx_final.png (the final stage's routing view of top run 1fc4f302 with the swaps alone, build folder top-p1, reduced in size), runs/volute_rtx_f0a3039e_final.png (the same view of top run f0a3039e on the tree builder's one tree, routed with 3,137 violations),
runs/volute_lane_place.png (lane run b130d041) and runs/volute_lane_route.png
(lane run cf80a464 at global routing), drawn by scripts/layout_png.py, and runs/volute_lane_final.png, the
final stage's routing view of the lane of record (run 437cea2a, commit cd1cff1), reduced in size, and runs/volute_lane_179ae00e_final.png the same view of lane run 179ae00e with the rows under the halos blocked (commit c6a5957). runs/signoff.csv holds the figures
that `signoff run --record` wrote for that lane.
