#!/usr/bin/env python3
# ==============================================================
# gen_cases.py   testbench programs from the reference model
# ==============================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import tsa_model as m  # noqa: E402

# Program operations, as tb/tsa_tb_pkg.sv reads them
OP_END = 0x00
OP_FRAME = 0x01
OP_EXP_DELIVERY = 0x02
OP_EXP_RESPONSE = 0x03
OP_EXP_NOTICE = 0x04
OP_EMU = 0x05
OP_EXP_TX = 0x06
OP_APB_WRITE = 0x07
OP_APB_READ = 0x08
OP_WAIT = 0x09
OP_QUIET = 0x0A
OP_SET = 0x0B
OP_PHASE = 0x0C
OP_WAIT_DELIVERY = 0x0D
OP_MARK = 0x0E

SET_TREADY = 1
SET_CREDITS = 2
SET_COMPLETE = 3
SET_RESP_MODE = 4
SET_RESP_TARGET = 5
SET_RESP_EPSN = 6
SET_GONE = 7
SET_RESP_SKIP = 8
SET_RESP_RNR = 9
SET_DISCARD_HELD = 10
SET_CREDIT_LIMIT = 11
SET_STALE_PACKETS = 12
SET_CUT_FLITS = 13
SET_RESUME_MODE = 14
SET_LAST_HOLD = 21

PHASE_TX_MEASURE = 1
PHASE_CLOCK_SWITCH = 2
PHASE_CORE_RESET = 3
PHASE_LINK_RESET = 4
PHASE_FT_RESET = 5
PHASE_APB_RESET = 6
PHASE_FIGURES = 7
PHASE_WAIT_CREDITS = 8
PHASE_COUNTERS = 9
PHASE_CLEAR = 10
PHASE_RETRY_TIME = 11
PHASE_NO_REPLAY = 12
PHASE_HOLD_REPLAYS = 13
PHASE_NOTICES = 14
PHASE_CREDIT_COUNT = 15
PHASE_SENT = 16
PHASE_RX_IDLE = 17
PHASE_READ_OUT = 18
PHASE_SYNC_EMU = 19
PHASE_RETRY_GAPS = 20
PHASE_APB_COMMAND = 21
PHASE_LINK_AT_END = 22
PHASE_TX_HELD = 23
PHASE_POOLS = 24
PHASE_GRANT_WAIT = 25
PHASE_LINK_CUT = 26
PHASE_REPLAY_RELEASE = 31
PHASE_TX_DONE = 32
PHASE_JOINT_RESET = 33
PHASE_EPOCH_STEP = 34
PHASE_GRANTS_DROPPED = 35

MODE_NORMAL = 0
MODE_ACKREQ_ONLY = 1
MODE_SILENT = 2
MODE_DROP = 3
MODE_LOSE_ACK = 4
MODE_READ_LOST = 5

WINDOW_HI_BEATS = 1
WINDOW_LO_BEATS = 2
WINDOW_HI_PACKETS = 3
WINDOW_LO_PACKETS = 4

BLOCK_MAC = bytes.fromhex("020000002001")
BLOCK_IPV4 = bytes([10, 2, 0, 1])
BLOCK_IPV6 = bytes.fromhex("fd000000000000000000000000000002")

FULL = 0xFFFFFFFF


def remote_qpn(qpn):
    return 0x5A000C | (qpn << 4)


def words_of(data):
    padded = bytes(data) + bytes((-len(data)) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def flit_words(flit):
    return [(flit >> (32 * i)) & FULL for i in range(4)]


def peer_flow(qpn, ipv6=False, vlan=None):
    """Addresses of the fabric peer of one QP, as it sends to the block."""
    mac = bytes([0x02, 0x00, 0x00, 0x00, 0x10, qpn])
    if ipv6:
        source = bytes.fromhex("fd00000000000000000000000001") + bytes([0x01, qpn])
        return m.Flow(mac, BLOCK_MAC, source, BLOCK_IPV6, True, vlan, 0xC000 + qpn)
    return m.Flow(mac, BLOCK_MAC, bytes([10, 1, qpn, 1]), BLOCK_IPV4, False, vlan, 0xC000 + qpn)


def payload_bytes(qpn, psn, length, salt=0):
    return bytes(((qpn * 31) ^ (psn * 13) ^ (i * 5) ^ (i >> 8) ^ salt) & 0xFF for i in range(length))


# ==============================================================
# Program writer
# ==============================================================

class Program:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.words = []
        self.model = m.Model()
        self.flows = {}
        self.fabric_psn = {}
        self.block_psn = {}
        self.lines = 0
        self.complete = [True] * 256
        self.group = 0
        self.marks = 0
        self.read_out = {}

        # Pacing: a rough clock of core cycles and the link's delivery finish times
        self.pace = True
        self.clock_lo = 0
        self.now = 0
        self.flit_cycles = 5.0
        self.finish = []

    # Raw operations
    def op(self, code, arg=0, *words):
        self.words.append(((code & 0xFF) << 24) | (arg & 0xFFFFFF))
        self.words.extend(w & FULL for w in words)

    def set(self, parameter, value):
        self.op(OP_SET, parameter, value)
        if parameter == SET_TREADY:
            self.model.transmit(value != 0)

    def phase(self, phase, value1=0, value2=0, value3=0):
        self.op(OP_PHASE, phase, value1, value2, value3)
        if phase == PHASE_CLOCK_SWITCH:
            self.flit_cycles = 5.0 / 1.6 if value1 else 5.0
            self.clock_lo = value1
        if phase == PHASE_APB_RESET:
            self.flit_cycles = 5.0
            self.clock_lo = 0
        if phase == PHASE_TX_MEASURE:
            self.model.transmit(True)
        if phase == PHASE_HOLD_REPLAYS:
            self.model.transmit(False)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)
        self.now += cycles

    def mark(self):
        self.marks += 1
        self.op(OP_MARK, self.marks)

    def quiet(self, idle=200):
        self.op(OP_QUIET, idle)
        self.lines = 0
        self.now = max([self.now] + self.finish) + idle
        self.finish = []
        if not self.model.transmit_stopped:
            self.model.drain()
        for q in range(256):
            if self.complete[q]:
                self.model.completion(q, self.model.qps[q].pend)

    def apb_write(self, address, data, strobe=0xF, error=False):
        self.op(OP_APB_WRITE, (int(error) << 4) | strobe, address, data)

    def apb_read(self, address, expected=0, mask=FULL, error=False, peer_frames=False):
        self.op(OP_APB_READ, (int(error) << 4) | (int(peer_frames) << 5), address, expected, mask)

    def emu(self, flits, expects=()):
        self.op(OP_EMU, len(flits))
        for flit in flits:
            self.words.extend(flit_words(flit))
        for qpn, role, psn, frame in expects:
            self.op(OP_EXP_TX, len(frame), qpn | (role << 8), psn)
            self.words.extend(words_of(frame))

    def wait_delivery(self, qpn, psn, occurrence=0):
        self.op(OP_WAIT_DELIVERY, occurrence, qpn | (psn << 8))

    def write(self, path):
        self.op(OP_END)
        with open(path, "w") as out:
            out.write("// Generated by scripts/gen_cases.py from model/tsa_model.py; do not edit.\n")
            out.write("// %s\n" % self.title)
            for word in self.words:
                out.write("%08x\n" % word)

    # ==========================================================
    # QP set-up
    # ==========================================================

    def setup(self, qpn, epsn=0, upsn=0, ipv6=False, vlan=None, via_apb=False):
        self.flows[qpn] = peer_flow(qpn, ipv6, vlan)
        self.fabric_psn[qpn] = epsn
        self.block_psn[qpn] = upsn
        self.model.setup(qpn, remote_qpn(qpn), epsn, upsn)
        if not self.complete[qpn]:
            self.complete[qpn] = True
            self.set(SET_COMPLETE, qpn | (1 << 8) | (1 << 10))
        if via_apb:
            record = epsn | (upsn << 24) | (remote_qpn(qpn) << 103)
            self.apb_write(m.REG_QP_INDEX, qpn)
            for i in range(4):
                self.apb_write(m.REG_QP_DATA0 + 4 * i, (record >> (32 * i)) & FULL)
            self.apb_write(m.REG_QP_COMMAND, 1)
        else:
            self.emu([m.setup_flit(qpn, remote_qpn(qpn), epsn, upsn)])
        self.set(SET_RESP_EPSN, qpn | (upsn << 8))

    def teardown(self, qpn):
        self.model.setup(qpn, 0, 0, 0, enable=False)
        self.apb_write(m.REG_QP_INDEX, qpn)
        self.apb_write(m.REG_QP_COMMAND, 3)

    def read_qp(self, qpn, mask=m.RECORD_MASK_SPEC, record=None):
        if record is None:
            record = self.model.qps[qpn].word()
        mask &= self.model.record_mask(qpn)
        self.apb_write(m.REG_QP_INDEX, qpn)
        self.apb_write(m.REG_QP_COMMAND, 2)
        for i in range(4):
            self.apb_read(m.REG_QP_DATA0 + 4 * i, (record >> (32 * i)) & FULL, (mask >> (32 * i)) & FULL)

    def check_counters(self, names):
        for name in names:
            self.apb_read(m.COUNTER_OFFSET[name], self.model.counters[name] & FULL,
                          peer_frames=name == "RX_PACKETS")

    def clear_counters(self):
        self.phase(PHASE_CLEAR)
        for name in m.COUNTERS:
            self.model.counters[name] = 0

    # ==========================================================
    # Frames from the fabric
    # ==========================================================

    def packet(self, qpn, opcode, psn=None, length=0, ack_request=False, ecn=0, dma_length=None,
               advance=True, **fields):
        flow = self.flows[qpn]
        if psn is None:
            psn = self.fabric_psn[qpn]
        reth = None
        if opcode in (m.WRITE_FIRST, m.WRITE_ONLY, m.WRITE_ONLY_IMM, m.READ_REQUEST):
            reth = (0x100000 + psn * 0x400, 0x1234, dma_length if dma_length is not None else length)
        immediate = 0xA5000000 | psn if opcode in (m.SEND_LAST_IMM, m.SEND_ONLY_IMM,
                                                    m.WRITE_LAST_IMM, m.WRITE_ONLY_IMM) else None
        aeth = fields.pop("aeth", None)
        packet = m.Packet(flow, opcode, fields.pop("dest", qpn), psn,
                          payload_bytes(qpn, psn, length), ack_request, ecn, reth=reth,
                          aeth=aeth, immediate=immediate, **fields)
        if advance:
            if opcode == m.READ_REQUEST:
                count = max(1, (reth[2] + 1023) // 1024)
                self.fabric_psn[qpn] = m.psn_add(psn, count)
            else:
                self.fabric_psn[qpn] = m.psn_add(psn, 1)
        return packet

    def room(self, frame):
        return self.lines + m.RX_LINES_NEEDED <= m.RX_LINES

    def send(self, frame, gap=0, tuser=False, probe=False, window=0, first=False, last=False,
             reset_probe=False, room=None, ambiguous=False):
        """One frame to the MAC, with what the model says it causes."""
        if room is None:
            room = self.room(frame)
            if not room:
                raise RuntimeError("%s: receive half may be full at a frame; the outcome would depend on timing"
                                   % self.name)
        p = m.parse(frame)
        if p.roce and p.qpn < 256 and self.complete[p.qpn] and self.model.qps[p.qpn].pend >= 31:
            raise RuntimeError("%s: PEND of QP %d may reach 31" % (self.name, p.qpn))
        # Keep at most 6 deliveries waiting for the link, unless the case is about load
        if self.pace:
            while len([t for t in self.finish if t > self.now + gap]) >= 6:
                gap += 8
        self.now += gap + m.beats(len(frame))
        outcome = self.model.receive(frame, tuser, room)
        if outcome.delivery is not None:
            start = max([self.now] + self.finish)
            self.finish.append(start + len(outcome.delivery) * self.flit_cycles)
        self.lines += m.rx_lines(len(frame))
        flags = gap | (int(tuser) << 16) | (int(probe) << 17) | (window << 18) | (int(first) << 22) \
            | (int(last) << 23) | (int(reset_probe) << 25)
        self.op(OP_FRAME, len(frame), flags)
        self.words.extend(words_of(frame))
        group = 0
        if ambiguous:
            self.group += 1
            group = self.group
        if outcome.delivery is not None:
            self.op(OP_EXP_DELIVERY, len(outcome.delivery), int(ambiguous) | (group << 16))
            for flit in outcome.delivery:
                self.words.extend(flit_words(flit))
        for response in outcome.responses:
            self.op(OP_EXP_RESPONSE, len(response.frame),
                    response.qpn | (response.kind << 8) | (group << 16), response.psn)
            self.words.extend(words_of(response.frame))
        if ambiguous:
            # The other outcome: the request was accepted
            p = m.parse(frame)
            qp = self.model.qps[p.qpn]
            alternative = m.response_frame(p, m.RESP_ACK, qp.rqpn, p.psn, 0x1F, m.psn_add(qp.msn, 1))
            self.op(OP_EXP_RESPONSE, len(alternative), p.qpn | (m.RESP_ACK << 8) | (group << 16), p.psn)
            self.words.extend(words_of(alternative))
            self.op(OP_EXP_DELIVERY, len(m.delivery_flits(frame)), 1 | (group << 16))
            for flit in m.delivery_flits(frame):
                self.words.extend(flit_words(flit))
        for notice in outcome.notices:
            self.op(OP_EXP_NOTICE, 0)
            self.words.extend(flit_words(notice))
        return outcome

    def request(self, qpn, opcode=m.SEND_ONLY, length=16, ack_request=False, ecn=0, gap=0,
                dma_length=None, psn=None, **flags):
        packet = self.packet(qpn, opcode, psn, length, ack_request, ecn, dma_length)
        return self.send(packet.frame(), gap, **flags)

    # ==========================================================
    # Packets from the emulator
    # ==========================================================

    def block_flow(self, qpn):
        return self.flows[qpn].swapped()

    def hand(self, qpn, opcode=m.WRITE_ONLY, length=1024, psn=None, ipv6=None, vlan=None,
             dma_length=None):
        """The emulator hands a request; the block sends it on to the fabric."""
        flow = self.block_flow(qpn)
        if ipv6 is not None or vlan is not None:
            base = peer_flow(qpn, ipv6 if ipv6 is not None else flow.ipv6, vlan)
            flow = base.swapped()
        if psn is None:
            psn = self.block_psn[qpn]
        reth = None
        if opcode in (m.WRITE_FIRST, m.WRITE_ONLY, m.WRITE_ONLY_IMM, m.READ_REQUEST):
            reth = (0x200000 + psn * 0x400, 0x4321, dma_length if dma_length is not None else length)
        immediate = 0x5A000000 | psn if opcode in (m.SEND_LAST_IMM, m.SEND_ONLY_IMM,
                                                    m.WRITE_LAST_IMM, m.WRITE_ONLY_IMM) else None
        packet = m.Packet(flow, opcode, remote_qpn(qpn), psn, payload_bytes(qpn, psn, length, 0x5A),
                          reth=reth, immediate=immediate)
        if opcode == m.READ_REQUEST:
            self.block_psn[qpn] = m.psn_add(psn, max(1, (reth[2] + 1023) // 1024))
        else:
            self.block_psn[qpn] = m.psn_add(psn, 1)
        body = packet.without_icrc()
        refusal = self.model.hand_request(qpn, psn, opcode, reth[2] if reth else 0)
        if refusal is not None:
            self.emu(m.packet_flits(qpn, psn, opcode, body))
            self.op(OP_EXP_NOTICE, 0, *flit_words(refusal))
            return 0
        self.emu(m.packet_flits(qpn, psn, opcode, body), [(qpn, 0, psn, packet.frame())])
        return m.pages(len(body))

    def read_response_packets(self, qpn, read_frame, count_bytes):
        p = m.parse(read_frame)
        count = max(1, (count_bytes + 1023) // 1024)
        flow = m.flow_of(p).swapped()
        msn = self.model.qps[qpn].msn
        packets = []
        for index in range(count):
            if count == 1:
                opcode = m.READ_RESP_ONLY
            elif index == 0:
                opcode = m.READ_RESP_FIRST
            elif index == count - 1:
                opcode = m.READ_RESP_LAST
            else:
                opcode = m.READ_RESP_MIDDLE
            size = count_bytes - 1024 * index if index == count - 1 else 1024
            aeth = (0x1F, msn) if opcode != m.READ_RESP_MIDDLE else None
            psn = m.psn_add(p.psn, index)
            packets.append(m.Packet(flow, opcode, remote_qpn(qpn), psn, payload_bytes(qpn, psn, size, 0x3C),
                                    aeth=aeth))
        return packets

    def read_responses(self, qpn, read_frame, count_bytes, occurrence=0, wait=True):
        """The emulator answers a READ that it was delivered."""
        if wait:
            self.wait_delivery(qpn, m.parse(read_frame).psn, occurrence)
        for packet in self.read_response_packets(qpn, read_frame, count_bytes):
            self.hand_read_response(qpn, packet)

    def hand_read_response(self, qpn, packet):
        if not self.model.hand_read_response(qpn, packet.psn, packet.opcode):
            raise RuntimeError("%s: QP %d read response PSN 0x%06x answers no outstanding READ"
                               % (self.name, qpn, packet.psn))
        self.read_out[qpn] = self.read_out.get(qpn, 0) + 1
        self.emu(m.packet_flits(qpn, packet.psn, packet.opcode, packet.without_icrc()),
                 [(qpn, 1, packet.psn, packet.frame())])
        return m.pages(len(packet.without_icrc()))

    def stale_read_responses(self, qpn, read_frame, count_bytes):
        """The emulator answers a READ that was cancelled. No response may leave."""
        # Whether a discarded response answers the live READ that it was
        # matched against is not specified, so none may be outstanding.
        if any(not entry.cancelled for entry in self.model.read_table):
            raise RuntimeError("%s: a stale read response of QP %d meets a live READ" % (self.name, qpn))
        for packet in self.read_response_packets(qpn, read_frame, count_bytes):
            if self.model.hand_read_response(qpn, packet.psn, packet.opcode):
                raise RuntimeError("%s: QP %d stale read response PSN 0x%06x falls in a live READ"
                                   % (self.name, qpn, packet.psn))
            self.emu(m.packet_flits(qpn, packet.psn, packet.opcode, packet.without_icrc()))

    def wait_read_out(self, qpn, limit=3000):
        """Every read response handed for the QP so far has been sent."""
        self.phase(PHASE_READ_OUT, qpn, self.read_out[qpn], limit)

    def completion(self, qpn, count=1):
        """A COMPLETION flit of the emulator's own, outside its automatic ones."""
        self.emu([m.completion_flit(qpn, count)])
        self.model.completion(qpn, count)

    def completions_resume(self, qpn):
        """Automatic completions again, forgetting those that were held back."""
        self.complete[qpn] = True
        self.set(SET_COMPLETE, qpn | (1 << 8) | (1 << 10))

    def completions(self, qpn, enable):
        """Turn the emulator's completions of one QP off, or on again after a quiet point."""
        self.complete[qpn] = enable
        self.set(SET_COMPLETE, qpn | (int(enable) << 8))
        if enable:
            self.model.completion(qpn, self.model.qps[qpn].pend)

    def start(self, timebase=None, timeout=None):
        if timebase is not None:
            self.apb_write(m.REG_TIMEBASE, timebase)
            self.model.timebase = timebase
        if timeout is not None:
            self.apb_write(m.REG_TIMEOUT, timeout)
            self.model.timeout = timeout
        self.set(SET_TREADY, 1)


# ==============================================================
# Runs
# ==============================================================

def setup_many(program, qpns, base_psn=0, **kwargs):
    for qpn in qpns:
        program.setup(qpn, epsn=(base_psn + 0x1000 * qpn) % m.PSN_MODULUS,
                      upsn=(0x800000 + 0x100 * qpn) % m.PSN_MODULUS, **kwargs)

    # Set-up flits reach the QP table once the block has read them
    program.phase(PHASE_WAIT_CREDITS, 20000)
    program.wait(50)
    program.read_qp(qpns[-1])


def fill_ring(p, qpns, drain_lines=72, refused=1):
    """Fill the receive half with long WRITEs while the link is stalled.

    Lines drain while the block spends the credits it holds and fills its
    FIFO, by at most drain_lines. Packets that find 37 lines free whatever the
    drain are accepted. After the drain has stopped, packets are offered until
    fewer than 37 lines are free whatever it was, and each of those may be
    accepted or refused. The last refused packets are certain RNR NAKs.
    Returns the QPs whose EPSN is left open, which must be set up again."""
    p.pace = False
    queue = list(qpns)
    limit = m.RX_LINES - m.RX_LINES_NEEDED
    high = p.lines
    while high <= limit:
        qpn = queue.pop(0)
        frame = p.packet(qpn, m.WRITE_ONLY_IMM, length=1024).frame()
        p.send(frame, room=True)
        high += m.rx_lines(len(frame))
    p.phase(PHASE_RX_IDLE, 600)

    low = max(0, high - drain_lines)
    open_qpns = []
    while low <= limit:
        qpn = queue.pop(0)
        frame = p.packet(qpn, m.WRITE_ONLY_IMM, length=1024, advance=False).frame()
        p.send(frame, room=False, ambiguous=True)
        p.fabric_psn[qpn] = None
        open_qpns.append(qpn)
        low = min(low + m.rx_lines(len(frame)), limit + 1)
    for i in range(refused):
        qpn = queue.pop(0)
        p.send(p.packet(qpn, m.WRITE_ONLY_IMM, length=1024, advance=False).frame(), room=False)
    p.lines = m.RX_LINES
    return open_qpns


def set_up_again(p, qpns, epsn=0x300):
    for qpn in qpns:
        p.setup(qpn, epsn=epsn, upsn=0)


def big_burst(program, qpns, window, count=13):
    """Back-to-back long packets, one beat a cycle."""
    program.pace = False
    for i in range(count):
        qpn = qpns[i % len(qpns)]
        if i == 3:
            program.flows[qpn] = peer_flow(qpn, True, 0x0123)
            program.request(qpn, m.WRITE_ONLY_IMM, 1024, window=window, first=i == 0, last=i == count - 1)
            program.flows[qpn] = peer_flow(qpn)
        else:
            program.request(qpn, m.WRITE_ONLY, 1024, window=window, first=i == 0, last=i == count - 1)


def small_burst(program, qpns, window, count=96, ce_every=17):
    """Two-beat packets, one every three cycles, on more QPs than the cache holds."""
    program.pace = False
    for i in range(count):
        qpn = qpns[i % len(qpns)]
        ecn = 3 if i % ce_every == 5 else 2
        program.request(qpn, m.SEND_ONLY, 4, ecn=ecn, gap=1, window=window, first=i == 0,
                        last=i == count - 1)


def latency_probes(program, qpns):
    program.pace = True
    for qpn in qpns:
        program.wait(60)
        program.request(qpn, m.SEND_ONLY, 64, probe=True, gap=0)
        program.wait(60)


def held_acks_probe(program, readers, qpn):
    """Held ACKs of three QPs take the first three response queue entries,
    so the probe's ACK takes the fourth. Held responses send nothing, so the
    probe is uncontended and must leave within the latency bound."""
    reads = []
    for reader in readers:
        read = program.packet(reader, m.READ_REQUEST, dma_length=100)
        program.send(read.frame(), gap=2)
        reads.append((reader, read))
    for reader in readers:
        program.request(reader, m.SEND_ONLY, 16, gap=2)
    latency_probes(program, [qpn])
    for reader, read in reads:
        program.read_responses(reader, read.frame(), 100)
    program.quiet()


def transmit_window(program, qpn, reader, figure):
    """Eight long requests and the two responses of a READ, handed in turn
    and held while tready is low, then sent at one beat a cycle. They take
    40 request pages and all 10 response pages."""
    read = program.packet(reader, m.READ_REQUEST, dma_length=2048)
    program.send(read.frame())
    program.wait_delivery(reader, read.psn)
    responses = program.read_response_packets(reader, read.frame(), 2048)
    program.set(SET_TREADY, 0)
    pages = [0, 0]
    for i in range(8):
        if i == 5:
            pages[0] += program.hand(qpn, m.WRITE_ONLY_IMM, 1024, ipv6=True, vlan=0x0456)
        else:
            pages[0] += program.hand(qpn, m.WRITE_ONLY, 1024)
        if i in (2, 5):
            pages[1] += program.hand_read_response(reader, responses.pop(0))
    if pages[0] > m.POOL_REQUEST or pages[1] > m.POOL_RESPONSE:
        raise RuntimeError("%s: the transmit window needs more pages than the pools" % program.name)
    program.phase(PHASE_WAIT_CREDITS, 40000)
    program.phase(PHASE_TX_MEASURE, figure, 8)


def mixed_traffic(program, responders, requesters, reader):
    """Requests both ways, a READ answered by the emulator, CNPs and counter reads."""
    for i, qpn in enumerate(responders):
        program.request(qpn, m.WRITE_FIRST, 512, gap=4)
        program.request(qpn, m.WRITE_LAST, 256, gap=2, ecn=3 if i == 0 else 0)
        program.hand(requesters[i % len(requesters)], m.SEND_ONLY, 200)
    read = program.packet(reader, m.READ_REQUEST, dma_length=1500)
    program.send(read.frame(), gap=3)
    program.read_responses(reader, read.frame(), 1500)
    cnp = m.Packet(program.flows[reader], m.CNP, reader, 0)
    program.send(cnp.frame(), gap=5)
    program.apb_read(m.REG_ID, m.ID_VALUE)
    program.apb_read(m.REG_STATUS, program.clock_lo, 0xF)
    program.quiet()
    program.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS", "CNPS_RECEIVED"])
    program.phase(PHASE_COUNTERS)


def miss_load(p, burst_qpns, pend_qpns, free_qpns, lost_qpn, mode, cycles=10000):
    """Two-beat packets every 3 cycles on QPs outside the cache, with the
    emulator's COMPLETION flits on other uncached QPs as fast as its credits
    allow and a lost ACK whose deadline falls in the burst (F7, F10, F11).

    Only packets that find room whatever the drain may be in sequence, so the
    burst goes on with repeated SENDs, whose ACKs need no room. COMPLETIONs
    for torn-down QPs must be ignored, which the PEND of those QPs shows."""
    p.mark()
    pending = 12
    setup_many(p, burst_qpns + pend_qpns + free_qpns + [lost_qpn])
    for qpn in pend_qpns + free_qpns:
        p.completions(qpn, False)
    for i in range(pending):
        for qpn in pend_qpns + free_qpns:
            p.request(qpn, m.SEND_ONLY, 16, gap=2)
        p.quiet(idle=20)
    for qpn in burst_qpns:
        p.request(qpn, m.SEND_ONLY, 16, gap=2)
    p.quiet()
    for qpn in free_qpns:
        p.teardown(qpn)
    p.read_qp(free_qpns[0])

    # The lost ACK's deadline falls early in the burst
    tick = 62 if mode else 100
    p.apb_write(m.REG_TIMEBASE, (62 << 16) | 100)
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 4)
    p.model.timebase = (62 << 16) | 100
    p.model.timeout = (2 << 8) | 4
    p.set(SET_RESP_TARGET, lost_qpn | (p.block_psn[lost_qpn] << 8))
    p.set(SET_RESP_MODE, lost_qpn | (MODE_LOSE_ACK << 8))
    p.hand(lost_qpn, m.SEND_ONLY, 256)
    p.phase(PHASE_SENT, lost_qpn, m.psn_add(p.block_psn[lost_qpn], -1), 20000)

    flits = []
    for i in range(pending):
        for qpn in pend_qpns:
            flits.append((qpn, 1))
        for qpn in free_qpns:
            flits.append((qpn, 1))
    while len(flits) < cycles // 8:
        flits.append((free_qpns[len(flits) % len(free_qpns)], 1))
    for qpn, count in flits:
        p.completion(qpn, count)

    # The peer's ACKs of the lost request's replays take lines too. Two are
    # allowed for, because the peer answers them ahead of the burst.
    p.pace = False
    reserve = 2 * m.rx_lines(64)
    for i in range(cycles // 3):
        qpn = burst_qpns[i % len(burst_qpns)]
        if p.lines + m.RX_LINES_NEEDED + reserve <= m.RX_LINES:
            p.request(qpn, m.SEND_ONLY, 4, gap=1)
        else:
            p.request(qpn, m.SEND_ONLY, 4, gap=1, psn=m.psn_add(p.fabric_psn[qpn], -1), room=False)
    p.quiet()
    p.pace = True
    p.phase(PHASE_RETRY_TIME, lost_qpn, 3 * tick, 5 * tick + 768 + 200)
    p.apb_write(m.REG_TIMEBASE, m.TIMEBASE_RESET)
    p.apb_write(m.REG_TIMEOUT, m.TIMEOUT_RESET)
    p.model.timebase = m.TIMEBASE_RESET
    p.model.timeout = m.TIMEOUT_RESET
    for qpn in pend_qpns[:2] + free_qpns[:2] + burst_qpns[:2]:
        p.read_qp(qpn)


def run_workload():
    p = Program("workload", "sustained workload in FUNC_HI and FUNC_LO, with the throughput and latency figures")
    p.start()
    responders = list(range(0, 24))
    setup_many(p, responders + [24, 25, 26, 27, 28, 29])
    p.clear_counters()

    for mode in (0, 1):
        if mode == 1:
            p.phase(PHASE_CLOCK_SWITCH, 1)
        p.mark()
        big_burst(p, responders, WINDOW_HI_BEATS if mode == 0 else WINDOW_LO_BEATS)
        p.quiet()
        small_burst(p, responders, WINDOW_HI_PACKETS if mode == 0 else WINDOW_LO_PACKETS)
        p.quiet()

        # Fresh QP state, so that what follows does not rest on the burst's outcome
        setup_many(p, responders, base_psn=0x100 * (mode + 1))
        latency_probes(p, [24, 25, 26, 27, 3, 9])
        p.quiet()

        # An ACK held behind another QP's READ must not delay this QP's ACK
        read = p.packet(26, m.READ_REQUEST, dma_length=100)
        p.send(read.frame())
        p.request(26, m.SEND_ONLY, 16)
        latency_probes(p, [25])
        p.read_responses(26, read.frame(), 100)
        p.quiet()
        held_acks_probe(p, [26, 27, 28], 25)
        transmit_window(p, 28 + mode, 26, mode)
        p.quiet()
        mixed_traffic(p, responders[:6], [28, 29], 27)
        p.read_qp(27)
        base = 30 + 60 * mode
        miss_load(p, list(range(base, base + 20)), list(range(base + 20, base + 36)),
                  list(range(base + 36, base + 44)), base + 44, mode)
    p.phase(PHASE_FIGURES)
    return p


def line_count_frames(p, qpn, followers):
    """A 3-beat frame whose IP length covers its first 58 bytes, and a
    5-beat frame that is not IP. Their lines are freed by the beats
    written, so the requests behind them must arrive intact (LR-03)."""
    p.mark()
    frame = p.packet(qpn, m.SEND_ONLY, length=0).frame()
    p.send(frame + payload_bytes(qpn, 0, 96 - len(frame), 0x96))
    followers(2)
    p.quiet()
    p.mark()
    arp = m.Packet(p.flows[qpn], m.SEND_ONLY, qpn, 0, bytes(100), ethertype=0x0806).frame()
    if m.beats(len(arp)) != 5:
        raise RuntimeError("%s: the non-IP frame is not 5 beats" % p.name)
    p.send(arp)
    followers(2)
    p.quiet()


def ring_limit(p, filler, qpns):
    """With no credit left in the block, nothing drains from the receive
    half. A 2-beat request takes 3 lines, so the 159th finds 38 lines free
    and is accepted, and the 160th finds 35 and gets an RNR NAK (LR-04)."""
    p.mark()
    p.set(SET_CREDITS, 0)
    p.phase(PHASE_CREDIT_COUNT, 64, 0)

    # Eight deliveries of 7 flits and one of 8 spend the 64 credits
    for i in range(9):
        p.request(filler, m.SEND_ONLY, 32 if i == 8 else 16, gap=4)
    p.phase(PHASE_RX_IDLE, 300)
    p.phase(PHASE_CREDIT_COUNT, 64, 100)
    p.lines = 0

    p.pace = False
    for i in range(159):
        p.request(qpns[i % len(qpns)], m.SEND_ONLY, 4, gap=1)
    refused = qpns[159 % len(qpns)]
    if p.lines != 477:
        raise RuntimeError("%s: %d lines in use before the 160th request" % (p.name, p.lines))
    outcome = p.send(p.packet(refused, m.SEND_ONLY, length=4, advance=False).frame(), gap=1, room=False)
    if outcome.responses[0].kind != m.RESP_NAK_RNR:
        raise RuntimeError("%s: the model did not refuse the 160th request" % p.name)
    p.phase(PHASE_RX_IDLE, 100)
    p.set(SET_CREDITS, 1)
    p.quiet()
    p.pace = True
    p.check_counters(["RNR_NAKS"])
    p.read_qp(refused)


def run_errors():
    p = Program("errors", "receive checks, each bad frame followed back to back by good ones")
    p.start()
    good = [1, 2]
    setup_many(p, [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22])
    p.setup(11, epsn=0xFFFFFE, upsn=0, ipv6=True, vlan=0x0AB)
    p.clear_counters()

    def followers(count=2):
        for i in range(count):
            p.request(good[i % 2], m.SEND_ONLY, 40, gap=0)

    # ICRC
    p.mark()
    frame = p.packet(3, m.WRITE_ONLY, length=256, advance=False).frame(corrupt_icrc=True)
    p.send(frame, gap=0)
    followers()
    p.quiet()

    # tuser on the last beat
    p.mark()
    p.send(p.packet(3, m.SEND_ONLY, length=100, advance=False).frame(), tuser=True)
    followers()
    p.quiet()

    # PSN ahead: NAK once, then silence, then the sequence resumes
    p.mark()
    expected = p.fabric_psn[4]
    p.request(4, m.SEND_ONLY, 32, psn=m.psn_add(expected, 3))
    followers()
    p.request(4, m.SEND_ONLY, 32, psn=m.psn_add(expected, 4))
    followers()
    p.quiet()
    p.request(4, m.SEND_ONLY, 32, psn=expected)
    p.quiet()
    p.read_qp(4)

    # Payload over the MTU, with headers that agree
    p.mark()
    p.send(p.packet(5, m.WRITE_ONLY, length=1028, advance=False).frame())
    followers()
    p.quiet()

    # Frame shorter than its IP length
    p.mark()
    frame = p.packet(5, m.SEND_ONLY, length=200, advance=False).frame()
    p.send(frame[:-40])
    followers()
    p.quiet()

    # 37 beats
    p.mark()
    packet = p.packet(5, m.SEND_ONLY, length=1024, advance=False)
    frame = packet.frame() + bytes(32 * 37 - len(packet.frame()))
    p.send(frame)
    followers()
    p.quiet()

    # Not RoCEv2, or not acceptable to the parser
    p.mark()
    base = p.packet(6, m.SEND_ONLY, length=64, advance=False)
    frames = [
        m.Packet(base.flow, m.SEND_ONLY, 6, 0, bytes(64), ethertype=0x0806).frame(),
        m.Packet(base.flow, m.SEND_ONLY, 6, 0, bytes(64), ip_protocol=6).frame(),
        m.Packet(base.flow, m.SEND_ONLY, 6, 0, bytes(64), udp_port=4790).frame(),
        m.Packet(base.flow, 0x64, 6, p.fabric_psn[6], bytes(64)).frame(),
        m.Packet(base.flow, 0x12, 6, p.fabric_psn[6], bytes(64)).frame(),
        m.Packet(base.flow, m.SEND_ONLY, 6, p.fabric_psn[6], bytes(64), tver=1).frame(),
        m.Packet(base.flow, m.SEND_ONLY, 0x000106, p.fabric_psn[6], bytes(64)).frame(),
    ]
    ipv6_flow = peer_flow(6, True)
    frames.append(m.Packet(ipv6_flow, m.SEND_ONLY, 6, 0, bytes(64), ip_protocol=0).frame())
    frames.append(m.Packet(peer_flow(6, False, 0x0AB), m.SEND_ONLY, 6, 0, bytes(64), ethertype=0x0806).frame())
    options = bytearray(base.frame())
    options[14] = 0x46
    frames.append(bytes(options))
    for frame in frames:
        p.send(frame)
        followers(1)
    p.quiet()

    # QP not set up
    p.mark()
    p.flows[200] = peer_flow(200)
    p.fabric_psn[200] = 0
    p.request(200, m.SEND_ONLY, 64)
    followers()
    p.quiet()

    # Short frame padded to 60 bytes: the padding is ignored
    p.mark()
    frame = p.packet(7, m.SEND_ONLY, length=0).frame()
    p.send(frame + bytes(60 - len(frame)))
    followers()
    p.quiet()

    line_count_frames(p, 7, followers)

    # IPv6 with a VLAN tag and EPSN wrapping through zero
    p.mark()
    for i in range(4):
        p.request(11, m.SEND_ONLY, 100, ack_request=True)
    p.quiet()
    p.read_qp(11)

    # Addresses for which the first fold of the IPv4 header checksum
    # carries, in the ACK of QP 12 and in the CNP of QP 13
    p.mark()
    for qpn, host in ((12, 74), (13, 62)):
        p.flows[qpn] = m.Flow(bytes([0x02, 0x00, 0x00, 0x00, 0x10, qpn]), BLOCK_MAC, bytes([128, 0, 1, host]),
                              bytes([254, 220, 186, 152]), False, None, 0xC000 + qpn)
    p.request(12, m.SEND_ONLY, 32)
    p.request(13, m.SEND_ONLY, 32, ecn=3)
    p.quiet()
    for qpn in (12, 13):
        p.flows[qpn] = peer_flow(qpn)

    # A 282-beat frame on a nearly full receive half, once with headers that
    # state its length and once with headers that state 64 bytes. Deliveries
    # are held by withholding credits, so the ten long packets wait in the
    # ring that a frame written on past 36 beats would run over.
    for stated in (9024 - 14 - 20 - 8 - 12 - 16 - 4, 64):
        p.mark()
        p.pace = False
        p.set(SET_CREDITS, 0)
        p.wait(200)
        for i in range(10):
            p.request(8, m.WRITE_ONLY, 1024)
        long_frame = p.packet(9, m.WRITE_ONLY, length=stated, advance=False).frame()
        filler = payload_bytes(9, stated, 9024 - len(long_frame), 0x77)
        p.send(long_frame + filler)
        followers(4)
        p.wait(400)
        p.set(SET_CREDITS, 1)
        p.quiet()

    # Receive half full: RNR NAKs, one QP per packet so no sequence error follows
    p.mark()
    p.set(SET_CREDITS, 0)
    p.wait(200)
    open_qpns = fill_ring(p, [1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22],
                          refused=2)
    p.wait(400)
    p.set(SET_CREDITS, 1)
    p.quiet()
    set_up_again(p, open_qpns)
    p.quiet()
    p.pace = True

    ring_limit(p, 14, [15, 16, 17, 18, 19, 21])

    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS", "SEQ_NAKS"])
    p.phase(PHASE_COUNTERS)
    return p


# Cache size of the design as the testbench instantiates it
CACHE_ENTRIES = 8


def lru_sweep(p, ring_qpns, notice_qpns, shifts=12):
    """A verdict on the least recently used QP meets the fill of a COMPLETION
    on an uncached QP, the flit moved by one core cycle each time (F8)."""
    p.mark()
    for qpn in ring_qpns + notice_qpns:
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.quiet()
    for qpn in notice_qpns:
        p.completions(qpn, False)
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.quiet()

    notices = list(notice_qpns)
    for size in (CACHE_ENTRIES, 2 * CACHE_ENTRIES):
        ring = ring_qpns[:size]
        for shift in range(shifts):
            # Repeated SENDs touch the ring, oldest first, without deliveries
            for qpn in ring:
                p.request(qpn, m.SEND_ONLY, 16, psn=m.psn_add(p.fabric_psn[qpn], -1), gap=2)
            p.phase(PHASE_RX_IDLE, 20)
            p.phase(PHASE_SYNC_EMU)
            p.completion(notices.pop(0))
            p.wait(shift)
            p.request(ring[0], m.SEND_ONLY, 16)
            p.quiet(idle=20)
        p.read_qp(ring[0])
    for qpn in notice_qpns:
        p.read_qp(qpn)
        p.completions_resume(qpn)


def response_queue_full(p, owed, dropped):
    """Eight QPs owed an ACK behind a low tready, the first of them started
    toward the MAC, leave one queue entry free, so the next request is
    dropped as if lost, and its retry after tready returns is accepted."""
    p.mark()
    p.set(SET_TREADY, 0)
    for qpn in owed:
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    lost = p.packet(dropped, m.SEND_ONLY, length=16)
    if p.send(lost.frame(), gap=40).counter != "RX_DROPPED":
        raise RuntimeError("%s: the model took the request that the full queue must drop" % p.name)
    p.phase(PHASE_RX_IDLE, 100)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.check_counters(["RX_DROPPED"])
    p.send(lost.frame())
    p.quiet()
    p.read_qp(dropped)


def queue_full_others(p, owed, repeated, ahead, reader, read_frame):
    """Behind eight owed ACKs, a repeated SEND gets no ACK and a SEND ahead
    of EPSN no NAK, neither is counted, and STATE stays READY. A repeated
    READ is dropped and counted like a new request."""
    p.mark()
    p.request(repeated, m.SEND_ONLY, 16)
    p.quiet()
    p.set(SET_TREADY, 0)
    for qpn in owed:
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.request(repeated, m.SEND_ONLY, 16, psn=m.psn_add(p.fabric_psn[repeated], -1), gap=40)
    expected = p.fabric_psn[ahead]
    p.request(ahead, m.SEND_ONLY, 16, psn=m.psn_add(expected, 3), gap=10)
    p.fabric_psn[ahead] = expected
    if p.send(read_frame, gap=10).counter != "RX_DROPPED":
        raise RuntimeError("%s: the model took a repeated READ that the full queue must drop" % p.name)
    p.phase(PHASE_RX_IDLE, 100)
    p.check_counters(["RX_DROPPED", "SEQ_NAKS"])
    p.set(SET_TREADY, 1)
    p.quiet()
    p.check_counters(["RX_DROPPED", "SEQ_NAKS"])
    p.read_qp(reader)
    p.read_qp(ahead)
    p.request(ahead, m.SEND_ONLY, 16)
    p.quiet()
    p.read_qp(ahead)


def claimed_entries(p, uncached, cached, owed):
    """Six owed ACKs and one in the transmit path leave two entries free. A
    CE-marked request on a QP that the owed ones pushed out of the cache
    takes both, and a request on a cached QP follows so closely that its
    verdict comes in the cycle after. The second must then be dropped and
    counted, and is accepted when it is sent again (LR-07, LR-09)."""
    p.mark()
    p.request(uncached, m.SEND_ONLY, 16)
    p.request(cached, m.SEND_ONLY, 16, gap=20)
    p.phase(PHASE_RX_IDLE, 50)
    p.set(SET_TREADY, 0)
    for qpn in owed:
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.pace = False
    p.request(uncached, m.WRITE_ONLY, 16, ecn=3, gap=40)
    second = p.packet(cached, m.WRITE_ONLY, length=16)
    if p.send(second.frame()).counter != "RX_DROPPED":
        raise RuntimeError("%s: the model took the request that claimed entries must drop" % p.name)
    p.pace = True
    p.phase(PHASE_RX_IDLE, 100)
    p.check_counters(["RX_DROPPED"])
    p.set(SET_TREADY, 1)
    p.quiet()
    p.check_counters(["RX_DROPPED"])
    p.send(second.frame())
    p.quiet()
    p.read_qp(cached)
    p.read_qp(uncached)


def nak_in_freed_entry(p, others, qpn, sender):
    """Owed ACKs of three QPs take the first entries and ACK 100 of QPN the
    fourth. The first of them leaves behind a long packet and frees its
    entry, which NAK 101 then takes. ACK 100 must leave first (LR-08)."""
    p.mark()
    p.setup(qpn, epsn=100, upsn=0x9000)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.set(SET_TREADY, 0)
    for i in range(3):
        p.hand(sender, m.WRITE_ONLY, 1024)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(100)
    for other in others:
        p.request(other, m.SEND_ONLY, 16, gap=4)
    p.request(qpn, m.WRITE_LAST, 16, gap=4)
    p.phase(PHASE_RX_IDLE, 30)
    p.set(SET_TREADY, 1)
    p.wait(40)
    p.request(qpn, m.WRITE_ONLY, 16, psn=102)
    p.fabric_psn[qpn] = 101
    p.quiet()
    p.request(qpn, m.SEND_ONLY, 16)
    p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.quiet()
    p.read_qp(qpn)


def held_queue_reuse(p, readers, sender, owed, qpn):
    """Held ACKs of four QPs behind their READs keep the first queue entries.
    Long packets of the emulator then let one response out between two of
    them, so an entry above the held ones is freed while an older ACK still
    waits. A NAK of that ACK's QP takes the freed entry, and the queue then
    holds two responses of one QP whose entry order differs from their age.
    Both must leave, ACK first."""
    p.mark()
    reads = []
    for reader in readers:
        read = p.packet(reader, m.READ_REQUEST, dma_length=64)
        p.send(read.frame(), gap=4)
        reads.append((reader, read))
    for reader in readers:
        p.request(reader, m.SEND_ONLY, 16, gap=4)
    for reader, read in reads:
        p.wait_delivery(reader, read.psn)
    p.phase(PHASE_RX_IDLE, 50)

    p.set(SET_TREADY, 0)
    for i in range(3):
        p.hand(sender, m.WRITE_ONLY, 1024)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(100)
    for other in owed:
        p.request(other, m.SEND_ONLY, 16, gap=4)
    p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.phase(PHASE_RX_IDLE, 30)

    # One owed response leaves after each long packet, and the NAK must
    # reach the queue between the first and the second
    p.set(SET_TREADY, 1)
    p.wait(40)
    expected = p.fabric_psn[qpn]
    p.request(qpn, m.SEND_ONLY, 16, psn=m.psn_add(expected, 1))
    p.fabric_psn[qpn] = expected
    for reader, read in reads:
        p.read_responses(reader, read.frame(), 64, wait=False)
    p.quiet()
    p.request(qpn, m.SEND_ONLY, 16)
    p.quiet()
    p.read_qp(qpn)


def cnp_last_entry(p, ahead, marked, dropped):
    """tready is low. The ACK of a request on ahead takes the transmit path,
    and CE-marked WRITEs on the marked QPs follow at line rate, each taking
    an entry for its ACK and one for its CNP, so that the last CNP takes the
    last free entry. A CE-marked WRITE on dropped then finds no room and is
    dropped and counted, with neither ACK nor CNP. Once tready rises, every
    ACK and CNP leaves once, and the dropped WRITE is taken when sent again."""
    p.mark()
    setup_many(p, [ahead] + marked + [dropped])

    # One request each, so that all are cached and their verdicts keep the
    # spacing of their frames
    for qpn in [ahead] + marked + [dropped]:
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.quiet()
    p.clear_counters()

    p.set(SET_TREADY, 0)
    p.request(ahead, m.SEND_ONLY, 16)
    p.phase(PHASE_TX_HELD, 20, 2000)
    p.pace = False
    cnps = 0
    for qpn in marked:
        outcome = p.request(qpn, m.WRITE_ONLY, 16, ecn=3)
        cnps += len([r for r in outcome.responses if r.kind == m.RESP_CNP])
    if cnps != len(marked) or p.model.queue_free() != 0:
        raise RuntimeError("%s: the marked WRITEs do not fill the response queue" % p.name)
    lost = p.packet(dropped, m.WRITE_ONLY, length=16, ecn=3)
    if p.send(lost.frame()).counter != "RX_DROPPED":
        raise RuntimeError("%s: the model took the WRITE that the full queue must drop" % p.name)
    p.pace = True
    p.phase(PHASE_RX_IDLE, 100)
    p.check_counters(["RX_DROPPED"])
    p.set(SET_TREADY, 1)
    p.quiet()
    p.apb_read(m.REG_CNPS_SENT, cnps)
    p.apb_read(m.REG_ACKS_SENT, 1 + len(marked))
    p.check_counters(["RX_DROPPED"])
    p.phase(PHASE_COUNTERS)

    p.send(lost.frame())
    p.quiet()
    p.apb_read(m.REG_CNPS_SENT, cnps + 1)
    p.read_qp(dropped)
    p.read_qp(marked[-1])


def run_ordering():
    p = Program("ordering", "responses in PSN order, duplicates, RNR, coalescing and CNPs")
    p.start()
    setup_many(p, list(range(20, 37)) + list(range(160, 176)) + list(range(180, 204)) + list(range(210, 223)))
    p.clear_counters()

    # Duplicates: a SEND is ACKed again, a READ delivered again with its flag
    p.mark()
    first = p.fabric_psn[21]
    p.request(21, m.SEND_ONLY, 48)
    read = p.packet(21, m.READ_REQUEST, dma_length=100)
    p.send(read.frame(), gap=2)
    p.read_responses(21, read.frame(), 100)
    p.quiet()
    p.request(21, m.SEND_ONLY, 48, psn=first)
    p.quiet()
    p.send(read.frame())
    p.read_responses(21, read.frame(), 100)
    p.quiet()
    p.read_qp(21)

    # PEND reaches 31: the next request gets an RNR NAK with the timer code,
    # and a repeated READ is dropped silently
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (0x1A << 8) | 16)
    p.model.timeout = (0x1A << 8) | 16
    p.completions(22, False)
    read = p.packet(22, m.READ_REQUEST, dma_length=100)
    answered = read.frame()
    p.send(read.frame(), gap=40)
    p.read_responses(22, read.frame(), 100)
    for i in range(30):
        p.request(22, m.SEND_ONLY, 8, gap=40)
    p.quiet()
    p.send(read.frame(), gap=2)
    refused = p.fabric_psn[22]
    p.request(22, m.SEND_ONLY, 8, gap=2)
    p.quiet()
    p.read_qp(22)
    p.completions(22, True)
    p.quiet()
    p.fabric_psn[22] = refused
    p.request(22, m.SEND_ONLY, 8)
    p.quiet()
    p.read_qp(22)

    # Back-to-back receive verdicts and completions on one QP lose no update
    p.mark()
    for i in range(24):
        p.request(23, m.SEND_ONLY, 8, gap=2)
    p.quiet()
    p.read_qp(23)

    # A COMPLETION above PEND leaves PEND at 0, and PEND counts on from there
    p.mark()
    p.completions(29, False)
    p.request(29, m.SEND_ONLY, 16, gap=4)
    p.request(29, m.SEND_ONLY, 16, gap=4)
    p.quiet()
    p.read_qp(29)
    p.completion(29, 5)
    p.wait(200)
    p.read_qp(29)
    p.request(29, m.SEND_ONLY, 16)
    p.quiet()
    p.read_qp(29)
    p.completions(29, True)

    lru_sweep(p, list(range(160, 176)), list(range(180, 204)))

    # Coalescing: a burst of due ACKs on one QP, and CE marks in a burst
    p.mark()
    for i in range(8):
        p.request(24, m.WRITE_ONLY, 64, ecn=3, gap=0)
    p.quiet()
    p.read_qp(24)

    response_queue_full(p, [30, 31, 32, 33, 34, 35, 20, 29], 36)
    queue_full_others(p, [30, 31, 32, 33, 34, 35, 20, 29], 21, 23, 22, answered)
    claimed_entries(p, 210, 211, list(range(212, 219)))
    nak_in_freed_entry(p, [212, 213, 214], 221, 222)
    held_queue_reuse(p, [160, 161, 162, 163], 168, [164, 165], 167)

    # Two-beat packets back to back, the opcode changing from each packet to
    # the next, on two QPs and with the peer's ACKs between them
    p.mark()
    p.pace = False
    pattern = [m.SEND_ONLY, m.SEND_FIRST, m.SEND_LAST]
    for i in range(24):
        p.request(31 + i % 2, pattern[i % 3], 4, gap=0)
    p.quiet()
    p.read_qp(31)
    p.read_qp(32)
    for i in range(24):
        if i % 3 == 1:
            p.send(peer_ack_frame(p, 33, 0))
        else:
            p.request(33, pattern[i % 3], 4, gap=0)
    p.quiet()
    p.read_qp(33)
    p.pace = True

    # Multi-packet messages: MSN moves on the last packet only
    p.mark()
    p.request(25, m.SEND_FIRST, 1024)
    p.request(25, m.SEND_MIDDLE, 1024, ack_request=True)
    p.request(25, m.SEND_LAST_IMM, 100)
    p.request(25, m.WRITE_FIRST, 1024, dma_length=2048)
    p.request(25, m.WRITE_LAST_IMM, 1024)
    p.quiet()
    p.read_qp(25)

    # CNP from the fabric
    p.mark()
    p.send(m.Packet(p.flows[26], m.CNP, 26, 0).frame())
    p.quiet()

    # Received CNPs of five QPs wait behind a delivery that the link holds,
    # more than the notice queue and its spill could once keep
    p.mark()
    p.set(SET_CREDITS, 0)
    p.wait(200)
    for qpn in (30, 31, 32):
        p.request(qpn, m.WRITE_ONLY, 1024, gap=4)
    p.phase(PHASE_RX_IDLE, 600)
    for qpn in (33, 34, 35, 36, 20):
        p.send(m.Packet(p.flows[qpn], m.CNP, qpn, 0).frame(), gap=6)
    p.wait(300)
    p.set(SET_CREDITS, 1)
    p.quiet()

    # Set-up of a QP in use: packets before it see the old record
    p.mark()
    p.completions(27, False)
    p.set(SET_RESP_MODE, 27 | (MODE_SILENT << 8))
    p.request(27, m.SEND_ONLY, 16)
    p.request(27, m.SEND_ONLY, 16)
    p.hand(27, m.SEND_ONLY, 64)
    p.quiet()
    p.read_qp(27)
    p.setup(27, epsn=0x777770, upsn=0x10, via_apb=True)
    p.request(27, m.SEND_ONLY, 16)
    p.request(27, m.SEND_ONLY, 16, psn=0x777770)
    p.quiet()
    p.read_qp(27)

    # Tear-down: the QP drops its packets
    p.mark()
    p.teardown(28)
    p.request(28, m.SEND_ONLY, 16)
    p.quiet()
    p.read_qp(28)

    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS", "SEQ_NAKS", "RNR_NAKS",
                      "CNPS_RECEIVED"])
    p.phase(PHASE_COUNTERS)

    # The last CNP behind a low tready takes the last free entry
    cnp_last_entry(p, 224, [225, 226, 227, 228], 229)
    return p


def run_registers():
    p = Program("registers", "every register, PSLVERR, QP set-up and read-back")
    p.set(SET_TREADY, 1)

    p.mark()
    p.apb_read(m.REG_ID, m.ID_VALUE)
    p.apb_write(m.REG_ID, 0, error=True)
    p.apb_read(m.REG_ID, m.ID_VALUE)
    p.apb_read(m.REG_CONTROL, 0, 1)
    p.apb_write(m.REG_CONTROL, 1, strobe=0)
    p.apb_read(m.REG_CONTROL, 0, 1)
    p.apb_read(m.REG_STATUS, 0, 0xF)
    p.apb_write(m.REG_STATUS, 0xF, error=True)
    p.apb_read(m.REG_STATUS, 0, 0xF)

    p.mark()
    p.apb_read(m.REG_TIMEBASE, m.TIMEBASE_RESET)
    p.apb_write(m.REG_TIMEBASE, 0x12345678, strobe=0x3)
    p.apb_read(m.REG_TIMEBASE, 0x02715678)
    p.apb_write(m.REG_TIMEBASE, 0x9ABCDEF0, strobe=0xC)
    p.apb_read(m.REG_TIMEBASE, 0x9ABC5678)
    p.apb_write(m.REG_TIMEBASE, m.TIMEBASE_RESET)
    p.apb_read(m.REG_TIMEBASE, m.TIMEBASE_RESET)
    p.apb_read(m.REG_TIMEOUT, m.TIMEOUT_RESET, 0x3F3F)
    p.apb_write(m.REG_TIMEOUT, 0x00001F05)
    p.apb_read(m.REG_TIMEOUT, 0x00001F05, 0x3F3F)
    p.apb_write(m.REG_TIMEOUT, 0x00000207, strobe=0x1)
    p.apb_read(m.REG_TIMEOUT, 0x00001F07, 0x3F3F)

    # Delay fields are limited to 31 ticks
    p.apb_write(m.REG_TIMEOUT, 0x00003F20)
    p.apb_read(m.REG_TIMEOUT, 0x00001F1F, 0x3F3F)
    p.apb_write(m.REG_TIMEOUT, 0x0000053A, strobe=0x2)
    p.apb_read(m.REG_TIMEOUT, 0x0000051F, 0x3F3F)
    p.apb_write(m.REG_TIMEOUT, 0x00002B0C, strobe=0x1)
    p.apb_read(m.REG_TIMEOUT, 0x0000050C, 0x3F3F)
    p.apb_write(m.REG_TIMEOUT, m.TIMEOUT_RESET)

    p.mark()
    p.apb_write(m.REG_QP_INDEX, 0xA5)
    p.apb_read(m.REG_QP_INDEX, 0xA5, 0xFF)
    values = [0x11111111, 0x22222222, 0x33333333, 0x44444444]
    for i, value in enumerate(values):
        p.apb_write(m.REG_QP_DATA0 + 4 * i, value)
    for i, value in enumerate(values):
        p.apb_read(m.REG_QP_DATA0 + 4 * i, value)
    p.apb_write(m.REG_QP_DATA1, 0xABCD0000, strobe=0xC)
    p.apb_read(m.REG_QP_DATA1, 0xABCD2222)

    # Unmapped addresses and an unaligned one
    p.mark()
    for address in (0x002, 0x014, 0x018, 0x01C, 0x050, 0x07C, 0x098, 0x100, 0x400, 0xFFFC):
        p.apb_read(address, 0, 0, error=True)
        p.apb_write(address, 0xFFFFFFFF, error=True)
    p.apb_read(m.REG_ID, m.ID_VALUE)
    p.apb_read(m.REG_CONTROL, 0, 1)

    # QP set-up and read-back through QP_COMMAND
    p.mark()
    for qpn, epsn, upsn in ((0, 0x000010, 0xABCDEF), (255, 0xFFFFFF, 0x000001), (77, 0x5A5A5A, 0x123456)):
        p.setup(qpn, epsn=epsn, upsn=upsn, via_apb=True)
        p.read_qp(qpn)
    p.teardown(77)
    p.read_qp(77)
    p.read_qp(76)

    # Counters count, read and clear on a write
    p.mark()
    p.flows[0] = peer_flow(0)
    for i in range(3):
        p.request(0, m.SEND_ONLY, 16, ack_request=True)
    p.request(255, m.SEND_ONLY, 16, gap=3)
    p.send(m.Packet(p.flows[0], m.SEND_ONLY, 0, 0, bytes(16), ethertype=0x0806).frame())
    p.request(77, m.SEND_ONLY, 16)
    p.quiet()
    p.check_counters(m.COUNTERS[:4])
    p.phase(PHASE_COUNTERS)
    for name in m.COUNTERS:
        p.apb_write(m.COUNTER_OFFSET[name], 0x1234)
        p.apb_read(m.COUNTER_OFFSET[name], 0)
        p.model.counters[name] = 0
    p.read_qp(0)
    p.read_qp(255)
    return p


def page_check(p, qpn):
    """Every page free again: a burst that needs all 54 request pages and
    two READ responses that need all 10 response pages are taken whole, and
    a further 5-page request waits in the emulator until the first are
    acknowledged. The retry delay is set long, so no timeout runs while
    tready is held low."""
    p.mark()
    p.apb_write(m.REG_TIMEBASE, m.TIMEBASE_RESET)
    p.apb_write(m.REG_TIMEOUT, m.TIMEOUT_RESET)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.set(SET_TREADY, 0)
    pages = 0
    for i in range(10):
        pages += p.hand(qpn, m.WRITE_ONLY, 1024)
    pages += p.hand(qpn, m.WRITE_ONLY, 948)
    if pages != m.POOL_REQUEST:
        raise RuntimeError("%s: the page check takes %d request pages" % (p.name, pages))
    p.read_responses(qpn, read.frame(), 2048)
    p.phase(PHASE_WAIT_CREDITS, 60000)
    p.hand(qpn, m.WRITE_ONLY, 1024)
    p.phase(PHASE_GRANT_WAIT, 0, 2000)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)


def empty_read(p, qpn):
    """A READ with a DMA length of 0 takes one response PSN."""
    p.mark()
    read = p.packet(qpn, m.READ_REQUEST, dma_length=0)
    p.send(read.frame())
    p.read_responses(qpn, read.frame(), 0)
    p.quiet()
    p.read_qp(qpn)
    p.request(qpn, m.SEND_ONLY, 16)
    p.quiet()
    p.read_qp(qpn)


def read_done_after_setup(p, qpn, sender):
    """A set-up clears READ while the last response of a READ waits behind a
    long packet that tready holds. READ must stay 0 when that response is
    then sent, and later READs of the QP are accepted."""
    p.mark()
    read = p.packet(qpn, m.READ_REQUEST, dma_length=100)
    p.send(read.frame())
    p.wait_delivery(qpn, read.psn)
    p.set(SET_TREADY, 0)
    p.hand(sender, m.WRITE_ONLY, 1024)
    p.read_responses(qpn, read.frame(), 100, wait=False)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(100)

    # The response has not been read for sending yet
    waiting = p.model.qps[qpn].word() | (1 << 80)
    p.read_qp(qpn, 7 << 80, record=waiting)
    p.setup(qpn, epsn=0x230000, upsn=0x4400, via_apb=True)
    p.read_qp(qpn)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.read_qp(qpn)
    for i in range(2):
        read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
        p.send(read.frame(), gap=4)
        p.read_responses(qpn, read.frame(), 64)
    p.quiet()
    p.read_qp(qpn)


def hand_aborted(p, qpn, length):
    """A request whose END flit has abort set, at the next PSN, with other data."""
    psn = p.block_psn[qpn]
    flow = p.block_flow(qpn)
    if length:
        packet = m.Packet(flow, m.SEND_ONLY, remote_qpn(qpn), psn, payload_bytes(qpn, psn, length, 0xC3))
        body = packet.without_icrc()
    else:
        body = b""
    p.emu(m.packet_flits(qpn, psn, m.SEND_ONLY, body, abort=True))


def emulator_discards(p, qpn, dead):
    """Packets of the emulator that the block discards: an aborted request,
    an aborted one without data, and a read response for a QP that is not
    set up, which is also answered by an ERROR notice with code 2."""
    p.mark()
    hand_aborted(p, qpn, 200)
    hand_aborted(p, qpn, 0)
    p.hand(qpn, m.SEND_ONLY, 200)
    hand_aborted(p, qpn, 1000)
    p.hand(qpn, m.SEND_ONLY, 64)
    p.quiet()
    p.model.qps[qpn].upsn = p.block_psn[qpn]
    p.model.qps[qpn].chain = []
    p.read_qp(qpn)

    p.teardown(dead)
    flow = p.block_flow(dead)
    packet = m.Packet(flow, m.READ_RESP_ONLY, remote_qpn(dead), 0x123, payload_bytes(dead, 0x123, 64, 0x3C),
                      aeth=(0x1F, 0))
    p.emu(m.packet_flits(dead, 0x123, m.READ_RESP_ONLY, packet.without_icrc()))
    p.op(OP_EXP_NOTICE, 0, *flit_words(m.error_flit(dead, 2)))
    p.quiet()
    p.read_qp(dead)
    p.setup(dead, epsn=0x600, upsn=0x6600)
    p.phase(PHASE_WAIT_CREDITS, 20000)


def full_ring_answers(p, fill_qpns, acker, reader, repeat=None):
    """A full receive half must still act on an ACK and lose a read response."""
    p.mark()
    p.set(SET_CREDITS, 0)
    p.wait(200)
    open_qpns = fill_ring(p, fill_qpns)

    # A repeated READ that finds no room is dropped silently
    if repeat is not None:
        p.send(repeat, room=False)

    # The peer's ACK and read response arrive while fewer than 37 lines are free
    p.set(SET_RESP_MODE, reader | (MODE_READ_LOST << 8))
    read_psn = p.block_psn[reader]
    p.hand(acker, m.SEND_ONLY, 200)
    p.hand(reader, m.READ_REQUEST, 0, dma_length=900)
    p.phase(PHASE_SENT, reader, read_psn, 20000)
    p.phase(PHASE_RX_IDLE, 100)
    p.set(SET_CREDITS, 1)
    p.quiet()

    # The ACK freed its chain at once, and the READ went again at its deadline
    p.phase(PHASE_NO_REPLAY, acker, 0)
    p.phase(PHASE_NO_REPLAY, reader, 1, 1)
    set_up_again(p, open_qpns)
    p.quiet()
    p.pace = True


def full_read_table(p, qpns, extra):
    """128 READs outstanding: the next in-sequence READ gets an RNR NAK."""
    p.mark()
    reads = []
    for round_index in range(4):
        for qpn in qpns:
            read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
            p.send(read.frame(), gap=2)
            reads.append((qpn, read.frame()))
        p.quiet()
    refused = p.packet(extra, m.READ_REQUEST, dma_length=64, advance=False)
    p.send(refused.frame())

    # A repeated READ finds the table full as well and is dropped silently
    p.send(reads[0][1], gap=4)
    p.quiet()
    p.read_qp(qpns[0])

    for qpn, frame in reads:
        p.read_responses(qpn, frame, 64)
    p.quiet()
    read = p.packet(extra, m.READ_REQUEST, dma_length=64)
    p.send(read.frame())
    p.read_responses(extra, read.frame(), 64)
    p.quiet()
    p.read_qp(extra)


def read_release(p, qpn):
    """Held responses leave after the READ's last response has been read for
    sending, not when the emulator hands it (F1)."""
    p.mark()
    p.setup(qpn, epsn=0x100, upsn=0x5000)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.request(qpn, m.WRITE_ONLY, 256, gap=3)
    p.wait_delivery(qpn, read.psn)
    p.set(SET_TREADY, 0)

    # A sequence error while the ACK is held: its NAK replaces the ACK
    p.request(qpn, m.SEND_ONLY, 16, psn=m.psn_add(p.fabric_psn[qpn], 2))
    p.fabric_psn[qpn] = m.psn_add(p.fabric_psn[qpn], -3)
    p.read_responses(qpn, read.frame(), 2048, wait=False)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.read_qp(qpn)
    p.request(qpn, m.SEND_ONLY, 16)
    p.quiet()
    p.read_qp(qpn)


def read_release_full(p, qpn, fill_qpns):
    """An RNR NAK is held behind a READ as an ACK is (F2). Every response
    waits in the queue while tready is low, so the receive half is filled
    with WRITE first and middle packets, which owe none, and topped up with
    long frames that fail their ICRC, which act alike whether they find room
    or not. The fill messages are closed afterwards."""
    p.mark()
    p.setup(qpn, epsn=0x100, upsn=0x5000)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.clear_counters()
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.wait_delivery(qpn, read.psn)
    p.set(SET_CREDITS, 0)
    p.set(SET_TREADY, 0)
    p.read_responses(qpn, read.frame(), 2048, wait=False)

    # Packets that find room whatever the drain
    p.pace = False
    count = 0
    while p.lines + m.RX_LINES_NEEDED <= m.RX_LINES:
        fill = fill_qpns[count % len(fill_qpns)]
        opcode = m.WRITE_FIRST if count < len(fill_qpns) else m.WRITE_MIDDLE
        p.request(fill, opcode, 1024, dma_length=16 * 1024)
        count += 1
    p.phase(PHASE_RX_IDLE, 600)

    # The READ's own lines may have drained as well
    limit = m.RX_LINES - m.RX_LINES_NEEDED
    low = max(0, p.lines - 72 - m.rx_lines(len(read.frame())))
    while low <= limit:
        frame = p.packet(fill_qpns[0], m.WRITE_MIDDLE, length=1024, advance=False).frame(corrupt_icrc=True)
        p.send(frame, room=False)
        low += m.rx_lines(len(frame))
    p.lines = m.RX_LINES

    p.send(p.packet(qpn, m.WRITE_ONLY, length=256, advance=False).frame(), room=False)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    p.set(SET_TREADY, 1)
    p.wait(200)
    p.set(SET_CREDITS, 1)
    p.quiet()
    p.read_qp(qpn)
    p.check_counters(["RX_DROPPED", "ICRC_ERRORS", "RNR_NAKS"])
    p.pace = True

    for fill in fill_qpns[:count]:
        p.request(fill, m.WRITE_LAST, 64, gap=4)
    p.quiet()
    p.read_qp(fill_qpns[0])


def repeated_read(p, qpn):
    """A repeated READ raises READ and PEND and is answered in full again (F3)."""
    p.mark()
    p.setup(qpn, epsn=0x100, upsn=0x5000)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.request(qpn, m.WRITE_ONLY, 256, gap=3)
    p.send(read.frame(), gap=3)
    p.read_responses(qpn, read.frame(), 2048)
    p.read_responses(qpn, read.frame(), 2048, occurrence=1)
    p.quiet()
    p.read_qp(qpn)


def read_limit(p, qpn):
    """With READ at 7 an in-sequence READ is refused and a repeated one dropped."""
    p.mark()
    reads = []
    for i in range(m.READ_LIMIT):
        read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
        p.send(read.frame(), gap=2)
        reads.append(read)
    p.send(p.packet(qpn, m.READ_REQUEST, dma_length=64, advance=False).frame(), gap=2)
    p.send(reads[2].frame(), gap=2)
    p.wait(300)
    for read in reads:
        p.read_responses(qpn, read.frame(), 64)
    p.quiet()
    p.read_qp(qpn)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
    p.send(read.frame())
    p.read_responses(qpn, read.frame(), 64)
    p.quiet()
    p.read_qp(qpn)


def response_order(p, qpn):
    """READ responses from the fabric are taken in PSN order only (F4), and
    the walk of an RNR NAK stops at a READ not fully answered (F5)."""
    p.mark()
    p.setup(qpn, epsn=0x700, upsn=0x200)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.clear_counters()
    p.set(SET_RESP_SKIP, qpn | (1 << 8))
    p.hand(qpn, m.READ_REQUEST, 0, dma_length=2048)
    p.wait_delivery(qpn, 0x201)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 1, 1)

    p.mark()
    p.setup(qpn, epsn=0x700, upsn=0x200)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.clear_counters()
    p.set(SET_RESP_SKIP, qpn | (2 << 8))
    p.set(SET_RESP_RNR, qpn | (0x202 << 8))
    p.hand(qpn, m.READ_REQUEST, 0, dma_length=2048)
    p.hand(qpn, m.WRITE_ONLY, 256)
    p.wait_delivery(qpn, 0x201)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 1, 1)
    p.read_qp(qpn, 3 << 83)


def unanswered_read(p, qpn):
    """A READ delivered to the emulator, which leaves it unanswered."""
    read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
    p.send(read.frame())
    p.wait_delivery(qpn, read.psn)

    # The COMPLETION of the delivery lands before the QP changes
    p.wait(300)
    p.model.completion(qpn, p.model.qps[qpn].pend)
    return read


def answered_reads(p, qpns, dma_length=64):
    reads = []
    for qpn in qpns:
        read = p.packet(qpn, m.READ_REQUEST, dma_length=dma_length)
        p.send(read.frame(), gap=4)
        reads.append((qpn, read))
    for qpn, read in reads:
        p.read_responses(qpn, read.frame(), dma_length)
    for qpn, read in reads:
        p.wait_read_out(qpn)
    p.quiet()


def cancelled_reads(p, torn, live, again, dying, delay):
    """Tear-down, set-up and retry exhaustion cancel the READs of their QP
    that are outstanding, and READs delivered afterwards are answered. A
    response that the emulator hands for a cancelled READ falls in no live
    READ, so it is discarded and counted in RX_DROPPED."""
    p.mark()
    for qpn in (torn, live, again, dying):
        p.setup(qpn, epsn=0x1000 * qpn, upsn=0x8000 + qpn)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.clear_counters()

    # Tear-down
    unanswered_read(p, torn)
    p.teardown(torn)
    answered_reads(p, [live], dma_length=2048)

    # Set-up again, then the emulator answers the cancelled READ all the same
    stale = unanswered_read(p, again)
    p.setup(again, epsn=0x2000 * again, upsn=0x9000 + again, via_apb=True)
    answered_reads(p, [live, again])
    p.read_qp(again)
    p.stale_read_responses(again, stale.frame(), 64)
    p.quiet()
    p.check_counters(["RX_DROPPED"])

    # Retry exhaustion of a QP whose peer stays silent
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay
    p.set(SET_RESP_MODE, dying | (MODE_SILENT << 8))
    unanswered_read(p, dying)
    p.hand(dying, m.SEND_ONLY, 64)
    p.op(OP_EXP_NOTICE, 0, *flit_words(m.error_flit(dying, 1)))
    p.phase(PHASE_NOTICES, 8000)
    p.model.retry_exhaust(dying)
    answered_reads(p, [live, again])
    p.read_qp(dying, 3 << 83)
    p.set(SET_RESP_MODE, dying | (MODE_NORMAL << 8))
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 31)
    p.model.timeout = (2 << 8) | 31
    p.check_counters(["RX_DROPPED", "RETRY_FAILURES"])


def cancel_sweep(p, live, torn, rounds=8):
    """Rounds of 33 READs, seven of each QP in torn between single READs of
    the live QPs. Set-ups of the four torn QPs cancel 28 READs a round while
    all 33 are outstanding, and the live READs are then answered in order.
    A round moves the table by 33 places, so over eight rounds every one of
    the 128 entries holds a cancelled READ that is neither the oldest entry
    nor the newest, whatever the table's position at the start. A READ of a
    torn QP taken after its set-up is answered at the end."""
    p.mark()
    for qpn in live + torn:
        p.setup(qpn, epsn=0x3000 * (qpn - 50), upsn=0xA000 + qpn)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.clear_counters()

    for index in range(rounds):
        order = []
        for position, qpn in enumerate(torn):
            order += [live[position % len(live)]] + [qpn] * 7
        order.append(live[len(torn) % len(live)])
        reads = []
        for qpn in order:
            read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
            p.send(read.frame(), gap=4)
            reads.append((qpn, read))
        p.wait_delivery(order[-1], reads[-1][1].psn)

        # The COMPLETIONs of the deliveries land before the set-ups
        p.wait(300)
        for qpn in torn:
            p.model.completion(qpn, p.model.qps[qpn].pend)
            p.setup(qpn, epsn=0x100 * index, upsn=0xB000 + qpn, via_apb=True)

        for qpn, read in reads:
            if qpn in live:
                p.read_responses(qpn, read.frame(), 64)
        for qpn in live:
            p.wait_read_out(qpn)
        p.quiet(idle=50)

    read = p.packet(torn[0], m.READ_REQUEST, dma_length=64)
    p.send(read.frame())
    p.read_responses(torn[0], read.frame(), 64)
    p.wait_read_out(torn[0])
    p.quiet()
    p.read_qp(torn[0])
    p.check_counters(["RX_DROPPED"])


def settle_pend(p, qpns):
    """The emulator's COMPLETIONs of every delivery so far have landed."""
    p.wait(300)
    for qpn in qpns:
        p.model.completion(qpn, p.model.qps[qpn].pend)


def full_table_roll(p, live, torn, shift):
    """The table is filled to 128 with a live READ ahead of each group of
    cancelled ones, and then kept full: each time the oldest live READ is
    answered, the cancelled READs behind it leave and as many new live READs
    are taken. Every new READ is written while the READ 124 places older is
    still held, so a write that reaches a wrong entry four places on is
    seen. shift moves the live READs of the fill against the table, so that
    two passes put a cancelled READ at every offset from them."""
    p.mark()
    for qpn in live + torn:
        p.setup(qpn, epsn=0x2000 * (qpn - 50), upsn=0xC000 + qpn)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.clear_counters()
    pool = live + torn

    def pick(kinds):
        for qpn in kinds:
            if p.model.qps[qpn].read < 7:
                kinds.remove(qpn)
                kinds.append(qpn)
                return qpn
        raise RuntimeError("%s: no QP left for a READ" % p.name)

    def read_of(qpn):
        read = p.packet(qpn, m.READ_REQUEST, dma_length=64)
        p.send(read.frame(), gap=4)
        return read

    # Fill, then cancel the torn QPs' READs
    live_order = list(live)
    torn_order = list(torn)
    table = []
    for k in range(128):
        if k == 0 or k % 4 == shift:
            qpn = pick(live_order)
        else:
            qpn = pick(torn_order)
        table.append((qpn, qpn in live, read_of(qpn)))
        if k % 32 == 31:
            p.wait_delivery(qpn, table[-1][2].psn)
            p.quiet(idle=20)
    settle_pend(p, pool)
    for qpn in torn:
        p.setup(qpn, epsn=0x4000 + 0x100 * shift, upsn=0xD000 + qpn, via_apb=True)

    # Roll: answer the oldest, refill what left
    for step in range(len([entry for entry in table if entry[1]])):
        qpn, _, read = table.pop(0)
        p.read_responses(qpn, read.frame(), 64)
        p.wait_read_out(qpn)
        freed = 1
        while table and not table[0][1]:
            table.pop(0)
            freed += 1
        for _ in range(freed):
            qpn = pick(pool)
            table.append((qpn, True, read_of(qpn)))

        # The next answer must wait for these READs, or the table runs short
        p.wait_delivery(qpn, table[-1][2].psn)
        if step % 8 == 7:
            p.quiet(idle=20)
            settle_pend(p, pool)

    # Answer the READs taken while rolling
    while table:
        qpn, _, read = table.pop(0)
        p.read_responses(qpn, read.frame(), 64)
    for qpn in pool:
        p.wait_read_out(qpn, 20000)
    p.quiet()
    p.check_counters(["RX_DROPPED", "RNR_NAKS"])


def run_reads():
    p = Program("reads", "READ responses both ways, responses in PSN order after a READ, and a full receive half")
    p.start(timebase=(62 << 16) | 100, timeout=(2 << 8) | 31)
    fill_qpns = list(range(100, 120))
    table_qpns = list(range(140, 172))
    setup_many(p, [6, 20, 41, 42, 47, 48, 49] + fill_qpns + table_qpns + [172])
    p.clear_counters()

    # READ then WRITE on one QP: the ACK waits for the last read response
    p.mark()
    read = p.packet(20, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.request(20, m.WRITE_ONLY, 256, gap=0)
    p.wait(300)
    p.read_responses(20, read.frame(), 2048)
    p.quiet()
    p.read_qp(20)

    # Many READs from the fabric, each answered by the emulator
    p.mark()
    for i in range(12):
        read = p.packet(41, m.READ_REQUEST, dma_length=256)
        p.send(read.frame(), gap=4)
        p.read_responses(41, read.frame(), 256)
    p.quiet()
    p.read_qp(41)
    last_read = read.frame()

    # READs from the emulator, answered by the fabric peer
    p.mark()
    for i in range(8):
        p.hand(42, m.READ_REQUEST, 0, dma_length=512)
        p.hand(42, m.SEND_ONLY, 128)
    p.quiet()

    empty_read(p, 41)
    read_done_after_setup(p, 20, 42)
    emulator_discards(p, 42, 6)

    full_ring_answers(p, fill_qpns, 48, 49, last_read)
    full_read_table(p, table_qpns, 172)
    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS"])
    p.phase(PHASE_COUNTERS)

    read_release(p, 5)
    read_release_full(p, 5, fill_qpns[:4])
    repeated_read(p, 5)
    read_limit(p, 6)
    response_order(p, 7)
    cancelled_reads(p, 50, 51, 52, 53, 4)
    cancel_sweep(p, [54, 55, 56], [57, 58, 59, 60])

    full_table_roll(p, list(range(180, 186)), list(range(186, 200)), 0)
    full_table_roll(p, list(range(180, 186)), list(range(186, 200)), 2)
    p.clear_counters()

    page_check(p, 47)
    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS"])
    p.phase(PHASE_COUNTERS)
    return p


# RTRY, STATE and CHN of a QP record
RETRY_FIELDS = (7 << 77) | (3 << 83) | (1 << 127)


def peer_ack_frame(p, qpn, psn, syndrome=0x1F):
    """ACK, NAK or RNR NAK that the fabric peer of a QP sends for a request of the block."""
    return m.Packet(p.flows[qpn], m.ACKNOWLEDGE, qpn, psn, aeth=(syndrome, 0)).frame()


def cached_retries(p, qpn, tick, delay):
    """A silent peer on a QP that its own traffic keeps in the cache: one
    replay per retry delay, and none from a second fill by the sweep (F9)."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    psn = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 256)
    p.phase(PHASE_SENT, qpn, psn, 20000)
    for i in range(3 * delay * tick // 60):
        p.request(qpn, m.SEND_ONLY, 16, gap=60)
    p.phase(PHASE_RX_IDLE, 0)
    p.phase(PHASE_RETRY_GAPS, qpn, (delay - 1) * tick, delay * tick + 768 + 200)

    # The next replay is answered, and RETRIES counts every one
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.quiet()
    p.phase(PHASE_COUNTERS)
    p.model.qps[qpn].upsn = m.psn_add(psn, 1)
    p.model.qps[qpn].chain = []
    p.read_qp(qpn)


def stale_naks(p, qpn):
    """A NAK or RNR NAK behind UPSN is ignored, a current one is not."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 31)
    p.model.timeout = (2 << 8) | 31
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    first = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 128)
    p.hand(qpn, m.SEND_ONLY, 128)
    p.phase(PHASE_SENT, qpn, m.psn_add(first, 1), 20000)
    p.send(peer_ack_frame(p, qpn, m.psn_add(first, -1), 0x60))
    p.send(peer_ack_frame(p, qpn, m.psn_add(first, -2), 0x22))
    p.wait(800)
    p.phase(PHASE_NO_REPLAY, qpn, 0)
    p.read_qp(qpn, RETRY_FIELDS)
    p.send(peer_ack_frame(p, qpn, first, 0x60))
    p.wait(400)
    p.send(peer_ack_frame(p, qpn, m.psn_add(first, 1)))
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 1, 1)
    p.read_qp(qpn, RETRY_FIELDS)


def rnr_retry(p, qpn, tick, delay):
    """A request refused with an RNR NAK is sent again after the RNR delay,
    uncharged, and RETRIES counts that replay once. Stale ACKs meet the QP
    while the RNR deadline has passed and the replay waits for the sweep,
    and must not count as retries."""
    p.mark()
    psn = p.block_psn[qpn]
    p.set(SET_RESP_RNR, qpn | (psn << 8))
    p.hand(qpn, m.SEND_ONLY, 128)
    p.phase(PHASE_SENT, qpn, psn, 20000)
    for i in range((delay * tick + 768 + 400) // 20):
        p.send(peer_ack_frame(p, qpn, m.psn_add(psn, -1)), gap=20)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 1, 1)
    p.phase(PHASE_COUNTERS)


def deadline_rearm(p, qpn, tick, delay):
    """The second request of a chain leaves half a retry delay after the
    first, so the timeout counts from the second."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    first = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 128)
    p.phase(PHASE_SENT, qpn, first, 20000)
    p.wait(delay * tick // 2)
    p.hand(qpn, m.SEND_ONLY, 128)
    p.phase(PHASE_SENT, qpn, m.psn_add(first, 1), 20000)
    p.wait(delay * tick + 768 + 400)
    p.phase(PHASE_RETRY_TIME, qpn, (delay - 1) * tick, delay * tick + 768 + 200)

    # The next replay is answered
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.quiet()
    p.phase(PHASE_COUNTERS)
    p.model.qps[qpn].upsn = m.psn_add(first, 2)
    p.model.qps[qpn].chain = []
    p.read_qp(qpn)


def late_deadline(tick, delay):
    """Cycles by which a deadline set now has certainly been acted on."""
    return (delay + 1) * tick + 768


def held_short_request(p, qpn, tick, delay):
    """A one-page SEND handed while tready is low. No request of the QP has
    left, so no deadline runs, and the wait must not be charged."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay
    p.set(SET_TREADY, 0)
    p.hand(qpn, m.SEND_ONLY, 16)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(late_deadline(tick, delay) + 400)
    p.read_qp(qpn, RETRY_FIELDS)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 0)


def held_long_request(p, qpn, tick, delay):
    """A four-page SEND whose frame tready stops after 512 bytes. The
    request has not left until its last beat is taken, so the hold must not
    be charged."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay

    # Mode 4 drops tready in mid-frame and keeps it low
    p.set(SET_TREADY, 4)
    p.hand(qpn, m.SEND_ONLY, 1000)
    p.phase(PHASE_TX_HELD, late_deadline(tick, delay) + 400, 20000)
    p.read_qp(qpn, RETRY_FIELDS)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 0)


def held_replay(p, qpn, tick, delay):
    """A silent peer lets the deadline pass once, and the replay that it
    causes then waits behind tready. A deadline set again when the first
    one was acted on would pass twice within the hold, so RTRY must read 1."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    psn = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 16)
    p.phase(PHASE_SENT, qpn, psn, 20000)
    p.set(SET_TREADY, 0)
    p.wait(2 * late_deadline(tick, delay) + 400)
    p.model.qps[qpn].rtry = 1
    p.read_qp(qpn, RETRY_FIELDS)

    # The replay is answered
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 1, 1)
    p.model.qps[qpn].rtry = 0
    p.model.qps[qpn].upsn = m.psn_add(psn, 1)
    p.model.qps[qpn].chain = []
    p.read_qp(qpn, RETRY_FIELDS)


def retry_exhaustion(p, qpn, other, hold_at_last):
    """QP qpn's peer is silent until its chain is freed at the seventh
    deadline. A long WRITE of QP other and a new SEND of qpn are handed
    after the sixth replay while tready is low. With hold_at_last the WRITE
    is sent and tready falls at its last beat, so that the SEND is read for
    sending but has not reached the MAC when the chain is freed."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 12)
    p.model.timeout = (2 << 8) | 12
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    p.completions(qpn, False)
    p.request(qpn, m.SEND_ONLY, 16)
    p.request(qpn, m.SEND_ONLY, 16)
    p.hand(qpn, m.WRITE_ONLY, 1024)
    p.hand(qpn, m.SEND_ONLY, 512)
    p.phase(PHASE_HOLD_REPLAYS, qpn, 6)
    p.hand(other, m.WRITE_ONLY, 1024)
    p.hand(qpn, m.SEND_ONLY, 64)
    if hold_at_last:
        p.phase(PHASE_WAIT_CREDITS, 20000)
        p.set(SET_TREADY, 3)
    p.op(OP_EXP_NOTICE, 0, *flit_words(m.error_flit(qpn, 1)))
    p.phase(PHASE_NOTICES, 8000)
    p.set(SET_TREADY, 1)
    p.quiet()


def held_write_acks(p, qpns):
    """Each QP is owed the ACK of a WRITE behind a READ that the emulator
    does not answer, so seven held entries leave one queue entry free."""
    for qpn in qpns:
        p.send(p.packet(qpn, m.READ_REQUEST, dma_length=64).frame(), gap=4)
        p.request(qpn, m.WRITE_ONLY, 16, gap=4)
    for qpn in qpns:
        p.wait_delivery(qpn, m.psn_add(p.fabric_psn[qpn], -1))

    # The emulator's COMPLETIONs of both deliveries land before what follows
    p.wait(300)
    for qpn in qpns:
        p.model.completion(qpn, p.model.qps[qpn].pend)


def write_probes(p, qpns):
    for qpn in qpns:
        p.wait(60)
        p.request(qpn, m.WRITE_ONLY, 64, probe=True)
        p.wait(60)
    p.quiet()


def held_discard_setup(p, qpns, torn, fresh):
    """Tear-down and set-up discard the held ACKs, which must never leave.
    A WRITE on a QP just set up, on a torn-down QP set up again and on a
    QP set up over its held ACK must each be acknowledged within 13
    cycles (LR-06)."""
    p.mark()
    held_write_acks(p, qpns)
    for qpn in qpns[:torn]:
        p.teardown(qpn)
        p.set(SET_DISCARD_HELD, qpn)
    for qpn in qpns[torn:]:
        p.set(SET_DISCARD_HELD, qpn)
        p.setup(qpn, epsn=0x400 + qpn, upsn=0x4000, via_apb=True)
    p.wait(200)
    p.setup(fresh, epsn=0x500, upsn=0x5000, via_apb=True)
    write_probes(p, [fresh])
    p.setup(qpns[0], epsn=0x600, upsn=0x6000, via_apb=True)
    write_probes(p, [qpns[0], qpns[torn]])
    p.read_qp(qpns[1])
    p.read_qp(qpns[torn])


def held_discard_error(p, qpns, fresh, delay):
    """Retry exhaustion moves seven QPs with held ACKs to ERROR, which
    discards the ACKs. A WRITE on a QP just set up and on one of the seven
    set up again must each be acknowledged within 13 cycles (LR-06)."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay
    for qpn in qpns:
        p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    held_write_acks(p, qpns)
    for qpn in qpns:
        p.hand(qpn, m.SEND_ONLY, 64)
        p.op(OP_EXP_NOTICE, 0, *flit_words(m.error_flit(qpn, 1)))
    p.phase(PHASE_NOTICES, 8000)
    for qpn in qpns:
        p.model.retry_exhaust(qpn)
        p.set(SET_DISCARD_HELD, qpn)
    p.quiet()
    p.read_qp(qpns[1], m.RECORD_MASK_SPEC & ~(7 << 77) & ~((1 << 24) - 1 << 24))
    p.setup(fresh, epsn=0x700, upsn=0x7000, via_apb=True)
    write_probes(p, [fresh])
    p.setup(qpns[0], epsn=0x800, upsn=0x8000, via_apb=True)
    write_probes(p, [qpns[0]])
    for qpn in qpns:
        p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))


def run_replay():
    p = Program("replay", "go-back-N replay, retry timeouts and exhaustion, and the page free list")
    p.start(timebase=(62 << 16) | 100, timeout=(2 << 8) | 31)
    setup_many(p, [9, 43, 44, 45, 46, 47, 48, 49, 71, 72, 73, 74, 75, 93, 94, 95])
    others = list(range(50, 71))
    setup_many(p, others)
    p.clear_counters()

    # A request lost on one QP while another goes on
    p.mark()
    p.set(SET_RESP_TARGET, 43 | (m.psn_add(p.block_psn[43], 2) << 8))
    p.set(SET_RESP_MODE, 43 | (MODE_DROP << 8))
    for i in range(6):
        p.hand(43, m.SEND_ONLY, 300)
        p.hand(44, m.SEND_ONLY, 300)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, 44, 0)

    # Requests held behind tready for several retry delays are not charged
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 4)
    p.model.timeout = (2 << 8) | 4
    p.set(SET_TREADY, 0)
    for i in range(3):
        p.hand(72, m.SEND_ONLY, 300)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(4000)
    p.read_qp(72, RETRY_FIELDS)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, 72, 0)

    # The same with one short request, one long frame held in mid-frame and
    # one replay held after its timeout
    held_short_request(p, 93, 100, 4)
    held_long_request(p, 94, 100, 4)
    held_replay(p, 95, 100, 4)

    stale_naks(p, 73)
    cached_retries(p, 9, 100, 4)
    rnr_retry(p, 74, 100, 2)
    deadline_rearm(p, 75, 100, 24)
    p.clear_counters()

    # Retry exhaustion. The retry delay of 12 ticks lets a long packet of
    # another QP reach the MAC after the sixth replay and hold it, so that a
    # new request of the dying QP waits behind it at the seventh deadline.
    retry_exhaustion(p, 45, 44, hold_at_last=False)
    p.model.retry_exhaust(45)

    # A COMPLETION for a QP in ERROR is ignored, so PEND stays at 2
    p.read_qp(45, m.RECORD_MASK_SPEC & ~(7 << 77) & ~((1 << 24) - 1 << 24))
    p.completion(45)
    p.wait(200)
    p.read_qp(45, m.RECORD_MASK_SPEC & ~(7 << 77) & ~((1 << 24) - 1 << 24))
    p.request(45, m.SEND_ONLY, 16)
    p.hand(45, m.SEND_ONLY, 64)
    p.quiet()
    p.set(SET_RESP_MODE, 45 | (MODE_NORMAL << 8))
    p.check_counters(["RETRY_FAILURES", "RX_DROPPED"])
    p.phase(PHASE_COUNTERS)
    p.clear_counters()

    # Retry exhaustion again, with the new SEND read for sending behind the
    # WRITE, which tready holds at its last beat
    setup_many(p, [92])
    retry_exhaustion(p, 92, 44, hold_at_last=True)
    p.model.retry_exhaust(92)
    p.set(SET_RESP_MODE, 92 | (MODE_NORMAL << 8))
    p.check_counters(["RETRY_FAILURES"])
    p.phase(PHASE_COUNTERS)
    p.clear_counters()

    # An ACK that arrives while the replay of its packet waits behind a long
    # packet held by tready. New packets then take every free page, so a
    # replay read from freed pages would carry their data.
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 8)
    p.model.timeout = (2 << 8) | 8
    p.set(SET_RESP_MODE, 48 | (MODE_SILENT << 8))
    replayed = p.block_psn[48]
    p.hand(48, m.WRITE_ONLY, 1024)
    p.phase(PHASE_SENT, 48, replayed, 20000)
    p.set(SET_TREADY, 0)
    p.hand(49, m.WRITE_ONLY, 1024)
    p.wait(2500)

    # The deadline has passed once, so the replay is due
    p.model.qps[48].rtry = 1
    p.read_qp(48, RETRY_FIELDS)
    p.send(peer_ack_frame(p, 48, replayed))

    # Every page is then taken: 49 request pages beside those of QP 49, and
    # two READ responses on the 10 response pages
    read = p.packet(49, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    for i in range(9):
        p.hand(71, m.WRITE_ONLY, 1024)
    p.hand(71, m.WRITE_ONLY, 948)
    p.read_responses(49, read.frame(), 2048)
    p.wait(6000)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, 48, 1)
    p.check_counters(["RETRY_FAILURES"])
    p.clear_counters()

    # A lost ACK on a QP that traffic on 21 others evicts from the cache
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | 4)
    p.model.timeout = (2 << 8) | 4
    p.set(SET_RESP_TARGET, 46 | (p.block_psn[46] << 8))
    p.set(SET_RESP_MODE, 46 | (MODE_LOSE_ACK << 8))
    p.hand(46, m.SEND_ONLY, 256)
    for rounds in range(4):
        for qpn in others:
            p.request(qpn, m.SEND_ONLY, 16, gap=2)
    p.quiet()
    tick = 100
    p.phase(PHASE_RETRY_TIME, 46, 3 * tick, 5 * tick + 768 + 200)

    # Held ACKs behind READs that only a QP change cancels
    setup_many(p, list(range(76, 92)))
    held_discard_setup(p, list(range(76, 83)), 4, 90)
    held_discard_error(p, list(range(83, 90)), 91, 4)

    page_check(p, 47)
    p.check_counters(["RETRY_FAILURES", "RX_DROPPED"])
    p.phase(PHASE_COUNTERS)
    return p


def ack_request_headers(p, qpns):
    """The AckReq bit sits at another offset in frames with a VLAN tag and
    in IPv6 frames. One answered request fixes UPSN, and the peer then
    answers only AckReq, so that requests four or more ahead of UPSN must
    carry it. The rest are answered when they are sent again."""
    p.mark()
    for qpn in qpns:
        p.hand(qpn, m.SEND_ONLY, 64)
    p.quiet()
    for qpn in qpns:
        p.set(SET_RESP_MODE, qpn | (MODE_ACKREQ_ONLY << 8))
    for i in range(8):
        for qpn in qpns:
            p.hand(qpn, m.SEND_ONLY, 64)
    p.quiet()
    for qpn in qpns:
        p.phase(PHASE_NO_REPLAY, qpn, 1)
        p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))


def run_ack_request():
    p = Program("ack_request", "64 KB WRITE to a peer that acknowledges only on AckReq")
    p.start(timebase=(62 << 16) | 100, timeout=(2 << 8) | 31)
    p.setup(41, epsn=0x41000, upsn=0x810000, vlan=0x0321)
    p.setup(42, epsn=0x42000, upsn=0x820000, ipv6=True)
    setup_many(p, [40, 47])
    p.clear_counters()

    ack_request_headers(p, [41, 42])

    p.mark()
    p.set(SET_RESP_MODE, 40 | (MODE_ACKREQ_ONLY << 8))
    for i in range(64):
        opcode = m.WRITE_FIRST if i == 0 else m.WRITE_LAST if i == 63 else m.WRITE_MIDDLE
        p.hand(40, opcode, 1024, dma_length=65536)
    p.quiet()

    # Only the last packet may wait for a timeout
    p.phase(PHASE_NO_REPLAY, 40, 1)
    p.set(SET_RESP_MODE, 40 | (MODE_NORMAL << 8))

    page_check(p, 47)
    p.phase(PHASE_COUNTERS)
    return p


def reset_traffic(p, responders, requester, count=24):
    for i in range(count):
        qpn = responders[i % len(responders)]
        p.request(qpn, m.WRITE_ONLY if i % 3 == 0 else m.SEND_ONLY, 700 if i % 3 == 0 else 64, gap=6)
        if i % 4 == 0:
            p.hand(requester, m.SEND_ONLY, 400)


def default_timers(p):
    p.apb_write(m.REG_TIMEBASE, m.TIMEBASE_RESET)
    p.apb_write(m.REG_TIMEOUT, m.TIMEOUT_RESET)
    p.model.timebase = m.TIMEBASE_RESET
    p.model.timeout = m.TIMEOUT_RESET


def core_reset_cases(p):
    timebase = (62 << 16) | 100
    timeout = (2 << 8) | 8
    p.start(timebase=timebase, timeout=timeout)
    responders = [60, 61, 62, 63]
    setup_many(p, responders + [64, 65, 66])
    p.clear_counters()

    # QP 66 has a chain and a running deadline when the reset comes
    p.set(SET_RESP_MODE, 66 | (MODE_SILENT << 8))
    p.hand(66, m.SEND_ONLY, 300)
    old_psn = p.block_psn[66]
    p.hand(66, m.SEND_ONLY, 300)
    p.phase(PHASE_SENT, 66, old_psn, 20000)
    reset_traffic(p, responders, 64)
    p.wait(150)
    p.phase(PHASE_CORE_RESET, 40, 30)
    p.model.core_reset()
    p.lines = 0
    p.set(SET_GONE, 66 | (1 << 8))

    # Edge 260: a long request is presented before tready rises
    for qpn in [60, 61, 62, 64, 65]:
        p.setup(qpn, epsn=0x40 * qpn, upsn=0x20 * qpn, via_apb=False)
    p.request(61, m.WRITE_ONLY, 700, reset_probe=True)

    # Deadlines are stored modulo 64 ticks, so a revived chain of QP 66 would
    # expire within 64 short ticks and one sweep.
    p.apb_write(m.REG_TIMEBASE, timebase)
    p.apb_write(m.REG_TIMEOUT, timeout)
    p.model.timebase = timebase
    p.model.timeout = timeout
    p.quiet()
    p.clear_counters()

    # Every record was written FREE: a QP not set up again drops its packets
    p.read_qp(63, 3 << 83)
    p.request(63, m.SEND_ONLY, 64)
    p.quiet()
    p.check_counters(["RX_DROPPED"])
    responders = [60, 61, 62]

    # Only QP 65 is in use, and QP 66 stays silent past any old deadline
    p.mark()
    p.hand(65, m.SEND_ONLY, 300)
    p.wait(8000)
    p.quiet()
    p.read_qp(66, 3 << 83)
    p.send(peer_ack_frame(p, 66, old_psn))
    p.request(66, m.SEND_ONLY, 64)
    p.hand(66, m.SEND_ONLY, 64)
    p.quiet()
    p.check_counters(["RX_DROPPED"])

    # Credits are whole: a delivery and a handed packet longer than 64 flits
    p.mark()
    p.request(62, m.WRITE_ONLY, 1024)
    p.hand(65, m.WRITE_ONLY, 1024)
    reset_traffic(p, responders, 64, 12)
    p.quiet()
    p.read_qp(62)
    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS"])
    p.phase(PHASE_COUNTERS)

    core_then_link_reset(p, [60, 61, 62], 64, 5, 67)


def core_then_link_reset(p, qpns, filler, late, probe_qpn):
    """Deliveries A and B wait whole in the block's FIFO and C in part when
    rst_core_n comes. D is accepted after the reset, and the emulator then
    returns credits for A and B only before rst_emu_n. D must come once
    after the link reset, behind the ERROR notice of the core reset, and
    C never (LR-13)."""
    p.mark()
    spend_credits(p, filler)

    # 31 flits each, so that C's first two flits fill the FIFO
    for qpn in qpns:
        p.request(qpn, m.SEND_ONLY, 400, gap=4)
    p.phase(PHASE_RX_IDLE, 300)
    p.phase(PHASE_CORE_RESET, 10, 30)
    p.model.core_reset()
    p.lines = 0

    p.setup(late, epsn=0x5000, upsn=0x500)
    p.request(late, m.SEND_ONLY, 400, reset_probe=True)
    p.phase(PHASE_RX_IDLE, 300)
    p.set(SET_CREDIT_LIMIT, 62)
    p.wait(1000)
    p.phase(PHASE_LINK_RESET, 1, 40, probe_qpn)
    p.set(SET_CREDITS, 1)
    p.quiet()
    p.read_qp(late)
    p.read_qp(probe_qpn)


def spend_credits(p, filler):
    """Freeze the emulator's credit returns and let the block spend the 64
    it holds on eight deliveries of 7 flits and one of 8."""
    p.set(SET_CREDITS, 0)
    p.phase(PHASE_CREDIT_COUNT, 64, 0)
    for i in range(9):
        p.request(filler, m.SEND_ONLY, 32 if i == 8 else 16, gap=4)
    p.phase(PHASE_RX_IDLE, 300)
    p.phase(PHASE_CREDIT_COUNT, 64, 100)


def link_reset_sweep(p, responders, probe_qpn, step_ps=100):
    """rst_emu_n placed against the edge that takes an END flit, from
    2.45 ns before it to 2.45 ns after it. Whether that edge sent the END
    flit decides alone whether the delivery comes again (LR-10)."""
    p.pace = True
    for offset in range(-2450, 2451, step_ps):
        p.mark()
        for i, qpn in enumerate(responders):
            p.request(qpn, m.SEND_ONLY, 100 + 60 * i, gap=6)
        p.phase(PHASE_LINK_AT_END, offset & FULL, 40, probe_qpn)
        p.quiet()
    p.read_qp(probe_qpn)


def early_credit(p, qpn, probe_qpn):
    """The emulator returns its 64 credits from edge 1. The first is lost,
    so the block must send exactly 63 flits. A second link reset with
    credits from edge 2 brings back all 64 (LR-14)."""
    p.mark()
    p.phase(PHASE_LINK_RESET, 10, 40, probe_qpn | (1 << 8))
    p.phase(PHASE_CREDIT_COUNT, 63, 0)
    p.request(qpn, m.WRITE_ONLY, 1024)
    p.phase(PHASE_CREDIT_COUNT, 63, 800)
    p.quiet()
    p.phase(PHASE_LINK_RESET, 10, 40, probe_qpn)
    p.phase(PHASE_CREDIT_COUNT, 64, 0)
    p.request(qpn, m.WRITE_ONLY, 1024)
    p.phase(PHASE_CREDIT_COUNT, 64, 800)
    p.quiet()
    p.read_qp(probe_qpn)


def link_reset_cases(p):
    p.start()
    responders = [70, 71, 72, 73]
    setup_many(p, responders + [74, 75, 76])
    p.clear_counters()
    link_flush(p, 5, 70)
    reset_traffic(p, responders, 74)
    p.wait(200)
    p.phase(PHASE_LINK_RESET, 20, 40, 76)
    p.setup(77, epsn=0x77, upsn=0x7700)
    p.quiet()
    p.read_qp(77)

    # The set-up flit offered during the reset had no effect
    p.read_qp(76)

    # The emulator's 64 credits, the first at edge 2, are all counted
    p.mark()
    p.phase(PHASE_CREDIT_COUNT, 64, 0)
    p.request(70, m.WRITE_ONLY, 1024)
    p.phase(PHASE_CREDIT_COUNT, 64, 800)
    p.quiet()

    # Again while the emulator is part way through a packet and a delivery
    # is on the link
    p.mark()
    reset_traffic(p, responders, 74, 12)
    p.hand(75, m.WRITE_ONLY, 1024)
    p.phase(PHASE_LINK_RESET, 30, 40, 79)
    p.quiet()
    p.read_qp(79)
    p.phase(PHASE_NO_REPLAY, 74, 0)
    p.phase(PHASE_NO_REPLAY, 75, 0)

    # Again with the writer rolled back to a pointer of 32 or more
    link_reset_position(p, [83, 84, 85], 89, [86, 87, 88], 79)

    early_credit(p, 70, 79)
    link_reset_sweep(p, responders, 79)
    p.phase(PHASE_CLOCK_SWITCH, 1)
    link_reset_sweep(p, responders, 79)
    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS"])


def link_reset_position(p, responders, requester, counted, probe_qpn, least=32):
    """rst_emu_n in mid-traffic once the block's FIFO from the emulator has
    kept at least `least` flits, modulo 256, since both FIFOs were last
    emptied, so that the writer rolls back to a pointer at least that high.
    Requests arrive from the fabric while the emulator hands requests and
    COMPLETION flits, and the emulator is part way through a packet at the
    reset. Each handed request must then leave on the MAC once, each
    COMPLETION must be applied once (PEND as the model), every delivery must
    reach the emulator once and in order, and the credits of both
    directions must come back whole."""
    p.mark()
    setup_many(p, responders + [requester] + counted)
    for qpn in counted:
        p.completions(qpn, False)
        for i in range(6):
            p.request(qpn, m.SEND_ONLY, 16, gap=4)
    p.quiet()

    for i in range(4):
        for qpn in counted:
            p.completion(qpn)
        reset_traffic(p, responders, requester, 4)
    p.hand(requester, m.WRITE_ONLY, 1024)
    p.phase(PHASE_LINK_RESET, 50, 40, probe_qpn | (least << 16))
    p.quiet()
    p.phase(PHASE_NO_REPLAY, requester, 0)
    for qpn in counted + [probe_qpn]:
        p.read_qp(qpn)

    p.phase(PHASE_CREDIT_COUNT, 64, 0)
    p.request(responders[0], m.WRITE_ONLY, 1024)
    p.phase(PHASE_CREDIT_COUNT, 64, 800)
    for qpn in counted:
        p.completions(qpn, True)
    p.quiet()


def link_flush(p, qpn, filler):
    """A READ and a WRITE wait whole in the block's FIFO at a link reset and
    are delivered afterwards, each once and in order (F6)."""
    p.mark()
    p.setup(qpn, epsn=0x100, upsn=0x5000)
    p.quiet()

    # Deliveries of exactly 64 flits take every credit the block holds:
    # eight of 7 flits and one of 8
    p.phase(PHASE_CREDIT_COUNT, 64, 0)
    for i in range(9):
        p.request(filler, m.SEND_ONLY, 32 if i == 8 else 16, gap=4)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame(), gap=4)
    p.request(qpn, m.WRITE_ONLY, 256, gap=4)
    p.phase(PHASE_RX_IDLE, 300)
    p.phase(PHASE_CREDIT_COUNT, 64, 100)
    p.set(SET_CREDITS, 0)
    p.phase(PHASE_LINK_RESET, 1, 0, 78)
    p.set(SET_CREDITS, 1)
    p.read_responses(qpn, read.frame(), 2048)
    p.quiet()
    p.read_qp(qpn)
    p.read_qp(filler)
    p.read_qp(78)


def ft_reset_cases(p):
    p.start()
    p.set(SET_TREADY, 2)
    responders = [80, 81]
    setup_many(p, responders + [82])
    reset_traffic(p, responders, 82, 12)
    p.phase(PHASE_FT_RESET, 100, 25)
    reset_traffic(p, responders, 82, 12)
    p.phase(PHASE_FT_RESET, 7, 3)
    p.quiet()
    p.read_qp(80)


def apb_reset_cases(p):
    p.start(timeout=(6 << 8) | 12)
    responders = [90, 91]
    setup_many(p, responders + [92])
    p.phase(PHASE_CLOCK_SWITCH, 1)
    p.apb_write(m.REG_QP_INDEX, 0x33)
    reset_traffic(p, responders, 92, 16)
    p.phase(PHASE_APB_RESET, 3, 30)
    reset_traffic(p, responders, 92, 8)
    p.quiet()

    # Core registers keep their values across presetn
    p.apb_read(m.REG_TIMEOUT, (6 << 8) | 12, 0x3F3F)
    p.apb_read(m.REG_STATUS, 0, 0xF)
    p.read_qp(90)
    p.check_counters(["RX_PACKETS"])

    # presetn at steps of 1.1 ns while a QP_COMMAND crosses into the core
    # and waits for the QP table, with a read of the core after each. The
    # commands are reads, and tear-downs of QP 93, which is not set up, so
    # that a command cut short leaves the same record as one taken.
    p.mark()
    p.model.setup(93, 0, 0, 0, enable=False)
    for step in range(14):
        for command in ((90 if step % 2 else 91) | (2 << 8), 93 | (3 << 8)):
            p.phase(PHASE_APB_COMMAND, 4000 + 1100 * step, 30, command)
            p.apb_read(m.REG_TIMEOUT, (6 << 8) | 12, 0x3F3F)
            p.read_qp(90)
    p.read_qp(93)
    reset_traffic(p, responders, 92, 8)
    p.quiet()
    p.read_qp(91)


def run_resets():
    p = Program("resets", "each reset alone in mid-traffic: first transfer and effect")

    # rst_core_n first, because it clears every QP record
    p.mark()
    core_reset_cases(p)

    # rst_ft_n
    p.mark()
    default_timers(p)
    p.clear_counters()
    ft_reset_cases(p)

    # presetn in FUNC_LO, which also returns the clock select to clk_hi
    p.mark()
    default_timers(p)
    p.clear_counters()
    apb_reset_cases(p)

    # rst_emu_n, last because it ends in FUNC_LO
    p.mark()
    default_timers(p)
    p.clear_counters()
    link_reset_cases(p)
    return p


def run_clock_switch():
    p = Program("clock_switch", "clk_hi and clk_lo switch both ways under traffic")
    p.start()
    p.set(SET_TREADY, 2)
    responders = [100, 101, 102, 103]
    setup_many(p, responders + [104])
    p.clear_counters()
    # The delay before each write moves the write against both sources
    for target, delay in ((1, 0), (0, 3), (1, 5), (0, 6), (1, 1), (0, 2)):
        p.mark()
        reset_traffic(p, responders, 104, 20)
        p.phase(PHASE_CLOCK_SWITCH, target, delay)
        reset_traffic(p, responders, 104, 8)
        p.quiet()
        p.apb_read(m.REG_STATUS, target, 0xF)
    p.check_counters(["RX_PACKETS", "RX_DROPPED", "RX_ERRORS", "ICRC_ERRORS"])
    p.phase(PHASE_COUNTERS)
    return p


# ==============================================================
# Transmit-path windows
# ==============================================================

def request_beats(length):
    """Beats on mac_tx of an IPv4 SEND only of length bytes."""
    return m.beats(14 + 20 + 8 + 12 + length + 4)


def set_timeout(p, delay):
    p.apb_write(m.REG_TIMEOUT, (2 << 8) | delay)
    p.model.timeout = (2 << 8) | delay


def timer_before_sent(p, qpn, offset, tick, delay):
    """The silent peer lets the deadline send the chain again three times,
    which shows the period at which the sweep reads the QP's deadline. The
    fourth replay then waits behind tready while its deadline passes, and
    tready rises so that its last beat is taken offset cycles from the
    cycle at which a sixth replay would have been taken. Near the window a
    timer event already on its way meets the replay's sent event. Exactly
    four replays and four retries are allowed."""
    p.mark()
    p.setup(qpn, epsn=0x100, upsn=0x1000 + 0x10 * (offset + 32))
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    p.clear_counters()
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    psn = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 16)
    p.phase(PHASE_HOLD_REPLAYS, qpn, 3)
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.phase(PHASE_REPLAY_RELEASE, qpn, offset & FULL, request_beats(16))
    p.model.transmit(True)
    p.quiet()
    p.phase(PHASE_NO_REPLAY, qpn, 4, 4)
    p.apb_read(m.COUNTER_OFFSET["RETRIES"], 4)
    p.model.qps[qpn].upsn = m.psn_add(psn, 1)
    p.model.qps[qpn].chain = []
    p.read_qp(qpn, RETRY_FIELDS)


def sent_after_setup(p, qpn, release, tick, delay):
    """A long request of the old chain is held by tready at its last beat
    while the QP is set up again and a request of the new chain is handed.
    tready rises release cycles after the set-up flit is sent. The new
    request's first replay must follow its own last beat by one retry
    delay, not by more."""
    p.mark()
    p.setup(qpn, epsn=0x200, upsn=0x2000 + 0x10 * release)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    p.clear_counters()
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    old = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 1000)

    # Mode 3 holds the frame at its last beat
    p.set(SET_TREADY, 3)
    p.phase(PHASE_TX_HELD, 20, 20000)

    # The old packet is in the request list of the testbench, and the new
    # chain continues its PSNs so that the order checks still apply
    p.setup(qpn, epsn=0x200, upsn=m.psn_add(old, 1))
    p.hand(qpn, m.SEND_ONLY, 16)
    p.wait(release)
    p.set(SET_TREADY, 1)
    p.phase(PHASE_SENT, qpn, m.psn_add(old, 1), 20000)
    p.wait(late_deadline(tick, delay) + 200)
    p.phase(PHASE_RETRY_TIME, qpn, (delay - 1) * tick, delay * tick + 768 + 200)
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.quiet()
    p.model.qps[qpn].upsn = m.psn_add(old, 2)
    p.model.qps[qpn].chain = []
    p.read_qp(qpn, RETRY_FIELDS)


def read_end_hold(p, qpn, beats_left, hold):
    """READ of two responses, then a WRITE whose ACK is held. tready falls
    for hold cycles when the last response has beats_left beats to go after
    the offered one, so READ is lowered while that response is still on
    mac_tx. The ACK must leave after the response's last beat."""
    p.mark()
    p.setup(qpn, epsn=0x300 + 0x10 * beats_left, upsn=0x3000)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.request(qpn, m.WRITE_ONLY, 256, gap=3)
    p.wait_delivery(qpn, m.psn_add(p.fabric_psn[qpn], -1))
    p.op(OP_SET, SET_LAST_HOLD, beats_left | (hold << 8))
    p.set(SET_TREADY, 5)
    p.read_responses(qpn, read.frame(), 2048, wait=False)
    p.phase(PHASE_TX_DONE, 1, 20000)
    p.quiet()
    p.read_qp(qpn)


def read_end_hold_nak(p, qpn, beats_left, hold):
    """As read_end_hold, with a sequence error whose NAK replaces the held
    ACK."""
    p.mark()
    p.setup(qpn, epsn=0x400 + 0x10 * beats_left, upsn=0x4000)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    read = p.packet(qpn, m.READ_REQUEST, dma_length=2048)
    p.send(read.frame())
    p.request(qpn, m.WRITE_ONLY, 256, gap=3)
    p.request(qpn, m.SEND_ONLY, 16, psn=m.psn_add(p.fabric_psn[qpn], 2), gap=3)
    p.fabric_psn[qpn] = m.psn_add(p.fabric_psn[qpn], -3)
    p.wait_delivery(qpn, m.psn_add(p.fabric_psn[qpn], -1))
    p.op(OP_SET, SET_LAST_HOLD, beats_left | (hold << 8))
    p.set(SET_TREADY, 5)
    p.read_responses(qpn, read.frame(), 2048, wait=False)
    p.phase(PHASE_TX_DONE, 1, 20000)
    p.quiet()
    p.read_qp(qpn)


def send_dropped(p, frame, gap=0):
    """A response from the fabric that finds the requester places taken."""
    p.model.counters["RX_PACKETS"] += 1
    p.model.counters["RX_DROPPED"] += 1
    p.now += gap + m.beats(len(frame))
    p.lines += m.rx_lines(len(frame))
    p.op(OP_FRAME, len(frame), gap)
    p.words.extend(words_of(frame))


def fifth_ack(p, long_qpn, qpns, later_ack, tick, delay, kinds):
    """An ACK on long_qpn starts a walk of 32 packets, and five responses on
    qpns follow in consecutive slots. The first four wait, the fifth finds
    the four places taken and is dropped. Its requests are freed by a later
    ACK, or else sent again at the deadline."""
    p.mark()
    set_timeout(p, delay)
    for qpn in [long_qpn] + qpns:
        p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    p.clear_counters()
    first = {}
    for qpn in [long_qpn] + qpns:
        first[qpn] = p.block_psn[qpn]
    for i in range(32):
        p.hand(long_qpn, m.SEND_ONLY, 16)
    for qpn in qpns:
        for i in range(4):
            p.hand(qpn, m.SEND_ONLY, 16)
    for qpn in [long_qpn] + qpns:
        p.phase(PHASE_SENT, qpn, m.psn_add(p.block_psn[qpn], -1), 20000)
    p.phase(PHASE_RX_IDLE, 50)

    # ACK of the long chain, then one response a slot on the others
    p.send(peer_ack_frame(p, long_qpn, m.psn_add(p.block_psn[long_qpn], -1)))
    for index, qpn in enumerate(qpns):
        if kinds[index] == "ack":
            frame = peer_ack_frame(p, qpn, m.psn_add(p.block_psn[qpn], -1))
        else:
            frame = peer_ack_frame(p, qpn, m.psn_add(first[qpn], 2), 0x60)
        if index < 4:
            if kinds[index] == "nak":
                # The peer takes the replay from the NAK's PSN on
                p.set(SET_RESP_EPSN, qpn | (m.psn_add(first[qpn], 2) << 8))
                p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
            p.send(frame, gap=1)
        else:
            send_dropped(p, frame, gap=1)
    dropped = qpns[4]
    p.phase(PHASE_RX_IDLE, 200)
    p.apb_read(m.COUNTER_OFFSET["RX_DROPPED"], 1)

    if later_ack:
        p.send(peer_ack_frame(p, dropped, m.psn_add(p.block_psn[dropped], -1)))
        p.quiet()
        p.phase(PHASE_NO_REPLAY, dropped, 0)
    else:
        p.set(SET_RESP_MODE, dropped | (MODE_NORMAL << 8))
        p.wait(late_deadline(tick, delay) + 400)
        p.quiet()
        p.phase(PHASE_NO_REPLAY, dropped, 1, 1)
        p.model.qps[dropped].upsn = p.block_psn[dropped]
        p.model.qps[dropped].chain = []
    p.phase(PHASE_NO_REPLAY, long_qpn, 0)
    for index, qpn in enumerate(qpns[:4]):
        # The peer's book of a NAK's QP restarts at the NAK, so its replay
        # counts as a first send there
        p.phase(PHASE_NO_REPLAY, qpn, 0)
        if kinds[index] == "nak":
            p.model.qps[qpn].upsn = p.block_psn[qpn]
            p.model.qps[qpn].rtry = 0
            p.model.qps[qpn].chain = []

    # QPs whose ACKs the program sent stay silent, so that the peer's book
    # does not count their requests as unanswered
    p.check_counters(["RX_DROPPED"])
    for qpn in [long_qpn] + qpns:
        p.read_qp(qpn, RETRY_FIELDS | (((1 << 24) - 1) << 24))


def ack_and_cnp_held(p, ahead, marked, hold):
    """tready is low while requests arrive. With ahead, a request on another
    QP takes the transmit path first. Each CE-marked request then leaves its
    ACK and its CNP waiting together, and both must leave once tready
    rises."""
    p.mark()
    p.clear_counters()
    p.set(SET_TREADY, 0)
    for qpn in ahead:
        p.request(qpn, m.SEND_ONLY, 16, gap=4)
    for qpn in marked:
        p.request(qpn, m.SEND_ONLY, 16, ecn=3, gap=4)
    p.phase(PHASE_RX_IDLE, hold)
    p.set(SET_TREADY, 1)
    p.quiet()
    p.phase(PHASE_COUNTERS)


def run_tx_windows():
    p = Program("tx_windows", "transmit-path windows: sent and timer events, held ACKs, lost ACKs, CNPs")
    tick = 100
    p.start(timebase=(62 << 16) | tick, timeout=(2 << 8) | 31)
    setup_many(p, [11, 12, 13] + list(range(20, 26)) + list(range(30, 36)) + [40, 41, 42, 43])
    p.clear_counters()

    # Sent event of a freed chain against the new chain's deadline
    set_timeout(p, 4)
    for release in range(0, 160, 10):
        sent_after_setup(p, 11, release, tick, 4)

    # End of a READ's last response held on mac_tx
    for beats_left in range(0, 6):
        read_end_hold(p, 12, beats_left, 40)
    for beats_left in (0, 2):
        read_end_hold_nak(p, 13, beats_left, 40)

    # A fifth response finds the requester places taken
    p.apb_write(m.REG_TIMEBASE, (62 << 16) | 200)
    p.model.timebase = (62 << 16) | 200
    fifth_ack(p, 20, [21, 22, 23, 24, 25], True, 200, 31, ["ack"] * 5)
    fifth_ack(p, 30, [31, 32, 33, 34, 35], False, 200, 31, ["ack", "nak", "ack", "nak", "ack"])
    p.apb_write(m.REG_TIMEBASE, (62 << 16) | tick)
    p.model.timebase = (62 << 16) | tick

    # ACK and CNP together behind tready
    ack_and_cnp_held(p, [], [40], 200)
    ack_and_cnp_held(p, [41], [40], 200)
    ack_and_cnp_held(p, [41], [40, 42, 43], 200)
    p.check_counters(["RX_DROPPED"])

    # Timer event of a QP against its replay's sent event
    set_timeout(p, 2)
    for offset in range(-24, 3):
        timer_before_sent(p, 10, offset, tick, 2)
    return p


def run_deadlock():
    p = Program("deadlock", "adapters holding ACKs behind a READ, then page grants across resets")
    p.start(timebase=(62 << 16) | 100, timeout=(2 << 8) | 16)
    qpn = 110
    setup_many(p, [qpn])
    p.clear_counters()

    # The peer stands for a second adapter whose request pages are all in
    # use: it cannot answer the block's READ, so it holds every response on
    # the QP.
    p.mark()
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    read = p.packet(qpn, m.READ_REQUEST, dma_length=1024)
    p.send(read.frame())
    p.request(qpn, m.WRITE_ONLY, 256)

    # The block's READ, then long WRITEs until the request credits run out
    pages = p.hand(qpn, m.READ_REQUEST, 0, dma_length=1024)
    while pages + 5 <= m.POOL_REQUEST:
        pages += p.hand(qpn, m.WRITE_ONLY, 1024)
    p.hand(qpn, m.WRITE_ONLY, 1024)
    p.phase(PHASE_GRANT_WAIT, 0, 20000)

    # The read response goes on the response pages, past the waiting WRITE
    p.read_responses(qpn, read.frame(), 1024)
    p.phase(PHASE_READ_OUT, qpn, 1, 2000)
    p.phase(PHASE_GRANT_WAIT, 0, 100)

    # Release the peer, so that the run ends cleanly
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.quiet()
    p.phase(PHASE_POOLS, 20000)
    p.phase(PHASE_COUNTERS)

    # Page grants at full pools, across link and core resets
    default_timers(p)
    grant_cases(p)
    return p


def full_tables(p, writer, reader, reads=6):
    """The request credits are used up by 5-page WRITEs to a peer that
    holds its ACKs, while twelve 5-page READ responses pass through the
    10 response pages."""
    p.mark()
    p.set(SET_RESP_MODE, writer | (MODE_SILENT << 8))
    pages = 0
    while pages + 5 <= m.POOL_REQUEST:
        pages += p.hand(writer, m.WRITE_ONLY, 1024)
    p.hand(writer, m.WRITE_ONLY, 1024)
    p.phase(PHASE_GRANT_WAIT, 0, 20000)

    frames = []
    for i in range(reads):
        read = p.packet(reader, m.READ_REQUEST, dma_length=2048)
        p.send(read.frame(), gap=4)
        frames.append(read.frame())
    for frame in frames:
        p.read_responses(reader, frame, 2048)
    p.wait_read_out(reader, 20000)
    p.phase(PHASE_GRANT_WAIT, 0, 100)

    p.set(SET_RESP_MODE, writer | (MODE_NORMAL << 8))
    p.quiet()
    p.phase(PHASE_POOLS, 20000)


def link_reset_grants(p, writers, reader, probe_qpn):
    """rst_emu_n while page credits flow both ways. GRANTs in the block's
    FIFO are lost, and after the RESUME the credits must come back to
    exactly the pools."""
    p.mark()
    read = p.packet(reader, m.READ_REQUEST, dma_length=4096)
    p.send(read.frame())
    p.wait_delivery(reader, read.psn)
    responses = p.read_response_packets(reader, read.frame(), 4096)
    for i in range(24):
        p.hand(writers[i % len(writers)], m.WRITE_ONLY, 1024)
        if i % 6 == 5:
            p.hand_read_response(reader, responses.pop(0))
    p.phase(PHASE_LINK_RESET, 600, 40, probe_qpn)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)
    p.read_qp(probe_qpn)


def core_reset_grants(p, writers, fresh):
    """rst_core_n alone while the emulator has short packets queued. It
    keeps handing them on its old credits until it reads the ERROR notice,
    and the block takes and discards them. After the RESUME the credits come
    back to exactly the pools."""
    p.mark()
    p.set(SET_STALE_PACKETS, 1)
    for i in range(32):
        p.hand(writers[i % len(writers)], m.SEND_ONLY, 64)
    p.phase(PHASE_CORE_RESET, 300, 30)
    p.model.core_reset()
    p.lines = 0
    p.set(SET_STALE_PACKETS, 0)

    # Edge 260 is probed with a request to a QP not set up again
    p.request(writers[0], m.SEND_ONLY, 64, reset_probe=True)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)
    p.clear_counters()

    # The block grants afresh and the QPs work again once set up
    p.mark()
    setup_many(p, writers + [fresh], base_psn=0x40000)
    for i in range(12):
        p.hand(writers[i % len(writers)], m.WRITE_ONLY, 1024)
        p.request(fresh, m.SEND_ONLY, 64, gap=20)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)


def write_flits(p, qpn, length):
    """Flits of a WRITE only of length bytes from the emulator, END included."""
    packet = m.Packet(p.block_flow(qpn), m.WRITE_ONLY, remote_qpn(qpn), 0, bytes(length),
                      reth=(0, 0, length))
    return len(m.packet_flits(qpn, 0, m.WRITE_ONLY, packet.without_icrc()))


def cut_packet_grants(p, writer, reader, probe_qpn):
    """rst_emu_n cuts a packet from the emulator after the block has read
    its PACKET flit and every data flit sent, and its END never comes. The
    pages counted at the PACKET flit but never taken must be given back, so
    the credits return to exactly the pools. The emulator sends the packet
    again whole after the RESUME."""
    total = write_flits(p, writer, 1024)

    # Request class: PACKET flit alone, three pages of data, all but the END
    for sent in (1, 41, total - 1):
        p.mark()
        p.set(SET_CUT_FLITS, sent)
        p.hand(writer, m.WRITE_ONLY, 1024)
        p.phase(PHASE_LINK_CUT, 20000, 40, probe_qpn)
        p.quiet()
        p.phase(PHASE_POOLS, 20000)

    # Response class: a 5-page READ response cut after two pages of data
    p.mark()
    read = p.packet(reader, m.READ_REQUEST, dma_length=1024)
    p.send(read.frame())
    p.wait_delivery(reader, read.psn)
    p.set(SET_CUT_FLITS, 21)
    p.hand_read_response(reader, p.read_response_packets(reader, read.frame(), 1024)[0])
    p.phase(PHASE_LINK_CUT, 20000, 40, probe_qpn)
    p.wait_read_out(reader, 20000)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)
    p.read_qp(probe_qpn)


def joint_reset_grants(p, writer, spacing, merged):
    """rst_core_n alone while the emulator holds back a 1,024-byte WRITE
    after 10 flits, so the RESUME that answers the ERROR notice of code 3
    waits behind it. rst_core_n and rst_emu_n then fall together, the core
    is released after 30 ns and the link after 600 ns. The emulator spaces
    its RESUMEs by the given clk_emu cycles and covers the epochs that wait
    together by one RESUME or by one each."""
    p.mark()
    setup_many(p, [writer])
    p.set(SET_RESUME_MODE, (spacing << 8) | int(merged))
    p.set(SET_CUT_FLITS, 10)
    p.hand(writer, m.WRITE_ONLY, 1024)
    p.wait(500)
    p.phase(PHASE_CORE_RESET, 10, 30)
    p.model.core_reset()
    p.lines = 0
    p.request(writer, m.SEND_ONLY, 64, reset_probe=True)
    p.wait(2000)
    p.phase(PHASE_JOINT_RESET, 30, 600, 150)
    p.model.core_reset()
    p.lines = 0
    p.request(writer, m.SEND_ONLY, 64, reset_probe=True)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)
    p.set(SET_RESUME_MODE, 0)
    p.clear_counters()


def stale_epoch_grants(p, writer, receiver):
    """The emulator starts a new epoch while GRANTs of the old one wait in
    the block's FIFO behind a delivery, which the emulator's withheld credits
    stop. Those GRANTs must be dropped, and the credits come back to exactly
    the pools."""
    p.mark()
    setup_many(p, [writer, receiver], base_psn=0x40000)
    p.set(SET_CREDITS, 0)
    p.request(receiver, m.WRITE_ONLY, 1024)
    for i in range(4):
        p.hand(writer, m.WRITE_ONLY, 1024)
    p.wait(3000)
    p.phase(PHASE_EPOCH_STEP)
    p.wait(500)
    p.set(SET_CREDITS, 1)
    p.quiet()
    p.phase(PHASE_POOLS, 20000)
    p.phase(PHASE_GRANTS_DROPPED, 1)


def grant_cases(p):
    setup_many(p, [120, 121, 122, 123, 124, 125, 126, 127])
    p.clear_counters()
    p.phase(PHASE_POOLS, 20000)
    full_tables(p, 120, 121)
    link_reset_grants(p, [122, 123], 121, 150)
    cut_packet_grants(p, 127, 121, 150)
    core_reset_grants(p, [124, 125], 126)
    stale_epoch_grants(p, 128, 129)
    writer = 130
    for merged in (True, False):
        for spacing in (0, 8, 16):
            joint_reset_grants(p, writer, spacing, merged)
            writer += 1


# ==============================================================
# ACKED at a READ, latency on QP misses, short ticks
# ==============================================================

UPSN_FIELD = ((1 << 24) - 1) << 24

# Payloads of 0 to 63 bytes, giving frames of two, three and four beats
MISS_PROBE_LENGTHS = (0, 38, 6, 63, 1, 20, 4, 45, 2, 31)


def ack_at_read(p, qpn, after_read, acks):
    """Two SENDs, a READ of 100 bytes and after_read more SENDs go to a
    silent peer, which then ACKs the PSNs at the given offsets from the
    first SEND. An ACK at or past the READ frees the SENDs ahead of it and
    stops there, so its ACKED notice names the second SEND, and the chain
    goes again from the READ with RTRY advanced. A later ACK that frees
    nothing sends no notice."""
    p.mark()
    p.clear_counters()
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    first = p.block_psn[qpn]
    p.hand(qpn, m.SEND_ONLY, 64)
    p.hand(qpn, m.SEND_ONLY, 64)
    read = p.block_psn[qpn]
    p.hand(qpn, m.READ_REQUEST, 0, dma_length=100)
    for i in range(after_read):
        p.hand(qpn, m.SEND_ONLY, 64)
    p.phase(PHASE_SENT, qpn, m.psn_add(p.block_psn[qpn], -1), 20000)

    # A notice is owed from the ACK's last beat, and one not owed fails on arrival
    for offset in acks:
        p.send(peer_ack_frame(p, qpn, m.psn_add(first, offset)))
        p.phase(PHASE_RX_IDLE, 400)
        p.phase(PHASE_NOTICES, 400)
        p.read_qp(qpn, RETRY_FIELDS | UPSN_FIELD)
    replays = p.model.qps[qpn].rtry
    p.phase(PHASE_NO_REPLAY, qpn, replays, replays)

    # The peer answers from the READ on, at the next deadline
    p.set(SET_RESP_EPSN, qpn | (read << 8))
    p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.quiet()
    qp = p.model.qps[qpn]
    qp.upsn = p.block_psn[qpn]
    qp.rtry = 0
    qp.chain = []
    p.read_qp(qpn)


def acked_at_read(p):
    p.start(timebase=(62 << 16) | 100, timeout=(2 << 8) | 31)
    qpns = [150, 151, 152, 153, 154, 155]
    setup_many(p, qpns)
    for mode in (0, 1):
        if mode == 1:
            p.phase(PHASE_CLOCK_SWITCH, 1)
        ack_at_read(p, qpns[3 * mode], 1, [3, 3])
        ack_at_read(p, qpns[3 * mode + 1], 0, [2, 2])

        # The first ACK ends ahead of the READ and replays nothing
        ack_at_read(p, qpns[3 * mode + 2], 1, [1, 2])


def miss_probes(p, qpns, period_ns):
    """One SEND only a QP in turn, 300 to 1,000 ns apart. Every other QP of
    the list passes between two probes of one QP, so each probe misses
    the cache. The transmit side is idle and no COMPLETION is owed."""
    p.mark()
    for index, qpn in enumerate(qpns):
        spacing_ns = 300 + (index * 170) % 700
        p.wait(int(spacing_ns / period_ns))
        p.request(qpn, m.SEND_ONLY, MISS_PROBE_LENGTHS[index % len(MISS_PROBE_LENGTHS)], probe=True)
    p.quiet()


def ack_latency_miss(p):
    p.start()
    qpns = list(range(160, 200))
    for qpn in qpns:
        p.setup(qpn, epsn=0x1000 * qpn, upsn=0x800000 + 0x100 * qpn, ipv6=qpn % 4 == 3)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.wait(50)
    p.read_qp(qpns[-1])
    p.clear_counters()

    # COMPLETION flits wait until both modes are done
    for qpn in qpns:
        p.completions(qpn, False)
    for mode in (0, 1):
        if mode == 1:
            p.phase(PHASE_CLOCK_SWITCH, 1)
        miss_probes(p, qpns, 1.6 if mode else 1.0)
    for qpn in qpns:
        p.completions(qpn, True)
    p.quiet()
    p.check_counters(["RX_PACKETS", "RX_DROPPED"])
    p.phase(PHASE_COUNTERS)
    p.read_qp(qpns[0])
    p.read_qp(qpns[-1])


def write_timebase(p, data, strobe=0xF):
    p.apb_write(m.REG_TIMEBASE, data, strobe)
    p.apb_read(m.REG_TIMEBASE, p.model.write_timebase(data, strobe))


def short_tick_exhaustion(p, qpn, delay, period_ns):
    """A silent peer at a tick of 32 cycles. Each of six replays follows the
    previous send by at most one retry delay and one sweep, and the seventh
    deadline frees the chain with an ERROR notice."""
    tick = m.TIMEBASE_LEAST
    late = delay * tick + 768 + 200
    p.mark()
    p.clear_counters()
    set_timeout(p, delay)
    p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))
    p.hand(qpn, m.SEND_ONLY, 16)
    p.phase(PHASE_SENT, qpn, m.psn_add(p.block_psn[qpn], -1), 20000)
    p.op(OP_EXP_NOTICE, 0, *flit_words(m.error_flit(qpn, 1)))
    p.phase(PHASE_NOTICES, int(7 * late * period_ns / 5.0) + 100)
    p.phase(PHASE_RETRY_GAPS, qpn, (delay - 1) * tick, late)
    p.phase(PHASE_NO_REPLAY, qpn, 6, 6)
    p.model.retry_exhaust(qpn)
    p.phase(PHASE_COUNTERS)
    p.check_counters(["RETRY_FAILURES"])
    p.read_qp(qpn, m.RECORD_MASK_SPEC & ~(7 << 77) & ~UPSN_FIELD)

    # Tear-down frees the chain in any state, so every page is free at the end
    p.teardown(qpn)
    p.quiet()


def short_tick(p):
    p.start(timeout=(2 << 8) | 10)
    setup_many(p, [60, 61])
    p.mark()
    for data, strobe in ((0x00200020, 0xF), (0x00210021, 0xF), (0x00000000, 0xF), (0x03E80001, 0xF),
                         (0x00110011, 0xF), (0x04000271, 0xF), (0xFFFF001F, 0x3), (0x0001FFFF, 0xC),
                         (0x00000002, 0xF)):
        write_timebase(p, data, strobe)
    short_tick_exhaustion(p, 60, 10, 1.0)
    p.phase(PHASE_CLOCK_SWITCH, 1)
    short_tick_exhaustion(p, 61, 10, 1.6)


def run_walks_and_ticks():
    p = Program("walks_and_ticks", "ACK latency on QP misses, ACKED at an unanswered READ, short ticks")
    ack_latency_miss(p)
    p.phase(PHASE_CLOCK_SWITCH, 0)
    acked_at_read(p)
    p.phase(PHASE_CLOCK_SWITCH, 0)
    short_tick(p)
    return p


# ==============================================================
# Deadlines that expire while timer events are held
# ==============================================================

HELD_ACKED = [3, 11, 19]
HELD_RECEIVER = 255

# Every other QP is silent in one of nine rounds, so that each QP's own
# deadline is held back once. Rounds of 28 keep the peer's answers to the
# replays within the requester's waiting places.
HELD_SILENT = [qpn for qpn in range(256) if qpn not in HELD_ACKED + [HELD_RECEIVER]]
HELD_ROUNDS = [HELD_SILENT[start::9] for start in range(9)]

# Ticks from the expiry to the credits' return, more than the 32 ticks for
# which a deadline stored modulo 64 reads as passed
HELD_TICKS = 35

SWEEP_ROUND = 512

# Core cycles that each found deadline adds to the sweep round: the fill of
# its QP for the timer event, the event itself, the walk of a one-packet
# chain and the walk's done event, during which the next timer event waits
REPLAY_WALK = 16


def replay_bound(count):
    """Core cycles after the hold ends by which count one-packet chains
    whose deadlines have expired are all sent again: one sweep round,
    lengthened by each replay's walk, and the replays' beats on mac_tx in
    case they leave back to back."""
    return SWEEP_ROUND + count * (REPLAY_WALK + request_beats(8))


def deadlines_behind_notices(p, delay, tick, silent):
    """The emulator withholds its credits while deliveries to the receiver
    fill the link, and one SEND leaves on each silent QP and on three more.
    ACKs of the three leave their ACKED notices waiting for the link, and
    three waiting notices hold back every timer event of the block. The
    deadlines of the silent QPs expire during that hold, which lasts
    HELD_TICKS ticks more. Once the credits return and the notices have
    reached the emulator, every silent QP's chain must be sent again within
    replay_bound, and no replay may come before its deadline."""
    p.mark()
    p.apb_write(m.REG_TIMEOUT, (4 << 8) | delay)
    p.model.timeout = (4 << 8) | delay
    p.clear_counters()
    for qpn in silent + HELD_ACKED:
        p.set(SET_RESP_MODE, qpn | (MODE_SILENT << 8))

    # 25 deliveries of 12 flits stop in the block's FIFO. Pacing stays off
    # until the ACKs, which must arrive before the first deadline.
    p.set(SET_CREDITS, 0)
    p.pace = False
    for i in range(25):
        p.request(HELD_RECEIVER, m.SEND_ONLY, 100, gap=4)
    last_delivery = m.psn_add(p.fabric_psn[HELD_RECEIVER], -1)
    p.phase(PHASE_RX_IDLE, 600)

    # The requests wait behind tready, so that all of them leave within a tick
    p.set(SET_TREADY, 0)
    sent = {}
    for qpn in HELD_ACKED + silent:
        sent[qpn] = p.block_psn[qpn]
        p.hand(qpn, m.SEND_ONLY, 8)
    p.phase(PHASE_WAIT_CREDITS, 20000)
    p.set(SET_TREADY, 1)
    for qpn in HELD_ACKED + silent:
        p.phase(PHASE_SENT, qpn, sent[qpn], 20000)

    # Three ACKED notices wait, then the deadlines expire
    for qpn in HELD_ACKED:
        p.send(peer_ack_frame(p, qpn, sent[qpn]))
    p.pace = True
    p.phase(PHASE_RX_IDLE, 0)
    p.wait((delay + HELD_TICKS) * tick)

    # The hold ends when the notices are written to the link, before the
    # emulator reads the last of them, so the bound counts from that read
    p.set(SET_CREDITS, 1)
    p.phase(PHASE_NOTICES, 4000)
    bound = replay_bound(len(silent))
    p.wait(bound)

    # A block that acts on deadlines during the hold as well sends a chain
    # again at the expiry and then at most once a retry delay. Six ticks
    # cover the spread of the sends, the ACKs and the drain of the FIFO.
    late = (HELD_TICKS + 6) * tick + bound
    allowed = 1 + -(-late // tick) // (delay - 1)
    for qpn in silent:
        p.phase(PHASE_NO_REPLAY, qpn, allowed, 1)

    # The peer answers the next replay
    for qpn in silent:
        p.set(SET_RESP_MODE, qpn | (MODE_NORMAL << 8))
    p.wait_delivery(HELD_RECEIVER, last_delivery)
    p.quiet()

    # Every replay a retry delay or more after the send before it
    for qpn in silent:
        p.phase(PHASE_NO_REPLAY, qpn, allowed + 1, 2)
        p.phase(PHASE_RETRY_GAPS, qpn, (delay - 1) * tick, delay * tick + late)
        qp = p.model.qps[qpn]
        qp.upsn = m.psn_add(sent[qpn], 1)
        qp.rtry = 0
        qp.chain = []
    p.check_counters(["RX_PACKETS", "RX_DROPPED"])
    p.phase(PHASE_COUNTERS)
    p.phase(PHASE_POOLS, 20000)
    for qpn in (silent[0], silent[-1], HELD_ACKED[0], HELD_RECEIVER):
        p.read_qp(qpn)


def run_held_deadlines():
    p = Program("held_deadlines", "deadlines that expire while ACKED notices hold back timer events")
    tick = 100
    p.start(timebase=(tick << 16) | tick)
    setup_many(p, HELD_SILENT + HELD_ACKED + [HELD_RECEIVER])
    for number, silent in enumerate(HELD_ROUNDS):
        mode = number % 2
        if number > 0:
            p.phase(PHASE_CLOCK_SWITCH, mode)
        deadlines_behind_notices(p, 16 if mode else 20, tick, silent)
    return p


RUNS = {
    "workload": run_workload,
    "errors": run_errors,
    "ordering": run_ordering,
    "registers": run_registers,
    "reads": run_reads,
    "replay": run_replay,
    "ack_request": run_ack_request,
    "resets": run_resets,
    "clock_switch": run_clock_switch,
    "deadlock": run_deadlock,
    "tx_windows": run_tx_windows,
    "walks_and_ticks": run_walks_and_ticks,
    "held_deadlines": run_held_deadlines,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench programs into tests/cases/.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        program = RUNS[name]()
        program.write(os.path.join(args.out, name + ".hex"))
        print("%-10s %7d words" % (name, len(program.words)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
