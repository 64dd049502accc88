Sign-off
========

Volute-RTX is signed off when one run of ``make signoff`` passes. That run builds the lane and the top
from the checkout to GDS, runs the installed `signoff` command on both levels, and then runs the
project's own scripts, which measure the targets of the specification that `signoff` does not measure.
Every sign-off run and script runs even when an earlier one fails, and the run fails at the end if any
part failed. When a flow stage fails, the parts after it are not run and are listed as failed, since
they would read an older run's layout.

Running it
----------

Include the rules from the top Makefile with ``include flow/signoff.mk`` and run::

    make signoff

You will find one log for each part, and a summary of every part's verdict, time and last line, in
``build/checks/signoff/``. The parts run in this order.

.. list-table:: parts of make signoff
   :header-rows: 1

   * - part
     - what it runs
   * - `lane-place`, `lane-cts`, `lane-grt`, `lane-droute`, `lane-eco`, `lane-eco-slew`,
       `lane-eco-timing`, `lane-fill`, `lane-final`
     - the lane flow to GDS, each stage from the database that the stage before saved: placement,
       clock tree, global routing, detailed routing stopped after a set number of iterations, the scripted repair of
       the violations left (``flow/common/eco_route.tcl``, no round by default), the slew repair on the
       routed database (``flow/common/eco_slew.tcl``), the timing repair on the routed database
       (``flow/common/eco_timing.tcl``) and fill. When the routing repair stops with an error, the
       detailed router's database goes on with its violations, and sign-off reports them. The slew
       repair gives each net with a pin over 90% of the slew limit by its extracted wires a second
       driver for its far loads, a copy of a buffer driver where it has one, legalizes only the new
       cells, and routes those nets, and the nets that routing violations name, again. The timing
       repair only swaps cells between the R, L and SL flavours, which share their size and pins, so
       no wire changes. It times one corner a session, as sign-off does: setup and slew at SS, then
       hold at FF with the setup room that the SS session wrote, then a check at SS that undoes the
       slower swaps on setup paths below the margin
   * - `lane-abstract`
     - the lane's LEF and Liberty views, one corner a session, with its netlist and SPEF
   * - `top-place`, `top-cts`, `top-grt`, `top-droute`, `top-eco`, `top-eco-slew`, `top-eco-timing`,
       `top-fill`, `top-final`
     - the top flow to GDS on those views. At the top, `top-eco-slew` runs a repair with buffering on the
       routed database (``flow/common/eco_repair.tcl``) in place of the slew repair, since the top's
       long nets came out much heavier once extracted than the global routes' estimate (setup -91.2 ps
       against -23.7 ps at SS on run 1fc4f302). It loads both corners with the parasitics extracted
       from the routed database, runs ``repair_design`` (20% below the slew and capacitance limits),
       ``repair_timing`` for setup (5 ps) and for hold (5 ps), legalizes only the new and resized cells,
       and routes again every net whose pins changed or whose cells moved, and the nets that routing
       violations name. It first takes the lane's obstructions from the lane's LEF, because the
       database keeps the lane master that the floorplan read, and routes again the nets whose wires
       lie on what the new obstructions add. Because its port budgets follow both corners, the
       one-corner swaps that follow judge the top's inputs as sign-off does
   * - `signoff-lane`, `signoff-rtx`
     - ``signoff run`` on ``signoff/volute_lane.toml`` and then on ``signoff/volute_rtx.toml``. The lane
       goes first, since the top's levels check reads the lane's run in ``build/signoff/volute_lane/``
   * - `check-flat-timing`, `check-slvt-lane`, `check-slvt-top`, `check-utilization`, `check-clock-skew`,
       `check-clock-slew`
     - the scripts below, in ``scripts/signoff/``
   * - `signoff-scan`, `signoff-xreset`, `signoff-powerdown`
     - the scan shift, four-state reset and power-down simulations, whose rules are in
       ``flow/signoff_sim.mk``. A part whose rule is missing fails

Each flow stage runs through ``flow/common/stage.py``, which runs it only when the content of its
inputs has changed since it last ended. ``flow/stages.toml`` names each stage's files; a level's first
stage also takes every file under the level's folders that no later stage names, except those that it
lists as read by the other level only (``eco_repair.tcl`` for the lane, ``eco_slew.tcl`` for the top).
A stage's key is a SHA-256 over those files, the outputs of the stages before it, the versions of
OpenROAD, Yosys and `signoff`, the flow's own scripts and the make variables given on the command line.
When a stage ends it writes the key and its outputs' SHA-256 to ``stamps/STAGE.json`` in the level's
build folder. A stage whose stamp holds the same key, and whose outputs still have the content recorded
there, is not run. Otherwise its stamp goes, placement first removes the results of synthesis,
floorplan and placement (the flow's own make decides by file dates), and the stage runs. A build folder
kept from an earlier checkout therefore resumes at the first stage whose inputs differ, and the top's
stages that take hours (global routing with its repairs, detailed routing) can end in separate runs of
``make signoff``. ``make signoff-stages`` lists each stage as up to date, to run, or waiting for an
earlier stage. In an empty build folder every stage is built.

The flat scripts read the netlists that `signoff` exported (``build/signoff/NAME/layout/final.v``) and
the parasitics that it extracted for each corner (``build/signoff/NAME/parasitics/SS.spef``, ``FF`` and
``TT``), so they time exactly the layout that `signoff` judged. The other scripts read the flows'
``6_final.odb``. You can run any part alone, for example ``make check-utilization``, once its inputs
exist. Each script also takes its inputs as arguments (``--help`` lists them), so you can point it at an
earlier stage while the final databases are not there yet.

Every script prints its progress and ends with one line that starts with PASS or FAIL and gives its
figure. It exits with a non-zero status on a miss. A missing tool, file, library or report line, a
session that crashes or runs past its time-out, and a line that can't be read all fail the script.

The scripts
-----------

.. list-table:: the project's own checks
   :header-rows: 1

   * - script
     - figure
     - limit
   * - ``flat_timing.py``
     - setup and hold WNS and TNS of the whole design, in each mode (`func`, `lanes_off`, `scan_shift`,
       each with the top's SDC of that mode) at SS and FF, and the worst slack of the paths that cross
       a lane's pins
     - 0 ns, against the clock uncertainty of the SDC (35 ps setup, 8 ps hold)
   * - ``slvt_share.py``
     - SLVT instances over all standard cells of one level's database
     - 25% at each level
   * - ``utilization.py``
     - utilization of the lane's core and of the L, and the channel widths between the lanes and from
       the lower lanes to the band
     - 12 um for each channel. The utilizations are figures only
   * - ``clock_skew.py``
     - clock insertion delay and spread at the registers and SRAMs of the top and of each lane, the
       lanes' own insertion delay behind their clock pin, and the skew across each lane's boundary, at
       SS, FF and TT in `func`
     - none binds (see below)
   * - ``clock_slew.py``
     - slew at every pin of every clock network (buffers, clock gates, muxes and clock pins), in each
       mode at SS, FF and TT
     - the SDC's ``set_max_transition -clock_path``, where a mode's SDC sets one

Flat timing
~~~~~~~~~~~

Each mode and corner is timed in its own ``sta`` session. The session reads the kit's Liberty views of
that corner and every SRAM's typical view, links the top's netlist with the lane's netlist behind each of
`u_lane0` to `u_lane3`, reads the top's SPEF and then the lane's SPEF once for each copy with
``read_spef -path``, and sources the top's SDC of the mode with the clocks propagated. Two things are added to
what the SDC says, and the session prints both:

* The lane's SRAMs get the same 10% derate that the lane's own SDC gives them, because the top's SDC
  names only the top's SRAMs.
* The mean clock arrival that sets the reference pin of every port budget is taken over the top's own
  registers, as in the top's own sign-off, where the lanes are blocks. The lanes' registers sit deeper in
  the tree and would otherwise move the reference later.

The sequential Liberty files are read from a copy in the work folder in which the clock gate's arc has no
``when`` condition. OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, and
`scan_shift` holds `scan_en` at 1, so without the copy every gated register would go untimed there.

At 307,000 leaf instances a session takes 15 to 26 minutes and about 7 GB, so each script runs two
sessions at a time (``--jobs``), each on one thread. On the development database the six sessions of
``flat_timing.py`` took 65 minutes, one session of ``clock_slew.py`` 8 to 10 minutes and one of
``clock_skew.py`` 23 minutes, which puts the three flat scripts at about two and a half hours of
``make signoff``.

The top's SPEF must be read before the lanes' copies. OpenSTA joins a lane's port net to the top's
net at the lane's pin only when the top's network exists already, and a top net read afterwards
replaces the lane's part. Read the other way round, every one of the 1,167 nets across the lane
boundary of the development database (see Seen to fail) lost its wire: the lane output that drives
`out_valid` of `u_lane0` saw 0.45 fF (the clamp's pin) where the two SPEFs hold 3.67 fF of wire. The session
therefore fails when any driver with loads is unannotated, or when its network misses a load. Only the
clock tree's dummy loads, which drive nothing, may stay unannotated.

SLVT share
~~~~~~~~~~

The count covers every standard cell of the level's own database: logic, flops, clock gates, the clock
tree, buffers, and tie cells. Taps (CORE WELLTAP), fill and decap (CORE SPACER) are left out, and so are
the SRAMs and, at the top, the four lanes, whose cells count at the lane's level. A cell whose name
carries no known flavor fails the script.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's utilization is its standard cells (taps in, fill and decap out) and macros over its core. The
L's utilization is the top's cells, its SRAMs and the four lane outlines over the area of the L's core
polygon, not over its bounding box as `signoff` counts it. The script also gives the top's own logic over
the L less the lanes. Channels are measured between the outlines of neighbouring lanes, across and up,
and from each lane that has no lane below it to the band, whose upper edge is the L's inner corner. The
gap from the lane column to the notch is printed but not judged, since the notch holds no partition of
this design.

Clock skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script reads the late arrival of the rising edge at the clock pin of every edge-triggered register
and SRAM, grouped by level (the top, or the lane that holds it), by clock and by kind (registers or
SRAMs), and prints the least, mean and greatest arrival and their spread. The lane's own insertion
delay is the mean at its registers less the arrival at its `core_clk` pin. Across the boundary it
takes every register-to-register path through a lane's input pins or output pins and gives the capture
register's arrival less the launch register's.

No limit binds these figures. The SDCs set the clock uncertainty, which is not a skew budget, and no
latency or skew limit. The plan shares each lane link's cycle between the levels from the mean clock
arrival at each level, so a boundary skew shows directly as slack on the link paths, which flat timing
judges. `signoff` itself holds the port registers of each level near that level's mean arrival.

Clock-path slew
~~~~~~~~~~~~~~~

The session records every ``set_max_transition`` that the SDC makes on a clock (with ``-clock_path``,
or without ``-data_path``), then reads the slew at every pin that the timer puts in a clock network and
compares it with the limit of that pin's clock. The worst pin of each tree (the top's and each lane's) is
printed for every clock, and up to 20 pins over their limit. When no mode's SDC sets such a limit, the
script reports the worst slews and ends with PASS and N/A, because the requirement binds only where the
SDC limits clock-path slew.

Seen to fail
------------

Each script was run on a bad input and failed. The development database named below is the top's
placement of top run 5 with a clock tree built outside the flow (stock settings, no timing repair) and
parasitics estimated from placement, read with the lane's clock-tree database of run b130d041. It served
only to exercise the scripts.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - what it printed
   * - ``slvt_share.py``
     - the lane's clock-tree database with the limit lowered to 5% (``--limit-pct 5``)
     - ``FAIL slvt_share: volute_lane: 11.74% SLVT (7289 of 62109 cells), limit 5%``
   * - ``slvt_share.py``
     - a database that does not exist
     - ``FAIL slvt_share: volute_lane: no file build/checks/dev/nothing.odb``
   * - ``utilization.py``
     - the lane's database given as the top
     - ``utilization: FAIL top: the die has 4 corners and 0 inner corners, an L has 6 and 1``, then
       ``FAIL utilization: the top is no L``
   * - ``utilization.py``
     - the channel limit lowered to 11 um (``--max-channel-um 11``)
     - ``utilization: FAIL u_lane2 to the lane north of it: 11.880 um, over 11 um`` and three more, then
       ``FAIL utilization: lane 64.2%, L 84.1% (42.6% top logic), widest channel 11.880 um of 11 um``
   * - ``flat_timing.py``
     - the top's netlist given as the lane's too
     - ``flat: error: flat: u_lane0 is empty; the lane's netlist did not link behind it``, then
       ``FAIL flat_timing: no figures``
   * - ``flat_timing.py``
     - a lane netlist that does not exist
     - ``flat_timing: FAIL no file build/checks/dev/nothing.v``, then ``FAIL flat_timing: inputs missing``
   * - ``flat_timing.py``
     - the development database in all three modes at SS and FF
     - ``flat_timing: FAIL func SS: setup WNS -0.3502 ns, TNS -138.0509 ns, 4348 endpoints below 0 ns``
       and eight more such lines, then ``FAIL flat_timing: setup WNS -0.3502 ns (func SS), hold WNS
       -0.3597 ns (func SS), limit 0 ns``
   * - ``clock_skew.py``
     - the default SPEF paths under ``build/signoff/``, which no run has written yet
     - ``clock_skew: FAIL no file build/signoff/volute_rtx/parasitics/SS.spef`` (and FF, TT), then
       ``FAIL clock_skew: inputs missing``
   * - ``clock_slew.py``
     - the top's functional SDC with ``set_max_transition -clock_path 20 [all_clocks]`` added, on the
       development database at SS
     - ``clock_slew: FAIL func SS: 20932 clock pins over their limit``, then
       ``FAIL clock_slew: worst 213.47 ps against 20 ps (u_lane0 core_clk, func SS)``

Results
-------

Only the lane has been routed (runs cf80a464 and 437cea2a), and only ``slvt_share.py`` has run on a
final database: 14.87% SLVT (8,138 of 54,731 cells) on run cf80a464 and 16.56% (9,007 of 54,382) on run
437cea2a after its threshold-voltage swaps, PASS. The other scripts need the top's
final database. The ODB scripts were also run on earlier databases of the flows. The flat scripts were run on the development database only, whose clock
tree was never repaired, so their figures say nothing about the design and serve to show that the
scripts read, time and report it.

.. list-table:: figures on the flows' databases
   :header-rows: 1

   * - script
     - database
     - figure
   * - ``slvt_share.py``
     - lane, clock tree, 51,674 cells (synthesis b130d041, second placement)
     - 13.94% SLVT (7,205 cells), PASS
   * - ``slvt_share.py``
     - lane run b130d041, clock tree, 62,109 cells
     - 11.74% SLVT (7,289 cells), PASS
   * - ``slvt_share.py``
     - top, placement, 37,882 cells (after top run 5)
     - 12.83% SLVT (4,862 cells), PASS
   * - ``slvt_share.py``
     - top run 5, placement, 42,374 cells
     - 10.56% SLVT (4,473 cells), PASS
   * - ``utilization.py``
     - the lane of 51,674 cells and the top of 37,882 cells
     - lane 59.7% (cells and macros over a 102.55 x 159.03 um core), L 83.4% of its 94,156 um2 core
       (58.4% over the bounding box), top logic 41.3% of the L less the lanes, channels 11.934 um
       across, 11.880 um up and 0.540 um to the band, PASS
   * - ``utilization.py``
     - lane run b130d041 and top run 5
     - lane 64.2%, L 84.1%, top logic 42.6%, channels 11.610, 11.880 and 0.540 um, PASS

.. list-table:: figures on the development database (SS unless named)
   :header-rows: 1

   * - script
     - figure
   * - ``flat_timing.py``
     - setup WNS -0.350 ns in `func` and -0.188 ns in `lanes_off` at SS, +0.157 ns at FF; hold WNS -0.360
       ns at SS and -0.259 ns at FF, mostly scan paths with no hold repair; across the lane boundary
       setup -0.160 ns and hold -0.285 ns at SS. FAIL, 65 minutes for six sessions
   * - ``clock_skew.py``
     - insertion delay at the top's `core_clk` registers 620 to 1,089 ps (mean 839 ps), at `apb_clk`
       registers 209 to 220 ps. Each lane's registers spread over 44 ps, and 287 to 319 ps of their mean
       delay lies behind the lane's clock pin. Capture less launch arrival across the boundary ranges from
       -335 to 337 ps. PASS (figures only), 22.5 minutes for one corner
   * - ``clock_slew.py``
     - ``PASS clock_slew: N/A, no mode's SDC sets set_max_transition -clock_path``, in 9.8 minutes for
       `func`. The worst slew is 213 ps, at the clock pin of each lane's program SRAM in the lane tree of
       run b130d041. The lane's newer tree, read alone at TT, gives at most 32 ps at its SRAM clock pins

.. list-table:: simulations on the current netlists (lane 861336ff after its tree, top f8ae468f placed)
   :header-rows: 1

   * - part
     - figure
   * - `signoff-scan`
     - ``SCAN SHIFT PASS lane: 2 of 2 chains, 10985 flops`` and ``SCAN SHIFT PASS top: 11 of 11 chains,
       55296 flops, 4 passes``
   * - `signoff-xreset`
     - ``XRESET PASS: 39 control outputs known after reset in 3 of 3 orders``
   * - `signoff-powerdown`
     - ``POWERDOWN FAIL: 1931 misses``. After the reload, when traffic starts (cycle 2130), the merger's
       lane capture registers go unknown, then `wr_valid` and `wr_last`, and no line arrives. The lanes'
       outputs carry unknowns from registers that are not reset

The lane netlist was written by an earlier version of the tree script, whose SRAM clock buffers shared
their nets' names. Icarus rejects that, so the five buffers were renamed in the written netlist before
these runs. The script now names them apart.

.. list-table:: simulations on the final lane of run 437cea2a and the top's tree database of run 1fc4f302
   :header-rows: 1

   * - part
     - tree built before the scan order fix
     - tree built again with it
   * - `signoff-scan`
     - ``SCAN SHIFT PASS lane: 2 of 2 chains, 11002 flops, 1 passes`` and ``SCAN SHIFT PASS top: 11 of
       11 chains, 55368 flops, 4 passes``
     - the same two lines
   * - `signoff-xreset`
     - ``XRESET FAIL: 3 of 3 reset orders leave a control output unknown`` (``XRESET MISS ID reads
       56545821 with apb_pslverr 0`` in each order)
     - ``XRESET PASS: 39 control outputs known after reset in 3 of 3 orders``
   * - `signoff-powerdown`
     - ``POWERDOWN FAIL: 1 misses`` (``STATE reads 000001ef after the power-up``), with 473 of 473
       lines right
     - ``POWERDOWN PASS: 473 of 473 lines and 24 of 24 status lines match the model after the reload,
       no top output or top flop went unknown``

The failures in the first column came from the design, not from the scripts. The top's scan
re-chaining had moved the read path of `apb_prdata[4]` with the end of scan chain 10
(runs/top_routing.rst), and the reset and power-down simulations were the checks that showed it.

The ``XRESET`` figures in both tables, the "3 of 3 orders" among them, came from the reset simulation as it
stood then, whose core-first order overlapped the two resets (`apb_rst_n` was asserted before `core_rst_n`
was released). That order no longer applies. The core-first order now applies `core_rst_n` alone and then
`apb_rst_n`, so that it checks on the netlists that a core reset alone leaves no access in the APB crossing.
Both tables' netlists predate the present RTL of the crossing. On the placed netlist of a trial top of
commit 37f2fde, whose crossing is the present one, with the final netlist of lane run 179ae00e, the reset
simulation gave ``XRESET PASS: 39 control outputs known after reset in 3 of 3 orders``, the core-first
order among them, and the power-down simulation ``POWERDOWN PASS: 473 of 473 lines and 24 of 24 status
lines``. The merger has changed since that commit, and neither simulation has run on a final netlist of
the present RTL.
