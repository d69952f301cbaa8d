#!/usr/bin/env python3
"""Row-limited burst bounds"""
import math
import sys

ROW_DEPTH = 16
ROW_ALLOWANCE = 2
SYMBOL_TIMES_PER_BLOCK = 5
CYCLES_PER_BLOCK = 1.25

# A block reaches the core up to one word clock period (85.714 MHz) after its last symbol time,
# rounded up to the next core clock edge, and never in the cycle of the block before it
LATENESS = 62.5 / 85.714

# Blocks searched on each side of the block that holds the stream's first symbol time
BLOCKS_BEFORE = 14
BLOCKS_AFTER = 90


class Stream:
    """Positions count symbol times from the stream's first symbol time.

    The training before the stream closes the TS1 run when the first TS2 ends (21 symbol times
    ahead) and the TS2 run at the SKP set that ends the training (4 ahead). The SKP set belongs
    to no record, so nothing is open during it.
    """

    def __init__(self, name, crc_error):
        self.name = name
        self.crc_error = crc_error

        # Period of 3 symbol times, junk at 0 and the DLLP at 1 and 2, or the DLLP at 0 and 1 and junk at 2
        self.junk = 0 if crc_error else 2
        self.dllp_last = 2 if crc_error else 1

    def closes(self, position):
        if position < 0:
            return 1 if position in (-21, -4) else 0
        phase = position % 3

        # Junk at 0, DLLP at 1 and 2: the DLLP's last symbol time closes the junk run and the DLLP
        if self.crc_error:
            return 2 if phase == 2 else 0

        # DLLP at 0 and 1, junk at 2: the junk closes the DLLP, the next DLLP's last closes the junk
        return 1 if phase == 2 or (phase == 1 and position >= 4) else 0

    def open_after(self, position):
        if position < -4:
            return 1
        if position < 0:
            return 0
        if self.crc_error:
            return 0 if position % 3 == 2 else 1
        return 0 if position == 0 else 1

    def admits(self, position):
        if position < 0:
            return False
        return position % 3 in (self.junk, self.dllp_last)

    def stamp(self, admitted):
        # A DLLP is admitted at its last symbol time and stamped at its first
        return admitted - 1 if admitted % 3 == self.dllp_last else admitted

    def figures(self, refused_start):
        # Records from the first DLLP to the first dropped one, and the symbol times between their stamps
        records = sum(1 for p in range(self.dllp_last, refused_start) if self.admits(p))
        dropped = next(p for p in range(refused_start, refused_start + SYMBOL_TIMES_PER_BLOCK) if self.admits(p))
        return records, self.stamp(dropped) - self.stamp(self.dllp_last)


def step(stream, state, block_start):
    """One core cycle of the row queue and of admission; None when the block is refused."""
    rows, head_valid, head_left, row_written, room, held_open = state
    held_rows = len(rows) + head_valid + (row_written > 0) + held_open
    if block_start is not None and not room:
        if any(stream.admits(p) for p in range(block_start, block_start + SYMBOL_TIMES_PER_BLOCK)):
            return None

    # Pick two records, the second from the next row only when that row holds two or more
    rows = list(rows)
    left = head_left if head_valid else 0
    from_head = min(2, left)
    from_next = 1 if from_head == 1 and rows and rows[0] != 1 else 0
    head_after = left - from_head
    if head_after == 0:
        if rows:
            head_valid, head_left = 1, rows.pop(0) - from_next
        else:
            head_valid, head_left = 0, 0
    else:
        head_left = head_after

    # Write the last block's row and register the room
    if row_written:
        rows.append(row_written)
    room = held_rows + ROW_ALLOWANCE + 1 <= ROW_DEPTH
    if block_start is None:
        return tuple(rows), head_valid, head_left, 0, room, held_open
    closed = sum(stream.closes(p) for p in range(block_start, block_start + SYMBOL_TIMES_PER_BLOCK))
    held_open = stream.open_after(block_start + SYMBOL_TIMES_PER_BLOCK - 1)
    return tuple(rows), head_valid, head_left, closed, room, held_open


def search(stream, phase, offset):
    """Every arrival pattern for one block phase and stream offset; returns the set of outcomes."""
    def cycles(k):
        ideal = phase + CYCLES_PER_BLOCK * k
        return range(math.ceil(ideal - 1e-9), math.ceil(ideal + LATENESS - 1e-9) + 1)

    # Start with an empty queue and the TS1 run open
    first = -BLOCKS_BEFORE
    start = ((), 0, 0, 0, True, 1)
    states = {(cycle, step(stream, start, offset + SYMBOL_TIMES_PER_BLOCK * first)) for cycle in cycles(first)}
    outcomes = set()
    for k in range(first + 1, BLOCKS_AFTER):
        block_start = offset + SYMBOL_TIMES_PER_BLOCK * k
        following = set()
        for previous, state in states:
            for cycle in cycles(k):
                cycle = max(cycle, previous + 1)
                for _ in range(previous + 1, cycle):
                    state = step(stream, state, None)
                after = step(stream, state, block_start)
                if after is None:
                    outcomes.add(stream.figures(block_start))
                else:
                    following.add((cycle, after))
        states = following
        if not states:
            return outcomes
    return None


def main():
    failed = 0
    for stream in (Stream("junk alternating with a DLLP with a CRC error", True),
                   Stream("a distinct DLLP alternating with one junk symbol time", False)):
        print(f"row_burst_bound: searching {stream.name}")
        searches = [search(stream, hundredth / 100, offset)
                    for offset in range(-SYMBOL_TIMES_PER_BLOCK + 1, 1)
                    for hundredth in range(int(CYCLES_PER_BLOCK * 100))]
        if None in searches:
            print(f"row_burst_bound: FAIL {stream.name}: no refused block within {BLOCKS_AFTER} blocks")
            failed += 1
            continue
        outcomes = set().union(*searches)
        records = [count for count, _ in outcomes]
        symbol_times = [span for _, span in outcomes]
        print(f"row_burst_bound: {stream.name}: {min(records)} to {max(records)} records, "
              f"{min(symbol_times)} to {max(symbol_times)} symbol times between the stamps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
