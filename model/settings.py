# ----------------------------------------------------------------------------
# settings.py  Ring settings register and its 87-bit packing
# ----------------------------------------------------------------------------

from dataclasses import dataclass

RING_BITS = 87

# Thresholds and frame lengths are kept as real counts here and stored
# less one in the ring.
FIELDS = [
    # name            low  width  offset
    ("sp0_lower",       0,   9,   0),
    ("sp0_upper",       9,   9,   0),
    ("sp1_lower",      18,   9,   0),
    ("sp1_upper",      27,   9,   0),
    ("in_threshold",   36,   8,   1),
    ("out_threshold",  44,   8,   1),
    ("in_frame",       52,  16,   1),
    ("out_frame",      68,  16,   1),
    ("clear",          84,   3,   0),
]


@dataclass
class Settings:
    sp0_lower: int = 0
    sp0_upper: int = 511
    sp1_lower: int = 0
    sp1_upper: int = 511
    in_threshold: int = 256
    out_threshold: int = 256
    in_frame: int = 65536
    out_frame: int = 65536
    clear: int = 0

    def pack(self):
        value = 0
        for name, low, width, offset in FIELDS:
            item = getattr(self, name) - offset
            if not 0 <= item < (1 << width):
                raise ValueError(f"setting {name} = {getattr(self, name)} out of range")
            value |= item << low
        return value

    @classmethod
    def unpack(cls, value):
        settings = cls()
        for name, low, width, offset in FIELDS:
            setattr(settings, name, ((value >> low) & ((1 << width) - 1)) + offset)
        return settings

    def meta_words(self):
        value = self.pack()
        return [value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value >> 64]

    def bounds(self, bank):
        if bank == 0:
            return self.sp0_lower, self.sp0_upper
        return self.sp1_lower, self.sp1_upper
