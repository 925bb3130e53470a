# =============================================================================
# talc_model.py : Talc-HPE reference model
# =============================================================================

"""Reference model of the Talc-HPE engine at its ports.

The model takes accepted beats in order and gives the records of each
connection in order, the status counters and the histogram counters.
"""

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

FLOWS         = 1024
BEAT_BYTES    = 32
TIME_MASK     = (1 << 48) - 1
COUNTER_MASK  = (1 << 32) - 1
LATENCY_MAX   = (1 << 32) - 1
QUEUE_DEPTH   = 4
DROP_LIMIT    = 7
HIST_BUCKETS  = 256
HIST_BINS     = 16
BASE_RESET    = 10
EXPORT_DEPTH  = 512

COUNTERS = ("BEATS", "RECORDS", "LOST", "DROPPED", "SKIPPED", "UNPAIRED",
            "ERRORS")

COUNTER_ADDRESS = {
    "BEATS":    0x0020,
    "RECORDS":  0x0024,
    "LOST":     0x0028,
    "DROPPED":  0x002C,
    "SKIPPED":  0x0030,
    "UNPAIRED": 0x0034,
    "ERRORS":   0x0038,
}

CR   = 0x0D
LF   = 0x0A
SP   = 0x20
HTAB = 0x09

VERSIONS = (b"HTTP/1.0", b"HTTP/1.1")
HEX      = b"0123456789abcdefABCDEF"


# -----------------------------------------------------------------------------
# URL template hash
# -----------------------------------------------------------------------------

def rotl8(value, amount):
    amount %= 8
    value &= 0xFF
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def segment_value(segment):
    if len(segment) >= 1 and all(0x30 <= b <= 0x39 for b in segment):
        return 0x5A
    value = 0
    for index, byte in enumerate(segment):
        value ^= rotl8(byte, index % 8)
    return value


def target_path(target):
    target = bytes(target)
    end = target.find(b"?")
    return target if end < 0 else target[:end]


def url_bucket(target):
    """Template bucket of a request target (bytes or str)."""
    if isinstance(target, str):
        target = target.encode()
    bucket = 0
    for segment in target_path(target).split(b"/"):
        bucket = rotl8(bucket, 1) ^ segment_value(segment)
    return bucket


# -----------------------------------------------------------------------------
# Records and histogram bins
# -----------------------------------------------------------------------------

def make_record(flow, bucket, status, latency, head, saturated, dropped):
    return (flow
            | bucket << 10
            | status << 18
            | latency << 28
            | int(head) << 60
            | int(saturated) << 61
            | int(dropped) << 62)


def split_record(record):
    return {
        "flow":      record & 0x3FF,
        "bucket":    (record >> 10) & 0xFF,
        "status":    (record >> 18) & 0x3FF,
        "latency":   (record >> 28) & 0xFFFFFFFF,
        "head":      (record >> 60) & 1,
        "saturated": (record >> 61) & 1,
        "dropped":   (record >> 62) & 1,
    }


def latency_of(t_request, t_response):
    latency = (t_response - t_request) & TIME_MASK
    if latency > LATENCY_MAX:
        return LATENCY_MAX, True
    return latency, False


def histogram_bin(latency, base):
    if latency < (1 << (base + 1)):
        return 0
    return min(HIST_BINS - 1, latency.bit_length() - 1 - base)


def histogram_address(bucket, hist_bin):
    return 0x4000 | bucket << 6 | hist_bin << 2


# -----------------------------------------------------------------------------
# Header values
# -----------------------------------------------------------------------------

def _strip_blanks(value):
    return bytes(b for b in value if b not in (SP, HTAB, CR))


def content_length_value(value):
    """Value of a Content-Length field, or None when malformed."""
    digits = _strip_blanks(value)
    if not digits or any(not 0x30 <= b <= 0x39 for b in digits):
        return None
    significant = digits.lstrip(b"0")
    if len(significant) > 9:
        return None
    return int(significant) if significant else 0


def transfer_encoding_chunked(value):
    """True for chunked, None when malformed."""
    if _strip_blanks(value).lower() == b"chunked":
        return True
    return None


# -----------------------------------------------------------------------------
# Direction parser
# -----------------------------------------------------------------------------

class Direction:
    """Byte parser of one direction of one connection."""

    def __init__(self, connection, response):
        self.connection = connection
        self.response = response
        self.clear()

    def clear(self):
        self.state = "start"
        self.mode = "normal"
        self.field = bytearray()
        self.line = bytearray()
        self.method = bytearray()
        self.target = bytearray()
        self.status = 0
        self.length = None
        self.chunked = False
        self.count = 0
        self.digits = 0
        self.paired_head = False

    def stop(self, mode):
        self.mode = mode

    def malformed(self):
        self.mode = "error"
        self.connection.engine.count("ERRORS")

    # message framing at the empty line
    def end_of_headers(self):
        if self.response:
            if 100 <= self.status <= 199:
                if self.status == 101:
                    self.connection.stop_both()
                else:
                    self.state = "start"
                return
            if self.paired_head or self.status in (204, 304):
                self.state = "start"
                return
        if self.chunked:
            self.state = "chunk_size"
            self.count = 0
            self.digits = 0
            return
        if self.length is not None:
            if self.length == 0:
                self.state = "start"
            else:
                self.state = "body"
                self.count = self.length
            return
        if self.response:
            self.state = "close_body"
        else:
            self.state = "start"

    def header_line(self, line):
        colon = line.find(b":")
        if colon < 0:
            return
        name = bytes(line[:colon]).lower()
        value = bytes(line[colon + 1:])
        if name == b"content-length":
            length = content_length_value(value)
            if length is None:
                self.malformed()
                return
            self.length = length
        elif name == b"transfer-encoding":
            if transfer_encoding_chunked(value) is None:
                self.malformed()
                return
            self.chunked = True

    def begin_message(self):
        self.line = bytearray()
        self.method = bytearray()
        self.target = bytearray()
        self.length = None
        self.chunked = False
        self.paired_head = False
        self.status = 0

    # request line
    def request_byte(self, byte):
        state = self.state
        if state == "method":
            if byte == LF:
                self.malformed()
            elif byte == SP:
                self.state = "target_first"
            else:
                self.method.append(byte)
        elif state == "target_first":
            if byte in (SP, LF):
                self.malformed()
            else:
                self.target.append(byte)
                self.state = "target"
        elif state == "target":
            if byte == LF:
                self.malformed()
            elif byte == SP:
                self.state = "version"
                self.line = bytearray()
            else:
                self.target.append(byte)
        elif state == "version":
            if byte == LF:
                version = bytes(self.line)
                if version.endswith(b"\r"):
                    version = version[:-1]
                if version not in VERSIONS:
                    self.malformed()
                    return
                self.connection.request(bytes(self.method) == b"HEAD",
                                        url_bucket(self.target))
                self.state = "headers"
                self.line = bytearray()
            else:
                self.line.append(byte)

    # status line
    def status_byte(self, byte):
        position = len(self.line)
        if position < 8:
            expect_ok = (byte == b"HTTP/1."[position] if position < 7
                         else byte in (0x30, 0x31))
            if not expect_ok:
                self.malformed()
                return
            self.line.append(byte)
        elif position == 8:
            if byte != SP:
                self.malformed()
                return
            self.line.append(byte)
        elif position in (9, 10, 11):
            low = 0x31 if position == 9 else 0x30
            high = 0x35 if position == 9 else 0x39
            if not low <= byte <= high:
                self.malformed()
                return
            self.line.append(byte)
            self.status = self.status * 10 + byte - 0x30
        elif position == 12:
            if byte == LF:
                self.status_done()
            elif byte in (SP, CR):
                self.line.append(byte)
                self.state = "reason"
            else:
                self.malformed()

    def status_done(self):
        self.paired_head = False
        if self.status >= 200:
            self.paired_head = self.connection.final_response(self.status)
        self.state = "headers"
        self.line = bytearray()

    # one byte in normal mode
    def byte(self, byte):
        state = self.state
        if state == "start":
            if byte in (CR, LF):
                return
            self.begin_message()
            if self.response:
                if self.connection.unpaired and self.connection.outstanding == 0:
                    self.stop("stopped")
                    return
                self.state = "status"
                self.status_byte(byte)
            else:
                if byte == SP:
                    self.malformed()
                    return
                self.method.append(byte)
                self.state = "method"
            return
        if state == "status":
            self.status_byte(byte)
            return
        if state == "reason":
            if byte == LF:
                self.status_done()
            return
        if state in ("method", "target_first", "target", "version"):
            self.request_byte(byte)
            return
        if state in ("headers", "trailers"):
            if byte != LF:
                self.line.append(byte)
                return
            line = bytes(self.line)
            self.line = bytearray()
            if all(b == CR for b in line):
                if state == "headers":
                    self.end_of_headers()
                else:
                    self.state = "start"
                return
            if state == "headers":
                self.header_line(line)
            return
        if state == "body":
            self.count -= 1
            if self.count == 0:
                self.state = "start"
            return
        if state == "close_body":
            return
        if state == "chunk_size":
            if byte in HEX:
                if self.digits == 8:
                    self.malformed()
                    return
                self.digits += 1
                self.count = self.count * 16 + int(chr(byte), 16)
                return
            if self.digits == 0 or byte not in (LF, CR, 0x3B, SP, HTAB):
                self.malformed()
                return
            if byte == LF:
                self.chunk_size_done()
            else:
                self.state = "chunk_extension"
            return
        if state == "chunk_extension":
            if byte == LF:
                self.chunk_size_done()
            return
        if state == "chunk_data":
            self.count -= 1
            if self.count == 0:
                self.state = "chunk_end"
            return
        if state == "chunk_end":
            if byte == LF:
                self.state = "chunk_size"
                self.count = 0
                self.digits = 0
            return
        raise AssertionError("unknown parse state " + state)

    def chunk_size_done(self):
        if self.count == 0:
            self.state = "trailers"
            self.line = bytearray()
        else:
            self.state = "chunk_data"

    def feed(self, data):
        for byte in data:
            if self.mode != "normal":
                return
            self.byte(byte)

    def fin(self):
        if self.mode == "normal":
            self.mode = "closed"


# -----------------------------------------------------------------------------
# Connection and pairing
# -----------------------------------------------------------------------------

class Connection:
    def __init__(self, engine, flow):
        self.engine = engine
        self.flow = flow
        self.open()

    def open(self):
        self.requests = Direction(self, False)
        self.responses = Direction(self, True)
        self.queue = []
        self.dropped = 0
        self.unpaired = False
        self.time = 0

    @property
    def outstanding(self):
        return len(self.queue)

    def stop_both(self):
        self.requests.stop("stopped")
        self.responses.stop("stopped")

    def request(self, head, bucket):
        engine = self.engine
        if self.unpaired:
            engine.count("DROPPED")
            return
        if self.dropped > 0 or len(self.queue) == QUEUE_DEPTH:
            self.dropped = min(DROP_LIMIT, self.dropped + 1)
            engine.count("DROPPED")
            if head or self.dropped == DROP_LIMIT:
                self.unpaired = True
            return
        self.queue.append((self.time, bucket, head))

    def final_response(self, status):
        """Pair a final response; True when it answers a queued HEAD."""
        engine = self.engine
        if self.queue:
            t_request, bucket, head = self.queue.pop(0)
            latency, saturated = latency_of(t_request, self.time)
            dropped = self.dropped > 0 or self.unpaired
            engine.emit(make_record(self.flow, bucket, status, latency, head,
                                    saturated, dropped), bucket, latency)
            return head
        if self.dropped > 0:
            self.dropped -= 1
            engine.count("SKIPPED")
            return False
        engine.count("UNPAIRED")
        return False


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """Talc-HPE at its ports, one accepted beat at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: every core register and memory cleared."""
        self.connections = {}
        self.counters = {name: 0 for name in COUNTERS}
        self.histogram = {}
        self.base = BASE_RESET
        self.records = {}
        self.order = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def emit(self, record, bucket, latency):
        flow = record & 0x3FF
        self.records.setdefault(flow, []).append(record)
        self.order.append(record)
        self.count("RECORDS")
        key = (bucket, histogram_bin(latency, self.base))
        self.histogram[key] = min(COUNTER_MASK, self.histogram.get(key, 0) + 1)

    def connection(self, flow):
        if flow not in self.connections:
            self.connections[flow] = Connection(self, flow)
        return self.connections[flow]

    def beat(self, data, flow, direction, open_=False, fin=False, time=0,
             in_bytes=None):
        """Apply one accepted beat; returns the records it made."""
        data = bytes(data)
        if len(data) > BEAT_BYTES:
            raise ValueError("beat holds %d bytes, more than %d"
                             % (len(data), BEAT_BYTES))
        if in_bytes is None:
            in_bytes = len(data)
        if not 0 <= in_bytes <= 63:
            raise ValueError("in_bytes out of range: %d" % in_bytes)
        if len(data) != min(in_bytes, BEAT_BYTES):
            raise ValueError("beat holds %d bytes but in_bytes gives %d"
                             % (len(data), in_bytes))
        if not 0 <= flow < FLOWS:
            raise ValueError("flow ID out of range: %d" % flow)
        if direction not in (0, 1):
            raise ValueError("direction must be 0 or 1")
        if not 0 <= time <= TIME_MASK:
            raise ValueError("time out of range")
        made = len(self.order)
        self.count("BEATS")
        connection = self.connection(flow)
        if open_:
            connection.open()
        connection.time = time
        parser = connection.responses if direction else connection.requests
        parser.feed(data)
        if fin:
            parser.fin()
        return self.order[made:]

    # register side
    def write_config(self, value):
        self.base = value & 0xF

    def clear_counter(self, name):
        self.counters[name] = 0

    def lose(self, amount):
        self.count("LOST", amount)

    def write_histogram(self, bucket, hist_bin, value):
        self.histogram[(bucket, hist_bin)] = value & COUNTER_MASK

    def histogram_value(self, bucket, hist_bin):
        return self.histogram.get((bucket, hist_bin), 0)

    def nonzero_histogram(self):
        return {key: value for key, value in sorted(self.histogram.items())
                if value}


def run(beats):
    """Model a list of beats given as dicts of Engine.beat arguments.

    Returns the records of each connection in order, the histogram counters
    that are not zero and the status counters.
    """
    engine = Engine()
    for beat in beats:
        engine.beat(**beat)
    return engine.records, engine.nonzero_histogram(), dict(engine.counters)
