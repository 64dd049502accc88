Top global routing on the fixed lane outline
============================================

Run 222674a0 is the top RTL of commit 748ed97, synthesized against the views of lane run 4cbd0928
after its tree (the fixed lane core of 105.30 x 163.35 um), with the bump map drawn again for that
outline (42 sites: 4 VDD, 17 VDD_LANE, 21 VSS). It was taken through the clock tree and global
routing, and stopped there. Timing is at SS with the lanes' Liberty views, so it leaves out paths
inside the lanes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS
     - overflow
     - cells
   * - placement (``estimate_parasitics -placement``, ideal clocks)
     - +72.4 ps, TNS 0
     -
     -
     - 36,919, 6,754 um2, 13.1% SLVT
   * - clock tree, lanes balanced to 324 ps (3,990 hold buffers)
     - +2.2 ps
     - +10.0 ps
     -
     - 43,850, 7,581 um2, 12.2% SLVT
   * - global routing, M7 as the top layer
     -
     -
     - 10,058 gcells at the fifth extra iteration, stopped
     -
   * - global routing, M8 as an empty top layer
     -
     -
     - 344, 34, 49 and 68 gcells at the 5th, 10th, 15th and 20th extra iterations, stopped
     -

Run 1fc4f302: the frozen top RTL
--------------------------------

Run 1fc4f302 is the top RTL of the freeze (unchanged since commit bda0064), synthesized against the
views of lane run cf80a464 at global routing (``make lane-abstract-grt``, register clock arrival
261.9 ps mean at SS, 234.3 to 317.7 ps), on the same outline and bump map as run 222674a0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS
     - overflow
     - cells
   * - placement (``estimate_parasitics -placement``, ideal clocks)
     - +54.1 ps, TNS 0
     - -0.2 ps
     -
     - 41,923 with 5,204 taps and other physical cells, 6,941 um2, 10.9% SLVT
   * - clock tree as committed before commit b920b6a
     - +0.6 ps
     - -93.6 ps, hold repair stopped (RSZ-0064) after 131 buffers
     -
     -
   * - clock tree with the detour fix (build folder top-c2, 4,435 hold buffers)
     - +7.0 ps
     - +10.0 ps
     -
     - 49,322, 7,788 um2, 10.3% SLVT
   * - global routing on the first tree database, M6 whole
     -
     -
     - 5 gcells at the fifth extra iteration, 0 after the sixth
     -
   * - clock tree with the detour fix, on the routed lane's views (lanes at 242 ps, 4,341 hold buffers)
     - +9.0 ps
     - +10.0 ps
     -
     -
   * - global routing of that tree, with the flow's repair on the global routes (209 buffers for slew
       and load, 1,743 hold buffers, 42 minutes)
     - +1.8 ps
     - +10.0 ps
     - 7 gcells at the fifth extra iteration, 0 after the sixth
     - 53,007, 8,084 um2, 9.6% SLVT

Two faults were found and fixed in this run.

Staging SRAMs low in the band. A first placement put the staging pair at 2.16 um and widened the gap
between the descriptor table and staging bank 0 to 12 um, to make one corridor of about ten um above the
SRAMs. Global routing then overflowed on 1,696 gcells at the fifth extra iteration and 1,722 at the
tenth, nearly all horizontal, at a capacity of 0 to 7 tracks just inside the west edges of the
descriptor table and bank 0, with ``u_outbuf/staging_data`` in most of them. With the SRAMs against the
core's lower edge, every east-west run that had used the corridor below them had to cross them on M6.
The pair and the table went back to run 222674a0's places, and ``route.tcl`` takes M6's 20% reserve
off, since over an SRAM M6 is the only east-west layer and run 222674a0 had overflowed there by one or
two tracks at a capacity of 6. Global routing then ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              531713        180382           33.92%             0 /  0 /  0
    M3              843774        337230           39.97%             0 /  0 /  0
    M4              705883        229710           32.54%             0 /  0 /  0
    M5              719254        159366           22.16%             0 /  0 /  0
    M6              735674        190342           25.87%             0 /  0 /  0
    M7              881332        100858           11.44%             0 /  0 /  0
    Total          4417630       1197888           27.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 792488 um

The split buffer of the register tree. The tree step of this run ended at -93.6 ps hold, with the
flow's hold repair stopped (``RSZ-0064``) after 131 buffers. The worst hold paths ran from flops behind
clock gates, clocked at about 347 ps, into ungated flops clocked at 722 ps. The tree had put the
buffer that splits the register tree from the clock gates' tree (``clkbuf_regs_0_core_clk``) over
lane 3, and legalization took it to the column channel at (118.5, 118.3) um, while its driver and its
one load both sit at the clock port, (227, 58.6) um. Its two wires took 125 and 121 ps at SS.
``cts.tcl`` now moves every clock buffer with one load that lies more than 50 um out of its way to the
middle of that way, before the lanes' trunk and the balancing. In the build folder top-c2 the same
placement then ended its tree step at +7.0 ps and +10.0 ps hold. Its hold buffers (4,435) come from the
skew between the gated and the ungated registers, which the flow's tree leaves unbalanced.

Routing repair. The routing stages now stop detailed routing after a set number of iterations and
repair what is left with ``flow/common/eco_route.tcl``, which removes the wires of the nets that each
violation names and routes them again on the routed database. Before global routing,
``port_buffers.tcl`` gave five `wr_addr` ports, driven by logic with no port buffer, a buffer each.
Detailed routing of the second tree's global routes was started on eight threads at the end of the
session that made this record, against the views of lane run cf80a464, and stopped with it.

Detailed routing was started again on the same global routes, on eight threads beside the lane's
router. Its pin access took 9 minutes. Iteration 0 took 89 minutes and left 26,497 violations, most
on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    399      0    511      0     77      0     28      0
   EOL                  0      0    974      0    306      0    260      0     43      0     19      0      1
   Metal Spacing      127      0    529      0   1853      0    901      0    838      0    121      0      2
   Recheck             26      0   3497      0   2596      0    806      0    192      0     30      0      8
   Short                0      1   1959    105    751     42    781     38    379      3    226      3     14
   eolKeepOut           0      0   5514      0    940      0   1219      0    222      0     92      0      3

Iteration 1 stood at 15,863 violations halfway through its tiles after 64 minutes, with its tenths
taking 6 to 23 minutes each, at 20.7 GB. At that rate the eight iterations could not end in the time
left, and the router keeps no database between iterations, so it was stopped. Its next start has to
have the machine to itself, with more threads pinned in ``TOP_ROUTE_THREADS``. The top's tree was
balanced to run cf80a464's register latency (242.0 ps), and lane run 437cea2a ends at 240.3 ps, so
its global routes stand for the next start.

Channels
--------

The global placer ignores soft blockages, and its regions failed at this size (``GPL-0302``, a
uniform density of -0.03 for a fence of 3,294 um2 in the band), so the column channels are kept
clear by hard blockages during global placement (``channels.tcl``), which ``clamps.tcl`` makes soft
before repair and legalization. The lower column channel then held 313 cells (44 um2) against 2,042
cells (475 um2, 1,425 of them merger cells) in run f8ae468f, and the top's checks passed.

Links over the lanes
--------------------

With the channels clear, global routing still overflowed on 10,058 gcells, 97% of them over the
lower lanes at zero vertical capacity, on the upper lanes' input links (``in_data`` in 9,427
overflowed gcells). Taking the M7 straps and vias out over the lanes changed nothing. With M7 as its
top layer, the global router counted 608,081 of M7's resources, and with M8 allowed it counted
1,094,174, so M7's capacity over the lanes, the only layer there, was lost to the top-layer setting.
``route.tcl`` now gives the global router M8 as its top layer with an adjustment of 1.0, so that no
signal is routed on it, and ``route_post.tcl`` takes the layer range back to M2-M7 before detailed
routing. Overflow then fell to 34 to 68 gcells, none over the lanes: all of them are horizontal, in
the band at x 140 to 180 um, over staging bank 0 and in the 6 um gap between the descriptor table and
that bank. The run was stopped there, since the count no longer fell. Widening that gap in
``macros.tcl`` is the next fix.

One further global routing of run 222674a0's tree database tried an adjustment of 0.15 on M4 to M6
and none on M5 and M6 over the top's SRAMs (``set_global_routing_region_adjustment``). It was worse:
263 gcells over at the 15th extra iteration, against 49, nearly all horizontal over the SRAMs at a
capacity of 1 or 2 tracks, so the region setting lowered their capacity rather than raising it. It
was stopped, and the committed settings are those of the run above.

A scan chain's end moved a read data bit
----------------------------------------

The project's four-state reset and power-down simulations, run on the netlist of this run's tree
database with the final lane of run 437cea2a, failed on one bit. ``ID`` read 0x56545821 instead of
0x56545831 in all three reset orders, and ``STATE`` read 0x1EF instead of 0x1FF after the power-up,
both with bit 4 of `apb_prdata` low. The reset simulation passed on the same run's placement netlist.
The register ``u_apb/apb_prdata[4]`` was the last flop of scan chain 10, and repair at placement had
put a buffer (``wire10929``) between its output and the net of port `scan_out[10]`, and hung the
read data's own path on that port net behind it (``load_slew10928``). When ``scan_order.tcl``
re-chained after the tree, it took that buffer's input as the chain's end and moved it to the new last
flop, so the read data bit followed the scan chain. Scan shift passed, since the chain itself was
right.

``scan_order.tcl`` at both levels now moves a port buffer only when it drives the port alone, and
otherwise moves the port itself. The lane's chain ends drive their ports alone, and the lane's
equivalence and gate-level simulation pass. The top's tree was built again on the placement of run
1fc4f302 with the fix and with the views of lane run 437cea2a (240.3 ps). A port moved this way
leaves its old net with the logic, which is renamed (``scan_out_10_logic``), since a net that keeps a
port's name gave the written netlist two drivers on `scan_out[10]`. The rebuilt tree ends at +9.0 ps
setup and +10.0 ps hold (4,364 hold buffers), and the reset simulation passes on its netlist in all
three orders (``XRESET PASS: 39 control outputs known after reset in 3 of 3 orders``).

Global routing of the rebuilt tree ended without overflow (790,047 um) in 59 minutes, with 3,220 hold
buffers from the repair on the global routes and 52,759 instances. Re-read with parasitics from the
global routes, setup misses at two endpoints, the chip enables of the staging SRAMs
``u_outbuf/u_bank1/u_ram/ce_in`` (-28.7 ps) and ``u_outbuf/u_bank0/u_ram/ce_in`` (-6.6 ps), TNS
-35.3 ps, and hold is +7.3 ps. The repair had stalled on the hold side at -24.7 ps on the enable of the
clock gate ``u_ingest/u_schema/g_word[1].u_gate``, then reached +10.0 ps by its own count. The run on
run cf80a464's views had ended at +1.8 ps, so the tree rebuilt on the final lane's views moved these
SRAM enables later; their paths are the next to read, before detailed routing starts from this
database.

Detailed routing of the rebuilt tree
------------------------------------

The rebuilt tree's global routes were read once more before detailed routing. The two setup misses are
one path each from the input `wr_ready`, whose budget is 555 ps after the registers' mean clock arrival
(636.7 ps at SS), through six gates into the staging SRAMs' chip enables, which are clocked at 412 and
417 ps, 220 ps before that mean:

.. code-block:: text

   Startpoint: wr_ready (input port clocked by core_clk)
   Endpoint: u_outbuf/u_bank1/u_ram (rising edge-triggered flip-flop clocked by core_clk)
        1    1.5   16.2    3.4 1195.1 ^ wr_ready (in)
        2    7.2   18.2   19.0 1214.1 ^ input475/Y (BUFx6f_ASAP7_75t_SL)
        3    2.5   82.1   13.4 1232.9 v u_outbuf/_13649_/Y (NOR2x2_ASAP7_75t_SL)
        2    2.3   22.0   46.6 1279.7 v u_outbuf/_13650_/Y (MAJx2_ASAP7_75t_SL)
        1    1.5   39.3   17.3 1297.3 ^ u_outbuf/_13651_/Y (AOI21x1_ASAP7_75t_SL)
        3    5.3   72.4   28.9 1326.4 v u_outbuf/_13652_/Y (OAI21x1_ASAP7_75t_SL)
        1   22.7  142.7   54.5 1382.0 ^ u_outbuf/_17686_/Y (NOR2x2_ASAP7_75t_SL)
                     171.1   34.6 1416.7 ^ u_outbuf/u_bank1/_1_/B (OR2x6_ASAP7_75t_SL)
        1    8.1   29.8   46.7 1463.4 ^ u_outbuf/u_bank1/_1_/Y (OR2x6_ASAP7_75t_SL)
                              1466.6   data arrival time
                      412.0 1523.0   clock network delay (propagated)
                              1438.0   data required time

Every cell on it is already SLVT, so the threshold-voltage swaps on the routed database cannot help it;
the wire from ``_17686_`` to bank 1 (34.6 ps) is the part that routing may change. Detailed routing was
started on these global routes, since setup has come out 20 to 45 ps better after detailed routing than
at global routing on this flow.

It ran on twelve threads (``TOP_ROUTE_THREADS``, pinned), beside the lane's slew repair on three, and
took 4 minutes of pin access and then:

.. list-table:: detailed routing of top run 1fc4f302's rebuilt tree
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 25,774
     - 45 minutes
   * - 1
     - 6,280
     - 78 minutes
   * - 2
     - 5,411
     - 77 minutes
   * - 3
     - 765
     - 50 minutes
   * - 4
     - 272
     - 26 minutes
   * - 5
     - 204
     - 25 minutes
   * - 6
     - 134
     - about 20 minutes
   * - 7
     - 71
     - about 20 minutes
   * - 8 (its last pass over the guides' tiles)
     - 30
     - 30 minutes

In all 6 hours 19 minutes, 49.8 CPU hours, with a peak of 25.2 GB. The 30 left:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      1      0      1      0
   EOL                  1      1      0      0      0      0
   Metal Spacing        0      7      0      2      0      6
   Short                2      1      0      2      0      0
   eolKeepOut           3      3      0      0      0      0

Six are M5 spacings between the `wr_data` port pins at the top edge, and most of the rest lie in the
clock gates' leaf nets of ``u_outbuf/g_count[*]``.

Timing of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

The routed database was extracted (``5_2_route_eco.spef``, one minute) and timed with both corners
loaded in one session: setup -107.5 ps at SS (TNS -5,547 ps), hold -31.5 ps at FF, far from the global
routing's -28.7 ps and +7.3 ps. The worst paths are not the SRAM enables but two detours through scan
port buffers:

.. code-block:: text

   u_power/u_sync_pgood/q$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_L)        91.0   542.4
   wire15406/Y, wire15405/Y, wire15404/Y (BUFx16f_ASAP7_75t_R)      310.9   853.2
   port_buffer_scan_out_8_/Y (BUFx5_ASAP7_75t_SL)                     81.6   934.8
   u_power/u_sync_pgood/load_slew15403/Y, wire15402/Y, wire15401/Y  370.4  1305.2
   ...                                                                     1610.5  -107.5 ps at u_power/count[2]

   u_apb/held_wdata[17]$_DFFE_PP_/QN -> wire15621, wire15620 -> port_buffer_scan_out_10_
     -> u_apb/load_slew15619, wire15618, wire15617 -> ... -> u_merge/queued[7]   -86.0 ps (max_delay 1111)

Each of these registers is the last flop of a scan chain (8 and 10), whose output also feeds logic.
The port buffer that ``port_buffers.tcl`` puts on a port driven straight from a flop drives every
load of that net, the logic too, so after the re-chaining the logic's signal runs to the port at the
die's edge and back, through six long-wire buffers (680 to 700 ps at SS). ``port_buffers.tcl`` now
moves the driver and every other cell pin of the net onto the buffer's input net, so that the buffer
drives the port alone. Sourced on this run's tree database, it buffered the same eight ports
(`scan_out[8]` to `scan_out[10]`, `wr_addr[0]` to `wr_addr[4]`), each buffer driving its port alone
and the logic (2 to 14 pins) left with its driver. It runs before global routing, so it takes the
top's global and detailed routing again to reach the layout. The worst hold path runs from ``u_lane0/sts_block_end`` through the clamp into
``u_merge/block_end_seen[0]``, with the lane pin clocked at 158.9 ps and the capturing flop at 414.2 ps
at FF; with both corners in one session the tree's fast latencies can carry the slow corner's
(``signoff help closing``), so hold is to be read again one corner at a time. 496 pins were over the
slew limit.

``eco_timing.tcl`` on this database first swapped 93 cells faster (setup -107.5 to -40.7 ps); its
first hold round (94 cells one flavour slower where setup had 23 ps of room) then read -645.4 ps in
the same session, and the chain was stopped. The stage now undoes a hold round after which the
session reads a lower setup slack, and ends its hold rounds; run again, it undid that round and read
-632.6 ps, while a fresh session on the database it saved reads -40.65 ps setup (TNS -43.0 ps) and
-30.1 ps hold. So the in-session reading after those swaps is wrong at the top, for a cause not yet
known, and the lane's readings, which sign-off matched to 0.01 ps, were not affected. Its slew rounds
left 236 pins over the limit. With the scan port detours to remove before anything else, top run
1fc4f302 got no fill, GDS or sign-off run.

The slew repair (``eco_slew.tcl``) was run on the routed top to see what it would do, and stopped by
hand once its detailed router had started, since that pass takes about an hour here; nothing it made
was kept. It first stopped on a port named alone in the slew report (`apb_pslverr`), on nets whose
database names keep escaped brackets (`in_data\[196\]`), on ``insert_buffer``, which gave its buffer
another name than the one asked for, and on the top's two supplies; the stage now handles each (the
buffer is made directly in the database, and a new cell takes the supplies of a standard cell on its
net, else the block's connection rules). It then found 400 nets with a pin over 288 ps, left 226
of them (one load each, mostly the `in_data` links to the lanes, which need repeaters instead), and
made 188 cells, which legalization moved by up to 59.9 um (7,212 um in all), since many group centres
fall over the lanes and SRAMs.

Global routing with the port buffer fix and a slew margin
---------------------------------------------------------

The tree database of run 1fc4f302 was routed globally again (``make top-grt``, 62 minutes), with
``port_buffers.tcl`` giving each buffered port a buffer that drives the port alone (checked on the
result: the buffers of `scan_out[8]` to `scan_out[10]` each drive one pin, their port) and with
``SLEW_MARGIN = 25`` in the top's settings, so that the flow's repair on the global routes aims at
75% of the slew limit. The first global route ended without overflow (786,118 um, 26.89% of the
resources). The repair found 548 slew misses against the lowered target and inserted 642 buffers
in 437 nets (20.5 minutes, against 9 minutes and 266 buffers without the margin). Its setup repair
ended at +0.07 ps by its own count, with both corners in one session, and its hold repair at
-8.5 ps against its 10 ps margin. The database has 52,033 instances, 4,319 of them hold buffers.

Read again one corner at a time, with parasitics from the global routes (a session with the slow
corner's Liberty alone, then one with the fast corner's):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, TNS
     - hold WNS
     - pins over the slew limit
   * - SS
     - -23.7 ps, -237.5 ps
     - +10.6 ps
     - 5 (worst 333.3 ps, at the input of a long-wire buffer in ``g_lane[0].u_clamp``)
   * - FF
     - +156.3 ps
     - -5.2 ps
     - 4

The worst setup path runs from the input `s_axis_tvalid` (budget 500 ps after the registers' mean
clock arrival, 642.4 ps) through ten gates into ``u_ingest/s_axis_tready``, clocked at 409.9 ps,
232 ps before that mean; the staging SRAMs' chip enables follow at -22.0 and -21.0 ps. These
endpoints sit on the early side of the top's tree, and most cells on the input path are RVT or LVT,
which the threshold-voltage swaps on the routed database can take faster. The hold miss is a scan
shift hop into ``u_ingest/g_link[2].u_link/head[97]`` (SI) from ``u_apb/u_request_sync/q``, with
three hold buffers on it already. Detailed routing was started on this database on fourteen
threads.

Port budgets with one corner a session
--------------------------------------

The flow's repair on the global routes ended at +0.07 ps, and the same database reads -23.7 ps with
the slow corner alone. The port budgets follow the register that ``at_mean_arrival`` finds nearest
the registers' mean clock arrival at every corner loaded. With both corners the flow's constraints
took ``u_ingest/u_queue/g_port[1].block_count[0]`` (late arrival 617.5 ps at SS), and with the slow
corner alone the register is ``u_apb/g_sync[1].stored[10]`` (642.4 ps; mean 554.3 ps midway
between early and late), so every input path starts 24.9 ps later in the one-corner session, as in
sign-off, which times one corner at a time. ``eco_timing.tcl`` now has steps that take one corner
a session (setup and slew swaps at SS, which write every cell's setup slack; hold swaps at FF within
that room, after undoing faster swaps that lie on failing hold paths; a check at SS that undoes
slower swaps on failing setup paths; a reading at FF), and both levels' ``eco-timing`` stages use
them. On lane run 437cea2a's routed database (a copy of its results) they gave +7.85 ps setup at SS
(16 cells faster) and +3.28 ps hold at FF (30 cells slower, none undone), against +7.85 ps and
+3.30 ps by sign-off on the lane made with the one session. A step given the wrong corner stops
(``FLW-0986``), as does the hold step without the setup step's files (``FLW-0987``); both were seen
on that copy.

The wrong in-session reading after the hold round on run 1fc4f302's routed database (-645.4 ps) is
not the register that the budgets refer to being swapped: swapping that register
(``u_apb/g_sync[1].stored[10]``) to RVT and back, with both corners loaded, left the worst setup
slack at -107.5 ps. Its cause is still not known; the one-corner steps do not read a hold round's
setup in the same session.

Detailed routing with the port buffer fix
-----------------------------------------

Detailed routing of those global routes (``make top-droute``, fourteen threads pinned, the machine to
itself but for CI runs) took 5 h 38 min (48.0 CPU hours, peak 27.2 GB) and left 23 violations:

.. list-table:: detailed routing of top run 1fc4f302 after the port buffer fix
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 26,376
     - 45 minutes
   * - 1
     - 5,932
     - 74 minutes
   * - 2
     - 5,057
     - 51 minutes
   * - 3
     - 667
     - 46 minutes
   * - 4
     - 239
     - 24 minutes
   * - 5
     - 115
     - 18 minutes
   * - 6
     - 70
     - 21 minutes
   * - 7
     - 37
     - 33 minutes
   * - 8
     - 23
     - 22 minutes

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5
   EOL                  2      0      0      0
   Metal Spacing        1      5      2      6
   Short                1      0      0      0
   eolKeepOut           6      0      0      0
   Total wire length = 680960 um.

Read at SS alone on its extracted wires (``5_2_route_eco.spef``), the routed database is at -91.2 ps
setup (TNS -10,508.6 ps), -6.7 ps hold, and 152 pins over the slew limit; read in the same way with
the global routes' estimate of the same database, it is at -23.7 ps, +10.6 ps and 11 pins. The worst
path runs from ``u_outbuf/w_key[4]`` into ``u_outbuf/g_count[14].stored[8]`` through buffers of 19
to 50 loads:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       43   49.4   95.8   42.1  983.9 v u_outbuf/place8480/Y (BUFx5_ASAP7_75t_L)
        3    2.4   31.2  198.7 1182.6 v u_outbuf/_12923_/Y (AND2x2_ASAP7_75t_R)
       ...
       19   22.1   39.3   38.9 1500.6 ^ place7916/Y (BUFx10_ASAP7_75t_L)
       50   48.4   52.7   81.8 1582.5 ^ wire15357/Y (BUFx16f_ASAP7_75t_R)
                  163.7   52.9 1635.3 ^ u_outbuf/g_count[14].stored[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -91.2   slack (VIOLATED)

Most of the AND2's 198.7 ps is the wire from ``place8480`` to its input. On a sample of the routed
nets (those of this path's drivers and every fiftieth signal net), the extracted wire capacitance
is up to a third above the global routes' estimate on long nets (29.0 against 22.0 fF on
``place8480``'s net, 46.7 against 34.6 fF on another), and about equal on short ones, so the
estimate that every repair before detailed routing works from is light on exactly the long,
heavily loaded nets.

Threshold-voltage swaps alone, and a first sign-off of the top
----------------------------------------------------------------

A copy of the build folder (``top-p1``) took the routed database through the threshold-voltage swaps
alone (``make top-eco-timing``, one corner a session), fill and the final stage, without any repair
with buffering. The swaps took 228 cells one flavour faster at SS and 82 one flavour slower at FF.
By the flow's own reading, setup went from -91.2 ps to +1.57 ps at SS, and hold stayed at -32.2 ps
at FF with 26 paths below the 3 ps margin that no swap could mend. 113 pins stayed over the slew
limit at SS.

The final stage stopped twice before it wrote a GDS. The final report removes every routing
obstruction before it writes the DEF, and stopped (``ODB-1111``) at the obstructions that the
database makes itself over the L's notch (x 229.1 to 349.1 um, y 59.9 to 404.5 um, every layer),
which may not be removed. ``final.tcl`` now leaves those in place. The GDS merge then stopped at the
lane's `fakeregfile_128x64`, which has no layout, and the top now allows the fake memories to stay
empty, as the lane does.

`signoff` was started on that layout three times. The first run was killed by the machine's memory
beside another build's detailed router, and the second was stopped by hand to give a repair run the
memory. The third ran whole (``signoff run`` on a copy of ``signoff/volute_rtx.toml`` that names
this folder's files, 93 minutes), the first whole sign-off run of the top, on the views and GDS of
lane run 437cea2a after its slew repair::

   SIGNOFF FAIL volute_rtx (not signed off): 20 passed; failed: rtl, macros, routing, drc, lvs,
   slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: whole sign-off of the top with the swaps alone (build folder top-p1)
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, grid, design, equiv, bench, crossings, parasitics, corners,
       coverage, gatesim, power, mutants, exceptions, constrained, sdc, goals
     - pass. Power 208.7 mW at SS; mutants 86.7% of 30 and 90% of 20. Structure and crossings had
       failed on the first run, on the five constant low bits of `wr_addr` and on crossings with no
       entry, and pass with the entries now in ``signoff/volute_rtx.toml``
   * - ir
     - pass: 1.96% on VSS (at u_ingest's schema SRAM), 1.46% on VDD_LANE, 1.40% on VDD, against 2.1%
   * - slack
     - setup passes in every mode at every corner (+28.6 ps); hold fails, -32.2 ps at FF from
       ``u_lane1/sts_block_end`` into ``u_merge/block_end_seen[1]`` (8 endpoints), -20.7 ps at TT and
       -6.7 ps at SS from ``u_lane1/sts_error`` into ``u_merge/error_seen[1]``, and -0.7 ps in
       `lanes_off` at FF
   * - electrical
     - 113 pins over the slew limit at SS (104 at FF), worst 544 ps at the inputs of long-wire buffers
       in ``g_lane[0].u_clamp``
   * - clocks
     - port skew of core_clk: ``u_ingest/s0_keep_bits[26]`` is clocked 115 ps before the port
       registers' mean at SS (limit 55.6 ps), and 332 of 668 port registers lie outside the limit
   * - macros
     - the lane's LEF differs from the lane master in the top's database on 12 obstructions, one on
       each layer: the database keeps the lane master that the floorplan read from the views of lane
       run cf80a464, whose obstructions end at x = 106.38 um, while the final lane's reach 106.625 um.
       31 of the top's nets have wires on M2 to M6 in that 0.245 um strip along the lanes' east edges
   * - lvs
     - two shorts: ``in_data[201]`` to the inside of ``u_lane3`` (one of the 31 nets in the strip), and
       ``u_outbuf/_06675_`` to ``word_data[228]`` on M2, one of the router's 23 violations
   * - routing
     - 21 markers: end-of-line keep-out and spacing on M2 in ``u_outbuf`` (9), one M2 short, five
       M3 spacings between signal wires and VDD, and six M5 spacings between the `wr_addr` pins at the
       south edge
   * - drc
     - 55 markers of V7.AUX.1 (V7 must be inside M7 and M8) around (190, 226) um, where the top's grid
       crosses the channel between the lane rows; on 287 of 1,435 windows
   * - rtl
     - 1,191 registers' next states differ from the RTL and 2,970 are not matched, in ``u_merge``'s
       beat stores and the staging SRAMs' inputs. 49 registers of the RTL (``u_outbuf.m_key[3:2]``,
       ``d_slot[3:2]``, ``w_slot[3:2]``, ...) and 24 of the netlist (``u_ingest.u_queue`` stage
       targets, as flattened bits of a packed array) have no partner, which breaks the comparison of
       what they feed. Equivalence with the synthesized netlist and gate-level simulation pass
   * - levels, record
     - open: the lane's own run is OPEN on its drop; runs/signoff.csv has no top row yet (no run with
       ``--record`` on the top of record)

The project's own scripts ran on the same layout: the SLVT share is 11.18% (5,247 of 46,941 cells),
utilization passes (lane 59.1%, the L 84.9% of which 45.3% is the top's logic, widest channel
11.88 um), and the scan shift (11 chains, 55,368 flops), the four-state reset (3 of 3 orders) and the
power-down simulation (473 of 473 lines) pass on its final netlist with the final lane's. Flat timing
of both netlists with sign-off's parasitics (``flat_timing.py``, 38 minutes) fails as sign-off does:

.. code-block:: text

   flat_timing: mode        corner  setup WNS        TNS   hold WNS        TNS  boundary setup  boundary hold  (ns)
   flat_timing: func        FF         0.2051     0.0000    -0.0334    -0.0826          0.3927        -0.0334
   flat_timing: func        SS         0.0078     0.0000    -0.0074    -0.0147          0.0413        -0.0074
   flat_timing: lanes_off   FF         0.2051     0.0000    -0.0007    -0.0008          0.4889         0.0176
   flat_timing: lanes_off   SS         0.0078     0.0000     0.0117     0.0000          0.0611         0.0946
   flat_timing: scan_shift  FF         0.4680     0.0000    -0.0334    -0.0826          5.4543        -0.0334
   flat_timing: scan_shift  SS         0.0844     0.0000    -0.0074    -0.0147          5.2537        -0.0074
   FAIL flat_timing: setup WNS 0.0078 ns (func SS), hold WNS -0.0334 ns (func FF), limit 0 ns

The clock skew script (23 minutes) gives its figures: the widest register spread is 191.6 ps (the
top's core_clk at SS) and the largest skew across a lane's boundary 147.9 ps (``u_lane1``'s inputs at
SS). The clock-path slew script found no SDC limit on clock paths (N/A) and lists the worst clock
slew, 58.2 ps at SS at ``u_apb/u_hold_read_gate/u_icg/CLK``.

Buffering repair on the routed top
----------------------------------

``eco_repair.tcl`` (the top's ``eco-slew`` stage) loads both corners with the parasitics extracted
from the routed database and lets the resizer buffer, size and clone against them. On run
1fc4f302's routed database it inserted 288 buffers for slew and load in 261 nets and 141 hold
buffers, resized 35 cells and swapped pins on 3, and by its own reading (the changed nets as wires
of no load) went from -91.2 ps setup, -32.2 ps hold and 152 pins over the slew limit to +5.1 ps,
+5.1 ps and none. Legalization moved the 483 new and resized cells (at most 82.9 um). It first took
the lane master's obstructions from the lane's LEF and found 31 nets with wires in the added strip,
the same count as a scan of the final DEF.

Its detailed routing did not finish in three starts:

.. list-table::
   :header-rows: 1

   * - start
     - nets routed again
     - what happened
   * - six threads, beside a lane's router and a sign-off run
     - 996
     - 10% of iteration 0 in 22 minutes; stopped by hand to add the lane's obstructions
   * - ten threads
     - 1,022
     - 7,417 violations at 40% of iteration 0, then ``DRT-1231``: pin
       ``u_ingest/u_queue/g_entry[8].stored_data[92]$_DFF_P_/D`` has no access point
   * - ten threads, repair and routing in sessions of their own, the nets of the 692 cells beside
       changed cells routed again too
     - 2,212
     - ``DRT-1231`` on the same pin after 55 minutes; the stage unrouted that flop's nets and
       started again, and had 15,600 violations at 30% of iteration 0 when it was stopped by hand,
       since it could not end in the session
   
So on this database the router's first iteration goes over every tile and leaves about as many
violations as a fresh routing (10,707 at 40% of iteration 0 in the full routing), which puts the
repair's routing near the full routing's five hours. The flop named by ``DRT-1231`` is not beside any
changed cell: it, its neighbours (two hold buffers of the tree step and another flop, abutting) and
its D net (``net11656``, ten D pins of the same bit, routed) are the same before and after the
repair. Why the router finds no access point on it in a second routing is not known.

Parasitics at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same routed database was timed at SS alone with parasitics estimated from its global routes,
with the platform's resistance and capacitance of M2 to M7 scaled:

.. list-table::
   :header-rows: 1

   * - resistance, capacitance
     - setup WNS
     - TNS
     - pins over the slew limit
   * - 1.0, 1.0 (platform)
     - -23.7 ps
     - -0.24 ns
     - 5
   * - 1.0, 1.15
     - -58.6 ps
     - -3.2 ns
     - 26
   * - 1.3, 1.1
     - -87.3 ps
     - -11.0 ns
     - 88
   * - 1.0, 1.3
     - -121.3 ps
     - -15.5 ns
     - 74
   * - extracted wires
     - -91.2 ps
     - -10.5 ns
     - 152

1.3 times the resistance and 1.1 times the capacitance come within 4 ps and 0.5 ns of extraction.
``route.tcl`` now sets them for the top's global routing, so that the repair there sees its long
nets as extraction does. Global routing of run 1fc4f302's tree with them was started in a build
folder of its own late in the session and was still in its slew repair at the end: 827 buffers in
537 nets after 43,000 of about 45,000 nets, against 642 buffers in 437 nets in the whole repair with
the platform's values. No top has been routed with them yet.

Run c9960184: flat synthesis
----------------------------

Run c9960184 is the frozen top RTL synthesized flat (``SYNTH_HIERARCHICAL = 0``), against the views
of lane run 437cea2a, with four fixes that the first whole sign-off run of the top called for.

The RTL comparison. On the copy of run 1fc4f302 that went to GDS (build folder top-p1), sign-off's
``rtl`` check failed: 4,161 of 11,366 registers' next states not proved equal, 583 of 1,271 SRAM
inputs likewise, 49 registers of the RTL and 24 of the netlist without a partner. The unpartnered
registers are those that drive a unit's output port (``u_ingest.u_queue.stage_target``,
``u_merge.count_first``, ``u_outbuf.m_key[3:2]`` and so on): the hierarchical netlist names them after
the port inside their unit, and the register's output has other names outside it. The lane, which is
synthesized flat, passes the same check. ``signoff run --only rtl`` on the flat synthesized netlist of
the same RTL (build folder s9flat, no scan yet, ``[[inserted]]`` as in the project's configuration)
passed, 7 of 7 items in 281 s, two of 35,854 points resting on random cycles. The flat netlist has
34,918 cells and 49,885 um2 against 35,807 and 50,212 um2 kept hierarchical. Instances keep the
units' names as prefixes with dots (``g_lane[0].u_clamp.g_low[0].u_and``); the scan exclusions, the
clamp placement, the floorplan check and the scan shift script read them so. The final netlist of a
flat top has not yet been through the ``rtl`` check.

Clamp buffers. Timing-driven global placement keeps the buffers that its resizing puts in, and on
the flat netlist it had put 421 on the lanes' output nets, ahead of the clamps: only 18 of lane 0's
150 clamp gates still had the lane pin on their input, and the clamp placement moved only those. A
buffer there sits on the always-on rail with an input that a lane which is off leaves floating.
``clamps.tcl`` now removes such buffers before it moves the gates (421 removed, 150 gates moved under
each lane's pins), and the floorplan check fails when a lane output drives anything but its clamp
gates: on the placement with the buffers it failed with 132, 132, 1 and 1 other loads, and on the
placement after the fix it passes. The first version of the fix handed ``remove_buffers`` the list of
421, and with several instances it removed every buffer of the design, 3,766; the repair at
placement then inserted 5,382 (1,674 slew and 58 capacitance misses with the 25% slew margin), the
band's cells rose from about 50-55% to 60-68% of each 10 um square, and global routing did not
converge: after 60 extra iterations it was still disabling non-default rules on clock nets one at a
time, with 261 gcells over, most around (80, 25) um among ``u_outbuf``'s count registers and their
gated clocks. It was stopped there. The buffers now go one call each (421 removed), and the repair
at placement inserts 1,460 buffers in 516 nets.

V7 vias. The 55 ``V7.AUX.1`` markers of that run's DRC (a fifth of the die's windows) are V7 arrays
that pdngen put where a channel's M7 stripe starts 0.025 um inside an M8 strap: each 0.032 um cut
ends 0.007 um outside the strap. ``pdn_vias.tcl`` removes every V7 and V8 via whose cuts are not
inside a stripe of its net on both layers; on top-p1's database it finds 54 of 12,741, all at
y = 226.07 um along the channel between the lane rows, and run c9960184's grid loses the same 54.

Port registers' clock. Sign-off measured the ingest port registers 115 ps before the registers' mean
(limit 55.6 ps, 332 of 668 port registers over). The project's own reading of top-p1's extracted
wires (flow SDC, SS) gives 444.5 to 621.7 ps at the 673 port registers against a mean of 568.9 ps
over all 11,284 registers, 337 of them over, so the figure is the mean of all registers. On run
1fc4f302's tree (placement estimate with the platform's clock wire values) the 985 registers that no
clock gate drives, the ingest and power port registers among them, arrived at 503 ps and the 10,291
behind gates at 615 ps: the tree builder balances the ungated registers against the gates' clock
pins. Two steps now follow the tree builder in ``cts.tcl``:

- ``cts_ungated.tcl`` delays the ungated registers' tree, where it leaves the gates' tree, until
  the two means are within 15 ps (five buffers on run 1fc4f302's tree, 503 to 620 ps). Run
  c9960184's trees needed none: 463.7 ps ungated against 461.7 ps gated on the last one.
- ``cts_ports.tcl`` puts a buffer ahead of the registers of each leaf whose port registers lie more
  than 20 ps before the mean, a round at a time. Read afterwards with the platform's clock wire
  values, the tree of the placement with the 3,766 buffers removed had its port registers at 524.0
  to 638.7 ps against 591.3 ps, 96 of 673 over; on that database three rounds and 59 buffers
  brought them to 573.3 to 638.7 ps against 593.0 ps. In the tree step itself, which estimates
  clock wires on M5, the last tree's port registers were at 515.5 to 559.1 ps against 528.9 ps and
  needed no buffer. The two estimates bracket the extracted wires: on run 1fc4f302's tree the M5
  estimate put the early end 95.5 ps before the mean, the platform's values 164 ps, and
  extraction of top-p1 124.4 ps.

The last tree ended at +6.71 ps setup and +10.0 ps hold (margin) by the flow, after 2,306 hold
endpoints were repaired.

Global routing of the last tree started at 12:05 and had not converged when it was stopped at
13:02, in its 29th extra iteration: its congestion reports after 5, 10, 15, 20 and 25 extra
iterations list 533, 231, 371, 336 and 197 gcells over (12,043, 2,191, 5,764, 3,089 and 1,295 tracks),
most in the band under lane 2 around (60 to 100, 0 to 40) um, where ``u_outbuf``'s count registers
and their gated clocks sit; run 1fc4f302's global routing needed 7 extra iterations. Against run
1fc4f302, that placement's repair had run with the 25% slew margin that was meant for the global
routes (1,460 buffers in 516 nets against 460 in 286), and the band's cells stood at 55-60% of each
10 um square against 50-55%. The margin is now set for global routing alone (``route.tcl``). Run
c9960184's global placement repaired without it (build folder top-g) gets 936 buffers in 318 nets;
its tree and global routing were under way at the end of the session.


Runs 2b1880e3 and 0222f0d1: clock gate split and the lane's fixed obstructions
------------------------------------------------------------------------------

The build folder was empty at the start of this work, so both levels were built again from the
committed flow: the lane of record (runs/lane_signoff.rst) and, beside it, the top. The top's
synthesized netlist is named by the lane views it was synthesized against: run 2b1880e3 on the
views of the lane's global placement, run 0222f0d1 on the final lane's views.

Run 2b1880e3. Placement as the committed flow gives it (no slew margin at placement): the clamp
step removed 413 buffers from the lanes' output nets, the repair inserted 977 buffers in 343 nets.
Its tree ended at +1.50 ps setup and +10.0 ps hold (4,041 hold buffers) on the lane tree's views.
Its global routing did not converge: 571 gcells over (9,437 tracks) after 5 extra iterations,
354 (25,221) after 20, almost all in the 20 um square at (60 to 80, 20 to 40) um, where one
gcell asked for 216 horizontal tracks against 25. That square held 69 BUFx12 and 28 clock gates
in an 8 x 6 um box: u_outbuf's 128 count entries are twelve registers each, behind a clock gate
each, and the twelve bits of an entry go to twelve places of the status word's multiplexer, so
the placer spreads them (50 to 80 um half-perimeter), and every gate, with the root and two
branch buffers that the tree builder gave it, sat at the centroid of its registers, nearly the
same point for all 128. ``icg_split.tcl`` (sourced first in ``cts_pre.tcl``) now gives each
clock gate of at most 16 registers that span more than 20 um a copy for each group of nearby
registers (k-means on their places), at the group's centroid, sharing the gate's clock, enable
and test enable. On the same placement it split the 128 count gates into 601 (473 copies); the
tree then ended at +0.06 ps setup and +10.0 ps hold, and global routing had no overflow in that
square after 5 extra iterations: 1,105 gcells over (1,191 tracks) in all, 256 after 15, 164
after 20, most of them now along the upper lanes' top edge, at capacity 0 (below).

The lane's obstructions. Run 2b1880e3 was floorplanned on a lane LEF obstructed over the whole
die. The north ports (APB, power handshake, interrupt, scan) lie on M7 over the column channel
and the lanes beside it, and their long-wire buffers sit in the channel's top; the links from the
ports over the lanes to those buffers need a horizontal path, and over the whole die's
obstruction none was left above the upper lanes (214 gcells at capacity 0 after 15 extra
iterations, 133 after 20). The lane's abstract now leaves the die's top 1.0 um out of the box
(runs/lane_signoff.rst).

Run 0222f0d1, on the final lane's views (register latency 244 ps). The clamp step removed 411
buffers, the placement's repair inserted 962 in 329 nets, and the floorplan check passed.
``icg_split.tcl`` split 128 of 214 gates (455 copies). The tree step put 21 buffers ahead of port
register leaves (port registers at 513.1 to 580.2 ps against a mean of 541.4 ps before, 537.1 to
580.2 ps against 542.1 ps after, by the tree step's M5 estimate), and the tree and its repair ended
at +1.04 ps setup and +10.01 ps hold (3,985 hold buffers), the worst setup paths now ending at the
enables of the gate copies. Global routing: 738 gcells over (762 tracks) after 5 extra
iterations, 110 after 10, 38 after 15, 24 after 20 and 14 after 25, each 1 track over, most in the
band at (90 to 100, 24 to 60) um among the count registers' output nets, nothing at the lanes' top
edge. After its 30 extra iterations the router disabled a non-default rule on a clock net and
began another 30, in which the count went 17, 67, 27, 19, 21 and 31; it was stopped in the third
round. Six of the last gcells were at capacity 0 just inside the lanes on either side of the
lower column channel (x 105.5 to 108.3 um in lane 2, 120.3 to 123.1 um in lane 3, y 167 to
213 um): links up the channel, ``in_data`` to the upper lanes among them, step there onto M7
over the lanes, and the obstruction box now reaching each lane's edge leaves no horizontal track
for the step. The abstract's box now leaves out the lane's west 1.08 um too, which gives the
lanes east of the channel a strip on their west edge; the lane's own router used its east margin
(a clock net to 106.956 um), so lanes 0 and 2 keep the box to their east edge.

Run f0a3039e, on the views with the west strip. The clamp step removed 410 buffers, the
placement's repair inserted 956 in 326 nets. The first tree step stopped with FLW 954: the
registers' tree and the lanes' trunk stood 11.1 ps apart and the balance loop put a buffer on
either side in turn for 24 rounds. The loop now stops once a buffer takes the earlier tree past the
other (commit 276a306); here at registers 513.2 ps against lanes 502.1 ps. ``icg_split.tcl`` split
128 of 214 gates (465 copies), 22 buffers went ahead of port register leaves (534.5 to
577.3 ps against a mean of 548.9 ps after), and the tree and its repair ended at +0.04 ps setup and
+10.00 ps hold (1,493 hold buffers).
Its global routing did not converge either: 910 gcells over (1,018 tracks) after 5 extra
iterations, then 325, 229, 176 and 119 after 25, and 160 after 5 iterations of the router's
second round, where it was stopped. Six of the last were still at capacity 0 on lane 2's east
edge; all but a few of the rest were in the band at (80 to 100, 0 to 60) um, among u_outbuf's count
registers, where cells stood at 87 to 91% of each 20 um square after the tree. The tree builder
had given every gate copy of two or more registers a root and two branch buffers: 1,533 BUFx12
(358 um2) under the 511 gates of at most 16 registers (158 gates of two registers and 328 of four,
three buffers each), most of them in that band.

``cts_unbuffer.tcl`` (sourced in ``cts.tcl`` right after the tree builder) lets each clock gate
with at most eight registers behind its tree drive them itself: the registers go onto the gate's
own net, and the tree's buffers and dummy loads are removed. On run f0a3039e's placement it removed
1,821 buffers and dummy loads under 507 gates. The registers behind those gates are then clocked
earlier than the tree builder had them, and the repair after the tree put in 4,043 hold buffers
(1,493 without the step); the tree ended at +0.04 ps setup and +10.00 ps hold by the flow. Global
routing: 705 gcells over after 5 extra iterations, then 358, 13, 35 and 7 after 25 (against 910,
325, 229, 176 and 119 on the same placement without the step). Of the last 7, two were one track
over in the band at (93, 0 to 3) um, and five at capacity 0 where links step onto M7 over lane 2
(x 107.7 to 108.3 um) and lane 3 (x 121.4 to 123.1 um) at y 185 um, beside the lower column
channel. The router had disabled a clock net's non-default rule and begun its second round of 30
iterations when it was stopped. No detailed routing followed.
