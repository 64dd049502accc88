Top clock tree and global route, first runs
===========================================

Runs 6 and 7 took the top from synthesis through the clock tree with the committed RTL
(7e1cce2), in ``build/top`` with four threads. The lanes are read through views written
from the lane's clock tree database (``4_cts.odb`` of 08:28, estimated parasitics,
propagated clock): a LEF of 104.7 x 161.2 um and one Liberty view a corner, each written
in a session of its own. The lane's registers follow its clock pin by 249 ps at the slow
corner (mean, 222 to 269 ps), and its views give 215 and 313 ps as the shortest and
longest clock tree path. The lane is not routed, so every figure below is an estimate.

Placement (run 6)
-----------------

Synthesis gave 37,193 cells, and placement 42,889 instances with taps, 58.4% of the core.
Setup met with 35.1 ps at placement, with 32 hold misses before the tree.

The lanes on the tree builder's macro tree (run 6)
--------------------------------------------------

The stock tree put the four lanes and the 194 clock gates on one macro tree, because the
tree builder files every clock gate under macros. The lanes' insertion delay of 313 ps then
set the target for the whole register tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 198 sinks.
    [INFO CTS-0036]  inserted 144 delay buffers
     329.41         network latency u_outbuf/spare_beat[0]$_DFF_P_/CLK
             792.28 network latency u_merge/block_end_seen[0]$_SDFF_PN0_/CLK

The run was stopped in hold repair. The lanes were then taken off the tree builder's
nets, like the SRAMs, and given a trunk of their own (``flow/top/cts.tcl``): a buffer at
the clock port, one in the column channel halfway between the lane rows, and one under
each row of lane pins. The top's tree gets its own root buffer beside the trunk, and the
earlier of the two is delayed by buffers until the top's mean register arrival and the
lanes' (pin plus 249 ps) agree within 10 ps at the slow corner.

The lanes on their own trunk (run 7)
------------------------------------

::

    clock: registers 416.5 ps, lanes 511.2 ps at the slow corner
    ...
    clock: registers 505.3 ps, lanes 511.2 ps at the slow corner
    worst slack max 2.24
    worst slack min -92.59

The trunk reaches the lane pins in 259 to 262 ps at the slow corner (184 to 187 ps fast),
so the top's registers were delayed by five buffers to a mean of 506 ps (307 ps fast). The
top's own tree spreads its registers from 440 to 611 ps: the tree builder balances the 194
gated branches against each other only coarsely (``u_ingest/u_schema`` at 443 ps,
``u_outbuf/g_count[*]`` at 559 ps). Setup met with 2.2 ps after repair at the tree.

Hold did not converge. 7,823 endpoints missed, worst -92.6 ps and -61.5 ns in total, nearly
all on scan inputs (``SI``): the chains are stitched by location after global placement,
so neighbouring flops in a chain hang on gated branches up to 170 ps apart. After 25
minutes and 2,840 hold buffers the repair stood at -69.7 ps and -25.9 ns and was stopped.

Scan chains by leaf (run 8)
---------------------------

``flow/top/scan_order.tcl`` now chains the scan flops again after the tree. Each chain
visits its leaves from the latest clock to the earliest, going to the nearest leaf among
those within 25 ps of the latest left, so that a link into another leaf can only gain
hold. On the run 7 tree it cut the hold misses from 3,983 to 1,253 at once::

    scan order: scan_in[8], 5412 flops on 712 leaves, 21829 um between flops
    scan order: scan_in[9], 5412 flops on 608 leaves, 17620 um between flops
    scan order: scan_in[10], 90 flops on 8 leaves, 315 um between flops

The chains grew from 16.4 to 39.8 mm of wire. Run 8 then closed hold at the tree::

    [INFO RSZ-0046] Found 2487 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4038 hold buffers.
    worst slack max 2.80
    worst slack min 10.01

The tree stage took 34 minutes, 26 of them in hold repair. Open after these runs: the skew
between gated branches (170 ps), which still costs 4,038 hold buffers, and the routed
lane's latency, which was 40 ps below its clock tree database's on another design.

Global route
------------

Global route was judged on the run 7 tree without the flow's repair (``FLOW_VARIANT=cts7``,
``SKIP_INCREMENTAL_REPAIR=1``), with the adjustments of ``flow/top/route.tcl`` (M2 0.40,
M3 0.30, M4 to M6 0.20, M7 0.10). Pin access took 13 minutes. The router did not clear its
overflow in 30 extra iterations, dropped the clock nets' non-default rules and started 30
more, and was stopped::

    congestion-10.rpt: 13,170 gcells over, 31,324 tracks, 10,956 at zero capacity
    congestion-25.rpt: 17,011 gcells over, 77,241 tracks, 14,956 at zero capacity
    (second pass) congestion-5.rpt: 12,223 gcells over, 13,713 tracks

The overflow lies over the lower lanes, densest just above the band (1,428 gcells between
y 60 and 70 um, 270 a 10 um row above y 130), and its nets are mostly the links
(``in_data`` 7,528 entries, ``in_bytes`` 1,341, ``g_lane`` 2,162). The placement picture
shows why: the placer filled the 12 um column channel between the lower lanes with merger
and APB logic (``u_merge`` 696 cells, ``u_apb`` 360), so their nets to the band and to the
upper lanes cross the lower lanes on M7 or crowd the channel. The plan places both units in
the band. Run 8, routed on the same placement with the flow's repair, overflowed the same
way (12,980 gcells and 86,864 tracks over after five extra iterations) and was stopped.

Run 9 put a hard placement blockage over both column channels (in ``macros.tcl``), so that
the channels hold no cells while the row channel stays open for the upper lanes' clamps.
Global placement met setup, but detailed placement failed::

    Total Placement Failures:        155
    [ERROR DPL-0036] Detailed placement failed.

Of the 155 cells, 77 were repair buffers on long wires over the lanes, 36 APB cells and 19
output buffers of the north pins: 96 of them stood in the blocked channels and the rest
over the lanes, farther than the legalizer's reach (27 um) from any free row. Run 10 blocked
only the lower column channel (a scratch copy of ``macros.tcl``) and failed the same way,
with 93 cells, 59 of them APB cells and 23 repair buffers, 71 in the blocked channel. The
APB logic sits between the north pins and the band, and the timing repair after global
placement puts cells on the straight line between them. The blockage was taken out of the
flow again. The APB logic needs a region in the band (or the north pins another edge)
before the channel can be closed.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ns)
     - core_clk latency, slow (ps)
     - instances
   * - 6
     - placement
     - +35.1
     - -0.4 (32 misses, ideal clocks)
     - -0.007
     - ideal
     - 37,882 cells, 6,687 um2 (12.8% SLVT)
   * - 6
     - tree, lanes on the macro tree
     - +3.3 after repair
     - stopped
     - stopped
     - 329 to 792
     -
   * - 7
     - tree, lanes on their own trunk
     - +2.2 after repair
     - -92.6 (7,823 misses)
     - -61.5
     - 440 to 611, mean 506
     -
   * - 8
     - tree, chains by leaf, hold repaired
     - +2.8
     - +9.8 (4,038 hold buffers)
     - 0
     - 440 to 611, mean 506 (307 fast)
     - 44,678 cells, 7,480 um2 (12.1% SLVT)
   * - 8
     - global route
     - stopped with overflow
     -
     -
     -
     -
   * - 9
     - placement, channels blocked
     - DPL-0036, 155 cells not legal
     -
     -
     -
     -
   * - 10
     - placement, lower channel blocked
     - DPL-0036, 93 cells not legal
     -
     -
     -
     -
