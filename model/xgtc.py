"""XGTC burst content: header, PLOAMu, DBRu, XGEM frames and BIP trailer, and the FEC framing."""

from model import checks, rs

IDLE_PORT_ID = 0xFFFF
HEADER_BYTES = 4
PLOAM_BYTES = 48
DBRU_BYTES = 4
TRAILER_BYTES = 4
XGEM_HEADER_BYTES = 8


def padded(length):
    return (length + 3) & ~3


def burst_header(onu_id, indication, corrupt=False):
    data = ((onu_id & 0x3FF) << 9) | (indication & 0x1FF)
    word = (data << 13) | checks.hec(data, 19)
    if corrupt:
        word ^= 1 << 20
    return word.to_bytes(4, "big")


def xgem_header(pli, key_index, port_id, options, last, corrupt=False):
    data = ((pli & 0x3FFF) << 37) | ((key_index & 3) << 35) | ((port_id & 0xFFFF) << 19) \
        | ((options & 0x3FFFF) << 1) | (last & 1)
    word = (data << 13) | checks.hec(data, 51)
    if corrupt:
        word ^= 1 << 40
    return word.to_bytes(8, "big")


def parse_xgem_header(raw):
    word = int.from_bytes(raw, "big")
    return {
        "pli": word >> 50,
        "key_index": (word >> 48) & 3,
        "port_id": (word >> 32) & 0xFFFF,
        "options": (word >> 14) & 0x3FFFF,
        "last": (word >> 13) & 1,
        "hec_ok": checks.hec_ok(word, 51),
    }


def dbru_field(report, corrupt=False):
    body = (report & 0xFFFFFF).to_bytes(3, "big")
    crc = checks.crc8(body)
    if corrupt:
        crc ^= 0x10
    return body + bytes([crc])


class XgemFrame:
    """One XGEM frame as placed in a burst. An idle frame has port_id 0xFFFF."""

    def __init__(self, port_id, payload, last=1, key_index=0, options=0, corrupt_hec=False):
        self.port_id = port_id
        self.payload = bytes(payload)
        self.last = last
        self.key_index = key_index
        self.options = options
        self.corrupt_hec = corrupt_hec

    def size(self):
        return XGEM_HEADER_BYTES + padded(len(self.payload))

    def encode(self):
        header = xgem_header(len(self.payload), self.key_index, self.port_id, self.options, self.last,
                             self.corrupt_hec)
        return header + self.payload + bytes(padded(len(self.payload)) - len(self.payload))


def payload_capacity(codewords, ploam, dbru):
    capacity = codewords * rs.K - HEADER_BYTES - TRAILER_BYTES
    if ploam:
        capacity -= PLOAM_BYTES
    if dbru:
        capacity -= DBRU_BYTES
    return capacity


def build_burst(codewords, onu_id, indication_low, ploam, dbru_report, frames,
                corrupt_header=False, corrupt_dbru=False, corrupt_bip=False):
    """XGTC burst of codewords x 232 bytes. The frames must fit; any gap is padded."""
    indication = (0x100 if ploam is not None else 0) | (indication_low & 0xFF)
    body = bytearray(burst_header(onu_id, indication, corrupt_header))
    if ploam is not None:
        body += ploam
    if dbru_report is not None:
        body += dbru_field(dbru_report, corrupt_dbru)
    for frame in frames:
        body += frame.encode()
    end = codewords * rs.K - TRAILER_BYTES
    if len(body) > end:
        raise ValueError("burst payload overflows by %d bytes" % (len(body) - end))
    # a gap of 8 bytes or more would parse as XGEM headers, so it becomes an idle frame
    if end - len(body) >= XGEM_HEADER_BYTES:
        body += XgemFrame(IDLE_PORT_ID, bytes(end - len(body) - XGEM_HEADER_BYTES)).encode()
    body += bytes(end - len(body))
    bip = checks.bip32(body)
    if corrupt_bip:
        bip ^= 1
    return bytes(body) + bip.to_bytes(4, "big")


def fec_encode(burst):
    out = bytearray()
    for start in range(0, len(burst), rs.K):
        out += rs.encode(burst[start:start + rs.K])
    return bytes(out)
