from dataclasses import dataclass

SPARE = 9
LANES_PER_BYTE = 10

KIND_NARROW = 1
KIND_REPAIRED = 2
KIND_UNREPAIRABLE = 3


@dataclass(frozen=True)
class ByteRepair:
    narrow: tuple
    repaired: bool
    unrepairable: bool
    lane: int
    spare_width: int

    def map_word(self):
        narrow_bits = sum(1 << lane for lane in self.narrow)
        return ((int(self.repaired) << 31) | (int(self.unrepairable) << 30)
                | (self.lane << 26) | (narrow_bits << 16) | (self.spare_width << 8))


def judge_byte(widths_by_direction, min_width):
    narrow = tuple(lane for lane in range(LANES_PER_BYTE)
                   if any(widths[lane] < min_width for widths in widths_by_direction))
    spare_width = min(widths[SPARE] for widths in widths_by_direction)
    data = [lane for lane in narrow if lane != SPARE]
    if not data:
        return ByteRepair(narrow, False, False, 0, spare_width)
    if len(data) == 1 and SPARE not in narrow:
        return ByteRepair(narrow, True, False, data[0], spare_width)
    return ByteRepair(narrow, False, True, 0, spare_width)


def log_entry(kind, pc, byte, lane, read_width, write_width):
    return ((kind << 28) | (pc << 23) | (byte << 21) | (lane << 17)
            | (read_width << 8) | write_width)


def judge_pc(pc, widths, min_width):
    directions = sorted(widths)
    repairs = []
    for byte in range(4):
        first = byte * LANES_PER_BYTE
        repairs.append(judge_byte(
            [widths[direction][first:first + LANES_PER_BYTE] for direction in directions],
            min_width))

    def width_pair(lane):
        return tuple(widths[direction][lane] if direction in widths else 0 for direction in (0, 1))

    entries = []
    for byte, repair in enumerate(repairs):
        for lane in repair.narrow:
            entries.append(log_entry(KIND_NARROW, pc, byte, lane,
                                     *width_pair(byte * LANES_PER_BYTE + lane)))
    for byte, repair in enumerate(repairs):
        spare = width_pair(byte * LANES_PER_BYTE + SPARE)
        if repair.repaired:
            entries.append(log_entry(KIND_REPAIRED, pc, byte, repair.lane, *spare))
        elif repair.unrepairable:
            entries.append(log_entry(KIND_UNREPAIRABLE, pc, byte, 0, *spare))
    return repairs, entries
