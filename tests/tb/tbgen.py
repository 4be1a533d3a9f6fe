import bisect
import json
import os
import sys
from dataclasses import asdict, replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from calomodel import BoardConfig, Pulse, Row, Scenario  # noqa: E402
from calomodel import ethernet, links  # noqa: E402
from calomodel.aligner import align_frames  # noqa: E402
from calomodel.merger import FLAG_LATE, FLAG_OVERFLOW  # noqa: E402
from calomodel.sorter import (RECORD_OVERFLOW, SOURCE_LEFT, SOURCE_RIGHT, Primitive,  # noqa: E402
                              SpecialRecord)

# The transmitters' drops reach the sorter a few ticks after the model notes
# them, so the overflow flag may land on another primitive of that time or on
# the first one after it. The checker verifies it against the records instead.
DROP_FLAG_SLACK = (-4, 8)           # ticks around each noted drop

MAX_TICKS = 16384
EXP_PERIOD_PS = 24950
TICK_US = EXP_PERIOD_PS / 1.0e6
LINK_LATENCY = 8

HOST_MAC = 0x020000000A01
HOST_IP = 0xC0A80101
HOST_PORT = 0xD000
POLL_TAGS = range(240, 256)

OP_END, OP_WAIT, OP_AT, OP_SEND, OP_SEND_WAIT, OP_WAIT_TAG, OP_POLL, OP_DEADLINE, OP_NOTE, OP_GO = range(10)
OP_WAIT_LED = 20
TRAIN_TICKS = 30000         # training words from the senders after power-up
ETHERNET_DEADLINE = 2000    # absolute ticks for the first register reply
READY_DEADLINE = 50000      # absolute ticks for links, neighbours and sorters to be ready

CODE_SOB = 0x01
CODE_EOB = 0x02
CODE_REPORT = 0x03
COMMAND_TICKS = 10

STATUS_READY_MASK = (0x3F << 8) | (0xF << 3) | (1 << 16) | 1
REPLY_TIMEOUT = 800


def _noise_free_fit(peak, amplitude, baseline, gain, alpha):
    """(onset tick, fine) of the candidate of one noise-free pulse, as the model finds it."""
    from calomodel.fit import fit_samples, onset_time
    from calomodel.scenario import TICK_NS, pulse_shape
    first = int(np.floor(peak)) - 4
    ticks = np.arange(first, first + 9)
    samples = np.clip(np.rint(baseline + amplitude * pulse_shape((ticks - peak) * TICK_NS)), 0, 16383)
    for i in range(len(ticks) - 3):
        fit = fit_samples([int(v) for v in samples[i:i + 4]], 0, 64, gain, alpha)
        if fit is not None:
            return onset_time(int(ticks[i + 2]), fit.onset)
    return None


def _merge_windows(windows):
    """Overlapping (first, last) windows joined, in order."""
    merged = []
    for first, last in sorted(windows):
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    return merged


def board_mac(board):
    return 0x02CA10000000 | board


def board_ip(board):
    return 0xC0A80164 + board


class Bench:
    """One scenario of the two-board testbench: stimulus, script and the model's expectation."""

    def __init__(self, name, seed=1, baseline=20, noise=2.0, lsb_first=True):
        self.name = name
        self.seed = seed
        self.baseline = baseline
        self.noise = noise
        self.lsb_first = lsb_first
        self.rng = np.random.default_rng(seed)
        self.pulses = {0: [], 1: []}
        self.sob_ticks = []
        self.sender_restarts = []           # ticks at which the senders restart their count
        self.command = np.zeros(MAX_TICKS, dtype=np.int64)
        self.script = []
        self.requests = []                  # (bytes, tag)
        self.replies = {0: [], 1: []}       # expected replies in order
        self.arp = {0: [], 1: []}           # expected ARP reply frames
        self.tags = {0: 0, 1: 0}
        self.poll_tags = {0: 240, 1: 240}
        self.configs = {0: BoardConfig(board=0, no_left=True), 1: BoardConfig(board=1, no_right=True)}
        self.overrides = {}                 # (board, tick, lane) -> 14-bit word
        self.flips = []                     # (board, tick, link, positions)
        self.dropped_links = []             # (board, first, end, links) not delivered to the model
        self.skew = {b: self._random_skew() for b in (0, 1)}
        self.fuzzy = {0: [], 1: []}
        self.flag_after = {0: [], 1: []}
        self.burst_reports = []
        self.sorter_events = []
        self.triggers = []
        self.expect_primitives = True
        self.end_tick = None
        self.plusargs = {}
        self.notes = []
        self.shapes = {0: [], 1: []}        # (channel, first tick, values above the baseline)
        self.optional = {0: [], 1: []}      # (first, last) onset ticks whose primitives may be lost
        self.loose_flags = {0: [], 1: []}   # (first, last, flag bits) that may differ from the model
        self.checks = []
        self.pipeline = False
        self.pending = {0: [], 1: []}
        self.row_link_latency = 3           # model ticks between the boards' neighbour links
        self.model_checks = []              # callables on the model Row, each returns a list of faults
        self.count_lag = 0                  # senders' count behind its usual phase before the first burst

    # LANE SKEW

    def _random_skew(self):
        """Whole bits 0 to 2 and one of three fractions of a bit per lane.

        The fractions come from a short list because every distinct edge time
        costs a full evaluation of both boards in the simulator.
        """
        bit = EXP_PERIOD_PS / 14.0
        phases = (310.0, 310.0 + 0.35 * bit, 310.0 + 0.7 * bit)
        return [int(phases[self.rng.integers(0, 3)] + self.rng.integers(0, 3) * bit) for _ in range(30)]

    def sender_latency(self, board, link, ticks):
        """Every lane of one sender later by whole ticks; the senders keep 64 tick edges, so 62 at most."""
        if not 0 <= ticks <= 62:
            raise ValueError(f"sender latency of {ticks} ticks")
        for k in range(5):
            self.skew[board][5 * link + k] += ticks * EXP_PERIOD_PS

    def sender_count_lag(self, ticks):
        """From power-up to their first start of burst the senders count ``ticks`` behind their usual phase."""
        self.count_lag = ticks

    # SAMPLES

    def pulse(self, board, channel, tick, amplitude):
        self.pulses[board].append(Pulse(channel, float(tick), float(amplitude)))

    def shape(self, board, channel, first, values):
        """Samples above the baseline from tick ``first`` on, for shapes a pulse cannot make."""
        self.shapes[board].append((channel, first, list(values)))

    def place(self, board, channel, target_bin, amplitude, channel_gain=4096, alpha=77):
        """Pulse whose cluster falls in sorter bin ``target_bin``, found on the noise-free shape."""
        for step in range(400):
            peak = target_bin / 2.0 + 0.5 + step * 0.01
            fit = _noise_free_fit(peak, amplitude, self.baseline, channel_gain, alpha)
            if fit is not None and 2 * fit[0] + (fit[1] >> 7) == target_bin:
                self.pulse(board, channel, peak, amplitude)
                return peak
        raise ValueError(f"no pulse phase gives bin {target_bin}")

    def training(self, board, first, end, links_=range(6)):
        for t in range(first, end):
            for link in links_:
                for k in range(5):
                    self.overrides[(board, t, 5 * link + k)] = links.TRAINING_WORD
        self.dropped_links.append((board, first, end, list(links_)))

    def lanes_low(self, board, link, first, end, back):
        """The lanes of one link held low over [first, end); the model takes nothing from it until ``back``."""
        for t in range(first, end):
            for k in range(5):
                self.overrides[(board, t, 5 * link + k)] = 0
        self.dropped_links.append((board, first, back, [link]))

    def prbs(self, board, link, first, end, error_ticks=()):
        words = links.prbs7_words(end - first, state=0x5A)
        for k in range(5):
            for i, t in enumerate(range(first, end)):
                word = words[(i + 3 * k) % len(words)]
                if (t, k) in error_ticks:
                    word ^= 1 << 5
                self.overrides[(board, t, 5 * link + k)] = word
        self.dropped_links.append((board, first, end, [link]))

    def flip(self, board, tick, link, positions):
        self.flips.append((board, tick, link, tuple(positions)))

    # COMMAND LINE

    def serial_command(self, tick, code):
        bits = [1]
        order = range(8) if self.lsb_first else range(7, -1, -1)
        bits += [(code >> i) & 1 for i in order]
        bits.append(bin(code).count("1") & 1)
        for i, bit in enumerate(bits):
            if self.command[tick + i] & 2:
                raise ValueError(f"commands overlap at tick {tick + i}")
            self.command[tick + i] |= bit << 1

    def trigger(self, tick):
        self.command[tick] |= 1
        self.triggers.append(tick)

    def start_of_burst(self, tick, senders=None):
        """Senders restart their count at ``tick``, or at ``senders`` if given; the command goes out so that it
        ends at ``tick``."""
        self.serial_command(tick - COMMAND_TICKS, CODE_SOB)
        self.sob_ticks.append(tick)
        self.sender_restarts.append(tick if senders is None else senders)

    def end_of_burst(self, tick):
        self.serial_command(tick - COMMAND_TICKS, CODE_EOB)
        self.eob_tick = tick

    def report(self, tick):
        self.serial_command(tick - COMMAND_TICKS, CODE_REPORT)
        count = self.eob_tick - self.sob_ticks[-1]
        self.burst_reports.append((tick, len(self.sob_ticks), count))

    # SCRIPT

    def step(self, op, a=0, b=0, c=0, d=0):
        self.script.append((op, a, b, c, d))

    def at(self, tick):
        self.step(OP_AT, tick)

    def wait(self, ticks):
        self.step(OP_WAIT, ticks)

    def note(self, number):
        self.step(OP_NOTE, number)
        self.notes.append(number)

    def _tag(self, board):
        tag = self.tags[board]
        self.tags[board] = (tag + 1) % POLL_TAGS.start
        return tag

    def _request(self, board, payload, tag):
        frame = ethernet.udp_frame(board_mac(board), HOST_MAC, HOST_IP, board_ip(board), HOST_PORT,
                                   ethernet.REGISTER_PORT, payload)
        self.requests.append((frame, tag))
        return len(self.requests) - 1

    def access(self, board, operation, address, count=0, data=0, status=0, words=None, mask=None,
               wait=True, note="", compare="eq"):
        """One register request with its expected reply. ``words`` None leaves the data unchecked."""
        tag = self._tag(board)
        index = self._request(board, ethernet.register_request(operation, tag, address, count, data), tag)
        self.replies[board].append({"tag": tag, "operation": operation, "address": address, "status": status,
                                    "words": words, "mask": mask, "note": note, "count": count,
                                    "compare": compare})
        if self.pipeline and wait:
            self.step(OP_SEND, board, index)
            self.pending[board].append(tag)
            if len(self.pending[board]) >= 8:
                self.sync()
        else:
            self.step(OP_SEND_WAIT if wait else OP_SEND, board, index, REPLY_TIMEOUT)
        return tag

    def sync(self):
        """Wait for the replies of every pipelined request."""
        for board in (0, 1):
            for tag in self.pending[board]:
                self.wait_tag(board, tag)
            self.pending[board] = []

    def raw_request(self, board, payload, operation, address, status, note=""):
        """Request with arbitrary payload bytes; the tag is byte 1."""
        tag = self._tag(board)
        payload = bytearray(payload)
        if len(payload) > 1:
            payload[1] = tag
        index = self._request(board, bytes(payload), tag)
        self.replies[board].append({"tag": tag, "operation": operation, "address": address, "status": status,
                                    "words": [], "mask": None, "note": note, "count": 0})
        self.step(OP_SEND_WAIT, board, index, REPLY_TIMEOUT)
        return tag

    def write(self, board, address, value, status=0, **kw):
        return self.access(board, ethernet.OP_WRITE, address, data=value, status=status,
                           words=[] if status in (0, 1, 2, 4, 5) else None, **kw)

    def read(self, board, address, value=None, status=0, mask=None, **kw):
        words = None
        if status != 0:
            words = []
        elif callable(value) or isinstance(value, list):
            words = value
        elif value is not None:
            words = [value]
        return self.access(board, ethernet.OP_READ, address, status=status, words=words, mask=mask, **kw)

    def block_read(self, board, address, count, values=None, status=0, **kw):
        return self.access(board, ethernet.OP_BLOCK_READ, address, count=count, status=status,
                           words=values, **kw)

    def wait_tag(self, board, tag):
        self.step(OP_WAIT_TAG, board, tag, REPLY_TIMEOUT)

    def poll(self, board, address, mask, value, deadline, give_up=True):
        """Read until (word & mask) == value; a poll that misses its deadline ends the run."""
        tag = self.poll_tags[board]
        self.poll_tags[board] = 240 + (tag - 239) % 16
        index = self._request(board, ethernet.register_request(ethernet.OP_READ, tag, address), tag)
        self.step(OP_DEADLINE, deadline, 1 if give_up else 0)
        self.step(OP_POLL, board, index, mask, value)

    def arp_request(self, board, target_ip=None):
        target = board_ip(board) if target_ip is None else target_ip
        frame = ethernet.arp_request(HOST_MAC, HOST_IP, target)
        self.requests.append((frame, 0))
        reply = ethernet.arp_reply(frame, board_mac(board), board_ip(board))
        if reply is not None:
            self.arp[board].append(reply.hex())
        self.step(OP_SEND, board, len(self.requests) - 1)

    def set_config(self, board, address, value, **fields):
        """Register write that the model's configuration follows."""
        self.write(board, address, value)
        self.configs[board] = replace(self.configs[board], **fields)

    # EXPECTATIONS BEYOND THE MODEL

    def expect_special(self, board, record_type, source, count=(1, 0xFFFF), value=(0, 0xFFFFFFFF),
                       occurrences=(1, 1), why=""):
        sources = list(source) if isinstance(source, (list, tuple, range)) else [source]
        self.fuzzy[board].append({"type": record_type, "source": sources, "count": list(count),
                                  "value": list(value), "occurrences": list(occurrences), "why": why})

    def flag_first_primitive_after(self, board, tick, flag=FLAG_LATE, why=""):
        self.flag_after[board].append((tick, flag, why))

    def may_lose(self, board, first, last):
        """Primitives whose earliest cluster lies in [first, last] may be missing, not altered."""
        self.optional[board].append((first, last))

    def loose_flag(self, board, first, last, bits=FLAG_LATE):
        """Flag bits that may be set on primitives emitted in [first, last]."""
        self.loose_flags[board].append((first, last, bits))

    # CLOCK EVENTS

    def _clock(self):
        if not hasattr(self, "clock_plan"):
            self.clock_plan = {"stops": [], "fallback": [], "status": [], "skew_after": None,
                               "skew_change": None, "sender_free": None, "switches": 0, "flag_clear": None}
        return self.clock_plan

    def stop_clock(self, tick, gap_ps):
        """exp_clk stops after scenario tick ``tick`` and returns ``gap_ps`` later; ticks do not advance meanwhile."""
        plan = self._clock()
        k = len(plan["stops"])
        self.plusargs[f"exp_stop{k}"] = str(tick)
        self.plusargs[f"exp_gap{k}"] = str(gap_ps)
        plan["stops"].append((tick, gap_ps))

    def senders_own_clock(self, tick, ppm):
        """From scenario tick ``tick`` on, the sample senders run from their own clock ``ppm`` off nominal."""
        self.plusargs["sender_free"] = str(tick)
        self.plusargs["sender_ppm"] = str(ppm)
        self._clock()["sender_free"] = (tick, ppm)

    def change_skew(self, board, tick, skews):
        """Lane skews of ``board`` in ps from scenario tick ``tick`` on."""
        plan = self._clock()
        plan["skew_after"] = plan["skew_after"] or {b: list(self.skew[b]) for b in (0, 1)}
        plan["skew_after"][board] = [int(v) for v in skews]
        plan["skew_change"] = tick
        self.plusargs["skew_change"] = str(tick)

    def wait_led(self, board, mask, value, deadline):
        """Wait until the board's LEDs show ``value`` under ``mask``; an error after scenario tick ``deadline``."""
        self.step(OP_WAIT_LED, board, mask, value, deadline)

    def fallback_window(self, first, end, axis_lost=0):
        """Clusters decided in [first, end) carry the clock fallback flag in the model.

        ``axis_lost`` ticks are lost by the boards' axes at ``first``, where
        tick_clk stops for a switch while the senders run on.
        """
        self._clock()["fallback"].append((first, end, axis_lost) if axis_lost else (first, end))

    def expect_status(self, first, last, bits, required=True):
        """Frame status bits [1:0] that frames captured in [first, last] may carry (and must, if ``required``)."""
        self._clock()["status"].append({"first": first, "last": last, "bits": bits, "required": required})

    def expect_switches(self, count):
        """Changes of the reference selection LED that each board must show."""
        self._clock()["switches"] = count

    def expect_flag_clear(self, first, last):
        """The fallback LED rises once at the loss and falls in scenario ticks [first, last], on exp_clk with
        every sample link aligned; None for a run in which it never rises."""
        self._clock()["flag_clear"] = None if first is None else (first, last)

    def expect_flag_rise(self, first, last):
        """The fallback LED rises once in scenario ticks [first, last] and stays set to the end of the run."""
        self._clock()["flag_clear"] = (first, last, "rise")

    def _clock_events(self):
        plan = getattr(self, "clock_plan", None)
        return {"fallback": plan["fallback"]} if plan and plan["fallback"] else {}

    def _clock_files(self, directory, expected):
        plan = getattr(self, "clock_plan", None)
        if plan is None:
            return
        if plan["skew_after"]:
            for board in (0, 1):
                name = f"skew_after{board}.hex"
                with open(os.path.join(directory, name), "w") as f:
                    f.writelines(f"{s:08x}\n" for s in plan["skew_after"][board])
                self.plusargs[f"skew_after{board}"] = name
        expected["clock"] = {"stops": plan["stops"], "fallback": plan["fallback"], "status": plan["status"],
                             "switches": plan["switches"],
                             "sender_free": plan["sender_free"], "skew_change": plan["skew_change"],
                             "flag_clear": plan["flag_clear"]}

    # STANDARD SEQUENCES

    def go(self):
        """Start the scenario streams at the next multiple of 64 ticks; later ticks count from there."""
        self.step(OP_GO)

    def bring_up(self, config_writes=(), ready_deadline=READY_DEADLINE, tf_us=2, links=True):
        """Wait for both boards, configure them, wait until links, neighbours and sorters are ready, go.

        Without ``links`` only the PLL locks and the end of the sorter clear are awaited.
        """
        for board in (0, 1):
            self.poll(board, 0x0000, 0xFFFFFFFF, 0xCA100001, ETHERNET_DEADLINE)
        # The other domains leave reset some time after their PLLs lock and
        # answer status 2 until then, so one register of each is polled first.
        for board in (0, 1):
            for address, value in ((0x0160, 77), (0x0301, 4), (0x0206, 0), (0x0236, 0), (0x0404, 0)):
                self.poll(board, address, 0xFFFFFFFF, value, ETHERNET_DEADLINE)
        for board in (0, 1):
            self.write(board, 0x0163, 1 if board == 0 else 2)
            self.write(board, 0x000B, tf_us)
            for address, value, fields in config_writes:
                self.set_config(board, address, value, **fields)
        for board in (0, 1):
            neighbour = (1 << 15) if board == 0 else (1 << 14)
            if links:
                mask = STATUS_READY_MASK | neighbour
                self.poll(board, 0x0001, mask, (0x3F << 8) | (0xF << 3) | neighbour, ready_deadline)
            else:
                self.poll(board, 0x0001, (0xF << 3) | (1 << 16), 0xF << 3, ready_deadline)
        self.go()

    def finish(self, tick):
        self.at(tick)
        self.step(OP_END)
        self.end_tick = tick

    # MODEL

    def _scenario(self, board):
        ticks = self.end_tick + 1
        scenario = Scenario(ticks, self.pulses[board], pedestal=self.baseline, noise_rms=self.noise,
                            seed=self.seed * 10 + board, sob_ticks=self.sender_restarts)
        samples = scenario.samples()
        for channel, first, values in self.shapes[board]:
            for i, value in enumerate(values):
                samples[first + i, channel] = min(16383, max(0, self.baseline + value))
        return scenario

    def _stimulus(self, board):
        """Lane words per tick for the sender and the frames the model receives."""
        scenario = self._scenario(board)
        frames = scenario.frames_by_tick()
        if self.count_lag:
            first = min(self.sender_restarts, default=None)
            for tick, codes in frames.items():
                if first is None or tick < first:
                    parsed = [links.parse_sample_frame(code) for code in codes]
                    frames[tick] = [links.build_sample_frame(f.samples, (f.count - self.count_lag) & 63)
                                    for f in parsed]
        for b, tick, link, positions in self.flips:
            if b == board:
                for p in positions:
                    frames[tick][link] ^= 1 << p
        lane_words = {}
        for tick, codes in frames.items():
            words = [w for code in codes for w in links.split_lanes(code)]
            for lane in range(30):
                key = (board, tick, lane)
                if key in self.overrides:
                    words[lane] = self.overrides[key]
            lane_words[tick] = words
        model_frames = {}
        for tick, codes in frames.items():
            codes = list(codes)
            for b, first, end, dropped in self.dropped_links:
                if b == board and first <= tick < end:
                    for link in dropped:
                        codes[link] = None
            model_frames[tick + LINK_LATENCY] = codes
        return lane_words, model_frames

    def expected(self):
        sets = []
        stimulus = {}
        for board in (0, 1):
            lane_words, model_frames = self._stimulus(board)
            stimulus[board] = lane_words
            board_sets, _ = align_frames(model_frames, LINK_LATENCY, self.sob_ticks)
            sets.append(board_sets)
        row = Row([self.configs[0], self.configs[1]], link_latency=self.row_link_latency)
        drain = max(board.drain_ticks() for board in row.boards)
        row.run(sets, 0, self.end_tick + drain, sob_ticks=self.sob_ticks,
                sorter_events=self.sorter_events, burst_reports=self.burst_reports, **self._clock_events())
        return row, stimulus

    def check_model(self, row):
        """The scenario's own conditions on the model, for example that a case it names really occurs."""
        faults = [fault for check in self.model_checks for fault in check(row)]
        if faults:
            raise ValueError(f"{self.name}: the model run misses the scenario's conditions: " + "; ".join(faults))

    # OUTPUT

    def write_files(self, directory):
        os.makedirs(directory, exist_ok=True)
        if self.end_tick is None:
            raise ValueError("scenario has no finish()")
        if self.end_tick >= MAX_TICKS:
            raise ValueError("scenario longer than the testbench memories")
        row, stimulus = self.expected()
        self.check_model(row)

        for board in (0, 1):
            with open(os.path.join(directory, f"lanes{board}.hex"), "w") as f:
                for tick in range(self.end_tick + 1):
                    word = 0
                    for lane, value in enumerate(stimulus[board][tick]):
                        word |= (value & 0x3FFF) << (14 * lane)
                    f.write(f"{word:0105x}\n")
            with open(os.path.join(directory, f"idle{board}.hex"), "w") as f:
                for count in range(64):
                    word = 0
                    for link in range(6):
                        code = links.build_sample_frame([self.baseline] * 4, (count - self.count_lag) & 63)
                        word |= code << (70 * link)
                    f.write(f"{word:0105x}\n")
            with open(os.path.join(directory, f"skew{board}.hex"), "w") as f:
                f.writelines(f"{s:08x}\n" for s in self.skew[board])
        with open(os.path.join(directory, "command.hex"), "w") as f:
            f.writelines(f"{int(v):x}\n" for v in self.command[:self.end_tick + 16])
        with open(os.path.join(directory, "requests.hex"), "w") as f, \
                open(os.path.join(directory, "request_index.hex"), "w") as g:
            start = 0
            for frame, tag in self.requests:
                f.writelines(f"{byte:02x}\n" for byte in frame)
                g.write(f"{start:08x}\n{len(frame):08x}\n{tag:08x}\n")
                start += len(frame)
        with open(os.path.join(directory, "script.hex"), "w") as f:
            for step in self.script:
                f.writelines(f"{v & 0xFFFFFFFF:08x}\n" for v in step)

        expected = {"name": self.name, "end_tick": self.end_tick, "boards": {}, "lsb_first": self.lsb_first,
                    "expect_primitives": self.expect_primitives, "triggers": self.triggers,
                    "sob_ticks": self.sob_ticks, "checks": self.checks}
        for board in (0, 1):
            model = row.boards[board]
            wc = self.configs[board].wc
            primitives = []
            flags = sorted(self.flag_after[board])
            drops = {SOURCE_LEFT: [], SOURCE_RIGHT: []}
            for source, relative, noted in model.sorter.overflow_notes:
                if source in drops:
                    drops[source].append((relative, noted))
            drop_windows = [(noted + DROP_FLAG_SLACK[0], noted + DROP_FLAG_SLACK[1])
                            for notes in drops.values() for _, noted in notes]
            drop_windows = _merge_windows(drop_windows)
            for _, record in model.records:
                if not isinstance(record, Primitive):
                    continue
                start = 2 * record.tick + (record.fine >> 7)
                members = [c for c in model.clusters if start <= c.bin < start + wc]
                entry = {"relative_tick": record.relative_tick, "fine": record.fine, "count": record.count,
                         "flags": record.flags, "energy": record.energy, "emitted": record.emitted,
                         "tick": record.tick, "why": "", "optional": False, "loose": 0,
                         "last_sample": max((c.d2_tick + 1 for c in members), default=None)}
                while flags and record.emitted >= flags[0][0]:
                    entry["flags"] |= flags[0][1]
                    entry["why"] = flags[0][2]
                    flags.pop(0)
                for first, last in self.optional[board]:
                    if first <= record.tick <= last:
                        entry["optional"] = True
                for first, last, bits in self.loose_flags[board]:
                    if first <= record.emitted <= last:
                        entry["loose"] |= bits
                # inside a window, or the first primitive after one
                position = bisect.bisect_right(drop_windows, (record.emitted, float("inf"))) - 1
                previous = primitives[-1]["emitted"] if primitives else None
                if position >= 0 and (drop_windows[position][1] >= record.emitted or previous is None
                                      or previous <= drop_windows[position][1]):
                    entry["loose"] |= FLAG_OVERFLOW
                primitives.append(entry)
            # Transmitter overflow records are cut where the RTL finds a free
            # clock, so they are checked against the drops, not one by one.
            specials = [{"type": r.record_type, "source": r.source, "count": r.count, "value": r.value}
                        for _, r in model.records if isinstance(r, SpecialRecord)
                        and not (r.record_type == RECORD_OVERFLOW and r.source in drops)]
            replies = []
            for reply in self.replies[board]:
                reply = dict(reply)
                if callable(reply["words"]):
                    reply["words"] = reply["words"](row.boards[board])
                replies.append(reply)
            expected["boards"][str(board)] = {
                "primitives": primitives,
                "specials": specials,
                "neighbour_drops": {str(source): [relative for relative, _ in notes]
                                    for source, notes in drops.items()},
                "fuzzy": self.fuzzy[board],
                "replies": replies,
                "arp": self.arp[board],
                "clusters": len(model.clusters),
                "candidates": len(model.candidates),
                "sorter": {"accepted": model.sorter.accepted, "late": model.sorter.late,
                           "ahead": model.sorter.ahead, "lost": model.sorter.lost, "built": model.sorter.built},
                "config": {k: v for k, v in asdict(self.configs[board]).items()
                           if k not in ("pedestal", "threshold", "gain")},
            }
        self._clock_files(directory, expected)
        with open(os.path.join(directory, "expected.json"), "w") as f:
            json.dump(expected, f, indent=1)

        args = {"script": "script.hex", "command": "command.hex", "requests": "requests.hex",
                "request_index": "request_index.hex", "lanes0": "lanes0.hex", "lanes1": "lanes1.hex",
                "skew0": "skew0.hex", "skew1": "skew1.hex", "capture0": "capture0.txt",
                "capture1": "capture1.txt", "stub0": "stub0.txt", "stub1": "stub1.txt", "log": "tb.log",
                "idle0": "idle0.hex", "idle1": "idle1.hex", "train_ticks": str(TRAIN_TICKS),
                "seed": str(self.seed), "max_ticks": str(READY_DEADLINE + self.end_tick + 500)}
        args.update(self.plusargs)
        with open(os.path.join(directory, "plusargs"), "w") as f:
            f.writelines(f"+{k}={v}\n" for k, v in args.items())
        return expected
