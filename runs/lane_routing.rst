Lane clock tree and global routing
==================================

Run 4cbd0928: frame gates from a registered mask
------------------------------------------------

Run 4cbd0928 is the lane RTL of commit 6473699, in which the fixed fields of the stack frame at
the pointer load on every cycle behind a clock gate enabled by a registered mask, and the fields
that change after a push are enables on the ungated clock. The core is fixed at 105.300 x
163.350 um (55.0% by the outline script). It was stopped in global routing, because the
power-down simulation then showed unreset registers in the same unit (commit 748ed97), and its
figures decided the settings of the next run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (SS)
     - hold WNS
     - step time
   * - placement (``estimate_parasitics -placement``, ideal clocks)
     - -15.2 ps, -0.61 ns
     - -7.6 ps
     - 28 minutes to the legal placement
   * - clock tree, after the repair in the tree's hook
     - +0.7 ps
     - +6.0 ps (796 hold buffers)
     - 11.5 minutes, against 43 in run 861336ff

The clock gates' enables left the list of worst paths. The worst setup endpoints after
placement load the block header's fields (``block_number``, ``records_done``,
``remaining_high_less``) on ``block_start``, whose select fans out to about 250 flops. Measured
on the tree database with parasitics estimated from placement, the lane's registers are
clocked 324.3 ps after its clock pin on average at SS (305.2 to 364.6 ps over 11,001
registers), against the 249 ps that the top's tree was balanced to.

Run cf80a464: the routed lane
-----------------------------

Run cf80a464 is the lane RTL of commit 748ed97 (run 4cbd0928 with the innermost array's fields
reset), on the same fixed core. It is the lane taken to detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (SS)
     - hold WNS
     - step time
   * - placement (``estimate_parasitics -placement``, ideal clocks)
     - -21.8 ps, -0.69 ns
     - -7.8 ps
     - 35 minutes to the legal placement
   * - clock tree, after the repair in the tree's hook (787 hold buffers)
     - +0.2 ps
     - +6.0 ps
     - 20 minutes
   * - global routing, no repair after it
     - -78.0 ps, -45.4 ns
     - -31.6 ps
     -
   * - global routing, with the flow's repair on the global routes (194 hold buffers)
     - -3.1 ps, -6.7 ps
     - +1.7 ps
     - 34 minutes

The first global routing ended without overflow but 78 ps short. Its worst path runs into
``position_high`` through a buffer tree of about 250 loads on the block-start select, whose
last stage took 102 ps on the global routes, and its worst hold paths run from ``in_data`` into
the FIFO entries of ``u_ingress.g_data[11]``, whose gated branch spans the FIFO's columns. The
repair after global routing had been skipped since run 861336ff, where it stalled on the stack's
clock gate enables. With those enables registered, it was turned on again
(``SKIP_INCREMENTAL_REPAIR = 0``) and met hold with 194 buffers and setup to within 3.1 ps, at
the clock gate enables of three FIFO entries. Detailed routing then started on eight threads:

.. list-table::
   :header-rows: 1

   * - detailed routing iteration
     - violations after it
     - elapsed
   * - 0
     - 21,117
     - 33 minutes
   * - 1
     - 3,001
     - 42 minutes (CI ran beside it)
   * - 2
     - 2,179
     - 33 minutes
   * - 3
     - 58
     - 18 minutes
   * - 4 and 5
     - 14, 14
     - 2 minutes each

The 14 left are on M1 to M3 (end-of-line keep-out 6 on M2, metal spacing 4 on M3 and 1 on M1, and
one each of end-of-line, recheck and short). The router was in its stubborn-tiles passes at 14
violations when the machine stopped, after about 20 minutes in its sixth iteration.

Detailed routing was then run again from the same global routes, stopped after five iterations
(``LANE_DROUTE_ITERATIONS``). On eight threads it repeated the first run exactly: 21,117, 3,001,
2,179, 58 and 14 violations, and no antenna violation. The 14 are at eight places: five where a
signal runs too close to a VDD or VSS via stack on M3 (one of them a short, ``net8318`` to VDD),
one M1 spacing between two signals, and two end-of-line conflicts on M2 at a flop's pin.

The scripted repair (``eco_route.tcl``) took the wires of the 11 nets named off and routed them again on
the routed database. Its pin access ran with every other net's wires in place, and the router stopped
in its first iteration with ``DRT-1231`` (the scan enable pin of ``u_ingress.g_data[0].entry[67]`` had
no access point left), at 515 violations with 90% of the tiles done. The flow then takes the router's
database as it is, with its 14 violations, to fill and the final stage. The final stage reads, from
6_final.spef at each corner:

.. code-block:: text

   slow  setup worst slack      3.9 at u_drain.out_word[13]$_SDFFE_PN0P_/D
   slow  hold  worst slack      8.2 at u_ingress.g_data[13].entry[19]$_DFF_P_/D
   fast  setup worst slack    229.4 at u_ingress.g_data[22].u_gate.u_icg/SE
   fast  hold  worst slack      2.6 at u_ingress.g_header[3].entry[3]$_DFF_P_/D
   Design area 10206 um^2 59% utilization.

The lane's registers are clocked 242.0 ps after its clock pin on average at SS in the routed
database (212.4 to 294.1 ps over 11,001 registers), against 261.9 ps estimated from its global routes.
The picture runs/volute_lane_final.png was then this run's final routing view; it later showed run
437cea2a after its slew repair, and it now shows the lane of record (runs/lane_signoff.rst).

Global routing after the repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              252801        134993           53.40%             0 /  0 /  0
    M3              468416        274459           58.59%             0 /  0 /  0
    M4              429967        132167           30.74%             0 /  0 /  0
    M5              432067        119864           27.74%             0 /  0 /  0
    M6              287461          6397            2.23%             0 /  0 /  0
    Total          1870712        667880           35.70%             0 /  0 /  0

The picture runs/volute_lane_route.png is run cf80a464 at global routing (grey: SRAMs, blue:
logic, orange: flops).

Run 437cea2a: the lane with the short-packet fix
------------------------------------------------

Run 437cea2a is the lane RTL of commit 793b92d, where ``lane_ingress`` ends a packet that is shorter
than its header says at the bytes that its last beat holds (review row F1). It has the same fixed
core and flow as run cf80a464.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (SS)
     - hold WNS
   * - placement (``estimate_parasitics -placement``, ideal clocks)
     - -7.6 ps, -45.4 ps
     - -7.6 ps
   * - clock tree, after the repair in the tree's hook (753 hold buffers)
     - +0.6 ps
     - +6.0 ps

Both scan outputs of this run came straight from a flop, since global placement buffers the ports
while the tie cells still hold the scan outputs, and sign-off's electrical check failed on such a port
in run cf80a464 (``port_buffers``, ``scan_out[1]``). ``port_buffers.tcl`` now gives such a port a
buffer before global routing (two in this run, checked on its tree database).

The run was stopped in global routing when run cf80a464's sign-off showed the lane's static drop at
0.78%, against its 0.3% share. The drop was about 1 mV over most of the lane and 3.5 to 5.3 mV at the
SRAMs' corners, where one M5 strap of each net crossed a string SRAM with 44 vias to its M4 supply
bars. The SRAM grid now has M5 straps of its own at 1.08 um pitch, joined to M6 (8 of each net over a
string SRAM, 352 vias to its bars), and run 437cea2a was started again from its floorplan with them.

.. list-table::
   :header-rows: 1

   * - stage, floorplan with the SRAM straps
     - setup WNS (SS)
     - hold WNS
     - overflow
   * - clock tree, after the repair in the tree's hook (777 hold buffers)
     - +0.1 ps
     - +6.0 ps
     -
   * - global routing, two port buffers, with the flow's repair on the global routes (68 hold buffers)
     - +0.4 ps (TNS 0)
     - +6.0 ps
     - 0

Global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              252945        135123           53.42%             0 /  0 /  0
    M3              468416        272886           58.26%             0 /  0 /  0
    M4              429967        130033           30.24%             0 /  0 /  0
    M5              424693        128695           30.30%             0 /  0 /  0
    M6              287442          4636            1.61%             0 /  0 /  0
    Total          1863463        671373           36.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 502321 um

Its registers are clocked 258.4 ps after the lane's clock pin on average at SS with parasitics from the
global routes (240.4 to 285.5 ps over 11,002 registers). Detailed routing is the next stage.

Run 861336ff
------------

Run 861336ff is the lane RTL of commit 640e418 taken through the clock tree and global routing
with the tree and routing hooks of that time. The SRAMs stand upright (R0 or MY), since their
pins are M4 stubs on one long edge and a turned macro had put them across the M4 tracks
(DRT-0073 in run b130d041, runs/lane_placement.rst). The SRAM clock pins hang on the register
tree, each behind a buffer of its own fed from the branch of the nearest ungated flop, and
moved up that branch until the SRAM is clocked near the flops' mean early arrival.

Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              252829        133432           52.78%             0 /  0 /  0
    M3              468416        269832           57.61%             0 /  0 /  0
    M4              429967        129642           30.15%             0 /  0 /  0
    M5              432067        126355           29.24%             0 /  0 /  0
    M6              287461          5055            1.76%             0 /  0 /  0
    Total          1870740        664316           35.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 495401 um

The design was then timed outside the flow at SS, with the committed SDC read again after
the tree (``::clock_tree_built`` set, so the port budgets count from the mean clock arrival)
and parasitics estimated from global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - run 861336ff at global routing
   * - setup WNS, TNS
     - -56.4 ps, -5.72 ns
   * - hold WNS
     - -4.4 ps (a scan input of the FIFO, and the program SRAM's write data)
   * - clock tree step
     - 43 minutes, of which most went to setup repair on the clock gates' enables

The worst setup paths end at the enables of the stack frames' clock gates and at the block
number register::

    u_program.u_stack.g_frame[5].u_fixed_gate.u_icg/ENA   -56.37
    u_program.block_number[3]$_DFFE_PP_/D                 -47.17
    u_program.u_stack.g_frame[6].u_change_gate.u_icg/ENA  -46.50

A clock gate sits near the root of its branch, so its clock arrives earlier than the flops'
and its enable has less of the cycle. Registering those enables a cycle ahead, or gating
from a register that the tree clocks late, is the next RTL fix. The flow's own end-of-stage
report read -161.6 ps at the tree, on an output port path whose budget it counted from the
ideal clock edge, so its figure is not the design's.

Run b130d041 on the new floorplan
---------------------------------

The netlist of run b130d041 (before commit e222e74) was taken through the same tree and
routing hooks first, to try them. Its first tree had inserted 3,541 hold buffers by the
tool's own line, but the database held 11,317 cells named ``hold*``: 10,374 fed scan inputs,
826 logic, 175 SRAM pins and 65 flop data pins. A scan link from QN to SI has about -3 ps of
hold slack even with no skew at FF and 8 ps of uncertainty, and the stitch by location had put
neighbours on leaves up to 30 ps apart. The SRAMs, hung on a leaf net, were clocked 40 to 80 ps
after their flops. Re-chaining each scan chain leaf by leaf after the tree and giving each
SRAM a buffer fed from the branch level nearest the flops' mean arrival gave:

.. list-table::
   :header-rows: 1

   * - endpoints with hold slack below 6 ps
     - stock tree
     - with the post-tree script
   * - scan inputs
     - 4,949
     - 184
   * - SRAM inputs (worst)
     - 211 (-55.4 ps)
     - 106 (-28.0 ps)

The re-chained scan wire is 36.7k um against 11.4k um after the stitch. The tree step then
inserted 884 hold buffers (``Inserted 884 hold buffers``), and the lane had 51,674 cells
after the tree against 62,109 before. The first global routing was stopped after 40 minutes
of repair held at -34 ps on the clock gate enable of ``u_program.u_stack.g_frame[3]``, so the
repair after global routing is now skipped. The second ended without overflow at -45.1 ps.
Detailed routing left 20,793 violations after its first iteration (58 minutes on 4
threads), two thirds on M2 (end-of-line keep-out 6,468, recheck 3,998, short 1,259), and was
stopped in its second, since this netlist is no longer the RTL.

Detailed routing ran on eight threads beside the top's, for five iterations
(``LANE_DROUTE_ITERATIONS``), in 2 hours 15 minutes and at most 21.9 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 20,498
     - 33 minutes
   * - 1
     - 2,764
     - 46 minutes
   * - 2
     - 2,103
     - 33 minutes
   * - 3
     - 72
     - 18 minutes
   * - 4
     - 3
     - 4 minutes

The three left are metal spacings on M3 between a signal and a VDD or VSS via stack (``net8088`` at
23.22 87.75 um, ``_05854_`` at 87.83 57.24 um and ``net5946`` at 17.63 143.64 um), the same kind
as five of run cf80a464's. The scripted repair took the three nets off and started the detailed
router again, which went over every tile of the lane once more. It stood at 204 violations with 30%
of the tiles done after 8 minutes and 19.5 GB, when the top's router and a CI run beside it left
1.3 GB of the machine's memory, and it was stopped. The flow went on with the router's database.

The final stage then read -15.7 ps of setup slack at SS (15 endpoints, TNS -68.6 ps) and -1.5 ps of
hold at FF, and sign-off's timing agreed to 0.01 ps. The worst setup path runs from
``u_program.u_stack.array_index[0]`` through an ``INVx1`` that drives ten loads and a ``BUFx3`` that
drives 38 (204 ps) into ``array_target[7]``, and the hold miss is a ``BUFx2`` into the write data of
``u_string_even``. The R, L and SL flavours of an ASAP7 cell have the same size, pins and
obstructions, so ``eco_timing.tcl`` (stage ``lane-eco-timing``) changes flavours on the routed
database without touching a wire:

.. code-block:: text

   eco_timing: round 1: 19 setup paths below 3.0 ps, 57 cells faster, 0 undone for hold
   eco_timing: hold round 1: 17 hold paths below 3.0 ps, 30 cells slower
   eco_timing: slew round 1: 58 pins over the limit, 2 drivers, 2 cells faster
   eco_timing: 56 pins over the slew limit left
   worst slack max 8.63
   worst slack min 3.29

The final stage of the repaired database reads:

.. code-block:: text

   Lane timing: slow  setup worst slack      8.6 at u_columns.u_alloc.fixed_bytes[63]$_SDFFCE_PN0P_/D
   Lane timing: slow  hold  worst slack      4.3 at u_ingress.g_data[31].entry[11]$_DFF_P_/D
   Lane timing: fast  setup worst slack    233.8 at u_ingress.g_data[0].entry[94]$_DFF_P_/SE
   Lane timing: fast  hold  worst slack      3.3 at u_string_even.u_ram/wdata_in[35]
   Design area 10156 um^2 59% utilization.

The SLVT share is 16.56% (9,007 of 54,382 cells, ``make check-slvt-lane``). The lane's registers are
clocked 240.3 ps after its clock pin on average at SS in the routed database (218.8 to 271.9 ps over
11,002 registers), 18.1 ps earlier than the estimate from its global routes, as in run cf80a464
(19.9 ps). The top's tree, balanced to run cf80a464's 242.0 ps, is 1.7 ps from it.

Sign-off of run 437cea2a
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/volute_lane.toml --record`` on the repaired final database (about 28 minutes on
eight jobs) ends ``SIGNOFF OPEN volute_lane (not signed off): 24 passed; open: routing, ir,
electrical``, and wrote runs/signoff.csv. Slack passes at every corner and mode (36 of 36 items,
+8.6 ps setup and +3.3 ps hold at the worst), and so do DRC, LVS, equivalence, the RTL comparison,
gate-level simulation (24 of 24), structure, coverage and mutants (27 of 30 and 17 of 20). The open
checks, each a row in signoff/pending:

.. code-block:: text

   fail rules/Metal_Spacing/M3: 3 in .../routing/violations.txt: VDD and net8088 at 23.218 87.750 um,
        VSS and _05854_ at 87.833 57.240 um, VSS and net5946 at 17.633 143.640 um
   fail drop/VDD: 0.41371 % (at most 0.3), 2.9 mV at lane_sram_clock_buffer_3 (48.006, 161.19)
   fail drop/VSS: 0.38357 % (at most 0.3), 2.69 mV at lane_sram_clock_buffer_3 (48.006, 161.46)
   fail slew/func/SS: 41 pins over; worst u_ingress.g_header[3].entry[41]$_DFF_P_/SE 0.3353 ns (at most 0.32)
   fail slew/func/TT: 29 pins over; worst _84768_/B 0.3381 ns (at most 0.32)
   fail slew/func/FF: 56 pins over; worst _84768_/B 0.3612 ns (at most 0.32)

The SRAM straps cut the drop from 0.78% to 0.41%, and its worst point moved from the string SRAM's
corner to the SRAM clock buffer 2 um from the lane's top edge. The slew misses sit on two nets of many
loads, the scan enable of the header FIFO and ``net5761`` (a ``BUFx24`` driving 75 pins), whose wires
came out longer than repair's estimate before routing. A whole run on the final database before the repair on the routed database failed slack by
-15.7 ps and -1.5 ps, as the final stage had read, with 45 to 61 pins over the slew limit.

runs/volute_lane_final.png showed this run after the slew repair below; it now shows the lane of record
(runs/lane_signoff.rst).

Slew repair on the routed database of run 437cea2a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair before routing had kept the slews within the limit by estimated parasitics, and the routed wires
of a few long nets of many loads passed it. A new stage, ``flow/common/eco_slew.tcl``
(``lane-eco-slew``, between the routing repair and the threshold-voltage swaps), reads the routed
database with the parasitics extracted from it, and splits each net with a pin above 288 ps (90% of
the library's 320 ps) at either corner: the loads are cut into groups of at most 25 along the longer
side of their box, the group nearest the driver keeps it, and each other group gets a copy of the
buffer driver, fed from the driver's own input, so that no stage is added. Only the new cells are
legalized. The split nets and the nets that the three routing violations named lose their wires and
are routed again. On the repair's database (``5_2_route_eco.odb``, the detailed router's) it read
four nets:

.. code-block:: text

   eco_slew: 4 nets with a pin over 288.0 ps: net5761 net8366 net6895 net6197
   eco_slew: net5761: 25 loads to eco_slew_1 (BUFx24_ASAP7_75t_L) at 83.244 102.659
   eco_slew: net5761: 25 loads to eco_slew_2 (BUFx24_ASAP7_75t_L) at 93.197 111.72
   eco_slew: net8366: 20 loads to eco_slew_3 (BUFx10_ASAP7_75t_L) at 67.632 34.573
   eco_slew: net8366: 21 loads to eco_slew_4 (BUFx10_ASAP7_75t_L) at 71.165 33.306
   eco_slew: net8366: 21 loads to eco_slew_5 (BUFx10_ASAP7_75t_L) at 79.193 38.847
   eco_slew: net6895: 17 loads to eco_slew_6 (BUFx5_ASAP7_75t_L) at 34.467 69.604
   eco_slew: net6895: 18 loads to eco_slew_7 (BUFx5_ASAP7_75t_L) at 28.191 82.485
   eco_slew: net6197: 23 loads to eco_slew_8 (BUFx24_ASAP7_75t_L) at 29.844 140.218
   eco_slew: net6197: 23 loads to eco_slew_9 (BUFx24_ASAP7_75t_L) at 27.324 158.026
   eco_slew: 3 routing violations before, on net8088 _05854_ net5946

The nine copies moved 1.4 um at most in legalization. The detailed router then passed over every tile
again, on three threads beside the top's router (pin access 14 minutes, 19.5 GB), and ended at no
violation after seven iterations (710, 429, 417, 9, 1, 1, 0), in about three hours. The stage's
script was edited while it ran, and the interpreter, which reads the script as it goes, stopped with
``invalid command name "ile"`` after writing ``5_2_route_slew.odb``. The database had been written
after the router's last iteration, and sign-off's routing check on the final database passes (below).

The threshold-voltage swaps then read the routed database at -6.4 ps setup and -1.5 ps hold, and left
it at +7.85 ps and +3.28 ps with no pin over the slew limit:

.. code-block:: text

   eco_timing: round 1: 4 setup paths below 3.0 ps, 16 cells faster, 0 undone for hold
   eco_timing: hold round 1: 17 hold paths below 3.0 ps, 30 cells slower
   eco_timing: slew round 1: 0 pins over the limit, 0 drivers, 0 cells faster
   eco_timing: 0 pins over the slew limit left

The final stage reads:

.. code-block:: text

   Lane timing: slow  setup worst slack      7.8 at u_columns.u_alloc.fixed_bytes[63]$_SDFFCE_PN0P_/D
   Lane timing: slow  hold  worst slack      4.4 at u_ingress.g_data[31].entry[11]$_DFF_P_/D
   Lane timing: fast  setup worst slack    233.5 at u_ingress.g_data[0].entry[94]$_DFF_P_/SE
   Lane timing: fast  hold  worst slack      3.3 at u_string_even.u_ram/wdata_in[35]
   Design area 10159 um^2 59% utilization.

The lane has 54,391 cells, 16.55% of them SLVT (``make check-slvt-lane``), and its registers are
clocked 240.4 ps after its clock pin on average (218.7 to 272.3 ps), 0.1 ps from before the repair,
so the top's tree stands. The views were written again, one corner a session.

A whole ``signoff run signoff/volute_lane.toml --record`` on four jobs (about 60 minutes) passed
routing and electrical slew in full, and failed them only on the signoff/pending rows that no longer
matched a miss (``nothing fails under the pending row volute_lane:routing: remove the row``); with the
rows removed the run was made again on four jobs (about 45 minutes) and ends ``SIGNOFF OPEN
volute_lane (not signed off): 26 passed; open: ir``. The static IR drop is unchanged (0.41% on VDD,
0.38% on VSS, at ``lane_sram_clock_buffer_3``). Its figures in runs/signoff.csv: setup slack
+7.85 ps, hold +3.30 ps, 8,616 um2 of cells, 389,872 um of wire, 44.5 mW; mutants 27 of 30 as before,
with survivors 5, 6 and 26.

runs/volute_lane_final.png was the final stage's routing view after the slew repair; it now shows the lane
of record (runs/lane_signoff.rst).

Run 179ae00e: the lane RTL of commit 9a8c3c4
--------------------------------------------

The lane's fill now follows its drain row by row (commit 9a8c3c4). Its synthesized database is
179ae00e. Placement read -46.1 ps at SS (TNS -7,286 ps), and the first routing went to GDS with no
violation by the router, but the abstract stopped with ``FLW 935``: the global routes took net8970
(to ``u_program_memory`` ``wd_in[7]``) 76 um up an M5 track at x 0.49 um, in the west margin that the
lane's LEF leaves to the top, around the congestion beside the schema SRAM. Moving that net and one
other out of the margin on the routed database, with the margins obstructed, stopped twice with
``DRT-1231`` on a scan enable pin that the step had not touched
(``u_columns.u_format.offset_count[0][68]``), with over a thousand violations reported in the first
iteration.

Since commit 91b9849 the margins are obstructed before global routing (``margin_obstruct.tcl``,
sourced by ``route_pre.tcl``). Each of M2 to M6 is obstructed over the west 1.08 um and the top 1.0 um,
widened by the abstract's wire reach less the layer's spacing and half width where no supply wire lies
in the widening: M3, M4 and M5 west of 1.144 to 1.153 um, M4 and M6 above 164.446 and 164.458 um, the
rest over the margin alone. The lane was routed again from its tree (the same placement and tree):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - +0.50 ps setup at SS, +6.04 ps hold
   * - global routing
     - no overflow (M3 62.4%, M2 56.1%), 516,611 um; -0.87 ps setup on 3 endpoints after the repair,
       +6.04 ps hold
   * - detailed routing
     - 4,518, 3,606, 116, 11 and 0 violations in five iterations, 1 h 23 min on eight threads, 401,771 um
   * - repairs on the routed database
     - no routing violation to repair; the threshold-voltage swaps left 0 pins over the slew limit
   * - final
     - setup +4.6 ps at SS, hold +3.2 ps at FF, 10,382 um2 design, 60% utilization
   * - abstract
     - passes; register clock arrival 251.0 ps on average (230.7 to 280.4 ps) at SS

A whole ``signoff run signoff/volute_lane.toml --record`` on this lane, with the RTL and bench of commit
1e935f8, passed 26 checks, among them slack (36 of 36), electrical, clocks, routing, DRC, LVS, equivalence, the RTL
comparison, gate-level simulation (24 of 24), coverage and mutants, and failed ir (0.306% drop on VSS
against 0.3%, 2.14 mV at ``clkbuf_leaf_258_core_clk_regs``, 99.576, 127.44 um; the lane of record read
0.233%), and wrote its figures to runs/signoff.csv: setup +4.61 ps at SS, hold +2.49 ps, 8,839 um2 of
cells, 401,770 um of wire, 44.8 mW, mutants 27 of 30 and 17 of 20. The M5 straps east of x 96 um end at
y 126.92 um, below the halo of ``u_string_odd.u_ram``, so the row whose VSS rail lies at y 127.44 um is fed
along its rail alone east of x 98.6 um, and this placement put the leaf buffer there. Keeping cells out
of that row, or carrying the straps up to the halo, needs a new run from placement; signoff/pending
lists the miss. The lane has 15.30% SLVT cells. runs/volute_lane_179ae00e_final.png is the final stage's
routing view, reduced in size.

The placement and tree stages of this run ended before commit 91b9849, on the flow of commit 9d157ee.
Files that those stages do not read but that count for the lane's first stage in ``flow/stages.toml``
have changed since (``flow/lane/lane.mk``'s checks, ``flow/common/access_retry.tcl`` and
``eco_repair.tcl``), so the stage runner lists ``lane-place`` as to run, and ``make signoff`` builds
the lane again from placement. The runner checks that an earlier stage's outputs are the ones that its
stamp records, not that its key is current, so the routing stages here ran while ``lane-place`` was so
listed.

Run 179ae00e again: the rows under the halos blocked
----------------------------------------------------

The core's M5 straps stop at the lower edge of each macro's halo, so the rail on that edge, the upper
rail of the row beneath, reaches no strap across the halo's width: under ``u_string_odd.u_ram`` (from x
95.85 um, halo edge at y 127.44 um) the VSS rail was fed from the strap at x 94.3 um alone, and the
static drop of the lane above peaked at a clock leaf buffer there. Commit c6a5957 makes the part of
that row under each halo a hard placement blockage in the lane's grid script, ending at the row's end
caps: four blockages, under ``u_fixed_odd.u_ram`` (x 1.19 to 11.60 um), ``u_string_even.u_ram`` (two,
around a tap) and ``u_string_odd.u_ram`` (x 95.85 to 106.27 um). The same netlist (synthesis gave the
same database, 179ae00e) was then taken from synthesis to its views by the stage runner, on the flow of
commit 00674b0 and, from the slew repair on, a83c69e:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - -41.67 ps setup at SS (TNS -8,410 ps)
   * - tree
     - +0.37 ps setup, +6.00 ps hold
   * - global routing
     - no overflow, 518,145 um; +1.07 ps setup after the repair, 49 hold buffers
   * - detailed routing
     - 24,740, 4,494, 3,836, 190, 25 and 0 violations, 1 h 29 min on eight threads, 405,246 um
   * - repair of routing violations
     - none to repair
   * - slew repair (``eco_slew.tcl``)
     - one net (``net8986``) had a pin at 288.22 ps at SS, over the stage's target of
       288 ps (90% of the 320 ps limit). Its detailed routing on three threads stopped with ``DRT-1231`` on
       ``u_program.u_stack.g_frame[0].below[3]``'s scan enable, a net the step had not touched. With the
       retry of commit a83c69e on eight threads, the router met the same error on two more scan enable
       pins in turn, the violations of its first pass grew from 201 to 1,327, and it was stopped after an
       hour. The stage was then run with ``ECO_SLEW_TARGET=300`` on the command line (recorded in its
       stamp), under which no net needs the repair
   * - threshold-voltage swaps and final
     - setup +8.4 ps at SS, hold +3.0 ps at FF by the final report
   * - abstract
     - passes; register clock arrival 253.0 ps on average (231.7 to 275.9 ps) at SS

The first whole ``signoff run signoff/volute_lane.toml --record`` on this lane, with the RTL and bench of
commit 1e935f8, passed 26 checks and failed ir only because its pending row had nothing left to fail
under it. With the row removed, the run was repeated: SIGNOFF PASS, 27 checks pass and 7 are not applicable; static drop 0.189% on
VDD and 0.227% on VSS (1.59 mV at ``lane_sram_clock_buffer_3``) against 0.3%, worst slew 0.2882 ns at SS
against 0.32 ns. runs/signoff.csv holds its figures:
setup +8.415 ps at SS, hold +3.026 ps, 8,838.5 um2 of cells, 402,700 um of wire, 44.83 mW, 54,624 logic
cells by sign-off's count. runs/volute_lane_179ae00e_final.png is now this run's final routing view,
reduced in size.

The lane's stages of this run were stamped by the stage runner. The slew repair's stamp records
``ECO_SLEW_TARGET=300``, which ``make signoff`` gives that stage alone (``STAGE_VARS_lane-eco-slew`` in
flow/signoff.mk, commit 146d5d0), so ``make signoff-stages`` lists every lane stage of this run as up
to date.

Run 179ae00e built again on an empty build folder
-------------------------------------------------

On a build machine with an empty build folder, the stage runner took the lane of commit c6a5957 from
synthesis to its views again (``lane-place`` to ``lane-abstract``, the stage variables of ``make
signoff``). Synthesis gave the same database (run name 179ae00e), and each stage read as above:
-41.67 ps at SS after placement; detailed routing 24,740, 4,494, 3,836, 190, 25 and 0 violations;
no routing violation to repair; setup +8.41 ps at SS and hold +3.03 ps at FF after the swaps; the
final report +8.4 ps setup at SS and +3.0 ps hold at FF; register clock arrival 253.0 ps on average
(231.7 to 275.9 ps) in the abstract. The chain took 5 h 6 min (15:01 to 20:07 UTC), detailed routing
2 h 53 min of it on eight threads, against 1 h 29 min on the machine of the runs above. The lane's whole
``signoff run`` was not repeated on this build.

On a second build machine with an empty build folder, the same chain (flow of commit 54f0fce, whose
stage keys leave out ``eco_repair.tcl`` at the lane) gave the same synthesis database (179ae00e) and
the same figures at every stage: detailed routing 24,740, 4,494, 3,836, 190, 25 and 0 violations in
1 h 27 min on eight threads, +8.4 ps setup at SS and +3.0 ps hold at FF by the final report, register
clock arrival 253.0 ps on average. The chain took 2 h 35 min (22:26 to 01:01 UTC). The lane's whole
``signoff run signoff/volute_lane.toml`` (four cores, not recorded) then gave SIGNOFF PASS: 28 checks
pass, 6 not applicable, setup +8.415 ps, hold +3.026 ps, the same figures as its record row.

Detailed routing again on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To find why the router of a repair stops with ``DRT-1231`` on pins that the repair did not touch, the
lane's ``5_2_route_eco.odb`` of this build (no routing violation) was routed again with nothing
changed, one iteration on three threads, in a folder of its own:

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - pin access computed again
     - ``DRT-1231`` at ``u_program.u_stack.g_frame[0].below[3]``'s scan enable at 30% of iteration 0
       (175 violations by then), the pin that stopped the slew repair at 288 ps
   * - the database's access points (``-no_pin_access``)
     - the same error on the same pin at 30%
   * - as above, that pin's net (``net9763``, 66 pins) unrouted first
     - ``DRT-1231`` at ``u_ingress.g_header[3].entry[79]``'s scan enable at 60% (320 violations)
   * - as above, the 307 nets on scan enable pins of ``SDFHx1`` unrouted first
     - no error; iteration 0 ended with 6,526 violations in 39 minutes

So the error needs no change to the database: it comes from routing a net that already has wires
again. The pin's only access point in the database lies at x 15.957 um, on its M1 at the east end of
the cell's M2 bar (``SDFHx1``'s SE, M2 from 0.211 to 1.229 um of the cell); the gcell line at x 15.960
um, where a tile of iteration 0 begins, leaves 32 nm of the pin's M1 and 11 nm of its M2 in the tile to
the east, which holds no access point of it. ``SDFHx1``'s D and SI pins also carry an M2 bar; the top's
repair of run 1fc4f302 stopped on a D pin (runs/top_routing.rst), whose cell was not read here. 4,708 signal pins of this database have their
access point 3 nm from a gcell line. Unrouting the nets of such pins beforehand cleared the error in
iteration 0 but left 6,526 violations, so it is not a mend; none is chosen yet.

On a third build machine with an empty build folder, the same chain (flow of commit 7d831a7, whose
change lies in a top stage) gave the same synthesis database (179ae00e) and the same figures at
every stage: +0.37 ps setup and +6.00 ps hold after the tree; detailed routing 24,740, 4,494, 3,836,
190, 25 and 0 violations; setup +8.41 ps at SS and hold +3.03 ps at FF after the swaps; the final
report +8.4 ps setup at SS and +3.0 ps hold at FF; register clock arrival 253.0 ps on average (231.7
to 275.9 ps) in the abstract. The chain took 5 h 30 min (16:26 to 21:56 UTC), detailed routing 3 h 19
min of it on eight threads, its first iteration 45 minutes, with a trial top's placement, tree and
global routing on four threads beside it. The lane's whole ``signoff run`` has not run on this build.
