from dataclasses import dataclass
from enum import IntEnum

from .rs import LINE_SYMBOLS, decode_line, encode_line, inject, split_symbols
from .secded import (
    MOVED,
    VALID,
    decode_entry,
    encode_entry,
    encode_log,
    log_count,
    log_owner,
    log_parity_error,
)

BANKS = 2
LINES = 496
ROWS = 512
FIRST_SPARE = 496
SPARE_ROWS = 16
OWNER_RETIRED = 510
OWNER_NONE = 511
COUNT_LIMIT = 63
RESPONSE_PLACES = 10
MACROS_PER_BANK = 9
MACROS = 22
IDENTIFIER = 0x53520100


class Irq(IntEnum):
    UNCORRECTABLE_READ = 0
    UNCORRECTABLE_ENTRY = 1
    COLUMN_FAULT = 2
    SPARES_EXHAUSTED = 3
    REMAP_REFUSED = 4
    REMAP_DONE = 5
    LOG_REPAIRED = 6
    BIST_DONE = 7


class Counter(IntEnum):
    READS_CORRECTED = 0x084
    READS_UNCORRECTABLE = 0x088
    SYMBOLS_CORRECTED = 0x08C
    SCRUB_CORRECTED = 0x090
    SCRUB_UNCORRECTABLE = 0x094
    PASSES_BANK0 = 0x098
    PASSES_BANK1 = 0x09C
    REMAPS_DONE = 0x0A0
    REMAPS_REFUSED = 0x0A4
    ENTRIES_CORRECTED = 0x0A8
    ENTRIES_UNCORRECTABLE = 0x0AC
    LOG_PARITY_ERRORS = 0x0B0
    ADDRESS_ERRORS = 0x0B4
    COLUMN_FAULTS = 0x0B8
    SCRUB_DROPPED = 0x0BC


class Register(IntEnum):
    ID = 0x000
    CONFIG = 0x004
    CTRL = 0x008
    SCRUB_INTERVAL = 0x00C
    REMAP_THRESHOLD = 0x010
    COLUMN_THRESHOLD = 0x014
    STATUS = 0x018
    IRQ_STATUS = 0x01C
    IRQ_ENABLE = 0x020
    BIST_CTRL = 0x024
    BIST_STATUS = 0x028
    BIST_FAIL_MAP = 0x02C
    BIST_FAIL_SELECT = 0x030
    BIST_FAIL_ADDR = 0x034
    SPARES = 0x040
    COLUMN_FAULT_0_LO = 0x044
    COLUMN_FAULT_0_MID = 0x048
    COLUMN_FAULT_0_HI = 0x04C
    COLUMN_FAULT_1_LO = 0x050
    COLUMN_FAULT_1_MID = 0x054
    COLUMN_FAULT_1_HI = 0x058
    SCRUB_POINTER = 0x060
    COUNTER_CLEAR = 0x080
    INJ_CTRL = 0x100
    INJ_WRITE_VALUE = 0x104
    INJ_WRITE_MASK_LO = 0x108
    INJ_WRITE_MASK_MID = 0x10C
    INJ_WRITE_MASK_HI = 0x110
    INJ_READ_VALUE = 0x114
    INJ_READ_MASK_LO = 0x118
    INJ_READ_MASK_MID = 0x11C
    INJ_READ_MASK_HI = 0x120
    MEM_SELECT = 0x200
    MEM_DATA = 0x204


# stored configuration registers: reset value and writable bits
CONFIG_REGISTERS = {
    Register.CTRL: (0x1, 0x1),
    Register.SCRUB_INTERVAL: (256, 0xFFFF),
    Register.REMAP_THRESHOLD: (8, 0x3F),
    Register.COLUMN_THRESHOLD: (64, 0x3FF),
    Register.IRQ_ENABLE: (0, 0xFF),
    Register.BIST_FAIL_SELECT: (0, 0x1F),
    Register.INJ_CTRL: (0, 0x1FF00E),
    Register.INJ_WRITE_VALUE: (0, 0xFF),
    Register.INJ_WRITE_MASK_LO: (0, 0xFFFFFFFF),
    Register.INJ_WRITE_MASK_MID: (0, 0xFFFFFFFF),
    Register.INJ_WRITE_MASK_HI: (0, 0xFF),
    Register.INJ_READ_VALUE: (0, 0xFF),
    Register.INJ_READ_MASK_LO: (0, 0xFFFFFFFF),
    Register.INJ_READ_MASK_MID: (0, 0xFFFFFFFF),
    Register.INJ_READ_MASK_HI: (0, 0xFF),
    Register.MEM_SELECT: (0, 0x3FF),
}


@dataclass(frozen=True)
class Response:
    write: bool
    tag: int
    rdata: int = 0
    corrected: bool = False
    uncorrectable: bool = False
    addr_err: bool = False


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def symbol_mask(low, middle, high):
    return low | middle << 32 | (high & 0xFF) << 64


class Bank:
    def __init__(self):
        self.initialize()

    def initialize(self):
        self.column_faults = 0
        self.rows = [0] * ROWS
        self.table = [encode_entry(line | VALID) for line in range(ROWS)]
        self.log = [encode_log(row, 0) for row in range(LINES)]
        self.log += [encode_log(OWNER_NONE, 0)] * SPARE_ROWS
        self.scrub_row = 0
        self.position_counts = [0] * LINE_SYMBOLS
        self.spares_used = 0
        self.pending_write_back = None
        # spares holding an uncorrectable line copied as stored, until the host writes them
        self.held_copies = set()

    @property
    def exhausted(self):
        return self.spares_used == SPARE_ROWS


class SruModel:
    def __init__(self, correctors=2):
        if not 1 <= correctors <= 3:
            raise ValueError("CORRECTORS is 1 to 3")
        self.correctors = correctors
        self.banks = [Bank() for _ in range(BANKS)]
        self.power_on_reset()

    # resets and initialization

    def config_reset(self):
        self.config = {register: value for register, (value, _) in CONFIG_REGISTERS.items()}
        self.irq_status = 0

    def power_on_reset(self):
        self.write_armed = False
        self.config_reset()
        self.core_reset()

    def core_reset(self):
        self.write_armed = False
        self.irq_status = 0
        self.counters = {counter: 0 for counter in Counter}
        self.bist_done = False
        self.bist_fail_addresses = [None] * MACROS
        self.initialize()

    def initialize(self):
        for bank in self.banks:
            bank.initialize()

    # events

    def raise_irq(self, bit):
        self.irq_status |= 1 << bit

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & 0xFFFFFFFF

    @property
    def irq(self):
        return bool(self.irq_status & self.config[Register.IRQ_ENABLE])

    # configuration fields

    @property
    def remap_threshold(self):
        return self.config[Register.REMAP_THRESHOLD]

    @property
    def column_threshold(self):
        return self.config[Register.COLUMN_THRESHOLD]

    def read_injection(self, bank_index, row):
        control = self.config[Register.INJ_CTRL]
        if not control & 0x2:
            return None
        if (control >> 3) & 1 != bank_index:
            return None
        if not control & 0x4 and (control >> 12) & 0x1FF != row:
            return None
        mask = symbol_mask(
            self.config[Register.INJ_READ_MASK_LO],
            self.config[Register.INJ_READ_MASK_MID],
            self.config[Register.INJ_READ_MASK_HI],
        )
        return mask, self.config[Register.INJ_READ_VALUE]

    # data macros

    def read_row(self, bank_index, row):
        word = self.banks[bank_index].rows[row]
        injection = self.read_injection(bank_index, row)
        if injection:
            word = inject(word, *injection)
        return word

    def write_row(self, bank_index, row, codeword):
        bank = self.banks[bank_index]
        bank.rows[row] = codeword
        if bank.pending_write_back and bank.pending_write_back[0] == row:
            bank.pending_write_back = None

    # translation table and fault log

    def translate(self, bank_index, line):
        result = decode_entry(self.banks[bank_index].table[line])
        if result.uncorrectable or not result.valid:
            self.count(Counter.ENTRIES_UNCORRECTABLE)
            self.raise_irq(Irq.UNCORRECTABLE_ENTRY)
            return None
        if result.corrected:
            self.count(Counter.ENTRIES_CORRECTED)
        return result.row

    def set_log(self, bank_index, row, owner, count):
        self.banks[bank_index].log[row] = encode_log(owner, count)

    # request port

    def request(self, write, address, wdata=0, tag=0):
        if not 0 <= address < 2 * ROWS:
            raise ValueError("request address is 10 bits")
        bank_index = address & 1
        line = address >> 1
        if line >= LINES:
            self.count(Counter.ADDRESS_ERRORS)
            return Response(write, tag, addr_err=True)

        # a write blocked by its table entry still takes the arm
        armed = write and self.write_armed
        if write:
            self.write_armed = False

        row = self.translate(bank_index, line)
        if row is None:
            return Response(write, tag, uncorrectable=True)

        if write:
            codeword = encode_line(wdata)
            if armed:
                mask = symbol_mask(
                    self.config[Register.INJ_WRITE_MASK_LO],
                    self.config[Register.INJ_WRITE_MASK_MID],
                    self.config[Register.INJ_WRITE_MASK_HI],
                )
                codeword = inject(codeword, mask, self.config[Register.INJ_WRITE_VALUE])
            self.write_row(bank_index, row, codeword)
            self.banks[bank_index].held_copies.discard(row)
            return Response(True, tag)

        result = decode_line(self.read_row(bank_index, row))
        if result.uncorrectable:
            self.count(Counter.READS_UNCORRECTABLE)
            self.raise_irq(Irq.UNCORRECTABLE_READ)
            return Response(False, tag, rdata=result.data, uncorrectable=True)
        if result.count:
            self.count(Counter.READS_CORRECTED)
            self.count(Counter.SYMBOLS_CORRECTED, result.count)
            return Response(False, tag, rdata=result.data, corrected=True)
        return Response(False, tag, rdata=result.data)

    def write(self, address, wdata, tag=0):
        return self.request(True, address, wdata, tag)

    def read(self, address, tag=0):
        return self.request(False, address, 0, tag)

    # scrubber

    def scrub_visit(self, bank_index, hold_write_back=False):
        bank = self.banks[bank_index]
        row = bank.scrub_row
        if row % 2 == 0:
            self.scrub_table_word(bank_index, row // 2)

        entry = bank.log[row]
        if log_parity_error(entry):
            self.repair_log(bank_index, row)
            entry = bank.log[row]
        owner = log_owner(entry)
        count_before = log_count(entry)

        # a remap past its owner check replaces the visit
        copied = False
        if owner < LINES and count_before >= self.remap_threshold and not bank.exhausted:
            copied = self.remap(bank_index, row, owner)
        if not copied:
            self.classify(bank_index, row, owner, count_before)

        if not hold_write_back:
            self.complete_write_back(bank_index)

        bank.scrub_row = (row + 1) % ROWS
        if bank.scrub_row == 0:
            self.end_pass(bank_index)

    def classify(self, bank_index, row, owner, count_before):
        bank = self.banks[bank_index]
        result = decode_line(self.read_row(bank_index, row))
        if result.uncorrectable:
            self.count(Counter.SCRUB_UNCORRECTABLE)
        elif result.count:
            bank.pending_write_back = (row, result.codeword)

        if owner >= OWNER_RETIRED:
            return
        if result.uncorrectable and row in bank.held_copies:
            return
        if result.uncorrectable:
            count = COUNT_LIMIT
        else:
            fresh = [p for p in result.positions if not (bank.column_faults >> p) & 1]
            count = min(COUNT_LIMIT, count_before + len(fresh))
            for position in result.positions:
                bank.position_counts[position] += 1
        self.set_log(bank_index, row, owner, count)

    def complete_write_back(self, bank_index):
        bank = self.banks[bank_index]
        if bank.pending_write_back:
            row, codeword = bank.pending_write_back
            bank.pending_write_back = None
            bank.rows[row] = codeword
            self.count(Counter.SCRUB_CORRECTED)

    def scrub_pass(self, bank_index):
        for _ in range(ROWS - self.banks[bank_index].scrub_row):
            self.scrub_visit(bank_index)

    def scrub_table_word(self, bank_index, word):
        bank = self.banks[bank_index]
        for line in (2 * word, 2 * word + 1):
            result = decode_entry(bank.table[line])
            if result.uncorrectable:
                self.count(Counter.ENTRIES_UNCORRECTABLE)
                self.raise_irq(Irq.UNCORRECTABLE_ENTRY)
            elif result.corrected:
                self.count(Counter.ENTRIES_CORRECTED)
                bank.table[line] = result.entry

    def repair_log(self, bank_index, row):
        bank = self.banks[bank_index]
        owner = OWNER_NONE
        for line in range(LINES):
            result = decode_entry(bank.table[line])
            if not result.uncorrectable and result.valid and result.row == row:
                owner = line
                break
        self.set_log(bank_index, row, owner, 0)
        self.count(Counter.LOG_PARITY_ERRORS)
        self.raise_irq(Irq.LOG_REPAIRED)

    def end_pass(self, bank_index):
        bank = self.banks[bank_index]
        reported = 0
        for position, rows in enumerate(bank.position_counts):
            if rows >= self.column_threshold and not (bank.column_faults >> position) & 1:
                reported |= 1 << position
        if reported:
            bank.column_faults |= reported
            self.count(Counter.COLUMN_FAULTS, bin(reported).count("1"))
            self.raise_irq(Irq.COLUMN_FAULT)

            # a parity error is kept, so that the row's next visit still repairs it
            for row, entry in enumerate(bank.log):
                cleared = encode_log(log_owner(entry), 0)
                bank.log[row] = cleared ^ 0x8000 if log_parity_error(entry) else cleared
        bank.position_counts = [0] * LINE_SYMBOLS
        self.count(Counter.PASSES_BANK1 if bank_index else Counter.PASSES_BANK0)

    # remap

    def remap(self, bank_index, row, line):
        bank = self.banks[bank_index]
        result = decode_entry(bank.table[line])
        if result.uncorrectable:
            self.count(Counter.ENTRIES_UNCORRECTABLE)
            self.raise_irq(Irq.UNCORRECTABLE_ENTRY)
        elif result.corrected:
            self.count(Counter.ENTRIES_CORRECTED)
        if result.uncorrectable or not result.valid or result.row != row:
            self.count(Counter.REMAPS_REFUSED)
            self.raise_irq(Irq.REMAP_REFUSED)
            return False

        source = decode_line(self.read_row(bank_index, row))
        copy = source.codeword
        while bank.spares_used < SPARE_ROWS:
            spare = FIRST_SPARE + bank.spares_used
            self.take_spare(bank_index)
            self.write_row(bank_index, spare, copy)
            # a copy that read uncorrectable is not judged by its read-back, and a spare that reads back wrong is copied
            # again before it is retired, since a column may have started failing after the copy read
            if not source.uncorrectable and self.read_back_errors(bank_index, spare, copy, source.positions):
                source = decode_line(self.read_row(bank_index, row))
                copy = source.codeword
                self.write_row(bank_index, spare, copy)
                if not source.uncorrectable and self.read_back_errors(bank_index, spare, copy, source.positions):
                    self.set_log(bank_index, spare, OWNER_RETIRED, 0)
                    continue
            if source.uncorrectable:
                bank.held_copies.add(spare)
            bank.table[line] = encode_entry(spare | VALID | MOVED)
            self.set_log(bank_index, row, OWNER_RETIRED, 0)
            self.set_log(bank_index, spare, line, 0)
            self.count(Counter.REMAPS_DONE)
            self.raise_irq(Irq.REMAP_DONE)
            break
        return True

    def take_spare(self, bank_index):
        bank = self.banks[bank_index]
        bank.spares_used += 1
        if bank.exhausted:
            self.raise_irq(Irq.SPARES_EXHAUSTED)

    def read_back_errors(self, bank_index, spare, written, copied_errors):
        bank = self.banks[bank_index]
        read = split_symbols(self.read_row(bank_index, spare), LINE_SYMBOLS)
        expected = split_symbols(written, LINE_SYMBOLS)
        return [
            s
            for s in range(LINE_SYMBOLS)
            if read[s] != expected[s] and not (bank.column_faults >> s) & 1 and s not in copied_errors
        ]

    # bist

    def start_bist(self):
        addresses = [None] * MACROS
        control = self.config[Register.INJ_CTRL]
        value = self.config[Register.INJ_READ_VALUE]
        if control & 0x2 and value:
            mask = symbol_mask(
                self.config[Register.INJ_READ_MASK_LO],
                self.config[Register.INJ_READ_MASK_MID],
                self.config[Register.INJ_READ_MASK_HI],
            )
            bank_index = (control >> 3) & 1
            first_address = 0 if control & 0x4 else (control >> 12) & 0x1FF
            for strip in range(MACROS_PER_BANK):
                if (mask >> (8 * strip)) & 0xFF:
                    addresses[bank_index * MACROS_PER_BANK + strip] = first_address
        self.bist_fail_addresses = addresses
        self.bist_done = True
        self.raise_irq(Irq.BIST_DONE)
        self.initialize()

    @property
    def bist_fail_map(self):
        return sum(1 << m for m, address in enumerate(self.bist_fail_addresses) if address is not None)

    @property
    def bist_fail(self):
        return self.bist_fail_map != 0

    def tap_bist_status(self):
        if not self.bist_done:
            return 0
        status = 1 | int(self.bist_fail) << 1 | self.bist_fail_map << 2
        for macro, address in enumerate(self.bist_fail_addresses):
            status |= (address or 0) << (24 + 9 * macro)
        return status

    # configuration port

    def memory_select(self):
        select = self.config[Register.MEM_SELECT]
        bank = self.banks[(select >> 9) & 1]
        memory = bank.log if (select >> 8) & 1 else bank.table
        return memory, select & 0xFF

    def read_register(self, offset):
        if offset in self.config:
            value = self.config[offset]
            if offset == Register.INJ_CTRL:
                value |= int(self.write_armed)
            return value
        if offset in self.counters:
            return self.counters[Counter(offset)]
        if offset == Register.ID:
            return IDENTIFIER
        if offset == Register.CONFIG:
            return self.correctors | RESPONSE_PLACES << 4 | SPARE_ROWS << 8
        if offset == Register.STATUS:
            return 1 | int(self.write_armed) << 4
        if offset == Register.IRQ_STATUS:
            return self.irq_status
        if offset == Register.BIST_STATUS:
            return int(self.bist_done) | int(self.bist_done and self.bist_fail) << 1
        if offset == Register.BIST_FAIL_MAP:
            return self.bist_fail_map
        if offset == Register.BIST_FAIL_ADDR:
            select = self.config[Register.BIST_FAIL_SELECT]
            if select < MACROS:
                return self.bist_fail_addresses[select] or 0
            return 0
        if offset == Register.SPARES:
            return self.banks[0].spares_used | self.banks[1].spares_used << 16
        if Register.COLUMN_FAULT_0_LO <= offset <= Register.COLUMN_FAULT_1_HI:
            index = (offset - Register.COLUMN_FAULT_0_LO) // 4
            return (self.banks[index // 3].column_faults >> (32 * (index % 3))) & 0xFFFFFFFF
        if offset == Register.SCRUB_POINTER:
            return self.banks[0].scrub_row | self.banks[1].scrub_row << 16
        if offset == Register.MEM_DATA:
            memory, word = self.memory_select()
            return memory[2 * word] | memory[2 * word + 1] << 16
        return 0

    def write_register(self, offset, value, strobe=0xF):
        enabled = strobe_mask(strobe)
        if offset in self.config:
            writable = CONFIG_REGISTERS[offset][1]
            merged = (self.config[offset] & ~enabled | value & enabled) & writable
            if offset in (Register.REMAP_THRESHOLD, Register.COLUMN_THRESHOLD) and merged == 0:
                merged = 1
            self.config[offset] = merged
            if offset == Register.INJ_CTRL and value & enabled & 1:
                self.write_armed = True
        elif offset == Register.IRQ_STATUS:
            self.irq_status &= ~(value & enabled)
        elif offset == Register.BIST_CTRL:
            if value & enabled & 1:
                self.start_bist()
        elif offset == Register.COUNTER_CLEAR:
            self.counters = {counter: 0 for counter in Counter}
        elif offset == Register.MEM_DATA:
            memory, word = self.memory_select()
            if strobe & 0x3:
                memory[2 * word] = value & 0xFFFF
            if strobe & 0xC:
                memory[2 * word + 1] = (value >> 16) & 0xFFFF
