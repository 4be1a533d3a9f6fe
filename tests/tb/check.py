import bisect
import difflib
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from calomodel import ethernet  # noqa: E402
from calomodel.sorter import Primitive, SpecialRecord  # noqa: E402

PRIMITIVE_FIELDS = ("relative_tick", "fine", "count", "flags", "energy")
HOST_MAC = 0x020000000A01
HOST_IP = 0xC0A80101
HOST_PORT = 0xD000
PHY_FLAGS_GOOD = 0x1F
LED_FALLBACK = 0x1
LED_CLOCK_PRESENT = 0x2
LED_LINKS_ALIGNED = 0x4
LED_FRAME_SENT = 0x8


def board_mac(board):
    return 0x02CA10000000 | board


def board_ip(board):
    return 0xC0A80164 + board


# LOG AND CAPTURE PARSING

def read_log(directory, result):
    path = os.path.join(directory, "tb.log")
    log = {"errors": [], "end": None, "sent": [], "replies": [], "notes": {}, "polled": [], "go": None}
    if not os.path.exists(path):
        result["failures"].append("no testbench log (simulation did not start)")
        return log
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "ERROR":
                log["errors"].append(line.strip())
            elif fields[0] == "END":
                log["end"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "SEND":
                log["sent"].append(tuple(int(x) for x in fields[1:]))
            elif fields[0] == "NOTE":
                log["notes"][int(fields[1])] = int(fields[2])
            elif fields[0] == "GO":
                log["go"] = int(fields[2])
            elif fields[0] == "POLLED":
                log["polled"].append(tuple(int(x) for x in fields[1:]))
    if log["end"] is None:
        result["failures"].append("testbench log has no END line (crash or time-out)")
    if log["go"] is None:
        result["failures"].append("the scenario streams never started (boards not ready)")
    for error in log["errors"]:
        result["failures"].append("testbench: " + error)
    return log


def read_capture(directory, board, result):
    path = os.path.join(directory, f"capture{board}.txt")
    frames = []
    if not os.path.exists(path):
        result["failures"].append(f"board {board}: no capture file")
        return frames
    with open(path) as f:
        for number, line in enumerate(f):
            fields = line.split()
            if len(fields) != 6 or fields[0] != "FRAME":
                result["failures"].append(f"board {board}: unparsed capture line {number}: {line[:60]}")
                continue
            tick, _, flags, length = (int(x) for x in fields[1:5])
            data = bytes.fromhex(fields[5])
            if len(data) != length:
                result["failures"].append(f"board {board}: frame {number} length {len(data)} != {length}")
            if flags != PHY_FLAGS_GOOD:
                names = ["preamble", "SFD", "FCS", "TX_ER", "gap"]
                bad = [n for i, n in enumerate(names) if not (flags >> i) & 1]
                result["failures"].append(f"board {board}: frame {number} at tick {tick} fails PHY checks: "
                                          + ", ".join(bad))
            frames.append((tick, data))
    return frames


# FRAME CLASSIFICATION

def classify(board, frames, result):
    out = {"primitive": [], "reply": [], "arp": [], "other": []}
    for tick, data in frames:
        eth = ethernet.parse_ethernet(data)
        if not eth.fcs_good:
            result["failures"].append(f"board {board}: bad FCS in frame at tick {tick}")
            continue
        if eth.ethertype == ethernet.ETHERTYPE_ARP:
            out["arp"].append((tick, data))
            continue
        udp = ethernet.parse_udp(data)
        if udp is None:
            out["other"].append((tick, data))
            continue
        if udp.source_port == ethernet.REGISTER_PORT:
            out["reply"].append((tick, udp))
        elif udp.source_port == ethernet.PRIMITIVE_PORT and udp.destination_port == ethernet.DESTINATION_PORT:
            out["primitive"].append((tick, udp))
        else:
            out["other"].append((tick, data))
    for tick, data in out["other"]:
        result["failures"].append(f"board {board}: unexpected frame at tick {tick}: {data[:42].hex()}")
    return out


def check_primitive_frames(board, frames, result):
    """Header fields, byte-exact frame rebuild and sequence numbers; returns the records."""
    primitives, specials, statuses = [], [], []
    expected_sequence = 0
    for tick, udp in frames:
        payload = udp.payload
        try:
            frame = ethernet.parse_primitive_payload(payload)
        except ValueError as error:
            result["failures"].append(f"board {board}: primitive frame at tick {tick}: {error}")
            continue
        rebuilt = ethernet.udp_frame(ethernet.BROADCAST, board_mac(board), board_ip(board), 0xC0A80101,
                                     ethernet.PRIMITIVE_PORT, ethernet.DESTINATION_PORT, payload)
        captured = udp.ethernet.destination + udp.ethernet.source
        if rebuilt[:len(captured)] != captured or not udp.header_good:
            result["failures"].append(f"board {board}: primitive frame at tick {tick} has wrong addresses or "
                                      "IPv4 header")
        if len(payload) != 8 + 8 * (len(frame.primitives) + len(frame.specials)):
            result["failures"].append(f"board {board}: primitive frame at tick {tick} payload length "
                                      f"{len(payload)} for {len(frame.primitives)}+{len(frame.specials)} records")
        rebuilt_body = rebuilt[:-4]
        received_body = udp.ethernet.destination + udp.ethernet.source + (0x0800).to_bytes(2, "big") \
            + udp.ethernet.payload
        if rebuilt_body != received_body:
            result["failures"].append(f"board {board}: primitive frame at tick {tick} differs from the frame "
                                      "the model builds for its payload")
        if frame.version != 1 or frame.board != board:
            result["failures"].append(f"board {board}: frame header version {frame.version} board {frame.board}")
        if frame.sequence != expected_sequence & 0xFFFF:
            result["failures"].append(f"board {board}: frame sequence {frame.sequence}, expected "
                                      f"{expected_sequence & 0xFFFF}")
        expected_sequence = frame.sequence + 1
        if len(frame.primitives) + len(frame.specials) > ethernet.MAX_RECORDS:
            result["failures"].append(f"board {board}: frame with {len(frame.primitives)} records")
        statuses.append(frame.status)
        primitives.extend((tick, p) for p in frame.primitives)
        specials.extend((tick, s) for s in frame.specials)
    return primitives, specials, statuses


# RECORD COMPARISON

def primitive_key(p):
    if isinstance(p, dict):
        return tuple(p[f] for f in PRIMITIVE_FIELDS)
    return (p.relative_tick, p.fine, p.count, p.flags, p.energy)


def describe(key):
    return "tick {} fine {} count {} flags {:x} energy {}".format(*key)


LATENCY_LIMIT_TICKS = 2004      # 50 us from the last sample to the end of the frame


def compare_primitives(board, expected, received, result, go=0):
    """Sequence match on everything but the flags, then the flags of matched pairs."""
    def unflagged(key):
        return key[:3] + key[4:]

    want = [primitive_key(p) for p in expected]
    got = [primitive_key(p) for _, p in received]
    mismatches = []
    worst = 0
    matcher = difflib.SequenceMatcher(a=[unflagged(k) for k in want], b=[unflagged(k) for k in got],
                                      autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            for i, j in zip(range(a0, a1), range(b0, b1)):
                if (want[i][3] ^ got[j][3]) & ~expected[i]["loose"] & 15:
                    note = f" ({expected[i]['why']})" if expected[i].get("why") else ""
                    mismatches.append(f"board {board}: primitive {describe(want[i])} received with flags "
                                      f"{got[j][3]:x}{note}")
                if expected[i]["last_sample"] is not None:
                    latency = received[j][0] - go - expected[i]["last_sample"]
                    worst = max(worst, latency)
                    if latency > LATENCY_LIMIT_TICKS:
                        mismatches.append(f"board {board}: primitive {describe(want[i])} left {latency} ticks "
                                          "after its last sample")
            continue
        for i in range(a0, a1):
            if expected[i]["optional"]:
                result["numbers"][f"board{board}_optional_missing"] = \
                    result["numbers"].get(f"board{board}_optional_missing", 0) + 1
                continue
            note = f" ({expected[i]['why']})" if expected[i].get("why") else ""
            mismatches.append(f"board {board}: missing primitive {describe(want[i])}{note}")
        for i in range(b0, b1):
            mismatches.append(f"board {board}: unexpected primitive {describe(got[i])} (frame at tick "
                              f"{received[i][0]})")
    result["numbers"][f"board{board}_worst_latency_ticks"] = worst
    return mismatches


def compare_specials(board, expected, fuzzy, received, result):
    mismatches = []
    remaining = [(t, s) for t, s in received]
    for e in expected:
        for i, (_, s) in enumerate(remaining):
            if (s.record_type, s.source, s.count, s.value) == (e["type"], e["source"], e["count"], e["value"]):
                del remaining[i]
                break
        else:
            mismatches.append(f"board {board}: missing special record type {e['type']} source {e['source']} "
                              f"count {e['count']} value {e['value']}")
    for rule in fuzzy:
        hits = []
        for i, (_, s) in enumerate(remaining):
            if (s.record_type == rule["type"] and s.source in rule["source"]
                    and rule["count"][0] <= s.count <= rule["count"][1]
                    and rule["value"][0] <= s.value <= rule["value"][1]):
                hits.append(i)
        low, high = rule["occurrences"]
        if not low <= len(hits) <= high:
            mismatches.append(f"board {board}: {len(hits)} special records type {rule['type']} source "
                              f"{rule['source']} count in {rule['count']} value in {rule['value']}, expected "
                              f"{low} to {high} ({rule['why']})")
        for i in reversed(hits[:high]):
            del remaining[i]
    for tick, s in remaining:
        mismatches.append(f"board {board}: unexpected special record type {s.record_type} source {s.source} "
                          f"count {s.count} value {s.value} (frame at tick {tick})")
    return mismatches


def compare_replies(board, expected, replies, result):
    mismatches = []
    got = []
    for tick, udp in replies:
        if udp.destination_port != HOST_PORT or udp.destination_ip != HOST_IP.to_bytes(4, "big") \
                or udp.ethernet.destination != HOST_MAC.to_bytes(6, "big") \
                or udp.ethernet.source != board_mac(board).to_bytes(6, "big") or not udp.header_good:
            mismatches.append(f"board {board}: reply at tick {tick} has wrong addresses or header")
        reply = ethernet.parse_register_reply(udp.payload)
        if len(udp.payload) != 6 + 4 * len(reply.words):
            mismatches.append(f"board {board}: reply at tick {tick} payload {len(udp.payload)} bytes for "
                              f"{len(reply.words)} words")
        if reply.tag >= 240:
            continue
        got.append((tick, reply))
    # Tags are unique within a run of 240 requests, so replies are matched by tag in order.
    by_tag = {}
    for tick, r in got:
        by_tag.setdefault(r.tag, []).append((tick, r))
    matched = []
    earlier = {}
    operations = {1: "write", 2: "read", 3: "block read"}
    for e in expected:
        where = f"board {board}: reply tag {e['tag']} to {operations.get(e['operation'], 'operation %d' % e['operation'])} " \
                f"of 0x{e['address']:04x}{' (' + e['note'] + ')' if e['note'] else ''}"
        if not by_tag.get(e["tag"]):
            mismatches.append(f"{where}: no reply")
            matched.append(None)
            continue
        tick, r = by_tag[e["tag"]].pop(0)
        matched.append(r)
        if e["note"] and r.status == 0:
            earlier.setdefault(e["note"], (tick, r))
        if (r.operation, r.address) != (e["operation"], e["address"]):
            mismatches.append(f"{where}: got operation {r.operation} address 0x{r.address:04x}")
            continue
        if r.status != e["status"]:
            mismatches.append(f"{where}: status {r.status}, expected {e['status']}")
            continue
        if e.get("compare") == "range":
            mismatches += _compare_ranges(where, e, tick, r, earlier)
        elif e["words"] is not None:
            mask = e["mask"] if e["mask"] is not None else 0xFFFFFFFF
            words = [w & mask for w in r.words]
            want = [w & mask for w in e["words"]]
            if e.get("compare") == "ge":
                bad = len(words) != len(want) or any(w < v for w, v in zip(words, want))
            else:
                bad = words != want
            if bad:
                mismatches.append(f"{where}: data {[hex(w) for w in r.words]}, expected "
                                  f"{[hex(w) for w in e['words']]}{' or more' if e.get('compare') == 'ge' else ''}")
        elif e["status"] == 0:
            count = {1: 0, 2: 1}.get(e["operation"], e.get("count", len(r.words)))
            if len(r.words) != count:
                mismatches.append(f"{where}: {len(r.words)} data words, expected {count}")
    for tag, rest in by_tag.items():
        for tick, r in rest:
            mismatches.append(f"board {board}: unexpected reply tag {tag} at tick {tick}")
    return mismatches, matched


def _compare_ranges(where, e, tick, r, earlier):
    """Each word within its [low, high], or within low + rate * ticks to high + rate * ticks for a
    {"rate", "low", "high"} entry. With a ``base`` note the words are the increase since that earlier reply,
    and the ticks are those between the two replies."""
    base_tick, base_words = tick, None
    if e.get("base"):
        if e["base"] not in earlier:
            return [f"{where}: no earlier reply '{e['base']}' to count from"]
        base_tick, base = earlier[e["base"]]
        base_words = base.words
    if len(r.words) != len(e["words"]) or (base_words is not None and len(base_words) != len(r.words)):
        return [f"{where}: {len(r.words)} words for {len(e['words'])} ranges"]
    bad = []
    for i, (word, bound) in enumerate(zip(r.words, e["words"])):
        value = word if base_words is None else (word - base_words[i]) & 0xFFFFFFFF
        if isinstance(bound, dict):
            span = bound["rate"] * (tick - base_tick)
            low, high = bound["low"] + span, bound["high"] + span
        else:
            low, high = bound
        if not low <= value <= high:
            bad.append(f"word {i}{' (' + e['labels'][i] + ')' if e.get('labels') else ''} "
                       f"{'rose by ' if base_words is not None else ''}{value}, expected {low:g} to {high:g}")
    return [f"{where}: " + "; ".join(bad)] if bad else []


def check_readback_counters(board, rule, frames, primitives, result):
    """Counters of the Ethernet side against what the host saw: primitive frames and primitives captured
    by the reply, and replies received up to the tick in which the request was sent (each reply is one request
    served). The reads are sent one at a time, so no other request is in flight."""
    mismatches = []
    sent, replies = [], []
    with open(os.path.join(result["directory"], "tb.log")) as f:
        for line in f:
            fields = line.split()
            if len(fields) > 4 and fields[0] == "SEND" and int(fields[1]) == board:
                sent.append((int(fields[2]), int(fields[4])))
            elif len(fields) > 5 and fields[0] == "REPLY" and int(fields[1]) == board:
                replies.append((int(fields[2]), int(fields[3]), int(fields[5])))
    for name, tag in rule["reads"]:
        sends = [t for t, g in sent if g == tag]
        answers = [(t, v) for t, g, v in replies if g == tag and sends and t >= sends[-1]]
        if len(sends) != 1 or not answers:
            mismatches.append(f"board {board}: counter read '{name}' (tag {tag}) sent {len(sends)} times, "
                              f"{len(answers)} replies")
            continue
        reply_tick, value = answers[0]
        if name == "primitive frames sent":
            want = sum(1 for t, _ in frames if t <= reply_tick)
        elif name == "primitives sent":
            want = sum(1 for t, _ in primitives if t <= reply_tick)
        elif name == "register requests served":
            want = sum(1 for t, _, _ in replies if t <= sends[0])
        else:
            mismatches.append(f"board {board}: unknown counter '{name}'")
            continue
        result["numbers"][f"board{board}_{name.replace(' ', '_')}"] = value
        if value != want:
            mismatches.append(f"board {board}: {name} read {value}, the host saw {want}")
    return mismatches


def check_triggers(board, expected, replies, result):
    """Trigger FIFO reads: consecutive heads follow the trigger ticks exactly."""
    mismatches = []
    triggers = expected.get("triggers", [])
    if not triggers:
        return mismatches
    by_note = {}
    for e, r in zip(expected["boards"][str(board)]["replies"], replies):
        if e["note"].startswith("trigger") and r is not None and r.words:
            by_note[e["note"]] = r
    count = by_note.get("trigger count")
    level = by_note.get("trigger level")
    heads = [by_note.get(f"trigger head {i}") for i in range(len(triggers))]
    if count is None or level is None or any(h is None for h in heads):
        return [f"board {board}: trigger registers not read back"]
    if count.words[0] != len(triggers):
        mismatches.append(f"board {board}: trigger count {count.words[0]}, expected {len(triggers)}")
    if level.words[0] != len(triggers):
        mismatches.append(f"board {board}: trigger FIFO level {level.words[0]}, expected {len(triggers)}")
    values = [h.words[0] for h in heads]
    sob = expected["sob_ticks"][0]
    for i, (tick, value) in enumerate(zip(triggers, values)):
        if value - values[0] != tick - triggers[0]:
            mismatches.append(f"board {board}: trigger {i} at tick {tick} read {value}, first read "
                              f"{values[0]} at tick {triggers[0]}")
    if not -2 <= values[0] - (triggers[0] - sob) <= 2:
        mismatches.append(f"board {board}: first trigger burst-relative tick {values[0]}, expected "
                          f"{triggers[0] - sob} within 2")
    result["numbers"][f"board{board}_triggers_checked"] = len(triggers)
    return mismatches


# RATES, LATENCY AND THE QUEUE LIMIT

TICK_US = 0.02495


def _reply_words(want, replies, note):
    for e, r in zip(want["replies"], replies):
        if e["note"] == note and r is not None and r.status == 0:
            return r.words
    return None


def _missing_primitives(expected, received):
    """Indices of expected primitives that never arrived, from the same sequence match as the comparison."""
    def unflagged(key):
        return key[:3] + key[4:]
    want = [unflagged(primitive_key(p)) for p in expected]
    got = [unflagged(primitive_key(p)) for _, p in received]
    matcher = difflib.SequenceMatcher(a=want, b=got, autojunk=False)
    missing, following = [], {}
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag != "equal":
            missing.extend(range(a0, a1))
            for i in range(a0, a1):
                following[i] = b0 if b0 < len(got) else None
    return missing, following


def _overflow_flags_after_drops(board, expected, received, missing):
    """The primitive kept after a run of drops carries the overflow flag, and no other one does unless the
    model sets it."""
    mismatches = []
    dropped = set(missing)
    want = [primitive_key(p)[:3] + primitive_key(p)[4:] for p in expected]
    got = [primitive_key(p)[:3] + primitive_key(p)[4:] for _, p in received]
    matcher = difflib.SequenceMatcher(a=want, b=got, autojunk=False)
    flagged = 0
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag != "equal":
            continue
        for i, j in zip(range(a0, a1), range(b0, b1)):
            after_drop = i - 1 in dropped
            wanted = bool(expected[i]["flags"] & 1) or after_drop
            carried = bool(received[j][1].flags & 1)
            flagged += after_drop and carried
            if carried != wanted:
                mismatches.append(f"board {board}: primitive {describe(primitive_key(received[j][1]))} "
                                  f"{'lacks' if wanted else 'carries'} the overflow flag"
                                  f"{' after a run of drops' if after_drop else ''}")
    return mismatches, flagged


def check_port_overflow(board, rule, want, received, frames, replies, result):
    """Every primitive lost at the queue limit is counted in exactly one overflow record (source 0). The
    records count the lost primitives in order, each names the tick of the first one it counts, and each
    travels in the frame of the next primitive kept after its last one, or the frame before, with the
    data-lost status bit set there or in the frame before. The drop counter agrees, and the primitive kept
    after each run of drops carries the overflow flag."""
    mismatches = []
    expected = want["primitives"]
    missing, following = _missing_primitives(expected, received)
    flag_mismatches, flagged = _overflow_flags_after_drops(board, expected, received, missing)
    mismatches += flag_mismatches
    result["numbers"][f"board{board}_flagged_after_drops"] = flagged
    for i in missing:
        if not rule["first"] <= expected[i]["tick"] <= rule["last"]:
            mismatches.append(f"board {board}: primitive at tick {expected[i]['tick']} lost outside the "
                              "excess and its drain")

    # records in stream order with the index of their frame
    records = []
    frame_of_primitive = []
    statuses = []
    for number, (tick, udp) in enumerate(frames):
        frame = ethernet.parse_primitive_payload(udp.payload)
        statuses.append(frame.status)
        frame_of_primitive.extend([number] * len(frame.primitives))
        for s in frame.specials:
            if s.record_type == 1 and s.source == 0:
                records.append((number, s))
    counted = sum(record.count for _, record in records)
    if counted != len(missing):
        mismatches.append(f"board {board}: overflow records of the primitive queue count {counted}, "
                          f"{len(missing)} primitives missing")
    runs = []
    position = 0
    for number, record in records:
        run = missing[position:position + record.count]
        position += record.count
        if not run:
            mismatches.append(f"board {board}: overflow record in frame {number} counts nothing that is missing")
            continue
        runs.append(run)
        if record.value != expected[run[0]]["relative_tick"]:
            mismatches.append(f"board {board}: overflow record tick {record.value}, first primitive it counts "
                              f"at tick {expected[run[0]]['relative_tick']}")
        after = following.get(run[-1])
        if after is not None and number not in (frame_of_primitive[after], frame_of_primitive[after] - 1):
            mismatches.append(f"board {board}: overflow record in frame {number}, next primitive kept in frame "
                              f"{frame_of_primitive[after]}")
        if not any(statuses[n] & 0x20 for n in (number - 1, number) if n >= 0):
            mismatches.append(f"board {board}: frame {number} with an overflow record, data-lost status clear")

    # The queue measure when each record's first drop happened, from the model's
    # emission ticks and the capture: primitives of earlier frames not yet read
    # out, plus the frame weight for each earlier frame not yet started. The
    # open frame is the one that takes the next primitive kept.
    go = result["numbers"].get("go_tick")
    if go is not None and runs and "limit" in rule:
        latency = rule.get("crossing_ticks", 6)
        started, taken = [], []
        for tick, udp in frames:
            length = max(64, 46 + len(udp.payload))
            started.append(tick - go - (length + 8) * 8 / (TICK_US * 1000))
            # a record leaves the store about one record time before its first byte is sent
            taken.extend(tick - go - ((length - (50 + 8 * k)) * 8 + 64) / (TICK_US * 1000)
                         for k in range(udp.payload[4]))
        taken.sort()
        kept_before_frame = [0]
        for number in range(len(frames)):
            kept_before_frame.append(kept_before_frame[-1] + frame_of_primitive.count(number))
        measures = []
        for run in runs:
            after = following.get(run[0])
            if after is None:
                continue
            arrival = expected[run[0]]["emitted"] + latency
            open_frame = frame_of_primitive[after]
            ahead = kept_before_frame[open_frame] - bisect.bisect_left(taken, arrival)
            waiting = sum(1 for number in range(open_frame) if started[number] > arrival)
            measures.append(ahead + rule["frame_weight"] * waiting)
        if measures:
            result["numbers"][f"board{board}_queue_measure_at_drops"] = f"{min(measures)}..{max(measures)}"
            if min(measures) < rule["limit"] - rule.get("tolerance", 8):
                mismatches.append(f"board {board}: a drop began with the queue measure at {min(measures)}, "
                                  f"below the limit of {rule['limit']}")
    counter = _reply_words(want, replies, "primitives dropped at the queue limit")
    if counter is None:
        mismatches.append(f"board {board}: queue drop counter not read")
    elif counter[0] != len(missing):
        mismatches.append(f"board {board}: queue drop counter {counter[0]}, {len(missing)} primitives missing")
    if not missing and rule.get("drops", True):
        mismatches.append(f"board {board}: nothing was dropped, so the port was never over its capacity")
    result["numbers"][f"board{board}_queue_dropped"] = len(missing)
    result["numbers"][f"board{board}_queue_overflow_records"] = len(records)
    return mismatches


def check_reset_discards(board, rule, want, received, frames, replies, result):
    """What a domain reset discards is reported. Every primitive missing around the reset lies in the
    window that the reset may empty, and a lost-data record (type 3) opened no later than its tick names it.
    Each such record has a primitive with flag bit 1 in its own frame or as the first primitive of a later
    frame, the place that the first primitive behind the record takes on the wire. The cluster counters
    account for every cluster."""
    mismatches = []
    expected = want["primitives"]
    missing, following = _missing_primitives(expected, received)
    if not missing:
        return [f"board {board}: nothing was lost around the reset, so the scenario shows nothing"]
    # A rule names one reset's window, or several in "windows", each with its own record range.
    windows = rule.get("windows") or [{key: rule[key] for key in ("first", "last", "record_first", "record_last")}]
    records, statuses, contents = [], [], []
    covering = {w: [] for w in range(len(windows))}
    for number, (_, udp) in enumerate(frames):
        frame = ethernet.parse_primitive_payload(udp.payload)
        statuses.append(frame.status)
        contents.append(frame.primitives)
        for s in frame.specials:
            hits = [w for w, window in enumerate(windows)
                    if s.record_type == 3 and window["record_first"] <= s.value <= window["record_last"]]
            for w in hits:
                covering[w].append(s)
            if hits:
                records.append((number, s))
    result["numbers"][f"board{board}_reset_missing"] = len(missing)
    result["numbers"][f"board{board}_reset_lost_records"] = [(s.source, s.count, s.value) for _, s in records]

    uncovered = []
    for i in missing:
        p = expected[i]
        inside = [w for w, window in enumerate(windows) if window["first"] <= p["tick"] <= window["last"]]
        if not inside:
            mismatches.append(f"board {board}: primitive {describe(primitive_key(p))} lost outside the reset's "
                              "window")
        elif not any(s.value <= p["relative_tick"] for w in inside for s in covering[w]):
            uncovered.append(p["relative_tick"])
    if uncovered:
        mismatches.append(f"board {board}: {len(uncovered)} primitives lost with no lost-data record from their "
                          f"tick or before (ticks {uncovered[:6]}{' ...' if len(uncovered) > 6 else ''}, records "
                          f"{[(s.source, s.count, s.value) for _, s in records]})")

    for number, s in records:
        later = next((primitives[0] for primitives in contents[number + 1:] if primitives), None)
        if not any(p.flags & 2 for p in contents[number]) and (later is None or not later.flags & 2):
            mismatches.append(f"board {board}: lost-data record (source {s.source}, count {s.count}, tick "
                              f"{s.value}) in frame {number} with no primitive flagged behind it")

    # Shown, not required: the data-lost status bit, which the specification
    # ties to the framer's own drops and to an eth_clk reset, and the first
    # primitive after each run of missing ones, which a record written before
    # the run ends does not flag.
    first_record = min((number for number, _ in records), default=len(statuses))
    result["numbers"][f"board{board}_reset_status_lost"] = any(status & 0x20 for status in statuses[first_record:])
    got = [p for _, p in received]
    result["numbers"][f"board{board}_reset_unflagged_after_run"] = [
        got[following[i]].relative_tick for i in missing
        if i + 1 not in missing and following.get(i) is not None and not got[following[i]].flags & 2]

    counters = {note: _reply_words(want, replies, note) for note in rule.get("counters", [])}
    for note, words in counters.items():
        if words is None:
            mismatches.append(f"board {board}: counter '{note}' not read")
    if any(words is None for words in counters.values()):
        return mismatches
    values = {note: words[0] for note, words in counters.items()}
    result["numbers"][f"board{board}_reset_counters"] = values
    if "balance" in rule:
        total = values[rule["balance"][0]]
        parts = sum(values[note] for note in rule["balance"][1:])
        if total != parts:
            mismatches.append(f"board {board}: {rule['balance'][0]} {total}, "
                              f"{' + '.join(rule['balance'][1:])} {parts}")
    if "lost_counter" in rule:
        clusters = sum(expected[i]["count"] for i in missing)
        lost = values[rule["lost_counter"]]
        if lost != clusters:
            mismatches.append(f"board {board}: {rule['lost_counter']} {lost}, {clusters} clusters of "
                              f"{len(missing)} primitives missing")
    return mismatches


NEIGHBOUR_SOURCES = {1: "left", 2: "right"}


def split_neighbour_records(specials):
    """Overflow records of the neighbour transmitters (type 1, source 1 or 2) apart from the others."""
    neighbour = [(t, s) for t, s in specials if s.record_type == 1 and s.source in NEIGHBOUR_SOURCES]
    others = [(t, s) for t, s in specials if not (s.record_type == 1 and s.source in NEIGHBOUR_SOURCES)]
    return neighbour, others


def check_neighbour_overflow(board, want, frames, replies, result):
    """Overflow records of each transmitter, in stream order, count the model's drops of that side in order,
    each naming the tick of the first drop it counts, and together they count every drop. The flag goes on the
    first primitive built after the drops reach the sorter, which is up to 3.2 us before the record is written,
    so a primitive with the overflow flag travels between the frame of the side's previous record and the first
    frame with primitives after the record's own. Where the scenario reads the transmitter's drop counter, the
    records count exactly that many."""
    mismatches = []
    drops = {int(k): v for k, v in want.get("neighbour_drops", {}).items()}
    records = {source: [] for source in NEIGHBOUR_SOURCES}
    flagged_frames = set()
    primitive_frames = []
    for number, (tick, udp) in enumerate(frames):
        frame = ethernet.parse_primitive_payload(udp.payload)
        if any(p.flags & 1 for p in frame.primitives):
            flagged_frames.add(number)
        if frame.primitives:
            primitive_frames.append(number)
        for s in frame.specials:
            if s.record_type == 1 and s.source in NEIGHBOUR_SOURCES:
                records[s.source].append((number, s))
    for source, side in NEIGHBOUR_SOURCES.items():
        ticks = drops.get(source, [])
        position = 0
        previous = 0
        for number, record in records[source]:
            if position >= len(ticks):
                mismatches.append(f"board {board}: {side} transmitter overflow record in frame {number} counts "
                                  f"{record.count} drops beyond the {len(ticks)} of the model")
                position += record.count
                continue
            if record.value != ticks[position]:
                mismatches.append(f"board {board}: {side} transmitter overflow record in frame {number} names "
                                  f"tick {record.value}, the first drop it counts is at {ticks[position]}")
            later = next((n for n in primitive_frames if n > number), number + 1)
            if not flagged_frames & set(range(previous, later + 1)):
                mismatches.append(f"board {board}: {side} transmitter overflow record in frame {number} with no "
                                  f"primitive carrying the overflow flag in frames {previous} to {later}")
            previous = number
            position += record.count
        counted = sum(record.count for _, record in records[source])
        if counted != len(ticks):
            mismatches.append(f"board {board}: {side} transmitter overflow records count {counted} drops, "
                              f"the model {len(ticks)}")
        counter = _reply_words(want, replies, f"{side} transmitter drops")
        reporting = not want.get("config", {}).get(f"no_{side}", False)
        if counter is not None and reporting and counter[0] != counted:
            mismatches.append(f"board {board}: {side} transmitter drop counter {counter[0]}, records count "
                              f"{counted}")
        if ticks or records[source]:
            result["numbers"][f"board{board}_{side}_drop_records"] = f"{len(records[source])}:{counted}/{len(ticks)}"
    return mismatches


def check_rates(board, expected, want, received, frames, replies, result):
    """Rules that the scenario adds in ``checks``: the rates it claims and the latency it must meet."""
    mismatches = []
    for rule in expected.get("checks", []):
        kind = rule.get("kind")
        if "boards" in rule and board not in rule["boards"]:
            continue
        if kind == "latency":
            worst = result["numbers"].get(f"board{board}_worst_latency_ticks")
            measured = sum(1 for p in want["primitives"] if p["last_sample"] is not None)
            if worst is None or measured == 0:
                mismatches.append(f"board {board}: no latency measured")
                continue
            result["numbers"][f"board{board}_worst_latency_us"] = round(worst * TICK_US, 2)
            if worst * TICK_US >= rule["limit_us"]:
                mismatches.append(f"board {board}: worst latency {worst * TICK_US:.2f} us")
        elif kind == "rate":
            # The rate offered to the port is judged on the model's primitives,
            # each of which is received or accounted for as a drop.
            span = (rule["last"] - rule["first"]) * TICK_US
            offered = sum(1 for p in want["primitives"] if rule["first"] <= p["tick"] <= rule["last"]) / span
            sob = expected["sob_ticks"][0]
            delivered = sum(1 for _, p in received if rule["first"] <= p.relative_tick + sob <= rule["last"]) / span
            result["numbers"][f"board{board}_offered_rate_M"] = round(offered, 3)
            result["numbers"][f"board{board}_primitive_rate_M"] = round(delivered, 3)
            if offered < 0.995 * rule["rate"]:
                mismatches.append(f"board {board}: {offered:.3f} M primitives/s offered, {rule['rate']} intended")
        elif kind in ("candidate_rate", "edge_rate", "lane_rate"):
            ticks = rule["ticks"] if "ticks" in rule else rule["last"] - rule["first"]
            if kind == "lane_rate":
                words = _reply_words(want, replies, "clusters accepted")
                count = words[0] if words else None
            else:
                words = _reply_words(want, replies, "peak counters")
                if words is not None and kind == "edge_rate":
                    words = words[12:] if board == 0 else words[:12]
                count = sum(words) if words else None
            if count is None:
                mismatches.append(f"board {board}: counters for the {kind} not read")
                continue
            rate = count / (ticks * TICK_US)
            result["numbers"][f"board{board}_{kind}_M"] = round(rate, 2)
            if rate < 0.98 * rule["rate"]:
                mismatches.append(f"board {board}: {kind} {rate:.2f} M/s, {rule['rate']} intended")
        elif kind == "port_overflow":
            mismatches += check_port_overflow(board, rule, want, received, frames, replies, result)
        elif kind == "reset_discards":
            mismatches += check_reset_discards(board, rule, want, received, frames, replies, result)
        elif kind in ("boundary_once", "frame_led"):
            pass        # rules on both boards, see check_row and check_frame_led
        elif kind == "readback_counters":
            mismatches += check_readback_counters(board, rule, frames, received, result)
        else:
            mismatches.append(f"unknown check {kind}")
    return mismatches


def check_row(expected, received, result):
    """Rules on both boards' output together: a boundary pair within Ws gives one unflagged primitive or
    flagged ones, never two unflagged and never none; a pair outside Ws gives one on each board."""
    mismatches = []
    for rule in expected.get("checks", []):
        if rule.get("kind") != "boundary_once":
            continue
        by_bin = []
        for board in (0, 1):
            by_bin.append({2 * (p.relative_tick + rule["sob"]) + (p.fine >> 7): p
                           for _, p in received.get(board, [])})
        counts = {"once": 0, "flagged": 0, "both": 0}
        for bin0, bin1, inside in rule["pairs"]:
            found = [p for p in (by_bin[0].get(bin0), by_bin[1].get(bin1)) if p is not None]
            clean = [p for p in found if not p.flags & 4]
            if inside and (len(clean) > 1 or not found):
                mismatches.append(f"boundary pair at bins {bin0}/{bin1}: {len(found)} primitives, "
                                  f"{len(clean)} unflagged")
            elif not inside and len(found) != 2:
                mismatches.append(f"boundary pair at bins {bin0}/{bin1} outside Ws: {len(found)} primitives")
            counts["both" if not inside else "once" if len(clean) == 1 else "flagged"] += 1
        result["numbers"]["boundary_pairs"] = "{once} once, {flagged} flagged, {both} outside Ws".format(**counts)
    return mismatches


# CLOCK LOSS AND STANDALONE

def check_clock_status(board, frames, clock, result, go):
    """Fallback and standalone bits of the frame status only inside their windows, and present where required."""
    mismatches = []
    seen = [0] * len(clock["status"])
    for tick, udp in frames:
        if len(udp.payload) < 2:
            mismatches.append(f"board {board}: primitive frame at tick {tick} too short for its status")
            continue
        status = udp.payload[1] & 0x3
        allowed = 0
        for i, window in enumerate(clock["status"]):
            if window["first"] <= tick - go <= window["last"]:
                allowed |= window["bits"]
                if status & window["bits"]:
                    seen[i] += 1
        if status & ~allowed:
            mismatches.append(f"board {board}: frame at scenario tick {tick - go} has status bits {status:x}, "
                              f"allowed {allowed:x}")
    for i, window in enumerate(clock["status"]):
        result["numbers"][f"board{board}_status_window{i}_frames"] = seen[i]
        if window["required"] and not seen[i]:
            mismatches.append(f"board {board}: no frame with status bits {window['bits']:x} in scenario ticks "
                              f"{window['first']} to {window['last']}")
    return mismatches


def check_clock_log(directory, clock, go, result, sob_ticks=()):
    """The planned stops happened, and each board changed its reference as often as planned."""
    mismatches = []
    stops, starts, senders, switches = [], [], [], {0: [], 1: []}
    flag_changes = {0: [], 1: []}
    last = {}
    last_flag = {}
    selected = {0: 1, 1: 1}
    path = os.path.join(directory, "tb.log")
    if not os.path.exists(path) or go is None:
        return ["no testbench log with a GO line for the clock checks"]
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields[:2] == ["CLOCK", "stop"]:
                stops.append(int(fields[2]) - go)
            elif fields[:2] == ["CLOCK", "start"]:
                starts.append(int(fields[2]) - go)
            elif fields[:2] == ["CLOCK", "senders"]:
                senders.append(int(fields[2]) - go)
            elif fields and fields[0] == "SELECT":
                tick = int(fields[1])
                for board in (0, 1):
                    select = int(fields[2 + board])
                    if board in last and select != last[board] and tick >= go:
                        switches[board].append((tick - go, select))
                    last[board] = select
                    selected[board] = select
            elif fields and fields[0] == "LED":
                tick = int(fields[1])
                for board in (0, 1):
                    leds = int(fields[2 + board])
                    flag = leds & LED_FALLBACK
                    if board in last_flag and flag != last_flag[board] and tick >= go:
                        flag_changes[board].append((tick - go, flag, leds, selected[board]))
                    last_flag[board] = flag
    planned = [tick for tick, _ in clock["stops"]]
    if stops != planned or len(starts) != len(planned):
        mismatches.append(f"experiment clock stopped at {stops} and started at {starts}, planned stops {planned}")
    own = [clock["sender_free"][0]] if clock.get("sender_free") else []
    if senders != own:
        mismatches.append(f"senders took their own clock at {senders}, planned {own}")
    for board in (0, 1):
        result["numbers"][f"board{board}_reference_changes"] = ",".join(
            f"{'osc' if select else 'exp'}@{tick}" for tick, select in switches[board])
        if len(switches[board]) != clock["switches"]:
            mismatches.append(f"board {board}: reference changed {len(switches[board])} times after the start, "
                              f"expected {clock['switches']}")
        mismatches += check_flag_led(board, flag_changes[board], clock, result, sob_ticks)
    return mismatches


def check_flag_led(board, changes, clock, result, sob_ticks=()):
    """The fallback flag (LED 0) rises at the loss and falls once, inside its window, on exp_clk with links up.

    A flag still set from the start-up on the oscillator must fall at the first start of burst.
    """
    result["numbers"][f"board{board}_fallback_changes"] = ",".join(f"{v}@{t}" for t, v, _, _ in changes)
    stop = clock["stops"][0][0] if clock["stops"] else None
    mismatches = []
    if changes and changes[0][1] == 0 and (stop is None or changes[0][0] < stop):
        fall = changes[0][0]
        if not sob_ticks or not sob_ticks[0] <= fall <= sob_ticks[0] + 200:
            mismatches.append(f"board {board}: fallback flag set at the start fell at scenario tick {fall}, "
                              f"not at the first start of burst")
        changes = changes[1:]
    window = clock.get("flag_clear")
    if window is None:
        return mismatches + ([f"board {board}: fallback flag changed at {changes}, expected never"]
                             if changes else [])
    if len(window) > 2:
        if [v for _, v, _, _ in changes] != [1] or not window[0] <= changes[0][0] <= window[1]:
            mismatches.append(f"board {board}: fallback flag changes {[(t, v) for t, v, _, _ in changes]}, "
                              f"expected one rise in scenario ticks {window[0]} to {window[1]} and no fall")
        return mismatches
    if len(changes) != 2 or changes[0][1] != 1 or changes[1][1] != 0:
        return mismatches + [f"board {board}: fallback flag changes {[(t, v) for t, v, _, _ in changes]}, "
                             f"expected one rise and one fall"]
    (rise, _, _, _), (fall, _, leds, select) = changes
    if stop is not None and rise != stop:
        mismatches.append(f"board {board}: fallback flag rose at scenario tick {rise}, the clock stopped after "
                          f"{stop}")
    if not window[0] <= fall <= window[1]:
        mismatches.append(f"board {board}: fallback flag fell at scenario tick {fall}, expected {window[0]} to "
                          f"{window[1]}")
    if select or not leds & LED_CLOCK_PRESENT or not leds & LED_LINKS_ALIGNED:
        mismatches.append(f"board {board}: fallback flag fell with LEDs {leds:04b} and the "
                          f"{'oscillator' if select else 'experiment clock'} selected (reference, clock or links "
                          f"not back)")
    return mismatches


def check_frame_led(directory, result):
    """LED 3 lights with the first frame sent and stays lit, since a run lasts far less than 0.1 s."""
    mismatches = []
    leds = {0: [], 1: []}
    with open(os.path.join(directory, "tb.log")) as f:
        for line in f:
            fields = line.split()
            if fields and fields[0] == "LED":
                if len(fields) < 5:
                    return ["LED lines of the testbench log carry no time"]
                for board in (0, 1):
                    leds[board].append((int(fields[4]), (int(fields[2 + board]) >> 3) & 1))
    for board in (0, 1):
        first = None
        path = os.path.join(directory, f"capture{board}.txt")
        if os.path.exists(path):
            with open(path) as f:
                for line in f:
                    fields = line.split()
                    if len(fields) == 6 and fields[0] == "FRAME":
                        # end of the frame, less its bytes and the preamble at 8 ns a byte
                        first = (int(fields[2]) - (int(fields[4]) + 8) * 8000, int(fields[2]))
                        break
        if first is None:
            mismatches.append(f"board {board}: no frame sent, so the frame LED cannot be judged")
            continue
        start, finish = first
        lit = 0
        rise = None
        for time, value in leds[board]:
            if value and not lit:
                rise = time if rise is None else rise
                if time < start:
                    mismatches.append(f"board {board}: frame LED lit at {time} ps, before the first frame began at "
                                      f"{start} ps")
            elif lit and not value:
                mismatches.append(f"board {board}: frame LED went dark at {time} ps, less than 0.1 s after a frame")
            lit = value
        result["numbers"][f"board{board}_frame_led_rise_us"] = None if rise is None else round(rise / 1e6, 2)
        if rise is None or rise > finish + 2000000:
            mismatches.append(f"board {board}: frame LED not lit within 2 us of the first frame, which ended at "
                              f"{finish} ps")
    return mismatches


# STUB CHECK

def check_stub(directory, result):
    """Loopback of the testbench itself: lanes, command line and host against the stimulus."""
    log = read_log(directory, {"failures": []})
    go = log["go"] or 0
    train = 0
    for lane in range(30):
        train |= 0b00000001111111 << (14 * lane)
    with open(os.path.join(directory, "plusargs")) as f:
        args = dict(line.strip()[1:].split("=", 1) for line in f if line.strip())
    train_ticks = int(args["train_ticks"])
    for board in (0, 1):
        with open(os.path.join(directory, f"idle{board}.hex")) as f:
            idle = [int(line, 16) for line in f]
        with open(os.path.join(directory, f"lanes{board}.hex")) as f:
            stimulus = [train if t < train_ticks else idle[t % 64] for t in range(go)]
            stimulus += [int(line, 16) for line in f]
        seen = 0
        path = os.path.join(directory, f"stub{board}.txt")
        if not os.path.exists(path):
            result["failures"].append(f"board {board}: no stub record")
            continue
        commands = {}
        with open(path) as f:
            for line in f:
                fields = line.split()
                if fields[0] == "LANES":
                    tick, word = int(fields[1]), int(fields[2], 16)
                    if tick < len(stimulus):
                        seen += 1
                        if word != stimulus[tick]:
                            diff = word ^ stimulus[tick]
                            lanes = sorted({i // 14 for i in range(420) if (diff >> i) & 1})
                            result["failures"].append(f"board {board}: tick {tick} lanes {lanes} differ")
                elif fields[0] == "CMD":
                    commands[int(fields[1])] = int(fields[2]) | (int(fields[3]) << 1)
        with open(os.path.join(directory, "command.hex")) as f:
            command = [0] * go + [int(line, 16) for line in f]
        for tick, value in enumerate(command):
            if commands.get(tick, 0) != value:
                result["failures"].append(f"board {board}: command line at tick {tick} read "
                                          f"{commands.get(tick, 0)}, sent {value}")
        result["numbers"][f"board{board}_ticks_compared"] = seen
        result["numbers"][f"board{board}_command_ticks"] = sum(1 for v in command if v)
        if seen < len(stimulus) - 50:
            result["failures"].append(f"board {board}: only {seen} of {len(stimulus)} ticks received")

        with open(os.path.join(directory, "requests.hex")) as f:
            request_bytes = bytes(int(line, 16) for line in f)
        with open(os.path.join(directory, "request_index.hex")) as f:
            index = [int(line, 16) for line in f]
        requests = [request_bytes[index[i]:index[i] + index[i + 1]] for i in range(0, len(index), 3)]
        sent = [requests[s[2]] for s in log["sent"] if s[0] == board]
        frames = read_capture(directory, board, result)
        if len(frames) != len(sent):
            result["failures"].append(f"board {board}: {len(frames)} echoes for {len(sent)} requests")
        for (tick, echo), request in zip(frames, sent):
            body = bytearray(request[:-4])
            body[34:36], body[36:38] = request[36:38], request[34:36]
            want = bytes(body) + ethernet.crc32(body).to_bytes(4, "little")
            if echo != want:
                result["failures"].append(f"board {board}: echo at tick {tick} differs from its request")
        result["numbers"][f"board{board}_echoes"] = len(frames)


# MAIN CHECK

def check(directory, stub=False):
    result = {"directory": directory, "failures": [], "mismatches": [], "numbers": {}, "passed": False,
              "known": []}
    with open(os.path.join(directory, "expected.json")) as f:
        expected = json.load(f)
    result["name"] = expected["name"]
    log = read_log(directory, result)
    if log["end"]:
        result["numbers"]["go_tick"] = log["go"]
        result["numbers"]["end_tick"] = log["end"][0]
        result["numbers"]["simulated_us"] = round(log["end"][0] * 24950e-6, 1)
    if stub:
        check_stub(directory, result)
        result["passed"] = not result["failures"]
        return result

    total_frames = 0
    received = {}
    for board in (0, 1):
        want = expected["boards"][str(board)]
        frames = read_capture(directory, board, result)
        total_frames += len(frames)
        kinds = classify(board, frames, result)
        primitives, specials, statuses = check_primitive_frames(board, kinds["primitive"], result)
        received[board] = primitives
        result["numbers"][f"board{board}_frames"] = len(kinds["primitive"])
        result["numbers"][f"board{board}_primitives_expected"] = len(want["primitives"])
        result["numbers"][f"board{board}_primitives_received"] = len(primitives)
        result["numbers"][f"board{board}_specials_received"] = len(specials)
        result["numbers"][f"board{board}_model_clusters"] = want["clusters"]
        if expected["expect_primitives"] and not primitives:
            result["failures"].append(f"board {board}: no primitive captured")
        if "clock" in expected:
            result["mismatches"] += check_clock_status(board, kinds["primitive"], expected["clock"], result,
                                                       log["go"] or 0)
        else:
            for status in set(statuses):
                if status & 0x3:
                    result["mismatches"].append(f"board {board}: frame status 0x{status:02x} has fallback or "
                                                "standalone set")
        result["numbers"][f"board{board}_status_bits"] = sorted(set(statuses))
        result["mismatches"] += compare_primitives(board, want["primitives"], primitives, result, log["go"] or 0)
        _, other_specials = split_neighbour_records(specials)
        result["mismatches"] += compare_specials(board, want["specials"], want["fuzzy"], other_specials, result)
        reply_mismatches, replies = compare_replies(board, want["replies"], kinds["reply"], result)
        result["mismatches"] += reply_mismatches
        result["mismatches"] += check_neighbour_overflow(board, want, kinds["primitive"], replies, result)
        result["mismatches"] += check_rates(board, expected, want, primitives, kinds["primitive"], replies, result)
        result["numbers"][f"board{board}_replies"] = len(replies)
        if any(r["note"].startswith("trigger") for r in want["replies"]):
            result["mismatches"] += check_triggers(board, expected, replies, result)
        arp = [data.hex() for _, data in kinds["arp"]]
        if arp != want["arp"]:
            result["mismatches"].append(f"board {board}: {len(arp)} ARP replies, expected {len(want['arp'])} "
                                        "(or different bytes)")
        result["numbers"][f"board{board}_arp"] = len(arp)
    result["mismatches"] += check_row(expected, received, result)
    if total_frames == 0:
        result["failures"].append("nothing captured")
    if "clock" in expected:
        result["mismatches"] += check_clock_log(directory, expected["clock"], log["go"], result,
                                                expected.get("sob_ticks", []))
    if any(rule.get("kind") == "frame_led" for rule in expected.get("checks", [])):
        result["mismatches"] += check_frame_led(directory, result)
    result["numbers"]["mismatches"] = len(result["mismatches"])
    result["passed"] = not result["failures"] and not result["mismatches"]
    return result


def print_result(result, limit=60):
    for line in result["failures"]:
        print(f"[{result['name']}] FAIL {line}")
    for line in result["mismatches"][:limit]:
        print(f"[{result['name']}] MISMATCH {line}")
    if len(result["mismatches"]) > limit:
        print(f"[{result['name']}] ... {len(result['mismatches']) - limit} more mismatches")
    numbers = " ".join(f"{k}={v}" for k, v in result["numbers"].items() if not isinstance(v, list))
    print(f"[{result['name']}] {'PASS' if result['passed'] else 'FAIL'} {numbers} "
          f"wall_sim_s={result.get('wall_sim_s')}")


if __name__ == "__main__":
    r = check(sys.argv[1], stub="--stub" in sys.argv)
    print_result(r)
    sys.exit(0 if r["passed"] else 1)
