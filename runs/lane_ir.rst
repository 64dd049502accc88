Lane static IR drop and the M5 strap pitch
==========================================

Sign-off's static analysis of lane run 437cea2a (after its slew repair) puts the worst drop at
0.41% on VDD (2.90 mV at 0.7 V) and 0.38% on VSS (2.69 mV), against the lane's share of 0.3%. The
average drop is 0.03% (0.216 mV): the misses are local. The lowest voltages sit at single clock
buffers, the SRAM clock buffer ``lane_sram_clock_buffer_3`` (27 uW, at 48.0, 161.2 um) and the pair
``clkbuf_3_6_0_core_clk_regs`` and ``clkbuf_3_7_0_core_clk_regs`` (15 and 16 uW, side by side at
74.6, 122.3 um), both BUFx12.

Cause
-----

The lane's rails are 18 nm wide on M1 and M2 (about 70 and 46 ohm per um by the resistances that
sign-off gives the layers), and they reach the M5 straps only where a strap crosses them. At a
pitch of 5.4 um a cell can lie 2.7 um along its rail from the nearest strap of its net. The pair of
tree buffers lies 2.5 um from the VDD straps on either side (71.7 and 77.1 um). The SRAM clock
buffer lies beside the halo of ``u_string_even.u_ram``, where the core's strap at 44.7 um stops at
127.2 um, so its rail reaches a strap only to the east, at 50.1 um.

Grid study
----------

The grid of the routed database (``build/signoff/volute_lane/layout/final.odb``) was removed and
made again by ``flow/lane/pdn.tcl`` with the M5 pitch changed, and OpenROAD's static analysis
(``analyze_power_grid``) was run on it with the per-instance power, the layer resistances and the
M6 pin sources of sign-off's IR run of lane 437cea2a. The grid was made over the existing signal
routes, which it does not avoid, so these are estimates for choosing the grid and not a layout.
With the grid made again at the committed pitch, the analysis gave sign-off's figure again (VDD
0.41%, 2.90 mV, at the same buffer).

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - worst drop, VDD
     - worst drop, VSS
     - worst instance
   * - 5.4 um (lane run 437cea2a)
     - 0.41% (2.90 mV)
     - 0.38% by sign-off (not rerun here)
     - ``lane_sram_clock_buffer_3``
   * - 2.7 um
     - 0.29% (2.01 mV)
     - 0.26% (1.85 mV)
     - ``lane_sram_clock_buffer_4`` (VDD)
   * - 2.16 um
     - 0.18% (1.28 mV)
     - 0.23% (1.58 mV)
     - ``u_fixed_odd.u_ram`` (VDD), ``lane_sram_clock_buffer_3`` (VSS)
   * - 1.8 um
     - 0.18% (1.28 mV)
     - 0.20% (1.38 mV)
     - ``u_fixed_odd.u_ram`` (VDD)

At 2.7 um the margin to 0.3% is under 0.01 point on VDD. ``pdn.tcl`` now sets 2.16 um, which keeps
a quarter of the limit in hand on both nets with 2.5 times the straps of run 437cea2a. M5 carried
30% of its global routing resources in run 437cea2a, and M6 less than 2%. Each added strap brings a
via stack from M2 to M5 at every rail it crosses, so the lane's detailed routing, on M3 above all,
has yet to be seen with this grid: no lane has been placed or routed with it.

The lane on the new grid
------------------------

The lane's synthesized netlist of run 437cea2a (the same checksum) was placed again with the M5
straps 2.16 um apart, in a build folder of its own, and taken through its clock tree and global
routing (``make lane-synth lane-place lane-cts lane-grt``, at the lowest priority beside the top's
detailed routing):

.. list-table::
   :header-rows: 1

   * - stage
     - M5 straps 5.4 um apart (run 437cea2a)
     - M5 straps 2.16 um apart
   * - clock tree, setup and hold by the flow
     - +0.1 ps, +6.0 ps
     - +0.25 ps, +6.02 ps (775 hold buffers)
   * - global routing, overflow and wirelength
     - 0, 502,321 um
     - 0, 510,576 um
   * - global routing, M3 and M5 usage
     - 58.26% and 30.30%
     - 61.47% and 34.69%
   * - after the repair on the global routes, setup and hold by the flow
     - +0.4 ps, +6.0 ps
     - +2.0 ps, +6.06 ps
   * - instances at global routing
     - 56,730
     - 57,364

The added straps cost M3 and M5 3 to 4 points of their resources, and global routing still ends
without overflow.

Detailed routing and sign-off's drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same database was routed in detail on eight threads in 2 h 42 min: 24,237 violations after
iteration 0, then 3,969, 3,197, 167, 6 and 5 (run 437cea2a with the 5.4 um grid: 2 h 15 min to 3),
and the scripted repair left the 5, M5 and M6 spacings between three clock nets of
``u_ingress`` at (91.2, 71.1) um. A copy taken on without the slew repair (build folder lane-g2x:
threshold-voltage swaps, fill, GDS) read +3.23 ps setup at SS and +3.55 ps hold at FF by the flow,
with 14 pins over the slew limit at SS and 27 at FF, and went through sign-off's ``ir``, ``routing``,
``drc`` and ``lvs`` checks (``signoff run --only``, a copy of the configuration naming its files):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ir
     - VDD 0.183% (1.28 mV at ``u_fixed_odd.u_ram``), VSS 0.233% (1.63 mV at
       ``lane_sram_clock_buffer_3``), against 0.3%
   * - routing
     - 0 violations, 0 opens of 54,571 nets, 0 shorts, nothing above M6
   * - drc
     - passes on 38 of 187 windows
   * - lvs
     - passes, 0 shorts, 0 opens of 54,573 nets

Sign-off's drop matches the earlier analysis of the grid (0.18% and 0.23%). The slew repair on this
routed database (``lane-eco-slew``: nine buffers on four nets, and the five violations' nets routed
again) was still in its detailed routing at the end of the session, so this lane has had no whole
sign-off run yet.
