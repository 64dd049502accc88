Lane of record: run 437cea2a signed off
=======================================

The lane of record is run 437cea2a (the lane RTL of commit 793b92d) built from a clean build folder
by the flow of commit cd1cff1, with the M5 straps 2.16 um apart (``flow/lane/pdn.tcl``), and its
views written by ``flow/lane/abstract.tcl`` of commit bde3169. Its whole ``signoff run
signoff/volute_lane.toml --record -j 8`` ended in ``SIGNOFF PASS volute_lane: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record`` after 914 s, and wrote its
figures to runs/signoff.csv.

What changed against the earlier runs of this netlist
-----------------------------------------------------

Slew margin on the global routes. The repair on the global routes (``SKIP_INCREMENTAL_REPAIR = 0``)
now holds slew to 75% of the limit; ``route_pre.tcl`` sets ``SLEW_MARGIN`` after the repair that it
runs before routing, so the placement's repair is unchanged. Run 437cea2a had met the limit on the
global routes' estimate and then, on the extracted detailed routes, had 41 pins over at SS and 56 at
FF (worst 0.361 ns against 0.32 ns), on a few long nets of 53 to 82 loads; their repair on the
routed database routed every tile again. With the margin, the repair on the global routes found 17
slew misses and put in 21 buffers on 17 nets, and the routed database had no pin over the limit, so
the slew repair on the routed database (``lane-eco-slew``) found nothing and routed nothing.

Obstructions of the abstract. ``write_abstract_lef`` obstructs each layer up to the extent of the
shapes of the database that it reads (106.448 um east on the placed lane, 106.625 um on the routed
one), so a view written early differs from the final one. The abstract now obstructs the
threshold-voltage layers and M1 to M6 over a fixed box, the die less its top 1.0 um and its west
1.08 um (1.080, 0, 107.460, 164.510 um), where the top routes (runs/top_routing.rst), and fails
(FLW 934, FLW 935) when a cell, supply wire or signal wire of the lane reaches into either margin.
The lane's pins are all on its south edge. On this lane the highest shape is the VDD rail at
164.453 um and the westmost the row's edge cell at 1.080 um; with a 1.5 um top margin the abstract
stopped with FLW 934 on that rail, and with a 1.2 um west margin with FLW 935 on that cell. The LEF
written from the global placement equals the final one byte for byte, so the top can be
floorplanned before the lane is routed. The lane's router used the east margin (a clock net to
106.956 um), so the box keeps the whole width on that side.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - +0.25 ps setup, +6.02 ps hold (margin 6 ps) by the flow, 775 hold buffers
   * - global routing
     - 0 overflow; +2.37 ps setup on the global routes' estimate; 21 slew buffers and 30 hold
       buffers in the repair on the global routes
   * - detailed routing (eight threads)
     - 24,473 violations after iteration 0, then 4,167, 3,216, 126, 1 and 0; 1 h 05 min
   * - slew repair on the routed database
     - 0 nets with a pin over 288 ps (90% of the limit), 0 routing violations; nothing routed
   * - threshold-voltage swaps
     - 29 cells faster at SS, 3 slower at FF; +5.30 ps setup at SS and +3.82 ps hold at FF by the
       flow, no pin over the slew limit at either corner

Sign-off
--------

Every check that applies passed. The figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +5.30 ps at SS (``u_program.u_stack.array_index[1]`` to ``array_items[14]``), hold
       +3.82 ps at FF, 36 of 36 items over both modes and three corners
   * - electrical
     - no pin over the slew or capacitance limit; worst slew 0.2807 ns at SS against 0.32 ns
   * - clocks
     - latency 256.4 ps at SS, skew 79.0 ps, port skew 53.9 ps against 55.55 ps (0 of 6,730 port
       registers over), clock slew 29.2 ps against 60 ps
   * - ir
     - VDD 0.183% (1.28 mV at ``u_fixed_odd.u_ram``), VSS 0.233% (1.63 mV at
       ``lane_sram_clock_buffer_3``), against 0.3%
   * - power
     - 44.60 mW over the workload (29.95 mW of it in the SRAMs)
   * - routing
     - 0 violations, 0 opens of 54,592 signal nets, 0 shorts, nothing above M6; 396,104 um of wire
   * - drc and lvs
     - 0 markers in the judged rules (38 of 187 windows); 0 shorts, 0 opens of 54,594 nets
   * - equiv and rtl
     - 11,002 of 11,002 registers against the synthesized netlist; 11,070 of 11,070 against the RTL
   * - mutants
     - 90% (27 of 30), control 85% (17 of 20)
   * - placement and size
     - 55,037 placed cells, 8,669.7 um2 of cells, 59.37% of the core

The lane's size stays a project row in signoff/pending (55,037 cells against about 24,000 planned);
sign-off's own size check passes. The lane picture, runs/volute_lane_final.png, is this run's final
routing view, reduced in size.
