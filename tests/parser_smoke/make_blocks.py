#!/usr/bin/env python3
"""Parser smoke case: symbol blocks and the results each element should give."""

import argparse
import zlib

K = 0x100
STP, SDP, END, EDB, COM, SKP, IDL, PAD = (K | 0xFB, K | 0x5C, K | 0xFD, K | 0xFE,
                                          K | 0xBC, K | 0x1C, K | 0x7C, K | 0xF7)
ST_IDLE, ST_SKP, ST_OS, ST_TLP, ST_DLLP, ST_JUNK = range(6)
OS_TS1, OS_TS2, OS_EIOS = 1, 2, 3
LCRC_ERROR, NULLIFIED, FRAMING, CUT = 0x10, 0x08, 0x04, 0x01


def dllp_crc(data):
    state = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = (state ^ (byte >> bit)) & 1
            state >>= 1
            if feedback:
                state ^= 0xD008
    return ~state & 0xFFFF


class Stream:
    def __init__(self):
        self.symbol_times = []
        self.expect = []

    def note(self, index, tag, *fields):
        self.expect.append(("%08x %s %s" % (index, tag, " ".join(fields))).rstrip())

    def element(self, kind, rows):
        start = len(self.symbol_times)
        self.symbol_times.extend(rows)
        for offset in range(len(rows)):
            first = int(offset == 0 or kind in (ST_IDLE, ST_JUNK))
            last = int(offset == len(rows) - 1 or kind in (ST_IDLE, ST_JUNK))
            self.note(start + offset, "S", "%d %d %d" % (kind, first, last))
        return start

    def idle(self, count):
        for _ in range(count):
            self.element(ST_IDLE, [(0, 0, 0, 0)])

    def junk(self):
        self.element(ST_JUNK, [(0x01, 0x02, 0x03, 0x04)])

    def tlp(self, sequence, body, ending=END, lcrc="good", open_at_end=False):
        seq = [(sequence >> 8) & 0x0F, sequence & 0xFF]
        crc = zlib.crc32(bytes(seq + body)).to_bytes(4, "little")
        if lcrc == "bad":
            crc = bytes([crc[0] ^ 0x01]) + crc[1:]
        if lcrc == "inverted":
            crc = bytes(~b & 0xFF for b in crc)
        stream = [STP] + seq + body + ([] if open_at_end else list(crc) + [ending])
        rows = [tuple(stream[i:i + 4]) for i in range(0, len(stream), 4)]
        start = len(self.symbol_times)
        if open_at_end:
            self.symbol_times.extend(rows)
            for offset in range(len(rows)):
                self.note(start + offset, "S", "%d %d 0" % (ST_TLP, int(offset == 0)))
        else:
            self.element(ST_TLP, rows)
        words = len(body) // 4
        for j in range(words):
            self.note(start + j + 1, "W", "%08x" % int.from_bytes(bytes(body[4 * j:4 * j + 4]), "big"))
        if open_at_end:
            return start, words
        flags = 0
        if ending == EDB:
            flags |= NULLIFIED
            if lcrc != "inverted":
                flags |= LCRC_ERROR
        elif lcrc != "good":
            flags |= LCRC_ERROR
        self.note(start + len(rows) - 1, "T", "%02x %03x %03x" % (flags, words, sequence))
        return start, words

    def dllp(self, data, good=True):
        crc = dllp_crc(data)
        if not good:
            crc ^= 0x0100
        rows = [(SDP, data[0], data[1], data[2]), (data[3], crc & 0xFF, crc >> 8, END)]
        start = self.element(ST_DLLP, rows)
        self.note(start + 1, "L", "%08x %d" % (int.from_bytes(bytes(data), "big"), int(good)))

    def skp(self):
        start = self.element(ST_SKP, [(COM,) * 4] + [(SKP,) * 4] * 3)
        self.note(start + 3, "O", "0")

    def eios(self):
        start = self.element(ST_OS, [(COM,) * 4] + [(IDL,) * 4] * 3)
        self.note(start + 3, "O", "%d" % OS_EIOS)

    def training_set(self, identifier):
        lane0 = [COM, PAD, PAD, 0x10, 0x02, 0x00] + [identifier] * 10
        start = self.element(ST_OS, [(s,) * 4 for s in lane0])
        kind = OS_TS1 if identifier == 0x4A else OS_TS2
        self.note(start + 15, "O", "%d" % kind)
        symbols = "".join("%02x" % (s & 0xFF) for s in lane0)
        kflags = sum(1 << (15 - i) for i, s in enumerate(lane0) if s & K)
        self.note(start + 15, "Y", "%s %04x" % (symbols, kflags))


def build(corrupt):
    stream = Stream()
    body_a = [0x40, 0x00, 0x00, 0x01, 0x00, 0x00, 0x00, 0x0F, 0xFE, 0xDC, 0x10, 0x00, 0x11, 0x22, 0x33, 0x44]
    body_b = [0x00, 0x00, 0x00, 0x01, 0x01, 0x00, 0x00, 0x0F, 0x00, 0x00, 0x20, 0x00]
    body_c = [0x60, 0x00, 0x00, 0x02] + list(range(0x30, 0x44))

    stream.idle(3)
    stream.tlp(0x001, body_a)
    stream.dllp([0x00, 0x00, 0x00, 0x10])
    stream.idle(1)
    stream.tlp(0x002, body_b, lcrc="bad")
    stream.skp()
    stream.idle(2)
    stream.tlp(0x003, body_c, ending=EDB, lcrc="inverted")
    stream.dllp([0x10, 0x00, 0x01, 0x23], good=False)
    stream.junk()
    stream.tlp(0xABC, body_b, ending=EDB)
    stream.idle(4)
    stream.training_set(0x4A)
    stream.idle(1)
    stream.training_set(0x45)
    stream.tlp(0x7FF, body_c)
    stream.tlp(0x800, body_a)
    stream.idle(2)
    stream.eios()
    while len(stream.symbol_times) % 5 != 1:
        stream.idle(1)

    # TLP still open when the link goes down
    _, words = stream.tlp(0x555, list(range(0x80, 0x8D)), open_at_end=True)
    stream.note(0xFFFFFFFF, "F", "%02x %03x %03x" % (FRAMING | CUT, words, 0x555))

    if corrupt:
        # Flip one LCRC bit of the first TLP, leaving its expected flags good
        row = list(stream.symbol_times[3 + 5])
        row[0] ^= 0x01
        stream.symbol_times[3 + 5] = tuple(row)
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("blocks")
    parser.add_argument("expect")
    parser.add_argument("--corrupt", action="store_true", help="damage one LCRC byte in the blocks only")
    args = parser.parse_args()

    stream = build(args.corrupt)
    assert len(stream.symbol_times) % 5 == 0
    with open(args.blocks, "w") as blocks:
        blocks.write("# parser smoke blocks\n")
        for base in range(0, len(stream.symbol_times), 5):
            fields = []
            for row in stream.symbol_times[base:base + 5]:
                value = sum(symbol << (9 * lane) for lane, symbol in enumerate(row))
                fields.append("%09x" % value)
            blocks.write("B %012x %s\n" % (base, " ".join(fields)))
        blocks.write("D %012x 2\n" % len(stream.symbol_times))
    with open(args.expect, "w") as expect:
        expect.write("\n".join(sorted(stream.expect)) + "\n")
    print("make_blocks: %d symbol times, %d blocks, %d expected lines%s" % (
        len(stream.symbol_times), len(stream.symbol_times) // 5, len(stream.expect),
        ", one LCRC bit flipped" if args.corrupt else ""))


if __name__ == "__main__":
    main()
