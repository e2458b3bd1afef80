from dataclasses import dataclass

SPARE = 9
LANES_PER_BYTE = 10
BYTE_MASK = (1 << LANES_PER_BYTE) - 1
MASK_SHIFT = (16, 6)

KIND_NARROW = 1
KIND_REPAIRED = 2
KIND_UNREPAIRABLE = 3


@dataclass(frozen=True)
class ByteRepair:
    masks: tuple
    repaired: bool
    unrepairable: bool
    lane: int

    @property
    def narrow(self):
        joined = self.masks[0] | self.masks[1]
        return tuple(lane for lane in range(LANES_PER_BYTE) if joined >> lane & 1)

    def map_word(self):
        return ((int(self.repaired) << 31) | (int(self.unrepairable) << 30) | (self.lane << 26)
                | (self.masks[0] << MASK_SHIFT[0]) | (self.masks[1] << MASK_SHIFT[1]))


def narrow_mask(widths, min_width):
    return sum(1 << lane for lane, width in enumerate(widths) if width < min_width)


def stored_mask(word, direction):
    return word >> MASK_SHIFT[direction] & BYTE_MASK


def stored_lanes(words, direction):
    return sum(stored_mask(word, direction) << (LANES_PER_BYTE * byte)
               for byte, word in enumerate(words))


def judge_byte(masks):
    narrow = masks[0] | masks[1]
    data = [lane for lane in range(SPARE) if narrow >> lane & 1]
    if not data:
        return ByteRepair(tuple(masks), False, False, 0)
    if len(data) == 1 and not narrow >> SPARE & 1:
        return ByteRepair(tuple(masks), True, False, data[0])
    return ByteRepair(tuple(masks), False, True, 0)


def log_entry(kind, pc, byte, lane, read_width, write_width):
    return ((kind << 28) | (pc << 23) | (byte << 21) | (lane << 17)
            | (read_width << 8) | write_width)


def judge_pc(pc, widths, min_width, other=0):
    repairs = []
    run_narrow = []
    for byte in range(4):
        first = byte * LANES_PER_BYTE
        masks = []
        for direction in (0, 1):
            if direction in widths:
                masks.append(narrow_mask(widths[direction][first:first + LANES_PER_BYTE],
                                         min_width))
            else:
                masks.append(other >> first & BYTE_MASK)
        repairs.append(judge_byte(masks))
        run_narrow.append((masks[0] if 0 in widths else 0) | (masks[1] if 1 in widths else 0))

    def width_pair(lane):
        return tuple(widths[direction][lane] if direction in widths else 0 for direction in (0, 1))

    # narrow-lane entries come from the run's own directions only
    entries = []
    for byte, mask in enumerate(run_narrow):
        for lane in range(LANES_PER_BYTE):
            if mask >> lane & 1:
                entries.append(log_entry(KIND_NARROW, pc, byte, lane,
                                         *width_pair(byte * LANES_PER_BYTE + lane)))
    for byte, repair in enumerate(repairs):
        spare = width_pair(byte * LANES_PER_BYTE + SPARE)
        if repair.repaired:
            entries.append(log_entry(KIND_REPAIRED, pc, byte, repair.lane, *spare))
        elif repair.unrepairable:
            entries.append(log_entry(KIND_UNREPAIRABLE, pc, byte, 0, *spare))
    return repairs, entries
