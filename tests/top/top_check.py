#!/usr/bin/env python3
# Top-level trace and block checks

import argparse
import bisect
import sys

RECORD_NAMES = {0: "padding", 1: "tlp", 2: "dllp", 3: "os", 4: "idle", 8: "gap", 9: "link-down",
                10: "link-up", 12: "start", 13: "end"}
GAP = 8
END = 13
START = 12


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, condition, what):
        if condition:
            self.passed += 1
            print("%s: pass: %s" % (self.name, what))
        else:
            self.failed += 1
            print("%s: FAIL: %s" % (self.name, what))

    def finish(self):
        print("%d passed, %d failed" % (self.passed, self.failed))
        return 1 if self.failed or not self.passed else 0


def read_blocks(path, keep_markers=False):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if keep_markers and line.startswith("# core reset"):
                entries.append(("R", 0, None))
                continue
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "B" and len(fields) == 7:
                    entries.append(("B", int(fields[1], 16), [int(text, 16) for text in fields[2:]]))
                elif fields[0] == "D" and len(fields) == 3:
                    entries.append(("D", int(fields[1], 16), int(fields[2], 16)))
                elif fields[0] == "U" and len(fields) == 2:
                    entries.append(("U", int(fields[1], 16), None))
                else:
                    raise ValueError
            except ValueError:
                sys.exit("top_check: %s line %d not understood: %s" % (path, number, line.strip()))
    return entries


def read_records(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            try:
                records.append([int(text, 16) for text in line.split()])
            except ValueError:
                sys.exit("top_check: %s line %d not understood" % (path, number))
    return records


def stamp_of(record):
    return record[1] | ((record[2] & 0xFFFF) << 32)


def kind_of(record):
    return record[0] >> 28


def after_core_reset(path):
    """Entries after the last core reset marker, because the timebase restarts there"""
    entries = read_blocks(path, keep_markers=True)
    marks = [i for i, entry in enumerate(entries) if entry[0] == "R"]
    if marks:
        print("prepare: %s, %d entries before the last core reset left out" % (path, marks[-1]))
    return [entry for entry in entries[marks[-1] + 1 if marks else 0:] if entry[0] != "R"]


# Write the model's block files, from the last core reset on
def prepare(args):
    tally = Tally("prepare")
    for source, target in ((args.blocks_a, args.model_a), (args.blocks_b, args.model_b)):
        floor = 0
        below = 0
        with open(target, "w") as out:
            for kind, stamp, value in after_core_reset(source):
                if kind == "B":
                    # The model refuses a block that starts before the previous block's last stamp
                    if stamp < floor - 1:
                        tally.check(False, "%s block stamp %012x starts below %012x, the model will refuse it"
                                    % (source, stamp, floor - 1))
                    floor = stamp + 5
                    out.write("B %012x %s\n" % (stamp, " ".join("%09x" % symbol for symbol in value)))
                elif kind == "D":
                    # The model takes the later of this stamp and the last record stamp, as the image does
                    below += stamp < floor
                    out.write("D %012x %02x\n" % (stamp, value))
                else:
                    tally.check(stamp >= floor, "%s link-up stamp %012x at or after the blocks before it (%012x)"
                                % (source, stamp, floor))
                    out.write("U %012x\n" % stamp)
        print("prepare: %s, %d link-down stamps below the end of the blocks before them" % (target, below))

    # Take the capture window from the trace
    records = read_records(args.trace)
    starts = [record for record in records if len(record) >= 3 and kind_of(record) == START]
    ends = [record for record in records if len(record) >= 3 and kind_of(record) == END and record[0] != 0]
    tally.check(len(starts) == 1 and len(ends) == 1,
                "trace has one start and one end record (%d, %d)" % (len(starts), len(ends)))
    if starts and ends:
        with open(args.window, "w") as out:
            out.write("%d %d\n" % (stamp_of(starts[0]), stamp_of(ends[-1])))
        print("prepare: window %012x to %012x" % (stamp_of(starts[0]), stamp_of(ends[-1])))
    return tally.finish()


def read_logical(path):
    segments = [[]]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("down"):
                segments.append([])
            elif line == "up":
                continue
            else:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit("top_check: %s line %d not understood" % (path, number))
                segments[-1].append(tuple(int(field, 16) for field in fields))
    # A stream that ends with its link down has no segment after the last down
    if len(segments) > 1 and not segments[-1]:
        segments.pop()
    return segments


def block_segments(entries, slip=False):
    """Received segments, each with the logical segment it belongs to: a link-up after a
    link-down starts the next one, a link-up after a core reset continues the same one"""
    segments = []
    stamps = []
    owners = []
    downs = 0
    causes = []
    for kind, stamp, value in entries:
        if kind == "D":
            # A pattern-mismatch link-down after a slip is no clock stop of the stream
            if not (slip and value & 4):
                downs += 1
            if len(causes) < len(segments):
                causes.append(value)
        elif kind == "U":
            segments.append([])
            stamps.append([])
            owners.append(downs)
        elif kind == "B":
            if not segments:
                segments.append([])
                stamps.append([])
                owners.append(downs)
            for k, symbol_time in enumerate(value):
                segments[-1].append(tuple((symbol_time >> (9 * lane)) & 0x1FF for lane in range(4)))
            stamps[-1].append(stamp)
    causes += [None] * (len(segments) - len(causes))
    return segments, stamps, owners, causes


def read_times(path):
    times = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit("top_check: %s line %d not understood" % (path, number))
            times[int(fields[0])] = float(fields[1])
    return times


def encoded(symbol_times):
    """Symbol times as text, 12 characters each, for fast searching"""
    return "".join("%03x%03x%03x%03x" % tuple(lanes) for lanes in symbol_times)


def find_all(text, probe, most=2):
    """Up to most symbol-time positions at which probe occurs in text"""
    places = []
    at = text.find(probe)
    while at >= 0 and len(places) < most:
        if at % 12 == 0:
            places.append(at // 12)
        at = text.find(probe, (at // 12 + 1) * 12)
    return places


# Compare received blocks with the generated logical stream
def logical(args):
    tally = Tally("logical")
    offsets = {}
    times = dict((name, path) for name, path in (args.times or []))
    for name, logical_path, block_path in args.direction:
        expected = read_logical(logical_path)
        received, stamps, owners, causes = block_segments(read_blocks(block_path), args.slip)
        tally.check(sorted(set(owners)) == list(range(len(expected))),
                    "%s: link-up segments cover logical segments %s, logical stream has %d"
                    % (name, sorted(set(owners)), len(expected)))
        bases = [sum(len(segment) for segment in expected[:j]) for j in range(len(expected))]
        wire_times = read_times(times[name]) if name in times else None
        offsets[name] = []
        for index, symbols in enumerate(received):
            owner = owners[index]
            if owner >= len(expected):
                break
            last_of_owner = index == len(received) - 1 or owners[index + 1] != owner
            stream = expected[owner]
            # Anchor on the first 40-symbol-time probe that fits one place only, because
            # the training prefix repeats and the flush can pad the tail. A stream of
            # training and idle alone repeats on a longer period, so try longer probes then.
            text = encoded(stream)
            places = []
            probe_at = 0
            for window in sorted(set(min(size, len(symbols)) for size in (40, 400, 4000, 40000))):
                for probe_at in range(0, max(1, len(symbols) - window + 1), window):
                    places = find_all(text, encoded(symbols[probe_at:probe_at + window]))
                    if len(places) == 1:
                        break
                if len(places) == 1:
                    break
            tally.check(len(places) == 1 and window > 0,
                        "%s segment %d: a %d-symbol-time probe found once in the logical stream (%d places)"
                        % (name, index, window, len(places)))
            if len(places) != 1 or places[0] < probe_at:
                continue
            start = places[0] - probe_at
            # Blocks must begin right after a COM symbol time, where deskew locks
            before = [i for i in range(max(0, start - 16), start) if stream[i][0] == 0x1BC]
            # Allow the flush tail: up to 11 symbol times with lanes 1 to 3 drained to data 00
            bad = None
            compared = len(symbols)
            for offset, lanes in enumerate(symbols):
                if start + offset >= len(stream) or stream[start + offset] != lanes:
                    tail = symbols[offset:]
                    compared = offset
                    if args.slip and causes[index] is not None and causes[index] & 4 and offset >= 100:
                        # A word boundary slip garbles every symbol time until the pattern check takes the link down
                        print("logical: %s segment %d: %d symbol times from %d on follow the word boundary slip "
                              "and are not compared" % (name, index, len(tail), offset))
                    elif not (last_of_owner and len(tail) <= 11 and
                              all(t[1] == t[2] == t[3] == 0 and not (t[0] & 0x100) for t in tail)):
                        bad = offset
                    break
            tally.check(bad is None,
                        "%s segment %d: %d symbol times match logical %d to %d%s"
                        % (name, index, len(symbols), start, start + len(symbols) - 1,
                           "" if bad is None else ", first mismatch at received symbol time %d" % bad))
            if last_of_owner and compared == len(symbols):
                tally.check(len(stream) - (start + len(symbols)) < 5,
                            "%s segment %d: %d logical symbol times after the last block"
                            % (name, index, len(stream) - (start + len(symbols))))
            steps = [b - a for a, b in zip(stamps[index][:compared // 5], stamps[index][1:compared // 5])]
            tally.check(all(3 <= step <= 7 for step in steps),
                        "%s segment %d: block stamp steps %s to %s" % (name, index, min(steps or [0]),
                                                                      max(steps or [0])))
            print("logical: %s segment %d begins at logical symbol time %d, %d symbol times after its COM"
                  % (name, index, start, start - before[-1] if before else -1))
            # Stamp minus wire time, in units, per symbol time
            if wire_times is not None:
                for block, stamp in enumerate(stamps[index]):
                    for k in range(5):
                        position = bases[owner] + start + 5 * block + k
                        # Padding past the end of the logical segment has no wire time
                        if position in wire_times and 5 * block + k < compared and \
                                start + 5 * block + k < len(stream):
                            offsets[name].append((wire_times[position], stamp + k - wire_times[position] / 4.0))
    if len(offsets) == 2 and all(offsets.values()):
        budget(tally, offsets, args.stamp_limit_ns)
    elif times:
        tally.check(False, "stamp offsets found on both directions")
    return tally.finish()


def budget(tally, offsets, limit_ns):
    """Largest stamp difference between events on both directions within the same 4 ns"""
    bins = {}
    for name, samples in offsets.items():
        for wire, offset in samples:
            entry = bins.setdefault(int(wire // 1000.0), {}).setdefault(name, [offset, offset])
            entry[0] = min(entry[0], offset)
            entry[1] = max(entry[1], offset)
    worst = 0.0
    worst_at = None
    for key, entry in bins.items():
        if len(entry) != 2:
            continue
        (low_a, high_a), (low_b, high_b) = entry["A"], entry["B"]
        spread = max(high_a - low_b, high_b - low_a) + 1.0
        if spread > worst:
            worst, worst_at = spread, key
    for name, samples in sorted(offsets.items()):
        values = [offset for wire, offset in samples]
        print("logical: %s stamp minus wire time %.2f to %.2f units over %d symbol times"
              % (name, min(values), max(values), len(values)))
    tally.check(worst_at is not None and worst * 4.0 <= limit_ns,
                "stamps of events within 4 ns on both directions at most %.2f units (%.1f ns) apart, "
                "worst in the microsecond from %s us, limit %.1f ns" % (worst, worst * 4.0, worst_at, limit_ns))



SYMBOL_STP, SYMBOL_SDP, SYMBOL_END, SYMBOL_EDB, SYMBOL_COM, SYMBOL_SKP, SYMBOL_IDL, SYMBOL_FTS, SYMBOL_PAD, SYMBOL_EIE = 0x1FB, 0x15C, 0x1FD, 0x1FE, 0x1BC, 0x11C, 0x17C, 0x13C, 0x1F7, 0x1FC
LONGEST_TLP = 1031


def elements(entries):
    """Elements of the specification's parser rules: (kind, stamp, symbol times, block), kind one of
    tlp, dllp, skp, os, idle, junk, and block the number of the block or flush that closes the element"""
    return [(kind, stamp, length, block) for kind, stamp, length, _, block in scan_elements(entries)[1]]


def scan_elements(entries):
    """The symbol times of the block entries as (stamp, lanes, block position, block), with None at each
    link-down and at the end, and the elements as (kind, stamp, symbol times, index of the first symbol
    time, block that closes the element)"""
    sequence = []
    flushes = []
    for number, (kind, stamp, value) in enumerate(entries):
        if kind == "B":
            for k, symbol_time in enumerate(value):
                sequence.append((stamp + k, tuple((symbol_time >> (9 * lane)) & 0x1FF for lane in range(4)), k,
                                 number))
        elif kind == "D":
            sequence.append(None)
            flushes.append(number)
    sequence.append(None)
    flushes.append(len(entries))

    # Number each flush marker by the entry that holds it
    flush_of = {}
    for i, item in enumerate(sequence):
        if item is None:
            flush_of[i] = flushes[len(flush_of)]

    found = []
    i = 0
    while i < len(sequence):
        if sequence[i] is None:
            i += 1
            continue
        stamp, lanes, position, block = sequence[i]
        lane0 = lanes[0]
        if lane0 == SYMBOL_STP:
            j = i + 1
            flushed = False
            while True:
                if sequence[j] is None:
                    flushed = True
                    break
                if sequence[j][1][0] in (SYMBOL_STP, SYMBOL_SDP, SYMBOL_COM):
                    break
                j += 1
                if sequence[j - 1][1][3] in (SYMBOL_END, SYMBOL_EDB) or j - i == LONGEST_TLP:
                    break
            length = j - i
            # A TLP cut by a flush is a TLP record even when it started and ended in one block
            if flushed:
                found.append(("tlp", stamp, length, i, flush_of[j]))
            elif position >= 1 and position + length <= 5:
                found.extend(("junk", stamp + n, 1, i + n, block) for n in range(length))
            else:
                found.append(("tlp", stamp, length, i, sequence[j - 1][3]))
            i = j
        elif lane0 == SYMBOL_SDP:
            if sequence[i + 1] is not None and sequence[i + 1][1][3] == SYMBOL_END:
                found.append(("dllp", stamp, 2, i, sequence[i + 1][3]))
                i += 2
            else:
                found.append(("junk", stamp, 1, i, flush_of[i + 1] if sequence[i + 1] is None else block))
                i += 1
        elif lane0 == SYMBOL_COM:
            following = sequence[i + 1]
            if following is None:
                found.append(("junk", stamp, 1, i, flush_of[i + 1]))
                i += 1
                continue
            second = following[1][0]
            if second == SYMBOL_SKP:
                j = i + 1
                while sequence[j] is not None and sequence[j][1][0] == SYMBOL_SKP and j - i <= 5:
                    j += 1
                found.append(("skp", stamp, j - i, i, sequence[j - 1][3]))
                i = j
                continue
            if second in (SYMBOL_IDL, SYMBOL_FTS):
                length = 4
            elif second == SYMBOL_EIE or not (second & 0x100) or second == SYMBOL_PAD:
                length = 16
            else:
                length = 4
            whole = all(sequence[i + n] is not None for n in range(length)) if i + length <= len(sequence) else False
            if whole:
                found.append(("os", stamp, length, i, sequence[i + length - 1][3]))
                i += length
            else:
                # A partial set becomes junk at the flush
                n = 0
                while sequence[i + n] is not None:
                    n += 1
                found.extend(("junk", stamp + m, 1, i + m, flush_of[i + n]) for m in range(n))
                i += n
        elif lanes == (0, 0, 0, 0):
            found.append(("idle", stamp, 1, i, block))
            i += 1
        else:
            found.append(("junk", stamp, 1, i, block))
            i += 1
    return sequence, found


COUNTER_NAMES = ["TLPS", "DLLPS", "ORDERED_SETS", "SKP_SETS", "SYMBOL_TIMES", "LCRC_ERRORS", "DLLP_CRC_ERRORS",
                 "FRAMING_ERRORS", "DROPPED_PACKETS", "DROPPED_SYMBOLS", "GAP_RECORDS", "LINK_DOWN_EVENTS"]
LOG_LIMIT = 16


def window_of(records):
    starts = [record for record in records if len(record) >= 3 and kind_of(record) == START]
    ends = [record for record in records if len(record) >= 3 and kind_of(record) == END and record[0] != 0]
    if len(starts) != 1 or len(ends) != 1:
        return None
    return stamp_of(starts[0]), stamp_of(ends[0])


# Blocks are keyed by entry number, a flush by the number of its link-down line, and a link-down record by
# that number and 1, because it is logged after the flush
def block_order(block):
    return block if isinstance(block, tuple) else (block, 0)


def down_block(entries, stamp):
    """The link-down line whose record has this stamp: the first one followed by a block stamped above it"""
    for number, (kind, _, _) in enumerate(entries):
        if kind != "D":
            continue
        following = [entry[1] for entry in entries[number + 1:] if entry[0] == "B"][:1]
        if not following or following[0] > stamp:
            return (number, 1)
    return None


def first_dropped_records(written, ours):
    """The model's record at the place of each gap record in the trace, which is the gap's first drop, and the
    model's record after it"""
    dropped = []
    j = 0
    for i, record in enumerate(written):
        if kind_of(record) == GAP:
            dropped.append((ours[j] if j < len(ours) else None, ours[j + 1] if j + 1 < len(ours) else None))
            following = next((item for item in written[i + 1:] if kind_of(item) != GAP), None)
            while j < len(ours) and ours[j] != following:
                j += 1
        elif j < len(ours) and ours[j] == record:
            j += 1
    return dropped


def element_index(scanned):
    by_stamp = {}
    for item in scanned:
        by_stamp.setdefault(item[1], []).append(item)
    return by_stamp, {item[3]: item for item in scanned}


def drop_block(entries, sequence, scanned, records, index=None):
    """The block or flush in which a record closes: a TLP or a DLLP with a CRC error at its own last symbol
    time, a run at RUN_LIMIT at its last symbol time, and any other run at the next deciding symbol time (the
    first symbol time of an idle, junk, TLP or SKP symbol time or of a DLLP with a CRC error, the last of any
    other DLLP or set) or at the flush"""
    record, after = records
    if record is None:
        return None
    if index is None:
        index = element_index(scanned)
    by_stamp, by_position = index
    kind = kind_of(record)
    wanted = ("idle", "junk", "skp") if kind == 4 else ({1: "tlp", 2: "dllp", 3: "os"}.get(kind),)
    first = next((item for item in by_stamp.get(stamp_of(record), []) if item[0] in wanted), None)
    if first is None:
        return None
    if kind == 1 or (kind == 2 and record[0] & 0x8000):
        return first[4]
    count = (record[2] >> 16) & 0x1FFF
    covered = count if kind == 4 else count * first[2]
    end = first[3] + covered
    if end > len(sequence):
        return None
    if covered >= RUN_LIMIT:
        return sequence[end - 1][3]

    # Number a flush by its link-down line, or by the end of the entries for the last one
    if end == len(sequence) or sequence[end] is None:
        flushes = [number for number, entry in enumerate(entries) if entry[0] == "D"] + [len(entries)]
        return flushes[sum(1 for item in sequence[:end] if item is None)]
    following = by_position.get(end)
    if following is None:
        return None
    bad_dllp = (following[0] == "dllp" and after is not None and kind_of(after) == 2 and after[0] & 0x8000
                and stamp_of(after) == following[1])
    if following[0] in ("dllp", "os") and not bad_dllp:
        return following[4]
    return sequence[end][3]


# Compare the counters and error logs read over USB with the figures of the model and the blocks
def counters(args):
    tally = Tally("counters")
    trace = read_records(args.trace)
    model = read_records(args.model)
    window = window_of(trace)
    tally.check(window is not None, "capture window taken from the trace")
    if window is None:
        return tally.finish()
    t0, t1 = window
    registers = {}
    logs = {"A": [], "B": []}
    levels = {}
    ideal = []
    with open(args.registers) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) == 3 and fields[1] == "level":
                    levels[fields[0]] = int(fields[2])
                elif len(fields) == 6 and fields[1] == "log":
                    logs[fields[0]].append((int(fields[4], 16), int(fields[3], 16), int(fields[5])))
                elif len(fields) == 3:
                    registers[(fields[0], int(fields[1]))] = int(fields[2])
                else:
                    raise ValueError
            except (ValueError, KeyError):
                sys.exit("top_check: %s line %d not understood" % (args.registers, number))
    for direction, name, block_path in ((0, "A", args.blocks_a), (1, "B", args.blocks_b)):
        block_entries = read_blocks(block_path)
        sequence, scanned = scan_elements(block_entries)
        found = [(kind, stamp, length, block) for kind, stamp, length, _, block in scanned if t0 <= stamp < t1]
        ours = [record for record in model if record[0] != 0 and (record[0] >> 27) & 1 == direction
                and kind_of(record) not in (START, END)]
        written = [record for record in trace if record[0] != 0 and (record[0] >> 27) & 1 == direction
                   and kind_of(record) not in (START, END)]
        tlps = [record for record in ours if kind_of(record) == 1]
        dllps = [record for record in ours if kind_of(record) == 2]
        gaps = [record for record in written if kind_of(record) == GAP]
        downs = [record for record in written if kind_of(record) == 9]
        junk = [item for item in found if item[0] == "junk"]
        count = lambda record: (record[2] >> 16) & 0x1FFF
        # Count DLLPs and sets one by one, because a run stamped before T1 can reach past it
        expected = [
            len(tlps),
            sum(1 for item in found if item[0] == "dllp"),
            sum(1 for item in found if item[0] == "os"),
            sum(1 for item in found if item[0] == "skp"),
            0,
            sum(1 for record in tlps if record[0] & 0x8000),
            sum(count(record) for record in dllps if record[0] & 0x8000),
            sum(1 for record in tlps if record[0] & 0x2000) + len(junk),
            sum(record[3] for record in gaps),
            sum(record[4] for record in gaps),
            len(gaps),
            len(downs),
        ]
        # Symbol times count every one that reached the parser inside the window
        expected[4] = sum(1 for kind, stamp, value in read_blocks(block_path) if kind == "B"
                          for k in range(5) if t0 <= stamp + k < t1)
        for offset, figure in enumerate(expected):
            ideal.append("%s %d %d" % (name, offset, figure % (1 << 32)))
            value = registers.get((name, offset))
            tally.check(value == figure % (1 << 32), "%s %s reads %s, the model's figure is %d"
                        % (name, COUNTER_NAMES[offset], value, figure))

        # Place every error in the block or flush that closes it, each link-down record in a block of its own
        # just after its flush, and a gap's first drop in the block that closes the first dropped record
        closing = {(item[0], item[1]): item[3] for item in found if item[0] in ("tlp", "dllp")}
        events = []
        for record in tlps:
            code = 4 if record[0] & 0x1000 else 3 if record[0] & 0x2000 else 1 if record[0] & 0x8000 else 0
            if code:
                events.append((closing.get(("tlp", stamp_of(record))), stamp_of(record), code))
        events += [(closing.get(("dllp", stamp_of(record))), stamp_of(record), 2) for record in dllps
                   if record[0] & 0x8000]
        events += [(item[3], item[1], 3) for item in junk]
        events += [(down_block(block_entries, stamp_of(record)), stamp_of(record), 5) for record in downs]
        first_dropped = first_dropped_records(written, ours)
        index = element_index(scanned)
        events += [(drop_block(block_entries, sequence, scanned, pair, index), stamp_of(gap), 6)
                   for gap, pair in zip(gaps, first_dropped)]
        placed = [event for event in events if event[0] is not None]
        tally.check(len(placed) == len(events), "%s every TLP and DLLP error placed in its closing block, %d of %d"
                    % (name, len(placed), len(events)))

        # One log entry per block, its first error in symbol-time order and the block's error count. The log
        # keeps the entries written first, so blocks are taken in the order the compressor sees them.
        blocks = {}
        for block, stamp, code in placed:
            blocks.setdefault(block, []).append((stamp, code == 6, code))
        written_log = [(min(blocks[block])[0], min(blocks[block])[2], min(len(blocks[block]), 15))
                       for block in sorted(blocks, key=block_order)]
        kept = sorted(written_log[:LOG_LIMIT])
        ideal.append("%s level %d" % (name, len(kept)))
        ideal += ["%s log %d %02x %012x %d" % (name, i, code, stamp, number)
                  for i, (stamp, code, number) in enumerate(kept)]
        tally.check(levels.get(name) == len(kept), "%s ERROR_LOG_LEVEL %s, %d errors in %d blocks in the window, %d kept"
                    % (name, levels.get(name), len(events), len(written_log), len(kept)))
        read = sorted(logs[name])
        tally.check(read == kept, "%s error log entries match the model's first %d blocks with errors%s"
                    % (name, len(kept), "" if read == kept else
                       ": read %s, expected %s" % (" ".join("%x:%d:%d" % entry for entry in read[:6]),
                                                   " ".join("%x:%d:%d" % entry for entry in kept[:6]))))
    if args.write_expected:
        with open(args.write_expected, "w") as out:
            out.write("\n".join(ideal) + "\n")
        print("counters: expected register file written to %s" % args.write_expected)
    return tally.finish()


# Summarize the trace and check what the case expects of it
def figures(args):
    tally = Tally("figures")
    records = read_records(args.trace)
    counts = {}
    gap_records = [0, 0]
    dropped_packets = [0, 0]
    dropped_symbols = [0, 0]
    end = None
    words = 0
    words_to_end = 0
    for position, record in enumerate(records):
        words += len(record)
        kind = kind_of(record)
        if record[0] == 0:
            continue
        direction = (record[0] >> 27) & 1
        if kind == END:
            end = record
            words_to_end = words
            continue
        counts[kind] = counts.get(kind, 0) + 1
        if kind == GAP and len(record) >= 5:
            gap_records[direction] += 1
            dropped_packets[direction] += record[3]
            dropped_symbols[direction] += record[4]
    summary = ", ".join("%s %d" % (RECORD_NAMES.get(kind, str(kind)), count) for kind, count in sorted(counts.items()))
    print("figures: %d records (%s), %d words" % (sum(counts.values()) + (end is not None), summary, words))
    print("figures: gap records A %d B %d, dropped packets A %d B %d, dropped symbol times A %d B %d"
          % (gap_records[0], gap_records[1], dropped_packets[0], dropped_packets[1],
             dropped_symbols[0], dropped_symbols[1]))
    tally.check(end is not None and len(end) == 5, "capture end record present")
    if end is None:
        return tally.finish()
    full = end[0] & 1
    print("figures: end record info %04x, trace full %d, stopped by host %d, drop counts A %d B %d"
          % (end[0] & 0xFFFF, full, (end[0] >> 1) & 1, end[3], end[4]))

    present = kinds_present(records)
    print("figures: kinds present: %s" % " ".join(sorted(present)))
    for wanted in [name for name in (args.expect_kinds or "").split(",") if name]:
        tally.check(wanted in present, "record kind or flag %s in the trace" % wanted)
    for direction in (0, 1):
        mine = [record for record in records if record[0] != 0 and (record[0] >> 27) & 1 == direction
                and kind_of(record) not in (START, END)]
        # Rate over the traffic, from the first to the last TLP or DLLP record, training left out
        packets = [i for i, record in enumerate(mine) if kind_of(record) in (1, 2)]
        if len(packets) > 1 and stamp_of(mine[packets[-1]]) > stamp_of(mine[packets[0]]):
            span = (stamp_of(mine[packets[-1]]) - stamp_of(mine[packets[0]])) * 4.0e-9
            count = packets[-1] - packets[0] + 1
            print("figures: %s %d records over %.3f us of traffic, %.2f M records/s"
                  % ("AB"[direction], count, span * 1e6, count / span / 1e6))
    if args.expect_max_tlp:
        # 1,024 payload words and ECRC behind a 4-word or 3-word header, the ECRC cut off at 4,096 bytes
        for direction in (0, 1):
            for header in (4, 3):
                true_length = header + 1024 + 1
                largest = [record for record in records if record[0] != 0 and kind_of(record) == 1
                           and (record[0] >> 27) & 1 == direction and record[0] & 0x7FF == true_length]
                if largest or header == 3:
                    break
            tally.check(bool(largest) and all(len(record) == 3 + true_length - 1 and record[0] & 0x0800
                                              for record in largest),
                        "%s: %d TLP records of %d body words (%d-word header), each kept as %d words with the "
                        "truncated flag" % ("AB"[direction], len(largest), true_length, header, true_length - 1))
    if args.expect_edges:
        window = window_of(records)
        if window is None:
            tally.check(False, "capture window for the edge checks")
        else:
            t0, t1 = window
            found = elements(read_blocks(args.blocks_a))
            spanning = [item for item in found if item[0] == "tlp" and item[1] < t0 < item[1] + item[2]]
            stamps_a = set(stamp_of(record) for record in records if record[0] != 0 and not (record[0] >> 27) & 1)
            tally.check(len(spanning) == 1 and spanning[0][1] not in stamps_a,
                        "A TLP from %s across T0 %x is not in the trace"
                        % ("%x" % spanning[0][1] if spanning else "none", t0))
            late = [record for record in records if record[0] != 0 and kind_of(record) == 1
                    and stamp_of(record) < t1 < stamp_of(record) + (record[0] & 0x7FF) + 2]
            tally.check(len(late) >= 1, "%d TLP records stamped before T1 %x that run past it" % (len(late), t1))
    if args.expect_watermark_edges:
        watermark_edges(tally, records, args.blocks_a, args.expect_watermark_edges)
    if args.expect_fc_init:
        fc_init_runs(tally, records, args.blocks_a, args.expect_fc_init)
    if args.expect_cut_end:
        for direction, path in ((0, args.blocks_a), (1, args.blocks_b)):
            cut_at_block_end(tally, records, path, direction, args.expect_cut_end)
    if args.expect_densest:
        densest_blocks(tally, records, args.blocks_a, args.expect_densest)
    if args.expect_flaps:
        link_flaps(tally, records, args.expect_flaps)
    if args.expect_pad_ts1:
        pad_ts1_runs(tally, records, args.blocks_a, args.expect_pad_ts1)
    if args.expect_flush_junk:
        direction, sent = args.expect_flush_junk.split(":")
        flush_junk(tally, records, args.registers, args.blocks_a if direction == "A" else args.blocks_b, "AB".index(direction),
                   int(sent))
    if args.expect_gaps:
        tally.check(gap_records[0] > 0 and gap_records[1] > 0, "gap records on both directions")
    if args.expect_no_gaps:
        tally.check(sum(gap_records) == 0, "no gap records")
    if args.expect_gaps_on:
        wanted = args.expect_gaps_on
        tally.check(gap_records[0 if wanted == "A" else 1] > 0 and gap_records[1 if wanted == "A" else 0] == 0,
                    "gap records on %s alone (A %d, B %d)" % (wanted, gap_records[0], gap_records[1]))
    if args.expect_link_down:
        tally.check(counts.get(9, 0) >= 1 and counts.get(10, 0) >= 1, "link-down and link-up records in the trace")
    if args.expect_full:
        tally.check(full == 1, "end record has the trace full bit")
        # Every drop of the capture, the final ones included, must be in a gap record
        tally.check(dropped_packets[0] == end[3] and dropped_packets[1] == end[4],
                    "gap records carry the end record's drop counts (A %d of %d, B %d of %d)"
                    % (dropped_packets[0], end[3], dropped_packets[1], end[4]))
        if args.trace_length is not None:
            tally.check(words_to_end == args.trace_length,
                        "records through the end record fill %d words, TRACE_LENGTH %d"
                        % (words_to_end, args.trace_length))
    else:
        tally.check(full == 0, "end record has no trace full bit")
    return tally.finish()


def direction_records(records, direction):
    return [record for record in records if record[0] != 0 and (record[0] >> 27) & 1 == direction
            and kind_of(record) not in (START, END)]


def block_stamp(sequence, index):
    """Stamp of the block that holds a symbol time"""
    stamp, _, position, _ = sequence[index]
    return stamp - position


# A closes a TLP and idles 8 or more symbol times, and A's DLLP starts at symbol time 4 right after a TLP
# that closes at 3, while B has a record stamped s + 3 to s + 5, s being the stamp of A's block
def watermark_edges(tally, records, blocks_a, least):
    sequence, found = scan_elements(read_blocks(blocks_a))
    stamps_b = sorted(stamp_of(record) for record in direction_records(records, 1))
    window = window_of(records)
    t0, t1 = window if window else (0, 0)

    def b_near(stamp):
        first = bisect.bisect_left(stamps_b, stamp + 3)
        return first < len(stamps_b) and stamps_b[first] <= stamp + 5

    stretch = [[0, 0] for _ in range(5)]
    dllp_after = [0, 0]
    for n, (kind, stamp, length, index, _) in enumerate(found):
        if kind != "tlp" or not t0 <= stamp < t1:
            continue
        last = index + length - 1
        position, block = sequence[last][2], block_stamp(sequence, last)
        idle = 0
        while n + 1 + idle < len(found) and found[n + 1 + idle][0] == "idle":
            idle += 1
        if idle >= 8:
            stretch[position][0] += 1
            stretch[position][1] += b_near(block)
        following = found[n + 1] if n + 1 < len(found) else None
        if position == 3 and following and following[0] == "dllp" and following[3] == last + 1:
            dllp_after[0] += 1
            dllp_after[1] += b_near(block)
    for position in range(5):
        tally.check(stretch[position][1] >= least,
                    "A TLP closing at symbol time %d then 8 or more idle symbol times: %d, %d with a B record "
                    "at s + 3 to s + 5, at least %d" % (position, stretch[position][0], stretch[position][1], least))
    tally.check(dllp_after[1] >= least,
                "A DLLP at symbol time 4 right after a TLP closing at 3: %d, %d with a B record at s + 3 to s + 5, "
                "at least %d" % (dllp_after[0], dllp_after[1], least))


INITFC1_WORDS = (0x40 << 24 | 32 << 14 | 256, 0x50 << 24 | 32 << 14, 0x60 << 24)
RUN_LIMIT = 1024


# Every A DLLP record holds the three InitFC1 DLLPs in rotation and ends at RUN_LIMIT or at a SKP set
def fc_init_runs(tally, records, blocks_a, least):
    sequence, found = scan_elements(read_blocks(blocks_a))
    index_of = {entry[0]: i for i, entry in enumerate(sequence) if entry is not None}
    skp_at = set(item[3] for item in found if item[0] == "skp")
    mine = direction_records(records, 0)
    dllps = [i for i, record in enumerate(mine) if kind_of(record) == 2]
    if len(dllps) < 2:
        tally.check(False, "A has DLLP records (%d)" % len(dllps))
        return
    first, last = dllps[0], dllps[-1]
    others = [record for record in mine[first:last + 1] if kind_of(record) != 2]
    tally.check(not others, "no other A record among the DLLP records (%d others)" % len(others))
    rotations = [INITFC1_WORDS[k:] + INITFC1_WORDS[:k] for k in range(3)]
    bad_pattern = [record for record in mine[first:last + 1] if kind_of(record) == 2 and
                   (record[0] & 0x8003 != 3 or tuple(record[3:6]) not in rotations)]
    tally.check(not bad_pattern, "every A DLLP record holds InitFC1-P, -NP and -Cpl in rotation, good CRC "
                "(%d do not)" % len(bad_pattern))
    at_limit = at_skp = wrong = 0
    for here, there in zip(dllps, dllps[1:]):
        record, following = mine[here], mine[there]
        count = (record[2] >> 16) & 0x1FFF
        start, after = index_of.get(stamp_of(record)), index_of.get(stamp_of(following))
        if start is None or after is None:
            wrong += 1
            continue
        end = start + 2 * count
        if after == end and count == RUN_LIMIT // 2:
            at_limit += 1
        elif end in skp_at and count <= RUN_LIMIT // 2:
            at_skp += 1
        else:
            wrong += 1
            if wrong <= 3:
                print("figures: A DLLP record at %012x covers %d DLLPs and the next starts %d symbol times later"
                      % (stamp_of(record), count, after - start))
    span = index_of.get(stamp_of(mine[last]), 0) - index_of.get(stamp_of(mine[first]), 0)
    print("figures: A %d DLLP records over %d symbol times, %.2f per RUN_LIMIT, %d closed at RUN_LIMIT and %d at "
          "a SKP set" % (len(dllps), span, len(dllps) * RUN_LIMIT / max(span, 1), at_limit, at_skp))
    tally.check(wrong == 0, "every A DLLP record ends at RUN_LIMIT or at a SKP set (%d do not)" % wrong)
    tally.check(at_limit >= least, "%d A DLLP records closed at RUN_LIMIT, at least %d" % (at_limit, least))


# A minimum TLP from symbol time 0 whose END is a data byte, cut by the next block's STP
def cut_at_block_end(tally, records, path, direction, least):
    if not path:
        tally.check(False, "%s block file given" % "AB"[direction])
        return
    sequence, found = scan_elements(read_blocks(path))
    window = window_of(records)
    t0, t1 = window if window else (0, 0)
    cut_stamps = set(stamp_of(record) for record in direction_records(records, direction)
                     if kind_of(record) == 1 and (record[2] >> 28) & 1)
    offered = kept = 0
    for n, (kind, stamp, length, index, _) in enumerate(found[:-1]):
        following = found[n + 1]
        if (kind == "tlp" and length == 5 and sequence[index][2] == 0 and t0 <= stamp < t1
                and sequence[index + 4][1][3] not in (SYMBOL_END, SYMBOL_EDB)
                and following[0] == "tlp" and following[3] == index + 5):
            offered += 1
            kept += stamp in cut_stamps
    tally.check(kept >= least and kept == offered,
                "%s TLPs from symbol time 0 with END replaced, cut by the next block's STP: %d in the window, "
                "%d in the trace as cut TLP records, at least %d" % ("AB"[direction], offered, kept, least))


# Blocks of the densest stream in phase: a TLP of one symbol time at symbol time 0
def densest_blocks(tally, records, blocks_a, least):
    sequence, found = scan_elements(read_blocks(blocks_a))
    window = window_of(records)
    t0, t1 = window if window else (0, 0)
    stubs = [item for item in found if item[0] == "tlp" and item[2] == 1 and sequence[item[3]][2] == 0
             and t0 <= item[1] < t1]
    kept = sum(1 for record in direction_records(records, 0) if kind_of(record) == 1 and record[0] & 0x7FF == 0)
    offered = sum(1 for item in found if item[0] in ("tlp", "dllp") and t0 <= item[1] < t1)
    print("figures: A offered %d TLPs and DLLPs in the window, %d TLPs of one symbol time at symbol time 0, "
          "%d of them in the trace" % (offered, len(stubs), kept))
    tally.check(len(stubs) >= least, "%d blocks of the densest stream in phase, at least %d" % (len(stubs), least))


# A's link records alternate, with at least the given number of link-downs each followed by its link-up,
# and B has no link-down
def link_flaps(tally, records, least):
    kinds = [kind_of(record) for record in direction_records(records, 0) if kind_of(record) in (9, 10)]
    downs_b = [record for record in direction_records(records, 1) if kind_of(record) == 9]
    alternate = all(here != there for here, there in zip(kinds, kinds[1:]))
    flaps = sum(1 for here, there in zip(kinds, kinds[1:]) if (here, there) == (9, 10))
    tally.check(alternate and flaps >= least and not downs_b,
                "A link records alternate (%s), %d link-downs followed by a link-up, at least %d, B %d link-downs"
                % ("".join("DU"[kind - 9] for kind in kinds), flaps, least, len(downs_b)))


PAD_TS1_WORDS = [0xBCF7F720, 0x02004A4A, 0x4A4A4A4A, 0x4A4A4A4A, 0x0000E000]


# Every A set with PAD link and lane numbers is a TS1 record with the content as sent, and back-to-back sets
# share one record up to RUN_LIMIT. The runs are found from the COM and PAD symbols of the blocks, which
# the descrambler never changes, so a wrong descrambler cannot move the expectation with the trace.
def pad_ts1_runs(tally, records, blocks_a, least):
    if not blocks_a:
        tally.check(False, "A block file given")
        return
    sequence, _ = scan_elements(read_blocks(blocks_a))
    window = window_of(records)
    t0, t1 = window if window else (0, 0)
    starts = [n for n, item in enumerate(sequence[:-2]) if item is not None and item[1][0] == SYMBOL_COM
              and sequence[n + 1] is not None and sequence[n + 1][1][0] == SYMBOL_PAD
              and sequence[n + 2] is not None and sequence[n + 2][1][0] == SYMBOL_PAD]
    runs = []
    for n in starts:
        if runs and n == runs[-1][0] + 16 * runs[-1][1] and 16 * runs[-1][1] < RUN_LIMIT \
                and None not in sequence[runs[-1][0]:n]:
            runs[-1][1] += 1
        else:
            runs.append([n, 1])
    expected = [(sequence[n][0], count) for n, count in runs if t0 <= sequence[n][0] < t1]

    # Take A's ordered-set records whose symbol 1 is PAD
    mine = [record for record in direction_records(records, 0) if kind_of(record) == 3 and len(record) == 8
            and (record[3] >> 16) & 0xFF == 0xF7 and record[7] & 0x4000]
    wrong = [record for record in mine if record[0] & 0xF != 1 or record[3:8] != PAD_TS1_WORDS]
    for record in wrong[:2]:
        print("figures: A set at %012x kind %d, symbols %s, K flags %04x" % (
            stamp_of(record), record[0] & 0xF, " ".join("%08x" % word for word in record[3:7]), record[7] & 0xFFFF))
    tally.check(mine and not wrong, "A sets with PAD link and lane numbers recorded as TS1, symbols bc f7 f7 20 02 00 "
                "and ten 4a, K flags e000: %d records, %d other" % (len(mine), len(wrong)))
    found = [(stamp_of(record), (record[2] >> 16) & 0x1FFF) for record in mine]
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    print("figures: A %d PAD TS1 sets in the window in %d runs, %d records in the trace covering %d sets"
          % (sum(count for _, count in expected), len(expected), len(found), sum(count for _, count in found)))
    tally.check(not missing and not extra and len(expected) >= least,
                "A back-to-back PAD TS1 sets counted in one record each run: %d runs expected, at least %d%s"
                % (len(expected), least, "" if not missing and not extra else ", missing %s, unexpected %s" % (
                    " ".join("%x:%d" % item for item in missing[:3]), " ".join("%x:%d" % item for item in extra[:3]))))


# The junk symbol times of the element that a flush cuts: FRAMING_ERRORS counts each one and the flush logs
# them as one code-3 entry with the COM's stamp and their count, just ahead of the link-down's entry. The
# junk of a partial set at each link-up, before the first COM, is counted apart.
def flush_junk(tally, records, registers_path, blocks_path, direction, sent):
    name = "AB"[direction]
    if not registers_path or not blocks_path:
        tally.check(False, "%s registers and block file given" % name)
        return
    entries = read_blocks(blocks_path)
    sequence, found = scan_elements(entries)
    downs = set(number for number, entry in enumerate(entries) if entry[0] == "D")
    cut = [item for item in found if item[0] == "junk" and item[4] in downs]
    if not cut:
        tally.check(False, "%s has junk symbol times cut by a flush" % name)
        return
    flush = cut[0][4]
    junk = [item for item in cut if item[4] == flush]
    padding = len(junk) - sent
    print("figures: %s flush cuts an element at %012x: %d symbol times sent and %d of padding"
          % (name, junk[0][1], sent, padding))
    tally.check(0 <= padding <= 4 and all(sequence[item[3]][1] == (0, 0, 0, 0) for item in junk[sent:]),
                "%s element cut by the flush is %d symbol times as sent, and the rest logical idle (%d)"
                % (name, sent, padding))
    counters, log = {}, []
    with open(registers_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == name and fields[1] == "log":
                log.append((int(fields[3], 16), int(fields[4], 16), int(fields[5])))
            elif len(fields) == 3 and fields[0] == name and fields[1].isdigit():
                counters[int(fields[1])] = int(fields[2])
    window = window_of(records)
    t0, t1 = window if window else (0, 0)
    others = sum(1 for item in found if item[0] == "junk" and item not in junk and t0 <= item[1] < t1)
    tally.check(window is not None and counters.get(7) == others + len(junk),
                "%s FRAMING_ERRORS reads %s, %d junk symbol times elsewhere in the window and one for each of the "
                "%d at the flush" % (name, counters.get(7), others, len(junk)))
    wanted = (3, junk[0][1], min(len(junk), 15))
    place = log.index(wanted) if wanted in log else None
    tally.check(place is not None and place + 1 < len(log) and log[place + 1][0] == 5,
                "%s error log holds code 3 at %012x with count %d just ahead of the link-down's code 5 entry "
                "(log %s)" % (name, wanted[1], wanted[2], " ".join("%x:%012x:%d" % entry for entry in log[:6])))


def kinds_present(records):
    """Names of the record kinds and flags in a trace"""
    present = set()
    for record in records:
        if record[0] == 0 or len(record) < 3:
            continue
        kind, info, aux = kind_of(record), record[0] & 0xFFFF, (record[2] >> 16) & 0x1FFF
        if kind == 1:
            present.add("tlp")
            for bit, name in ((15, "lcrc"), (14, "nullified"), (13, "framing"), (12, "oversize"), (11, "truncated")):
                if info >> bit & 1:
                    present.add("tlp-" + name)
            if aux >> 12 & 1:
                present.add("tlp-cut")
        elif kind == 2:
            present.add("dllp")
            present.add("dllp-n%d" % (info & 3))
            if info >> 15 & 1:
                present.add("dllp-crc")
        elif kind == 3:
            names = {1: "ts1", 2: "ts2", 3: "eios", 4: "fts", 5: "eieos", 6: "unknown"}
            name = names.get(info & 0xF, "bad")
            if name == "unknown":
                name += "16" if len(record) == 8 else "4"
            elif len(record) == 8:
                name += "-long"
            present.add("os-" + name)
        elif kind == 4:
            present.add("idle")
            if info & 0x7FFF:
                present.add("idle-skp")
            if info >> 15 & 1:
                present.add("idle-junk")
        elif kind == GAP:
            present.add("gap")
        elif kind == 9:
            present.add("down")
            for bit, name in ((0, "pll"), (1, "clock"), (2, "pattern"), (3, "reset"), (4, "lock")):
                if info >> bit & 1:
                    present.add("down-" + name)
        elif kind == 10:
            present.add("up")
        elif kind == START:
            present.add("start")
        elif kind == END:
            present.add("end")
            if info & 1:
                present.add("end-full")
            if info & 2:
                present.add("end-host")
    return present


# Stop a direction's clock in the middle of a TLP, or with a fraction of "unknown" put in
# as many unknown ordered sets as the length gives, so the coverage run takes the same case field
def cut(args):
    if args.fraction == "unknown":
        args.count = args.length
        args.after = 50000
        return unknown_set(args)
    args.fraction = float(args.fraction)
    with open(args.logical) as handle:
        logical_lines = handle.readlines()
    with open(args.wire) as handle:
        wire_lines = handle.readlines()
    data = [i for i, line in enumerate(logical_lines) if line.strip() and not line.startswith("#")]
    wire_data = [i for i, line in enumerate(wire_lines) if line.strip() and not line.startswith("#")]
    if len(data) != len(wire_data) or any(logical_lines[i].startswith("down") for i in data):
        sys.exit("top_check: cut needs a wire stream without lane skew or link-downs")
    place = None
    for position in range(int(len(data) * args.fraction), len(data) - 16):
        fields = logical_lines[data[position]].split()
        if fields[0] != "1fb":
            continue
        following = [logical_lines[data[position + k]].split() for k in range(1, 10)]
        if all(lanes[3] not in ("1fd", "1fe") for lanes in following):
            place = position + 4
            break
    if place is None:
        sys.exit("top_check: no TLP of ten symbol times after the cut point")
    insert = ["down %x\n" % args.length, "up\n"]
    logical_lines[data[place]:data[place]] = insert
    wire_lines[wire_data[place]:wire_data[place]] = insert
    with open(args.logical, "w") as handle:
        handle.writelines(logical_lines)
    with open(args.wire, "w") as handle:
        handle.writelines(wire_lines)
    print("cut: clock stopped at symbol time %d, four symbol times into a TLP, for %d symbol times"
          % (place, args.length))
    return 0


# Put unknown 4-symbol-time ordered sets into idle stretches, each just ahead of a SKP ordered set
# whose COM resets the scrambler, so the symbols after it descramble as before
def unknown_set(args):
    with open(args.logical) as handle:
        logical_lines = handle.readlines()
    with open(args.wire) as handle:
        wire_lines = handle.readlines()
    if logical_lines != wire_lines and len(logical_lines) != len(wire_lines):
        sys.exit("top_check: unknown-set needs a wire stream without lane skew")
    com = "1bc 1bc 1bc 1bc\n"
    idle = "000 000 000 000\n"
    places = [i for i in range(args.after, len(logical_lines) - 1)
              if logical_lines[i] == com and logical_lines[i + 1].startswith("11c")
              and logical_lines[i - 1] == idle and wire_lines[i] == com]
    chosen = places[:args.count]
    if len(chosen) < args.count:
        sys.exit("top_check: only %d places for an unknown ordered set" % len(chosen))
    inserted = [com] + ["19c 19c 19c 19c\n"] * 3
    for place in reversed(chosen):
        logical_lines[place:place] = inserted
        wire_lines[place:place] = inserted
    with open(args.logical, "w") as handle:
        handle.writelines(logical_lines)
    with open(args.wire, "w") as handle:
        handle.writelines(wire_lines)
    print("unknown-set: %d unknown ordered sets of 4 symbol times put in at lines %s"
          % (len(chosen), " ".join(str(place) for place in chosen)))
    return 0


# Make bad copies of a record file and a block file for the checker self-test
def corrupt(args):
    with open(args.records) as handle:
        lines = handle.read().split("\n")
    fields = lines[3].split()
    fields[1] = "%08x" % (int(fields[1], 16) + 1)
    lines[3] = " ".join(fields)
    with open(args.bad_records, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.blocks) as handle:
        lines = handle.read().split("\n")
    blocks = [i for i, line in enumerate(lines) if line.startswith("B ")]
    fields = lines[blocks[49]].split()
    fields[2] = "%09x" % (int(fields[2], 16) ^ 1)
    lines[blocks[49]] = " ".join(fields)
    with open(args.bad_blocks, "w") as handle:
        handle.write("\n".join(lines))
    print("corrupt: fourth record stamp plus one, block 50 symbol time 0 bit 0 flipped")
    return 0


# Spoil one input of a case's own check, so the runner can show that the check fails on it
def spoil(args):
    records = read_records(args.trace)
    kept = []
    done = 0
    if args.what == "blocks":
        # Turn every STP on lane 0 into a PAD, so no TLP is left in the block file
        with open(args.blocks) as handle, open(args.out_blocks, "w") as out:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "B" and len(fields) == 7:
                    for k in range(2, 7):
                        value = int(fields[k], 16)
                        if value & 0x1FF == SYMBOL_STP:
                            fields[k] = "%09x" % (value & ~0x1FF | SYMBOL_PAD)
                            done += 1
                    line = " ".join(fields) + "\n"
                out.write(line)
        kept = records
    for record in records if args.what != "blocks" else []:
        direction = (record[0] >> 27) & 1 if record[0] else None
        kind = kind_of(record)
        if args.what == "no-b" and direction == 1 and kind not in (START, END):
            done += 1
            continue
        if args.what == "dllp-word" and not done and direction == 0 and kind == 2 and len(record) >= 4:
            record = record[:3] + [record[3] ^ 1] + record[4:]
            done += 1
        if args.what == "drop-cut" and direction == 0 and kind == 1 and (record[2] >> 28) & 1:
            done += 1
            continue
        kept.append(record)
    if args.what == "os-kind":
        # Record every A set with a PAD link number as an unknown set
        for i, record in enumerate(kept):
            if record[0] and not (record[0] >> 27) & 1 and kind_of(record) == 3 and len(record) == 8 \
                    and (record[3] >> 16) & 0xFF == 0xF7:
                kept[i] = [record[0] & ~0xF | 6] + record[1:]
                done += 1
    if args.what == "flush-entry":
        # Take the log entries of junk out of B's error log, keeping the link-down entries
        with open(args.registers) as handle, open(args.out_registers, "w") as out:
            for line in handle:
                fields = line.split()
                if len(fields) == 6 and fields[0] == "B" and fields[1] == "log" and int(fields[3], 16) == 3:
                    done += 1
                    continue
                out.write(line)
    if args.what == "drop-up":
        ups = [i for i, record in enumerate(kept) if record[0] and not (record[0] >> 27) & 1 and kind_of(record) == 10]
        if ups:
            del kept[ups[-1]]
            done = 1
    with open(args.out, "w") as out:
        for record in kept:
            out.write(" ".join("%08x" % word for word in record) + "\n")
    print("spoil: %s, %d changes" % (args.what, done))
    return 0 if done else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--blocks-a", required=True)
    command.add_argument("--blocks-b", required=True)
    command.add_argument("--model-a", required=True)
    command.add_argument("--model-b", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--window", required=True)

    command = commands.add_parser("logical")
    command.add_argument("--direction", nargs=3, action="append", required=True,
                         metavar=("NAME", "LOGICAL", "BLOCKS"))
    command.add_argument("--times", nargs=2, action="append", metavar=("NAME", "TIMES"))
    command.add_argument("--slip", action="store_true",
                         help="leave out the symbol times of a segment from its first mismatch on when a "
                              "pattern-mismatch link-down ends it")
    # The five terms of the stamp budget that a testbench without routing or a front-end board has
    command.add_argument("--stamp-limit-ns", type=float, default=31.7)

    command = commands.add_parser("figures")
    command.add_argument("--trace", required=True)
    command.add_argument("--trace-length", type=int)
    command.add_argument("--expect-gaps", action="store_true")
    command.add_argument("--expect-no-gaps", action="store_true")
    command.add_argument("--expect-gaps-on", choices=("A", "B"), help="gap records on this direction and none on the other")
    command.add_argument("--expect-full", action="store_true")
    command.add_argument("--expect-link-down", action="store_true")
    command.add_argument("--expect-kinds", help="comma-separated names of kinds_present")
    command.add_argument("--expect-max-tlp", action="store_true")
    command.add_argument("--expect-edges", action="store_true")
    command.add_argument("--expect-watermark-edges", type=int, metavar="N",
                         help="each watermark edge of A at least N times with a B record beside it")
    command.add_argument("--expect-fc-init", type=int, metavar="N",
                         help="A's InitFC1 DLLP records, at least N closed at RUN_LIMIT")
    command.add_argument("--expect-cut-end", type=int, metavar="N",
                         help="at least N TLPs cut at the block boundary on each direction")
    command.add_argument("--expect-densest", type=int, metavar="N",
                         help="at least N blocks of the densest stream in phase on A")
    command.add_argument("--expect-flaps", type=int, metavar="N", help="at least N link flaps on A")
    command.add_argument("--expect-pad-ts1", type=int, metavar="N",
                         help="A's TS1 sets with PAD link numbers recorded as sent, in at least N runs")
    command.add_argument("--expect-flush-junk", metavar="DIRECTION:N",
                         help="the first flush on the direction cuts an element of N symbol times, each counted "
                              "and logged as junk")
    command.add_argument("--registers")
    command.add_argument("--blocks-a")
    command.add_argument("--blocks-b")

    command = commands.add_parser("counters")
    command.add_argument("--registers", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--blocks-a", required=True)
    command.add_argument("--blocks-b", required=True)
    command.add_argument("--write-expected", help="also write the register file that would pass")

    command = commands.add_parser("cut")
    command.add_argument("--logical", required=True)
    command.add_argument("--wire", required=True)
    command.add_argument("--fraction", default="0.5")
    command.add_argument("--length", type=int, default=2500)

    command = commands.add_parser("unknown-set")
    command.add_argument("--logical", required=True)
    command.add_argument("--wire", required=True)
    command.add_argument("--count", type=int, default=3)
    command.add_argument("--after", type=int, default=50000, help="first line to consider")

    command = commands.add_parser("corrupt")
    command.add_argument("--records", required=True)
    command.add_argument("--bad-records", required=True)
    command.add_argument("--blocks", required=True)
    command.add_argument("--bad-blocks", required=True)

    command = commands.add_parser("spoil")
    command.add_argument("--what", choices=("no-b", "dllp-word", "drop-cut", "drop-up", "blocks", "os-kind",
                                            "flush-entry"), required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--blocks")
    command.add_argument("--out-blocks")
    command.add_argument("--registers")
    command.add_argument("--out-registers")

    args = parser.parse_args()
    return {"prepare": prepare, "logical": logical, "figures": figures, "counters": counters, "cut": cut,
            "unknown-set": unknown_set, "corrupt": corrupt, "spoil": spoil}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
