BF16 = 0
FP32 = 1

SLOTS = 64
LANES = 8
BLOCK = 32
ROWS = BLOCK // LANES
HALFWORDS = 16

GUARD_BITS = 7
SHIFT_LIMIT = 22
STORED_SHIFT_LIMIT = 31
MAX_PEERS = 128

LFSR_MASK = 0xB400
ZERO_SEED = 0xACE1
DRAW_STEPS = 8

E4M3_MAX = 448

FORMAT = 0x00
PEERS = 0x01
COMMIT = 0x02
STATUS = 0x03
REVISION = 0x04
SEED0 = 0x10

# release 3.1 reads 0x0301 (major 3, minor 1), release 3.0 reads 0x0300, release 2.1 reads 0x0201, and 2.0 and earlier refuse the address
REVISION_VALUE = 0x0301

DONE = 1 << 31
WRITE = 1 << 30
HOPS = 64
HOP_MASK = (HOPS - 1) << 24

STATUS_COMMITTED = 1 << 0
STATUS_LOAD_PENDING = 1 << 1
STATUS_LOADED = 1 << 2
STATUS_CLK_READY = 1 << 3
STATUS_NAN_INF = 1 << 8
STATUS_KEEP_ERROR = 1 << 9
STATUS_SHORT_PACKET = 1 << 10
STATUS_SLOTS_DROPPED = 1 << 11
STATUS_CLK_STICKY = STATUS_NAN_INF | STATUS_KEEP_ERROR | STATUS_SHORT_PACKET | STATUS_SLOTS_DROPPED


# elements

def unpack(word, fmt):
    """Return (sign, exponent, significand, special) of one element."""
    if fmt == BF16:
        sign = (word >> 15) & 1
        exponent = (word >> 7) & 0xFF
        significand = 0x8000 | ((word & 0x7F) << 8)
    else:
        sign = (word >> 31) & 1
        exponent = (word >> 23) & 0xFF
        significand = 0x8000 | ((word >> 8) & 0x7FFF)
    special = exponent == 255
    if exponent == 0 or special:
        significand = 0
    return sign, exponent, significand, special


def contribution(sign, exponent, significand, block_exponent):
    if significand == 0:
        return 0
    distance = block_exponent - exponent
    if distance > SHIFT_LIMIT:
        return 0
    value = (significand << GUARD_BITS) >> distance
    return -value if sign else value


# stochastic rounding source

class Lfsr:
    def __init__(self, seed=0):
        self.load(seed)

    def load(self, seed):
        seed &= 0xFFFF
        self.state = seed if seed else ZERO_SEED

    def step(self):
        out = self.state & 1
        self.state >>= 1
        if out:
            self.state ^= LFSR_MASK
        return self.state

    def draw(self):
        for _ in range(DRAW_STEPS):
            self.step()
        return self.state & 0xFF


# requantization

def encode_e4m3(negative, scaled):
    """Encode a magnitude given in units of 2^-9 (the E4M3 subnormal LSB)."""
    if scaled == 0:
        return 0x00
    if scaled < 8:
        code = scaled
    else:
        top = scaled.bit_length() - 1
        mantissa = (scaled >> (top - 3)) - 8
        if (mantissa + 8) << (top - 3) != scaled:
            raise ValueError("value not representable in E4M3")
        code = ((top - 2) << 3) | mantissa
    if code > 0x7E:
        raise ValueError("E4M3 code out of range")
    return code | (0x80 if negative else 0)


def requantize_element(value, shift, draw):
    """Round value x 2^shift to E4M3 with one 8-bit draw."""
    magnitude = abs(value)
    if magnitude == 0:
        return 0x00
    binade = magnitude.bit_length() - 1 + shift
    lsb = binade - 3 if binade >= -6 else -9
    position = shift - lsb + 8
    if position >= 0:
        rounded = magnitude << position
    else:
        rounded = magnitude >> -position
    units = (rounded + draw) >> 8
    scaled = units << (lsb + 9)
    scaled = min(scaled, E4M3_MAX << 9)
    return encode_e4m3(value < 0, scaled)


def block_scale(sums, exponent):
    combined = 0
    for value in sums:
        combined |= abs(value)
    if combined == 0:
        return 0, True
    top = combined.bit_length() - 1
    return min(max(top + exponent - 30, 0), 254), False


def requantize(sums, exponent, error, draws):
    """Return (scale field, zero flag, 32 E4M3 codes). draws[i] rounds element i."""
    scale, zero = block_scale(sums, exponent)
    shift = exponent - 22 - scale
    codes = [requantize_element(value, shift, draw) for value, draw in zip(sums, draws)]
    if error:
        return 0xFF, False, codes
    return scale, zero, codes


class Result:
    def __init__(self, slot, scale, error, zero, codes):
        self.slot = slot
        self.scale = scale
        self.error = error
        self.zero = zero
        self.codes = codes

    @property
    def tuser(self):
        return self.scale | (self.slot << 8) | (int(self.error) << 14) | (int(self.zero) << 15)

    @property
    def tdata(self):
        data = 0
        for index, code in enumerate(self.codes):
            data |= code << (8 * index)
        return data

    def __repr__(self):
        return "Result(slot=%d, tuser=%04x, tdata=%064x)" % (self.slot, self.tuser, self.tdata)


# packets

class Beat:
    def __init__(self, tuser, tlast, tkeep, tdata):
        self.tuser = tuser
        self.tlast = tlast
        self.tkeep = tkeep
        self.tdata = tdata

    def __repr__(self):
        return "Beat(%02x %d %08x %064x)" % (self.tuser, self.tlast, self.tkeep, self.tdata)


class Packet:
    def __init__(self, slot, halfwords, keep_error):
        self.slot = slot
        self.halfwords = halfwords
        self.keep_error = keep_error

    def elements(self, fmt):
        if fmt == BF16:
            elements = list(self.halfwords)
        else:
            elements = []
            for index in range(0, len(self.halfwords), 2):
                if index + 1 < len(self.halfwords):
                    elements.append(self.halfwords[index] | (self.halfwords[index + 1] << 16))
                else:
                    elements.append(0)
        blocks = -(-len(elements) // BLOCK)
        short = len(self.halfwords) % (BLOCK if fmt == BF16 else 2 * BLOCK) != 0
        elements += [0] * (blocks * BLOCK - len(elements))
        return [elements[BLOCK * b:BLOCK * (b + 1)] for b in range(blocks)], short


def parse_packet(beats):
    """Apply the tkeep rules to the beats of one packet (the last has tlast set)."""
    halfwords = []
    keep_error = False
    count = len(beats)
    for index, beat in enumerate(beats):
        pairs = [(beat.tkeep >> (2 * h)) & 3 for h in range(HALFWORDS)]
        null = [pair == 0 for pair in pairs]
        if any(pair in (1, 2) for pair in pairs):
            keep_error = True
        first = index == 0
        last = index == count - 1
        start = 0
        end = HALFWORDS
        if first:
            if all(null) and not last:
                keep_error = True
            else:
                while start < HALFWORDS and null[start]:
                    start += 1
        if last:
            while end > 0 and null[end - 1]:
                end -= 1
        for h in range(start, end):
            if null[h]:
                keep_error = True
            halfwords.append((beat.tdata >> (16 * h)) & 0xFFFF)
    if not halfwords:
        keep_error = True
    return Packet(beats[0].tuser & 0x3F, halfwords, keep_error)


# configuration

class Config:
    def __init__(self, fmt=BF16, peers=1, seeds=None):
        if not 1 <= peers <= MAX_PEERS:
            raise ValueError("peer count out of range")
        self.fmt = fmt
        self.peers = peers
        self.seeds = tuple(seeds) if seeds is not None else (0,) * LANES
        if len(self.seeds) != LANES:
            raise ValueError("one seed a lane")

    def __eq__(self, other):
        if not isinstance(other, Config):
            return NotImplemented
        return (self.fmt, self.peers, self.seeds) == (other.fmt, other.peers, other.seeds)

    def __repr__(self):
        return "Config(fmt=%d, peers=%d, seeds=%s)" % (self.fmt, self.peers, [hex(s) for s in self.seeds])


# clk domain

class Slot:
    def __init__(self):
        self.exponent = 0
        self.count = 0
        self.error = False
        self.sums = [0] * BLOCK


class Slice:
    def __init__(self):
        self.config = None
        self.slots = [Slot() for _ in range(SLOTS)]
        self.lfsrs = [Lfsr() for _ in range(LANES)]
        self.sticky = 0
        self.loads = 0

    @property
    def ready(self):
        return self.config is not None

    def reset(self):
        self.config = None
        self.slots = [Slot() for _ in range(SLOTS)]
        self.sticky = 0

    def load(self, config):
        if any(slot.count for slot in self.slots):
            self.sticky |= STATUS_SLOTS_DROPPED
        self.slots = [Slot() for _ in range(SLOTS)]
        for lane, lfsr in enumerate(self.lfsrs):
            lfsr.load(config.seeds[lane])
        self.config = config
        self.loads += 1

    def clear_sticky(self, mask):
        self.sticky &= ~mask

    def accumulate(self, slot_index, elements):
        """Add one block contribution. Return a Result if the block completes."""
        fmt = self.config.fmt
        slot = self.slots[slot_index]
        unpacked = [unpack(word, fmt) for word in elements]

        block_error = any(special for _, _, _, special in unpacked)
        if block_error:
            self.sticky |= STATUS_NAN_INF
        incoming = max([e for _, e, significand, _ in unpacked if significand] or [0])

        exponent = max(incoming, slot.exponent) if slot.count else incoming
        shift = min(exponent - slot.exponent, STORED_SHIFT_LIMIT)
        sums = []
        for index, (sign, e, m, _) in enumerate(unpacked):
            added = contribution(sign, e, m, exponent)
            if slot.count:
                added += slot.sums[index] >> shift
            if not -(1 << 31) <= added < (1 << 31):
                raise OverflowError("accumulator overflow")
            sums.append(added)

        count = slot.count + 1
        error = slot.error or block_error
        if count >= self.config.peers:
            self.slots[slot_index] = Slot()
            self.slots[slot_index].sums = sums
            draws = [0] * BLOCK
            for lane, lfsr in enumerate(self.lfsrs):
                for row in range(ROWS):
                    draws[LANES * row + lane] = lfsr.draw()
            scale, zero, codes = requantize(sums, exponent, error, draws)
            return Result(slot_index, scale, error, zero, codes)

        slot.exponent = exponent
        slot.count = count
        slot.error = error
        slot.sums = sums
        return None

    def packet(self, beats):
        """Take one packet. Return the results of the blocks that complete, in order."""
        if self.config is None:
            raise RuntimeError("no configuration loaded")
        packet = parse_packet(beats)
        if packet.keep_error:
            self.sticky |= STATUS_KEEP_ERROR
        if not packet.halfwords:
            return []
        blocks, short = packet.elements(self.config.fmt)
        if short:
            self.sticky |= STATUS_SHORT_PACKET
        results = []
        for number, elements in enumerate(blocks):
            result = self.accumulate((packet.slot + number) % SLOTS, elements)
            if result is not None:
                results.append(result)
        return results


# ring_clk domain

def ring_word(address, data=0, write=False, hop=0, done=False):
    return ((DONE if done else 0) | (WRITE if write else 0) | ((hop % HOPS) << 24)
            | ((address & 0xFF) << 16) | (data & 0xFFFF))


class RingNode:
    """Ring node registers and word rules, with its clk side at transaction level.

    A COMMIT or a status clear leaves a transfer pending until settle() carries it
    out, which stands for the handshake running to its end with no traffic behind it.
    """

    def __init__(self, slice_model):
        self.slice = slice_model
        self.reset()

    def reset(self):
        self.format = 0
        self.peers_minus_one = 0
        self.seeds = [0] * LANES
        self.holding = None
        self.loaded = False
        self.load_pending = False
        self.clear_pending = 0

    def registers(self):
        return Config(self.format, self.peers_minus_one + 1, self.seeds)

    def status(self):
        value = self.slice.sticky & STATUS_CLK_STICKY
        if self.holding is not None:
            value |= STATUS_COMMITTED
        if self.load_pending:
            value |= STATUS_LOAD_PENDING
        if self.loaded:
            value |= STATUS_LOADED
        if self.slice.ready:
            value |= STATUS_CLK_READY
        return value

    def read(self, address):
        if address == FORMAT:
            return self.format
        if address == PEERS:
            return self.peers_minus_one
        if address == COMMIT:
            return 0
        if address == STATUS:
            return self.status()
        if address == REVISION:
            return REVISION_VALUE
        if SEED0 <= address < SEED0 + LANES:
            return self.seeds[address - SEED0]
        return None

    def write(self, address, data):
        """Return True when the write is executed."""
        if address == FORMAT:
            self.format = data & 1
        elif address == PEERS:
            self.peers_minus_one = data & 0x7F
        elif address == COMMIT:
            if self.load_pending:
                return False
            self.holding = self.registers()
            self.load_pending = True
        elif address == STATUS:
            if self.clear_pending:
                return False
            if data & STATUS_LOADED:
                self.loaded = False
            self.clear_pending = data & STATUS_CLK_STICKY
        elif SEED0 <= address < SEED0 + LANES:
            self.seeds[address - SEED0] = data & 0xFFFF
        else:
            return False
        return True

    def word(self, word):
        """Return the word that leaves the node for one word taken from ring_in."""
        if word & DONE:
            return word
        hop = (word & HOP_MASK) >> 24
        if hop == 0:
            address = (word >> 16) & 0xFF
            if word & WRITE:
                if self.write(address, word & 0xFFFF):
                    return word | DONE
            else:
                value = self.read(address)
                if value is not None:
                    return (word & ~0xFFFF) | DONE | value

        # passed on or not executed: the hop counts down modulo 64, so a command refused
        # here leaves with hop 63 and no later node of a shorter chain executes it
        return (word & ~HOP_MASK) | (((hop - 1) % HOPS) << 24)

    def settle(self):
        """Finish the transfers in progress: the clk side loads, status clears complete."""
        if self.clear_pending:
            self.slice.clear_sticky(self.clear_pending)
            self.clear_pending = 0
        if self.holding is not None and (self.load_pending or not self.slice.ready):
            self.slice.load(self.holding)
            self.loaded = True
        self.load_pending = False


class Model:
    def __init__(self):
        self.slice = Slice()
        self.node = RingNode(self.slice)

    def ring(self, word):
        return self.node.word(word)

    def settle(self):
        self.node.settle()

    def packet(self, beats):
        return self.slice.packet(beats)

    def reset_clk(self):
        self.slice.reset()

    def reset_ring(self):
        self.node.reset()
