"""Bit layout of run and drain descriptors and of result records."""

OP_RUN = 1
OP_DRAIN = 2

RECORD_DONE = 1
RECORD_ERROR = 2
RECORD_DRAIN = 3

ERROR_OPCODE = 1
ERROR_RESERVED = 2
ERROR_FIELD = 3
ERROR_LENGTH = 4

# (name, low bit, width) per word
HEADER_FIELDS = [
    ("opcode", 0, 4),
    ("tag", 8, 8),
    ("position", 16, 8),
    ("underlyings", 24, 4),
    ("paths", 32, 7),
    ("batches", 40, 16),
    ("steps", 56, 7),
    ("seed", 64, 64),
]
RUN_FIELDS = [
    HEADER_FIELDS,
    [("coupon_mask", 0, 64), ("coupon", 64, 32), ("lb", 96, 32)],
    [("lc", 0, 32), ("sqrt_dt", 32, 32), ("dt", 64, 32), ("fS", 96, 32)],
    [("m_price", 0, 32), ("m_spot", 32, 32), ("m_vol", 64, 32), ("m_rate", 96, 32)],
    [("fR", 0, 32), ("fV", 32, 32), ("kV", 64, 48), ("sY", 112, 5), ("sE", 120, 5)],
]
UNDERLYING_FIELDS = [
    [("x0", 0, 32), ("a_price", 32, 32), ("b_price", 64, 32), ("b_vol", 96, 32)],
    [("cS", 0, 16), ("cR", 16, 16), ("cQ", 32, 16), ("g", 48, 16),
     ("p0", 64, 16), ("p1", 80, 16), ("h0", 96, 16), ("h1", 112, 16)],
    [("A0", 0, 16), ("A1", 16, 16), ("L", 32, 16), ("G0", 48, 16), ("G1", 64, 16)],
]
DRAIN_FIELDS = [("opcode", 0, 4), ("tag", 8, 8), ("first", 16, 8), ("count_minus_one", 24, 8), ("clear", 32, 1)]
SIGNED_FIELDS = {"kV", "cS", "cR", "cQ", "g", "p0", "p1", "h0", "h1", "A0", "A1", "L", "G0", "G1"}

# bits that must be zero
RESERVED_MASKS = {
    "D0": (0xF << 4) | (0xF << 28) | (1 << 39) | (1 << 63),
    "D4": (0x7 << 117) | (0x7 << 125),
    "E2": ((1 << 48) - 1) << 80,
    "drain": ((1 << 95) - 1) << 33 | (0xF << 4),
}


def pack(fields, values):
    word = 0
    for name, low, width in fields:
        value = values.get(name, 0)
        if name in SIGNED_FIELDS:
            if not -(1 << (width - 1)) <= value < 1 << (width - 1):
                raise ValueError(f"{name} = {value} does not fit {width} signed bits")
            value &= (1 << width) - 1
        elif not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(fields, word):
    values = {}
    for name, low, width in fields:
        value = (word >> low) & ((1 << width) - 1)
        if name in SIGNED_FIELDS and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


def pack_run(job, underlyings):
    """Words D0..D4, then E0, E1, E2 for each underlying, from field dictionaries."""
    words = [pack(fields, {**job, "opcode": OP_RUN}) for fields in RUN_FIELDS]
    for values in underlyings:
        words += [pack(fields, values) for fields in UNDERLYING_FIELDS]
    return words


def unpack_run(words):
    job = {}
    for fields, word in zip(RUN_FIELDS, words):
        job.update(unpack(fields, word))
    underlyings = []
    for u in range(job["underlyings"]):
        values = {}
        for fields, word in zip(UNDERLYING_FIELDS, words[5 + 3 * u:8 + 3 * u]):
            values.update(unpack(fields, word))
        underlyings.append(values)
    return job, underlyings


def pack_drain(tag, first, count, clear):
    return pack(DRAIN_FIELDS, {"opcode": OP_DRAIN, "tag": tag, "first": first,
                               "count_minus_one": count - 1, "clear": int(bool(clear))})


def done_record(tag, position, lane=0):
    return RECORD_DONE | (tag << 8) | (position << 16) | (lane << 24)


def error_record(tag, code, index):
    return RECORD_ERROR | (tag << 8) | (code << 16) | (min(index, 255) << 24)


def drain_header(tag, first, count_minus_one, clear):
    return RECORD_DRAIN | (tag << 8) | (first << 16) | (count_minus_one << 24) | (clear << 32)
