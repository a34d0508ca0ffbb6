"""Behavioural model of the receiver: what comes out for the bursts and grants that went in."""

from model import line, rs, scrambler, xgtc

CORE_PS = 8695
NOMINAL_RX_PS = 12860
FRAME_CYCLES = 14375
PAIR_WINDOW = 256
HELD_ENTRIES = 4
MAX_FRAME = 2000
CYCLES_PER_US = 115
PAGE_BYTES = 256

# A page taken from the spare pool is replaced within nine cycles, and the parser
# gets at most 8 bytes a cycle, so a take finds a page whenever the take two
# before it lies at least 72 bytes earlier in the port's data. One word is added
# because a frame may take its first page at its header word.
SPARE_GAP = 80
SPARE_PAGES = 2

# The stamp is taken when the first word leaves the receive FIFO. The model places it this many
# cycles after the delimiter. Cases keep every decision far from this estimate.
STAMP_LATENCY = 10

EVENTS = [
    "BURST_PAIRED", "BURST_NO_GRANT", "GRANT_STALE", "GRANT_OVERFLOW", "BURST_TRUNCATED",
    "CW_DECODED", "CW_CORRECTED", "CW_UNCORRECTABLE", "SYMBOLS_CORRECTED", "BURST_HEC_ERR",
    "XGEM_HEC_ERR", "BIP_ERR", "DBRU_OK", "DBRU_CRC_ERR", "DBRU_DROPPED", "FRAMES_CLOSED",
    "FRAMES_ABORTED", "FRAMES_OVERSIZE", "FRAG_DROPPED", "FRAG_TIMEOUT", "FRAMES_NO_PAGE",
    "FIFO_OVERFLOW", "IDLE_XGEM", "ONU_MISMATCH", "MSG_OVERFLOW",
]
EVENT_INDEX = {name: index for index, name in enumerate(EVENTS)}


class Grant:
    def __init__(self, cycle, port, frame_bit, start_time, alloc_id, codewords, dbru, onu_id, seed):
        self.cycle = cycle
        self.port = port
        self.frame_bit = frame_bit
        self.start_time = start_time
        self.alloc_id = alloc_id
        self.codewords = codewords
        self.dbru = dbru
        self.onu_id = onu_id
        self.seed = seed

    def word(self):
        return (1 << 63) | (self.frame_bit << 62) | (self.port << 59) | (self.start_time << 45) \
            | (self.alloc_id << 31) | (self.codewords << 23) | (int(self.dbru) << 22) \
            | (self.onu_id << 12) | self.seed

    def linear(self):
        return self.frame_bit * FRAME_CYCLES + self.start_time


def mark_word(frame_bit):
    return frame_bit << 62


class Burst:
    """Strobe-high words of one burst on one port, driven from start_cycle."""

    def __init__(self, port, burst_id, start_cycle, words, kind=0, codewords=0):
        self.port = port
        self.burst_id = burst_id
        self.start_cycle = start_cycle
        self.words = words
        self.kind = kind
        self.codewords = codewords


class UpstreamTime:
    def __init__(self, marks):
        self.marks = sorted(marks)

    def linear(self, cycle):
        mark_cycle, frame_bit = 0, 0
        for candidate, bit in self.marks:
            if candidate <= cycle:
                mark_cycle, frame_bit = candidate, bit
        elapsed = cycle - mark_cycle
        frame_bit ^= (elapsed // FRAME_CYCLES) & 1
        return frame_bit * FRAME_CYCLES + elapsed % FRAME_CYCLES


def distance(now, grant_linear):
    return (now - grant_linear) % (2 * FRAME_CYCLES)


class Frame:
    def __init__(self, port, port_id, data, bursts, last_start, page_risk=False):
        self.port = port
        self.port_id = port_id
        self.data = bytes(data)
        self.bursts = set(bursts)
        self.last_start = last_start
        self.page_risk = page_risk


class Report:
    def __init__(self, port, alloc_id, report, burst_id):
        self.port = port
        self.alloc_id = alloc_id
        self.report = report
        self.burst_id = burst_id


class Held:
    def __init__(self, data, bursts, cycle, page_risk=False):
        self.data = bytes(data)
        self.bursts = set(bursts)
        self.cycle = cycle
        self.page_risk = page_risk


class PortModel:
    def __init__(self, port, rx_period_ps, reasm_timeout_us=250):
        self.port = port
        self.rx_period_ps = rx_period_ps
        self.timeout_cycles = reasm_timeout_us * CYCLES_PER_US
        self.counters = [0] * len(EVENTS)
        self.uncertain = set()
        self.ranges = {}
        self.stream = 0
        self.takes = []
        self.page_risks = 0
        self.starved = set()
        self.spares = 0
        self.no_page = 0
        self.held = {}
        self.dropped = set()
        self.frames = []
        self.reports = []
        self.paired = {}

    def count(self, name, amount=1):
        self.counters[EVENT_INDEX[name]] += amount

    def words_to_cycles(self, words):
        return -(-words * self.rx_period_ps // CORE_PS)

    def expire(self, now):
        for port_id in [key for key, entry in self.held.items() if now - entry.cycle > self.timeout_cycles]:
            del self.held[port_id]
            self.count("FRAG_TIMEOUT")

    # pairing
    def run(self, bursts, grants, time, end_cycle):
        queue = sorted(grants, key=lambda grant: grant.cycle)
        for burst in sorted(bursts, key=lambda item: item.start_cycle):
            position = line.find_delimiter(burst.words)
            if position is None:
                continue
            stamp = burst.start_cycle + self.words_to_cycles(position // 32) + STAMP_LATENCY
            self.expire(stamp)
            now = time.linear(stamp)
            waiting = [grant for grant in queue if grant.cycle <= stamp]
            paired = None
            while waiting:
                head = waiting[0]
                d = distance(now, head.linear())
                if PAIR_WINDOW <= d < FRAME_CYCLES:
                    self.count("GRANT_STALE")
                    queue.remove(head)
                    waiting.pop(0)
                    continue
                if d < PAIR_WINDOW:
                    paired = head
                    queue.remove(head)
                break
            if paired is None:
                self.count("BURST_NO_GRANT")
                continue
            self.count("BURST_PAIRED")
            self.paired[burst.burst_id] = paired
            end = burst.start_cycle + self.words_to_cycles(len(burst.words))
            self.receive(burst, position, paired, end)

        # grants whose window has passed by the end of the case
        now = time.linear(end_cycle)
        for grant in queue:
            if PAIR_WINDOW <= distance(now, grant.linear()) < FRAME_CYCLES:
                self.count("GRANT_STALE")
            else:
                self.uncertain.add("GRANT_STALE")
        self.expire(end_cycle)
        if self.held:
            self.uncertain.add("FRAG_TIMEOUT")
        if self.page_risks:
            closed = self.counters[EVENT_INDEX["FRAMES_CLOSED"]]
            self.ranges["FRAMES_NO_PAGE"] = (self.no_page, self.no_page + self.page_risks)
            self.ranges["FRAMES_CLOSED"] = (max(closed - self.page_risks, 0), closed)

    # decoding
    def receive(self, burst, position, grant, end_cycle):
        received = line.burst_bits(burst.words, position)
        codewords = grant.codewords
        needed = codewords * rs.N
        truncated = len(received) < needed
        # A burst that ends exactly at a codeword boundary keeps that codeword whole.
        cut = truncated and len(received) % rs.N != 0
        if truncated:
            self.count("BURST_TRUNCATED")
            self.uncertain.update(["CW_DECODED", "CW_CORRECTED", "CW_UNCORRECTABLE", "SYMBOLS_CORRECTED",
                                   "BIP_ERR"])
            started = -(-len(received) // rs.N)
            received = received + bytes(started * rs.N - len(received))
        else:
            started = codewords
            received = received[:needed]
        if burst.burst_id in self.starved:
            self.spares = SPARE_PAGES
        preset = scrambler.preset(grant.onu_id, grant.alloc_id, grant.start_time, grant.seed)
        plain = scrambler.scramble(received, preset)

        data = bytearray()
        bad = []
        for index in range(started):
            result = rs.decode(plain[index * rs.N:(index + 1) * rs.N])
            self.count("CW_DECODED")
            if result.uncorrectable:
                self.count("CW_UNCORRECTABLE")
            elif result.errors:
                self.count("CW_CORRECTED")
                self.count("SYMBOLS_CORRECTED", result.errors)
            data += result.data
            bad.append(result.uncorrectable or (cut and index == started - 1))
        bad += [True] * (codewords - started)
        data += bytes((codewords - started) * rs.K)
        parsed = started - 1 if cut else started
        self.parse(burst, bytes(data), bad, grant, parsed, end_cycle)
        self.stream += started * rs.K

    # XGTC parsing
    # Parsing stops at the first word of a truncated codeword, so only the codewords before it are read.
    def parse(self, burst, data, bad, grant, parsed, end_cycle):
        def touches_bad(first, last):
            return any(bad[index] for index in range(first // rs.K, (last - 1) // rs.K + 1))

        valid_end = parsed * rs.K
        if valid_end == 0:
            self.uncertain.add("BIP_ERR")
            return
        header = int.from_bytes(data[0:4], "big")
        if touches_bad(0, 4):
            self.uncertain.update(["BURST_HEC_ERR", "ONU_MISMATCH"])
        if not xgtc.checks.hec_ok(header, 19):
            self.count("BURST_HEC_ERR")
            return
        if header >> 22 != grant.onu_id:
            self.count("ONU_MISMATCH")
            return
        offset = 4
        if (header >> 21) & 1:
            offset += xgtc.PLOAM_BYTES

        if grant.dbru:
            field = data[offset:offset + 4]
            if touches_bad(offset, offset + 4):
                self.count("DBRU_DROPPED")
            elif xgtc.checks.crc8(field[:3]) != field[3]:
                self.count("DBRU_CRC_ERR")
            else:
                self.count("DBRU_OK")
                self.reports.append(Report(self.port, grant.alloc_id, int.from_bytes(field[:3], "big"),
                                           burst.burst_id))
            offset += 4

        end = grant.codewords * rs.K - xgtc.TRAILER_BYTES
        complete = True
        while end - offset >= xgtc.XGEM_HEADER_BYTES:
            if offset + xgtc.XGEM_HEADER_BYTES > valid_end:
                complete = False
                break
            fields = xgtc.parse_xgem_header(data[offset:offset + 8])
            header_bad = touches_bad(offset, offset + 8)
            if header_bad:
                self.uncertain.update(["XGEM_HEC_ERR", "IDLE_XGEM", "FRAMES_ABORTED"])
            if not fields["hec_ok"]:
                self.count("XGEM_HEC_ERR")
                break
            payload_end = offset + 8 + fields["pli"]
            next_offset = offset + 8 + xgtc.padded(fields["pli"])
            if next_offset > end:
                self.uncertain.update(["XGEM_HEC_ERR", "FRAMES_ABORTED", "BIP_ERR"])
                complete = False
                break
            if fields["port_id"] == xgtc.IDLE_PORT_ID:
                self.count("IDLE_XGEM")
            else:
                frame_bad = touches_bad(offset, max(payload_end, offset + 8))
                self.reassemble(fields["port_id"], data[offset + 8:payload_end], fields["last"], frame_bad,
                                burst, end_cycle, self.stream + offset + 8)
            offset = next_offset

        if not complete or any(bad):
            self.uncertain.add("BIP_ERR")
            return
        trailer = int.from_bytes(data[end:end + 4], "big")
        if xgtc.checks.bip32(data[:end]) != trailer:
            self.count("BIP_ERR")

    # spare pages
    def take_pages(self, first, length, position):
        """Pages taken for SDU bytes first .. first+length-1, whose first byte lies at position.
        True when a take may find the pool empty."""
        risk = False
        start = -(-first // PAGE_BYTES) * PAGE_BYTES
        for byte in range(start, first + max(length, 1), PAGE_BYTES):
            take = position + byte - first
            if len(self.takes) >= 2 and take - self.takes[-2] < SPARE_GAP:
                risk = True
            self.takes.append(take)
        return risk

    # reassembly
    def reassemble(self, port_id, payload, last, frame_bad, burst, end_cycle, position):
        known = self.held.get(port_id)

        # A burst sent while PAGE_QUOTA is 0 has only the port's spare pages. It must carry whole
        # frames of one page each, so every frame takes exactly one page at its header.
        if burst.burst_id in self.starved:
            assert known is None and last and len(payload) <= PAGE_BYTES and port_id not in self.dropped
            if self.spares == 0:
                self.no_page += 1
                self.count("FRAMES_NO_PAGE")
                return
            self.spares -= 1
        risk = self.take_pages(len(known.data) if known else 0, len(payload), position)
        if risk:
            self.page_risks += 1
            if not last or known is not None:
                self.uncertain.update(["FRAG_DROPPED", "FRAG_TIMEOUT", "FRAMES_ABORTED"])
        # the tail of a lost SDU is dropped without a count
        if port_id in self.dropped:
            self.uncertain.add("FRAG_DROPPED")
            if last:
                self.dropped.discard(port_id)
            return
        entry = self.held.pop(port_id, None)
        if entry is None:
            data, bursts = bytes(payload), {burst.burst_id}
        else:
            data, bursts = entry.data + payload, entry.bursts | {burst.burst_id}
            risk = risk or entry.page_risk

        if frame_bad:
            self.count("FRAMES_ABORTED")
            if not last:
                self.dropped.add(port_id)
            return
        if len(data) > MAX_FRAME:
            self.count("FRAMES_OVERSIZE")
            if not last:
                self.dropped.add(port_id)
            return
        if last:
            self.count("FRAMES_CLOSED")
            self.frames.append(Frame(self.port, port_id, data, bursts, burst.start_cycle, risk))
            return
        if entry is None and len(self.held) >= HELD_ENTRIES:
            self.count("FRAG_DROPPED")
            self.dropped.add(port_id)
            return
        self.held[port_id] = Held(data, bursts, end_cycle, risk)
