Volute-RTX interface
====================

Volute-RTX receives Avro object-container blocks on a 256-bit AXI4-Stream input and writes the decoded
columns as Arrow buffers on a 256-bit write stream. Each block is transposed by one of four lanes
(`volute_lane`, instances `u_lane0` to `u_lane3`), and every block becomes one Arrow record batch.
The host configures the block over APB: the schema program, one write descriptor for every Arrow
buffer, and one status descriptor for each lane. Every register and memory is reached from APB.

All core logic runs on `core_clk` (1.111 ns). The APB slave runs on `apb_clk` (10 ns), asynchronous
to `core_clk`. Byte order is little-endian everywhere: byte *i* of a bus is bits ``8i+7:8i``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - `core_clk`
     - in
     - 1
     -
     - core clock, 900 MHz
   * - `core_rst_n`
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - `apb_clk`
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - `apb_rst_n`
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - `s_axis_tdata`
     - in
     - 256
     - core
     - block bytes
   * - `s_axis_tkeep`
     - in
     - 32
     - core
     - byte enables, contiguous from bit 0
   * - `s_axis_tlast`
     - in
     - 1
     - core
     - last beat of a block
   * - `s_axis_tvalid`, `s_axis_tready`
     - in, out
     - 1, 1
     - core
     - handshake
   * - `wr_valid`, `wr_ready`
     - out, in
     - 1, 1
     - core
     - handshake
   * - `wr_addr`
     - out
     - 48
     - core
     - byte address of the beat, 32-byte aligned
   * - `wr_data`
     - out
     - 256
     - core
     - beat data
   * - `wr_strb`
     - out
     - 32
     - core
     - byte strobes
   * - `wr_last`
     - out
     - 1
     - core
     - second beat of a line
   * - `apb_psel`, `apb_penable`, `apb_pwrite`
     - in
     - 1 each
     - apb
     - APB control
   * - `apb_paddr`
     - in
     - 12
     - apb
     - byte address
   * - `apb_pwdata`, `apb_prdata`
     - in, out
     - 32, 32
     - apb
     - data
   * - `apb_pready`, `apb_pslverr`
     - out
     - 1, 1
     - apb
     - completion and error
   * - `irq`
     - out
     - 1
     - apb
     - level interrupt, registered on `apb_clk`
   * - `pm_req`
     - in
     - 1
     - async
     - power manager asks for the lane rail to go off
   * - `pm_pgood`
     - in
     - 1
     - async
     - the lane rail VDD_LANE is on and stable
   * - `pm_ack`
     - out
     - 1
     - core
     - the lanes are clamped and in reset, so the rail can be switched
   * - `scan_en`, `scan_mode`
     - in
     - 1, 1
     -
     - scan shift enable and scan test mode
   * - `scan_in`, `scan_out`
     - in, out
     - 11, 11
     -
     - scan chains (bits 0 to 7: lane *L* chain *c* at bit 2L+c; bits 8 and 9: top `core_clk`; bit 10: top `apb_clk`)

Every output is driven by a register, except `scan_out`, `apb_pready` and `apb_prdata`, which come from
registers through at most a mux.

Input stream
------------

The input carries one Avro block per AXI4-Stream packet. A packet starts at byte 0 of a beat and ends
with `s_axis_tlast`. `s_axis_tkeep` is all ones on every beat but the last, whose ones are contiguous
from bit 0. A packet holds, in order:

1. the record count, an Avro long (zigzag varint),
2. the payload size in bytes, an Avro long,
3. the payload, that many bytes of records in the schema's binary encoding,
4. the 16-byte sync marker, which must equal registers `SYNC0` to `SYNC3`.

The container file's header is not sent. A beat is accepted in a cycle in which `s_axis_tvalid` and
`s_axis_tready` are both 1. `s_axis_tready` is 0 while the core is in reset, while `CTRL.ENABLE` is
0 or the lanes are down, and when the lanes cannot take more. Ingest stops and starts only between
packets, so a packet once begun is always accepted whole.

`rtx_ingest` checks the header and trailer and passes what it finds to the lane in the block's
trailer. A count or size that is negative, longer than 10 bytes or above 2^31-1 gives `HEADER`, and so does a
packet that ends inside its count or size. A
packet whose length differs from header, payload and marker together gives `LENGTH`. A marker that
differs from the sync registers gives `SYNC`. Only the first of these, in that order, is reported. A
block with such an error still goes to its lane and gets its status line, so that status lines stay in
block order. A block with `HEADER` goes to its lane as a HEADER beat with count 0 and size 0, no DATA
beat, and a TRAILER with `HEADER`. A block with `LENGTH` that is longer than its header says gives the
lane its whole payload. A packet shorter than its header says gives the lane the bytes that it has,
and the lane ends the block when the TRAILER arrives, with `LENGTH`.

Blocks are numbered from 0 after a core reset, and block *n* goes to lane *n* mod 4.

Lane link (top to lane)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - `in_valid`, `in_ready`
     - 1, 1
     - handshake (`in_ready` is a lane output)
   * - `in_data`
     - 128
     - beat data, formats below
   * - `in_bytes`
     - 5
     - DATA beats: the packet's bytes in the beat, counted from byte 0 (1 to 16), or on the last DATA beat
       the bytes up to the payload's end. 16 on other beats
   * - `in_first`
     - 1
     - HEADER beats and the first SCHEMA beat
   * - `in_last`
     - 1
     - TRAILER beats and the last SCHEMA beat
   * - `in_kind`
     - 2
     - 0 DATA, 1 HEADER, 2 TRAILER, 3 SCHEMA

A beat moves in a cycle in which `in_valid` and `in_ready` are both 1 at the lane's pins. `in_ready`
is registered at the lane's pin and is used by the top in the same cycle, after its clamp, with no
second register. The top drives `in_*` from registers.

A block is one HEADER beat, its DATA beats, and one TRAILER beat.

.. list-table:: HEADER beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - record count
   * - 63:32
     - payload size in bytes
   * - 95:64
     - block number
   * - 99:96
     - skip: bytes at the start of the first DATA beat that belong to the header
   * - 127:100
     - zero

The DATA beats are the packet's 16-byte halves that hold payload bytes, in order. The first DATA
beat's payload starts at byte *skip*. The last DATA beat may also hold marker bytes beyond the
payload; the lane ignores every byte past the payload size. A block with an empty payload has no DATA
beat.

.. list-table:: TRAILER beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - error code found by `rtx_ingest` (0, `HEADER`, `LENGTH` or `SYNC`)
   * - 127:8
     - zero

SCHEMA beats carry one instruction each, in bits 31:0, with its address in bits 39:32. A reload sends
256 beats, addresses 0 to 255 in order. The lane writes one instruction a cycle, lowers
`sts_reload_done` at the beat with `in_first`, raises it after the beat with `in_last`, and starts its
next block at address 0. The reload uses the value of `PAGE` when it starts. The top
sends SCHEMA beats only while every lane is idle.

Lane link (lane to top)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - `out_valid`, `out_ready`
     - 1, 1
     - handshake (`out_ready` is a lane input)
   * - `out_data`
     - 128
     - 16 bytes of a line, or a status beat
   * - `out_beat`
     - 2
     - beat within the line (0 to 3)
   * - `out_slot`
     - 5
     - buffer slot: bit 4 is the pair (0 fixed-width, 1 string), bits 3:0 the slot
   * - `out_bytes`
     - 7
     - bytes in the line (1 to 64), the same on every beat of the line
   * - `out_last`
     - 1
     - last beat of the line, or a status beat
   * - `out_status`
     - 1
     - a status beat

A beat moves in a cycle in which `out_valid` and `out_ready` are both 1 at the lane's pins. Every
`out_*` output is registered at the lane's pin, and the top registers them again after its clamp.
A line of *n* bytes takes ceil(n/16) beats, numbered from 0. Bytes past *n* are zero. A status beat
has `out_status`, `out_last` and `out_beat` 0, and its `out_slot` and `out_bytes` are 0.

.. list-table:: status beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - block number, from the HEADER beat
   * - 63:32
     - records written (complete top-level records appended)
   * - 95:64
     - payload bytes decoded before the block ended
   * - 103:96
     - error code, 0 for none
   * - 105:104
     - lane number (`cfg_lane`)
   * - 127:106
     - zero

A slot's lines leave in the order in which they fill, and the lines of different slots leave in any
order. Every line of a block leaves ahead of the block's status beat, and every line of the next block
after it.

Other lane ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `core_clk`
     - in
     - 1
     - core clock
   * - `lane_rst_n`
     - in
     - 1
     - synchronous lane reset, active low, from `rtx_power`
   * - `cfg_lane`
     - in
     - 2
     - lane number, constant
   * - `sts_idle`
     - out
     - 1
     - no block, status or line held in the lane and its input FIFO empty
   * - `sts_reload_done`
     - out
     - 1
     - the program was loaded since the last lane reset
   * - `sts_block_end`
     - out
     - 1
     - one-cycle pulse when a status beat moves on `out_*`
   * - `sts_error`
     - out
     - 1
     - one-cycle pulse with `sts_block_end` when that block ended in error
   * - `scan_en`
     - in
     - 1
     - scan shift enable
   * - `scan_in`, `scan_out`
     - in, out
     - 2, 2
     - the lane's two scan chains

Every lane output is registered at its pin. The clamps in the top hold `in_ready`, `out_valid`,
`out_data`, `out_last`, `out_status`, the other `out_*` fields, `sts_reload_done`, `sts_block_end`,
`sts_error` and `scan_out` at 0, and `sts_idle` at 1.

Schema program
--------------

Each lane runs the record schema as a program of up to 256 32-bit instructions from its own program
SRAM. The program describes one top-level record. It runs once for each record of a block and
starts again at address 0 for the next record and for the next block.

.. list-table:: instruction fields
   :header-rows: 1

   * - bits
     - field
     - use
   * - 31:28
     - `op`
     - operation
   * - 27
     - `nullable`
     - the field is a union of null and one type, decoded as one instruction
   * - 26
     - `null_second`
     - null is branch 1 (union [T, null]); otherwise null is branch 0
   * - 25:22
     - `vslot`
     - fixed-width slot for values, offsets or type ids
   * - 21:18
     - `nslot`
     - fixed-width slot for the validity bitmap (nullable fields)
   * - 17:14
     - `sslot`
     - string slot for string and bytes data
   * - 13:12
     - `close`
     - frames closed after this instruction (after its frame ends, for RECORD, ARRAY and UNION)
   * - 11:8
     - `branches`
     - UNION: number of branches, 2 to 15
   * - 7:0
     - `target`
     - ARRAY: address of the first instruction after the body

.. list-table:: operations
   :header-rows: 1

   * - op
     - name
     - reads
     - appends
   * - 1
     - BOOL
     - one byte
     - one bit to `vslot`
   * - 2
     - INT
     - zigzag varint, at most 5 bytes, in the int32 range
     - 4 bytes to `vslot`
   * - 3
     - LONG
     - zigzag varint, at most 10 bytes
     - 8 bytes to `vslot`
   * - 4
     - FLOAT
     - 4 bytes
     - 4 bytes to `vslot`
   * - 5
     - DOUBLE
     - 8 bytes
     - 8 bytes to `vslot`
   * - 6
     - STRING
     - length varint, then that many bytes (string and bytes)
     - a 4-byte end offset to `vslot`, the bytes to `sslot`
   * - 7
     - ENUM
     - zigzag varint, at most 5 bytes
     - 4 bytes to `vslot`
   * - 8
     - RECORD
     - the union branch (must have `nullable` set)
     - validity bit to `nslot`; opens a frame for the child fields
   * - 9
     - ARRAY
     - block count varint (array or map)
     - opens a frame for the body; at the end, a 4-byte end offset to `vslot`
   * - 10
     - UNION
     - branch index varint
     - one type-id byte to `vslot`; opens a frame whose branches follow
   * - 11
     - NULL
     - nothing
     - nothing

Any other op ends the block with `OPCODE`. The program counter wraps from 255 to 0. A slot number at
or above `LANE_COLUMNS` has no defined outcome, and the assembler never emits one. Bits above bit 63
of a 10-byte LONG, count or branch index are dropped, with no error. A non-nullable nested record needs no instruction: its
fields are placed in line by the assembler. A map is an ARRAY whose body starts with a STRING for the key.

A nullable field reads the branch byte and the value in the same cycle. The branch byte must be 0x00
or 0x02 (index 0 or 1). On the null branch the field appends a validity bit of 0 and a zero value (an
empty string, or an empty list), and reads nothing more. Otherwise it appends a validity bit of 1 and
the value.

Frames and `close`
~~~~~~~~~~~~~~~~~~

RECORD, ARRAY and UNION push a frame on a 16-deep stack. A push onto a full stack ends the block with
`STACK`. After an instruction retires, its `close` count of frames is closed, innermost first. For
RECORD, ARRAY and UNION the count is applied when their frame is popped, not when they retire.
Closing with an empty stack ends the top-level record. `close` is 0 or 1, since every frame applies
its own opener's count when it pops, and the values 2 and 3 have no defined outcome. An ARRAY that
opens no frame (a first count of zero, a null nullable ARRAY, or an ARRAY in fill mode) applies its
`close` at once. After a pop, execution continues at the instruction after the one whose `close`
popped the frame, or at `target` for an ARRAY. Closing a frame does the following.

* RECORD: the frame is popped.
* ARRAY: one item is finished. If the current Avro block of items has items left, the body runs again
  and the remaining closes wait. Otherwise the next block count is read. A positive count runs the body
  again. A negative count is followed by a byte-size varint, which is read and ignored. A zero count
  appends the list's end offset, pops the frame and continues at `target`.
* UNION: the next branch runs. After the last branch the frame is popped.

An ARRAY whose first count is zero appends its end offset and continues at `target` at once.

Fill mode
~~~~~~~~~

A null nullable RECORD runs its child fields in fill mode, and a UNION runs every branch but the
selected one in fill mode. In fill mode an instruction reads no bytes and appends a zero row: a zero
value, a 0 validity bit for a nullable field, an unchanged end offset for STRING and ARRAY (an empty
string or list, whose body is skipped), and a zero type id for UNION. So every child column of a
struct or of a sparse union has as many rows as its parent.

Arrow buffers and slots
-----------------------

The assembler assigns every Arrow buffer of the schema to one buffer slot. Each lane has
`LANE_COLUMNS` fixed-width slots and `LANE_COLUMNS` string slots, each a 128-byte write-combining
area. One slot holds exactly one buffer.

.. list-table::
   :header-rows: 1

   * - Avro type
     - Arrow type
     - buffers (slot kind)
   * - boolean
     - bool
     - value bitmap (fixed)
   * - int, enum
     - int32 (enum as dictionary index)
     - 4-byte values (fixed)
   * - long
     - int64
     - 8-byte values (fixed)
   * - float, double
     - float32, float64
     - 4- or 8-byte values (fixed)
   * - string, bytes
     - utf8, binary
     - int32 offsets (fixed), data (string)
   * - array, map
     - list, map (list of struct of key and value)
     - int32 offsets (fixed), children
   * - record
     - struct
     - children only; a validity bitmap (fixed) when nullable
   * - other unions
     - sparse union
     - int8 type ids (fixed), children
   * - [null, T]
     - T, nullable
     - validity bitmap (fixed) and T's buffers

Bitmaps are packed least significant bit first, and the bits of a bitmap's last byte past its
row count are 0. An offsets buffer holds *n* + 1 entries for *n* rows:
the first append of a batch writes entry 0 ahead of the first end offset.

Each block is one record batch. A batch starts every buffer at the start of a new 64-byte line, with
bitmaps at bit 0 and offsets at 0. A slot sends a 64-byte line as soon as it is full. When a block
ends, whether correctly or in error, every slot with a partly written line sends it with its byte
count (a bitmap counts ceil(bits/8) bytes), and then the block's status beat follows. A slot that the
block did not touch sends nothing.

Lane rates
----------

A lane retires one field a cycle when its FIFO holds the bytes. The costs are the following.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
   * - BOOL, INT, LONG, FLOAT, DOUBLE, ENUM, NULL, nullable or not, null or not
     - 1
   * - STRING of *L* bytes
     - 1 + ceil(*L*/16), at any alignment
   * - nullable RECORD
     - 1, and 1 for each child instruction, filled or not
   * - ARRAY
     - 1 for each block count, 1 more for a negative count, 1 bubble after the zero count, 1 bubble
       when a null or filled ARRAY skips its body
   * - UNION
     - 1, and 1 for each instruction of each branch
   * - end of a record, start of a block, end of a block
     - 0

A lane sends one beat a cycle on `out_*`, and string data fills one in each of its chunk cycles. A block's
other lines and its status beat share those beats with string data, so a block of strings can take up to one
cycle more than the table for each of those beats.

An ARRAY item that reads no bytes (a null item, or a record without fields) still costs its cycles, so
a block count of *n* such items holds its lane for at least *n* cycles, and no error ends it. The lane runs
at most 2^32-1 items for one block count, so a count above 2^32-1 whose items read no bytes has no defined
outcome.

These rates hold while the lane's output keeps up. With `wr_ready` at 1, the top keeps the following
capacities for the four lanes together:

.. list-table::
   :header-rows: 1

   * - resource
     - capacity
     - taken by
   * - staging writes
     - one 32-byte word a cycle
     - every word of a line or status beat
   * - `rtx_merge` look-ups
     - one a cycle
     - every column line and every status line
   * - descriptor port
     - one read or one write a cycle
     - one read and one write for each column line, so one column line every two cycles
   * - `wr_*`
     - one beat a cycle
     - one beat for a line of at most 32 bytes, two for a longer line or a status line

A status line uses its lane's status descriptor register and takes no descriptor port cycle. The port
gives APB a cycle only when an APB access to a descriptor entry is waiting, and the lines then wait that
one cycle. A block that sends many partial lines, such as 16 records of 8 nullable int32 fields with a
2-byte validity line in every column, is limited by the descriptor port and not by the lanes.

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - `OVERLONG`
     - a varint longer than 10 bytes, or than 5 for INT and ENUM, or an INT or ENUM outside the int32 range
   * - 2
     - `PAST_END`
     - a field, string or count runs past the payload size
   * - 3
     - `STACK`
     - a 17th frame
   * - 4
     - `OPCODE`
     - an unknown op, or RECORD without `nullable`
   * - 5
     - `TRAILING`
     - payload bytes left when the record count reaches zero
   * - 6
     - `NEGATIVE`
     - a negative string length
   * - 7
     - `BRANCH`
     - a union branch index out of range
   * - 16
     - `HEADER`
     - found by `rtx_ingest` (input stream)
   * - 17
     - `LENGTH`
     - found by `rtx_ingest`
   * - 18
     - `SYNC`
     - found by `rtx_ingest`

On its first error the lane stops decoding, sends the block's partly written lines, drops the rest of
the block's beats up to the TRAILER, and sends the status beat. The status carries the lane's own
error if it found one, and otherwise the trailer's. Records written counts the complete records
before the error, and payload bytes decoded is the payload offset at which the failing field starts.
The rows after the records written are free, since the failing instruction may have appended part of
its row, and the status line's counts count the lines actually written.
Only the block in error is affected, since the next block starts a new batch. A BOOL byte other than 0
reads as true, and is no error.

Write stream
------------

A line leaves as two beats: bytes 0 to 31 at the line's address, then bytes 32 to 63 at the address
plus 32 with `wr_last`. A line of at most 32 bytes leaves as its first beat alone, with `wr_last`.
`wr_strb` marks the bytes that the line holds, so a partial line has fewer strobes. A beat moves in a cycle in which `wr_valid` and
`wr_ready` are both 1, and the stream holds its beat while `wr_ready` is 0.

`rtx_merge` takes each line into staging as its beats arrive and looks up one line at a time, round
robin over the lanes. A lane with a line staged is served within four look-ups. A lane whose next line is
held by its descriptor does not request, and the top keeps at most one held line for each lane. The lines
behind a held line wait in the top and in the lane. Lines of one lane leave `wr_*` in the order in which the lane sent
them. The lines of different lanes interleave in any order.

Descriptors
~~~~~~~~~~~

The column descriptor table holds one 64-bit entry for each lane and slot: entry 32L + s for lane
*L*, with s = `out_slot`. Each lane also has a status descriptor register of the same format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 41:0
     - `NEXT`: address of the next line, in 64-byte units (byte address bits 47:6)
   * - 63:42
     - `LEFT`: lines left in the buffer

Each line, full or partial, goes to `NEXT`, and then `NEXT` rises by one and `LEFT` falls by one. A
status line takes 64 bytes at its lane's status descriptor, with every strobe set: the 16 bytes of the
status beat, then 32 line counts of 12 bits. The count for slot s lies in bits 12s+139:12s+128 of the
line and gives the lines, full and partial, that the block wrote to that slot, modulo 4096. With these
counts you find where every buffer of the next batch starts, even after a block that ended in error,
but not after `pm_pgood` falls, since no status line counts the lines of lost blocks (see Power
sequence). A line whose descriptor has `LEFT` equal to 0 is held, sets its lane's bit in `IRQ_STATUS`,
and stops its lane's lines until software writes the descriptor.
`HELD` shows held column lines. A held status line shows only in `IRQ_STATUS`. Other
lanes go on. A held line reads its descriptor again after every descriptor write.

APB
---

APB accesses are 32 bits wide. Every access crosses into `core_clk`, so `apb_pready` stays low for a
few cycles, and never more than 16 `apb_clk` cycles. An access to an address not listed below, or a write to a read-only register, completes
with `apb_pslverr` and has no effect. A read that gets `apb_pslverr` returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - `ID`
     - RO
     - 0x56545831
   * - 0x004
     - `CTRL`
     - RW
     - bit 0 `ENABLE`; bit 1 `PAGE` (active schema page); bit 2 `RELOAD` (write 1 to reload the lanes from
       `PAGE`, including a `PAGE` value written in the same access; reads 1 until done)
   * - 0x008
     - `STATE`
     - RO
     - bits 3:0 lane idle; 7:4 lane reload done; 8 lanes up; 9 ingest stopped (no packet is open and
       ingest takes no new packet, because `ENABLE` is 0, the lanes are not up, a reload is requested or
       under way, or `pm_req` is 1 or has started a power-down); 10 `pm_ack`
   * - 0x00C
     - `IRQ_STATUS`
     - RW1C
     - bits 3:0 line held, by lane; 7:4 status line held, by lane; 11:8 block error, by lane
   * - 0x010
     - `IRQ_ENABLE`
     - RW
     - bits 11:0, enables for `IRQ_STATUS`
   * - 0x014 to 0x020
     - `SYNC0` to `SYNC3`
     - RW
     - sync marker, byte 0 in bits 7:0 of `SYNC0`
   * - 0x024
     - `BLOCKS`
     - RO
     - blocks accepted since core reset
   * - 0x028
     - `HELD`
     - RO
     - for lane *L*: bits 8L+4:8L the held slot, bit 8L+7 a line is held. While bit 8L+7 is 0, bits 8L+4:8L
       keep the last held slot (0 after a core reset)
   * - 0x040 + 8L
     - `STATUS_DESC` L, low and high word
     - RW
     - status descriptor of lane *L*
   * - 0x400 + 8e
     - descriptor entry *e*, low and high word
     - RW
     - column descriptor table, e = 32L + s
   * - 0x800 + 8w
     - schema word *w*, low and high word
     - RW
     - master schema store; page p holds instruction i in word 128p + i/2, the low word for even i

A block-error bit of `IRQ_STATUS` is set when the lane's status beat reaches the top. That can be well
before the block's status line leaves `wr_*` (for instance while the status descriptor is full), and
you wait for the status line before you read it. A held-line bit (bits 7:0) is set each time a line's
look-up finds `LEFT` 0.
`irq` is 1 while any bit of `IRQ_STATUS` is set with its enable, and rises within 3 `apb_clk` cycles of
such a bit being set.

`apb_clk` may stop between APB accesses while the core runs. `irq` then holds its value until the clock
runs again.

64-bit entries (descriptors, status descriptors and schema words) are written and read in two
accesses. A write to the low word goes to a holding register. A write to the high word writes the high
word and the holding register to the entry in one access. A read of the low word reads the whole entry
and keeps its high word, which the next read of the high word returns. One holding register serves
every 64-bit entry for writes, and another for reads. The write holding register keeps its value until
the next low-word write, so several high-word writes may follow one low-word write. A read of a high word returns the high word kept
by the last read of any low word.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - line update and APB write to the same descriptor entry
     - the APB write wins. The line in flight goes to the address that it read, and the entry keeps the APB value
   * - line update and APB read of the same entry
     - the read returns the entry either before or after the update (the order is free)
   * - held line and a descriptor written in two halves
     - the line stays held until the high word is written, then leaves to the new address
   * - staging SRAM write and read in one cycle
     - not visible at the ports: lines of a lane leave in the order in which they were sent
   * - schema reload and ingest
     - the reload waits for the packet in progress to end and for every accepted block's status line to leave `wr_*`, and ingest resumes after every lane reports reload done
   * - `RELOAD` written during a reload
     - no effect; one reload is carried out
   * - APB write to the active schema page during a reload
     - the order is free: the lanes get either the old or the new word. Software must not do this
   * - `core_rst_n` during an APB access
     - the access completes with `apb_pslverr`, and a write may or may not take effect. An access that ends within 3 `apb_clk` cycles of the reset's assertion may still complete without the error, since the reset reaches `apb_clk` through a two-stage synchronizer
   * - `apb_rst_n` during an APB access
     - a write may or may not take effect, and nothing else in the core changes
   * - `IRQ_STATUS` write of 1 and a new event on the same bit
     - the event wins and the bit stays set. Otherwise `irq` falls within 4 `apb_clk` cycles of the write
   * - a line's look-up and a descriptor write that lands on the same entry in the same cycle
     - the line uses the written value, so a line that finds `LEFT` 0 after a write of `LEFT` above 0 is not held
   * - `SYNC0` to `SYNC3` written while a marker is checked
     - the order is free. Software writes the marker while ingest is stopped
   * - `CTRL.PAGE` written during a reload
     - the reload goes on with the page with which it started

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own clock.
The logic behind it then resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - `core_rst_n`
     - 40 ns (36 `core_clk` and 4 `apb_clk` cycles)
     - every `core_clk` register of the top but the read data and error of the last APB access, and the
       lanes through `lane_rst_n`
   * - `apb_rst_n`
     - 40 ns
     - the APB slave and the `apb_clk` side of its crossing
   * - `lane_rst_n`
     - 16 `core_clk` cycles, driven by `rtx_power`
     - every register of one lane

No port accepts a transfer while the logic behind it is in reset, as the table below gives, from the
first rising edge of its clock after the reset is asserted. An access that starts in the first cycle of
its own clock after the reset pin is released is served normally. An APB access that starts then
waits for the synchronizers to release and does not get `apb_pslverr`.

.. list-table::
   :header-rows: 1

   * - during
     - ports
   * - `core_rst_n` asserted, or its synchronizer not yet released
     - `s_axis_tready` 0, `wr_valid` 0, `pm_ack` 1, APB accesses complete with `apb_pslverr`
   * - `apb_rst_n` asserted
     - `apb_pready` 0, `apb_pslverr` 0, `irq` 0
   * - `lane_rst_n` asserted
     - the lane's `in_ready` and `out_valid` 0, `sts_idle` 1

At power-on every register is undefined. Apply both resets there, together or one after the other in
either order. Later, each reset can be applied alone.

A reset of `core_rst_n` alone clears the core registers and the lanes. The descriptor table and the
master schema store are SRAMs and keep their contents, which are undefined after power-on, so software
writes them before it sets `ENABLE`. While the core is in reset the APB slave withdraws its request to
the core, so an access that power-on or a scan session leaves in the slave's registers is never carried
out, and the next access after the reset is served normally. The read data and error of the last
access are kept through the reset, so an access that completes without `apb_pslverr` after the reset
is asserted, as Where requests meet allows, returns the value that it read.

A reset of `apb_rst_n` alone clears only the APB slave. An access that was in flight may or may not
have taken effect.

Power sequence
--------------

`rtx_power` synchronizes `pm_req` and `pm_pgood` into `core_clk`. After a core reset the lanes are
clamped and in reset, and `pm_ack` is 1.

The lanes come up when `ENABLE` is 1, `pm_pgood` is 1, `pm_req` is 0 and the top holds no line.
`rtx_power` then holds `lane_rst_n` low for 16 cycles, opens the clamps, releases the reset, reloads the
schema page `PAGE` into every lane, waits until every lane reports reload done, lowers `pm_ack`, and lets
ingest start.

When `pm_req` rises, `rtx_power` stops ingest after the packet in progress, waits until every
accepted block has had its status line leave `wr_*` (a count of blocks accepted less status lines
written, which covers blocks still in the top's buffers) and every lane is idle, closes the clamps, asserts `lane_rst_n`, and raises `pm_ack`.
The power manager may then switch VDD_LANE off. To restore it, the manager switches the rail on,
raises `pm_pgood` once the rail is stable, and lowers `pm_req`. Since every block is a batch of its
own, no partly written line is left in a lane when it goes down.

If `pm_pgood` falls while the lanes are up, the clamps close and `lane_rst_n` is asserted at once. The
rest of a packet in progress is accepted and dropped, and it and the blocks in the lanes are lost and get
no status line. A line that was only partly in the top is dropped, and whole lines already in the top
still leave and advance their descriptors, at the write path's rates, with `pm_ack` at 1. A status line
still in the top counts its block's lines as before, and no status line counts the lines of lost blocks.
The lanes come up again only once the top holds no line, so a held line, even one of a lost block, keeps
the lanes down and `pm_ack` at 1 until software writes its descriptor. `s_axis_tready` is 0 once the
packet in progress has ended. Lost blocks keep their block numbers, so the next status line shows the
gap. `pm_ack` rises once the lanes are clamped and in reset. A reload under way when `pm_pgood` falls or
the core is reset is replaced by the reload of the next power-up, and `RELOAD` reads 0 after it.

After `pm_pgood` falls you find where each buffer of a lane's next batch starts from the column
descriptors. Read them once `STATE` shows the lanes up (bit 8) and before you send the next block. Each
`NEXT` is then where that buffer's next batch starts.

A `pm_req` that rises during the power-up sequence takes effect when the sequence ends. A `pm_req` that
falls before `pm_ack` rises does not stop the power-down, and the lanes come up again afterwards.
Clearing `ENABLE` stops ingest after the packet in progress and leaves the lanes up. A `RELOAD` written
while the lanes are down is carried out at the next power-up and reads 1 until then. A line held by a
full descriptor keeps `pm_ack` low until software writes the descriptor.

The clamps are open whenever `scan_mode` is 1. Scan runs with the rail on, and a core reset follows
every scan session.
