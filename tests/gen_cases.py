#!/usr/bin/env python3
# Test case generator

import filecmp
import os
import shutil
import tempfile
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.assembler import ARRAY, NULL, RECORD, Instruction, assemble  # noqa: E402
from model.avro import Blocking, Branch, Encoder, container_block, long_bytes, padded_varint  # noqa: E402
from model.casefile import Case  # noqa: E402
from model.lane import ERROR_NAMES, Lane  # noqa: E402
from model.top import LANES, Transposer, axi_beats  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
LANE_COLUMNS = 16
PAYLOAD_LIMIT = 680
SYNC = random.Random(0x5654).randbytes(16)
INT32 = (-(1 << 31), (1 << 31) - 1)

WORKLOAD_SCHEMA = {
    "type": "record", "name": "Sample",
    "fields": [{"name": f"c{i}", "type": "int"} for i in range(8)],
}

MIXED_SCHEMA = {
    "type": "record", "name": "Event",
    "fields": [
        {"name": "id", "type": "long"},
        {"name": "name", "type": "string"},
        {"name": "score", "type": ["null", "int"]},
        {"name": "note", "type": ["string", "null"]},
        {"name": "weight", "type": "double"},
        {"name": "color", "type": {"type": "enum", "name": "Color", "symbols": ["RED", "GREEN", "BLUE", "GREY"]}},
        {"name": "flag", "type": "boolean"},
        {"name": "place", "type": ["null", {
            "type": "record", "name": "Place",
            "fields": [{"name": "origin", "type": {
                "type": "record", "name": "Origin", "fields": [{"name": "line", "type": "int"}]}}]}]},
        {"name": "samples", "type": {"type": "array", "items": "int"}},
        {"name": "attrs", "type": {"type": "map", "values": "long"}},
    ],
}

NULLABLE_SCHEMA = {
    "type": "record", "name": "Sparse",
    "fields": [{"name": f"n{i}", "type": ["null", "int"] if i % 3 else ["int", "null"]} for i in range(8)],
}

STRINGS_SCHEMA = {"type": "record", "name": "Text", "fields": [{"name": "text", "type": "string"}]}

LETTERS = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 _-"
WIDE = "\u00e9\u00fc\u00df\u03bb\u0436\u6f22\u2713"


class Builder:
    """Runs blocks through the model and collects a case's files."""

    def __init__(self, pages, page):
        self.pages = [assembly.words() if assembly else [0] * 256 for assembly in pages]
        self.slots = 0
        for assembly in pages:
            if assembly:
                self.slots |= assembly.used_slots()
        self.top = Transposer(self.pages, SYNC, LANE_COLUMNS)
        self.top.reload(page)
        self.first_page = page
        self.case = Case(self.pages[0] + self.pages[1], SYNC, self.slots)
        self.lane_lines = [0] * LANES
        self.records = 0
        self.fields = 0
        self.cycles = [0] * LANES
        self.errors = []

    def block(self, packet):
        self.case.beats += axi_beats(packet)
        result = self.top.send(packet)
        lane = result.status.lane
        self.case.lines += result.lines
        self.lane_lines[lane] += len(result.lines)
        self.case.statuses.append((result.status, self.lane_lines[lane]))
        self.records += result.status.records
        self.fields += result.fields
        self.cycles[lane] += result.cycles
        self.case.rates.append(result.cycles)
        self.errors.append(result.status.error)
        return result

    def records_block(self, encoder, records):
        payload = encoder.records(records)
        return self.block(container_block(len(records), payload, SYNC))

    def mark_phase(self):
        self.case.phase = [len(self.case.beats), self.top.block, self.fields]

    def finish(self, name):
        self.case.meta = [self.top.block, self.records, self.fields, len(self.case.lines), len(self.case.statuses),
                          len(self.case.beats), LANE_COLUMNS, self.first_page]
        folder = os.path.join(CASES, name)
        self.case.write(folder)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        failed = sum(1 for e in self.errors if e)
        print(f"{name:<10} blocks {self.top.block:4d}  records {self.records:5d}  fields {self.fields:6d}  "
              f"lines {len(self.case.lines):5d}  beats {len(self.case.beats):5d}  "
              f"error blocks {failed:2d}  busiest lane {max(self.cycles):6d} cycles  {size / 1024:7.1f} KiB")
        return self.case


# value generators
def text(rng, low, high, wide=0.1):
    return "".join(rng.choice(WIDE) if rng.random() < wide else rng.choice(LETTERS)
                   for _ in range(rng.randint(low, high)))


def wide_int(rng):
    return rng.choice([rng.randint(-64, 63), rng.randint(-(1 << 20), 1 << 20), rng.randint(*INT32)])


def workload_record(rng):
    return {f"c{i}": rng.randint(*INT32) for i in range(8)}


def mixed_record(rng):
    return {
        "id": rng.choice([rng.randint(0, 1000), rng.randint(-(1 << 40), 1 << 40), rng.randint(-(1 << 63), (1 << 63) - 1)]),
        "name": text(rng, 0, 24),
        "score": None if rng.random() < 0.3 else wide_int(rng),
        "note": None if rng.random() < 0.4 else text(rng, 0, 30),
        "weight": rng.choice([0.0, -1.5, rng.uniform(-1e6, 1e6), rng.uniform(-1, 1) * 1e-300]),
        "color": rng.choice(["RED", "GREEN", "BLUE", "GREY"]),
        "flag": rng.random() < 0.5,
        "place": None if rng.random() < 0.3 else {"origin": {"line": wide_int(rng)}},
        "samples": [wide_int(rng) for _ in range(rng.choice([0, 0, 1, 2, 3, 5, 8]))],
        "attrs": {text(rng, 1, 8, 0.0) + str(k): rng.randint(-(1 << 62), 1 << 62) for k in range(rng.choice([0, 1, 2, 4]))},
    }


def filled_block(rng, encoder, make, target, limit=PAYLOAD_LIMIT):
    """Up to `target` records whose payload stays within `limit` bytes."""
    records = []
    payload = b""
    while len(records) < target:
        record = make(rng)
        data = encoder.record(record)
        if len(payload) + len(data) > limit:
            if records:
                break
            continue
        records.append(record)
        payload += data
    return records, payload


def mixed_blocks(builder, rng, encoder, blocks, low=3, high=12):
    for _ in range(blocks):
        records, payload = filled_block(rng, encoder, mixed_record, rng.randint(low, high))
        builder.block(container_block(len(records), payload, SYNC))


# cases
def case_workload():
    rng = random.Random(1)
    workload = assemble(WORKLOAD_SCHEMA, LANE_COLUMNS)
    mixed = assemble(MIXED_SCHEMA, LANE_COLUMNS)
    builder = Builder([workload, mixed], 0)
    encoder = Encoder(WORKLOAD_SCHEMA)
    for _ in range(4 * 128):
        builder.records_block(encoder, [workload_record(rng) for _ in range(16)])
    builder.mark_phase()
    builder.top.reload(1)
    mixed_encoder = Encoder(MIXED_SCHEMA, Blocking(rng, negative_share=0.3, split_share=0.3))
    mixed_blocks(builder, rng, mixed_encoder, 64)
    return builder.finish("workload")


def case_small():
    rng = random.Random(2)
    builder = Builder([assemble(WORKLOAD_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(WORKLOAD_SCHEMA)
    for count in (1, 3, 2, 1, 2, 3):
        builder.records_block(encoder, [workload_record(rng) for _ in range(count)])
    return builder.finish("small")


def case_mixed():
    rng = random.Random(3)
    builder = Builder([assemble(MIXED_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(MIXED_SCHEMA, Blocking(rng, negative_share=0.3, split_share=0.3))
    mixed_blocks(builder, rng, encoder, 128, 1, 14)
    return builder.finish("mixed")


def case_strings():
    rng = random.Random(4)
    builder = Builder([assemble(STRINGS_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(STRINGS_SCHEMA)

    # every length at every alignment in the data slot, and at every byte of the input beat
    targets = []
    for length in range(41):
        beat_offsets = list(range(16))
        rng.shuffle(beat_offsets)
        targets += [(length, align, beat_offsets[align]) for align in range(16)]
    rng.shuffle(targets)

    # an empty string moves only the input, a filler string moves both; the block header is 4 bytes
    # because every block holds at least 64 records and 64 payload bytes
    blocks = [[]]
    offset = 0
    size = 0
    for length, align, beat in targets:
        for attempt in range(2):
            filler = (align - offset) % 16
            moved = filler + 1 if filler else 0
            empties = (beat - (4 + size) - moved - 1) % 16
            lengths = [0] * empties + ([filler] if filler else []) + [length]
            cost = sum(1 + n for n in lengths)
            if size + cost <= PAYLOAD_LIMIT - 64:
                break
            blocks.append([])
            offset = 0
            size = 0
        blocks[-1] += lengths
        offset += sum(lengths)
        size += cost
    slot_pairs = set()
    input_pairs = set()
    for lengths in blocks:
        lengths += [0] * (64 - len(lengths))
        builder.records_block(encoder, [{"text": text(rng, n, n, 0.0)} for n in lengths])
        offset = 0
        position = 4
        for n in lengths:
            slot_pairs.add((n, offset % 16))
            input_pairs.add((n, (position + 1) % 16))
            offset += n
            position += 1 + n
    wanted = {(n, a) for n in range(41) for a in range(16)}
    print(f"strings    lengths 0..40 at {len(wanted & slot_pairs)} of {len(wanted)} slot alignments "
          f"and {len(wanted & input_pairs)} of {len(wanted)} input alignments")
    return builder.finish("strings")


def nullable_record(rng):
    return {f"n{i}": None if rng.random() < 0.25 else rng.randint(*INT32) for i in range(8)}


def case_nullable():
    rng = random.Random(5)
    builder = Builder([assemble(NULLABLE_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(NULLABLE_SCHEMA)
    for _ in range(64):
        records, payload = filled_block(rng, encoder, nullable_record, 16)
        builder.block(container_block(len(records), payload, SYNC))
    return builder.finish("nullable")


def case_power():
    rng = random.Random(6)
    mixed = assemble(MIXED_SCHEMA, LANE_COLUMNS)
    builder = Builder([mixed, None], 0)
    encoder = Encoder(MIXED_SCHEMA, Blocking(rng, negative_share=0.3, split_share=0.3))
    scratch = Lane(0, mixed.words(), LANE_COLUMNS)
    used = {slot for slot in range(32) if mixed.used_slots() >> slot & 1}

    # keep only blocks that leave a partly written line in every slot
    for _ in range(24):
        while True:
            records, payload = filled_block(rng, encoder, mixed_record, rng.randint(2, 5))
            result = scratch.run_block(0, len(records), len(payload), payload)
            if {line.slot for line in result.lines if line.nbytes < 64} == used:
                break
        builder.block(container_block(len(records), payload, SYNC))
    return builder.finish("power")


PROBE_SCHEMA = {
    "type": "record", "name": "Probe",
    "fields": [
        {"name": "id", "type": "int"},
        {"name": "text", "type": "string"},
        {"name": "tag", "type": ["null", "int", "string"]},
        {"name": "extra", "type": ["null", "long"]},
        {"name": "bad", "type": {"type": "array", "items": "int"}},
        {"name": "deep", "type": {"type": "array", "items": "null"}},
    ],
}
UNKNOWN_OP = 12
DEEP_ARRAYS = 17


def probe_program():
    """The Probe program, with an unknown op in the body of `bad` and 17 nested arrays in place of `deep`.

    Neither body runs while its list is empty, so good blocks decode normally.
    """
    assembly = assemble(PROBE_SCHEMA, LANE_COLUMNS)
    program = assembly.instructions
    bad = next(i for i in program if i.path == "bad")
    program[program.index(bad) + 1].op = UNKNOWN_OP
    deep = next(i for i in program if i.path == "deep")
    start = program.index(deep)
    end = start + DEEP_ARRAYS + 1
    chain = [Instruction(ARRAY, vslot=deep.vslot, close=1, target=end, path="deep")]
    for level in range(1, DEEP_ARRAYS):
        chain.append(Instruction(ARRAY, vslot=deep.vslot, close=1, target=end, path=f"deep.{'item.' * level}"[:-1]))
    chain.append(Instruction(NULL, close=1, path="deep" + ".item" * DEEP_ARRAYS))
    assembly.instructions = program[:start] + chain
    return assembly


def probe_record(rng):
    branch = rng.randrange(3)
    value = [None, wide_int(rng), text(rng, 0, 10)][branch]
    return {"id": wide_int(rng), "text": text(rng, 0, 12), "tag": Branch(branch, value),
            "extra": None if rng.random() < 0.4 else rng.randint(-(1 << 40), 1 << 40), "bad": [], "deep": []}


def probe_fields(record):
    """Encoding of each field of a Probe record."""
    parts = {}
    for field in PROBE_SCHEMA["fields"]:
        single = {"type": "record", "name": "Single", "fields": [field]}
        parts[field["name"]] = Encoder(single).record({field["name"]: record[field["name"]]})
    return parts


def spoiled(record, name, data, keep_tail=True):
    """A record whose field `name` is replaced by raw bytes."""
    parts = probe_fields(record)
    names = list(parts)
    index = names.index(name)
    tail = b"".join(parts[n] for n in names[index + 1:]) if keep_tail else b""
    return b"".join(parts[n] for n in names[:index]) + data + tail


def error_blocks(rng, encoder):
    """(name, packet) for one block of every error class."""
    good = [probe_record(rng) for _ in range(12)]
    victim = probe_record(rng)
    before = b"".join(encoder.record(r) for r in good[:3])
    after = b"".join(encoder.record(r) for r in good[3:5])
    tail = text(rng, 10, 10, 0.0).encode()
    nested = b"\x02" * DEEP_ARRAYS + b"\x00" * DEEP_ARRAYS
    payload = b"".join(encoder.record(r) for r in good[9:12])
    wrong = bytearray(SYNC)
    wrong[9] ^= 0x10

    # each bad record follows three good ones; the last two cases end the payload inside it
    return [
        ("OVERLONG", container_block(6, before + spoiled(victim, "id", padded_varint(5, 6)) + after, SYNC)),
        ("PAST_END", container_block(4, before + spoiled(victim, "text", long_bytes(len(tail) + 5) + tail, False),
                                     SYNC)),
        ("STACK", container_block(6, before + spoiled(victim, "deep", nested) + after, SYNC)),
        ("OPCODE", container_block(6, before + encoder.record({**victim, "bad": [7]}) + after, SYNC)),
        ("TRAILING", container_block(3, before + encoder.record(victim), SYNC)),
        ("NEGATIVE", container_block(4, before + spoiled(victim, "text", long_bytes(-3) + b"abc", False), SYNC)),
        ("BRANCH", container_block(6, before + spoiled(victim, "tag", long_bytes(3)) + after, SYNC)),
        ("HEADER", long_bytes(-1) + long_bytes(len(payload)) + payload + SYNC),
        ("LENGTH", container_block(3, payload, SYNC) + bytes(range(5))),
        ("SYNC", container_block(3, payload, bytes(wrong))),
    ]


def case_errors():
    rng = random.Random(7)
    assembly = probe_program()
    builder = Builder([assembly, None], 0)
    encoder = Encoder(PROBE_SCHEMA)

    # an extra good block half way moves the later errors to lanes 1 and 3
    for index, (name, packet) in enumerate(error_blocks(rng, encoder)):
        if index == 5:
            builder.records_block(encoder, [probe_record(rng) for _ in range(4)])
        result = builder.block(packet)
        found = ERROR_NAMES[result.status.error]
        if found != name:
            raise SystemExit(f"errors: block {result.status.block} meant {name}, model gives {found}")
        builder.records_block(encoder, [probe_record(rng) for _ in range(rng.randint(2, 6))])
    return builder.finish("errors")


def case_faults():
    rng = random.Random(8)
    assembly = probe_program()
    builder = Builder([assembly, None], 0)
    encoder = Encoder(PROBE_SCHEMA)
    good = [probe_record(rng) for _ in range(3)]
    before = b"".join(encoder.record(r) for r in good)
    victim = probe_record(rng)
    after = encoder.record(probe_record(rng))
    payload = before + after
    overlong = b"\x80" * 10 + b"\x00"
    variants = [
        ("OVERLONG", container_block(5, before + spoiled(victim, "id", long_bytes(1 << 31)) + after, SYNC)),
        ("OVERLONG", container_block(5, before + spoiled(victim, "extra", b"\x02" + overlong) + after, SYNC)),
        ("OVERLONG", container_block(5, before + spoiled(victim, "text", overlong) + after, SYNC)),
        ("PAST_END", container_block(4, before + b"\x80", SYNC)),
        ("PAST_END", container_block(2, b"", SYNC)),
        ("BRANCH", container_block(5, before + spoiled(victim, "extra", b"\x04") + after, SYNC)),
        ("BRANCH", container_block(5, before + spoiled(victim, "tag", long_bytes(-1)) + after, SYNC)),
        ("TRAILING", container_block(0, payload, SYNC)),
        ("HEADER", long_bytes(4) + long_bytes(1 << 31) + payload + SYNC),
        ("HEADER", b"\x88" + b"\x80" * 9 + b"\x00" + long_bytes(len(payload)) + payload + SYNC),
    ]

    # control varints with values past 32 bits: a string length and a block count run past the payload, and
    # a branch index is out of range
    for big in ((1 << 31) + 3, (1 << 47) - 1, (1 << 63) - 1):
        variants.append(("PAST_END", container_block(5, before + spoiled(victim, "text", long_bytes(big) + b"abc")
                                                     + after, SYNC)))
        variants.append(("BRANCH", container_block(5, before + spoiled(victim, "tag", long_bytes(big)) + after, SYNC)))
        variants.append(("PAST_END", container_block(5, before + spoiled(victim, "deep", long_bytes(-big) + b"\x06"
                                                                         + b"\x00" * 4) + after, SYNC)))
    for index, (name, packet) in enumerate(variants):
        if index == 5:
            builder.records_block(encoder, [probe_record(rng) for _ in range(3)])
        result = builder.block(packet)
        found = ERROR_NAMES[result.status.error]
        if found != name:
            raise SystemExit(f"faults: block {result.status.block} meant {name}, model gives {found}")
        if index < 10 or index == len(variants) - 1:
            builder.records_block(encoder, [probe_record(rng) for _ in range(rng.randint(1, 5))])
    return builder.finish("faults")


EDGES_SCHEMA = {
    "type": "record", "name": "Edge",
    "fields": [
        {"name": "choice", "type": ["null", "int", "string",
                                    {"type": "record", "name": "Pair",
                                     "fields": [{"name": "ratio", "type": "float"}, {"name": "blob", "type": "bytes"}]},
                                    {"type": "array", "items": "long"}]},
        {"name": "option", "type": ["null", {
            "type": "record", "name": "Option",
            "fields": [{"name": "groups", "type": {"type": "array", "items": {"type": "map", "values": "string"}}},
                       {"name": "ok", "type": "boolean"}]}]},
        {"name": "nothing", "type": {"type": "record", "name": "Nothing", "fields": []}},
        {"name": "tail", "type": ["long", "null"]},
    ],
}


def edge_record(rng):
    branch = rng.randrange(5)
    choice = [None, wide_int(rng), text(rng, 0, 20),
              {"ratio": struct.unpack("<f", struct.pack("<f", rng.uniform(-100, 100)))[0],
               "blob": rng.randbytes(rng.choice([0, 1, 7, 16, 33]))},
              [rng.randint(-(1 << 63), (1 << 63) - 1) for _ in range(rng.choice([0, 1, 3]))]][branch]
    groups = [{text(rng, 1, 4, 0.0) + str(k): text(rng, 0, 6) for k in range(rng.choice([0, 1, 2]))}
              for _ in range(rng.choice([0, 1, 2, 3]))]
    return {
        "choice": Branch(branch, choice),
        "option": None if rng.random() < 0.35 else {"groups": groups, "ok": rng.random() < 0.5},
        "nothing": {},
        "tail": None if rng.random() < 0.3 else rng.randint(-(1 << 63), (1 << 63) - 1),
    }


def case_edges():
    rng = random.Random(9)
    builder = Builder([assemble(EDGES_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(EDGES_SCHEMA, Blocking(rng, negative_share=0.5, split_share=0.5))

    # an empty block and single records first, then blocks of random size
    builder.block(container_block(0, b"", SYNC))
    for count in (1, 1, 0, 2):
        builder.records_block(encoder, [edge_record(rng) for _ in range(count)])
    for _ in range(40):
        records, payload = filled_block(rng, encoder, edge_record, rng.randint(1, 20))
        builder.block(container_block(len(records), payload, SYNC))
    return builder.finish("edges")


DEEP_LEVELS = 16


def deep_schema():
    """A record whose only field is a list nested 16 deep, with null items, so that every frame holds a list."""
    items = "null"
    for _ in range(DEEP_LEVELS):
        items = {"type": "array", "items": items}
    return {"type": "record", "name": "Deep", "fields": [{"name": "deep", "type": items}]}


def deep_list(rng, level, wide, width):
    """A list at `level` (0 outermost). The list at `wide` holds `width` items, the lists above it one item
    each, and the lists below it hold 0 to 2 items."""
    if level == wide:
        count = width
    elif level < wide:
        count = 1
    else:
        count = rng.choice([0, 1, 1, 2])
    if level == DEEP_LEVELS - 1:
        return [None] * count
    return [deep_list(rng, level + 1, wide, width) for _ in range(count)]


def case_deep():
    rng = random.Random(10)
    schema = deep_schema()
    builder = Builder([assemble(schema, LANE_COLUMNS), None], 0)
    encoder = Encoder(schema, Blocking(rng, negative_share=0.4, split_share=0.4))

    # every block holds a record with 8 to 40 items in each of the two innermost lists, so that the last
    # frames count through bit 3 and beyond in every lane
    for _ in range(16):
        records = [{"deep": deep_list(rng, 0, DEEP_LEVELS - 2, rng.randint(8, 40))},
                   {"deep": deep_list(rng, 0, DEEP_LEVELS - 1, rng.randint(8, 40))}]
        for _ in range(rng.randint(0, 3)):
            records.append({"deep": deep_list(rng, 0, rng.randrange(DEEP_LEVELS), rng.randint(1, 20))})
        rng.shuffle(records)
        builder.records_block(encoder, records)
    return builder.finish("deep")


NEST_LEVELS = 6


def nest_schema():
    """Lists of unions nested 13 frames deep (list, union, list, ...), so that frames 9 and 11 hold unions."""
    items = {"type": "array", "items": "int"}
    for level in range(NEST_LEVELS):
        leaf = {"type": "record", "name": f"Leaf{level}", "fields": []}
        items = {"type": "array", "items": ["null", leaf, items]}
    return {"type": "record", "name": "Nest",
            "fields": [{"name": "tree", "type": items}, {"name": "tail", "type": "long"}]}


def nest_list(rng, level, spine):
    """A list at `level` (0 outermost). On the spine one item goes down to the innermost list, mostly the last
    one, so that a value there closes many frames at once and the chain stops at lists that go on."""
    count = rng.choice([1, 1, 2, 3]) if spine else rng.choice([0, 1, 2])
    if level == NEST_LEVELS:
        return [wide_int(rng) for _ in range(count)]
    down = count - 1 if rng.random() < 0.7 or count == 0 else rng.randrange(count)
    items = []
    for index in range(count):
        kind = "list" if spine and index == down else rng.choice(["null", "leaf", "list", "list"])
        if kind == "list":
            items.append(Branch(2, nest_list(rng, level + 1, spine and index == down)))
        else:
            items.append(Branch(0, None) if kind == "null" else Branch(1, {}))
    return items


def case_nest():
    rng = random.Random(14)
    schema = nest_schema()
    builder = Builder([assemble(schema, LANE_COLUMNS), None], 0)
    encoder = Encoder(schema, Blocking(rng, negative_share=0.5, split_share=0.4))

    # records whose deepest value closes many frames at once, mixed with bushy ones
    for _ in range(32):
        records = [{"tree": nest_list(rng, 0, rng.random() < 0.8), "tail": rng.randint(-(1 << 63), (1 << 63) - 1)}
                   for _ in range(rng.randint(1, 6))]
        builder.records_block(encoder, records)
    return builder.finish("nest")


WIDE_SCHEMA = {"type": "record", "name": "Wide", "fields": [{"name": f"t{i}", "type": "string"} for i in range(16)]}


def case_wide():
    rng = random.Random(15)
    builder = Builder([assemble(WIDE_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(WIDE_SCHEMA)

    # fill five string slots of each block to exactly 64 or 128 bytes at its end, in turn over all 16 slots.
    # Blocks of 16 records also end the offset slots on a full line
    for index in range(32):
        count = [1, 2, 3, 5, 8, 16][index % 6]
        exact = {(index * 5 + j) % 16 for j in range(5)}
        lengths = [[rng.randint(0, 3 if count > 4 else 12) for _ in range(16)] for _ in range(count)]
        for slot in exact:
            total = rng.choice([64, 64, 128]) if count < 16 else 64
            cuts = sorted(rng.randint(0, total) for _ in range(count - 1))
            parts = [b - a for a, b in zip([0] + cuts, cuts + [total])]
            for record, part in zip(lengths, parts):
                record[slot] = part
        records = [{f"t{s}": "".join(rng.choice(LETTERS) for _ in range(record[s])) for s in range(16)}
                   for record in lengths]
        builder.records_block(encoder, records)
    return builder.finish("wide")


FRAME_LEVELS = 10


def frames_schema():
    """Nullable records nested 10 frames deep. Frame 9 holds a record of two fields that another field follows,
    or a two-branch union that ends its record, and the record ends with an int."""
    inner = {"type": "record", "name": f"Level{FRAME_LEVELS}",
             "fields": [{"name": "leaf", "type": "int"}, {"name": "pad", "type": "null"}]}
    inner = {"type": "record", "name": f"Level{FRAME_LEVELS - 1}",
             "fields": [{"name": "next", "type": ["null", inner]}, {"name": "choice", "type": ["int", "long"]}]}
    for level in range(FRAME_LEVELS - 2, 0, -1):
        inner = {"type": "record", "name": f"Level{level}",
                 "fields": [{"name": "next", "type": ["null", inner]}, {"name": "pad", "type": "null"}]}
    return {"type": "record", "name": "Frames",
            "fields": [{"name": "tree", "type": ["null", inner]}, {"name": "tail", "type": "int"}]}


def frames_program():
    """The Frames program with the slots of `tail` and of the second validity bitmap swapped, so that the
    record's last instruction writes fixed slot 1."""
    assembly = assemble(frames_schema(), LANE_COLUMNS)
    tail = assembly.instructions[-1].vslot
    swap = {tail: 1, 1: tail}
    for ins in assembly.instructions:
        if ins.nullable:
            ins.nslot = swap.get(ins.nslot, ins.nslot)
        if ins.op not in (NULL, RECORD):
            ins.vslot = swap.get(ins.vslot, ins.vslot)
    assembly.buffers = {swap.get(slot, slot): name for slot, name in assembly.buffers.items()}
    return assembly


def frames_value(rng, level, small):
    number = (lambda: rng.randint(-64, 63)) if small else (lambda: wide_int(rng))
    if level == FRAME_LEVELS:
        return {"leaf": number(), "pad": None}
    value = {"next": None if rng.random() < 0.05 else frames_value(rng, level + 1, small)}
    if level == FRAME_LEVELS - 1:
        branch = rng.randrange(2)
        value["choice"] = Branch(branch, number() if branch == 0 or small else rng.randint(-(1 << 63), (1 << 63) - 1))
    else:
        value["pad"] = None
    return value


def case_frames():
    rng = random.Random(16)
    builder = Builder([frames_program(), None], 0)
    encoder = Encoder(frames_schema())

    # every record costs the same by the rate table, filled or not. Blocks of 16, 32 and 48 records end the
    # tail slot on a full line, the others inside one
    for count in (48, 5, 32, 1, 48, 17, 16, 3, 48, 7):
        small = count > 16
        records = [{"tree": None if rng.random() < 0.05 else frames_value(rng, 1, small),
                    "tail": rng.randint(-64, 63) if small else wide_int(rng)} for _ in range(count)]
        builder.records_block(encoder, records)
    return builder.finish("frames")


def case_short():
    rng = random.Random(13)
    builder = Builder([probe_program(), None], 0)
    encoder = Encoder(PROBE_SCHEMA)

    # packets cut inside the payload at spread offsets, at its end and inside the marker, each followed by a
    # good block; every cut packet must end in LENGTH with the fields that its bytes hold
    for index in range(24):
        records = [probe_record(rng) for _ in range(rng.randint(2, 5))]
        payload = encoder.records(records)
        packet = container_block(len(records), payload, SYNC)
        header = len(packet) - len(payload) - 16
        cut = header + 1 + (index * 37) % (len(payload) + 15)
        result = builder.block(packet[:cut])
        if ERROR_NAMES[result.status.error] != "LENGTH":
            raise SystemExit(f"short: block {result.status.block} gives {ERROR_NAMES[result.status.error]}")
        builder.records_block(encoder, [probe_record(rng) for _ in range(rng.randint(1, 4))])
    return builder.finish("short")


COUNTS_SCHEMA = {"type": "record", "name": "Quad", "fields": [{"name": f"q{i}", "type": "int"} for i in range(4)]}

LONGS_SCHEMA = {"type": "record", "name": "Wide", "fields": [{"name": f"w{i}", "type": "long"} for i in range(4)]}

FLAGGED_SCHEMA = {
    "type": "record", "name": "Tagged",
    "fields": [{"name": "text", "type": "string"}, {"name": "flag", "type": "boolean"}],
}

RATE_LENGTHS = (16, 32, 64, 128, 255, 256, 1, 17, 100, 200)
FLAGGED_LENGTHS = (255, 256)


def case_counts():
    rng = random.Random(15)
    builder = Builder([assemble(COUNTS_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(COUNTS_SCHEMA)
    for count in (16, 16, 16, 16, 3, 16):
        builder.records_block(encoder, [{f"q{i}": rng.randint(*INT32) for i in range(4)} for _ in range(count)])
    return builder.finish("counts")


def case_capacity():
    rng = random.Random(16)
    builder = Builder([assemble(LONGS_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(LONGS_SCHEMA)
    for _ in range(40):
        builder.records_block(encoder, [{f"w{i}": rng.randint(-(1 << 40), 1 << 40) for i in range(4)}
                                        for _ in range(16)])
    return builder.finish("capacity")


def rate_groups(name, schema, lengths, seed):
    """Groups of 12 blocks, one for each length: blocks 0, 4 and 8 of a group hold 16 strings of that length and
    go to one lane, and the other blocks hold one empty string each."""
    rng = random.Random(seed)
    builder = Builder([assemble(schema, LANE_COLUMNS), None], 0)
    encoder = Encoder(schema)
    flagged = len(schema["fields"]) > 1
    for length in lengths:
        for block in range(12):
            count, size = (16, length) if block % 4 == 0 else (1, 0)
            records = [{"text": text(rng, size, size, 0.0)} for _ in range(count)]
            if flagged:
                for record in records:
                    record["flag"] = rng.random() < 0.5
            builder.records_block(encoder, records)
    return builder.finish(name)


def case_rate_text():
    return rate_groups("rate_text", STRINGS_SCHEMA, RATE_LENGTHS, 17)


def case_rate_flag():
    return rate_groups("rate_flag", FLAGGED_SCHEMA, FLAGGED_LENGTHS, 18)


STRADDLE_SCHEMA = {
    "type": "record", "name": "Reading",
    "fields": [{"name": "id", "type": "long"}, {"name": "label", "type": "string"}, {"name": "value", "type": "double"}],
}


def straddle_record(rng):
    return {"id": rng.randint(-64, 63), "label": text(rng, 0, 2, 0.0), "value": rng.uniform(-1e6, 1e6)}


def straddle_block(rng, encoder, count, accept):
    """`count` records whose block meets `accept(payload bytes in the lane's first beat, payload bytes in its last
    beat, payload bytes)`."""
    while True:
        records = [straddle_record(rng) for _ in range(count)]
        payload = encoder.records(records)
        header = len(long_bytes(len(records))) + len(long_bytes(len(payload)))
        first = 16 - header % 16
        if accept(first, (header + len(payload)) % 16 or 16, len(payload)):
            return records


def case_straddle():
    """Groups of eight blocks: each lane first takes a block whose last field, a double, straddles the boundary
    into the block's last lane beat (1 to 7 of its bytes there), and then a block whose payload fits in one
    lane beat. The stream runs without gaps, so the lane has taken the one-beat block's beat in by the time
    that the long block ends, and the window moves by two beats with that beat behind them."""
    rng = random.Random(19)
    builder = Builder([assemble(STRADDLE_SCHEMA, LANE_COLUMNS), None], 0)
    encoder = Encoder(STRADDLE_SCHEMA)
    for group in range(6):
        for lane in range(LANES):
            tail = 1 + (group * LANES + lane) % 7
            records = straddle_block(rng, encoder, rng.randint(12, 24),
                                     lambda first, last, size: size > first and last == tail)
            builder.records_block(encoder, records)
        for lane in range(LANES):
            records = straddle_block(rng, encoder, 1, lambda first, last, size: size <= first)
            builder.records_block(encoder, records)
    return builder.finish("straddle")


def main():
    global CASES
    arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
    names = arguments or list(GENERATORS)
    committed = CASES

    # write into a scratch folder and compare, for CI
    if "--check" in sys.argv[1:]:
        scratch = tempfile.mkdtemp(prefix="volute-cases-")
        CASES = scratch
        for name in names:
            GENERATORS[name]()
        compare = filecmp.dircmp(scratch, committed)
        differ = check_tree(compare)
        shutil.rmtree(scratch)
        if differ:
            for path in differ:
                print(f"differs from its generator: tests/cases/{path}")
            sys.exit(1)
        print(f"tests/cases: {len(names)} cases equal their generator's output")
        return

    os.makedirs(CASES, exist_ok=True)
    for name in names:
        GENERATORS[name]()


def check_tree(compare, prefix=""):
    differ = [prefix + name for name in compare.left_only + compare.right_only + compare.diff_files + compare.funny_files]
    for name, sub in compare.subdirs.items():
        differ += check_tree(sub, prefix + name + "/")
    return differ


GENERATORS = {
    "workload": case_workload,
    "small": case_small,
    "mixed": case_mixed,
    "strings": case_strings,
    "nullable": case_nullable,
    "power": case_power,
    "errors": case_errors,
    "faults": case_faults,
    "edges": case_edges,
    "deep": case_deep,
    "short": case_short,
    "nest": case_nest,
    "wide": case_wide,
    "frames": case_frames,
    "counts": case_counts,
    "capacity": case_capacity,
    "rate_text": case_rate_text,
    "rate_flag": case_rate_flag,
    "straddle": case_straddle,
}

if __name__ == "__main__":
    main()
