Lane placement, first three runs
================================

The lane flow was run three times through placement on the lane RTL as it stood at each
start. The runs are named by the first digits of the synthesized database's checksum in
the flow's log (``1_synth`` line). Timing is at the slow corner with scan flops, clock
gates, 5% derates, 10% on the SRAMs, 35 ps setup uncertainty and ideal clocks, from
``estimate_parasitics -placement``. Figures that include SRAM arcs rest on their typical
views and are estimates.

First synthesis
---------------

The first full synthesis gave 72,209 cells (10,314 um2 with the macros), of which 11,151
were flops and about 6,300 ABC buffers. The stock floorplan repair, which runs with no
wires, then spent over six minutes near ``WNS -36 ps`` with 1,197 failing endpoints::

    [INFO RSZ-0094] Found 1197 endpoints with setup violations.
         710* |  0 | 176 | 0 | 0 | 81 | +0.0% | -38.808 | -4439.7 | -3588.2 | 1197 | u_program.position\[28\]$_SDFFE_PP0P_/D

The run was stopped. Timing-driven placement removes the buffers again, so the floorplan
now only removes them (``REMOVE_ABC_BUFFERS = 1``).

Run 404dee52
------------

The outline was sized from the netlist with the ABC buffers still in it, so the floorplan
check failed::

    check_floorplan: utilization at the floorplan 51.98% (cells, taps and macros over the core)
    check_floorplan: FAIL utilization at the floorplan is 51.98%, target 54.0% within 1.0

``outline.tcl`` now removes dead logic and the buffers before it measures. Placement
closed at ``WNS -298.1 ps``, the worst path running from ``u_program.phase[9]`` to
``u_program.u_stack.top_sum[9]`` through 36 cells. A ``repair_timing`` after detailed
placement, tried outside the flow, brought it to -109.6 ps in 17.7 minutes and raised the
SLVT share from 11.8% to 14.8%.

Run b130d041
------------

The RTL had changed in between. Every check passed on this run, in CI form (global
placement only) and after detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 404dee52
     - run b130d041
   * - cells after synthesis
     - not recorded
     - 48,124
   * - flops (all scan, 2 chains)
     - 10,478
     - 10,422 (2 x 5,211)
   * - core (um)
     - 104.598 x 162.270
     - 102.546 x 159.030 (1.55:1)
   * - utilization at the floorplan
     - 51.98%
     - 53.91%
   * - placed cells without taps and macros
     - 51,483
     - 48,564
   * - taps and end caps
     - 2,136
     - 2,088
   * - cell area without taps (um2)
     - 7,939
     - 7,720
   * - design area, utilization after placement
     - 9,476 um2, 56%
     - 9,256 um2, 57%
   * - SLVT share of the cells
     - 11.8%
     - 13.6%
   * - WNS, TNS at placement
     - -298.1 ps, -660.9 ns
     - -120.9 ps, -104.8 ns
   * - hold WNS at placement (ideal clocks)
     - -7.6 ps
     - -7.3 ps

The longest paths of run b130d041 at placement, by start and end register:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from
     - to
   * - -120.9
     - 11
     - ``in_data[*]`` (port, 400 ps outside)
     - ``u_ingress.expect_bytes[*]``
   * - -110.8
     - 32
     - ``u_window.offset[*]``
     - ``u_ingress.data_read[*]``
   * - -98.5
     - 6
     - ``u_window.offset[*]``
     - ``u_ingress.data_count[*]``
   * - -81.1
     - 384
     - ``u_window.offset[*]``
     - ``u_window.beat_bytes[*][*]``
   * - -77.4
     - 192
     - ``u_window.offset[*]``
     - ``u_columns.u_alloc.string_bytes[*]``
   * - -76.3
     - 500
     - ``u_window.offset[*]``
     - ``u_program.u_stack.g_frame[*].count[*]``

Run times on 4 threads: synthesis 4.4 minutes, floorplan 3.3, global placement 9.7,
repair_design 3.7, detailed placement 3.1. The CI form of the flow, with the global
placement's timing and routability passes left out, took 12 minutes 57 seconds from a
clean build folder, checks included.

Not checked in these runs: the early sign-off (``signoff run --early``), which needs the
lane's sign-off configuration, and any figure after the clock tree.

Clock tree and global routing of run b130d041
---------------------------------------------

The tree was built with BUFx12 (LVT), clock wires estimated on M5, and the SRAM clock
pins hung on the ungated register tree after it was built. The first attempt hung two
SRAMs on the nearest flop's clock net, which lay behind a clock gate
(``u_program.u_stack.g_frame[0].change_clk``), and was stopped. ``cts_post.tcl`` now
follows each candidate net back through buffers to ``core_clk`` and takes only ungated
ones. A second attempt, repairing every failing endpoint, stayed at ``WNS -33 ps`` for
over half an hour and was stopped; the flow now repairs the worst tenth
(``TNS_END_PERCENT = 10``).

In the third attempt the repair after the tree ended at ``WNS +0.145 ps`` on setup and
inserted 3,541 hold buffers (+8.6% area, hold margin 15 ps) in 52.6 minutes, most of it
hold repair. Read again in a separate session with the platform's clock wire estimate,
the same database gave:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
   * - setup WNS, TNS (slow)
     - -25.8 ps, -2.8 ns
   * - hold WNS, TNS (fast)
     - -6.75 ps, -40.9 ps
   * - clock latency, min to max
     - 162 to 387 ps
   * - skew (report_clock_latency)
     - 224 ps, the largest at the program SRAM, hung 30.6 um from its flop
   * - cells without taps and macros
     - 62,109
   * - SLVT share
     - 11.7%
   * - design area, utilization
     - 10,462 um2, 64%

Global routing stopped at pin access::

    [ERROR DRT-0073] No access point for u_string_even.u_ram/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_string_odd.u_ram/rdata_out[0] (fakeregfile_128x64).

Both are the turned (R90) string SRAMs, and the pin is the one nearest a corner of the
macro. Moving the macros so that their pins lie on M5 tracks, and turning them MXR90
instead, each gave the same error in a ``pin_access`` test on the floorplan. This is open;
no route, GDS or abstract exists yet.

Run 8fcc6deb
------------

Three changes to the lane RTL took the byte loop's neighbours out of it. The window now pops
the input FIFO whenever its prefetch register was empty at the start of the cycle, so the
FIFO's read pointer and level no longer wait on the loop. Two unreset copies of the offset
drive the byte rotations, where one register had driven about 54 loads a bit through three
buffers. A HEADER beat's size and skip are registered before the byte count is formed, and
the innermost array's frame fields are registers loaded on push and pop. The comparison run
placed the unchanged netlist of run b130d041 with the macro placement of the time.

.. list-table::
   :header-rows: 1

   * - figure
     - run b130d041, today's macro placement
     - run 8fcc6deb
   * - cells after synthesis
     - 52,379 (the RTL before the change, same flow)
     - 52,691
   * - WNS, TNS at placement
     - -110.5 ps, -28.7 ns
     - -23.5 ps, -0.41 ns
   * - hold WNS at placement (ideal clocks)
     - -4.3 ps
     - -2.9 ps
   * - design area, utilization after placement
     -
     - 9,589 um2, 56%
   * - SLVT share of the cells
     -
     - 15.7%

The worst paths left start at ``u_program.record_pending``, the compare for the last record of
a block, which feeds the block-end decision and then a three-buffer fanout into the window::

   -23.5    22 u_program.record_pending$_SDFF_PP0_ -> u_window.beat_mask[*][*]$_DFF_P_
   -20.1     2 u_program.record_pending$_SDFF_PP0_ -> u_window.offset_inverse[*]$_SDFF_PN1_
   -12.0     4 u_program.phase[*]$_DFF_P_ -> u_program_memory.u_ram/addr_in[*]

Registering the last-record flag a cycle ahead is the next fix. A synthesis-only estimate
(OpenSTA without wires) showed every internal path with more than 150 ps to spare while the
same paths missed by 80 to 110 ps after placement, so changes were judged by placed runs
only. The bench gives the same results as before the change (workload 3.9561).
