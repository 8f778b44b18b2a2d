from .block import Counter, Irq, Register, Response, SruModel
from .gf import GaloisField
from .rs import (
    FIELD,
    LINE_CODE,
    LineResult,
    ReedSolomon,
    decode_line,
    encode_line,
    inject,
    line_syndromes,
    syndrome_vector,
)
from .secded import decode_entry, encode_entry, encode_log, log_parity_error
