# ==============================================================
# tsa_model.py   reference model of the transport speed adapter
# ==============================================================

PSN_MODULUS = 1 << 24
ROCE_PORT = 4791
MTU_BYTES = 1024
MAX_BEATS = 36
BEAT_BYTES = 32
RX_LINES = 512
RX_LINES_NEEDED = 37
TX_PAGES = 64
POOL_REQUEST = 54
POOL_RESPONSE = 10
PAGE_BYTES = 256
READ_TABLE_ENTRIES = 128
READ_LIMIT = 7
PEND_LIMIT = 31
RESPONSE_QUEUE_ENTRIES = 8
RESPONSE_QUEUE_RESERVE = 2

# Opcodes
SEND_FIRST = 0x00
SEND_MIDDLE = 0x01
SEND_LAST = 0x02
SEND_LAST_IMM = 0x03
SEND_ONLY = 0x04
SEND_ONLY_IMM = 0x05
WRITE_FIRST = 0x06
WRITE_MIDDLE = 0x07
WRITE_LAST = 0x08
WRITE_LAST_IMM = 0x09
WRITE_ONLY = 0x0A
WRITE_ONLY_IMM = 0x0B
READ_REQUEST = 0x0C
READ_RESP_FIRST = 0x0D
READ_RESP_MIDDLE = 0x0E
READ_RESP_LAST = 0x0F
READ_RESP_ONLY = 0x10
ACKNOWLEDGE = 0x11
CNP = 0x81

SUPPORTED_OPCODES = set(range(0x00, 0x12)) | {CNP}
LAST_OR_ONLY = {SEND_LAST, SEND_LAST_IMM, SEND_ONLY, SEND_ONLY_IMM,
                WRITE_LAST, WRITE_LAST_IMM, WRITE_ONLY, WRITE_ONLY_IMM}

# Flit types
FLIT_PACKET = 0x1
FLIT_END = 0x2
FLIT_COMPLETION = 0x3
FLIT_QP_SETUP = 0x4
FLIT_ACKED = 0x5
FLIT_ERROR = 0x6
FLIT_CNP_RECEIVED = 0x7

# QP states
FREE = 0
READY = 1
NAK_SENT = 2
ERROR = 3

# Response kinds, as the testbench numbers them
RESP_ACK = 0
RESP_NAK_SEQ = 1
RESP_NAK_RNR = 2
RESP_CNP = 3

# Queue entry of a response held behind an outstanding READ, which any newer
# response of its QP replaces
RESP_HELD = 4

# Counter offsets
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_TIMEBASE = 0x00C
REG_TIMEOUT = 0x010
REG_RX_PACKETS = 0x020
REG_RX_DROPPED = 0x024
REG_RX_ERRORS = 0x028
REG_ICRC_ERRORS = 0x02C
REG_SEQ_NAKS = 0x030
REG_RNR_NAKS = 0x034
REG_ACKS_SENT = 0x038
REG_CNPS_SENT = 0x03C
REG_TX_PACKETS = 0x040
REG_RETRIES = 0x044
REG_CNPS_RECEIVED = 0x048
REG_RETRY_FAILURES = 0x04C
REG_QP_INDEX = 0x080
REG_QP_DATA0 = 0x084
REG_QP_DATA1 = 0x088
REG_QP_DATA2 = 0x08C
REG_QP_DATA3 = 0x090
REG_QP_COMMAND = 0x094

ID_VALUE = 0x73540100
TIMEBASE_RESET = (625 << 16) | 1000
TIMEBASE_LEAST = 32
TIMEOUT_RESET = (4 << 8) | 16

COUNTERS = ["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS",
            "SEQ_NAKS", "RNR_NAKS", "ACKS_SENT", "CNPS_SENT",
            "TX_PACKETS", "RETRIES", "CNPS_RECEIVED", "RETRY_FAILURES"]
COUNTER_OFFSET = {name: REG_RX_PACKETS + 4 * i for i, name in enumerate(COUNTERS)}


# ==============================================================
# CRC-32 and checksums
# ==============================================================

def _crc_table():
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ 0xEDB88320 if c & 1 else c >> 1
        table.append(c)
    return table


CRC_TABLE = _crc_table()


def crc32(data, crc=0):
    # Reflected CRC-32 of IEEE 802.3, preset and final inversion included
    c = crc ^ 0xFFFFFFFF
    for byte in data:
        c = CRC_TABLE[(c ^ byte) & 0xFF] ^ (c >> 8)
    return c ^ 0xFFFFFFFF


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def psn_add(psn, n):
    return (psn + n) % PSN_MODULUS


def psn_ahead_or_equal(p, r):
    return (p - r) % PSN_MODULUS < (1 << 23)


# ==============================================================
# Packet layout
# ==============================================================

def extra_header_bytes(opcode):
    size = 0
    if opcode in (WRITE_FIRST, WRITE_ONLY, WRITE_ONLY_IMM, READ_REQUEST):
        size += 16
    if opcode in (READ_RESP_FIRST, READ_RESP_LAST, READ_RESP_ONLY, ACKNOWLEDGE):
        size += 4
    if opcode in (SEND_LAST_IMM, SEND_ONLY_IMM, WRITE_LAST_IMM, WRITE_ONLY_IMM):
        size += 4
    if opcode == CNP:
        size += 16
    return size


class Flow:
    """Addresses of one fabric peer as seen in frames it sends to the block."""

    def __init__(self, source_mac, destination_mac, source_ip, destination_ip,
                 ipv6=False, vlan=None, udp_source=0xC000):
        self.source_mac = source_mac
        self.destination_mac = destination_mac
        self.source_ip = source_ip
        self.destination_ip = destination_ip
        self.ipv6 = ipv6
        self.vlan = vlan
        self.udp_source = udp_source

    def swapped(self):
        return Flow(self.destination_mac, self.source_mac, self.destination_ip,
                    self.source_ip, self.ipv6, self.vlan, self.udp_source)


class Packet:
    """One RoCEv2 packet, built from fields, with the offsets that the checks need."""

    def __init__(self, flow, opcode, qpn, psn, payload=b"", ack_request=False,
                 ecn=0, reth=None, aeth=None, immediate=None, tver=0,
                 solicited=False, pad=0, udp_port=ROCE_PORT, ethertype=None,
                 ip_protocol=17, ttl=None, dscp=0, flow_label=0,
                 udp_checksum=0, reserved=0, raw_extra=None):
        self.flow = flow
        self.opcode = opcode
        self.qpn = qpn
        self.psn = psn % PSN_MODULUS
        self.payload = bytes(payload)
        self.ack_request = ack_request
        self.ecn = ecn
        self.reth = reth
        self.aeth = aeth
        self.immediate = immediate
        self.tver = tver
        self.solicited = solicited
        self.pad = pad
        self.udp_port = udp_port
        self.ethertype = ethertype
        self.ip_protocol = ip_protocol
        self.ttl = ttl if ttl is not None else 64
        self.dscp = dscp
        self.flow_label = flow_label
        self.udp_checksum = udp_checksum
        self.reserved = reserved
        self.raw_extra = raw_extra

    # Headers from BTH to the end of the payload
    def transport(self):
        out = bytearray()
        out.append(self.opcode)
        out.append((self.solicited << 7) | (self.pad << 4) | (self.tver & 0xF))
        out += (0xFFFF).to_bytes(2, "big")
        out.append(self.reserved)
        out += self.qpn.to_bytes(3, "big")
        out.append(0x80 if self.ack_request else 0)
        out += self.psn.to_bytes(3, "big")
        if self.raw_extra is not None:
            out += self.raw_extra
        else:
            if self.opcode in (WRITE_FIRST, WRITE_ONLY, WRITE_ONLY_IMM, READ_REQUEST):
                address, rkey, length = self.reth
                out += address.to_bytes(8, "big") + rkey.to_bytes(4, "big") + length.to_bytes(4, "big")
            if self.opcode in (READ_RESP_FIRST, READ_RESP_LAST, READ_RESP_ONLY, ACKNOWLEDGE):
                syndrome, msn = self.aeth
                out.append(syndrome)
                out += msn.to_bytes(3, "big")
            if self.opcode in (SEND_LAST_IMM, SEND_ONLY_IMM, WRITE_LAST_IMM, WRITE_ONLY_IMM):
                out += self.immediate.to_bytes(4, "big")
            if self.opcode == CNP:
                out += bytes(16)
        out += self.payload
        return bytes(out)

    def ethernet_header(self):
        f = self.flow
        out = bytearray(f.destination_mac + f.source_mac)
        if f.vlan is not None:
            out += (0x8100).to_bytes(2, "big") + f.vlan.to_bytes(2, "big")
        if self.ethertype is not None:
            ethertype = self.ethertype
        else:
            ethertype = 0x86DD if f.ipv6 else 0x0800
        out += ethertype.to_bytes(2, "big")
        return bytes(out)

    def ip_udp_header(self, length_after_udp):
        f = self.flow
        udp_length = 8 + length_after_udp
        udp = (f.udp_source.to_bytes(2, "big") + self.udp_port.to_bytes(2, "big")
               + udp_length.to_bytes(2, "big") + self.udp_checksum.to_bytes(2, "big"))
        if f.ipv6:
            word = (6 << 28) | (((self.dscp << 2) | self.ecn) << 20) | self.flow_label
            ip = (word.to_bytes(4, "big") + udp_length.to_bytes(2, "big")
                  + bytes([self.ip_protocol, self.ttl]) + f.source_ip + f.destination_ip)
        else:
            total = 20 + udp_length
            ip = bytearray([0x45, (self.dscp << 2) | self.ecn])
            ip += total.to_bytes(2, "big") + (0).to_bytes(2, "big") + (0x4000).to_bytes(2, "big")
            ip += bytes([self.ttl, self.ip_protocol, 0, 0]) + f.source_ip + f.destination_ip
            checksum = ip_checksum(bytes(ip))
            ip[10:12] = checksum.to_bytes(2, "big")
            ip = bytes(ip)
        return ip + udp

    def without_icrc(self):
        transport = self.transport()
        return self.ethernet_header() + self.ip_udp_header(len(transport) + 4) + transport

    def frame(self, corrupt_icrc=False):
        body = self.without_icrc()
        value = icrc(body)
        if corrupt_icrc:
            value ^= 0x00000100
        return body + value.to_bytes(4, "little")


def l2_length(data):
    if data[12:14] == b"\x81\x00":
        return 18
    return 14


def masked_icrc_input(body):
    """Bytes that the ICRC covers, variant fields as ones, for a packet without ICRC."""
    l2 = l2_length(body)
    ethertype = int.from_bytes(body[l2 - 2:l2], "big")
    data = bytearray(body[l2:])
    if ethertype == 0x86DD:
        data[0] = (data[0] & 0xF0) | 0x0F
        data[1] = 0xFF
        data[2] = 0xFF
        data[3] = 0xFF
        data[7] = 0xFF
        udp = 40
    else:
        data[1] = 0xFF
        data[8] = 0xFF
        data[10] = 0xFF
        data[11] = 0xFF
        udp = 20
    data[udp + 6] = 0xFF
    data[udp + 7] = 0xFF
    data[udp + 8 + 4] = 0xFF
    return b"\xff" * 8 + bytes(data)


def icrc(body):
    """ICRC of a packet given without it, as a value sent least significant byte first."""
    return crc32(masked_icrc_input(body))


# ==============================================================
# Parsing, as the receive checks see a frame
# ==============================================================

class Parsed:
    pass


def parse(frame):
    """Fields of a frame, or a Parsed with roce False when it is not RoCEv2."""
    p = Parsed()
    p.roce = False
    p.frame = frame
    if len(frame) < 14:
        return p
    l2 = 14
    ethertype = int.from_bytes(frame[12:14], "big")
    p.vlan = None
    if ethertype == 0x8100:
        if len(frame) < 18:
            return p
        p.vlan = int.from_bytes(frame[14:16], "big")
        ethertype = int.from_bytes(frame[16:18], "big")
        l2 = 18
    p.l2 = l2
    p.destination_mac = frame[0:6]
    p.source_mac = frame[6:12]
    if ethertype == 0x0800:
        ip = frame[l2:l2 + 20]
        if len(ip) < 20 or ip[0] != 0x45 or ip[9] != 17:
            return p
        p.ipv6 = False
        p.ecn = ip[1] & 3
        p.ip_length = int.from_bytes(ip[2:4], "big")
        p.source_ip = ip[12:16]
        p.destination_ip = ip[16:20]
        udp = l2 + 20
    elif ethertype == 0x86DD:
        ip = frame[l2:l2 + 40]
        if len(ip) < 40 or (ip[0] >> 4) != 6 or ip[6] != 17:
            return p
        p.ipv6 = True
        p.ecn = (ip[1] >> 4) & 3
        p.ip_length = 40 + int.from_bytes(ip[4:6], "big")
        p.source_ip = ip[8:24]
        p.destination_ip = ip[24:40]
        udp = l2 + 40
    else:
        return p
    if len(frame) < udp + 8 + 12:
        return p
    if int.from_bytes(frame[udp + 2:udp + 4], "big") != ROCE_PORT:
        return p
    p.udp_source = int.from_bytes(frame[udp:udp + 2], "big")
    p.roce = True
    bth = udp + 8
    p.bth = bth
    p.opcode = frame[bth]
    p.tver = frame[bth + 1] & 0xF
    p.qpn = int.from_bytes(frame[bth + 5:bth + 8], "big")
    p.ack_request = bool(frame[bth + 8] & 0x80)
    p.psn = int.from_bytes(frame[bth + 9:bth + 12], "big")
    p.end = l2 + p.ip_length
    p.headers = bth + 12 + extra_header_bytes(p.opcode)
    p.payload_length = p.end - 4 - p.headers
    ext = bth + 12
    p.dma_length = 0
    if p.opcode in (WRITE_FIRST, WRITE_ONLY, WRITE_ONLY_IMM, READ_REQUEST):
        p.dma_length = int.from_bytes(frame[ext + 12:ext + 16], "big")
        ext += 16
    p.syndrome = 0
    p.msn = 0
    if p.opcode in (READ_RESP_FIRST, READ_RESP_LAST, READ_RESP_ONLY, ACKNOWLEDGE):
        p.syndrome = frame[ext]
        p.msn = int.from_bytes(frame[ext + 1:ext + 4], "big")
    return p


def flow_of(parsed):
    return Flow(parsed.source_mac, parsed.destination_mac, parsed.source_ip,
                parsed.destination_ip, parsed.ipv6, parsed.vlan, parsed.udp_source)


def beats(nbytes):
    return (nbytes + BEAT_BYTES - 1) // BEAT_BYTES


def rx_lines(nbytes):
    # One record line, then one line a beat up to the longest packet
    return 1 + min(beats(nbytes), MAX_BEATS)


def check_frame(frame, tuser=False):
    """Counter of the first receive check that fails before the QP state, or None."""
    if tuser:
        return "RX_ERRORS"
    p = parse(frame)
    if not p.roce:
        return "RX_DROPPED"
    if p.opcode not in SUPPORTED_OPCODES or p.tver != 0:
        return "RX_DROPPED"
    if p.qpn >= 256:
        return "RX_DROPPED"
    if len(frame) < p.end or beats(len(frame)) > MAX_BEATS or p.payload_length > MTU_BYTES \
            or p.payload_length < 0:
        return "RX_ERRORS"
    body = frame[:p.end - 4]
    if icrc(body) != int.from_bytes(frame[p.end - 4:p.end], "little"):
        return "ICRC_ERRORS"
    return None


# ==============================================================
# Packets that the block builds
# ==============================================================

def response_packet(parsed, kind, rqpn, psn, syndrome=0, msn=0):
    flow = flow_of(parsed).swapped()
    if kind == RESP_CNP:
        packet = Packet(flow, CNP, rqpn, 0)
    else:
        packet = Packet(flow, ACKNOWLEDGE, rqpn, psn, aeth=(syndrome, msn))
    return packet


def response_frame(parsed, kind, rqpn, psn, syndrome=0, msn=0):
    return response_packet(parsed, kind, rqpn, psn, syndrome, msn).frame()


# ==============================================================
# Emulator link flits
# ==============================================================

def control_flit(kind, fields):
    return (kind << 124) | fields


def packet_flits(qpn, psn, opcode, body, duplicate=False, abort=False):
    length = len(body)
    flits = [control_flit(FLIT_PACKET, (qpn & 0xFFFFFF) | (length << 24) | (psn << 40)
                          | (opcode << 64) | (int(duplicate) << 72))]
    for offset in range(0, length, 16):
        chunk = body[offset:offset + 16]
        chunk = chunk + bytes(16 - len(chunk))
        flits.append(int.from_bytes(chunk, "little"))
    flits.append(control_flit(FLIT_END, int(abort)))
    return flits


def delivery_flits(frame, duplicate=False):
    p = parse(frame)
    body = frame[:p.end - 4]
    return packet_flits(p.qpn, p.psn, p.opcode, body, duplicate)


def setup_flit(qpn, rqpn, epsn, upsn, enable=True):
    return control_flit(FLIT_QP_SETUP, qpn | (rqpn << 24) | (epsn << 48) | (upsn << 72)
                        | (int(enable) << 96))


def completion_flit(qpn, count):
    return control_flit(FLIT_COMPLETION, qpn | (count << 24))


def acked_flit(qpn, psn):
    return control_flit(FLIT_ACKED, qpn | (psn << 24))


def error_flit(qpn, code=1):
    return control_flit(FLIT_ERROR, qpn | (code << 24))


def cnp_received_flit(qpn):
    return control_flit(FLIT_CNP_RECEIVED, qpn)


# ==============================================================
# QP table and receive behaviour
# ==============================================================

class ChainEntry:
    """One request that the block sent and that is not yet acknowledged or answered."""

    def __init__(self, psn, opcode, count):
        self.psn = psn
        self.opcode = opcode
        self.count = count
        self.taken = 0

    def last(self):
        return psn_add(self.psn, self.count - 1)

    def is_read(self):
        return self.opcode == READ_REQUEST


class ReadEntry:
    """One READ in the outstanding-read table, in order of delivery over all QPs."""

    def __init__(self, qpn, psn, count):
        self.qpn = qpn
        self.psn = psn
        self.count = count
        self.cancelled = False


def response_count(dma_length):
    return max(1, (dma_length + MTU_BYTES - 1) // MTU_BYTES)


class QpRecord:
    def __init__(self):
        self.epsn = 0
        self.upsn = 0
        self.msn = 0
        self.pend = 0
        self.rtry = 0
        self.read = 0
        self.read_defined = True
        self.state = FREE
        self.rqpn = 0
        self.chain = []

    def word(self):
        value = self.epsn | (self.upsn << 24) | (self.msn << 48) | (self.pend << 72)
        value |= (self.rtry << 77) | (self.read << 80) | (self.state << 83)
        value |= (self.rqpn << 103) | (int(bool(self.chain)) << 127)
        return value


# Fields of the record that the specification fixes at a quiescent point
RECORD_MASK_SPEC = ((1 << 85) - 1) | (((1 << 24) - 1) << 103) | (1 << 127)
RECORD_MASK_READ = 7 << 80


class Response:
    def __init__(self, kind, qpn, psn, frame, due):
        self.kind = kind
        self.qpn = qpn
        self.psn = psn
        self.frame = frame
        self.due = due


class Outcome:
    """What one received frame causes."""

    def __init__(self):
        self.counter = None
        self.delivery = None
        self.responses = []
        self.notices = []
        self.qpn = None


class Model:
    def __init__(self):
        self.qps = [QpRecord() for _ in range(256)]
        self.counters = {name: 0 for name in COUNTERS}
        self.timeout = TIMEOUT_RESET
        self.timebase = TIMEBASE_RESET
        self.queue = set()
        self.path_busy = False
        self.transmit_stopped = False
        self.read_table = []

    # Set-up and tear-down, by flit or QP_COMMAND
    def setup(self, qpn, rqpn, epsn, upsn, enable=True):
        qp = self.qps[qpn]
        self.discard_held(qpn)
        self.cancel_reads(qpn)
        if enable:
            qp.epsn = epsn
            qp.upsn = upsn
            qp.rqpn = rqpn
            qp.msn = 0
            qp.pend = 0
            qp.rtry = 0
            qp.read = 0
            qp.read_defined = True
            qp.state = READY
        else:
            qp.state = FREE
            self.forget_reads(qp)
        qp.chain = []

    def core_reset(self):
        for qp in self.qps:
            qp.__init__()
        self.counters = {name: 0 for name in COUNTERS}
        self.timeout = TIMEOUT_RESET
        self.timebase = TIMEBASE_RESET
        self.queue = set()
        self.path_busy = False
        self.read_table = []

    # ==========================================================
    # Response queue
    # ==========================================================

    def transmit(self, running):
        """mac_tx_tready held low (running False), or high again."""
        self.transmit_stopped = not running
        if running:
            self.drain()

    def drain(self):
        # Held responses stay until their QP's last READ has been answered
        self.queue = {key for key in self.queue if key[1] == RESP_HELD and self.qps[key[0]].read}
        self.path_busy = False

    def queue_free(self):
        return RESPONSE_QUEUE_ENTRIES - len(self.queue)

    def discard_held(self, qpn):
        """Set-up, tear-down and ERROR drop the QP's held response unsent."""
        self.queue.discard((qpn, RESP_HELD))

    def _queue_responses(self, qpn, out):
        qp = self.qps[qpn]
        kept = []
        for response in out.responses:
            held = response.kind != RESP_CNP and qp.read > 0
            key = (qpn, RESP_HELD if held else response.kind)
            if not held and not self.transmit_stopped:
                kept.append(response)
                continue
            # The first response behind a low tready has started toward the
            # MAC and left its entry
            if not held and not self.path_busy:
                self.path_busy = True
                kept.append(response)
                continue
            if key not in self.queue:
                if self.queue_free() == 0:
                    # Only a CNP can find the queue full, and it is dropped
                    continue
                self.queue.add(key)
            kept.append(response)
        out.responses = kept

    # Registers
    def write_timebase(self, data, strobe=0xF):
        """TIMEBASE after a write. A field written below 32 cycles holds 32."""
        value = 0
        for byte in range(4):
            source = data if strobe >> byte & 1 else self.timebase
            value |= source & (0xFF << 8 * byte)
        for shift in (0, 16):
            if (value >> shift) & 0xFFFF < TIMEBASE_LEAST:
                value = value & ~(0xFFFF << shift) | TIMEBASE_LEAST << shift
        self.timebase = value
        return value

    def completion(self, qpn, count):
        qp = self.qps[qpn]
        if qp.state in (FREE, ERROR):
            return
        qp.pend = max(0, qp.pend - count)

    def rnr_code(self):
        return (self.timeout >> 8) & 0x1F

    def cancel_reads(self, qpn):
        """Set-up, tear-down and ERROR cancel the QP's outstanding READs."""
        for entry in self.read_table:
            if entry.qpn == qpn:
                entry.cancelled = True
        self.retire_cancelled()

    def retire_cancelled(self):
        """Cancelled READs leave the table once they are the oldest entry."""
        while self.read_table and self.read_table[0].cancelled:
            self.read_table.pop(0)

    def outstanding_reads(self):
        return len(self.read_table)

    def forget_reads(self, qp):
        """READ is undefined after a tear-down or the change to ERROR."""
        qp.read = 0
        qp.read_defined = False

    def record_mask(self, qpn):
        """Record bits that a QP_COMMAND read must match."""
        if self.qps[qpn].read_defined:
            return RECORD_MASK_SPEC
        return RECORD_MASK_SPEC & ~RECORD_MASK_READ

    def receive(self, frame, tuser=False, room=True):
        """Receive one frame from the MAC. room: the receive half had 37 lines at its first beat."""
        out = Outcome()
        self.counters["RX_PACKETS"] += 1
        failed = check_frame(frame, tuser)
        if failed is not None:
            self.counters[failed] += 1
            out.counter = failed
            return out
        p = parse(frame)
        qp = self.qps[p.qpn]
        out.qpn = p.qpn
        if qp.state not in (READY, NAK_SENT):
            self.counters["RX_DROPPED"] += 1
            out.counter = "RX_DROPPED"
            return out
        if p.opcode <= READ_REQUEST:
            # Too few free queue entries. A sequence error and a repeated
            # SEND or WRITE then go unanswered and uncounted, and every other
            # request is dropped as if the fabric had lost it.
            if self.queue_free() < RESPONSE_QUEUE_RESERVE:
                behind = not psn_ahead_or_equal(p.psn, qp.epsn)
                ahead = p.psn != qp.epsn and not behind
                if ahead or behind and p.opcode != READ_REQUEST:
                    return out
                self.counters["RX_DROPPED"] += 1
                out.counter = "RX_DROPPED"
                return out
            self._request(p, qp, out, room)
            self._queue_responses(p.qpn, out)
        elif p.opcode == CNP:
            self.counters["CNPS_RECEIVED"] += 1
            out.notices.append(cnp_received_flit(p.qpn))
        elif p.opcode in (READ_RESP_FIRST, READ_RESP_MIDDLE, READ_RESP_LAST, READ_RESP_ONLY):
            # A response that finds no room acts as if the fabric had lost it
            if room and self._chain_read_response(p, qp):
                out.delivery = delivery_flits(frame)
        else:
            self._chain_ack(p, qp, out)
        return out

    def _request(self, p, qp, out, room):
        frame = p.frame
        if p.psn == qp.epsn:
            read_full = p.opcode == READ_REQUEST and (self.outstanding_reads() >= READ_TABLE_ENTRIES
                                                      or qp.read >= READ_LIMIT)
            if not room or qp.pend >= PEND_LIMIT or read_full:
                out.responses.append(Response(
                    RESP_NAK_RNR, p.qpn, p.psn,
                    response_frame(p, RESP_NAK_RNR, qp.rqpn, p.psn, 0x20 + self.rnr_code(), qp.msn),
                    True))
                self.counters["RNR_NAKS"] += 1
                return
            if p.opcode == READ_REQUEST:
                qp.epsn = psn_add(qp.epsn, response_count(p.dma_length))
                qp.msn = psn_add(qp.msn, 1)
                qp.read += 1
                self.read_table.append(ReadEntry(p.qpn, p.psn, response_count(p.dma_length)))
            else:
                qp.epsn = psn_add(qp.epsn, 1)
                if p.opcode in LAST_OR_ONLY:
                    qp.msn = psn_add(qp.msn, 1)
            qp.pend += 1
            qp.state = READY
            out.delivery = delivery_flits(frame)
            if p.opcode != READ_REQUEST and (p.ack_request or p.opcode in LAST_OR_ONLY):
                out.responses.append(Response(
                    RESP_ACK, p.qpn, p.psn,
                    response_frame(p, RESP_ACK, qp.rqpn, p.psn, 0x1F, qp.msn), True))
            if p.ecn == 3:
                out.responses.append(Response(
                    RESP_CNP, p.qpn, 0, response_frame(p, RESP_CNP, qp.rqpn, 0), True))
        elif psn_ahead_or_equal(p.psn, qp.epsn):
            if qp.state == READY:
                out.responses.append(Response(
                    RESP_NAK_SEQ, p.qpn, qp.epsn,
                    response_frame(p, RESP_NAK_SEQ, qp.rqpn, qp.epsn, 0x60, qp.msn), True))
                self.counters["SEQ_NAKS"] += 1
                qp.state = NAK_SENT
        else:
            if p.opcode == READ_REQUEST:
                # A duplicate READ counts as a new one, or is dropped silently
                if not room or qp.pend >= PEND_LIMIT or qp.read >= READ_LIMIT \
                        or self.outstanding_reads() >= READ_TABLE_ENTRIES:
                    return
                qp.read += 1
                qp.pend += 1
                self.read_table.append(ReadEntry(p.qpn, p.psn, response_count(p.dma_length)))
                out.delivery = delivery_flits(frame, duplicate=True)
            else:
                last = psn_add(qp.epsn, -1)
                out.responses.append(Response(
                    RESP_ACK, p.qpn, last,
                    response_frame(p, RESP_ACK, qp.rqpn, last, 0x1F, qp.msn), True))

    # Requester side, for the parts that the generator drives itself
    def _walk(self, qp, limit, inclusive):
        """Free chain packets behind limit (or equal, when inclusive), stopping
        at a READ whose responses have not all been taken. Returns that READ
        and the last PSN freed, or None for either."""
        freed = None
        while qp.chain:
            entry = qp.chain[0]
            covered = psn_ahead_or_equal(limit, entry.last()) and (inclusive or limit != entry.last())
            reached = psn_ahead_or_equal(limit, entry.psn) and (inclusive or limit != entry.psn)
            if entry.is_read() and reached:
                return entry, freed
            if not covered:
                return None, freed
            freed = entry.last()
            qp.chain.pop(0)
        return None, freed

    def _resend(self, qp, out, qpn):
        if qp.rtry + 1 >= 7:
            out.notices.append(self._exhaust(qp, qpn))
        else:
            qp.rtry += 1

    def _chain_ack(self, p, qp, out):
        if not qp.chain or not psn_ahead_or_equal(p.psn, qp.upsn):
            return
        syndrome = p.syndrome
        if syndrome >> 5 == 0:
            stop, freed = self._walk(qp, p.psn, True)
            # ACKED names the last packet freed
            if freed is not None:
                out.notices.append(acked_flit(p.qpn, freed))
            if stop is not None:
                qp.upsn = psn_add(stop.psn, stop.taken)
                self._resend(qp, out, p.qpn)
                return
            qp.upsn = psn_add(p.psn, 1)
            qp.rtry = 0
        elif syndrome == 0x60 or syndrome >> 5 == 1:
            stop, freed = self._walk(qp, p.psn, False)
            if qp.chain:
                qp.upsn = psn_add(qp.chain[0].psn, qp.chain[0].taken)
            if syndrome == 0x60 or stop is not None:
                self._resend(qp, out, p.qpn)

    def _chain_read_response(self, p, qp):
        """Whether a READ response is taken, by PSN order."""
        reads = [entry for entry in qp.chain if entry.is_read() and entry.taken < entry.count]
        if not reads:
            return False
        oldest = reads[0]
        ahead = qp.chain[:qp.chain.index(oldest)]
        inside = (p.psn - oldest.psn) % PSN_MODULUS < oldest.count
        in_order = p.psn == qp.upsn and not ahead and inside \
            or p.psn == oldest.psn and not psn_ahead_or_equal(qp.upsn, oldest.psn) \
            and all(not entry.is_read() for entry in ahead)
        if not in_order:
            return False
        for entry in ahead:
            qp.chain.remove(entry)
        oldest.taken = (p.psn - oldest.psn) % PSN_MODULUS + 1
        qp.upsn = psn_add(p.psn, 1)
        qp.rtry = 0
        if oldest.taken == oldest.count:
            qp.chain.remove(oldest)
        return True

    def accepts_from_emulator(self, qpn):
        return self.qps[qpn].state in (READY, NAK_SENT)

    def hand_request(self, qpn, psn, opcode=SEND_ONLY, dma_length=0):
        """A request from the emulator: chained, or refused with an ERROR notice."""
        if not self.accepts_from_emulator(qpn):
            return error_flit(qpn, 2)
        count = response_count(dma_length) if opcode == READ_REQUEST else 1
        self.qps[qpn].chain.append(ChainEntry(psn, opcode, count))
        return None

    def hand_read_response(self, qpn, psn, opcode):
        """A READ response from the emulator, for a QP in READY or NAK_SENT.
        Returns whether it is sent. It is matched against the oldest READ
        that is not cancelled, and one that falls outside it is discarded."""
        entry = self.read_table[0] if self.read_table else None
        if entry is None or entry.qpn != qpn or (psn - entry.psn) % PSN_MODULUS >= entry.count:
            self.counters["RX_DROPPED"] += 1
            return False
        if opcode in (READ_RESP_LAST, READ_RESP_ONLY):
            self.read_table.pop(0)
            self.retire_cancelled()
        self.read_response_sent(qpn, opcode)
        return True

    def read_response_sent(self, qpn, opcode):
        qp = self.qps[qpn]
        if opcode in (READ_RESP_LAST, READ_RESP_ONLY) and qp.read:
            qp.read -= 1
            if not self.transmit_stopped:
                self.drain()

    def ack_request_bit(self, qpn, psn, pages_in_use):
        qp = self.qps[qpn]
        return (psn - qp.upsn) % PSN_MODULUS >= 4 and psn_ahead_or_equal(psn, qp.upsn) \
            or pages_in_use >= 48

    def _exhaust(self, qp, qpn):
        self.discard_held(qpn)
        self.cancel_reads(qpn)
        qp.chain = []
        qp.rtry = 0
        qp.state = ERROR
        self.forget_reads(qp)
        self.counters["RETRY_FAILURES"] += 1
        return error_flit(qpn, 1)

    def retry_exhaust(self, qpn):
        """A QP whose chain is never answered: six replays, then the chain is freed."""
        self.counters["RETRIES"] += 6
        return self._exhaust(self.qps[qpn], qpn)


def pages(length):
    """Transmit pages of a packet of the given LENGTH, as granted."""
    return min(5, max(1, (length + PAGE_BYTES - 1) // PAGE_BYTES))
