Volute-RTX design review
========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it
and recomputing its budgets. Each fault below was shown with a failing case, and the plan and the
*Volute-RTX interface* were then fixed. The runs named are the testbench runs (``+test=`` followed by the
name) and the flow and sign-off runs. The testbench is being written alongside the design, so a run marked
"defined" has a name and a purpose but no result yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - After power-good, the schema reload waits on `in_ready`, but the clamp still holds it at 0, so the
       reload never ends. Sending without `in_ready` overflows the lane FIFO, because the schema SRAM takes one
       instruction a cycle (256 cycles), and the lane then runs a stale prefetched word 0.
     - high
     - `rtx_power` holds `lane_rst_n` for 16 cycles, opens the clamps, releases the reset, reloads under
       valid/ready, waits for every lane's reload done, and only then lowers `pm_ack` and starts ingest. The
       lane starts its next block at address 0.
     - ``power`` (a power cycle in mid-traffic, then a block whose first instruction differs from the old
       page), ``reset_min``, and the four-state power-down simulation on the final netlist
     - fix in the specification; runs defined; four-state simulation not yet written
   * - R2
     - A nullable string column needs three buffers (bitmap, offsets and bytes), but each column had two areas
       and the descriptor table had no entry left for a third.
     - high
     - Buffer slots: `LANE_COLUMNS` slots of 128 bytes in each SRAM pair, assigned by the schema program, and
       descriptors indexed by lane and slot (4 x 32).
     - ``mixed`` and ``nullable`` (nullable strings, nullable ints and a nested list in one record, checked
       by the model)
     - fix in the specification; runs defined
   * - R3
     - A 16-byte string chunk that starts at byte 20 of an area writes words 2, 3 and 4, and words 2 and 4
       share a write port, so a string cannot stream at 16 bytes a cycle at every alignment.
     - high
     - The string pair is interleaved by word behind a carry register, so every write is an aligned pair of
       words. The carry is written with its mask at the end of a line or block.
     - ``strings`` (every length from 0 to 40 at every alignment, the rate compared with 1 + ceil(*L*/16))
     - fix in the specification; run defined
   * - R4
     - Full-range int32 values are mostly 5-byte varints, so four lanes need 20 bytes a cycle, but one 16-byte
       link at a time holds the block to 3.16 fields a cycle.
     - high
     - `rtx_ingest` runs two links at once from a 12-beat buffer. The lane FIFO (32 beats) is derived at 5
       bytes a field, and the workload uses full-range int32.
     - ``workload`` (`FIGURE fields_per_cycle`, goal `bench_fields_per_cycle` at least 3.95)
     - fix in the specification; run defined
   * - R5
     - A nullable int (``02 D8 04``) takes three cycles, one for the branch index, one for a fetch that depends
       on it, and one for the value, so nullable records run at a third of the rate.
     - medium
     - One nullable instruction reads the branch byte and the value in the same cycle. Other unions and the
       end of an array cost stated cycles, and record and block boundaries cost none.
     - ``nullable`` (its rate printed and compared with the Lane rates table)
     - fix in the specification; run defined
   * - R6
     - At idle or power-down, partly filled lines are never sent, so records already counted are lost with the
       rail and the buffers no longer line up after power-up.
     - high
     - Every block sends its partial lines with a byte count and then its status beat. The top writes them with
       `wr_strb`, and `pm_ack` waits for the last line on `wr_*`. Since every block is its own batch, no partial
       line is left in a lane when it goes down.
     - ``power`` (`pm_req` right after a block that leaves every slot partly filled, every record on `wr_*`
       before `pm_ack`)
     - fix in the specification; run defined
   * - R7
     - Several errors had no defined exit. A bad sync marker is found only after the lane has the block, a
       length past the block runs the window into the next block, overlong varints, a 17th push and unknown
       opcodes were undefined, and a descriptor had no end.
     - high
     - The trailer carries the ingest error. The lane counts bytes and records, ends the block in error and
       drops its beats up to the TRAILER, and the status carries an error code. A descriptor holds the lines
       left, and a line past the end is held and raises `irq`.
     - ``errors`` (one case for each error class, each followed by a good block), ``stress``
     - fix in the specification; runs defined
   * - R8
     - An APB write to a descriptor between a line's look-up and its update is overwritten by the update, and
       at the merger's peak rate APB gets no cycle on the descriptor port.
     - medium
     - The APB write wins over an update in flight to the same entry, and the port keeps a cycle for APB.
     - ``descriptors`` (descriptors rewritten under full traffic, each line's address checked by the model),
       ``stress``
     - fix in the specification; runs defined
   * - R9
     - In scan shift the clamp-enable register is a scan flop, so the lane chains reach `scan_out` through
       clamps that close on shifted bits.
     - medium
     - The clamps are open while `scan_mode` is 1, the clamp-enable register stays out of the chains, scan runs
       with the rail on, and a core reset follows every scan session.
     - scan shift simulation through every chain with the clamp-enable register loaded both ways;
       ``reset_core`` (a core reset from an arbitrary state)
     - fix in the specification; ``reset_core`` defined; scan shift simulation not yet written
   * - R10
     - With about 21 bump sites, each VDD_LANE bump carries several times the current of a dense array
       (estimated at 2.9 to 4% of drop against a 1.8% share), and the lane's 0.6% share is three times what a
       lane fed at its M6 straps drops.
     - high
     - The 2.4% at the workload's power is split as 2.1% for the top's grid and 0.3% inside a lane. Bumps go
       to the rails by the current beneath, feed points are spread over each pad, M8 and M9 straps are wide
       and M7 is dense over the lanes.
     - the `signoff` ir check at both levels, on the activity of the workload run's mixed-record phase; an
       early IR estimate on the first placed top, recorded in runs/
     - fix in the plan and the limits; not yet run
   * - R11
     - 5,000 um2 of cells and macros in an 80 x 124 um lane is 50.4%, not the 54% starting utilization.
     - low
     - The lane is 77 x 120 um, computed again from each synthesis, and the lanes sit against 12 um channels.
     - floorplan check in CI (54% and at most 1.6:1 for each lane)
     - fix in the plan; check not yet written

The runs ``reset_core``, ``reset_apb`` and ``reset_min`` also cover the reset rules of the *Volute-RTX
interface* (section Resets), which no finding raised.

Later review
------------

A later review of the plan found the cases below. Most of them concern the rule that every block is its own
Arrow batch.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - A block's status line leaves while its last partial lines are still in the lane, so the host reads a
       status ahead of the data it describes.
     - high
     - Every block is its own batch and sends all its partial lines before its status. The lane FIFO depth
       (32 beats) and the workload's block size (16 records) were chosen by counting the write-stream beats
       this costs.
     - ``workload``, ``power``
     - fix in the specification; runs defined
   * - B2
     - A block that ends in error leaves its slots part-way through a line, which shifts the columns of every
       later good block in that lane.
     - high
     - The same rule. The next block starts a new batch, so only the block in error is affected.
     - ``errors``
     - fix in the specification; run defined
   * - B3
     - After a flush at power-down, validity bits and string offsets carry on in the same buffers from where
       they stopped, although the lanes have lost their state.
     - high
     - No batch spans a power-down. Every batch starts on a new line with bitmaps at bit 0 and offsets at 0,
       and descriptors advance by whole lines.
     - ``power``
     - fix in the specification; run defined
   * - B4
     - A power-down request that arrives as a block's first beats are accepted destroys that block.
     - high
     - Ingest stops only between packets, and `rtx_power` waits until every lane is idle and the write stream
       has drained.
     - ``power`` (`pm_req` raised while a block's first beats are accepted)
     - fix in the specification; run defined
   * - B5
     - A 64-bit descriptor rewritten by two 32-bit APB writes is used by a line between them, half old and half
       new, and the line goes to an address that software never wrote.
     - high
     - The low word goes to a holding register, and the high-word write commits all 64 bits in one access. The
       APB write wins over a line update to the same entry.
     - ``descriptors``
     - fix in the specification; run defined
   * - B6
     - A second register on `in_ready` in the top makes the top's view of `in_ready` one cycle late, so beats
       are lost or sent twice.
     - high
     - `in_ready` is registered only at the lane's pin and used by the top after its clamp. A two-entry buffer
       at the link source keeps that path short.
     - every run; the lane's port budgets in timing
     - fix in the specification; runs defined; timing not yet run

Review of the changed plan
--------------------------

The plan changed after those reviews: every block became its own batch, the lane FIFO grew to 32 beats, and
the schema program, the holding register and the ingest stop rule were defined. A review of the changed plan,
by reading and arithmetic with a small cycle model of ingest, found the cases below. The status column says
where the fix stands in this trial netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - A block that ends in error mid-record leaves some slots one line longer than the record count implies,
       so the host cannot find where the lane's next batch starts in those slots.
     - high
     - The status line carries the lines that the block wrote to each of the 32 slots, as 12-bit counts.
     - ``errors``, every run's status check
     - in the specification, model and bench; the RTL sends the counts
   * - C2
     - A short packet accepted just before a power-down or reload is still in the top's buffers while every lane
       reports idle, so the clamps close on it.
     - high
     - Power-down and reload wait until every accepted block's status line has left the write stream.
     - ``power``, ``workload`` (reload between phases)
     - in the specification and RTL; runs pass
   * - C3
     - An ARRAY that opens no frame never applies its own `close`, and `close` counts above 1 could be encoded
       two ways that decode differently.
     - high
     - Such an ARRAY applies its `close` at once; `close` is 0 or 1; execution after a pop is stated; the skipped
       body's bubble is in the rate table.
     - ``mixed``, ``edges``
     - in the specification and model
   * - C4
     - The top sees `out_last` a cycle late, so it can take the next beat without a grant.
     - high
     - The top keeps a skid for each lane and drives `out_ready` so that no beat moves unseen.
     - every run (line and status checks), the merger's assertions
     - in the RTL
   * - C5
     - Blocks of 16 nullable int32 records send 17 lines a lane, more than the write stream and the
       descriptor port carry.
     - medium
     - A line of at most 32 bytes leaves as one beat. The output-side limit is stated, and ``nullable`` is
       judged against it.
     - ``nullable``
     - in the specification, RTL and bench (see D1)
   * - C6
     - Validity bits and values can need two writes on one column SRAM port in a cycle, and the bits past a
       bitmap's row count are undefined.
     - medium
     - Bitmaps are gathered before they are written, and their unused bits are 0.
     - ``nullable``, ``mixed``, the four-state reset check
     - in the specification and RTL
   * - C7
     - A held line either breaks the served-within-four-grants property or fills staging.
     - medium
     - A lane whose next line is held does not request, and the top keeps at most one held line a lane.
     - ``descriptors``
     - in the specification
   * - C8
     - A loss of `pm_pgood` in mid-line leaves half a line in the top, which the next power-up completes with
       wrong beats.
     - medium
     - A line that is only partly in the top is dropped.
     - ``power``
     - in the specification, RTL and bench
   * - C9
     - The lane's input and output port budgets and the top's share of each link cycle add to more than the
       period less the uncertainty.
     - medium
     - Share the link cycle again once the lane's and the top's placed paths are known.
     - flat timing (not yet run)
     - open
   * - C10
     - An APB access during a long core reset hangs, since no core reset state reaches `apb_clk`.
     - medium
     - The core's reset state is synchronized into `apb_clk`, and such an access ends with `apb_pslverr`.
     - ``reset_core``, ``reset_min``
     - in the specification, RTL and bench

Review of the write path
------------------------

The write path was redesigned after the ``nullable`` run missed its bound. The cases below were found by
tracing that run cycle by cycle and by reading the new path against the collision rules of the *Volute-RTX
interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Blocks of 16 nullable int32 records ran at 2.56 cycles a column line against 2, since status lines took
       descriptor port slots and the merger held one line a lane until its descriptor decision, about 9
       cycles, so that no whole line waited when the port was free.
     - high
     - Lines are copied into staging word by word as their beats arrive, each lane keeps two staged lines for
       look-up, and status lines use their own registers in any cycle.
     - ``nullable`` (2,284 cycles against its limit of 2,295)
     - in the specification, RTL and bench
   * - D2
     - With two look-ups of one lane in flight, a second look-up of the same slot reads the descriptor before
       the first line's update, so two lines get one address.
     - high
     - The second look-up of a slot takes the entry from the first line's write-back in stage D.
     - every run (each line's address against the model)
     - in the RTL
   * - D3
     - When a lane's first look-up is held, its second look-up, already in flight, would let a later line of
       the lane leave first.
     - high
     - The second look-up is cancelled and done again after the held line has left.
     - ``descriptors`` holds a line of lane 0 with the lane's later lines behind it and checks their order
       and addresses; the bench cannot see whether a second look-up was in flight at the hold
     - in the RTL and bench
   * - D4
     - A status line whose counts are taken while earlier lines of its lane are still in staging reports too
       few lines.
     - medium
     - A column line is counted when its word 0 is staged, and a status line copies its lane's counts into
       its words and clears them with its word 1, so every line staged ahead of it is counted.
     - every run (status line counts against the model)
     - in the RTL

Unknowns after power-down and reset
-----------------------------------

The power-down four-state simulation (``make signoff-powerdown``) drives every lane register and memory
word unknown while VDD_LANE is off, reloads the lanes and runs traffic. Its first runs on the netlists of
lane run 861336ff and top run f8ae468f failed, and the cases below were traced net by net from its
waveforms. None is a fault in silicon, where every register holds 0 or 1, but each leaves a top flop or
output unknown, which the requirement's power-domain test does not allow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The lane's copy of the innermost array (address, target, slot, closes, items) is loaded only by an
       array push or pop. After the reload it is unknown, and an empty array field's refetch reaches it
       through two reconverging gate paths, so the fetch address and then ``out_valid`` of lane 3 go unknown.
     - medium
     - The copy is reset.
     - power-down simulation
     - in the RTL (commit 748ed97)
   * - E2
     - A line's first word is staged in the memory opposite the entry at the staging read index, which may
       not have been written since reset, so the staging memories' write enables go unknown.
     - medium
     - Each staging entry keeps its bank bit in a register with reset.
     - power-down simulation
     - in the RTL (commit 748ed97)
   * - E3
     - The merger copies a line's upper beats whatever its length, so a line of 34 to 47 bytes carries a beat
       register that was never loaded into the unstrobed bytes of ``wr_data``. The merger's staging bank is
       loaded from a lane that has built no two-word line.
     - low
     - Beats past the line's length are copied as zero, and the bank is known when the lane is not building.
     - power-down simulation
     - in the RTL (commit bda0064)

Faults found by the testbench
-----------------------------

The case below was found by a testbench run on the frozen RTL, and the fix changed the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - A packet cut inside its payload sends its last DATA beat with `in_bytes` below 16, and the lane did not
       read `in_bytes`. It took the beat as full up to the payload size of the HEADER and decoded bytes past
       `s_axis_tkeep`. The first packet of ``short`` (4 bytes, 1 of its 99 payload bytes) got 2 records and
       13 bytes decoded instead of 0 and 0, 9 of the 16 packets cut inside their payload got wrong status
       lines, and 5 status lines never arrived.
     - high
     - `lane_ingress` compares `in_bytes` of each DATA beat with the bytes still expected. A beat that holds
       fewer goes into the queue ending at `in_bytes`, as the block's last beat and starved, and its TRAILER
       adds no terminator, so the lane ends the block there with `LENGTH`. The top was right and is
       unchanged.
     - ``short`` (24 cut packets, each followed by a good block), now a sign-off run
     - in the RTL; ``short`` and the other eleven runs pass at both levels; the lane's layout is not yet
       rebuilt
