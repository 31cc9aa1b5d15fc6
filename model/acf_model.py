# =============================================================================
# acf_model.py : transaction-level reference model of the bridge
# =============================================================================

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
WINDOW_NS = (1 << 22) - (1 << 12)
STEP_NS = 1024
FRAME_MAX_BYTES = 128
HEADER_BYTES = 24
PADDED_MAX_BYTES = 46
ACF_MAX_BYTES = FRAME_MAX_BYTES - HEADER_BYTES
EGRESS_DEPTH = 16
SLOTS = 128
RX_STREAMS = 64
TX_STREAMS = 32
TAG_MAX_SHARE = 8
INGRESS_WORDS = 32

ACF_FLEXRAY = 0
ACF_CAN = 1
ACF_LIN = 3
ACF_HEADER = {ACF_FLEXRAY: 16, ACF_CAN: 16, ACF_LIN: 12}

ID_VALUE = 0x17220A01
STALL_LIMIT_RESET = 0x00FFFF

COUNTER_NAMES = [
    "RX0_ACCEPTED", "RX1_ACCEPTED", "RX_HEADER_ERROR", "RX_LENGTH_ERROR",
    "RX_UNKNOWN_ID", "RX_WINDOW_ERROR", "RX_NO_SLOT", "RX_CUT",
    "RELEASED", "OVERDUE", "TIME_STEPS", "STEP_DISCARDS",
    "RX_BAD_MESSAGE", "TX_ACCEPTED", "TX_DROPPED", "TX0_FRAMES",
    "TX1_FRAMES", "TX_STALL_DISCARD", "TX_FLUSHED", "TX_TIMEOUTS",
]
COUNTER = {name: index for index, name in enumerate(COUNTER_NAMES)}

# -----------------------------------------------------------------------------
# Register addresses
# -----------------------------------------------------------------------------
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_HEAP_MAX_OP = 0x0008
REG_TX_STALL_LIMIT = 0x000C
REG_COUNTERS = 0x0040
REG_CHANNEL_DROPS = 0x0100
REG_RX_STREAMS = 0x1000
REG_TX_STREAMS = 0x2000
REG_CHANNEL_MAP = 0x3000

OKAY = 0
ERROR = 1


def counter_addr(name):
    return REG_COUNTERS + 4 * COUNTER[name]


def rx_addr(stream, field):
    return REG_RX_STREAMS + 16 * stream + 4 * field


def tx_addr(stream, field):
    return REG_TX_STREAMS + 16 * stream + 4 * field


def id_tag(stream_id):
    tag = 0
    for shift in (0, 12, 24, 36, 48, 60):
        tag ^= (stream_id >> shift) & 0xFFF
    return tag


def before(key_a, key_b):
    return (((key_a - key_b) % (1 << 24)) >> 23) & 1 == 1


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def length_fits(data):
    """Length check of a received frame. A frame of at most 46 bytes may carry
    Ethernet padding after its stream data."""
    if len(data) < HEADER_BYTES or len(data) > FRAME_MAX_BYTES:
        return False
    needed = HEADER_BYTES + int.from_bytes(data[20:22], "big")
    if len(data) == needed:
        return True
    return needed < len(data) <= PADDED_MAX_BYTES


def words_of(data):
    padded = bytes(data) + bytes((-len(data)) % 8)
    return [int.from_bytes(padded[k:k + 8], "little") for k in range(0, len(padded), 8)]


def last_keep(nbytes):
    rest = nbytes % 8
    return 0xFF if rest == 0 else (1 << rest) - 1


# -----------------------------------------------------------------------------
# ACF messages
# -----------------------------------------------------------------------------
class AcfMessage:
    """One ACF message as carried in a TSCF frame."""

    def __init__(self, kind, bus, payload, flags=0, ident=0, timestamp=0,
                 mtv=1, pad=None, length=None):
        self.kind = kind
        self.bus = bus
        self.payload = bytes(payload)
        self.flags = flags
        self.ident = ident
        self.timestamp = timestamp
        self.mtv = mtv
        header = ACF_HEADER.get(kind, 16)
        self.pad = (-len(self.payload)) % 4 if pad is None else pad
        self.length = (header + len(self.payload) + self.pad) // 4 if length is None else length

    def header_bytes(self):
        byte0 = (self.kind << 1) | ((self.length >> 8) & 1)
        byte1 = self.length & 0xFF
        if self.kind == ACF_CAN:
            byte2 = (self.pad << 6) | (self.mtv << 5) | (self.flags & 0x1F)
            byte3 = self.bus & 0xFF
        else:
            byte2 = (self.pad << 6) | (self.mtv << 5) | (self.bus & 0x1F)
            byte3 = self.flags & 0xFF
        return bytes([byte0, byte1, byte2, byte3])

    def to_bytes(self):
        """Bytes as they stand in the frame, cut or padded to the length."""
        header = ACF_HEADER.get(self.kind, 16)
        body = self.header_bytes() + self.timestamp.to_bytes(8, "big")
        if header == 16:
            body += self.ident.to_bytes(4, "big")
        body += self.payload + bytes(self.pad)
        size = 4 * self.length
        return (body + bytes(max(0, size - len(body))))[:size]


def hub_words(acf):
    """Hub message words (data, keep) for a well-formed ACF message."""
    header = ACF_HEADER[acf.kind]
    descriptor = acf.header_bytes()
    descriptor += acf.ident.to_bytes(4, "big") if header == 16 else bytes(4)
    words = [(int.from_bytes(descriptor, "little"), 0xFF)]
    payload = acf.payload
    for start in range(0, len(payload), 8):
        chunk = payload[start:start + 8]
        keep = 0xFF if len(chunk) == 8 else (1 << len(chunk)) - 1
        words.append((int.from_bytes(chunk + bytes(8 - len(chunk)), "little"), keep))
    return words


def acf_from_hub(words):
    """ACF message that the transmit path builds, capture time left at zero."""
    descriptor = words[0][0].to_bytes(8, "little")
    kind = descriptor[0] >> 1
    length = ((descriptor[0] & 1) << 8) | descriptor[1]
    pad = descriptor[2] >> 6
    header = ACF_HEADER[kind]
    payload = b"".join(word.to_bytes(8, "little") for word, _ in words[1:])
    payload = payload[:4 * length - header - pad]
    head = bytearray(descriptor[0:4])
    head[2] |= 0x20
    acf = bytes(head) + bytes(8)
    if header == 16:
        acf += descriptor[4:8]
    return acf + payload + bytes(pad)


# -----------------------------------------------------------------------------
# TSCF frames
# -----------------------------------------------------------------------------
def tscf_frame(stream_id, sequence, timestamp, acf_data, subtype=0x05,
               flags=0x81, data_length=None):
    length = len(acf_data) if data_length is None else data_length
    header = bytes([subtype, flags, sequence & 0xFF, 0])
    header += stream_id.to_bytes(8, "big")
    header += (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    header += bytes(4) + length.to_bytes(2, "big") + bytes(2)
    return header + bytes(acf_data)


class HubMessage:
    """A message from the hub on msg_in, with the words the hub sends."""

    def __init__(self, channel, words, index):
        self.channel = channel
        self.words = words
        self.index = index


class QueuedFrame:
    def __init__(self, tag, port, data, time, arrival):
        self.tag = tag
        self.port = port
        self.data = data
        self.time = time
        self.arrival = arrival
        self.key = time & 0xFFFFFF


class EgressMessage:
    def __init__(self, channel, words, tag, first):
        self.channel = channel
        self.words = words
        self.tag = tag
        self.first = first


class TxFrame:
    def __init__(self, stream, sequence, port, data, messages, offsets,
                 transit, timeout, by_timeout):
        self.stream = stream
        self.sequence = sequence
        self.port = port
        self.data = data
        self.messages = messages
        self.offsets = offsets
        self.transit = transit
        self.timeout = timeout
        self.by_timeout = by_timeout


# -----------------------------------------------------------------------------
# Bridge model
# -----------------------------------------------------------------------------
class Bridge:
    def __init__(self, channels=8):
        self.channels = channels
        self.rx_id = [0] * RX_STREAMS
        self.tx_id = [0] * TX_STREAMS
        self.reset_core()

    # Reset ---------------------------------------------------------------
    def reset_core(self):
        self.counters = [0] * len(COUNTER_NAMES)
        self.drops = [0] * self.channels
        self.rx_enabled = [False] * RX_STREAMS
        self.rx_seq = [[False, 0, 0] for _ in range(RX_STREAMS)]
        self.tx_transit = [0] * TX_STREAMS
        self.tx_ctrl = [0] * TX_STREAMS
        self.tx_sequence = [0] * TX_STREAMS
        self.tx_open = [None] * TX_STREAMS
        self.channel_map = [0] * self.channels
        self.stall_limit = STALL_LIMIT_RESET
        self.queue = []
        self.heap_used = False
        self.occupancy = [0] * self.channels
        self.held = [False] * self.channels
        self.egress = []
        self.tx_frames = []

    def count(self, name, amount=1):
        index = COUNTER[name]
        self.counters[index] = min(0xFFFF, self.counters[index] + amount)

    # Registers -------------------------------------------------------------
    def tag_users(self, tag, skip=None):
        return sum(1 for n in range(RX_STREAMS)
                   if self.rx_enabled[n] and n != skip and id_tag(self.rx_id[n]) == tag)

    def ahb_write(self, addr, data):
        if addr % 4 != 0:
            return ERROR
        if addr == REG_TX_STALL_LIMIT:
            self.stall_limit = data & 0xFFFFFF
            return OKAY
        if addr in (REG_ID, REG_STATUS, REG_HEAP_MAX_OP):
            return OKAY
        if REG_COUNTERS <= addr < REG_COUNTERS + 4 * len(COUNTER_NAMES):
            return OKAY
        if REG_CHANNEL_DROPS <= addr < REG_CHANNEL_DROPS + 4 * self.channels:
            return OKAY
        if REG_RX_STREAMS <= addr < REG_RX_STREAMS + 16 * RX_STREAMS:
            return self.rx_write((addr - REG_RX_STREAMS) // 16, (addr % 16) // 4, data)
        if REG_TX_STREAMS <= addr < REG_TX_STREAMS + 16 * TX_STREAMS:
            return self.tx_write((addr - REG_TX_STREAMS) // 16, (addr % 16) // 4, data)
        if REG_CHANNEL_MAP <= addr < REG_CHANNEL_MAP + 4 * self.channels:
            self.channel_map[(addr - REG_CHANNEL_MAP) // 4] = data & 0x8000001F
            return OKAY
        return ERROR

    def rx_write(self, stream, field, data):
        if field in (0, 1):
            if self.rx_enabled[stream]:
                return ERROR
            if field == 0:
                self.rx_id[stream] = (self.rx_id[stream] & ~0xFFFFFFFF) | data
            else:
                self.rx_id[stream] = (self.rx_id[stream] & 0xFFFFFFFF) | (data << 32)
            return OKAY
        if field == 2:
            enable = bool(data & 1)
            if enable and not self.rx_enabled[stream]:
                if self.tag_users(id_tag(self.rx_id[stream])) >= TAG_MAX_SHARE:
                    return ERROR
                self.rx_seq[stream] = [False, 0, 0]
            self.rx_enabled[stream] = enable
            return OKAY
        return OKAY

    def tx_write(self, stream, field, data):
        enabled = bool(self.tx_ctrl[stream] >> 31)
        if field in (0, 1):
            if enabled:
                return ERROR
            if field == 0:
                self.tx_id[stream] = (self.tx_id[stream] & ~0xFFFFFFFF) | data
            else:
                self.tx_id[stream] = (self.tx_id[stream] & 0xFFFFFFFF) | (data << 32)
            return OKAY
        if field == 2:
            if enabled:
                return ERROR
            self.tx_transit[stream] = data
            return OKAY
        value = data & 0x81FFFFFF
        if enabled and (value & 0x01FFFFFF) != (self.tx_ctrl[stream] & 0x01FFFFFF):
            return ERROR
        if (value >> 31) and not enabled:
            self.tx_sequence[stream] = 0
        if enabled and not (value >> 31):
            self.close(stream, False)
        self.tx_ctrl[stream] = value
        return OKAY

    def ahb_read(self, addr):
        """Expected read data, or None where the value is not fixed."""
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_TX_STALL_LIMIT:
            return self.stall_limit
        if addr == REG_HEAP_MAX_OP:
            return None if self.heap_used else 0
        if REG_COUNTERS <= addr < REG_COUNTERS + 4 * len(COUNTER_NAMES):
            return self.counters[(addr - REG_COUNTERS) // 4]
        if REG_CHANNEL_DROPS <= addr < REG_CHANNEL_DROPS + 4 * self.channels:
            return self.drops[(addr - REG_CHANNEL_DROPS) // 4]
        if REG_RX_STREAMS <= addr < REG_RX_STREAMS + 16 * RX_STREAMS:
            stream = (addr - REG_RX_STREAMS) // 16
            field = (addr % 16) // 4
            if field == 0:
                return self.rx_id[stream] & 0xFFFFFFFF
            if field == 1:
                return self.rx_id[stream] >> 32
            if field == 2:
                return int(self.rx_enabled[stream])
            seen, expected, gaps = self.rx_seq[stream]
            return (int(seen) << 24) | (gaps << 8) | expected
        if REG_TX_STREAMS <= addr < REG_TX_STREAMS + 16 * TX_STREAMS:
            stream = (addr - REG_TX_STREAMS) // 16
            field = (addr % 16) // 4
            return [self.tx_id[stream] & 0xFFFFFFFF, self.tx_id[stream] >> 32,
                    self.tx_transit[stream], self.tx_ctrl[stream]][field]
        if REG_CHANNEL_MAP <= addr < REG_CHANNEL_MAP + 4 * self.channels:
            return self.channel_map[(addr - REG_CHANNEL_MAP) // 4]
        return None

    # Receive ---------------------------------------------------------------
    def rx_frame(self, port, data, now, tag, full_words=True):
        """Frame checks of the receive path. Returns the counter it moved.
        full_words is False when a word before the last had tkeep other
        than 0xFF."""
        if data[0] != 0x05 or (data[1] & 0xF1) != 0x81:
            self.count("RX_HEADER_ERROR")
            return "RX_HEADER_ERROR"
        if not full_words or not length_fits(data):
            self.count("RX_LENGTH_ERROR")
            return "RX_LENGTH_ERROR"
        stream_id = int.from_bytes(data[4:12], "big")
        stream = next((n for n in range(RX_STREAMS)
                       if self.rx_enabled[n] and self.rx_id[n] == stream_id), None)
        if stream is None:
            self.count("RX_UNKNOWN_ID")
            return "RX_UNKNOWN_ID"
        state = self.rx_seq[stream]
        sequence = data[2]
        if state[0] and sequence != state[1]:
            state[2] = min(0xFFFF, state[2] + 1)
        state[0] = True
        state[1] = (sequence + 1) & 0xFF
        time = int.from_bytes(data[12:16], "big")
        if abs(signed32(time - now)) > WINDOW_NS:
            self.count("RX_WINDOW_ERROR")
            return "RX_WINDOW_ERROR"
        if len(self.queue) >= SLOTS:
            self.count("RX_NO_SLOT")
            return "RX_NO_SLOT"
        self.count("RX0_ACCEPTED" if port == 0 else "RX1_ACCEPTED")
        full_time = (now & ~0xFFFFFFFF) + time
        if full_time < now - (1 << 31):
            full_time += 1 << 32
        elif full_time > now + (1 << 31):
            full_time -= 1 << 32
        self.queue.append(QueuedFrame(tag, port, bytes(data), full_time, now))
        self.heap_used = True
        return "ACCEPTED"

    def front(self):
        best = None
        for frame in self.queue:
            if best is None or before(frame.key, best.key):
                best = frame
        return best

    def release(self, now):
        """Pops every frame due at now in key order. Returns the released
        frames. The release engine is taken to pop each frame when it
        becomes due or when it is queued, whichever is later, so lateness is
        measured then and not at now."""
        released = []
        while self.queue:
            frame = self.front()
            if ((now - frame.key) % (1 << 24)) >> 23:
                break
            self.queue.remove(frame)
            lateness = (max(frame.time, frame.arrival) - frame.key) % (1 << 24)
            if lateness > WINDOW_NS:
                self.count("OVERDUE")
                continue
            self.count("RELEASED")
            self.unpack(frame)
            released.append(frame)
        return released

    def step(self):
        self.count("TIME_STEPS")
        self.count("STEP_DISCARDS", len(self.queue))
        self.queue = []
        for stream in range(TX_STREAMS):
            self.close(stream, False, by_step=True)

    def unpack(self, frame):
        data = frame.data
        end = HEADER_BYTES + int.from_bytes(data[20:22], "big")
        offset = HEADER_BYTES
        first = True
        while offset < end:
            kind = data[offset] >> 1
            length = ((data[offset] & 1) << 8) | data[offset + 1]
            if length == 0 or offset + 4 * length > end:
                self.count("RX_BAD_MESSAGE")
                return
            size = 4 * length
            header = ACF_HEADER.get(kind)
            pad = data[offset + 2] >> 6
            if kind == ACF_CAN:
                bus = data[offset + 3] & 0x1F
            else:
                bus = data[offset + 2] & 0x1F
            if header is None or bus >= self.channels or size - header - pad < 0:
                self.count("RX_BAD_MESSAGE")
                offset += size
                continue
            payload_bytes = size - header - pad
            raw = data[offset:offset + size]
            descriptor = raw[0:4] + (raw[12:16] if header == 16 else bytes(4))
            words = [(int.from_bytes(descriptor, "little"), 0xFF)]
            payload = raw[header:header + payload_bytes]
            for start in range(0, len(payload), 8):
                chunk = payload[start:start + 8]
                keep = 0xFF if len(chunk) == 8 else (1 << len(chunk)) - 1
                words.append((int.from_bytes(chunk + bytes(8 - len(chunk)), "little"), keep))
            if self.occupancy[bus] + len(words) <= EGRESS_DEPTH:
                if self.held[bus]:
                    self.occupancy[bus] += len(words)
                self.egress.append(EgressMessage(bus, words, frame.tag, first))
            else:
                self.drops[bus] = min(0xFFFF, self.drops[bus] + 1)
            first = False
            offset += size

    def hold(self, channel, held):
        self.held[channel] = held
        if not held:
            self.occupancy[channel] = 0

    # Transmit --------------------------------------------------------------
    def hub_message(self, message):
        """Transmit path of one hub message. Returns True if accepted."""
        channel = message.channel
        entry = self.channel_map[channel] if channel < self.channels else 0
        stream = entry & 0x1F
        descriptor = message.words[0][0].to_bytes(8, "little")
        kind = descriptor[0] >> 1
        length = ((descriptor[0] & 1) << 8) | descriptor[1]
        pad = descriptor[2] >> 6
        header = ACF_HEADER.get(kind)
        valid = bool(entry >> 31) and bool(self.tx_ctrl[stream] >> 31) and header is not None
        if valid:
            size = 4 * length
            payload_bytes = size - header - pad
            valid = header <= size <= ACF_MAX_BYTES and payload_bytes >= 0 \
                and len(message.words) - 1 == (payload_bytes + 7) // 8
        if not valid:
            self.count("TX_DROPPED")
            return False
        self.count("TX_ACCEPTED")
        acf = acf_from_hub(message.words)
        current = self.tx_open[stream]
        if current is not None and current["fill"] + size > ACF_MAX_BYTES:
            self.close(stream, False)
            current = None
        if current is None:
            current = {"data": b"", "fill": 0, "messages": [], "offsets": []}
            self.tx_open[stream] = current
        current["offsets"].append(HEADER_BYTES + current["fill"])
        current["messages"].append(message.index)
        current["data"] += acf
        current["fill"] += size
        if current["fill"] == ACF_MAX_BYTES:
            self.close(stream, False)
        return True

    def close(self, stream, by_timeout, by_step=False):
        """A close by a time step counts as a timeout, but the frame is not
        held to its deadline, which a step back leaves in the future."""
        current = self.tx_open[stream]
        if current is None:
            return None
        self.tx_open[stream] = None
        ctrl = self.tx_ctrl[stream]
        port = (ctrl >> 24) & 1
        sequence = self.tx_sequence[stream]
        self.tx_sequence[stream] = (sequence + 1) & 0xFF
        data = tscf_frame(self.tx_id[stream], sequence, 0, current["data"])
        frame = TxFrame(stream, sequence, port, data, current["messages"],
                        current["offsets"], self.tx_transit[stream],
                        ctrl & 0xFFFFFF, by_timeout)
        self.count("TX0_FRAMES" if port == 0 else "TX1_FRAMES")
        if by_timeout or by_step:
            self.count("TX_TIMEOUTS")
        self.tx_frames.append(frame)
        return frame

    def timeout_all(self):
        """Closes every open frame by timeout, in stream order."""
        return [self.close(stream, True) for stream in range(TX_STREAMS)
                if self.tx_open[stream] is not None]

    def status_queued(self):
        return len(self.queue)
