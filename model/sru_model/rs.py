from dataclasses import dataclass

from .gf import GaloisField


@dataclass(frozen=True)
class Decoded:
    word: list
    error_degrees: tuple
    uncorrectable: bool


class ReedSolomon:
    def __init__(self, field, length, check_symbols, first_root=0):
        if not 0 < check_symbols < length <= 255:
            raise ValueError("need 0 < check symbols < length <= 255")
        self.field = field
        self.length = length
        self.check_symbols = check_symbols
        self.first_root = first_root
        self.capability = check_symbols // 2

        generator = [1]
        for j in range(check_symbols):
            generator = field.polynomial_multiply(generator, [field.alpha(first_root + j), 1])
        self.generator = generator

    def encode(self, message):
        # message[i] is the coefficient of x^(i + check_symbols)
        if len(message) != self.length - self.check_symbols:
            raise ValueError("message length")
        field = self.field
        check = [0] * self.check_symbols
        for symbol in reversed(message):
            feedback = symbol ^ check[-1]
            for i in range(self.check_symbols - 1, 0, -1):
                check[i] = check[i - 1] ^ field.multiply(feedback, self.generator[i])
            check[0] = field.multiply(feedback, self.generator[0])
        return check + list(message)

    def syndromes(self, word):
        field = self.field
        log = field.log
        exp = field.exp
        result = [0] * self.check_symbols
        for degree, symbol in enumerate(word):
            if symbol == 0:
                continue
            symbol_log = log[symbol]
            for j in range(self.check_symbols):
                result[j] ^= exp[(symbol_log + degree * (self.first_root + j)) % 255]
        return result

    def berlekamp_massey(self, syndromes):
        field = self.field
        locator = [1]
        previous = [1]
        length = 0
        shift = 1
        previous_discrepancy = 1
        for n, syndrome in enumerate(syndromes):
            discrepancy = syndrome
            for i in range(1, length + 1):
                if i < len(locator):
                    discrepancy ^= field.multiply(locator[i], syndromes[n - i])
            if discrepancy == 0:
                shift += 1
                continue
            scale = field.divide(discrepancy, previous_discrepancy)
            update = [0] * shift + [field.multiply(scale, c) for c in previous]
            candidate = [0] * max(len(locator), len(update))
            for i, c in enumerate(locator):
                candidate[i] ^= c
            for i, c in enumerate(update):
                candidate[i] ^= c
            if 2 * length <= n:
                previous = locator
                length = n + 1 - length
                previous_discrepancy = discrepancy
                shift = 1
            else:
                shift += 1
            locator = candidate
        while len(locator) > 1 and locator[-1] == 0:
            locator.pop()
        return locator, length

    def decode(self, word):
        word = list(word)
        syndromes = self.syndromes(word)
        if not any(syndromes):
            return Decoded(word, (), False)
        field = self.field
        locator, length = self.berlekamp_massey(syndromes)
        if length > self.capability or len(locator) - 1 != length:
            return Decoded(word, (), True)

        # chien search over the positions of the shortened code only
        roots = []
        terms = [(i, field.log[c]) for i, c in enumerate(locator) if c]
        exp = field.exp
        for degree in range(self.length):
            value = 0
            for i, coefficient_log in terms:
                value ^= exp[(coefficient_log - i * degree) % 255]
            if value == 0:
                roots.append(degree)
        if len(roots) != length:
            return Decoded(word, (), True)

        # forney
        evaluator = field.polynomial_multiply(syndromes, locator)[: self.check_symbols]
        derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]
        corrected = list(word)
        for degree in roots:
            inverse_location = field.alpha(-degree)
            numerator = field.polynomial_evaluate(evaluator, inverse_location)
            denominator = field.polynomial_evaluate(derivative, inverse_location)
            value = field.multiply(field.alpha(degree * (1 - self.first_root)), field.divide(numerator, denominator))
            if value == 0:
                return Decoded(word, (), True)
            corrected[degree] ^= value

        if any(self.syndromes(corrected)):
            return Decoded(word, (), True)
        return Decoded(corrected, tuple(roots), False)


FIELD = GaloisField(0x11D, 0x02)
LINE_CODE = ReedSolomon(FIELD, length=72, check_symbols=8, first_root=0)

DATA_SYMBOLS = 64
LINE_SYMBOLS = 72
DATA_MASK = (1 << 512) - 1


@dataclass(frozen=True)
class LineResult:
    codeword: int
    positions: tuple
    uncorrectable: bool

    @property
    def data(self):
        return self.codeword & DATA_MASK

    @property
    def count(self):
        return len(self.positions)


def symbol_degree(symbol):
    return symbol + 8 if symbol < DATA_SYMBOLS else symbol - DATA_SYMBOLS


def degree_symbol(degree):
    return degree - 8 if degree >= 8 else degree + DATA_SYMBOLS


def split_symbols(value, count):
    return [(value >> (8 * s)) & 0xFF for s in range(count)]


def join_symbols(symbols):
    value = 0
    for s, symbol in enumerate(symbols):
        value |= symbol << (8 * s)
    return value


def to_degrees(codeword):
    symbols = split_symbols(codeword, LINE_SYMBOLS)
    return symbols[DATA_SYMBOLS:] + symbols[:DATA_SYMBOLS]


def from_degrees(word):
    return join_symbols(word[8:] + word[:8])


def encode_line(data):
    message = split_symbols(data, DATA_SYMBOLS)
    return from_degrees(LINE_CODE.encode(message))


def line_syndromes(codeword):
    return LINE_CODE.syndromes(to_degrees(codeword))


def syndrome_vector(codeword):
    return join_symbols(line_syndromes(codeword))


def decode_line(codeword):
    decoded = LINE_CODE.decode(to_degrees(codeword))
    if decoded.uncorrectable:
        return LineResult(codeword, (), True)
    positions = tuple(sorted(degree_symbol(d) for d in decoded.error_degrees))
    return LineResult(from_degrees(decoded.word), positions, False)


def inject(codeword, mask, value):
    for s in range(LINE_SYMBOLS):
        if (mask >> s) & 1:
            codeword ^= value << (8 * s)
    return codeword
