# ----------------------------------------------------------------------------
# pattern.py : test pixel pattern of the three frame planes
# ----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF

AMPLITUDE = (0, 2, 8, 24, 48, 96, 0, 160)
ERROR     = (1, 2, 3, 6)

FLAT_SEEDS = range(60000, 60100)
BAD_SEEDS  = range(61000, 61100)


def hash32(v):
    v &= MASK32
    v ^= v >> 16
    v = (v * 0x045D9F3B) & MASK32
    v ^= v >> 16
    v = (v * 0x045D9F3B) & MASK32
    v ^= v >> 16
    return v


def clamp(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def frame_planes(seed, cols, lines):
    """Return (src, rec0, rec1), each a list of bytearray lines."""
    width = 16 * cols

    if seed in FLAT_SEEDS:
        level = (seed - 60000) * 2
        plane = [bytearray([level]) * width for _ in range(lines)]
        return plane, [bytearray(row) for row in plane], [bytearray(row) for row in plane]

    src, rec0, rec1 = [], [], []
    for y in range(lines):
        by = y >> 4

        # block parameters along the line
        block_kind, block_base = [], []
        for bx in range(cols):
            key = seed * 65536 + by * 64 + bx
            block_kind.append(hash32(key) & 7)
            block_base.append(hash32(key + 0x10000000) & 255)

        row_src = bytearray(width)
        row_rec0 = bytearray(width)
        row_rec1 = bytearray(width)
        line_key = (seed * 2048 + y) * 1024
        for x in range(width):
            kind = block_kind[x >> 4]
            amp = AMPLITUDE[kind]
            n = hash32(((line_key + x) & MASK32) ^ 0x5A5A5A5A)
            s = clamp(block_base[x >> 4] + (((n & 255) * amp) >> 8) - (amp >> 1), 0, 255)
            row_src[x] = s

            if kind == 6:
                row_rec0[x] = s
                row_rec1[x] = s
                continue

            e0 = ERROR[kind & 3]
            e1 = 3 * e0
            row_rec0[x] = clamp(s + (((hash32(n ^ 0x13579BDF) & 255) * (2 * e0 + 1)) >> 8) - e0, 0, 255)
            if kind == 7:
                row_rec1[x] = s
            else:
                row_rec1[x] = clamp(s + (((hash32(n ^ 0x2468ACE0) & 255) * (2 * e1 + 1)) >> 8) - e1, 0, 255)

        src.append(row_src)
        rec0.append(row_rec0)
        rec1.append(row_rec1)

    # Bad frames take the inverted source as both trials. The qualities are
    # then equal and every block is insensitive, so these frames end no-fit
    # high unless ofs_max is negative.
    if seed in BAD_SEEDS:
        rec0 = [bytearray(255 - p for p in row) for row in src]
        rec1 = [bytearray(row) for row in rec0]

    return src, rec0, rec1
