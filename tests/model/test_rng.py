from model import rng

# Known-answer vectors for threefry2x32_20 from the kat_vectors file of
# Random123 (J. K. Salmon, M. A. Moraes, R. O. Dror and D. E. Shaw,
# "Parallel random numbers: as easy as 1, 2, 3", SC11, 2011).
KNOWN_ANSWERS = [
    ((0x00000000, 0x00000000), (0x00000000, 0x00000000), (0x6B200159, 0x99BA4EFE)),
    ((0xFFFFFFFF, 0xFFFFFFFF), (0xFFFFFFFF, 0xFFFFFFFF), (0x1CB996FC, 0xBB002BE7)),
    ((0x243F6A88, 0x85A308D3), (0x13198A2E, 0x03707344), (0xC4923A9C, 0x483DF7A0)),
]


def test_known_answers():
    for (c0, c1), (k0, k1), expected in KNOWN_ANSWERS:
        assert rng.threefry2x32(c0, c1, k0, k1) == expected


def test_counter_layout():
    seed = 0x0123456789ABCDEF
    c0, c1, k0, k1 = rng.counter(seed, tag=0x5A, N=64, b=3, t=17, k=9, u=6)
    assert (k0, k1) == (0x89ABCDEF, 0x01234567)
    assert c0 == 3 * 32 + 9
    assert c1 == 0x5A001106


def test_batches_use_distinct_counters():
    seen = set()
    for b in range(4):
        for k in range(4):
            seen.add(rng.counter(1, 0, 8, b, 0, k, 0))
    assert len(seen) == 16
