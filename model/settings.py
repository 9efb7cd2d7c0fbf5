# ----------------------------------------------------------------------------
# settings.py  Ring settings register and its packing (87 or 91 bits)
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# Scratchpad bank depth in halfwords: 512 in the released macros, 1,024 in
# the derivative alc_cluster_sp512. The pointers
# and the four bounds are 9 or 10 bits, and every field above the bounds
# moves with their width.
HALFWORDS = 512
BANK_DEPTHS = (512, 1024)

# Thresholds and frame lengths are kept as real counts here and stored
# less one in the ring. The bound width is None, the width of a pointer.
FIELD_WIDTHS = [
    # name            width  offset
    ("sp0_lower",     None,  0),
    ("sp0_upper",     None,  0),
    ("sp1_lower",     None,  0),
    ("sp1_upper",     None,  0),
    ("in_threshold",  8,     1),
    ("out_threshold", 8,     1),
    ("in_frame",      16,    1),
    ("out_frame",     16,    1),
    ("clear",         3,     0),
]


@dataclass(frozen=True)
class Layout:
    """Ring map for one bank depth."""
    halfwords: int
    pointer_bits: int
    fields: tuple           # (name, low bit, width, offset)
    ring_bits: int


def layout(halfwords=HALFWORDS):
    if halfwords not in BANK_DEPTHS:
        raise ValueError(f"bank depth {halfwords} halfwords, not one of {BANK_DEPTHS}")
    pointer_bits = halfwords.bit_length() - 1
    fields = []
    low = 0
    for name, width, offset in FIELD_WIDTHS:
        width = width or pointer_bits
        fields.append((name, low, width, offset))
        low += width
    return Layout(halfwords, pointer_bits, tuple(fields), low)


# Released map: 87 bits
RING_BITS = layout().ring_bits
FIELDS = list(layout().fields)


@dataclass
class Settings:
    sp0_lower: int = 0
    sp0_upper: int = None       # reset value: the last halfword of the bank
    sp1_lower: int = 0
    sp1_upper: int = None
    in_threshold: int = 256
    out_threshold: int = 256
    in_frame: int = 65536
    out_frame: int = 65536
    clear: int = 0
    halfwords: int = HALFWORDS

    def __post_init__(self):
        layout(self.halfwords)
        if self.sp0_upper is None:
            self.sp0_upper = self.halfwords - 1
        if self.sp1_upper is None:
            self.sp1_upper = self.halfwords - 1

    @property
    def layout(self):
        return layout(self.halfwords)

    def pack(self):
        value = 0
        for name, low, width, offset in self.layout.fields:
            item = getattr(self, name) - offset
            if not 0 <= item < (1 << width):
                raise ValueError(f"setting {name} = {getattr(self, name)} out of range")
            value |= item << low
        return value

    @classmethod
    def unpack(cls, value, halfwords=HALFWORDS):
        settings = cls(halfwords=halfwords)
        if not 0 <= value < (1 << settings.layout.ring_bits):
            raise ValueError(f"settings value wider than {settings.layout.ring_bits} bits")
        for name, low, width, offset in settings.layout.fields:
            setattr(settings, name, ((value >> low) & ((1 << width) - 1)) + offset)
        return settings

    def meta_words(self):
        """Bits 31:0, 63:32 and the rest (86:64 or 90:64)."""
        value = self.pack()
        return [value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value >> 64]

    def bounds(self, bank):
        if bank == 0:
            return self.sp0_lower, self.sp0_upper
        return self.sp1_lower, self.sp1_upper
