Top placement, first runs
=========================

The top was taken through synthesis, floorplan and placement with ``make top-place``
(ORFS in ``build/top``, four threads). The lanes' own flow had only a placed database, so
the top read a lane LEF written from that database and a Liberty view of the lane's port
budgets (setup 676 ps, clock to output 376 ps, from ``constraints/volute_lane.sdc``). Both
views lie in the build folder and are not committed. Every slack below is at
placement, with ideal clocks, and rests on those views and on typical-only SRAM views, so
it is an estimate.

Ripple counters
---------------

The first run missed by 154 ps. The tool's lines::

    u_ingest/blocks[29]$_SDFFE_PN0P_/D   1051.99 1205.95 -153.97 (VIOLATED)
    u_ingest/_9470_/CON (HAxp5_ASAP7_75t_L) ... 24 half adders in a row

The kit's adder map built the 32-bit block counter as a ripple chain of half adders.
``ADDER_MAP_FILE`` was emptied and ``SYNTH_ARGS = -noabc`` set, so that Yosys maps adders
with its own carry-lookahead cells.

A long link into the upper lanes
--------------------------------

The second run missed by 106 ps on ``u_ingest/g_link[1].u_link/head[129]``: the link
buffer of ``u_lane1`` sits by the lane's pins in the row channel, and a mux in it drove
22 fF of wire from the band (409 ps in one AO21x1). Placement had only ``repair_design``.
A setup repair (``flow/top/repair.tcl``, after ``repair_design`` and before detailed
placement) was added: on that database it took 27 s and reached +5 ps.

Scan enables
------------

The third run met setup, but ``scan_mode`` kept its case analysis in the flow, so
``repair_design`` left its net unbuffered: 1233 ps of slew at the clamps' enable gates
against 320. The flow's constraints now free ``scan_mode`` as they free ``scan_en``.

.. list-table::
   :header-rows: 1

   * - run
     - lane views
     - change
     - setup WNS (ps)
     - TNS (ps)
     - hold misses
     - cells
   * - 1
     - 77 x 120 um budget view
     - first
     - -154
     - -925
     - n/a
     - 40,957 instances
   * - 2
     - 106.8 x 164.4 um, lane floorplan
     - adder map, clamps at pins
     - -106
     - -273
     - n/a
     - 42,392 instances
   * - 3
     - lane LEF from its placement, budget Liberty
     - setup repair at placement
     - +44.2 (worst slack)
     - 0
     - 21 (before the tree)
     - 38,049 cells, 13.3% SLVT

The fourth run, with ``scan_mode`` buffered, left one pin 0.9 ps over the slew limit and
met setup with 19.6 ps. The RTL changed before the fifth run (42,079 cells from synthesis,
11,485 scan flops), which met setup with 49.4 ps and passed ``make top-check``.

.. list-table::
   :header-rows: 1

   * - run
     - setup worst slack (ps)
     - hold misses before the tree
     - cells (no taps)
     - SLVT
   * - 4
     - +19.6
     - 27
     - 38,686
     - 12.2%
   * - 5
     - +49.4
     - 34
     - 42,374
     - 10.6%

Early static IR drop on run 4 (``make top-ir``; SS, 0.63 V, inputs toggling at 0.2, no
clock tree, 60 mW a lane, 1.5 mW an SRAM, fed only at the 42 bump pads)::

    Net VDD      : Worstcase IR drop 8.77e-03 V, 1.39 %
    Net VDD_LANE : Worstcase IR drop 1.11e-02 V, 1.76 %
    Net VSS      : Worstcase IR drop 1.30e-02 V, 2.07 %

The top's share is 2.1%, so VSS has almost no margin before the clock tree adds its power.

Not checked: clock tree, routing, extracted parasitics, the lanes' real timing views, and
sign-off's own timing.

Run f8ae468f
------------

The top RTL had changed in between: the write path copies lines into staging word by word
and keeps two staged lines a lane (commit a183da6), and the sync-marker check, status
descriptors and APB registers were cut (commit 7721552). The lane views came from the
placement of lane run 861336ff (the lane RTL of commit 640e418), whose outline grew to
107.46 x 165.51 um, so the L grew with it. Runs are named from here on by the first digits of
the synthesized database's checksum, as the lane's are. The placement was timed again
outside the flow (``estimate_parasitics -placement``, SS, ideal clocks, the flow's SDC).

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run f8ae468f
   * - cells after synthesis
     - 42,079
     - 35,866 (with the four lanes and four SRAMs)
   * - placed cells without taps and macros
     - 42,374
     - 36,967
   * - L bounding box (um)
     - 347.5 x 402.3
     - 349.1 x 404.5
   * - channels (um)
     - 11.61, 11.88
     - 11.77, 11.88
   * - setup worst slack at placement
     - +49.4 ps
     - +82.0 ps, TNS 0
   * - design area, utilization
     -
     - 82,017 um2, 59% (the flow's figure over the bounding box)

The committed bump map was drawn for the outline of run 5 and was not redrawn for this
run. The layout picture runs/volute_rtx_place.png is this run's placement.
