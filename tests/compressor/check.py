#!/usr/bin/env python3
"""Compressor run checks against the model and the case's own expectations"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "top"))
import top_check  # noqa: E402

TLP, DLLP, OS, IDLE, GAP, DOWN, UP, START, END = 1, 2, 3, 4, 8, 9, 10, 12, 13
LINK_TYPES = (DOWN, UP)


class Record:
    def __init__(self, words, line):
        self.words = words
        self.line = line
        self.type = words[0] >> 28
        self.direction = (words[0] >> 27) & 1
        self.length = (words[0] >> 16) & 0x7FF
        self.info = words[0] & 0xFFFF
        self.stamp = ((words[2] & 0xFFFF) << 32) | words[1] if len(words) > 2 else 0
        self.idle = words[2] >> 29 if len(words) > 2 else 0
        self.aux = (words[2] >> 16) & 0x1FFF if len(words) > 2 else 0

    def text(self):
        return " ".join(f"{word:08x}" for word in self.words)


def read_records(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            try:
                words = [int(token, 16) for token in line.split()]
            except ValueError:
                raise SystemExit(f"check.py: {path}:{number}: unparsed line '{line}'")
            if len(words) < 3:
                raise SystemExit(f"check.py: {path}:{number}: record shorter than 3 words")
            records.append(Record(words, number))
    return records


def describe(record):
    names = {TLP: "tlp", DLLP: "dllp", OS: "os", IDLE: "idle", GAP: "gap", DOWN: "down", UP: "up"}
    text = " ".join(f"{word:08x}" for word in record.words[:8])
    more = f" and {len(record.words) - 8} more words" if len(record.words) > 8 else ""
    return f"{names.get(record.type, record.type)} at {record.stamp:012x}: {text}{more}"


# Symbol times and packets that a record accounts for when it is dropped
def dropped_counts(record):
    if record.type == TLP:
        cut = (record.aux >> 12) & 1
        return 1, (record.info & 0x7FF) + (1 if cut else 2) + record.idle
    if record.type == DLLP:
        return record.aux, 2 * record.aux + record.idle
    if record.type == OS:
        kind = record.info & 0xF
        size = 16 if record.length == 8 or kind == 5 else 4
        return 0, size * record.aux + record.idle
    if record.type == IDLE:
        return 0, record.aux
    raise ValueError(f"record type {record.type} cannot be dropped")


# The bench's cycle checks, told apart by their messages
CYCLE_CHECKS = [
    ("write limits", ["entry_write[1] without", "body words in one cycle", "unknown write strobe"]),
    ("body words before their entry", ["ahead of its body words"]),
    ("entry form", ["wrong direction", "entry of type", "entry of length", "TLP entry of length",
                    "TLP entry with words", "past its length"]),
    ("queue depths", ["entry queue overflow", "body queue overflow"]),
    ("watermark never passes a later record", ["written after watermark", "unknown watermark"]),
    ("watermark values", [": watermark "]),
    ("idle values", [": idle "]),
    ("link event handshake", ["event_done"]),
]


def compare_exact(seen, expected):
    problems = []
    for index in range(max(len(seen), len(expected))):
        have = seen[index] if index < len(seen) else None
        want = expected[index] if index < len(expected) else None
        if have is None or want is None or have.words != want.words:
            problems.append(f"record {index}: RTL {describe(have) if have else 'none'}; "
                            f"model {describe(want) if want else 'none'}")
    return problems


# Every run of missing model records must be replaced in place by one exact gap record
def compare_gaps(seen, expected):
    problems = []
    model_index = 0
    for index, record in enumerate(seen):
        if record.type == GAP:
            packets = record.words[3] if len(record.words) > 3 else -1
            symbols = record.words[4] if len(record.words) > 4 else -1
            if record.length != 5 or record.info or record.aux or record.idle:
                problems.append(f"record {index}: malformed gap {describe(record)}")
            following = seen[index + 1] if index + 1 < len(seen) else None
            missing_packets = missing_symbols = 0
            first = model_index
            while model_index < len(expected) and (following is None
                                                   or expected[model_index].words != following.words):
                if expected[model_index].type in LINK_TYPES:
                    problems.append(f"record {index}: gap covers a link record {describe(expected[model_index])}")
                    break
                add_packets, add_symbols = dropped_counts(expected[model_index])
                missing_packets += add_packets
                missing_symbols += add_symbols
                model_index += 1
            if model_index == first:
                problems.append(f"record {index}: gap with no missing record, {describe(record)}")
                continue
            if (packets, symbols) != (missing_packets, missing_symbols):
                problems.append(f"record {index}: gap counts {packets} packets, {symbols} symbol times; "
                                f"the {model_index - first} missing records give {missing_packets}, "
                                f"{missing_symbols}")
            if record.stamp != expected[first].stamp:
                problems.append(f"record {index}: gap stamped {record.stamp:012x}, first missing record "
                                f"{expected[first].stamp:012x}")
            continue
        if model_index >= len(expected):
            problems.append(f"record {index}: RTL {describe(record)} beyond the model's records")
            continue
        if record.words != expected[model_index].words:
            problems.append(f"record {index}: RTL {describe(record)}; model {describe(expected[model_index])}")
            # Resynchronize on the next equal record to keep the report short
            for ahead in range(model_index, len(expected)):
                if expected[ahead].words == record.words:
                    model_index = ahead
                    break
        model_index += 1
    if model_index < len(expected):
        problems.append(f"{len(expected) - model_index} model records missing at the end without a gap, "
                        f"first {describe(expected[model_index])}")
    return problems


def select(records, item):
    if "index" in item and item["what"] == "record":
        return [records[item["index"]]] if item["index"] < len(records) else []
    chosen = [record for record in records if record.stamp == item["at"]]
    if "type" in item:
        chosen = [record for record in chosen if record.type == int(item["type"])]
    return chosen


def field_problems(record, item):
    problems = []
    for key in ("type", "idle", "info", "aux", "length", "stamp"):
        if key in item and key != "at":
            have = getattr(record, key)
            if have != int(item[key]):
                problems.append(f"{key} {have:#x}, expected {int(item[key]):#x}")
    if "infoset" in item and record.info & int(item["infoset"]) != int(item["infoset"]):
        problems.append(f"info {record.info:#06x} lacks bits {int(item['infoset']):#06x}")
    if "infoclear" in item and record.info & int(item["infoclear"]):
        problems.append(f"info {record.info:#06x} has bits of {int(item['infoclear']):#06x}")
    if "body" in item and record.info & 0x7FF != int(item["body"]):
        problems.append(f"true body length {record.info & 0x7FF}, expected {int(item['body'])}")
    if "words" in item:
        want = [int(word, 16) for word in item["words"].split(",")]
        if record.words[3:3 + len(want)] != want:
            problems.append("words " + ",".join(f"{word:08x}" for word in record.words[3:3 + len(want)])
                            + ", expected " + item["words"])
    return problems


def check_expectations(case, seen, stats, log_lines):
    results = []
    logged = [(int(code), int(stamp, 16)) for code, stamp in
              (line.split()[3:6:2] for line in log_lines if line.startswith("error log: code"))]
    gaps = [record for record in seen if record.type == GAP]
    for item in case["expects"]:
        what = item["what"]
        label = " ".join(f"{key}={value:#x}" if isinstance(value, int) else f"{key}={value}"
                         for key, value in item.items() if key != "what")
        if what in ("record", "at"):
            if what == "at":
                item = dict(item, at=item["at"])
            chosen = select(seen, dict(item, what="record" if what == "record" else "at"))
            if len(chosen) != 1:
                results.append((f"expect {what} {label}", [f"{len(chosen)} matching records"]))
                continue
            results.append((f"expect {what} {label}", field_problems(chosen[0], item)))
        elif what == "absent":
            chosen = select(seen, dict(item, what="at"))
            results.append((f"expect absent {label}", [describe(record) for record in chosen]))
        elif what == "records":
            count = int(item["count"])
            results.append((f"expect records {count}", [] if len(seen) == count else [f"{len(seen)} records"]))
        elif what == "gaps":
            low = int(item.get("min", item.get("count", 0)))
            high = int(item.get("max", item.get("count", 1 << 30)))
            results.append((f"expect gaps {label}", [] if low <= len(gaps) <= high
                            else [f"{len(gaps)} gap records"]))
        elif what == "gap":
            index = item["index"]
            if index >= len(gaps):
                results.append((f"expect gap {label}", [f"only {len(gaps)} gap records"]))
                continue
            gap = gaps[index]
            problems = []
            for key, word in (("packets", 3), ("symbols", 4)):
                if key in item and gap.words[word] != int(item[key]):
                    problems.append(f"{key} {gap.words[word]}, expected {int(item[key])}")
            if "stamp" in item and gap.stamp != int(item["stamp"]):
                problems.append(f"stamp {gap.stamp:012x}, expected {int(item['stamp']):012x}")
            if "position" in item and seen.index(gap) != int(item["position"]):
                problems.append(f"position {seen.index(gap)}, expected {int(item['position'])}")
            results.append((f"expect gap {label}", problems))
        elif what == "first_gap":
            position = next((i for i, record in enumerate(seen) if record.type == GAP), None)
            low, high = int(item["min"]), int(item["max"])
            results.append((f"expect first_gap {label}", [] if position is not None and low <= position <= high
                            else [f"first gap at record {position}"]))
        elif what == "framing":
            have = stats.get("counter_7")
            results.append((f"expect framing {label}", [] if have == int(item["count"])
                            else [f"FRAMING_ERRORS counted {have}"]))
        elif what == "log":
            problems = []
            if "entries" in item and len(logged) != int(item["entries"]):
                problems.append(f"{len(logged)} entries written")
            if "entry" in item:
                index = int(item["entry"])
                if index >= len(logged):
                    problems.append(f"only {len(logged)} entries written")
                else:
                    code, stamp = logged[index]
                    if "code" in item and code != int(item["code"]):
                        problems.append(f"code {code}, expected {int(item['code'])}")
                    if "stamp" in item and stamp != int(item["stamp"]):
                        problems.append(f"stamp {stamp:012x}, expected {int(item['stamp']):012x}")
            results.append((f"expect log {label}", problems))
        else:
            results.append((f"expect {what}", [f"unknown expectation {what}"]))
    return results


# Every TLP written in the case file keeps exactly its truncated body
def check_tlps(case, seen):
    problems = []
    truncate = min(case["settings"]["truncate"], 4096) // 4
    by_stamp = {}
    for record in seen:
        by_stamp.setdefault(record.stamp, []).append(record)
    for tlp in case.get("tlps", []):
        if tlp["stamp"] < case["settings"]["t0"] or (case["settings"]["t1"] is not None
                                                      and tlp["stamp"] >= case["settings"]["t1"]):
            continue
        records = [record for record in by_stamp.get(tlp["stamp"], []) if record.type == TLP]
        if not records:
            if case["settings"]["compare"] == "model":
                problems.append(f"TLP at {tlp['stamp']:012x} not written")
            continue
        record = records[0]
        body = tlp["body"]
        kept = min(len(body), tlp["header"] + truncate)
        if record.info & 0x7FF != len(body):
            problems.append(f"TLP at {tlp['stamp']:012x}: true length {record.info & 0x7FF}, expected {len(body)}")
        if record.words[3:] != body[:kept]:
            problems.append(f"TLP at {tlp['stamp']:012x}: {len(record.words) - 3} words kept, expected {kept}")
        if bool(record.info & 0x800) != (kept < len(body)):
            problems.append(f"TLP at {tlp['stamp']:012x}: truncated bit {int(bool(record.info & 0x800))}")
        if record.aux & 0xFFF != tlp["sequence"]:
            problems.append(f"TLP at {tlp['stamp']:012x}: sequence {record.aux & 0xFFF:#x}")
    return problems


# The logged error of another code in the block where the first gap's first record closes, if any
def same_block_error(blocks_path, seen, model, logged, gap):
    entries = top_check.read_blocks(blocks_path)
    sequence, scanned = top_check.scan_elements(entries)
    written = [record.words for record in seen]
    ours = [record.words for record in model]
    pairs = top_check.first_dropped_records(written, ours)
    if not pairs:
        return False, "no dropped record found in the model"
    block = top_check.drop_block(entries, sequence, scanned, pairs[0])
    if block is None:
        return False, "the block of the first drop not placed"

    # Errors of the elements and link-down records, each in the block that closes it
    closing = {(item[0], item[1]): item[4] for item in scanned if item[0] in ("tlp", "dllp")}
    events = []
    for record in model:
        if record.type == TLP:
            code = 4 if record.info & 0x1000 else 3 if record.info & 0x2000 else 1 if record.info & 0x8000 else 0
            if code:
                events.append((closing.get(("tlp", record.stamp)), record.stamp, code))
        elif record.type == DLLP and record.info & 0x8000:
            events.append((closing.get(("dllp", record.stamp)), record.stamp, 2))
    events += [(item[4], item[1], 3) for item in scanned if item[0] == "junk"]
    events += [(top_check.down_block(entries, record.stamp), record.stamp, 5) for record in seen
               if record.type == DOWN]
    excuses = [(code, stamp) for place, stamp, code in events
               if place == block and stamp <= gap.stamp and (code, stamp) in logged]
    if excuses:
        return True, ""
    return False, f"no error of another code logged in its block {block} at or below its stamp"


def check_statistics(case, stats, seen, model, log_lines, blocks_path):
    problems = []
    gaps = [record for record in seen if record.type == GAP]
    downs = [record for record in seen if record.type == DOWN]
    packets = sum(record.words[3] for record in gaps)
    symbols = sum(record.words[4] for record in gaps)
    if stats.get("dropped_packets") != packets or stats.get("dropped_symbols") != symbols:
        problems.append(f"dropped counts added {stats.get('dropped_packets')} packets, "
                        f"{stats.get('dropped_symbols')} symbol times; gap records hold {packets}, {symbols}")
    if stats.get("counter_10") != len(gaps):
        problems.append(f"GAP_RECORDS counted {stats.get('counter_10')}, {len(gaps)} written")
    if stats.get("counter_11") != len(downs):
        problems.append(f"LINK_DOWN_EVENTS counted {stats.get('counter_11')}, {len(downs)} written")
    if stats.get("counter_4") != stats.get("window_symbols", -1):
        problems.append(f"SYMBOL_TIMES counted {stats.get('counter_4')}, "
                        f"{stats.get('window_symbols', -1)} fed inside the capture window")
    whole_window = case["settings"]["t0"] == 0 and case["settings"]["t1"] is None and not case.get("closes")
    if whole_window:
        expected = {
            0: sum(1 for record in model if record.type == TLP),
            1: sum(record.aux for record in model if record.type == DLLP),
            2: sum(record.aux for record in model if record.type == OS),
            5: sum(1 for record in model if record.type == TLP and record.info & 0x8000),
            6: sum(1 for record in model if record.type == DLLP and record.info & 0x8000),
        }
        names = {0: "TLPS", 1: "DLLPS", 2: "ORDERED_SETS", 3: "SKP_SETS", 5: "LCRC_ERRORS", 6: "DLLP_CRC_ERRORS"}
        if case.get("skp_sets") is not None:
            expected[3] = case["skp_sets"]
        for index, value in expected.items():
            if stats.get(f"counter_{index}") != value:
                problems.append(f"{names[index]} counted {stats.get(f'counter_{index}')}, expected {value}")
    # A missing first-drop entry is excused only by the entry of its own block, an error of another code
    # stamped at or below the gap
    logged = [(int(code), int(stamp, 16)) for code, stamp in
              (line.split()[3:6:2] for line in log_lines if line.startswith("error log: code"))]
    first_drop = [stamp for code, stamp in logged if code == 6]
    if gaps and (not first_drop or first_drop[0] != gaps[0].stamp):
        excuse, where = same_block_error(blocks_path, seen, model, logged, gaps[0])
        if not excuse:
            problems.append(f"first-drop log entries {[f'{stamp:012x}' for stamp in first_drop]}, "
                            f"first gap at {gaps[0].stamp:012x}, {where}")
    if not gaps and first_drop:
        problems.append("first-drop log entry without a gap")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", help="case description from cases.py")
    parser.add_argument("--compare", default=None, help="model, gaps or none")
    parser.add_argument("--events", type=int, default=None, help="link events in the stimulus")
    parser.add_argument("--direction", type=int, default=0, help="direction of the compressor, 0 for A")
    parser.add_argument("--blocks", required=True, help="block file fed to the parser")
    parser.add_argument("name")
    parser.add_argument("rtl_records")
    parser.add_argument("model_records")
    parser.add_argument("log")
    args = parser.parse_args()

    case = {"expects": [], "settings": {"t0": 0, "t1": None, "truncate": 256, "compare": "model"}}
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
    compare = args.compare or case["settings"]["compare"]

    with open(args.log, errors="replace") as handle:
        log_lines = handle.read().splitlines()
    stats = {}
    for line in log_lines:
        match = re.match(r"stat (\w+) (\S+)$", line)
        if match:
            value = match.group(2)
            stats[match.group(1)] = int(value, 16) if match.group(1) == "watermark" else int(value)
    results = []

    # Bench completion and its cycle checks
    finished = [line for line in log_lines if re.match(r"bench: \d+ failures$", line)]
    results.append(("bench ran to its end", [] if finished else ["no 'bench:' summary line"]))
    cycle_failures = [line for line in log_lines if line.startswith("FAIL cycle") or line.startswith("FAIL:")]
    for name, patterns in CYCLE_CHECKS:
        chosen = [line for line in cycle_failures if any(pattern in line for pattern in patterns)]
        results.append((name, chosen))
    known = [pattern for _, patterns in CYCLE_CHECKS for pattern in patterns]
    others = [line for line in cycle_failures if not any(pattern in line for pattern in known)]
    results.append(("other bench checks", others))
    overflow = [line for line in log_lines if "closed-entry queue overflow" in line]
    results.append(("no closed-entry queue overflow", overflow[:4]))
    # Any other assertion of the RTL fails the case too, whatever its wording
    errors = [line for line in log_lines if re.search(r"%Error|^ERROR|\] ERROR", line)
              and "closed-entry queue overflow" not in line]
    results.append(("no other RTL error message", errors[:4]))

    seen = read_records(args.rtl_records)
    model = [record for record in read_records(args.model_records)
             if record.type not in (START, END) and record.direction == args.direction]
    if compare == "model":
        results.append(("records equal the model", compare_exact(seen, model)))
    elif compare == "gaps":
        results.append(("records equal the model with exact gaps", compare_gaps(seen, model)))
    results += check_expectations(case, seen, stats, log_lines)
    if case.get("tlps"):
        results.append(("TLP bodies and truncation", check_tlps(case, seen)))
    if stats:
        results.append(("statistics outputs", check_statistics(case, stats, seen, model, log_lines, args.blocks)))
        results.append(("idle after the last block", [] if stats.get("idle") == 1 else ["idle output low"]))
        results.append(("no body word without its entry", [] if stats.get("body_words_left") == 0
                        else [f"{stats.get('body_words_left')} body words written after the last TLP entry"]))
        if args.events is not None:
            results.append(("one event_done per link event", [] if stats.get("event_done") == args.events
                            else [f"{stats.get('event_done')} event_done for {args.events} events"]))

    passed = failed = 0
    for name, problems in results:
        if problems:
            failed += 1
            print(f"FAIL {args.name}: {name}")
            for problem in problems[:12]:
                print(f"    {problem}")
            if len(problems) > 12:
                print(f"    and {len(problems) - 12} more")
        else:
            passed += 1
            print(f"PASS {args.name}: {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
