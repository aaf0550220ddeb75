from dataclasses import dataclass, field

REGION_TILES = 16
TILE_PIXELS = 16
QUEUE_DEPTH = 4
SEQ_BITS = 14

OUTSIDE, PARTIAL, FULL = 0, 1, 2

NO_ACCEPT = 1
FULL_ONLY = 2
INCLUSIVE = 4
DISCARD = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@dataclass
class Triangle:
    a: tuple = (0, 0, 0)
    b: tuple = (0, 0, 0)
    c: tuple = (1, 1, 1)
    xmin: int = 0
    xmax: int = 15
    ymin: int = 0
    ymax: int = 15
    zmin: int = 0
    zmax: int = 0
    flags: int = 0

    def pack(self):
        for k in range(3):
            if not (fits(self.a[k], 18) and fits(self.b[k], 18) and fits(self.c[k], 40)):
                raise ValueError(f"edge {k} out of range")
        word = 0
        for k in range(3):
            word |= (self.a[k] & 0x3FFFF) << (76 * k)
            word |= (self.b[k] & 0x3FFFF) << (76 * k + 18)
            word |= (self.c[k] & 0xFF_FFFF_FFFF) << (76 * k + 36)
        word |= self.xmin << 228 | self.xmax << 232 | self.ymin << 236 | self.ymax << 240
        word |= self.zmin << 244 | self.zmax << 268 | self.flags << 292
        return word

    @classmethod
    def unpack(cls, word):
        def field_at(low, bits):
            return (word >> low) & ((1 << bits) - 1)

        return cls(
            a=tuple(signed(field_at(76 * k, 18), 18) for k in range(3)),
            b=tuple(signed(field_at(76 * k + 18, 18), 18) for k in range(3)),
            c=tuple(signed(field_at(76 * k + 36, 40), 40) for k in range(3)),
            xmin=field_at(228, 4), xmax=field_at(232, 4),
            ymin=field_at(236, 4), ymax=field_at(240, 4),
            zmin=field_at(244, 24), zmax=field_at(268, 24),
            flags=field_at(292, 4),
        )


def inside(e, counts_ties):
    return e > 0 or (e == 0 and counts_ties)


def tile_class(tri, origin, tx, ty):
    """Class of one tile before the flags, from the two corner tests of each edge."""
    if not (tri.xmin <= tx <= tri.xmax and tri.ymin <= ty <= tri.ymax):
        return OUTSIDE
    x0 = origin[0] + TILE_PIXELS * tx
    y0 = origin[1] + TILE_PIXELS * ty
    accepted = True
    for a, b, c in zip(tri.a, tri.b, tri.c):
        ties = a > 0 or (a == 0 and b > 0) or bool(tri.flags & INCLUSIVE)
        reject_x = x0 + (15 if a > 0 else 0)
        reject_y = y0 + (15 if b > 0 else 0)
        accept_x = x0 + (0 if a > 0 else 15)
        accept_y = y0 + (0 if b > 0 else 15)
        if not inside(a * reject_x + b * reject_y + c, ties):
            return OUTSIDE
        if not inside(a * accept_x + b * accept_y + c, ties):
            accepted = False
    return FULL if accepted else PARTIAL


def classify(tri, origin):
    """Map of tile name {ty, tx} to PARTIAL or FULL after the flags, covered tiles only."""
    covered = {}
    if tri.flags & DISCARD:
        return covered
    for ty in range(REGION_TILES):
        for tx in range(REGION_TILES):
            kind = tile_class(tri, origin, tx, ty)
            if kind == FULL and tri.flags & NO_ACCEPT:
                kind = PARTIAL
            if kind == PARTIAL and tri.flags & FULL_ONLY:
                kind = OUTSIDE
            if kind != OUTSIDE:
                covered[ty << 4 | tx] = kind
    return covered


def bank(tile):
    """Queue bank {ty[0] ^ tx[1], tx[0] ^ ty[1]} of tile name {ty, tx}."""
    tx, ty = tile & 15, tile >> 4
    return ((ty ^ tx >> 1) & 1) << 1 | ((tx ^ ty >> 1) & 1)


def lane(tile):
    """Drain lane ty[0] ^ tx[1] that serves the tile, the one of banks 2l and 2l + 1."""
    return bank(tile) >> 1


def entry(seq, kind, zmin, zmax):
    return seq | kind << 14 | zmin << 16 | zmax << 40


def split_entry(value):
    return value & 0x3FFF, (value >> 14) & 3, (value >> 16) & 0xFFFFFF, value >> 40


@dataclass
class Walker:
    """Triangle intake, sequence numbers and per-tile queues in triangle order."""

    origin: tuple = (0, 0)
    seq: int = 0
    queues: dict = field(default_factory=lambda: {t: [] for t in range(256)})

    def reset(self):
        self.origin = (0, 0)
        self.seq = 0
        for queue in self.queues.values():
            queue.clear()

    def write_origin(self, value):
        self.origin = (value & 0xFFFF, value >> 16 & 0xFFFF)

    def accept(self, tri, origin=None):
        """Accept one triangle and return its (tile, entry) pairs in tile order."""
        used = self.origin if origin is None else origin
        seq = self.seq
        self.seq = (self.seq + 1) % (1 << SEQ_BITS)
        written = []
        for tile, kind in sorted(classify(tri, used).items()):
            value = entry(seq, kind, tri.zmin, tri.zmax)
            self.queues[tile].append(value)
            written.append((tile, value))
        return written

    def skip(self, count):
        """Count triangles that take sequence numbers and write nothing."""
        self.seq = (self.seq + count) % (1 << SEQ_BITS)

    def drain(self, tile, on_lane=None, limit=QUEUE_DEPTH):
        """Entries that a name claims. A name on the other lane claims nothing."""
        if on_lane is not None and on_lane != lane(tile):
            return []
        taken = self.queues[tile][:limit]
        del self.queues[tile][:limit]
        return taken
