Reference model
===============

The reference model predicts, for every block of a test, the column lines and the status line that
Volute-RTX must write. It is a Python 3.11 package in ``model/`` that uses the standard library only.
It follows the Volute-RTX interface document (sections Input stream, Schema program, Arrow buffers and
slots, Error codes and Write stream). You give it an Avro record schema and Python values. It encodes them
as object-container blocks, assembles the schema into a schema program, and runs every block through the
behaviour of `rtx_ingest` and of the lane that the block goes to. An Arrow reader turns a batch's lines back
into values, so that the whole path from record to Avro to lines to values can be checked.

The testbench does not run the model. It reads the model's predictions from the case files that
``tests/gen_cases.py`` writes into ``tests/cases/``.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``model.avro``
     - zigzag varints, the `Encoder` (records, arrays and maps cut into blocks, negative block counts with
       their byte size, unions), `container_block` (count, size, payload, sync marker)
   * - ``model.schema``
     - Avro JSON schema parser with named types and namespaces
   * - ``model.assembler``
     - `assemble` (schema to program words and buffer slots), `Instruction`, the program listing
   * - ``model.lane``
     - `Lane.run_block`: the lines, the status beat, the fields decoded and the cycles of the rate table
   * - ``model.top``
     - `ingest` (HEADER, LENGTH and SYNC checks), `axi_beats`, `lane_beats`, `Transposer` (block
       numbering, lane *n* mod 4, page reload) and `write_stream` (line addresses from descriptors)
   * - ``model.arrow``
     - `read_batch` (lines back to values) and `buffer_sizes` (the size of every buffer by the Arrow layout)
   * - ``model.casefile``
     - reader and writer of the case files
   * - ``model.selftest``
     - the self-test, run as ``python3 -m model.selftest``

Running a block
---------------

A short session shows the normal use. Run it from the repository root.

.. code-block:: python

   from model.assembler import assemble
   from model.avro import Encoder, container_block
   from model.arrow import read_batch
   from model.top import Transposer

   schema = {"type": "record", "name": "Point",
             "fields": [{"name": "x", "type": "int"}, {"name": "tag", "type": ["null", "string"]}]}
   program = assemble(schema)
   print(program.listing())

   sync = bytes(range(16))
   top = Transposer([program.words(), program.words()], sync)
   top.reload(0)
   values = [{"x": 1, "tag": None}, {"x": -7, "tag": "seven"}]
   result = top.send(container_block(2, Encoder(schema).records(values), sync))
   assert read_batch(program, result.lines, result.status.records) == values

`result.lines` holds the block's lines in one order that the lane may send them in, each slot's lines in
the order in which they fill. Each line has its lane, slot (`out_slot`), byte count, block number and 64
data bytes. `result.status` holds the status beat.

The assembler
-------------

`assemble(schema, lane_columns=16)` turns an Avro record schema into up to 256 instructions and assigns
every Arrow buffer to a slot. It walks the fields in order and emits one instruction for each value, with
the following rules.

* A non-nullable nested record has no instruction. Its fields are placed in line.
* A union of null and one other type is one instruction with `nullable` set. `null_second` is set when
  null is the second branch.
* A nullable record is a RECORD instruction followed by its fields.
* An array is an ARRAY instruction followed by the item's instructions. A map is an ARRAY whose body is a
  STRING for the key followed by the value's instructions. `target` is the address after the body.
* Any other union is a UNION instruction followed by one body per branch, in branch order. A null branch
  and a record without fields are a NULL instruction.
* The top-level record, each RECORD, ARRAY and UNION body, and each union branch is a frame body. The last
  instruction of a body has `close` = 1. For a RECORD, ARRAY or UNION that is the last of a body, this close
  is applied when its own frame is popped, as the contract states. Every other instruction has `close` = 0,
  so the assembler never emits a close count above 1.

Fixed-width slots are numbered from 0 in program order, with a validity bitmap ahead of the values of the
same field. String slots are numbered from 0 in the same order. `Assembly.buffer_table()` lists which
buffer each slot holds, and `Assembly.used_slots()` gives the bitmap of `out_slot` numbers that
``slots.hex`` carries.

The assembler raises `AssemblyError` with the field's path for a schema that the program cannot express:

.. list-table::
   :header-rows: 1

   * - schema
     - reason
   * - more than `LANE_COLUMNS` fixed-width or string buffers
     - one slot holds exactly one buffer
   * - RECORD, ARRAY and UNION nested more than 16 deep
     - the lane's stack has 16 frames
   * - more than 256 instructions
     - size of the program SRAM
   * - a union of 1 or more than 15 branches
     - the `branches` field holds 2 to 15
   * - `fixed`, a recursive type, a top level that is not a record
     - no instruction reads them

Logical types are assembled as their underlying type.

Workload program (page 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

The workload record has eight int fields, `c0` to `c7`. Each column prints its address, word, decoded
fields and path.

.. code-block:: text

     0  20000000  INT    v=f0                                c0
     1  20400000  INT    v=f1                                c1
     2  20800000  INT    v=f2                                c2
     3  20c00000  INT    v=f3                                c3
     4  21000000  INT    v=f4                                c4
     5  21400000  INT    v=f5                                c5
     6  21800000  INT    v=f6                                c6
     7  21c01000  INT    v=f7 close=1                        c7

Mixed program (page 1)
~~~~~~~~~~~~~~~~~~~~~~

The mixed record holds a long, a string, a nullable int, a string that is nullable with null second, a
double, an enum, a boolean, a nullable record that holds a nested record, an array of int and a map of
long. It takes all 16 fixed-width slots and 3 string slots.

.. code-block:: text

     0  30000000  LONG   v=f0                                id
     1  60400000  STRING v=f1 s=s0                           name
     2  28c80000  INT    null@0 v=f3 n=f2                    score
     3  6d504000  STRING null@1 v=f5 n=f4 s=s1               note
     4  51800000  DOUBLE v=f6                                weight
     5  71c00000  ENUM   v=f7                                color
     6  12000000  BOOL   v=f8                                flag
     7  88240000  RECORD null@0 n=f9                         place
     8  22801000  INT    v=f10 close=1                       place.origin.line
     9  92c0000b  ARRAY  v=f11 target=11                     samples
    10  23001000  INT    v=f12 close=1                       samples.item
    11  9340100e  ARRAY  v=f13 target=14 close=1             attrs
    12  63808000  STRING v=f14 s=s2                          attrs.key
    13  33c01000  LONG   v=f15 close=1                       attrs.value

The transposer
--------------

For each packet the model first applies the checks of `rtx_ingest`, then runs the lane. The lane model
executes the program once for each record, with the frame stack, fill mode and close counts of the
contract. It appends rows to the slots, sends a line when a slot holds 64 bytes (512 bits for a bitmap),
and sends every partly written line when the block ends, in slot order. The status beat follows.

Each instruction reads its bytes as one unit: a nullable field's branch byte with its value, a string's
length with its bytes, and an array's block count with the byte size of a negative count. When a read
fails, the instruction appends nothing, and the status reports as bytes decoded the payload offset at
which that instruction began. A block count that is read when an array frame closes is a unit of its own.
Records written counts the top-level records that ended before the error. The design may have appended
part of the failing instruction's row, which the interface allows, since the rows after the records
written are free. So the model's lines of a block in error give the design's rows only up to the records
written.

The model also counts the cycles of the rate table for each block (`BlockResult.cycles`). The count
leaves out every stall, so it is the least number of cycles that a lane can take. The fields figure
(`BlockResult.fields`) counts BOOL, INT, LONG, FLOAT, DOUBLE, STRING and ENUM instructions that are not in
fill mode. A null value of a nullable field counts, since its branch byte is read. NULL instructions do
not count.

`write_stream` places the lines of each lane at its descriptors: line *k* of a buffer goes to `NEXT` + *k*
as two 32-byte beats with strobes for the bytes that the line holds, and the status line goes to the lane's
status descriptor. A line that finds `LEFT` equal to 0 is held, and the lane's later lines wait.

Test cases
----------

Run ``python3 tests/gen_cases.py`` from the repository root to write every case, or give case names to
write only those. The seeds are fixed, so two runs give the same files. Every file follows the case-file
format that the testbench reads: a comment line naming the generator, the entry count, then one
zero-padded hex word per entry. `LANE_COLUMNS` is 16 in every case, and the sync marker is the same 16
bytes in every case.

The figures below come from a run of ``python3 tests/gen_cases.py`` in this checkout. Fields are the
numerator of the throughput figure. The cycle column is the rate-table count of the busiest lane.

.. list-table::
   :header-rows: 1

   * - case
     - schema (page)
     - blocks
     - records
     - fields
     - lines
     - input beats
     - cycles
   * - `workload`
     - workload (0), then mixed (1)
     - 320
     - 4,505
     - 38,522
     - 3,492
     - 6,572
     - 10,877
   * - `small`
     - workload (0)
     - 6
     - 12
     - 96
     - 48
     - 22
     - 48
   * - `mixed`
     - mixed (0)
     - 128
     - 703
     - 9,628
     - 2,744
     - 2,028
     - 4,956
   * - `strings`
     - one string (0)
     - 41
     - 6,055
     - 6,055
     - 702
     - 795
     - 2,050
   * - `nullable`
     - eight nullable ints (0)
     - 64
     - 1,024
     - 8,192
     - 1,024
     - 1,275
     - 2,048
   * - `power`
     - mixed (0)
     - 24
     - 85
     - 1,183
     - 473
     - 263
     - 650
   * - `errors`
     - probe (0)
     - 21
     - 68
     - 272
     - 207
     - 85
     - 304
   * - `faults`
     - probe (0)
     - 21
     - 48
     - 187
     - 182
     - 69
     - 222
   * - `edges`
     - edge (0)
     - 45
     - 390
     - 1,761
     - 871
     - 428
     - 2,187

The table predates the cases `deep`, `short`, `nest`, `wide` and `frames` and the longer `faults` case, and its
figures are not those of the current cases: ``python3 tests/gen_cases.py --check`` prints each case's
blocks, records, fields, lines, beats and cycles as generated. The whole folder took 2.5 MB at the time
of the table. The `strings` run also prints that all 656 pairs of length and slot
alignment, and all 656 pairs of length and input alignment, occur.

`workload`
   Phase 1 is 256 blocks of 16 records of eight int32 fields, drawn uniformly over the whole int32 range,
   so most varints are 5 bytes long (payloads of about 640 bytes). ``phase.hex`` gives 5,376 input beats,
   256 blocks and 32,768 fields for phase 1. Phase 2 is 64 blocks of 3 to 12 mixed records on page 1, each
   payload at most 680 bytes. Arrays and maps are cut into blocks at random, about a third of them with
   negative counts. The testbench switches pages between the phases.

`small`
   Six blocks of one to three workload records, for reset and APB collision runs.

`mixed`
   128 blocks of 1 to 14 mixed records, each payload at most 680 bytes.

`strings`
   Every string length from 0 to 40 at every byte alignment (0 to 15) of the data slot and, separately,
   at every byte of the 16-byte input beat. Short filler strings and empty strings set the alignments.
   Every block holds at least 64 records, so its header is exactly 4 bytes.

`nullable`
   64 blocks of 16 records of eight nullable ints (a quarter null, three fields with null second), values
   over the whole int32 range.

`power`
   24 blocks of 2 to 5 mixed records on page 0. Every block leaves a partly written line in each of the
   19 slots of the mixed program, so a power-down after any block must first write all of them.

`errors`
   One block of every error class, each followed by a good block. A good block after the fifth error
   moves the last five errors to lanes 3 and 1. The table gives the expected status of each error block.

`faults`
   More blocks in error, each followed by a good block: an int above the int32 range, an 11-byte long, an
   11-byte string length, a varint cut by the payload end, two records and no payload, a nullable branch
   byte of 4, a union index of -1, a payload with no records, a size above 2^31-1 and an 11-byte count.

`edges`
   The edge record holds a sparse union of null, int, string, a record of float and bytes, and an array
   of long. It also holds a nullable record with an array of maps of string and a boolean, a record
   without fields, and a long that is nullable with null second. The case starts with an empty block (count 0, no payload) and blocks of one and
   zero records. Arrays and maps are cut into blocks at random, half of them with negative counts.

.. list-table:: error blocks of the `errors` case
   :header-rows: 1

   * - block
     - lane
     - error
     - how it is made
     - records
     - bytes decoded
   * - 0
     - 0
     - `OVERLONG`
     - `id` as a 6-byte varint
     - 3
     - 71
   * - 2
     - 2
     - `PAST_END`
     - `text` length 5 bytes past the payload
     - 3
     - 74
   * - 4
     - 0
     - `STACK`
     - 17 nested lists of one item in `deep`
     - 3
     - 108
   * - 6
     - 2
     - `OPCODE`
     - one item in `bad`, whose body is op 12
     - 3
     - 92
   * - 8
     - 0
     - `TRAILING`
     - count 3, payload of 4 records
     - 3
     - 71
   * - 11
     - 3
     - `NEGATIVE`
     - `text` length -3
     - 3
     - 74
   * - 13
     - 1
     - `BRANCH`
     - `tag` index 3 of 3 branches
     - 3
     - 82
   * - 15
     - 3
     - `HEADER`
     - record count -1
     - 0
     - 0
   * - 17
     - 1
     - `LENGTH`
     - 5 bytes after the sync marker
     - 3
     - 67
   * - 19
     - 3
     - `SYNC`
     - one marker bit flipped
     - 3
     - 67

The `errors` and `faults` cases run the probe program. The probe record holds an int `id`, a string
`text`, a union `tag` of null, int and string, a nullable long `extra`, and two lists, `bad` of int and
`deep` of null. The probe program is the assembled probe record with two changes
made by hand: the body of the list `bad` is an instruction of op 12, and the list `deep` is 17 nested
ARRAY instructions that share one slot. Neither body runs while its list is empty, so the good blocks
decode normally. The change is needed because an assembled program cannot reach `STACK`: every RECORD,
ARRAY and UNION takes a fixed-width slot of its own, so 17 frames need 17 slots, one more than
`LANE_COLUMNS` allows.

The testbench sends phase 1 of `workload` on the page that ``meta.hex`` names (0) and phase 2 on page 1.
The page change between the phases can also be made by a power cycle, since the power-up reload loads
the page in `CTRL.PAGE`, and the first instruction of page 1 differs from that of page 0. Page 1 of the
other cases is all zero.

Every case folder also holds ``rate.hex``, which is not part of the case-file contract: one 32-bit entry
per block, in block order, with the block's cycles by the rate table of the interface document. The count
leaves out every stall, so a testbench can compare it with the time that the lane took for the block.

Self-test
---------

``python3 -m model.selftest`` prints each group as it runs and ends with ``SELFTEST PASS`` or with the
number of failed checks and exit status 1. It contains the following checks.

* Zigzag varints against 9 known encodings and 2,000 random round trips.
* One block worked by hand from the contract (a nullable int, a string and a list of int), whose 6 lines
  and status beat must match byte for byte.
* Assembler words for a small schema, worked by hand from the instruction format, and every rejection in
  the table above.
* 300 random schemas (nullable fields, nested and nullable records, arrays, maps, sparse unions, every
  leaf type) with 6 blocks each of random values and random array blocking. Each block goes through the
  model and the reader, the values must equal the originals, and every slot must hold exactly the bytes
  that the Arrow layout gives for the rows. The lines also go through `write_stream`, and every line must
  be found at its descriptor's address.
* Every error class, with the status code, the records written, the bytes decoded, the records before the
  error read back from the partial batch, and the good block that follows.
* A held line and a held status line when `LEFT` reaches 0, and the strobes of a partial line.
* A line with one flipped bit must make the round trip fail. The test prints the record that differs.
* Every case folder is read back, its input beats run through a fresh model, and its lines, status lines,
  ``meta.hex`` and ``rate.hex`` must agree with the files. This checks the file format and that the files
  are current. It cannot find a fault that the model and the generator share. A copy of `small` with one
  hex digit of ``lines.hex`` changed must fail this check, and the test prints the line that it finds.

The last run gave ``SELFTEST PASS``. The round trips covered 300 schemas (26 more were rejected by the
assembler for too many slots), 1,800 blocks, 10,662 records and 15,139 lines.

Choices the contract leaves open
--------------------------------

The model settles the following points. The case files depend on the first four.

* A block with a `HEADER` error reaches its lane as a block of 0 records and 0 payload bytes, with no
  DATA beat. The lane writes no line, and the status line gives 0 records, 0 bytes decoded and `HEADER`.
  If the lane got the packet's bytes instead, it could find an error of its own (for example `TRAILING`
  for a negative count taken as 0), which would hide `HEADER`.
* `rtx_ingest` reports one error per block, in the order `HEADER`, `LENGTH`, `SYNC`.
* A `LENGTH` packet that is longer than its header gives the lane the whole payload, so the lane decodes
  it normally and the status line gives every record, the payload size and `LENGTH`. When the packet is
  shorter, the lane gets the packet's bytes up to the payload size and ends the block when the data runs
  out, with the trailer's `LENGTH`. The `short` case holds 24 such packets, cut inside the payload or the
  marker.
* Bytes decoded in an error block is the payload offset of the instruction that failed, as the section
  on the transposer gives. The reads of an instruction are checked before the 17th frame, so a read error
  wins over `STACK`.
* Closes that remain when an ARRAY frame repeats its body or a UNION frame starts its next branch wait in
  that frame, and are added to its own close count when it is popped. A later wait in the same frame
  replaces the earlier one. The assembler never emits a close count above 1, so no case depends on this.
* A filled or null ARRAY costs 1 cycle and reads no count. A filled UNION pushes its frame and runs every
  branch filled, so it can reach `STACK`.
* A negative first block count is followed by its byte size, as for later counts.
* A BOOL byte other than 0 is true. An ENUM index outside the symbols is written as it is, and a LONG,
  block count or branch index whose 10th byte holds bits above bit 63 loses them. None of these is an
  error class.
* An instruction that names a slot at or above `LANE_COLUMNS`, a slot that gets both bits and bytes in
  one batch, and a program that never ends a record are refused by the model, since the contract gives no
  outcome for them. The program counter wraps from 255 to 0.
* `lane_beats`, which only the model uses, sets `in_bytes` of a DATA beat to the packet bytes in that
  beat, marker bytes included.
