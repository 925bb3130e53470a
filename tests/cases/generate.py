#!/usr/bin/env python3
# =============================================================================
# generate.py : builds the testbench vectors with the reference model
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from talc_model import (BASE_RESET, COUNTERS, COUNTER_ADDRESS,    # noqa: E402
                        EXPORT_DEPTH, Engine, histogram_address,
                        histogram_bin, url_bucket)

# -----------------------------------------------------------------------------
# Vector format
# -----------------------------------------------------------------------------

# Sizes of the testbench memories
STIM_DEPTH   = 32768
EXPECT_DEPTH = 16384
AHB_QUEUE    = 256

STIM_HEX   = 96
EXPECT_HEX = 20

OP_END          = 0x00
OP_BEAT         = 0x01
OP_IDLE         = 0x02
OP_OUT_READY    = 0x03
OP_AHB          = 0x04
OP_AHB_WAIT     = 0x05
OP_DRAIN        = 0x06
OP_RESET_CORE   = 0x07
OP_RESET_FABRIC = 0x08
OP_RESET_BOTH   = 0x09
OP_RACE_CORE    = 0x0A
OP_RACE_FABRIC  = 0x0B
OP_HEADER       = 0x0D
OP_NOTE         = 0x0E
OP_WAIT_IN      = 0x0F
OP_POLL_STATUS  = 0x10
OP_GATE_PROBE   = 0x11
OP_RESET_STATUS = 0x12
OP_RESET_UNDER  = 0x13

# Shortest legal resets, in cycles of clk and hclk
CORE_RESET_CYCLES   = 12
FABRIC_RESET_CYCLES = 4

# Connections that the five lanes keep, three each
LANE_CONTEXTS = 15

# AHB checks
EXACT         = 0
OKAY_ANY      = 1
ERROR         = 2
EXACT_OR_ERR  = 3
ANYTHING      = 4
EITHER        = 5
RANGE         = 6
MASKED        = 7
OKAY_OR_ERR   = 8

# Out ready patterns
READY_HIGH     = 0
READY_LOW      = 1
READY_RANDOM   = 2
READY_PERIODIC = 3

# Rate windows: the testbench prints FIGURE with the name of the index
FIGURES = ["bytes_per_cycle", "bytes_per_cycle_8", "bytes_per_cycle_64",
           "bytes_per_cycle_mixed", "bytes_per_cycle_readout",
           "bytes_per_cycle_segment", "bytes_per_cycle_bank_stride",
           "bytes_per_cycle_bank_shared", "bytes_per_cycle_export",
           "bytes_per_cycle_segment_4", "bytes_per_cycle_4",
           "bytes_per_cycle_5", "bytes_per_cycle_6", "bytes_per_cycle_7",
           "bytes_per_cycle_9", "bytes_per_cycle_10", "bytes_per_cycle_11",
           "bytes_per_cycle_12", "bytes_per_cycle_16", "bytes_per_cycle_20",
           "bytes_per_cycle_interleaved", "bytes_per_cycle_six_after_stop",
           "bytes_per_cycle_eight_resumed", "bytes_per_cycle_eight_pairs",
           "bytes_per_cycle_nine_pairs", "bytes_per_cycle_other",
           "bytes_per_cycle_dense_a", "bytes_per_cycle_dense_b",
           "bytes_per_cycle_16_body", "bytes_per_cycle_nine_after_ten",
           "bytes_per_cycle_dense_half_4", "bytes_per_cycle_dense_half_8",
           "bytes_per_cycle_dense_uneven",
           "bytes_per_cycle_eight_pairs_after_four",
           "bytes_per_cycle_pairs_no_gap", "bytes_per_cycle_12_pairs",
           "bytes_per_cycle_dense_set_1", "bytes_per_cycle_dense_set_2",
           "bytes_per_cycle_dense_set_3", "bytes_per_cycle_dense_set_4",
           "bytes_per_cycle_nine_pairs_after_eight",
           "bytes_per_cycle_sixteen_after_fifteen"]

MARK_START = 0x01
MARK_END   = 0x02
MARK_CHECK = 0x04

ID_VALUE    = 0x54414C43
CONFIG      = 0x0010
STATUS      = 0x0004
ID_ADDRESS  = 0x0000


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, low, width)
    return value << low


def bank_of(flow):
    return ((flow ^ flow >> 2 ^ flow >> 4 ^ flow >> 6 ^ flow >> 8) & 3)


# -----------------------------------------------------------------------------
# Messages
# -----------------------------------------------------------------------------

class Message:
    """Bytes of one message and the offsets of its start-line LFs."""

    def __init__(self, data, events):
        self.data = bytes(data)
        self.events = list(events)


def request(method, target, headers=(), body=b"", version="HTTP/1.1",
            lead=b"", eol=b"\r\n"):
    line = lead + ("%s %s %s" % (method, target, version)).encode() + eol
    text = line + b"".join(h + eol for h in headers) + eol + body
    return Message(text, [len(line) - 1])


def response(status, reason="OK", headers=(), body=b"", interims=(),
             version="HTTP/1.1", eol=b"\r\n", lead=b""):
    text = bytearray(lead)
    events = []
    for code in interims:
        line = ("%s %d Continue" % (version, code)).encode() + eol
        events.append(len(text) + len(line) - 1)
        text += line + eol
    line = ("%s %d %s" % (version, status, reason)).encode() if reason \
        else ("%s %d" % (version, status)).encode()
    line += eol
    events.append(len(text) + len(line) - 1)
    text += line + b"".join(h + eol for h in headers) + eol + body
    return Message(text, events)


def chunked(parts, extension=b"", trailers=(), upper=False, eol=b"\r\n"):
    text = bytearray()
    for part in parts:
        size = ("%X" if upper else "%x") % len(part)
        text += size.encode() + extension + eol + part + eol
    text += b"0" + extension + eol
    text += b"".join(t + eol for t in trailers) + eol
    return bytes(text)


def printable(rng, count):
    return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz0123456789 {}:,\"")
                 for _ in range(count))


# -----------------------------------------------------------------------------
# Connections and beat packing
# -----------------------------------------------------------------------------

class Conversation:
    """Both byte streams of one connection and their ordering gates."""

    def __init__(self, flow, open_=True):
        self.flow = flow
        self.open = open_
        self.data = [bytearray(), bytearray()]
        self.request_events = []
        self.response_events = []
        self.gates = [[], []]
        self.fin = [False, False]
        self.beat_starts = [[], []]

    def exchange(self, req, resp=None):
        index = len(self.request_events)
        base = len(self.data[0])
        self.data[0] += req.data
        self.request_events += [base + e for e in req.events]
        if resp is not None:
            self.answer(resp, index)
        return index

    def answer(self, resp, index):
        base = len(self.data[1])
        self.data[1] += resp.data
        last = len(resp.events) - 1
        for number, event in enumerate(resp.events):
            self.response_events.append((base + event, index, number == last))

    def position_in_beat(self, direction, offset):
        starts = self.beat_starts[direction]
        index = max(k for k, start in enumerate(starts) if start <= offset)
        return offset - starts[index]

    def raw(self, direction, data, after_other=False):
        """Bytes with no event; with after_other they wait for the other
        direction to be sent up to its present length."""
        if after_other:
            other = len(self.data[1 - direction])
            self.gates[direction].append((len(self.data[direction]), other))
        self.data[direction] += data


def sizes_full():
    while True:
        yield 32


def sizes_shift(first):
    yield first
    while True:
        yield 32


def sizes_random(rng, low=1, high=32):
    while True:
        yield rng.randint(low, high)


def pack(conversation, rng, sizes=None, max_outstanding=4, prefer=0.6):
    """Order the beats of one connection so that every status line follows
    its request and no more than max_outstanding requests wait."""
    data = conversation.data
    sizes = sizes or (sizes_full(), sizes_full())
    position = [0, 0]
    pending = [None, None]
    beats = []
    requests = conversation.request_events
    responses = conversation.response_events

    def sent_requests():
        return sum(1 for e in requests if e < position[0])

    def sent_finals():
        return sum(1 for e, i, final in responses
                   if final and i is not None and e < position[1])

    def allowed(direction, length):
        start = position[direction]
        limit = length
        for offset, required in conversation.gates[direction]:
            if start <= offset < start + limit and position[1 - direction] < required:
                limit = offset - start
        if direction == 0:
            room = max_outstanding - (sent_requests() - sent_finals())
            for event in requests:
                if start <= event < start + limit:
                    if room <= 0:
                        limit = event - start
                        break
                    room -= 1
        else:
            for event, index, final in responses:
                if start <= event < start + limit and index is not None:
                    if requests[index] >= position[0]:
                        limit = event - start
                        break
        return limit

    while position[0] < len(data[0]) or position[1] < len(data[1]):
        options = {}
        for direction in (0, 1):
            left = len(data[direction]) - position[direction]
            if left <= 0:
                continue
            if pending[direction] is None:
                pending[direction] = next(sizes[direction])
            length = min(pending[direction], left)
            options[direction] = (length, allowed(direction, length))
        full = [d for d in options if options[d][0] == options[d][1]]
        if len(full) == 2:
            outstanding = sent_requests() - sent_finals()
            chosen = 1 if outstanding and rng.random() < prefer else 0
        elif full:
            chosen = full[0]
        else:
            chosen = max(options, key=lambda d: options[d][1])
            if options[chosen][1] <= 0:
                raise RuntimeError("conversation of flow %d cannot proceed"
                                   % conversation.flow)
        length = options[chosen][1]
        start = position[chosen]
        conversation.beat_starts[chosen].append(start)
        beats.append([chosen, bytes(data[chosen][start:start + length]),
                      False, False])
        position[chosen] += length
        if length == options[chosen][0]:
            pending[chosen] = None
        else:
            pending[chosen] -= length
    if conversation.open and beats:
        beats[0][2] = True
    for direction in (0, 1):
        if conversation.fin[direction]:
            last = [b for b in beats if b[0] == direction]
            if last:
                last[-1][3] = True
            else:
                beats.append([direction, b"", False, True])
    return [(conversation.flow,) + tuple(b) for b in beats]


def round_robin(lists):
    """Interleave beat lists one beat each in turn; a list that runs out
    leaves the rotation."""
    queues = [list(x) for x in lists if x]
    index = [0] * len(queues)
    out = []
    active = list(range(len(queues)))
    while active:
        still = []
        for q in active:
            out.append(queues[q][index[q]])
            index[q] += 1
            if index[q] < len(queues[q]):
                still.append(q)
        active = still
    return out


def common_window(lists, skip):
    """Start and end of the round-robin span in which every list still has
    full beats to send."""
    rounds = []
    for beats in lists:
        short = [k for k, b in enumerate(beats) if k >= skip and len(b[2]) < 32]
        rounds.append(min(short + [len(beats) - 1]))
    return skip * len(lists), min(rounds) * len(lists)


# -----------------------------------------------------------------------------
# Run builder
# -----------------------------------------------------------------------------

def log_step(rng, low=0, high=17):
    return int(2 ** rng.uniform(low, high))


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.ops = []
        self.expected = []
        self.epoch = 0
        self.lossy = False
        self.time = self.rng.randrange(1 << 40)
        self.step = lambda: log_step(self.rng)
        self.cycles = 0
        self.junk = True
        self.hist_pending = False

    # stream words
    def op(self, opcode, value=0):
        self.ops.append(field(opcode, 376, 8) | value)

    def note(self, text):
        text = text.encode()[:32]
        self.op(OP_NOTE, int.from_bytes(text.ljust(32, b"\0"), "big"))

    def beat(self, flow, direction, data, open_=False, fin=False,
             time=None, in_bytes=None, mark=0, floor=0):
        if time is None:
            self.time = (self.time + self.step()) & ((1 << 48) - 1)
            time = self.time
        data = bytes(data)
        if in_bytes is None:
            in_bytes = len(data)
        made = self.engine.beat(data, flow, direction, open_, fin, time,
                                in_bytes)
        for record in made:
            self.expected.append((record, self.epoch, self.lossy))
        fill = data
        if self.junk:
            fill = data + bytes(self.rng.randrange(256)
                                for _ in range(32 - len(data)))
        word = (int.from_bytes(fill.ljust(32, b"\0"), "little")
                | field(in_bytes, 256, 8)
                | field(flow, 264, 10)
                | field(direction, 274, 1)
                | field(int(open_), 275, 1)
                | field(int(fin), 276, 1)
                | field(time, 288, 48)
                | field(mark, 336, 16)
                | field(floor, 352, 16))
        self.op(OP_BEAT, word)
        self.cycles += 1
        return made

    def beats(self, beat_list, window=None, figure=0, check=False, floor=0,
              held=False):
        """Beats with one measured window. A checked window holds 32 bytes
        a cycle, or floor in hundredths of a byte where that is given."""
        start, end = window if window else (None, None)
        assert 0 <= figure < len(FIGURES), (self.name, figure)
        assert not floor or check, (self.name, "floor of an unchecked window")
        for index, (flow, direction, data, open_, fin) in enumerate(beat_list):
            mark = 0
            if index == start:
                mark = MARK_START | figure << 4 | (MARK_CHECK if check else 0)
            if index == end:
                mark = MARK_END | figure << 4 | (MARK_CHECK if check else 0)
            self.beat(flow, direction, data, open_, fin, mark=mark,
                      floor=floor if index == end else 0)
        if window:
            self.check_window(beat_list, start, end, check, held)

    def beats_marked(self, beat_list, windows):
        """Beats with several measured windows of (start, end, figure),
        none of them checked against the floor."""
        marks = {}
        for start, end, figure in windows:
            assert 0 <= figure < len(FIGURES), (self.name, figure)
            assert 0 <= start < end < len(beat_list), (self.name, start, end)
            assert start not in marks and end not in marks, (self.name, start)
            marks[start] = MARK_START | figure << 4
            marks[end] = MARK_END | figure << 4
        for index, (flow, direction, data, open_, fin) in enumerate(beat_list):
            self.beat(flow, direction, data, open_, fin,
                      mark=marks.get(index, 0))

    def check_window(self, beat_list, start, end, check, held=False):
        """Stream conditions of a checked window. With held, the window
        has so few connections that the lanes keep every one of them, and
        no beat is fetched from a flow state bank."""
        assert 0 <= start < end <= len(beat_list), (self.name, start, end)
        if not check:
            return
        span = beat_list[start:end]
        flows = set(b[0] for b in span)
        assert not held or len(flows) <= LANE_CONTEXTS, (self.name, "held",
                                                         len(flows))
        for index, item in enumerate(span):
            assert len(item[2]) == 32, (self.name, "short beat in window",
                                        start + index)
            following = [b[0] for b in span[index:index + 4]]
            assert following.count(item[0]) <= 2, (self.name, "run", index)
            if index and not held:
                assert bank_of(item[0]) != bank_of(span[index - 1][0]), \
                    (self.name, "bank", index)
        for flow in flows:
            share = sum(1 for b in span if b[0] == flow) / len(span)
            assert share <= 0.25 + 1e-9, (self.name, "share", flow, share)

    def idle(self, cycles):
        self.op(OP_IDLE, field(cycles, 0, 32))
        self.cycles += cycles

    def out_ready(self, mode, first=0, second=0):
        self.op(OP_OUT_READY, field(mode, 0, 8) | field(first, 32, 32)
                | field(second, 64, 32))

    def ahb(self, address, write=False, data=0, mode=EXACT, expect=0,
            alternate=0, size=2, select=True, block=True, zero_wait=False,
            race=False, pipelined=False):
        value = (field(address, 0, 16)
                 | field(int(write), 16, 1)
                 | field(size, 17, 3)
                 | field(int(select), 20, 1)
                 | field(int(block), 21, 1)
                 | field(int(zero_wait), 22, 1)
                 | field(mode, 24, 4)
                 | field(int(race), 28, 1)
                 | field(int(pipelined), 29, 1)
                 | field(data, 32, 32)
                 | field(expect, 64, 32)
                 | field(alternate, 96, 32))
        self.op(OP_AHB, value)
        self.cycles += 30

    def read(self, address, expect, **options):
        self.ahb(address, expect=expect, **options)

    def write(self, address, data, **options):
        self.ahb(address, write=True, data=data, mode=options.pop("mode", EXACT),
                 **options)

    def ahb_wait(self):
        self.op(OP_AHB_WAIT)

    def drain(self, lost=0):
        self.op(OP_DRAIN, field(len(self.expected), 0, 32) | field(lost, 32, 32))
        self.cycles += 400

    # model-side register operations
    def set_base(self, base):
        self.write(CONFIG, base)
        self.engine.write_config(base)

    def clear_counters(self, names=COUNTERS):
        for name in names:
            self.write(COUNTER_ADDRESS[name], self.rng.randrange(1 << 32))
            self.engine.clear_counter(name)

    def check_counters(self):
        for name in COUNTERS:
            self.read(COUNTER_ADDRESS[name], self.engine.counters[name])

    def check_histogram(self, full_buckets=8, extra=4):
        """Read every bin of the busiest buckets, the other nonzero
        counters, and a few counters that must be zero."""
        counts = self.engine.nonzero_histogram()
        buckets = sorted(set(b for b, _ in counts),
                         key=lambda b: -sum(v for (x, _), v in counts.items()
                                            if x == b))
        done = set()
        for bucket in buckets[:full_buckets]:
            for hist_bin in range(16):
                done.add((bucket, hist_bin))
                self.read(histogram_address(bucket, hist_bin),
                          self.engine.histogram_value(bucket, hist_bin))
        for key, value in counts.items():
            if key not in done:
                done.add(key)
                self.read(histogram_address(*key), value)
        for _ in range(extra):
            key = (self.rng.randrange(256), self.rng.randrange(16))
            if key not in done:
                done.add(key)
                self.read(histogram_address(*key),
                          self.engine.histogram_value(*key))

    def check_all(self):
        self.out_ready(READY_HIGH)
        self.drain()
        self.check_counters()
        self.check_histogram()

    # resets
    def reset_core(self, cycles=CORE_RESET_CYCLES):
        assert cycles >= CORE_RESET_CYCLES
        self.op(OP_RESET_CORE, field(cycles, 0, 16))
        self.epoch += 1
        assert self.epoch < 256
        self.engine.reset()
        self.cycles += 400

    def reset_fabric(self, cycles=FABRIC_RESET_CYCLES, background=False):
        assert cycles >= FABRIC_RESET_CYCLES
        self.op(OP_RESET_FABRIC, field(cycles, 0, 16) | field(int(background), 16, 1))
        self.cycles += 20

    def reset_both(self, core_cycles=CORE_RESET_CYCLES, fabric_cycles=FABRIC_RESET_CYCLES):
        assert core_cycles >= CORE_RESET_CYCLES and fabric_cycles >= FABRIC_RESET_CYCLES
        self.op(OP_RESET_BOTH, field(core_cycles, 0, 16)
                | field(fabric_cycles, 16, 16))
        self.epoch += 1
        self.engine.reset()
        self.cycles += 400

    def reset_under(self, beat_list, cycles=CORE_RESET_CYCLES):
        """Core reset whose rst_n falls while the first beat is offered
        with in_ready 1. The bench offers the rest at the edges before the
        reset takes the ports. All of them are lost with the reset."""
        assert cycles >= CORE_RESET_CYCLES and 1 <= len(beat_list) <= 3
        self.op(OP_RESET_UNDER, field(cycles, 0, 16)
                | field(len(beat_list), 16, 8))
        for flow, direction, data, open_, fin in beat_list:
            self.beat(flow, direction, data, open_, fin)
        self.epoch += 1
        assert self.epoch < 256
        self.engine.reset()
        self.cycles += 400

    def wait_in_ready(self):
        self.op(OP_WAIT_IN)
        self.cycles += 300

    def poll_status(self):
        self.op(OP_POLL_STATUS)
        self.cycles += 100

    def gate_probe(self, address, gaps, compare):
        """Reads of a counter, each after gaps[k] shared rising edges of clk
        and hclk (250 clk cycles apart)."""
        value = (field(address, 0, 16) | field(int(compare), 16, 1)
                 | field(len(gaps), 64, 4))
        for index, gap in enumerate(gaps):
            value |= field(gap, 32 + 4 * index, 4)
        self.op(OP_GATE_PROBE, value)
        self.cycles += 260 * sum(gaps) + 40 * len(gaps)

    # output
    def write_files(self):
        self.op(OP_END)
        watchdog = self.cycles * 3 + 50000
        header = (field(OP_HEADER, 376, 8) | field(len(self.ops) + 1, 0, 32)
                  | field(len(self.expected), 32, 32)
                  | field(watchdog, 64, 32))
        words = [header] + self.ops
        assert len(words) <= STIM_DEPTH, (self.name, len(words))
        assert len(self.expected) <= EXPECT_DEPTH, (self.name,
                                                     len(self.expected))
        banner = ("// Generated by tests/cases/generate.py from the reference "
                  "model; do not edit.\n")
        with open(os.path.join(HERE, self.name + "_stim.hex"), "w") as out:
            out.write(banner)
            out.write("// Stimulus of the %s run, %d words\n"
                      % (self.name, len(words)))
            for word in words:
                out.write("%0*x\n" % (STIM_HEX, word))
        with open(os.path.join(HERE, self.name + "_expect.hex"), "w") as out:
            out.write(banner)
            out.write("// Records expected in the %s run, %d entries\n"
                      % (self.name, len(self.expected)))
            for record, epoch, lossy in self.expected:
                out.write("%0*x\n" % (EXPECT_HEX, record | epoch << 64
                                      | int(lossy) << 72))
        beats = sum(1 for w in self.ops if w >> 376 == OP_BEAT)
        print("%-10s %6d words %5d beats %5d records %7d cycles estimated"
              % (self.name, len(words), beats, len(self.expected),
                 self.cycles))


# -----------------------------------------------------------------------------
# Traffic
# -----------------------------------------------------------------------------

TEMPLATES = ["/", "/index.html", "/api/v1/users/{id}",
             "/api/v1/users/{id}/orders", "/api/v1/orders/{id}/items?page={n}",
             "/static/css/site.css", "/static/js/app.{n}.js",
             "/search?q=probe+latency", "/cart/{id}", "/login",
             "/images/{id}.png", "/api/v2/metrics"]

AGENTS = [b"User-Agent: curl/8.5.0", b"User-Agent: Mozilla/5.0 (X11; Linux)",
          b"User-Agent: okhttp/4.12.0"]


def target(rng):
    path = rng.choice(TEMPLATES)
    return path.replace("{id}", str(rng.randrange(1, 100000))).replace(
        "{n}", str(rng.randrange(1, 50)))


def workload_exchange(rng, body_high=900):
    """One realistic request and response, each at least 32 bytes."""
    kind = rng.random()
    path = target(rng)
    headers = [b"Host: shop.example.net", rng.choice(AGENTS),
               b"Accept: */*"]
    if rng.random() < 0.3:
        headers.append(b"Cookie: session=" + printable(rng, 24))
    method = "GET"
    body = b""
    if kind < 0.25:
        method = rng.choice(["POST", "PUT"])
        body = printable(rng, rng.randint(16, 400))
        headers += [b"Content-Type: application/json",
                    b"Content-Length: %d" % len(body)]
    elif kind < 0.3:
        method = "HEAD"
    elif kind < 0.33:
        method = "DELETE"
    req = request(method, path, headers, body)
    choice = rng.random()
    if method == "HEAD":
        resp = response(200, "OK", [b"Content-Type: text/html",
                                    b"Content-Length: %d" % rng.randint(100, 90000)])
    elif choice < 0.08:
        resp = response(204, "No Content", [b"Server: talc-test"])
    elif choice < 0.14:
        resp = response(304, "Not Modified", [b"ETag: \"" + printable(rng, 8) + b"\""])
    elif choice < 0.3:
        parts = [printable(rng, rng.randint(1, body_high // 3)) for _ in range(rng.randint(1, 3))]
        resp = response(200, "OK", [b"Content-Type: application/json",
                                    b"Transfer-Encoding: chunked"], chunked(parts))
    else:
        status = rng.choice([200, 200, 200, 201, 404, 500]) if method != "GET" else rng.choice([200, 200, 200, 404])
        body = printable(rng, rng.randint(20, body_high))
        resp = response(status, "OK", [b"Content-Type: text/html",
                                       b"Content-Length: %d" % len(body)], body)
    return req, resp


def minimum_exchange(path="/"):
    req = request("GET", path, [b"Host:"])
    return req, Message(b"HTTP/1.1 204 \r\n\r\n", [14])


def conversation_of(flow, exchanges, open_=True):
    conversation = Conversation(flow, open_)
    for req, resp in exchanges:
        conversation.exchange(req, resp)
    return conversation


def traffic(run, flows, count, maker, prefer=0.6, open_=True):
    """Beat lists of one conversation on each flow. The request stream ends
    in CR and LF bytes up to a whole beat, which the parser skips before a
    request line, so that it leaves no short beat before the responses end."""
    lists = []
    for flow in flows:
        conversation = conversation_of(
            flow, [maker(run.rng) for _ in range(count)], open_)
        short = -len(conversation.data[0]) % 32
        conversation.raw(0, (b"\r\n" * 16)[:short])
        lists.append(pack(conversation, run.rng, prefer=prefer))
    return lists


def split_long(beats):
    """Cut beats longer than 32 bytes; in_open stays on the first part and
    in_fin on the last."""
    out = []
    for flow, direction, data, open_, fin in beats:
        parts = [data[k:k + 32] for k in range(0, len(data), 32)] or [b""]
        for index, part in enumerate(parts):
            out.append((flow, direction, part, open_ and index == 0,
                        fin and index == len(parts) - 1))
    return out


def ordered_by_bank(flows):
    """Order flows so that neighbours, the last and first included, lie in
    different banks."""
    groups = {b: [f for f in flows if bank_of(f) == b] for b in range(4)}
    out = []
    last = None
    while any(groups.values()):
        options = sorted((b for b in groups if groups[b] and b != last),
                         key=lambda b: -len(groups[b]))
        if not options:
            raise RuntimeError("flows cannot be spread over the banks")
        last = options[0]
        out.append(groups[last].pop(0))
    assert bank_of(out[0]) != bank_of(out[-1]) or len(out) < 2
    return out


def four_flows(start):
    """Four flows from start upward, one in each bank, in bank order."""
    flows = []
    flow = start
    while len(flows) < 4:
        if bank_of(flow) == len(flows):
            flows.append(flow)
        flow += 1
    return flows


def settle(run, base=None):
    run.out_ready(READY_HIGH)
    run.drain()
    if base is not None:
        run.set_base(base)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def build_workload():
    run = Run("workload", 1)
    run.note("workload four flows")
    flows = [0x011, 0x010, 0x32C, 0x0A6]
    assert sorted(bank_of(f) for f in flows) == [0, 1, 2, 3]
    lists = traffic(run, flows, 40, workload_exchange, prefer=0.55)
    order = ordered_by_bank(flows)
    lists = [lists[flows.index(f)] for f in order]
    beats = round_robin(lists)
    window = common_window(lists, 60)
    run.out_ready(READY_RANDOM, 230, 7)
    run.beats(beats, window, figure=0, check=True)
    assert run.engine.counters["DROPPED"] == 0
    assert run.engine.counters["UNPAIRED"] == 0
    run.check_all()
    return run


def spread_flows(count, start):
    """count flows from start upward, taking the banks in turn, in an order
    that puts neighbours in different banks where the counts allow it."""
    flows = []
    flow = start
    while len(flows) < count:
        if bank_of(flow) == len(flows) % 4:
            flows.append(flow)
        flow += 1
    try:
        return ordered_by_bank(flows)
    except (AssertionError, RuntimeError):
        return flows


def full_window(beats, skip):
    """Start and end of the span after skip that holds only full beats."""
    short = [k for k, b in enumerate(beats) if k >= skip and len(b[2]) < 32]
    return skip, min(short + [len(beats) - 1])


def interleaved(rng, lists, phase=48, low=4, high=16):
    """Beats of the lists in phases, each phase on a random set of low to
    high connections, one beat of a connection drawn at random in turn."""
    queues = [list(x) for x in lists]
    out = []
    while True:
        live = [q for q in queues if q]
        if len(live) < low:
            break
        chosen = rng.sample(live, rng.randint(low, min(high, len(live))))
        last = None
        for _ in range(phase):
            options = [q for q in chosen if q and q is not last]
            if not options:
                break
            last = rng.choice(options)
            out.append(last.pop(0))
    return out


# Rate sweep: connections in turn, figure index, lead-in rounds, exchanges
# of each connection
SWEEP = [(4, 10, 8, 8), (5, 11, 8, 8), (6, 12, 8, 8), (7, 13, 8, 6),
         (8, 1, 12, 10), (9, 14, 6, 5), (10, 15, 6, 5), (11, 16, 6, 5),
         (12, 17, 6, 4), (16, 18, 4, 3), (20, 19, 4, 3), (64, 2, 3, 3)]


def full_prefix(beats):
    """Number of full beats at the start of a beat list."""
    count = 1
    while count < len(beats) and len(beats[count][2]) == 32:
        count += 1
    return count


def phased(lists, plan, size=1):
    """Beats of the lists in phases of (members, rounds), each member
    sending size beats in turn. Every phase takes full beats only, and the
    rest of each list is left unsent. Returns the beats and the span of each
    phase."""
    position = [0] * len(lists)
    out = []
    spans = []
    for members, rounds in plan:
        start = len(out)
        for _ in range(rounds):
            for k in members:
                assert position[k] + size <= full_prefix(lists[k]), (k, position[k])
                out += lists[k][position[k]:position[k] + size]
                position[k] += size
        spans.append((start, len(out)))
    return out, spans


# Eight connections in bank order, 0x044, 0x040, 0x04C, 0x048, 0x050, 0x054,
# 0x058, 0x05C
EIGHT_FLOWS = ordered_by_bank(list(range(0x040, 0x060, 4)))


def rate_binding(run):
    """Streams in which the set of busy connections changes after the lanes
    have bound them, and streams of paired beats. Each starts from a core
    reset, so that the lanes hold no connection, and is measured only.
    Beats past the last window are not sent, and their requests stay
    outstanding until the connections are opened again."""
    assert EIGHT_FLOWS[:3] == [0x044, 0x040, 0x04C], EIGHT_FLOWS

    # pair stopped and resumed
    run.note("rate eight, pair stops, resumes")
    run.reset_core()
    lists = traffic(run, EIGHT_FLOWS, 6, workload_exchange)
    six = [k for k, flow in enumerate(EIGHT_FLOWS) if flow not in (0x040, 0x054)]
    beats, spans = phased(lists, [(range(8), 15), (six, 20), (range(8), 16),
                                  (range(8), 1)])
    run.beats_marked(beats, [(spans[1][0], spans[1][1] - 1, 21),
                             (spans[2][0], spans[2][1], 22)])
    settle(run)

    # beats in pairs
    for flows, figure in ((EIGHT_FLOWS, 23), (spread_flows(9, 0x040), 24)):
        run.note("rate %d in pairs" % len(flows))
        run.reset_core()
        lists = traffic(run, flows, 3, workload_exchange)
        beats, spans = phased(lists, [(range(len(flows)), 4),
                                      (range(len(flows)), 8),
                                      (range(len(flows)), 1)], size=2)
        run.beats_marked(beats, [(spans[1][0], spans[1][1], figure)])
        settle(run)


THIRTEEN_FLOWS = list(range(0x040, 0x071, 4))
FIVE_FLOWS     = [0x044, 0x040, 0x050, 0x04C, 0x048]

# Both binding cases of the plan review print bytes_per_cycle_other, and
# sign-off keeps only the last figure of a name in a run, so each case is
# placed in a run of its own (rate and onebank).
OTHER = 25


def rate_thirteen_bursts(run):
    """Thirteen connections in bursts of two beats from a core reset,
    measured only."""
    assert len(THIRTEEN_FLOWS) == 13
    run.note("rate 13 in bursts of two")
    run.reset_core()
    lists = traffic(run, THIRTEEN_FLOWS, 12, workload_exchange)
    every = range(len(THIRTEEN_FLOWS))
    beats, spans = phased(lists, [(every, 4), (every, 56), (every, 1)], size=2)
    run.beats_marked(beats, [(spans[1][0], spans[1][1], OTHER)])
    settle(run)


def rate_one_slows(run):
    """Five connections in turn from a core reset, then 0x04C slows to one
    beat in nine, measured only."""
    run.note("rate five, 0x04c slows")
    run.reset_core()
    lists = traffic(run, FIVE_FLOWS, 6, workload_exchange)
    slow = FIVE_FLOWS.index(0x04C)
    busy = [k for k in range(len(FIVE_FLOWS)) if k != slow]
    beats, spans = phased(lists, [(range(5), 12), (busy + busy + [slow], 22),
                                  (range(5), 1)])
    run.beats_marked(beats, [(spans[1][0], spans[1][1] - 1, OTHER)])
    settle(run)


# Requests whose body never ends in the stream
LONG_POST = b"POST / HTTP/1.1\nContent-Length:999999999\n\n"

# Warm-up and measured beats of the steady windows
STEADY_WARM   = 1000
STEADY_WINDOW = 2000


def body_stream(run, flow, count, open_=True):
    """count full beats of one connection: in_open and a request of
    LONG_POST padded with body bytes, then body beats."""
    data = LONG_POST + printable(run.rng, 32 * count - len(LONG_POST))
    return [(flow, 0, data[k:k + 32], open_ and k == 0, False)
            for k in range(0, 32 * count, 32)]


# Sixteen connections in turn, banks 0 to 3 in turn
SIXTEEN_BODY_FLOWS = [0x000, 0x001, 0x002, 0x003, 0x005, 0x004, 0x007, 0x006,
                      0x00A, 0x00B, 0x008, 0x009, 0x00F, 0x00E, 0x00D, 0x00C]

# Interface Specification, section 3.2: 32 x 16 / 17, in hundredths below it
SIXTEEN_FLOOR = 3011


def rate_sixteen_body(run):
    """Sixteen connections in turn from a core reset, each a request with
    a long body, held at the floor of the specification over a steady
    window."""
    assert [bank_of(f) for f in SIXTEEN_BODY_FLOWS] == [0, 1, 2, 3] * 4
    run.note("rate 16 in turn, body beats")
    run.reset_core()
    end = STEADY_WARM + STEADY_WINDOW
    rounds = end // 16 + 2
    beats = round_robin([body_stream(run, f, rounds) for f in SIXTEEN_BODY_FLOWS])
    run.beats(beats, (STEADY_WARM, end), figure=28, check=True,
              floor=SIXTEEN_FLOOR)
    settle(run)


# Ten connections, then nine of which one was among the ten
TEN_FLOWS  = [0x3E5, 0x23E, 0x1A8, 0x32B, 0x00F, 0x099, 0x0CE, 0x293, 0x0BA,
              0x3BA]
NINE_FLOWS = [0x099, 0x158, 0x22E, 0x0EF, 0x0D8, 0x09E, 0x2E9, 0x371, 0x200]
TEN_BEATS  = 2000


def rate_nine_after_ten(run):
    """Ten connections in turn from a core reset, then nine, each a
    request with a long body. The window after the change holds 32 bytes a
    cycle. Nine connections fit the lanes' contexts, so none is fetched in
    the window and neighbours may share a bank."""
    run.note("rate nine in turn after ten")
    run.reset_core()
    ten_rounds = TEN_BEATS // len(TEN_FLOWS)
    nine_rounds = (STEADY_WARM + STEADY_WINDOW) // len(NINE_FLOWS) + 2
    streams = {}
    for flow in TEN_FLOWS + NINE_FLOWS:
        count = (flow in TEN_FLOWS) * ten_rounds + (flow in NINE_FLOWS) * nine_rounds
        streams.setdefault(flow, body_stream(run, flow, count))
    beats = round_robin([streams[f][:ten_rounds] for f in TEN_FLOWS])
    beats += round_robin([streams[f][-nine_rounds:] for f in NINE_FLOWS])
    start = len(TEN_FLOWS) * ten_rounds + STEADY_WARM
    run.beats(beats, (start, start + STEADY_WINDOW), figure=29, check=True,
              held=True)
    settle(run)


# Four connections in turn, then after a quiet gap eight, two beats each,
# of which 0x158 was among the four. The first phase is held to 2,000 beats
# so that the run stays inside the stimulus memory. The four turn stale in
# the lanes in the gap of 200 cycles, however long the first phase is.
FOUR_FLOWS       = [0x158, 0x2D7, 0x296, 0x3F0]
EIGHT_PAIR_FLOWS = [0x34B, 0x1A2, 0x0B7, 0x158, 0x2D6, 0x2D3, 0x25B, 0x120]
FOUR_BEATS       = 2000
FOUR_GAP         = 200


def whole_beat_message(rng, start, beats):
    """A message of exactly beats full beats: start line, Content-Length
    and a body that fills the last beat."""
    head = start + b"\r\nContent-Length: "
    for digits in (1, 2, 3):
        length = 32 * beats - len(head) - digits - 4
        if len(b"%d" % length) == digits:
            break
    return head + b"%d\r\n\r\n" % length + printable(rng, length)


def whole_beat_exchanges(run, flow, count, open_=True):
    """count full beats of one connection, each exchange a POST request and
    a 200 response of 2 to 12 beats, the response after the request."""
    rng = run.rng
    beats = []
    while len(beats) < count:
        path = "/p/%d" % rng.randrange(1000)
        req = whole_beat_message(rng, b"POST %s HTTP/1.1" % path.encode(),
                                 rng.randint(2, 12))
        resp = whole_beat_message(rng, b"HTTP/1.1 200 OK", rng.randint(2, 12))
        for direction, data in ((0, req), (1, resp)):
            beats += [(flow, direction, data[k:k + 32], False, False)
                      for k in range(0, len(data), 32)]
    beats = beats[:count]
    if open_:
        beats[0] = beats[0][:3] + (True, False)
    return beats


def in_bursts(streams, rounds, size=2):
    """Beats of the streams size at a time in turn, for rounds turns."""
    return [stream[size * turn + k] for turn in range(rounds)
            for stream in streams for k in range(size)]


def rate_after_others(run, first_flows, first_beats, gap, later_flows, size,
                      figure, floor=0, check=True, name=""):
    """Connections in turn from a core reset, a quiet gap, then other
    connections size beats each in turn, whole exchanges. A connection of
    both sets goes on with its own exchanges. The lanes still hold the first
    set when the second arrives, and the window holds the rate that the
    second gives from a reset, 32 bytes a cycle or floor in hundredths.
    Without check the window is measured only, and the stream conditions
    are still checked."""
    run.note(name)
    run.reset_core()
    later_rounds = (STEADY_WARM + STEADY_WINDOW) // (size * len(later_flows)) + 2
    first_rounds = first_beats // len(first_flows)
    streams = {}
    for flow in first_flows + later_flows:
        count = (flow in first_flows) * first_rounds \
            + (flow in later_flows) * size * later_rounds
        streams.setdefault(flow, whole_beat_exchanges(run, flow, count))
    errors = run.engine.counters["ERRORS"]
    run.beats(round_robin([streams[f][:first_rounds] for f in first_flows]))
    if gap:
        run.idle(gap)
    beats = in_bursts([streams[f][-size * later_rounds:] for f in later_flows],
                      later_rounds, size)
    window = (STEADY_WARM, STEADY_WARM + STEADY_WINDOW)
    held = len(later_flows) <= LANE_CONTEXTS
    run.check_window(beats, *window, check=True, held=held)
    run.beats(beats, window, figure=figure, check=check, floor=floor,
              held=held)
    assert run.engine.counters["ERRORS"] == errors
    settle(run)


def rate_pairs_after_four(run, gap=FOUR_GAP, figure=33,
                          name="rate eight in pairs after four"):
    """Four connections in turn, then eight in pairs, held at 32 bytes a
    cycle with or without the quiet gap."""
    rate_after_others(run, FOUR_FLOWS, FOUR_BEATS, gap, EIGHT_PAIR_FLOWS, 2,
                      figure, name=name)


# Twelve connections, two beats each in turn. Twelve fit the lanes'
# contexts, so neighbours may share a bank.
TWELVE_PAIR_FLOWS = [0x130, 0x204, 0x2C7, 0x2E9, 0x3CB, 0x0FB, 0x0EC, 0x3E7,
                     0x3BA, 0x3D7, 0x3DE, 0x27E]


def rate_twelve_pairs(run):
    """Twelve connections two beats each in turn from a core reset, whole
    exchanges, held at 32 bytes a cycle."""
    run.note("rate 12 in pairs")
    run.reset_core()
    rounds = (STEADY_WARM + STEADY_WINDOW) // (2 * len(TWELVE_PAIR_FLOWS)) + 2
    errors = run.engine.counters["ERRORS"]
    beats = in_bursts([whole_beat_exchanges(run, f, 2 * rounds)
                       for f in TWELVE_PAIR_FLOWS], rounds)
    window = (STEADY_WARM, STEADY_WARM + STEADY_WINDOW)
    run.check_window(beats, *window, check=True, held=True)
    run.beats(beats, window, figure=35, check=True, held=True)
    assert run.engine.counters["ERRORS"] == errors
    settle(run)


# Eight connections in turn, then after a quiet gap nine in pairs, of which
# 0x049 was among the eight
EIGHT_TURN_FLOWS = [0x239, 0x0F5, 0x049, 0x262, 0x3AD, 0x257, 0x382, 0x2D8]
NINE_PAIR_FLOWS  = [0x02A, 0x049, 0x03E, 0x052, 0x022, 0x036, 0x062, 0x042,
                    0x1A2]

# Fifteen connections in turn, then after a quiet gap sixteen, one beat
# each, of which 0x2FB was among the fifteen. The sixteen take banks 0 to 3
# in turn.
FIFTEEN_FLOWS       = [0x399, 0x2C8, 0x27C, 0x20E, 0x2C2, 0x344, 0x017, 0x3FA,
                       0x22C, 0x180, 0x1F2, 0x2FB, 0x0AC, 0x1DF, 0x11C]
SIXTEEN_AFTER_FLOWS = [0x2F8, 0x2F9, 0x2FA, 0x2FB, 0x2FD, 0x2FC, 0x2FF, 0x2FE,
                       0x303, 0x302, 0x301, 0x300, 0x306, 0x307, 0x304, 0x305]
SWITCH_GAP          = 210


def rate_after_other_sets(run):
    """Placements left by earlier connections: nine in pairs after eight,
    held at 32 bytes a cycle, and sixteen in turn after fifteen, measured
    only, since it stays below the 32 x 16 / 17 that the same sixteen give
    from a reset."""
    assert [bank_of(f) for f in SIXTEEN_AFTER_FLOWS] == [0, 1, 2, 3] * 4
    rate_after_others(run, EIGHT_TURN_FLOWS, 3000, SWITCH_GAP,
                      NINE_PAIR_FLOWS, 2, 40,
                      name="rate nine in pairs after eight")
    rate_after_others(run, FIFTEEN_FLOWS, 6000, SWITCH_GAP,
                      SIXTEEN_AFTER_FLOWS, 1, 41, check=False,
                      name="rate sixteen after fifteen")


# The 16-connection entry of the sweep is measured over a steady window:
# lead-in rounds and exchanges of each connection, drawn from a generator of
# its own
STEADY_SIXTEEN = (63, 24, 16)


def sweep_sixteen_steady(run, flows, short_lists, maker):
    """Sends the 16-connection entry on a steady window. The short stream
    that it replaces is still drawn, times included, so that later
    sections keep their streams."""
    skip, exchanges, seed = STEADY_SIXTEEN
    for _ in round_robin(short_lists):
        run.time = (run.time + run.step()) & ((1 << 48) - 1)
    saved_rng, saved_time = run.rng, run.time
    run.rng = random.Random(seed)
    lists = traffic(run, flows, exchanges, maker)
    window = common_window(lists, skip)
    assert window[1] - window[0] >= STEADY_WINDOW, window
    run.beats(round_robin(lists), window, figure=18)
    run.rng, run.time = saved_rng, saved_time


def build_rate():
    run = Run("rate", 2)
    run.junk = False
    maker = lambda rng: workload_exchange(rng, body_high=200)

    # The floor of 32 bytes a cycle is checked on 8 and 64 connections, the
    # other counts are measured only.
    for count, figure, skip, exchanges in SWEEP:
        run.note("rate %d flows in turn" % count)
        if count == 8:
            flows = ordered_by_bank([0x010, 0x021, 0x032, 0x043, 0x104,
                                     0x215, 0x326, 0x037])
            lists = traffic(run, flows, exchanges, workload_exchange)
        elif count == 64:
            flows = ordered_by_bank(list(range(0, 256, 4)))
            lists = traffic(run, flows, exchanges, maker)
        else:
            flows = spread_flows(count, 0x080 + 0x40 * (count % 8))
            lists = traffic(run, flows, exchanges, maker)
        if count == 16:
            sweep_sixteen_steady(run, flows, lists, maker)
        else:
            run.beats(round_robin(lists), common_window(lists, skip),
                      figure=figure, check=count in (8, 64))
        settle(run)

    run.note("rate interleaved, 4 to 16 flows")
    flows = spread_flows(16, 0x300)
    lists = traffic(run, flows, 3, maker)
    beats = interleaved(run.rng, lists)
    run.beats(beats, full_window(beats, 32), figure=20)
    settle(run)

    rate_binding(run)

    run.note("rate from mixed traffic")
    mixed_flows = [0x100 + 13 * k for k in range(12)]
    mixed = traffic(run, mixed_flows, 1, workload_exchange)
    order = []
    rng = run.rng
    while any(mixed):
        choice = rng.choice([m for m in mixed if m])
        take = rng.randint(1, 3)
        order += choice[:take]
        del choice[:take]
    run.beats(order)
    flows = ordered_by_bank([0x100, 0x10D, 0x11A, 0x2F0])
    four = traffic(run, flows, 8, workload_exchange)
    run.beats(round_robin(four), common_window(four, 16), figure=3,
              check=True)
    assert run.engine.counters["DROPPED"] == 0
    run.check_all()

    rate_thirteen_bursts(run)
    run.check_all()

    rate_sixteen_body(run)
    rate_nine_after_ten(run)
    rate_pairs_after_four(run)
    run.check_all()
    return run


def build_protocol():
    run = Run("protocol", 3)
    rng = run.rng

    def session_pipelined(flow):
        c = Conversation(flow)
        c.exchange(request("GET", "/index.html", [b"Host: a.example", b"Accept: text/html"]),
                   response(200, "OK", [b"Content-Length: 10"], b"0123456789"))
        c.exchange(request("HEAD", "/big/file.iso", [b"Host: a.example"]),
                   response(200, "OK", [b"Content-Length: 700000"]))
        body = b'{"name":"widget","qty":3}'
        c.exchange(request("POST", "/api/v1/items", [b"Host: a.example", b"Expect: 100-continue",
                                                     b"content-length: %d" % len(body)], body),
                   response(201, "Created", [b"Content-Length: 2"], b"ok", interims=[100]))
        upload = chunked([b"first-part;", b"x" * 17, b"the end"], extension=b";sig=abc",
                         trailers=[b"Checksum: 77"])
        c.exchange(request("PUT", "/upload/7", [b"Host: a.example", b"Transfer-Encoding: chunked"], upload),
                   response(200, "OK", [b"Transfer-Encoding: Chunked"],
                            chunked([b"A" * 26, b"b" * 255, b"c"], upper=True, extension=b" ; q=1",
                                    trailers=[b"Expires: never", b"X-Trace: 5"])))
        c.exchange(request("GET", "/users/42/orders?id=7", [b"Host: a.example"]),
                   response(204, "No Content", [b"Content-Length: 15"]))
        c.exchange(request("GET", "/static/css/site.css", [b"If-None-Match: \"x\""]),
                   response(304, "Not Modified", [b"Transfer-Encoding: chunked", b"Content-Length: 9"]))
        c.exchange(request("GET", "/users/977/orders", [b"Host: a.example"]),
                   response(200, "OK", [b"Content-Length: 0"]))
        c.exchange(request("GET", "/stream", [b"Host: a.example"]),
                   response(200, "OK", [b"Content-Type: text/plain"],
                            b"close delimited body with HTTP/1.1 200 OK\r\n\r\ninside"))
        c.fin[1] = True
        return c

    def session_upgrade(flow):
        c = Conversation(flow)
        c.exchange(request("GET", "/chat", [b"Upgrade: websocket", b"Connection: Upgrade"]),
                   response(101, "Switching Protocols", [b"Upgrade: websocket"]))
        c.raw(1, b"\x81\x05hello HTTP/1.1 200 OK\r\n\r\n", after_other=False)
        c.raw(0, b"GET /after HTTP/1.1\r\n\r\n\x81\x85abcd", after_other=True)
        return c

    def session_headers(flow):
        c = Conversation(flow)
        c.exchange(request("GET", "/a", [b"content-LENGTH: 0", b"no colon here", b"X-Content-Length: 5",
                                         b"Content-Length : 7"], lead=b"\r\n\r\n"),
                   response(200, "OK", [b"Content-Length: 3", b"Content-Length:  0005"], b"12345",
                            lead=b"\r\n"))
        c.exchange(request("POST", "/b", [b"Content-Length: 4", b"Transfer-Encoding: \tchunked \r"],
                           chunked([b"data"]), eol=b"\n"),
                   response(200, "", [b"Transfer-Encoding: chunked", b"Content-Length: 99"],
                            chunked([b"xy"], extension=b"\t"), eol=b"\n"))
        c.exchange(request("GET", "/c", [b"Content-Length: 000000000000"], version="HTTP/1.0"),
                   response(404, "Not Found", [b"Content-Length: 3"], b"abc", version="HTTP/1.0"))
        c.exchange(request("DELETE", "/d/1", [b"Host: x"]),
                   Message(b"\r\nHTTP/1.1 200\rno reason\r\nContent-Length: 1\r\n\r\r\nZ", [25]))
        c.exchange(request("OPTIONS", "*", [b"Host: x"]),
                   Message(b"\n\r\nHTTP/1.1 202\nContent-Length:1\n\nQ", [15]))
        c.exchange(request("GET", "/e", [b"Host: x"]),
                   response(200, "OK", [], b"", interims=[100, 102, 103]))
        c.fin[0] = True
        return c

    def session_head_chunked(flow):
        c = Conversation(flow)
        c.exchange(request("HEAD", "/h", [b"Host: x"]),
                   response(200, "OK", [b"Transfer-Encoding: chunked"]))
        c.exchange(request("head", "/lower", [b"Content-Length: 0"]),
                   response(200, "OK", [b"Content-Length: 4"], b"body"))
        c.exchange(request("GET", "/after/head", []),
                   response(500, "Error", [b"Content-Length: 1"], b"!"))
        c.exchange(request("HEAD", "/h2", []),
                   response(404, "Not Found", [b"Content-Length: 1234"]))
        c.exchange(request("GET", "/last", []),
                   response(599, "X", [b"Content-Length: 2"], b"--"))
        return c

    sessions = [session_pipelined, session_upgrade, session_headers,
                session_head_chunked]
    lists = []
    flow = 0x040
    for variant in range(40):
        for make in sessions:
            conversation = make(flow)
            if variant < 32:
                sizes = (sizes_shift(variant + 1), sizes_shift(32 - variant))
            else:
                sizes = (sizes_random(rng), sizes_random(rng, 1, 9))
            lists.append(pack(conversation, rng, sizes))
            flow = (flow + 37) % 1024
    for beats in lists:
        if rng.random() < 0.3:
            beats.append((beats[-1][0], 0, b"", False, True))
    run.note("protocol sessions")
    for group in range(0, len(lists), 8):
        chunk = round_robin(lists[group:group + 8])
        for flow_id, direction, data, open_, fin in chunk:
            in_bytes = len(data)
            if in_bytes == 32 and rng.random() < 0.1:
                in_bytes = rng.randint(33, 63)
            run.beat(flow_id, direction, data, open_, fin, in_bytes=in_bytes)

    run.note("latency edges")
    edge = 0x3FF
    t0 = (1 << 48) - 300
    cases = [((1 << 48) - 300, 200), (5, 5), (1000, 1000 + (1 << 32) - 1),
             (1000, 1000 + (1 << 32)), (7, 6), (0, (1 << 48) - 1)]
    for k, (t_request, t_response) in enumerate(cases):
        run.beat(edge, 0, b"GET /edge/%d HTTP/1.1\r\n\r\n" % k, open_=(k == 0),
                 time=t_request)
        run.beat(edge, 1, b"HTTP/1.1 204 OK\r\n\r\n", time=t_response)
    run.beat(edge, 0, b"", open_=True, time=t0)
    assert len(run.engine.records[edge]) == len(cases)
    run.check_all()

    run.clear_counters()
    length_sweeps(run)
    run.check_all()

    # CR and LF after a body, ended at every byte of a beat, then a
    # pipelined message
    run.note("line ends after a body")
    run.clear_counters()
    lists = []
    for end in range(1, 32):
        flow = 0x1C0 + end
        pad = (b"\r\n" * 16)[:32 - end] if end % 2 else (b"\n" + b"\r\n" * 16)[:32 - end]
        lists.append(split_long([
            (flow, 0, b"POST /pad HTTP/1.1\r\n", True, False),
            (flow, 0, b"Content-Length: %02d\r\n\r\n" % end, False, False),
            (flow, 0, b"q" * end + pad, False, False),
            (flow, 0, b"GET /after/pad HTTP/1.1\r\n\r\n", False, False),
            (flow, 1, b"HTTP/1.1 200 OK\r\n", False, False),
            (flow, 1, b"Content-Length: %02d\r\n\r\n" % end, False, False),
            (flow, 1, b"r" * end + pad, False, False),
            (flow, 1, b"HTTP/1.1 202 OK\r\n\r\n", False, False)]))
    made = len(run.expected)
    run.beats(round_robin(lists))
    assert run.engine.counters["ERRORS"] == 0
    assert len(run.expected) - made == 62
    run.check_all()

    chunk_position_sweep(run)
    run.check_all()
    return run


def chunk_position_sweep(run):
    """Chunk sizes with letter digits behind short chunks that end within
    their own chunk of bytes, empty chunked bodies, and 204 status lines
    that end in the chunk of their last digit after a 200, each shifted over
    every byte of a chunk. The chunk data is all LF bytes, so a size read
    too small ends the data early and the next size line is malformed."""
    rng = run.rng
    run.note("chunk letters and 204 sweep")
    sizes = [0xA, 0xB, 0xC, 0xD, 0xE, 0xF, 0x1A, 0x2B, 0xFC, 0xAD, 0x3E]
    lists = []
    for group in range(2):
        conversations = [Conversation(0x240 + 8 * group + k) for k in range(8)]
        for index, c in enumerate(conversations):
            for lead in range(8):
                for number, size in enumerate(sizes):
                    digits = (b"%X" if (number + lead + index) % 2 else b"%x") % size
                    body = (b"1\nQ\n2\r\nQQ\r\n" + digits + b"\r\n" + b"\n" * size
                            + b"\r\n0\r\n\r\n")
                    c.exchange(request("GET", "/hex/%d" % size, []),
                               response(200, "OK", [b"Transfer-Encoding: chunked"], body,
                                        lead=(b"\r\n" * 4)[:lead]))
                    c.exchange(request("GET", "/none", []),
                               response(204, "", [b"Content-Length: 7"],
                                        eol=b"\n" if number % 2 else b"\r\n",
                                        lead=(b"\r\n" * 4)[:(lead + number) % 8]))
                c.exchange(request("GET", "/empty", []),
                           response(200, "OK", [b"Transfer-Encoding: chunked"],
                                    b"0\r\n\r\n", lead=(b"\r\n" * 4)[:lead]))
        lists += [pack(c, rng) for c in conversations]
    for group in range(0, len(lists), 4):
        run.beats(round_robin(lists[group:group + 4]))
    assert run.engine.counters["ERRORS"] == 0


def length_sweeps(run):
    """Content-Length with its last digit at every byte position of a beat,
    and chunk sizes across positions, each followed by a pipelined message."""
    rng = run.rng
    run.note("content length sweep")
    flows = [0x080 + 9 * k for k in range(8)]
    conversations = [Conversation(f) for f in flows]
    count = 0
    digits_at = []
    for length in range(0, 49):
        for position in range(32):
            c = conversations[count % len(conversations)]
            count += 1
            # response: last digit of the length at byte position of its beat
            digits = b"%d" % length
            offset = len(c.data[1])
            fixed = len(b"HTTP/1.1 200 ") + len(b"\r\nContent-Length: ") + len(digits) - 1
            pad = (position - offset - fixed) % 32
            pad_response = pad
            body = bytes(rng.choice(b"0123456789\r\nHTTP/1.1 ") for _ in range(length))
            first = Message(b"HTTP/1.1 200 " + b"r" * pad + b"\r\nContent-Length: " + digits
                            + b"\r\n\r\n" + body, [len(b"HTTP/1.1 200 ") + pad + 1])
            second = response((201, 202, 203, 205, 206, 207, 208)[position % 7], "Next",
                              [b"Content-Length: 1"], b"!")
            # request: the same length at the same byte position
            request_offset = len(c.data[0])
            fixed = len(b"POST /len/") + len(b" HTTP/1.1\r\nContent-Length: ") + len(digits) - 1
            pad = (position - request_offset - fixed - 1) % 32
            name = b"p" * (pad + 1)
            rbody = bytes(rng.choice(b"GET / HTTP/1.1\r\n") for _ in range(length))
            post = Message(b"POST /len/" + name + b" HTTP/1.1\r\nContent-Length: " + digits
                           + b"\r\n\r\n" + rbody, [len(b"POST /len/") + len(name) + 10])
            follow = request("GET", "/next/%d" % length, [])
            response_digit = offset + len(b"HTTP/1.1 200 ") + pad_response + 17 + len(digits)
            request_digit = request_offset + len(b"POST /len/") + len(name) + 26 + len(digits)
            digits_at.append((c, 1, response_digit, length, position))
            digits_at.append((c, 0, request_digit, length, position))
            c.exchange(post, first)
            c.exchange(follow, second)
    lists = [pack(c, rng) for c in conversations]
    for direction in (0, 1):
        covered = set((length, c.position_in_beat(d, offset))
                      for c, d, offset, length, position in digits_at if d == direction)
        missing = [(n, p) for n in range(49) for p in range(32) if (n, p) not in covered]
        print("protocol: direction %d, last digit at %d of %d length and position pairs"
              % (direction, 49 * 32 - len(missing), 49 * 32))
        assert not missing, missing[:10]
    run.beats(round_robin(lists))
    assert run.engine.counters["ERRORS"] == 0
    assert run.engine.counters["UNPAIRED"] == 0
    assert run.engine.counters["DROPPED"] == 0

    run.note("chunk size sweep")
    conversations = [Conversation(0x300 + 5 * k) for k in range(8)]
    count = 0
    for size in range(1, 41):
        for position in range(0, 32, 3):
            c = conversations[count % len(conversations)]
            count += 1
            head = b"HTTP/1.1 200 "
            tail = b"\r\nTransfer-Encoding: chunked\r\n\r\n"
            digits = b"%x" % size
            offset = len(c.data[1])
            pad = (position - offset - len(head) - len(tail) - len(digits) + 1) % 32
            body = digits + b"\r\n" + b"z" * size + b"\r\n0\r\n\r\n"
            first = Message(head + b"r" * pad + tail + body, [len(head) + pad + 1])
            c.exchange(request("GET", "/chunk/%d" % size, [b"Host: y"]), first)
            c.exchange(request("GET", "/chunk/next", []),
                       response(202, "Next", [b"Content-Length: 0"]))
    lists = [pack(c, rng) for c in conversations]
    run.beats(round_robin(lists))
    assert run.engine.counters["ERRORS"] == 0


def pairing_half(flow):
    """Half of the request queue banks that holds the entries of a flow."""
    return (flow >> 1 ^ flow >> 2 ^ flow >> 4 ^ flow >> 5 ^ flow >> 6
            ^ flow >> 7) & 1


# Connections of pairing half 0, two in each flow state bank
HALF_ZERO_FLOWS = [0x300, 0x301, 0x306, 0x307, 0x308, 0x309, 0x30E, 0x30F]


def drops_in_one_half(run, rounds):
    """Dense requests and responses of eight connections in one pairing
    half, every other one with dropped requests, so that records with and
    without the drops flag follow each other through the half's response
    wait queue."""
    assert all(pairing_half(f) == 0 for f in HALF_ZERO_FLOWS)
    turn = iter(range(1 << 20))
    first = len(run.expected)

    # Buckets in one histogram bank, in turn over its words, hold the
    # record FIFO back, so responses often wait behind the one in s1

    def asks():
        return b"".join(request("G", BANK_THREE_PATHS[next(turn) % 6], [],
                                eol=b"\n").data for _ in range(2))

    answers = response(204, "", [], eol=b"\n").data * 2

    # A dropping connection sends six requests, of which four are queued,
    # and six responses, of which the last two are skipped
    lists = []
    for index, flow in enumerate(HALF_ZERO_FLOWS):
        count = 3 if index % 2 == 0 else 2
        beats = []
        for _ in range(rounds):
            beats += [(flow, 0, asks(), False, False) for _ in range(count)]
            beats += [(flow, 1, answers, False, False) for _ in range(count)]
        beats[0] = beats[0][:3] + (True, False)
        lists.append(beats)
    run.beats(round_robin(lists))

    flags = [record >> 62 & 1 for record, _, _ in run.expected[first:]]
    assert len(flags) == 32 * rounds and sum(flags) == 16 * rounds


def build_drops():
    run = Run("drops", 5)
    rng = run.rng

    def get(path):
        return request("GET", path, [b"Host: d"]).data

    def head(path):
        return request("HEAD", path, [b"Host: d"]).data

    def ok(status=200, length=5):
        return (b"HTTP/1.1 %d OK\r\nContent-Length: %d\r\n\r\n" % (status, length)
                + b"x" * length)

    def script(flow, steps):
        """Beats of one connection in the given order of directions."""
        beats = []
        first = True
        for direction, data in steps:
            for k in range(0, max(len(data), 1), 32):
                beats.append((flow, direction, data[k:k + 32], first, False))
                first = False
        return beats

    cases = []
    # queue overflow, and drops go on until the queue drains
    cases.append(script(0x201, [
        (0, b"".join(get("/o/%d" % k) for k in range(6))),
        (1, ok(200) + ok(201)),
        (0, get("/o/late")),
        (1, ok(202) + ok(203) + ok(204) + ok(205) + ok(206)),
        (0, get("/o/fresh")),
        (1, ok(207))]))
    # a dropped HEAD behind four queued GETs
    cases.append(script(0x202, [
        (0, b"".join(get("/h/%d" % k) for k in range(4)) + head("/h/head")),
        (0, get("/h/after")),
        (1, ok(200, 3) + ok(201, 300) + ok(202, 0) + ok(203, 1)),
        (1, b"HTTP/1.1 200 OK\r\nContent-Length: 9\r\n\r\n"),
        (0, get("/h/more"))]))
    # drops on both sides of a drained queue
    cases.append(script(0x203, [
        (0, b"".join(get("/b/%d" % k) for k in range(5))),
        (1, ok(200) + ok(201) + ok(202) + ok(203)),
        (0, get("/b/after-drain")),
        (1, ok(204)),
        (0, get("/b/still")),
        (1, ok(205) + ok(206)),
        (0, get("/b/clean")),
        (1, ok(207))]))
    # eight drops in a row saturate the count
    cases.append(script(0x204, [
        (0, b"".join(get("/s/%d" % k) for k in range(12))),
        (1, ok(200) + ok(201) + ok(202) + ok(203)),
        (1, ok(204) + ok(205)),
        (0, get("/s/more"))]))
    # unpaired responses, before and between requests
    cases.append(script(0x205, [
        (1, ok(200, 40) + ok(201, 0)),
        (0, get("/u/1")),
        (1, ok(202) + ok(203, 2)),
        (0, get("/u/2") + get("/u/3")),
        (1, ok(204) + ok(205) + ok(206))]))
    # reopen after the unpaired mark
    cases.append(script(0x206, [
        (0, b"".join(get("/r/%d" % k) for k in range(4)) + head("/r/h")),
        (1, ok(200) + ok(201) + ok(202) + ok(203) + ok(204)),
        (0, get("/r/ignored"))]))
    cases[-1] += split_long([(0x206, 0, get("/r/reopened"), True, False),
                             (0x206, 1, ok(210), False, False)])
    # a queued HEAD keeps the response after it in frame
    cases.append(script(0x207, [
        (0, get("/q/1") + head("/q/2") + get("/q/3")),
        (1, ok(200, 6) + b"HTTP/1.1 200 OK\r\nContent-Length: 700\r\n\r\n" + ok(202, 2))]))
    # drop count and the unpaired mark in one connection over time
    cases.append(script(0x208, [
        (0, b"".join(get("/m/%d" % k) for k in range(4))),
        (0, get("/m/d1") + head("/m/d2")),
        (1, ok(200) + ok(201)),
        (1, ok(202) + ok(203) + ok(204)),
        (0, get("/m/last"))]))

    run.note("drop cases")
    run.step = lambda: rng.randint(1, 5000)
    for beats in cases:
        run.beats(beats)
    run.out_ready(READY_HIGH)
    run.drain()
    counters = run.engine.counters
    assert counters["DROPPED"] > 0 and counters["SKIPPED"] > 0 and counters["UNPAIRED"] > 0
    run.check_counters()

    run.note("drop cases interleaved")
    run.clear_counters()
    moved = []
    for beats in cases:
        moved.append([(f + 0x80, d, data, o, fin) for f, d, data, o, fin in beats])
    run.beats(round_robin(moved))

    # Four connections reopened with their
    # responses right behind, so that a request to slot 0 meets a response to
    # the same entry that has not issued yet.
    run.note("responses behind waiting requests")
    flows = [0x100, 0x104, 0x108, 0x10C]
    assert len({bank_of(f) for f in flows}) == 4
    for pad in (14, 12, 10, 8, 6, 4):
        sent = run.time
        for k, flow in enumerate(flows):
            data = b"\r\n" * (pad // 2) + b"GET / HTTP/1.1\r\n\r\n"
            run.beat(flow, 0, data, open_=True, time=sent + k)
        for k, flow in enumerate(flows):
            run.beat(flow, 1, b"HTTP/1.1 204 \r\n\r\n", time=sent + 1000 * (k + 1))
        run.time = sent + 5000
    run.drain()
    run.check_all()

    run.note("drops in one pairing half")
    run.step = lambda: rng.randint(1, 64)
    drops_in_one_half(run, 8)
    run.check_all()

    # Dense exchange sets give a record a beat, and the onebank run has no
    # room left in its expected records for them.
    dense_sets(run, DENSE_SETS[:2])
    return run


def build_export():
    run = Run("export", 6)
    rng = run.rng
    flows = four_flows(0x051)
    run.step = lambda: rng.randint(1, 400)

    patterns = [(READY_RANDOM, 128, 11), (READY_PERIODIC, 3, 5),
                (READY_RANDOM, 30, 12), (READY_PERIODIC, 1, 1)]
    for mode, first, second in patterns:
        run.note("out ready pattern %d" % mode)
        run.out_ready(mode, first, second)
        lists = traffic(run, flows, 40, lambda r: minimum_exchange("/p/%d" % r.randrange(9)))
        run.beats(round_robin(lists))
        run.out_ready(READY_HIGH)
        run.drain()

    run.note("export overflow")
    run.out_ready(READY_LOW)
    made = len(run.expected)
    run.lossy = True
    lists = traffic(run, flows, 190, lambda r: minimum_exchange("/f/%d" % r.randrange(5)))
    run.beats(round_robin(lists), common_window(lists, 20), figure=8, check=True)
    run.lossy = False
    overflow = len(run.expected) - made
    assert overflow > EXPORT_DEPTH + 100
    run.idle(50)
    run.out_ready(READY_HIGH)
    run.engine.lose(overflow - EXPORT_DEPTH)
    run.drain(lost=overflow - EXPORT_DEPTH)
    run.check_counters()

    run.note("export after overflow")
    run.out_ready(READY_RANDOM, 200, 3)
    lists = traffic(run, flows, 30, workload_exchange)
    run.beats(round_robin(lists))
    run.check_all()
    return run


def build_order():
    """Minimum-size exchanges on six sets of four connections, each under the
    four record back-pressure patterns, so that responses reach the pairing
    unit while requests to their own entries still wait to issue."""
    run = Run("order", 72)
    rng = run.rng
    run.step = lambda: rng.randint(1, 400)
    patterns = [(READY_RANDOM, 128, 11), (READY_PERIODIC, 3, 5),
                (READY_RANDOM, 30, 12), (READY_PERIODIC, 1, 1)]
    for start in (0x051, 0x100, 0x0E0, 0x2A4, 0x051, 0x311):
        flows = four_flows(start)
        for mode, first, second in patterns:
            run.note("order %03x pattern %d" % (start, mode))
            run.out_ready(mode, first, second)
            lists = traffic(run, flows, 40, lambda r: minimum_exchange("/p/%d" % r.randrange(9)))
            run.beats(round_robin(lists))
            run.out_ready(READY_HIGH)
            run.drain()
    run.check_all()

    held_step(run)
    run.check_all()
    return run


# Held step register: four connections that take lanes 0, 1, 3 and 4 from a
# core reset, and two that share lane 2
HELD_STEP_OTHERS = [0x1A0, 0x1A1, 0x1A3, 0x1B0]
HELD_STEP_SHARED = [0x1A2, 0x1B2]
HELD_STEP_ROUNDS = 100


def held_step_beats(flow, late):
    """Endless beats of one connection, two requests on BANK_THREE_PATHS in
    turn, then their two responses. With late, both start lines of every
    beat end in its last two chunks, and the blank line that ends the
    second request opens the next request beat."""
    paths = iter(BANK_THREE_PATHS * HELD_STEP_ROUNDS)
    first = True
    while True:
        data = b"".join(b"G %s HTTP/1.1\n\n" % next(paths).encode()
                        for _ in range(2))
        data = b"\n\r\n" + data[:-1] if late else data + b"\r\n"
        yield flow, 0, data, first, False
        first = False
        if late:
            data = b"\r\n\r\n" + b"HTTP/1.1 204\n\n" * 2
        else:
            data = b"HTTP/1.1 204\n\n" * 2 + b"\r\n\r\n"
        yield flow, 1, data, False, False


def held_step(run):
    """Dense exchanges from a core reset, every record on histogram bank 3,
    with two connections in lane 2 and one in each other lane."""
    run.note("held step, lane 2 shared")
    saved_step = run.step
    run.step = lambda: 1
    run.reset_core()
    others = [held_step_beats(f, False) for f in HELD_STEP_OTHERS]
    shared = [held_step_beats(f, True) for f in HELD_STEP_SHARED]
    errors = run.engine.counters["ERRORS"]

    # Connections opened back to back take lanes 0 to 4 in turn. Lane 2
    # then stays quiet while the others keep a beat, so it turns spare and
    # takes the second shared connection.
    run.beats([next(s) for s in others[:2]] + [next(shared[0])]
              + [next(s) for s in others[2:]])
    run.beats([next(s) for _ in range(3) for s in others])
    run.beats([next(shared[1])])

    # Lane 2 takes a third of the beats and parses without a gap while the
    # histogram's misses fill its event FIFO. An event in the last chunk
    # of one shared connection then waits in the step register, with the
    # first chunk of the other one behind it.
    beats = []
    for _ in range(HELD_STEP_ROUNDS):
        beats += [next(others[0]), next(shared[0]), next(others[1]),
                  next(others[2]), next(shared[1]), next(others[3])]
    run.beats(beats)
    run.beats([(flow, 0, b"\n", False, False) for flow in HELD_STEP_SHARED])
    assert run.engine.counters["ERRORS"] == errors, run.name
    run.step = saved_step
    settle(run)


def build_malformed():
    run = Run("malformed", 7)
    rng = run.rng
    bad_requests = [
        b"GET\r\n\r\n",
        b"GET /path\r\n\r\n",
        b" / HTTP/1.1\r\n\r\n",
        b"GET  HTTP/1.1\r\n\r\n",
        b"GET / HTTP/2.0\r\n\r\n",
        b"GET / http/1.1\r\n\r\n",
        b"GET / HTTP/1.1 \r\n\r\n",
        b"GET / HTTP/1.1\r\r\n\r\n",
        b"GET / HTTP/1.11\r\n\r\n",
        b"GET / HTTP/1.1\r\nContent-Length: 12a\r\n\r\n",
        b"GET / HTTP/1.1\r\nContent-Length: 1234567890\r\n\r\n",
        b"GET / HTTP/1.1\r\nContent-Length:\r\n\r\n",
        b"GET / HTTP/1.1\r\nContent-Length: -1\r\n\r\n",
        b"GET / HTTP/1.1\r\nContent-Length: +5\r\n\r\n",
        b"GET / HTTP/1.1\r\nTransfer-Encoding: gzip, chunked\r\n\r\n",
        b"GET / HTTP/1.1\r\nTransfer-Encoding: chunk\r\n\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\nzz\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n000000001\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n5x\r\n",
    ]
    good_requests = [
        b"GET / HTTP/1.1\r\nContent-Length: 0000000000000000003\r\n\r\nabc",
        b"GET / HTTP/1.1\r\nContent-Length: 1 2\r\n\r\n" + b"q" * 12,
        b"GET / HTTP/1.1\r\nContent-Length: 999999999\r\n\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: cHuNkEd\r\n\r\n00000003\r\nabc\r\n0\r\n\r\n",
    ]
    bad_responses = [
        b"HTTP/1.2 200 OK\r\n\r\n",
        b"HTTP/1.1 600 OK\r\n\r\n",
        b"HTTP/1.1 099 OK\r\n\r\n",
        b"HTTP/1.1 20x OK\r\n\r\n",
        b"HTTP/1.1 2000 OK\r\n\r\n",
        b"HTTP/1.1  200 OK\r\n\r\n",
        b"http/1.1 200 OK\r\n\r\n",
        b"HTTP/1.1\r\n\r\n",
        b"HTTP/1.1 200\tOK\r\n\r\n",
        b"XTTP/1.1 200 OK\r\n\r\n",
        b"HTTP/1.1 200 OK\r\nContent-Length: x\r\n\r\n",
        b"HTTP/1.1 200 OK\r\nTransfer-Encoding: identity\r\n\r\n",
        b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n123456789\r\n",
        b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n\r\n;ext\r\n",
    ]
    good = b"GET /ok HTTP/1.1\r\n\r\n"
    reply = b"HTTP/1.1 200 OK\r\nContent-Length: 2\r\n\r\nhi"
    flow = 0x120
    cases = []
    for bad in bad_requests:
        # a queued request first, then the malformed one, then one that is ignored
        cases.append([(flow, 0, good + bad + good, True, False),
                      (flow, 1, reply + reply, False, False),
                      (flow, 0, b"GET /reopen HTTP/1.1\r\n\r\n", True, False),
                      (flow, 1, reply, False, False)])
        flow += 1
    for text in good_requests:
        cases.append([(flow, 0, text + good, True, False),
                      (flow, 1, reply + reply, False, False)])
        flow += 1
    for bad in bad_responses:
        cases.append([(flow, 0, good + good + good, True, False),
                      (flow, 1, reply + bad + reply, False, False),
                      (flow, 0, good, False, False),
                      (flow, 1, b"", True, False),
                      (flow, 0, good, False, False),
                      (flow, 1, reply, False, False)])
        flow += 1
    # an error in the response direction leaves requests to fill the queue
    cases.append([(flow, 0, good, True, False),
                  (flow, 1, b"HTTP/1.1 200 OK\r\nContent-Length: 1a\r\n\r\n", False, False),
                  (flow, 0, good * 6, False, False)])
    flow += 1
    run.note("malformed cases")
    run.step = lambda: rng.randint(1, 3000)
    for group in range(0, len(cases), 4):
        beats = []
        for case in cases[group:group + 4]:
            beats += split_long(case)
        cut = []
        for flow_id, direction, data, open_, fin in beats:
            # split some beats to move the malformed byte across boundaries
            if len(data) > 8 and rng.random() < 0.5:
                split = rng.randint(1, len(data) - 1)
                cut.append((flow_id, direction, data[:split], open_, False))
                cut.append((flow_id, direction, data[split:], False, fin))
            else:
                cut.append((flow_id, direction, data, open_, fin))
        run.beats(cut)
        run.drain()
        run.read(COUNTER_ADDRESS["ERRORS"], run.engine.counters["ERRORS"])
    assert run.engine.counters["ERRORS"] == len(bad_requests) + len(bad_responses) + 1
    run.check_all()

    # Each malformed line below turns into a valid request if its bad byte
    # is missed, so a miss shows as a record and not only in ERRORS.
    run.note("request lines at every start")
    answer = b"HTTP/1.1 200 OK\r\nContent-Length: 0\r\n\r\n"
    cases = []
    for start in range(8):
        lead = (b"\r\n" * 4)[:start]
        lines = [lead + b" /m HTTP/1.1\r\n\r\n"]
        for end in range(start + 1, 8):
            lines.append(lead + b"G" * (end - start) + b"\nET /m HTTP/1.1\r\n\r\n")
        cases += lines
    malformed_sweep(run, cases, answer, 0x140)

    # colon of Content-Length at every byte of a chunk, and a bad byte at
    # every later byte of the value
    run.note("content length bad byte sweep")
    cases = []
    for colon in range(8):
        shift = (colon - 30) % 8
        head = b"GET /" + b"c" * shift + b" HTTP/1.1\r\nContent-Length:"
        assert len(head) % 8 == (colon + 1) % 8
        value_start = (colon + 1) % 8
        for bad in range(value_start, 8):
            cases.append(head + b"0" * (bad - value_start) + b"x0\r\n\r\n")
    malformed_sweep(run, cases, answer, 0x180)
    run.check_all()
    return run


def malformed_sweep(run, lines, answer, first_flow):
    """Every request line on eight connections sent side by side, so that
    it reaches every lane, each reopened for its line and answered once."""
    flows = four_flows(first_flow) + four_flows(first_flow + 0x20)
    before = run.engine.counters["ERRORS"]
    for text in lines:
        beats = []
        for flow in flows:
            beats.append(split_long([(flow, 0, text, True, False),
                                     (flow, 1, answer, False, False)]))
        run.beats(round_robin(beats))
    assert run.engine.counters["ERRORS"] - before == len(flows) * len(lines)
    run.drain()


def build_ahb():
    run = Run("ahb", 8)
    rng = run.rng
    run.note("register access")
    run.read(ID_ADDRESS, ID_VALUE, zero_wait=True)
    run.read(STATUS, 0x001, mode=MASKED, alternate=0x001, zero_wait=True)
    run.read(CONFIG, BASE_RESET)
    for name in COUNTERS:
        run.read(COUNTER_ADDRESS[name], 0)
    run.write(CONFIG, 0xFFFFFFF3)
    run.engine.write_config(3)
    run.read(CONFIG, 3)
    run.write(ID_ADDRESS, 0x12345678)
    run.write(STATUS, 0xFFFFFFFF)
    run.read(ID_ADDRESS, ID_VALUE, zero_wait=True)
    run.read(STATUS, 0x001, mode=MASKED, alternate=0x001)

    run.note("illegal accesses")
    for size in (0, 1, 3, 4, 5, 6, 7):
        run.ahb(CONFIG, mode=ERROR, size=size)
        run.ahb(CONFIG, write=True, data=9, mode=ERROR, size=size)
        run.ahb(ID_ADDRESS, mode=ERROR, size=size)
    for address in (0x0001, 0x0002, 0x0003, 0x0011, 0x0006, 0x4002, 0x7FFF):
        run.ahb(address, mode=ERROR)
        run.ahb(address, write=True, data=9, mode=ERROR)
    for address in (0x0008, 0x000C, 0x0014, 0x0018, 0x001C, 0x003C, 0x0040,
                    0x0100, 0x1000, 0x3FFC, 0x8000, 0xC010, 0xFFFC):
        run.ahb(address, mode=ERROR)
        run.ahb(address, write=True, data=9, mode=ERROR)
    run.ahb(CONFIG, write=True, data=12, select=False)
    run.read(CONFIG, 3)
    # queued without waiting for each answer
    for _ in range(4):
        run.ahb(0x0008, mode=ERROR, block=False, pipelined=True)
        run.ahb(CONFIG, mode=EXACT, expect=3, block=False, pipelined=True)
        run.ahb(ID_ADDRESS, mode=EXACT, expect=ID_VALUE, block=False, pipelined=True)
        run.ahb(STATUS, write=True, data=5, block=False, pipelined=True)
        run.ahb(CONFIG, write=True, data=3, block=False, pipelined=True)
        run.ahb(ID_ADDRESS, mode=EXACT, expect=ID_VALUE, block=False, pipelined=True)
        run.ahb(0x4001, write=True, data=1, mode=ERROR, block=False, pipelined=True)
    run.ahb_wait()

    run.note("histogram write and read")
    for bucket, hist_bin, value in ((0, 0, 0x11111111), (255, 15, 0xFFFFFFFF),
                                    (17, 6, 5), (64, 1, 0xFFFFFFFE)):
        run.write(histogram_address(bucket, hist_bin), value)
        run.engine.write_histogram(bucket, hist_bin, value)
        run.read(histogram_address(bucket, hist_bin), value)

    # saturation: three records into a counter one below the top
    run.note("histogram saturation")
    run.set_base(4)
    bucket = url_bucket("/")
    flow = 0x0C1
    run.write(histogram_address(bucket, 3), 0xFFFFFFFE)
    run.engine.write_histogram(bucket, 3, 0xFFFFFFFE)
    for k in range(3):
        run.beat(flow, 0, b"GET / HTTP/1.1\r\n\r\n", open_=(k == 0), time=1000)
        run.beat(flow, 1, b"HTTP/1.1 204 OK\r\n\r\n", time=1000 + 140)
    assert run.engine.histogram_value(bucket, 3) == 0xFFFFFFFF
    run.drain()
    run.read(histogram_address(bucket, 3), 0xFFFFFFFF)

    run.note("config base change")
    flows = four_flows(0x0C4)
    for base in (10, 0, 15, 7):
        run.set_base(base)
        run.step = lambda: log_step(rng, 0, 14)
        lists = traffic(run, flows, 12, workload_exchange)
        run.beats(round_robin(lists))
        settle(run)
        run.check_histogram(full_buckets=3, extra=2)

    run.note("counter clears")
    run.check_counters()
    run.clear_counters()
    run.check_counters()

    run.note("readout in minimum exchanges")
    run.set_base(10)
    run.step = lambda: 1
    for bucket_other in (4, 8, 128):
        run.write(histogram_address(bucket_other, 0), 1000 + bucket_other)
        run.engine.write_histogram(bucket_other, 0, 1000 + bucket_other)
    template = url_bucket("/")
    flows = four_flows(0x0E0)
    lists = traffic(run, flows, 330, lambda r: minimum_exchange("/"))
    for k in range(120):
        hist_bin = k % 16
        run.ahb(histogram_address(template if k % 3 else rng.randrange(256), hist_bin),
                mode=OKAY_ANY, block=False, pipelined=k % 2 == 1)
        if k == 40:
            run.ahb(histogram_address(template, 0), write=True, data=1 << 20,
                    mode=EXACT, block=False)
        if k == 60:
            run.ahb(histogram_address(4, 0), write=True, data=77, mode=EXACT,
                    block=False)
            run.engine.write_histogram(4, 0, 77)
    before = run.engine.histogram_value(template, 0)
    run.beats(round_robin(lists), common_window(lists, 40), figure=4,
              check=True)
    updates = run.engine.histogram_value(template, 0) - before
    run.ahb_wait()
    settle(run)
    run.read(histogram_address(template, 0), 1 << 20, mode=RANGE,
             alternate=(1 << 20) + updates)
    run.write(histogram_address(template, 0), 5)
    run.engine.write_histogram(template, 0, 5)

    # Records alternate between two words of one bank, so that each one
    # misses, and reads of the first word queue behind them. The other word
    # holds a far larger count in the same lane, so a read answered from
    # the word being replaced falls outside the range.
    run.note("readout beside misses")
    paths = ["/miss/a", "/z"]
    read_bucket, other_bucket = (url_bucket(p) for p in paths)
    assert read_bucket & 3 == other_bucket & 3 and read_bucket >> 2 != other_bucket >> 2
    run.write(histogram_address(other_bucket, 0), 0x40000000)
    run.engine.write_histogram(other_bucket, 0, 0x40000000)
    turn = iter(range(1 << 20))
    flows = four_flows(0x0F0)
    exchanges = 200
    lists = traffic(run, flows, exchanges,
                    lambda r: minimum_exchange(paths[next(turn) % 2]))
    low = run.engine.histogram_value(read_bucket, 0)
    high = low + len(flows) * exchanges // 2
    for k in range(40):
        run.ahb(histogram_address(read_bucket, 0), mode=RANGE, expect=low,
                alternate=high, block=False, pipelined=k % 2 == 1)
    run.beats(round_robin(lists))
    assert run.engine.histogram_value(read_bucket, 0) == high
    run.ahb_wait()
    run.check_all()

    # The same reads from a core reset, with other idle gaps between them,
    # must take the same wait states while the histogram's clock is gated.
    run.note("histogram clock gate")
    address = histogram_address(0x5A, 7)
    for gaps, compare in (((1, 1, 1, 1, 1, 1), False),
                          ((1, 2, 3, 4, 5, 6), True)):
        run.reset_core()
        run.wait_in_ready()
        run.poll_status()
        run.gate_probe(address, gaps, compare)
    return run


def segment_beats(lists, run_length):
    out = []
    index = [0] * len(lists)
    while any(index[k] < len(lists[k]) for k in range(len(lists))):
        for k, beats in enumerate(lists):
            out += beats[index[k]:index[k] + run_length]
            index[k] += run_length
    return out


CHUNK_END_REQUEST = [b"POST /u HTTP/1.1\r\n", b"Transfer-Encoding: chunked\r\n\r\n",
                     b"1\r\na", b"\r\n0\r\n\r\nGET /v HTTP/1.1\r\n\r\n"]
CHUNK_END_RESPONSE = [b"HTTP/1.1 200 OK\r\n", b"Content-Length: 0\r\n\r\n"] * 2


def chunk_end_request(place, method="GET"):
    """Request beats with the last chunk's 0 at byte place of the last beat.
    Place 2 gives the plain stream, and the others move the cut between the
    last two beats or lengthen the data chunk."""
    head = CHUNK_END_REQUEST[:2]
    tail = b"0\r\n\r\n%s /v HTTP/1.1\r\n\r\n" % method.encode()
    if place < 2:
        return head + [b"1\r\na" + b"\r\n"[:2 - place], b"\r\n"[2 - place:] + tail]
    data = b"abcdef"[:place - 2]
    assert len(data) == place - 2
    return head + [b"%x\r\na" % (len(data) + 1), data + b"\r\n" + tail]


def chunk_end_pipelined(run):
    """Four connections opened back to back take one lane each. The beat
    that ends each chunked body holds the last chunk and a pipelined GET, so
    a lane that reads the 0 as a data chunk loses the GET and its record.
    Each set puts the 0 at another byte of the beat and turns the opening
    order, so that neither the byte position nor the binding decides which
    lanes see it. The last two sets put it at the start of the second 8-byte
    group, the second with other letters after it."""
    places = [(2, "GET"), (0, "GET"), (1, "GET"), (3, "GET"), (4, "GET"),
              (5, "GET"), (6, "GET"), (7, "GET"), (8, "GET"), (8, "PUT")]
    for turn, (place, method) in enumerate(places):
        flows = [0x300 + 0x10 * turn + k for k in range(4)]
        flows = flows[turn % 4:] + flows[:turn % 4]
        run.note("chunk end at %d %s, %03x" % (place, method, flows[0]))
        made = len(run.expected)
        steps = chunk_end_request(place, method)
        assert steps[-1].index(b"0\r\n\r\n" + method.encode()) == place
        assert len(steps[-1]) <= 32
        for step, data in enumerate(steps):
            for flow in flows:
                run.beat(flow, 0, data, open_=step == 0)
        for data in CHUNK_END_RESPONSE:
            for flow in flows:
                run.beat(flow, 1, data)
        assert len(run.expected) - made == 8, (place, len(run.expected) - made)
        settle(run)
    run.check_counters()


def one_byte_chunk_sweep(run):
    """Chunked bodies of two one-byte chunks whose size lines end in a bare
    LF, in both directions. The size line of the first chunk is placed at
    every byte of the beat, and so at every byte of each 8-byte lane chunk,
    and the second follows five bytes later. Each connection takes every
    place, from its own starting place. A misread size loses the pipelined
    GET or the 204 behind the body."""
    flows = [0x1C0, 0x1C5, 0x1CA, 0x1CF]
    data = [b"\n", b"0", b"a", b"\r"]

    def placed(head, place, body, next_message):
        pad = (place - len(head) - 11) % 32 or 32
        text = head + b"X-Pad: " + b"p" * pad + b"\r\n\r\n"
        assert len(text) % 32 == place
        text += body + next_message
        return text + (b"\r\n" * 16)[:-len(text) % 32]

    lists = []
    for turn, flow in enumerate(flows):
        beats = []
        for step in range(32):
            place = (8 * turn + step) % 32
            body = (b"1\n" + data[place % 4] + b"\r\n1\n" + data[(place + 1) % 4]
                    + b"\n0\r\n\r\n")
            requests = placed(b"POST /k HTTP/1.1\r\nTransfer-Encoding: chunked\r\n",
                              place, body, b"GET /n HTTP/1.1\r\n\r\n")
            responses = placed(b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n",
                               place, body, b"HTTP/1.1 204 \r\n\r\n")
            for direction, stream in ((0, requests), (1, responses)):
                for start in range(0, len(stream), 32):
                    beats.append((flow, direction, stream[start:start + 32],
                                  not beats, False))
        lists.append(beats)

    run.note("one-byte chunks, bare LF sweep")
    made = len(run.expected)
    errors = run.engine.counters["ERRORS"]
    run.beats(round_robin(lists))
    assert len(run.expected) - made == 2 * 32 * len(flows), len(run.expected) - made
    assert run.engine.counters["ERRORS"] == errors


TRAILER_FLOWS = [0x1E0, 0x1E5, 0x1EA, 0x1EF, 0x1F4]


def trailer_beats(flow, steps):
    """Beats of one connection, each step a chunked POST with a pipelined
    GET and a chunked 200 with a 204 behind it. A step gives its body and
    the byte of the beat at which the LF of the last chunk's size line
    falls, in both directions. Every message ends on a beat boundary."""

    def placed(head, place, body, next_message):
        mark = body.index(b"0\r\n") + 2
        pad = (place - len(head) - 11 - mark) % 32 or 32
        text = head + b"X-Pad: " + b"p" * pad + b"\r\n\r\n"
        assert (len(text) + mark) % 32 == place
        text += body + next_message
        return text + (b"\r\n" * 16)[:-len(text) % 32]

    beats = []
    for place, body in steps:
        requests = placed(b"POST /t HTTP/1.1\r\nTransfer-Encoding: chunked\r\n",
                          place, body, b"GET /n HTTP/1.1\r\n\r\n")
        responses = placed(b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\n",
                           place, body, b"HTTP/1.1 204 \r\n\r\n")
        for direction, stream in ((0, requests), (1, responses)):
            for start in range(0, len(stream), 32):
                beats.append((flow, direction, stream[start:start + 32],
                              not beats, False))
    return beats


def trailer_sweeps(run):
    """Trailer lines at the places where a lane chunk's line tables and
    its leading-CR flag decide them, each on five connections opened in
    turn, so that every lane parses one. A misread trailer ends the body
    early or late, and the message behind it is lost or malformed."""
    run.note("trailer after three CRs sweep")
    made = len(run.expected)
    errors = run.engine.counters["ERRORS"]
    lists = []
    for turn, flow in enumerate(TRAILER_FLOWS):
        steps = []
        for step in range(32):
            place = (8 * turn + step) % 32
            steps.append((place, b"1\r\nz\r\n0\r\n\r\r\rX\n\r\n"))
        lists.append(trailer_beats(flow, steps))
    run.beats(round_robin(lists))

    # The first trailer line starts a lane chunk, and its last byte other
    # than CR falls at every byte of that chunk. The second trailer line
    # is a status or request line to a lane that ends the body too soon.
    run.note("trailer at a chunk start")
    lists = []
    for turn, flow in enumerate(TRAILER_FLOWS):
        steps = []
        for step in range(32):
            last = (turn + step) % 8
            place = 8 * ((turn + step // 8) % 4) + 7
            steps.append((place, b"1\r\nz\r\n0\r\n" + b"T: 12345"[:last + 1]
                          + b"\r\nZ: 9\r\n\r\n"))
        lists.append(trailer_beats(flow, steps))
    run.beats(round_robin(lists))
    assert len(run.expected) - made == 2 * 2 * 32 * len(TRAILER_FLOWS), len(run.expected) - made
    assert run.engine.counters["ERRORS"] == errors


def build_segments():
    run = Run("segments", 9)
    run.junk = False

    # first, while the lanes hold no connection
    chunk_end_pipelined(run)

    def large(r):
        req = request("GET", "/media/%d/segment" % r.randrange(99), [b"Host: cdn.example", b"Range: bytes=0-"])
        body = printable(r, r.randint(2500, 4000))
        return req, response(200, "OK", [b"Content-Type: video/mp4", b"Content-Length: %d" % len(body)], body)

    run.note("segments of two flows")
    flows = [0x2A0, 0x2A5]
    lists = traffic(run, flows, 4, large, prefer=0.9)
    beats = segment_beats(lists, 46)
    run.beats(beats, (46, 46 * 5), figure=5)
    settle(run)

    run.note("segments of four flows")
    flows = [0x2B0, 0x2B5, 0x2BA, 0x2BF]
    lists = traffic(run, flows, 3, large, prefer=0.9)
    beats = segment_beats(lists, 46)
    run.beats(beats, (46, 46 * 7), figure=9)
    settle(run)

    one_byte_chunk_sweep(run)
    trailer_sweeps(run)
    run.check_all()
    return run


# Single-letter paths whose buckets lie in histogram bank 3, each in a word of
# its own, so that consecutive records seldom share a word
BANK_THREE_PATHS = ["/c", "/G", "/k", "/s", "/w", "/O"]


def full_contexts_at_release(run, lead):
    """Lane 2 goes idle with all three contexts taken while the distributor
    asks for the connection that it parses. lead is the number of stream
    beats that build the event backlog first. The binding is written for
    four lanes."""
    saved_step = run.step
    run.step = lambda: 1
    run.reset_core()
    run.poll_status()
    run.note("one bank, contexts full, lead %d" % lead)

    for path in BANK_THREE_PATHS:
        assert url_bucket(path) & 3 == 3
    cycle = iter(range(1 << 20))

    def ask(count=1):
        return b"".join(request("G", BANK_THREE_PATHS[next(cycle) % 6], [],
                                eol=b"\n").data for _ in range(count))

    answer = response(204, "", [], eol=b"\n").data

    # Connections opened back to back take the lanes in turn, and after a
    # pause the lowest spare lane comes first. Lane 3 is left with a single
    # connection, so that it holds two fewer than lane 2 and can take the
    # connection that lane 2 is asked for.
    flows = [0x200 + 5 * k for k in range(14)]
    for flow in flows[:7]:
        run.beat(flow, 0, ask(), open_=True)
    run.idle(30)
    for flow in flows[8:11]:
        run.beat(flow, 0, ask(), open_=True)
    run.idle(30)

    # Roles
    streams = [flows[0], flows[1], flows[3]]
    written_back, turned_to, quiet = flows[2], flows[6], flows[10]
    newcomer, asked = flows[12], flows[13]
    run.beat(written_back, 0, ask(2))
    run.beat(written_back, 0, ask())

    # Backlog streams, one connection on each of lanes 0, 1 and 3
    outstanding = {flow: 1 for flow in streams}
    turn = iter(range(1 << 20))

    def stream(count, order=(0, 1, 2)):
        for _ in range(count):
            flow = streams[order[next(turn) % len(order)]]
            if outstanding[flow] <= 2:
                run.beat(flow, 0, ask(2))
                outstanding[flow] += 2
            else:
                run.beat(flow, 1, answer * 2)
                outstanding[flow] -= 2

    stream(lead)

    # The four status lines leave their events in lane 2's FIFO behind the
    # backlog. When the next connection opens, all three contexts are
    # taken and this one is written back, but it stays held until its
    # events enter the pairing unit, so the lane's next write-back waits.
    run.beat(written_back, 1, answer * 2)
    run.beat(written_back, 1, answer * 2)
    stream(3)
    run.beat(turned_to, 0, b"G /q")

    # Lane 3 must still hold a beat when the newcomer opens, or it would be
    # spare and take it, and must turn spare while the last beat waits. Its
    # event FIFO drains later under the longer backlog, so its last stream
    # beat is left out there.
    stream(2, order=(0, 1))
    stream(1 if lead == 40 else 0, order=(2,))
    run.idle(4)
    run.beat(asked, 0, b"G /f", open_=True)
    stream(3, order=(0, 1))
    run.beat(newcomer, 0, b"G /lo" + b"o" * 27, open_=True)

    # The last beat finds lane 2's slots full with beats of two
    # connections while lane 3 is spare, so the distributor asks for the
    # one that lane 2 continues. The long opening beat keeps it waiting.
    # The lane parses that one last and goes idle with three contexts taken,
    # so it can write that one back only after the held write-back ends.
    run.beat(newcomer, 0, b"ng")
    run.beat(asked, 0, b"ile")
    run.beat(asked, 0, b"/x")
    stream(6)
    run.idle(200)

    # Close lines and answer
    run.beat(newcomer, 0, b" HTTP/1.1\n\n")
    run.beat(newcomer, 1, answer)
    run.beat(asked, 0, b" HTTP/1.1\n\n")
    run.beat(asked, 1, answer)
    run.beat(turned_to, 0, b" HTTP/1.1\n\n")
    run.beat(turned_to, 1, answer * 2)
    run.beat(quiet, 1, answer)
    for flow in streams:
        while outstanding[flow]:
            count = min(2, outstanding[flow])
            run.beat(flow, 1, answer * count)
            outstanding[flow] -= count
    run.step = saved_step


# Quiet cycles before the five-lane release path. Lane 0 needs about 16 to
# empty its slots after the longest backlog and turn spare, and its parsed
# connection turns old 64 to 128 cycles after its last beat.
FIVE_LANE_GAP = 24


def full_contexts_five_lanes(run, lead, lane=0):
    """A lane, 0 or 2, goes idle with all three contexts taken while the
    distributor asks for the connection that it parses, with five lanes.
    lead is the number of stream beats played first."""
    assert lane in (0, 2)
    saved_step = run.step
    run.step = lambda: 1
    run.reset_core()
    run.poll_status()
    if lane == 0:
        run.note("contexts full, 5 lanes, lead %d" % lead)
    else:
        run.note("contexts full, lane %d, lead %d" % (lane, lead))

    cycle = iter(range(1 << 20))

    def ask(count=1):
        return b"".join(request("G", BANK_THREE_PATHS[next(cycle) % 6], [],
                                eol=b"\n").data for _ in range(count))

    answer = response(204, "", [], eol=b"\n").data

    # The chosen lane takes three connections and every other lane two, so
    # that no lane holds two recent connections fewer than another before
    # the newcomer opens, and no connection is asked back in the stream.
    flows = [0x200 + 5 * k for k in range(16)]
    for group in (flows[0:5], flows[5:10]):
        for flow in group:
            run.beat(flow, 0, ask(), open_=True)
        run.idle(30)
    held = [[flows[k], flows[k + 5]] for k in range(5)]
    outstanding = {flow: 1 for flow in flows[:10]}

    # Roles
    parsed, (first, second) = flows[10], held[lane]
    pairs = held[:lane] + held[lane + 1:4]
    bodies = held[4]
    newcomer = flows[15]

    def one(flow):
        if outstanding[flow] <= 2:
            run.beat(flow, 0, ask(2))
            outstanding[flow] += 2
        else:
            run.beat(flow, 1, answer * 2)
            outstanding[flow] -= 2

    # Every lane stays spare once its beats are parsed until it is sent a
    # new connection or its copy and slots fill. Three beats in a row fill
    # each lane below the chosen one, so that a new connection passes it.
    def fill_below():
        for low, high in held[:lane]:
            for flow in (low, high, low):
                one(flow)

    fill_below()
    run.beat(parsed, 0, ask(), open_=True)
    outstanding[parsed] = 1
    run.idle(30)

    # Lane 4's connections stay recent on close-delimited bodies
    for flow in bodies:
        run.beat(flow, 1, b"HTTP/1.1 200 OK\n\n")
        outstanding[flow] = 0
    body_turn = iter(range(1 << 20))

    # Stream over lanes 0 to 3, with a body beat every eighth
    chosen = iter(range(1 << 20))
    for index in range(lead):
        if index % 4 == 0:
            one([parsed, first, second][next(chosen) % 3])
        else:
            one(pairs[index % 4 - 1][index // 4 % 2])
        if index % 8 == 7:
            run.beat(bodies[next(body_turn) % 2], 1, b"x" * 32)
    one(parsed)
    run.idle(FIVE_LANE_GAP)

    # Release path. The chosen lane is the lowest spare lane, so the
    # newcomer joins it behind two long beats and fills its contexts. The
    # next beat finds its register and slots full with three connections,
    # and the lane now holds four recent ones against two in each spare
    # lane, so the distributor asks for the newcomer. The lane parses that
    # one last and goes idle with the other three in its contexts, none
    # old, and none written back meanwhile because only the fresh newcomer
    # could leave.
    fill_below()
    one(first)
    one(second)
    run.beat(newcomer, 0, b"G /f", open_=True)
    run.beat(newcomer, 0, b"ile")
    run.idle(200)

    # Close lines and answer
    run.beat(newcomer, 0, b" HTTP/1.1\n\n")
    run.beat(newcomer, 1, answer)
    for flow in bodies:
        run.beat(flow, 1, b"", fin=True)
    for flow in flows[:11]:
        while outstanding[flow]:
            count = min(2, outstanding[flow])
            run.beat(flow, 1, answer * count)
            outstanding[flow] -= count
    run.step = saved_step


# Dense exchanges: a beat of two requests or two responses, or of one padded
# with line ends
DENSE_TWO = (b"A / HTTP/1.1\n\n" * 2 + b"\r\n\r\n",
             b"HTTP/1.1 204\n\n" * 2 + b"\r\n\r\n")
DENSE_ONE = (b"A / HTTP/1.1\n\n" + b"\r\n" * 9,
             b"HTTP/1.1 204\n\n" + b"\r\n" * 9)

# Seeds of the in_time steps. The rate before the pairing unit met its
# one-request limit depended on them, between 23.27 and 27.94 bytes a cycle
# over the same beats, so each section keeps steps of its own.
DENSE_SEEDS = (10, 10)

# Eight connections 0x303 + 8i share f[1], as do IDs in regular strides
SHARED_F1_FLOWS = [0x303 + 8 * k for k in range(8)]


def dense_exchanges(run, flows, messages, figure, seed, widest=16,
                    held=False, warm=STEADY_WARM, window=STEADY_WINDOW):
    """Connections in turn from a core reset, each sending requests and
    responses in alternate beats, with in_time rising by powers of two up
    to 2^widest. The window after the warm-up holds 32 bytes a cycle."""
    assert all(len(m) == 32 for m in messages)
    saved_step = run.step
    steps = random.Random(seed)
    run.step = lambda: 1 << steps.randrange(widest + 1)
    run.reset_core()
    end = warm + window
    rounds = 2 * (end // (2 * len(flows)) + 1)
    beats = [(flow, turn % 2, messages[turn % 2], False, False)
             for turn in range(rounds) for flow in flows]
    errors = run.engine.counters["ERRORS"]
    run.beats(beats, (warm, end), figure=figure, check=True, held=held)
    assert run.engine.counters["ERRORS"] == errors, (run.name, figure)
    run.step = saved_step
    settle(run)


# Dense exchanges whose busy connections fall mostly in one half of the
# request queue banks: connections in each half, figure index and seed of the
# in_time steps. Neighbours may share a flow state bank, because the lanes
# hold every connection of these sets after the warm-up.
DENSE_HALF_SETS = [
    ([0x1C1, 0x059, 0x27B, 0x38A], (4, 0), 30, 11),
    ([0x242, 0x243, 0x244, 0x245, 0x250, 0x251, 0x256, 0x257], (8, 0), 31, 12),
    ([0x035, 0x081, 0x092, 0x332, 0x0B3, 0x3DD, 0x288, 0x381], (2, 6), 32, 13),
]


def dense_one_half(run):
    """Dense exchanges with every busy connection, or six of eight, in one
    half of the request queue banks, and in_time steps of up to 2^23 ns, so
    that the records fall in many bins."""
    for flows, split, figure, seed in DENSE_HALF_SETS:
        halves = [pairing_half(f) for f in flows]
        assert sorted((halves.count(0), halves.count(1))) == sorted(split)
        run.note("dense exchanges, halves %d/%d" % split)
        dense_exchanges(run, flows, DENSE_TWO, figure, seed, widest=23,
                        held=True)
    run.check_all()


# Dense exchanges on sets of 13 to 15 connections, in this order, and the
# figure index of each. With in_time rising by exactly 1 every record falls
# on one histogram counter.
DENSE_SETS = [
    ([0x3EE, 0x3FE, 0x3F6, 0x3FA, 0x02E, 0x002, 0x04E, 0x00A, 0x00E, 0x07E,
      0x016, 0x01A, 0x2EE, 0x32E], 36),
    ([0x08D, 0x35D, 0x1CD, 0x205, 0x01D, 0x36D, 0x37D, 0x055, 0x31D, 0x0A5,
      0x22D, 0x3B5, 0x385], 37),
    ([0x25F, 0x30B, 0x07A, 0x356, 0x1DD, 0x332, 0x197, 0x357, 0x166, 0x30A,
      0x0EB, 0x0A8, 0x0CA, 0x299], 38),
    ([0x028, 0x029, 0x068, 0x229, 0x038, 0x039, 0x02E, 0x049, 0x128, 0x0A9,
      0x022, 0x129, 0x018, 0x019, 0x010], 39),
]
DENSE_SET_WARM   = 3000
DENSE_SET_WINDOW = 4000


def dense_sets(run, sets):
    """Dense exchanges of two a beat on each set, from a core reset, held
    at 32 bytes a cycle. Every connection of a set stays in the lanes, so
    neighbours may share a flow state bank."""
    for flows, figure in sets:
        number = figure - DENSE_SETS[0][1] + 1
        run.note("dense exchanges, set %d" % number)
        dense_exchanges(run, flows, DENSE_TWO, figure, 0, widest=0,
                        held=True, warm=DENSE_SET_WARM,
                        window=DENSE_SET_WINDOW)
    run.check_all()


def build_onebank():
    run = Run("onebank", 10)
    rng = run.rng
    run.junk = False
    run.step = lambda: rng.randint(1, 64)

    run.note("stride of four")
    flows = list(range(0, 64, 4))
    lists = traffic(run, flows, 40, lambda r: minimum_exchange("/b/%d" % r.randrange(3)))
    run.beats(round_robin(lists), common_window(lists, 8), figure=6)
    settle(run)

    run.note("one bank under the xor")
    shared = [f for f in range(1024) if bank_of(f) == 2][::16][:16]
    assert len(set(f >> 2 for f in shared)) == len(shared)
    lists = traffic(run, shared, 40, lambda r: minimum_exchange("/b/%d" % r.randrange(3)))
    run.beats(round_robin(lists), common_window(lists, 8), figure=7)
    settle(run)

    run.note("one bank, workload")
    lists = traffic(run, shared[:8], 6, workload_exchange)
    run.beats(round_robin(lists))
    settle(run)

    # Two messages in a beat, so that every other start line ends in the
    # last chunk of its beat, and records that alternate between two words
    # of one histogram bank, so that each one misses and the event FIFOs
    # fill. An event then waits while the next chunk, often of another
    # connection of the lane, is already behind it.
    run.note("one bank, events at beat ends")
    paths = ["/c", "/G"]
    assert url_bucket(paths[0]) & 3 == url_bucket(paths[1]) & 3
    turn = iter(range(1 << 20))

    def short_exchange(r):
        return (request("G", paths[next(turn) % 2], [], eol=b"\n"),
                response(204, "", [], eol=b"\n"))

    lists = traffic(run, shared, 40, short_exchange)
    run.beats(round_robin(lists))
    run.check_all()

    # The idle lane with full contexts lasts a few cycles, so two lead-in
    # lengths are played. The ports do not show the state, so the
    # lane-probe check of the Makefile confirms that each lead reaches it.
    for lead in (40, 60):
        full_contexts_at_release(run, lead)
        run.check_all()

    # The same state with five lanes. The sections above are written for
    # four and no longer reach it.
    for lead in (40, 60):
        full_contexts_five_lanes(run, lead)
        run.check_all()

    # Lane 2 in the same state, so that a connection that it parks while its
    # contexts are full would overwrite one of them
    for lead in (40, 60):
        full_contexts_five_lanes(run, lead, lane=2)
        run.check_all()

    rate_one_slows(run)
    run.check_all()

    run.note("dense exchanges, two a beat")
    dense_exchanges(run, list(range(0x100, 0x108)), DENSE_TWO, 26, DENSE_SEEDS[0])
    run.note("dense exchanges, shared f[1]")
    assert len(set(f >> 1 & 1 for f in SHARED_F1_FLOWS)) == 1
    dense_exchanges(run, SHARED_F1_FLOWS, DENSE_ONE, 27, DENSE_SEEDS[1])
    run.check_all()

    dense_one_half(run)
    return run


def build_resets():
    run = Run("resets", 11)
    rng = run.rng
    flows = four_flows(0x061)
    run.step = lambda: log_step(rng, 0, 12)

    def burst(count):
        return round_robin(traffic(run, flows, count,
                                   lambda r: workload_exchange(r, body_high=200)))

    # STATUS bit 0 is the fabric's view of the end of the sweep, and it
    # follows in_ready through a synchroniser, so a read between the two may
    # still be refused
    def after_core_reset(beats=()):
        run.ahb(CONFIG, mode=ERROR, block=False)
        run.wait_in_ready()
        run.ahb(CONFIG, mode=EXACT_OR_ERR, expect=BASE_RESET, block=False)
        run.beats(beats[:1])
        run.poll_status()
        run.ahb(CONFIG, mode=EXACT, expect=BASE_RESET, block=False)
        run.beats(beats[1:])

    run.note("core reset in traffic")
    run.set_base(6)
    beats = burst(8)
    run.beats(beats[:len(beats) // 2])
    for k in range(6):
        run.ahb(COUNTER_ADDRESS["BEATS"], mode=OKAY_OR_ERR, block=False)
    run.out_ready(READY_RANDOM, 100, 5)
    run.reset_core()
    run.out_ready(READY_HIGH)
    after_core_reset(beats[len(beats) // 2:])
    run.check_all()

    # Records wait while out_ready is low, and rst_n falls with a beat
    # offered just after it rises, so the first clk edges of the reset see
    # both a beat and a record taken
    run.note("core reset under a beat")
    for count in (1, 2, 3, 3):
        beats = round_robin(traffic(run, flows, 12,
                                    lambda r: minimum_exchange("/m/%d" % r.randrange(8))))
        cut = len(beats) // 2
        run.out_ready(READY_LOW)
        run.beats(beats[:cut])
        run.out_ready(READY_HIGH)
        run.idle(2)
        run.reset_under(beats[cut:cut + count])
        after_core_reset(beats[cut + count:])
    run.check_all()

    run.note("fabric reset in traffic")
    run.set_base(8)
    beats = burst(8)
    run.beats(beats[:len(beats) // 2])
    run.ahb(CONFIG, mode=ANYTHING, block=False)
    run.reset_fabric()
    run.read(ID_ADDRESS, ID_VALUE, zero_wait=True)
    run.read(CONFIG, 8)
    # a second fabric reset while beats keep arriving
    half = len(beats) // 2
    run.beats(beats[half:half + 40])
    run.reset_fabric(background=True)
    run.read(ID_ADDRESS, ID_VALUE, zero_wait=True, block=False)
    run.read(CONFIG, 8, block=False)
    run.beats(beats[half + 40:])
    run.ahb_wait()
    run.check_all()

    run.note("both resets together")
    beats = burst(6)
    run.beats(beats[:len(beats) // 3])
    run.reset_both()
    run.read(ID_ADDRESS, ID_VALUE, zero_wait=True)
    after_core_reset(beats[len(beats) // 3:])
    run.check_all()

    run.note("both resets, fabric first")
    run.op(OP_RESET_BOTH, field(CORE_RESET_CYCLES, 0, 16)
           | field(FABRIC_RESET_CYCLES, 16, 16) | field(1, 32, 1))
    run.epoch += 1
    run.engine.reset()
    run.cycles += 400
    run.read(ID_ADDRESS, ID_VALUE, zero_wait=True)
    after_core_reset()

    run.note("core reset across a read")
    for k in range(0, 40):
        value = 3 if k % 2 else 12
        run.set_base(value)
        run.ahb(CONFIG, mode=EXACT_OR_ERR, expect=value, block=False, race=True)
        run.op(OP_RACE_CORE, field(k, 0, 16))
        run.epoch += 1
        run.engine.reset()
        run.cycles += 400
        run.wait_in_ready()
        run.poll_status()
        run.read(CONFIG, BASE_RESET)

    run.note("fabric reset across a write")
    for k in range(0, 6):
        old = run.engine.base
        new = (old + 5) % 16
        run.ahb(CONFIG, write=True, data=new, mode=ANYTHING, block=False)
        run.op(OP_RACE_FABRIC, field(k, 0, 16))
        run.cycles += 100
        run.read(CONFIG, old, mode=EITHER, alternate=new)
        run.set_base((old + 3) % 16)

    # hresetn falls in the data phase of a core-side read, while the slave
    # waits for the core, and in both cycles of an ERROR response
    run.note("fabric reset across a read")
    for k in range(4):
        for address in (COUNTER_ADDRESS["RECORDS"], histogram_address(5, 3)):
            run.ahb(address, mode=ANYTHING, block=False)
            run.op(OP_RACE_FABRIC, field(k, 0, 16))
            run.cycles += 100
    for k in range(2):
        run.ahb(0x0008, mode=ERROR, block=False)
        run.op(OP_RACE_FABRIC, field(k, 0, 16))
        run.cycles += 100
    run.read(CONFIG, run.engine.base)

    # Six phases of a minimum-length rst_n against hclk. The bench checks
    # STATUS at the release and a counter read once bit 0 is 1.
    run.note("status after a short core reset")
    for offset in range(6):
        run.op(OP_RESET_STATUS, field(offset, 0, 16))
        run.epoch += 1
        run.engine.reset()
        run.cycles += 500
        run.wait_in_ready()
        run.poll_status()
    run.read(CONFIG, BASE_RESET)

    run.note("traffic after the resets")
    run.poll_status()
    beats = burst(6)
    run.beats(beats)
    run.check_all()

    # Dense exchange sets give a record a beat, and the onebank run has no
    # room left in its expected records for them. They stay out of the
    # workload run, whose activity gives the sign-off's power and IR drop.
    dense_sets(run, DENSE_SETS[2:])
    return run


def build_random():
    run = Run("random", 12)
    rng = run.rng
    run.note("random mix")

    def mixed_exchange(r):
        choice = r.random()
        if choice < 0.5:
            return workload_exchange(r, body_high=300)
        if choice < 0.8:
            return minimum_exchange("/r/%d" % r.randrange(40))
        req, resp = workload_exchange(r, body_high=120)
        if choice < 0.9:
            data = bytearray(resp.data)
            data[r.randrange(len(data))] = r.choice(b"\n :x")
            return req, Message(bytes(data), resp.events)
        data = bytearray(req.data)
        data[r.randrange(len(data))] = r.choice(b"\n :x")
        return Message(bytes(data), req.events), resp

    flows = rng.sample(range(1024), 24)
    for _ in range(3):
        out_mode = rng.choice([(READY_HIGH, 0, 0), (READY_RANDOM, 160, 9),
                               (READY_PERIODIC, 5, 2)])
        run.out_ready(*out_mode)
        lists = []
        for flow in flows:
            conversation = conversation_of(
                flow, [mixed_exchange(rng) for _ in range(rng.randint(2, 10))])
            low = rng.choice([1, 8, 24, 32])
            sizes = (sizes_random(rng, low, 32), sizes_random(rng, low, 32))
            limit = 4 if rng.random() < 0.7 else 7
            lists.append(pack(conversation, rng, sizes, max_outstanding=limit))
        order = []
        while any(lists):
            choice = rng.choice([x for x in lists if x])
            take = rng.choice([1, 1, 1, 2, 4])
            order += choice[:take]
            del choice[:take]
        for flow, direction, data, open_, fin in order:
            in_bytes = len(data)
            if in_bytes == 32 and rng.random() < 0.05:
                in_bytes = rng.randint(33, 63)
            if rng.random() < 0.01:
                run.beat(flow, direction, b"", fin=rng.random() < 0.5)
            if rng.random() < 0.02:
                run.idle(rng.randint(1, 20))
            if rng.random() < 0.01:
                run.ahb(COUNTER_ADDRESS["RECORDS"], mode=OKAY_ANY, block=False)
            run.beat(flow, direction, data, open_, fin, in_bytes=in_bytes)
        run.check_all()
    counters = run.engine.counters
    assert counters["ERRORS"] and counters["DROPPED"] and counters["RECORDS"] > 300, counters

    # Rate streams whose lanes are bound by earlier or paired traffic. The
    # rate run has no room left in the stimulus memory for them.
    rate_pairs_after_four(run, gap=0, figure=34,
                          name="rate eight in pairs, no gap")
    rate_twelve_pairs(run)
    run.check_all()
    rate_after_other_sets(run)
    run.check_all()
    return run


BUILDERS = [build_workload, build_rate, build_protocol, build_drops,
            build_export, build_malformed, build_ahb, build_segments,
            build_onebank, build_resets, build_random, build_order]


def main():
    names = sys.argv[1:]
    for builder in BUILDERS:
        name = builder.__name__[len("build_"):]
        if names and name not in names:
            continue
        builder().write_files()


if __name__ == "__main__":
    main()
