Lane clock tree and global routing
==================================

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

Not yet done: detailed routing (started 14:52), fill, GDS, the views for the top and the
lane's whole sign-off run. The picture runs/volute_lane_route.png is this run at global
routing (grey: SRAMs, blue: logic, orange: flops).
