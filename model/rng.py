"""Threefry-2x32 with 20 rounds and the generator's counter layout."""

MASK32 = 0xFFFFFFFF
ROTATIONS = (13, 15, 26, 6, 17, 29, 16, 24)
KEY_PARITY = 0x1BD11BDA


def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def threefry2x32(c0, c1, k0, k1, rounds=20):
    keys = (k0 & MASK32, k1 & MASK32, (KEY_PARITY ^ k0 ^ k1) & MASK32)
    x0 = (c0 + keys[0]) & MASK32
    x1 = (c1 + keys[1]) & MASK32

    for r in range(rounds):
        x0 = (x0 + x1) & MASK32
        x1 = rotl32(x1, ROTATIONS[r % 8]) ^ x0
        if r % 4 == 3:
            i = (r + 1) // 4
            x0 = (x0 + keys[i % 3]) & MASK32
            x1 = (x1 + keys[(i + 1) % 3] + i) & MASK32

    return x0, x1


def counter(seed, tag, N, b, t, k, u):
    """Counter and key (c0, c1, k0, k1) of one draw: batch b, time step t, pair k, underlying u."""
    c0 = (b * (N // 2) + k) & MASK32
    c1 = ((tag & 0xFF) << 24) | ((t & 0xFFFF) << 8) | (u & 0xFF)
    return c0, c1, seed & MASK32, (seed >> 32) & MASK32


def uniforms(seed, tag, N, b, t, k, u):
    """Channel A (even path) and channel B (odd path) uniforms of one draw."""
    return threefry2x32(*counter(seed, tag, N, b, t, k, u))
