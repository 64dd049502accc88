Verification
============

Volute-RTX is tested at its ports by one self-checking testbench, `volute_rtx_tb`
(``tb/volute_rtx_tb.sv`` with ``tb/volute_rtx_tb_pkg.sv``). The bench was written from the
interface document and the plan, not from the RTL. It instantiates the design once, as `dut`, with no
parameter override, and it never looks inside it. The expected results come from the reference model,
through the case files that ``tests/gen_cases.py`` writes into ``tests/cases/`` (see the reference
model guide).

The bench
---------

Every run loads one or more case folders with ``$readmemh`` and programs the block over APB the way
software would: the schema program into the master schema store, the sync marker, a column descriptor
for every lane and used slot, the four status descriptors, `IRQ_ENABLE`, and last `CTRL.ENABLE` with
`pm_pgood` at 1 and `pm_req` at 0. The bench then sends the case's packets on `s_axis_*`, with random
gaps in some runs, drives `wr_ready` with random stalls in some runs, and checks every beat that leaves
on `wr_*`.

The bench places each buffer at an address that it can decode again. In 64-byte units, `NEXT` holds the
descriptor entry in bits 31:24 and a version number in bits 41:32 and 23:20. Each time the bench writes
an entry it takes a new version, so a line at a half-written descriptor (new low word and old high word,
or the reverse) points at no buffer and is reported. The status descriptors are entries 128 to 131 of
the same scheme. The slots that a case does not use get `LEFT` equal to 0 and a `NEXT` whose bits 41:32
are all ones, so a stray line would be held and show in `IRQ_STATUS`. These entries share one low word:
the bench writes it once and then only the high word of each entry, which relies on the holding
register keeping its value from one high-word write to the next.

.. list-table:: checks on the write stream
   :header-rows: 1

   * - check
     - rule
   * - line shape
     - a line of at most 32 bytes is one beat with `wr_last`, a longer line two beats in a row, the first
       without `wr_last` and the second at the address plus 32 with it. The first beat is 64-byte aligned
   * - hold
     - `wr_addr`, `wr_data`, `wr_strb` and `wr_last` do not change while `wr_valid` is 1 and `wr_ready` is 0
   * - address
     - line *k* of a buffer goes to `NEXT` + *k*. After the bench rewrites an entry, the next line may still
       take the old `NEXT` + *k* (it read the entry first), and every later line follows the new `NEXT`.
       No line is written past the `LEFT` that the bench gave
   * - contents
     - the strobes are exactly the line's byte count, and every strobed byte equals the model's
   * - order
     - the lines of each lane and slot arrive in the model's order, no line of a block arrives after that
       block's status line, and every expected line arrives
   * - status line
     - two beats with all 64 strobes set: the model's 16-byte status, then for each slot *s* in bits
       12\ *s*\ +139 to 12\ *s*\ +128 the number of that block's lines in slot *s* in ``lines.hex``, modulo
       4096. It is written only after at least the number of its lane's lines that the model gives
       (`lines_before`)
   * - starvation
     - a lane with an accepted block still open writes something at least every 4,000 cycles while other
       lanes are writing

Other checks run beside the traffic. While `core_rst_n` is low (from the second clock edge on), the bench
requires `s_axis_tready` and `wr_valid` at 0 and `pm_ack` at 1. While `apb_rst_n` is low (from the second
edge on), it requires `apb_pready`, `apb_pslverr` and `irq` at 0. `pm_ack` at 1 never comes with
`s_axis_tready` or `wr_valid` at 1, except after `pm_pgood` falls, while the rest of the packet in
progress is taken and the whole lines in the top leave. `irq` at 1 is an error whenever the run expects
no held line and no block error. Every APB access must end within 16 wait states, and a read that gets
`apb_pslverr` must return 0. At the end of a case the bench reads `STATE` (all lanes idle, lanes up,
`pm_ack` 0), `BLOCKS`, `IRQ_STATUS` and `HELD`.

Every run starts with the same register checks: `ID`, `apb_pslverr` for writes to `ID`, `STATE`,
`BLOCKS` and `HELD` and for accesses to unlisted addresses, a write and read-back of `IRQ_ENABLE`, and
`BLOCKS` at 0. Two descriptor entries (126 and 127) then test the holding registers. One low-word write
is followed by the high words of both entries, and both must read back that low word. A read of the high
word of entry 126 after the low word of entry 127 must return the high word of entry 127. The APB master
issues back-to-back transfers (`apb_psel` stays high between them) wherever the bench makes one access
after another, and an idle cycle elsewhere.

Each reload by `CTRL.RELOAD` is followed through `STATE`. `CTRL.RELOAD` must read 1 right after it is
written, since a reload takes at least 256 cycles. The lanes' reload-done bits must then fall and rise
again, and at the first read that shows them low, every accepted block must already have its status
line. After the reload `CTRL` must read the new page with `RELOAD` at 0.

The merger's grant properties (one grant at a time, a grant only on request, each requesting lane served
within four grants) are immediate assertions inside `rtx_merge`. Verilator evaluates them in every run,
with or without ``--assert``, and a failed one ends the run. At the ports the bench adds the starvation
check above, and in the hold tests it requires the lanes that are not held to finish every block that
was accepted.

Two cases are chained behind others in one run without a core reset (`edges` behind `mixed`, `faults`
behind `errors`). The bench then renumbers the second case's blocks by the number of blocks before it,
and moves each block to lane (*n* + offset) mod 4, as the design does. It writes the second case's program
to the other page of the schema store while the first case runs, and writes `CTRL.RELOAD` for that page
as soon as the first case's last beat has been accepted, so the reload must wait for the blocks that are
still in the lanes.

Case files
----------

The bench reads the files of the case-file contract and, from every case folder, ``rate.hex``: one 32-bit
entry for each block, in block order, with the block's cycles by the lane rate table of the interface
document (it leaves out every stall). The bench sums it for each lane. The `nullable` run uses the
lanes' sums in its least time, and the `strings` run compares it with its own count of
1 + ceil(*L*/16) for the strings of each block, so that the two computations of the rate table must
agree. The `workload` run prints the rate table's figure for phase 1 beside the measured one. The line
counts of the status lines are computed by the bench from the lane, slot and block of every line in
``lines.hex``.

A missing case file stops the run with an error, since the bench sets the count word of each array to
all ones before it reads the file.

Test plan
---------

Every run is one entry of the bench's plusargs. The sign-off command appends ``+period_ns=1.111``, and
the bench runs `apb_clk` at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - run
     - what it covers
     - finding or case
     - pass criteria
   * - ``+test=workload``
     - phase 1 (512 blocks of full-range int32 records) with `s_axis_tvalid` at 1 in every cycle and
       `wr_ready` at 1, then a page switch by `CTRL.RELOAD` once every lane is idle, with `RELOAD` written
       a second time during the reload, then the mixed phase on page 1. Prints `fields_per_cycle` and
       `power_start_ns` and `power_end_ns`, the power window from the first beat of the fifth mixed block
       (every lane has a block) to the last beat accepted
     - R4, `workload`
     - all checks, `fields_per_cycle` of at least 3.95 (phase 1 fields over the cycles from the first
       accepted beat to the last status line of phase 1), and one reload only
   * - ``+test=mixed``
     - nullable strings, nullable ints, a nullable nested record, a list and a map, with 30% gaps on
       `s_axis` and 30% stalls on `wr_ready`; then the `edges` case (sparse unions, nested maps, empty
       blocks) behind it, with the reload written while the last `mixed` blocks are in the lanes
     - R2, `mixed`, `edges`
     - all checks, and the reload starts only after every accepted block has its status line
   * - ``+test=strings``
     - strings of every length 0 to 40 at every alignment, one block in flight at a time. For every full
       line of the string slot the bench compares the cycle at which it leaves with the cycle at which the
       rate table (1 + ceil(*L*/16) for a string of *L* bytes) puts its last byte. Prints
       `string_bytes_per_cycle` over the timed lines, and the rate table's figure for the same lines
     - R3, `strings`
     - all checks, each block's rate-table count equal to ``rate.hex``, and within each block the gap
       between measured and predicted cycle wanders by at most 12 cycles
   * - ``+test=nullable``
     - eight nullable ints per record, blocks of 16 records, at full rate. Prints
       `nullable_fields_per_cycle`, every term of the least time, and how far apart the column lines
       leave `wr_*`
     - R5, `nullable`
     - all checks, and the run takes at most 1.04 times its least time plus 40 cycles (see the next
       section)
   * - ``+test=errors``
     - one block of each error class, each followed by a good block, then the `faults` case chained
       behind it. `irq` after the first error, `IRQ_STATUS` bits 11:8, masking by `IRQ_ENABLE`, clearing
       lane by lane
     - R7, `errors`, `faults`
     - all checks (error code, records written, bytes decoded and line counts in each status line), `irq`
       and `IRQ_STATUS` as above
   * - ``+test=power``
     - the lanes first load the other page; a `RELOAD` written while the lanes are down; `pm_req` raised
       while the first beats of a block are accepted; `pm_pgood` falling at the second beat of a block
       with the lanes up; `pm_req` raised right after a block that leaves every slot partly written. The
       lanes come up on a page whose first instruction differs from the page they held
     - R1, R6, `power`
     - ingest stops at the end of the packet in progress, every accepted block is written before `pm_ack`,
       no beat is accepted while the lanes are down, `RELOAD` reads 1 until the power-up and 0 after it,
       `STATE` follows, and all checks. After `pm_pgood` falls, `pm_ack` rises within 200 cycles, the
       rest of the packet is accepted, the block in progress gets no status line, every other block
       either arrives whole or is lost with a prefix of its lines in each slot, and the next blocks keep
       their numbers
   * - ``+test=descriptors``
     - descriptors rewritten under full traffic and read back; a low-word write alone changes nothing; 12
       races in which an entry gets one line of room and the rest a random moment later; a status line of
       lane 1 held and moved by two writes; a slot of lane 0 filled (`LEFT` 0), its line held with
       `irq`, `IRQ_STATUS` bit 0 and `HELD`, and moved by two writes
     - R8, `mixed`
     - all checks, no line at a half-written address, no line left held after its entry was given room,
       a held line leaves only after the high word, a held status line shows in `IRQ_STATUS` bit 5 and
       not in `HELD`, and the lanes that are not held finish every accepted block
   * - ``+test=reset_core``
     - `core_rst_n` alone (200 ns) in mid-traffic with an APB read inside the reset; an APB access and an
       `s_axis` beat offered in the first cycle after it
     - `mixed`
     - the read in reset gets `apb_pslverr`, the access after it is served normally, the core registers
       read 0, the descriptor entry and schema words are kept, and the case then runs whole
   * - ``+test=reset_apb``
     - `apb_rst_n` alone (60 ns) in mid-traffic, and in mid access to an unused descriptor entry
     - `mixed`
     - the core keeps its registers and traffic, the access in the first cycle after the reset is served
       normally, and the cut write has taken effect whole or not at all
   * - ``+test=reset_min``
     - 40 ns resets of `core_rst_n`, `apb_rst_n` and both, each at a random point of a fresh pass of the
       case; then each kind at every `core_clk` cycle of an APB write that crosses into `core_clk`
     - `small`
     - as for the two runs above; the swept entry holds the old or the new value; a write completes with
       `apb_pslverr` when it ends more than 3 `apb_clk` cycles (30 ns) after `core_rst_n` was asserted
   * - ``+test=stress +seed=N``
     - gap and stall rates drawn from the seed, on `small`, then a core reset and `mixed`, with
       `CTRL.ENABLE` cleared at the first beat of a block of eight beats or more and set again
     - `small`, `mixed`
     - all checks. With `ENABLE` at 0, the packet in progress is accepted whole, no other beat is
       accepted for 300 cycles while the source offers one, every accepted block is written, and the
       lanes stay up

Least time of the nullable run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The `nullable` case is limited by the write path and not by the lanes, as the interface document says of
it (section Lane rates). Every block holds 16 records of 8 nullable int32 fields and sends 16 column lines
(eight 64-byte value lines and eight 2-byte validity lines) and a status line. Four lanes at one field a
cycle then need one column line every two cycles, which is all that the descriptor port can take. The run
is timed from the first accepted beat to the last status line, and its least time is the largest of the
terms below. Each term is a lower bound set by one resource at the rate that the interface document or the
plan gives it.

.. list-table::
   :header-rows: 1

   * - term
     - resource and rate
     - cycles
   * - input
     - one `s_axis` beat a cycle
     - 1,275
   * - lanes
     - each lane from the cycle in which the packets ahead of its first block have passed the input, plus
       its ``rate.hex`` sum (2,048)
     - 2,106
   * - merger grants
     - one grant a cycle for each line and status line
     - 120 + 1,088
   * - merger into staging
     - two 16-byte link beats a cycle (2,624 beats)
     - 120 + 1,312
   * - descriptor port
     - one read and one write for each column line, none for a status line
     - 120 + 2,048
   * - `wr_*`
     - one beat a cycle (1,664 beats)
     - 120 + 1,664

The write-path terms start at cycle 120, because 16 int32 values fill a line, so no column line is full
before the last record of block 0 begins, after 15 records of 8 one-cycle fields. The descriptor port is
idle until then, and its 2,048 cycles of work end no earlier than cycle 2,168. The least time is 2,168
cycles, and the run passes at 2,295 cycles or fewer. The bench checks that every block holds 16 records of
8 fields before it uses the 120 cycles.

A status line takes a merger grant and two `wr_*` beats, but no descriptor port cycle, since it goes
through its lane's status descriptor register. The bench makes no APB access during the run, so the
port's APB cycle is counted as free. The interface document gives the port and `wr_*` figures as limits
("at most") and does not say how often the APB cycle is kept, so the bound reads them as the rates that the
write path keeps while APB is idle. The run also prints how far apart the column lines leave `wr_*`, which
shows whether a miss lies in the write path (more than 2 cycles a line) or in the lanes.

The 12-cycle wander allowed in the strings run covers the arbitration and staging of a line on its way to
`wr_*`. Apart from the line spacing above, the pass criteria of the rate runs catch a lane or a write path
that is slower than the figures, but they cannot tell which of the two is at fault.

The look-up of a line and a descriptor write that land on the same entry in the same cycle cannot be
aimed at from the ports. The descriptor races reach that cycle only by chance, and the bench cannot tell
whether a race hit it. What they check is the outcome that the interface document gives: a line is never
left held by an entry that has room.

The bench leaves these points unchecked:

* the scan ports, which it holds at 0 (the scan shift simulation covers them),
* an APB write to the active page during a reload (the interface document leaves its order free),
* bytes of `wr_data` whose strobe is 0, and `STATE` bit 9 (ingest stopped), whose exact meaning the
  interface document does not give,
* unknown values, since Verilator simulates two states,
* the exact latency of `irq`, which must only follow within four `apb_clk` cycles of a register write and
  eight of a status line.

Hangs and the watchdog
----------------------

Every wait of the bench ends the run with ``BENCH FAIL`` once it makes no progress: after 4,000
`core_clk` cycles in which no beat is accepted and no line is written, after 40 `apb_clk` cycles without
`apb_pready`, after 60 reads of `STATE` that do not show the awaited value, or after a stated number of
cycles for `pm_ack`. A run also ends at its 100th error. Over all of this a watchdog ends each
run at a fixed simulated time, about twice its normal length.

.. list-table::
   :header-rows: 1

   * - run
     - watchdog (us)
   * - ``workload``
     - 90
   * - ``mixed``, ``descriptors``, ``reset_core``
     - 80
   * - ``strings``
     - 50
   * - ``nullable``
     - 40
   * - ``errors``, ``power``, ``reset_apb``
     - 60
   * - ``reset_min``
     - 180
   * - ``stress``
     - 120

A run prints ``BENCH PASS`` only at its end, after every check of its test, and only with no error
counted. A test that cannot make one of its checks, because the case offers no block, slot or entry that
the check needs, fails instead of leaving the check out.

Each of the main checks has been seen to fail on a bad input. A copy of the `small` case with one data
byte changed, one with a status field changed, and one with `lines_before` raised each end in ``BENCH
FAIL`` with the matching error. A copy with one line moved to another block of its lane fails on the line
count of its status line (``line count of slot 0 is 1, expected 2``), and a copy with a 4-byte line
relabelled as 33 bytes fails on the line shape (``33 bytes in 1 beats, expected 2``). A copy of the bench
that holds `wr_ready` at 0 from cycle 20,000 on (15,000 for `power` and `strings`, which end sooner) made
every run end with ``BENCH FAIL`` within 2.4 s of wall time. Copies of the bench that clear the write
holding register between the two high-word writes, or read the low word of entry 126 again before its high
word, fail on the holding-register checks. The reload check failed on earlier RTL of this design (reload
done never fell), and the `nullable` bound fails on the RTL of this checkout. The checks after `pm_pgood`
falls, the descriptor races, the drain check of the hold tests and the checks with `ENABLE` cleared have
not been seen to fail.

The bench's steps sit in three classes (`Verdict`, `ApbMaster` and `Tests`). Verilator copies a task into
every place that calls it, and as class methods they are compiled once, so the bench builds in about a
minute with two threads instead of many.

Results
-------

The table gives the runs made by ``signoff run signoff/volute_rtx.toml --only design,bench`` against
the RTL of this checkout, with the wall time of each on the shared build machine under load. Together
the eleven runs took 35.4 s of wall time (34.7 s of CPU), within the 40 s that sign-off allows. The design
check passed, and the bench check passed 10 of the 11 runs. The `nullable` run fails and stands on the
pending list.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - wall time (s)
     - figures, first error
   * - ``+test=workload``
     - pass
     - 36,251
     - 4.2
     - `fields_per_cycle` 3.9561 (the rate table allows 4.0), `power_start_ns` 35,910, `power_end_ns` 39,499
   * - ``+test=mixed``
     - pass
     - 33,920
     - 3.2
     -
   * - ``+test=strings``
     - pass
     - 19,896
     - 1.8
     - `string_bytes_per_cycle` 2.703 against 2.727 by the rate table; widest wander 11 cycles
   * - ``+test=nullable``
     - fail
     - 16,323
     - 1.9
     - `nullable_fields_per_cycle` 2.9341; 2,792 cycles against a least time of 2,168 (limit 2,295). The
       column lines left `wr_*` 2.56 cycles apart, against 2 for the descriptor port
   * - ``+test=errors``
     - pass
     - 24,163
     - 2.4
     -
   * - ``+test=power``
     - pass
     - 19,338
     - 1.8
     - 6 blocks lost after `pm_pgood` fell, with 119 of their lines not written
   * - ``+test=descriptors``
     - pass
     - 26,413
     - 2.5
     -
   * - ``+test=reset_core``
     - pass
     - 35,477
     - 3.9
     -
   * - ``+test=reset_apb``
     - pass
     - 21,751
     - 3.0
     -
   * - ``+test=reset_min``
     - pass
     - 78,258
     - 7.7
     -
   * - ``+test=stress +seed=1``
     - pass
     - 30,311
     - 2.9
     - `ENABLE` cleared with a packet in progress

Mutants
~~~~~~~

``signoff run signoff/volute_rtx.toml --only mutants`` did not draw any mutant. Before it draws, it runs
every run on the RTL as Yosys reads it, with no mutant on, and there all eleven runs fail at the first
register checks: ``write to ID: write of 000 completes without apb_pslverr``, then `ID` reads 0 with
`apb_pslverr` and `IRQ_ENABLE` reads 0 after a write. The same runs pass on the RTL as Verilator reads
it. The difference lies in `rtx_apb`. A build with only `rtx_apb` taken from Yosys (through
``read_slang`` or ``read_verilog``) fails in the same way, and beside the RTL instance, fed the same
inputs, the Yosys reading raises `apb_pready` for the first read of `ID` one `apb_clk` cycle later.
Neither the clock gate model nor the bench's sampling of the APB outputs changes this. The check took
6 minutes with two threads to reach this point, so the catch rates and the survivors are not known.
Note that the merger's grant assertions are not part of the RTL as Yosys reads it, so a mutant in
`rtx_merge` is caught only at the ports.

Running the bench
-----------------

You build and run the bench from the repository root. It reads ``tests/cases/`` relative to the working
directory. Use at most two threads for the build. The kit cells that the RTL instantiates
(`AND2x2_ASAP7_75t_R`, `OR2x2_ASAP7_75t_R` and `ICGx1_ASAP7_75t_R`) need behavioural models in a plain
Verilator build, because the kit's own models do not compile there. In the command below, ``cells.sv``
stands for such a file of your own (an AND, an OR and a latch-based clock gate). The sign-off command
brings its own models.

.. code-block:: shell

   verilator --binary --timing --assert -j 2 --top-module volute_rtx_tb -Mdir build/tb/obj \
       --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1" -o volute_rtx_tb cells.sv \
       rtl/models/*.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
       tb/volute_rtx_tb_pkg.sv tb/volute_rtx_tb.sv
   build/tb/obj/volute_rtx_tb +test=workload +period_ns=1.111

A run prints its progress, every `FIGURE` line, at most 20 errors with the time and cycle of each, and
ends with ``BENCH PASS``, or with the first error and ``BENCH FAIL``. The sign-off bench check is run by
``make bench-rtx``. These plusargs help while you debug:

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+seed=N``
     - seeds the bench's random gaps, stalls and choices (default 1)
   * - ``+cases=DIR``
     - reads the case folders from DIR instead of ``tests/cases``
   * - ``+errors=N``
     - prints up to N errors, and ends the run at the error after 5 N
   * - ``+detail``
     - prints the timing of each full string line of the worst block in the strings run
