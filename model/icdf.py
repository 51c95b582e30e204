"""Segmented quadratic inverse normal CDF of the generator, on 32-bit uniforms."""

MASK31 = (1 << 31) - 1


def split_entry(word):
    c0 = word & 0xFFFFFF
    c1 = (word >> 24) & 0x3FFFFF
    c2 = (word >> 46) & 0x3FFFF
    if c1 >= 1 << 21:
        c1 -= 1 << 22
    if c2 >= 1 << 17:
        c2 -= 1 << 18
    return c0, c1, c2


def pack_entry(c0, c1, c2):
    return (c0 & 0xFFFFFF) | ((c1 & 0x3FFFFF) << 24) | ((c2 & 0x3FFFF) << 46)


def segment(d):
    """Segment number and 16-bit offset of a 31-bit tail distance."""
    if d < 4:
        return d, 0
    e = d.bit_length() - 1
    sub = (d >> (e - 2)) & 3
    rest = d & ((1 << (e - 2)) - 1)
    if e <= 18:
        x = rest << (18 - e)
    else:
        x = rest >> (e - 18)
    return 4 * (e - 1) + sub, x


def evaluate(c0, c1, c2, x):
    x2 = (x * x) >> 16
    m = c0 + ((c1 * x) >> 16) + ((c2 * x2) >> 16)
    return max(0, min((1 << 24) - 1, m))


def icdf(r, table):
    """Normal with 21 fraction bits for the uniform r (uint32)."""
    r &= 0xFFFFFFFF
    pos = r >> 31
    d = r & MASK31
    if pos:
        d = ~d & MASK31
    seg, x = segment(d)
    m = evaluate(*split_entry(table[seg]), x)
    return m if pos else -m
