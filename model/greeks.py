"""Price and Greeks from the eight bank sums of a position."""

from dataclasses import dataclass

SCALE = 2.0**32


def signed64(word):
    word &= (1 << 64) - 1
    return word - (1 << 64) if word >> 63 else word


@dataclass
class Greeks:
    price: float
    delta: float
    vega: float
    rho: float


def from_sums(sums, df, maturity, total_paths):
    """Sums are the eight 64-bit words of one position, Greek 0 first."""
    g = [signed64(word) / SCALE for word in sums]
    return Greeks(
        price=df * (g[0] + g[1]) / total_paths,
        delta=df * (g[2] + g[5]) / total_paths,
        vega=df * (g[3] + g[6]) / total_paths,
        rho=df * (g[4] - maturity * g[0] + g[7] - maturity * g[1]) / total_paths,
    )


def split_drain(record):
    """Sums per position from a drain record (header and eight words per position)."""
    header = record[0]
    if header & 0xF != 3:
        raise ValueError("not a drain record")
    first = (header >> 16) & 0xFF
    count = ((header >> 24) & 0xFF) + 1
    if len(record) != 1 + 8 * count:
        raise ValueError("drain record has the wrong length")
    return {first + i: record[1 + 8 * i:9 + 8 * i] for i in range(count)}
