def multiply_plain(a, b, polynomial):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= polynomial
    return product


class GaloisField:
    def __init__(self, polynomial=0x11D, generator=0x02):
        self.polynomial = polynomial
        self.generator = generator

        # exp has 510 entries so that log sums need no reduction
        self.exp = [0] * 510
        self.log = [-1] * 256
        value = 1
        for power in range(255):
            if self.log[value] >= 0:
                raise ValueError(f"0x{generator:02x} is not primitive for 0x{polynomial:03x}")
            self.exp[power] = value
            self.exp[power + 255] = value
            self.log[value] = power
            value = multiply_plain(value, generator, polynomial)
        if value != 1:
            raise ValueError(f"0x{polynomial:03x} does not define GF(2^8)")

    def multiply(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def divide(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF(2^8)")
        if a == 0:
            return 0
        return self.exp[self.log[a] - self.log[b] + 255]

    def inverse(self, a):
        return self.divide(1, a)

    def power(self, a, exponent):
        if a == 0:
            return 0 if exponent else 1
        return self.exp[(self.log[a] * exponent) % 255]

    def alpha(self, exponent):
        return self.exp[exponent % 255]

    def polynomial_multiply(self, p, q):
        product = [0] * (len(p) + len(q) - 1)
        for i, a in enumerate(p):
            if a == 0:
                continue
            for j, b in enumerate(q):
                product[i + j] ^= self.multiply(a, b)
        return product

    def polynomial_evaluate(self, p, x):
        result = 0
        for coefficient in reversed(p):
            result = self.multiply(result, x) ^ coefficient
        return result
