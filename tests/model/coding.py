# Link coding for model tests

COM = 0x1BC
STP = 0x1FB
SDP = 0x15C
END = 0x1FD
EDB = 0x1FE
SKP = 0x11C
IDL = 0x17C
FTS = 0x13C
PAD = 0x1F7
EIE = 0x1FC


def lcrc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xD008 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


def is_k(symbol):
    return symbol >> 8 == 1


class Descrambler:
    def __init__(self):
        self.lfsr = 0xFFFF
        self.after_com = False
        self.unscrambled = 0

    def step_byte(self):
        value = 0
        for bit in range(8):
            out = self.lfsr >> 15
            self.lfsr = (self.lfsr << 1) & 0xFFFF
            if out:
                self.lfsr ^= 0x0039
            value |= out << bit
        return value

    def symbol(self, symbol):
        # Reset on COM and look at the next symbol for a training set
        if symbol == COM:
            self.lfsr = 0xFFFF
            self.after_com = True
            self.unscrambled = 0
            return symbol
        if self.after_com:
            self.after_com = False
            if not is_k(symbol) or symbol == PAD:
                self.unscrambled = 15

        # Count training set symbols without descrambling them
        if self.unscrambled:
            self.unscrambled -= 1
            if symbol != SKP:
                self.step_byte()
            return symbol

        if symbol == SKP:
            return symbol
        key = self.step_byte()
        if is_k(symbol):
            return symbol
        return symbol ^ key


def scrambling_bytes(count):
    descrambler = Descrambler()
    return [descrambler.step_byte() for _ in range(count)]
