FRAME_SLOTS = 9720
CONTEXTS = 512
FIFO_BEATS = 896

COUNTER_NAMES = (
    "WORDS_DISCARDED",
    "GRANTS_MISSED",
    "GRANTS_REJECTED",
    "HEC_CORRECTED",
    "HEC_UNCORRECTABLE",
    "FRAMES_SENT",
    "FRAMES_DROPPED",
    "FRAMES_CUT",
    "WORDS_OVERFLOW",
    "FRAG_ERRORS",
)
COUNTER_BASE = 0x0040

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_MAX_SDU = 0x000C
REG_KEY_DATA = 0x0010
REG_KEY_WRITE = 0x0020
REG_ONU_TABLE = 0x1000
ID_VALUE = 0x55BD0A01
MAX_SDU_RESET = 9216
REG_SDU_TIMEOUT = 0x0024
SDU_TIMEOUT_RESET = 16

USER_KEY_ERROR = 1 << 11
USER_OWNER_ERROR = 1 << 12
USER_ORDER_ERROR = 1 << 13
USER_LENGTH_ERROR = 1 << 14
USER_TRUNCATED = 1 << 15


# aes-128

def _gf_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a = ((a << 1) ^ (0x11B if a & 0x80 else 0)) & 0xFF
        b >>= 1
    return result


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_mul(a, b) == 1:
                inverse[a] = b
                break
    box = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        box.append(y ^ 0x63)
    return box


SBOX = _make_sbox()


def aes_expand(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _gf_mul(rcon, 2)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


_EXPANDED = {}
_BLOCKS = {}


def aes_encrypt(key, block):
    key = bytes(key)
    if key not in _EXPANDED:
        _EXPANDED[key] = aes_expand(key)
    round_keys = _EXPANDED[key]
    state = [block[i] ^ round_keys[0][i] for i in range(16)]
    for rnd in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if rnd != 10:
            mixed = []
            for col in range(4):
                a = state[4 * col:4 * col + 4]
                mixed += [
                    _gf_mul(a[0], 2) ^ _gf_mul(a[1], 3) ^ a[2] ^ a[3],
                    a[0] ^ _gf_mul(a[1], 2) ^ _gf_mul(a[2], 3) ^ a[3],
                    a[0] ^ a[1] ^ _gf_mul(a[2], 2) ^ _gf_mul(a[3], 3),
                    _gf_mul(a[0], 3) ^ a[1] ^ a[2] ^ _gf_mul(a[3], 2),
                ]
            state = mixed
        state = [state[i] ^ round_keys[rnd][i] for i in range(16)]
    return bytes(state)


def counter_block(sfc, start_time, block):
    value = ((sfc & ((1 << 51) - 1)) << 77) | ((start_time & 0xFFFF) << 61) | (block & 0xFFFF)
    return value.to_bytes(16, "big")


def keystream_word(key, sfc, start_time, offset):
    name = (bytes(key), sfc, start_time, offset // 4)
    if name not in _BLOCKS:
        _BLOCKS[name] = aes_encrypt(key, counter_block(sfc, start_time, offset // 4))
    out = _BLOCKS[name]
    m = offset % 4
    return int.from_bytes(out[4 * m:4 * m + 4], "big")


# hec, bch(63,12) over h[63:1] plus even parity in h[0]

HEC_POLY = (1 << 12) | (1 << 10) | (1 << 8) | (1 << 5) | (1 << 4) | (1 << 3) | 1


def _remainder(poly):
    for i in range(62, 11, -1):
        if (poly >> i) & 1:
            poly ^= HEC_POLY << (i - 12)
    return poly & 0xFFF


SYNDROME_BIT = {}
for _bit in range(1, 64):
    SYNDROME_BIT[_remainder(1 << (_bit - 1))] = _bit
assert len(SYNDROME_BIT) == 63


def _parity(value):
    return bin(value).count("1") & 1


def hec_encode(header):
    header &= ~0x1FFF & ((1 << 64) - 1)
    check = _remainder(header >> 1)
    header |= check << 1
    return header | _parity(header)


def hec_check(header):
    """Return ('good' | 'corrected' | 'bad', header after correction)."""
    syndrome = _remainder(header >> 1)
    odd = _parity(header)
    if not odd and syndrome == 0:
        return "good", header
    if odd and syndrome == 0:
        return "corrected", header ^ 1
    if odd and syndrome in SYNDROME_BIT:
        return "corrected", header ^ (1 << SYNDROME_BIT[syndrome])
    return "bad", header


def make_header(pli, key_index, port, seq=0, last=1, options=0):
    header = (pli & 0x3FFF) << 50
    header |= (key_index & 3) << 48
    header |= (port & 0xFFFF) << 32
    header |= ((options & ~0xF) & 0x3FFFF) << 14
    header |= (seq & 0xF) << 14
    header |= (last & 1) << 13
    return hec_encode(header)


def make_grant(start_time, size, dbru=0, ploam=0, alloc_id=0x100, fwi=0, profile=0):
    grant = (alloc_id & 0x3FFF) << 50
    grant |= (dbru & 1) << 49
    grant |= (ploam & 1) << 48
    grant |= (start_time & 0xFFFF) << 32
    grant |= (size & 0xFFFF) << 16
    grant |= (fwi & 1) << 15
    grant |= (profile & 3) << 13
    return hec_encode(grant)


def header_fields(header):
    return {
        "pli": (header >> 50) & 0x3FFF,
        "key": (header >> 48) & 3,
        "port": (header >> 32) & 0xFFFF,
        "seq": (header >> 14) & 0xF,
        "last": (header >> 13) & 1,
    }


# scenario records

class Grant:
    def __init__(self, data, onu):
        self.data = data
        self.onu = onu


class BWmap:
    """One BWmap; offer is the stream cycle from which the testbench offers it."""

    def __init__(self, sfc, grants, offer=0, deadline=0):
        self.sfc = sfc
        self.grants = grants
        self.offer = offer
        self.deadline = deadline


class Cycle:
    __slots__ = ("slot", "valid", "time", "sfc", "data", "burst")

    def __init__(self, slot, valid, time, sfc, data, burst):
        self.slot = slot
        self.valid = valid
        self.time = time
        self.sfc = sfc
        self.data = data
        self.burst = burst


class Beat:
    __slots__ = ("data", "keep", "last", "user", "word_cycle", "kind")

    def __init__(self, data, keep, last, user):
        self.data = data
        self.keep = keep
        self.last = last
        self.user = user
        self.word_cycle = None
        self.kind = 0


class Packet:
    def __init__(self, port, beats, complete, allocation):
        self.port = port
        self.beats = beats
        self.complete = complete
        self.allocation = allocation


class Allocation:
    def __init__(self, grant, window_sfc, cycle, lag=0):
        self.grant = grant
        self.window_sfc = window_sfc
        self.cycle = cycle
        self.lag = lag
        self.skipped = False
        self.words = {}
        self.reach = -1
        self.burst = False


class StoredGrant:
    def __init__(self, start, size, onu, dbru, ploam, opening):
        self.start = start
        self.size = size
        self.onu = onu
        self.dbru = dbru
        self.ploam = ploam
        self.opening = opening


class Window:
    def __init__(self, sfc, grants):
        self.sfc = sfc
        self.grants = grants
        self.finish_cycle = None
        self.free_cycle = None
        self.first_cycle = None
        self.first_action = None


# the block

class Model:
    def __init__(self):
        self.onu_table = {}
        self.keys = {}
        self.reset()

    def reset(self):
        self.contexts = [None] * CONTEXTS
        self.max_sdu = MAX_SDU_RESET
        self.sdu_timeout = SDU_TIMEOUT_RESET
        self.tolerance = 0
        self.tolerance_writes = []
        self.clear_counters()

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def set_key(self, onu, slot, key):
        self.keys[(onu, slot)] = bytes(key)

    # grant intake

    def intake(self, bwmap):
        stored = []
        previous_end = None
        for grant in bwmap.grants:
            status, data = hec_check(grant.data)
            if status == "bad":
                self.count("GRANTS_REJECTED")
                continue
            enable, delay = self.onu_table.get(grant.onu, (0, 0))
            start = (data >> 32) & 0xFFFF
            size = (data >> 16) & 0xFFFF
            opening = start + delay
            if not enable or size == 0:
                self.count("GRANTS_REJECTED")
                continue
            if previous_end is not None and opening < previous_end:
                self.count("GRANTS_REJECTED")
                continue
            if len(stored) == 256:
                self.count("GRANTS_REJECTED")
                continue
            entry = StoredGrant(start, size, grant.onu, (data >> 49) & 1, (data >> 48) & 1, opening)
            entry.tag = getattr(grant, "tag", None)
            stored.append(entry)
            previous_end = opening + size
        return Window(bwmap.sfc, stored)

    # tracker, one step per clk cycle
    # tolerance_writes holds (cycle, value) pairs of CTRL.late_tolerance for the next run

    def track(self, cycles, bwmaps, key_events=(), stop=None):
        windows = [self.intake(bwmap) for bwmap in bwmaps]
        self.discarded = []
        allocations = []
        current = None
        active = False
        writes = sorted(self.tolerance_writes)
        self.tolerance_writes = []
        walked = 0
        head = 0
        held = []
        for index, cycle in enumerate(cycles):
            if stop is not None and index >= stop:
                break
            while writes and writes[0][0] <= index:
                self.tolerance = writes.pop(0)[1] & 3
            follow_lag = current.lag if active else 0
            reach = follow_lag if active else self.tolerance
            distance = None
            while walked < len(windows):
                window = windows[walked]
                distance = (cycle.sfc - window.sfc) & 0xFF
                if head >= len(window.grants):
                    window.finish_cycle = index
                    held.append(window)
                    walked += 1
                    head = 0
                    continue
                if 2 <= distance <= 127:
                    self.count("GRANTS_MISSED", len(window.grants) - head)
                    window.finish_cycle = index
                    held.append(window)
                    walked += 1
                    head = 0
                    continue
                break
            opened = False
            skipped = False
            if walked < len(windows) and distance is not None and distance <= 1:
                window = windows[walked]
                if window.first_cycle is None:
                    window.first_cycle = index
                word_time = cycle.time + FRAME_SLOTS * distance
                grant = window.grants[head]
                lag = word_time - grant.opening
                if cycle.burst:
                    opens = 0 <= lag <= reach
                else:
                    opens = lag == follow_lag
                acted = True
                if cycle.valid and opens:
                    current = Allocation(grant, window.sfc, index, lag)
                    current.window = window
                    allocations.append(current)
                    head += 1
                    opened = True
                elif lag >= reach:
                    self.count("GRANTS_MISSED")
                    head += 1
                    if active and lag == reach and reach:
                        # a grant whose first word is lost inside a late burst keeps its span
                        current = Allocation(grant, window.sfc, index, lag)
                        current.window = window
                        current.skipped = True
                        skipped = True
                else:
                    acted = False
                if acted and window.first_action is None:
                    window.first_action = index
            within = False
            if current is not None:
                own = (cycle.sfc - current.window_sfc) & 0xFF
                if own <= 1:
                    word_time = cycle.time + FRAME_SLOTS * own
                    offset = word_time - current.grant.opening - current.lag
                    within = offset < current.grant.size
            active = opened or skipped or (active and within)

            # a finished window stays claimed while its allocation is open
            for finished in held:
                if not (active and current.window is finished):
                    finished.free_cycle = index
            held = [finished for finished in held if finished.free_cycle is None]
            if active and cycle.slot and not current.skipped:
                current.reach = offset
            if not cycle.valid:
                continue
            if opened:
                current.words[0] = (index, cycle.data)
                current.burst = cycle.burst
                continue
            if within and offset >= 0 and not current.skipped:
                current.words[offset] = (index, cycle.data)
                continue
            self.count("WORDS_DISCARDED")
            self.discarded.append((index, cycle.time))
        return windows, allocations

    # xgem parsing, decryption, fragments, packing

    def key_at(self, onu, slot, cycle, key_events):
        key = self.keys.get((onu, slot), bytes(16))
        for when, event_onu, event_slot, event_key in key_events:
            if event_onu == onu and event_slot == slot and when <= cycle:
                key = bytes(event_key)
        return key

    def fragment_check(self, port, onu, seq, last, pli, sfc):
        sfc &= 0xFFFFFFFF
        context = self.contexts[port]
        if context is not None and ((sfc - context["sfc"]) & 0xFFFFFFFF) > self.sdu_timeout:
            context = None
        if context is not None and seq != 0 and context["owner"] != onu:
            return USER_OWNER_ERROR
        expected = 0 if context is None else context["next"]
        if seq != expected:
            if seq == 0 and not last:
                self.contexts[port] = {"owner": onu, "next": 1, "length": pli, "sfc": sfc}
            else:
                self.contexts[port] = None
            return USER_ORDER_ERROR
        length = 0 if (context is None or seq == 0) else context["length"]
        if length + pli > self.max_sdu:
            self.contexts[port] = None
            return USER_LENGTH_ERROR
        if last:
            self.contexts[port] = None
        else:
            first = sfc if context is None or seq == 0 else context["sfc"]
            following = 1 if seq == 15 else seq + 1
            self.contexts[port] = {"owner": onu, "next": following, "length": length + pli, "sfc": first}
        return 0

    def parse(self, allocation, key_events=()):
        grant = allocation.grant
        words = allocation.words
        size = grant.size
        position = 0
        if allocation.burst:
            position += 1
        if grant.ploam:
            position += 12
        if grant.dbru:
            position += 1
        packets = []
        while size - position >= 2:
            if position not in words or position + 1 not in words:
                # a lost H1 counts once its slot has passed, a lost H0 once a later word shows a frame there
                if position in words:
                    lost = position + 1 <= allocation.reach
                else:
                    lost = any(offset > position for offset in words)
                if lost:
                    self.count("HEC_UNCORRECTABLE")
                break
            header_cycle = words[position + 1][0]
            raw = (words[position][1] << 32) | words[position + 1][1]
            status, header = hec_check(raw)
            if status == "bad":
                self.count("HEC_UNCORRECTABLE")
                break
            if status == "corrected":
                self.count("HEC_CORRECTED")
            fields = header_fields(header)
            count = (fields["pli"] + 3) // 4
            first = position + 2
            position = first + count
            if fields["port"] == 0xFFFF:
                continue
            arrived = 0
            while arrived < count and first + arrived < size and first + arrived in words:
                arrived += 1
            complete = arrived == count
            port = fields["port"] & 0x1FF
            flags = 0
            if fields["key"] == 3:
                flags |= USER_KEY_ERROR
            flags |= self.fragment_check(port, grant.onu, fields["seq"], fields["last"], fields["pli"],
                                         allocation.window_sfc)
            if flags & (USER_OWNER_ERROR | USER_ORDER_ERROR | USER_LENGTH_ERROR):
                self.count("FRAG_ERRORS")
            if not complete:
                flags |= USER_TRUNCATED
                self.count("FRAMES_CUT")
            self.count("FRAMES_SENT")
            key = None
            if fields["key"] in (1, 2):
                key = self.key_at(grant.onu, fields["key"] - 1, header_cycle, key_events)
            payload = []
            for n in range(arrived):
                offset = first + n
                cycle, data = words[offset]
                if key is not None:
                    data ^= keystream_word(key, allocation.window_sfc, grant.start, offset)
                payload.append((offset, cycle, data))
            user = port | ((1 << 9) if fields["seq"] == 0 else 0) | ((1 << 10) if fields["last"] else 0)
            beats = [Beat(sum(((header >> (56 - 8 * i)) & 0xFF) << (8 * i) for i in range(8)), 0xFF, 0, user)]
            for n in range(0, arrived, 2):
                pair = payload[n:n + 2]
                data = 0
                for half, (_, _, word) in enumerate(pair):
                    for i in range(4):
                        data |= ((word >> (24 - 8 * i)) & 0xFF) << (8 * (4 * half + i))
                if complete and n + 2 >= count:
                    used = fields["pli"] - 4 * n
                    keep = (1 << min(8, used)) - 1
                else:
                    keep = 0xFF if len(pair) == 2 else 0x0F
                beat = Beat(data, keep, 0, user)
                beat.word_cycle = pair[0][1]
                beats.append(beat)
            if not complete and arrived % 2 == 0:
                beats.append(Beat(0, 0, 0, user))
            beats[-1].last = 1
            beats[-1].user |= flags
            packet = Packet(port, beats, complete, allocation)
            packet.header = header
            packet.key = fields["key"]
            packet.blocks = sorted({(offset // 4, cycle) for offset, cycle, _ in payload}) if key is not None else []
            packets.append(packet)
        return packets

    def run(self, cycles, bwmaps, key_events=(), stop=None):
        windows, allocations = self.track(cycles, bwmaps, key_events, stop)
        packets = []
        for allocation in allocations:
            packets += self.parse(allocation, key_events)
        return windows, allocations, packets


def block_requests(packets):
    """Cycles at which keystream blocks are first needed, one per (allocation, block, key index)."""
    seen = {}
    for packet in packets:
        for block, cycle in packet.blocks:
            name = (id(packet.allocation), block, packet.key)
            if name not in seen or cycle < seen[name]:
                seen[name] = cycle
    return sorted(seen.values())


def busiest_window(requests, span=44):
    """Largest number of block requests in any span of cycles."""
    best = 0
    start = 0
    for end in range(len(requests)):
        while requests[end] - requests[start] >= span:
            start += 1
        best = max(best, end - start + 1)
    return best
