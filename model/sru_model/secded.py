from dataclasses import dataclass

DATA_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15)
DATA_BITS = 11
ROW_MASK = 0x1FF
VALID = 1 << 9
MOVED = 1 << 10


def parity(value):
    return bin(value).count("1") & 1


def position_syndrome(data):
    syndrome = 0
    for i, position in enumerate(DATA_POSITIONS):
        if (data >> i) & 1:
            syndrome ^= position
    return syndrome


def encode_entry(data):
    if not 0 <= data < 1 << DATA_BITS:
        raise ValueError("table entry data is 11 bits")
    entry = data | position_syndrome(data) << 11
    return entry | parity(entry) << 15


@dataclass(frozen=True)
class EntryResult:
    data: int
    corrected: bool
    uncorrectable: bool
    flipped_bit: int = -1

    @property
    def row(self):
        return self.data & ROW_MASK

    @property
    def valid(self):
        return bool(self.data & VALID)

    @property
    def moved(self):
        return bool(self.data & MOVED)

    @property
    def entry(self):
        return encode_entry(self.data)


def decode_entry(entry):
    data = entry & 0x7FF
    syndrome = position_syndrome(data) ^ (entry >> 11) & 0xF
    overall = parity(entry & 0xFFFF)
    if overall == 0:
        if syndrome == 0:
            return EntryResult(data, False, False)
        return EntryResult(data, False, True)

    # every nonzero syndrome names one of the 15 positions
    if syndrome in DATA_POSITIONS:
        bit = DATA_POSITIONS.index(syndrome)
        return EntryResult(data ^ 1 << bit, True, False, bit)
    if syndrome == 0:
        return EntryResult(data, True, False, 15)
    return EntryResult(data, True, False, 10 + syndrome.bit_length())


OWNER_MASK = 0x1FF
COUNT_LIMIT = 63


def encode_log(owner, count):
    if not 0 <= owner <= OWNER_MASK or not 0 <= count <= COUNT_LIMIT:
        raise ValueError("fault-log field out of range")
    entry = owner | count << 9
    return entry | parity(entry) << 15


def log_parity_error(entry):
    return parity(entry & 0xFFFF) == 1


def log_owner(entry):
    return entry & OWNER_MASK


def log_count(entry):
    return (entry >> 9) & COUNT_LIMIT
