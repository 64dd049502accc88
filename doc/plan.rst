Volute-RTX plan
===============

Volute-RTX transposes Avro object-container blocks into Arrow column buffers at 900 MHz in ASAP7. The top
level `volute_rtx` takes blocks from a 256-bit AXI4-Stream input, deals each whole block to one of four lanes,
and merges the lanes' 64-byte column lines onto a 256-bit write stream. The lanes `u_lane0` to `u_lane3` are
instances of one hardened partition, `volute_lane`, on the switchable rail VDD_LANE. Every block becomes one
Arrow record batch. This plan is the specification together with the *Volute-RTX interface*, which gives
everything that you can see at the ports and registers. The plan gives the units behind them, the rates, the
floorplan, power and test, with the figures that set their sizes.

The design is about 109,000 placed instances (24,000 for each lane and 13,000 for the top's own logic) and 24
SRAM macros. `LANE_COLUMNS` sets the lane's size. The plan takes 16, and 8 to 16 are accepted.

Design
------

A block arrives as one packet. `rtx_ingest` decodes its record count and payload size, checks the sync
marker, and sends the block to lane *n* mod 4 as a HEADER beat, the 16-byte halves that hold payload, and a
TRAILER beat with the error that it found. The lane runs the schema program once for each record and appends
values, offsets and validity bits to its buffer slots. A slot sends a line as soon as it has 64 bytes, and when
the block ends every slot sends its partial line, followed by the block's status beat. `rtx_merge` copies
each line into the staging SRAMs as its beats arrive and looks up the staged lines of the lanes in turn, and
`rtx_outbuf` writes each line to the address in its descriptor and advances the descriptor.

.. list-table:: top units
   :header-rows: 1

   * - unit
     - job
   * - `rtx_ingest`
     - accepts `s_axis_*`, checks header, length and sync marker, and drives the four lane links. Its buffer
       holds the beats that no link can take yet, so that two links run in the same cycle. It also sends the
       schema page to every lane during a reload
   * - `rtx_clamp`
     - one AND gate for each lane output (an OR gate for `sts_idle`), in VDD, closed by the clamp-enable
       register of `rtx_power` and opened by `scan_mode`
   * - `rtx_merge`
     - registers each lane's beats by their place in the line and copies every 32-byte word into staging
       once it is whole, one word a cycle, round robin over the lanes. It keeps four staged lines for each
       lane and looks them up round robin, a column line in each read slot of the descriptor port and a
       status line in any cycle
   * - `rtx_outbuf`
     - the two staging SRAMs, descriptor look-up and update, status lines, held lines, and the `wr_*` stream
   * - `rtx_apb`
     - APB slave on `apb_clk`, with a handshake into `core_clk` for every register and SRAM access. The
       access takes the descriptor port's next read slot
   * - `rtx_power`
     - synchronizes `pm_req` and `pm_pgood`, and sequences ingest, clamps, `lane_rst_n` and reload around them

.. list-table:: lane units
   :header-rows: 1

   * - unit
     - job
   * - `lane_ingress`
     - input FIFO of 32 beats of 128 bits, with the block's count, size and trailer error
   * - `lane_window`
     - holds 32 bytes and presents 16 of them at any byte offset
   * - `lane_varint`
     - finds a varint's length from its continuation bits and decodes zigzag values to 64 bits
   * - `lane_program`
     - fetches and decodes the schema program ahead of use, keeps the 16-deep frame stack, counts bytes and
       records, and ends a block in error
   * - `lane_columns`
     - slot state and appends into the four column SRAMs (two 64-byte lines for each slot, one filling while
       the other drains, the fill following the drain row by row), with no two writes on one port in a cycle
   * - `lane_drain`
     - reads full lines, and at the end of a block the partial ones, onto `out_*` as four 16-byte beats, then
       the status beat

The merger's two arbiters, one for copies into staging and one for look-ups, follow the round-robin scheme
of the reference documents. A lane that has been granted while another lane waits is left out of the round
until that lane is served. Within the round, the copy arbiter favours a word 1 whose SRAM the staging read will
not need in that cycle, then word 0, then any other word 1, so that a word 1 rarely meets the read, and
the look-up arbiter favours a column line in the read slot. `rtx_merge` carries three grant properties of
the paper on a formal property library for arbiters (section II, Table 1) as assertions on both arbiters,
taken on the lanes' requests and evaluated in every run of the testbench: one grant at a time, a grant only on request, and each lane served within four
grants.

Clocking and resets
-------------------

Everything but the APB slave runs on `core_clk` (1.111 ns), timed at the SS corner (0.63 V, 100 C) with 5%
OCV and 35 ps of setup uncertainty, and for hold also at FF with 8 ps. `apb_clk` (10 ns, asynchronous) clocks
`rtx_apb`, its side of the handshake and the `irq` register. Every crossing passes `sync_bit` or a handshake
built on it, and its path is held to one core period by a max delay. `pm_req` and `pm_pgood` are
asynchronous and are synchronized in `rtx_power`. In scan shift both clocks run at 10 ns. The top is timed in
`func`, `lanes_off` and `scan_shift`, the lane in `func` and `scan_shift`, since its rail is off in
`lanes_off`.

`core_clk` enters at the notch corner. The top's tree serves the band and the four lane clock pins, and
each lane has its own tree behind its pin. `core_rst_n` and `apb_rst_n` each pass a `reset_sync` in their own
clock, and the logic behind them resets synchronously. `rtx_power` drives each `lane_rst_n` from a register.
The *Volute-RTX interface* (sections Resets and Power sequence) gives the minimum lengths and what each port
shows during a reset.

Both directions of a lane link run from register to register within one cycle. Every lane output is
registered at the lane's pin. The top drives `in_*` from a two-entry buffer at the link source, whose output
registers take `in_ready` straight after its clamp, and it registers every other lane output after its clamp.
The cycle is shared as follows, measured from the mean clock arrival.

.. list-table:: lane port budgets
   :header-rows: 1

   * - lane ports
     - outside the lane
     - inside the lane
   * - `in_*` (but `in_ready`), `out_ready`, `lane_rst_n`, `cfg_lane`
     - 0.40 ns (top register and route)
     - 0.68 ns to the first register
   * - `in_ready`, `out_*`, `sts_*`
     - 0.70 ns (route, clamp, and the two-entry buffer's select for `in_ready`)
     - 0.38 ns from the clock pin

Memories
--------

Every macro is an ASAP7 FakeRAM view behind a `mem_*` wrapper, with a model written to the LEF's pins that
registers its read data and does not OR its writes. Read data is valid 218 ps after the clock, and setup and
hold are 50 ps. Each view is typical only, so its arcs carry a 10% derate and figures that rest on them are
estimates.

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro or cells
     - size (um)
     - ports
   * - lane schema program, 256 x 32 (`mem_program`)
     - 4
     - `fakeram7_256x32`
     - 8.36 x 42.0
     - one read/write
   * - lane column slots, 128 x 64 masked (`mem_column`)
     - 16
     - `fakeregfile_128x64`
     - 8.36 x 33.6
     - one read, one masked write
   * - top staging, 64 x 256 (`mem_staging`)
     - 2
     - `fakeram7_64x256`
     - 33.25 x 46.8
     - one read/write
   * - top column descriptor table, 128 x 64 (`mem_descriptor`)
     - 1
     - `fakeram7_128x64`
     - 16.72 x 21.6
     - one read/write
   * - top master schema store, 256 x 64 (`mem_schema`)
     - 1
     - `fakeram_256x64`
     - 16.72 x 42.0
     - one read/write
   * - lane input FIFO, 32 x 135 (a beat and its kind, first, last and byte count)
     - 4
     - scan flops
     - 4,320 flops
     - one read, one write
   * - ingest buffer, 10 x 256
     - 1
     - scan flops
     - 2,560 flops
     - one write, one read for each running link
   * - lane frame stack, 16 deep
     - 4
     - scan flops
     -
     - push and pop

The fixed-width pair of column SRAMs holds `LANE_COLUMNS` slots of 128 bytes for values, offsets and
bitmaps, and the string pair as many for string bytes. The string pair is interleaved by 8-byte word, and a
carry register in front of it realigns the bytes, so that every write is an aligned pair of words and a string
streams at 16 bytes a cycle at any alignment. The carry is written with its mask when the line ends or the
block ends.

The drain reads a line one 16-byte row a cycle, from the cycle after a string line is handed over, or after a
fixed-width line's last value is written. An append may go into a line that is still draining once the drain
has read the rows it writes in an earlier cycle, so a slot fills and drains its two lines at 16 bytes a cycle
while the lane sends no other line. Each beat that the drain sends from another slot, or as the status beat,
can hold the fill one cycle.
A line's last row is written only when the whole line has left, and a bitmap line whose last byte is partly
filled is not entered until it has left.

The lane loop
-------------

A lane retires one field a cycle, and the loop that sets this closes in one cycle. The window offset selects
16 bytes out of the 32 that `lane_window` holds, the continuation bits of the first ten selected bytes give the
varint's length through a priority encoder, and the length added to the offset is the next offset. When the
offset passes 16, the window drops its lower beat and shifts in the beat held in its prefetch register. The
prefetch register is refilled from the FIFO whenever it was empty at the start of a cycle, so the FIFO's read
pointer and level never wait on the loop. Two copies of the offset register, without reset, drive the byte
rotations, to keep the fanout of the loop's own register low.
FLOAT and DOUBLE add 4 or 8, a STRING chunk adds up to 16, and a nullable field runs two length finders side by
side, at the offset for the branch byte and one byte later for the value, so that the branch byte chooses 1 or
1 plus the value's length. Only the length feeds back. The selected bytes are registered, and the zigzag
decode to 64 bits, the range, length and payload-size checks and the append run in the stages behind the loop.
A check that fails there cancels the appends of the fields behind it, and the window never takes a beat past
the block's last DATA beat. This loop is where the SLVT cells go, within the 25% cap.

The instruction is decoded before its field arrives, so the SRAM read never sits in the loop. The program
SRAM is read two cycles ahead: the address goes out at one edge, the word arrives 218 ps after the next, and it
is decoded into the instruction register in that cycle. Straight-line code needs nothing more, and this covers
record fields, nullable records, union branches and fill mode, which all run in address order. Two jumps are
taken without a cycle because their targets are held decoded in registers: the next record starts at address
0, whose word is kept since the reload, and an array's body runs again from its first instruction, which its
frame keeps. The zero count that ends an array or map jumps to `target`, which depends on the count just read,
and costs the one bubble that the *Volute-RTX interface* (section Lane rates) allows.

Rates
-----

.. list-table:: rates, in cycles of `core_clk`
   :header-rows: 1

   * - path
     - capacity
     - the workload needs
   * - input stream
     - one 32-byte beat a cycle
     - 20.3 B a cycle (0.66 beats)
   * - dispatch, two links at once
     - 32 B a cycle (two 16-byte beats)
     - 1.31 link beats a cycle, with HEADER and TRAILER beats
   * - lane retire, each lane
     - one field, or 16 string bytes, a cycle
     - one field (4.94 B)
   * - lane to top, each lane
     - one 16-byte beat a cycle
     - 33 beats in 128 cycles (8 lines and a status beat)
   * - merger into staging
     - 32 B a cycle (one word a cycle)
     - 16.5 B a cycle
   * - descriptor port
     - one column line every two cycles (a read and a write)
     - 32 column lines in 128 cycles (50%)
   * - write stream
     - one 32-byte beat a cycle
     - 72 beats in 128 cycles (0.56)

The workload needs 4 fields of 4.94 bytes a cycle, plus 19 bytes of header and marker for every 128 fields,
which is 20.3 bytes a cycle. The merger copies a word in every cycle in which one is whole, so staging takes up
to 32 bytes a cycle, about twice what the workload needs. The descriptor port sets the rate of column lines,
one every two cycles, and the workload uses half of it.

Write path
~~~~~~~~~~

The merger registers each beat straight into one of six beat registers of its lane and copies a 32-byte
word into staging as soon as both of its beats are there. The registers form a ring of three pairs, one word
each, and a line starts in the pair after the last one used, so a line of one word or a status beat does not
hold up the next line. A lane may copy a line's word 1 in the cycle after its word 0. A line's two words sit
at the same index of the two staging SRAMs, in a ring of 16 entries for each lane. Word 0 goes to the SRAM that is not being read, and
word 1, which is copied one or two cycles later, to the other one. The staging reads take a line's two words
back to back and start each line in the SRAM that was read last, or in the other one when a word 1 needs that
SRAM in the cycle. The reads then follow the pattern 0, 1, 1, 0, and a word 1 copied two cycles after its
word 0 lands in the SRAM that is not being read. A line that starts in the SRAM of its word 1 is read word 1 first. Each word carries its place in
the stream, and two spare registers ahead of `wr_*` hold a word that is read ahead of its turn, so the lines
leave in order. A read goes ahead when the head register and the spares have room for one more word,
whatever `wr_ready` does next. A read still gives way to a word 1 that needs its SRAM, which the pattern
makes rare. A column line is counted when its word 0 is staged. A status line copies its lane's counts into
its two words and clears them with its word 1, so it need not wait for the lines ahead of it to be accepted.

Each lane keeps up to four staged lines. Once a line is held, the lane takes a new line only while fewer than
two are staged, and it fills at most two pairs of beat registers. A column line is looked up in a read slot of the descriptor
port and written back in the following write slot. A status line uses its lane's status descriptor register
and is looked up in any cycle. A lane may have two look-ups in flight, also of one slot, and the second then
takes the entry from the first line's write-back. When the first is held, the second is cancelled and looked
up again after the first has left. An APB access takes the next read slot, and an APB write to a status descriptor also waits while a
status line reads or writes that register.

Lane FIFO depth
~~~~~~~~~~~~~~~

A whole block goes to one lane over its 16-byte link. `rtx_ingest` runs two links at once, so the input's 32
bytes a cycle keep each running link at its full 16 bytes a cycle, and a block of *P* payload bytes arrives in
*P*/16 cycles. In that time the lane retires one field a cycle, which is 5 bytes at 5-byte varints, so it
takes 5\ *P*/16 bytes and 11\ *P*/16 bytes are left waiting in its FIFO. A FIFO of *D* beats of 16 bytes holds
them when 11\ *P*/16 <= 16\ *D*, so the largest block that keeps the full rate is

    *P* <= 256\ *D*/11 bytes (23.3 bytes for each beat of FIFO).

Below this bound the link never waits on `in_ready`, and the ingest buffer is free in time for the next block.
The ingest buffer has to hold the half of a block that its link has not yet taken when the block's last input
beat arrives. That is 320 bytes for the workload's largest block of 640 payload bytes, so the buffer holds 10
input beats (320 bytes). A block of up to 744 bytes still keeps its lane at full rate, but the input then waits
for the buffer for a few cycles. A workload run with an 8-beat buffer gave 3.8357 fields a cycle.

.. list-table::
   :header-rows: 1

   * - FIFO depth *D*
     - largest full-rate payload
     - records of 8 int32 at 5 B
   * - 16 beats
     - 372 B
     - 9
   * - 32 beats (planned)
     - 744 B
     - 18

The plan takes *D* = 32. The workload's largest block (640 bytes of payload in 41 DATA beats) leaves about 28
beats in the FIFO when its last beat arrives, so 4 beats remain for the HEADER beat and the cycles before the
lane's first field.

A FIFO of 16 beats is not enough once every block is its own batch. The largest block that it keeps at full rate
holds 9 records, and each of the 8 int32 columns then ends with a partial line of 36 bytes. The block sends 8
lines and a status line, 18 write-stream beats, in the 72 cycles that its lane takes, so four lanes need 72
beats in 72 cycles, the whole write stream, with nothing left for `wr_ready`, arbitration or the APB cycle of
the descriptor port. The descriptor table, read and written once for every column line, would be busy 64 of those 72
cycles as well. A block of 16 records fills each column's line exactly (16 times 4 bytes), so it sends the same
18 beats in 128 cycles, 56% of the write stream, and it fits a FIFO of 32 beats.

Strings
~~~~~~~

A string of *L* bytes takes 1 + ceil(*L*/16) cycles at every alignment in the input and in its slot: one cycle
for the length varint and one for each 16-byte chunk. Each beat of the block's other lines and of its status
beat can add one cycle to a block of strings, as the *Volute-RTX interface* (section Lane rates) states.

.. list-table::
   :header-rows: 1

   * - *L* (bytes)
     - 0
     - 1
     - 16
     - 17
     - 32
     - 40
     - 64
     - 256
   * - cycles
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 5
     - 17
   * - bytes a cycle
     - 0
     - 0.5
     - 8.0
     - 5.7
     - 10.7
     - 10.0
     - 12.8
     - 15.1

Cycles that retire no value
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every value-bearing field costs one cycle, nullable or not and null or not. These cases cost cycles beyond
that, as the *Volute-RTX interface* (section Lane rates) states them:

* an ARRAY's block count, one cycle for each, and one more for the byte size after a negative count;
* the bubble after the zero count that ends an array or map;
* a STRING's length cycle;
* a UNION's own cycle and the fill-mode cycles of its other branches;
* a nullable RECORD's own cycle, and its children's cycles in fill mode when it is null;
* a NULL instruction.

The end of a record and the start and end of a block cost nothing.

Workload and goal
~~~~~~~~~~~~~~~~~

The sustained workload is blocks of 16 records of 8 int32 fields, with values drawn over the whole int32
range. Fifteen values in sixteen then need 5-byte varints, a field averages 4.94 bytes, and a block carries
about 632 bytes of payload (640 at most) in a packet of about 651 bytes, 21 input beats and 42 lane beats.
Four lanes retire 4 fields a cycle, and the goal is 3.95 (`bench_fields_per_cycle`), so 1.25% is left for
block boundaries and for the edges of the measuring window.

The workload run divides the fields of its int32 blocks by the cycles from the first accepted input beat to the
last status line. The edges cost about 100 cycles, estimated as follows. Lane *L* gets its first block after the
*L* blocks ahead of it have passed the input, 21 cycles each, so lane 3 starts 63 cycles after lane 0 and, with
as many blocks in each lane, ends 63 cycles after it, which loses 4 x 63 lane cycles, or 63 cycles of the
whole. The first field retires about 6 cycles after the first beat, and the last block's 8 lines and status
beat take about 30 cycles to reach `wr_*` after its last field. At 64 blocks a lane (8,192 cycles of lane work)
the edges take 1.2% and leave nothing for the boundaries, so the workload run needs at least 128 blocks a
lane (512 blocks), where the edges take 0.6% and about 0.8 cycles a block remain. The *Volute-RTX interface*
gives block boundaries no cost, so a cycle lost there shows in the figure.

Floorplan
---------

The outline is an L around the host interface controller, with the notch in the north-east. The long arm is
the west column and holds the four lanes two by two, `u_lane0` and `u_lane1` above `u_lane2` and `u_lane3`. The
short arm is the band along the whole south edge and holds the top. The figures below are planned for the
estimated lane and are computed again from each synthesis: the lane outline from its area, and the L from the
lane.

.. list-table:: planned outline (um)
   :header-rows: 1

   * - region
     - x
     - y
   * - bounding box
     - 0 to 288.4
     - 0 to 314.3
   * - notch
     - 168.3 to 288.4
     - 59.9 to 314.3
   * - band
     - 0 to 288.4
     - 0 to 59.9
   * - `u_lane2`, `u_lane3`
     - 1.3 to 78.3, 90.3 to 167.3
     - 60.5 to 180.5
   * - `u_lane0`, `u_lane1`
     - 1.3 to 78.3, 90.3 to 167.3
     - 192.2 to 312.2

A lane holds 1,475 um2 of macros (one 256 x 32 and four 128 x 64 views) and an estimated 3,525 um2 of cells
(24,000 instances, of which the FIFO's 4,320 scan flops are about 1,600 um2). At the required 54% starting
utilization its 5,000 um2 need 9,259 um2, which is 77 x 120 um (1.56:1, within 1.6:1). The lane is tall because
the program SRAM and the fixed-width pair stand in a column along its west edge, 42 + 33.6 + 33.6 um with 2.16
um keep-outs (about 114 um), while the string pair stands along the north edge, and because two lanes side by
side must stay narrow beside the notch. Both channels are 12 um, the most allowed, on the routing grid (12.0
um between the columns and 11.8 um between the rows). The margins are 1.3 um on the west and 1 um toward the
notch, where nothing but the row ends sits, and 2 um on the north, where the APB and test pins enter. The band
is 59.9 um (222 rows) high. The staging SRAMs stand 46.8 um tall in it with their keep-outs, and the rest holds
the lower lanes' clamps and link registers under their pins. The notch is 120 um wide and takes a third of the
bounding box's area.

.. list-table:: planned and measured
   :header-rows: 1

   * - figure
     - planned
     - measured (run)
   * - lane cell area (um2)
     - 3,525
     - 8,815 at synthesis (lane 861336ff)
   * - lane instances
     - 24,000
     - 50,196 placed (lane 8fcc6deb)
   * - lane outline (um)
     - 77 x 120
     - 107.46 x 165.51 (lane 861336ff)
   * - lane utilization
     - 54%
     - 54% at the floorplan, held by the CI check
   * - lane aspect
     - 1.56:1
     - 1.54:1 (lane 861336ff)
   * - channels (um)
     - 12.0 and 11.8
     - 11.77 and 11.88 (top f8ae468f)
   * - top instances, own logic
     - 13,000
     - 36,967 placed with repair buffers (top f8ae468f)
   * - bounding box (um)
     - 288.4 x 314.3
     - 349.1 x 404.5 (top f8ae468f)

The lane is more than twice its estimate, so the L is 21% wider and 29% taller than planned. The outline
is drawn again from each lane synthesis by the top flow (``flow/top/outline.py``), and the bump map from the
outline (``flow/top/bump_map.py``).

The top can cross a lane only on M7, which is vertical. The upper lanes' links run south over the lower lanes
on M7, about 300 wires in the 1,200 M7 tracks over a lane, and every horizontal run stays in the band or the
horizontal channel. A 130 um run on M7 has about 1.6 kOhm and 19 fF, so it needs no repeater.

.. list-table:: placement
   :header-rows: 1

   * - unit
     - place
   * - lane macros
     - along the lane's west and north edges, upright (R0 or MY), pins toward the logic. The FakeRAM pins
       are M4 shapes on one vertical edge, so a rotated macro would put them on the wrong layer direction
   * - `rtx_clamp`
     - at each lane's pins, in the horizontal channel for `u_lane0` and `u_lane1` and at the top of the band for
       `u_lane2` and `u_lane3`
   * - `rtx_merge`
     - in the band under the lanes
   * - `rtx_outbuf`, staging SRAMs, descriptor table
     - beside the merger, over the `wr_*` pins. The staging SRAMs are a mirrored pair whose pins face a
       channel between them, where the staging and write-stream registers sit
   * - `rtx_ingest`, master schema store
     - at the band's east end under the notch, beside the `s_axis_*` pins
   * - `rtx_apb`, `rtx_power`
     - in the band under the middle of the lane column, below the north pins

.. list-table:: pins
   :header-rows: 1

   * - ports
     - pins
     - edge
   * - `s_axis_*`
     - 291
     - the notch's south inner edge, from the corner east
   * - `core_clk`, `core_rst_n`, `apb_clk`, `apb_rst_n`
     - 4
     - the notch's south inner edge, at the corner
   * - `wr_*`
     - 339
     - south, under the staging SRAMs
   * - `apb_*`, `irq`, `pm_*`, `scan_*`
     - 109
     - north, over the middle of the lane column, on M7, which takes them straight down to the band
   * - lane pins
     - 298
     - each lane's south edge

Power
-----

The design has two domains. PD_TOP on VDD holds the top, its SRAMs, the clamps and `rtx_power`, and PD_LANE
on VDD_LANE holds the four lanes. VSS is common and joined in metal. Every lane output passes a clamp in
PD_TOP, which the UPF describes as the isolation of PD_LANE's outputs (clamp value 0, and 1 for `sts_idle`),
controlled by the clamp-enable register. There are no level shifters, since both rails are at the same
voltage, and no retention, since the power sequence reloads the lanes. The lanes have M1 and M2 rails and straps
up to M6, and their VDD_LANE and VSS pins are M6 straps. The top's grid runs to M9, with M8 and M9 for power
only, and reaches the lanes' M6 straps from dense M7 straps over the lanes.

The bumps sit on a 50 um grid over the whole outline, with pads of 16 um. Its columns are centred on the
lane column, so that each lane has two columns of sites over it, and its rows start at the middle of the band.
A site is used where its whole pad lies over the L. For the planned outline that gives 26 sites: 10 VDD_LANE
over the lanes, 3 VDD over the band, and 13 VSS between them in a checkerboard. The current per bump is about
even if the top draws a quarter of the power, and the first power run checks this split.

::

            +---------------------------------------------+
            | +-------------------+  +------------------+ |
    y=280   | | L            S    |  |    L           S | |
            | |     u_lane0       |  |      u_lane1     | |           notch
    y=230   | | S            L    |  |    S           L | |
            | +-------------------+  +------------------+ |
    y=180   |   L            S            L           S   |
            | +-------------------+  +------------------+ |
    y=130   | | S            L    |  |    S           L | |
            | |     u_lane2       |  |      u_lane3     | |
    y=80    | | L            S    |  |    L           S | |
            | +-------------------+  +------------------+ +-------------------------------+
    y=30    |   S            D            S           D            S            D         |
            | band                                                                        |
            +-----------------------------------------------------------------------------+
    x =         9           59           109         159          209          259

    L  VDD_LANE     D  VDD     S  VSS     (site centres in um, not to scale)

The static drop limit is 3% on each rail at 1.25 times the workload's power. Drop scales with current, so
this is 2.4% at the workload's power, which is what sign-off computes. It is shared between the levels, since
their drops add.

.. list-table:: IR budget
   :header-rows: 1

   * - part
     - at the workload's power
     - at 1.25 times
   * - top grid, bumps to the lanes' M6 straps and to the top's cells
     - 2.1%
     - 2.625%
   * - inside a lane, M6 straps to cells
     - 0.3%
     - 0.375%
   * - total
     - 2.4%
     - 3.0%

A lane fed at its M6 straps is expected to drop about 0.2%, an estimate that no run has made yet. With 3 to
13 bumps a rail, each bump carries several times the current of a dense array, so the M8 and M9 straps are
wide and M7 is dense over the lanes, and the top's drop is estimated from the first placement on. Each active
SRAM counts 1.5 mW.

Test
----

Every flop but the reset synchronizers is a scan flop (SDFH) with a synchronous reset. SDFH has only an
inverted output, so each chain inverts at every stage, and the scan shift simulation expects the pattern inverted by the parity of each
chain's length. Chains stay within one domain and one clock.

.. list-table:: scan chains
   :header-rows: 1

   * - chains
     - `scan_in` and `scan_out` bits
     - domain and clock
   * - lane *L*, chains 0 and 1
     - 2\ *L* and 2\ *L* + 1
     - PD_LANE, `core_clk`
   * - top, two chains
     - 8 and 9
     - PD_TOP, `core_clk`
   * - top, one chain
     - 10
     - PD_TOP, `apb_clk`

The reset synchronizers, the first stage of every synchronizer and the clamp-enable register stay out of the
chains. The lane chains reach `scan_out` through their clamps, which are open whenever `scan_mode` is 1, so a
shifted bit can never close them. Scan runs with the rail on. Clock gates are ICG cells with their test enable
on `scan_en`. A scan session leaves every register in an arbitrary state, so a core reset follows it.
