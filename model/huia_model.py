# Huia-ACC reference model

MASK32 = (1 << 32) - 1
SLICES = 4
SLOTS = 4
WORDS = 128
LANES = 4
WRITES_PER_BAND = 16
EXPECT_RESET = (2, 3, 3, 2)

DEST_OWN = 0
DEST_EAST = 1
DEST_WEST = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def table_entry(bias, scale, shift):
    return (bias & MASK32) | ((scale & 0xFFFF) << 32) | ((shift & 0x3F) << 48)


def entry_fields(entry):
    bias = signed(entry, 32)
    scale = (entry >> 32) & 0xFFFF
    shift = (entry >> 48) & 0x3F
    return bias, scale, shift


def lane_value(x, entry):
    """Bias, scale and rounding shift of one INT32, before saturation."""
    bias, scale, shift = entry_fields(entry)
    s = signed(x, 32) + bias
    p = s * scale
    if shift == 0:
        return p
    return (p + (1 << (shift - 1))) >> shift


def drain_element(x, entry, relu):
    """One INT32 accumulator word through bias, scale, rounding shift, saturation and ReLU."""
    r = lane_value(x, entry)
    q = min(max(r, -127), 127)
    if relu and q < 0:
        q = 0
    return q & 0xFF


def pack_write(words, entries, relu):
    """Pack eight words of four lanes into one 256-bit scratchpad write."""
    data = 0
    for j in range(32):
        word = words[j // 4]
        lane = j % 4
        data |= drain_element(word[lane], entries[lane], relu) << (8 * j)
    return data


def spad_addr(base, seq, slice_index, k):
    return (base + seq * 64 + slice_index * 16 + k) & 0xFFFF


class BandCounters:
    """Channel group and row counters of one slice, cleared at layer start."""

    def __init__(self, groups_m1, order, rows_m1):
        self.groups_m1 = groups_m1
        self.order = order
        self.rows_m1 = rows_m1
        self.seq = 0
        self.group = 0
        self.row = 0

    def take(self):
        current = (self.seq, self.group, self.row)
        self.seq = (self.seq + 1) & 0x3FF
        if self.order == 0:
            if self.row == self.rows_m1:
                self.row = 0
                self.group = 0 if self.group == self.groups_m1 else self.group + 1
            else:
                self.row += 1
        else:
            if self.group == self.groups_m1:
                self.group = 0
                self.row = 0 if self.row == self.rows_m1 else self.row + 1
            else:
                self.group += 1
        return current


def target_slice(core, dest):
    if dest == DEST_EAST:
        return core + 1
    if dest == DEST_WEST:
        return core - 1
    return core


def contributors(slice_index):
    return [c for c in (slice_index - 1, slice_index, slice_index + 1) if 0 <= c < SLICES]


class Layer:
    def __init__(self, relu=0, base=0, groups_m1=0, order=0, rows_m1=0):
        self.relu = relu
        self.base = base
        self.groups_m1 = groups_m1
        self.order = order
        self.rows_m1 = rows_m1


class Strip:
    """Accumulation and band release of the four slices, beat by beat in handshake order.

    A core's beats for a slot belong to band epoch n, where n counts that core's
    earlier done beats on the slot. A band of (slice, slot, epoch) is released once
    every contributing core has sent its done for that epoch.
    """

    def __init__(self, layer, table):
        self.layer = layer
        self.table = list(table)
        self.epoch = [[0] * SLOTS for _ in range(SLICES)]
        self.bands = {}
        self.done_count = {}
        self.counters = [BandCounters(layer.groups_m1, layer.order, layer.rows_m1)
                         for _ in range(SLICES)]
        self.released = []
        self.drops = 0

    def _band(self, key):
        if key not in self.bands:
            self.bands[key] = [[0] * LANES for _ in range(WORDS)]
        return self.bands[key]

    def beat(self, core, dest, addr, lanes, done):
        slot = (addr >> 7) & 3
        word = addr & 0x7F
        target = target_slice(core, dest)
        if 0 <= target < SLICES:
            band = self._band((target, slot, self.epoch[core][slot]))
            for lane in range(LANES):
                band[word][lane] = (band[word][lane] + lanes[lane]) & MASK32
        else:
            self.drops = min(self.drops + 1, 0xFFFF)
        if done:
            epoch = self.epoch[core][slot]
            for target in contributors(core):
                key = (target, slot, epoch)
                self._band(key)
                self.done_count[key] = self.done_count.get(key, 0) + 1
                if self.done_count[key] == EXPECT_RESET[target]:
                    self._release(key)
            self.epoch[core][slot] += 1

    def _release(self, key):
        slice_index = key[0]
        seq, group, row = self.counters[slice_index].take()
        self.released.append((key, seq, group, row))

    def writes(self):
        """Every scratchpad write of the released bands, as (address, data)."""
        result = []
        for key, seq, group, _row in self.released:
            slice_index = key[0]
            band = self.bands[key]
            entries = [self.table[4 * group + lane] for lane in range(LANES)]
            for k in range(WRITES_PER_BAND):
                data = pack_write(band[8 * k:8 * k + 8], entries, self.layer.relu)
                result.append((spad_addr(self.layer.base, seq, slice_index, k), data))
        return result
