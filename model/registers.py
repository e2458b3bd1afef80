from dataclasses import dataclass, replace


@dataclass(frozen=True)
class Registers:
    dwell: int = 32
    settle: int = 24
    threshold: int = 0
    vref_steps: int = 25
    vref_start: int = 0
    vref_inc: int = 2
    start_code: int = 64
    pat_mode: int = 2
    pat_seed: int = 0x7FFFFFFF
    pat_latency: int = 8
    min_width: int = 12
    max_active: int = 32

    def vref_code(self, step):
        return (self.vref_start + step * self.vref_inc) % 64

    def changed(self, **fields):
        return replace(self, **fields)


# address, field, lowest, highest
REGISTER_MAP = {
    0x002: ("max_active", 1, 32),
    0x003: ("dwell", 32, 65535),
    0x004: ("settle", 24, 65535),
    0x005: ("threshold", 0, 254),
    0x006: ("vref_steps", 1, 25),
    0x007: ("vref_start", 0, 63),
    0x008: ("vref_inc", 0, 63),
    0x009: ("start_code", 0, 127),
    0x00A: ("pat_mode", 0, 2),
    0x00B: ("pat_seed", 1, 2**31 - 1),
    0x00C: ("pat_latency", 2, 255),
    0x00D: ("min_width", 1, 128),
}

CONFIG_ORDER = (
    "dwell", "settle", "threshold", "vref_steps", "vref_start", "vref_inc",
    "start_code", "pat_mode", "pat_seed", "pat_latency", "min_width",
    "max_active",
)


def address_of(field):
    for address, (name, _, _) in REGISTER_MAP.items():
        if name == field:
            return address
    raise KeyError(field)
